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

![Routed top level, run T12](doc/figures/deodar_jtx_routed.png)

The routed top level of run T12 (550.80 x 185.49 um): the memory row of eight mirrored pairs along
the north edge, the crossbar and APB logic in the central gap, and the eight routed lanes along
the south edge, shown as their abstracts with the M6 band open in their north third. The picture
is the flow's final routing view, scaled by `make deodar_jtx-routed-picture`.

## Targets and results

The targets are listed below against the figures of the latest runs, each with its run. Both
levels are now built by their own flows, with no ECO stage; the runs are recorded in `runs/`
(record *Base flows*), and sign-off runs name their folder under `build/signoff/`. The lane's
figures come from run L19 (`full_jtx_lane_l19`). The top's come from run T12
(`full_deodar_jtx_t12`), which was built on the lane of run L17, since the top on L18 (T13) was
stopped in its detailed route when time ran out and no top was built on L19. The RTL is frozen at commit 5979c97 with one
later change, the lanes' tclk connection (*Deodar-JTX design review*, section 4).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells per lane | estimate 22,000, MASK_DEPTH 8 to 24 | 19,975 at MASK_DEPTH 24 (synthesis, before scan); 23,638 placed and routed | L4, L19 |
| Cells at the top | estimate 18,000 | 19,142 own cells placed and routed | T12 |
| Cells in all | estimate 194,000 | 208,246 (8 x 23,638 + 19,142, own script) | L19, T12 |
| Lane outline | 1:2 at 56% utilization | 58.59 x 117.18 um, the figure at RTL freeze | L19 |
| Top outline | about 3:1 | 550.80 x 185.49 um (2.97:1) | T12 |
| Lane utilization | 56% | 58.82% routed (sign-off; own script's band 56 +/- 3%) | L19 |
| Setup, SS with 5% OCV | WNS >= 0 | lane +24.6 ps; top +67.2 ps in func and +799.7 ps in shift, on the lane views of L17 | L19, T12 |
| Hold at SS, TT and FF | WNS >= 0 | lane func +39.8, +23.6 and +12.5 ps, shift +39.8, +23.6 and +11.4 ps; top func +43.2, +25.5 and +0.1 ps, shift +10.1, +10.3 and -0.7 ps (one scan input at FF) | L19, T12 |
| Hold buffers and delay cells | under 8% of a lane's cell area, 10% of the top's | lane 5.45%, top 2.24% (own script) | L19, T12 |
| SLVT cells | at most 25% | lane 17.03%, top 0%, block 15.47% (own script) | L19, T12 |
| Skew | 80 ps per domain, 100 ps through the hierarchy | lane clocks check passes; top clocks check passes; flat at SS on T12 with L17: lane lclk 41.9 ps, dclk 29.2 ps, txclk 4.9 ps, top lclk 48.6 ps, dclk 68.5 ps; through the hierarchy lclk 84.4 ps, dclk 73.0 ps, txclk 4.9 ps | L19, T12 |
| Insertion at lane flops | lclk 595 ps, dclk 714 ps, txclk 350 ps | flat at SS on T12 with L17: lclk 547.8 ps (587.3 ps with the late derate), dclk 654.4 ps (701.7 ps), txclk about 99 ps from the lane edge | T12 |
| dclk-to-lclk offset at each lane's pins | 120 +/- 15 ps | 143.6 to 172.2 ps (flat at SS on T12 with L17, the top on its flow parasitics, balanced for 140 ps; T10 read 86.6 to 99.9 ps balanced for 120 ps) | T12 |
| lclk to dclk at crossing flops | within 100 ps (85 ps inside the lane) | flat at SS on T12 with L17: seven lanes have pairs over 100 ps, worst 127.8 ps in u_lane7, from the offsets above | T12 |
| Port budgets | serializer 315 ps on txclk, SYSREF 450 ps, trigger 985 ps, APB 4.5 ns in and 5 ns out | lane ports pass; top setup met at every port in both modes, hold met but for scan_in[6] in shift at FF | L19, T12 |
| Channels between lanes | at most 12 um | 10.77 to 10.82 um (own script) | T12 |
| Static IR drop | 1.0% in a lane, 1.5% at the top (2.5% per rail) | lane 0.67% (4.69 mV); top 0.50% on VDD and 0.49% on VSS (3.48 mV), the figure of T10 again | L19, T12 |
| Lane throughput | 969.7 words per 1,000 dclk cycles | 969.7 (bench run `workload`) | L19, T12 |
| Latency, memory read to serializer pins | at most 22 lclk cycles, lanes within 1 | 17 to 20 lclk cycles, no spread between lanes | same runs |
| Coverage | 90% of lines and branches | coverage checks pass at both levels | L19, T12 |
| Mutants caught | 85% of all drawn, 70% in control logic | top 96.7% and 90.0% (T12); lane 93.3% and 95.0% (L18) | L18, T12 |
| DRC and LVS | no error class beyond a stock block's | lane 0 markers outside the stock classes, LVS by trace passes; top 0 markers outside the stock classes, LVS by trace passes with the wells item (one tap master at both levels) | L19, T12 |

## Status

The design is not signed off. Only `SIGNOFF PASS` from the `signoff` command at every level,
together with the project's own scripts, counts as sign-off, and the open items stand in
`signoff/pending` with their figures. `make signoff` has not yet run from a clean checkout in one
pass; its stages were run one by one this time, as the runs above.

Closed since the ECO results T11 and L15:
- The signed-off design now comes from `rtl/` and the base flows. The lanes' tclk connection is in
  `rtl/`, reviewed as a post-freeze change (*Deodar-JTX design review*, section 4, cases C1 to
  C9), and the ECO stages, their RTL patch and their configurations are gone. Each fix that the
  ECOs taught stands in the flow stage where it belongs (record *Base flows*).
- The lane's constraints give its dclk pin an arrival window of 15 ps either side in function,
  and in shift give each clock pin its own test clock arrival, with each shift port timed on the
  test clock of its own tree.
- The top's tree step buffers the lclk port, puts the lanes' tclk pins on their lclk drive nets,
  moves registers far from their clock leaf (`cfg_req[7]`, 169.5 um), delays the pclk root to the
  other trees' insertion (65.9 ps to 384.5 ps in T12), and balances the dclk offset at 140 ps.
- The lanes use the top's tap master, and the top's LVS wells item now passes (T12).
- IR drop at the top reads 0.50% on T12 as on T10; T11's 1.20% came with its ECO, whose database
  no longer exists, so where it arose was not read.
- Flat timing counts a register for a clock only where the timer propagates that clock to it.
- The bench gains `test_clock`, and `reset_link` a lane write left waiting across a short link
  reset; the top's mutants rise to 96.7% and 90.0%.
- `make handoff` builds the hand-off views with a manifest, and *Deodar-JTX integration notes*
  describe the block for chip integration.

Open:
- The lane L19 passes timing in both modes at every corner, after L18 had missed hold at FF in
  function by 3.7 ps at one scan input. Its sign-off run (`full_jtx_lane_l19`)
  ended in SIGNOFF FAIL only on a stale pending row, now removed, and on the record check, which
  stands open until a run with `--record` renews the figures recorded from L13. No other check
  of L19 fails.
- The top T12 misses the slew limit at 46 crossbar outputs that drive 207 um to the far lanes
  (0.4704 ns at SS); the tree step now bounds signal wires at 180 um. Its 32 lane scan inputs are
  untimed in func, because the lane's functional view carried hold checks alone at its scan
  ports; the views now keep both checks. One scan input misses hold in shift at FF by 0.7 ps.
  Both fixes are committed but have not run through a full top.
- The dclk-to-lclk offsets at the lane pins move after the tree step with the routed trunk arms:
  143.6 to 172.2 ps on T12 (balanced for 140 ps), 86.6 to 99.9 ps on T10 (balanced for 120 ps).
  The flow balances the lanes' mean only, and each lane needs a trim of its own after routing;
  the crossing pairs of seven lanes exceed 100 ps in flat timing for that reason.
- Flat timing of T12 with L17 misses shift hold at FF by 15.9 ps (5 endpoints) and at TT by
  3.4 ps, on the lane's earlier shift constraints.
- The sign-off configuration takes one lane view for each corner, for both modes, so the top
  times both modes with the lane's functional view, in which `ser_data` is related to txclk alone.
  The lanes' shift paths to the top's `ser_data` ports are timed only by flat timing in shift.
  The shift views are written for the hand-off.
- The top T12 has no recorded figures yet (record check), and its levels check fails because it
  was built on lane L17, which is not signed off.
- `make signoff` has not run from a clean checkout in one pass, and the scan shift, the reset
  simulation on the netlists and the well-tap check have not run on T12, L18 or L19. `make
  handoff` has run only on the lane, with a stand-in sign-off folder, and release 1.0 is not made.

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
checks that the tools are installed and calls `make ci`. A run from a clean clone of commit ac95efe with an empty HOME passed in 1,289 s beside two sign-off runs and a lane flow.

## Sign-off

```
make signoff
```

`make signoff` rebuilds both levels from a clean checkout at fixed thread counts. It takes the
lane through its clock tree, then places the top on the views of the lane at its tree while the
lane routes, signs off the lane while the top builds its tree and routes on the routed lane's
views, and signs off the top (`build/signoff/full_jtx_lane`, `build/signoff/full_deodar_jtx`).
Last come the project's own scripts: flat timing across the hierarchy in both modes at SS, TT and
FF, the hold report with the hold-cell shares, the SLVT share, the lane's utilization and the
channel widths, the four-state reset simulation on the final netlists, the scan shift through all
36 chains and the well-tap check of the merged top GDS, with the self-test of each. The stages of
this pass took about 1 hour for the lane and 2.5 hours for the top's tree and routing beside
other runs, so the whole target takes about five hours. `make handoff` then writes the hand-off
views into `build/handoff` with their manifest.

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
