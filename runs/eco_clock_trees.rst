=========================
ECO with clock trees held
=========================

1 Change
========

Release 1.2.1 is not signed off on one goal of its lane ECO: the hold at FF in shift mode is
+11.345 ps (L44) against release 1.1's +11.397 ps, on ``u_phase_fifo/read_error`` to
``u_regs/u_tx_status_sync/sync_stage1[1]`` (record *Release 1.2.1*, section 4). These trials
change only the ECO's route, on the cached release 1.1 lane (L43, equal to L38), and judge each
result with ``signoff run signoff/jtx_lane_eco.toml --only timing,frozen,goals`` against every
goal as it stands. No goal was changed, and no cell was added on a path that the change does not
touch.

The route now holds the lane's clock trees (``flow/jtx_lane/eco_clock_hold.tcl``):

- Every net of signal type CLOCK whose pins the ECO did not change (674 of 677: the lclk, dclk
  and txclk trees, the test clock's shared trees, the injector and FIFO entry gates' trees and
  the crossing taps) is made a special net with its guides cleared for the detailed route, so the
  router reads its wires as fixed shapes. Pin access runs first with every net normal, because
  the router stops when it stores access points on a special net's pins.
- The three leaves that gain the new registers' clock pins (``clknet_leaf_6_dclk_regs``,
  ``clknet_leaf_4_lclk_regs``, ``clknet_2_1__leaf_txclk_root``) are the ECO's own nets and are
  routed.
- Before the route, each pin of a new cell must have an M2 track over a part of it that no held
  clock shape covers on M1, V1 or M2. A cell that fails is placed again with a placement blockage
  over its site and every other cell locked. In each trial one cell moved::

     [WARNING FLW-0952] ECO: eco_55 has pins B under held clock wires at (18.198, 4.05)
     [INFO FLW-0954] ECO: eco_55 moved to (18.09, 4.32)
     [INFO FLW-0953] ECO: every pin of the 73 new cells is reachable beside the held clock wires (1 rounds of moves)

- ``make jtx_lane-eco-clock-wires`` compares the routing of every clock net in the ECO'd DEF
  with release 1.1's and writes each clock net's capacitance from the flow's extraction of both
  databases. Its self-test moves one point of ``clknet_2_2__leaf_dclk_regs`` in a copy of the
  DEF and must fail. It runs in ``make signoff`` with the other project scripts. On release
  1.2.1's L44 it fails, because three entry-gate tree nets were laid again there
  (``clknet_0_u_data_injector/g_entry[23].entry_clock`` and two phase FIFO entry leaves).

2 Trials
========

The trials are listed below. L47 to L50 add a guard beside the clock wires (section 4), which was
then taken out, so ``main`` routes as L46 and L51.

=====  ===============================================================  ==========  ==========  ==========
Run    Route                                                            Setup SS    Hold FF     Hold FF
                                                                                    func        shift
=====  ===============================================================  ==========  ==========  ==========
L43    release 1.1's lane, no ECO                                       +24.553 ps  +12.501 ps  +11.397 ps
L44    release 1.2.1's closing run                                      +41.425 ps  +12.501 ps  +11.345 ps
L46    clock trees held                                                 +40.752 ps  +12.501 ps  +11.343 ps
L47    as L46, obstructions beside the clock wires after pin access     +40.752 ps  +12.501 ps  +11.343 ps
L48    obstructions before pin access, narrow probe                     stopped     stopped     stopped
L49    obstructions before pin access, wide probe                       +34.053 ps  +12.500 ps  +11.367 ps
L50    as L49, only on tracks free in release 1.1                       +34.748 ps  +12.500 ps  +11.361 ps
L51    as L46, the script as committed                                  +40.752 ps  +12.501 ps  +11.343 ps
=====  ===============================================================  ==========  ==========  ==========

Goals are at least +22.553 ps, +12.501 ps and +11.397 ps. L46 and L51 meet every goal but the
shift hold. They are equal byte for byte (database and DEF), with 0 cells moved, 213 nets
rerouted, 0 router violations after six iterations and the ECO check at 4,856 of 4,856
registers. In L46 the clock-wire check gives::

   CLOCK WIRES PASS: 677 clock nets of release 1.1, 674 with unchanged pins keep their wires (capacitance within 0.438 fF), 3 with changed pins and 0 new are the ECO's own

The table of every clock net is ``runs/clock_wires_l51.csv``, written by that check on L51.

3 The shift hold with the clock trees held
==========================================

Holding the trees did not move the figure, because the trees' wires had not moved on this path in
L44 either: ``clknet_2_2__leaf_dclk_regs``, the capture-side net that release 1.2.1's record
named, kept its wires there too. What rose is its coupling to the ECO's own nets, which the router
lays beside it. The path at FF in shift mode (OpenSTA on sign-off's layout and FF parasitics, six
digits) is compared below for L43 and L46.

=========================================  ============  ============  ==========
Point                                      L43           L46           Change
=========================================  ============  ============  ==========
``clkbuf_0_txclk_root/Y``                  0.223428 ns   0.223465 ns   +0.037 ps
``clkbuf_2_1__f_txclk_root/Y``             0.240538 ns   0.240701 ns   +0.163 ps
Launch clock at ``read_error/CLK``         0.244339 ns   0.244455 ns   +0.116 ps
Data arrival                               0.332824 ns   0.332943 ns   +0.119 ps
``clkbuf_2_2__f_dclk_regs/Y``              0.271164 ns   0.271215 ns   +0.051 ps
``clkbuf_leaf_1_dclk_regs/Y``              0.302559 ns   0.302719 ns   +0.160 ps
Capture clock at ``sync_stage1[1]/CLK``    0.305158 ns   0.305327 ns   +0.169 ps
Library hold time                          0.008269 ns   0.008273 ns   +0.004 ps
Slack                                      +11.397 ps    +11.343 ps    -0.054 ps
=========================================  ============  ============  ==========

The txclk root buffer's load rose from 13.29 to 13.73 fF, and its leaf gained the two flops of
the new synchronizer (19 to 21 sinks). The dclk buffer ``clkbuf_2_2__f_dclk_regs`` drove
51.041 fF in L43 and 51.348 fF in L46.

The two new synchronizer flops on the launch leaf delay the launch, which helps, but the capture
side gains more. The coupling of the two tree nets on the path, from the flow's extraction of L43
and L46 (``6_final.spef``), is given below by neighbour. Every neighbour listed with a rise is a
net whose pins the ECO changed or a new net.

=========================================  ========================  ==========
Clock net and neighbour                    Total before and after    Change
=========================================  ========================  ==========
``clknet_2_2__leaf_dclk_regs``             14.140 to 14.446 fF       +0.306 fF
With ``u_regs/_0000_``                                               +0.241 fF
With ``u_regs/_1037_``                                               +0.196 fF
With ``eco_net_102``                                                 +0.093 fF
With ``data_count[5]``                                               +0.086 fF
With ``net5376``, ground and others                                  -0.310 fF
``clknet_0_txclk_root``                    4.087 to 4.525 fF         +0.438 fF
With ``eco_net_2``                                                   +0.487 fF
With ``u_phase_fifo/_0289_``                                         +0.457 fF
With ground and others                                               -0.506 fF
=========================================  ========================  ==========

In L46's DEF, ``u_regs/_0000_`` runs 1.8 um on the M4 track next to
``clknet_2_2__leaf_dclk_regs`` at y = 108.588 um, ``u_regs/_1037_`` 1.9 um next to it at
y = 103.692 um, and ``eco_net_102`` 0.9 um. These are the read-back nets of the register file,
which the ECO changes, near the capture tree's second level.

4 A guard beside the clock wires (fifth attempt)
================================================

The ECO's nets were kept off the tracks next to held clock wires on M2 to M6, near the nets to
route, by routing obstructions that stood for the detailed route only. Tracks with a kept wire,
and on M2 and M3 the cells with a pin to route, were left open.

- L47 made them after pin access. The router reads the design once, in pin access, so it never
  saw them: L47 equals L46 byte for byte.
- L48 made them before pin access, with a probe of the guarded track alone. The first try ended
  on DRT-1231 after 82,703 markers in the first iteration, nearly all end-of-line keep-outs and
  end-of-line spacing between obstructions and kept wires. It was stopped.
- L49 widened the probe to the track beyond and three pitches past each end (11,555 obstructions,
  10.8 mm). It routed clean. The capture net fell to 14.069 fF, and the shift hold rose to
  +11.367 ps, but ``clknet_0_txclk_root`` fell to 3.907 fF, 0.18 fF under release 1.1, so the
  launch came earlier. The func FF hold fell to +12.500 ps, under its goal of +12.501 ps, and
  setup lost 6.7 ps.
- L50 guarded only tracks that were free in release 1.1, so that the ECO's nets could take back
  tracks beside the clocks that they had held before. It gave +11.361 ps and +12.500 ps.

None met the goals, and the guard was taken out again. The func FF path that lost 0.001 ps in L49
and L50 was not traced.

5 Worst hold paths at FF
========================

The worst hold path in each mode at FF before and after is given below (sign-off's reports).

======  ==========================================================  ==========  ==========
Mode    Path                                                        L43         L46
======  ==========================================================  ==========  ==========
func    ``u_block_injector/g_entry[11].value[20]`` to               +12.501 ps  +12.501 ps
        ``u_block_injector/g_entry[19].value[16]``
shift   ``u_phase_fifo/read_error`` to                              +11.397 ps  +11.343 ps
        ``u_regs/u_tx_status_sync/sync_stage1[1]``
======  ==========================================================  ==========  ==========

6 Smaller items
===============

- ``make bench-lane-cmd-selftest`` builds the top bench on the patched sources and on a copy in
  which ``tests/cases/bench_lane_cmd_dclk.sed`` decodes LANE_CMD as a register held in dclk, so
  that it answers in 6 pclk cycles. ``reset_apb`` passes on the first and fails on the second
  with the guard's own line::

     [25308000 ps] ERROR LANE_CMD reads took at most 6 pclk cycles, so the timing of unused offsets went unchecked

  It ran in 98 s and is part of CI.
- The README's line on the lclk shift of lanes 4 to 7 after release 1.1's top ECO now gives the
  cause traced in *Line polarity ECO*, section 4.
- A proof of survivor #95 in the way of #97 did not fit in the hour set for it. A lane miter with
  the register file, crossing and block injector kept passed its induction at depth 4 in direct
  SymbiYosys runs (5 min), but its cover and port tasks take about 100 s a step at the depths
  they need and would pass the script's 900 s limit. The miter was not kept, and #95 stays
  argued.

7 Not run or open
=================

- No trial met every goal, so no closing run was made on these scripts and release 1.2.1 stays
  the release. ``make signoff`` on ``main`` gives L51's lane.
- The shift FF hold stays in ``signoff/pending`` with L46's figure, +11.343 ps, and this cause.
- L51's layout was judged by ``signoff run signoff/jtx_lane_eco.toml --only
  placement,routing,antenna,drc,lvs,grid,power,ir,macros,structure``: placement, grid,
  structure, LVS, routing, DRC, power and IR passed, and antenna and macros were N/A. Its timing
  run is the one in section 2. Bench, coverage, mutants, equivalence, crossings, the views, the
  top and the project scripts other than the ECO check and the clock-wire check were not run on
  it.
