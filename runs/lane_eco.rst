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
