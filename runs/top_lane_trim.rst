================
Lane offset trim
================

1 Cause
=======

The top's tree step balances the lane branch of each clock by the mean of its eight lane pins,
and the lane trunks have arms of equal length. Once routed, the arms are not alike. The routed
database of run T12 was read with the flow's own extraction at SS, with no derate and
``test_mode`` low, at the output of each lane pin's driver, as the flat timing check reads it
(trial T14, ``LANE_TRIM_STEP=measure``). The flow's global-route database of the same run was
read the same way on its global-route parasitics. The figures are listed below in ps.

========  =========  =========  =========  =========  ===========  ===========
Lane      lclk GRT   lclk RCX   dclk GRT   dclk RCX   offset GRT   offset RCX
========  =========  =========  =========  =========  ===========  ===========
u_lane0   342.6      344.2      519.1      491.4      176.5        147.2
u_lane1   341.6      344.6      519.0      492.3      177.4        147.7
u_lane2   341.3      351.6      522.1      495.8      180.8        144.1
u_lane3   340.9      351.4      520.6      494.8      179.7        143.4
u_lane4   322.4      332.0      519.2      496.2      196.8        164.2
u_lane5   321.8      331.6      518.5      496.6      196.7        165.0
u_lane6   318.9      319.7      511.5      490.9      192.6        171.2
u_lane7   319.2      316.5      511.2      488.5      192.0        172.1
========  =========  =========  =========  =========  ===========  ===========

The extraction's offsets equal those of the flat timing check on T12 to 0.1 ps. The lclk pins of
the east lanes come 20 to 35 ps ahead of the west lanes', while dclk stays within 8 ps, so the
offsets spread over 29 ps, against the 30 ps of the window. The routed lclk trunk shows it
directly: from the trunk's root buffer, the west arm took 31.5 ps of wire to its first repeater
and the east arm 14.8 ps, and the two leaf nets of one trunk buffer differ by up to 13 ps.

The global route sees the east-west split, but not its size: its offsets lie 20 to 37 ps above
the extraction's, most of it in dclk. A global route of T12's tree database with the tree step's
layer settings, read at the lane pins, put lanes 4 and 5 latest of all, which the routed
database does not bear out. A trim before routing would therefore rest on a correction that varies by 17 ps
between lanes.

2 Trim on the routed database
=============================

``flow/deodar_jtx/lane_trim.tcl`` trims each lane on the routed database, in three sessions,
since the extraction and the placement estimate cannot share one (EST-0104). The first measures
the offsets on the extraction. The second gives each lane outside 120 +/- 5 ps a chain of
buffers ahead of the driver of its late clock's pin (lclk where the offset is too large, dclk
where it is too small), sized on the placement estimate, legalizes the new buffers with every
other cell locked, routes their nets incrementally and fills the rows again. The third measures
the offsets once more. The target is ``make deodar_jtx-lane-trim``.

Trial T14 (17:40 to 18:10 UTC, 3 threads) ran it on a copy of T12's routed database, for the
specification's 120 ps, although T12 was balanced for 140 ps. Every lane asked for lclk delay::

   [INFO FLW-0972] u_lane0 lclk: 27.2 ps asked, 35.2 ps found with BUFx4_ASAP7_75t_R
   [INFO FLW-0972] u_lane2 lclk: 24.1 ps asked, 23.3 ps found with BUFx4_ASAP7_75t_R
   [INFO FLW-0972] u_lane4 lclk: 44.2 ps asked, 44.5 ps found with BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R
   [INFO FLW-0972] u_lane7 lclk: 52.1 ps asked, 55.6 ps found with BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R

Twelve buffers were placed with no legalization failure. The detailed route then worked through
every net of the top again, not only the twelve buffers' nets: its first iteration had reached
20% after 14 minutes at 3 threads, the pace of T12's full route at the same cost in thread time.
The trial was stopped there, so no offset after the trim was measured.

3 Decision
==========

The trim stays out of ``make signoff`` until its route can be limited to the nets that it
changes. The offsets of the closing run are therefore those that its tree step gives, and the
flat timing check judges them. Two ways remain open: route only the trim buffers' nets, or trim
at the global route with the correction of the table above and leave the ordinary detailed route
to follow.

4 Trial on the closing run
==========================

The closing run's top T15 read offsets of 108.7 to 144.9 ps on its extraction, with dclk this time
reaching lanes 4 to 7 about 30 ps late (record *Closing run*, section 5). Trial T16 trimmed a copy
of its routed database from 20:31 UTC at 4 threads: one buffer for each lane, on dclk for lanes 0
to 3 and on lclk for lanes 4 to 7, each within 1.4 ps of the delay asked on the placement
estimate. Its detailed route again worked through every net and stopped in its third iteration
on a pin that the trim had not touched (DRT-1231, no access point at
``u_crossbar/output_register[14].word[28]$_DFF_P_/SI``), so the offsets after the trim are not
measured. The step must also destroy the wires of the nets on such pins and route again.
