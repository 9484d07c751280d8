# Deodar-JTX

Deodar-JTX is an eight-lane JESD204C transmit exerciser with error injection, built in ASAP7 for
a link clock of 1,117.19 MHz (35.75 Gb/s per lane over 32 bits). It plays sample patterns from
16 on-chip SRAM macros through a 16 x 16 transport crossbar into eight hardened lane partitions.
Each lane scrambles, injects masked errors ahead of the sync-header parity, builds 64b/66b
multiblocks with a CRC-12, FEC-parity or command sync-header stream, injects errors into the
66-bit blocks, gearboxes to 32 bits and crosses a phase FIFO to its serializer. Configuration and
sample loading use APB4. The top level is `deodar_jtx`, and the lane partition `jtx_lane` is
placed eight times along its south edge. The specification is the document *Deodar-JTX
specification* in `doc/`, every port and register is given in *Deodar-JTX interface*, and chip
integration is described in *Deodar-JTX integration notes*.

![Routed top level, run T19](doc/figures/deodar_jtx_routed.png)

The routed top level of run T19 (550.80 x 185.49 um): the memory row of eight mirrored pairs along
the north edge, the crossbar and APB logic in the central gap, and the eight routed lanes along
the south edge, shown as their abstracts with the M6 band open in their north third. The picture
is the flow's final routing view, scaled by `make deodar_jtx-routed-picture`.

## Targets and results

The targets are listed below against the figures of the closing run, `make signoff` from a clean
clone of commit 2a2c431 (record *Final closing run* in `runs/`). It built the lane as run L23 and
the top as run T19, the top with its routed-top ECO (record *Routed-top ECO*). The lane's routed
netlist is that of L19 to L21, so the lane repeats at its pinned thread count. The sign-off
folders are `build/signoff/full_jtx_lane` and `build/signoff/full_deodar_jtx`, and flat timing is
that of T19 with L23 at SS unless a corner is named. The RTL is frozen at commit 5979c97 with one
later change, the lanes' tclk connection (*Deodar-JTX design review*, section 4).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells per lane | estimate 22,000, MASK_DEPTH 8 to 24 | 19,975 at MASK_DEPTH 24 (synthesis, before scan); 23,638 placed and routed | L4, L23 |
| Cells at the top | estimate 18,000 | 21,032 own cells placed and routed | T19 |
| Cells in all | estimate 194,000 | 210,136 (8 x 23,638 + 21,032) | L23, T19 |
| Lane outline | 1:2 at 56% utilization | 58.59 x 117.18 um, the figure at RTL freeze | L23 |
| Top outline | about 3:1 | 550.80 x 185.49 um (2.97:1) | T19 |
| Lane utilization | 56% | 58.82% routed (sign-off; own script's band 56 +/- 3%) | L23 |
| Setup, SS with 5% OCV | WNS >= 0 | lane +24.6 ps; top +30.8 ps in func and +800.8 ps in shift | L23, T19 |
| Hold at SS, TT and FF | WNS >= 0 | lane func +39.8, +23.6 and +12.5 ps, shift +39.8, +23.6 and +11.4 ps; top func and shift +69.2, +42.1 and +14.1 ps | L23, T19 |
| Slew | 0.32 ns | met at both levels (top T17 before the ECO: 25 pins over, 0.3931 ns) | L23, T19 |
| Hold buffers and delay cells | under 8% of a lane's cell area, 10% of the top's | lane 5.45% (2,823 buffers), top 4.51% (1,708 buffers), own script (`runs/hold_report_t19.txt`) | L23, T19 |
| SLVT cells | at most 25% | lane 17.03%, top 0%, block 15.33% of 210,136 cells (own script) | L23, T19 |
| Skew | 80 ps per domain, 100 ps through the hierarchy | lane lclk 42.1 ps, dclk 32.0 ps, txclk 5.0 ps; top lclk 46.3 ps, dclk 48.9 ps, pclk 6.6 ps; through the hierarchy lclk 71.4 ps, dclk 59.6 ps | flat, T19 with L23 |
| Insertion at lane flops | lclk 595 ps, dclk 714 ps, txclk 350 ps | lclk 577.2 ps (619.7 ps with the late derate), dclk 646.3 ps (693.9 ps), txclk about 99 ps from the lane edge | flat, T19 with L23 |
| dclk-to-lclk offset at each lane's pins | 120 +/- 15 ps | 117.5 to 120.2 ps in lanes 0 to 3, 108.6 to 112.3 ps in lanes 4 to 7 after the ECO's trim (T17: 130.8 to 143.0 ps) | flat, T19 with L23 |
| lclk to dclk at crossing flops | within 100 ps (85 ps inside the lane) | worst pair of each lane 60.0 to 72.6 ps, top 63.5 ps | flat, T19 with L23 |
| Port budgets | serializer 315 ps on txclk, SYSREF 450 ps, trigger 985 ps, APB 4.5 ns in and 5 ns out | lane ports pass; top setup and hold met at every port in both modes | L23, T19 |
| Channels between lanes | at most 12 um | 10.77 to 10.82 um (own script) | T19 |
| Static IR drop | 1.0% in a lane, 1.5% at the top (2.5% per rail) | lane 0.67% (4.69 mV); top 0.62% (4.31 mV), each lane loaded with the 6.27 mW of its own run | L23, T19 |
| Lane throughput | 969.7 words per 1,000 dclk cycles | 969.7 (bench run `workload`) | L23, T19 |
| Latency, memory read to serializer pins | at most 22 lclk cycles, lanes within 1 | 17 to 20 lclk cycles, no spread between lanes | L23, T19 |
| Coverage | 90% of lines and branches | lane 100% and 99.54%, top 99.54% and 99.45% | L23, T19 |
| Mutants caught | 85% of all drawn, 70% in control logic | lane 93.3% and 95.0%, top 96.7% and 90.0% | L23, T19 |
| DRC and LVS | no error class beyond a stock block's | 0 markers outside the stock classes at both levels; LVS by trace passes at both, with the wells item at the top | L23, T19 |

## Status

Both levels are signed off by release 1.0's closing run: `SIGNOFF PASS jtx_lane` (27 passed) and
`SIGNOFF PASS deodar_jtx` (29 passed), and every project script passes (flat timing in both modes at SS, TT and FF, hold report, layout shares, reset simulation, scan shift, well taps, hand-off and every self-test).
Release 1.0 is this closing run at commit 2a2c431: its release runs, `signoff run --release` on
each level's configuration against the run's databases, ended in `SIGNOFF PASS jtx_lane` (28
passed, `build/signoff/release_jtx_lane`) and `SIGNOFF PASS deodar_jtx` (30 passed,
`build/signoff/release_deodar_jtx`). Only `SIGNOFF PASS` from the `signoff` command at every level, together with the
project's own scripts, counts as sign-off. `signoff/pending` holds no open item.

Release 1.1 is not made. Its closing run was started four times (record *Release 1.1 closing
run*). The latest, `make signoff` on a clean build of commit 5942e45 (lane run L29, top run
T34), signed off and released the lane (`SIGNOFF PASS jtx_lane`, 27 passed; its release run 28
passed, `build/signoff/release_jtx_lane`) and routed the top, but the top's ECO stopped in its
repair step and the top's sign-off, run on the database from before the ECO, ended in
`SIGNOFF FAIL deodar_jtx (not signed off): 27 passed; failed: ir, electrical`:
- `ir`: the static drop on VSS reached 9.88% (69.2 mV, limit 1.5%) at lane 7's lclk driver. The
  rail 2.16 um above the lanes' north edge is the edge of the lanes' grid halo, where the M5
  straps stop, so it is fed only in the channels between the lanes, and release 1.1's trunk rows
  put every lclk lane driver on it. The flow's own final report had shown 3.99% on VSS in T29
  and T34. A north halo of 1.08 um for the lanes' grid let the straps reach that rail, and the
  flow's drop at the tree fell from 4.09% to 0.25% (trial T37), but T37's global route then put
  the planted lane offsets at 76.3 to 135.9 ps, far beyond what the drivers' sizes can move
  (lanes 4 to 7 at 86.1 to 89.9 ps after sizing), so the change was taken back and the rail is
  open. T37 itself routed clean, and its final report read 0.27% on VSS.
- `electrical`: two pins over the 0.32 ns slew limit (0.3438 and 0.3303 ns), which the ECO's
  repair had found and buffered. Its detailed route stopped because the repair extracted the
  top in its routing session, which re-encodes every wire (T35). The repair now extracts in a
  session of its own, and on a copy of T34's trimmed top it then routed clean (T36); it has not
  yet run inside `make signoff`.

Release 1.1 therefore needs a fix of the halo-edge rail and then a clean `make signoff` of main
to `SIGNOFF PASS` at both levels and every project script, and its release runs. Flat timing
of T34's database from before the ECO passed in all six sessions, with offsets at the lane pins
of 119.4 to 134.8 ps at SS and lclk skew through the hierarchy of 50.5, 84.3 and 106.1 ps at SS,
TT and FF (record *Release 1.1 closing run*, section 7.5); these are not release figures.

Main's flow differs from release 1.0 in these ways, each with the run that showed its effect:
- Each level of the lane trunks stands in a row of its own (record *Top trunk rows*). The rule of
  double width and spacing tried on the trunk nets left Rect Only violations that the detailed
  router could not clear (run T28) and was removed.
- The top prices its clock wires at the RC fitted to T29's routed trunk, 18.36 ohm/um and
  0.2252 fF/um (`flow/deodar_jtx/layer_rc.tcl`, record *Clock wire parasitics*). On the same
  placement the lanes' planted offsets at global route went from 105.5 to 130.0 ps (T29) to
  112.5 to 116.5 ps (T32, T34), and the estimate of the branch gate to lane pin paths from 26.3
  to 52.4 ps early to 18.8 to 28.3 ps early.
- Each lane's dclk-to-lclk offset is set on the global route, before detailed routing, by the
  sizes of the lane's two drivers (`flow/deodar_jtx/grt_offsets.tcl`, record *Offsets at global
  route*): 118.4 to 120.9 ps on T34's global route. On the routed extraction before any ECO
  the offsets read 107.6 to 121.2 ps in T29 and 117.7 to 133.9 ps in T34, inside the
  specification's 120 +/- 15 ps but not within the 5 ps that release 1.1 aimed at. That target
  is missed after four attempts (trunk rows, buffers ahead of the drivers, driver sizes, the
  fitted clock RC), because the global route's estimate of single trunk nets differs from the
  extraction by up to 13 ps; the best figure is T29's. The routed-top trim therefore still acts
  (lanes 0, 6 and 7 in T34).
- `repair_design` runs once more after the last incremental route of the global-route stage.
  It did not leave the routed top free of slew work: T34 still had the two pins above.
- The routed-top ECO keeps the wires of every net it does not change (record *ECO with wires
  kept*), takes the tree builder's non-default rule off the nets it keeps (268 router markers on
  T29's unchanged database otherwise, T31 and T33), and extracts in a session of its own (T35,
  T36). T34's trim kept 22,605 nets' wires and routed clean in 6 min 21 s, against 36 and 41
  minutes for each route of release 1.0's ECO.
- The hand-off names the commit that `make signoff` started from and fails on any changed
  design file.
- The top's clock distribution is described in the specification (section 8.1), and its review
  is in *Deodar-JTX design review*, sections 5 and 6.

Release 1.0 is rebuilt with `git checkout 2a2c431 && make signoff`.

What release 1.0's closing work changed, by run:
- T17 (first pass, commit 19a82f3): the top flow's hold margin went from 16 to 26 ps, its slew
  margin from 15% to 30%, and the scan inputs' hold is repaired against an arrival 25 ps earlier
  than sign-off's. Hold at FF went from -2.9 ps (func) and -21.1 ps (shift) in T15 to +14.1 and
  +12.3 ps. Slew still failed on three crossbar nets (25 pins, 0.3931 ns), and flat timing on the
  offsets of lanes 6 and 7 (143.0 and 142.2 ps).
- T19 (second pass, commit 2a2c431): `make signoff` runs the routed-top ECO before the top's
  sign-off. It trims the lclk of lanes 4 to 7 with one buffer each, repairs slew and hold on the
  flow's own extraction (which reads these nets' slew exactly as sign-off does), and routes each
  step again from the guides (4 trim buffers and 11 repair cells, 0 router violations). The ECO's trim sizes its buffers on
  the placement estimate, which read their delay low: 10.7 to 22.8 ps asked, 18.1 to 34.6 ps
  measured on the routed extraction, so lanes 4 to 7 now sit 9 to 12 ps under the nominal offset,
  inside the window.
- The closing run took 14,329 s (3 h 59 min) from the lane's synthesis to the hand-off, and
  ended in `signoff: every step ran`.

Open in release 1.0:
- The ECO trim's estimate of a buffer's delay is 1.5 to 1.8 times low on the routed top, so trimmed
  lanes land under the nominal offset. The window holds with 3.6 ps to spare in lane 6.
- lclk insertion at the lane flops is 577.2 ps at the midway arrival and 619.7 ps with the late
  derate, against 595 ps (T17: 567.5 and 608.5 ps; the trim made lane 4's lclk later). The flat
  check judges the midway arrival, so the figure with the late derate stands over the budget
  without failing the check.
- The cause of the flow's global-route repair leaving three crossbar nets over its own slew target
  was not read; the ECO repairs them on the extraction.
- Skew is judged at SS, where the targets stand. Through the hierarchy lclk reads 95.4 ps at TT
  and 111.4 ps at FF (T17: 108.5 ps at FF), from the top's lclk registers to lane 4's flops.

Mutants that survive the top's draw, with the reason each is not caught:
- `jtx_lane_regs.sv` line 96 in lane 1 widens the range of lclk-held words from 0x0C-0x10 to
  0x0C-0x14. Words 0x11 to 0x14 are unused: a write changes nothing and a read returns 0 either
  way, and only the acknowledge comes 3 dclk cycles later, which the interface allows for an
  unused offset. It is not equivalent, but no test written from the specification can tell.
- `jtx_lane_crossing.sv` line 120 in lane 5 holds `forward_valid` for both lclk cycles of a dclk
  cycle. The second cycle repeats the latest forwarded access, whose address, data and write
  flag are unchanged, so every lclk register it writes takes the value it already holds, and
  read data depends on the address alone. Equivalent at every port.
- `jtx_sample_memory.sv` line 54 reads the same macro and row once more in the cycle after an
  APB read. Nothing can write the memory in between, the second copy of the read data is never
  used, and the extra read goes to a rank that playback does not read then. Equivalent at every
  port.

## Test

```
make ci
```

`make ci` first checks the locked limits, parses the documents with warnings as errors (and
checks that the parser rejects bad ones), and runs the model's unit tests. It then runs three
tracks side by side. The layout track takes the lane through synthesis, floorplan and placement
with its constraint, supply and floorplan checks and early sign-off checks, writes the views of
the placed lane, synthesizes the top, runs the top's early sign-off checks and floorplan check,
and shows that the floorplan check fails on damaged inputs. The bench track runs the sign-off
groups `lock`, `design` and `bench` on the top, then the top's mutants. The RTL track runs the
same groups on the lane, the coverage of both levels, then the four-state reset simulation and
its failing case. The first failing step stops every track and its log is printed. `.ci/run`
checks that the tools are installed and calls `make ci`. A run from a clean clone of commit ac23eda with an empty HOME passed in 599 s.

## Sign-off

```
make signoff
```

`make signoff` rebuilds both levels from a clean checkout at fixed thread counts. It takes the
lane through its clock tree, then places the top on the views of the lane at its tree while the
lane routes, signs off the lane while the top builds its tree and routes on the routed lane's
views, runs the routed-top ECO (`make deodar_jtx-eco`: each lane's dclk-to-lclk offset trimmed,
then the top extracted in a session of its own, and slew and hold repaired on that extraction,
each step routing again only the nets that it changed), and signs off the top (`build/signoff/full_jtx_lane`, `build/signoff/full_deodar_jtx`). Both
sign-off runs pass `--record`, so the closing run's figures become `runs/signoff.csv`. Last come
the project's own scripts: flat timing across the hierarchy in both modes at SS, TT and FF, the
hold report with the hold-cell shares, the SLVT share, the lane's utilization and the channel
widths, the four-state reset simulation on the final netlists, the scan shift through all 36
chains and the well-tap check of the merged top GDS, each with its self-test, and `make handoff`,
which writes the hand-off views into `build/handoff` with their manifest. The manifest names the
commit recorded in `build/handoff_source.json` before the first step, and fails if any file
outside `runs/` differed from that commit then or differs from it at the hand-off. A
`make handoff` on its own names the commit of the last `make signoff`, or, where no record exists,
the commit checked out when it starts (`make handoff-source` records that commit again). In release
1.0's closing run the lane took 22 minutes to GDS, the top 59 minutes from the lane's views to its first
GDS, the ECO 1 hour 23 minutes (two detailed routes of 36 and 41 minutes at 8 threads), the top's
sign-off 28 minutes and the project's scripts 47 minutes, 3 hours 59 minutes in all, beside another
pass and a trial on the same machine.

## Tools

The project needs these tools:
- OpenROAD-flow-scripts with OpenROAD (the flow of both levels, `FLOW_HOME`, default
  `/opt/orfs/flow`)
- Yosys with the `read_slang` front end
- Verilator (testbench, scan shift simulation)
- Icarus Verilog (four-state reset simulation)
- KLayout (GDS, through the flow)
- Python 3 with docutils (reference model and document check)
- `signoff`, the project's sign-off command, configured in `signoff/` for each level. Only its
  `SIGNOFF PASS` at every level counts as sign-off, which the closing run gives at both levels.

## Rebuild

```
make          # both levels through placement, the same as make place
make place    # lane, then top, through detailed placement
make ci       # the checks that run on every landing
make signoff  # both levels to GDS, sign-off and the project's scripts
```

Build products go under `build/`, which is not part of the repository.
