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

layout picture: pending

## Targets and results

The targets are listed below against the measured figures, each with the run that gave it. The
runs are listed in `runs/`. A target without a figure has not been measured yet, for the reason
given.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells per lane | estimate 22,000, MASK_DEPTH 8 to 24 | 17,100 at MASK_DEPTH 24 (synthesis, before scan) | L1 |
| Cells at the top | estimate 18,000 | 16,697 (synthesis, own logic) | T1 |
| Cells in all | estimate 194,000 | 153,497 (8 x 17,100 + 16,697, synthesis) | L1, T1 |
| Lane outline | 1:2 at 56% utilization | 54.81 x 109.62 um, derived from the synthesized area | L1 |
| Top outline | about 3:1 | 518.4 x 177.12 um (2.93:1) | T1 |
| Lane utilization | 56% | 49.2% at placement, without scan flops | L1 |
| Setup, lane, SS with 5% OCV | WNS >= 0 | -226.2 ps lclk at placement, all from the reset input | L1 |
| Setup, top, SS with 5% OCV | WNS >= 0 | -347.3 ps lclk at placement (lane reset pins), dclk +525.0 ps | T2 |
| SLVT cells | at most 25% | 21.0% in the lane at placement | L1 |
| Hold at SS, TT and FF | WNS >= 0 | not run yet, no clock tree built | |
| Hold buffers and delay cells | under 8% of a lane's cell area, 10% of the top's | not run yet, no clock tree built | |
| Skew | 80 ps per domain, 100 ps through the hierarchy | not run yet, no clock tree built | |
| Insertion at lane flops | lclk 595 ps, dclk 714 ps, txclk 350 ps | not run yet, no clock tree built | |
| lclk to dclk at crossing flops | within 100 ps | not run yet, no clock tree built | |
| Channels between lanes | at most 12 um | 10.8 um as placed | T1 |
| Static IR drop | 1.0% in a lane, 1.5% at the top (2.5% per rail) | not run yet, no level has been routed | |
| Lane throughput | 969.7 words per 1,000 dclk cycles | not run yet, the bench build is being reduced | |
| Latency, memory read to serializer pins | at most 22 lclk cycles, lanes within 1 | not run yet, the bench build is being reduced | |
| DRC and LVS | no error class beyond a stock block's | not run yet, no level has been routed | |

## Status

The design is not signed off. Only `SIGNOFF PASS` from the `signoff` command at every level,
together with the project's own scripts, counts as sign-off, and no run has given it yet.

Closed so far:
- MASK_DEPTH fixed at 24 from the first lane synthesis (record *Lane mask-table depth*).
- Lane outline, floorplan bands and power grid derived from the synthesized area (run L1), and
  the top's outline from the lane's (run T1).

Open:
- The RTL of both levels carries the fixes of both plan reviews, except the top's IR-drop loads,
  but none of the bench runs that cover them has passed yet (see *Deodar-JTX design review*).
- Bench runs on RTL and netlists, mutants and coverage.
- Setup at placement fails on both levels. The lane fails on paths from its reset input, and its
  reset input feeds a txclk synchronizer straight from the port (record *Lane reset input*). The
  top failed partly on lane timing views with wrong arcs, now rewritten (record *Top lane
  views*).
- Scan insertion in the lane and top flows, clock trees, routing, the lane abstract from a
  routed lane, and every sign-off check after placement.
- The M5 straps over the lane's north band are narrower than the band's drop budget asks for
  (run L1, about 6.7 mV estimated against 4 mV), until the lane's IR-drop run measures it.
- The top's IR-drop run with a load on each lane's supply pins.
- Scan stitching, the scan shift simulation, the four-state reset simulation, flat timing and
  the other scripts of the test plan (*Deodar-JTX specification*, section 12).

## Test

```
make ci
```

`make ci` first checks the locked limits, parses the documents with warnings as errors (and
checks that the parser rejects bad ones), and runs the model's unit tests. It then runs three
tracks side by side. The layout track takes the lane through synthesis, floorplan and placement
with its floorplan checks and early sign-off checks, writes the lane abstract, synthesizes the
top, runs the top's early sign-off checks and floorplan check, and shows that the floorplan check
fails on damaged inputs. The two bench tracks run the sign-off groups `lock`, `design` and
`bench` on the top and on the lane. The first failing step stops every track and its log is
printed. `.ci/run` checks that the tools are installed and calls `make ci`.

## Tools

The project needs these tools:
- OpenROAD-flow-scripts with OpenROAD (the flow of both levels, `FLOW_HOME`, default
  `/opt/orfs/flow`)
- Yosys with the `read_slang` front end
- Verilator (testbench)
- Icarus Verilog (four-state reset simulation)
- Python 3 with docutils (reference model and document check)
- `signoff`, the project's sign-off command, configured in `signoff/` for each level

## Rebuild

```
make          # both levels through placement, the same as make place
make place    # lane, then top, through detailed placement
make ci       # the checks that run on every landing
```

Build products go under `build/`, which is not part of the repository.
