=========================
Offsets at global route
=========================

1 Cause
=======

Run T22 repeats T21 (trunk levels on rows of their own, record *Top trunk rows*) on this
session's lane build (commit 5abb423) and gives the same arrivals at global route to the tenth of
a picosecond: lclk 322.7 to 344.7 ps at the lane pins, dclk 443.8 to 453.1 ps, offsets 102.8 to
124.6 ps. The guides of the lclk root net show where the west half loses its time. From the
trunk's first buffer at (285.9, 129.7) the net climbs on M5 to y = 149.3 um to reach the east
repeater and to y = 172.7 um to reach the west one, 20 and 43 um above its own row, and crosses
on M6 there. The west half's net steps across eleven rows of global-routing cells between
y = 121.4 and 132.2 um on its way to the second level::

   lclk_lane_trunk_1_net   M5 286.71 129.39 287.28 149.91    (up to the east crossing)
                           M6 245.67 172.71 286.71 173.28    (west crossing, 43 um above the row)
   lclk_lane_trunk_3_net   M6 200.07 123.69 201.78 124.26    (one of eleven steps)

M6 is the only horizontal layer of the clock layers (M5 to M7). At x = 250 um its global-routing
cells in the band hold 2 to 6 nets each, against about 6 tracks of capacity once the flow's 25%
reduction is taken, and the trunk rule takes two tracks a net. The band is full of the crossbar's
wires to the lane pins, so the router puts a trunk arm wherever a cell row has room.

2 Plain global routes of one tree
=================================

Run T23 routed T22's clock-tree database three times with ``global_route`` alone, without the
flow's repair and its incremental routes, and read the offsets at the lane drivers' outputs
(SS, no derate, global-route parasitics).

=====================================  ================  ================  ================
Global route of T22's tree             lclk (ps)         dclk (ps)         offset (ps)
=====================================  ================  ================  ================
As the flow routes it (rule, M5-M7)    327.9 to 358.0    445.4 to 459.5    87.3 to 124.8
No trunk rule                          342.9 to 362.9    468.6 to 479.1    112.7 to 125.9
Clock nets on M4 to M7                 346.9 to 351.2    462.1 to 478.4    115.1 to 130.3
=====================================  ================  ================  ================

The same tree moves by up to 35 ps at one lane pin between the first route and the flow's
(lanes 6 and 7 read 357.6 ps in the first and 316.8 ps in the flow's), and every layer or rule
that frees one clock's arms crowds the other's. A trunk arm's delay is therefore known only
once the route that the detailed router will follow exists, and the offset is set on that route.
Reserving M6 tracks for the trunk ahead of the signal route was not tried: the router offers no
per-net priority here, and a first trial that removed the signal nets before routing stopped
the tool (ORD-2008).

3 Buffers ahead of the drivers
==============================

Run T24 set each lane on the flow's global route (POST_GLOBAL_ROUTE_TCL) with up to three
buffers ahead of the driver of its early clock, sized on the placement estimate, then routed
them incrementally and judged each round on the global route. The buffers came out 1.9 to 8
times slower than asked, and the offsets spread further::

   round 1  u_lane0 offset 106.7 ps, u_lane4 130.7 ps
   round 2  u_lane0 offset 131.9 ps, u_lane4  81.4 ps   (lclk +49.4 ps where 10.7 ps was asked)

The second round then stopped with EST-0104, the placement estimate being refused after the
global route's in that session. Buffers were given up.

4 Driver sizes
==============

A lane driver's size moves its own stage and, through its input, the trunk leaf above it.
``flow/deodar_jtx/grt_offsets.tcl`` runs in a session of its own between the global and the
detailed route, chooses each lane's pair of driver sizes on the global route's parasitics and
rewrites ``5_1_grt.odb``. It adds no cell or net, so nothing is routed again. A first version
inside the global-route stage routed the resized drivers' nets again, which moved lane 0's dclk
by 23.8 ps where the size had been chosen for 12.9 ps, and it crashed in the timer (ORD-2018)
when the stage's constraints were read again after the measurement. The measuring constraints
now end with their own session, and the guides are left as routed.

Runs T25 (pin slew up to 100 ps) and T26 (pin slew within 15 ps of the planted ``BUFx24``'s,
after the review of the change) read each trial right after ``replace_cell``. Read again on a
fresh estimate of the whole top, their results did not hold, because the estimate that follows
a resize leaves out the resized nets' routes. Lane 0's drivers on T22's global route show it:

=======================  ================================  ================================
Driver                   lclk after resize / fresh (ps)    dclk after resize / fresh (ps)
=======================  ================================  ================================
``BUFx24_ASAP7_75t_L``   338.8 / 338.8                     434.6 / 445.5
``BUFx16f_ASAP7_75t_L``  325.5 / 337.2                     430.7 / 441.5
``BUFx12f_ASAP7_75t_L``  326.7 / 338.0                     429.2 / 439.6
``BUFx8_ASAP7_75t_L``    342.7 / 353.8                     438.3 / 448.6
``BUFx24_ASAP7_75t_R``   335.7 / 348.6                     441.7 / 453.4
``BUFx4_ASAP7_75t_R``    392.2 / 404.2                     458.3 / 469.4
=======================  ================================  ================================

Run T27 reads every trial on a fresh estimate (2.3 to 3.5 s each), tries each driver's sizes with
the other driver as it stands, chooses the pair from those trials, and sizes again only the lanes
still outside 2 ps. It took 9 minutes at one corner. All figures below are read afresh.

=====  ================  ================  ================  ==========================
Run    lclk (ps)         dclk (ps)         offset (ps)       Lanes outside 2 ps
=====  ================  ================  ================  ==========================
T22    316.2 to 338.8    442.2 to 450.9    106.7 to 130.7    8
T25    323.0 to 337.2    444.3 to 459.5    116.1 to 126.9    6
T26    325.7 to 337.2    444.3 to 459.5    116.1 to 128.8    6
T27    325.7 to 337.2    444.3 to 453.3    116.1 to 120.5    lane 0 (116.1)
=====  ================  ================  ================  ==========================

Within the slew limit the drivers move a lclk pin by -1.6 to +9.8 ps and a dclk pin by -5.9 to
+7.9 ps on T22's global route, so a lane's offset moves by about 16 ps down and 10 ps up. Lane 0
asks for 13.3 ps up and stays 3.9 ps short. The lclk spread falls from 22.6 to 11.5 ps because
the lanes east of the root, 20 ps early at their lclk pins, take the larger share of the change.

5 Open
======

T25's detailed route was stopped before its first iteration ended, so the distance between the
global-route figures and the extraction has not been read on a trial. The closing run measures
it: the offsets on the global route are in its ``5_1_grt_offsets.log`` and those on the routed
top's extraction in the ECO's measure step.
