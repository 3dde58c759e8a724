# Bolzano-TMB: channel estimator and tone-map builder

This block estimates the channel of a G.hn powerline link over 2,048 carriers in each of 8 time slots of the mains half cycle, assigns bits to every carrier against programmed thresholds, and merges adjacent slots into at most 4 tone maps for the MAC. It is ported from sky130 to IHP SG13G2 unchanged in function and is closed at 115 MHz. The design is hierarchical: the top level `tmb_top` holds the AHB-Lite slave, slot timer, sequencer, input stage, merge decision and output collector, and places the hardened partition `tmb_part` four times. Each partition holds 512 carriers, four two-port 512x32 accumulation banks and one single-port 512x32 loading memory, so the design contains 20 SRAMs.

![Routed top level: four partitions in a row between the south and north strips](doc/images/tmb_top_routed.png)

The picture shows the routed top level of release 1.1 (run `release_1_1`), made by `make top-image` and reduced for this page by `make doc-images`. `doc/images/` also holds the placed top and the placed and routed partition of the same run (`make part-image PART_STAGE=3_place` and `6_final`).

## Releases

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.1 | `9579649` | Clock power recovery: revised clock trees at both levels, the flow's extraction read with sign-off's capacitance by corner, setup repair and clock-leaf sizing in the ECO stage. RTL, testbench, constraints and floorplan as in 1.0.1 | `runs/release_1_1.rst` |
| 1.0.1 | `d19c559` | Layout, RTL and constraints of 1.0; testbench reset and AHB tests, bench bound checks, plain hand-off SDC, CI package installs | `runs/release_1_0_1.rst` |
| 1.0 | `415d967` | First signed-off release | `runs/release_1_0.rst` |

To build a release: clone the project next to its own checkout (so that sign-off finds the locked limits beside it and compares `lock`), check out the release's commit, link `build` to an empty folder, and run `make signoff`; then `signoff run signoff/tmb_part.toml --release --out build/signoff_release/tmb_part` and `signoff run signoff/tmb_top.toml --release -D variant=base --out build/signoff_release/tmb_top`. For example, `git clone <project> tmb-1.1 && cd tmb-1.1 && git checkout 9579649 && ln -s /var/cache/tmb-1.1 build && make signoff`. Releases 1.0 and 1.0.1 build the same way from their commits; their records stay as they were written.

Release 1.1's `make signoff`, from a clean clone, failed two steps in its first pass: the top's clock-pin slew (169 ps at four registers, limit 150 ps) and the hand-off check (the hand-off Liberty read the flow's extraction at nominal capacitance); its idle-power check was stopped by hand once the layout it read was superseded. Both were fixed in the ECO stage and the hand-off script, and in the same clone the top's ECO stage and every step after it were made again at the release commit; the partition's stages, whose inputs that fix does not touch, stand from the first pass (`runs/release_1_1.rst`, How it ran). Both levels then gave SIGNOFF PASS (29 and 30 checks) and SIGNOFF PASS with `--release` (30 and 31 checks), and every project check passed. Main after `9579649` changes only records and documents.

## Targets and results

The figures come from run `release_1_1` at commit `9579649`, except where a row names another run. `runs/runs.csv` lists every run, and `runs/*.rst` holds a record of each one that decided something. Figures marked as estimates rest on an abstract, a netlist without wires, a typical-only SRAM view or propagated activity.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with `--release` | `release_1_1` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks with `--release` | `release_1_1` |
| Partition setup, slow corner, `func` | 0 ns | +0.333 ns (sign-off, extracted) | `release_1_1` |
| Partition hold, fast corner | 0 ns | +0.119 ns | `release_1_1` |
| Top setup, slow corner, `func` | 0 ns | +0.506 ns (sign-off, extracted) | `release_1_1` |
| Top hold, fast corner | 0 ns | +0.112 ns | `release_1_1` |
| Top port skew, `clk`, slow | 0.5 ns | 0.321 ns | `release_1_1` |
| Top clock-pin slew, typical | 150 ps | 129 ps | `release_1_1` |
| Flat timing of both levels | 0 ns | setup +0.506 ns, hold +0.084 ns, every mode and corner, between registers and memories (`make check-flat-timing`) | `release_1_1` |
| Cycles per sounding symbol | at most 256 | 256 | sign-off bench, `+test=workload` |
| Last sounding beat to last tone-map beat | at most 2,500 cycles | 1,092 | sign-off bench, `+test=workload` |
| Both memory mappings, same cycle counts | identical | identical (sign-off's bench at each level) | `release_1_1` |
| Partition utilization | 54% | 52.7% at the final layout (293,817 um2 of cells) | `release_1_1` |
| Partition outline (goal) | at most 1,365,000 um2 | 905.28 x 1,462.86 um, 1,324,298 um2 | `release_1_1` |
| Top outline (goal) | at most 7,020,000 um2 | 3,745.92 x 1,871.10 um, 7,008,991 um2 | `release_1_1` |
| Channels between partitions | at most 30 um | 29.76 um | `release_1_1`, `scripts/check_channels.py` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | widest line 4.8 um, rule never applies | `release_1_1`, `scripts/check_tm2.py` |
| Mutants caught by sign-off's testbench | 85% of the 30 drawn, 70% of the 20 in control logic | top 26 of 30 and 18 of 20, partition 29 of 30 and 20 of 20; survivors traced in `runs/mutants_3.rst` | `release_1_1` |
| Scan shift | every chain | 19 chains of the top and 4 of the partition shift through | `release_1_1` |
| Idle power against full load | within 15% | 6.9% in IDLE, 7.3% in SOUND without traffic: 3.62 and 3.83 mW against 52.3 mW, typical corner (estimate; 12.0% and 12.4% in release 1.0.1) | `release_1_1` |
| Power on the workload, typical | recorded | partition 5.43 mW; top's own cells and memories 27.9 mW | `release_1_1` |
| IR drop, top | recorded | 0.86 mV (0.07%) | `release_1_1` |
| Partition cells (ceiling 32,000) | about 16,000 | 14,032 at synthesis | `release_1_1` |
| Top cells, own logic (ceiling 18,000) | about 9,000 | 9,677 at synthesis | `release_1_1` |
| sky130 reference at 80 MHz (ss, 1.60 V, 100 C) | recorded | 48,068 cells, setup WNS -0.804 ns (estimate) | `sky130_synth_2`, again in `release_1_1` |

## Release 1.1 targets (clock power recovery)

Release 1.0.1's trees were measured part by part first (`runs/clock_power_1.rst`); each change was judged after clock tree synthesis (`runs/part_cts_3.rst`, `runs/top_cts_5.rst`), then built through sign-off (`runs/tree_revision_1.rst`, `runs/top_eco_1.rst`) and released (`runs/release_1_1.rst`). These targets are measured by the project's own scripts and are not sign-off limits. Power figures are estimates (typical corner, typical-only SRAM views, propagated activity). From release 1.1 on, the flow reads its extraction with sign-off's capacitance for each corner, so the insertion delays of release 1.1 are read at 1.12 times the nominal wire capacitance at the slow corner, where release 1.0.1's were read at nominal.

| Target | Aim | release_1_0_1 | release_1_1 | Status |
|---|---|---|---|---|
| Partition insertion delay, flip-flops, slow (`make part-clock`) | at most 1.5 ns | mean 2.604, max 3.009 ns | mean 2.032, max 2.375 ns | missed; best mean 1.970 ns (`tree_revision_1`, nominal capacitance); see Open |
| Partition skew, slow (`make part-clock`) | at most release 1.0.1's | 0.595 ns | 0.592 ns | met |
| Standard-cell clock power, full load | at most 17.0 mW | 23.5 mW | 15.5 mW | met (estimate) |
| Standard-cell power in IDLE | at most 5.0 mW | 7.18 mW | 3.62 mW | met (estimate) |
| Idle / full load, IDLE and SOUND | within 15% | 12.0%, 12.4% | 6.9%, 7.3% | held (estimate) |
| ECO-stage hold margin against its measured loss to sign-off | at least the loss | partition 0.12 against 0.071 ns; top had no ECO stage | 0.12 against 0.105 ns (partition) and 0.045 ns (top) | met (`make hold-gap`) |
| Partition and top sign-off | SIGNOFF PASS | PASS, PASS | PASS, PASS | held |
| Partition utilization | at most 54% | 53.4% | 52.7% | held |
| Top port skew, `clk` / clock-pin slew | 0.5 ns / 150 ps | 0.429 ns / 104 ps | 0.321 ns / 129 ps | held |
| Flat timing, outline, channels, scan, four-state reset, TM2.bR, cycle counts | pass | pass | pass | held |

The clock-power breakdown by part of the tree, before and after, and the insertion delays by corner are in `runs/release_1_1.rst`.

What changed: the partition's pin feeds the root gate at once and a buffered line carries the ungated north sinks; a `buf_16` drives the gated tree; clock gates sit at the middle of their registers; the tree builder's delay chains become delay cells and leaves `buf_4` at both levels; the ungated command, `cfg_wr` and enable registers get delay cells up to their target arrival; the top's trunk is balanced by delay cells; the flow reads its extraction with sign-off's capacitance by corner; the ECO stage repairs setup and then hold on that extraction, and at the top first removes chains of setup-repair buffers and upsizes clock leaves whose flip-flops see a slow edge. The specification's Clocking and power section (Clock trees, Hold margins) and the design review (CT-1 to CT-7) describe the changes.

## Closed and open

Closed:

- Release 1.1 is signed off at both levels with the locked limits compared, and `signoff run --release` passed on both; every project check passed: utilization, scan shift at both levels, four-state reset, TM2.bR, channels, flat timing, idle power, hand-off views with their plain SDC, and their check. No pending row is open.
- Clock power recovery: the standard-cell clock power at full load and the standard-cell power in IDLE are below their targets, and the partition's skew is no wider than in release 1.0.1 (table above).
- The top's failing clock-gate enable of `tree_revision_1` was traced to the flow reading its extraction at nominal capacitance (sign-off reads 1.12 times at the slow corner) and to an 11-buffer chain left by setup repair; both are fixed in the flow (`runs/top_eco_1.rst`, design review CT-6).
- Hold margins: the ECO stage, which makes the last hold repair at both levels, now times the layout as sign-off does, so the loss from it to sign-off is the reroute after its edits alone (near-critical loss 0.105 ns in the partition and 0.045 ns at the top against the stage's 0.12 ns margin, `runs/release_1_1.rst`, Hold margins).
- Releases 1.0 and 1.0.1 are recorded as they were (`runs/release_1_0.rst`, `runs/release_1_0_1.rst`) and build from their commits.
- Every survivor of the release 1.0 mutant check was traced to the ports (`runs/mutants_3.rst`). Mutants 1 and 4 are equivalent by sign-off's own proof on the sky130 mapping, and 25, 94 and 107 by written reasons. Checks bound inside the design, which `scripts/run_bench.sh` compiles, catch 8, 22 and 25, each shown failing on its planted mutant.
- The hand-off SDC is plain SDC, one file for each level, mode and corner. `make check-handoff` times both levels from the hand-off files alone and fails on an SDC with a `source` line, a procedure or a variable.
- `.ci/run` installs the Debian packages of any missing tool it uses and passes with an empty `HOME`.

Open:

- The partition's insertion delay at the slow corner is 2.032 ns (mean) and 2.375 ns (max) in release 1.1, against the planned 1.5 ns. It was missed after the recorded attempts of `runs/part_cts_3.rst` (x1 to x9, among them the pin feeding the root gate, the root gate's `buf_16`, delay cells for chains, gates at the middle of their loads and padded early registers) and the two full builds; the best figure is 1.970 ns mean in `tree_revision_1` (read at nominal capacitance). What limits it is the tree builder's structure: a tree rooted at the middle of the partition with about seven levels of `buf_8` at 190 um to the far registers, after the root gate (0.26 ns) and its `buf_16` (0.46 ns). A spine up the logic column would be needed. The top's own register tree (mean 3.594 ns at the slow corner) is longer than the partitions' in any case, so the trunk to the partitions is delayed to match.
- The sky130 reference is synthesized only, as the requirements ask, so its sign-off is PARTIAL by design (design, size, bench, coverage and mutants pass).
- Sign-off's own mutant check, whose testbench may not look inside the design, still counts 1, 4, 22, 25, 94 and 107 as survivors at the top (26 of 30 and 18 of 20 caught) and 8 at the partition (29 of 30). Both levels pass the bar. Mutants 25, 94 and 107 are equivalent at the ports by reasoning, not by a formal proof. The partition's `test_mode` port is unread and listed under [[allow]].
- The flow's placement, tree and global-route stages still estimate wires at nominal capacitance; only readers of the extraction take sign-off's corners. The ECO stage's setup margin at the top (0.3 ns) covers the reroute after its edits, which cost a path 0.16 ns in trial eco1.
- Release 1.1 was not made by one uninterrupted `make signoff` at its commit: the top's ECO stage onwards ran a second time in the same clone after the first pass failed two steps (Releases above).

## Building

You need the tools installed on the build machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 and sky130 PDKs under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make ci` | The test command, run by CI: model self-test, sign-off function checks of every level, the bench script's own runs and random starts, the partition through placement, its floorplan and scan check, and early sign-off of every level |
| `make part-place` | Partition through detailed placement, `build/part` |
| `make top-place` | Top level through detailed placement, `build/top` |
| `make part-final`, `make top-final` | Routed GDS of each level |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on each and the project's own checks, steps side by side with a status each in `build/signoff_steps` (3 h 23 min in `release_1_0_1` beside a CI run and the release runs; in `release_1_1`'s first pass every step but the idle-power check had ended after 2 h 39 min, and that check took 32 min on its own with its RTL model built) |
| `make sky130-sta` | sky130 reference synthesis and timing, `build/sky130` |
| `scripts/run_bench.sh both` | Testbench on both memory mappings, with the cycle counts compared; `random` runs it from ten random starts |
| `make handoff`, `make check-handoff` | Hand-off views in `build/handoff` with a manifest, and their check against sign-off |
| `make part-clock`, `make top-clock` | Skew and insertion delay of a stage at each corner, with the clock path of the earliest, median and latest flip-flop |
| `make part-clock-power`, `make top-clock-power` | Tree power of a stage with every gate open, typical corner, placement parasitics (an estimate for comparing trees) |
| `make clock-power` | Clock power by part of the tree at both levels in IDLE, SOUND and at full load, from the idle-power check's sessions (estimate) |
| `make hold-gap` | Hold lost from global route, and from the ECO stage's extraction, to sign-off's extraction at each level, endpoint by endpoint |

`build/` holds every generated file and is never committed.

Sign-off's `lock` check compares the project with the specification's locked limits, which it looks for in a fixed place beside the checkout, so a clone made anywhere else reports `lock` as not applicable. To make a release run that compares it, clone the release commit next to the project's own checkout, link its `build` to an empty folder, and run `make signoff` there. Then run `signoff run signoff/tmb_part.toml --release --out build/signoff_release/tmb_part` and the same for `tmb_top`, which also compare the recorded figures in `runs/signoff.csv`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derivation of the main sizes.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them.
- `doc/integration.rst`: the integration guide, with the memory and clock-cell mapping and the hand-off views.
- `flow/tmb_part/README.rst`: the partition flow and its outline derivation.
- `flow/tmb_top/README.rst`: the top-level flow, its clock tree and its checks.
