========
Lane ECO
========

1 Cause
=======

The first full sign-off run of the routed lane L13 left two misses that a change on the routed
database can mend (record *Lane sign-off*). One net, driven by a BUFx16f to 108 pins in
``u_crossing`` and ``u_regs``, had a slew of 0.3253 ns at SS and 0.3484 ns at FF against 0.32 ns,
and four ports met logic with no buffer: ``in_valid`` with 66 AND3 loads on its pin, and
``scan_out[0]`` to ``scan_out[2]`` from scan flops whose QN also feeds logic.

2 Stage
=======

``make jtx_lane-eco`` runs ``flow/common/eco.tcl`` on the routed database and writes the result as
the flow's ``eco`` variant, whose own final report and GDS steps follow. The script gives each such
port a BUFx4 at its pin, runs ``repair_design`` with a slew margin of 15% on the sign-off run's
SS and FF parasitics, places the new cells with every other cell locked, destroys the wires of
each changed cell's nets and of its neighbours' nets, and routes them again.

3 Runs
======

Three runs were made between 01:22 and 04:07 UTC on 3 and 4 threads. Each placed 23 new cells
(4 port buffers and 19 repair buffers on 11 nets) and moved no other cell. The figures of the
flow's own extraction, with the routing markers still in place, are listed below.

==================================  =========================  =========================
Figure                              Before (L13, sign-off)     After (ECO database)
==================================  =========================  =========================
Slew misses                         32 at FF, worst 0.3484 ns  0
Worst setup                         +25.1 ps                   +30.3 ps
Worst hold                          +3.0 ps                    +3.0 ps
Router markers                      0                          46
==================================  =========================  =========================

The first run stopped with DRT-1231 on ``u_block_injector/g_entry[16].value[13]$_DFF_P_/D``, a pin
14 um from the nearest new cell, and so did the retry in the second. The second run also stopped
after four router iterations, since the end iteration is set only in the flow's own route stage,
and left the four port buffers without supply connections, since ``global_connect`` skips cells
marked dont_touch. Both were fixed in the script. The third run took all 64 iterations and ended
on 46 markers, all within a few microns of new cells: end-of-line keep-outs and shorts on M2
against neighbouring nets and the rails::

   [INFO DRT-0199]   Number of violations = 46.
   ECO FAIL: 46 routing violations

The new cells are placed with the flow's site of padding, so the markers are not explained by
abutment. The fourth run showed the cause: its router began iteration 0 with markers already
present, between wires that the stage had kept and the new cells and wires, and the router did
not rip up the kept wires in any later iteration.

4 Run L15
=========

The stage now takes out every signal wire of the lane and routes the whole block again from the
guides of the incremental global route, as the flow's own route stage does. The new cells get
their supplies before routing. A hold margin of 8 ps was added (``flow/jtx_lane/eco_edits.tcl``),
because hold inside a lane reads 4 to 6 ps worse in flat timing than in the lane's own view, and
L13 left +0.6 ps at FF in shift.

Run L15 (06:08 to 06:53 UTC, 6 threads) placed 44 new cells: 4 port buffers, 19 slew buffers on
11 nets and 21 hold buffers. Detailed routing took 38 minutes and ended clean::

   [INFO DRT-0199]   Number of violations = 0.
   ECO after (flow extraction): setup 18.80, hold 7.03, slew violations 0, capacitance violations 0
   ECO PASS

The router's markers by iteration were 5,677, 1,004, 827, 15, 2, 2 and 0.

The first sign-off LVS of L15 then failed ``gds/wires`` at three points, each an M2 wire end on
the scan input of an SDFHx1. The router had ended each of these wires with a 3 nm step on the
same track, ``( 9120 * ) ( 9117 * 0 )``. The database extends the long segment by half a width
beyond 9120, and the GDS writer draws the path as one polyline with no extension at 9117, so the
GDS lost 6 nm of metal that the router had laid. ``flow/common/wire_ends.py`` now runs after the
ECO and puts a patch over each such extension. It found exactly the three, and the sign-off LVS
of the patched database passes 7 of 7 items (run ``lvs_lane_eco``).

The full sign-off run of that database then failed the routing check: 6,899 M2, 604 M3, 345 M4
and 4 M5 wires under the minimum area and 2,593 corner-spacing misses, all on wires that the
ECO session had routed. The base database has 38,325 patch rectangles on its wires, and the ECO
session's router laid none, while its own check at the start of a further route counted 0
markers. The cause inside the router was not found. The stage therefore hands the placed
database, with every wire taken out, to the flow's own global route, detailed route and fill,
without the global route's repair, so that no cell moves. That route (08:10 UTC, 37 minutes on
6 threads) ended clean with 38,414 patches::

   [INFO DRT-0199]   Number of violations = 8263.
   [INFO DRT-0199]   Number of violations = 1205.
   [INFO DRT-0199]   Number of violations = 927.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off of that route found output hold in shift at FF of -0.5 ps at ``ser_data[20]`` and
-0.2 ps at ``ser_data[14]``, with every other bit under +2 ps, because the flow's constraints do
not time ``ser_data`` in shift. The 32 output buffers and 31 output registers behind them were
swapped for their RVT flavour of the same size after routing, which moves no wire
(``flow/common/eco_finish.tcl``).

5 Result
========

The full sign-off run of the final database (``build/signoff/full_jtx_lane_eco``, with the
record, 08:25 to 08:58 UTC) ends in ``SIGNOFF PASS jtx_lane-eco: 27 passed``. Its figures are
listed below against those of L13.

==================================  =========================  =========================
Figure                              L13 (``full_jtx_lane``)    L15 (``full_jtx_lane_eco``)
==================================  =========================  =========================
Slew misses at SS / FF              18 / 32                    0 / 0
Ports without a buffer              4                          0
Setup, func SS                      +24.1 ps                   +24.7 ps
Hold, func FF                       +4.1 ps                    +3.1 ps
Hold, shift FF                      +0.6 ps                    +4.5 ps
Static IR drop                      0.63%                      0.63% (4.42 mV)
Power at TT                         6.18 mW                    6.18 mW
Utilization                         56.54%                     56.61%
DRC, outside the stock classes      0                          0
Cells added, resized, moved         not applicable             44, 63, 0
==================================  =========================  =========================

The lane's hold at FF stays thin (+3.1 ps in func), and flat timing across the hierarchy reads
hold inside a lane 4 to 6 ps worse than the lane's own view.
