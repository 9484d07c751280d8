===============
Deodar-JTX runs
===============

1 Runs
======

The flow runs are listed below, lane runs as L and top runs as T. Times are UTC on 2026-12-20.
WNS and TNS are setup figures at the slow corner with 5% OCV, taken at the stage reached with
ideal clocks and placement parasitics, for the worst clock. Hold is judged at the fast corner
once the run has a clock tree, and overflow is the share of global-routing tiles that the
placer's congestion estimate reports as overflowed. A figure that the run did not measure is
marked "not run". Each run that decided something has a record, named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 4 8 8 12 7 8 8 7 5 8 7 18

   * - Run
     - Time
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
   * - L0
     - 17:45
     - jtx_lane
     - synthesis, MASK_DEPTH 16
     - not run
     - not run
     - not run
     - not run
     - not run
     - 2,222
     - 14,461
     - *Lane mask-table depth*
   * - L1
     - 17:51 to 18:08
     - jtx_lane
     - detailed placement, MASK_DEPTH 24, no scan
     - -226.2 (lclk)
     - -33,907.7 (lclk)
     - not run
     - 0.56%
     - not run
     - 2,785.7
     - 16,605
     - *Lane mask-table depth*, *Lane reset input*
   * - L2
     - 18:29 to 18:40
     - jtx_lane
     - detailed placement, scan flops, setup repair
     - +117.1 (lclk)
     - 0
     - not run
     - not reported
     - not run
     - 3,285.0
     - 19,588
     - *Lane reset input*
   * - T1
     - 18:11
     - deodar_jtx
     - detailed placement
     - -284.9 (dclk)
     - -5,676.7 (lclk, dclk)
     - -31.9 (txclk, ideal clocks)
     - 1.96%
     - not run
     - 2,138.9
     - 17,908
     - *Top lane views*
   * - T2
     - 18:27
     - deodar_jtx
     - detailed placement
     - -347.3 (lclk)
     - -990.6 (lclk)
     - -37.6 (txclk, ideal clocks)
     - 1.67%
     - not run
     - 2,127.0
     - 17,775
     - *Top lane views*
   * - T3
     - 18:45
     - deodar_jtx
     - detailed placement, setup repair, trial global route
     - +1.4 (lclk)
     - 0
     - -3.9 (dclk, ideal clocks)
     - 2.07%, routed 0
     - not run
     - 2,121.7
     - 17,750
     - *Top lane views*

For L0 the area and cells are the synthesized figures. For the other runs they are the placed figures
of the level's own cells without tap cells, macros or lanes. L1 synthesized to 17,100 cells and
2,746.2 um\ :sup:`2`, L2 to 17,066 cells and 2,833.6 um\ :sup:`2`, and the top of T1 to T3 to
16,697 cells. The hold figures of the top runs are fast-corner checks with ideal clocks, made
before any clock tree, and T3 leaves out the ``ser_data`` misses that come from the lane's view
(record *Top lane views*). The overflow of T3 is that of global placement, and its trial global
route had none.

2 Records
=========

The records are listed below with the decision that each carries.

============================  ==============  ================================================================
Record                        Runs            Decision
============================  ==============  ================================================================
*Lane mask-table depth*       L0, L1          MASK_DEPTH 24, lane die 54.81 x 109.62 um
*Lane reset input*            L1, L2          ``lrst_n`` must not feed a crossing or the wide reset fanout from the port, scan swap before core sizing, placement repair
*Top lane views*              T1, T2, T3      lane timing views written from the functional constraints, dclk ports with dclk arcs only
============================  ==============  ================================================================
