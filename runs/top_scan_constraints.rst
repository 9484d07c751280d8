====================
Top scan constraints
====================

1 Cause
=======

Run T4 (19:08 UTC) placed the top with the scanned lane of 55.62 x 111.24 um, which registers its
reset input, in a die of 527.04 x 179.55 um with 2.16 um halos. The top's own 1,964 flops were
swapped for scan flops (the divider, the eight synchronizer first stages and the 40 clock gates
kept) and stitched by location into chains 32 to 35 of 491 and 492 flops, with two lockup
latches in chain 32 (pclk to lclk to dclk).

The first timing of T4 showed lclk at -123.1 ps from the pclk lockup latch ``scan_lockup_32_0``
to the scan input of ``u_align/sysref_window``. The timer keeps the scan flops' scan-input checks
with ``scan_en`` at 0, and the pclk to lclk path had no exception. The early sign-off check on the
same database then failed twice. ``scan_in[32]``, with an lclk input delay and setup cut, reaches
the first flop of chain 32, a pclk flop, which left an lclk to pclk path unbounded. The lclk to
txclk bound matched nothing, because the lane now synchronizes its own registered reset.

2 Fix
=====

The pclk crossing bound of one lclk period now covers lclk as well as dclk, with hold cut, because
the only pclk to lclk path is a scan chain through its lockup latch, which ``scan_en`` at 0 never
selects. In functional mode the scan ports are bounded like the asynchronous inputs (one lclk
period, clock latency ignored, hold cut). The lclk to txclk bound is gone. The early sign-off
check then gives SIGNOFF PARTIAL on the placed database, with its constraint, exception and tap
checks passing.

3 Figures
=========

The figures of T3 and T4 are listed below.

==================================  ==================  ==================
Quantity                            T3                  T4
==================================  ==================  ==================
lclk WNS (ps)                       +1.4                +246.7
dclk WNS (ps)                       +627.4              +316.2
``u_lane7/lrst_n`` slack (ps)       +1.4                +394.3
Hold, fast, ideal clocks (ps)       -3.9 (dclk)         +6.7 (dclk)
Top cells, placed                   17,750              17,549
Cell area, placed (um2)             2,121.7             2,254.9
Overflowed tiles, placement         5,820 (2.07%)       3,993 (1.37%)
Trial global route                  0 overflow          0 overflow, 14.2% of resources
==================================  ==================  ==================

The worst lclk endpoint of T4 is the ``dclk_phase`` output, and the worst dclk endpoint a scan
input in the crossbar. The worst functional dclk path, into the address of ``macro[9]``, has
+556.4 ps.

4 Not checked
=============

Setup at the fast and typical corners, hold after a clock tree and the sign-off crossings check
were not run. The figures use ideal clocks and placement parasitics at the slow corner.
