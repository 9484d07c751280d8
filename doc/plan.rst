========================
Deodar-JTX specification
========================

1 Design
========

Deodar-JTX is an eight-lane JESD204C transmitter with error injection for a link test
instrument. It plays sample patterns from its own memory as eight 64b/66b lanes and can corrupt
the data before and after the sync-header parity, so that the error detection of a converter or
receiver under test can be exercised. It is built in ASAP7 for a link clock of 1,117.19 MHz
(35.75 Gb/s per lane over 32 bits). The chip carries two copies, one per eight-lane link.

The design has two levels. The top, ``deodar_jtx``, holds the sample memory, the playback
controller, the transport crossbar, the APB4 slave and the clock and reset logic. Eight copies of
the hardened partition ``jtx_lane`` (``u_lane0`` to ``u_lane7``) each turn a stream of 64-bit
words into a 32-bit serializer stream. The constraints, flow configurations and sign-off
configurations of each level carry its name.

Data flows from north to south. Rows leave the memory row at the north edge, pass the crossbar at
the centre and reach the lanes, which stand in one row along the south edge beside their
serializers. Every port and register is specified in the document *Deodar-JTX interface*.

Times are given in ns or ps at the slow corner (SS, 0.63 V, 100 C) unless a corner is named.
Delays counted in cycles name their clock. Lengths are in um and areas in um\ :sup:`2`.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The clocks are listed below under their SDC names. The setup uncertainty is 3% of each period
and the hold uncertainty is 8 ps for every clock.

=================  ==========================================  ===========  ==========  ======
Clock              Source                                      Period (ns)  Setup (ps)  Mode
=================  ==========================================  ===========  ==========  ======
lclk               port ``lclk``                               0.8951       26.9        func
dclk               lclk divided by 2 at the top                1.7902       53.8        func
txclk0 to txclk7   ports ``txclk0`` to ``txclk7``              0.8951       26.9        func
pclk               port ``pclk``                               10.0         300         func
tclk               port ``tclk``                               10.0         300         shift
=================  ==========================================  ===========  ==========  ======

lclk and dclk are synchronous, and every path between them is timed in one lclk cycle. The eight
txclk clocks have the lclk frequency and an unknown phase, and are asynchronous to lclk and to
each other. At the lane each is called ``txclk``. pclk is asynchronous to all other clocks.

There are two modes. In ``func`` the pins ``test_mode`` and ``scan_en`` are held at 0. In
``shift`` both are held at 1 and tclk is the only clock.

2.2 Divider and dclk phase
--------------------------

The divider is one lclk flop clocked from the ``lclk`` port ahead of the test clock multiplexer
and the balanced tree. dclk is created on the output of the buffer ``u_clock_reset/u_dclk_buf``
that follows it. A rising dclk edge is the lclk edge at which the divider goes from 0 to 1.

The divider toggles through every reset, so dclk keeps running while the link is in reset. It is
forced to 0 one lclk cycle after the synchronized ``rst_n`` is released, which fixes the dclk
phase after reset. The divider is unknown in a four-state simulation until that clear and defined
after it. It also holds its value for one lclk cycle when a SYSREF edge asks for an alignment on
the other dclk phase (section 4.4). That dclk cycle then lasts three lclk cycles, which is longer
than the timed case.

The output ``dclk_phase`` shows the divider phase to the source of ``trigger``, which is timed on
dclk (*Deodar-JTX interface*, section 10.3). It is an lclk register that learns of a clear or a
hold one cycle ahead, which is why the clear comes one cycle after the release.

2.3 Resets
----------

Three asynchronous active-low resets enter the block. Each is synchronized inside its domain by a
``jtx_sync``, and every flop uses the result as a synchronous reset, because no ASAP7 scan flop
has an asynchronous reset. The resets are listed below.

=========  ====================  ===============================================================
Reset      Domain                Distribution
=========  ====================  ===============================================================
rst_n      link (lclk, dclk)     synchronized into lclk, released to each lane as ``lrst_n`` 10 cycles later, registered once more in the lane
presetn    APB (pclk)            synchronized into pclk, and from there into dclk
txrst_n    serializer (txclk)    synchronized into each lane's own txclk, and once into dclk
=========  ====================  ===============================================================

The lane registers ``lrst_n`` once more before it reaches its lclk flops, because the port leaves
too little of the cycle for a fanout of about 2,000 flops. The lane's lclk logic therefore enters
and leaves reset one lclk cycle after ``lrst_n``, and nothing at its ports moves. The dclk reset is
made in the lclk domain. It is released 9 lclk cycles after the lclk reset and registered in a dclk
flop for the top and in a second one for the lanes (``drst_n``). Every dclk flop therefore sees at
least four rising dclk edges with its reset asserted after the divider starts. The lanes' lclk
reset is released 10 lclk cycles after the top's. The lanes' lclk logic samples their dclk launch
registers, and in a four-state simulation those are reset only once dclk runs from the cleared
divider, so an earlier release let unknown values into the lanes' lclk registers. The count is
even, so the lanes keep their phase to dclk. The release times at
the lane ports are given in *Deodar-JTX interface*, section 11.1.

Every clock-gate enable is the functional enable OR the domain's reset, so every gated flop is
clocked while its reset is asserted. While a domain is in reset, every port that it serves
refuses transfers. A lane holds ``in_ready`` low and takes no configuration request while
``drst_n`` is asserted, and an APB access ends with PSLVERR while the link domain is in reset.

2.4 Reset of one domain alone
-----------------------------

A reset of ``rst_n`` alone returns the link domain of the top and of all lanes to its reset
state. Every top and lane register, the segment table, the schedule, the scrambler and the
injectors are cleared, and PLAY is 0 afterwards, so playback waits for software. The sample
memory keeps its contents. The divider keeps running, and the first alignment event follows
automatically as the dclk reset ends, so all lanes start aligned. The read side of each phase
FIFO is reset by the lane's lclk reset synchronized into txclk, and LANE_CTRL.INVERT is cleared,
so ``ser_data`` is 0 during the reset and the FIFO restarts at its start level afterwards. On the
APB side an access that is waiting ends with PSLVERR. Until the pclk half has seen the link up and
the acknowledge low, every access ends with PSLVERR, and the dclk half starts none until it has
seen the request low.

A reset of ``presetn`` alone resets the pclk half of the APB slave and nothing else. Playback, the
lanes and all registers carry on. An access that the dclk half had already started completes (a
write takes effect) and its acknowledge is dropped unused. The dclk half starts no access while it
sees the APB domain in reset. After the release the pclk half raises no request until it sees the
dclk half idle, through a level that the dclk half clears when it takes a request and sets when it
is back in its idle state. The first access after the release therefore waits and then completes
normally, with its own data.

A reset of ``txrst_n`` alone resets the read side of every phase FIFO. ``ser_data`` is 0 during
the reset, or all ones in a lane whose LANE_CTRL.INVERT is 1, because the serializer reset does
not clear it. The sticky bit LANE_STATUS.TX_RESET is set, and each FIFO restarts at its start
level after its own synchronized release. The top synchronizes ``txrst_n`` into dclk once. While that
copy is asserted and for 8 dclk cycles after, the row address, the macro enables, the advance
enable and every lane's ``in_valid`` are held. The row already read when the hold begins is not
dropped, so no row is skipped. The lanes keep their schedule and send zero words meanwhile. Words
that had already entered a lane when the hold took effect are lost with the FIFO contents. The
multiblock phase on the line is kept, because the write side is not reset.

The outcome of an access during and right after each reset is given at the ports in
*Deodar-JTX interface*, section 11.

3 Units
=======

3.1 Top
-------

The top units are listed below.

==================  ========================  =====================================================
Unit                Clock                     Function
==================  ========================  =====================================================
jtx_clock_reset     lclk, dclk, pclk, tclk    divider, test clock multiplexers, reset synchronizers
jtx_apb             pclk, dclk                APB4 slave, top registers, handshake to dclk
jtx_align           lclk, dclk                SYSREF capture, schedule, alignment and trigger strobes
jtx_sample_memory   dclk                      16 ``jtx_sram_256x64`` macros, rank select, write port
jtx_playback        dclk                      segment table walk, row address, advance enable
jtx_crossbar        dclk                      16 x 16 select of sample pairs, control bits
jtx_lane_bus        dclk                      configuration bus to the eight lanes
==================  ========================  =====================================================

3.2 Lane
--------

The lane units are listed below in the order of the data.

==================  ========================  =====================================================
Unit                Clock                     Function
==================  ========================  =====================================================
jtx_lane_input      dclk                      33-slot schedule, ``in_ready``, input register
jtx_scrambler       dclk                      self-synchronous 1 + x^39 + x^58, 64 bits a word
jtx_injector        dclk                      data injector, 64-bit masks
jtx_lane_crossing   dclk to lclk              64-bit launch register, halves captured on lclk
jtx_block_builder   lclk                      64b/66b blocks, sync word, CRC-12 and FEC parity
jtx_injector        lclk                      block injector, 66-bit masks
jtx_gearbox         lclk                      66 bits to 32 bits
jtx_phase_fifo      lclk to txclk             eight 32-bit words, Gray pointers, line polarity
jtx_lane_regs       dclk, lclk                configuration and status
==================  ========================  =====================================================

The parameter ``MASK_DEPTH`` sets the depth of both mask tables. It is 21 (section 11). The top
instantiates the lane without a parameter override.

4 Pipeline
==========

4.1 Top
-------

Playback reads one 512-bit row per dclk cycle, which holds 16 sample pairs. The dclk stages from
the macro read to the lane's input register are listed below.

=====  ===============================  ===================
Stage  Register                         Unit
=====  ===============================  ===================
1      macro output (registered read)   jtx_sample_memory
2      read register                    jtx_sample_memory
3      crossbar register (``in_data``)  jtx_crossbar
4      lane input register              jtx_lane_input
=====  ===============================  ===================

Crossbar output N feeds lane N/2 rounded down, in ``in_data[31:0]`` for even N and in
``in_data[63:32]`` for odd N. Each output is one AND-OR level over the 16 pairs of the read
register, with a one-hot copy of its select. The default select follows the converter-to-lane
mapping rule for L = 8, M = 16 and NP = 16 of the reference *Generic JESD204B block designs*,
section *Generic Tx path*.

4.2 Lane
--------

The lane's registers on the data path are listed below per clock, from the input register to the
serializer pins.

=====  =====  ========================================================  ============================
Clock  Stage  Register                                                  Unit
=====  =====  ========================================================  ============================
dclk   1      input word, and the data mask for it                      jtx_lane_input, jtx_injector
dclk   2      launch register, scrambled word XOR mask                  jtx_lane_crossing
lclk   1      capture register, low half then high half                 jtx_lane_crossing
lclk   2      half-block with its sync header bit                       jtx_block_builder
lclk   3      half-block XOR block mask                                 jtx_block_builder
lclk   4      phase FIFO entry, written from the gearbox shift network  jtx_gearbox, jtx_phase_fifo
txclk  1-2    write pointer synchronizer                                jtx_phase_fifo
txclk  3      ``ser_data`` register                                     jtx_phase_fifo
=====  =====  ========================================================  ============================

The scrambler lies between the first two dclk stages, and its state takes the scrambled word
before injection. The capture register takes the low half in the first lclk cycle of a dclk cycle
and the high half in the second. The lane keeps the phase in an lclk flop that ``align_lclk``
reloads. The strobes that mark a new word on lclk (the block injector's unit load, the multiblock
start and the restart) come instead from a dclk flop that toggles at every rising dclk edge,
compared with its lclk copy. They are high in exactly the first lclk cycle of each dclk cycle,
also in the three lclk cycles of a divider hold, in which the phase flop is wrong until
``align_lclk`` reloads it. A hold can therefore damage the line until the next multiblock start,
but never gives a word two blocks. The CRC-12 and FEC parity registers take the 32 payload bits of the capture register in
each lclk cycle. Their next state is an XOR of up to about 40 terms and stays within one lclk
cycle. The read side of the phase FIFO starts when the synchronized write pointer is START_LEVEL
(2) words ahead of its read pointer, and then reads one word per txclk cycle.

The read side also sets the line polarity. The lclk copy of LANE_CTRL.INVERT (``line_invert``)
enters txclk through the synchronizer ``u_invert_sync``, and each of the 32 bits ahead of the
``ser_data`` register is XORed with the one synchronized bit. This covers the word read from the
FIFO and the zero word that the read side sends in reset, in the start wait and after an
underrun. With INVERT at 1 every line bit is therefore the complement of its value with INVERT
at 0, after the synchronizer's latency, and a receiver with its own polarity inversion sees the
line of INVERT at 0. All 32 bits take the same synchronized value, so a change applies from a
whole word. The first word with the new value leaves on the third or fourth txclk edge after the
lclk copy is written, and which word is the first is free.

4.3 Flow control and schedule
-----------------------------

Flow control is a plain stall. Every lane and the top count the same 33-slot dclk schedule. A
lane's ``in_ready`` is a register that is 1 in slots 0 to 31 and 0 in slot 32. The top takes the
AND of the ready of the enabled lanes as the advance enable of the read register and the crossbar
register. Every enabled lane therefore takes the same word in the same cycle. In each data slot a
lane processes one word, which is an all-zero word when no word is offered, so the line pattern
is fixed by the schedule at 32 words per 33 dclk cycles (969.7 words per 1,000 dclk cycles).

The row address and the macro chip enables follow the next cycle's advance, which the top
predicts from its own copy of the schedule. The macros therefore read only in a cycle that is
followed by an advance, no row waits at the macro outputs, and the playing rank is idle in the
cycle before every stall slot. A lane whose ready differs from the top's copy sets the sticky bit
STATUS.SCHED_ERR. Playback holds while no lane is enabled and during a serializer-reset hold.

4.4 Alignment
-------------

An alignment event restarts the schedule and the block and multiblock counts in every lane and in
the top's copy. The top issues it only on a rising dclk edge. When a SYSREF edge asks for an
alignment on an lclk edge that is not a rising dclk edge, the divider holds for one lclk cycle
first. The alignment then takes effect 6 lclk cycles after the edge that samples SYSREF, whatever
the dclk phase was, so the delay from SYSREF to the multiblock start is the same after every
reset. ``dclk_phase`` and the lanes' strobes follow the held divider. The top sends each lane a
dclk strobe and an lclk strobe of the same event through equal pipelines.

5 Registers
===========

The APB map is 64 KB and holds the sample memory, one 1 KB window for each lane and the top
registers. Every region and register is specified in *Deodar-JTX interface*, sections 4 to 8.

LANE_CTRL is held twice in the lane. The dclk copy in ``jtx_lane_regs`` (``local_sync_mode``,
``scramble_enable``, ``local_invert`` and ``local_emb_length``) serves the read-back, and SCR_EN
is used from it. The lclk copies of SH_MODE, EMB_LEN and INVERT (``sync_mode``, ``emb_length``
and ``line_invert``) are the ones used, by the block builder and the phase FIFO. They are written
in one always block from the forwarded LANE_CTRL write, so their inputs come only from the lclk
forward registers. Let A be the dclk edge that takes ``cfg_req``. Both copies are written on lclk
edge A+2, the edge on which ``cfg_ack`` rises, so a read that follows the acknowledge returns the
value in use. The link reset clears both, and the top asserts ``lrst_n`` and ``drst_n`` together
for every link reset. A lane that saw ``lrst_n`` alone or ``drst_n`` alone would split the two
copies of INVERT exactly as it splits those of SH_MODE and EMB_LEN. After ``lrst_n`` alone the
lane uses the reset values while LANE_CTRL reads the written ones, and after ``drst_n`` alone
LANE_CTRL reads the reset values while the lane keeps using the written ones.

The read-back mask of the implemented LANE_CTRL bits, INVERT (bit 5) included, is 0xFF33.

6 Latency
=========

6.1 Definition
--------------

The latency of a sample is counted from the lclk edge at which its macro reads the row to the
txclk edge that launches the line word carrying the sample's first bit. It is expressed in lclk
cycles and rounded up. It must be at most 22 cycles and equal on all lanes within one cycle.

6.2 Derivation
--------------

The latency has a fixed part and a part that depends on the word's slot j (0 to 31) in the
schedule and on the sample's first bit b (0, 16, 32 or 48) in the word. The fixed part is listed
below for a word that meets no stall and no gearbox wait.

=========================================================  ===========
Part                                                       lclk cycles
=========================================================  ===========
Macro read to the read register (dclk)                     2
Read register to the crossbar register (dclk)              2
Crossbar register to the lane input register (dclk)        2
Input register to the launch register (dclk)               2
Launch register to the capture register                    1
Capture register to the half-block register                1
Half-block register to the block injection register        1
Block injection register to the phase FIFO entry           1
FIFO entry to the ``ser_data`` register                    4 + p
Fixed part                                                 16 + p
=========================================================  ===========

The fraction p (0 < p < 1) is the delay from the lclk edge that writes a FIFO entry to the next
txclk edge. The written pointer reaches the read side 1 + p cycles after the write. The read side
starts one cycle after the level reaches START_LEVEL, so the level then stays at 3 and every word
is loaded into ``ser_data`` 4 + p cycles after it was written. When the pointer synchronizer
settles one cycle late at the start, p lies between 1 and 2 for as long as the FIFO runs. Rounded
up, the fixed part is 17 cycles, or 18 after a late start.

Two terms depend on the position. A row that meets the stall slot on its way to a lane waits one
dclk cycle in the read register or the crossbar register. This adds 2 cycles to the words of
slots 0 and 1 and nothing to the others. In the gearbox, payload bit b of the block of slot j is
bit 66j + 2 + b of the multiblock on the line, and line word w leaves in the cycle w after the
first. The bit therefore waits floor((2j + 2 + b) / 32) cycles, which is 0 to 3. Together the two
terms give the spread listed below.

=======================================  =====  ==================
Case                                     Extra  Example
=======================================  =====  ==================
no stall, no gearbox wait                0      slot 2, b = 0
stall, first sample                      2      slot 0, b = 0
no stall, last sample of the schedule    3      slot 31, b = 48
stall, last sample                       3      slot 1, b = 48
=======================================  =====  ==================

The minimum is therefore 17 lclk cycles and the maximum 20, or 21 after a late start of the
phase FIFO, within the limit of 22. The lanes share the schedule, the stages and the start rule
of the phase FIFO. They differ only in p, so their latencies differ by at most one cycle.

7 Floorplan
===========

7.1 Lane
--------

The lane is a 1:2 rectangle at 56% utilization once routed. Its outline is derived from the cell
area A of the synthesized lane after its flops have been swapped for scan flops, which are larger.
Timing repair, the clock tree and hold buffers then add about 11% (run L9 went from 56.1% after
placement to 62.4% after global route), and a lane placed that full did not finish detailed
routing (run L10). The core area is therefore 1.11 A / 0.56, so a core of width W and height 2W
has W = sqrt(1.11 A / 1.12). The die adds a margin of 1.08 um on each side, and its width is
rounded up to a multiple of 0.27 um, so that the height, twice the width, is a whole number of
row pairs and the width a whole number of sites.

The outline of the lane at a depth of 24, from run L11 (section 11), is listed below.

==========================================  ====================
Quantity                                    Value
==========================================  ====================
Cell area A with scan flops                 3,192.4 um\ :sup:`2`
Core area 1.11 A / 0.56                     6,327.7 um\ :sup:`2`
Core width sqrt(1.11 A / 1.12)              56.25 um
Die width, with margins, rounded up         58.59 um
Die height                                  117.18 um
Utilization of the placed scan netlist      49.2%
==========================================  ====================

The outline has stayed at these figures since RTL freeze, so that the top's floorplan and the
lane's abstract do not move. The flow that closed the lane later adds about 24% to the globally
placed scan netlist, not 11% (run L54 went from 48.55% after global placement to 60.00% routed),
and the configuration carries that growth (``LANE_REPAIR_GROWTH`` of 1.24). The routed lane is
held near 56% in the fixed outline by the mask-table depth (section 11).

The dclk units are placed north, the crossing in the middle, the lclk units below and the phase
FIFO along the south edge, each in a band as tall as its share of the cell area. The
``ser_data`` output registers stand in a strip at the south edge beside their pins, because the
serializer budget leaves only about 45 ps at the slow corner. The input, configuration,
alignment, clock, reset and scan pins are on the north edge, and ``txclk``, ``txrst_n`` and
``ser_data`` on the south edge. The lane routes M1 to M6.

7.2 M6 band
-----------

The north third of every lane is a band in which the lane places no M6 wire or strap, and its
abstract leaves the band open on M6. The top runs crossbar outputs through it over the lane row
to the far lanes. M6 runs horizontally at a 64 nm pitch, so a lane of height H offers H / 3 /
0.064 tracks in its band, which is a third of its M6 tracks. The crossbar stands between lanes 3
and 4, so the band over lane 3 (and over lane 4) carries the 64 data bits and ``in_valid`` of the
three lanes beyond it, 195 wires. For a lane 117.18 um high the band holds 610 tracks, of which
these wires take 32%.

7.3 Top
-------

The top is about 3:1. Its width is set by the lane row and its height by the rows stacked from
south to north. The floorplan script reads the lane's outline from its abstract and derives the
die from it. The sizes are listed below for the lane of section 7.1 (58.59 x 117.18 um), as
placed in run T10.

=============================================  ================================
Item                                           Size (um)
=============================================  ================================
Lane row, 8 lanes and 7 channels of 10.8       8 x 58.59 + 7 x 10.8 = 544.32
Lane halo, west and east                       2 x 2.16, core 548.64
Core margin, west and east                     2 x 1.08
Top width                                      550.80
Core margin on the south edge                  1.08
Port buffer strip (``ser_data``, txclk)        3.78 (14 rows)
Halo under the lanes                           2.16
Lane row                                       117.18
Band between lanes and memory                  15.93 (59 rows)
Memory row and its halo, in whole rows         44.28
Core margin on the north edge                  1.08
Top height                                     185.49
=============================================  ================================

The top is therefore 2.97:1. The channels between lanes are at most 12 um wide. Lane 0
stands at the west end. The ``ser_data`` pins of lane N lie on the south edge under lane N. APB,
SYSREF, trigger, the clocks and the scan pins enter on the north edge near the centre. The top
routes M1 to M7.

7.4 Memory row
--------------

The 16 macros (``fakeram_256x64``, 16.72 x 42.0 um, pins on the west edge on M4) stand as eight
pairs. In each pair, the rank 0 macro is mirrored so that its pins face those of the rank 1
macro across a 10 um channel, which holds the column's read register, rank select and input
buffers. A pair is therefore 43.44 um wide, and the pairs stand 47.79 um apart. Four pairs stand
west and four east of a central gap of 170.7 um that holds the crossbar and the APB slave.
Every macro and lane keeps a halo of 2.16 um (eight rows), in which no standard cell or row is
placed. This covers the 2 um keep-out that the memories need.

8 Clocking
==========

8.1 Structure
-------------

A ``jtx_clock_mux`` selects tclk in test mode at every clock root. The top has one for lclk, one
for dclk after the divider and one for pclk. Each lane has one for its txclk and therefore takes
``tclk`` as a port. The divider stays on the lclk root ahead of its multiplexer and is not
balanced with the tree.

The top drives each lane's ``tclk`` pin from its lclk root, after the lclk root multiplexer, and
the clock tree puts the pin on the same net as that lane's ``lclk`` pin. In shift the lane
therefore receives tclk on its ``tclk`` and ``lclk`` pins at one latency, and on its ``dclk`` pin
within the window that its shift constraints state (section 8.2). In function the lane's
multiplexer selects txclk and the pin is unused, so lclk stops there. This connection was changed
after the RTL freeze: with the pins on the ``tclk`` port, the test clock reached each lane's
txclk registers about 350 ps ahead of its lclk and dclk registers at SS, and shift hold failed at
the ``ser_data`` ports by 254.8 ps (run T10).

At the top the roots stand in one row under the ``lclk`` pin: a port buffer, the lclk
multiplexer, the divider with its inverter, the dclk buffer and the dclk multiplexer. Each root
multiplexer drives a row of branch gates (``AND2x6``, both inputs on the root), one for each
group of sinks: the lanes, the clock gates with the registers behind them, the registers that no
gate stops and, for dclk, the memories. The tree builder builds the gate and register branches.
The lane and memory branches are built by the flow's own scripts as binary trunks, which the
tree builder leaves alone. Each branch gate is preceded by a chain of delay buffers that brings
its branch to the planned arrival (section 8.2). Before routing, the top prices every clock wire
at 18.36 ohm/um and 0.2252 fF/um, the resistance and capacitance per um of Steiner length that
the routed lane trunks of run T29 carried on their extraction. The M5 figures that the lane
uses (19.3 ohm/um, 0.172 fF/um) read the top's trunks 26 to 52 ps early from branch gate to
lane pin.

Each lane trunk starts at its branch gate with a riser that runs across under the roots and then
straight down to the trunk's first buffer, with repeaters no more than 70 um apart. Below it the
trunk has three levels of ``BUFx16f`` buffers, each standing over the middle of the lane pins
that it serves, and a ``BUFx24`` driver beside every lane pin. Each level stands in a row of its
own in the band above the lanes, and the arm from one level to the next runs along the upper
level's row, so that no two nets of one trunk share a stretch of track. The rows are listed
below as heights above the lane row's north edge.

=======================================  ===========  ===========
Trunk level                              lclk (um)    dclk (um)
=======================================  ===========  ===========
First buffer, over all eight lanes       5.40         6.21
Second level, over four lanes            3.78         4.59
Third level and lane drivers             2.16         2.97
=======================================  ===========  ===========

The lclk row at 2.16 um is the first row above the lanes. Its VSS rail must have vias to the
top's M5 straps over the lanes, so the top's grid keeps 1.89 um from the lanes' north edge,
one row less than the cells' halo, and its straps cross that rail (section 9).

Every clock net is routed on M5 to M7 with the default width and spacing. A rule of double width
and spacing on the trunk nets left Rect Only violations that the detailed router could not
clear. The memory trunk keeps all its levels in one
row, because its arrivals are held to the registers' arrival within the port budgets and not to
each other.

Each lane's dclk-to-lclk offset is set on the global route, before detailed routing, by the
sizes of the lane's two drivers. The offset is read at the drivers' outputs at SS with no derate,
on the global route's parasitics. A driver's size moves both its own stage and, through its
input, the trunk leaf above it, and adds no cell or net, so the guides stay as routed. Each
driver's sizes are taken from a list of ten buffers (``BUFx4`` to ``BUFx24``), and a size is
allowed only where the slew at the lane pin stays within 15 ps of the planted ``BUFx24``'s,
because a slower edge delays the lane's own tree behind the pin. Within that limit the two
drivers moved the offset by about 16 ps down and 10 ps up on one global route (run T27), and a
pin by at most about 10 ps later or 6 ps earlier. Every trial is read on a fresh estimate of the whole top, since the estimate
that follows a resize leaves out the resized nets' routes. The pair that brings the offset
nearest to 120 ps is taken, and each lane's distance from the mean lclk arrival and 120 ps after
it counts a tenth as much, so that the lanes also close up on one another. Two lanes under one
trunk leaf load the same net, so the offsets are read again after each round and the lanes
still outside 2 ps are sized again, for up to five rounds, and the rounds end early once a
round moves no size. A lane still outside 2 ps is reported and left to the routed check. The spread of each clock across the lane pins is reported with the
offsets, since it adds to the lane's own skew through the hierarchy. On the routed top the
offsets are measured again on the flow's extraction. A lane more than 8.35 ps from the target,
half the least routed delay of one trim buffer (16.7 ps, run T40), gets a trim buffer ahead of
the driver of its early clock, which is kept only where it leaves the lane nearer the target on
the placement estimate. A nearer lane is left alone, because the routed buffer would leave it
further off.

8.2 Insertion and offset budgets
--------------------------------

The budgets at the slow corner are listed below. Insertion is counted from the top's clock pin,
except for txclk, which is counted from the lane edge.

=================================================  ============
Quantity                                           Budget (ps)
=================================================  ============
lclk insertion at lane flops                       595
dclk insertion at lane flops                       714
txclk insertion from the lane edge                 350
lclk arrival at the lane pins                      300
dclk arrival at the lane pins                      420
Insertion left inside the lane                     295 (lclk), 294 (dclk)
dclk-to-lclk offset at every lane's pins           120 +/- 15
Skew in one domain at one level                    80
Skew through the hierarchy                         100
lclk to dclk at every crossing flop pair           100
=================================================  ============

The lane's constraints give its clock ports the pin arrivals as source latencies for each corner,
scaled from the slow figures by 0.70 at the typical corner and 0.50 at the fast corner. The
``dclk`` pin's arrival is given as a window of 15 ps either side, early and late, so that the
lane's paths between lclk and dclk are timed and repaired across the whole offset window that the
top holds. Within one clock the window cancels by clock reconvergence. In shift tclk enters the
dclk root at the dclk multiplexer, behind the divider, so the functional offset less the divider
path remains, a few picoseconds at SS for the 120 ps target, since the divider path takes about
117 ps there. The lane's shift
constraints give tclk the lclk arrival at the ``lclk`` and ``tclk`` pins, and at the ``dclk`` pin
a window from 40 ps before to 30 ps after it. The top balances its own flops to the lanes'
arrival.

8.3 Crossing taps
-----------------

The flops that pass data between lclk and dclk are clocked from lclk and dclk taps apart from the
main trees, because the generic offset of 714 - 595 = 119 ps exceeds the 100 ps limit. The lane
closes each crossing pair to 85 ps at the nominal 120 ps pin offset, which leaves 15 ps for the
top's spread. In the lane the 114 lclk flops of the crossing pairs (run L54) are moved onto 18 tap buffers
of their own once the tree is built, and the mask-entry clock gates are sized up so that lclk
stays within its insertion budget (record *Lane clock tree*). The crossing pairs are listed below. A flat timing script checks every pair across
the hierarchy.

=====  ==========================================  ==========================================
Level  From                                        To
=====  ==========================================  ==========================================
lane   launch register (dclk)                      capture register (lclk)
lane   ``u_crossing/launch_toggle`` (dclk)         ``u_crossing/toggle_seen`` and the word strobes (lclk)
lane   register access (dclk)                      forwarded access (lclk)
lane   lclk read data (lclk)                       read-back register (dclk)
top    ``u_clock_reset/drst_lclk_n`` (lclk)        ``u_clock_reset/drst_top_n`` (dclk)
top    ``u_align/align_pending`` (lclk)            ``u_align/align_dclk`` (dclk)
top    ``u_align/sysref_window`` (lclk)            ``u_align/align_from_sysref`` (dclk)
top    ``u_align/hold_window`` (lclk)              ``u_align/align_with_hold`` (dclk)
top    ``u_align/align_dclk`` (dclk)               ``u_align/align_lclk`` (lclk)
top    ``u_align/trigger_dclk`` (dclk)             ``u_align/trigger_lclk`` (lclk)
top    ``u_apb/sysref_arm`` (dclk)                 ``u_align/sysref_stage[1]`` (lclk)
top    ``u_apb/sysref_continuous`` (dclk)          ``u_align/sysref_stage[1]`` (lclk)
=====  ==========================================  ==========================================

Every lclk register that a dclk flop reads changes only on the lclk edge between two rising dclk
edges. RTL simulators update a dclk flop after the lclk registers of the same edge, because dclk
is made by a flop, and the rule makes simulation match the hardware. It also gives those paths a
whole lclk cycle of hold margin in function.

The lclk copy of LANE_CTRL.INVERT is written from the lclk forward registers, as the copies of
SH_MODE and EMB_LEN are, so INVERT adds no path between dclk and lclk and no crossing pair.

The divider sits on the lclk root ahead of the balanced tree, so its paths to and from lclk flops
(the clear, the phase hold, ``dclk_phase`` and the alignment hold) see the tree's insertion as
skew. They are short and are timed like every other lclk path.

8.4 Hold
--------

Hold is repaired at the slow and fast corners in one run, with the typical corner checked. The
macros' clock pins hang on the register tree, so the macro inputs hold against the macros' clock
latency at the fast corner. Hold buffers and delay cells stay under 8% of a lane's cell area and
under 10% of the top's, and SLVT cells stay at most 25% of the cells. The sample macros have a
typical-only Liberty view, so their timing at the slow and fast corners is an estimate. Their
delays are derated by 10% and so are their setup and hold checks (``-cell_check``), so a macro
input must hold for 55 ps where the view gives 50 ps. Every figure of the top's timing that ends
or starts at a macro pin is therefore an estimate.

8.5 Timing exceptions
---------------------

No multicycle or false path lies inside one clock. The exceptions between clocks and at
asynchronous ports are listed below with their reasons. Each bound is one lclk period with clock
latency ignored, and hold is not checked on a bounded path.

=====  ========================================  ===========================================================
Level  Paths                                     Exception and reason
=====  ========================================  ===========================================================
top    ``rst_n``, ``presetn``, ``txrst_n``       bound. Asynchronous at the pins, each enters through a synchronizer, and the bound keeps the skew to its synchronizers within one period.
top    pclk to dclk and lclk                     bound. The request is a level into a synchronizer, and address and data are held from before it rises until the acknowledge falls. The only pclk to lclk path is a scan chain through its lockup latch, which ``scan_en`` at 0 never selects.
top    dclk to pclk                              bound. The acknowledge, the idle level and the interrupt enter synchronizers, and the read data is held with the acknowledge.
top    lclk to pclk                              bound. The lclk source of the dclk reset enters a synchronizer in pclk.
top    ``scan_in``, ``scan_out`` in ``func``     bound. The ports are static outside shift, and the ``shift`` mode times them.
lane   ``txrst_n``                               bound. Asynchronous at the pin, it enters through a synchronizer in txclk.
lane   lclk to txclk                             bound. The Gray write pointer, the registered lclk reset and LANE_CTRL.INVERT (``u_regs/line_invert``) enter synchronizers, and FIFO entries are read only once the pointer shows them written.
lane   txclk to dclk                             bound. The read side status and the underrun toggle enter a synchronizer.
lane   ``scan_in``, ``scan_out`` in ``func``     setup false path, with half-period budgets on the clock of the chain flop behind each port kept for hold. The ports are static outside shift, and the ``shift`` mode times them.
=====  ========================================  ===========================================================

8.6 Line polarity
-----------------

INVERT adds one crossing and one gate level to the lane's timing, and nothing at its ports. The
paths that it touches are listed below with their timing at SS.

===============================================  ================================================================
Path                                             Timing
===============================================  ================================================================
``line_invert`` (lclk) to ``u_invert_sync``      the lclk to txclk bound of section 8.5 (895.1 ps), written for the phase FIFO and now also covering INVERT
FIFO read multiplexer into ``ser_data`` (txclk)  one XOR, about 20 to 25 ps, on paths with about +185 to +224 ps of setup slack before the change (estimate)
``ser_data`` registers to the pins (txclk)       unchanged, the register and the existing buffers only
===============================================  ================================================================

The 315 ps output budget is therefore met by the ``ser_data`` register and its buffers alone. The
lane's sign-off configuration lists the crossing from ``u_regs.line_invert`` as a synchronizer
crossing.

9 Power grid and IR drop
========================

The static drop limit of 2.5% per rail is split between the levels, because their drops add. The
lane takes 1.0% and the top 1.5%. Each sample macro is taken as 3 mW.

The lane has M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch. Its supply pins are its M6
straps. No M6 strap enters the north band, which is fed through M5 alone from the last M6 strap
below it. With current density J, strap pitch P, M5 sheet resistance R and feed length L (a third
of the lane height plus one pitch), the far end of an M5 strap of width w drops
J P R L\ :sup:`2` / (2 w). The M5 width is the smallest that keeps this drop within 4 mV, the
band's share of the lane's 1.0% (6.3 mV). For the lane of section 7.1 (L = 42.5 um) and an
assumed J of 3 uA/um\ :sup:`2`, the width needed is 1.681 um (run L2), and the widest M5 strap in
the grid's width table is 0.984 um, which leaves an estimated 6.8 mV at the far end of the band. This is
open until the lane's IR-drop run measures the band.

The top has its own rails and straps in its standard-cell areas, a macro grid that reaches the
macros' M4 pins, and M7 straps over the whole die that land on the lanes' M6 pins. Supplies may
run above M7 at the top, signals never. The top's grid keeps 2.16 um from a lane's west, south
and east edges and 1.89 um from its north edge. With 2.16 um there the M5 straps ended on the
centre line of the VSS rail under the first row above the lanes, which then had vias only in the
channels, and the lclk lane drivers on that row drew 9.88% of static drop on VSS (run T34,
*Deodar-JTX design review*, row F7).

The top's IR run takes each lane's power from that lane's own sign-off under the sustained
workload (section 12) and applies it as a load at that lane's M6 supply pins. The drop that lane
current causes in the top grid is therefore counted against the top's 1.5%. The run fails if any
of the eight lanes has no load.

10 Scan and clock gating
========================

Every flop is scanned except the divider and the first stage of every synchronizer. The divider
is clocked from the ``lclk`` port ahead of the test multiplexer, so tclk never reaches it. The
first stage of a synchronizer stays a plain flop so that no scan multiplexer sits between the two
stages and shortens the time in which a metastable value settles. The synchronizers are listed
below.

=====================================  =====  ======  ===================================
Instance                               Width  Clock   Input
=====================================  =====  ======  ===================================
``u_clock_reset/u_lrst_sync``          1      lclk    ``rst_n``
``u_clock_reset/u_prst_sync``          1      pclk    ``presetn``
``u_clock_reset/u_txrst_sync``         1      dclk    ``txrst_n``
``u_apb/u_request_sync``               1      dclk    request (pclk)
``u_apb/u_pclk_state_sync``            1      dclk    APB reset state (pclk)
``u_apb/u_acknowledge_sync``           1      pclk    acknowledge (dclk)
``u_apb/u_link_state_sync``            1      pclk    link reset state (lclk)
``u_apb/u_link_idle_sync``             1      pclk    dclk half idle (dclk)
``u_apb/u_irq_sync``                   1      pclk    interrupt (dclk)
lane ``u_phase_fifo/u_reset_sync``     2      txclk   ``txrst_n``, lane lclk reset (registered)
lane ``u_phase_fifo/u_pointer_sync``   4      txclk   write pointer, Gray code (lclk)
lane ``u_phase_fifo/u_invert_sync``    1      txclk   LANE_CTRL.INVERT (lclk)
lane ``u_regs/u_tx_status_sync``       3      dclk    read side status (txclk)
=====================================  =====  ======  ===================================

Each lane has four chains and the top four, so ``scan_in`` and ``scan_out`` are 36 bits wide.
Lane N uses bits 4N to 4N + 3 and the top bits 32 to 35. The flops are swapped for scan flops
before the lane's core is sized, and the chains are stitched after global placement. Each chain
is within 10% of its level's mean length, and no chain holds a synchronizer's first stage or the
divider. A chain takes the flops of one clock tree, and within it those of one clock-gate branch,
before it moves on by location, because a link between two gate branches can be skewed by more
than a flop's clock-to-output and would need a hold buffer. A chain that passes from one clock
tree to another gets a lockup latch, because the trees are balanced only in function.

Clock gates are ICG cells behind the ``jtx_clock_gate`` wrapper, with ``scan_en`` on their test
enable. They gate the mask-table entries, the phase FIFO entries, the configuration registers and
the playback pipeline. The top has 40 of them. Each lane has 2 x MASK_DEPTH for its mask entries
and 8 for its FIFO entries, 50 at a depth of 21.

11 Size
=======

The size estimates are 22,000 cells per lane and 18,000 at the top, 194,000 in all with the
eight lanes, for 16 mask entries, and a depth of 8 to 24 is accepted. The cell counts are listed below
with the run that gave each.

=============================  ======  ==========  ===========  ========  =========================================
Level                          Depth   Cells       Area (um2)   Run       Estimate
=============================  ======  ==========  ===========  ========  =========================================
jtx_lane                       16      14,461      2,222        L0        22,000
jtx_lane                       24      17,100      2,746.2      L1        22,000
jtx_lane                       24      17,066      2,833.6      L2        22,000
jtx_lane                       24      19,975      2,839.3      L4        22,000
jtx_lane                       24      20,376      2,889.7      L54       22,000
jtx_lane                       21      18,792      2,659.7      L56       22,000
deodar_jtx, own logic          24      16,697                   T1        18,000
deodar_jtx, own logic          24      16,596      2,008        T4        18,000
Block, 8 lanes and the top     24      176,396                  L4, T4    194,000
=============================  ======  ==========  ===========  ========  =========================================

The runs are listed in *Deodar-JTX runs*. Every figure is the synthesized count at the slow
corner, before scan insertion and repair, and the top's count leaves out the macros and the
lanes. L2 is the lane with its lclk reset registered once more (section 2.3). From L2 to L4 the
lane's count rose by 2,909 cells while its area rose by 0.2%, so the later netlist is made of
smaller cells. The mask-table depth
moves the lane size most, because each entry holds 130 flops in the two tables (64 and 66 bits)
with their clock gate and read multiplexer. The two runs give 330 cells for each entry. To reach
22,000 cells from 14,461, the lane would need 7,539 more, which is 23 more entries, or 39 in all.
The estimate is therefore out of reach inside 8 to 24 entries, and the depth is set by the
lane's utilization instead. The outline was fixed at a depth of 24 (section 7.1). With the mends
and INVERT of release 1.3, that lane routed at 60.00% (run L54), outside the band of 56 +/- 3%.
L54 and L56 give 528 cells and 76.7 um\ :sup:`2` for each entry, and the flow grows the placed
netlist by about 24%, so one entry moves the routed lane by about 1.5 points. ``MASK_DEPTH`` is
21, which puts the routed lane nearest 56%.

12 Verification
===============

The self-checking top-level testbench is written from this specification and the interface
document and checks the lanes where they stand, against the reference model. Its runs are
listed below.

===============  ==========================================================================================================================================
Run              Checks
===============  ==========================================================================================================================================
workload         sustained playback on all lanes, words per 1,000 dclk cycles against 969.7, word latency and its spread between lanes, activity for power
sync_modes       all four SH_MODE values on different lanes, CRC-12, FEC parity and command bits against the model, extended multiblocks, scrambler off on some lanes
injectors        both injectors, mask staging, period, burst, count, triggered series, commits in use
crossbar         crossbar permutations and control bits against the model
reset_link       ``rst_n`` alone in mid-traffic, txclk phases moved in reset, access in the first pclk cycle after it, a lane write left waiting across a short link reset ends with PSLVERR and is not performed
reset_apb        ``presetn`` alone, with and without an access under way, register read-back, errors, ``irq``
reset_tx         ``txrst_n`` alone during playback, rows on both sides of the hold, access right after it
memory           accesses to the playing and the idle rank, no lane enabled, every row against the model
align_trigger    SYSREF on both dclk phases, trigger timed from ``dclk_phase`` after resets of several lengths
test_clock       test mode with lclk and txclk stopped: every lane's ``ser_data`` moves only on tclk edges, and stays put while tclk stops and the functional clocks run
===============  ==========================================================================================================================================

The project's own scripts cover a scan shift simulation through every chain, a four-state reset
simulation in Icarus on RTL and netlist in which no control output is unknown after reset, an
Icarus simulation of both injectors that commits the mask entry in use and checks the injected
mask and the read-back, flat
timing of every crossing pair across the hierarchy, insertion and skew, utilization, channel
widths, the M6 band, pin sides, the hold-buffer share and the SLVT share. The top's IR run must
apply the lane loads of section 9 and fails without them.

The injectors and sync_modes runs also fill every entry of eight mask tables each, data tables on
the odd lanes in one run and on the even lanes in the other, with the line capture started again
for those series, and reset_apb times reads of unused lane offsets against their acknowledge
timing (*Deodar-JTX interface*, sections 3 and 4.1). The invert and invert_sustained runs write
and read INVERT on every lane and check the complemented line against the model.

A second bench, ``jtx_lane_cfg_tb``, drives one lane's configuration port and clocks directly, for
cases that the top cannot make. Its runs are listed below.

================  ==========================================================================================================================================
Run               Checks
================  ==========================================================================================================================================
held_request      ``cfg_req`` held high for 1 to 8 cycles takes one access, for local and remote words, and INVERT and the LANE_CTRL read mask on the line
request_in_reset  requests while ``drst_n`` is asserted, alone and in a link reset, take no access and give no ``cfg_ack``, also after the release
ack_timing        acknowledge timing of every offset of the lane's window
injected_count    both injectors run until INJECTED saturates at 65,535 units
write_period      PERIOD written while a series injects every unit, at six offsets, for both injectors: every unit stays injected
write_burst       BURST written at 36 offsets from ENABLE: each burst keeps the old or the new length, and the series ends
write_count       COUNT raised from 0, lowered from 60, lowered below the bursts started, and set to 0, for both injectors
running_end       status read back to back through the end of a series: RUNNING reads 0 only with the full INJECTED
fifo_underrun     three underruns of the phase FIFO in a row, each cleared: FIFO_ERR is set by every one
hold_blocks       entry order and wrap of both injectors at LAST_ENTRY 21 and 19, then triggered series at 12 distances from a SYSREF alignment with a divider hold: every block carries the entry of its word
================  ==========================================================================================================================================
