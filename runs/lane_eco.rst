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
abutment. Their cause has not been read from the layout yet. No ECO database has been streamed or
signed off, and the lane's sign-off stays on L13.
