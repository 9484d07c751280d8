================
Top trunk rows
================

1 Change
========

In release 1.0 every level of each lane trunk stood in one row of the band above the lanes. The
repeater on each half of the root's arm then stood on the inner pair's trunk buffer, and the two
nets ran side by side along the same stretch (record *Routed-top ECO*, section 2.2). Run T21 is
the first attempt at a trunk balanced by construction, on the same placement as T20:

- each level of a lane trunk has a row of its own (lclk 5.40, 3.78 and 2.16 um above the lane row,
  root first; dclk 0.81 um above each), and its arms and their repeaters run along that row;
- the branch gate's riser runs across under the roots and then straight down to the trunk's
  root buffer, so that it joins neither half's arm;
- every trunk net carries a rule of double width and spacing on M5 to M7 (``trunk_2w2s``).

The memory trunk is unchanged. T20 repeats T17 (the flow of release 1.0, same thread count) and
is the reference. Both were built on the same lane (routed lane views of this session's build,
which repeats L23) and the same top placement.

2 Result at global route
========================

``make deodar_jtx-trunk-report REPORT_ODB=5_1_grt.odb`` reads each lane pin's arrival at SS with
the global route's parasitics and no derates. The arrivals in ps are listed below, with the
offset (dclk less lclk).

=====  ======  ======  =======  ======  ======  =======
Lane   T20                      T21
-----  -----------------------  -----------------------
       lclk    dclk    offset   lclk    dclk    offset
=====  ======  ======  =======  ======  ======  =======
0      349.6   482.6   133.0    344.1   447.5   103.4
1      352.0   482.5   130.5    344.5   447.3   102.8
2      358.3   485.7   127.4    344.7   453.1   108.4
3      352.4   485.6   133.2    344.6   451.0   106.4
4      376.9   493.0   116.1    324.8   449.4   124.6
5      377.0   489.6   112.6    325.1   446.6   121.5
6      344.3   469.4   125.1    322.7   443.8   121.1
7      343.9   469.1   125.2    322.8   443.8   121.0
=====  ======  ======  =======  ======  ======  =======

The spread of each clock fell (lclk 33.1 to 22.0 ps, dclk 23.9 to 9.3 ps), but the spread of the
offsets did not (20.6 to 21.8 ps), because lclk now reaches the west half 20 ps after the east
half. The stage report places the step in the root's arms::

   lclk_lane_trunk_1         (285.0, 129.6)  out 148.5 ps  guides M5 122, M6 145
   lclk_lane_arm_2_riser_1   (215.8, 129.1)  out 214.9 ps  (west)
   lclk_lane_arm_10_riser_1  (354.4, 129.6)  out 203.2 ps  (east)
   lclk_lane_trunk_3         (146.2, 128.0)  out 252.7 ps  guides M5 71, M6 150  (west half)
   lclk_lane_trunk_11        (423.8, 128.0)  out 239.7 ps  guides M5 11, M6 141  (east half)

The dclk root's arms differ by 1.4 ps (52.0 and 50.6 ps). The lclk root net and the west half's
net take 122 and 71 um of M5 guides, against 11 um on the east half, so the global router
detours them off the lclk rows on the west side. Why M6 is short there was not read.

3 Open
======

T21 was routed in detailed routing but not extracted, and no sign-off or flat timing was run on
it, so the offsets above are global-route estimates only. The lane trim stays in the flow as
release 1.0 has it. The next attempt reads the M6 congestion along the lclk rows west of the
root, and balances each lane's offset on the global route (sizing each lane's driver) rather than
on the placement estimate.

4 Rule removed
==============

The first top of the closing run of release 1.1 (run T28, commit ba604c7) took the trunk rule
into detailed routing. The router's violations fell from 12,752 after the first iteration to 352
after the eleventh and stopped falling there. The report of the tenth iteration lists 349
violations, 348 of them Rect Only on M5 and every one on a net of the lane or memory trunks or a
lane driver::

   violation type: Rect Only
           srcs: net:lclk_lane_drive_net7836
           bbox = (320.9760, 124.8530) - (321.0000, 124.8800) on Layer M5

The run was stopped, and the rule was removed (commit ead704f). The trunk keeps its rows and the
clock layers M5 to M7, and the lane offsets are set on the global route instead (record *Offsets
at global route*).
