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

A second change was made as an ECO on the routed top, and has not been reviewed either. The top
drove each lane's ``tclk`` pin from its ``tclk`` port, while the lanes' ``lclk`` and ``dclk`` pins
received the test clock through the functional trees, about 350 ps later at SS. The lane's shift
constraints take the three pins at one latency, so shift hold failed by up to 406 ps inside every
lane and by 254.8 ps at the ``ser_data`` ports. Each lane's ``tclk`` pin now takes the lclk root
after its test multiplexer, which carries tclk in test mode, so the change is a patch in ``eco/``
applied to a copy of the frozen RTL. The covering runs are the scan shift simulation on the final
netlists and flat timing in shift mode.
