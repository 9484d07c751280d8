# Deodar-JTX

Deodar-JTX is an eight-lane JESD204C transmit exerciser with error injection, built in ASAP7 for
a link clock of 1,117.19 MHz (35.75 Gb/s per lane over 32 bits). It plays sample patterns from
16 on-chip SRAM macros through a 16 x 16 transport crossbar into eight hardened lane partitions.
Each lane scrambles, injects masked errors ahead of the sync-header parity, builds 64b/66b
multiblocks with a CRC-12, FEC-parity or command sync-header stream, injects errors into the
66-bit blocks, gearboxes to 32 bits and crosses a phase FIFO to its serializer, with a line
polarity control for receivers whose P and N legs are swapped. Configuration and sample loading
use APB4. The top level is `deodar_jtx`, and the lane partition `jtx_lane` is placed eight times
along its south edge. The specification is the document *Deodar-JTX specification* in `doc/`,
every port and register is given in *Deodar-JTX interface*, and chip integration is described in
*Deodar-JTX integration notes*.

![Routed top level, run T54](doc/figures/deodar_jtx_routed.png)

The routed top level of run T54 (550.80 x 185.49 um): the memory row of eight mirrored pairs along
the north edge, the crossbar and APB logic in the central gap, and the eight routed lanes along
the south edge, shown as their abstracts with the M6 band open in their north third. The picture
is the flow's final routing view, scaled by `make deodar_jtx-routed-picture`.

## Release 1.4

Release 1.4 lays out both levels again with two changes to the lane. Each mask table has 21
entries (MASK_DEPTH 21, release 1.3 had 24), which brings the routed lane to 55.36% of its core,
within the specification's 56 +/- 3%. The mask-table reads are built so that a simulator that
follows the language standard uses an entry committed while its select is unchanged, as
synthesis does (`make injector-sim` checks it in Icarus). The routed-top ECO puts its lane trim
buffers between a lane's pin driver and its pins, and moves a clock gate whose output slew is over
80 ps up its cell family (record *Release 1.4*, section 4).

Release 1.4 is commit d0ae886. Its closing run (lane L56, top T54; record *Release 1.4*,
section 5) is `make signoff` on a clean build of commit 9c3c38e from 04:46 UTC, which built both
levels to GDS and gave `SIGNOFF PASS` at both, then the same recipe from the top's ECO on, on that
routed top, at commit d0ae886 from 08:23 UTC. The commits between them change the top's ECO,
tests, comments and documents, and no input of the lane or of the top before its ECO but one
comment line of the lane's tree script. Both levels gave `SIGNOFF PASS` (jtx_lane 27 passed, deodar_jtx 29 passed, with
`--record`), and every project script passed with its self-test (flat timing in six sessions, the
hold report in twelve, layout shares with the lane at 55.36%, the reset simulation of the
netlists, the scan shift through all 36 chains and 38,151 scan flops, the well taps and the
hand-off of 38 views, commit d0ae886). Release 1.4 is signed off.

Open in release 1.4:
- The closing result is not one uninterrupted `make signoff` from a clean checkout of d0ae886.
  That run was not made.
- Two underruns of the phase FIFO within three lclk cycles of each other can leave FIFO_ERR
  unchanged, since the status synchronizer samples on rising dclk edges; this needs a txclk far
  faster than lclk, and the interface states it (section 9.6; *Deodar-JTX design review*, M1).
- The top's control draw keeps #95 (`forward_valid` held for both lclk cycles of a dclk cycle),
  equivalent at every port by reasoning, not proved, and #97 (the sample memory's extra read
  after an APB read), proved equivalent by `make mutant-proof-memory` (about 400 s, outside CI).
  The lane's draw keeps `access_valid` without its dclk reset, which `make mutant-proof` proves
  equivalent at every lane output (in CI).
- Of the lane bench's tests of release 1.3's mends, `write_period`, `write_burst` and
  `running_end` fail before the mend on the data injector only, no test checks that FIFO_ERR
  stays 0 where no underrun happened, and `hold_blocks` makes the divider hold at the lane's
  ports rather than by the top. The EoEMB mend of release 1.3 has no test.
- `make injector-sim` tests the injector alone, not through the lane's register path, and the
  limits of 6 cycles for the mask and 2 for the read-back after a commit are the test's own; the
  interface leaves free which unit first uses a new entry.

## Targets and results

The targets are listed below against the figures of release 1.4's closing run (record *Release
1.4*), which built the lane as run L56 and the top as run T54, the top with its routed-top ECO.
The sign-off folders are `build/signoff/full_jtx_lane` and `build/signoff/full_deodar_jtx`, and
flat timing is that of T54 with L56 at SS unless a corner is named. Figures of the top's timing
at a sample macro's pins rest on the macros' typical-only view, derated by 10%, and are estimates
(marked *est.*).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells per lane | estimate 22,000, MASK_DEPTH 8 to 24 | 22,511 placed and routed at MASK_DEPTH 21 | L56 |
| Cells at the top | estimate 18,000 | 20,825 own cells placed and routed | T54 |
| Cells in all | estimate 194,000 | 200,913 (8 x 22,511 + 20,825) | L56, T54 |
| Lane outline | 1:2 at 56% utilization | 58.59 x 117.18 um, the outline at RTL freeze | L56 |
| Top outline | about 3:1 | 550.80 x 185.49 um (2.97:1) | T54 |
| Lane utilization | 56% | 55.36% routed (own script) | L56 |
| Setup, SS with 5% OCV | WNS >= 0 | lane +36.7 ps; top +35.7 ps in func (worst path not at a macro) and +788.0 ps in shift | L56, T54 |
| Hold at SS, TT and FF | WNS >= 0 | lane +39.0, +22.4 and +11.4 ps in both modes; top func +64.4, +39.1 and +10.2 ps (FF at a macro's `addr_in`, est.), shift +48.8, +32.2 and +10.2 ps (FF est.) | L56, T54 |
| Slew | 0.32 ns | lane 0.288 ns (FF), top 0.285 ns (SS) | L56, T54 |
| Hold buffers and delay cells | under 8% of a lane's cell area, 10% of the top's | lane 6.65% (3,241 buffers), top 4.70% (1,743 buffers), own script (`runs/hold_report_t54.txt`) | L56, T54 |
| SLVT cells | at most 25% | lane 16.17%, top 0%, block 14.50% of 200,913 cells (own script) | L56, T54 |
| Skew | 80 ps per domain, 100 ps through the hierarchy | lane lclk 43.7 ps, dclk 26.0 ps, txclk 4.5 ps; top lclk 49.8 ps, dclk 58.1 ps, pclk 3.7 ps; through the hierarchy lclk 82.0 ps, dclk 74.2 ps | flat, T54 with L56 |
| Insertion at lane flops | lclk 595 ps, dclk 714 ps, txclk 350 ps | lclk 536.6 ps (576.2 ps with the late derate), dclk 602.9 ps (647.6 ps), txclk 98.0 to 102.7 ps from the lane edge | flat, T54 with L56 |
| dclk-to-lclk offset at each lane's pins | 120 +/- 15 ps | 114.0 to 126.5 ps, lanes 6 and 7 with one trim buffer each (TT 78.0 to 84.6 ps; FF 58.3 to 61.9 ps) | flat, T54 with L56 |
| lclk to dclk at crossing flops | within 100 ps (85 ps inside the lane) | worst pair of each lane 59.0 to 75.6 ps, top 59.7 ps | flat, T54 with L56 |
| Port budgets | serializer 315 ps on txclk, SYSREF 450 ps, trigger 985 ps, APB 4.5 ns in and 5 ns out | lane ports pass; top setup and hold met at every port in both modes (flat at SS: SYSREF +90.8 ps, trigger +470.4 ps, `ser_data` +227.0 ps at least) | L56, T54 |
| Channels between lanes | at most 12 um | 10.77 to 10.82 um (own script) | T54 |
| Static IR drop | 1.0% in a lane, 1.5% at the top (2.5% per rail) | lane 0.75% (5.25 mV); top 0.50% (3.48 mV, est.), each lane loaded with the 6.48 mW of its own run | L56, T54 |
| Lane throughput | 969.7 words per 1,000 dclk cycles | 969.7 (bench run `workload`) | L56, T54 |
| Latency, memory read to serializer pins | at most 22 lclk cycles, lanes within 1 | 17 to 20 lclk cycles, no spread between lanes | L56, T54 |
| Coverage | 90% of lines and branches | lane 100% and 100% (99.6% of branches by the top bench alone), top 99.56% and 99.47% | L56, T54 |
| Mutants caught | 85% of all drawn, 70% in control logic | lane 96.7% and 100%, top 100% and 90.0% | L56, T54 |
| DRC and LVS | no error class beyond a stock block's | 0 markers outside the stock classes at both levels; LVS by trace passes at both | L56, T54 |

## Earlier releases

Release 1.3 (commit 84fdba3) has mask tables of 24 entries, and its lane routed at 60.00%, outside
the specification's band, so it was not signed off (record *Release 1.3*). Release 1.2.1 (commit 4051b1f) added LANE_CTRL.INVERT as a functional ECO on release 1.1's routed
lane, and is rebuilt with `git checkout 4051b1f && make signoff`. Release 1.2 is commit 53a6833,
release 1.1 commit 6316162 and release 1.0 commit 2a2c431, each rebuilt in the same way. Release
1.3 lays the lane out again from its RTL, so the scripts, patches and configurations of that ECO
are no longer part of the build or of CI. They stay in the repository (`flow/eco.mk`, `eco/`,
`flow/jtx_lane/eco*.tcl`, `flow/jtx_lane/eco_patch.py`, `scripts/clock_wires.py`,
`signoff/jtx_lane_eco.toml`, `signoff/deodar_jtx_eco.toml`, `designs/*_eco.json`) and run at
commit 309b92b, the last commit whose Makefile includes them. Their records are *Line polarity
ECO*, *Release 1.2.1* and *ECO with clock trees held*.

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
same groups on the lane, with the lane bench's ten runs, the coverage of both levels, the
four-state reset simulation and its failing case, the Icarus simulation of both injectors
(`make injector-sim`) and its failing case, the proof of the lane's surviving mutant with
its failing case, and `make bench-lane-cmd-selftest`, which shows that `reset_apb` fails on a lane
whose LANE_CMD answers in 6 pclk cycles. The proof of the top's surviving mutant #97
(`make mutant-proof-memory` and its self-test, about 400 s) takes longer than the RTL track allows
and is run by hand. The first failing step stops every track and its log is printed. `.ci/run`
checks that the tools are installed and calls `make ci`. A run from a clean clone of commit d0ae886 with an empty HOME passed in 798 s.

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
1.4's closing run the lane took 41 minutes to GDS, the top 76 minutes from its tree to its first
GDS, the routed-top ECO 24 to 29 minutes, the top's sign-off 26 to 27 minutes and the project's
scripts 39 minutes. `make signoff` runs the routed-top ECO once on each routed top
(`eco.done`); to run it again on the same route, the top's database before the ECO is made again
with `make deodar_jtx-do-6_1_fill deodar_jtx-do-6_1_fill.sdc` and `eco.done` is removed.

## Tools

The project needs these tools:
- OpenROAD-flow-scripts with OpenROAD (the flow of both levels, `FLOW_HOME`, default
  `/opt/orfs/flow`)
- Yosys with the `read_slang` front end
- Verilator (testbench, scan shift simulation)
- Icarus Verilog (four-state reset simulation, injector simulation)
- SymbiYosys with Yices (the proofs of the lane's and the top's surviving mutants)
- KLayout (GDS, through the flow)
- Python 3 with docutils (reference model and document check)
- `signoff`, the project's sign-off command, configured in `signoff/` for each level. Only its
  `SIGNOFF PASS` at every level, together with the project's own scripts, counts as sign-off.

## Rebuild

```
make          # both levels through placement, the same as make place
make place    # lane, then top, through detailed placement
make ci       # the checks that run on every landing
make signoff  # both levels to GDS, sign-off and the project's scripts
```

Build products go under `build/`, which is not part of the repository.
