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
Hold at FF, 21 wd_in pins, worst -9.3 ps          short paths from the held low word (``held_low``) against the
                                                  macros' 50 ps hold time, the typical view's, which the SDC's
                                                  ``-cell_delay`` derate does not reach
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

3 Run T11
=========

Run T11 (08:24 to 10:03 UTC, 10 threads) placed 513 new cells and resized 87: the three port
buffers, 100 hold buffers at the wd_in pins, 274 at the lanes' in_data pins, five at SYSREF and
131 slew buffers on 207 nets. It moved ``cfg_req[7]`` and the eight ``tclk`` pins, and took out
the wires of 2,573 nets. The router ended clean in its seventh iteration (1 hour 20 minutes)::

   [INFO DRT-0199]   Number of violations = 19070.
   [INFO DRT-0199]   Number of violations = 2485.
   [INFO DRT-0199]   Number of violations = 1759.
   [INFO DRT-0199]   Number of violations = 108.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

An earlier run of the same stage (T11's first attempt, 06:08 to 08:20 UTC) was lost after its
router ended clean. The script file was edited while OpenROAD was still reading it, and the
session stopped with ``STA-0341 incomplete command at end of file`` before it wrote the database.
The finish step then failed once on T11 because the top's flow never loads the SLVT views; it now
reads the kit's SLVT LEF when a swap needs it.

4 Result
========

The full sign-off run of T11 (``build/signoff/full_deodar_jtx_eco``, from 10:03 UTC, with the
record, twelve jobs) and a second timing run with the ECO's functional constraints
(``build/signoff/retime_deodar_jtx_eco``) gave the figures below. The full run ended at 10:44 UTC on::

   SIGNOFF FAIL deodar_jtx-eco (not signed off): 23 passed; failed: frozen, routing, drc, lvs,
   slack, electrical, exceptions

Its exceptions failure came from editing the functional constraints while it ran, so that the
check read another file than the timer had applied; the second timing run, on the final
constraints, passes that check (3 of 3 items). The full run wrote the top's record to
``runs/signoff.csv``, with its own setup figure of -180.9 ps from before the false path.

======================================  ==================================  ==================================
Check                                   T10 (``full_deodar_jtx``)           T11
======================================  ==================================  ==================================
Setup, func SS                          +52.7 ps                            +52.7 ps (re-timed)
Hold, func FF                           -9.3 ps, 21 wd_in pins              +3.2 ps (re-timed)
Hold, shift                             -254.8 ps at ser_data, -58.2 ps     -199.4 ps at the APB outputs (SS),
                                        at sysref                           -9.3 ps at trigger (FF)
Slew at SS                              238 pins, 0.4647 ns                 292 pins, 0.8934 ns
Port buffers                            lclk, scan_in[32], scan_out[35]     all ports buffered
Clocks (slew, skew, latency)            3 pins over the clock slew limit    16 of 16 items pass
LVS                                     one short, wells                    wells only (the command's count)
Routing                                 passes                              min-area and spacing misses on the
                                                                            rerouted nets
Equivalence against the patched RTL     not applicable                      passes
Bench, coverage, gate-level simulation  pass                                pass
IR drop                                 0.50% / 0.49%                       1.20% (8.41 mV), cause not read
DRC outside the stock classes           not finished                        16,253 V1.M2.EN.2, 2,270 M3.S.6,
                                                                            430 M2.S.6, 4 M4.S.2
Mutants                                 28 of 30, 17 of 20                  pass
Levels (lane signed off on its GDS)     lane OPEN                           passes
======================================  ==================================  ==================================

The tclk move did what it was for: the ser_data output hold in shift passes, and the scan shift
through all 36 chains passes on T11's netlist with the lane netlist of L15 (``make
scan-shift-final``). It also exposed a gap in the lane's timing view, which relates ser_data to
tclk with no condition on test_mode. In func the top therefore timed lclk into the ser_data ports
(-180.9 ps of output setup at SS in the full run). The ECO's own functional constraints
(``constraints/deodar_jtx_eco_func.sdc``) now declare the path from lclk to the ser_data ports
false, since lclk and txclk are asynchronous and the lane's mux ignores tclk in func. Holding the
lanes' tclk pins at 0 was tried first and dropped: flat, the pin is the net of the lane's lclk
pin, and the constant stopped lclk in every lane.

Three misses come from the ECO stage itself. The hold buffers of the lanes' in_data pins were
placed at each lane's origin, since the script took the location of the pin's cell, which for a
lane is its corner, and their wires run down the channels to the lanes' south corners: that is
the slew miss. The script now places delay cells at the pin. The router of the ECO session laid
no min-area patches, as in the lane (record *Lane ECO*), so the rerouted nets miss the minimum
area, and the DRC markers of classes that stock blocks lack lie in the same area: the top's ECO
must be routed by the flow's own stages too. The slew repair resized 87
cells, and the legalizer moved 30 of them by up to 0.11 um, which the [frozen] table does not
allow. The shift output hold at the APB outputs stood in T10 as well, behind the ser_data misses.
Its cause is that the pclk registers receive tclk through the pclk multiplexer long before the
mean register arrival on which the shift budget is set, and it has no fix yet.
