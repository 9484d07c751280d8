==========================
Deodar-JTX design review
==========================

1 First review
==============

The plan was reviewed against the requirements before design work began, by working concrete
cases through it and recomputing its budgets. Each finding gives the failing case, its severity,
the fix that the specification now carries and the bench run, script or flow run that covers it.
Sections named are those of *Deodar-JTX specification* and *Deodar-JTX interface*.

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stalled loop on rank 0 holds row r + 1 at the macro outputs in slot 32. A waiting write
       to macro 3 takes that cycle, and slot 0 then loads the written word into two sample pairs
       of row r + 1. Forbidding the cycle instead starves the write and PREADY stays low.
     - serious
     - The row address and chip enables follow the next cycle's advance, predicted from the
       top's schedule copy. The playing rank is idle before every stall slot, and an access
       takes that cycle, within 33 dclk cycles (interface 6.1).
     - bench run ``memory``
   * - R2
     - A link reset alone leaves every phase FIFO reading from its old pointer. A pulse of
       8k + 2 lclk cycles gives a latency of 25 cycles, and one of 8k + 1 reads a word about
       90 ps after it is written.
     - serious
     - The read side is reset by ``txrst_n`` or by the lane's lclk reset synchronized into
       txclk, and starts when the synchronized write pointer is START_LEVEL ahead (interface
       9.6).
     - bench runs ``reset_link`` and ``reset_tx``
   * - R3
     - A divider that is never reset leaves dclk unknown in a four-state simulation, so no dclk
       flop is reset and PREADY, ``irq`` and ``in_ready`` stay unknown.
     - serious
     - The divider toggles through reset and is cleared after the synchronized ``rst_n`` is
       released. The dclk reset ends 9 lclk cycles after the lclk reset (specification 2.2,
       2.3).
     - four-state reset simulation, RTL and netlist
   * - R4
     - With ``rst_n`` asserted, ``in_ready`` is low and the playback clock gates stay shut, so
       LANE_EN, the row address and the crossbar word survive the reset.
     - serious
     - Every clock-gate enable is the functional enable OR the domain's reset (specification
       2.3).
     - bench run ``reset_link``, four-state reset simulation
   * - R5
     - ``trigger`` is timed on dclk, but no port shows the dclk phase, so one trigger hits word k
       after one power-up and word k - 1 after another.
     - serious
     - The output ``dclk_phase`` is 1 in each lclk cycle that ends on a rising dclk edge, with a
       450 ps output budget (interface 10.3).
     - bench run ``align_trigger``
   * - R6
     - Balancing every top lclk sink to the lanes puts the divider clock at 595 ps, so dclk
       reaches lane flops at about 1,274 ps against 714 ps, and the top's crossing flops are
       119 ps apart.
     - serious
     - The divider stays on the lclk root, out of balancing, and the top's crossing flops get
       paired taps (specification 8.1, 8.3).
     - clock tree run of the top, insertion and crossing-pair report
   * - R7
     - A lane whose pins see lclk at 240 ps and dclk at 420 ps meets every insertion and skew
       budget, yet its crossing flops end 120 ps apart against a limit of 100 ps.
     - serious
     - The top holds the dclk-to-lclk offset at every lane's pins to 120 +/- 15 ps, and the lane
       closes its crossing pairs to 85 ps with source latencies for each corner (specification
       8.2, 8.3).
     - flat timing of the crossing pairs across the hierarchy, every corner
   * - R8
     - With no lane enabled, playback reads the playing rank in every cycle, so a sample write
       to that rank never finds an idle cycle and the APB bus hangs.
     - minor
     - Playback holds while no lane is enabled (specification 4.3).
     - bench run ``memory``
   * - R9
     - The crossbar-to-lane rule names output 1.5 for N = 3.
     - minor
     - Output N feeds lane N / 2 rounded down, in the low half for even N (specification 4.1).
     - bench run ``crossbar``
   * - R10
     - The latency budget leaves out the stall slot and the gearbox wait, so the worst sample
       takes 21 to 22 cycles, not 19.
     - minor
     - The specification derives the minimum and the maximum (specification 6).
     - bench run ``workload``, worst and best word over whole schedules on every lane
   * - R11
     - The lane's north band has no M6 strap and is fed through M5 alone.
     - minor
     - The M5 straps are sized for the band's current (specification 9).
     - IR-drop run of the lane

2 Second review
===============

The plan as changed by the first review was reviewed again in the same way. Its findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 12 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - S1
     - The divider phase after reset is set by the release of the synchronized ``rst_n``. An
       lclk-timed SYSREF that falls on the other phase is taken one lclk cycle later, so the
       delay from SYSREF to the multiblock start moves by one cycle from one reset to the next.
     - serious
     - When an armed SYSREF edge arrives on the wrong dclk phase, the divider holds for one extra
       lclk cycle. The alignment then takes effect 6 lclk cycles after the edge is sampled on
       either phase, and ``dclk_phase`` and the lanes' strobes follow the held divider
       (specification 4.4, interface 10.2).
     - fixed
     - bench run ``align_trigger``
   * - S2
     - A reset of ``presetn`` alone leaves the two halves of the APB request and acknowledge
       handshake out of step. The dclk half sees a false access at address 0, and a later read
       ends at once with the wrong data.
     - serious
     - Each half's reset is synchronized into the other half, so request and acknowledge restart
       together. No access starts until both halves are idle. After a link reset accesses end
       with PSLVERR until then. After an APB reset the first access waits for the dclk half to
       be idle and then completes (interface 4.1, 11.1, 11.2).
     - fixed. A first version let an access that ``presetn`` cut while its macro was busy be
       acknowledged to the next access after the release, which returned the old access's data.
       The pclk half now also waits until it sees the dclk half idle.
     - bench run ``reset_apb``
   * - S3
     - A reset of ``txrst_n`` alone during playback loses sample rows, because the row address
       and the macro enables follow the top's own schedule while the lanes' data is discarded.
     - serious
     - The top synchronizes ``txrst_n`` into dclk once and holds the row address, the macro
       enables, the advance enable and every lane's ``in_valid`` while it is asserted and for 8
       dclk cycles after. The row in flight is not dropped (specification 2.4, interface 11.3).
     - fixed
     - bench run ``reset_tx``
   * - S4
     - The top's IR-drop run has no load for the eight lanes, so the drop that lane current
       causes in the top grid is not counted against the top's share.
     - serious
     - Each lane's power from its own sign-off under the sustained workload is applied as a load
       at that lane's M6 supply pins in the top's IR run. The run fails if any lane has no load
       (specification 9, 12).
     - not built, because the flow has not reached IR analysis
     - top IR-drop run, first full pass

3 Coverage status
=================

A finding is closed only when the run that covers it has passed. The state of each covering run
is listed below. The bench runs pass on the RTL through the sign-off command's bench group on both
levels (00:39 UTC on 2026-12-21, ``build/signoff/cov_deodar_jtx_freeze`` and
``cov_jtx_lane_freeze``), and on the lane's synthesized and final netlists through its gate-level
simulation (run L13, ``build/signoff/full_jtx_lane``).

======================================================  ==============================================
Cover                                                   State
======================================================  ==============================================
bench runs ``memory``, ``reset_link``, ``reset_tx``     pass on the RTL and the lane's netlists
bench runs ``align_trigger``, ``crossbar``              pass on the RTL and the lane's netlists
bench run ``workload``                                  pass, 969.7 words per 1,000 dclk cycles, latency 17 to 20 lclk cycles, no spread between lanes
bench run ``reset_apb``                                 pass. It failed on the first S2 fix in three of eight cut accesses, and its cut accesses now sweep the schedule phase
four-state reset simulation                             pass on the RTL, on the final lane netlist (L13) and on the top's synthesized netlist with it, after the fix of the lanes' lclk release (commit 5979c97); the top's final netlist not yet run
clock tree run of the top, crossing-pair report         run T10 on global-route parasitics: top crossing pairs within 54 ps, lane pins 91.1 to 105.6 ps apart (120 +/- 15 ps missed at five lanes)
lane's own crossing pairs (part of R7)                  67.9 ps against 85 ps on the routed lane (run L13)
flat timing of the crossing pairs                       63.3 ps in the lanes and 47.6 ps at the top, flat on T10's global route with the routed lane
IR-drop runs of the lane and of the top                 lane 0.63% (run L13); the top not yet routed
======================================================  ==============================================

4 Changes since the reviews
===========================

One change to the reset sequence was made after both reviews, on a finding of the four-state
reset simulation on the netlists, and has not been reviewed. The lanes' lclk logic left reset at
edge r, while their dclk launch registers were reset only once dclk ran from the divider clear at
r+1, so unknown values reached every lane's lclk registers through the crossing and every lane's
``ser_data`` stayed unknown. The RTL hid it, because an unknown condition counts as false there.
``lrst_n`` now rises at the lane ports at r+10 (*Deodar-JTX interface*, section 11.1), an even
count so that the lanes keep their phase to dclk. The covering runs are the four-state reset
simulation on the netlists and the bench run ``reset_link``.

A second change was made after the RTL freeze and reviewed in the same way as the plan. Each
lane's ``tclk`` pin now takes the lclk root after its test multiplexer instead of the top's
``tclk`` port, and the top's clock tree hangs the pin on the net of that lane's ``lclk`` pin
(specification, section 8.1). With the pins on the port, the test clock reached the lanes' txclk
registers at 189 to 306 ps at SS and their lclk and dclk registers at 591 to 612 ps, and shift
hold failed by up to 406 ps inside the lanes and by 254.8 ps at the ``ser_data`` ports (run T10).
The lane's constraints changed with it. Its ``dclk`` pin takes a window of 15 ps either side in
function, and in shift its ``tclk`` and ``lclk`` pins take the lclk pin's arrival and its ``dclk``
pin a window around it (specification, section 8.2, as amended after finding C1).

No database of the changed design existed when it was reviewed. Figures marked as estimates come
from sta on small netlists of kit cells at SS or FF without derates (the root cells, and a model
lane with its txclk multiplexer, three scan flops, two lockup latches and the views written from
it), not from a run of the design. The findings and the cases worked without one are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case or case worked
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - C1
     - Shift. tclk enters the dclk root at the dclk multiplexer's test input, behind the divider,
       its inverter and ``u_dclk_buf``. That path is part of the functional offset at the lane
       pins (113.3 to 119.8 ps on T11) and takes about 117 ps at SS and 60 ps at FF (estimate).
       In shift each lane's ``dclk`` pin therefore sees tclk within about 20 ps of its ``lclk``
       pin (estimate), while the lane's shift constraints put it 105 to 135 ps later. A dclk
       crossing register then launches into the D pin of its lclk capture register, whose hold
       check the kit's scan flop keeps with ``scan_en`` at 1, about 100 ps earlier than the
       lane's flow and sign-off assume, so the lane passes hold that flat timing in shift will
       miss.
     - serious
     - In shift the ``dclk`` pin takes the ``lclk`` pin's arrival from 40 ps early to 30 ps late,
       which covers the top's balance target (140 ps less the divider path) and the trees 20 to
       33 ps shorter that T10's extraction showed (``constraints/jtx_lane_shift.sdc`` and the
       shift clock of ``constraints/jtx_lane_flow.sdc``). Sections 8.1 and 8.2 state that the
       shift offset is the functional one less the divider path.
     - flat timing in shift at SS and FF, the lane's sign-off in shift
   * - C2
     - Shift at the top, which times both modes with the lane's functional view. That view is now
       written with ``test_mode``, ``scan_en`` and ``tclk`` at 0, so ``ser_data`` and a chain
       that ends on a txclk register are related to the ``txclk`` pin alone, and the top's shift
       constraints hold txclk0 to txclk7 at 0. No path reaches ``ser_data0`` to ``ser_data7``, nor
       the ``scan_out`` bit of such a chain. On the model lane sta finds no path to either port
       and lists both as unconstrained, where a view written as in the frozen flow gave 159.3 ps
       of hold slack at both. The top's sign-off can no longer fail the hold that T10 missed by
       254.8 ps at ``ser_data5[14]``.
     - serious
     - Open. The sign-off configuration takes one lane view for each corner, for both modes, so
       the shift view cannot time the top's shift mode. The functional view stays, so that no
       lclk path reaches ``ser_data`` and the top needs no false path there, and the lane's
       shift paths to the top's ports are timed by flat timing in shift, which links the lane
       netlists. The open item stands in the sign-off's pending list.
     - flat timing in shift at SS, TT and FF
   * - C3
     - The lane's shift views for the hand-off. Their constraints define one clock on the
       ``tclk``, ``lclk`` and ``dclk`` pins, and the timing model then relates every arc to all
       three pins with one value and gives the three pins one clock-tree range. On the model
       lane ``ser_data`` has rising-edge arcs from ``lclk``, ``dclk`` and ``tclk`` alike, so a
       user of the view also launches it from the dclk pin, which the lane never does.
     - minor
     - The session that writes a shift view defines one clock on each pin, each with its pin's
       arrival (``flow/deodar_jtx/lane_abstract.tcl``). On the model every arc then names its
       own pin.
     - no run yet. The hand-off's view check must compare each output's related pins.
   * - C4
     - Function, flat. A constant 0 on B2 of the lane's AO22 multiplexer disables its B1 to Y
       arc in sta, so no lclk path reaches a txclk register or ``ser_data``. ``all_registers``
       still lists every txclk register among the lclk registers, although the timer puts txclk
       alone on its clock pin. Flat timing takes their txclk arrivals into each lane's lclk skew
       and reads 447 to 466 ps (T11 with L15), a miss in every lane.
     - serious
     - A register counts for a clock only where the timer propagates that clock to its clock
       pin (``scripts/flat_timing.tcl``).
     - flat timing in func at SS
   * - C5
     - Function. The lane's ``tclk`` pin now carries lclk at 1.117 GHz, while
       ``constraints/jtx_lane_func.sdc`` holds it at 0 as a stopped test clock. Timing changes
       little, because ``test_mode`` already disables the arc. The level of lclk moves the
       txclk root's rising edge by 1.0 ps at SS and its falling edge by 4.6 ps (estimate), which
       the constant hides. The pin's net toggles in every lane, about 0.55 uW for each fF at
       0.7 V, and an activity estimate from these constraints leaves it out.
     - minor
     - No fix. The constant moves the txclk root's edges by less than 5 ps against budgets of
       315 ps at the ``ser_data`` pins and 350 ps of insertion, and the net costs microwatts.
       The comment in ``constraints/jtx_lane_func.sdc`` says that the pin carries lclk and why
       it is held.
     - the lane's sign-off in func
   * - C6
     - Shift. A lane's ``tclk`` and ``lclk`` pins share one drive net, so its txclk registers
       receive tclk at the lclk pin's arrival plus the lane's own txclk tree. Chains stay within
       a level, because ``scan_in`` and ``scan_out`` bits 4N to 4N + 3 serve lane N alone, and
       every change of tree inside a lane keeps its lockup latch, which holds the bit for half a
       tclk period whatever the offset.
     - none
     - No fix is needed.
     - ``make scan-shift-final``, which passed on T11 with the same connection, and flat timing
       in shift
   * - C7
     - ``test_mode`` changing while lclk and txclk run. Between the arrival of ``test_mode`` at
       the top's lclk multiplexer and at a lane's, the lane's txclk root can pass lclk pulses
       where it passed the stopped tclk before, so the txclk registers, the read side of the
       phase FIFO and its reset synchronizer can take extra or short edges.
     - none
     - No fix. Both modes hold ``test_mode`` static (specification, section 2.1), a
       multiplexer that switches between running clocks can make a short pulse with either
       connection, and the return to function needs all three resets anyway, since every scan
       flop holds shifted data. The resets restart the phase FIFO at its start level
       (interface, section 9.6).
     - no run. It is a rule for the tester.
   * - C8
     - Simulation. The bench and the four-state reset simulation hold ``test_mode`` and ``tclk``
       at 0, so the lanes' ``tclk`` pins carry lclk and the multiplexers pass txclk with no
       unknown. The scan shift simulation drives tclk alone, so the pins carry tclk as before.
       In test mode the lclk root is tclk, so no simulation tells the new connection from the
       old, and a mutant that puts the pins back on the ``tclk`` port survives all of them.
     - minor
     - The connection is covered by timing and by the flow. The top's clock-tree step stops
       unless it finds one ``tclk`` pin for each lane on the lclk root and moves it
       (``flow/deodar_jtx/cts_prepare.tcl``), and flat timing in shift times the lanes' txclk
       registers from the ``tclk`` pins.
     - flat timing in shift, the top's clock-tree run
   * - C9
     - Clock tree of the top. ``cts_prepare.tcl`` takes the lanes' ``tclk`` pins from the lclk
       root's loads and moves each onto the net of its lane's ``lclk`` pin once the lane trunk
       is built, so the branch balance that follows measures the lane pins with that load.
     - none
     - No fix is needed.
     - the top's clock-tree run, flat timing in func

5 Review of release 1.0
=======================

Release 1.0 (commit 2a2c431, runs L23 and T19) was read again as a block that chip integration is
about to take. Its findings are listed below, with the fix in the base flows and the run that
covers each. Runs T29, T34, T40 and T43 are the tops of the second, fourth, fifth and sixth
starts of release 1.1's closing run, with lane runs L27, L29, L30 and L31 (record *Release 1.1 closing run*).
Rows F7 to F9 were found in those runs. T34's sign-off failed on IR drop and slew (row F7), and
T40's on one slew pin (row F8). Release 1.1 is the sixth start (L31, T43), which signed off both
levels.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - F1
     - The lane offsets were mended after routing, not built. T17's routed trunk put lanes 4 to 7
       at 130.7 to 142.8 ps, and the trim that brought them back was sized on an estimate that
       read its buffers' delay 1.5 to 1.8 times low. Lane 6 ended 3.6 ps inside the window's
       edge.
     - serious
     - Each trunk level stands in a row of its own (record *Top trunk rows*). The rule of double
       width and spacing tried there left Rect Only violations on M5 that the detailed router
       could not clear (run T28) and was removed. The band's M6 is full, so a trunk arm still
       moves by up to 35 ps between two global routes of one tree (run T23), and each lane's
       offset is set on the global route that the detailed router follows, by the sizes of its
       two drivers (``flow/deodar_jtx/grt_offsets.tcl``, record *Offsets at global route*).
     - runs T22 to T27, T32, T34, T40. Open after four attempts. The best figure is T40's,
       113.2 to 119.9 ps on the routed extraction before any ECO (T43 the same), with lanes 5 and 6 6.6 and
       6.8 ps under the target. The global router takes trunk nets off the clock layers where
       the band is crowded, by amounts that follow the placement (T38, T39, T41), so the trim
       stays. It leaves a lane alone within 8.35 ps of the target, half a routed trim buffer,
       since T40's trim took lanes 4 to 6 from 5.0 to 6.8 ps under to 10.1 to 13.1 ps over
       (record *Release 1.1 closing run*)
   * - F2
     - The placement estimate of the clock wires was not measured against the extraction, so
       every step sized on it (branch chains, trim buffers) missed by an unknown factor.
     - minor
     - Offsets are now judged on the global route and the extraction, not the placement
       estimate. ``make deodar_jtx-clock-wire-report`` sets the estimate against the extraction
       for the top's clock nets by class and layer and derives a corrected clock wire RC. On
       T29 the trunks carried 1.31 times the estimate's capacitance per um; the top now prices
       its clock wires at the fitted RC (``flow/deodar_jtx/layer_rc.tcl``), with which the lane
       class matched (C ratio 1.00) and the branch gate to lane pin paths read 18.8 to 28.3 ps
       early, against 26.3 to 52.4 ps.
     - runs T29, T32 (record *Clock wire parasitics*), T34
   * - F3
     - The routed ECO destroyed every signal wire, so two detailed routes of the whole top ran
       for 15 cells (36 and 41 min).
     - serious
     - The ECO keeps the wires of every net whose pins are unchanged, and the retry on DRT-1231
       keeps the router's backslashes in pin names (record *ECO with wires kept*). On the top two
       causes of router markers were found and removed: the tree's non-default rule read back on
       kept wires (268 markers, T31; taken off kept nets, T33), and the repair's extraction in
       its routing session, which re-encodes every wire (T34, T35; moved to a session of its
       own, T36). T34's trim then routed clean in 6 min 21 s.
     - runs L24 to L26, T31, T33 to T36; T40's ``make signoff``, whose trim and repair routed
       clean with the wires of 22,269 nets kept
   * - F4
     - The flow's global-route repair left three crossbar nets at 349.1 ps against its 224 ps
       target, because an incremental route after the last legalization detoured one of them.
     - minor
     - ``repair_design`` runs once more with the flow's margins after the last incremental route
       of the global-route stage (``flow/deodar_jtx/grt_post.tcl``). It did not close the
       finding: T34's routed top still had two pins over the slew limit (0.3438 and 0.3303 ns)
       and 17 hold endpoints under the ECO's margin, so the ECO's repair still has work. That
       repair then missed one pin in T40 (row F8).
     - open: T29, T34, T40
   * - F5
     - The hand-off named "2a2c431 with a changed tree", because ``--record`` rewrote
       runs/signoff.csv in the checkout during the run.
     - minor
     - ``make signoff`` records the commit and the state of every design input first, and the
       manifest names that commit and fails if a file outside runs/ has left it. The hand-off
       self-test shows it failing on a design file changed at the start or later.
     - ``make handoff-selftest``; T34's hand-off, whose 38 files name commit 5942e45 with a
       clean tree although the run rewrote runs/signoff.csv
   * - F6
     - The closing run's wall time was 3 h 59 min, of which the ECO took 1 h 23 min.
     - minor
     - Fixes F1, F3 and F4 shorten the ECO. The stage times are recorded. T40's ``make
       signoff`` ran end to end in 2 h 39 min (9,555 s), with the ECO in 26 minutes, and
       release 1.1's closing run (T43) in 2 h 24 min (8,659 s), with the ECO in 13 minutes.
     - T40, T43 (record *Release 1.1 closing run*, sections 9.1 and 10)
   * - F7
     - Found in the first sign-off of a 1.1 top (T34): static drop on VSS of 9.88% (69.2 mV)
       against 1.5%, on the rail 2.16 um above the lanes' north edge. That rail is the edge of
       the lanes' grid halo, where the M5 straps stop, so it is fed only in the channels, and
       1.1's trunk rows put every lclk lane driver on it. The flow's own report showed 3.99% in
       T29 and T34 unread.
     - serious
     - The top's grid keeps 1.89 um from the lanes' north edge, one row less than the cells'
       halo, so its M5 straps cross that rail, which has 307 vias instead of 25 (commit
       9ac0c75). A halo of 1.08 um (T37) and of 2.025 um (T38) were tried first; the second
       left 49 M5-M6 crossings without a via.
     - T39 (the flow's drop at global route 0.32% against 3.88%), T40's sign-off (0.50%,
       3.48 mV)
   * - F8
     - Found in T40's sign-off: one pin over the slew limit, ``u_crossbar/_14755_/Y`` at
       0.3205 ns against 0.32 ns, an ``INVx2`` driving a 135 um net to lane 6. The ECO's repair
       read the same slew on its extraction, and ``repair_design`` counted the net repaired
       without changing it, because it takes a net's wire from its own estimate once it works
       on the net.
     - serious
     - Before ``repair_design``, the ECO moves each driver over the slew limit less its margin
       on the extraction up its cell family (``flow/deodar_jtx/top_eco.tcl``): eight drivers
       on T40's routed top, that pin then at 220.1 ps.
     - T42, the ECO with that step on T40's routed top; T43, release 1.1's closing run, whose
       sign-off passed electrical (record *Release 1.1 closing run*, sections 9.6 and 10)
   * - F9
     - Found in T40: the trim made three lanes worse. It sized 5.0 to 6.8 ps of dclk on the
       placement estimate, and the routed buffers added 16.7 to 19.9 ps, so lanes 4 to 6 went
       from 113.2 to 115.0 ps to 130.1 to 133.1 ps, and lane 6's crossing pair to 84.8 ps.
       Release 1.0's trim was 7 to 12 ps over what it sized too.
     - minor
     - A lane is trimmed only when it lies more than half the least routed delay of one trim
       buffer (``TOP_TRIM_MIN_STEP``, 16.7 ps) from the target, since any buffer would leave a
       nearer lane further off. The trim's estimate itself is not corrected.
     - T42 and T43, whose trim left every lane alone

6 Review of the top's clock distribution
========================================

The top's clock distribution is now described in the specification (section 8.1), and the
setting of each lane's offset on the global route is new. That text was reviewed in the same way
as the plan before its first full run, first as a draft with buffer chains ahead of the drivers
and then, after the fix of K1, as driver sizes. The review worked from the requirements and the
specification alone, so its figures are its own estimates unless a run is named. One change came
after it and was not reviewed again: every size trial is now read on a fresh estimate of the
whole top, because the estimate that follows a resize read the pins 10 to 17 ps early (run T26,
record *Offsets at global route*). The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case or case worked
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - K1
     - Draft with chains. Each trim adds a whole buffer (8 ps or more), so a lane 5 ps out
       swings from 115 to 123 ps and back, both of its clocks are delayed, and a delayed dclk pin
       can pass the lane's 714 ps insertion.
     - serious
     - Chains were given up (they also came out 1.9 to 8 times slower than sized, run T24). The
       drivers are sized instead, so no cell is added and a size can be taken back in a later
       round, and a lane still outside 2 ps after five rounds is reported and left to the
       routed check.
     - run T27, closing run T29
   * - K2
     - The lane is timed against a window of 15 ps either side of 120 ps without the 5% OCV,
       which moves the offset of about 280 ps and 400 ps of unshared tree by up to 34 ps.
     - serious
     - No change. The budgets are written without derate, as the offsets are set. Flat timing
       reads every crossing pair across the hierarchy at each corner with the functional
       constraints and their derates, and signed off release 1.0 (run T19).
     - flat timing in func at SS, TT and FF
   * - K3
     - Shift. The ``tclk`` pins on the lclk root may leave the txclk registers too far ahead of
       the lclk registers for the ``ser_data`` hold that T10 missed by 254.8 ps.
     - none
     - No change. This is the connection of section 4, unchanged here, and shift hold passed in
       release 1.0's sign-off (run T19).
     - sign-off in shift, flat timing in shift
   * - K4
     - 300 ps plus 295 ps meets the lclk insertion, but 420 ps plus 295 ps is 715 ps against the
       714 ps dclk budget.
     - minor
     - The table gives 294 ps inside the lane for dclk.
     - specification, section 8.2
   * - K5
     - Nothing budgets the spread of one clock across the eight lane pins, which adds to the
       lane's own skew through the hierarchy.
     - minor
     - The spread is reported with the offsets at every round (FLW 994). Skew through the
       hierarchy is checked by flat timing against 100 ps. The lane's own tree spans 50.6 ps in
       its slow view (T22), which leaves about 49 ps for the pins.
     - run T27 (lclk 325.7 to 337.2 ps, dclk 444.3 to 453.3 ps), flat timing
   * - K6
     - Section 8.2 derived the shift residual from a balance target of 140 ps, while the top
       balances for 120 ps.
     - minor
     - The text derives it from 120 ps.
     - specification, section 8.2
   * - K7
     - Driver sizes. A slower edge at the lane pin delays the lane's own tree behind it, which
       the offset at the pin does not show. A dclk driver at 65 ps of slew against lclk's 20 ps
       could add about 11 ps inside the lane to a crossing pair closed at 85 ps.
     - serious
     - A size is allowed only where the pin's slew stays within 15 ps of the planted
       ``BUFx24``'s.
     - run T27, flat timing crossing pairs in the closing run T29
   * - K8
     - Driver sizes, read from the specification alone: the planted ``BUFx24`` is the largest
       size, so nearly every other size makes its pin later, and a spread of 20 ps either way
       would break the skew through the hierarchy.
     - minor
     - Confirmed in part. On T22's global route the allowed sizes move a lclk pin by -1.6 to
       +9.8 ps and a dclk pin by -5.9 to +7.9 ps. The slew limit bounds the delay added at a
       pin to about 10 ps, the lclk spread fell from 22.6 to 11.5 ps in T27, and section 8.1
       gives these ranges. Insertion at the lane flops and skew through the hierarchy are
       checked by flat timing.
     - run T27, flat timing in the closing run T29
   * - K9
     - The routed trim can overshoot: a lane 6 ps out given a 12 to 20 ps buffer lands further
       out on the other side.
     - minor
     - No change. The trim keeps a buffer only where it leaves the lane nearer the target
       (``flow/deodar_jtx/lane_trim.tcl``), and section 8.1 says so.
     - closing run T29
   * - K10
     - Cases worked that did not fail: the shift residual of the new offsets stays inside the
       window of 40 ps early to 30 ps late, the offset at FF scales to about 60 ps, the sibling
       lane's load changes by about 1 ps, the trunk rows clear the lanes' halo, and six double
       width nets take about 18 of the band's 248 M6 tracks.
     - none
     - No fix is needed.
     - none

7 Review of the line polarity ECO
=================================

Release 1.2 adds LANE_CTRL.INVERT to release 1.1's routed lane as a functional ECO
(release 1.2's specification, sections 4.2, 5, 8.6 and 13). The change was reviewed in the same way as the
plan, before the patches and the ECO were written. Every fix below is in place. In release 1.2's
closing run the lane's ECO configuration gave ``SIGNOFF PASS`` (run L35, 28 passed), with the
bench's INVERT runs, 96.7% of the lane's mutants caught and the ``[frozen]`` check passing; the
project's scripts on the ECO'd design are listed in record *Line polarity ECO*.
Release 1.3 builds INVERT from the RTL in a new layout run of both levels, so the ECO method of
rows P4 to P7 is no longer part of the build. Its scripts stay in the repository and run at
commit 309b92b. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - P1
     - The bench never wrote or read bit 5 of LANE_CTRL, and the reference model ignored it, so
       a netlist without the XORs ahead of the ``ser_data`` registers passed every bench run.
     - high
     - The model and the bench take INVERT through patches in ``eco/``, with tests of INVERT
       (release 1.2's specification, section 13).
     - the ECO bench run (tests of INVERT in ``eco/tb.patch``), the ECO mutant run
   * - P2
     - The interface and the specification said that ``ser_data`` is 0 during the serializer
       reset, in the start wait and after an underrun, which the patched RTL makes all ones with
       INVERT at 1. INVERT was missing from the register table, the table of requests that meet
       and the list of synchronizers.
     - medium
     - Both documents now give ``ser_data`` as 0 with INVERT at 0 and all ones with INVERT at 1,
       and carry INVERT in those tables (interface, sections 7, 9.6, 11 and 12; specification,
       sections 2.4, 4.2 and 10).
     - the ECO bench run (tests of INVERT in ``eco/tb.patch``)
   * - P3
     - The change plan put the write of the lclk copy about 5 dclk cycles after ``cfg_req``, as
       for a register held in lclk. It is written on the lclk edge on which ``cfg_ack`` rises,
       A+2 lclk after the dclk edge A that takes ``cfg_req``, the same edge as the dclk copy.
     - low
     - Text corrected (specification, section 5).
     - specification, section 5
   * - P4
     - The project's own scripts (the reset simulation of the netlists, the scan shift, flat
       timing, the hold report and the hand-off) read release 1.1's lane, so the three new scan
       flops would never be shifted. The plan's list of views left out the lane's shift views.
     - medium
     - The ECO's sign-off steps run every one of these scripts on the ECO'd lane and top, and
       the ECO writes the shift views too (release 1.2's specification, section 13).
     - release 1.2's closing run
   * - P5
     - Repairing timing by resizing cells conflicts with a frozen placement. The top's ECO in
       run T11 resized 87 cells, and the legalizer moved 30 of them by up to 0.11 um (record
       *Top ECO*).
     - medium
     - The ECO resizes and moves no start cell. Any repair uses new cells on new nets only.
     - the ``[frozen]`` check of the lane's ECO configuration
   * - P6
     - A new flop attached to "a leaf of the same module" could take a crossing-pair tap or a
       txclk leaf of the ``ser_data`` registers, which would move a crossing pair or the
       ``ser_data`` arcs.
     - low
     - A new flop takes a leaf net that clocks no port register and is no crossing-pair tap, and
       joins its chain in the middle, after a flop of that leaf (release 1.2's specification, section 13).
     - the lane's ECO sign-off (``[frozen]`` clock tree, port budgets), flat timing of the
       crossing pairs in release 1.2's closing run
   * - P7
     - Found after release 1.2's closing run, not in the review. The top's ECO configuration
       carried a ``[frozen]`` table against release 1.1's routed top.
       The top's final database after the ECO is that database byte for byte, so the check
       compared a database with itself. It stopped with "frozen.start is the final layout
       itself", and release 1.2 listed the stop as a fault of the sign-off command.
     - medium
     - The ``[frozen]`` table belongs to the level that the ECO changes, the lane. The top's
       configuration has none, ``make deodar_jtx-eco-database`` holds the top to its own targets,
       and the item left the pending list (release 1.2's specification, section 13).
     - the top's ECO sign-off and ``make deodar_jtx-eco-database`` in release 1.2.1's closing run

The cases worked without a fault are listed below.

================================================  ==============================================================
Case                                              Why it holds
================================================  ==============================================================
change of INVERT while the lane sends             all 32 XORs take the one synchronized bit, so a change applies from a whole word
write of the two copies                           both are written on lclk edge A+2, on which ``cfg_ack`` rises
access in the first cycle after the link reset    both copies are reset, and the lclk side leaves reset before ``drst_n`` rises
path between dclk and lclk                        the lclk copy's input comes from the lclk forward registers alone
lclk to txclk into ``u_invert_sync``              inside the lane's existing 895.1 ps bound, hold not checked
XOR ahead of the ``ser_data`` registers           about 20 to 25 ps at SS against +185 to +224 ps of slack (estimate)
hold at FF on the new paths                       each starts and ends on one clock tree
scan                                              the synchronizer's first stage is a plain flop, as in every synchronizer
lane abstract                                     no pin, outline or obstruction changes, so the LEF is the same
four-state simulation                             the link reset defines both copies before the read side starts
================================================  ==============================================================

8 Review of release 1.3's mends
===============================

Release 1.3 mends the injectors' handling of PERIOD, BURST and COUNT written while a series runs,
the timing of RUNNING at a series' end, FIFO_ERR after a second underrun, and the block count
through a divider hold (specification, sections 4.2 and 8.3; interface, sections 8, 9.6, 10.3 and
12). The RTL and the documents of the change were reviewed after they were written, by a reader
with no part in them, who worked cases cycle by cycle in simulations of the injector and of the
phase FIFO with its status synchronizer. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - M1
     - Two underruns between two sampling edges of the status synchronizer. With txclk at
       250 ps and a divider hold in the burst (2,685 ps between dclk edges), the underrun toggle
       changed twice, the dclk side saw no change and FIFO_ERR stayed 0.
     - low
     - No change to the RTL in release 1.3. The interface states the limit: an underrun within
       three lclk cycles of the previous one can leave FIFO_ERR unchanged, which needs a txclk
       far faster than lclk. A two-bit Gray count of underruns would remove it.
     - interface, section 9.6 (the limit is stated, not tested)
   * - M2
     - The mask-table reads are continuous assignments of a function that reads the table
       without taking it as an argument. A simulator that follows the language standard, as
       Icarus does, does not evaluate them again when an entry is committed while the select
       stays the same, and then injects the old entry. Synthesis and Verilator use the new one.
       The code predates release 1.3.
     - low
     - Mended in release 1.4. Both reads are ``always_comb`` blocks, which are evaluated again
       when anything that the function reads changes.
     - ``make injector-sim`` (Icarus), which fails 9 of its 20 checks on release 1.3's reads
   * - M3
     - The specification's crossing-pair table and its description of the capture phase did not
       name the new dclk toggle and its lclk copy, from which the word strobes now come.
     - low
     - The table carries the pair, and section 4.2 gives the strobes' source.
     - specification, sections 4.2 and 8.3; the lane's tap script finds the pair by its paths
   * - M4
     - The lane's crossing table said that each read-side status bit holds for at least two
       dclk cycles, which a txclk far faster than lclk breaks.
     - low
     - The reason now states the limit of M1.
     - the lane's sign-off configuration
   * - M5
     - The interface still gave INVERT as an ECO of release 1.2 that release 1.1 lacks.
     - low
     - The sentence is removed.
     - interface, section 7

The cases worked without a fault are listed below.

================================================  ==============================================================
Case                                              Why it holds
================================================  ==============================================================
400 random series for each of three seeds         every unit's mask and INJECTED right, RUNNING never 0 before the last count
new PERIOD or BURST in mid-series                 read at a burst start, so a running burst keeps its length
COUNT lowered below the bursts started            the series ends after its running burst
COUNT flags one burst behind                      corrected when the previous edge started a burst
trigger with a divider hold in cycles K to K+3    both injectors start on the word taken at K+2, also after slot 32
block loads                                       at least two lclk cycles apart, so the block table's read ahead stays valid
EMB_LEN written between the two steps             only the first EoEMB after the change can move, which is free
link reset and the underrun toggle                the toggle is cleared while ``drst_n`` is still low
serializer reset alone                            the toggle keeps its value, so no underrun is seen
release of the dclk reset                         the word strobes stay 0 until dclk runs out of reset
================================================  ==============================================================

Not worked: the setup and hold of the new crossing pair, which the lane's flow repairs and its
sign-off times, the first word's 10 txclk cycles after ``txrst_n``, and a txclk that stops during
a link reset.


9 Review of release 1.4's change
================================

Release 1.4 sets ``MASK_DEPTH`` to 21 and builds both mask-table reads in ``always_comb`` blocks
(specification, sections 3.2 and 11; interface, section 7). The change was reviewed at a depth of
20, the first value tried, by a reader with no part in it, who ran both benches, the reset
simulation and the lane's mutant proof on a copy and worked the cases below in simulations of the
injector. No fault was found in the RTL. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - D1
     - The lane mutant proof's miter and its datapath stand-in still built the lane at 24
       entries, so the proof of the surviving mutant was about a lane that is no longer built.
     - medium
     - Both build 21 entries, like the design.
     - ``make mutant-proof`` (CI)
   * - D2
     - No bench run wrote a LAST_ENTRY of MASK_DEPTH. The clamp's compare with MASK_DEPTH + 1,
       a one-bit constant mutant, passed every run while injecting mask 0 at the unused index.
     - low
     - The ``hold_blocks`` run checks the entry order at LAST_ENTRY 21 and 19 on both injectors.
     - lane bench, ``hold_blocks``
   * - D3
     - The lane bench wrote the literal LAST_ENTRY 23 for "every entry", which held at 24
       entries only through the clamp.
     - low
     - The run writes MASK_DEPTH - 1.
     - lane bench, ``hold_blocks``
   * - D4
     - No test failed on the continuous-assignment reads, since Verilator and synthesis behave
       alike in both forms and the reset simulation checks no mask.
     - low
     - An Icarus simulation of both injectors commits the entry in use and checks the mask and
       the read-back.
     - ``make injector-sim`` and its self-test (CI)
   * - D5
     - Comments still counted 56 entry gates and named entry 24 as the first absent one.
     - low
     - Comments corrected.
     - none needed

The cases worked without a fault are listed below.

================================================  ==============================================================
Case                                              Why it holds
================================================  ==============================================================
DINJ_MASK and BINJ_MASK entries past the table    read 0, writes ignored, answered in the usual cycles
LAST_ENTRY 0, 1 and 18 to 21, 30 and 31           entries 0 to the clamped last entry, then entry 0
LAST_ENTRY lowered in mid-series                  the next unit takes the current entry, then entry 0
one-hot select at the last entry                  wraps to bit 0
``always_comb`` against the old reads             equivalent by ``equiv_induct`` in Yosys, for both configurations
other functions in the RTL                        read only their arguments or are constant functions
================================================  ==============================================================
