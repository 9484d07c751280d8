=======
Top ECO
=======

1 Cause
=======

The first full sign-off run of the routed top T10 (record *Top sign-off*) and flat timing on the
routed pair left misses that a change on the routed database can mend. The figures below are
from that run and from sta on its SS, TT and FF extraction.

================================================  ===================================================
Miss                                              Cause
================================================  ===================================================
Slew, 238 pins at SS, worst 0.4647 ns             crossbar output nets judged by the flow on its own extraction
Port buffers on lclk, scan_in[32], scan_out[35]   the clock port and two stitched scan ports meet logic
Hold at FF, 21 wd_in pins, worst -9.3 ps          held low word against the macros' 10% derate
Hold at FF in flat timing, lanes' in_data         -7.3 ps flat against -1.8 ps through the lane's view
Shift hold, -406 ps in the lanes, -254.8 ps       lanes' tclk pins on the tclk port, their lclk and
at ser_data                                       dclk pins on the trees (189 to 306 ps against 591 to
                                                  612 ps at SS)
Shift hold at sysref, -58.2 ps at SS              sample flop on the late lclk tree, port on the mean
Clock slew 223.9 ps at TT, dclk skew 107.9 ps     ``u_lane_bus/cfg_req[7]`` placed 163 um from its leaf
dclk-to-lclk offset at the lane pins              86.6 to 99.9 ps against 120 +/- 15 ps
================================================  ===================================================

2 Stage
=======

``make deodar_jtx-eco`` runs the ECO script on T10 with the edits of
``flow/deodar_jtx/eco_edits.tcl``, on the extraction of a sign-off run of T10 at SS and FF.

- A buffer at each of the three ports, a BUFx12f at lclk.
- The eight lanes' ``tclk`` pins move onto the nets of their ``lclk`` pins. The RTL patch in
  ``eco/`` makes the same change, so that the patched netlist is the reference for equivalence.
- Hold buffers, two BUFx2 each, ahead of the wd_in pins under 5 ps and the lanes' in_data pins
  under 12 ps of hold slack at FF (50 and 137 pins). The in_data pins have over 1.3 ns of setup
  slack at SS.
- Five BUFx2 ahead of the SYSREF sample flop, against 202.9 ps of functional setup slack.
- ``cfg_req[7]`` moves beside its leaf buffer.
- Slew repair with a 15% margin.
- Twelve cells of the lanes' lclk branch become SLVT of the same size after routing. A later
  dclk at the lane pins would have raised the offset too, but it costs hold on the lanes' input
  words at FF, so lclk is made earlier instead. In sta on the same extraction the offsets become
  113.1 to 120.2 ps at SS.

Only new and moved cells are legalized, with every other cell locked. The wires of the changed
nets and of the cells around them are taken out and routed again in the ECO session.
