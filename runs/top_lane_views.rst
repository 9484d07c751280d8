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
register at the top's centre took 535 ps to lane 7. Whether the lane's fix for its reset input
shortens that setup time is for the next top run to show.

3 Figures
=========

Run T2 (18:27 UTC) repeated T1 with the new views and the same floorplan. The figures of both are
listed below.

==================================  ==================  ==================
Quantity                            T1                  T2
==================================  ==================  ==================
lclk WNS (ps)                       -258.0              -347.3
dclk WNS (ps)                       -284.9              +525.0
lclk TNS (ps)                       -1,777.9            -990.6
dclk TNS (ps)                       -3,898.8            0
pclk WNS (ps)                       +4,537.5            +4,546.1
txclk WNS, worst lane (ps)          +397.1              +482.4
Hold at the fast corner (ps)        -31.9 (txclk)       -37.6 (txclk)
Top cells, synthesized              16,697              16,697
Top cells, placed                   17,908              17,775
Overflowed tiles                    5,524 (1.96%)       4,697 (1.67%)
==================================  ==================  ==================

The dclk loop now passes with 525.0 ps. The five lclk endpoints that still fail in T2 are the
``lrst_n`` pins of lanes 0, 1, 5, 6 and 7::

   place_report: max   lclk     slow WNS   -347.3 ps  TNS     -990.6 ps      5 failing endpoints
   place_report: max   dclk     slow WNS    525.0 ps  TNS        0.0 ps      0 failing endpoints

One ``lane_lrst_n`` register in the crossbar gap drives all eight lanes through a chain of nine
buffers that the slew repair inserted, 816.5 ps to lane 7 against a setup time of 399 ps in the
view. No setup repair runs before the clock tree in the stock flow, so the chain stands as the
slew repair left it.

4 Not checked
=============

The hold figures use ideal clocks before any tree. The 32 ``ser_data`` ports of each lane fail
hold at the fast corner by about 32 to 38 ps, because the view gives the placed lane, with ideal
clocks inside it, a clock-to-output of -39.1 ps at that corner. This waits for a lane with a clock
tree.
The lane views came from a lane placed without scan flops. No clock tree, routing, DRC or IR-drop
step ran. The sample macros have a typical-only Liberty view, so their timing at the slow and fast
corners is an estimate.
