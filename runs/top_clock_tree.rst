==============
Top clock tree
==============

1 Cause
=======

The top's clock tree was first built on the placed database of T5 with the stock settings. The
tree builder put the eight lane clock pins, which the lane views give 448 fF each at the slow
corner, on ordinary leaves, and the clock-net repair strung buffers to them with slews of 7 to
10 ns::

   cts_report: u_lane5    3968.4    919.8  -3048.6
   cts_report: dclk registers   1855 pins  min  655.5  mean 1666.4  max 3155.2  skew 2499.7 ps

The lane pins need drivers of their own. Buffers that split the roots did not help, because the
tree builder does not build below a buffer (CTS-0105), and the registers behind them stayed
unbuffered.

2 Fix
=====

Each of the lclk and dclk roots is split after its test multiplexer by AND2x6 branch gates with
both inputs on the root, because the tree builder does build below a gate. The branches serve the
lanes, the ungated registers, the 40 clock gates and, on dclk, the memories. The lane pins and the
eight memory pairs get hand-built binary trunks with equal arms, which the tree builder skips.
After the tree every early branch is delayed to the latest, and the lclk and dclk roots are
delayed to set the offset at the lane pins. Before repair, at the slow corner with placement
parasitics, this gave the figures listed below.

===================================  ========================
Quantity                             Before repair
===================================  ========================
lclk at the lane pins (ps)           621.8 to 623.4
dclk at the lane pins (ps)           742.0 to 743.5
dclk-to-lclk offset, all lanes (ps)  119.9 to 120.4
lclk register skew (ps)              39.8
dclk register skew (ps)              78.9
Top crossing pairs (ps)              61.6 to 71.6
===================================  ========================

Run T6 (20:50 UTC) ran the full clock-tree step with repair (12 minutes 27 seconds)::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 489 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 566 hold buffers.

At the slow corner lclk setup has +2.9 ps, dclk +211.0 ps and txclk +315 ps. Two hold misses of
-403.9 ps run from the divider, which is clocked at 80 ps on the lclk root, into
``u_align/event_hold[0]`` and ``[1]`` at about 666 ps. The repair left them, because the same
net drives ``u_dclk_buf``. The next run puts a delay chain on the divider's data loads before
the repair. The setup miss that the repair reports is a scan path through the lockup latch
``scan_lockup_32_1`` in the flow's merged modes.

3 Figures
=========

The figures of T5 and T6 are listed below, at the slow corner.

==================================  ==================  ==================
Quantity                            T5                  T6
==================================  ==================  ==================
Clocks                              ideal               propagated
lclk setup WNS (ps)                 +247.9              +2.9
dclk setup WNS (ps)                 +315.6              +211.0
Hold WNS (ps)                       not judged          -403.9 (2 endpoints)
Hold buffers, share of cell area    none                2.04%
Top cells                           17,692              19,998
Cell area (um2)                     2,266.8             2,560.2
==================================  ==================  ==================

4 Global route (T7 and T8)
==========================

T7 added hold chains on the divider's data loads and went through global routing with 0
overflow. The trunks, balanced on the placement estimate with clock wires priced as M5, lost their
balance once routed on M4 to M7, as listed below at the slow corner.

==================================  ====================  ====================
Quantity                            T7 at the tree        T7 at global route
==================================  ====================  ====================
lclk at the lane pins (ps)          621.8 to 623.4        677.2 to 747.7
dclk-lclk offset at the pins (ps)   119.7 to 120.1        112.7 to 166.9
dclk register skew (ps)             78.9                  155.4
lclk setup WNS (ps)                 -51.6                 -67.2
==================================  ====================  ====================

Its detailed route had started by itself and was stopped at 40% of the first iteration with
3,746 open violations. T8 put the hold chain on every net from the divider to the dclk buffer,
which left one setup miss of -19.8 ps at the divider's own D pin, because the chain also delays
the divider's feedback. Routing its clock nets on M5 to M7 made the offsets worse (196 to
234 ps). A last variant with the branch gates at the trunk roots routed with 0 overflow, but its
repair was stopped before it wrote a database. The branch delays must be set again on
global-route parasitics, and the divider's hold delay belongs after the point where its feedback
splits off.

5 Not checked
=============

The figures of T6 rest on placement parasitics, and the typical corner was not reported.
The lane pins see lclk at about 622 ps and dclk at about 742 ps, against the 300 ps and 420 ps
that the lane's constraints assume. The lane's own tree adds about 274 ps of lclk and 245 ps of
dclk beyond those pin arrivals (run L9), so lane flops would see lclk at about 896 ps and dclk at
about 987 ps, against budgets of 595 ps and 714 ps. This estimate adds figures of two runs. The
flat timing script that measures it across the hierarchy has not been run, and no detailed
route was completed.
