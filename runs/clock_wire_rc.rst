======================
Clock wire parasitics
======================

1 Cause
=======

The top's clock tree (trunks, branch delays and the routed-top trim) is sized on the placement
estimate. ``flow/common/layer_rc.tcl`` takes the platform's wire RC and then prices clock wires
at the M5 figures (19.3 ohm/um and 0.172 fF/um). The clock nets are routed on M5 to M7 at the
default width and spacing. In release 1.0 the trim buffers' delays on the routed extraction were 1.5 to 1.8 times what the
estimate gave them (record *Routed-top ECO*).

2 Method
========

``make deodar_jtx-clock-wire-report REPORT_ODB=5_2_route.odb`` reads a routed top at SS with no
derate and ``test_mode`` low. It takes every net that is of type CLOCK or that the timer sees as a
clock net, power excepted, and groups them into four classes.

=========  ====================================================================================
Class      Nets
=========  ====================================================================================
lane       lane trunks, arms, risers, branch and drive nets (``_lane_trunk_``, ``_lane_arm_``, ``_riser_``, ``_lane_drive``, ``_lane_branch``)
memory     the memory trunk (``_memory_``)
builder    the tree builder's nets (``clknet_``)
other      roots, branch delay chains, taps and the remaining clock nets
=========  ====================================================================================

The extraction and the placement estimate cannot share one session, so the report runs twice
on the same database. The first session sums each net's routed length by layer from its wire's
path points, extracts with OpenRCX (the flow's rules file, as the final report does), and writes
the SPEF. The second session runs three placement estimates. A trial with 1 fF/um on every wire
and resistances of 1,000 and 2,000 kohm/um for signal and clock wires gives each net's Steiner
length and shows which RC the estimate gave it. The other two are the flow's own RC and the
corrected one. The R of a net is the sum of its SPEF resistors and its C is the net total,
coupling included. For the 16 lane pin paths, cell and net delays are summed from the branch
gate's input to the lane pin under each source.

The report fails when the database has no clock net, no routed clock wire, no SPEF, no record
of the first session, or no lane trunk net on the clock RC. It was seen to fail on the top's
global-route database (``none of the 437 clock nets in 5_1_grt.odb has a routed wire``), on a
missing SPEF and on a missing record. Fed the estimate's own SPEF in place of an extraction, it
gave ratios of 1.00 and the flow's clock RC back (1.9300E-02 kohm/um and 0.1717 fF/um).

3 Result on T29
===============

The report ran on the detailed route of run T29 (``5_2_route.odb`` of the closing run of release
1.1, 440 clock nets, every one routed), at 4 threads, at 00:41 UTC on 2026-12-23. Routed length
by layer in um, by class:

=======  ====  =======  ======  ======  ======  ======  ======  =====
Class    Nets  Total    M2      M3      M4      M5      M6      M7
=======  ====  =======  ======  ======  ======  ======  ======  =====
lane     36    2211.5   127.3   45.8    121.5   378.4   1521.8  16.8
memory   23    1182.8   1.2     17.6    127.3   323.2   700.4   13.0
builder  286   4584.8   1608.6  1365.5  353.2   455.8   786.0   15.7
other    95    380.2    45.8    70.3    12.0    154.6   97.5    0.0
=======  ====  =======  ======  ======  ======  ======  ======  =====

The estimate and the extraction compare as below (R per um in ohm, C per um in fF, both over
the Steiner length of the estimate, which the extraction's routed length exceeds by 14% for the
lane class).

=======  ==============  ==============  ===============  ===============  ===========
Class    R/um, extr.     R/um, est.      C/um, extr.      C/um, est.       R, C ratio
=======  ==============  ==============  ===============  ===============  ===========
lane     18.74           19.56           0.1975           0.1506           0.96, 1.31
memory   17.92           20.88           0.1644           0.1560           0.86, 1.05
builder  57.88           39.00           0.1755           0.1670           1.48, 1.05
other    42.51           52.57           0.1140           0.1744           0.81, 0.65
=======  ==============  ==============  ===============  ===============  ===========

The trunk wires carry about the resistance that the estimate gives them and 31% more
capacitance, because they run 14% longer than their Steiner trees and the crowded band adds
coupling. The report's fit for the lane class is 18.36 ohm/um and 0.2252 fF/um::

   clock_wire_report: proposed set_wire_rc -clock -resistance 1.83611E-02 -capacitance 2.25161E-01
   clock_wire_report: estimate less extraction over 16 paths: flow RC -52.4 to -26.3 ps, corrected RC -29.2 to -2.6 ps

From each branch gate to its lane pin the estimate with the flow's RC reads 26.3 to 52.4 ps less
than the extraction (253 against 292 ps for lane 0's lclk), and with the fitted RC 2.6 to
29.2 ps less. The remainder is larger in lanes 4 to 7 (lclk 21.8 to 29.3 ps, dclk 15.5 to
26.0 ps) than in lanes 0 to 3 (lclk 7.4 to 18.3 ps, dclk 2.6 to 9.2 ps). Lanes 4 to 7 are also
those whose routed offsets in T29 fell 8.5 to 11.9 ps under the global route's (record *Release
1.1 closing run*).

4 The fitted RC in the flow (T32)
=================================

The top's flow now prices clock wires at the fitted RC (``flow/deodar_jtx/layer_rc.tcl``, which
the top's ``config.mk`` names as its wire parasitics; the lane keeps ``flow/common/layer_rc.tcl``).
Trial T32 built the tree on T29's placement with it, in a copy of the build, at 4 threads from
01:26 UTC on 2026-12-23: tree, global route, the driver sizing, detailed route (13,857 violations
after the first iteration, 0 after the eighth, 1 h 11 min 39 s beside other runs) and this report. The tree as built and
the global route changed as below (SS, no derate, at the lane drivers' outputs, in ps; the
global route's figures are from ``5_1_grt_offsets.log``).

===================================================  =======================  =======================
Figure                                               T29, flow RC (M5)        T32, fitted RC
===================================================  =======================  =======================
Offsets with the planted drivers, global route       105.5 to 130.0           112.5 to 116.5
lclk at the lane drivers, planted                    346.5 to 365.7           366.3 to 372.1
dclk at the lane drivers, planted                    469.1 to 493.2           480.3 to 485.1
Offsets after sizing, global route                   115.4 to 122.0           118.4 to 120.9
===================================================  =======================  =======================

With the trunk's wires priced near their routed values, the tree builder's balance of the lane
branches already held the eight lanes within 4 ps of each other on the global route, and the
sizing brought every lane within 1.6 ps of 120 ps. The tree and the global route of the closing
run's top (T34), built from the same placement and the same commit's flow, gave the same figures
to the tenth of a ps.

The report on T32's detailed route (443 clock nets, every one routed) set the estimate against
the extraction again:

=======  ===================  ===================
Class    R, C ratio, T29      R, C ratio, T32
=======  ===================  ===================
lane     0.96, 1.31           0.95, 1.00
memory   0.86, 1.05           0.91, 0.88
builder  1.48, 1.05           1.50, 0.97
other    0.81, 0.65           0.82, 0.54
=======  ===================  ===================

From branch gate to lane pin the estimate now reads 18.8 to 28.3 ps less than the extraction,
against 26.3 to 52.4 ps with the M5 figures on T29::

   clock_wire_report: estimate less extraction over 16 paths: flow RC -28.3 to -18.8 ps, corrected RC -32.2 to -22.7 ps

The lane class's capacitance now matches. What remains is in single nets that the router took
far from their Steiner trees: the lclk trunk's first net ran 252.3 um against 139.2 um of
Steiner length (R 1.48 and C 1.41 times the estimate), and the riser of the dclk trunk's first
arm 98.0 against 71.9 um. A refit on T32 proposes 17.36 ohm/um and 0.2222 fF/um, within 6% of
the RC in use, and would not change the remainder, which the global route's sizing and the
routed check take up.

5 Open
======

The builder class, whose nets mostly run on M2 and M3, reads about 1.5 times the resistance that
the estimate gives it, and a single clock RC cannot fit both classes. The global route's estimate
was not set against this extraction by the report.
