=================
Line polarity ECO
=================

1 Change
========

Release 1.2 adds LANE_CTRL.INVERT (bit 5) to every lane as a functional ECO on release 1.1's
routed lane (run L31 as rebuilt). The RTL change is ``eco/rtl.patch``: a dclk copy of the bit for
the read-back, an lclk copy written by the forwarded LANE_CTRL write, a two-stage synchronizer
into txclk in the phase FIFO's read side, and an XOR of the synchronized bit into every
``ser_data`` bit ahead of its register (*Deodar-JTX specification*, section 8.6). The model and
the testbench take the change as ``eco/model.patch`` and ``eco/tb.patch``. ``make`` applies the
patches to a copy under ``build/eco/src`` and synthesizes the patched RTL with the lane's own
settings (``make jtx_lane-eco-synth``).

2 Netlist comparison
====================

``flow/jtx_lane/eco_patch.py`` flattens the patched netlist and the routed lane's netlist and
simulates both on 8,192 random patterns from the register outputs and input ports, each
register taking the same random state in both. A quarter of the patterns draw their ones at 1/2,
1/8, 7/8 and 1/32 each, so that wide compares see both values. A register whose D input reaches
a new register, or computes another function, is an endpoint of the patch. Its fan-in in the
patched netlist is copied back to the first nets whose function a routed net already computes.
The patched synthesis renames every gate of every module (Yosys numbers its cells across the
design), so the comparison is by function, not by name.

Its report on release 1.1's lane:

::

   eco_patch: 4856 registers in the new netlist, 4819 unchanged
   endpoint new      u_phase_fifo/u_invert_sync/sync_out$_DFF_P_
   endpoint new      u_phase_fifo/u_invert_sync/sync_stage1$_DFF_P_
   endpoint changed  u_regs/cfg_rdata[5]$_SDFF_PN0_
   endpoint new      u_regs/line_invert$_SDFFE_PN0P_
   endpoint new      u_regs/local_invert$_SDFFE_PN0P_
   eco_patch: 67 cells copied: ... 30 XOR2x1_ASAP7_75t_SL, 2 XOR2x2_ASAP7_75t_SL

The 32 ``ser_data`` registers are the other changed endpoints. Each XOR takes release 1.1's D
net of its register as it stands.

Two faults of the comparison were found on the way. With uniform patterns only, the read-back
of ``cfg_rdata[5]`` showed no difference, since its select (a local read of word 0 in the
access's last cycle) was never true, and the copied cone was then matched to the old net
``u_regs/_1122_``. The structural test (a fan-in that reaches a new register) and the biased
quarters were added. The first trial also connected a copied gate straight to the ``drst_n``
port net, behind its port buffer (sign-off's electrical check, below); ports are now met only
through their buffers.

``make jtx_lane-eco-check`` runs the same comparison on the ECO'd lane, where every register
must agree with the patched netlist, and its self-test gives it release 1.1's lane, which fails
with 37 registers changed or missing.

3 Trials on release 1.1's routed lane
=====================================

The ECO was developed on the routed lane of release 1.1's closing run (L31). Each trial ran
``make jtx_lane-eco`` at 8 threads in a work folder of its own, then sign-off of the ECO
configuration, partly or whole.

====  ===================================================================================
Run   Result
====  ===================================================================================
L32   ECO routed clean. Sign-off: frozen failed on five removed gates of the old read-back
      cone (not listed), electrical on ``drst_n`` meeting logic without its port buffer, and
      hold on ``drst_n`` to ``u_regs/cfg_rdata[5]/D`` (-26.2 ps func FF, -66.2 ps shift FF).
      New flops at first took a leaf that clocks the ``ser_data`` registers, and
      ``line_invert`` was legalized 21 um from its clock sibling.
L33   Copies of a function taken from the old fan-in of the same register where it has one,
      the new flops placed by their clock sibling on a leaf that clocks no port register and
      is no crossing tap, the legalizer's window widened for a cell left over 5 um away, and
      hold repaired on the ECO's own nets (5 buffers) with every routed net held. Partial
      sign-off (frozen, equiv, electrical, slack, lvs, routing, clocks): every item passed.
====  ===================================================================================

Before the hold repair L33 missed hold on ``line_invert/QN`` to the scan input of its chain
successor (-4.9 ps func FF) and on ``drst_n`` to ``local_invert/D`` in shift (-43.4 ps FF).

The ECO's session lines of L33:

::

   [INFO FLW-0990] ECO: 67 cells and 4 registers added, 33 registers reconnected
   [INFO FLW-0991] ECO: 5 cells of the old logic left without load and removed: u_regs/_2816_ ...
   [INFO FLW-0994] ECO: 3325 fillers removed around the new cells, legal on try 2
   [INFO FLW-0992] ECO: u_regs/line_invert$_SDFFE_PN0P_ clocked from clknet_leaf_4_lclk_regs by
                   its sibling u_regs/read_register_word\[29\]$_SDFF_PN0_, 1.4 um away
   [INFO FLW-0992] ECO: u_regs/local_invert$_SDFFE_PN0P_ clocked from clknet_leaf_11_dclk_regs
                   by its sibling u_regs/data_burst\[6\]$_SDFFE_PN0P_, 0.8 um away
   [INFO FLW-0992] ECO: u_phase_fifo/u_invert_sync/sync_out$_DFF_P_ clocked from
                   clknet_2_1__leaf_txclk_root by its sibling u_phase_fifo/read_gray\[1\]$_DFFE_PP_, 0.3 um away
   [INFO FLW-0979] Scan trace: PASS
   [INFO FLW-0998] ECO: 5 hold buffers on the new paths: hold8353 hold8352 hold8351 hold8350 hold8349
   [INFO FLW-0978] ECO route: wires of 84 nets destroyed (159 nets with changed pins, 1 named by
                   1 pins without access point), 23275 nets keep their wires

The first session of every trial stops in detailed route with DRT-1231 on
``u_data_injector/g_entry[17].value[10]/SE``, as the top's ECO does on its scan-enable net, and
the second, with that net's wire destroyed, routes clean.

The sign-off figures of L33's partial run: cells added 76, removed 5, resized 0, moved 0, nets
rerouted 205, setup +8.2 ps (func SS), hold +11.4 ps (shift FF). Setup fell from L31's +24.6 ps
to +8.2 ps on ``drst_n`` to ``u_crossing/readback_data[28]/D`` (L31: +39.9 ps on that path).
The ECO reroutes the whole wire of every net whose pins change, and the copied cones load reset
and enable nets of 20 to 74 pins; which of them moved this path was not traced.

4 lclk at lanes 4 to 7 in release 1.1's top ECO
================================================

Release 1.1 left one shift untraced: after the top ECO's repair, the flow read lclk at lanes 4
to 7 3.5 ps later (the offsets 3.1 to 3.2 ps smaller), and lanes 0 to 3 within 0.1 ps (T42, T43).
It was read from T43's databases, ``5_route.odb`` (the database the repair read, the trim having
changed nothing) against ``6_1_fill.odb``, each extracted again.

No trunk cell or trunk wire changed. The repair's slew step moved the driver of
``lane_data[394]`` (crossbar to lane 6) up its family::

   [INFO FLW-0982] u_crossbar/_14755_/Y: slew 320.5 ps on the extraction, 220.1 ps with INVx3_ASAP7_75t_R

Legalization moved the resized cell one row up, so its net lost its wire and was routed again.
Its M6 wire, 2.4 um from the east lclk riser before, now runs on the neighbouring M6 track
beside ``lclk_lane_arm_10_riser_1_net`` for 32.8 um. The riser's capacitance rose from 16.905 to
19.571 fF (3.939 fF of coupling to ``lane_data[394]``), and the branch that feeds lanes 4 to 7
slowed:

=======================================  ===========  ===========  ==========
Point (SS)                               Before       After        Change
=======================================  ===========  ===========  ==========
Riser driver output                      212.92 ps    213.15 ps    +0.23 ps
Riser wire delay                         11.03 ps     13.13 ps     +2.10 ps
Slew at ``lclk_lane_trunk_11/A``         44.85 ps     51.66 ps     +6.81 ps
``lclk_lane_trunk_11`` output            258.17 ps    261.65 ps    +3.48 ps
=======================================  ===========  ===========  ==========

The trunk nets carry no rule that keeps other nets off their neighbouring tracks. T42's
databases, TT and FF, and the +0.33 ps dclk shift at the same lanes were not read.

5 Closing run
=============

``make signoff`` was started on a clean build of commit 324ce1c at 16:09 UTC on 2026-12-23. It
rebuilt release 1.1's lane (L34) and top (T44) from the frozen sources, applied the ECO to the
lane (L35) beside the top's flow, and ran the top's ECO (T45). Its step lines:

=================================================================  ===========  ===========
Step                                                               Start (s)    Wall time
=================================================================  ===========  ===========
Lane to its clock tree, 8 threads (L34)                            0            5 min 52 s
Lane route and finish beside the top's placement (L34)             352          14 min 51 s
Lane ECO, views and ECO sign-off beside the top's flow (L35)       1243         in the background
Top tree, global route, offsets, detailed route (T44)              1243         61 min 35 s
Release 1.1's top ECO: trim, slew and hold (T44)                   4938         19 min 34 s
Top ECO: final report and GDS on the ECO'd lane (T45)              6112         3 min 19 s
Top ECO sign-off, 8 jobs (T45)                                     6311         31 min 42 s
Project scripts on the ECO'd design                                8213         stopped in the hand-off
=================================================================  ===========  ===========

Two faults of the ECO's configurations showed in the run. The lane's ECO sign-off failed
``sdc`` in shift, because an edit had dropped the ``tclk`` and ``tclk_dclk`` clock entries of
the base configuration (fixed in 86fd50c). A trial of the top's ECO sign-off on L33 stopped the
``[frozen]`` check with "frozen.start is the final layout itself": the top's ECO leaves its
database byte for byte as release 1.1's, so the item stands in ``signoff/pending`` with a
``tool:`` reason and ``make deodar_jtx-eco-database`` stands in (5a3419e). Both commits were
pulled into the run's checkout at 17:49, before its top ECO step, and the lane's ECO sign-off
was run again on the run's databases with ``--record``:

::

   SIGNOFF PASS jtx_lane_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The top's ECO sign-off in the run failed ``levels``, since the lane's run beside it had failed,
and was run again with ``--record`` once the lane's passed:

::

   SIGNOFF OPEN deodar_jtx_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

The project's scripts on the ECO'd design in the run:

======================================  ==========================================================
Script                                  Result
======================================  ==========================================================
ECO check and its self-test             PASS, 4,856 of 4,856 registers; self-test failed release 1.1's lane with 37
Top database and its self-test          PASS, equal to release 1.1's byte for byte; self-test failed the database before fill
Flat timing                             FAIL: the top's sign-off folder was emptied by its rerun while it read it
Hold report                             FAIL in the six lane sessions: 16 drivers on the synchronizer's nets read no parasitics
Layout shares                           PASS
Reset simulation of the netlists        PASS, lane netlist in the top RTL and top netlist with eight lanes, 3 runs each
Scan shift                              PASS, lane 4 chains and 4,846 scan flops, top 36 chains and 40,735 scan flops
Well taps and its self-test             PASS
Hand-off                                stopped, to run the ECO again with the fix below
======================================  ==========================================================

The hold report's fault was the ECO's. The lane's database keeps its 71 module instances, and
OpenROAD's network resolves a flat cell name through them when it reads parasitics. The new
synchronizer's registers, ``u_phase_fifo/u_invert_sync/*``, lay in a module instance that the
lane lacked, so every pin of theirs failed to resolve (STA-1650 "net ... not found", 48 lines in
the flow's own final report) and their nets read no parasitics in OpenROAD, while sign-off's own
reader took them. The ECO now adds the missing module instance (b2a7b7f); trial L36 on L31's lane
read every net in the flow's final report (no STA-1650).

6 ECO and scripts run again
===========================

With the fix (commit b2a7b7f pulled into the closing run's checkout at 19:09) the lane's ECO ran
again on L34 as run L37. Its netlist equals L35's, and its GDS and SPEF differ from L35's only
in their header dates, so the top's ECO database and GDS (T45) stand. Its views were written
again (abstract unchanged), the lane's ECO sign-off was run again on L37 with ``--record``
(``SIGNOFF PASS jtx_lane_eco: 28 passed``), and the project's scripts were run on the ECO'd
design:

======================================  ==========================================================
Script                                  Result
======================================  ==========================================================
ECO check and its self-test             PASS, 4,856 of 4,856 registers
Top database and its self-test          PASS
Flat timing                             PASS in all six sessions
Hold report                             PASS in all twelve sessions: lane 5.45%, top 4.63%
Layout shares                           PASS
Reset simulation of the netlists        PASS
Scan shift                              PASS (lane 4 chains, 4,846 scan flops)
Well taps and its self-test             PASS (in the closing run, section 5)
Hand-off and its self-test              PASS (HANDOFF_MANIFEST PASS, HANDOFF_LEF_GDS PASS)
======================================  ==========================================================

Not run again: the top's ECO sign-off on L37's GDS (T45 judged L35's, equal but for header
dates), and the release runs. Release 1.2 is not signed off, because the top's ``[frozen]`` item
stays open as a tool item.

7 Second closing run
====================

The machine was replaced, and ``make signoff`` was started again on a clean build of commit
53a6833 (the last commit of the first closing run's fixes) at 20:54 UTC on 2026-12-23, with
signoff 1.6d. It built release 1.1's lane (L38) and top (T46) from the frozen sources, applied
the ECO to the lane (L39), and ran the top's ECO (T47). Every step ran, without a fault and
without a change to the checkout:

=================================================================  ===========  ===========
Step                                                               Start (s)    Wall time
=================================================================  ===========  ===========
Lane to its clock tree, 8 threads (L38)                            0            6 min 27 s
Lane route and finish beside the top's placement (L38)             387          16 min 15 s
Lane ECO, views and ECO sign-off beside the top's flow (L39)       1362         in the background
Top tree, global route, offsets, detailed route (T46)              1362         71 min 21 s
Release 1.1's top ECO: trim, slew and hold (T46)                   5643         19 min 24 s
Top ECO: final report and GDS on the ECO'd lane (T47)              6807         2 min 43 s
Top ECO sign-off, 8 jobs (T47)                                     6970         28 min 31 s
Project scripts on the ECO'd design                                8681         42 min 4 s
=================================================================  ===========  ===========

The run took 11,205 s (3 h 7 min) and ended on ``signoff: every step ran``. Its databases and
figures repeat the first closing run's: the lane's ECO report, cells and every sign-off figure
equal L35's, the ECO'd top's database equals release 1.1's byte for byte again, and the top's
figures equal T43's. The sign-off lines:

::

   SIGNOFF PASS jtx_lane_eco: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN deodar_jtx_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

The lane's lock check was not applicable ("there is no ../shared/lock, so nothing was
compared"), because the run's checkout stood in a folder without the lock beside it; the top's
sign-off, which started later, compared the lock and passed it, as did both release runs below.
``--record`` wrote both configurations' figures to ``runs/signoff.csv`` unchanged.

The top's ``[frozen]`` item still stops, with signoff 1.6d, on the same line:

::

   frozen  run  error  frozen.start is the final layout itself

The project's scripts on the ECO'd design, in the run:

======================================  ==========================================================
Script                                  Result
======================================  ==========================================================
ECO check and its self-test             PASS, 4,856 of 4,856 registers; self-test failed release 1.1's lane with 37
Top database and its self-test          PASS, equal to release 1.1's byte for byte; self-test failed the database before fill
Flat timing                             PASS in all six sessions
Hold report                             PASS in all twelve sessions: lane 5.45% (2,823 buffers), top 4.63% (1,718)
Layout shares                           PASS: lane utilization 58.98%, SLVT 17.20% of the lane, 15.50% of 210,425 cells, channels 10.77 to 10.82 um
Reset simulation of the netlists        PASS, and its self-test failed as expected
Scan shift                              PASS, lane 4 chains and 4,846 scan flops, top 36 chains and 40,735 scan flops
Well taps and its self-test             PASS
Hand-off and its self-test              PASS, 38 views in ``build/handoff/MANIFEST.tsv``, commit 53a6833, tree clean
======================================  ==========================================================

The lane's fast view was checked against the new trap of the ASAP7 notes (a view written with
several corners loaded takes the slow clock-to-output): each view is written in a session of its
own, and ``in_ready``'s rise delay reads 429 to 661 ps in the slow view, 324 to 474 ps in the
typical one and 269 to 374 ps in the fast one.

The release runs, ``signoff run --release`` on each ECO configuration against the run's
databases, from the run's checkout with the lock beside it:

::

   SIGNOFF PASS jtx_lane_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL deodar_jtx_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

At a release nothing may stand open, so the top's pending frozen item fails there. Every other
check of both configurations passed under the release bars, the lane's mutants at 90.0% and
95.0% by the design's own bench alone (bars 85% and 70%). Release 1.2 is therefore not signed
off, and the only item that keeps it so is the top's ``[frozen]`` check, a fault of the command
that ``make deodar_jtx-eco-database`` stands in for. The hand-off of this run is release 1.2's.

8 Lane setup after the ECO
==========================

The ECO took the lane's setup from +24.6 ps (L31) to +8.2 ps (L35, L39), on ``drst_n`` to
``u_crossing/readback_data[28]``. The path was compared stage by stage in OpenSTA on the routed
lane before and after the ECO (L38 and L39 of the second closing run, section 7), at the slow
corner with the lane's functional constraints and the flow's extraction, without sign-off's
derate. Its arrival grew by 32.1 ps, all of it in the hold chain that the flow had put behind
the ``drst_n`` port buffer:

==========================  ==============  ==============  ===========  ===========
Stage                       Load (fF), L38  Load (fF), L39  Delay, L38   Delay, L39
==========================  ==============  ==============  ===========  ===========
``hold8215``                0.97            3.93            31.24 ps     40.11 ps
``hold6019``                0.57            0.57            18.12 ps     22.11 ps
``hold8216``                0.71            4.82            27.81 ps     40.19 ps
``hold5988``                0.67            0.67            18.00 ps     23.48 ps
Arrival at the register                                     2,043.69 ps  2,075.75 ps
==========================  ==============  ==============  ===========  ===========

The ECO had connected two copied gates to nets inside that chain, ``eco_137/C`` to ``net8212``
(15 um from its driver) and ``eco_117/B`` to ``net8213`` (19 um). ``eco_patch.py`` took the net
nearest to the source among those that carry the same function, to keep copied gates off the
outputs of hold buffers. Behind the ``drst_n`` port every net up to the reset's fan-out tree is
such an output, and a load inside the chain delays every register behind it.

The choice now skips nets that feed nothing but the next buffer of a chain: among nets of the
same function the one nearest to the source that also feeds logic is taken (``net5986``, 60
loads, here). The patch report differs in exactly those inputs::

   < input net8212
   < input net8213
   > input net5986

Trial L40 applied the ECO with this choice to the closing run's lane L38 (``make jtx_lane-eco``
at 3 threads, views and the lane's ECO sign-off at 6 jobs):

===================================  =========================  =========================
Figure                               L39                        L40
===================================  =========================  =========================
Verdict                              PASS, 27 checks            PASS, 29 checks
Setup, func SS                       +8.2 ps                    +17.1 ps
``drst_n`` to ``readback_data[28]``  +8.2 ps                    +41.2 ps
Hold, func SS, TT and FF             +39.8, +23.6 and +12.5 ps  +39.8, +23.6 and +12.5 ps
Hold, shift FF                       +11.4 ps                   +11.4 ps
Cells added and removed              76 and 5                   73 and 5
Start cells resized and moved        0 and 0                    0 and 0
Nets rerouted                        205                        204
ECO check                            4,856 of 4,856             4,856 of 4,856
===================================  =========================  =========================

L40's worst path is ``lclk_reset_n`` to ``u_gearbox/buffer[0]``, at +17.1 ps in L39 as well.
In OpenSTA its arrival is 7.5 ps later after the ECO than before, which puts it at about +24.6 ps
before the ECO, L31's worst figure (release 1.1's path list was not read again). That is the
second, smaller share of the loss. The new lclk register's reset loads the output of the lclk
reset's inverter ``_2_`` (74 pins before, 75 after), the ECO reroutes the whole net whose pins
change, and the new wire reaches the fan-out buffer ``load_slew4442`` later: slew at its input
125.1 ps before and 139.6 ps after. A leaf of the reset tree near the new register would
avoid it. Such a choice needs the cells' places, which the netlist comparison does not have.
Taking the net with the fewest loads among those of the same function was looked at in the patch
report only: it also moved data inputs of the copy onto the outputs of hold buffers, and it was
not run. L39's sign-off counts 27 checks because lock was not applicable in it
(section 7).

The top's ECO was then run on L40's views and GDS in the same work folder as trial T48
(``make deodar_jtx-eco-gds`` at 4 threads, the top's ECO sign-off at 4 jobs):
``SIGNOFF OPEN deodar_jtx_eco (not signed off): 30 passed; open: frozen``, with the lane's level
taken from L40's passing report. Its figures equal T43's and T47's: setup +20.2 ps in func and
+800.7 ps in shift, hold +65.1, +38.9 and +8.3 ps, IR drop 0.50%. The project's scripts were not
run on T48. The change landed after release 1.2's closing run, so the release's hand-off is
L39's and T47's, and the next ``make signoff`` builds L40's lane.

9 Mutants
=========

The closing run's draws (L39, T47) left these survivors:

======  ================================================================  ==========================================
Draw    Survivor                                                          Outcome
======  ================================================================  ==========================================
Lane    #28, ``access_valid`` without its dclk reset                      proved equivalent at the lane's outputs
Top     #24, lane 1's lclk-held word range widened over unused offsets    caught by ``reset_apb`` (section 9.2)
Top     #97, the sample memory's extra read after an APB read             proved equivalent at the top's outputs
Top     #111, lane 1's data injector restarts on entries 0 and 5 at once  caught by ``injectors`` (section 9.1)
======  ================================================================  ==========================================

Survivor #28 is settled by ``make mutant-proof``. A miter of two copies of ``jtx_lane``, one of
them built from the RTL with ``tests/cases/mutant_access_valid.sed`` applied, keeps the real
register file and crossing and stands in the data path by free signals shared by both copies.
k-induction at depth 20 proves every lane output equal and every signal into the data path
equal (so the data path sees the same inputs in both), from 8 lclk cycles of reset on, with
``lrst_n``, ``drst_n`` and every configuration input free afterwards:

::

   MUTANT PROOF PASS (129 s): tests/cases/mutant_access_valid.sed is equivalent at every lane output, k-induction at depth 20, every cover reached

The register file's own outputs do differ: with ``drst_n`` low, ``lrst_n`` high and
``cfg_req`` high the mutant forwards a read of offset 0, which changes the forwarded address,
the block table's read select and the lclk read data, all of which a later access overwrites
before they reach a port. The self-test removes ``request_armed``'s reset instead, and fails:

::

   MUTANT PROOF FAIL (35 s): counterexample, lane output differs: mutant_access_valid_miter.sv:196 'assert (original_cfg_ack == mutant_cfg_ack);' in step 21 (lclk cycle 10)

Survivor #97 is settled by ``make mutant-proof-memory`` in the same way, on two copies of
``deodar_jtx`` built from the patched RTL, one with ``tests/cases/mutant_read_wait.sed`` applied
(``~read_wait`` taken as 1 in ``access_live``). The miter keeps the parts that the extra read can
reach and stands in the rest by free signals shared by both copies:

=========================================================  =====================================================
Part                                                       In the miter
=========================================================  =====================================================
``jtx_apb`` (pclk and dclk halves, synchronizers)          RTL
``jtx_playback``, ``jtx_sample_memory``, ``jtx_crossbar``  RTL, clock gates as the ICG cell's latch
``jtx_sram_256x64``                                        RTL wrapper
``fakeram_256x64``                                         model: contents shared, output register per copy
``jtx_clock_reset``, ``jtx_align``, ``jtx_lane_bus``       free outputs, shared
``jtx_lane`` (eight)                                       free ``in_ready``, ``ser_data``, ``scan_out``, shared
=========================================================  =====================================================

dclk toggles in every solver step and pclk is free, so the two clocks take any phase and ratio.
Both copies power up in the same arbitrary state and are held in reset for 2 dclk cycles, after
which every reset and input is free, except ``scan_en``, which is held at 0 as in function mode.
The macro model writes one array per macro from the original's port, and the proof asserts the
mutant's port equal to it once the first reset has ended. The contents are not reset, so a write
that the mutant makes in the first reset cycle from a power-up state that no reset leaves (a
pending read with ``access_write`` high) is not kept. Each copy's output register takes the
addressed word (read before write) on an enabled edge and a free value of its own on any other
edge, since the kit's model leaves ``rd_out`` unknown then. The extra read therefore does change the mutant's output
register, which the proof has to show harmless. k-induction at depth 3 proves every top output
equal and every input of the stood-in parts equal, with ``lane_data`` compared while
``lane_valid`` is high (``jtx_lane_input`` takes ``in_data`` only then). The invariants say that
the extra read can happen only in the cycle after a granted APB read and repeats the same macro
and row, with no write between, and that the mutant's ``access_done`` then stays high for one
more cycle, when the APB unit is in its acknowledge state and no longer looks at it. The
playback's read register and the crossbar's outputs are equal whenever they are marked valid.
The covers reach the extra read, the lingering ``access_done``, and an APB read acknowledged
after an extra read:

::

   MUTANT PROOF PASS (400 s): tests/cases/mutant_read_wait.sed is equivalent at every top output, k-induction at depth 3, every cover reached

The self-test loads ``access_rdata`` with ``access_done`` instead of ``read_wait``, so the APB
read data is taken a cycle late. Its base case fails at once on ``access_rdata``, and the ports
task then finds an APB read at 0x401C whose ``prdata`` keeps the stale ``access_rdata`` (0
against 0x1):

::

   MUTANT PROOF FAIL (125 s): counterexample, top output differs: mutant_read_wait_miter.sv:343 'assert (original_prdata == mutant_prdata);' in step 23 (dclk cycle 11)

The proof takes 400 s at 2 threads (prove task 212 s, cover task 187 s), longer than the 3
minutes that the RTL track can take, so neither target is in ``.ci/run``. The ports task runs
pclk with dclk and keeps the resets released after the start, which cut the self-test's search
from 533 s to 119 s (sby's own times). A trace
that it finds is a trace of the tops, but a search that finds none covers only that case. The
prove and cover tasks keep both clocks and every reset free.

Survivor #111 went unseen because lane 1's case uses the first entries of its table only, and
entries 5 and up stayed 0. Two bench runs were written for it in ``eco/tb.patch`` (commit
f96ceb7), ``injector_table_even`` and ``injector_table_odd``. Each fills all 24 entries of one
table in every lane with distinct masks (data tables on the lanes of one parity, block tables on
the others, since sixteen full tables take longer to write than the line capture holds), and
runs an open series, a restart through the whole table and two triggered series under one
ENABLE, with every line word checked against the model and every injected unit's entry checked
in table order. Both runs passed on the patched RTL (47.2 us each). With the mutation put in
lane 1's data injector alone, the old ``injectors`` run still passed and ``injector_table_odd``
failed:

::

   ERROR lane 1: series starts with 0x3b1affdffcf67fefc at 37959900 ps, not entry 0
   BENCH FAIL   (9 errors)

The value is lane 1's entries 0 and 5 ORed. The same mutation on bit 12 failed the same way.
The top's draw with the two runs (``--only bench,mutants``) caught 29 of 30 and 18 of 20 in
control: #111 was caught, and the control draw then counted #95 (``forward_valid`` held for
both lclk cycles of a dclk cycle, in lane 5), which the closing run's draw had set aside by rule
and which release 1.1 lists as equivalent at every port. The lane's draw with them was
unchanged (96.7% and 100%, 90.0% and 95.0% with the main bench alone).

CI then failed sign-off's ``design`` check on the bench's size, ``bench/runs: 14 runs (at most
12)``: the bench already had twelve runs. The two runs were taken out again.

9.1 Whole mask tables in existing runs
--------------------------------------

The line capture holds 65,536 words per lane, 58.7 us at the lclk period, and the eight tables
of one pass take 480 APB writes, about 36 us. The table test therefore runs after a run's own
analysis. The run stops every injector that it left enabled, writes the tables with the capture
stopped, starts the capture again from an empty buffer and runs the series of the two former
runs, which a second analysis judges with the same checks. Notes, anchors and set-ups are kept
and read by time, so the checker needed two changes only. An injector counts for a lane only if
it was set up after the capture started, and the extended multiblock phase is learned again from
an EoEMB when EMB_LEN changed between the alignment and the capture. ``injectors`` takes the pass
with data tables on the odd lanes (lane 1 among them) and ``sync_modes`` the other pass, in its
four sync word formats. Both keep all their former checks, and the bench keeps twelve runs.

The runs' simulated and wall times are listed below, from a bench check before the change and
from the bench check of the last draw in section 9.3. The machine was loaded, and ``injectors``
took 13.8 to 20.0 s in four passing bench checks.

==============  ===================  ===================
Run             Before               After
==============  ===================  ===================
``injectors``   22.7 us, 4.5 s       70.1 us, 20.0 s
``sync_modes``  8.7 us, 2.3 s        56.3 us, 12.6 s
``reset_apb``   21.2 us, 5.2 s       32.3 us, 7.6 s
All runs        34.9 s               64.8 s
==============  ===================  ===================

The bench check of that draw noted ``the runs took 58 s in all; over 40 s makes gatesim and
mutants slow``. Every run stays under the bench's 40 s limit. The watchdog is 100 us for
``injectors`` and ``sync_modes`` and stays 60 us for the others, so that a mutant that hangs
another run still ends at the watchdog. With #111 put by hand in lane 1's data injector alone, in a copy of
the patched sources, the former bench passed all twelve runs and the new one fails
``injectors``:

::

   [68155250 ps] ERROR lane 1: series starts with 0x3b1affdffcf67fefc at 59050575 ps, not entry 0
   [70108000 ps] simulated 70108 ns, 920 APB transfers, 9 errors

9.2 Acknowledge timing of unused offsets
----------------------------------------

Mutant #24 widens lane 1's lclk-held range from words 0x0C to 0x10 to words 0x0C to 0x14, so the
unused byte offsets 0x044 to 0x050 are acknowledged 5 dclk cycles after ``cfg_req`` instead of 2.
The read data stays 0. At the top's port the 3 dclk cycles (5.37 ns) meet a 10 ns pclk. A read
of a register held in dclk ends its access phase after 6 pclk cycles at every phase of pclk
against dclk, and one held in lclk after 6 or 7, by phase (*Deodar-JTX interface*, section 4.1).
A test at the ports can therefore see #24 at the phases where the 3 cycles add a pclk cycle.

``reset_apb`` now reads LANE_CTRL, LANE_CMD and the unused offsets 0x00C, 0x024, 0x044 and 0x1C0
of every lane, each after 4 and then 5 idle pclk cycles. LANE_CTRL and every unused offset must
take 6 cycles, and LANE_CMD must take 7 at least once, which shows that the gaps reach the
phases where the difference shows. In a trial with gaps of 4, 5 and 6 cycles, LANE_CMD took 7
cycles in 23 of 24 reads, and LANE_CTRL and the unused offsets 6 cycles in all 120. With #24 put
by hand in lane 1's register file, the former bench passed ``reset_apb`` and the new one fails:

::

   [16238000 ps] ERROR lane 1: unused offset 0x044 read took 7 pclk cycles, expected 6 as a register held in dclk
   [16968000 ps] ERROR lane 1: unused offset 0x044 read took 7 pclk cycles, expected 6 as a register held in dclk

9.3 Draws with the new tests
----------------------------

The top's draws (``--only bench,mutants``) are listed below. Whether #95 is set aside by rule
varies between draws. When it is counted as a survivor, the control draw ends before #110 and
#111 is not drawn.

==================================  ==========  ============  ==========================================
Draw                                All         Control       Survivors
==================================  ==========  ============  ==========================================
Closing run (T47)                   29 of 30    18 of 20      #24, #97, #111 (#95 set aside)
With the two extra runs (f96ceb7)   29 of 30    18 of 20      #24, #95, #97
Table test in existing runs         29 of 30    18 of 20      #24, #95, #97
Table test and timing check         30 of 30    19 of 20      #97 (#95 set aside)
==================================  ==========  ============  ==========================================

In the last draw ``reset_apb`` caught #24 and ``injectors`` caught #111. The draw took 744 s.
The lane's draw with the same bench is unchanged: 96.7% and 100% caught, 90.0% and 95.0% by
the main bench alone, with #28 the only survivor (351 s).

