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

![Routed top level, run T15](doc/figures/deodar_jtx_routed.png)

The routed top level of run T15 (550.80 x 185.49 um): the memory row of eight mirrored pairs along
the north edge, the crossbar and APB logic in the central gap, and the eight routed lanes along
the south edge, shown as their abstracts with the M6 band open in their north third. The picture
is the flow's final routing view, scaled by `make deodar_jtx-routed-picture`.

## Targets and results

The targets are listed below against the figures of the closing run, `make signoff` from a clean
clone of commit 93e8858 (record *Closing run* in `runs/`). It built the lane as run L20 and the
top as run T15. The lane's routed netlist is that of L19, so the lane repeats at its pinned
thread count. The sign-off folders are `build/signoff/full_jtx_lane` and
`build/signoff/full_deodar_jtx`, and flat timing is that of T15 with L20 at SS unless a corner is
named. The RTL is frozen at commit 5979c97 with one later change, the lanes' tclk connection
(*Deodar-JTX design review*, section 4).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells per lane | estimate 22,000, MASK_DEPTH 8 to 24 | 19,975 at MASK_DEPTH 24 (synthesis, before scan); 23,638 placed and routed | L4, L20 |
| Cells at the top | estimate 18,000 | 19,446 own cells placed and routed | T15 |
| Cells in all | estimate 194,000 | 208,550 (8 x 23,638 + 19,446) | L20, T15 |
| Lane outline | 1:2 at 56% utilization | 58.59 x 117.18 um, the figure at RTL freeze | L20 |
| Top outline | about 3:1 | 550.80 x 185.49 um (2.97:1) | T15 |
| Lane utilization | 56% | 58.82% routed (sign-off; own script's band 56 +/- 3%) | L20 |
| Setup, SS with 5% OCV | WNS >= 0 | lane +24.6 ps; top +60.1 ps in func and +795.3 ps in shift | L20, T15 |
| Hold at SS, TT and FF | WNS >= 0 | lane func +39.8, +23.6 and +12.5 ps, shift +39.8, +23.6 and +11.4 ps; top func +43.1, +26.3 and -2.9 ps (3 macro write-data pins at FF), shift +24.8, +16.6 and -21.1 ps (13 lane scan inputs at FF) | L20, T15 |
| Slew | 0.32 ns | lane met; top 9 pins over at SS, worst 0.3506 ns (T12: 46 pins, 0.4704 ns) | L20, T15 |
| Hold buffers and delay cells | under 8% of a lane's cell area, 10% of the top's | lane 5.45% (2,823 buffers), top 1.61% (570 buffers), own script | L20, T15 |
| SLVT cells | at most 25% | lane 17.03%, top 0%, block 15.44% (own script) | L20, T15 |
| Skew | 80 ps per domain, 100 ps through the hierarchy | lane lclk 42.1 ps, dclk 32.0 ps, txclk 5.0 ps; top lclk 45.2 ps, dclk 51.5 ps, pclk 2.5 ps; through the hierarchy lclk 82.3 ps, dclk 105.1 ps (over) | flat, T15 with L20 |
| Insertion at lane flops | lclk 595 ps, dclk 714 ps, txclk 350 ps | lclk 565.2 ps (606.0 ps with the late derate), dclk 664.5 ps (713.1 ps), txclk about 99 ps from the lane edge | flat, T15 with L20 |
| dclk-to-lclk offset at each lane's pins | 120 +/- 15 ps | 109.3 to 113.3 ps in lanes 0 to 3, 140.0 to 145.0 ps in lanes 4 to 7 (over) | flat, T15 with L20 |
| lclk to dclk at crossing flops | within 100 ps (85 ps inside the lane) | worst pair of each lane 61.1 to 97.0 ps | flat, T15 with L20 |
| Port budgets | serializer 315 ps on txclk, SYSREF 450 ps, trigger 985 ps, APB 4.5 ns in and 5 ns out | lane ports pass; top setup met at every port in both modes, hold missed at 13 scan inputs in shift at FF | L20, T15 |
| Channels between lanes | at most 12 um | 10.77 to 10.82 um (own script) | T15 |
| Static IR drop | 1.0% in a lane, 1.5% at the top (2.5% per rail) | lane 0.67% (4.69 mV); top 0.50% on VDD and 0.52% on VSS (3.62 mV), each lane loaded with the 6.27 mW of its own run | L20, T15 |
| Lane throughput | 969.7 words per 1,000 dclk cycles | 969.7 (bench run `workload`) | L20, T15 |
| Latency, memory read to serializer pins | at most 22 lclk cycles, lanes within 1 | 17 to 20 lclk cycles, no spread between lanes | L20, T15 |
| Coverage | 90% of lines and branches | lane 100% and 99.54%, top 99.54% and 99.45% | L20, T15 |
| Mutants caught | 85% of all drawn, 70% in control logic | lane 93.3% and 95.0%, top 96.7% and 90.0% | L20, T15 |
| DRC and LVS | no error class beyond a stock block's | 0 markers outside the stock classes at both levels; LVS by trace passes at both, with the wells item at the top | L20, T15 |

## Status

The lane is signed off: its sign-off run in the closing pass, made again on the same database after
a stale pending row had failed the first (record *Closing run*), ended in `SIGNOFF PASS jtx_lane`
(27 passed), and its release run in `SIGNOFF PASS jtx_lane` (28 passed). The top is not signed
off: its run ended in `SIGNOFF FAIL deodar_jtx` with 27 checks passed and slack and electrical
failed, and the project's flat timing check fails. Only `SIGNOFF PASS` from the `signoff`
command at every level, together with the project's own scripts, counts as sign-off, and each
open item stands in `signoff/pending` with its figure.

Closed by the closing run:
- `make signoff` ran from a clean clone in one pass, at its pinned thread counts, with the lane
  and top stages side by side, in 4 h 54 min from the lane's synthesis to the hand-off.
- The lane's record is renewed by that run (`runs/signoff.csv`), and its release passes.
- The top's levels check passes on the signed-off lane, and each lane counts with its own run's
  power in the top's power and IR runs.
- The 32 lane scan inputs are timed in func at the top (constrained passes), since the lane's
  views keep the setup check at its scan ports.
- Slew at the top falls from 46 pins at up to 0.4704 ns (T12) to 9 pins at up to 0.3506 ns, with
  repeaters on signal nets over 180 um in the tree step.
- Setup at the top rises to +60.1 ps, and every crossing pair lies within 100 ps.

Open:
- Top slew: 9 pins over 0.32 ns at SS on sign-off's extraction. The flow repairs slew after
  global route with a 15% margin, and its figures for these pins have not been read.
- Top hold at FF: 3 macro write-data pins in func by up to 2.9 ps, and 13 lane scan inputs in
  shift by up to 21.1 ps. The flow's own final extraction shows both (-2.9 and -11.2 ps): its
  last hold repair, after global route with a 16 ps margin, read them as met, and nothing repairs
  hold after the detailed route. The rest of the scan inputs' miss comes from the reference
  register of their input delay, which the flow's two-corner session places 10.8 ps later.
- Flat timing: the dclk-to-lclk offsets of lanes 4 to 7 lie 5 to 10 ps over the window, dclk
  skew through the hierarchy is 105.1 ps, and hold misses at FF in shift (16 endpoints, -20.9 ps)
  and in func (the 3 macro pins). The offsets follow the routed trunks, which differ from run to
  run (record *Lane offset trim*). `make deodar_jtx-lane-trim` trims each lane on the routed top;
  it is not part of `make signoff`, because its detailed route runs over every net again, and on
  a copy of T15 (trial T16) that route stopped on a pin without access point (DRT-1231), so its
  effect on the offsets is not yet measured.
- The top's release run was not made, and release 1.0 is not made: the top is not signed off.
- The project's scripts in the closing run: flat timing fails as above, and the hold report fails
  on the top's two FF sessions with the same misses. The layout shares, the scan shift through
  all 36 chains, the four-state reset simulation on the final netlists, the well-tap check and
  every self-test pass. The hold report and the layout shares ran by hand, because the target's
  `make checks` step stopped at the failing flat timing check; the target now runs each check
  as a step of its own. `make handoff` wrote the 38 hand-off files of both levels with their
  manifest, and its LEF and GDS check passes.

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
checks that the tools are installed and calls `make ci`. A run from a clean clone of commit 4efe157 with an empty HOME passed in 1,495 s beside the closing run's scripts and a trial of the top.

## Sign-off

```
make signoff
```

`make signoff` rebuilds both levels from a clean checkout at fixed thread counts. It takes the
lane through its clock tree, then places the top on the views of the lane at its tree while the
lane routes, signs off the lane while the top builds its tree and routes on the routed lane's
views, and signs off the top (`build/signoff/full_jtx_lane`, `build/signoff/full_deodar_jtx`).
Both sign-off runs pass `--record`, so the closing run's figures become `runs/signoff.csv`. Last
come the project's own scripts: flat timing across the hierarchy in both modes at SS, TT and FF,
the hold report with the hold-cell shares, the SLVT share, the lane's utilization and the channel
widths, the four-state reset simulation on the final netlists, the scan shift through all 36
chains and the well-tap check of the merged top GDS, each with its self-test, and `make handoff`,
which writes the hand-off views into `build/handoff` with their manifest. In the closing run the
lane took 50 minutes to GDS, the top 2 hours 9 minutes from the lane's views to GDS (detailed
route 1 hour 38 minutes at 8 threads), the top's sign-off 55 minutes and the project's scripts
1 hour 1 minute, 4 hours 54 minutes in all.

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
  `SIGNOFF PASS` at every level counts as sign-off, and the design is not signed off.

## Rebuild

```
make          # both levels through placement, the same as make place
make place    # lane, then top, through detailed placement
make ci       # the checks that run on every landing
make signoff  # both levels to GDS, sign-off and the project's scripts
```

Build products go under `build/`, which is not part of the repository.
