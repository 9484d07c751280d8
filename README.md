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

![Routed top level, run T53](doc/figures/deodar_jtx_routed.png)

The routed top level of run T53 (550.80 x 185.49 um): the memory row of eight mirrored pairs along
the north edge, the crossbar and APB logic in the central gap, and the eight routed lanes along
the south edge, shown as their abstracts with the M6 band open in their north third. The picture
is the flow's final routing view, scaled by `make deodar_jtx-routed-picture`.

## Release 1.3

Release 1.3 lays out both levels again from the RTL, which now carries LANE_CTRL.INVERT (bit 5,
which complements every bit of a lane's `ser_data`) and mends five faults of release 1.2.1's lane
(record *Release 1.3*):
- PERIOD, BURST and COUNT written while a series runs now act as *Deodar-JTX interface*,
  section 12, gives. A new PERIOD applies from a burst start, a new BURST to the bursts that
  start after it, and a COUNT at or below the bursts already started ends the series after its
  running burst. Both injectors had mixed a registered flag of the old value with the new value.
- RUNNING stays 1 until INJECTED has counted the series' last unit.
- LANE_STATUS.FIFO_ERR is set by every underrun of the phase FIFO, not only by the first after a
  read-side reset.
- The block injector counts one block for each word through a divider hold, and its triggered
  series starts with the block of the data series' first word. Its trigger is delayed in dclk
  cycles, no longer a fixed 5 lclk cycles.
- EoEMB no longer mixes the old and new EMB_LEN for the multiblock after a change.

The top's constraints now derate the sample macros' setup and hold checks by 10% in both modes,
as well as their delays, so a macro input must hold for 55 ps where the typical view gives 50 ps.
Every figure of the top's timing that ends or starts at a macro pin rests on that typical-only
view and is an estimate.

Six runs of the lane bench test the mends (`write_period`, `write_burst`, `write_count`,
`running_end`, `fifo_underrun`, `hold_blocks`). Each fails on the sources of release 1.2.1's
function and passes on release 1.3's. The global route of the top now weighs wire resistance,
which keeps the lane clock trunks on M5 to M7. Without it, run T52 routed part of the dclk trunk
on M2 and M3 and left four lanes' dclk-to-lclk offsets at 168.5 to 173.0 ps, outside the
specification's 120 +/- 15 ps. With it, run T53's offsets came to 119.3 to 121.7 ps on the global
route.

Release 1.3 is commit 84fdba3. Its closing run, `make signoff` on a clean build of that commit
from 23:49 UTC on 2026-12-24 (lane L54, top T53; record *Release 1.3*, section 5), ran every step
in 3 h 16 min (11,780 s) and ended with `SIGNOFF PASS jtx_lane` (27 passed) and `SIGNOFF PASS deodar_jtx`
(29 passed). Both ran with `--record`. The project's scripts passed, each with its self-test
(flat timing in six sessions, the hold report in twelve, the reset simulation of the netlists,
the scan shift through all 36 chains and 41,343 scan flops, the well taps and the hand-off of 38
views), except `make layout-shares`. Release 1.3 is therefore not signed off. The one item that keeps it
so is the lane's routed utilization, 60.00% against the specification's 56 +/- 3% (own script,
`make layout-shares`; listed in `signoff/pending`). The lane's outline is fixed at RTL freeze and
capped by the locked die area, and the new RTL added 538 cells to release 1.1's lane, which
routed at 58.82%. Bringing it back into the band needs a smaller MASK_DEPTH and a new layout run.

Open in release 1.3:
- The lane's utilization (above).
- The top's control draw kept three survivors in the closing run (85.0%, limit 70%). #93,
  lane 4's block injector with `burst_allowed` stuck at 1, never ends a series by COUNT; every
  limited series of release 1.3's top bench had BURST at or below PERIOD, where the mutant's extra
  restart falls on a unit at which the series ends anyway. The `injectors` run now also ends
  COUNT-limited series with BURST above PERIOD on every lane and catches it (commit dc8a836,
  after the closing run; the top's `--only bench,mutants` on that commit then gave 100% and 90.0%). #95 (`forward_valid` held for both lclk cycles of a dclk
  cycle, in lane 5) is equivalent at every port by reasoning, not proved: the second cycle
  repeats the latest forwarded access unchanged. #97 (the sample memory's extra read after an
  APB read) is proved equivalent at every top output by `make mutant-proof-memory` (about
  400 s, outside CI). The lane's draw keeps one survivor, `access_valid` without its dclk reset,
  which `make mutant-proof` proves equivalent at every lane output (in CI).
- Two underruns of the phase FIFO within three lclk cycles of each other can leave FIFO_ERR
  unchanged, since the status synchronizer samples on rising dclk edges; this needs a txclk far
  faster than lclk, and the interface states it (section 9.6; *Deodar-JTX design review*, M1).
- The mask-table reads are continuous assignments of a function that reads the table without
  taking it as an argument, so a simulator that follows the language standard (Icarus) can
  inject an entry's old value after a commit while Verilator and synthesis use the new one
  (*Deodar-JTX design review*, M2).
- Of the lane bench's tests of the mends, `write_period`, `write_burst` and `running_end` fail
  before the mend on the data injector only, no test checks that FIFO_ERR stays 0 where no
  underrun happened, and `hold_blocks` makes the divider hold at the lane's ports rather than by
  the top (record *Release 1.3*, section 2). The EoEMB mend has no test.

## Targets and results

The targets are listed below against the figures of release 1.3's closing run, `make signoff`
on a clean build of commit 84fdba3 (record *Release 1.3*), which built the lane as run L54 and the
top as run T53, the top with its routed-top ECO. The sign-off folders are
`build/signoff/full_jtx_lane` and `build/signoff/full_deodar_jtx`, and flat timing is that of
T53 with L54 at SS unless a corner is named. Figures of the top's timing at a sample macro's pins
rest on the macros' typical-only view, derated by 10%, and are estimates (marked *est.*).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells per lane | estimate 22,000, MASK_DEPTH 8 to 24 | 24,176 placed and routed at MASK_DEPTH 24 | L54 |
| Cells at the top | estimate 18,000 | 20,457 own cells placed and routed | T53 |
| Cells in all | estimate 194,000 | 213,865 (8 x 24,176 + 20,457) | L54, T53 |
| Lane outline | 1:2 at 56% utilization | 58.59 x 117.18 um, the outline at RTL freeze | L54 |
| Top outline | about 3:1 | 550.80 x 185.49 um (2.97:1) | T53 |
| Lane utilization | 56% | 60.00% routed, outside the specification's band of 56 +/- 3% (own script; pending, below) | L54 |
| Setup, SS with 5% OCV | WNS >= 0 | lane +5.1 ps; top +43.8 ps in func (worst path not at a macro) and +788.5 ps in shift | L54, T53 |
| Hold at SS, TT and FF | WNS >= 0 | lane func +40.2, +23.1 and +12.4 ps, shift +40.2, +23.1 and +9.3 ps; top func +65.9, +37.7 and +9.8 ps (FF at a macro's `addr_in`, est.), shift +45.2, +29.4 and +9.8 ps (FF est.) | L54, T53 |
| Slew | 0.32 ns | lane 0.295 ns (FF), top 0.284 ns (SS) | L54, T53 |
| Hold buffers and delay cells | under 8% of a lane's cell area, 10% of the top's | lane 5.64% (2,981 buffers), top 4.68% (1,706 buffers), own script (`runs/hold_report_t53.txt`) | L54, T53 |
| SLVT cells | at most 25% | lane 16.02%, top 0%, block 14.49% of 213,865 cells (own script) | L54, T53 |
| Skew | 80 ps per domain, 100 ps through the hierarchy | lane lclk 43.5 ps, dclk 27.3 ps, txclk 3.8 ps; top lclk 40.5 ps, dclk 52.2 ps, pclk 1.7 ps; through the hierarchy lclk 73.0 ps, dclk 84.2 ps | flat, T53 with L54 |
| Insertion at lane flops | lclk 595 ps, dclk 714 ps, txclk 350 ps | lclk 538.4 ps (577.8 ps with the late derate), dclk 608.7 ps (653.5 ps), txclk 97.2 to 101.1 ps from the lane edge | flat, T53 with L54 |
| dclk-to-lclk offset at each lane's pins | 120 +/- 15 ps | 111.9 to 120.7 ps with no trim buffer (TT 75.2 to 82.0 ps; FF 55.6 to 61.5 ps) | flat, T53 with L54 |
| lclk to dclk at crossing flops | within 100 ps (85 ps inside the lane) | worst pair of each lane 64.2 to 73.5 ps, top 47.1 ps | flat, T53 with L54 |
| Port budgets | serializer 315 ps on txclk, SYSREF 450 ps, trigger 985 ps, APB 4.5 ns in and 5 ns out | lane ports pass; top setup and hold met at every port in both modes (flat at SS: SYSREF +88.0 ps, trigger +487.4 ps, `ser_data` +223.9 ps at least) | L54, T53 |
| Channels between lanes | at most 12 um | 10.77 to 10.82 um (own script) | T53 |
| Static IR drop | 1.0% in a lane, 1.5% at the top (2.5% per rail) | lane 0.68% (4.73 mV); top 0.50% (3.48 mV, est.), each lane loaded with the 6.46 mW of its own run | L54, T53 |
| Lane throughput | 969.7 words per 1,000 dclk cycles | 969.7 (bench run `workload`) | L54, T53 |
| Latency, memory read to serializer pins | at most 22 lclk cycles, lanes within 1 | 17 to 20 lclk cycles, no spread between lanes | L54, T53 |
| Coverage | 90% of lines and branches | lane 100% and 100% (99.6% of branches by the top bench alone), top 99.55% and 99.47% | L54, T53 |
| Mutants caught | 85% of all drawn, 70% in control logic | lane 96.7% and 100%, top 100% and 85.0% | L54, T53 |
| DRC and LVS | no error class beyond a stock block's | 0 markers outside the stock classes at both levels; LVS by trace passes at both | L54, T53 |

## Earlier releases

Release 1.2.1 (commit 4051b1f) added LANE_CTRL.INVERT as a functional ECO on release 1.1's routed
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
four-state reset simulation and its failing case, the proof of the lane's surviving mutant with
its failing case, and `make bench-lane-cmd-selftest`, which shows that `reset_apb` fails on a lane
whose LANE_CMD answers in 6 pclk cycles. The proof of the top's surviving mutant #97
(`make mutant-proof-memory` and its self-test, about 400 s) takes longer than the RTL track allows
and is run by hand. The first failing step stops every track and its log is printed. `.ci/run`
checks that the tools are installed and calls `make ci`. A run from a clean clone of commit 71147e8 with an empty HOME passed in 886 s.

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
1.3's closing run the lane took 29 minutes to GDS, the top 70 minutes from its tree to its first
GDS, the routed-top ECO 23 minutes, the top's sign-off 32 minutes and the project's scripts 43
minutes, 3 h 16 min in all.

## Tools

The project needs these tools:
- OpenROAD-flow-scripts with OpenROAD (the flow of both levels, `FLOW_HOME`, default
  `/opt/orfs/flow`)
- Yosys with the `read_slang` front end
- Verilator (testbench, scan shift simulation)
- Icarus Verilog (four-state reset simulation)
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
