===========
Release 1.4
===========

1 Change
========

Release 1.4 lays out both levels again with two changes to the lane's injectors:

=================================================  ==================================================================
Fault in release 1.3                               Change
=================================================  ==================================================================
The lane routed at 60.00% of its core in run L54,  ``MASK_DEPTH`` is 21, not 24, in the lane, its register block and
outside the specification's 56 +/- 3%, and the     both injectors, in the reference model and in both benches
outline is fixed at RTL freeze
The mask-table reads were continuous assignments   both reads are ``always_comb`` blocks (``jtx_injector.sv``)
of a function that reads the table without taking
it as an argument, so a standard simulator missed
a commit into the selected entry
=================================================  ==================================================================

The injector cases of the top bench are generated again from the model at 21 entries
(``model/gen_cases.py``). The lane mutant proof's miter builds the lane at 21 entries too. The
change was read by a reviewer with no part in it, who worked the unused entries 21 to 31, LAST_ENTRY
values around the depth and the one-hot wrap in simulations of a copy, and found no fault in the
RTL (*Deodar-JTX design review*, section 9).

2 Tests
=======

``make injector-sim`` runs ``jtx_injector`` alone in Icarus in the lane's two configurations (data:
64 bits, no prefetch; block: 66 bits, prefetch) with the kit's clock-gate model. It commits entry 0
while a series injects it, with the select unchanged, and checks the injected mask and the
read-back, and the read-back of an entry that is not in use. It was written from the interface
by an author who did not write the change. On release 1.3's reads it fails 9 of its 20 checks:

::

   FAIL data injector (WIDTH 64, PREFETCH 0), mask after entry 0 committed while in use, cycle 16, neither the old nor the new entry, got 0000000000000000, expected 5a3cf069a5c31e78
   FAIL block injector (WIDTH 66, PREFETCH 1), read_entry of entry 0 committed while in use, cycle 45, still the old entry 3 cycles after the commit, got 2a5c30f965a3ce187, expected 15a3cf069a5c31e78

On release 1.4's reads it ends with ``INJECTOR SIM PASS: data and block injectors, 20 checks,
MASK_DEPTH 21, 96 cycles``. ``make injector-sim-selftest`` turns the reads back into continuous
assignments (``tests/cases/injector_sim_stale.sed``) and passes only if the simulation then fails
on both commit checks. Both run in CI.

The lane bench's ``hold_blocks`` run now also starts series of both injectors at LAST_ENTRY 21,
which must act as 20, and at 19, with every unit injected, and checks on the line that each
injector steps through its entries in order and wraps to entry 0. No bench run had used a
LAST_ENTRY of MASK_DEPTH, and the clamp's compare with MASK_DEPTH + 1 passed every run. On a copy
of the RTL with that compare it fails with::

   ERROR LAST_ENTRY 21, data injector: unit 21 (block 31 of the capture) carried byte 0x00, expected 0x01 for entry 0

and with the compare at 16 it fails at LAST_ENTRY 19. The utilization's test is the project's own
layout check, ``make layout-shares``, which failed on L54.

3 Depth
=======

``make signoff`` was first started at 20 entries (commit 57ade8a, run L55). CI on the same commit
then failed its floorplan check, with the globally placed lane at 43.63% against the check's window
of 46.45% to 54.45%, which assumed the 11% of growth from placement to routing that run L9 had
shown. Release 1.3's lane grew by 24% in that span (L54: 48.55% after global placement, 60.00%
routed), so 20 entries would have routed at about 54%, 1 point above the band's lower edge. L55
was stopped in the lane's placement, and the depth was set to 21. ``LANE_REPAIR_GROWTH`` is now
1.24, the measured growth. It moves only the reported core figure and the floorplan check's window
(41.16% to 49.16%), since the outline is fixed. The lane's area through the flow is listed below,
from the databases of L54 and L56 (cell area without fill and decap, taps included, over the core
of 6,490.6 um\ :sup:`2`).

==================================  ======================  ======================
Stage                               L54, 24 entries         L56, 21 entries
==================================  ======================  ======================
Synthesis (slow corner, no scan)    20,376 cells,           18,792 cells,
                                    2,889.7 um2             2,659.7 um2
Global placement                    3,151.4 um2, 48.55%     2,905.2 um2, 44.76%
Detailed placement                  3,375.6 um2, 52.01%     3,082.3 um2, 47.49%
Clock tree and its repair           3,882.5 um2, 59.82%     3,579.3 um2, 55.15%
Routed                              3,894.2 um2, 60.00%     3,593.4 um2, 55.36%
Hold cells                          2,981, 5.64%            3,241, 6.65%
==================================  ======================  ======================

The hold repair after the lane's tree took 1,039 s in L56 against 266 s in L54. It started from
1,930 endpoints and a worst hold of -85.8 ps at ``u_crossing/capture_data[3]`` (L54: 1,646 and
-84.2 ps) and ended at the 16 ps margin. The hold cells rose to 6.65% of the lane's cell area,
under the limit of 8%.

4 Top ECO
=========

The first pass of the run (T54 with L56, commit 9c3c38e) gave ``SIGNOFF PASS`` at both levels,
but the project's flat timing failed in its slow session:

::

   flat_timing: FAIL func slow: u_lane6: dclk-to-lclk pin offset 137.1 ps, outside 120 +/- 15
   flat_timing: FAIL func slow: top dclk: 1855 registers, skew 80.4 ps over 80 (earliest u_apb/irq_enable[4]$_SDFF_PN0_/CLK, latest u_crossbar/output_register[5].word[4]$_DFF_P_/CLK)

The routed offsets were 107.6 to 120.2 ps, and the ECO trimmed lanes 6 and 7, which asked 12.4
and 10.9 ps of dclk. Their offsets came to 138.3 and 136.0 ps. The trim put its buffers at the pin
drivers' inputs, and the drivers of lanes 6 and 7 share one trunk net
(``dclk_lane_trunk_33_net``). That net's pins changed, so the ECO route destroyed its wires and
laid it again, which added about 17 ps that the placement estimate could not foresee. The trim
buffers now stand between each driver and its lane's pins, on a net of about 3 um that serves one
lane, and the trunk keeps its wires (commit 20c7ba1). The least delay that a buffer driving the
lane pin gives is 18.9 ps (BUFx6f). On a copy of T54's routed database the trim asked the same 12.4
and 10.9 ps, and the check then read 126.6 and 127.8 ps.

The top's dclk registers spread over 80.4 ps because the 32 registers of crossbar output 5 came
65 ps after the other outputs'. Their clock gate, an ICGx1 placed away from its branch, drove the
10.4 fF net to the branch's root at 162.8 ps of slew (81.5 ps of delay, against 35.0 ps at output
6), and the root buffer then took 49.3 ps instead of 30.2 ps. The ECO's repair now moves every
ICGx1 whose output slew on the extraction is over 80 ps up the ICG family before its slew and hold
repair (``TOP_ECO_GATE_SLEW``; commit d0ae886). On the copy it took that gate to ICGx3, at 63.7 ps
of slew, and a session on the copy's own extraction without derates read the top's dclk registers
within 34.8 ps of each other.

Both fixes change only the ECO on the routed top, so the run was continued from there (section 5).

5 Closing run
=============

The run has two parts in one build folder. ``make signoff`` ran on a clean build of commit 9c3c38e
from 04:46:51 UTC, with signoff 1.6d and the lock beside the checkout. Its step lines are listed
below:

=================================================================  ===========  ===============
Step                                                               Start (s)    Wall time
=================================================================  ===========  ===============
Lane to its clock tree, 8 threads (L56)                            0            23 min 18 s
Lane route and finish beside the top's placement (L56)             1398         17 min 17 s
Lane sign-off, 4 jobs, beside the top's flow (L56)                 2435         about 34 min
Top tree, global route, offsets, detailed route, GDS (T54)         2435         76 min 6 s
Top ECO: trim, slew and hold on the routed top (T54)               7001         24 min 14 s
Top sign-off, 8 jobs (T54)                                         8455         26 min 1 s
Project scripts, up to ``reset-sim-netlist``                       10016        stopped at 10592
=================================================================  ===========  ===============

Both levels gave ``SIGNOFF PASS``, ``make hold-share`` and ``make layout-shares`` passed, and
``make flat-timing`` failed as section 4 gives. The run was stopped at 07:43 UTC.

The second part ran at commit d0ae886, which differs from 9c3c38e in the top's ECO
(``lane_trim.tcl``, ``top_eco.tcl`` and ``TOP_ECO_GATE_SLEW``), the lane bench, the proof
harness, comments and documents. The only line of a lane input that changed is the comment of
``flow/jtx_lane/cts_gates.tcl``. The top's database before the ECO was made again from its routed
database (``make deodar_jtx-do-6_1_fill deodar_jtx-do-6_1_fill.sdc``, then ``eco.done`` removed).
Two starts of ``make signoff`` at 08:00 and 08:20 UTC were stopped after 20 and 3 minutes. The lane's
``finish`` merges its GDS again at every start, which changes only the dates inside it (1,152
bytes, same size), and the newer merged GDS made the top's stages from its clock tree look out of
date. The top's tree that the first of them rebuilt equalled the first part's ``4_1_cts.odb``
byte for byte. The recipe of ``make signoff`` from its source-commit step on was then run as its
own steps from 08:23:33 UTC, without the lane's ``finish``, and with the date of the top's
``6_final.gds`` set after the merged GDS's, so that the unchanged tree stage did not run again:

=================================================================  ===========  ===============
Step                                                               Start (s)    Wall time
=================================================================  ===========  ===============
Source commit (d0ae886)                                            0            1 s
Lane sign-off, 4 jobs, beside the ECO (L56)                        1            25 min 32 s
Top ECO: trim, slew and hold on the routed top (T54)               1            28 min 32 s
Top sign-off, 8 jobs (T54)                                         1713         27 min 21 s
Project scripts                                                    3354         38 min 35 s
=================================================================  ===========  ===============

In the ECO the trim asked 12.4 and 10.9 ps for lanes 6 and 7 and placed a BUFx6f at each
(``FLW-0972 ... 18.9 ps found with BUFx6f_ASAP7_75t_L``), and the repair took the gate of crossbar
output 5 to ICGx3 (``FLW-0984 ... clock gate slew 171.5 ps on the extraction, 63.7 ps with
ICGx3_ASAP7_75t_R``), added 2 cells and resized 4. The check read ``FLW-0973 Lane offsets within
7.7 ps of 120 ps after the trim``. The sign-off lines, with ``--record``:

::

   SIGNOFF PASS jtx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS deodar_jtx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lane's sign-off of the second part ran the bench of d0ae886, with ``hold_blocks``' entry-order
check, and gave the same figures as the first part's.

6 Figures
=========

6.1 Timing
----------

The worst slacks of the sign-off runs are listed below in ps, with 5% OCV. The top's worst hold at
FF, in both modes, is at a sample macro's ``addr_in`` and rests on the macros' typical-only view,
so it is an estimate.

==========  =========  =========  =========  ============  ============  ===========
Level       Setup SS   Hold SS    Hold TT    Hold FF       Shift hold    Shift setup
                                                           FF            SS
==========  =========  =========  =========  ============  ============  ===========
jtx_lane    +36.7      +39.0      +22.4      +11.4         +11.4         +860.8
deodar_jtx  +35.7      +64.4      +39.1      +10.2 (est.)  +10.2 (est.)  +788.0
==========  =========  =========  =========  ============  ============  ===========

The lane's worst setup path runs from ``lclk_reset_n`` to ``u_block_injector/mask[32]``, and its
worst hold at FF, in both modes, is a scan link inside the data mask table. Against release 1.3
(L54, T53) the lane gained 31.6 ps of setup and the top lost 8.1 ps, on its path from
``u_clock_reset/phase_hold`` to ``u_align/align_lclk``, which touches no macro.

6.2 Clocks, from the flat check at SS
-------------------------------------

=====================================  ===============================================================
Figure                                 T54 with L56
=====================================  ===============================================================
lclk insertion at lane flops           536.6 ps, 576.2 ps with the late derate (budget 595 ps)
dclk insertion at lane flops           602.9 ps, 647.6 ps with the late derate (budget 714 ps)
txclk insertion from the lane edge     98.0 to 102.7 ps (budget 350 ps)
Offsets at the lane pins               114.0 to 126.5 ps (TT 78.0 to 84.6 ps, FF 58.3 to 61.9 ps)
Skew, top                              lclk 49.8 ps, dclk 58.1 ps, pclk 3.7 ps
Skew, each lane                        lclk 43.7 ps, dclk 26.0 ps, txclk 4.5 ps
Skew through the hierarchy             lclk 82.0 ps, dclk 74.2 ps
Crossing pairs, worst of each level    lanes 59.0 to 75.6 ps, top 59.7 ps
Memory clock pins                      569.5 to 577.6 ps (not judged)
=====================================  ===============================================================

6.3 Area, power and drop
------------------------

=====================================  ===============================================================
Figure                                 Value
=====================================  ===============================================================
Cells, lane (L56)                      22,511 placed and routed, 4,533 registers, 3,556.1 um2
Cells, top's own (T54)                 20,825 placed and routed, 2,720.3 um2
Cells in all                           200,913
Lane utilization                       55.36% routed (specification's band 56 +/- 3%)
Hold buffers                           lane 3,241 (6.65%), top 1,743 (4.70%)
SLVT cells                             lane 16.17%, top 0%, block 14.50%
Channels between lanes                 10.82, 10.77, 10.82, 10.77, 10.82, 10.82 and 10.77 um
Static drop, lane                      VDD 0.64% (4.48 mV), VSS 0.75% (5.25 mV)
Static drop, top (estimate)            VDD 0.50% (3.48 mV), VSS 0.49% (3.45 mV), at macro 15
Power, lane at TT                      6.48 mW in the sustained workload
Power, top at TT (estimate)            129.78 mW
Throughput and latency                 969.7 words per 1,000 dclk cycles, 17 to 20 lclk cycles, no spread
Coverage, lines and branches           lane 100% and 100%, top 99.56% and 99.47%
Mutants, all and control               lane 96.7% and 100%, top 100% and 90.0%
=====================================  ===============================================================

7 Project scripts
=================

The project's scripts in the second part are listed below. Every self-test failed on its bad
inputs as expected.

======================================  ==========================================================
Script                                  Result
======================================  ==========================================================
``make flat-timing``                    ``FLAT_TIMING PASS: 6 sessions``
``make hold-share``                     ``HOLD_REPORT PASS: 12 sessions``, lane 6.65%, top 4.70% (``runs/hold_report_t54.txt``)
``make layout-shares``                  ``LAYOUT_SHARES PASS``, lane utilization 55.36%
``make reset-sim-netlist``              ``RESET SIM PASS``: 3 runs each for the lane netlist under the top RTL and for the top netlist with eight lanes
``make scan-shift-final``               ``SCAN SHIFT PASS`` for the lane (4 chains, 4,523 scan flops) and for all 36 chains (38,151 scan flops)
``make well-taps``                      ``WELL_TAPS PASS``: 4,082 n-wells, 0 under logic with no tap
``make handoff``                        38 views, commit d0ae886: ``HANDOFF_MANIFEST PASS``, ``HANDOFF_LEF_GDS PASS``
======================================  ==========================================================

The recipe ended with ``signoff: every step ran`` after 5,669 s, the project's scripts taking
38 min 35 s. ``signoff/pending`` lists no item, and release 1.4 is signed off.

8 Not run
=========

The whole run was not made again from a clean checkout at commit d0ae886. The top's ECO step was
tried on a copy of T54's routed database before the second part, and nothing else of the second
part was tried ahead of it. The design review's M1 is open (*Deodar-JTX design review*, section 8),
and the test weaknesses that the README lists stand.
