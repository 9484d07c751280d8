# Deodar-JTX

Deodar-JTX is an eight-lane JESD204C transmit exerciser with error injection, built in ASAP7 for
a link clock of 1,117.19 MHz (35.75 Gb/s per lane over 32 bits). It plays sample patterns from
16 on-chip SRAM macros through a 16 x 16 transport crossbar into eight hardened lane partitions.
Each lane scrambles, injects masked errors ahead of the sync-header parity, builds 64b/66b
multiblocks with a CRC-12, FEC-parity or command sync-header stream, injects errors into the
66-bit blocks, gearboxes to 32 bits and crosses a phase FIFO to its serializer. Configuration and
sample loading use APB4. The top level is `deodar_jtx`, and the lane partition `jtx_lane` is
placed eight times along its south edge. The specification is the document *Deodar-JTX
specification* in `doc/`, and every port and register is given in *Deodar-JTX interface*.

![Placed top level, run T5](doc/figures/deodar_jtx_placed.png)

The top level at detailed placement (run T5, 527.04 x 179.55 um): the memory row of eight mirrored
pairs along the north edge, the crossbar and APB logic in the central gap, and the eight lane
abstracts along the south edge. The picture is made by `make deodar_jtx-picture`, and the placed
lane (`doc/figures/jtx_lane_placed.png`, run L4) by `make jtx_lane-image`.

## Targets and results

The targets are listed below against the measured figures, each with the run that gave it. The
runs are listed in `runs/`. A target without a figure has not been measured yet, for the reason
given. The flow runs L4 and T5 were made on the RTL of commit 6d7999d, which the later RTL commit
(e576462) changes only by writing two read multiplexers as assignments. The bench, mutant and CI
figures come from commit 75570a9.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells per lane | estimate 22,000, MASK_DEPTH 8 to 24 | 19,975 at MASK_DEPTH 24 (synthesis, before scan) | L4 |
| Cells at the top | estimate 18,000 | 16,596 (synthesis, own logic) | T4 |
| Cells in all | estimate 194,000 | 176,396 (8 x 19,975 + 16,596, synthesis) | L4, T4 |
| Lane outline | 1:2 at 56% utilization | 55.62 x 111.24 um, derived from the area with scan flops | L2 |
| Top outline | about 3:1 | 527.04 x 179.55 um (2.94:1) | T4, T5 |
| Lane utilization | 56% | 56.1% at placement, scan chains stitched (56.7% with tap cells) | L4 |
| Setup, lane, SS with 5% OCV | WNS >= 0 | +38.6 ps lclk, +24.3 ps dclk, +185.5 ps txclk after global route, clock tree built | L9 |
| Setup, top, SS with 5% OCV | WNS >= 0 | +247.9 ps lclk, +315.6 ps dclk at placement, ideal clocks; no setup miss on a trial global route | T5 |
| SLVT cells | at most 25% | 17.9% in the lane after global route | L9 |
| Hold at SS, TT and FF | WNS >= 0 | lane after global route: met at SS and FF (+5.9 ps worst at FF), TT not run; top not run yet, no tree | L9 |
| Hold buffers and delay cells | under 8% of a lane's cell area, 10% of the top's | lane 1.75% of its cell area after global route; top not run yet | L9 |
| Skew | 80 ps per domain, 100 ps through the hierarchy | lane lclk 46.1 ps, dclk 53.1 ps, txclk 6.4 ps; through the hierarchy not run yet, no top tree | L9 |
| Insertion at lane flops | lclk 595 ps, dclk 714 ps, txclk 350 ps | lclk 574 ps, dclk 665 ps, txclk 108 ps with the lane's assumed pin arrivals (300 and 420 ps) | L9 |
| lclk to dclk at crossing flops | within 100 ps | 62.4 ps inside the lane at the nominal pin offset; across the hierarchy not run yet | L9 |
| Port budgets | serializer 315 ps on txclk, SYSREF 450 ps, trigger 985 ps, APB 4.5 ns in and 5 ns out | not run yet, judged with clock trees and routed parasitics | |
| Channels between lanes | at most 12 um | 10.8 um as placed | T4 |
| Static IR drop | 1.0% in a lane, 1.5% at the top (2.5% per rail) | not run yet, no level has been routed | |
| Lane throughput | 969.7 words per 1,000 dclk cycles | 969.7 (bench run `workload` on the RTL) | sign-off groups lock, design, bench on both levels, 21:46 UTC |
| Latency, memory read to serializer pins | at most 22 lclk cycles, lanes within 1 | 17 to 20 lclk cycles, no spread between lanes | same run |
| Mutants caught | 85% of all drawn, 70% in control logic | top 26 of 30 and 17 of 20; lane 28 of 30 and 19 of 20 | sign-off mutants runs ending 21:37 UTC (top, `build/signoff/mut_top`) and 21:28 UTC (lane, `build/signoff/mut_lane`) |
| DRC and LVS | no error class beyond a stock block's | not run yet, no level has been routed | |

## Status

The design is not signed off. Only `SIGNOFF PASS` from the `signoff` command at every level,
together with the project's own scripts, counts as sign-off, and no run has given it yet.

Closed so far:
- MASK_DEPTH fixed at 24 from the first lane synthesis (record *Lane mask-table depth*).
- Lane outline, floorplan bands and power grid derived from the area of the lane with scan flops
  (run L2), and the top's outline from the lane's (run T4).

Open:
- The RTL of both levels carries the fixes of both plan reviews, except the top's IR-drop loads.
  The nine bench runs pass on the RTL through the sign-off groups `lock`, `design` and `bench` on
  both levels (19:35 UTC), `reset_apb` after an RTL fix for an access cut by `presetn` while its
  macro was busy (see *Deodar-JTX design review*).
- The bench on the final netlists, which do not exist yet. On the lane's synthesized netlist the
  nine runs pass from three random starts and from all ones, and the lane's coverage passes (sign-off
  run of 20:05 UTC, `build/signoff/full_probe_lane`); the top's coverage and gate-level runs have not
  been made. Mutants that survive: on the top, two counter and address bits that only odd-cycle or
  full-table reads would show, the lane's test-clock select (the bench never enters test mode) and
  three control mutants; on the lane, two `cfg_req` mutants that the top's one-cycle request cannot
  reach and INJECTED bit 14, which needs 16,384 injections.
- The lane's clock tree and global route meet the insertion, skew, crossing, setup and hold
  budgets with global-route parasitics in a copy of the flow (L9); its hooks are now in the lane's
  own flow settings. Its detailed routing did not converge and was stopped (run L10, 7,771 markers
  in the third iteration, mostly M3 shorts over the densely packed injectors). Routing of the top,
  the lane abstract from a routed lane, and every sign-off check after placement are still to come.
- The top's first clock tree with repair (run T6) delivers lclk and dclk to the lane pins at
  about 622 ps and 742 ps, against the 300 ps and 420 ps that the lane assumes, so the insertion
  at lane flops would exceed its budget (record *Top clock tree*). Its first hold misses from the
  divider were repaired in T8, which leaves a setup miss of -19.8 ps at the divider's own input.
  On the global route (T7) the trunks lose their balance: lane 7's dclk-lclk offset reaches
  166.9 ps against 120 +/- 15 ps, so the branch delays must be set on routed parasitics.
- The M5 straps over the lane's north band are narrower than the band's drop budget asks for
  (run L2, about 6.8 mV estimated against 4 mV), until the lane's IR-drop run measures it.
- The top's IR-drop run with a load on each lane's supply pins.
- The four-state reset simulation passes on the RTL in three reset orders (19:40 UTC) but has
  not been run on a netlist. Flat timing and the other scripts of the test plan
  (*Deodar-JTX specification*, section 12) have not been run. The scan shift simulation has
  passed on working copies of the placed lane and of the whole top with eight lane netlists
  (36 chains, 40,342 scan flops), but has no make target yet.

## Test

```
make ci
```

`make ci` first checks the locked limits, parses the documents with warnings as errors (and
checks that the parser rejects bad ones), and runs the model's unit tests. It then runs three
tracks side by side. The layout track takes the lane through synthesis, floorplan and placement
with its constraint, supply and floorplan checks and early sign-off checks, writes the lane
abstract, synthesizes the top, runs the top's early sign-off checks and floorplan check, and shows
that the floorplan check fails on damaged inputs. The bench track runs the sign-off groups `lock`,
`design` and `bench` on the top, then the top's mutants. The RTL track runs the same groups on
the lane, then the four-state reset simulation and its failing case. The first failing step stops
every track and its log is printed. `.ci/run` checks that the tools are installed and calls
`make ci`. A run from a clean clone with an empty HOME passed in 1,241 s (commit 4821fdc).

## Tools

The project needs these tools:
- OpenROAD-flow-scripts with OpenROAD (the flow of both levels, `FLOW_HOME`, default
  `/opt/orfs/flow`)
- Yosys with the `read_slang` front end
- Verilator (testbench)
- Icarus Verilog (four-state reset simulation)
- Python 3 with docutils (reference model and document check)
- `signoff`, the project's sign-off command, configured in `signoff/` for each level. Only its
  `SIGNOFF PASS` at every level counts as sign-off, and the design is not signed off.

## Rebuild

```
make          # both levels through placement, the same as make place
make place    # lane, then top, through detailed placement
make ci       # the checks that run on every landing
```

Build products go under `build/`, which is not part of the repository.
