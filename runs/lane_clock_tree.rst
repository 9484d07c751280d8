===============
Lane clock tree
===============

1 Cause
=======

Run L6 (19:25 to 19:27 UTC) built the lane's clock trees on the placed database of L4 with the
flow's stock settings. The tree builder treats the 56 mask-entry and FIFO-entry clock gates as
macro sinks, builds an H-tree of three BUFx24 levels to them and two more levels below each
ICGx1, and pads the register branches to match::

   [INFO CTS-0011]  Clock net "lclk" for macros has 32 sinks.
   [INFO CTS-0011]  Clock net "lclk_regs" for registers has 827 sinks.
   [INFO RSZ-0046] Found 279 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 839 hold buffers.

Setup and hold were met at both corners, but the slowest lclk flop sat at 604.6 ps from the top's
clock pin against the specification's 595 ps. Its path is the 62 ps pin arrival at the north-east
corner, three BUFx24 of 50, 32 and 33 ps, the ICGx1 at 41 ps and two BUFx24 of 43 and 41 ps.

2 Fix
=====

Single changes were tried on the same placement, and the ones listed below were kept or dropped
by their effect on insertion and on the worst lclk and dclk crossing pair.

=====  =================================================  ============  ============  ===============
Trial  Change                                             lclk (ps)     dclk (ps)     crossing (ps)
=====  =================================================  ============  ============  ===============
L6     stock tree                                         604.6         674.0         81.3
e1     56 gates ICGx1 to ICGx4                            590.8         657.7         68.8
e2     e1 and a BUFx24 at each clock pin                  617.6         691.2         99.2, dropped
e3     e1 and clustering of the gate sinks                599.3         671.5         75.5, dropped
e4     gates ICGx4 SLVT, tree buffers BUFx24 SLVT         548.6         620.7         78.1
L7     e4 and taps for the lclk crossing flops            563.8         620.7         51.1
=====  =================================================  ============  ============  ===============

Run L7 (19:46 to 19:49 UTC) sizes the 56 gates to ICGx4 SLVT before the tree is built, builds the
tree from BUFx24 SLVT, and then puts the 110 lclk flops of the lclk and dclk crossing pairs on 18
tap buffers of their own::

   [INFO FLW-0932] Clock gates sized to ICGx4_ASAP7_75t_SL: 56
   [INFO FLW-0933] Crossing taps: 18 buffers for 110 lclk flops
   [INFO RSZ-0046] Found 290 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 782 hold buffers.

3 Figures
=========

The figures of L7 at the slow corner are listed below against the specification's budgets.
Arrivals are counted from the top's clock pin, with the pin arrivals of the lane's constraints.

=======================================  ==============  ==============
Quantity                                 L7              Budget
=======================================  ==============  ==============
lclk arrival at lane flops (ps)          520 to 564      595
dclk arrival at lane flops (ps)          600 to 621      714
txclk arrival from the lane edge (ps)    101 to 105      350
lclk skew (ps)                           43.7            80
dclk skew (ps)                           20.9            80
Worst lclk and dclk crossing pair (ps)   51.1            85 in the lane
lclk setup WNS (ps)                      +94.6           0
dclk setup WNS (ps)                      +91.5           0
Hold buffers, share of cell area         1.57%           8%
SLVT share                               18.0%           25%
=======================================  ==============  ==============

Hold is met at the slow corner, and at the fast corner on every endpoint but one dclk endpoint at
-1.4 ps.

4 Global route
==============

The global route of the stock tree (run L8, 19:34 to 19:54 UTC) did not converge. The router ran
round after round of 30 congestion iterations and dropped the tree's double-spacing rule from one
clock net per round::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_data_injector\/g_entry\[22\].entry_clock

It was stopped after 20 minutes. A probe without the rule on any clock net ended with 28
overflows in two gcells over the data injector, where the placement density in 5.4 um bins
reaches 97%, and M6 at 5% use. Run L9 (20:13 to 20:24 UTC) routed L7 with every one of the 124
clock nets at default spacing and converged with no overflow::

   [INFO FLW-0934] Clock nets set to default spacing: 124
   Total           611496        269744           44.11%             0 /  0 /  0

Its repair fixed six setup endpoints from the port ``drst_n`` and inserted 93 hold buffers. The
figures of L7 and L9 are listed below, at the slow corner unless the fast corner is named.

=======================================  ==============  ==============  ==============
Quantity                                 L7              L9              Budget
=======================================  ==============  ==============  ==============
Parasitics                               placement       global route
lclk arrival at lane flops, max (ps)     563.8           573.8           595
dclk arrival at lane flops, max (ps)     620.7           664.6           714
txclk arrival from the lane edge (ps)    105.1           108.1           350
lclk skew (ps)                           43.7            46.1            80
dclk skew (ps)                           20.9            53.1            80
Worst crossing pair (ps)                 51.1            62.4            85 in the lane
lclk setup WNS (ps)                      +94.6           +38.6           0
dclk setup WNS (ps)                      +91.5           +24.3           0
txclk setup WNS (ps)                     +215.3          +185.5          0
Hold WNS at the fast corner (ps)         -1.4 (dclk)     +5.9 (lclk)     0
Hold buffers, share of cell area         1.57%           1.75%           8%
SLVT share                               18.0%           17.9%           25%
Utilization                              62.2%           62.4%
=======================================  ==============  ==============  ==============

The fast-corner hold miss of L7 came from the session's source latencies, which held the slow pin
arrivals at both corners, and the repair of L9 covered it.

5 Not checked
=============

The figures rest on placement or global-route parasitics, not on extraction. The typical corner
was not run. Detailed routing of L9 (run L10) started at 20:27 UTC and was stopped at 21:30 UTC
because it was not converging: 21,441 violation markers after the first iteration, 8,051 after
the second and 7,771 at 60% of the third, about 5,500 of them M3 shorts. Each iteration took
about 20 minutes on four threads. A global route with M3 derated to 0.45 (and M5 and M6 to 0.15)
took 23% of the demand off M3 but raised dclk skew to 86.4 ps and left a dclk setup miss of
-20.2 ps, and its detailed route tracked L10 within 5%, so it was dropped. The cause read from the
placement is local density: 5.4 um bins over the two injectors are 80 to 97% full, and
utilization rises from 56.1% at placement to 62.4% after the tree and its repairs. Cell padding, a
lower placement density or a core sized for the repaired area are the next trials. No final DRC,
antenna or IR-drop figure exists yet.
