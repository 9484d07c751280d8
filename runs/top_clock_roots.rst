================
Top clock roots
================

1 Cause
=======

Runs T6 to T8 reached the lane clock pins at about 622 ps (lclk) and 742 ps (dclk) at the slow
corner, against the 300 ps and 420 ps of the specification's clock plan. The path to
``u_lane0/lclk`` of the last of them (placement parasitics, no derates) shows where the time went::

   clkbuf_0_lclk           BUFx24  (234.3, 138.2)  in-pin arr    72.7
   u_lclk_mux/u_mux        AO22x2  (252.3, 132.6)  in-pin arr   129.7
   clkbuf_0_lclk_root      BUFx24  (252.3, 132.3)  in-pin arr   230.8
   lclk_lane_branch        AND2x6  (289.0, 121.2)  in-pin arr   286.0
   lclk_lane_drive         BUFx24  ( 56.5, 121.5)  in-pin arr   436.8  out 565.1
   u_lane0/lclk                                    arrival     638.5  slew 437.6

About 200 ps went into the 448 fF clock pins of the lane views, which were written from the
placed lane without its tree. The port net took 72 ps, the tree builder put two BUFx24 between
the port and the root multiplexer and two more after it, and it pulled the dclk multiplexer 88 um
away from the divider towards its sinks. dclk then stood 155 ps behind lclk as built, and the
offset step delayed lclk by another 58 ps. The register branches were balanced to the lane pins,
so every top register followed the pins late.

2 Fix
=====

The views now come from the lane's clock-tree database with its tree propagated, so the clock
pins carry 4.7 fF and the views carry the lane's own insertion as clock tree paths (lclk 109 to
150 ps, dclk 108 to 129 ps at the slow corner). The top's registers and memories are balanced to
the lane flops, that is to the lane pins plus the middle of that range, and the lane pins are
balanced to the plan's arrivals.

The roots were rebuilt around the lclk pin. The lclk multiplexer, the divider, its inverter, the
dclk buffer and the dclk multiplexer stand in one row under the pin, which is placed over the
root of the lane trunks. The port net and both root nets are left out of the tree builder, and
the roots and branch gates are held while it runs. The divider is a DFFHQNx3 LVT cell with an
INVx3 LVT inverter, and its data loads are moved behind an isolation buffer, so that the dclk
path sees no long wire. Branch gates drive their trunks through repeaters no more than 70 um
apart. The divider's hold chains go on its data loads past the point where its own feedback
splits off, and its clock-path nets are marked dont_touch once the chains are in, because the
hold repair had put two buffers between the divider and its inverter (dclk 58 ps late).

The placement estimate prices every clock wire as M5. The global route of T9 put 73 of the 164
guides of the dclk trunk's root net on M2 and M3, and that net took 110 ps with a 348 ps slew
against 33 ps estimated. Clock nets are now routed on M5 to M7, and the clock-tree step ends
with a trial global route whose difference to the estimate, branch by branch, corrects the
chains before the last hold repair.

3 Runs
======

T9 (23:37 to 00:45 UTC) placed the top on views of the clock-tree database of lane run L11 and
built the tree with the new roots. Its first global route showed the lane pins 41 ps (lclk) and
74 ps (dclk) later than the estimate, and the rebalance tried after it in the global-route step
stopped in the repair::

   [ERROR EST-0104] inconsistent parasitics state

T10 (from 01:13 UTC) is the top from the committed scripts, ``make deodar_jtx-finish`` on the
views of the routed lane L13. Its tree step balanced on the estimate, ran the trial route and
corrected the chains by the routed differences::

   [INFO FLW-0950] Balanced for lclk 300.0 ps at the lane pins, lclk lane 306.7, lclk free 476.2, dclk lane 419.9, ...
   [INFO FLW-0958] Global route minus placement estimate: lclk {lane 44.0 free 8.5} dclk {lane 43.8 free 14.2 gate 28.3 memory 49.3}
   [INFO FLW-0950] Balanced for lclk 343.9 ps at the lane pins, lclk lane 351.0, lclk free 522.7, dclk lane 463.9, ...

4 Figures
=========

The figures below are at the slow corner, one corner in the session, without derates. T8 and
T9 are read on placement parasitics after the tree, T10 on the parasitics of its global route.
The lane flop arrivals add the lane view's clock tree paths to the pin arrivals.

=======================================  ==================  ==================  ==================
Quantity                                 T8 (tree)           T9 (tree)           T10 (global route)
=======================================  ==================  ==================  ==================
lclk at the lane pins (ps)               621.8 to 623.3      342.1 to 343.7      344.6 to 367.1
dclk at the lane pins (ps)               741.5 to 743.1      457.7 to 459.4      445.6 to 461.4
dclk-to-lclk offset (ps)                 119.7 to 119.8      115.3 to 116.1      91.1 to 105.6
lclk at lane flops (ps)                  about 896           451 to 494          496 to 570
dclk at lane flops (ps)                  about 987           566 to 589          580 to 627
lclk register skew (ps)                  39.8                42.3                39.8
dclk register skew (ps)                  78.9                70.8                111.9
memory clock pins (ps)                   733.9 to 736.6      563.6 to 589.2      599.1 to 609.3
top crossing pairs (ps)                  61 to 71            -61 to +61          -50 to +54
lclk setup WNS (ps)                      -19.8 (divider)     +116.5              +89.2
dclk setup WNS (ps)                      +133.3              +248.2              +217.0
hold WNS, fast corner (ps)               +10.0               +10.0               +9.9
hold and delay cells, share of area      2.58%               3.59%               5.27%
=======================================  ==================  ==================  ==================

At the fast corner T10 reaches the lane pins at 219.7 to 239.6 ps (lclk) and 263.6 to 278.2 ps
(dclk), 35.6 to 48.2 ps apart.

T10's detailed route (4 threads) ended its first iteration after 52 minutes with 13,479
violations, most of them on M2::

   [INFO DRT-0199]   Number of violations = 13479.
   eolKeepOut           0   4171      0    751      0    653      0     30      0     33      0      0
   Short                0   1386     59    351      5    302     11     93     16    170      1      0

5 Open
======

Five lanes of T10 miss the offset window of 120 +/- 15 ps on the global route (91.1 to 105.6 ps).
The trial route in the tree step forecast 112.9 ps, but the repairs after it changed the routes,
and the lclk trunk arms to lanes 4 and 5 came 15 to 20 ps later than the others. The dclk
register skew of 111.9 ps comes from one flop, ``u_lane_bus/cfg_req[7]``, which the tree builder
left 180 um from its leaf buffer (261 ps slew, 692.4 ps); without it the skew is 57.5 ps. The
lane pins arrive 45 to 65 ps later than the plan's 300 ps and 420 ps, within the budgets at the
lane flops. A rebalance on the global route itself is not in the flow, because the repair after
it stopped twice with EST-0104. The flat timing script across both levels was not run, and the
figures rest on global-route parasitics, not on extraction.
