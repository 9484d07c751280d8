=================
Lane scan chains
=================

1 Cause
=======

Run L3 (18:41 to 18:51 UTC) took the lane of L2 to detailed placement with its scan chains
stitched by location after global placement: four chains of 1,210 and 1,211 flops with two
lockup latches, traced end to end. Its flow constraints defined tclk on the tclk port alone until
the clock tree is built, and the floorplan's wire-load repair then found 100 failing endpoints
instead of the 9,742 of L2.

The lclk slack fell from +117.1 ps to +24.2 ps on one path. The lane's own reset register
``lclk_reset_n`` is a scan flop with one output, and the stitcher made it drive the next chain
flop's scan input as well as the reset tree. That raised its load to 19.0 fF and its slew to
242 ps, and its delay from 104 ps to 155 ps. Behind the tree the same INVx1 of fanout 11 takes
225 ps. The setup repair at placement left both alone, because the path still had positive slack.
The clock tree will spread the arrivals by up to 80 ps in a domain, so a repair that stops at
zero slack leaves nothing for that skew.

2 Fix
=====

The placement repair of the next run keeps a setup margin of 40 ps, half of the skew limit in a
domain. The lane's functional constraints time each stitched scan port on the clock of the chain
flop behind it, with half a period, setup cut and hold kept, because after stitching the
constraint check found ``scan_in`` and ``scan_out`` without delays and four chain heads
unconstrained. The flow constraints disable the test input of the txclk root multiplexer until
the tree is built, because the check found every read-side FIFO register clocked by both txclk
and tclk.

3 Figures
=========

Run L4 (19:05 to 19:22 UTC) carried these changes, with a rewritten read-data multiplexer in the
lane registers. Its placement repair found no path under the 40 ps margin, because the stitcher,
which now walks each clock net in one piece, no longer hangs a chain on ``lclk_reset_n``. The
figures of L2, L3 and L4 are listed below.

===============================  ==========  ==========  ==========
Quantity                         L2          L3          L4
===============================  ==========  ==========  ==========
Cells, placed, without taps      19,588      19,557      19,586
Cell area, placed (um2)          3,285.0     3,270.2     3,272.7
Utilization, without taps        56.3%       56.1%       56.1%
SLVT share                       15.3%       15.4%       15.3%
lclk WNS (ps)                    +117.1      +24.2       +139.7
dclk WNS (ps)                    +167.5      +165.7      +129.4
txclk WNS (ps)                   +280.4      +271.1      +224.2
Crossing bound WNS (ps)          +214.0      +146.8      +146.3
===============================  ==========  ==========  ==========

In L4 the worst lclk path runs from ``u_crossing/forward_addr[5]`` through the register address
decode into a block-mask staging register. The worst dclk path starts at the port ``drst_n`` and
ends in the data injector, and the worst txclk path is the FIFO read pointer, of fanout 262,
through a string of 12 slew-repair buffers into ``ser_data``.

4 Not checked
=============

The figures use ideal clocks and placement parasitics at the slow corner. Hold, routing, DRC and
IR drop were not run. The lane's check target failed on the stitched lane of L3 before the
constraint fixes above, and passes on L4. A clock tree trial on L4 (run L5) showed that the flow's
constraints pass through the tree builder, but its figures rest on placement parasitics and were
not judged against the targets.
