============================
Deodar-JTX integration notes
============================

Deodar-JTX is an eight-lane JESD204C transmit exerciser with error injection, built in ASAP7 for
a link clock of 1,117.19 MHz. The chip carries two blocks, one for each eight-lane link. Each
block is the top level ``deodar_jtx``, which holds 16 sample macros and eight hardened lanes
(``jtx_lane``), and it is placed on the chip as one hard macro. It has its own APB4 slave, clock
and reset inputs, SYSREF and trigger inputs, scan ports, and eight 32-bit serializer ports.

Every port and register is specified in *Deodar-JTX interface*. The clocks, floorplan, clocking,
power grid and scan are derived in *Deodar-JTX specification*. Times are given at the slow corner
(SS, 0.63 V, 100 C) unless a corner is named. Both levels are built by their own flows, and the
top's flow ends with an ECO stage on its routed database (section 7.4). These notes describe
release 1.3, which is built by a new layout run of both levels. Its sign-off, its checks and every
figure measured on it are given in the record *Release 1.3*, and the runs are listed in
*Deodar-JTX runs*.

1 Placement
===========

1.1 Outline
-----------

The outlines are listed below. The chip sees only the top. The lane's outline is given because
the lanes set the positions of the top's serializer pins.

==========  ================  ======  ===========================================================================
Level       Outline (um)      Aspect  Source
==========  ================  ======  ===========================================================================
deodar_jtx  550.80 x 185.49   2.97:1  derived from the lane's outline (*Deodar-JTX specification*, section 7.3)
jtx_lane    58.59 x 117.18    1:2     derived from the lane's cell area (*Deodar-JTX specification*, section 7.1)
==========  ================  ======  ===========================================================================

From south to north the top holds a strip of port buffers for ``ser_data``, ``txclk`` and
``txrst_n``, the row of eight lanes, a band of 15.93 um, and the row of 16 sample macros. Lane 0
stands at the west end. Each lane occupies the x range listed below, measured from the block's
west edge, and every lane stands from y = 7.02 um to y = 124.20 um. The ranges follow from the
sizes in *Deodar-JTX specification*, section 7.3 (core margin 1.08 um, halo 2.16 um, channels of
10.8 um). The channels measured between the lanes of the routed top are given in the record
*Release 1.3*, and the top's LEF view is authoritative for every position.

====  ===================
Lane  x range (um)
====  ===================
0     3.24 to 61.83
1     72.63 to 131.22
2     142.02 to 200.61
3     211.41 to 270.00
4     280.80 to 339.39
5     350.19 to 408.78
6     419.58 to 478.17
7     488.97 to 547.56
====  ===================

Both levels were built and timed in orientation R0, with the serializer ports on the south edge.
R0 is assumed for both blocks on the chip. A mirror about the y axis (MY) would keep the
serializer edge south but reverse the lane order, and it has not been checked. No other
orientation keeps the serializer ports facing the serializers.

1.2 Pins
--------

The pin edges are listed below. Every pin of ``ser_dataN`` and ``txclkN`` lies within the x range
of lane N in section 1.1, so that each serializer faces its own lane.

=====  =====================================================  ===========================================
Edge   Ports                                                  Position
=====  =====================================================  ===========================================
north  ``lclk``                                               over the middle of the lanes' lclk pins, within 1 um
north  ``rst_n``, ``sysref``, ``dclk_phase``, ``trigger``     within 60 um of the centre (x 215.40 to 335.40 um)
north  ``pclk``, ``presetn`` and the APB ports                within 60 um of the centre
north  ``tclk``, ``test_mode``, ``scan_en``, ``scan_in``,     within 60 um of the centre
       ``scan_out``
south  ``txclkN``, ``ser_dataN`` (N = 0 to 7)                 under lane N
south  ``txrst_n``                                            under the channel between lanes 3 and 4 (x 270.00 to 280.80 um)
=====  =====================================================  ===========================================

The pins of the north and south edges are placed on the flow's vertical pin layer, which is M5
in the kit's settings. Their exact shapes are in the top's LEF view.

1.3 Routing layers
------------------

The top uses M1 to M7. Its cells and rails use M1 and M2, its signals M2 to M7, and its clock
nets M5 to M7. Its M7 supply straps cover the whole die. The lanes use M1 to M6, and each lane
leaves the north third of its outline free of M6, where the top runs crossbar wires over the
lane row to the far lanes.

Supplies may run above M7 over the block, signals never (*Deodar-JTX specification*, section 9).
The chip therefore routes its signals around the block, and only its supply grid crosses it, on
M8 and above. The block was extracted and timed with nothing above M7, which is assumed to be the
reason for the rule.

1.4 Keep-outs
-------------

Inside the block, every lane and every sample macro keeps a halo of 2.16 um (eight rows) in
which no standard cell or row is placed, which covers the 2 um keep-out that the memories need.
The chip places no cell and routes no wire inside the block's outline on M1 to M7.

The specification gives no halo around the block itself. A halo of 2.16 um (eight rows) is
assumed, the same that the block keeps around its own macros, so that the chip's cells leave
room to reach the block's edge pins.

2 Clocks
========

2.1 Clock inputs
----------------

The clocks that the chip delivers are listed below. The setup uncertainty is 3% of each period
and the hold uncertainty is 8 ps. The specification does not say what the uncertainty covers,
and it is assumed to hold the jitter of the chip's clock sources.

=================  =============  ==================================================  ==============================
Clock              Frequency      Relation                                            Budgets counted from
=================  =============  ==================================================  ==============================
lclk               1,117.19 MHz   from the converter-clock PLL                        lclk at the block's registers
txclk0 to txclk7   1,117.19 MHz   unknown phase, asynchronous to lclk and each other  txclkN at the block's pin
pclk               100 MHz        asynchronous to all                                 pclk at the block's registers
tclk               100 MHz        scan shift only, held at 0 in function              tclk at the block's registers
=================  =============  ==================================================  ==============================

The top's constraints create each clock at its pin with no source latency, so the delay up to the
pin belongs to the chip. Every input and output budget except that of ``ser_data`` counts from the
clock at the block's register nearest the mean arrival, which includes the block's own insertion. A
chip register that launches or captures at these ports must therefore be balanced to the block's
registers, not to its clock pin. The APB inputs have 4.5 ns and the APB outputs 5.0 ns on pclk, and
in shift every port has 3.0 ns on tclk. The Liberty views of both levels carry their own insertion
in their arcs (section 7.3). The mean clock arrivals at the top's port registers, to which the
chip's registers are balanced, are given for each corner in the record *Release 1.3*. They are
estimates (section 8).

The ``ser_dataN`` budget of 315 ps counts from ``txclkN`` at the block's pins. ``txclkN`` comes
from serializer N and ``ser_dataN`` returns to it, so the 315 ps must hold the serializer's
setup, the clock's route from the serializer to the block's pin and the data's route back. Both
routes should therefore be short. The txclk clocks are never balanced to each other or to lclk.

Both blocks are assumed to take lclk from the same PLL, because section 3.4 aligns them to each
other. pclk is asynchronous to everything. An APB access phase lasts at most 2 pclk cycles more
than the figures of *Deodar-JTX interface*, section 4.1, at most 4 more when it follows another
access at once, and up to 6 more again when its sample macro is busy. That is 16 pclk cycles at
most, so the chip's APB fabric must accept wait states.

2.2 Insertion budgets
---------------------

The budgets at the slow corner are listed below. Insertion is counted from the top's clock pin,
except for txclk, which is counted from the lane edge. Arrivals are taken midway between early
and late, as the flat check reports and judges them.

=========================================  ===========
Quantity                                   Budget (ps)
=========================================  ===========
lclk insertion at lane flops               595
dclk insertion at lane flops               714
txclk insertion from the lane edge         350
lclk arrival at the lane pins              300
dclk arrival at the lane pins              420
dclk-to-lclk offset at every lane's pins   120 +/- 15
Skew in one domain at the top              80
Skew in one domain in a lane               80
Skew through the hierarchy                 100
lclk to dclk at every crossing flop pair   100
=========================================  ===========

The flat check (``make flat-timing``), which ``make signoff`` runs, reads the netlists and sign-off
extractions of the top and of the lane in all eight places, with the constraints as the top's
sign-off applied them, in six sessions (two modes at three corners). It judges setup and hold in
every session. The clock figures are taken in function, where the insertions, the offsets and
the skews are judged at SS alone and the crossing flop pairs at every corner. The arrivals at the
lane pins are targets of the top's tree and are reported, not judged. The check's verdict and its
figures for the delivered release, with each insertion also under the late derate, are given in
the record *Release 1.3*.

At TT and FF the lane's constraints assume offsets of 84 +/- 15 ps and 60 +/- 15 ps (section 2.3),
and the offsets and the skews through the hierarchy at those corners are given in the same
record.

With ``test_mode`` held at 0 the timer disables the tclk arc of each lane's txclk multiplexer, so
no lclk path reaches a txclk register. The timer's list of the lclk registers still names the txclk
registers, so a count of sinks from that list mixes them into the lane's lclk skew. The flat
check therefore counts a register for a clock only where the timer propagates that clock to it.
Chip-level timing should hold ``test_mode`` at 0 in function and count sinks the same way.

2.3 Clocking inside the block
-----------------------------

Of the link clocks the chip delivers lclk only. dclk is made inside the block and is never a port.
The structure below is closed at the block's level, and the chip must not balance its own trees
against any of it or add delay inside the block's outline.

- The divider is one lclk flop clocked from the ``lclk`` port ahead of the test clock
  multiplexer and the balanced tree. dclk is created on the buffer ``u_clock_reset/u_dclk_buf``
  behind it. The divider keeps toggling through every reset, so dclk runs while the link is in
  reset.
- The top must drive every lane's lclk pin at about 300 ps and its dclk pin at about 420 ps, and
  hold the dclk-to-lclk offset at every lane's pins to 120 +/- 15 ps. The lane's crossing flops
  hang on taps of their own and are closed to 85 ps at the nominal offset, which leaves 15 ps for
  the top's spread.
- The top's tree step balances the mean offset of the eight lanes for the specification's 120 ps,
  on its own correction for the global route, and adds a trim buffer to a branch only for a
  shortfall of 10 ps or more. Each lane's offset is then set on the global route by the sizes of
  the lane's two drivers (*Deodar-JTX specification*, section 8.1). Routing moves each lane's
  offset on its own, so the top's ECO stage measures the offsets again on the routed extraction
  and trims each lane that lies more than 8.35 ps from the target (section 7.4). The offsets of the
  delivered release on the global route and on the routed extraction, before and after the ECO,
  and any trim buffer that the ECO placed are given in the record *Release 1.3*.
- The top balances its own registers and memories to the lane flops, that is to the lane pins
  plus the middle of the lane's own insertion range, and not to the lane pins.
- Each lane's ``tclk`` pin takes the top's lclk root after its test multiplexer, which carries
  tclk in test mode. The connection is in the RTL, and the tree step hangs each pin on the net of
  its lane's ``lclk`` pin (*Deodar-JTX design review*, section 4). In function the lane's txclk
  multiplexer deselects the pin, and the lane's functional constraints disable the multiplexer's
  tclk arc.
- The tree step delays the pclk root so that the pclk registers arrive at the mean insertion of
  the lclk and dclk registers, on which the shift budgets are set.

The lane's constraints give its clock pins the arrivals listed below in ps as source latencies. The
typical and fast figures scale the slow ones by 0.70 and 0.50. In function the dclk pin takes a
window of 15 ps either side of its nominal arrival, 120 ps after lclk at SS, so that the lane's
paths between lclk and dclk are timed across the whole window that the top holds. In shift the
``dclk`` pin takes a test clock of its own. tclk is defined on the ``tclk`` and ``lclk`` pins at
the lclk pin's arrival, and ``tclk_dclk`` on the ``dclk`` pin from 40 ps before to 30 ps after it,
because tclk enters the top's dclk root behind the divider and the two pins then differ only by the
trees below their multiplexers. Each shift port is timed on the test clock of the tree that serves
it.

=======  ==============  ==============  =========================  ===============
Corner   lclk pin, func  dclk pin, func  tclk and lclk pins, shift  dclk pin, shift
=======  ==============  ==============  =========================  ===============
SS       300             405 to 435      300                        260 to 330
TT       210             279 to 309      210                        170 to 240
FF       150             195 to 225      150                        110 to 180
=======  ==============  ==============  =========================  ===============

The flat check does not report the arrivals at the lane pins in shift, so it does not compare the
shift window with the top.

3 dclk phase, SYSREF and trigger
================================

3.1 Port budgets
----------------

The budgets of the alignment ports are listed below. Each budget counts from the named clock at
the block's registers (section 2.1), and the minimum of every one is 0 ps. The slacks at these
ports in the sign-off and the flat timing of both levels are given in the record *Release 1.3*.

============  =========  =====  ===========
Port          Direction  Clock  Budget (ps)
============  =========  =====  ===========
sysref        in         lclk   450
dclk_phase    out        lclk   450
trigger       in         dclk   985
============  =========  =====  ===========

3.2 Trigger timed by dclk_phase
-------------------------------

``dclk_phase`` is 1 in each lclk cycle that ends on a rising dclk edge, also through a link
reset and a divider hold. The source of ``trigger`` runs on lclk, so it must launch ``trigger``
only on lclk edges that are rising dclk edges. A simple source loads its ``trigger`` register
only at the edges at which it samples ``dclk_phase`` at 1. The path into that load enable has the
450 ps of the ``dclk_phase`` budget, and the path from the register to the block's pin has the
985 ps of the ``trigger`` budget.

The source must follow ``dclk_phase`` in every cycle and never count lclk edges from one sample,
because a link reset and an alignment on the other dclk phase both move the divider. dclk reaches
the block's registers later than lclk, so a ``trigger`` launched on lclk at a rising dclk edge
must not arrive before dclk does, since the 0 ps minimum counts from dclk. The bench run
``align_trigger`` times the trigger from ``dclk_phase`` after resets of several lengths.

Let T0 be the rising dclk edge at which the block first samples ``trigger`` at 1 after 0. The
delays that follow are listed below (*Deodar-JTX interface*, section 10.4).

=============================================================  ==========================
Delay                                                          Cycles
=============================================================  ==========================
T0 to the start of the lanes' ``trigger_dclk`` cycle           1 dclk
T0 to the start of the first data slot that can be injected    2 dclk
T0 to the lane's edge that takes the first injected word       3 dclk, or 4 after slot 32
=============================================================  ==========================

3.3 SYSREF
----------

Let E0 be the lclk edge at which the block first samples ``sysref`` at 1 after 0. The edge is
taken when SYSREF_CTRL.ARM or SYSREF_CTRL.CONTINUOUS is 1 in the lclk cycle after E0 and no edge
was taken in the five lclk cycles before E0. The events that follow are listed below.

======  ==========================================================================
Edge    Event
======  ==========================================================================
E0+3    the divider holds instead of toggling, when the schedule must restart on the other dclk phase
E0+4    ``align_dclk`` rises at the lane ports (high until E0+6)
E0+5    ``align_lclk`` rises at the lane ports (high until E0+6)
E0+6    rising dclk edge that starts slot 0, ARM is cleared, SYSREF_TAKEN is set, and REALIGNED when a phase changed
======  ==========================================================================

The delay from E0 to the start of slot 0 is 6 lclk cycles whatever the dclk phase was. An event
that changes the schedule phase or the dclk phase damages the line data until the next
multiblock start. A SYSREF edge a whole number of schedules (66 lclk cycles) after the previous
one changes neither, so a periodic SYSREF at such a period can run with CONTINUOUS set.

3.4 Alignment of the two blocks
-------------------------------

Each block sets its own dclk phase. After a link reset the phase follows the release of the
synchronized ``rst_n``, and ``rst_n`` is asynchronous at the pin, so two blocks released by one
``rst_n`` can leave reset one lclk cycle apart with their dclk phases opposed. The two blocks are
aligned by one SYSREF event that both take at the same edge E0. Each then holds its divider where
needed and starts slot 0 at E0+6, so both run on the same dclk phase with the same schedule and
multiblock count. After that their ``dclk_phase`` outputs are equal in every cycle, which the
chip can compare to check the alignment.

Both blocks must be armed before the edge, and both must sample it at the same lclk edge. The
chip's SYSREF and lclk distribution must therefore meet the 450 ps setup and the 0 ps hold at both
blocks for one edge. The specification gives no budget for the lclk skew between the two blocks,
which only has to leave both inside that window for the same edge. A reset of one block's ``rst_n``
alone takes that block out of alignment until the next SYSREF event.

One ``trigger`` source can serve both aligned blocks, timed by either block's ``dclk_phase``, and
then both take it at the same T0. Playback is started by writing PLAY over each block's own APB
slave, and each write crosses from pclk to dclk on its own, so the two blocks cannot be relied
on to start playback in the same cycle. The block offers no synchronous start across blocks.

4 Resets
========

4.1 Reset inputs
----------------

Three asynchronous active-low resets enter the block. Each is synchronized inside its domain,
and every flop uses the result as a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. The clocks of a domain must therefore run while its reset is asserted. The
resets are listed below.

=========  ==================  =================================================================
Reset      Domain              Clocks that must run while it is asserted
=========  ==================  =================================================================
rst_n      link (lclk, dclk)   lclk, from which the divider keeps dclk running
presetn    APB (pclk)          pclk
txrst_n    serializer (txclk)  txclk0 to txclk7 for the lanes, and lclk for the top's dclk synchronizer
=========  ==================  =================================================================

4.2 Link reset release
----------------------

The release of ``rst_n`` is timed from edge r, the third lclk edge that samples ``rst_n`` high.
The events that follow are listed below (*Deodar-JTX interface*, section 11.1).

=========  ===================================================================
Edge       Event
=========  ===================================================================
r          the top's lclk logic leaves reset
r+1        the divider is cleared, so r+2, r+4 and so on are rising dclk edges
r+10       ``lrst_n`` rises at the lane ports
r+12       ``drst_n`` and ``align_dclk`` rise at the lane ports
r+13       ``align_lclk`` rises at the lane ports
r+14       slot 0 starts in every lane and in the top's schedule copy
=========  ===================================================================

The alignment event after a link reset is automatic, so the eight lanes start aligned, and it
sets neither SYSREF_TAKEN nor REALIGNED. Which APB accesses around the release end with PSLVERR
is given in *Deodar-JTX interface*, section 11.1.

4.3 Each reset alone
--------------------

What a reset of one input alone does is listed below (*Deodar-JTX specification*, section 2.4,
and *Deodar-JTX interface*, section 11). Each case is a bench run (``reset_link``, ``reset_apb``
and ``reset_tx``).

=========  ==============================================================  ==============================================
Reset      Effect                                                          Not affected
=========  ==============================================================  ==============================================
rst_n      Every top and lane register returns to its reset value, PLAY    The sample memory's contents, the divider and ``dclk_phase``
           is 0 afterwards, ``in_ready`` and ``ser_data`` are 0, and
           INVERT is cleared. Waiting APB accesses end with PSLVERR,
           and ``irq`` is 0.
presetn    The pclk half of the APB slave is reset. PREADY, PSLVERR,       Playback, the lanes, the link domain and every register
           PRDATA and ``irq`` are 0. The first access after the release
           waits for the dclk half to be idle and then completes.
txrst_n    Every phase FIFO's read side is reset, ``ser_data`` is 0 (all   APB access, the lanes' schedule, the multiblock phase on the line and INVERT
           ones with INVERT at 1) and LANE_STATUS.TX_RESET is set.
           Playback holds while the top's copy is asserted and 8 dclk
           cycles after, and no row is skipped. Each FIFO restarts at
           its start level.
=========  ==============================================================  ==============================================

4.4 Reset order
---------------

The specification requires no order, since each reset acts alone. The four-state reset simulation
passes with the three resets released together, with ``presetn`` first and ``txrst_n`` last, and
with ``presetn`` last. Each reset must stay low for at least its minimum low time
(*Deodar-JTX interface*, section 11).

The order below is assumed for bring-up on the chip.

1. Start lclk, pclk and txclk0 to txclk7 with all three resets low.
2. Release ``rst_n`` and ``presetn`` in either order.
3. Start the first APB access at the sixth pclk edge after ``rst_n`` rises or later
   (*Deodar-JTX interface*, section 11.1), then configure, with INVERT set in every lane whose
   serializer legs are swapped (section 4.5).
4. Release ``txrst_n`` once the serializer clocks are stable, because each phase FIFO takes its
   start level once after its own release, and a serializer clock that is still settling can run
   it empty (FIFO_ERR).
5. Arm SYSREF and send one SYSREF edge to both blocks (section 3.4), then set PLAY.

4.5 Line polarity
-----------------

LANE_CTRL.INVERT (*Deodar-JTX interface*, section 7) complements every bit of a lane's
``ser_data``. It is meant for a board or package that swaps the P and N legs of a serializer
lane. Setting INVERT in that lane restores the line that the receiver expects, and a receiver
that inverts the polarity itself sees the line of INVERT at 0. A change applies from a whole
32-bit word, and the first word with the new value leaves on the third or fourth txclk edge after
the lane acknowledges the write. INVERT is meant to be written during configuration, before PLAY
is set. A change while the lane sends is allowed (*Deodar-JTX interface*, section 12), and the
receiver then sees the polarity change from that word on.

The line of a lane whose INVERT is 1 during each reset and after an underflow is listed below.

========================================  ========================================================
Condition                                 ``ser_data`` of a lane with INVERT at 1
========================================  ========================================================
serializer reset (``txrst_n``)            all ones during the reset and until the read side starts, INVERT kept
phase FIFO underflow                      all ones until the read side reaches its start level again
link reset (``rst_n``)                    0 during the reset and until the read side starts, with at most one all-ones word as it enters reset
after a link reset                        INVERT reads 0 and must be written again
========================================  ========================================================

On a lane with swapped legs and INVERT at 1, the receiver therefore sees 0 words during a
serializer reset and after an underflow, as on a lane without a swap. A link reset clears INVERT,
so from that reset until INVERT is written again the receiver sees all ones on that lane until its
read side starts, and then the complement of the lane's data. The top asserts the lanes' ``lrst_n`` and ``drst_n`` together,
so the value that LANE_CTRL reads is always the value in use.

5 Power
=======

5.1 Supply pins and straps
--------------------------

The block has one supply domain, with the nets VDD and VSS. Its supply pins are the top's M7
straps, which cover the whole die, and the chip's grid lands on them from M8 or above. The
straps of both levels are listed below, from the grid scripts of each level.

=====  =====  ===========  =============  ==========  ===================================================
Level  Layer  Width (um)   Spacing (um)   Pitch (um)  Use
=====  =====  ===========  =============  ==========  ===================================================
top    M7     0.544        0.096          10.8        the block's supply pins, over the whole die
top    M6     0.288        0.096          5.4         the top's standard-cell areas
top    M5     0.12         0.072          5.4         the top's standard-cell areas, and the macros' M4 pins
lane   M6     0.288        0.096          5.4         the lane's supply pins, none in the north third
lane   M5     0.984        0.072          5.4         the whole lane, and alone in the north third
=====  =====  ===========  =============  ==========  ===================================================

The top's M7 straps land on the lanes' M6 pins. The north third of every lane has no M6 strap and
is fed through its M5 straps alone.

5.2 IR drop
-----------

The static drop limit is 2.5% per rail for the whole block, split between the levels because
their drops add. The shares are listed below.

=====  =====
Level  Share
=====  =====
lane   1.0%
top    1.5%
=====  =====

In the top's IR run each lane draws the power of its own run at the sustained workload, so the
drop that lane current causes in the top's grid is counted against the top's share, as
*Deodar-JTX specification*, section 9, requires. The worst drops of the two levels, added, must
lie within the 2.5%. The drop on each rail of both levels for the delivered release is given in
the record *Release 1.3*, and the top's drops are estimates (section 8). The specification does
not say where the block's 2.5% is counted from. It is assumed to start at the top's M7 pins, so
that the drop of the chip's grid down to those pins is the chip's own and lies outside the 2.5%.

5.3 Sample macro power
----------------------

The sample macros are ``fakeram_256x64``, a stand-in from the kit, and the specification takes
each as 3 mW. In the top's power and IR runs each macro draws its Liberty power at the sustained
workload with the 3 mW added, and each lane counts with the power of its own run at the same
workload. The power of each macro, and the top's power at TT with its split between the macros,
the lanes and the top's own cells, are given for the delivered release in the record
*Release 1.3*. They are estimates (section 8). When the chip uses a real memory, its power must
be compared with the largest macro power given there, and the top's IR run repeated if it is
higher.

6 Scan
======

6.1 Scan ports
--------------

The scan ports are listed below. In shift every input and output of the block has a budget of
3.0 ns on tclk.

==========  =====  ===  ===========================================================
Port        Width  Dir  Function
==========  =====  ===  ===========================================================
tclk        1      in   shift clock, 100 MHz, held at 0 in function
test_mode   1      in   1 selects tclk at every clock root, 0 in function
scan_en     1      in   1 shifts every chain and enables every clock gate
scan_in     36     in   bits 4N to 4N + 3 for lane N, bits 32 to 35 for the top
scan_out    36     out  bits 4N to 4N + 3 for lane N, bits 32 to 35 for the top
==========  =====  ===  ===========================================================

Two blocks give 72 chains at the chip. How the chip shares its tester pins between them is the
chip's choice.

6.2 Chains
----------

Every flop is scanned except the divider and the first stage of every synchronizer. Each lane has
four chains and the top four. The chains are stitched by location after global placement, and each
is within 10% of its level's mean length. A chain takes the flops of one clock tree, and within it
those of one clock-gate branch, before it moves on. Every scan flop (SDFH) inverts, so a chain of
odd length returns its input inverted, and the scan shift simulation reads each chain's length and
inversion.

The flow's scan trace checks the chains after stitching, and the scan shift simulation runs
through all 36 chains of the final netlists, the top with eight copies of the lane. The length of
every chain and the result of the simulation for the delivered release are given in the record
*Release 1.3*.

6.3 Test-mode sequence
----------------------

The shift constraints hold ``lclk``, ``pclk`` and txclk0 to txclk7 at 0, and ``test_mode`` and
``scan_en`` at 1. The tester holds the three resets inactive while the chains shift. The order
below is assumed, because the specification states none and a clock multiplexer that switches
while both of its clocks run can make a short pulse.

1. Stop lclk, pclk and txclk0 to txclk7 low, and keep ``rst_n``, ``presetn`` and ``txrst_n``
   high.
2. Set ``test_mode`` to 1. tclk then reaches the lclk, dclk and pclk roots of the top and the
   txclk root of every lane.
3. Set ``scan_en`` to 1.
4. Run tclk at up to 100 MHz. The bench changes ``scan_in`` and samples ``scan_out`` on the
   falling edge.
5. To return to function, stop tclk low, set ``scan_en`` and then ``test_mode`` to 0, restart the
   functional clocks and apply all three resets, since every scan flop holds shifted data.

6.4 Lockup latches
------------------

A chain that passes from one clock tree to another gets a lockup latch (``DLLx1``, named
``scan_lockup_<chain>_<n>``), because the trees are balanced only in function. The latch is
clocked from the tree that it leaves and is transparent while that clock is low, so it holds the
bit for the half cycle in which the next tree may still be late. The lockup latches of both
levels for the delivered release, with the chain and the trees that each joins, are given in the
record *Release 1.3*.

6.5 Scan timing
---------------

Shift timing is judged by the top's sign-off and by flat timing of both levels in shift at all
three corners, and the figures of the delivered release are given in the record *Release 1.3*.
The top's sign-off takes one lane view for each corner for both modes, so it times shift with the
lane's functional view as well. The lanes' shift paths to the top's ``ser_data`` ports are
therefore timed only by flat timing in shift (*Deodar-JTX design review*, section 4, case C2).

Capture is not a timed mode. The block's two modes are function and shift, and no constraint
times a capture pulse with ``test_mode`` at 1 and ``scan_en`` at 0, so its timing at the chip's
test rate is open. Two of the top's chains end on crossbar data registers without reset, so
``scan_out[35:34]`` is unknown in function after reset. It is read only in shift.

7 Hand-off views
================

7.1 Layout of the views
-----------------------

``make handoff`` writes the views into ``build/handoff/<level>/``, where ``<level>`` is
``jtx_lane`` or ``deodar_jtx``, from each level's routed database and the sign-off run that judged
it. ``make signoff`` runs it last. A manifest beside the views names each file's level, view,
mode, corner and source, the sign-off run with its verdict, and the commit. The manifest is
authoritative for the file names and their origin, and these notes do not repeat them.

The hand-off of the delivered release, with its checks of the manifest and of the lane's LEF
against its GDS, is given in the record *Release 1.3*.

7.2 Views
---------

The views of each level are listed below. The corners are the kit's SS, TT and FF, called slow,
typical and fast in the flow.

=======  ======================================================  ===========  ==================================
View     Contents                                                Modes        Corners
=======  ======================================================  ===========  ==================================
GDS      the lane, and the top merged with the lanes             none         none
LEF      the lane's abstract with the M6 north band open, and    none         none
         the top's
Liberty  lane and top, the top's timed with the lane's view of   func, shift  SS, TT, FF
         the same mode and corner
Netlist  routed lane and top, each with and without supply pins  none         none
SPEF     routed lane and top, from the sign-off extraction       none         SS, TT, FF
SDC      the mode files of both levels as committed              func, shift  all, the lane's by a variable
SDC      the constraints as the timer applied them               func, shift  SS, TT and FF for the lane, SS for
                                                                              the top
=======  ======================================================  ===========  ==================================

7.3 Use of the views
--------------------

The chip integrates ``deodar_jtx`` only. The lane's views are handed over because they are the
views on which the top was built and timed.

- The merged GDS holds no layout for the 16 sample macros, because the kit has none for
  ``fakeram_256x64``. The chip must supply the memory layout, and a memory with other pins, size
  or timing needs the top to be built again.
- The Liberty views are timing models of the routed level with its clocks propagated and no
  source latency, so each arc holds the level's own insertion. Each is written in a session of
  one mode and one corner, and the mode's constraints are read there without their
  ``set_driving_cell``, which the timing model would otherwise fold into every arc.
- The lane's functional view holds ``test_mode`` and ``scan_en`` at 0, so ``ser_data`` is related
  to txclk alone and the ``tclk`` pin has no arc. Its shift view gives each clock pin a test clock
  of its own with that pin's arrival, so that every arc names its own pin. Both views keep the
  setup and the hold check at the lane's scan ports.
- Each level has one SDC file for each mode, ``constraints/<level>_func.sdc`` and
  ``constraints/<level>_shift.sdc``. The files ``constraints/<level>_flow.sdc`` serve the flow
  only.
- The lane's SDC files choose their pin arrivals by corner from the variable ``SIGNOFF_ROLE``
  (slow, typical or fast), and take the slow figures when it is not set.
- The mode SDC files read the sign-off command's SDC helpers to find the reference register of
  each port budget, so they load only where that command is installed. The applied constraints
  hold the resolved values and need no helper.

7.4 Status
----------

Only ``SIGNOFF PASS`` from the sign-off command at every level, together with the project's own
checks, counts as sign-off. The project's own checks are flat timing of both levels in both modes
at three corners, the hold-cell share of each level, the scan shift through all chains, the
reset simulation of the netlists and the well-tap check of the merged GDS. The verdicts of both
levels, their worst slacks and the results of these checks for the delivered release are given
in the record *Release 1.3*.

The top's ECO stage (``make deodar_jtx-eco``, record *Routed-top ECO*) trims the lane offsets
(section 2.3). ``make signoff`` runs it once on each routed database before the top's sign-off.

8 Estimates
===========

The figures that rest on the typical-only model of the sample macros (``fakeram_256x64``, whose
delays and setup and hold checks the top's constraints derate by 10%) or on an abstract are
listed below. Each is an estimate, and each is given in the record *Release 1.3*. An abstract
here is the lane's LEF and Liberty views, on which the top is built and timed, or a lane taken as
a fixed load at its pins. Figures that only read the lane's outline or pins from its abstract,
such as the outlines and lane ranges of section 1, are exact and are not listed.

===============================================  ================================================================
Figure                                           Rests on
===============================================  ================================================================
Mean clock arrivals at the top's port registers  lane clock pins as fixed loads
Top setup and hold, both modes, every corner     lane views, and sample macro timing on paths at a macro
Slacks at the top's ports in its sign-off        lane views
Top slew at SS, worst pin                        lane pins as fixed loads
Top IR drop                                      macro power of the typical-only model, each lane as a fixed load
Top power at the sustained workload, TT          macro power of the typical-only model, each lane as a fixed load
===============================================  ================================================================

The clock figures of the flat check (section 2.2) are measured on the netlists of both levels,
with the sign-off extraction of both, and do not rest on an abstract. The clock paths that they
measure pass no sample macro. The lane's own figures rest on neither model.
