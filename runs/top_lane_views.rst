===============
Top lane views
===============

1 Cause
=======

Run T1 (18:11 UTC) took the top to detailed placement for the first time, with a die of
518.4 x 177.12 um and the lane outline of 54.81 x 109.62 um. The lanes were represented by an
abstract of the lane's placed pins and by a Liberty view written from the lane's flow
constraints. Those constraints add tclk on the lane's lclk, dclk and tclk ports for the shift
mode, so the view related the dclk ports ``in_ready``, ``in_valid`` and ``in_data`` to lclk as
well. The top then timed the loop from ``in_ready`` to ``in_valid``, which belongs to dclk, in one
lclk cycle (-189.2 ps at ``u_lane7/in_valid``). The placement report gives::

   place_report: top logic 17908 cells (3119 buffers, 0 SLVT), 2138.9 um2, 8.2% of 25952.4 um2 of rows
   place_report: max   lclk     slow WNS   -258.0 ps  TNS    -1777.9 ps     14 failing endpoints
   place_report: max   dclk     slow WNS   -284.9 ps  TNS    -3898.8 ps     31 failing endpoints
   place_report: min   txclk0   fast WNS    -31.9 ps  TNS     -955.5 ps     32 failing endpoints

2 Fix
=====

The lane's Liberty views are now written from its functional constraints with the test controls
left free, and with tclk on the tclk port only. The dclk ports carry dclk arcs only.

The worst lclk endpoint is not an artefact of the view. The view gives ``lrst_n`` a setup time of
590.7 ps, because the lane fans the reset out through buffers and gates to its mask entries
(record *Lane reset input*), so the top keeps 277.5 ps to reach the lanes, and the single reset
register at the top's centre took 535 ps to lane 7. The views of T2 and T3 ask 399 ps and
384.6 ps of setup at that pin, still close to the whole of the lane's 448 ps budget.

3 Figures
=========

Run T2 (18:27 UTC) repeated T1 with the new views and the same floorplan. Run T3 (18:45 UTC) took
views from a later lane database of the same outline and added a setup repair after the resize
step. The figures of the three runs are listed below.

==================================  ================  ================  ================
Quantity                            T1                T2                T3
==================================  ================  ================  ================
lclk WNS (ps)                       -258.0            -347.3            +1.4
dclk WNS (ps)                       -284.9            +525.0            +627.4
lclk TNS (ps)                       -1,777.9          -990.6            0
dclk TNS (ps)                       -3,898.8          0                 0
pclk WNS (ps)                       +4,537.5          +4,546.1          +4,534
txclk WNS, worst lane (ps)          +397.1            +482.4            +506
dclk hold, fast (ps)                +1.3              -3.6              -3.9
Top cells, synthesized              16,697            16,697            16,697
Top cells, placed                   17,908            17,775            17,750
Overflowed tiles                    5,524 (1.96%)     4,697 (1.67%)     5,820 (2.07%)
==================================  ================  ================  ================

The dclk loop now passes with 525.0 ps. The five lclk endpoints that still fail in T2 are the
``lrst_n`` pins of lanes 0, 1, 5, 6 and 7::

   place_report: max   lclk     slow WNS   -347.3 ps  TNS     -990.6 ps      5 failing endpoints
   place_report: max   dclk     slow WNS    525.0 ps  TNS        0.0 ps      0 failing endpoints

One ``lane_lrst_n`` register in the crossbar gap drives all eight lanes through a chain of nine
buffers that the slew repair inserted, 816.5 ps to lane 7 against a setup time of 399 ps in the
view. No setup repair runs before the clock tree in the stock flow, so the chain stands as the
slew repair left it.

The setup repair of T3 rebuilt that net as a repeater tree, and ``u_lane7/lrst_n`` passes at
+1.4 ps with an arrival of 482.2 ps. A trial global route of the same placement (M2 to M7, no
overflow, 14.9% of the routing resources, M6 at 26.7%) brings the arrival to 570.5 ps, -87.0 ps.
One register at the top's centre feeds lane pins up to 230 um away on either side, so the lane
reset needs either a copy of the register beside each lane or a whole lclk cycle in the lane's
budget, which is an RTL and constraint change.

4 Not checked
=============

The hold figures use ideal clocks before any tree, and only setup at the slow corner was judged.
The 32 ``ser_data`` ports of each lane fail hold at the fast corner by 31 to 38 ps in all three
runs. With ideal clocks the lane's view takes the lane's own clock path off its clock-to-output
twice, so the lane's outputs arrive about 100 ps early until the top has a tree. This waits for
the clock tree. The dclk hold miss is at the ``trigger`` input, before hold repair.
The lane views came from a lane placed without scan flops. No clock tree, routing, DRC or IR-drop
step ran. The sample macros have a typical-only Liberty view, so their timing at the slow and fast
corners is an estimate.
