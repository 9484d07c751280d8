=====================
ECO with wires kept
=====================

1 Change
========

Each routing step of the routed-top ECO used to destroy the wire of every signal net and route
the whole top again from the guides, because an earlier trial with the wires left in place had
read 350,467 violations in its first iteration (record *Routed-top ECO*, section 3). On the top
each such route takes 36 to 41 minutes, and the closing run's ECO took 1 hour 23 minutes.

``flow/deodar_jtx/eco_route.tcl`` now takes the pins of every signal net right after the design
is loaded (instance, pin, master, location and orientation of each). Before the detailed route
it destroys the wires only of the nets whose pins differ from that record, which covers every
cell that was inserted, removed, resized or moved, and of the nets named by DRT-1231 on an
earlier try. Every other net keeps its wire, and the router routes the nets that have none from
their guides. ``top_eco.tcl`` takes the record after load, and ``lane_trim.tcl`` takes it ahead of
its sizing search, which puts trial buffers in and takes them out again. The step logs the
counts as FLW 978.

The retry loop of ``make deodar_jtx-eco`` used to strip the backslashes from the pin names that
DRT-1231 prints, so ``findITerm`` could not find a pin of an array instance. The names are now
listed as the router prints them. On the routed lane the pin of run L24 is found in the
router's form and missed in the stripped one::

   router form:   u_data_injector/g_entry\[17\].value\[10\]$_DFF_P_/SE -> _b85e2c874a560000_p_odb__dbITerm
   stripped form: u_data_injector/g_entry[17].value[10]$_DFF_P_/SE -> NULL

2 Trial on the routed lane
==========================

Three runs were made on copies of the routed lane (``6_final.odb`` of a lane build of commit
5abb423), each in the lane's flow environment through the ORFS ``run`` target with the lane's
``config.mk``, the SS libraries and 4 threads. A scratch script, which is not part of the
repository, took the record, started the incremental global route, inserted the buffers,
placed them with every other cell locked, called the new procedures and ended the global route.
A shell loop repeated each run on DRT-1231 as the make target does, with the same ``sed``
expression.

- L24 left the database unchanged.
- L25 put a BUFx2 on each of 20 signal nets, picked at even steps from the 6,929 nets with one
  driver and 2 to 6 loads (no clock, reset, scan or port net).
- L26 put in the same 20 buffers and then destroyed every signal wire, as the flow did before
  this change.

L24 and L25 each stopped on their first try, about 55 s into the first iteration, on the same
scan input::

   [ERROR DRT-1231] Pin u_data_injector/g_entry\[17\].value\[10\]$_DFF_P_/SE does not have access point

Its net (``net5385``, 53 pins) is a buffered branch of ``scan_en`` that no run had changed, so
one retry per step is to be expected. The second try of L25 logged::

   [INFO FLW-0978] ECO route: wires of 21 nets destroyed (40 nets with changed pins, 1 named by 1 pins without access point), 23343 nets keep their wires
   [INFO DRT-0199]   Number of violations = 98.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:35:02, elapsed time = 00:09:45, memory = 7975.62 (MB), peak = 9018.52 (MB)

The 41 nets without a wire are the 20 nets that took a buffer, the 20 new buffer outputs and the
scan-enable branch. The second try of L24 routed that branch alone, with 33, 1, 1 and 0
violations in 9 min 14 s. Its first two iterations took over 4 minutes each even with one
net open, so the route takes about 9 minutes on the lane with or without changes. Both databases were reported routed by ``design_is_routed``, and
``check_antennas`` found 0 net and 0 pin violations in each.

L26 ran without DRT-1231, because the scan-enable branch had lost its wire with every other net.
Its router needed seven iterations::

   [INFO DRT-0199]   Number of violations = 9177.
   [INFO DRT-0199]   Number of violations = 1404.
   [INFO DRT-0199]   Number of violations = 1132.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:36:31, elapsed time = 00:25:31, memory = 7531.50 (MB), peak = 9023.25 (MB)

It too ended routed, with 0 antenna violations.

3 Result
========

The figures of the three runs are listed below. The runs overlapped one another and a top build
at 8 threads on a machine of 15 cores (load average 9 to 12), so their times compare roughly.
With the wires kept, the lane's route with 20 new buffers took 38% of the time of a route of
every net, and its first iteration read 98 violations against 9,177.

==================================  ==============  ==============  ==============
Figure                              L26 (before)    L25 (after)     L24 (after)
==================================  ==============  ==============  ==============
Buffers inserted                    20              20              0
Nets without a wire at the route    23,384          41              1
Nets with their wires kept          0               23,343          23,363
Violations, first iteration         9,177           98              33
Iterations to 0 violations          7               4               4
Detailed route (elapsed)            25 min 31 s     9 min 45 s      9 min 14 s
Tries (DRT-1231 stops)              1 (0)           2 (1)           2 (1)
Every try, with load and fill       26 min 19 s     12 min 20 s     11 min 43 s
Routed, antenna violations          yes, 0          yes, 0          yes, 0
==================================  ==============  ==============  ==============

The 350,467 violations of the trial in record *Routed-top ECO* were not seen, and their cause
was not read.

4 Not run
=========

At the time of the lane trials the change had not run on the routed top (sections 5 and 6 cover
the top).
No timing, extraction or sign-off check was run on the trial databases, so the router's own
count of 0 and ``design_is_routed`` are the only checks that the kept wires still join their
pins. The trial did not repeat the trim's sizing search, whose trial buffers leave a net's pins
as they were, so such a net keeps its wire on the strength of the record alone. The routing check
of sign-off, which once failed on wires routed in an ECO session (record *Lane ECO*), was not run
on them either.

5 The top's kept wires and the tree's rule
==========================================

In T29, the first top that the changed ECO ran on, the trim's detailed route read 274 violations
after its first iteration and 266 after its second, where the lane trials had read 98 and 5
(record *Release 1.1 closing run*, section 4). Two runs on copies of T29's routed database
(``6_1_fill.odb``) read the cause. Each ran in the top's flow environment through the ORFS
``run`` target with the top's ``config.mk``, the SS libraries and the routed lane's views, from a
scratch script that is not part of the repository. Neither changed a cell.

- T31 (01:24 UTC on 2026-12-23, 4 threads) took the ECO's steps by hand: fillers removed, the
  incremental global route started and ended, and ``detailed_route`` with the flow's arguments
  and ``-droute_end_iter 1``. It wrote each signal net's wire length and segment count before and
  after the route, and the router's markers.
- T33 (02:14 UTC, 6 threads) ran the same steps through the committed procedures of
  ``eco_route.tcl`` (``eco_snapshot``, ``eco_destroy_changed``), with the change below in place,
  and ``-droute_end_iter 0``.

T31 read 268 markers after each of its two iterations, all of them metal spacing (103 on M1,
165 on M2), in 31 min 33 s. Every marker names a net that carries one of the tree builder's
non-default rules (``CTS_NDR_*``, double spacing, 36 nm on M1 and M2), with a supply rail, a
neighbouring cell or another net as its second source. The database has 100 such nets, the roots
of the builder's trees (``clknet_0_*``, ``pclk_root``, ``tclk``, crossbar output clocks and
memory read clocks). After the first iteration the total wire length and via count were those
of the flow's own route (536,882 um and 321,378 vias), and after the second the wires of exactly
those 100 nets had changed and the other 22,453 were as loaded. So the router kept every
unruled wire, re-laid only the ruled nets, and could not meet the rule it reads back on their
kept ends, which the flow's own route had finished with 0 markers.

``eco_destroy_changed`` now takes the non-default rule off each net that keeps its wire, since
that wire already stands as the router laid it under the rule, and FLW 978 counts them. A net
that loses its wire keeps its rule. T33 logged::

   [INFO FLW-0978] ECO route: wires of 0 nets destroyed (0 nets with changed pins, 0 named by 0 pins without access point), 22553 nets keep their wires, 100 of them without the tree's non-default rule
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:39:17, elapsed time = 00:07:03, memory = 12435.46 (MB), peak = 14072.19 (MB)

The route ended after its first iteration with 0 markers. The first iteration still visits the
whole top (39 min of CPU time), so an ECO route on the top costs about 7 minutes however small
the change. T31 overlapped a top build at 8 threads and a trial at 4, and T33 the trial and
the start of a lane build, so their times compare roughly. T33 did not reach a DRT-1231 stop, and no sign-off check ran on either database.

6 Extraction in the routing session
===================================

In the closing run's fourth start (T34, record *Release 1.1 closing run*, section 7) the trim's
route kept its wires and routed clean in 6 min 21 s, but the repair step that followed read
1,589,659 markers after its first iteration, with the router reporting nets whose pins it did
not reach (``pclk 2 pin not visited``) and zero-length path segments (``Error2: bp.y() >=
ep.y()``, 49 lines), and stopped on ``checkConnectivity break, net pclk``. The repair step, unlike
the trim, extracted the routed top in the same session that then routed it.

- T35 (04:05 UTC, 4 threads) read T34's final database before the ECO, took each signal net's
  wire length and segment count, ran ``extract_parasitics`` as the repair did, and read them
  again::

     E3A: 22607 wires, 22607 changed by extract_parasitics
     E3A: access_address\[10\]: 299 143 -> 128 27

  The extraction re-encodes every wire in the database. The wires kept after it are no longer
  the router's, which is also the likely cause of the 350,467 markers of the trial with wires
  kept in record *Routed-top ECO*, whose repair extracted in the same way.
- ``top_eco.tcl`` now runs in two sessions: ``extract`` writes the SPEF and exits, and
  ``repair`` reads it for each corner, repairs and routes; the SPEF is deleted once the repair
  has routed. ``make deodar_jtx-eco`` runs the new step between the trim and the repair.
- T36 (04:13 UTC, 6 threads) ran both steps, through the committed script, on a copy of T34's
  trimmed database. The repair read the same figures as in T34 (setup -69.2 ps and hold
  +66.6 ps at SS on the flow's constraints, 19 cells added and 1 resized) and routed::

     [INFO FLW-0978] ECO route: wires of 21 nets destroyed (40 nets with changed pins, 0 named by 0 pins without access point), 22589 nets keep their wires, 0 of them without the tree's non-default rule
     [INFO DRT-0199]   Number of violations = 244.
     [INFO DRT-0199]   Number of violations = 9.
     [INFO DRT-0199]   Number of violations = 6.
     [INFO DRT-0199]   Number of violations = 0.

  No DRT-1231 stop occurred. No timing, extraction or sign-off check ran on T36's database, and
  the change has not yet run inside ``make signoff``.
