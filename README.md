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

![Routed top level, run T43](doc/figures/deodar_jtx_routed.png)

The routed top level of run T43 (550.80 x 185.49 um): the memory row of eight mirrored pairs along
the north edge, the crossbar and APB logic in the central gap, and the eight routed lanes along
the south edge, shown as their abstracts with the M6 band open in their north third. The picture
is the flow's final routing view, scaled by `make deodar_jtx-routed-picture`.

## Since release 1.2.1

The release is still release 1.2.1 (commit 4051b1f), and `git checkout 4051b1f && make signoff`
rebuilds it. On `main`, the lane ECO's route holds every clock-tree net whose pins the ECO does not
change (674 of the lane's 677 clock nets) as a fixed net, moves a new cell whose pin would lie
under a held clock wire, and `make jtx_lane-eco-clock-wires` (run by `make signoff`, with its
self-test) shows that each of those nets keeps release 1.1's wires. Trial L46, repeated by L51
from the committed script, meets every goal of `signoff/jtx_lane_eco.toml` but the shift-mode
hold at FF: +11.343 ps against release 1.1's +11.397 ps (record *ECO with clock trees held*).
Holding the trees did not move that figure, because its cause is not a clock wire. The ECO's own
read-back and line nets are routed beside the dclk tree net `clknet_2_2__leaf_dclk_regs` and the
txclk root, whose capacitance rises by 0.31 and 0.44 fF, and the capture clock gains 0.05 ps more
than the launch clock. A guard that kept the ECO's nets off the tracks beside the clock wires (L49,
L50) raised it to +11.367 ps at best, but lowered the func FF hold to +12.500 ps, under its goal,
and was taken out. Since no trial met every goal, no closing run was made on `main`, and the item
stays in `signoff/pending` with L46's figure after five attempts (L41, L42, L45, L46, L49 and L50).
L51's layout passed sign-off's placement, routing, DRC, LVS, grid, power and IR checks
(`--only`).

## Release 1.2.1

Release 1.2 adds a line polarity control to every lane: LANE_CTRL bit 5, INVERT, complements every
bit on that lane's `ser_data` (*Deodar-JTX interface*, section 7). The link test instrument's second
board swaps the P and N legs of some serializer lanes, and a receiver with its own polarity
inversion then sees exactly release 1.1's line. The change is a functional ECO on release 1.1's
routed databases. Release 1.1's RTL, testbench, model, flow scripts and limits are frozen, and
`make` still builds release 1.1's databases from them. The change stands as patches in `eco/`
(`rtl.patch`, `model.patch`, `tb.patch`, `tb_lane.patch`), which `make eco-sources` applies to a
copy under `build/eco/src`. Release 1.2.1 finishes that ECO in the same stage and
configurations (record *Release 1.2.1*):
- The top's ECO configuration has no `[frozen]` table. The top's database is release 1.1's byte
  for byte, so such a table compared the database with itself, and its stop ("frozen.start is
  the final layout itself") was a fault of the configuration, not of the command, as release
  1.2 had said. The ECO's `[frozen]` table is the lane's, and `make deodar_jtx-eco-database`
  holds the top to its own targets (*Deodar-JTX design review*, row P7).
- The lane's ECO takes the reset and enable inputs of its new gates from the leaf of their
  buffer tree nearest to the gate, not from the root, so the lclk reset and the `drst_n` tree
  keep their pins and the lane's setup is back above release 1.1's.
- The top bench catches the top draw's survivors #24 and #111 within its 12 runs, and #97 is
  proved equivalent at every top output.

![Lane after the ECO, copied gates green and new registers yellow](doc/figures/jtx_lane_eco.png)

The lane of release 1.2.1's closing run after the ECO (run L44, 58.59 x 117.18 um), with the 67
copied gates and 2 hold buffers in green and the four new registers in yellow: the read-back and
enables in the register file near the north edge, the lclk copy of INVERT in the middle, and the
synchronizer and the 32 XORs by the `ser_data` registers at the south edge
(`make jtx_lane-eco-picture`).

The ECO (specification, section 13; records *Line polarity ECO* and *Release 1.2.1*):
- The patched RTL is synthesized with the lane's own settings, and `flow/jtx_lane/eco_patch.py`
  compares it with the routed lane by function, since synthesis renames every gate. The fan-in
  of each changed register is copied back to nets that the routed lane already has.
- `flow/jtx_lane/eco.tcl` adds the copied gates and the new registers to the routed lane, removes
  the five gates left without load, places the new cells in free sites with every other cell
  locked, moves each input on a buffered net to the leaf nearest to the gate with the fewest
  endpoints behind it, clocks each new register from the leaf of a nearby register of its tree
  that clocks no port register, stitches it into that register's chain, repairs hold on its own
  nets only with every routed net held, and routes the changed nets with every other wire as
  loaded. The router still lays again some nets near the new cells (open, below).
- The lane's views are written again, and its abstract equals release 1.1's line for line. The
  top's database is release 1.1's byte for byte; its final report and GDS run again on the new
  lane views.

Release 1.2.1 is commit 4051b1f. Its closing run, `make signoff` on a clean build of that
commit from 03:38 UTC on 2026-12-24 (lane L43 and its ECO L44, top T49 and its ECO T50; record
*Release 1.2.1*, section 6), ran every step in 3 h 15 min (11,720 s). L43 and T49 equal release
1.2's L38 and T46 byte for byte, and L44 equals trial L42. Both ECO sign-offs ran with `--record`:
`SIGNOFF OPEN jtx_lane_eco` (27 passed, open: goals, `build/signoff/eco_jtx_lane`) and `SIGNOFF
OPEN deodar_jtx_eco` (28 passed, open: levels, because the lane's own run is open;
`build/signoff/eco_deodar_jtx`). Every project script passed on the ECO'd design, each with its
self-test: the ECO check (4,856 of 4,856 registers), the top database comparison (equal to
release 1.1's byte for byte), flat timing in six sessions, the hold report (lane 5.44%, top
4.63%), layout shares, the reset simulation of the netlists, the scan shift through every chain
(lane 4,846 scan flops, top 36 chains and 40,735), the well taps and the hand-off
(`build/handoff`, 38 views, commit 4051b1f). The release runs on the run's databases gave
`SIGNOFF FAIL jtx_lane_eco` (28 passed, failed: goals, `build/signoff/release_jtx_lane_eco`) and
`SIGNOFF FAIL deodar_jtx_eco` (29 passed, failed: levels, since the lane's release run failed;
`build/signoff/release_deodar_jtx_eco`). Release 1.2.1 is therefore not signed off. The one item that keeps it so is the
lane's hold at FF in shift mode, 0.05 ps under release 1.1's figure (below).

The ECO's own targets, set as goals in `signoff/jtx_lane_eco.toml`, against the closing run:

| Target | Goal | L44 |
|---|---|---|
| Lane setup, func SS | at least +22.553 ps (release 1.1's +24.553 ps less 2 ps) | +41.425 ps |
| Lane hold at FF, func | at least release 1.1's +12.501 ps | +12.501 ps |
| Lane hold at FF, shift | at least release 1.1's +11.397 ps | +11.345 ps, missed (pending) |
| Cells added to the lane | at most 90 | 73 (67 copied, 4 registers, 2 hold buffers) |
| Cells removed | at most 8 | 5 (the old read-back gates of `cfg_rdata[5]`) |
| Start cells resized or moved | 0 | 0 and 0 |
| Nets rerouted | at most 250 | 206 |
| Lane abstract | unchanged | equal to release 1.1's |
| Top database | unchanged | equal to release 1.1's byte for byte (`make deodar_jtx-eco-database`) |

The figures that the ECO changes, against release 1.1 and release 1.2:

| Figure | Release 1.1 (L31, T43) | Release 1.2 (L39, T47) | Release 1.2.1 (L44, T50) |
|---|---|---|---|
| Lane setup, SS | +24.6 ps | +8.2 ps | +41.4 ps |
| Lane hold, func SS, TT and FF | +39.8, +23.6 and +12.5 ps | +39.8, +23.6 and +12.5 ps | +39.8, +23.6 and +12.5 ps |
| Lane hold, shift FF | +11.397 ps | +11.414 ps | +11.345 ps |
| Cells per lane, placed and routed | 23,638 | 23,709 | 23,706 |
| Lane cell area | 3,780.4 um2 | 3,790.7 um2 | 3,790.4 um2 |
| Lane IR drop | 0.67% | 0.67% | 0.67% |
| Lane mutants, all and control | 93.3% and 95.0% | 96.7% and 100% (90.0% and 95.0% with the main bench alone) | 96.7% and 100% (90.0% and 95.0% with the main bench alone) |
| Top setup; hold func SS, TT and FF | +20.2 ps; +65.1, +38.9 and +8.3 ps | the same | the same |
| Top mutants, all and control | 96.7% and 90.0% | 96.7% and 90.0% | 100% and 90.0% |
| Bench runs | 10 | 12 | 12 |

Open in release 1.2.1:
- The lane's hold at FF in shift mode is +11.345 ps, 0.05 ps under release 1.1's +11.397 ps,
  on `u_phase_fifo/read_error` to `u_regs/u_tx_status_sync/sync_stage1[1]`. No cell of the path
  changed; the router's rework around the new cells moved the txclk and dclk tree nets on it by
  up to 0.46 fF (record, section 4). It stands in `signoff/pending`, so the lane gives `SIGNOFF
  OPEN`, the top's `levels` check is open with it, and both release runs fail. Three attempts at
  the cause (trials L41, L42 and L45, below) did not remove it, nor did holding the clock trees
  and guarding their tracks on `main` (above), so it stays listed.
- The ECO's route lays again nets whose pins it did not change wherever the new cells meet them
  (128 wires changed in L42 and L44, 82 of them destroyed by the ECO). Of the 4,854 register
  inputs, 1,860 move by more than 2 ps; each is traced to its net in the record (section 3.3), and the
  largest losses on nets with unchanged pins are 11.8 ps on paths with over 228 ps of slack.
  Holding every other wire as a special net (trial L45) stalled at 52 router violations at the
  new cells' pins, and releasing the nets near the new cells would release those same nets.
- The top's control draw keeps #95 (`forward_valid` held for both lclk cycles of a dclk cycle,
  in lane 5), equivalent at every port by reasoning as in release 1.1, not proved (a proof in the
  way of #97 did not fit in an hour: its cover tasks outrun the 900 s limit), and #97, which
  `make mutant-proof-memory` proves equivalent at every top output. That proof landed after the
  closing run's commit and changes no file that `make signoff` uses; it takes 400 s, so it is not
  in CI.
- Release 1.1's open items below stand.

Release 1.2 (commit 53a6833, runs L38, L39, T46, T47) is rebuilt with
`git checkout 53a6833 && make signoff`, release 1.1 (commit 6316162) with
`git checkout 6316162 && make signoff`, and release 1.0 with `git checkout 2a2c431 && make signoff`.

## Targets and results

The targets are listed below against the figures of release 1.1's closing run, `make signoff`
on a clean build of commit 6316162 (record *Release 1.1 closing run*, section 10). It built the
lane as run L31 and the top as run T43, the top with its routed-top ECO. The lane repeats
release 1.0's lane (L23) figure for figure at its pinned thread count. The sign-off folders are
`build/signoff/full_jtx_lane` and `build/signoff/full_deodar_jtx`, and flat timing is that of
T43 with L31 at SS unless a corner is named. The RTL is frozen at commit 5979c97 with one later
change, the lanes' tclk connection (*Deodar-JTX design review*, section 4).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells per lane | estimate 22,000, MASK_DEPTH 8 to 24 | 19,975 at MASK_DEPTH 24 (synthesis, before scan); 23,638 placed and routed | L4, L31 |
| Cells at the top | estimate 18,000 | 20,753 own cells placed and routed | T43 |
| Cells in all | estimate 194,000 | 209,857 (8 x 23,638 + 20,753) | L31, T43 |
| Lane outline | 1:2 at 56% utilization | 58.59 x 117.18 um, the figure at RTL freeze | L31 |
| Top outline | about 3:1 | 550.80 x 185.49 um (2.97:1) | T43 |
| Lane utilization | 56% | 58.82% routed (sign-off; own script's band 56 +/- 3%) | L31 |
| Setup, SS with 5% OCV | WNS >= 0 | lane +24.6 ps; top +20.2 ps in func and +800.7 ps in shift | L31, T43 |
| Hold at SS, TT and FF | WNS >= 0 | lane func +39.8, +23.6 and +12.5 ps, shift +39.8, +23.6 and +11.4 ps; top func +65.1, +38.9 and +8.3 ps, shift +55.2, +38.4 and +8.3 ps | L31, T43 |
| Slew | 0.32 ns | met at both levels (T40 before the ECO's driver step: one pin at 0.3205 ns) | L31, T43 |
| Hold buffers and delay cells | under 8% of a lane's cell area, 10% of the top's | lane 5.45% (2,823 buffers), top 4.63% (1,718 buffers), own script (`runs/hold_report_t43.txt`) | L31, T43 |
| SLVT cells | at most 25% | lane 17.03%, top 0%, block 15.35% of 209,857 cells (own script) | L31, T43 |
| Skew | 80 ps per domain, 100 ps through the hierarchy | lane lclk 42.1 ps, dclk 32.0 ps, txclk 5.0 ps; top lclk 45.3 ps, dclk 50.6 ps, pclk 4.7 ps; through the hierarchy lclk 76.1 ps, dclk 74.9 ps | flat, T43 with L31 |
| Insertion at lane flops | lclk 595 ps, dclk 714 ps, txclk 350 ps | lclk 574.2 ps (615.8 ps with the late derate), dclk 646.6 ps (694.0 ps), txclk 98.5 to 98.8 ps from the lane edge | flat, T43 with L31 |
| dclk-to-lclk offset at each lane's pins | 120 +/- 15 ps | 110.8 to 122.4 ps with no trim buffer (TT 75.9 to 79.8 ps; FF 54.3 to 60.6 ps) | flat, T43 with L31 |
| lclk to dclk at crossing flops | within 100 ps (85 ps inside the lane) | worst pair of each lane 62.6 to 75.3 ps, top 55.1 ps | flat, T43 with L31 |
| Port budgets | serializer 315 ps on txclk, SYSREF 450 ps, trigger 985 ps, APB 4.5 ns in and 5 ns out | lane ports pass; top setup and hold met at every port in both modes | L31, T43 |
| Channels between lanes | at most 12 um | 10.77 to 10.82 um (own script) | T43 |
| Static IR drop | 1.0% in a lane, 1.5% at the top (2.5% per rail) | lane 0.67% (4.69 mV); top 0.50% (3.48 mV), each lane loaded with the 6.27 mW of its own run | L31, T43 |
| Lane throughput | 969.7 words per 1,000 dclk cycles | 969.7 (bench run `workload`) | L31, T43 |
| Latency, memory read to serializer pins | at most 22 lclk cycles, lanes within 1 | 17 to 20 lclk cycles, no spread between lanes | L31, T43 |
| Coverage | 90% of lines and branches | lane 100% and 99.54%, top 99.54% and 99.45% | L31, T43 |
| Mutants caught | 85% of all drawn, 70% in control logic | lane 93.3% and 95.0%, top 96.7% and 90.0% | L31, T43 |
| DRC and LVS | no error class beyond a stock block's | 0 markers outside the stock classes at both levels; LVS by trace passes at both, with the wells item at the top | L31, T43 |

## Status

Release 1.1 is commit 6316162. Its closing run, `make signoff` on a clean build of that commit
from 09:56 UTC on 2026-12-23, ended with `SIGNOFF PASS jtx_lane` (27 passed) and
`SIGNOFF PASS deodar_jtx` (29 passed), and every project script passed (flat timing in all six sessions, hold report, layout shares, reset simulation, scan shift, well taps, hand-off and every self-test; `signoff: every step ran`). Its
release runs, `signoff run --release` on each level's configuration against the run's
databases, ended in `SIGNOFF PASS deodar_jtx` (30 passed, `build/signoff/release_deodar_jtx`) and `SIGNOFF PASS jtx_lane` (28 passed, `build/signoff/release_jtx_lane`). Only `SIGNOFF PASS` from the `signoff` command at every level,
together with the project's own scripts, counts as sign-off. `signoff/pending` holds no item of
release 1.1's configurations; its one row is release 1.2.1's lane hold above. Release 1.0 (commit 2a2c431, runs L23 and T19) is rebuilt with
`git checkout 2a2c431 && make signoff`.

Release 1.1 changes the base flows, not the RTL, the outlines or any limit. The changes, each
with the finding of the review of release 1.0 or of 1.1's own runs that it answers
(*Deodar-JTX design review*, section 5):
- Lane trunks (F1). Each level of the lane trunks stands in a row of its own, the top's clock
  wires are priced at the RC fitted to a routed trunk (18.36 ohm/um, 0.2252 fF/um), and each
  lane's offset is set on the global route by the sizes of its two drivers, in rounds that end
  once a round moves no size. The routed offsets before any ECO read 113.2 to 119.9 ps (T43,
  as T40), against 130.7 to 142.8 ps in release 1.0's T17.
- Clock wire estimate (F2). Measured against the extraction by class and layer
  (`make deodar_jtx-clock-wire-report`); the lane trunks' capacitance ratio went from 1.31 to
  1.00 (T29, T32).
- ECO with wires kept (F3). The routed-top ECO keeps the wires of every net it does not change,
  takes the tree's non-default rule off them and extracts in a session of its own. In T43 the
  trim left every lane alone and the repair kept the wires of 22,251 nets.
- Slew at the ECO (F4, F8). `repair_design` runs once more after the global-route stage's last
  incremental route, and the ECO moves each driver over its slew margin on the extraction up
  its cell family before its own `repair_design`, which otherwise takes a net's wire from its
  own estimate and left one pin at 0.3205 ns in T40. T43 moved eight drivers.
- Hand-off (F5). The views and the manifest name the commit that `make signoff` started from and
  fail on any changed design file; the self-test shows the failure.
- Wall time (F6). The closing run took 2 h 24 min (8,659 s), against 3 h 59 min for release 1.0; its ECO
  took 13 minutes, against 1 h 23 min.
- IR drop at the lanes' halo edge (F7). The top's grid keeps 1.89 um from the lanes' north edge,
  so its straps feed the rail under the first row above the lanes (T34: 9.88%, T43: 0.50%).
- Trim (F9). A lane within 8.35 ps of the target, half the least routed delay of one trim
  buffer, is left alone, since T40's trim overshot lanes 4 to 6 to 130.1 to 133.1 ps.
- The top's clock distribution is described in the specification (section 8.1) and reviewed in
  *Deodar-JTX design review*, section 6.

Open in release 1.1:
- The 5 ps offset target before any ECO, which was this release's own aim and not a limit, is
  missed after four attempts at the trunk (rows, buffers ahead of the drivers, driver sizes,
  the fitted clock RC). The best figure is T40's and T43's, 113.2 to 119.9 ps on the flow's
  extraction, lanes 5 and 6 6.6 and 6.8 ps from the target. What limits it: the global router
  takes parts of the trunk nets off the clock layers M5 to M7 onto M2 to M4 where the band is
  crowded, by amounts that follow the placement (T38, T39); routed alone they stay on the clock
  layers (T41), but the incremental route of the other nets around them crashed. The trim
  stays in the flow, and in T43 it had nothing to do.
- After the ECO's repair the flow read lclk at lanes 4 to 7 3.5 ps later (the offsets 3.1 to
  3.2 ps smaller, T42, T43). Release 1.2's record traces it (*Release 1.2*, section 4): the
  repair resized the driver of `lane_data[394]`, whose wire was routed again on the M6 track
  beside the east lclk riser, and 3.9 fF of coupling slowed the branch to lanes 4 to 7.
- The ECO trim's estimate of a buffer's delay is still 7 to 14 ps low; the new threshold only
  keeps it from acting on lanes that it would make worse.
- lclk insertion at the lane flops is 615.8 ps with the late derate, over the 595 ps budget,
  which the flat check judges at the midway arrival. Skew through the hierarchy is judged at SS,
  where the targets stand; lclk reads 99.8 ps and 115.1 ps at TT and FF.
- Hold at FF on the top is +8.3 ps (release 1.0: +14.1 ps).

Mutants that survive the top's draw, with the reason each is not caught:
- `jtx_lane_regs.sv` line 96 in lane 1 widens the range of lclk-held words from 0x0C-0x10 to
  0x0C-0x14. Words 0x11 to 0x14 are unused: a write changes nothing and a read returns 0 either
  way, and only the acknowledge comes 3 dclk cycles later. Release 1.1's bench does not tell;
  since release 1.2.1 the interface gives unused offsets' access figures and `reset_apb` catches it.
- `jtx_lane_crossing.sv` line 120 in lane 5 holds `forward_valid` for both lclk cycles of a dclk
  cycle. The second cycle repeats the latest forwarded access, whose address, data and write
  flag are unchanged, so every lclk register it writes takes the value it already holds, and
  read data depends on the address alone. Equivalent at every port.
- `jtx_sample_memory.sv` line 54 reads the same macro and row once more in the cycle after an
  APB read, unless playback reads that macro then. Nothing can write the memory in between, so
  the macro's output register and the reloaded `access_rdata` take the same word, and the
  mutant's `access_done` stays high one cycle longer, while the APB unit waits in its
  acknowledge state and ignores it. Proved equivalent at every port by `make mutant-proof-memory`
  (record, section 9), which keeps the APB unit, playback, sample memory and crossbar with a model
  of the macros whose output register is unknown after an edge without chip enable.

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
same groups on the lane, the coverage of both levels, the four-state reset simulation and its
failing case, the patched top bench of release 1.2, the proof of the lane's surviving mutant
with its failing case, and `make bench-lane-cmd-selftest`, which shows that `reset_apb` fails on
a lane whose LANE_CMD answers in 6 pclk cycles (98 s). The proof of the top's surviving mutant (`make mutant-proof-memory` and
`make mutant-proof-memory-selftest`) takes longer than the RTL track allows and is run by hand.
The first failing step stops every track and its log is printed. `.ci/run`
checks that the tools are installed and calls `make ci`. A run from a clean clone of commit 22f3afe with an empty HOME passed in 720 s. The proof of the top's survivor #97 (`make mutant-proof-memory`, 400 s) is not part of it.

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
1.1's closing run the lane took 22 minutes to GDS, the top 52 minutes from the start of its tree to
its first GDS (36 minutes of it in detailed route at 8 threads), the ECO 13 minutes, the top's
sign-off 21 minutes and the project's scripts 32 minutes, 2 h 24 min (8,659 s) in all, beside a trial's sign-off
and a rehearsal of CI on the same machine (release 1.0: 3 hours 59 minutes, the ECO 1 hour 23
minutes).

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
  `SIGNOFF PASS` at every level counts as sign-off, which the closing run gives at both levels.

## Rebuild

```
make          # both levels through placement, the same as make place
make place    # lane, then top, through detailed placement
make ci       # the checks that run on every landing
make signoff  # both levels to GDS, sign-off and the project's scripts
```

Build products go under `build/`, which is not part of the repository.
