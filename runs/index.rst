===============
Deodar-JTX runs
===============

1 Runs
======

The flow runs are listed below, lane runs as L and top runs as T. Times are UTC on 2026-12-20, or on 2026-12-21 from L14 and T10 on; from L21 and T17 on they run from 23:00 on 2026-12-21 into 2026-12-22.
WNS and TNS are setup figures at the slow corner with 5% OCV, for the worst clock, taken at the
stage reached. Before the clock tree they use ideal clocks and placement parasitics, and after it
propagated clocks and the parasitics named in the cell. Hold is judged at the fast corner once
the run has a clock tree. Overflow is the share of global-routing tiles that the placer's
congestion estimate reports as overflowed, or the global router's own count once the run has
routed. A figure that the run did not measure is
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
   * - L3
     - 18:41 to 18:51
     - jtx_lane
     - detailed placement, scan chains stitched
     - +24.2 (lclk)
     - 0
     - not run
     - not reported
     - not run
     - 3,270.2
     - 19,557
     - *Lane scan chains*
   * - L4
     - 19:05 to 19:22
     - jtx_lane
     - detailed placement, 40 ps repair margin
     - +129.4 (dclk)
     - 0
     - not run
     - not reported
     - not run
     - 3,272.7
     - 19,586
     - *Lane scan chains*
   * - L5
     - 19:28 to 19:31
     - jtx_lane
     - clock tree trial on L4, hold repair
     - +55.9 (dclk)
     - 0
     - +1.3 (dclk, fast)
     - not reported
     - not run
     - 3,636.2
     - 21,436
     - none
   * - L6
     - 19:25 to 19:27
     - jtx_lane
     - clock tree on L4, stock settings
     - met
     - 0
     - met
     - not run
     - not run
     - 3,636.2
     - 21,436
     - *Lane clock tree*
   * - L7
     - 19:46 to 19:49
     - jtx_lane
     - clock tree on L4, sized gates, crossing taps
     - +91.5 (dclk)
     - 0
     - -1.4 (dclk, fast, one endpoint)
     - not run
     - not run
     - 3,626.7
     - 21,391
     - *Lane clock tree*
   * - L8
     - 19:34 to 19:54
     - jtx_lane
     - global route of L6, stopped
     - not run
     - not run
     - not run
     - not converged
     - not run
     - not reported
     - not reported
     - *Lane clock tree*
   * - L9
     - 20:13 to 20:24
     - jtx_lane
     - global route of L7, repair
     - +24.3 (dclk)
     - 0
     - +5.9 (lclk, fast)
     - 0
     - not run
     - 3,637.7
     - 21,506
     - *Lane clock tree*
   * - L10
     - 20:27 to 21:30
     - jtx_lane
     - detailed route of L9, stopped
     - not run
     - not run
     - not run
     - 0
     - 7,771 markers
     - 3,637.7
     - 21,506
     - *Lane clock tree*
   * - L11
     - 23:24 to 00:20
     - jtx_lane
     - detailed route, stopped in its third iteration
     - +61.0 (lclk, global route)
     - 0
     - +0.3 (dclk, fast, global route)
     - 0
     - 21,249 markers after iteration 0
     - 3,643.9
     - 21,546
     - *Lane detailed route*
   * - L12
     - 23:24 to 23:50
     - jtx_lane
     - detailed route, stopped in its first iteration
     - not reported
     - 0
     - not reported
     - 0
     - 4,169 markers at 30% of iteration 0
     - not reported
     - not reported
     - *Lane detailed route*
   * - L13
     - 23:52 to 00:51
     - jtx_lane
     - GDS
     - +20.9 (dclk, flow SPEF)
     - 0
     - +5.5 (dclk, fast, flow SPEF)
     - 0
     - 0
     - 3,632.2
     - 21,437
     - *Lane detailed route*
   * - L14
     - 03:16 to 04:07
     - jtx_lane
     - ECO on L13's routed database, detailed route
     - +30.3 (flow extraction)
     - 0
     - +3.0 (flow extraction)
     - 0
     - 46 router markers after 64 iterations
     - not reported
     - 21,460
     - *Lane ECO*
   * - L15
     - 06:08 to 08:58
     - jtx_lane
     - ECO on L13, every wire routed again by the flow's route stages, GDS, full sign-off
     - +24.7 (func, sign-off)
     - 0
     - +3.1 (func, fast, sign-off)
     - 0
     - 0 outside the stock classes
     - 3,636.8
     - 21,481
     - *Lane ECO*
   * - L16
     - 11:35 to 11:44
     - jtx_lane
     - base flow with the ECO lessons, stopped in the tree step (RSZ-3009 at a bare-port buffer)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - *Base flows*
   * - L17
     - 11:49 to 12:47
     - jtx_lane
     - GDS, full sign-off
     - -1.3 (func, sign-off)
     - -2.6 (func, sign-off)
     - -12.8 (shift, fast, sign-off); +3.9 (func, fast)
     - 0
     - 0 outside the stock classes
     - 3,738.6
     - 23,068
     - *Base flows*
   * - L18
     - 12:56 to 14:23
     - jtx_lane
     - GDS, full sign-off
     - +4.4 (func, sign-off)
     - 0
     - -3.7 (func, fast, sign-off, one scan input); +12.1 (shift, fast)
     - 0
     - 0 outside the stock classes
     - 3,780.1
     - 23,635
     - *Base flows*
   * - L19
     - 15:25 to 16:21
     - jtx_lane
     - scan-port budgets in the flow, GDS, full sign-off
     - +24.6 (func, sign-off)
     - 0
     - +11.4 (shift, fast, sign-off); +12.5 (func, fast)
     - 0
     - 0 outside the stock classes
     - 3,780.4
     - 23,638
     - *Base flows*
   * - L20
     - 17:29 to 18:19
     - jtx_lane
     - ``make signoff`` from a clean clone, GDS, full sign-off and release
     - +24.6 (func, sign-off)
     - 0
     - +11.4 (shift, fast, sign-off); +12.5 (func, fast)
     - 0
     - 0 outside the stock classes
     - 3,780.4
     - 23,638
     - *Closing run*
   * - L21
     - 23:02 to 23:22
     - jtx_lane
     - first ``make signoff`` of 2026-12-21 from a clean clone, GDS, full sign-off
     - +24.6 (func, sign-off)
     - 0
     - +11.4 (shift, fast, sign-off); +12.5 (func, fast)
     - 0
     - 0 outside the stock classes
     - 3,780.4
     - 23,638
     - *Final closing run*
   * - L22
     - 23:27 to 00:09
     - jtx_lane
     - ECO repair trials on a copy of L21's routed database (hold margin 14 ps, slew margin 30%): wires kept (two trials, stopped), wires destroyed and guides kept (routed)
     - +24.6 before the repair (flow extraction)
     - not run
     - +11.3 before the repair (fast, flow extraction)
     - not run
     - 0 router violations (wires destroyed)
     - not run
     - 24 added, 4 resized
     - *Routed-top ECO*
   * - L23
     - 23:56 to 00:18
     - jtx_lane
     - closing run: second ``make signoff`` from a clean clone, GDS, full sign-off and release
     - +24.6 (func, sign-off)
     - 0
     - +11.4 (shift, fast, sign-off); +12.5 (func, fast)
     - 0
     - 0 outside the stock classes
     - 3,780.4
     - 23,638
     - *Final closing run*
   * - L24
     - 20:22 to 20:35 on 2026-12-22
     - jtx_lane
     - ECO route trial on a copy of the routed lane of commit 5abb423, nothing changed, wires kept: DRT-1231 on a ``scan_en`` branch, retry routed
     - not run
     - not run
     - not run
     - not read
     - 0 router violations
     - not run
     - none added
     - *ECO with wires kept*
   * - L25
     - 20:25 to 20:38 on 2026-12-22
     - jtx_lane
     - ECO route trial on the same copy, 20 BUFx2 placed, wires of 41 nets routed and 23,343 kept: DRT-1231 on the same branch, retry routed in 9 min 45 s
     - not run
     - not run
     - not run
     - not read
     - 0 router violations
     - not run
     - 20 added
     - *ECO with wires kept*
   * - L26
     - 20:36 to 21:02 on 2026-12-22
     - jtx_lane
     - ECO route trial on the same copy, the same 20 BUFx2, every signal wire destroyed as before the change: routed in 25 min 31 s
     - not run
     - not run
     - not run
     - not read
     - 0 router violations
     - not run
     - 20 added
     - *ECO with wires kept*
   * - L27
     - 21:39 to 22:05 on 2026-12-22
     - jtx_lane
     - lane of the closing run, ``make signoff`` of commit ba604c7 on a clean build: routed, sign-off with ``--record`` (SIGNOFF PASS, 27 passed) and release run (SIGNOFF PASS, 28 passed)
     - +24.6 (sign-off)
     - 0
     - +11.4 (sign-off)
     - not read
     - passed (sign-off)
     - 3,780.4
     - not read
     - *Release 1.1 closing run*
   * - L28
     - 01:23 to 01:46 on 2026-12-23
     - jtx_lane
     - lane of ``make signoff`` at commit 812a358 on a clean build, routed to the final database; the run was stopped during its sign-off once T31 showed that the top's ECO would not converge
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - *Release 1.1 closing run*
   * - L29
     - 02:23 to 03:04 on 2026-12-23
     - jtx_lane
     - lane of ``make signoff`` at commit 5942e45 on a clean build: routed, sign-off with ``--record`` (SIGNOFF PASS, 27 passed, every figure as L27) and release run (SIGNOFF PASS, 28 passed)
     - +24.6 (sign-off)
     - 0
     - +11.4 (sign-off)
     - not read
     - passed (sign-off)
     - 3,780.4
     - not read
     - *Release 1.1 closing run*
   * - L30
     - 07:12 to 08:23 on 2026-12-23
     - jtx_lane
     - lane of ``make signoff`` at commit 9ac0c75 on a clean build: routed, sign-off with ``--record`` (SIGNOFF PASS, 27 passed, every figure as L29) and release run (SIGNOFF PASS, 28 passed)
     - +24.6 (sign-off)
     - 0
     - +11.4 (sign-off)
     - not read
     - passed (sign-off)
     - 3,780.4
     - not read
     - *Release 1.1 closing run*
   * - L31
     - 09:56 to 10:36 on 2026-12-23
     - jtx_lane
     - lane of release 1.1's closing run, ``make signoff`` at commit 6316162 on a clean build: routed, sign-off with ``--record`` (SIGNOFF PASS, 27 passed, every figure as L29) and release run
     - +24.6 (sign-off)
     - 0
     - +11.4 (sign-off)
     - not read
     - passed (sign-off)
     - 3,780.4
     - 23,638
     - *Release 1.1 closing run*
   * - L32
     - 14:40 to 15:30 on 2026-12-23
     - jtx_lane
     - first trial of the line polarity ECO on L31's routed lane (``make jtx_lane-eco``): routed clean; sign-off failed frozen (five removed gates not listed), electrical (``drst_n`` without its port buffer) and hold (-66.2 ps shift FF)
     - not read
     - not read
     - -66.2 (sign-off)
     - not read
     - 0 (router)
     - not read
     - 23,714
     - *Line polarity ECO*
   * - L33
     - 16:00 to 17:40 on 2026-12-23
     - jtx_lane
     - ECO trial with hold repaired on the ECO's own nets and new flops by their clock sibling: partial sign-off passed every item of frozen, equiv, electrical, slack, lvs, routing and clocks; whole run failed sdc (a clock entry lost from the configuration) and record; ECO check passed
     - +8.2 (sign-off)
     - 0
     - +11.4 (sign-off)
     - not read
     - passed (sign-off)
     - not read
     - 23,709
     - *Line polarity ECO*
   * - L34
     - 16:09 to 16:30 on 2026-12-23
     - jtx_lane
     - release 1.1's lane rebuilt from the frozen sources in release 1.2's closing run (``make signoff`` at commit 324ce1c on a clean build); not signed off again
     - not run
     - not run
     - not run
     - not read
     - not run
     - not read
     - 23,638
     - *Line polarity ECO*
   * - L35
     - 16:30 to 18:28 on 2026-12-23
     - jtx_lane
     - line polarity ECO on L34 in the closing run, as L33; ECO sign-off run again with ``--record`` after the configuration fix: SIGNOFF PASS jtx_lane_eco, 28 passed; hold report failed its lane sessions (synchronizer's nets without parasitics in OpenROAD)
     - +8.2 (sign-off)
     - 0
     - +11.4 (sign-off)
     - not read
     - passed (sign-off)
     - 3,790.7
     - 23,709
     - *Line polarity ECO*
   * - L36
     - 18:50 to 19:02 on 2026-12-23
     - jtx_lane
     - ECO trial on L31's lane with the synchronizer's module instance added: no STA-1650 in the flow's final report
     - not run
     - not run
     - not run
     - not read
     - 0 (router)
     - not read
     - 23,709
     - *Line polarity ECO*
   * - L38
     - 20:54 to 21:17 on 2026-12-23
     - jtx_lane
     - release 1.1's lane rebuilt from the frozen sources in release 1.2's second closing run (``make signoff`` at commit 53a6833 on a clean build of a new machine); not signed off again
     - not run
     - not run
     - not run
     - not read
     - not run
     - not read
     - 23,638
     - *Line polarity ECO*
   * - L39
     - 21:17 to 22:05 on 2026-12-23
     - jtx_lane
     - line polarity ECO on L38 in the second closing run: equal to L35; SIGNOFF PASS jtx_lane_eco, 27 passed, lock not applicable; release run SIGNOFF PASS jtx_lane_eco, 29 passed
     - +8.2 (sign-off)
     - 0
     - +11.4 (sign-off)
     - not read
     - passed (sign-off)
     - 3,790.7
     - 23,709
     - *Line polarity ECO*
   * - L40
     - 21:40 to 22:28 on 2026-12-23
     - jtx_lane
     - ECO trial on L38 with the copied gates kept off nets inside buffer chains: SIGNOFF PASS jtx_lane_eco, 29 passed; setup +17.1 ps, ``drst_n`` path +41.2 ps
     - +17.1 (sign-off)
     - 0
     - +11.4 (sign-off)
     - not read
     - passed (sign-off)
     - 3,790.4
     - 23,706
     - *Line polarity ECO*
   * - L41
     - 02:50 to 03:08 on 2026-12-24
     - jtx_lane
     - ECO trial on L38 in which nets that only gained pins keep their wires: the router laid them again all the same; not signed off
     - not run
     - not run
     - not run
     - not read
     - 0 (router)
     - not read
     - not read
     - *Release 1.2.1*
   * - L42
     - 03:06 to 03:26 on 2026-12-24
     - jtx_lane
     - ECO trial on L38 with the new gates' reset and enable inputs tapped at the leaves of their buffer trees; lane ECO sign-off ``--only timing,goals``: setup +41.4 ps, shift FF hold 0.05 ps under release 1.1's
     - +41.4 (sign-off)
     - 0
     - +11.3 (sign-off)
     - not read
     - 0 (router)
     - not read
     - not read
     - *Release 1.2.1*
   * - L43
     - 03:39 to 04:06 on 2026-12-24
     - jtx_lane
     - release 1.1's lane rebuilt from the frozen sources in release 1.2.1's closing run (``make signoff`` at commit 4051b1f on a clean build); equal to L38; not signed off again
     - not run
     - not run
     - not run
     - not read
     - not run
     - not read
     - 23,638
     - *Release 1.2.1*
   * - L44
     - 04:06 to 04:54 on 2026-12-24
     - jtx_lane
     - line polarity ECO on L43 in the closing run, equal to L42; SIGNOFF OPEN jtx_lane_eco, 27 passed, open: goals (shift FF hold 0.011345 ns against 0.011397 ns)
     - +41.4 (sign-off)
     - 0
     - +11.3 (sign-off)
     - not read
     - passed (sign-off)
     - 3,790.4
     - 23,706
     - *Release 1.2.1*
   * - L45
     - 04:19 to 04:37 on 2026-12-24
     - jtx_lane
     - ECO trial on L38 with every other net held as a special net during the route: stopped at 52 router violations after six iterations
     - not run
     - not run
     - not run
     - not read
     - 52 (router)
     - not read
     - not read
     - *Release 1.2.1*
   * - L46
     - 07:59 to 08:15 on 2026-12-24
     - jtx_lane
     - ECO trial on L43 with the 674 clock nets of unchanged pins held as special nets; clock wires equal to release 1.1's; goals missed on shift FF hold (0.011343 ns)
     - +40.8 (sign-off)
     - 0
     - +11.3 (sign-off)
     - not read
     - 0 (router)
     - 3,790.4
     - 23,706
     - *ECO with clock trees held*
   * - L47
     - 08:22 to 08:33 on 2026-12-24
     - jtx_lane
     - as L46 with obstructions beside the clock wires made after pin access, which the router did not read; equal to L46
     - +40.8 (sign-off)
     - 0
     - +11.3 (sign-off)
     - not read
     - 0 (router)
     - not read
     - not read
     - *ECO with clock trees held*
   * - L48
     - 08:42 to 08:55 on 2026-12-24
     - jtx_lane
     - obstructions made before pin access with a narrow probe: 82,703 router markers in the first iteration, stopped
     - not run
     - not run
     - not run
     - not read
     - 82,703 (router)
     - not read
     - not read
     - *ECO with clock trees held*
   * - L49
     - 09:02 to 09:14 on 2026-12-24
     - jtx_lane
     - obstructions with a wide probe: routed clean; shift FF hold 0.011367 ns, func FF hold 0.012500 ns, both under their goals
     - +34.1 (sign-off)
     - 0
     - +11.4 (sign-off)
     - not read
     - 0 (router)
     - not read
     - not read
     - *ECO with clock trees held*
   * - L50
     - 09:17 to 09:29 on 2026-12-24
     - jtx_lane
     - obstructions only on tracks free in release 1.1: shift FF hold 0.011361 ns, func FF hold 0.012500 ns
     - +34.7 (sign-off)
     - 0
     - +11.4 (sign-off)
     - not read
     - 0 (router)
     - not read
     - not read
     - *ECO with clock trees held*
   * - L51
     - 09:35 to 09:49 on 2026-12-24
     - jtx_lane
     - L46 again from the committed script (commit 628d1b5), equal to L46 byte for byte; layout checks passed (--only), goals missed on shift FF hold
     - +40.8 (sign-off)
     - 0
     - +11.3 (sign-off)
     - not read
     - passed (sign-off)
     - 3,790.4
     - 23,706
     - *ECO with clock trees held*
   * - L52
     - 22:27 to 22:50 on 2026-12-24
     - jtx_lane
     - ``make signoff`` on ce91d86, INVERT in the RTL, no mend: stopped in detailed route when the mends were ready; 110 lclk flops on the crossing taps
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - *Release 1.3*
   * - L53
     - 22:51 to 23:47 on 2026-12-24
     - jtx_lane
     - ``make signoff`` on 8033c19, the mends: routed; sign-off stopped with the run after 20 groups had passed (slack, electrical, crossings, LVS and equivalence among them); 114 lclk flops on the crossing taps
     - +5.1 (sign-off)
     - 0
     - +9.3 (sign-off, shift FF)
     - not read
     - 0 (router)
     - not read
     - 24,176
     - *Release 1.3*
   * - L54
     - 23:49 on 2026-12-24 to 00:52 on 2026-12-25
     - jtx_lane
     - release 1.3's closing run on 84fdba3, equal to L53 byte for byte; SIGNOFF PASS jtx_lane, 27 passed; utilization 60.00%
     - +5.1 (sign-off)
     - 0
     - +9.3 (sign-off, shift FF)
     - not read
     - 0 (sign-off, outside the stock classes)
     - 3,856.9
     - 24,176
     - *Release 1.3*
   * - L55
     - 04:35 to 04:46 on 2026-12-25
     - jtx_lane
     - ``make signoff`` on 57ade8a, MASK_DEPTH 20: stopped in the lane's placement once CI's global placement of the same commit read 43.63%
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - *Release 1.4*
   * - L56
     - 04:46 to 05:27 on 2026-12-25
     - jtx_lane
     - release 1.4's closing run on 9c3c38e, MASK_DEPTH 21; SIGNOFF PASS jtx_lane, 27 passed; utilization 55.36%
     - +36.7 (sign-off)
     - 0
     - +11.4 (sign-off, FF in both modes)
     - not read
     - 0 (sign-off, outside the stock classes)
     - 3,556.1
     - 22,511
     - *Release 1.4*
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
   * - T4
     - 19:08
     - deodar_jtx
     - detailed placement, scan chains stitched, trial global route
     - +246.7 (lclk)
     - 0
     - +6.7 (dclk, ideal clocks)
     - 1.37%, routed 0
     - not run
     - 2,254.9
     - 17,549
     - *Top scan constraints*
   * - T5
     - 19:35
     - deodar_jtx
     - detailed placement with the lane of L4, trial global route
     - +247.9 (lclk)
     - 0
     - +7.8 (dclk, ideal clocks)
     - 9.74%, routed 0
     - not run
     - 2,266.8
     - 17,692
     - none
   * - T6
     - 20:50
     - deodar_jtx
     - clock tree with repair on T5
     - +2.9 (lclk)
     - 0
     - -403.9 (lclk, slow, 2 endpoints)
     - not run
     - not run
     - 2,560.2
     - 19,998
     - *Top clock tree*
   * - T7
     - 21:17 to 22:03
     - deodar_jtx
     - T6 with hold chains on the divider's data loads, global route, detailed route stopped
     - -67.2 (lclk, global route)
     - -172.5 (lclk)
     - +36.7 (dclk, slow)
     - 0
     - 3,746 open at 40% of the first iteration
     - 2,608.7
     - 20,658
     - *Top clock tree*
   * - T8
     - 21:31 to 22:40
     - deodar_jtx
     - divider chains on every net to the dclk buffer, global routes, stopped
     - -19.8 (lclk, divider D)
     - not run
     - +10.0 (fast)
     - 0
     - not run
     - 2,610.1
     - 20,671
     - *Top clock tree*
   * - T9
     - 23:37 to 00:45
     - deodar_jtx
     - new die and clock roots on views of the lane's tree (L11), global route, repair stopped
     - +116.5 (lclk)
     - 0
     - +10.0 (dclk, fast)
     - 0
     - not run
     - 2,520.0
     - 19,418
     - *Top clock roots*
   * - T10
     - 01:13 to 04:20
     - deodar_jtx
     - GDS, on the routed lane's views (L13)
     - +52.7 (path delay, sign-off)
     - 0
     - -9.3 (dclk, fast, sign-off)
     - 0
     - 0 router markers; sign-off DRC not finished
     - 2,591.8
     - 20,173
     - *Top clock roots*, *Top sign-off*
   * - T11
     - 08:24 to 10:03
     - deodar_jtx
     - ECO on T10 with the RTL patch, GDS on the lane of L15, full sign-off
     - +52.7 (func, sign-off, re-timed)
     - 0 in func
     - -199.4 (shift, SS, APB outputs); +3.2 (func, fast)
     - 0
     - 0 router markers; 18,963 sign-off DRC markers outside the stock classes
     - not reported
     - 20,686
     - *Top ECO*

   * - T12
     - 12:08 to 15:06
     - deodar_jtx
     - placed on the views of L17 at its tree, tree and routing on the routed L17, GDS, full sign-off
     - met in func and shift (sign-off)
     - 0
     - -0.7 (shift, fast, one scan input)
     - 0
     - 0 router markers
     - 2,511.8
     - 19,142
     - *Base flows*
   * - T13
     - 14:27 to 15:25
     - deodar_jtx
     - T12's placement with the views of L18, stopped in detailed routing
     - not run
     - not run
     - not run
     - 0
     - not run
     - not run
     - not run
     - *Base flows*
   * - T14
     - 17:40 to 18:10
     - deodar_jtx
     - lane offset trim on a copy of T12's routed database, stopped in detailed routing
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 12 trim buffers
     - *Lane offset trim*
   * - T15
     - 17:42 to 21:23
     - deodar_jtx
     - ``make signoff`` from a clean clone on L20, GDS, full sign-off
     - +60.1 (func, sign-off)
     - 0
     - -21.1 (shift, fast, sign-off); -2.9 (func, fast)
     - 0
     - 0 outside the stock classes
     - 2,621.9
     - 19,446
     - *Closing run*
   * - T16
     - 20:31 to 22:12
     - deodar_jtx
     - lane offset trim on a copy of T15's routed database, stopped in detailed routing (DRT-1231)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 8 trim buffers
     - *Lane offset trim*, *Closing run*
   * - T17
     - 23:08 to 00:39
     - deodar_jtx
     - first ``make signoff`` of 2026-12-21 from a clean clone on L21, GDS, full sign-off
     - +32.2 (func, sign-off)
     - 0
     - +12.3 (shift, fast, sign-off); +14.1 (func, fast)
     - 0
     - 0 outside the stock classes
     - 2,771.3
     - 21,017
     - *Final closing run*, *Routed-top ECO*
   * - T18
     - 01:03 to 01:59
     - deodar_jtx
     - routed-top ECO on a copy of T17's routed database at 8 threads: trim routed (0 violations), stopped in the repair step's route once the closing run's ECO had caught up
     - not run
     - not run
     - not run
     - not run
     - 0 (trim step)
     - not run
     - 4 trim buffers
     - *Routed-top ECO*
   * - T19
     - 00:02 to 03:08
     - deodar_jtx
     - closing run: second ``make signoff`` from a clean clone on L23, routed-top ECO, GDS, full sign-off and release
     - +30.8 (func, sign-off)
     - 0
     - +14.1 (func and shift, fast, sign-off)
     - 0
     - 0 outside the stock classes
     - 2,772.5
     - 21,032
     - *Final closing run*, *Routed-top ECO*
   * - T20
     - 14:11 to 15:08 on 2026-12-22
     - deodar_jtx
     - release 1.0's flow on this session's lane build and placement, tree to GDS at 8 threads, no ECO; reference for T21
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - *Top trunk rows*
   * - T21
     - 14:26 to 14:40 on 2026-12-22, then detailed route
     - deodar_jtx
     - T20's placement with each trunk level on a row of its own and the trunk rule; tree and global route, offsets read at global route (102.8 to 124.6 ps); detailed route not extracted
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - *Top trunk rows*
   * - T22
     - 19:56 to 20:37 on 2026-12-22
     - deodar_jtx
     - repeat of T21 on this session's lane build of commit 5abb423 (the lane of L24 to L26): placement, tree and global route at 8 threads, offsets at global route 102.8 to 124.6 ps as in T21; detailed route stopped
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - *Offsets at global route*
   * - T23
     - 20:45 to 21:00 on 2026-12-22
     - deodar_jtx
     - three plain global routes of T22's tree: as the flow routes it, without the trunk rule, and with clock nets on M4 to M7; offsets 87.3 to 124.8, 112.7 to 125.9 and 115.1 to 130.3 ps
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - *Offsets at global route*
   * - T24
     - 20:50 to 21:00 on 2026-12-22
     - deodar_jtx
     - T22's tree with buffers ahead of the lane drivers, set in the global-route stage: offsets 81.4 to 131.9 ps after one round, stopped by EST-0104
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - *Offsets at global route*
   * - T25
     - 21:05 to 21:15 on 2026-12-22
     - deodar_jtx
     - lane drivers sized on T22's global route, pin slew up to 100 ps, trials read right after each resize: offsets 116.1 to 126.9 ps read afresh; detailed route stopped
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - *Offsets at global route*
   * - T26
     - 21:15 to 21:20 on 2026-12-22
     - deodar_jtx
     - lane drivers sized on T22's global route, pin slew within 15 ps of the planted driver's (commit 74d882d), trials read right after each resize: offsets 116.1 to 128.8 ps read afresh
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - *Offsets at global route*
   * - T27
     - 21:29 to 21:38 on 2026-12-22
     - deodar_jtx
     - lane drivers sized on T22's global route, every trial on a fresh estimate (commit ba604c7): offsets 116.1 to 120.5 ps, lclk 325.7 to 337.2 ps, dclk 444.3 to 453.3 ps
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - *Offsets at global route*
   * - T28
     - 21:39 to 23:30 on 2026-12-22
     - deodar_jtx
     - first top of the closing run, ``make signoff`` of commit ba604c7 on a clean build with lane L27: offsets at global route as T27; detailed route stopped at 352 violations after eleven iterations, 348 of them Rect Only on trunk nets
     - not read
     - not read
     - not read
     - not read
     - 352
     - not read
     - not read
     - *Top trunk rows*

   * - T29
     - 23:35 on 2026-12-22 to 01:30 on 2026-12-23
     - deodar_jtx
     - top of the closing run, second start of ``make signoff`` at commit ead704f without the trunk rule: tree, global route with offsets set to 115.4 to 122.0 ps, detailed route clean in six iterations, offsets on the flow's extraction before the ECO 107.6 to 121.2 ps; the ECO's trim route was running when the session ended, so no sign-off
     - not read
     - not read
     - not read
     - not read
     - 0 (detailed route)
     - not read
     - not read
     - *Release 1.1 closing run*

   * - T30
     - 01:29 to 02:08 on 2026-12-23
     - deodar_jtx
     - top of the same run at commit 812a358: placement, tree and global route with the lane arrivals of T29 to the tenth of a ps after sizing (lclk 346.4 to 372.9 ps, dclk 466.8 to 493.2 ps); stopped 4 minutes into detailed route, since its ECO would have met the rule markers that T31 found
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - *Release 1.1 closing run*

   * - T31
     - 01:24 to 01:57 on 2026-12-23
     - deodar_jtx
     - detailed route of T29's unchanged routed database with every wire kept, two iterations at 4 threads: 268 spacing markers on M1 and M2 after each, all on the 100 nets with a tree rule
     - not read
     - not read
     - not read
     - not read
     - 268
     - not read
     - not read
     - *ECO with wires kept*

   * - T32
     - 01:26 to 03:10 on 2026-12-23
     - deodar_jtx
     - T29's placement with the clock wires at the fitted RC, tree to detailed route and the clock wire report at 4 threads: offsets at global route 112.5 to 116.5 ps planted, 118.4 to 120.9 ps sized; routed clean; estimate less extraction from branch gate to lane pin 18.8 to 28.3 ps
     - not read
     - not read
     - not read
     - not read
     - 0 (detailed route)
     - not read
     - not read
     - *Clock wire parasitics*

   * - T33
     - 02:14 to 02:26 on 2026-12-23
     - deodar_jtx
     - as T31 through the committed ``eco_route.tcl``, with the tree rule taken off the kept nets, at 6 threads: 0 markers after the first iteration, 7 min 3 s
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - *ECO with wires kept*

   * - T34
     - 02:28 to 04:34 on 2026-12-23
     - deodar_jtx
     - top of the same run with the fitted clock RC: offsets at global route 118.4 to 120.9 ps, routed clean in 43 min, offsets on the flow's extraction before the ECO 117.7 to 133.9 ps; the trim (lanes 0, 6, 7) routed clean with its wires kept in 6 min 21 s; the repair's route stopped (extraction in its session); sign-off of the database before the ECO: SIGNOFF FAIL, 27 passed, failed ir (VSS 9.88% on the rail at the lanes' halo edge) and electrical (2 slew pins)
     - +27.0 (sign-off)
     - not read
     - +0.5 (sign-off)
     - not read
     - passed (sign-off)
     - 2,769
     - not read
     - *Release 1.1 closing run*

   * - T35
     - 04:11 on 2026-12-23
     - deodar_jtx
     - T34's final database before the ECO: ``extract_parasitics`` changed the wire encoding of all 22,607 routed nets
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - *ECO with wires kept*

   * - T36
     - 04:13 to 04:31 on 2026-12-23
     - deodar_jtx
     - T34's trimmed database: the repair with the extraction in a session of its own (commit 775876d's script), 19 cells added and 1 resized, routed with its wires kept: 244, 9, 6 and 0 markers in 15 min 21 s at 6 threads
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - *ECO with wires kept*

   * - T37
     - 04:33 to 06:18 on 2026-12-23
     - deodar_jtx
     - the top with the lanes' grid halo at 1.08 um on their north edge, on the lane views of L29, to its tree at 6 threads and on to global route at 8: the flow's drop on VSS at the tree 0.25% (1.57 mV) against 4.09% on T34's tree; planted offsets at global route 76.3 to 135.9 ps, 86.1 to 120.8 ps after sizing; routed clean in 39 min 43 s, the flow's final drop on VSS 0.27% (T34: 3.99%); the change was taken back for the offsets
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - *Release 1.1 closing run*

   * - T38
     - 06:36 to 07:08 on 2026-12-23
     - deodar_jtx
     - the top with the lanes' grid halo at 2.025 um on their north edge, on L29's lane views, from synthesis to the offsets at global route (placement at 4 threads, the rest at 8): 307 vias on the first row's VSS rail, but 49 M5-M6 crossings without a via (PDN-0110); planted offsets 126.7 to 160.7 ps, 120.4 to 144.8 ps after five rounds of sizing
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - *Release 1.1 closing run*

   * - T39
     - 06:36 to 07:12 on 2026-12-23
     - deodar_jtx
     - as T38 with a north halo of 1.89 um: 307 vias on that rail and no new PDN warning; the flow's drop at global route 0.32% on VSS and 0.29% on VDD (T34: 3.88% and 0.35%); planted offsets 98.8 to 135.9 ps, 108.6 to 120.9 ps after sizing, no size moved in rounds 3 to 5; the rounds' new stop ended a rerun after its first round
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - *Release 1.1 closing run*

   * - T40
     - 07:19 to 09:18 on 2026-12-23
     - deodar_jtx
     - top of the same ``make signoff`` as L30: offsets sized on the global route 108.6 to 120.9 ps, routed clean in 36 min 33 s, routed offsets before the ECO 113.2 to 119.9 ps; the trim (lanes 4 to 6) overshot to 130.1 to 133.1 ps; the repair (30 cells) routed clean with 22,269 nets' wires kept; sign-off: SIGNOFF FAIL, 28 passed, failed electrical (one pin at 0.3205 ns against 0.32); IR 0.50%; flat timing passed in six sessions
     - +20.2 (sign-off)
     - not read
     - +8.4 (sign-off)
     - not read
     - 0
     - 2,721.2
     - 20,761
     - *Release 1.1 closing run*

   * - T41
     - 07:33 to 07:35 on 2026-12-23
     - deodar_jtx
     - T39's tree database, global route of the 36 lane trunk nets alone at 3 threads: 34 um of their guides on M2 to M4 (T39: 593 um); the incremental route of the other 21,661 nets that followed stopped with a segmentation fault
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - *Release 1.1 closing run*

   * - T42
     - 09:23 to 10:00 on 2026-12-23
     - deodar_jtx
     - T40's routed database, the ECO of commit 6316162 again at 8 threads: no trim buffer, eight drivers moved up their families, 25 cells added and 7 resized, routed clean with 22,251 nets' wires kept; sign-off: electrical and every design check passed, SIGNOFF FAIL only on levels and record, which come from the trial's copied lane and release 1.0's figures; flat timing passed
     - +20.2 (sign-off)
     - not read
     - +8.3 (sign-off)
     - not read
     - 0
     - 2,720.7
     - not read
     - *Release 1.1 closing run*

   * - T43
     - 10:02 to 11:48 on 2026-12-23
     - deodar_jtx
     - top of release 1.1's closing run with L31: as T40 to its routed database and as T42 in its ECO; SIGNOFF PASS, 29 passed; IR 0.50%; flat timing passed in six sessions, offsets at the lane pins 110.8 to 122.4 ps
     - +20.2 (sign-off)
     - not read
     - +8.3 (sign-off)
     - not read
     - 0
     - 2,720.7
     - 20,753
     - *Release 1.1 closing run*
   * - T44
     - 16:15 to 18:00 on 2026-12-23
     - deodar_jtx
     - release 1.1's top rebuilt from the frozen sources in release 1.2's closing run, with its routed-top ECO; its database equals T43's byte for byte
     - not run
     - not run
     - not run
     - not read
     - not run
     - not read
     - 20,753
     - *Line polarity ECO*
   * - T45
     - 18:02 to 19:02 on 2026-12-23
     - deodar_jtx
     - top ECO on L35: final report and GDS on the ECO'd lane's views; sign-off run again with ``--record``: SIGNOFF OPEN deodar_jtx_eco, 29 passed, frozen open (tool); figures equal to T43's
     - +20.2 (sign-off)
     - 0
     - +8.3 (sign-off)
     - not read
     - passed (sign-off)
     - not read
     - 20,753
     - *Line polarity ECO*
   * - T46
     - 21:01 to 22:48 on 2026-12-23
     - deodar_jtx
     - release 1.1's top rebuilt from the frozen sources in the second closing run, with its routed-top ECO
     - not run
     - not run
     - not run
     - not read
     - not run
     - not read
     - 20,753
     - *Line polarity ECO*
   * - T47
     - 22:48 to 23:19 on 2026-12-23
     - deodar_jtx
     - top ECO on L39 in the second closing run: database equal to T46's byte for byte; SIGNOFF OPEN deodar_jtx_eco, 29 passed, frozen open (tool, signoff 1.6d); figures equal to T43's
     - +20.2 (sign-off)
     - 0
     - +8.3 (sign-off)
     - not read
     - passed (sign-off)
     - not read
     - 20,753
     - *Line polarity ECO*
   * - T48
     - 23:35 on 2026-12-23 to 00:35 on 2026-12-24
     - deodar_jtx
     - top ECO trial on L40's views and GDS: SIGNOFF OPEN deodar_jtx_eco, 30 passed, frozen open (tool); figures equal to T43's
     - +20.2 (sign-off)
     - 0
     - +8.3 (sign-off)
     - not read
     - passed (sign-off)
     - not read
     - 20,753
     - *Line polarity ECO*
   * - T49
     - 03:47 to 05:36 on 2026-12-24
     - deodar_jtx
     - release 1.1's top rebuilt from the frozen sources in release 1.2.1's closing run, with its routed-top ECO
     - not run
     - not run
     - not run
     - not read
     - not run
     - not read
     - 20,753
     - *Release 1.2.1*
   * - T50
     - 05:36 to 06:10 on 2026-12-24
     - deodar_jtx
     - top ECO on L44 in the closing run: database equal to T49's byte for byte; SIGNOFF OPEN deodar_jtx_eco, 28 passed, open: levels (the lane's level is open); figures equal to T43's
     - +20.2 (sign-off)
     - 0
     - +8.3 (sign-off)
     - not read
     - passed (sign-off)
     - not read
     - 20,753
     - *Release 1.2.1*
   * - T51
     - 22:47 to 22:50 on 2026-12-24
     - deodar_jtx
     - top of L52's run: stopped in global placement
     - not run
     - not run
     - not run
     - not read
     - not run
     - not read
     - not read
     - *Release 1.3*
   * - T52
     - 23:01 to 23:47 on 2026-12-24
     - deodar_jtx
     - top of L53's run: tree and global route; lane trunks on M2 to M4 (825 um of guides), offsets 168.5 to 173.0 ps (lanes 0 to 3) and 124.3 to 134.6 ps (lanes 4 to 7) after sizing; stopped in detailed route
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - not read
     - *Release 1.3*
   * - T53
     - 23:59 on 2026-12-24 to 02:22 on 2026-12-25
     - deodar_jtx
     - release 1.3's closing run with L54: resistance-aware global route, offsets 119.3 to 121.7 ps after sizing, no trim; SIGNOFF PASS deodar_jtx, 29 passed; flat timing passed in six sessions, offsets 111.9 to 120.7 ps
     - +43.8 (sign-off)
     - 0
     - +9.8 (sign-off, est.)
     - 0
     - 0 (sign-off, outside the stock classes)
     - 2,672.9
     - 20,457
     - *Release 1.3*
   * - T54
     - 05:10 to 07:43 and 08:23 to 09:20 on 2026-12-25
     - deodar_jtx
     - release 1.4's closing run with L56: offsets 119.6 to 121.9 ps after sizing on the global route, 107.6 to 120.2 ps routed; the first ECO's trim left lanes 6 and 7 at 138.3 and 136.0 ps and flat timing failed, the ECO at d0ae886 trimmed them to 126.5 and 127.7 ps and upsized one clock gate; SIGNOFF PASS deodar_jtx, 29 passed; flat timing passed in six sessions
     - +35.7 (sign-off)
     - 0
     - +10.2 (sign-off, est.)
     - 0
     - 0 (sign-off, outside the stock classes)
     - 2,720.3
     - 20,825
     - *Release 1.4*

For L0 the area and cells are the synthesized figures. For the other runs they are the figures of
the level's own cells at the stage reached, without tap cells, macros or lanes. L5 was made to try
the flow's constraints through the clock tree, with placement parasitics, and is not judged
against the targets. L6 to L9 start from the placed database of L4 in a copy of the flow and are
judged one corner per session with propagated clocks, L6 and L7 with placement parasitics and L9
with global-route parasitics. Detailed routing of L9 was running at 20:37 UTC. L1 synthesized to 17,100 cells and
2,746.2 um\ :sup:`2`, L2 to 17,066 cells and 2,833.6 um\ :sup:`2`, L4 to 19,975 cells and
2,839.3 um\ :sup:`2`, the top of T1 to T3 to 16,697 cells, and the top of T4 and T5, with the
idle level of the APB slave, to 16,596 cells and 2,008 um\ :sup:`2`. The hold figures of the top runs are fast-corner checks with ideal clocks, made
before any clock tree, and T3 leaves out the ``ser_data`` misses that come from the lane's view
(record *Top lane views*). The overflow of T3 to T5 is the estimate of global placement, and
their trial global routes had none. T5 took the same netlist as T4 and the views of the lane of
L4, and its setup at the fast corner has +339.1 ps on lclk and +353.5 ps on dclk.

T9 and T10 ran from 2026-12-20 into 2026-12-21 on the larger lane (58.59 x 117.18 um), with
propagated clocks, one corner per session. T9 is judged on placement parasitics after its clock
tree, on views of the clock-tree database of the lane, and its area counts the cells after that
tree. T10 is judged on the parasitics of its global route, on views of the routed lane, and its
overflow is that of the global route itself.

2 Records
=========

The records are listed below with the decision that each carries.

============================  ==============  ================================================================
Record                        Runs            Decision
============================  ==============  ================================================================
*Lane mask-table depth*       L0, L1          MASK_DEPTH 24, lane die 54.81 x 109.62 um
*Lane reset input*            L1, L2          ``lrst_n`` must not feed a crossing or the wide reset fanout from the port, scan swap before core sizing, placement repair
*Top lane views*              T1, T2, T3      lane timing views written from the functional constraints, dclk ports with dclk arcs only
*Lane scan chains*            L3, L4          setup repair at placement with a 40 ps margin, stitched scan ports timed in func
*Lane clock tree*             L6 to L9        entry clock gates ICGx4 SLVT, SLVT tree buffers, taps for the lclk crossing flops, clock nets at default spacing
*Top scan constraints*        T4              pclk bound extended to lclk for the scan lockup path, scan ports bounded like asynchronous inputs in func
*Top clock tree*              T6              roots split by AND2 branch gates, hand-built trunks to the lane pins and memory pairs, delay on the divider's data loads
*Top clock roots*             T9, T10         roots under the lclk pin, registers balanced to the lane flops, clock nets on M5 to M7, chains corrected by a trial global route
*Lane detailed route*         L11 to L13      core sized for the repaired area, one site of cell padding, rail-to-strap via stacks of two cuts
*Lane sign-off*               L13             first full sign-off run of the routed lane: slew on one reset net and four unbuffered ports left, lockup latches allowed
*Lane ECO*                    L14, L15        ECO stage for port buffers, slew and hold repair, routed by the flow's own stages; SIGNOFF PASS of the lane
*Top sign-off*                T10             first full sign-off run of the routed top: slew, port buffers, hold at the macro inputs and in shift, clock slew and LVS wells left
*Top ECO*                     T11             lanes' tclk pins on the lclk root, port buffers, hold and slew repair, lclk earlier at the lane pins; the ECO must be routed by the flow's own stages
*Base flows*                  L16 to L19,     the ECO lessons in the base flows and the tclk connection in the RTL; lane shift ports on their own tree's test clock; flow against sign-off correlation; per-lane offset trim needed
                              T12, T13
*Lane offset trim*            T12, T14, T16   each lane's offset trimmed on the routed top; out of ``make signoff`` while its detailed route reruns every net
*Closing run*                 L20, T15        ``make signoff`` in one pass from a clean clone: lane signed off and released, top fails slack and electrical, flat offsets of four lanes over the window
*Routed-top ECO*              L22, T17, T18,  lane offset trim, slew and hold repair on the routed top's own extraction, each route from the guides with every signal wire destroyed; in ``make signoff`` before the top's sign-off
                              T19
*Final closing run*           L21, T17, L23,  two passes of ``make signoff`` from clean clones: the first misses slew and two lanes' offsets, the second with the ECO passes both levels and every project script
                              T19
*Top trunk rows*              T20, T21, T28   lane trunk levels on rows of their own; the double width and spacing rule left Rect Only violations on M5 and was removed
*Clock wire parasitics*       T29, T32        trunk wires 31% over the estimate's capacitance per um; the top's clock wires priced at the fitted RC, which balanced the lanes within 4 ps at global route
*Release 1.1 closing run*     L27 to L31,     release 1.1 signed off and released from the sixth start (L31, T43); the IR drop at the lanes' halo edge fixed by a 1.89 um north halo; the ECO moves drivers over the slew margin up their family and leaves lanes within half a trim buffer alone; the 5 ps offset target missed, best 113.2 to 119.9 ps
                              T28 to T30,
                              T34,
                              T37 to T43
*Line polarity ECO*           L32 to L40,     LANE_CTRL.INVERT added by a functional ECO on release 1.1's routed lane: netlists compared by function, changed cones copied, hold repaired on the ECO's own nets; the top takes the new lane views and GDS; the lclk shift of release 1.1's top ECO traced to a rerouted crossbar net beside the east riser; the ECO's setup loss traced to loads inside the ``drst_n`` hold chain
                              T44 to T48
*Offsets at global route*     T22 to T27      each lane's offset set on the global route by its two drivers' sizes, in a session of its own; buffers ahead of the drivers given up
*ECO with clock trees held*   L46 to L51      the lane ECO's route holds every clock net whose pins it did not change, checked against release 1.1's wires; the shift FF hold stays 0.05 ps under its goal through the ECO's own nets' coupling to the trees; a guard beside the clock wires taken out again
*Release 1.3*                 L52 to L54,     INVERT and the mends of the injectors, FIFO_ERR and the block count in the RTL, laid out in a new run of both levels; the lane trunks kept on M5 to M7 by a global route that weighs resistance
                              T51 to T53
*Release 1.4*                 L55, L56, T54   MASK_DEPTH 21 puts the routed lane at 55.36%; the mask-table reads in ``always_comb``; the ECO's lane trim buffers after the pin drivers, whose shared trunk a trim had laid again, and clock gates over 80 ps of output slew upsized
*ECO with wires kept*         L24 to L26,     each ECO route keeps the wires of the nets whose pins and cells are unchanged and retries once on DRT-1231; DRT-1231 pin names keep their backslashes; kept nets lose the tree's non-default rule; the repair extracts in a session of its own
                              T31, T33,
                              T35, T36
============================  ==============  ================================================================
