====================
Deodar-JTX interface
====================

1 Design
========

Deodar-JTX is seen from outside as an APB4 slave, a sample and alignment input on the link
clock, and eight 32-bit serializer ports. Software loads samples and configuration over APB,
starts playback, and the block sends eight aligned 64b/66b lanes. Errors are injected by two
injectors per lane, one on the scrambled 64-bit words ahead of the sync-header parity and one on
the 66-bit blocks behind it.

The top ``deodar_jtx`` and the hardened lane ``jtx_lane`` are specified here at their ports.
Clocks, resets, the pipeline and the latency are derived in *Deodar-JTX specification*.

2 Top ports
===========

The top's ports are listed below. The list is closed. Input and output budgets are given at the
slow corner against the named clock, and the ``ser_data`` budget is counted at the pin.

==================================  =====  ===  ========================================  =====
Port                                Width  Dir  Clock and budget                          Edge
==================================  =====  ===  ========================================  =====
lclk                                1      in   link clock, 1,117.19 MHz                  north
rst_n                               1      in   asynchronous, link reset                  north
sysref                              1      in   lclk, 450 ps input                        north
dclk_phase                          1      out  lclk, 450 ps output                       north
trigger                             1      in   dclk, 985 ps input                        north
pclk                                1      in   APB clock, 100 MHz                        north
presetn                             1      in   asynchronous, APB reset                   north
psel, penable, pwrite               1      in   pclk, 4.5 ns input                        north
paddr                               16     in   pclk, 4.5 ns input                        north
pwdata                              32     in   pclk, 4.5 ns input                        north
pstrb                               4      in   pclk, 4.5 ns input                        north
pprot                               3      in   pclk, 4.5 ns input, ignored               north
pready, pslverr                     1      out  pclk, 5.0 ns output                       north
prdata                              32     out  pclk, 5.0 ns output                       north
irq                                 1      out  pclk, 5.0 ns output                       north
tclk                                1      in   scan shift clock, 100 MHz                 north
test_mode, scan_en                  1      in   0 in func, 1 in shift                     north
scan_in                             36     in   tclk                                      north
scan_out                            36     out  tclk                                      north
txclk0 to txclk7                    1      in   serializer clocks, 1,117.19 MHz           south
txrst_n                             1      in   asynchronous, serializer reset            south
ser_data0 to ser_data7              32     out  txclkN, 315 ps output at the pin          south
==================================  =====  ===  ========================================  =====

In shift mode every input and output has a budget of 3.0 ns on tclk. ``scan_in[4N+3:4N]`` and
``scan_out[4N+3:4N]`` belong to lane N, and bits 35 to 32 to the top's own chains.
``ser_data`` N stands on the south edge under lane N. Bit 0 of ``ser_data`` is sent first.

3 Lane ports
============

The lane's ports are listed below. All stand on the north edge except ``txclk``, ``txrst_n``
and ``ser_data``, which stand on the south edge.

==============  =====  ===  =====================================================================
Port            Width  Dir  Function
==============  =====  ===  =====================================================================
lclk, dclk      1      in   link and data clocks, already multiplexed at the top
tclk            1      in   scan shift clock for the lane's own txclk multiplexer
lrst_n          1      in   lclk-domain reset, synchronous, active low
drst_n          1      in   dclk-domain reset, synchronous, active low
test_mode       1      in   selects tclk at the txclk root
scan_en         1      in   scan shift enable, also the clock gates' test enable
scan_in         4      in   four scan chains
scan_out        4      out  four scan chains
in_data         64     in   dclk, sample word
in_valid        1      in   dclk, ``in_data`` is offered
in_ready        1      out  dclk, registered, 1 in slots 0 to 31 outside reset
cfg_req         1      in   dclk, register access request
cfg_write       1      in   dclk, 1 for a write
cfg_addr        8      in   dclk, word address in the lane window (``paddr[9:2]``)
cfg_wdata       32     in   dclk, write data
cfg_ack         1      out  dclk, one-cycle strobe 2 or 5 dclk cycles after ``cfg_req``
cfg_rdata       32     out  dclk, read data with ``cfg_ack``, 0 otherwise
align_dclk      1      in   dclk strobe of an alignment event
align_lclk      1      in   lclk strobe of the same event
trigger_dclk    1      in   dclk strobe of a trigger
trigger_lclk    1      in   lclk strobe of the same trigger
txclk           1      in   serializer clock
txrst_n         1      in   asynchronous serializer reset, synchronized in the lane
ser_data        32     out  txclk, from a register at the south edge
==============  =====  ===  =====================================================================

A word is taken at the end of a dclk cycle in which ``in_valid`` and ``in_ready`` are both 1. A
word offered while ``in_ready`` is 0 is not taken, and the top never offers one. ``cfg_req`` is
high for one dclk cycle, and ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are held from that
cycle until ``cfg_ack``. The top issues no new request before ``cfg_ack`` and has no time-out.
``cfg_ack`` comes 2 dclk cycles after ``cfg_req`` for a register held in dclk (LANE_CTRL,
LANE_STATUS, DINJ_* and the data masks) and 5 cycles after it for a register held in lclk
(LANE_CMD, BINJ_* and the block masks), for a read and a write alike. An unused offset
(section 7) is acknowledged after 5 cycles from 0x200 to 0x3FF, the range of the block masks, and
after 2 cycles anywhere else in the window. A lane takes one access for each rising edge of
``cfg_req`` and ignores ``cfg_req`` while ``drst_n`` is asserted. A ``cfg_req`` that is
already high in the first cycle after ``drst_n`` is released counts as a rising edge, so that
access is taken in that cycle. The top never raises ``cfg_req`` during its own dclk reset.

The lane's port budgets are listed below. They are counted at the slow corner from the mean
clock arrival at the lane's registers. The ``ser_data`` budget is counted from the lane's own
``txclk`` pin and equals the top's 315 ps, because ``txclk`` and ``ser_data`` cross the top's port
strip together.

=======================================================  ==========  ==========
Ports                                                    Direction   Budget (ps)
=======================================================  ==========  ==========
in_data, in_valid                                        in          1,074 on dclk
cfg_req, cfg_write, cfg_addr, cfg_wdata                  in          1,074 on dclk
align_dclk, trigger_dclk, drst_n                         in          1,074 on dclk
in_ready, cfg_ack, cfg_rdata                             out         1,253 on dclk
align_lclk, trigger_lclk, lrst_n                         in          448 on lclk
ser_data                                                 out         315 on txclk
scan_in, scan_en                                         in          3,000 on tclk
scan_out                                                 out         3,000 on tclk
=======================================================  ==========  ==========

Every lane output is a lane register. ``align_dclk`` is high for one dclk cycle. ``align_lclk`` is
high for one lclk cycle, the second lclk cycle of that same dclk cycle, which ends on a rising dclk
edge. ``trigger_dclk`` and ``trigger_lclk`` keep the same relation. The top drives all four through
equal pipelines to every lane.

4 APB access
============

4.1 Transfers
-------------

The slave follows APB4 with a 16-bit byte address and 32-bit data. Accesses are whole words and
``paddr[1:0]`` is ignored. ``pstrb`` must be 4'b1111 on a write and is ignored on a read.

Every access crosses to dclk through one four-phase handshake. The pclk half raises a request
level, with address and data held, only while it sees the acknowledge low and the dclk half idle.
The dclk half performs the access and raises the acknowledge with the read data. The pclk half
completes the transfer (PREADY) when it sees the acknowledge high and drops its request, and the
dclk half drops the acknowledge when it sees the request low. The dclk half shows itself busy
from the cycle in which it takes a request until it has dropped the acknowledge. The request, the
acknowledge and the idle level each cross through a ``jtx_sync``, so PREADY stays low for
several pclk cycles in every access.

When it is idle, the dclk half takes a request at the third dclk edge after the request rises.
The acknowledge rises the number of dclk cycles listed below after that edge, and PREADY rises at
the third pclk edge after the acknowledge. The table also gives the resulting length of the access
phase at 100 MHz.

===============================================  ===========  ========================
Access                                           dclk cycles  Access phase (pclk)
===============================================  ===========  ========================
error response (section 4.2)                     none         2
top register                                     1            5
sample memory, low-half write                    3            5 or 6
sample memory, high-half write, macro free       3            5 or 6
sample memory, read, macro free                  4            6
lane register held in dclk                       6            6
lane register held in lclk                       9            6 or 7
===============================================  ===========  ========================

An unused lane offset takes the figures of a lane register held in lclk from 0x200 to 0x3FF and
those of a lane register held in dclk anywhere else in the window (section 3).

A sample memory access that finds its macro busy waits for a free cycle, at most 32 dclk cycles on
the playing rank (section 6.1). A new access also waits until the pclk half has seen the
acknowledge of the previous one fall. An access phase lasts at most 2 pclk cycles more than the
table lists, at most 4 more when it follows another access at once, and up to 6 more again when
its macro is busy.

4.2 Errors
----------

A transfer ends with PSLVERR and has no effect in the cases listed below. The response comes in
the second cycle of the access phase, and a read that ends with PSLVERR returns 0.

=====================================================  =================================
Case                                                   Note
=====================================================  =================================
write with ``pstrb`` other than 4'b1111                no part of the word is written
address 0xA100 to 0xFFFF                               unmapped
link domain in reset, as seen by the pclk half         section 11.1
link up, acknowledge not yet seen low after it         section 11.1
=====================================================  =================================

Unused offsets inside a lane window and inside the top window read 0, ignore writes and end
without error.

4.3 Address map
---------------

The 64 KB map is listed below.

=================  ================================================================
Address            Contents
=================  ================================================================
0x0000 to 0x7FFF   sample memory (section 6.1)
0x8000 to 0x9FFF   lane N registers at 0x8000 + N x 0x400, N = ``paddr[12:10]``
0xA000 to 0xA0FF   top registers (section 5)
0xA100 to 0xFFFF   unmapped
=================  ================================================================

5 Top registers
===============

The top registers at 0xA000 are listed below. RW registers read back what was written, RO bits
ignore writes, and W1C bits are cleared by writing 1. Bits outside the listed fields read 0 and
ignore writes. The sticky bits are set by hardware in the dclk domain.

==========  ============  ========  ============  ============================================================
Offset      Name          Access    Reset         Fields
==========  ============  ========  ============  ============================================================
0x00        ID            RO        0x4A54_5801   identification
0x04        LANE_EN       RW        0x0000_0000   [7:0] lane N receives words when bit N is 1
0x08        PLAY_CTRL     RW        0x0000_0000   [0] PLAY, [6:4] SEG_LAST
0x0C        CS_EN         RW        0x0000_0000   [15:0] control bit enable per crossbar output
0x10        XBAR_SEL0     RW        0x7654_3210   [4n+3:4n] sample pair of output n, n = 0 to 7
0x14        XBAR_SEL1     RW        0xFEDC_BA98   [4n+3:4n] sample pair of output 8 + n
0x18        SYSREF_CTRL   RW        0x0000_0000   [0] ARM (cleared when a SYSREF is taken), [1] CONTINUOUS
0x1C        STATUS        W1C, RO   0x0000_0000   sticky [4:0] and live [9:8], listed below
0x20        IRQ_EN        RW        0x0000_0000   [4:0] enables STATUS[4:0] onto ``irq``
0x40 + 4s   SEG s         RW        0x0000_0000   segment s = 0 to 7, listed in section 6.2
==========  ============  ========  ============  ============================================================

The STATUS bits are listed below.

===  ============  ======  ================================================================
Bit  Name          Access  Set when
===  ============  ======  ================================================================
0    SCHED_ERR     W1C     an enabled lane's ``in_ready`` differs from the top's schedule
1    SYSREF_TAKEN  W1C     a SYSREF edge is taken
2    REALIGNED     W1C     an alignment event changed the schedule phase or the dclk phase
3    TRIGGER_SEEN  W1C     a rising edge of ``trigger`` is detected
4    TX_HOLD_SEEN  W1C     in every cycle of a serializer-reset hold
8    PLAYING       RO      PLAY is 1, a lane is enabled and no serializer-reset hold is in force
9    TX_HOLD       RO      the serializer-reset hold is in force
===  ============  ======  ================================================================

When hardware sets a sticky bit in the same cycle as a write clears it, the bit stays set.
``irq`` is the OR of STATUS[4:0] AND IRQ_EN. It is computed in dclk, synchronized into pclk and
registered before the pin, so it follows a change of STATUS within 4 pclk cycles. It is 0 while
the pclk half sees the link domain in reset and during the APB reset.

6 Sample memory and playback
============================

6.1 Sample memory
-----------------

The memory holds 16 macros of 256 x 64 bits in two ranks. Macro m belongs to rank m / 8. Row r
of rank R is the word at address r of macros 8R to 8R + 7, which is 512 bits or 16 sample pairs.
Sample pair p of a row is bits [32(p mod 2) + 31 : 32(p mod 2)] of macro 8R + p / 2, and in a
pair bits [15:0] hold the earlier sample. The APB address of a word is decoded as listed below.

=============  ===============================================
Bits           Meaning
=============  ===============================================
paddr[14:11]   macro m
paddr[10:3]    row address
paddr[2]       half, 0 for bits 31:0 and 1 for bits 63:32
=============  ===============================================

The macros have no write mask, so a write to a low half is held in one holding register and
writes nothing. A write to a high half commits {``pwdata``, held low half} to the addressed macro
and row. The holding register is shared by the whole memory, so a low half and its high half must
be written in that order with no other low-half write between them. A read returns the addressed
half of the stored word and never the holding register.

A macro is busy in a cycle in which playback enables it. An access to a macro waits for a cycle
in which it is not busy. Playback reads the playing rank only in cycles followed by an advance,
so the rank is idle in the cycle before every stall slot, and an access to it completes within
33 dclk cycles. An access to the other rank proceeds at once.

6.2 Segment table and playback
------------------------------

Playback plays segments 0 to SEG_LAST in order and loops. The fields of each segment entry are
listed below.

=======  ==========  ======================================
Bits     Name        Meaning
=======  ==========  ======================================
[7:0]    START_ROW   first row of every pass
[8]      RANK        rank played by the segment
[23:16]  LENGTH      rows per pass, minus 1
[31:24]  REPEAT      passes, minus 1
=======  ==========  ======================================

A segment plays REPEAT + 1 passes of LENGTH + 1 rows from START_ROW, and the row address wraps
modulo 256 inside the rank. There is no idle cycle at a pass or segment boundary. The next
segment is 0 when the current one is SEG_LAST or higher. The entry of the next segment and
SEG_LAST are read in the dclk cycle that issues the last row of the current segment, and entry 0
is read in every cycle while PLAY is 0. A write to an entry therefore applies from the first
start of its segment after that read.

Writing PLAY from 0 to 1 restarts playback at segment 0, pass 0, START_ROW, and the first row
sent to the lanes is that row. Writing PLAY to 0 stops reads and ``in_valid`` from the next dclk
cycle and drops the rows in the pipeline. Playback also holds, with no macro enabled and the row
address frozen, while no lane is enabled and during a serializer-reset hold (section 11.3). A
hold keeps the rows in the pipeline, and playback continues with the next row after it. A lane
enable takes effect one dclk cycle after it is written.

6.3 Crossbar and control bits
-----------------------------

Each of the 16 crossbar outputs carries the sample pair selected by its field of XBAR_SEL0 or
XBAR_SEL1. Output N feeds lane N / 2 rounded down, in ``in_data[31:0]`` for even N and in
``in_data[63:32]`` for odd N. When CS_EN[N] is 1, the least significant bit of both samples of
output N (bits 0 and 16) is replaced by the first-row marker, which is 1 in the first row of
every pass of a segment and 0 otherwise. A new select or CS_EN value applies from the next row
that enters the crossbar register.

7 Lane registers
================

The lane registers are listed below as offsets in the lane window. The lane decodes ``cfg_addr``
as the offset divided by 4. Each mask table has MASK_DEPTH entries (21 in this design), numbered
k = 0 to MASK_DEPTH - 1. Unused offsets read 0, ignore writes and end without error. Mask entries
with k from MASK_DEPTH to 31 are unused offsets, and so is the fourth word (+0xC) of every block
mask entry. All registers are reset by the link reset.

============  ============  ========  ============================================================
Offset        Name          Access    Fields (reset value)
============  ============  ========  ============================================================
0x000         LANE_CTRL     RW        [1:0] SH_MODE (0), [4] SCR_EN (1), [5] INVERT (0), [15:8] EMB_LEN (0)
0x004         LANE_CMD      RW        [18:0] CMD (0)
0x008         LANE_STATUS   W1C, RO   listed below (0)
0x010         DINJ_CTRL     RW        [0] ENABLE (0), [1] TRIGGERED (0), [12:8] LAST_ENTRY (0)
0x014         DINJ_PERIOD   RW        [15:0] PERIOD (0)
0x018         DINJ_BURST    RW        [15:0] BURST (0)
0x01C         DINJ_COUNT    RW        [15:0] COUNT (0)
0x020         DINJ_STATUS   RO        [0] RUNNING, [31:16] INJECTED (0)
0x030         BINJ_CTRL     RW        as DINJ_CTRL, for the block injector
0x034         BINJ_PERIOD   RW        as DINJ_PERIOD
0x038         BINJ_BURST    RW        as DINJ_BURST
0x03C         BINJ_COUNT    RW        as DINJ_COUNT
0x040         BINJ_STATUS   RO        as DINJ_STATUS
0x100 + 8k    DINJ_MASK k   RW        +0 bits 31:0 (staged), +4 bits 63:32 (commits), reset 0
0x200 + 16k   BINJ_MASK k   RW        +0 bits 31:0 and +4 bits 63:32 (staged), +8 bits 65:64 in [1:0] (commits), reset 0
============  ============  ========  ============================================================

The LANE_STATUS bits are listed below.

===  ==========  ======  ===================================================================
Bit  Name        Access  Meaning
===  ==========  ======  ===================================================================
0    UNDERFLOW   W1C     a data slot passed with no word taken, so a zero word was sent
1    FIFO_ERR    W1C     the phase FIFO read side found the FIFO empty after it had started
2    TX_RESET    W1C     the phase FIFO read side has been in reset
8    TX_RUNNING  RO      the phase FIFO read side has started
===  ==========  ======  ===================================================================

SH_MODE selects the sync word (section 9.3). SCR_EN turns the scrambler on. INVERT at 1 sends
every bit of ``ser_data`` complemented at all times (section 9.6), so that a receiver with its
own polarity inversion sees the line of INVERT at 0. A change of INVERT applies from a whole
32-bit line word, and the first word sent with the new value leaves on the third or fourth txclk
edge after ``cfg_ack`` rises. EMB_LEN + 1 multiblocks form an extended multiblock. SH_MODE, CMD
and EMB_LEN are taken at the start of each multiblock, so a change applies from a whole
multiblock. After an EMB_LEN change without an
alignment event, the extended multiblock count carries on and wraps at the new length, so the
multiblock that carries the first EoEMB after the change is free. From the second EoEMB after the
change, EoEMB repeats every EMB_LEN + 1 multiblocks, and the next alignment event fixes its phase
again (section 9.2).

LANE_CTRL bits outside its four fields read 0, so a read returns the written value AND 0xFF33.
The lane uses lclk copies of SH_MODE, EMB_LEN and INVERT, which are written on the same lclk edge
as the copy that serves the read, the edge on which ``cfg_ack`` rises. The top asserts
``lrst_n`` and ``drst_n`` together for every link reset. A lane that saw ``lrst_n`` alone would
send SH_MODE, EMB_LEN and INVERT as 0 while LANE_CTRL still read the written values, and one that
saw ``drst_n`` alone would read them as 0 while it kept sending the written values.

8 Injectors
===========

The data injector and the block injector behave alike. The unit of the data injector is the word
processed in a data slot (slots 0 to 31, including zero words), and that of the block injector is
a 66-bit block. Mask bit i is XORed into word bit i or block bit i. The block mask includes the
sync header in bits 1:0.

With ENABLE at 0 the injector is idle. A write of ENABLE to DINJ_CTRL acts from the first word
that the lane takes from the second dclk edge after the edge on which ``cfg_ack`` rises. A write
of ENABLE to BINJ_CTRL acts from the block of a word that the lane takes between the edge that
takes ``cfg_req`` and the edge on which ``cfg_ack`` rises, and which word that is, is free. A 0 to
1 write of ENABLE with TRIGGERED at 0 starts a series at the unit from which it acts. With
TRIGGERED at 1 the series starts at the first unit after the next trigger strobe (section 10.3).
INJECTED counts, and saturates at 0xFFFF, the units injected since the last 0 to 1 write of
ENABLE. RUNNING is 1 from the cycle after the write or trigger strobe that starts a series, which
can come before its first unit, until INJECTED has counted the series' last unit.

In a series the units are numbered u = 0, 1, 2 and so on. A burst starts at every u that is a
multiple of PERIOD + 1 and lasts BURST + 1 units. A burst that starts while the previous one
still runs restarts the count of BURST + 1 units, so every unit is injected when BURST is equal
to or greater than PERIOD. The units of a burst are XORed with mask entry k. k is 0 at the start
of a series and advances by one with every injected unit, from LAST_ENTRY back to 0. A
LAST_ENTRY of MASK_DEPTH or more acts as MASK_DEPTH - 1. COUNT is the number of bursts in a
series, and 0 means no limit. The last burst starts at u = (COUNT - 1) x (PERIOD + 1) and runs its
full length, so the series ends after unit (COUNT - 1) x (PERIOD + 1) + BURST, and the injector
stops. With TRIGGERED at 1 the
next trigger then starts a new series with k = 0 and u = 0. With TRIGGERED at 0 it stays stopped
until ENABLE is written to 0 and back to 1.

A data mask entry is two words and a block mask entry three. The lower words are staged in one
staging register per table, shared by all entries of that table, and the word with the highest
offset commits the staged words and itself to the addressed entry at once. The staged words of
one entry must therefore be written before its committing word, with no staged write to another
entry of the same table between them. A read returns the committed entry and never the staging
register.

The data injector acts on the scrambled word, and the scrambler's state keeps the bits before
injection. The block injector acts on the block as built, behind the CRC-12 and FEC parity. A
receiver therefore sees a data-injected error as good parity over bad data, and a block-injected
error as a parity mismatch or a bad header.

9 Line format
=============

9.1 Scrambler
-------------

The scrambler is self-synchronous with the polynomial 1 + x^39 + x^58. Bits are numbered in time
order, with bit 0 of every word first, and s[n] = d[n] XOR s[n-39] XOR s[n-58]. The state is the
last 58 output bits. It is 0 after the dclk reset and an alignment event leaves it alone. With
SCR_EN at 0 the output is s[n] = d[n], and the state still shifts in the output. The scrambler
advances only on the 32 words of each schedule.

9.2 Blocks and multiblocks
--------------------------

A 64b/66b block holds the sync header in bits 1:0 and payload bits 0 to 63 (the word after
injection) in bits 65:2. For sync bit s the header is bit 0 = s and bit 1 = NOT s. A multiblock
is 32 blocks, one for each data slot of the schedule, so block 0 carries the word of slot 0. An
alignment event restarts the block, multiblock and extended multiblock counts, and block 0 of
multiblock 0 carries the first word of the first schedule after the event.

9.3 Sync word
-------------

Bit k of the 32-bit sync word is the sync bit of block k. Its contents depend on SH_MODE as listed
below. A field written as [a:b] over several k gives bit a at the lowest k.

==========  ============  ============  ==============
k           SH_MODE 0     SH_MODE 1     SH_MODE 2, 3
==========  ============  ============  ==============
0 to 2      CRC[11:9]     FEC[25:23]    CMD[18:16]
3           1             FEC[22]       1
4 to 6      CRC[8:6]      FEC[21:19]    CMD[15:13]
7           1             FEC[18]       1
8 to 10     CRC[5:3]      FEC[17:15]    CMD[12:10]
11          1             FEC[14]       1
12 to 14    CRC[2:0]      FEC[13:11]    CMD[9:7]
15          1             FEC[10]       1
16 to 18    CMD[6:4]      FEC[9:7]      CMD[6:4]
19          1             FEC[6]        1
20 to 22    CMD[3:1]      FEC[5:3]      CMD[3:1]
23          1             FEC[2]        1
24          CMD[0]        FEC[1]        CMD[0]
25          1             FEC[0]        1
26          EoEMB         EoEMB         EoEMB
27 to 30    0             0             0
31          1             1             1
==========  ============  ============  ==============

EoEMB is 1 in the last multiblock of every extended multiblock. CMD is LANE_CMD.CMD.

9.4 CRC-12 and FEC parity
-------------------------

The CRC or FEC field carried in multiblock m + 1 covers the 2,048 payload bits of multiblock m
after data injection and before block injection. Payload bit 0 of block 0 comes first. The
field of the first multiblock after the link reset, or after an alignment event that changes the
schedule phase or the dclk phase, is undefined. Both start from 0 in every multiblock and are
defined bit by bit as listed below.

=======  ====================================================  ==========================================
Code     Polynomial                                            Step for each payload bit b
=======  ====================================================  ==========================================
CRC-12   x^12 + x^9 + x^8 + x^3 + x^2 + 1                      f = b XOR c[11], c = (c << 1) mod 2^12, if f then c = c XOR 0x30D
FEC      x^26 + x^21 + x^17 + x^9 + x^4 + 1                    f = b XOR p[25], p = (p << 1) mod 2^26, if f then p = p XOR 0x220211
=======  ====================================================  ==========================================

The FEC parity is the remainder of m(x) x^26 divided by the polynomial, a shortened cyclic code.
Check values for three payloads of one multiblock are listed below.

==========================================  ==========  ===========
Payload                                     CRC         FEC
==========================================  ==========  ===========
all 2,048 bits 1                            0xE45       0x3C7FFE3
only the first bit 1                        0x8E1       0x235011A
only the last bit 1                         0x30D       0x0220211
==========================================  ==========  ===========

9.5 Gearbox and line bit order
------------------------------

The 32 blocks of a multiblock, each with bit 0 first, form a stream of 2,112 bits. Line word w
(0 to 65) carries stream bits 32w to 32w + 31, with bit 32w in ``ser_data[0]``, and the lane
sends one line word per lclk cycle. One multiblock is exactly 66 line words, and the first line
word of a multiblock starts with bit 0 of the header of block 0. Before the first alignment, and
between an alignment event and the next multiblock start, the line bits are undefined.

9.6 Phase FIFO
--------------

The phase FIFO holds eight 32-bit words and is written every lclk cycle. Its read side runs on
txclk and is in reset while the lane's synchronized ``txrst_n`` or its lclk reset synchronized
into txclk is asserted, and for three txclk cycles after, so that the dclk status synchronizer
sees every reset. In reset the read pointer follows the synchronized write pointer. After the
release the read side waits until the synchronized write pointer minus the read pointer reaches
START_LEVEL, which is 2. It then reads one word per txclk cycle into the ``ser_data`` register
and sets TX_RUNNING. After a serializer reset the first word read leaves on ``ser_data`` at most
10 txclk cycles after ``txrst_n`` rises. A read side that finds the FIFO empty after it has started sets FIFO_ERR
and waits for START_LEVEL again. The status synchronizer into dclk samples each underrun at the
next rising dclk edge, which comes at most three lclk cycles (2,685 ps) later, also in a divider
hold. Every underrun that comes at least that long after the previous one therefore sets
FIFO_ERR. Two underruns closer together, which need a txclk far faster than lclk, can leave
FIFO_ERR unchanged. While the read side is in reset, waits for START_LEVEL or has
found the FIFO empty, ``ser_data`` is 0 with INVERT at 0 and all ones with INVERT at 1.

INVERT enters txclk through a two-stage synchronizer, and every bit of ``ser_data`` is the
exclusive OR of the word read and the one synchronized bit. Every bit of a line word therefore
takes the same value of INVERT.

10 Alignment, SYSREF and trigger
================================

10.1 Alignment events
---------------------

An alignment event restarts the 33-slot schedule. In the dclk cycle after ``align_dclk``, every
lane and the top's schedule copy are in slot 0. An event occurs once, automatically, after the
link reset (section 11.1), so the lanes start aligned. Further events come from SYSREF. The
automatic event sets neither SYSREF_TAKEN nor REALIGNED.

10.2 SYSREF
-----------

Let E0 be the lclk edge at which the input register first samples ``sysref`` at 1 after 0. The
edge is taken when SYSREF_CTRL.ARM or SYSREF_CTRL.CONTINUOUS is 1 in the lclk cycle after E0, and
no edge was taken in the five lclk cycles before E0. The events that follow are listed below.

======  ==========================================================================
Edge    Event
======  ==========================================================================
E0+3    the divider holds instead of toggling, when the schedule must restart on the other dclk phase
E0+4    ``align_dclk`` rises at the lane ports (high until E0+6)
E0+5    ``align_lclk`` rises at the lane ports (high until E0+6)
E0+6    rising dclk edge that starts slot 0, ARM is cleared, SYSREF_TAKEN and REALIGNED are set
======  ==========================================================================

REALIGNED is set when the divider held, or when the schedule was not about to wrap from slot 32
by itself. An event that changes the schedule phase or the dclk phase damages the line data until
the next multiblock start, after which all lanes run aligned again. An event that changes neither
is not seen on the line, except that the extended multiblock count restarts. A SYSREF edge a
whole number of schedules (66 lclk cycles) after the previous one changes neither.

10.3 Trigger
------------

Let T0 be the rising dclk edge at which the input register first samples ``trigger`` at 1 after 0.
``trigger_dclk`` is high at the lane ports in the dclk cycle that starts at T0 + 1 dclk cycle, and
``trigger_lclk`` in the last lclk cycle of that dclk cycle, which is its second, or its third in a
divider hold. STATUS.TRIGGER_SEEN is set with
``trigger_dclk``. A trigger that is already high when the dclk reset ends is not an edge. The
source can time the trigger by ``dclk_phase``, which is 1 in each lclk cycle that ends on a
rising dclk edge, also through a link reset and a divider hold.

A triggered series of the data injector starts with the word of the first data slot that begins
at or after T0 + 2 dclk cycles, that is the word that the lane takes at T0 + 3 dclk cycles when
that slot is not slot 32. The block injector delays ``trigger_lclk`` by two dclk cycles, counted
in dclk cycles however many lclk cycles each lasts, so its series starts with the block that
carries the same word, also through a divider hold. Both injectors count one unit for each word
taken, and a divider hold neither adds nor drops one. A trigger that meets a running series is
treated in section 12.

10.4 Fixed delays
-----------------

The fixed delays are listed below.

==============================================================  ==================
Delay                                                           Cycles
==============================================================  ==================
E0 to the rising dclk edge that starts slot 0                   6 lclk
T0 to the start of the ``trigger_dclk`` cycle                   1 dclk
T0 to the start of the first data slot that can be injected     2 dclk
T0 to the lane's edge that takes the first injected word        3 dclk, or 4 after slot 32
==============================================================  ==================

11 Resets at the ports
======================

Each reset input must stay low for at least the time listed below. Shorter pulses are outside
this specification.

=========  ==============================
Reset      Minimum low time
=========  ==============================
rst_n      56 lclk cycles
presetn    5 pclk cycles
txrst_n    56 txclk cycles
=========  ==============================

11.1 Link reset
---------------

While ``rst_n`` is low, ``in_ready`` and ``ser_data`` are 0 in every lane and all top and lane
registers return to their reset values. Each of these follows ``rst_n`` after the two or three
cycles of its synchronizer. LANE_STATUS reads TX_RESET 1 after a link reset. The link reset clears
LANE_CTRL.INVERT, so a lane that sent with INVERT at 1 sends 0 words during the reset and reads
INVERT as 0 afterwards. Its polarity synchronizer and its read-side reset synchronizer can resolve
one txclk cycle apart, so at most one all-ones word can leave as the read side enters reset.
``dclk_phase`` keeps running. The sample memory keeps its contents. The release is timed from edge
r, the third lclk edge that samples ``rst_n`` high, as listed below.

=========  ===================================================================
Edge       Event
=========  ===================================================================
r          the top's lclk logic leaves reset
r+1        the divider is cleared, so r+2, r+4 and so on are rising dclk edges
r+10       ``lrst_n`` rises at the lane ports
r+12       ``drst_n`` rises at the lane ports
r+12       ``align_dclk`` rises at the lane ports (high until r+14)
r+13       ``align_lclk`` rises at the lane ports (high until r+14)
r+14       slot 0 starts in every lane and in the top's schedule copy
=========  ===================================================================

An access that is waiting for the dclk half when the pclk half sees the link go down ends with
PSLVERR and its request is dropped. Whether a write that the dclk half had already started took
effect is free. An access whose setup phase starts while ``rst_n`` is low, or at the first pclk
edge after it rises, ends with PSLVERR and has no effect. One whose setup phase starts at the
sixth pclk edge after the rise, or later, completes normally. Between the two either outcome can
occur. ``irq`` is 0 while the pclk half sees the link down.

11.2 APB reset
--------------

From the third pclk edge after ``presetn`` falls to the second after it rises, the pclk half is
in reset. PREADY, PSLVERR, PRDATA and ``irq`` are 0 and no transfer is accepted, so a master that
keeps an access waiting sees it accepted after the release. An access that the dclk half had
already started completes, so a write takes effect, and its acknowledge is dropped unused. The
dclk half starts no access while it sees the APB domain in reset through its own synchronizer.
After the release the pclk half raises no request until the dclk half is idle, that is until an
access that the dclk half had started has finished and its acknowledge has fallen. An access whose
setup phase starts in the first pclk cycle after the release therefore waits and then completes
normally, with its own data and never with PSLVERR on account of the reset. The
link domain, playback and the lanes are not affected.

11.3 Serializer reset
---------------------

While ``txrst_n`` is low, ``ser_data`` is 0 in every lane with INVERT at 0 and all ones in every
lane with INVERT at 1, and LANE_STATUS.TX_RESET is set. The serializer reset leaves INVERT as it
was. The top synchronizes ``txrst_n`` into dclk (two dclk cycles) and holds playback, with no
macro read, while the synchronized reset is asserted and for 8 dclk cycles after. ``in_valid`` is 0, and
STATUS.TX_HOLD is 1, from one dclk cycle after the reads stop. The lanes keep
their schedule and send zero words meanwhile, so UNDERFLOW is set in every enabled lane. No row
is skipped, and playback continues with the next row. Words that had entered a lane before the
hold took effect are lost with the FIFO contents. Each read side restarts at START_LEVEL after its
own release (section 9.6). APB access is not affected.

12 Requests that meet
=====================

The outcome wherever two requests meet on one address or resource is listed below. "Free" means
that either order can occur and the hardware gives one of the outcomes named.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - APB access to the playing rank
     - Waits for the idle cycle before the next stall slot, at most 33 dclk cycles. No row is disturbed.
   * - APB access to the idle rank
     - Proceeds at once.
   * - Low-half sample write to the playing rank
     - Completes at once, because it fills only the holding register.
   * - Playback switches rank at a segment boundary while an access waits
     - The access waits only while its own macro is enabled, so it may proceed at once after the switch, and never waits more than 33 dclk cycles.
   * - Sample write during playback with no lane enabled
     - Playback holds, so the access proceeds at once.
   * - Two low-half writes without a high-half write between them
     - The second replaces the first in the holding register.
   * - Segment entry written while playing
     - Applies from the next start of that segment whose entry is read after the write. The entry of the next segment is read as the last row of the current one is issued (section 6.2).
   * - PLAY written to 0 while playing
     - Playback stops at once and the rows in the pipeline are dropped.
   * - XBAR_SEL0, XBAR_SEL1 or CS_EN written while playing
     - Applies from the next row loaded into the crossbar register. A row never mixes the old and new value of one register.
   * - Lane enabled while playing
     - It receives words from the next advance, in mid-segment. The other lanes are not disturbed.
   * - Lane disabled while playing
     - It sends zero words from the next advance, and the rows continue on the other lanes.
   * - Last enabled lane disabled while playing
     - Playback holds and continues with the next row when a lane is enabled again.
   * - Mask entry committed while the injector uses the table
     - Every unit uses the whole old or the whole new entry. Which unit is the first to use the new entry is free.
   * - Staged mask word written for one entry while another entry of the same table is half written
     - The staged word is replaced, and the next commit writes the latest staged words to the entry that it addresses.
   * - PERIOD, BURST, COUNT or LAST_ENTRY written while RUNNING is 1
     - The unit from which the new value applies is free. A new PERIOD applies from a burst start, and the next burst then starts PERIOD + 1 units after it. A new BURST sets the length of the bursts that start after it applies, so a running burst keeps its length. A series whose new COUNT is at or below the bursts it has started ends after its running burst, and a COUNT of 0 removes the limit. The next injected unit may still use an entry index above a new LAST_ENTRY, and the index then returns to 0.
   * - LANE_CTRL or LANE_CMD written while the lane sends
     - SCR_EN applies from the first word that the lane takes from the edge on which ``cfg_ack`` rises. SH_MODE, CMD and EMB_LEN apply from a whole multiblock.
   * - INVERT written while the lane sends
     - Applies from a whole 32-bit line word (section 7). Which word is the first sent with the new value is free.
   * - INVERT at 1 during a serializer reset
     - ``ser_data`` is all ones during the reset and until the read side starts (section 9.6). INVERT is kept.
   * - INVERT at 1 after a phase FIFO underflow
     - ``ser_data`` is all ones until the read side reaches START_LEVEL again, and FIFO_ERR is set.
   * - INVERT at 1 during a link reset
     - INVERT is cleared, so ``ser_data`` is 0 during the reset and until the read side starts after it, with at most one all-ones word as the read side enters reset. INVERT reads 0 after the reset.
   * - Trigger while a series or a burst runs
     - Ignored by the injector. STATUS.TRIGGER_SEEN is set. A trigger whose first unit (section 10.3) comes within two units of the last unit of the running series, or within four blocks for the block injector, is either ignored or starts the next series. Which of the two happens is free.
   * - Trigger with TRIGGERED at 0, or with ENABLE at 0
     - Ignored by the injector. STATUS.TRIGGER_SEEN is set.
   * - ENABLE written to 1 with TRIGGERED at 1 as a trigger arrives
     - Free. Either that trigger or the next one starts the series.
   * - Trigger during the link reset
     - Ignored. A trigger that is still high when the dclk reset ends is not an edge.
   * - ENABLE written to 0 while a series runs
     - Injection stops at the unit from which the write acts (section 8).
   * - SYSREF with a phase change in mid-traffic
     - Line data is damaged until the next multiblock start and REALIGNED is set. Rows continue in order.
   * - SYSREF without a phase change in mid-traffic
     - No change on the line except the extended multiblock count. SYSREF_TAKEN is set.
   * - ARM written as a SYSREF edge arrives
     - Free. Either that edge or the next one is taken.
   * - SYSREF edge within 5 lclk cycles after a taken edge
     - Ignored.
   * - SYSREF edge during the link reset
     - Ignored. ARM and CONTINUOUS are 0 after the reset.
   * - W1C write as hardware sets the same bit
     - The bit stays set.
   * - APB access during or right after the link reset
     - PSLVERR or normal completion, by the pclk edge at which its setup phase starts (section 11.1).
   * - APB access during the APB reset
     - Not accepted (section 11.2).
   * - APB access in the first pclk cycle after the APB reset
     - Waits until the dclk half is idle, then completes normally (section 11.2).
   * - APB access during or right after the serializer reset
     - Completes normally.
   * - ``txrst_n`` asserted during playback
     - Serializer-reset hold (section 11.3).
   * - Serializer-reset hold that ends before the top's dclk logic leaves a link reset
     - Whether TX_HOLD_SEEN is set afterwards is free.
