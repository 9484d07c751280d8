=========================
Release 1.1 closing run
=========================

1 Runs
======

``make signoff`` was started four times for release 1.1, and none of the four ended in a
release. Sections 1 to 5 cover the first two starts (L27, T28, T29), section 6 the third (L28,
T30) and section 7 the fourth (L29, T34).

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

8 Open
======

Release 1.1 is not made. The top has not been signed off with the 1.1 flow, and no
``make signoff`` of it has run end to end. Before the next closing run the flow needs:

- the VSS rail at the lanes' halo edge fed, or no lclk driver on it: a north halo of 1.08 um
  (commit a898b67, taken back in 094ac17) fed it in T37 but split the lane offsets at global
  route;
- the repair's extraction in a session of its own, which is now on main (``top_eco.tcl``, step
  ``extract``) and was tried on T34's trimmed database (T36) but not in ``make signoff``.

The 5 ps offset target before any ECO stays missed after four attempts, with T29's 107.6 to
121.2 ps as the best figure, and the trim stays in the flow as release 1.0 has it.
