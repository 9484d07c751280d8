=================
Final closing run
=================

1 Runs
======

Two ``make signoff`` runs were made on 2026-12-21 and 2026-12-22, each from a clean clone with an
empty ``build/`` on a machine whose build folder was new. Their thread counts are those of the
target, and the lane and the top repeat exactly at them: the second run's lane netlist and its
top up to the routed database are those of the first (same netlist checksum, same repair counts
at every stage).

=========================  ============  =============  ================================================
Pass                       Commit        Runs           Verdicts
=========================  ============  =============  ================================================
First, from 23:02 UTC      19a82f3       L21, T17       lane SIGNOFF PASS; top SIGNOFF FAIL (electrical);
                                                        flat timing fails on two lanes' offsets
Second, from 23:56 UTC     2a2c431       L23, T19       see section 3
=========================  ============  =============  ================================================

The first pass took the top flow's new margins (commit c51a4cb): a hold margin of 26 ps (was
16), a slew margin of 30% (was 15%), and the scan inputs' hold repaired against an arrival 25 ps
earlier than sign-off's, for the distances that T15 left (record *Closing run*). The second pass
adds the routed-top ECO (record *Routed-top ECO*) ahead of the top's sign-off.

2 First pass: L21 and T17
=========================

The first pass ran from 23:02:21 UTC for 8,088 s (2 h 15 min) on a machine about twice as fast
as the one of the closing run of T15.

==============================================  ===============  =========
Stage                                           Time (UTC)       Threads
==============================================  ===============  =========
Lane synthesis to clock tree                    23:02 to 23:08   8
Top synthesis and placement on the lane's tree  23:08 to 23:13   4
views
Lane global and detailed route, GDS             23:08 to 23:22   8
Lane sign-off                                   23:22 to 23:41   4
Top tree, global route                          23:22 to 23:36   8
Top detailed route (0 violations), GDS          23:36 to 00:14   8
Top sign-off                                    00:14 to 00:38   8
Project checks and hand-off                     00:38 to 01:17   1 to 2
==============================================  ===============  =========

The lane (L21) repeats L20: ``SIGNOFF PASS jtx_lane: 27 passed``, setup +24.6 ps at SS, hold in
function +39.8, +23.6 and +12.5 ps and in shift +39.8, +23.6 and +11.4 ps at SS, TT and FF.

The top (T17) ended in::

   SIGNOFF FAIL deodar_jtx (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 25 pins over; worst u_crossbar/_14118_/A2 0.3931 ns (at most 0.32), u_crossbar/_14093_/A2 0.3928 ns (at most 0.32)
   PASS  slack        36 of 36 items passed

The new margins cleared both hold misses of T15: hold at FF is +14.1 ps in function and +12.3 ps
in shift (T15: -2.9 and -21.1 ps). The tree step inserted 1,408 and then 101 hold buffers (T15:
447 and 62), and the global route's repair 173 (T15: 39). Setup at SS fell from +60.1 to +32.2
ps. The slew misses moved to three crossbar nets and grew (25 pins, worst 0.3931 ns; T15: 9 pins,
0.3506 ns); their cause is read in record *Routed-top ECO*. Other figures: IR drop 0.61% (4.30 mV),
power 128.2 mW, 21,017 own cells, 68.84% utilization, 0 DRC markers outside the stock classes.

The project's checks on L21 and T17:

=============================  =============================================================================
Step                           Verdict
=============================  =============================================================================
flat-timing                    FLAT_TIMING FAIL, 1 of 6 sessions (func SS): the offsets of lanes 6 and 7 are
                               143.0 and 142.2 ps (lanes 0 to 5 at 117.6 to 131.2 ps); hierarchy skew lclk
                               87.3 ps and dclk 61.6 ps, insertion lclk 567.5 ps and dclk 647.6 ps, crossing
                               pairs 63.3 ps at the top and 69.7 to 94.2 ps in the lanes; hold met at every
                               corner in both modes
hold-share                     HOLD_REPORT PASS, 12 sessions: lane 5.45% (2,823 buffers), top 4.51% (1,704
                               buffers)
layout-shares                  LAYOUT_SHARES PASS: SLVT 15.33% of the block's 210,121 cells, lane utilization
                               58.82%, channels 10.77 to 10.82 um
reset-sim-netlist, scan-shift  RESET SIM PASS on both netlists; SCAN SHIFT PASS, 4 lane chains (4,843 flops) and
-final, well-taps              36 top chains (40,711 flops); WELL_TAPS PASS
self-tests                     every check failed on its bad inputs
handoff, handoff-selftest      HANDOFF_MANIFEST PASS, HANDOFF_LEF_GDS PASS; every damaged copy failed as expected
=============================  =============================================================================

3 Second pass: L23 and T19
==========================

The second pass is the closing run. It ran from 23:56:11 UTC, beside the end of the first pass,
trial T18 and a CI run, so its stages took longer than the first pass's.

==============================================  ===============  =========
Stage                                           Time (UTC)       Threads
==============================================  ===============  =========
Lane synthesis to clock tree                    23:56 to 00:02   8
Top synthesis and placement on the lane's tree  00:02 to 00:08   4
views
Lane global and detailed route, GDS             00:02 to 00:18   8
Lane sign-off                                   00:18 to 00:39   4
Top tree, global route                          00:18 to 00:33   8
Top detailed route (0 violations), GDS          00:33 to 01:17   8
ECO: measure and trim, routed (0 violations)    01:17 to 01:54   8
ECO: slew and hold repair, routed (0            01:54 to 02:37   8
violations)
ECO: offsets measured, final steps and GDS      02:37 to 02:40   8
Top sign-off                                    02:40 to 03:08   8
Project checks and hand-off                     03:08 to 03:55   1 to 2
==============================================  ===============  =========

The lane (L23) repeats L21 and passed its sign-off (``SIGNOFF PASS jtx_lane: 27 passed``). The top
up to its first GDS repeats T17. The ECO then measured the offsets as T17's, trimmed the lclk of
lanes 4 to 7, and repaired slew and hold on the flow's extraction::

   [INFO FLW-0972] u_lane4 lclk: 11.3 ps asked, 12.4 ps found with BUFx2_ASAP7_75t_L
   [INFO FLW-0972] u_lane5 lclk: 10.7 ps asked, 10.1 ps found with BUFx6f_ASAP7_75t_R
   [INFO FLW-0972] u_lane6 lclk: 22.8 ps asked, 23.7 ps found with BUFx4_ASAP7_75t_R
   [INFO FLW-0972] u_lane7 lclk: 21.9 ps asked, 20.5 ps found with BUFx2_ASAP7_75t_R
   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0038] Inserted 7 buffers in 7 nets.
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   [INFO FLW-0973] Lane offsets within 12.2 ps of 120 ps after the trim

Each routing step rerouted every signal net from its guides, and converged as the flow's own
detailed route does (trim: 13,688, 3,754, 2,974, 166, 1 and 0 violations in 35 min 51 s). The
offsets measured after the ECO, in ps, are listed below against T17.

========  ==========  ==========  ================================
Lane      T17         T19         Trim on lclk, asked and measured
========  ==========  ==========  ================================
u_lane0   119.4       119.2       none
u_lane1   119.8       119.7       none
u_lane2   117.2       117.1       none
u_lane3   119.9       119.6       none
u_lane4   131.3       110.2       11.3 asked, 19.8 measured
u_lane5   130.7       110.4       10.7 asked, 18.1 measured
u_lane6   142.8       107.8       22.8 asked, 34.6 measured
u_lane7   141.9       110.8       21.9 asked, 30.7 measured
========  ==========  ==========  ================================

The trim's placement estimate reads its buffers' delay 1.5 to 1.8 times low, so the trimmed lanes
land 9 to 12 ps under the nominal offset. All eight lie inside 120 +/- 15 ps. A tolerance on the
low side, or sizing on the extraction, would centre them; neither was tried.

The top's sign-off (``build/signoff/full_deodar_jtx``, 02:40 to 03:08 UTC) ended in::

   SIGNOFF PASS deodar_jtx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of T19 against those of T17 and T15 are listed below.

==============================  ===================  ===================  ===================
Figure                          T15                  T17                  T19
==============================  ===================  ===================  ===================
Setup, func, SS                 +60.1 ps             +32.2 ps             +30.8 ps
Hold, func, SS / TT / FF        +43.1 / +26.3 /      +69.2 / +41.3 /      +69.2 / +42.1 /
                                -2.9 ps              +14.1 ps             +14.1 ps
Hold, shift, SS / TT / FF       +24.8 / +16.6 /      +69.2 / +41.3 /      +69.2 / +42.1 /
                                -21.1 ps             +12.3 ps             +14.1 ps
Slew over 0.32 ns at SS         9 pins, 0.3506 ns    25 pins, 0.3931 ns   none
Offsets of lanes 0 to 7 (flat)  109.3 to 145.0 ps    117.6 to 143.0 ps    108.6 to 120.2 ps
Hierarchy skew lclk / dclk      82.3 / 105.1 ps      87.3 / 61.6 ps       71.4 / 59.6 ps
Own cells                       19,446               21,017               21,032
Hold cells (own script)         570, 1.61%           1,704, 4.51%         1,708, 4.51%
Utilization                     68.69%               68.84%               68.84%
IR drop                         0.52% (3.62 mV)      0.61% (4.30 mV)      0.62% (4.31 mV)
Sign-off verdict                FAIL (slack,         FAIL (electrical)    PASS
                                electrical)
==============================  ===================  ===================  ===================

The project's checks on L23 and T19 are listed below.

=============================  =============================================================================
Step                           Verdict
=============================  =============================================================================
flat-timing                    FLAT_TIMING PASS, 6 sessions: offsets 108.6 to 120.2 ps, hierarchy skew lclk
                               71.4 ps and dclk 59.6 ps, insertion lclk 577.2 ps (619.7 ps with the late
                               derate) and dclk 646.3 ps, crossing pairs 63.5 ps at the top and 60.0 to 72.6 ps
                               in the lanes; hold met at every corner in both modes
hold-share                     HOLD_REPORT PASS, 12 sessions: lane 5.45% (2,823 buffers), top 4.51% (1,708
                               buffers); excerpt in ``runs/hold_report_t19.txt``
layout-shares                  LAYOUT_SHARES PASS: SLVT 15.33% of the block's 210,136 cells, lane utilization
                               58.82%, channels 10.77 to 10.82 um
reset-sim-netlist              RESET SIM PASS on the lane netlist and on the top netlist with eight lane
                               netlists, 3 runs each
scan-shift-final               SCAN SHIFT PASS, 4 lane chains (4,843 flops) and 36 top chains (40,711 flops)
well-taps                      WELL_TAPS PASS on the merged top GDS
self-tests                     every check failed on its bad inputs
handoff, handoff-selftest      38 files, HANDOFF_MANIFEST PASS, HANDOFF_LEF_GDS PASS; every damaged copy and
                               run failed as expected
=============================  =============================================================================

The run ended after 14,329 s with ``signoff: every step ran``.

4 Release
=========

Release 1.0 is the closing run, commit 2a2c431. Its release runs were made in the run's clone, on
its databases, once the top's sign-off had passed: the lane's from 02:48 to 03:12 UTC at 4 threads
and the top's from 03:12 to 03:40 UTC at 8 threads, beside the project's checks. They ended in::

   SIGNOFF PASS jtx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS deodar_jtx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The manifest of ``make handoff`` in that run names commit 2a2c431 with a changed tree for each of
its 38 files, since ``runs/signoff.csv`` then held the records that the run had just written, and
names the two sign-off runs with their verdicts.
