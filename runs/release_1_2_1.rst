=============
Release 1.2.1
=============

1 Change
========

Release 1.2.1 finishes release 1.2's line polarity ECO in the same stage and configurations
(record *Line polarity ECO*). Release 1.1's RTL, testbench, model, flow scripts and limits stay
frozen. Three things change:

- The top's ECO configuration has no ``[frozen]`` table (section 2).
- The lane's ECO takes the reset and enable inputs of its new gates from the leaves of their
  buffer trees, not from the roots (section 3).
- The top bench catches the top draw's survivors #24 and #111 inside its twelve runs (record
  *Line polarity ECO*, sections 9.1 to 9.3), and survivor #97 is taken up in section 5.

2 The top's configuration
=========================

The top's ECO database is release 1.1's byte for byte, so the ``[frozen]`` table of
``signoff/deodar_jtx_eco.toml`` compared that database with itself, and the check stopped with
"frozen.start is the final layout itself". Release 1.2 listed the stop as a fault of the command.
The fault was in the configuration: the ECO's ``[frozen]`` table belongs to the level that the
ECO changes, the lane, whose configuration has it. The top's configuration now has none, with a
comment that says why, and ``make deodar_jtx-eco-database`` (a byte comparison with a self-test,
run by ``make signoff``) holds the top to its own targets. The row left ``signoff/pending``
(*Deodar-JTX design review*, row P7).

The new configuration was first run on release 1.2's closing-run databases (T47 with L39's
views and GDS), at 4 jobs in 56 min:

::

   N/A   frozen       the configuration freezes nothing
   SIGNOFF PASS deodar_jtx_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal T47's (setup +20.2 ps, hold +8.3 ps at worst).

3 Lane setup at its cause
=========================

3.1 Cause
---------

Trial L40 (record *Line polarity ECO*, section 8) left 7.5 ps of setup loss on ``lclk_reset_n``
to ``u_gearbox/buffer[0]``. Endpoint slacks of the ECO'd lane were compared with the unchanged
lane L38 (release 1.1's lane of release 1.2's second closing run) in OpenSTA at the slow corner,
with the lane's functional constraints and the flow's extraction, without sign-off's derate. The
setup slack of every register input and output port was read in both (4,854 register inputs and
66 ports), and each endpoint that moved by more than 2 ps was given to the net on its worst path
where the change in arrival grew most, stage by stage. In L40, 2,697 register inputs moved by
more than 2 ps, and one port, ``ser_data[25]``, by -3.6 ps:

===========================================  ==========  ===================  ==================
Net where the arrival changed                Endpoints   Shift                Worst slack after
===========================================  ==========  ===================  ==================
``lclk_reset_n``, loaded by the new lclk     1,942       -20.1 to -6.8 ps     +17.1 ps
register's gate ``eco_123``
``net5986``, the ``drst_n`` tree's root,     452         -8.5 to -2.7 ps      +235.0 ps
loaded by ``eco_117`` and ``eco_137``
``net5378``, pins unchanged                  138         +2.0 to +11.5 ps     +308.9 ps
the 32 XORs ahead of ``ser_data``            33          -56.8 to -26.6 ps    +73.3 ps
12 other nets near the new cells             132         -16.7 to +5.5 ps     +209.9 ps
===========================================  ==========  ===================  ==================

A net whose pins change is routed again whole. ``lclk_reset_n`` (75 pins, 507 endpoints behind
its buffers) then reached its fan-out buffers ``wire4440``, ``load_slew4442`` and
``u_regs/load_slew4441`` 11.3, 3.5 and 5.6 ps later, and the gearbox's registers behind
``load_slew4442`` lost 7.5 ps. The XOR row also counts ``cfg_rdata[5]``, the read-back that the
change rewrites, at +111.9 ps.

3.2 Nets that keep their wires (trial L41)
------------------------------------------

L41 let every net that had only gained pins keep its wire (32 nets, ``lclk_reset_n`` and
``net5986`` among them), so that the router would add a branch to the new pin. The router laid
``lclk_reset_n`` again all the same: 543 of its 565 wire segments differed from L38's, and its
guides did not change. The pin access points of unchanged cells near the new ones move, so a
kept wire no longer reaches its pins and the router takes the net up again. The gearbox path
stayed 6.7 ps under L38, and the change was dropped.

3.3 Taps on the trees (trial L42)
---------------------------------

``flow/jtx_lane/eco.tcl`` now moves an input of a new gate from a net with buffers below it to
the net of that tree within 5 um of the gate that has the fewest endpoints behind it. The pins
of ``lclk_reset_n`` and ``net5986`` stay as they were, and only a leaf is routed again. The ECO
log of L42 (``make jtx_lane-eco`` at 6 threads on L38):

::

   [INFO FLW-0985] ECO: eco_117/B taken from net5986 (473 endpoints behind) to net5376 (50)
   [INFO FLW-0985] ECO: eco_123/C taken from lclk_reset_n (507 endpoints behind) to net4435 (54)
   [INFO FLW-0985] ECO: eco_137/C taken from net5986 (473 endpoints behind) to net5376 (51)

Five more inputs moved to the outputs of hold buffers on small nets (1 or 2 endpoints behind).
The lane's ECO sign-off on L42 (``--only timing,goals``, 4 jobs) gave setup +41.4 ps, against
+24.6 ps in L31 and +17.1 ps in L40:

=======================================  =============  =============  =============
Figure                                   L31 (L38)      L40            L42
=======================================  =============  =============  =============
Setup, func SS                           +24.6 ps       +17.1 ps       +41.4 ps
Hold, func SS, TT and FF                 +39.8, +23.6   +39.8, +23.6   +39.8, +23.6
                                         and +12.5 ps   and +12.5 ps   and +12.5 ps
Hold, shift FF                           +11.397 ps     +11.360 ps     +11.345 ps
Inputs moved over 2 ps (OpenSTA)         none           2,697          1,860
Inputs worse by over 2 ps (OpenSTA)      none           2,496          852
=======================================  =============  =============  =============

In L42, 1,860 register inputs moved by more than 2 ps, traced in the same way, and the port
``ser_data[25]`` again by -3.6 ps (273.7 ps of slack left), where the router had laid the net
from its register to its hold buffer again:

===========================================  ==========  ===================  ==================
Net where the arrival changed                Endpoints   Shift                Worst slack after
===========================================  ==========  ===================  ==================
``net4435``, the lclk reset leaf that        697         +2.3 to +25.2 ps     +42.7 ps
``eco_123`` taps                                                              (``buffer[0]``)
``lclk_reset_n``, pins unchanged             412         -11.8 to -2.3 ps     +228.7 ps
``net5986``, pins unchanged                  381         -8.1 to +5.1 ps      +238.2 ps
``net5378``, pins unchanged                  103         +2.0 to +14.1 ps     +311.1 ps
``net5376``, the ``drst_n`` leaf that        82          -10.2 to +10.6 ps    +277.2 ps
``eco_117`` and ``eco_137`` tap
the 32 XORs ahead of ``ser_data``            32          -56.8 to -26.6 ps    +73.1 ps
other nets near the new cells, taps on       153         -11.7 to +12.4 ps    +216.4 ps
hold-buffer outputs and clock leaves
===========================================  ==========  ===================  ==================

The rows with unchanged pins are the router's doing: the ECO's route takes up nets whose pins it
did not change, wherever the new cells and their nets meet them (128 nets changed their wires
in L42, against 82 whose wires the ECO destroyed). The largest such loss, 11.8 ps on
``lclk_reset_n``, falls on paths with more than 228 ps of slack. The first row is the tap's own
leaf, which the router laid shorter than before, so every endpoint behind it gained.

3.4 Every other wire held (trial L45)
-------------------------------------

The ASAP7 notes hold other wires by making their nets special. A test on L42's routed lane
first showed how this works in a session on the database: six nets lost their wires and were
routed again with the other 23,426 nets made special and their guides cleared. The router
crashed after routing (signal 11 in ``odb::dbITerm::setAccessPoint``, storing access points for
the pins of special nets). With ``pin_access`` run first on the nets as they stood and
``detailed_route -no_pin_access``, it ended with 0 violations in four iterations, and a DEF of
the result differed from L42's in the wires of those six nets alone.

Trial L45 put this into the ECO's route on L38 (``make jtx_lane-eco`` at 6 threads, a scratch
change of ``eco.tcl``): 23,271 nets were held and the 82 changed nets routed. It did not
converge, and it was stopped after six iterations:

::

   [INFO DRT-0199]   Number of violations = 803.
   [INFO DRT-0199]   Number of violations = 97.
   [INFO DRT-0199]   Number of violations = 81.
   [INFO DRT-0199]   Number of violations = 61.
   [INFO DRT-0199]   Number of violations = 61.
   [INFO DRT-0199]   Number of violations = 52.

Of the last 52, 27 are shorts on M2 and 18 end-of-line keep-outs on M2 and M3, at the pins of
the new cells, which sit in sites where the held wires of other nets run over them. In L42's
DEF, 652 nets have wires on M1 to M3 within 0.2 um of a new cell, ``lclk_reset_n``,
``net5986`` and the lclk reset leaves among them, so releasing whole nets near the new cells
would release the very nets that move the timing. What would serve is releasing only the
segments near the new cells, which the router's commands do not offer. The change was taken
out, and the rework stays open.

4 Hold in shift mode
====================

The worst hold path at FF in shift mode is ``u_phase_fifo/read_error`` to
``u_regs/u_tx_status_sync/sync_stage1[1]``, from the txclk tree to the dclk tree with both on
tclk. It reads 11.397 ps in L38 (release 1.1), 11.414 ps in L39 (release 1.2), 11.36 ps in L40
and 11.345 ps in L42. No cell of the path changed in any of them.
The launch leaf ``clkbuf_2_1__f_txclk_root`` gained the synchronizer's two flops (19 to 21
sinks, +0.46 fF), and the router's rework raised ``clkbuf_2_2__f_dclk_regs``'s net on the capture
side from 51.04 to 51.46 fF. Launch and data arrive 0.2 ps later, the required time moves by
slightly more, and the slack falls by 0.05 ps. The same two effects left L39 0.02 ps above
release 1.1, so the sign of the change follows the router's rework, not the taps. The lane's goal of no lower than release 1.1's
figure is missed by that much, and the item stands in ``signoff/pending`` with this cause. The
fix would be the same as for the rework, which section 3.4 leaves open.

5 Survivors of the top's draw
=============================

The bench answers are recorded in *Line polarity ECO*, sections 9.1 to 9.3. ``injectors`` and
``sync_modes`` fill every lane's whole mask tables after restarting the line capture, so
``injectors`` fails on #111 (lane 1's data injector restarting on entries 0 and 5). ``reset_apb``
times reads of unused lane offsets against the access phase of a register held in dclk, and
fails on #24, which adds a pclk cycle to a read of 0x044 in lane 1. The interface gives the
figures of unused offsets (*Deodar-JTX interface*, section 4.1). #97 is proved equivalent at
every top output by ``make mutant-proof-memory`` (section 9 of that record). The bench keeps its
twelve runs, and CI runs every one of them.

6 Closing run
=============

``make signoff`` ran on a clean build of commit 4051b1f from 03:38 UTC on 2026-12-24, with
signoff 1.6d and the lock beside the checkout:

=================================================================  ===========  ===========
Step                                                               Start (s)    Wall time
=================================================================  ===========  ===========
Lane to its clock tree, 8 threads (L43)                            0            8 min 22 s
Lane route and finish beside the top's placement (L43)             502          19 min 7 s
Lane ECO, views and ECO sign-off beside the top's flow (L44)       1649         in the background
Top tree, global route, offsets, detailed route (T49)              1649         69 min 48 s
Release 1.1's top ECO: trim, slew and hold (T49)                   5837         20 min 0 s
Top ECO: final report and GDS on the ECO'd lane (T50)              7037         2 min 42 s
Top ECO sign-off, 8 jobs (T50)                                     7199         31 min 39 s
Project scripts on the ECO'd design                                9098         43 min 42 s
=================================================================  ===========  ===========

Every step ran, in 11,720 s (3 h 15 min). L43 and T49 equal L38 and T46 of release 1.2's second
closing run byte for byte (databases and DEF compared), and L44 equals trial L42 (database and
DEF), so the figures of sections 3 and 4 are the closing run's. The lane's ECO log shows the same
taps and router counts as L42. The sign-off lines, with ``--record``:

::

   SIGNOFF OPEN jtx_lane_eco (not signed off): 27 passed; open: goals; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN deodar_jtx_eco (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The lane's open item is its shift-mode hold goal:

::

   fail hold_slack_shift_FF_ns: 0.011345 (at least 0.011397)

The top's ``levels`` check is open because the lane's own run is. Every other check of both
configurations passed, the lock among them. ``--record`` wrote the lane's new figures to
``runs/signoff.csv``: setup 0.041425 ns, hold 0.011345 ns and cell area 3,790.44 um2, against
L39's 0.008237 ns, 0.011414 ns and 3,790.74 um2.

The project's scripts on the ECO'd design, in the run:

======================================  ==========================================================
Script                                  Result
======================================  ==========================================================
ECO check and its self-test             PASS, 4,856 of 4,856 registers; self-test failed release 1.1's lane with 37
Top database and its self-test          PASS, equal to release 1.1's byte for byte; self-test failed the database before fill
Flat timing                             PASS in all six sessions
Hold report                             PASS in all twelve sessions: lane 5.44% (2,823 buffers, 2 delay cells), top 4.63% (1,718)
Layout shares                           PASS: lane utilization 58.97%, SLVT 17.20% of the lane, 15.50% of 210,401 cells, channels 10.77 to 10.82 um
Reset simulation of the netlists        PASS, and its self-test failed as expected
Scan shift                              PASS, lane 4 chains and 4,846 scan flops, top 36 chains and 40,735 scan flops
Well taps and its self-test             PASS
Hand-off and its self-test              PASS, 38 views in ``build/handoff/MANIFEST.tsv``, commit 4051b1f
======================================  ==========================================================

The release runs, ``signoff run --release`` on each ECO configuration against the run's
databases, from the run's checkout:

::

   SIGNOFF FAIL jtx_lane_eco (not signed off): 28 passed; failed: goals; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL deodar_jtx_eco (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

At a release nothing may stand open, so the lane's pending goal fails there, and the top's
``levels`` check with it ("jtx_lane: .../release_jtx_lane_eco/report.json says FAIL"). Every other
check passed under the release bars; the top's bench notes that its runs took 62 s in all, over
the 40 s that keeps gatesim and mutants quick. Release 1.2.1 is not signed off, and the hand-off of this run is
release 1.2.1's.

The figures against release 1.1 (L31, T43) and release 1.2 (L39, T47):

===================================  ====================  ====================  ====================
Figure                               L31, T43              L39, T47              L44, T50
===================================  ====================  ====================  ====================
Lane setup, func SS                  +24.553 ps            +8.237 ps             +41.425 ps
Lane hold, func FF                   +12.501 ps            +12.501 ps            +12.501 ps
Lane hold, shift FF                  +11.397 ps            +11.414 ps            +11.345 ps
Lane cells added, removed            none                  76, 5                 73, 5
Lane nets rerouted                   none                  205                   206
Top setup, func SS                   +20.2 ps              +20.2 ps              +20.2 ps
Top hold, func FF                    +8.3 ps               +8.3 ps               +8.3 ps
Top ``[frozen]``                     none                  open (stopped)        not applicable
Top mutants, all and control         96.7%, 90.0%          96.7%, 90.0%          100%, 90.0%
===================================  ====================  ====================  ====================

The top's control draw kept #95 and #97 in this run: #95 (``forward_valid`` held for both lclk
cycles of a dclk cycle) is equivalent at every port by reasoning, as release 1.1 lists it, and
#97 is proved.

7 Not run or open
=================

- The lane's shift-mode hold at FF misses release 1.1's figure by 0.05 ps (section 4), and the
  router's rework of nets with unchanged pins stays (sections 3.3 and 3.4).
- The ECO's trials (L41, L42, L45) were judged by OpenSTA endpoint slacks at the slow corner
  without derate; only L42 had a sign-off run (``--only timing,goals``).
- Survivor #95 is not proved. ``make mutant-proof-memory`` takes 400 s and is not in CI.
- The guard of ``reset_apb`` that fails if LANE_CMD never takes 7 pclk cycles has not been seen
  to fail.
