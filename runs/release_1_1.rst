=========================
Release 1.1 closing run
=========================

1 Runs
======

``make signoff`` was started six times for release 1.1, and the sixth ended in the release.
Sections 1 to 5 cover the first two starts (L27, T28, T29), section 6 the third (L28, T30),
section 7 the fourth (L29, T34), section 8 the trials that fixed the halo-edge rail (T38, T39,
T41), section 9 the fifth (L30, T40) and trial T42, and section 10 the sixth (L31, T43).

``make signoff`` was started on a clean build of commit ba604c7 at 21:39 UTC on 2026-12-22. It
built the lane as run L27 and the top's first database as run T28, whose detailed route did not
converge with the trunk rule (record *Top trunk rows*, section 4). That run was stopped at 23:30,
the rule was removed (commit ead704f), and ``make signoff`` was started again at 23:35 in the same
build. The lane's stages and the top's placement were up to date, since none of their inputs had
changed, so the second start ran the lane's sign-off again and built the top from its clock tree
as run T29. The stage times are listed below.

The stage times below are read from the step lines of ``make signoff`` and the times of the
flow's logs.

========================================================  ==================  ===============
Stage                                                     Start (UTC)         Wall time
========================================================  ==================  ===============
Lane synthesis to clock tree, 8 threads (L27)             21:39               6 min 42 s
Lane route and finish beside the top's placement (L27)    21:46               18 min 20 s
Lane release run, 4 threads (L27)                         22:33               21 min 32 s
Top clock tree to global route and offsets (T28)          22:05               28 min
Top detailed route (T28), stopped                         22:33               57 min
Top clock tree (T29)                                      23:35               5 min 42 s
Top global route (T29)                                    23:40               8 min 3 s
Top lane offsets on the global route (T29)                23:48               12 min 21 s
========================================================  ==================  ===============

2 Lane offsets
==============

T29's global route read the arrivals below at the lane drivers' outputs as lclk / dclk / offset
in ps (SS, no derate), before and after the drivers were sized (``5_1_grt_offsets.log``). Without the trunk rule every arrival
is about 30 ps later than in T27, and the clocks spread wider.

====  =====================  =====================  ====================
Lane  Planted drivers        Sized drivers          Sizes (lclk, dclk)
====  =====================  =====================  ====================
0     363.7 / 469.2 / 105.5  361.8 / 477.1 / 115.4  BUFx16f_L, BUFx24_R
1     362.2 / 469.1 / 107.0  359.8 / 477.1 / 117.2  BUFx16f_L, BUFx24_R
2     346.9 / 474.3 / 127.4  356.8 / 476.6 / 119.8  BUFx24_R, BUFx8_L
3     346.5 / 471.7 / 125.3  346.4 / 466.8 / 120.4  BUFx24_L, BUFx16f_L
4     363.2 / 493.2 / 130.0  372.9 / 493.2 / 120.3  BUFx24_R, BUFx24_L
5     365.7 / 490.6 / 124.9  363.7 / 484.2 / 120.4  BUFx12f_L, BUFx12f_L
6     359.8 / 488.3 / 128.5  369.8 / 489.3 / 119.5  BUFx24_R, BUFx12f_R
7     360.0 / 488.1 / 128.1  359.9 / 481.9 / 122.0  BUFx24_L, BUFx12f_L
====  =====================  =====================  ====================

Lanes 0 and 1 stay 4.6 and 2.8 ps short of the target, since within the slew limit their drivers
can add no more. The sizing widened the lclk spread from 19.2 to 26.5 ps, because it delays the
early clock of each lane, and the dclk spread from 24.1 to 26.4 ps.

3 Routed offsets before the ECO
===============================

Without the trunk rule the top routed clean in six iterations (11,114 violations after the
first, 206 after the fourth, 0 after the sixth), in 38 min 55 s at 8 threads, with 0 antenna
violations. The ECO's measure step read the offsets
below on the flow's extraction of the routed top (SS, no derate, at the drivers' outputs), as
lclk / dclk / offset in ps, against the global route's figures after sizing.

====  =====================  =====================  =============
Lane  Global route, sized    Routed extraction      Offset change
====  =====================  =====================  =============
0     361.8 / 477.1 / 115.4  354.4 / 475.6 / 121.2  +5.8
1     359.8 / 477.1 / 117.2  357.6 / 476.2 / 118.6  +1.4
2     356.8 / 476.6 / 119.8  359.0 / 475.2 / 116.1  -3.7
3     346.4 / 466.8 / 120.4  347.8 / 466.5 / 118.7  -1.7
4     372.9 / 493.2 / 120.3  377.3 / 488.9 / 111.6  -8.7
5     363.7 / 484.2 / 120.4  367.4 / 479.2 / 111.9  -8.5
6     369.8 / 489.3 / 119.5  372.1 / 479.7 / 107.6  -11.9
7     359.9 / 481.9 / 122.0  360.9 / 471.0 / 110.1  -11.9
====  =====================  =====================  =============

Lanes 0 to 3 lie within 5 ps of 120 ps (116.1 to 121.2 ps) and lanes 4 to 7 do not (107.6 to
111.9 ps). Every lane is within the specification's 120 +/- 15 ps before the ECO. The global
route's estimate of the trunk differs from the extraction by -11.9 to +5.8 ps in the offset, most
in the east half, where the extraction reads dclk 4.3 to 10.9 ps earlier and lclk 1.0 to 4.4 ps
later than the global route. The global route's estimate prices each guide at the platform's
layer RC. Record *Clock wire parasitics* reads 31% more capacitance per um on the routed trunk
than the placement estimate gives it, but the global route's estimate was not set against the
extraction net by net.

This was the third attempt at offsets within 5 ps of the target before any ECO, after the trunk
rows (T21) and buffers ahead of the drivers (T24). The best figure is this one, 107.6 to
121.2 ps.

4 Routed-top ECO
================

The ECO's trim step asked for dclk delay in lanes 4 to 7 and placed one buffer in each::

   [INFO FLW-0972] u_lane4 dclk: 8.4 ps asked, 8.3 ps found with BUFx3_ASAP7_75t_L
   [INFO FLW-0972] u_lane5 dclk: 8.1 ps asked, 9.2 ps found with BUFx3_ASAP7_75t_L
   [INFO FLW-0972] u_lane6 dclk: 12.4 ps asked, 11.8 ps found with BUFx2_ASAP7_75t_L
   [INFO FLW-0972] u_lane7 dclk: 9.9 ps asked, 9.3 ps found with BUFx3_ASAP7_75t_L
   [INFO FLW-0978] ECO route: wires of 2 nets destroyed (6 nets with changed pins, 0 named by 0 pins without access point), 22551 nets keep their wires

This is the first use on the top of the ECO that keeps the wires of untouched nets (record *ECO
with wires kept*). Its detailed route read 274 violations after the first iteration, which took
about 7 minutes, and 266 after the second, far more than the lane trials' 98 and 5, and the cause
was not read. The router then stopped on a pin without access point, as the lane trials had::

   top ECO: trim try 1 stopped on pins without access point: u_apb/prdata\[21\]$_SDFFE_PN0P_/SE

The retry loop listed the pin with the router's backslashes and started the second try, which
was still running when the session's time ran out, so the trimmed offsets, the slew and hold
repair and the check step have no figures. The cause of the 274 markers was read later on a copy
of T29's database (run T31, record *ECO with wires kept*, section 5): every marker lay on one of
the 100 nets that carry the tree builder's non-default rule, which the router reads back from
their kept wires and cannot meet.

5 Not run in the first two starts
==================================

The top's sign-off, its release run, flat timing, the hold report, the layout shares, the reset
and scan simulations on the netlists, the well-tap check and the hand-off of release 1.1 did not
run, so release 1.1 is not made and no figure of it replaces one of release 1.0 in the README's
table or in the integration notes. The whole run's wall time (finding 6 of the review of release
1.0) is therefore not known. The slew on the routed top after the second repair at global route
was not read either: the repair found 25 nets over its margin target in T29 and changed none.

6 Third start (L28, T30)
========================

``make signoff`` was started on a clean build of commit 812a358 at 01:23 UTC on 2026-12-23. The
lane (L28) reached its final database in 23 min 8 s and its sign-off started. The top (T30)
built its tree and global route, and its lane arrivals after sizing equalled T29's to the tenth
of a ps (lclk 346.4 to 372.9 ps, dclk 466.8 to 493.2 ps, ``FLW-0994``), so the flow repeats at
its pinned thread count. The run was stopped at 02:08, 4 minutes into the top's detailed route,
because run T31 had shown that its ECO would stop on the rule markers. Nothing of L28 or T30 was
signed off. Two changes were made before the next start: the kept nets lose the tree's rule
(commit 5942e45, run T33), and the top's clock wires are priced at the RC fitted to T29's routed
trunk (commit 27e92c5; trial T32, record *Clock wire parasitics*, section 4).

7 Fourth start (L29, T34)
=========================

7.1 Stages
----------

``make signoff`` was started on a clean build of commit 5942e45 at 02:23:34 UTC on 2026-12-23,
beside trial T32 at 4 threads and, from 03:11, a rehearsal of CI at the lowest priority. The
stage times are read from the step lines of ``make signoff`` and the times of the flow's logs.

===============================================================  ==========  ===============
Stage                                                            Start       Wall time
===============================================================  ==========  ===============
Lane synthesis to clock tree, 8 threads (L29)                    02:23:34    6 min 39 s
Lane route and finish beside the top's placement (L29)           02:30:13    15 min 3 s
Lane sign-off, 4 threads, beside the top (L29)                   02:45:16    18 min 53 s
Top clock tree (T34)                                             02:46:04    5 min 44 s
Top global route (T34)                                           02:51:49    6 min 49 s
Top lane offsets on the global route, two rounds (T34)           02:58:38    5 min 36 s
Top detailed route, 8 threads (T34)                              03:04:14    43 min 9 s
Top fill, final report and GDS (T34)                             03:47:23    2 min 56 s
ECO: offsets measured on the extraction                          03:50:23    33 s
ECO: lane trim, three buffers, routed                            03:50:56    7 min 59 s
ECO: slew and hold repair, stopped by the router                 03:58:55    10 min 38 s
Top sign-off, 8 threads, on the database before the ECO          04:09:38    see 7.4
Lane release run, 4 threads (L29)                                03:19:10    20 min 20 s
===============================================================  ==========  ===============

The top went from the start of its tree to its routed database in 1 h 1 min (T29: 1 h 5 min,
23:35 to 00:40), and ``make signoff`` reached the ECO 1 h 27 min after its start.

7.2 Lane
--------

The lane's sign-off ended in ``SIGNOFF PASS jtx_lane`` with 27 checks passed, and every figure
equals L27's (setup +24.6 ps, hold +11.4 ps, cell area 3,780.4 um\ :sup:`2`, 6.2685 mW). Its
release run, ``signoff run -j 4 signoff/jtx_lane.toml --release --out
build/signoff/release_jtx_lane``, ended in ``SIGNOFF PASS jtx_lane`` with 28 checks passed.

7.3 Lane offsets
----------------

The tree with the fitted clock RC gave the figures of T32. On the global route the planted
drivers read offsets of 112.5 to 116.5 ps, and after one round of sizing 118.4 to 120.9 ps, all
within 2 ps, so the sizing stopped after its second reading. The ECO's measure step then read
the routed extraction before any ECO (SS, no derate, at the drivers' outputs, in ps):

====  =====================  =====================  =============
Lane  Global route, sized    Routed extraction      Offset change
====  =====================  =====================  =============
0     372.1 / 491.9 / 119.7  366.0 / 491.7 / 125.7  +6.0
1     368.3 / 487.5 / 119.3  367.5 / 488.2 / 120.7  +1.4
2     364.9 / 483.3 / 118.4  366.2 / 483.9 / 117.7  -0.7
3     364.1 / 483.3 / 119.3  364.1 / 484.2 / 120.1  +0.8
4     366.5 / 485.2 / 118.7  365.9 / 488.7 / 122.8  +4.1
5     366.9 / 487.4 / 120.4  366.5 / 491.1 / 124.6  +4.2
6     367.6 / 488.5 / 120.9  360.5 / 494.5 / 133.9  +13.0
7     367.8 / 488.3 / 120.5  359.8 / 493.2 / 133.4  +12.9
====  =====================  =====================  =============

Lanes 1 to 5 lie within 5 ps of 120 ps, lanes 0, 6 and 7 do not, and every lane lies within the
specification's 120 +/- 15 ps, lane 6 by 1.1 ps. The lclk arrivals spread over 7.7 ps (T29:
29.5 ps). The distance between the global route's estimate and the extraction is again largest
in the east, now the other way: in lanes 6 and 7 the extraction reads lclk 7 to 8 ps earlier and
dclk 5 to 6 ps later than the global route. This fourth attempt at the 5 ps target before any
ECO (after the trunk rows, the buffers ahead of the drivers and the driver sizes) therefore
misses it too, with a worst distance of 13.9 ps against T29's 12.4 ps. What limits it is the
global route's estimate of single trunk nets, which the detailed router lays up to 1.8 times
their Steiner length (record *Clock wire parasitics*, section 4).

The trim took one buffer on lclk in each of lanes 0, 6 and 7::

   [INFO FLW-0972] u_lane0 lclk: 5.7 ps asked, 5.5 ps found with BUFx3_ASAP7_75t_L
   [INFO FLW-0972] u_lane6 lclk: 13.9 ps asked, 12.4 ps found with BUFx4_ASAP7_75t_L
   [INFO FLW-0972] u_lane7 lclk: 13.4 ps asked, 12.8 ps found with BUFx4_ASAP7_75t_L
   [INFO FLW-0978] ECO route: wires of 2 nets destroyed (5 nets with changed pins, 0 named by 0 pins without access point), 22605 nets keep their wires, 100 of them without the tree's non-default rule
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:46:58, elapsed time = 00:06:21, memory = 12877.78 (MB), peak = 15143.98 (MB)

This is the first routed-top ECO step that kept its wires and routed clean: one iteration, no
DRT-1231 stop, 6 min 21 s, against 36 and 41 minutes for release 1.0's routes of every net. The
check step, which would read the trimmed offsets, did not run (7.4).

7.4 Repair and sign-off
-----------------------

The repair step read the flow's extraction of the trimmed top::

   [INFO FLW-0980] Before the ECO, slow: setup -69.2 ps, hold 66.6 ps
   [INFO FLW-0980] Before the ECO, fast: setup -1.3 ps, hold 0.5 ps
   u_crossbar/_14385_/Y                  320.00  343.79  -23.79 (VIOLATED)
   u_sample_memory/_7628_/E              320.00  330.35  -10.35 (VIOLATED)
   [INFO FLW-0981] ECO repair: 19 cells added, 1 resized

So the routed top reached its ECO with two pins over the slew limit and 17 hold endpoints under
the ECO's margin, and finding 4 of the review of release 1.0 is not closed by the second repair
at global route. The setup figures are the flow's, whose constraints leave ``test_mode`` free;
sign-off, which holds it by mode, met setup (below). The repair's detailed route then read
1,589,659 markers after its first iteration and stopped::

   Error: checkConnectivity break, net pclk

The cause, read in runs T35 and T36 (record *ECO with wires kept*, section 6), is that the
repair extracted in its own routing session, and the extraction re-encodes the wire of every
net. ``make signoff`` then went on with the top's sign-off on the routed database from before
the ECO, which ended in ``SIGNOFF FAIL deodar_jtx (not signed off): 27 passed; failed: ir,
electrical``, with setup +27.0 ps and hold +0.5 ps (sign-off's figures). It failed two checks:

- ``electrical``: slew on the same two pins, 0.3438 and 0.3303 ns against 0.32 ns, in both
  modes at SS.
- ``ir``: the static drop on VSS reached 9.88% (69.2 mV) at ``lclk_lane_drive7843``, lane 7's lclk
  driver, against 1.5% (VDD 0.50%).

The drop lies on one rail. Every cell on the row whose VSS rail runs 2.16 um above the lanes'
north edge reads 15 to 69 mV, and the dclk drivers on the rail 1.08 um higher read under 1.2 mV. That rail is the
edge of the lanes' 2.16 um grid halo, where the top's M5 straps stop, so its only vias to the
grid stand at the die's west edge and in the seven channels between the lanes (25 via shapes in
8 groups along 550 um, against 307 on the rail 1.08 um higher, read from T34's final database). East of lane 7's west channel
the rail is fed from one end only. Release 1.1's trunk rows put every lclk lane driver, a
``BUFx24`` or ``BUFx16f`` switching at 1,117 MHz, on that row (section 8.1 of the
specification: lclk drivers at 2.16 um). Release 1.0 put its lclk and dclk trunks 3.24 and
4.74 um above the edge (``TOP_CTS_LCLK_TRUNK_RISE`` and ``TOP_CTS_DCLK_TRUNK_RISE`` at commit
2a2c431). The flow's own final report showed
the same drop, 3.99% on VSS, in T34 and 3.97% in T29, and nothing read it.

Trial T37 (04:33 to 04:50 UTC, 6 threads, a copy of the repository with the lanes' grid halo
at 1.08 um on their north edge and 2.16 um on the others) built the top from synthesis to its
tree on the lane views of this build and ran the flow's own drop analysis
(``analyze_power_grid``, placement parasitics) on the tree's database. T34's tree database was
read the same way beforehand, in a scratch session. Rebuilding the grid in place on T34's
databases with ``pdngen -ripup`` first stopped with ``ORD-2008 unknown master term type`` and,
with ``-dont_add_pins``, lost the grid's pins and read 11.5% everywhere, so the comparison was
made on a new build:

================================  =====================================  ========================
Figure                            T34's tree, halo 2.16 um               T37's tree, halo 1.08 um
================================  =====================================  ========================
Worst drop on VSS                 25.7 mV, 4.09%                         1.57 mV, 0.25%
Worst cell on the halo-edge rail  25.7 mV (``lclk_lane_drive7840``)      1.07 mV
================================  =====================================  ========================

The smaller halo also moved the placement: T37's tree balanced lclk for 369.1 ps at the lane
pins against T34's 384.1 ps. T37 then went on at 8 threads from 05:13 UTC to its global route
and the driver sizing, which read the planted offsets far apart, lanes 0 to 3 late and lanes 4
to 7 early (SS, no derate, at the drivers' outputs, ``5_1_grt_offsets.log``)::

   [INFO FLW-0994] Global route, round 1, lane pins: lclk 353.3 to 376.6 ps, dclk 448.6 to 491.6 ps
   [INFO FLW-0990] Global route, round 1, u_lane2: lclk 355.7 ps, dclk 491.6 ps, offset 135.9 ps (BUFx24_ASAP7_75t_L, BUFx24_ASAP7_75t_L)
   [INFO FLW-0990] Global route, round 1, u_lane7: lclk 372.3 ps, dclk 448.6 ps, offset 76.3 ps (BUFx24_ASAP7_75t_L, BUFx24_ASAP7_75t_L)
   [INFO FLW-0994] Global route, round 3, lane pins: lclk 363.0 to 374.5 ps, dclk 456.6 to 485.3 ps

After five rounds of sizing lanes 0 to 3 stood at 119.9 to 120.8 ps, and lanes 4 to 7 at 86.1 to
89.9 ps,
outside the specification's window (``FLW-0991``: lanes 4 to 7 still outside 2 ps). On T34's
global route the planted offsets had been 112.5 to 116.5 ps. T37 went on to detailed route, which ended with 0 violations after eight iterations in
39 min 43 s (0 antenna violations), and to the flow's final report, whose drop analysis read
0.27% on VSS and 0.22% on VDD, against 3.99% and 0.36% for T34. So the smaller halo routes and
feeds the rail; what stands against it is the offsets' split at global route, and the routed
offsets were not measured. Whether the longer straps or only the new placement caused the split
was not read; record *Offsets at global route* had already seen one tree's trunk arms move
by up to 35 ps between two global routes. The change was taken back (commit 094ac17), so the
rail at the halo's edge stays open.

Every other check of T34's sign-off passed, among them slack, drc, lvs, routing, macros,
mutants and gatesim.
``--record`` wrote the run's figures into ``runs/signoff.csv`` in the checkout; as the top did
not sign off, they were not committed, and the file keeps release 1.0's.

7.5 Flat timing of T34 before the ECO
-------------------------------------

``make signoff`` went on to the project's scripts. Flat timing of T34's database from before the
ECO with eight copies of L29 (``make flat-timing``) passed in all six sessions
(``FLAT_TIMING PASS: 6 sessions``). Its clock figures, with no trim in place, are listed below
in ps; arrivals are midway between early and late, as the check judges them.

=========================================  =====================  ===========================
Figure                                     T34 with L29           T19 with L23 (release 1.0)
=========================================  =====================  ===========================
Offsets at the lane pins, SS               119.4 to 134.8         108.6 to 120.2
Offsets at the lane pins, TT               78.3 to 90.4           77.0 to 81.8
Offsets at the lane pins, FF               55.8 to 66.0           58.5 to 64.5
lclk insertion at lane flops, SS           564.6, late 605.6      577.2, late 619.7
dclk insertion at lane flops, SS           654.4, late 702.2      646.3, late 693.9
lclk skew through the hierarchy, SS/TT/FF  50.5 / 84.3 / 106.1    71.4 / 95.4 / 111.4
dclk skew through the hierarchy, SS        60.5                   59.6
=========================================  =====================  ===========================

The least hold slack of the six sessions is +0.5 ps, in shift at FF on tclk at a memory address
pin, the endpoint that the ECO's repair had buffered (section 7.4).

The other project scripts passed on the same databases: the hold report (12 sessions), the
layout shares, the four-state reset simulation of both netlists (3 runs each), the scan shift
(4 chains of the lane, 36 chains and 40,711 flops of the top), the well-tap check, the hand-off
and every self-test. The hand-off's manifest lists 38 files, each naming commit 5942e45 with a
clean tree although ``--record`` had rewritten ``runs/signoff.csv`` in the checkout, and each of
the top's files carries its failing verdict. ``make signoff`` ended after 10,002 s (2 h 47 min)
with ``signoff: failed: deodar_jtx-eco signoff-top-run``.

The lclk arrivals at the lane pins spread over 5.9 ps (347.5 to 353.4 ps), and the hierarchy's
lclk skew at SS fell from 71.4 to 50.5 ps. lclk insertion with the late derate is still over the
595 ps budget, by 10.6 ps against 24.7 ps. Lanes 6 and 7 stand 0.2 and 0.8 ps inside the
window's edge at SS, which the trim, had it been signed off, would have moved to about 121 ps.
The figures are of a top that did not sign off, so none of them replaces one of release 1.0 in
the README or the integration notes.

8 The halo-edge rail fed
========================

The first row above the lanes stands on the VSS rail 2.16 um above their north edge. With the
lanes' grid halo at 2.16 um on that edge, the top's M5 straps ended on the rail's centre line,
and pdngen placed no via where a strap covered only half of the rail. Two halos a little
smaller than 2.16 um were tried side by side, each on its own copy of the repository from
synthesis to the offsets at global route on L29's lane views (placement at 4 threads, the tree
and global route at 8, as in ``make signoff``). The vias and strap ends were read from each
floorplan database, and the flow's drop analysis (``analyze_power_grid`` at SS on global-route
parasitics) from T39's global route and, in the same way, from T34's.

=========================================  ==================  ==================  ==================
Figure                                     T34, halo 2.16 um   T38, halo 2.025 um  T39, halo 1.89 um
=========================================  ==================  ==================  ==================
Via shapes on the first row's VSS rail     25                  307                 307
PDN-0110 warnings (no via inserted)        55                  104                 55
Flow's drop at global route, VSS / VDD     3.88% / 0.35%       not run             0.32% / 0.29%
Planted offsets at global route (ps)       112.5 to 116.5      126.7 to 160.7      98.8 to 135.9
Offsets after sizing (ps)                  118.4 to 120.9      120.4 to 144.8      108.6 to 120.9
=========================================  ==================  ==================  ==================

With 2.025 um the straps ended 24 nm inside the edge of the M6 VDD strap below the rail, and
the 49 new warnings are its M5-M6 crossings there. With 1.89 um the straps cross the whole
rail and end below that M6 strap, and pdngen left no new crossing without a via. The 55
warnings that every run has are at the memories' supply pins.

Both halos moved the placement (legalized HPWL 427,432.6 and 427,761.4 um against T34's
427,608.9 um), and both global routes split the lanes into two halves of the trunk, as T37's
had: in T38 lanes 0 to 3 read 156.3 to 160.7 ps and lanes 4 to 7 126.7 to 129.1 ps, in T39
lanes 0 to 3 98.8 to 104.9 ps and lanes 4 to 7 131.0 to 135.9 ps. The split goes either way
with a small change of the placement, so it follows the placement rather than the straps; the trim on the
routed top is what closes each lane. T38's west half stayed beyond the window after sizing
(140.4 to 144.8 ps), T39's ended inside it with lanes 0 to 3 at 108.6 to 115.4 ps, so 1.89 um
was taken (commit 9ac0c75).

The guides of the lane trunks were then read from the three global-route databases (T34, T38
and T39, after the sizing). Every one of them routes part of the trunk below the clock layers
M5 to M7, although the trunk nets are clock nets to the router (``GRT-0019``, signal type
CLOCK), and the stretch on M4 moves between runs. The lengths below are guide lengths in um,
summed over every ``lclk_lane_*`` and ``dclk_lane_*`` net.

====  ====================  ====================  ===================================
Run   M5 / M6 / M7          M2 / M3 / M4          Net with the most guide on M2 to M4
====  ====================  ====================  ===================================
T34   579 / 1,473 / 0       67 / 98 / 388         ``dclk_lane_trunk_19_net``, 124
T38   545 / 1,600 / 0       84 / 68 / 244         ``dclk_lane_trunk_19_net``, 83
T39   431 / 1,492 / 55      127 / 150 / 316       ``lclk_lane_trunk_1_net``, 199
====  ====================  ====================  ===================================

A global route alone of T39's tree database, with the flow's layer settings
(``set_routing_layers -signal M2-M7 -clock M5-M7``, ``GRT-0019 Found 440 clock nets``) and
no repair after it, gave the trunks 77, 101 and 251 um of guides on M2, M3 and M4, so the
router itself does not hold these clock nets to the clock layers. The guides of
``lclk_lane_trunk_1_net`` in T39 run 20 um along M2 and, on the west arm, 41 um up M3 and 71 um
back along M4, 40 um north of the trunk rows. The other global router (``global_route
-use_cugr``) on the same database kept the trunks on the clock layers (20 and 90 um of guides on
M3 and M4, the pins' via stacks), but left 23,247 of overflow, so it is no replacement.
Trial T41 routed the 36 lane trunk nets first and alone on the same database, with every other
net held back as special, and they stayed on the clock layers (3, 12 and 19 um on M2 to M4,
160 um on M5, 1,757 um on M6). Its second pass, the other 21,661 nets routed incrementally
around them, stopped with a segmentation fault, so no offsets were read.

In T39 the lclk trunk's first net, which feeds both halves, has 199 um of its guides on M2 to
M4, and the east half's lclk arrivals at the lane drivers are 15 to 19 ps earlier than T34's
(``trunk_report.log``: ``lclk_lane_trunk_11`` 264.8 ps against 283.3 ps). Whether the
stretches below M5 cause the split was not read stage by stage against the routed wires. They
are the part of the trunk that changes most between the runs, and keeping the trunk nets on the
clock layers is the next step for the 5 ps target (section 9). This was read after the fifth
start had begun, so the fifth start has no such change.

In T39 the sizing rounds 3 to 5 repeated round 2, each for about two minutes, since no size had
moved. The rounds now end after a round that moves no size (``FLW-0991 ... which moved no
size``); a rerun of the offset session on T39's sized database ended after its first round.

9 Fifth start (L30, T40)
========================

9.1 Stages
----------

``make signoff`` was started on a clean build of commit 9ac0c75 at 07:12:19 UTC on 2026-12-23,
beside a rehearsal of CI at the lowest priority and the short trials of section 8. The stage
times are read from the step lines of ``make signoff`` and the times of the flow's logs.

===============================================================  ==========  ===============
Stage                                                            Start       Wall time
===============================================================  ==========  ===============
Lane synthesis to clock tree, 8 threads (L30)                    07:12:19    6 min 31 s
Lane route and finish beside the top's placement (L30)           07:18:50    15 min 32 s
Lane sign-off, 4 threads, beside the top (L30)                   07:34:22    18 min 44 s
Top synthesis to placement, 4 threads (T40)                      07:19:22    4 min 18 s
Top clock tree (T40)                                             07:35:16    4 min 4 s
Top global route (T40)                                           07:39:20    4 min 12 s
Top lane offsets on the global route, two rounds (T40)           07:43:31    8 min 4 s
Top detailed route, 8 threads (T40)                              07:51:35    36 min 33 s
Top fill, final report and GDS (T40)                             08:28:09    2 min 24 s
ECO: offsets measured on the extraction                          08:30:33    23 s
ECO: lane trim, three buffers, routed                            08:30:56    10 min 49 s
ECO: extraction                                                  08:41:45    18 s
ECO: slew and hold repair, 30 cells, routed                      08:42:03    11 min 58 s
ECO: offsets measured again                                      08:54:01    29 s
Top final report and GDS after the ECO                           08:54:30    2 min 8 s
Top sign-off, 8 threads (T40)                                    08:56:38    21 min 56 s
Project scripts                                                  09:18:34    see 9.5
Lane release run, 4 threads (L30)                                08:04:20    18 min 33 s
===============================================================  ==========  ===============

The top went from the start of its tree to its routed database in 53 min (T34: 1 h 1 min), and
the ECO took 26 min, against 1 h 23 min in release 1.0's closing run. Its repair route kept the
wires of 22,269 nets and destroyed those of 29.

9.2 Lane
--------

L30 repeated L29: ``SIGNOFF PASS jtx_lane`` with 27 checks passed, setup +24.6 ps, hold
+11.4 ps, cell area 3,780.4 um\ :sup:`2`, 6.2685 mW, and ``runs/signoff.csv`` unchanged. Its
release run, ``signoff run -j 4 signoff/jtx_lane.toml --release --out
build/signoff/release_jtx_lane``, ended in ``SIGNOFF PASS jtx_lane`` with 28 checks passed.

9.3 Lane offsets
----------------

T40's placement equals T39's (legalized HPWL 427,761.4 um), and its tree, global route and
sizing repeated T39's figures. The sizing rounds ended after round 2, which moved no size
(``FLW-0991``), about six minutes sooner than five rounds. The offsets are listed below in ps
(lclk / dclk / offset, SS, no derate, at the drivers' outputs).

====  =========================  ========================  ========================
Lane  Sized on the global route  Routed, before the ECO    After the trim
====  =========================  ========================  ========================
0     367.9 / 476.5 / 108.6      359.5 / 478.0 / 118.5     359.5 / 478.1 / 118.5
1     366.3 / 476.5 / 110.1      358.2 / 478.1 / 119.9     358.2 / 478.1 / 119.9
2     364.9 / 480.3 / 115.4      365.6 / 484.8 / 119.2     365.6 / 484.9 / 119.3
3     364.1 / 478.8 / 114.6      364.7 / 483.1 / 118.3     364.8 / 483.1 / 118.4
4     369.6 / 489.2 / 119.5      371.6 / 486.6 / 115.0     371.3 / 503.5 / 132.3
5     364.8 / 484.1 / 119.3      367.1 / 480.4 / 113.4     366.3 / 496.4 / 130.1
6     360.0 / 479.5 / 119.6      360.2 / 473.4 / 113.2     360.2 / 493.3 / 133.1
7     360.1 / 481.0 / 120.9      358.3 / 474.7 / 116.4     358.4 / 473.6 / 115.2
====  =========================  ========================  ========================

Before any ECO step the routed offsets spread over 113.2 to 119.9 ps, the closest of any top so
far (T29: 107.6 to 121.2 ps, T34: 117.7 to 133.9 ps), with lanes 5 and 6 6.6 and 6.8 ps under
the target and every other lane within 5 ps. The trim then made lanes 4 to 6 worse. It asked
5.0, 6.6 and 6.8 ps of dclk, found 6.1, 6.6 and 6.4 ps with ``BUFx6f_R``, ``BUFx3_L`` and
``BUFx3_L`` on the placement estimate, and the routed buffers added 17.3, 16.7 and 19.9 ps, so
the three lanes ended 10.1 to 13.1 ps over the target (``FLW-0973``: within 13.1 ps). Release
1.0's trim had shown the same kind of error, 7 to 12 ps over what it sized (T19). A buffer at
the driver's input takes the driver's large input pin off the trunk leaf, and the placement
estimate credits that leaf with more speed than its routed wire gives.

9.4 Sign-off of the top
-----------------------

The top's sign-off ended in ``SIGNOFF FAIL deodar_jtx (not signed off): 28 passed; failed:
electrical``. IR drop passed (0.50%, 3.48 mV, against 9.88% in T34), as did slack, drc, lvs,
routing, macros, mutants and gatesim. The one failing item::

   fail slew/func/SS: 1 pins over; worst u_crossbar/_14755_/Y 0.3205 ns (at most 0.32)

That pin is an ``INVx2_ASAP7_75t_R`` in the crossbar driving ``lane_data[394]``, a 135 um net to
lane 6's ``in_data[10]`` (37.8 fF of wire). The ECO's repair read the same 320.5 ps on the
flow's extraction before it started, and ``repair_design`` with its 10% margin reported the net
among those it repaired but added and resized nothing on it. A scratch session on T40's final
database showed why: ``repair_design`` takes a net's wire from its own estimate once it works
on the net, with or without ``estimate_parasitics`` ahead of ``read_spef``, so a net that is
over only on the extraction stays as it is (``RSZ-0034 Found 4 slew violations``, 0 buffers, 0
resized, the pin still at 320.5 ps).

The other figures of the top's sign-off are listed below.

=========================================  ==========================================
Figure                                     T40
=========================================  ==========================================
Setup, SS, func / shift                    +20.2 ps / +800.7 ps
Hold, func, SS / TT / FF                   +65.4 / +39.1 / +8.4 ps
Hold, shift, SS / TT / FF                  +55.2 / +38.4 / +8.4 ps
Static IR drop                             0.50% (3.48 mV)
Placed cells of the top                    20,761
Router violations, DRC violations          0, 0
Coverage, lines / branches                 99.54% / 99.45%
Mutants caught, all / control              96.7% / 90.0%
=========================================  ==========================================

9.5 Project scripts of T40
--------------------------

Every project script passed on T40 with L30: flat timing in all six sessions, the hold report
(12 sessions), the layout shares, the reset simulations of both netlists, the scan shift, the
well-tap check, the hand-off and every self-test. ``make signoff`` ended after 9,555 s (2 h 39
min) with ``signoff: failed: signoff-top-run``. Flat timing read the offsets at the lane pins at
116.8 to 133.1 ps (SS), 78.2 to 92.5 ps (TT) and 54.3 to 70.5 ps (FF), the lclk skew through
the hierarchy at 72.2, 96.5 and 112.2 ps, and the worst lane crossing pair at 84.8 ps in lane 6,
whose trim had moved it. ``runs/signoff.csv`` was taken back to release 1.0's figures.

9.6 Trial T42: the ECO again on T40's routed top
------------------------------------------------

T42 repeated T40's ECO on a copy of T40's routed database (``5_route.odb`` with its wire-end
patches, the state that T40's ECO started from), with the two changes of commit 6316162, at 8
threads from 09:23 UTC, and then ran the top's sign-off on it (``signoff run -j 8
signoff/deodar_jtx.toml``, without ``--record``) and flat timing with L30.

- The trim measured 113.2 to 119.9 ps and left every lane alone (``FLW-0971``, within 8.35 ps).
- The repair moved eight drivers up their families on the extraction (``FLW-0982``), among them
  ``u_crossbar/_14755_`` from ``INVx2`` to ``INVx3`` (320.5 to 220.1 ps). One scan flop at
  304.0 ps has no larger cell that is not barred and stays, under the limit. ``repair_design``
  and the hold repair then added 25 cells; 7 cells were resized. The route kept the wires of
  22,251 nets and ended with 0 violations; the ECO took 13 minutes.
- After the repair the flow read the offsets at 110.1 to 119.9 ps: lanes 4 to 7 moved 3.2 to
  3.5 ps on lclk, which was not read further.
- The sign-off passed every design check, electrical (13 of 13), drc, lvs, ir, slack, mutants
  and gatesim among them, and ended in ``SIGNOFF FAIL deodar_jtx (not signed off): 27 passed;
  failed: levels, record``. Both come from the trial's copy: ``levels`` found no run of the
  lane's own that had judged the copied lane GDS, and ``record`` compared the figures with
  release 1.0's ``runs/signoff.csv`` (wire length 524,750 um against 537,330 um, and power
  78.04 mW against 128.24 mW, which was not read further).
- Flat timing passed in all six sessions: offsets at the lane pins 110.8 to 122.4 ps (SS), 75.9
  to 79.8 ps (TT) and 54.3 to 60.6 ps (FF); lclk skew through the hierarchy 76.1, 99.8 and
  115.1 ps; lclk insertion 574.2 ps (615.8 ps late), dclk 646.6 ps (694.0 ps late); worst lane
  crossing pair 75.3 ps.

10 Sixth start: the closing run (L31, T43)
==========================================

``make signoff`` was started on a clean build of commit 6316162 at 09:56:23 UTC on
2026-12-23, beside the end of T42's sign-off and flat timing and a rehearsal of CI at the lowest
priority. The stage times are read from the step lines of ``make signoff`` and the times of the
flow's logs.

===============================================================  ==========  ===============
Stage                                                            Start       Wall time
===============================================================  ==========  ===============
Lane synthesis to clock tree, 8 threads (L31)                    09:56:23    6 min 25 s
Lane route and finish beside the top's placement (L31)           10:02:48    15 min 12 s
Lane sign-off, 4 threads, beside the top (L31)                   10:18:00    17 min 46 s
Top synthesis to placement, 4 threads (T43)                      10:02:49    4 min 59 s
Top clock tree (T43)                                             10:18:46    4 min 6 s
Top global route (T43)                                           10:22:52    3 min 38 s
Top lane offsets on the global route, two rounds (T43)           10:26:31    8 min
Top detailed route, 8 threads (T43)                              10:34:30    35 min 47 s
Top fill, final report and GDS (T43)                             11:10:18    2 min 19 s
ECO: offsets measured, nothing to trim                           11:12:37    29 s
ECO: extraction                                                  11:13:06    15 s
ECO: slew and hold repair, 32 cells added or resized, routed     11:13:21    11 min 51 s
ECO: offsets measured again                                      11:25:12    27 s
Top final report and GDS after the ECO                           11:25:39    2 min 7 s
Top sign-off, 8 threads (T43)                                    11:27:46    20 min 54 s
Project scripts                                                  11:48:40    32 min 2 s
Top and lane release runs, 8 and 4 threads                       11:50       20 and 17 min
===============================================================  ==========  ===============

T43 repeated T40 up to its routed database and T42 in its ECO, figure for figure: the offsets
sized on the global route 108.6 to 120.9 ps, routed before the ECO 113.2 to 119.9 ps, no trim
buffer, eight drivers moved up their families, 25 cells added and 7 resized, 0 router
violations, and 110.1 to 119.9 ps on the flow's extraction after the ECO. The ECO took 13
minutes.

Both sign-off runs passed: ``SIGNOFF PASS jtx_lane: 27 passed`` (L31, every figure as L29) and
``SIGNOFF PASS deodar_jtx: 29 passed``, with setup +20.2 ps (func) and +800.7 ps (shift) at SS,
hold +65.1, +38.9 and +8.3 ps in func and +55.2, +38.4 and +8.3 ps in shift at SS, TT and FF,
IR drop 0.50% (3.48 mV), 20,753 placed cells of the top, 0 DRC violations. ``--record`` wrote
both levels' figures into ``runs/signoff.csv``, which is committed with them.

Flat timing of T43 with L31 equals T42's (section 9.6): offsets at the lane pins 110.8 to
122.4 ps (SS), 75.9 to 79.8 ps (TT), 54.3 to 60.6 ps (FF); lclk skew through the hierarchy 76.1,
99.8 and 115.1 ps and dclk 74.9, 86.5 and 95.5 ps at SS, TT and FF; lclk insertion 574.2 ps
(615.8 ps late), dclk 646.6 ps (694.0 ps late); worst crossing pair 75.3 ps in the lanes and
55.1 ps at the top. The other project scripts passed: the hold report (12 sessions), the layout shares, the reset simulations of both netlists, the scan shift through every chain, the well-tap check, the hand-off and every self-test, and ``make signoff`` ended after 8,659 s (2 h 24 min) with ``signoff: every step ran``.

The release runs, ``signoff run -j 8 signoff/deodar_jtx.toml --release --out
build/signoff/release_deodar_jtx`` and ``signoff run -j 4 signoff/jtx_lane.toml --release
--out build/signoff/release_jtx_lane``, ran on the run's databases beside the project scripts
and ended in ``SIGNOFF PASS deodar_jtx`` (30 passed, ``build/signoff/release_deodar_jtx``) and ``SIGNOFF PASS jtx_lane`` (28 passed, ``build/signoff/release_jtx_lane``).

11 Open
=======

Release 1.1 is made from this run. What stays open is listed in the README and in
*Deodar-JTX design review*, rows F1, F4 and F9: the 5 ps offset target before any ECO (best
figure 113.2 to 119.9 ps, T40 and T43), limited by the global router taking trunk nets off the
clock layers; the lclk shift of lanes 4 to 7 by the ECO's repair, which was not traced; and the
trim's estimate, which is still 7 to 14 ps low.
