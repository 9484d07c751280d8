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

![Routed top level after its ECO, run T11](doc/figures/deodar_jtx_routed.png)

The routed top level after its ECO (run T11, 550.80 x 185.49 um): the memory row of eight
mirrored pairs along the north edge, the crossbar and APB logic in the central gap, and the eight
routed lanes along the south edge, shown as their abstracts with the M6 band open in their north
third. The wires that run down the channels to the lanes' south corners lead to hold buffers that
this ECO placed at the lanes' origins, a fault named under Status. The picture is the flow's final
routing view, scaled by `make deodar_jtx-routed-picture`.

## Targets and results

The targets are listed below against the measured figures, each with the run that gave it. The
runs are listed in `runs/`, and sign-off runs name their folder under `build/signoff/`. The RTL
is frozen at commit 5979c97, and the top's ECO adds one RTL patch in `eco/`. The lane figures
come from its ECO result L15 (routed L13 with the ECO stage), the top's from run T10 and, where
marked, from its ECO result T11.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells per lane | estimate 22,000, MASK_DEPTH 8 to 24 | 19,975 at MASK_DEPTH 24 (synthesis, before scan); 21,481 placed and routed | L4, L15 |
| Cells at the top | estimate 18,000 | 20,686 own cells placed and routed, clock tree, repair and ECO included | T11 |
| Cells in all | estimate 194,000 | 192,534 (8 x 21,481 + 20,686) | L15, T11 |
| Lane outline | 1:2 at 56% utilization | 58.59 x 117.18 um, core sized for the routed area | L13 |
| Top outline | about 3:1 | 550.80 x 185.49 um (2.97:1), derived from the lane's abstract | T10 |
| Lane utilization | 56% | 56.61% routed (sign-off) | L15 |
| Setup, SS with 5% OCV | WNS >= 0 | lane +24.7 ps (`full_jtx_lane_eco`); top +52.7 ps on T10 (`full_deodar_jtx`) and on T11 (`retime_deodar_jtx_eco`), lane views; flat +52.7 ps on T10 | L15, T10, T11 |
| Hold at SS, TT and FF | WNS >= 0 | lane +23.3, +12.4 and +3.1 ps in func, +4.5 ps at FF in shift (`full_jtx_lane_eco`); top T10 in func -9.3 ps at FF on 21 sample-memory write-data pins, and in shift -254.8 ps at the ser_data ports and -58.2 ps at sysref (`full_deodar_jtx`); top T11 +3.2 ps at FF in func, and in shift -199.4 ps at the APB outputs and -9.3 ps at trigger (`retime_deodar_jtx_eco`) | L15, T10, T11 |
| Hold buffers and delay cells | under 8% of a lane's cell area, 10% of the top's | lane 1.65%, top 5.18% (own script, L15 and T11) | L15, T11 |
| SLVT cells | at most 25% | lane 17.88%, top 0.06%, block 15.96% (own script, L15 and T11) | L15, T11 |
| Skew | 80 ps per domain, 100 ps through the hierarchy | lane's own clock checks pass (`full_jtx_lane_eco`); flat at SS on T11 with L15: top lclk 37.5 ps and dclk 57.4 ps, dclk through the hierarchy 71.0 ps; lane lclk reads 447 to 466 ps because the flat script counts each lane's txclk registers, reached through its tclk pin, as lclk sinks (see `signoff/pending`) | L15, T11 |
| Insertion at lane flops | lclk 595 ps, dclk 714 ps, txclk 350 ps | flat at SS on T11 with L15: lclk 559.0 ps (598.2 ps with the late derate), dclk 633.3 ps, txclk about 99 ps from the lane edge | L15, T11 |
| dclk-to-lclk offset at each lane's pins | 120 +/- 15 ps | 113.3 to 119.8 ps (flat at SS on T11 with L15); T10 had 88.9 to 102.5 ps | T10, T11 |
| lclk to dclk at crossing flops | within 100 ps (85 ps inside the lane) | lane 67.9 ps at its nominal pin offset; flat at SS on T11 68.4 to 76.2 ps in the lanes and 52.6 ps at the top | L13, T11 |
| Port budgets | serializer 315 ps on txclk, SYSREF 450 ps, trigger 985 ps, APB 4.5 ns in and 5 ns out | lane ports pass (`full_jtx_lane_eco`); top setup met at every port, output hold in shift missed at the APB outputs on T11 as above | L15, T11 |
| Channels between lanes | at most 12 um | 10.77 to 10.82 um (own script, routed top) | T10 |
| Static IR drop | 1.0% in a lane, 1.5% at the top (2.5% per rail) | lane 0.63% (4.42 mV); top 0.50% on VDD and 0.49% on VSS (3.48 mV) on T10 and 1.20% (8.41 mV) on T11, each lane loaded with its own run's 6.18 mW; the cause of T11's higher figure has not been read | L15, T10, T11 |
| Lane throughput | 969.7 words per 1,000 dclk cycles | 969.7 (bench run `workload`) | `full_jtx_lane_eco`, `eco_top_bench` |
| Latency, memory read to serializer pins | at most 22 lclk cycles, lanes within 1 | 17 to 20 lclk cycles, no spread between lanes | same runs |
| Coverage | 90% of lines and branches | top 99.54% and 99.45% on the patched RTL, lane 100% and 99.54% | `full_deodar_jtx_eco`, `full_jtx_lane_eco` |
| Mutants caught | 85% of all drawn, 70% in control logic | top 93.3% and 85.0% on the patched RTL; lane 93.3% and 95.0% | `full_deodar_jtx_eco`, `full_jtx_lane_eco` |
| DRC and LVS | no error class beyond a stock block's | lane 0 markers outside the stock classes, LVS by trace passes; top T11 LVS by trace fails only the wells item, which counts only the top's own tap master (own check: 0 n-wells without a tap); T10's short came from a via cell of the lane's merged over the top's, now fixed in the merge; top T11 DRC has 18,963 markers of classes that stock blocks lack (16,253 V1.M2.EN.2, 2,270 M3.S.6, 430 M2.S.6, 4 M4.S.2), on the nets its ECO session rerouted | L15, T10, T11 |

## Status

The design is not signed off. Only `SIGNOFF PASS` from the `signoff` command at every level,
together with the project's own scripts, counts as sign-off. The lane has it, the top does not
yet, and the open items stand in `signoff/pending` with their figures.

Closed in this pass:
- The lane is signed off: `SIGNOFF PASS jtx_lane-eco: 27 passed` on its ECO result L15
  (`build/signoff/full_jtx_lane_eco`, with the record). The ECO stage buffers the four bare ports,
  repairs slew on the sign-off extraction, adds hold buffers at an 8 ps margin, and routes the
  lane again with the flow's own route stages, since the router in the ECO session laid no
  min-area patches. A wire-end patch step keeps in the GDS three M2 ends that the GDS writer
  shortened, and the 32 serializer output buffers and registers take the RVT flavour to hold
  shift output hold at FF (record *Lane ECO*).
- The top's GDS merge no longer lays the lane's M4-M5 via cell over the top's: the two levels
  shared the name `VIA45_1_2_58_58` with different M5 metal, which was T10's LVS short and most
  of its M5 DRC markers. The lane's cells are now prefixed before the merge.
- The top's ECO is written and run (record *Top ECO*): the lanes' tclk pins take the lclk root
  through an RTL patch, port buffers, slew repair, hold buffers at the macro and lane inputs, the
  SYSREF delay, the lane-bus flop moved beside its clock leaf, and lclk made earlier at the lane
  pins by SLVT cells of the same size.
- Flat timing takes the top's port budgets from the constraints that sign-off applied, so port
  paths read the same in both.

Open:
- The top's ECO result T11 (record *Top ECO*) passes its clock checks, port buffers, equivalence
  against the patched RTL, the bench, coverage, gate-level simulation, IR drop and functional
  timing, and the scan shift and four-state reset simulation pass on its netlist. It misses the
  slew limit at hold buffers that the ECO placed at the lanes' origins (fixed in the script, not
  yet run), the minimum area on the nets that the ECO session rerouted (the top's ECO must be
  routed by the flow's own stages, as the lane's is), shift output hold at the APB outputs
  (-199.4 ps at SS) and at trigger (-9.3 ps at FF), and the [frozen] placement of 30 resized
  cells. Its DRC markers outside the stock classes (18,963) lie on the rerouted nets. Its full
  run (`build/signoff/full_deodar_jtx_eco`) ends in SIGNOFF FAIL with 23 checks passed, the
  lane's sign-off counted by its levels check, and its record written.
- The sign-off's wells item counts as taps only the tap master that the top places
  (TAPCELL_ASAP7_75t_R), not the lanes' TAPCELL_ASAP7_75t_L, so it reports the lanes' 1,696
  n-wells. This is a fault of the command and stands as a `tool:` row; `make well-taps` stands in
  and finds no n-well without a tap in T11's GDS.
- Flat timing on T11 with L15 meets the pin offsets, insertion, dclk skew and crossing pairs at
  SS, but misses shift hold and counts the lanes' txclk registers as lclk sinks; the hold report
  (`make hold-share`) has not run on T11.
- Two of the top's scan chains end on crossbar data registers without reset, so scan_out[35:34]
  is unknown in func mode after reset. scan_out is read only in shift, and the reset simulation
  reports this without failing.
- Mutants that survive the top's draw: lane 4's test-clock select (no bench run enters test mode),
  an address range widened over unused offsets that read 0 either way, and three control mutants
  that change no value the bus can read.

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
checks that the tools are installed and calls `make ci`. A run from a clean clone of commit 5dd095b with an empty HOME passed in 1,340 s on a loaded machine.

## Sign-off

```
make signoff
```

`make signoff` rebuilds both levels from a clean checkout. It takes the lane to GDS, writes the
lane's views (LEF with the M6 band open, and one Liberty file per corner, each written in a
session of its own), and takes the top to GDS on them. It then extracts each routed level with
the `signoff` command, runs its ECO stage (`flow/eco.mk`), writes the lane's views again from
the lane's ECO result, and runs the `signoff` command on each ECO result into
`build/signoff/full_jtx_lane_eco` and `build/signoff/full_deodar_jtx_eco`. Last come the
project's own scripts on the ECO results: flat timing across the hierarchy, the hold report with
the hold-cell shares, the SLVT share, the lane's utilization and the channel widths, the
four-state reset simulation on the final netlists, the scan shift through all 36 chains and the
well-tap check of the merged top GDS, with the self-test of each. It takes several hours.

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
