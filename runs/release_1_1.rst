=========================
Release 1.1 closing run
=========================

1 Runs
======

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
repair and the check step have no figures.

5 Not run
=========

The top's sign-off, its release run, flat timing, the hold report, the layout shares, the reset
and scan simulations on the netlists, the well-tap check and the hand-off of release 1.1 did not
run, so release 1.1 is not made and no figure of it replaces one of release 1.0 in the README's
table or in the integration notes. The whole run's wall time (finding 6 of the review of release
1.0) is therefore not known. The slew on the routed top after the second repair at global route
was not read either: the repair found 25 nets over its margin target in T29 and changed none.
