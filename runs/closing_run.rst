===========
Closing run
===========

1 Run
=====

``make signoff`` was run from a clean clone of commit 93e8858, with an empty ``build/``, from
17:29:46 UTC. It built the lane (run L20) and the top (run T15) at the fixed thread counts of the
target, signed off both levels with ``--record``, and then ran the project's own checks. Its
stages are listed below.

=====================================================  ===============  ========================
Stage                                                  Time (UTC)       Threads
=====================================================  ===============  ========================
Lane synthesis to clock tree                           17:29 to 17:42   8
Top placement on the lane's tree views                 17:42 to 17:55   4, beside the lane
Lane global and detailed route, GDS                    17:42 to 18:19   8
Lane sign-off (first)                                  18:19 to 19:03   4, beside the top
Lane views, top tree, global route                     18:19 to 18:45   8
Top detailed route (5 iterations, 0 violations), GDS   18:46 to 20:28   8
Top sign-off                                           20:28 to 21:23   8
Project checks and hand-off                            21:23 to 22:24   2
=====================================================  ===============  ========================

The run ended after 17,648 s (4 h 54 min) with ``signoff: failed: signoff-top-run
signoff-lane-run checks``: the top's verdict, the lane's first verdict (below) and the flat timing
check. The lane's routed netlist is identical to that of L19, so the lane repeats exactly at 8
threads. The hand-off's manifest names commit 4efe157 with a changed tree, since
``runs/signoff.csv`` held the records just written and ``scripts/hold_report.py`` a change of its
report's column spacing (d28cc9e).

Two steps were taken by hand while the run went on, and neither touched a database:

- The first lane sign-off ended in SIGNOFF FAIL on one item: the pending row ``jtx_lane:record``,
  committed for L19, had nothing left under it once ``--record`` wrote the figures, and a row under
  which nothing fails fails the run. Its lock check also found no locked copy beside the clone
  (N/A). The commit 4efe157, which clears the levels' pending rows and times the hand-off views on
  each sign-off run's own database, was pulled into the clone at 19:05 (it changes no flow step
  that had yet to run), the locked copy was made reachable, and the lane's sign-off was run again
  at 19:12 with ``--record`` on the same database.
- The hand-off rules of 4efe157 were first run on L19 and T12, where the lane's applied
  constraints had found 1,945 nets of the sign-off SPEF missing from the flow's database.

2 Lane, run L20
===============

The lane's second sign-off run (``build/signoff/full_jtx_lane``, 19:12 to 19:56 UTC) ended in::

   SIGNOFF PASS jtx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

and its release run (``build/signoff/release_jtx_lane``, 20:00 to 20:42 UTC) in::

   SIGNOFF PASS jtx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The figures are those of L19: setup +24.6 ps at SS, hold in function +39.8, +23.6 and +12.5 ps
and in shift +39.8, +23.6 and +11.4 ps at SS, TT and FF, IR drop 0.67% (4.69 mV), power 6.27 mW,
23,638 cells, 58.82% utilization, 0 DRC markers outside the stock classes, mutants 93.3% and
95.0%, lines 100% and branches 99.54%.

3 Top, run T15
==============

The top was placed on the lane's tree views (17:42 to 17:55 UTC, 4 threads) and built its tree and
routes on the routed lane's views (8 threads). The tree step balanced the branches twice, with 25
and then 26 delay buffers, inserted 447 and then 62 hold buffers, and bounded signal wires at
180 um for the first time in a full top::

   [INFO RSZ-0034] Found 68 slew violations.
   [INFO RSZ-0037] Found 159 long wires.
   [INFO RSZ-0038] Inserted 344 buffers in 164 nets.

The global route's repair added 326 buffers on 222 nets for slew and 39 hold buffers, with no
overflow. The detailed route converged in five iterations (11,131, 3,629, 3,280, 126 and 0
violations) in 1 hour 38 minutes, against eight in T12. No wire-end patch was needed.

The sign-off run (``build/signoff/full_deodar_jtx``, 20:28 to 21:23 UTC, 8 threads) ended in::

   SIGNOFF FAIL deodar_jtx (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 9 pins over; worst u_crossbar/_14826_/Y 0.3506 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.002869 ns (at least 0), u_apb/access_wdata[5]$_DFFE_PP_/QN to u_sample_memory/macro[11].u_sram/u_macro/wd_in[37]; 3 of 6060 endpoints miss
           fail hold/shift/FF: -0.021144 ns (at least 0), scan_in[23] to u_lane5/scan_in[3]; 13 of 6102 endpoints miss

The figures of T15 against those of T12 are listed below.

==============================  =====================  =====================
Figure                          T12 (on L17)           T15 (on L20)
==============================  =====================  =====================
Setup, func, SS                 +67.2 ps               +60.1 ps
Hold, func, SS / TT / FF        +43.2 / +25.5 / +0.1   +43.1 / +26.3 / -2.9
Hold, shift, SS / TT / FF       +10.1 / +10.3 / -0.7   +24.8 / +16.6 / -21.1
Slew over 0.32 ns at SS         46 pins, 0.4704 ns     9 pins, 0.3506 ns
Lane scan inputs in func        untimed (constrained)  timed, constrained passes
Levels                          lane L17 failed        lane L20 passed
Cells, own                      19,142                 19,446
Utilization                     68.58%                 68.69%
IR drop, VDD / VSS              0.50% / 0.49%          0.50% / 0.52% (3.62 mV)
Lane loads in power and IR      none                   6.27 mW each, from L20
Power (TT, workload)            77.9 mW                128.2 mW
DRC outside stock classes       0                      0
Mutants, all / control          96.7% / 90.0%          96.7% / 90.0%
==============================  =====================  =====================

The hold miss in shift sits where T12's did, between the top's scan inputs and the lanes' scan
inputs, whose hold requirement in L20's fast view is 90.1 ps against the lane's lclk pin. The
flow's own final database, read afterwards with its own extraction and constraints at FF, shows
both misses too::

   -11.1972   slack (VIOLATED)    scan_in[23] to u_lane5/scan_in[3], input external delay 273.8 ps
    -2.8687   slack (VIOLATED)    u_apb/access_wdata[5] to macro[11] wd_in[37]

So the flow ends with them: its last hold repair, after global route with a 16 ps margin, read
these paths as met on the global route's parasitics, and nothing repairs hold after the detailed
route. Most of the remaining 9.9 ps of the scan input's miss is the input delay's reference: the flow's
two-corner session puts the reference register at 273.8 ps at FF, sign-off's one-corner session at
263.0 ps. The slew pins lie on crossbar and sample-memory nets; the flow's figures for them at SS
have not been read.

4 Project checks
================

The project's scripts ran after the top's sign-off, each against the run's own databases and
sign-off folders. Their verdicts are listed below.

=============================  =============================================================================
Step                           Verdict
=============================  =============================================================================
flat-timing                    FLAT_TIMING FAIL, 3 of 6 sessions: func SS (offsets of lanes 4 to 7, dclk
                               skew through the hierarchy 105.1 ps), func FF (hold -2.9 ps, the top's 3
                               macro pins), shift FF (hold -20.9 ps, 16 endpoints); func TT, shift SS and
                               shift TT pass
hold-share, layout-shares      not run by the target, because ``make checks`` stopped at the failing flat
                               timing check; run by hand on the same databases (below)
checks-selftest                every check failed on its bad inputs
reset-sim-netlist              RESET SIM PASS, lane netlist (3 runs) and top netlist with eight lane
                               netlists (3 runs)
reset-sim-netlist-selftest     the lane netlist without its dclk reset failed as expected
scan-shift-final               SCAN SHIFT PASS, lane alone (4 chains, 4,843 scan flops) and top (36
                               chains, 40,711 scan flops through eight lane netlists)
well-taps, well-taps-selftest  WELL_TAPS PASS (4,082 n-wells of the merged top GDS, none under logic
                               without a tap); the lane with 12 taps removed failed as expected
handoff, handoff-selftest      38 files of both levels with their manifest (HANDOFF_MANIFEST PASS,
                               HANDOFF_LEF_GDS PASS); every damaged copy failed as expected
=============================  =============================================================================

The hold report and the layout shares were run by hand at 21:28 UTC, once the lane's shift views
had been written (``make jtx_lane-shift-views``). The hold report (``runs/hold_report_t15.txt``)
fails on the top's two FF sessions, whose misses are those of the sign-off, and gives hold cells
of 5.45% of the lane's cell area (2,823 buffers) and 1.61% of the top's (570 buffers). The layout
shares pass: SLVT 17.03% of the lane's cells, none at the top, 15.44% of the block's 208,550
cells, lane utilization 58.82%, channels between lanes 10.77 to 10.82 um. The target now runs
each check as a step of its own, with the lane's shift views ahead of the hold report.

A first pass of flat timing, started by hand beside the top's sign-off with the top's flow
extraction, gave the same figures in every session.

5 Lane offsets
==============

The tree step balanced the lane branch at 363.0 ps for lclk and 474.0 ps for dclk on its
global-route correction, 111 ps apart, since the 9 ps left to the 120 ps target was under the
10 ps at which the step adds a trim buffer. On the routed database, read as the flat check reads
it (record *Lane offset trim*, step ``measure`` of trial T16), the offsets are listed below in ps.

========  ======  ======  ======
Lane      lclk    dclk    offset
========  ======  ======  ======
u_lane0   352.2   465.2   113.0
u_lane1   353.5   464.9   111.5
u_lane2   363.7   475.4   111.7
u_lane3   365.3   474.0   108.7
u_lane4   361.6   501.3   139.7
u_lane5   359.8   504.6   144.8
u_lane6   349.9   494.8   144.9
u_lane7   348.5   493.4   144.9
========  ======  ======  ======

This time dclk, not lclk, reaches the east lanes 30 ps late, so the spread of about 30 ps between
lanes is that of the routed trunks and changes from run to run. Lanes 4 to 7 lie outside the
window of 120 +/- 15 ps.

Trial T16 ran ``make deodar_jtx-lane-trim`` on a copy of T15's routed database from 20:31 UTC at 4
threads, beside the top's sign-off and the project's scripts. Its trim step sized one buffer for
each lane, on dclk for lanes 0 to 3 and on lclk for lanes 4 to 7::

   [INFO FLW-0972] u_lane0 dclk: 7.0 ps asked, 8.4 ps found with BUFx3_ASAP7_75t_L
   [INFO FLW-0972] u_lane3 dclk: 11.3 ps asked, 10.0 ps found with BUFx6f_ASAP7_75t_R
   [INFO FLW-0972] u_lane4 lclk: 19.7 ps asked, 20.1 ps found with BUFx2_ASAP7_75t_R
   [INFO FLW-0972] u_lane7 lclk: 24.9 ps asked, 24.0 ps found with BUFx4_ASAP7_75t_R

On the placement estimate each chain gives its lane the asked delay within 1.4 ps. The detailed
route of the eight buffers again worked through every net of the top, and in its third iteration
it stopped on a pin that the trim had not touched::

   [ERROR DRT-1231] Pin u_crossbar/output_register\[14\].word\[28\]$_DFF_P_/SI does not have access point

So no offset after the trim has been measured on T16. The step must destroy the wires of the nets
on such a pin as well and route again.
