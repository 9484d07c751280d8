==========================
Deodar-JTX design review
==========================

1 Findings
==========

The plan was reviewed against the requirements before design work began, by working concrete
cases through it. Every finding below gives the failing case, its severity, the fix that the
specification now carries, and the bench run, script or flow run that covers it. Sections named
are those of *Deodar-JTX specification* and *Deodar-JTX interface*.

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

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
       top's schedule copy. The playing rank is idle before every stall slot and an access takes
       that cycle, within 33 dclk cycles (interface 6.1).
     - R1_RUN
   * - R2
     - A link reset alone leaves every phase FIFO reading from its old pointer. A pulse of
       8k + 2 lclk cycles gives a latency of 25 cycles, and one of 8k + 1 reads a word about
       90 ps after it is written.
     - serious
     - The read side is reset by ``txrst_n`` or by the lane's lclk reset synchronized into
       txclk, and starts when the synchronized write pointer is START_LEVEL ahead (interface
       9.6).
     - R2_RUN
   * - R3
     - A divider that is never reset leaves dclk unknown in a four-state simulation, so no dclk
       flop is reset and PREADY, ``irq`` and ``in_ready`` stay unknown.
     - serious
     - The divider toggles through reset and is cleared when the synchronized ``rst_n`` is
       released. The dclk reset lasts four dclk cycles longer (specification 2.2, 2.3).
     - R3_RUN
   * - R4
     - With ``rst_n`` asserted, ``in_ready`` is low and the playback clock gates stay shut, so
       LANE_EN, the row address and the crossbar word survive the reset.
     - serious
     - Every clock-gate enable is the functional enable OR the domain's reset.
     - R4_RUN
   * - R5
     - ``trigger`` is timed on dclk, but no port shows the dclk phase, so one trigger hits word k
       after one power-up and word k - 1 after another.
     - serious
     - The output ``dclk_phase`` is 1 in each lclk cycle that ends on a rising dclk edge, with a
       450 ps output budget.
     - R5_RUN
   * - R6
     - Balancing every top lclk sink to the lanes puts the divider clock at 595 ps, so dclk
       reaches lane flops at about 1,274 ps against 714 ps, and the top's crossing flops are
       119 ps apart.
     - serious
     - The divider stays on the lclk root, out of balancing, and the top's crossing flops get
       paired taps (specification 8.1, 8.3).
     - R6_RUN
   * - R7
     - A lane whose pins see lclk at 240 ps and dclk at 420 ps meets every insertion and skew
       budget, yet its crossing flops end 120 ps apart against a limit of 100 ps.
     - serious
     - The top holds the dclk-to-lclk offset at every lane's pins to 120 +/- 15 ps, and the lane
       closes its crossing pairs to 85 ps with source latencies for each corner.
     - R7_RUN
   * - R8
     - With no lane enabled, playback reads the playing rank in every cycle, so a sample write
       to that rank never finds an idle cycle and the APB bus hangs.
     - minor
     - Playback holds while no lane is enabled.
     - R8_RUN
   * - R9
     - The crossbar-to-lane rule names output 1.5 for N = 3.
     - minor
     - Output N feeds lane N / 2 rounded down, in the low half for even N.
     - R9_RUN
   * - R10
     - The latency budget leaves out the stall slot and the gearbox wait, so the worst sample
       takes 21 to 22 cycles, not 19.
     - minor
     - The specification derives the minimum and the maximum (specification 6).
     - R10_RUN
   * - R11
     - The lane's north band has no M6 strap and is fed through M5 alone.
     - minor
     - The M5 straps in the band are sized for its current.
     - R11_RUN

The changed architecture was reviewed again. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - When SYSREF arrives on the lclk edge that is not a rising dclk edge, the delay from SYSREF
       to the multiblock start changes by one lclk cycle from one reset to the next.
     - serious
     - The divider holds for one lclk cycle, so the alignment takes effect at a fixed delay from
       SYSREF (interface 10.2).
     - S1_RUN
   * - S2
     - A reset of ``presetn`` alone leaves the two halves of the APB handshake out of step.
     - serious
     - A four-phase handshake, with each half's reset synchronized into the other. No access
       starts until both halves are idle, and PSLVERR ends every access while the link domain is
       in reset (interface 11.1, 11.2).
     - S2_RUN
   * - S3
     - A reset of ``txrst_n`` alone during playback skips sample rows.
     - serious
     - The top synchronizes ``txrst_n`` into dclk and holds playback while it is asserted and
       for 8 dclk cycles after. Words already in the lanes are lost with the FIFO contents
       (interface 11.3).
     - S3_RUN
   * - S4
     - The top's IR-drop analysis has no load for the eight lanes, so the drop that lane current
       causes in the top grid is not counted.
     - serious
     - The top's IR run loads each lane's M6 supply pins with that lane's power from its own
       sign-off (specification 9).
     - not yet covered, because the flow has not reached IR analysis
