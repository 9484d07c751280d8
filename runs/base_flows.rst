==========
Base flows
==========

1 Cause
=======

The ECO stages of L15 and T11 mended on the routed databases what the flows had left: bare ports,
slew at the sign-off extraction, hold at the lanes' input words and macro inputs, the SYSREF and
trigger samples in shift, the dclk-to-lclk offset at the lane pins and one flop far from its
clock leaf, and the top's tclk connection by an RTL patch. Each of these now stands in the stage
of the base flow where it belongs, the RTL carries the tclk connection, and each level is signed
off on its own flow's result.

2 Changes
=========

The changes, the stage that holds each and the evidence for it are listed below.

=============================================  ===========================  ==========================================
Change                                         Stage                        Reason
=============================================  ===========================  ==========================================
Lanes' ``tclk`` pins on the lclk root          RTL, top tree step           T10 shift hold at ``ser_data``, -254.8 ps
Buffers at ports still bare                    before detailed placement    L13: ``in_valid``, ``scan_out[0:2]``
Slew and capacitance margins 15% and 10%       every ``repair_design``      L13 slew 0.3253 ns, T11 five outputs over 46.08 fF
Hold margin 16 ps at both levels               tree and global route        L13: +10 ps in the flow, +3.0 ps at sign-off
Setup margin 20 ps in the lane                 tree and global route        L17: +116.9 ps estimated, -1.3 ps at sign-off
``ser_data`` and functional ports in shift     flow constraints             L15 needed RVT swaps, T11 delay cells at SYSREF
Lane dclk pin window +/-15 ps                  lane constraints             flat FF hold in the lanes, -4.7 ps on T11
Lane shift arrivals per pin                    lane constraints             flat FF shift hold, -34.9 ps on T11
lclk port buffer                               top tree step                T10 port buffer check
Registers far from their leaf moved            top tree step                T10 ``cfg_req[7]`` 180 um away
pclk root delayed to the trees' insertion      top tree step                T11 APB output hold in shift, -199.4 ps
dclk offset balanced at 140 ps                 top tree step                T10 forecast 112.9 ps, 86.6 to 99.9 ps read
One tap master at both levels                  lane floorplan               sign-off wells item on T11
Wire-end patches                               before the final report      L15 LVS gds/wires
=============================================  ===========================  ==========================================

3 Lane runs
===========

L16 (11:35 UTC, 8 threads) stopped in the tree step, where hold repair wanted a buffer on the
``scan_in[1]`` net but the new bare-port buffer there was ``dont_touch``::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_in[1]'.

The bare-port buffers are no longer ``dont_touch``. L17 (11:49 to 12:47 UTC, 8 threads) then went
to GDS: 7 bare ports buffered (``in_valid``, ``scan_in[0:3]``, ``scan_out[0:1]``), 2,109 hold
buffers at the tree step, 0 global-route overflow, 0 detailed-route violations and no wire-end
patch needed. Most of the hold buffers sit on the crossing's capture data in shift, where the new
window lets the dclk pin's test clock arrive 40 ps before the lclk pin's::

   [INFO RSZ-0046] Found 1025 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -97.440 | -10045.451 | u_crossing/capture_data[23]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 2109 hold buffers.

Its sign-off run (``build/signoff/full_jtx_lane``, 12:48 to 13:33 UTC) ended in SIGNOFF FAIL with
23 checks passed. DRC, LVS, routing, clocks, crossings, the bench, coverage, gate-level
simulation and mutants passed. The misses::

   fail setup/func/SS: -0.001307 ns (at least 0), drst_n to u_crossing/readback_data[2]$_SDFF_PN0_/D; 5 of 9749 endpoints miss
   fail output_hold/shift/FF: -0.012838 ns (at least 0), u_regs/cfg_rdata[28]$_SDFF_PN0_/QN to cfg_rdata[28]; 31 of 70 endpoints miss
   fail period/tclk: the workload test=workload runs tclk at 0.895 ns, and the mode func signs it off at 10 ns

The shift output misses were dclk-side outputs whose budget counted from the lclk-tree registers'
mean. The tclk miss comes from the lane's tclk pin, which now carries lclk in the top's bench.
The exceptions check also failed, on line numbers of a shift constraints file that was edited
while the run read it, so that result is not counted. Each shift port is now timed on the test
clock of its own tree, in the flow and in sign-off alike, the functional constraints give tclk
the lclk period, and setup is repaired with a margin of 20 ps.

L18 (12:56 to 14:23 UTC, 8 threads, a work folder of its own) carried those changes. Its first
tree step found 4,391 setup misses (``in_ready`` at -3,729 ps): read again over the placement's
written constraints, the clock groups alone left paths between dclk and tclk_dclk timed. The
flow's constraints now also declare those paths false, and L18 was started again from synthesis.
It placed 23,635 cells with 2,684 hold buffers at the tree step, routed in seven iterations to 0
violations (34 minutes), and needed no wire-end patch.

Its sign-off run (``build/signoff/full_jtx_lane_l18``, 14:24 to 15:06 UTC, judged with
``-D lane_results``) ended in SIGNOFF FAIL with 26 checks passed. Power (6.27 mW), IR drop (0.67%,
4.68 mV), exceptions, clocks (skew 74.5 ps), DRC (0 markers outside the stock classes), LVS,
routing, the bench, coverage, gate-level simulation and mutants (93.3% of all, 95.0% of control)
passed. Two checks failed::

   fail hold/func/FF: -0.003664 ns (at least 0), scan_in[0] to u_data_injector/period_left[13]$_SDFFE_PN0P_/SI; 1 of 9743 endpoints miss
   fail record: cell_area_um2 3780.1, recorded as 3632.2 ... setup_slack_ns 0.004402, recorded as 0.024099

The functional scan-port budgets stood only in sign-off's constraints, so the flow never saw that
hold check. They now stand in the flow as well (a flow session on L18's tree shows the miss at
-1.02 ps on the placement estimate). The record check compares with the figures last recorded,
from L13, and passes only once a passing run records its own.

The figures of L18 are listed below.

=====================================  =====================  ==========================
Figure                                 L18                    Limit
=====================================  =====================  ==========================
Setup, func, SS                        +4.4 ps                0
Hold, func, SS / TT / FF               +39.2 / +14.9 / -3.7   0
Hold, shift, SS / TT / FF              +39.2 / +23.3 / +12.1  0
Placed cells                           23,635                 estimate 22,000
Utilization of the core                58.82%                 56 +/- 3%
Hold cells, share of cell area         5.44% (2,820 cells)    8%
SLVT cells                             17.00%                 25%
IR drop                                0.67%                  1.0%
Power                                  6.27 mW
=====================================  =====================  ==========================

4 Correlation
=============

On L17's routed database the slack of the worst path was read on the flow's placement estimate,
on the flow's own extraction (``make jtx_lane-correlate``, sign-off's constraints, one corner a
session) and by sign-off. The figures in ps are listed below.

=====================  ==========  ==========  ===========
Figure                 Estimate    Extraction  Sign-off
=====================  ==========  ==========  ===========
Setup, func, SS        +116.9      -5.0        -1.3
Setup, func, FF        +297.4      +188.6      +190.8
Hold, func, SS         +40.1       +39.2       +39.2
Hold, func, FF         +8.7        +6.2        +3.9
Hold, shift, FF        -9.5        -3.5        -12.8
=====================  ==========  ==========  ===========

The flow's extraction is within 4 ps of sign-off, except in shift at FF, where sign-off's
constraints had changed between the two readings. The placement estimate, on which the tree step
repairs, reads setup 118 ps kinder at SS and hold 5 ps kinder at FF. The flow's own repair sees
hold at FF against the slow corner's pin arrivals, because a session with both corners takes the
slow figures, so the dclk-to-lclk offset there is 120 ps in the flow and 60 ps in sign-off. The
hold margin of 16 ps and the setup margin of 20 ps stand for these distances; slew had no miss on
the lane.

5 Top runs
==========

T12 is the top from the changed scripts. Its synthesis, floorplan and placement (12:08 to 12:35
UTC, 4 threads) ran on the views of lane L17 at its clock tree, beside the lane's routing, and a
trial of its tree step on those views found the lclk port buffer's name missing (``invalid
command name "NULL"``), which was mended. Its tree, routing and GDS (12:48 to 15:06 UTC, 8
threads) ran on the views of the routed L17. The tree step reported::

   [INFO FLW-0945] lclk split: 8 lane pins, 8 lane tclk pins, 0 clock gates, 0 memories, 28 other sinks
   [INFO FLW-0961] Registers moved to their clock leaf: 1 u_lane_bus/cfg_req\[7\]$_SDFF_PN0_ (169.5 um)
   [INFO FLW-0962] pclk insertion 65.9 ps, now 384.5 ps with 10 delay buffers, for 421.6 ps of the lclk and dclk registers
   [INFO FLW-0950] Balanced for lclk 375.5 ps at the lane pins, lclk lane 375.5, lclk free 551.0, dclk lane 517.9, ...

Global routing had no overflow, and detailed routing (1 hour 49 minutes beside the lane's runs)
ended clean after eight iterations (13,508, 3,774, 3,169, 272, 40, 11, 11, 0 violations). The top
holds 19,142 cells, of which 765 hold buffers (2.24% of its cell area), and no SLVT cell.

Its sign-off run (``build/signoff/full_deodar_jtx_t12``, from 15:09 UTC) passed port buffers,
clocks (16 of 16), LVS by trace with the wells item, routing, IR drop (0.50% on VDD, 3.48 mV, as
on T10), power, equivalence, crossings, exceptions, the bench, coverage and gate-level
simulation. Its misses::

   fail slew/func/SS: 46 pins over; worst u_crossbar/_14482_/Y 0.4704 ns (at most 0.32)
   fail hold/shift/FF: -0.000749 ns (at least 0), scan_in[6] to u_lane1/scan_in[2]; 1 of 6102 endpoints miss
   fail input_delay/func: 32 inputs have no set_input_delay: scan_in[0], scan_in[10], ...

The slew misses are crossbar outputs driving 206 to 207 um to lane 7 from one INVx2, which the
flow's slew repair had passed on its estimates; the tree step now bounds signal wires at 180 um.
The 32 scan inputs reach the lanes, whose functional view carried hold checks alone at its scan
ports; the views now keep both checks. Flat timing of T12 with L17 (``build/checks_t12``, the
top's flow parasitics) read the dclk-to-lclk offsets at the lane pins at 143.6 to 172.2 ps, the
far lanes about 20 ps later than the near ones, where the tree step had balanced the mean at
142.4 ps. T10, balanced for 120 ps, had read 86.6 to 99.9 ps, so the routed trunk arms move the
offset by 25 ps or more in either direction. The target is back at 120 ps, and each lane's offset
needs a trim of its own after routing, which the flow does not have yet.

T13, the top's tree and routing on the same placement with the views of L18, was started at 14:27
UTC and stopped in its second detailed-route iteration at 15:25 UTC, since its sign-off could not
have finished within the session.

6 Lane L19
==========

L19 (15:25 to 16:21 UTC, 8 threads) is the lane with the functional scan-port budgets in the flow
and the tclk arc of the txclk root mux disabled in the functional constraints. It placed 23,638
cells with 2,689 hold buffers at the tree step and routed to 0 violations. Its sign-off run
(``build/signoff/full_jtx_lane_l19``, from 16:22 UTC) passed slack in both modes at every corner,
so the pending row of L18's hold miss had to go::

   fail pending/*: nothing fails under the pending row jtx_lane:slack: remove the row

Its figures are listed below, the hold figures as sign-off and the hold report
(``runs/hold_report_l19.txt``) read them.

=====================================  =========================  ==========================
Figure                                 L19                        Limit
=====================================  =========================  ==========================
Setup, func, SS / TT / FF              +24.6 / +160.5 / +214.3    0
Hold, func, SS / TT / FF               +39.8 / +23.6 / +12.5      0
Hold, shift, SS / TT / FF              +39.8 / +23.6 / +11.4      0
Placed cells                           23,638                     estimate 22,000
Utilization of the core                58.82%                     56 +/- 3%
Hold cells, share of cell area         5.45% (2,823 cells)        8%
SLVT cells                             17.03%                     25%
IR drop                                0.67% (4.69 mV)            1.0%
=====================================  =========================  ==========================

The run ended in SIGNOFF FAIL with 26 checks passed. Slack failed only because L18's pending row
still stood with nothing failing under it, and the record check stood open on its pending row,
since the figures recorded from L13 differ (cell area 3,780.4 against 3,632.2 um2, wire length
160,460 against 154,970 um). Every other check of L19 passed, DRC (0 markers outside the stock
classes), LVS, IR drop, power, the bench, coverage, gate-level simulation and mutants among them.
The row is removed, and a run with ``--record`` renews the recorded figures; neither has been run
again.
