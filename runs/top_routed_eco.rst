===============
Routed-top ECO
===============

1 Why
=====

Run T17, the top of the first ``make signoff`` on 2026-12-21 (record *Final closing run*), was
built with the margins that T15's misses asked for: a hold margin of 26 ps, a slew margin of 30%
and the scan inputs' hold repaired against an arrival 25 ps earlier than sign-off's (flow
settings of commit c51a4cb). Its sign-off passed every slack item, and failed on slew alone::

   SIGNOFF FAIL deodar_jtx (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 25 pins over; worst u_crossbar/_14118_/A2 0.3931 ns (at most 0.32), u_crossbar/_14093_/A2 0.3928 ns (at most 0.32)

and the project's flat timing check failed on two lanes' offsets::

   flat_timing: FAIL func slow: u_lane6: dclk-to-lclk pin offset 143.0 ps, outside 120 +/- 15
   flat_timing: FAIL func slow: u_lane7: dclk-to-lclk pin offset 142.2 ps, outside 120 +/- 15

Both were read on T17's routed database before any fix was written.

2 Causes
========

2.1 Slew
--------

The 25 pins lie on three crossbar nets, each driven by a BUFx2 repeater of the placement
repair (``u_crossbar/place5736`` drives ``read_pairs[63]`` to 13 AO22 inputs). On T17's final
database the flow's own extraction (OpenRCX with the platform's rules, read at SS with the
functional constraints) gives the slew that sign-off gives, and the global route's estimate
gives less::

   u_crossbar/_14118_/A2   extraction 393.1 ps   global-route estimate 349.1 ps   sign-off 0.3931 ns

The global route's estimate of the final database already shows the pins over the 320 ps limit,
so the flow's repair after global route (slew margin 30%, a target of 224 ps) left these nets
over its own target; why it did not repair them was not read. A repair on the flow's own
extraction reads them as sign-off does.

2.2 Lane offsets
----------------

``make deodar_jtx-trunk-report`` (``flow/deodar_jtx/trunk_report.tcl``, SS, T17's extraction)
walks each lane's clock pin back through the trunk to its branch gate. The trunks are binary
trees of equal arms: the branch gate's trunk buffer at x = 285 um feeds one riser buffer on
each side, which feeds the trunk buffer of each half (x = 146 and 424 um), which feeds one trunk
buffer for each pair of lanes. The arrival at each buffer's output, in ps, is listed below for
lclk.

=========================  ==============  ==============
Stage output               West half       East half
=========================  ==============  ==============
Trunk root (x = 285 um)    144.9           144.9
Riser                      211.9           186.9
Half's trunk buffer        263.8           236.3
Pair buffer, inner pair    318.8 (lanes    311.5 (lanes
                           2, 3)           4, 5)
Pair buffer, outer pair    312.6 (lanes    283.6 (lanes
                           0, 1)           6, 7)
Lane pin                   358.7 to 373.5  328.3 to 363.8
=========================  ==============  ==============

The east riser is 25 ps faster than the west one, and on the east half the net from the half's
trunk buffer reaches the inner pair 28 ps after the outer pair, over arms of equal length
(69 um each). Each riser stands midway along its arm, which puts it on top of the inner pair's
trunk buffer of its half (riser at x = 354.4 um, pair buffer at 354.8 um; 215.6 and 215.8 um on
the west), so the riser's net and its parent's net run the same stretch of the trunk row side
by side. dclk shows the same pattern, weaker (13 ps between the east pairs). The lanes' pins
therefore differ by the routed wires of arms that the placement made alike; the ECO trims each
lane on the routed database instead, and the riser's position stays as it is.

3 The ECO stage
===============

``make deodar_jtx-eco`` runs on the routed top, and ``make signoff`` runs it once on each routed
database (``deodar_jtx-eco-once``), at 8 threads, before the top's sign-off. Its steps:

- ``measure`` (lane_trim.tcl, SS alone): the flow's extraction, each lane's offset at the output
  of its pins' drivers, as the flat check reads it; lanes over 5 ps from 120 ps are listed.
- ``trim`` (lane_trim.tcl, SS alone, placement estimate): a buffer chain ahead of the driver of
  the late clock's pin of each listed lane, sized on the estimate for the delay asked, placed
  with every other cell locked, and routed.
- ``repair`` (top_eco.tcl, SS and FF): the flow's extraction read for each corner,
  ``repair_design`` with a 10% slew margin and ``repair_timing -hold`` with an 8 ps margin, new
  and resized cells placed with every other cell locked, and routed.
- ``check`` (lane_trim.tcl, SS alone): the offsets measured again.

The flow's final steps (wire-end patches, final report and GDS) then run again on the ECO's
database. A step that stops with DRT-1231 (a pin without access point) is run again with the
named pins' nets unrouted, up to four times.

The router has no incremental mode. A trial on a copy of the routed lane of L21 (repair with a
14 ps hold margin and a 30% slew margin: 24 cells added, 4 resized, 48 nets to route) showed how
it treats wires left in place:

- with the wires of the untouched nets kept, its first iteration read 350,467 violations at 30%
  of the die, both when the database was routed in a new session and in the session of the
  incremental global route; both trials were stopped;
- with every signal wire destroyed and the guides kept, it routed as the flow's own detailed
  route does: 9,119, 1,368 and 1,042 violations in the first three iterations, 0 at the end,
  in 27 min 53 s at 3 threads.

So each routing step of the ECO destroys every signal wire and keeps the guides. The nets that
the ECO did not touch keep their global routes, and the offsets are measured again after the
last step. Before its repair, the lane trial read setup +24.6 ps at SS and hold +11.3 ps at FF
on the flow's extraction, the lane's sign-off figures (+24.6 ps, +11.4 ps in shift).

4 Result
========

In the closing run (T19, record *Final closing run*) the ECO trimmed lanes 4 to 7 and added 11
repair cells. The figures before and after it are listed below, T17 being the same database
before the ECO.

==============================  ===================  ===================
Figure                          T17                  T19
==============================  ===================  ===================
Slew over 0.32 ns at SS         25 pins, 0.3931 ns   none
Offsets of lanes 0 to 7 (flat)  117.6 to 143.0 ps    108.6 to 120.2 ps
Setup, func, SS                 +32.2 ps             +30.8 ps
Hold, FF, func / shift          +14.1 / +12.3 ps     +14.1 / +14.1 ps
Hierarchy skew lclk / dclk      87.3 / 61.6 ps       71.4 / 59.6 ps
Sign-off                        FAIL (electrical)    PASS
Flat timing                     FAIL (2 offsets)     PASS
==============================  ===================  ===================

The trim's estimate read its buffers' delay 1.5 to 1.8 times low (18.1 to 34.6 ps measured for
10.1 to 23.7 ps found on the estimate), so the trimmed lanes came out 9 to 12 ps under 120 ps.
Trial T18 ran the same ECO on a copy of T17 at the same thread count and gave the same trim and
the same first route (13,688 violations in the first iteration, 0 at the end). It was stopped in
its repair step once the closing run had reached the same step.
