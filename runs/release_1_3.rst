===========
Release 1.3
===========

1 Change
========

Release 1.3 builds both levels from the RTL in a new layout run, in place of release 1.2's
functional ECO on release 1.1's routed lane. The RTL, the reference model and the testbench carry
LANE_CTRL.INVERT as release 1.2 added it, and mend five faults of the lane that release 1.2.1's
sources showed at the lane's ports, with MASK_DEPTH 24:

=================================================  ==================================================================
Fault in release 1.2.1                             Mend
=================================================  ==================================================================
PERIOD, BURST or COUNT written while a series      PERIOD and BURST are copied beside their zero flags and every load
runs: a new value met the old value's flag, so a   uses the copies; COUNT is compared with the bursts started in the
burst count wrapped to 0xFFFF, a period ended at   series, in registered flags, so a new COUNT applies to the running
once, and a new COUNT never reached the series     series (``jtx_injector.sv``, both instances)
RUNNING fell on the edge that loaded the last      RUNNING is the series state OR the pending count, so it falls with
unit, one clock before INJECTED counted it         the edge that counts the last unit
FIFO_ERR was set only by the first underrun        the read side toggles a flop at every underrun, and LANE_STATUS sets
after a read-side reset                            FIFO_ERR on every change of its synchronized copy
A divider hold gave one word two blocks, and the   the lclk word strobes come from a dclk flop that toggles at every
block series' trigger was a fixed 5 lclk cycles    rising dclk edge, seen on lclk; the block trigger steps once per
after ``trigger_lclk``                             dclk cycle on those strobes
EoEMB compared the following index with an         the compare takes the EMB_LEN that the index was counted with
EMB_LEN one cycle newer than the one it was
counted with (found by reading the RTL)
=================================================  ==================================================================

The top's SDCs derated only the sample macros' delays (``-cell_delay``), which in OpenSTA leaves
their setup and hold checks at the typical view's 50 ps. Both modes now derate the checks by 10%
too (``-cell_check``). In an OpenSTA session on one ASAP7 flop driving ``wd_in[0]`` of a
``fakeram_256x64``, the library hold time read 50.000 ps with the two old lines and 55.000 ps
with the new ones, and the setup time the same. The record *Top ECO* gave T10's 21 ``wd_in`` hold
misses as held against the macros' 10% derate; their cause was the typical view's 50 ps hold time,
which the derate did not reach, and the record now says so.

The design was reviewed after the change (*Deodar-JTX design review*, section 8).

2 Tests of the mends
====================

Six runs of the lane bench ``jtx_lane_cfg_tb`` test the mends at the lane's ports. They were
written from the interface by a bench author who did not write the mends, and are listed in the
lane's sign-off configuration. Each was run on the RTL of commit ce91d86 (release 1.2.1's
function, INVERT in the sources, no mend) and on commit 84fdba3, with the same bench, in
Verilator:

================  ========================  ===============================================================================================
Run               ce91d86 / 84fdba3         First error on ce91d86
================  ========================  ===============================================================================================
write_period      FAIL / PASS               ``ERROR data injector after PERIOD 1 to 0 at offset 3: status 003b0001 then 003b0001 over 115 cycles, expected RUNNING 1 and INJECTED up by 111``
write_burst       FAIL / PASS               ``ERROR data injector, BURST 1 to 0 at offset 18: status 00750001, expected RUNNING 0 and INJECTED 2 to 4``
write_count       FAIL / PASS               ``ERROR data injector after COUNT 0 to 25 at burst 20: status 00490001, expected RUNNING 0 and INJECTED 25 to 25``
running_end       FAIL / PASS               ``ERROR data injector read 00050000 9 cycles after ENABLE, RUNNING 0 before INJECTED reached 6``
fifo_underrun     FAIL / PASS               ``ERROR LANE_STATUS 00000101 after underrun 2, expected FIFO_ERR 1 and TX_RUNNING 1``
hold_blocks       FAIL / PASS               ``ERROR T0 -40 dclk cycles from E0 + 1: block 0 of the capture has payload 0000000000000018, so its word and its block took different entries``
================  ========================  ===============================================================================================

The four earlier runs of the bench and the twelve runs of the top bench pass on both. Each new run
takes under half a second of wall time. The bench's weaknesses, as its author listed them:
``write_period``, ``write_burst`` and ``running_end`` fail before the mend on the data injector
only, since their writes and reads from the dclk port did not meet the block injector's one-cycle
window (``write_count`` fails on both); the first half of the rule on RUNNING (1 from the cycle
after the strobe) is not checked; a FIFO_ERR set where it should not be, for example by a
serializer reset, is not caught; and ``hold_blocks`` makes the hold at the lane's ports as the
interface gives it, not by the top, with no trigger strobe inside the held cycle, and compares
block entries with data entries, so a mend that moved both injectors alike would pass. The EoEMB
mend has no test, because the interface leaves free which multiblock carries the first EoEMB after
an EMB_LEN change, which is the only one that the fault could move.

The reference model reads PERIOD and BURST at a burst start and checks COUNT at every unit
(``test_writes_during_series``, which fails on the earlier model). ``make reset-sim`` checks the
underrun toggle and the new crossing flops, ``make mutant-proof`` proves the lane's surviving
mutant equivalent again at depth 20 (106 s), and CI on a clean clone of commit 4678442 passed in
965 s beside a layout run.

3 First layout runs
===================

Run L52 and T51 (``make signoff`` on commit ce91d86, from 22:27 UTC) built the folded RTL before the
mends, to find faults of the flow early. It was stopped when the mends were ready, with the lane in
detailed route (its crossing taps took 110 lclk flops) and the top in global placement.

Run L53 and T52 (``make signoff`` on commit 8033c19, from 22:51 UTC) built the mended RTL. The
lane reached its sign-off, in which every check that ran before the stop passed: lock, placement,
size, structure, design, LVS, equivalence, crossings, routing, grid, electrical, parasitics,
slack, corners, constrained, clocks, exceptions, SDC, power and coverage. Its crossing taps took
114 lclk flops on 18 buffers, four more than L52 for the new word strobes. The top's global route
then read the lane offsets far outside the specification's window (SS, no derate, at the drivers'
outputs, ``5_1_grt_offsets.log``)::

   [INFO FLW-0994] Global route, round 1, lane pins: lclk 351.8 to 363.7 ps, dclk 502.7 to 540.7 ps
   [INFO FLW-0990] Global route, round 2, u_lane2: lclk 361.2 ps, dclk 534.1 ps, offset 173.0 ps (BUFx24_ASAP7_75t_R, BUFx12f_ASAP7_75t_L)
   [INFO FLW-0990] Global route, round 2, u_lane4: lclk 374.1 ps, dclk 498.4 ps, offset 124.3 ps (BUFx24_ASAP7_75t_R, BUFx12f_ASAP7_75t_L)
   [WARNING FLW-0991] Lane offsets still outside 2 ps of 120 ps after round 2, which moved no size: u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7

After the sizing, lanes 0 to 3 stood at 168.5 to 173.0 ps and lanes 4 to 7 at 124.3 to 134.6 ps.
The tree step had planted 123.1 ps on its own trial global route (``FLW-0950``: lclk lane 372.3,
dclk lane 495.4 ps). The path to ``u_lane0/dclk`` on T52's global route shows where the time went:
the west dclk arm, from ``dclk_lane_trunk_19`` to ``dclk_lane_arm_20_riser_1``, took 140.3 ps,
the east arm 110.6 ps and the matching lclk arm 81.9 ps::

   Fanout    Cap   Slew  Delay   Time   Description
        2   47.9   17.9   40.5 1182.1 v dclk_lane_trunk_19/Y (BUFx16f_ASAP7_75t_L)
        1   16.6   29.6  140.3 1322.4 v dclk_lane_arm_20_riser_1/Y (BUFx16f_ASAP7_75t_L)

The guides of ``dclk_lane_trunk_19_net`` lie mostly on M2 and M3, although the net is a clock net
(signal type CLOCK) and the flow sets ``set_routing_layers -clock M5-M7``. Release 1.1 had found the
same (record *Release 1.1 closing run*, section 8), with a split between the two halves of the
trunk that followed the placement, and had closed it by the trim on the routed top; here the
west half was 50 ps beyond the window, more than the trim can take without raising lclk over its
insertion budget at the lane flops. The run was stopped in the top's detailed route.

4 Resistance-aware global route
===============================

T52's tree database was routed again with the flow's global-route stage and
``ENABLE_RESISTANCE_AWARE = 1``, which gives the router ``-resistance_aware``, in a copy of the
run (4 threads, the driver sizes of the tree step). The lane trunk nets' guides, summed over every
``lclk_lane_*`` and ``dclk_lane_*`` net (um of guide half-perimeters), and the offsets at the lane
pins (SS, no derate) were read in one probe session on each global route:

=====================================  ==========================  ==========================
Figure                                 T52, after sizing           Resistance-aware, no sizing
=====================================  ==========================  ==========================
Trunk guides on M2 / M3 / M4           275 / 170 / 380             70 / 75 / 80
Trunk guides on M5 / M6 / M7           540 / 1,397 / 0             143 / 1,912 / 175
lclk at the lane pins                  361.2 to 374.1 ps           308.1 to 309.2 ps
dclk at the lane pins                  496.5 to 534.1 ps           435.6 to 437.8 ps
Offset, lanes 0 to 3                   168.5 to 173.0 ps           127.6 to 128.9 ps
Offset, lanes 4 to 7                   124.3 to 134.6 ps           127.2 to 129.1 ps
Overflow                               0                           0
Total wire                             574,370 um                  550,957 um
=====================================  ==========================  ==========================

The trunks' remaining M2 to M4 guides are the via stacks at the buffers' pins. The router took
3 min 58 s against 1 min 15 s. The flow's global route and the tree step's trial global route now
both weigh resistance (commit 84fdba3), so that the tree is balanced on the wires that the route
then lays.

5 Closing run
=============

``make signoff`` ran on a clean build of commit 84fdba3 from 23:48:58 UTC on 2026-12-24, with
signoff 1.6d and the lock beside the checkout. The stage times are read from the step lines of
``make signoff``:

=================================================================  ===========  ===============
Step                                                               Start (s)    Wall time
=================================================================  ===========  ===============
Lane to its clock tree, 8 threads (L54)                            0            10 min 43 s
Lane route and finish beside the top's placement (L54)             643          18 min 27 s
Lane sign-off, 4 jobs, beside the top's flow (L54)                 1750         32 min 27 s
Top tree, global route, offsets, detailed route, GDS (T53)         1750         69 min 34 s
Top ECO: trim, slew and hold on the routed top (T53)               5924         23 min 1 s
Top sign-off, 8 jobs (T53)                                         7305         31 min 42 s
Project scripts                                                    9207         42 min 53 s
=================================================================  ===========  ===============

L54 equals L53 byte for byte (``6_final.odb``), since the lane's inputs and thread count are the
same. The top's tree step planted 122.7 ps on its resistance-aware trial route (``FLW-0950``:
lclk lane 317.0, dclk lane 439.7 ps), the global route read 127.7 to 129.9 ps before sizing and
119.3 to 121.7 ps after it (``FLW-0994``: lclk 308.6 to 318.2 ps, dclk 430.4 to 438.4 ps), the
detailed route ended with 0 violations, and the routed extraction read 112.3 to 121.6 ps, so the
ECO trimmed no lane (``FLW-0971 Every lane offset lies within 8.35 ps of 120 ps; nothing to
trim``). The sign-off lines, with ``--record``:

::

   SIGNOFF PASS jtx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS deodar_jtx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

6 Figures
=========

6.1 Timing
----------

The worst slacks of the sign-off runs are listed below in ps, with 5% OCV. The top's figures at a
sample macro's pins rest on the macros' typical-only view with 10% on its delays and checks, and
are estimates; the top's worst hold at FF, in both modes, is one of them (``u_apb/access_address[3]``
to ``addr_in[0]`` of macro 3).

==========  =========  =========  =========  ============  ============  ===========
Level       Setup SS   Hold SS    Hold TT    Hold FF       Shift hold    Shift setup
                                                           FF            SS
==========  =========  =========  =========  ============  ============  ===========
jtx_lane    +5.1       +40.2      +23.1      +12.4         +9.3          +860.9
deodar_jtx  +43.8      +65.9      +37.7      +9.8 (est.)   +9.8 (est.)   +788.5
==========  =========  =========  =========  ============  ============  ===========

The lane's worst setup path runs from the ``drst_n`` port to ``u_crossing/readback_data[25]``,
against the port's budget, and its worst shift hold from ``u_phase_fifo/underrun_toggle`` into
``u_regs/u_tx_status_sync``. The top's worst setup path, from ``u_clock_reset/phase_hold`` to
``u_align/align_lclk``, touches no macro. Against release 1.1 (L31, T43) the lane lost 19.5 ps of
setup and 2.1 ps of shift hold at FF, and the top gained 23.6 ps of setup and 1.5 ps of hold at FF
while its macro inputs now hold for 55 ps, not 50.

6.2 Clocks, from the flat check at SS
-------------------------------------

=====================================  ===============================================================
Figure                                 T53 with L54
=====================================  ===============================================================
lclk insertion at lane flops           538.4 ps, 577.8 ps with the late derate (budget 595 ps)
dclk insertion at lane flops           608.7 ps, 653.5 ps with the late derate (budget 714 ps)
txclk insertion from the lane edge     97.2 to 101.1 ps (budget 350 ps)
lclk pins of the lanes                 309.3 to 326.9 ps
dclk pins of the lanes                 429.1 to 441.3 ps
Offsets at the lane pins               111.9 to 120.7 ps (TT 75.2 to 82.0 ps, FF 55.6 to 61.5 ps)
Skew, top                              lclk 40.5 ps, dclk 52.2 ps, pclk 1.7 ps
Skew, each lane                        lclk 43.5 ps, dclk 27.3 ps, txclk 3.8 ps
Skew through the hierarchy             lclk 73.0 ps, dclk 84.2 ps (TT 88.0 and 86.8 ps, FF 98.6 and 90.7 ps)
Crossing pairs, worst of each level    lanes 64.2 to 73.5 ps, top 47.1 ps
Memory clock pins                      581.9 to 586.2 ps (not judged)
=====================================  ===============================================================

The mean clock arrivals at the top's port registers, which the port budgets count from, are listed
below in ps (sign-off's clocks check, func, and tclk in shift).

======  ======  ======  ======  ======
Corner  lclk    dclk    pclk    tclk
======  ======  ======  ======  ======
SS      463.1   545.1   422.3   464.5
TT      325.0   389.7   296.2   337.2
FF      247.0   302.8   224.7   265.4
======  ======  ======  ======  ======

The slacks at the top's timed control ports in flat timing (func, in ps) are listed below.

==========  =========  =========  =========  =========  =========  =========
Port        Setup SS   Hold SS    Setup TT   Hold TT    Setup FF   Hold FF
==========  =========  =========  =========  =========  =========  =========
sysref      +88.0      +129.0     +201.1     +82.3      +261.3     +55.1
trigger     +487.4     +72.7      +576.4     +49.7      +613.9     +31.1
dclk_phase  +232.6     +152.7     +296.1     +97.8      +331.9     +66.9
==========  =========  =========  =========  =========  =========  =========

6.3 Area, power and drop
------------------------

=====================================  ===============================================================
Figure                                 Value
=====================================  ===============================================================
Cells, lane (L54)                      24,176 placed and routed, 4,932 registers, 3,856.9 um2
Cells, top's own (T53)                 20,457 placed and routed, 1,977 registers, 2,672.9 um2
Cells in all                           213,865
Lane utilization                       60.00% routed (specification's band 56 +/- 3%: missed)
Hold buffers                           lane 2,981 (5.64%), top 1,706 (4.68%)
SLVT cells                             lane 16.02%, top 0%, block 14.49%
Channels between lanes                 10.82, 10.77, 10.82, 10.77, 10.82, 10.82 and 10.77 um
Static drop, lane                      VDD 0.63% (4.41 mV), VSS 0.68% (4.73 mV)
Static drop, top (estimate)            VDD 0.50% (3.48 mV), VSS 0.49% (3.45 mV), at macro 15
Power, lane at TT                      6.46 mW in the sustained workload
Power, top at TT (estimate)            129.65 mW: 16 macros 74.29 mW (1.63 to 1.66 mW of Liberty
                                       power and 3 mW each), 8 lanes 51.69 mW, own cells 3.67 mW
Throughput and latency                 969.7 words per 1,000 dclk cycles, 17 to 20 lclk cycles, no spread
Coverage, lines and branches           lane 100% and 100%, top 99.55% and 99.47%
Mutants, all and control               lane 96.7% and 100%, top 100% and 85.0%
=====================================  ===============================================================

6.4 Scan, shift timing and hand-off
-----------------------------------

The scan trace of each level (``FLW-0975``, after global placement) and the shift through the
final netlists are listed below.

=====================================  ===============================================================
Figure                                 Value
=====================================  ===============================================================
Lane chains 0 to 3                     1,230, 1,231, 1,230 and 1,231 flops (4,922), 2 lockup latches
Lane lockup latches                    ``scan_lockup_1_0`` (dclk to lclk), ``scan_lockup_3_1`` (lclk to txclk)
Top chains 32 to 35                    491, 492, 492 and 492 flops (1,967), 2 lockup latches
Top lockup latches                     ``scan_lockup_32_0`` and ``scan_lockup_32_1`` (pclk to lclk to dclk)
Scan shift, lane alone                 4 chains, 4,922 scan flops, 5,178 cycles: pass
Scan shift, top with eight lanes       36 chains, 41,343 scan flops, 41,599 cycles: pass
Top hold in shift, sign-off            +45.2, +29.4 and +9.8 ps (est.) at SS, TT and FF
Flat timing in shift at SS, TT, FF     hold into tclk registers +40.2, +23.1 and +9.8 ps; ``scan_in``
                                       hold +101.2, +72.5 and +35.7 ps; APB outputs +152.0, +87.3 and
                                       +55.8 ps; trigger +63.7, +42.3 and +25.0 ps; ``ser_data`` hold
                                       +184.8, +142.2 and +121.3 ps
Top slew at SS                         0.2842 ns at ``u_crossbar/_08192_/A2`` (limit 0.32 ns)
Hand-off                               38 views in ``build/handoff``, commit 84fdba3:
                                       ``HANDOFF_MANIFEST PASS``, ``HANDOFF_LEF_GDS PASS``
=====================================  ===============================================================

7 Project scripts
=================

The project's scripts in the closing run are listed below. Every self-test failed on its bad
inputs as expected.

======================================  ==========================================================
Script                                  Result
======================================  ==========================================================
``make flat-timing``                    ``FLAT_TIMING PASS: 6 sessions``
``make hold-share``                     ``HOLD_REPORT PASS: 12 sessions``, lane 5.64%, top 4.68% (``runs/hold_report_t53.txt``)
``make layout-shares``                  failed: ``FAIL jtx_lane: utilization 60.00%, outside 56 +/- 3%``; SLVT, hold cells and channels within their limits
``make reset-sim-netlist``              ``RESET SIM PASS``: 3 runs each for the lane netlist under the top RTL and for the top netlist with eight lanes
``make scan-shift-final``               ``SCAN SHIFT PASS`` for the lane and for all 36 chains
``make well-taps``                      ``WELL_TAPS PASS``: 4,082 n-wells, 0 under logic with no tap
``make handoff``                        38 views, manifest and LEF against GDS pass
======================================  ==========================================================

The run ended with ``signoff: failed: layout-shares`` after 11,780 s (3 h 16 min). The lane's
outline is the one fixed at RTL freeze and capped by the locked die area (at most 6,866 um2), and
the mends and INVERT added 538 cells to release 1.1's 23,638, which routed at 58.82%. The item
stands in ``signoff/pending`` with its figure, so release 1.3 is not signed off.

8 After the closing run
=======================

The top's control draw in the closing run kept #93, #95 and #97 (85.0%). #93 is lane 4's block
injector with ``burst_allowed`` stuck at 1, which never ends a series by COUNT. Every limited
series of the top bench had BURST at or below PERIOD, where the mutant's extra restart falls on a
unit at which the series ends anyway. The ``injectors`` run now ends two COUNT-limited series of
both injectors on every lane, one with BURST above PERIOD (commit dc8a836). On a copy of the RTL
with #93 in lane 4's block injector only it fails with::

   ERROR lane 4: BINJ status 0x06080001 after a series with PERIOD 2 BURST 3 COUNT 4, expected RUNNING 0 INJECTED 13

``signoff run signoff/deodar_jtx.toml --only bench,mutants`` on dc8a836 then gave 100% of all
mutants and 90.0% of control mutants (18 of 20), with #95 and #97 left, as in release 1.1. The
layout is not touched by the change, and the closing run was not repeated.

9 Not run
=========

The top's ``[frozen]`` check is not applicable, since the run is a new layout. The EoEMB mend has
no bench test (section 2). The design review's M1 and M2 are open (*Deodar-JTX design review*,
section 8). The lane was not laid out at a smaller MASK_DEPTH.

