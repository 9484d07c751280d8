=============
Lane sign-off
=============

1 First full run
================

The first full run of the sign-off command on the routed lane L13 (01:00 to 01:40 UTC,
``build/signoff/full_jtx_lane``, four jobs) ended in SIGNOFF FAIL. Every check that needs a
routed database passed on its own figures, and most of the failures were rows of the pending list
that had been written before the lane was routed and that no longer failed::

   fail pending/*: nothing fails under the pending row jtx_lane:drc: remove the row

Three checks failed on their own. The slew limit of 0.32 ns was exceeded on one reset net, and four
ports met logic with no buffer. The two scan lockup latches were not listed as allowed latches.
The record check found no row in ``runs/signoff.csv``::

   fail slew/func/SS: 18 pins over; worst u_crossing/_878_/B 0.3253 ns (at most 0.32)
   fail slew/func/FF: 32 pins over; worst u_crossing/_878_/B 0.3484 ns (at most 0.32)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: in_valid, scan_out[0], scan_out[1], scan_out[2]
   fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_1_0, scan_lockup_3_1

The flow's own repair had judged the reset net within the limit on its own extraction. in_valid
drives 66 gates straight from its pin, and three scan outputs come from the QN pin of a scan flop
that also feeds logic.

2 Figures
=========

The main figures of the run are listed below.

========================================  =======================  =================
Figure                                    Run L13                  Limit
========================================  =======================  =================
Setup slack, SS / TT / FF (ps)            +24.1 / +173.3 / +252.9  >= 0
Hold slack, SS / TT / FF (ps)             +21.6 / +12.3 / +0.6     >= 0
Clock arrival at flops, lclk / dclk (ps)  510.1 / 598.0 mean       595 / 714
Static IR drop                            0.63% (4.43 mV)          1.0% (lane share)
Power at the workload                     6.18 mW
DRC markers outside the stock classes     0                        0
Router markers                            0                        0
Coverage, lines / branches                100% / 99.54%            90%
Mutants, all / control                    93.3% / 95.0%            85% / 70%
Utilization (own script)                  56.54%                   56%
========================================  =======================  =================

The worst hold figures are in shift mode. The arrivals include the pin latencies that the lane's
constraints give (300 ps for lclk and 420 ps for dclk at the slow corner). The lane gets the
latches' entry in its configuration, and the slew and port buffers go to the ECO stage on the
routed database.

3 Second full run
=================

The second full run (04:08 to 04:33 UTC, ``build/signoff/full_jtx_lane_record``, seven jobs, with
``--record``) was made on the same database after the stale pending rows were removed and the
lockup latches were allowed. It ended in SIGNOFF OPEN, with 25 checks passed and only the
electrical rules open, and wrote the lane's figures to ``runs/signoff.csv``::

   SIGNOFF OPEN jtx_lane (not signed off): 25 passed; open: electrical
