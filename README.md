# Bolzano-TMB: channel estimator and tone-map builder

This block estimates the channel of a G.hn powerline link over 2,048 carriers in each of 8 time slots of the mains half cycle, assigns bits to every carrier against programmed thresholds, and merges adjacent slots into at most 4 tone maps for the MAC. It is ported from sky130 to IHP SG13G2 unchanged in function and is closed at 115 MHz. The design is hierarchical: the top level `tmb_top` holds the AHB-Lite slave, slot timer, sequencer, input stage, merge decision and output collector, and places the hardened partition `tmb_part` four times. Each partition holds 512 carriers, four two-port 512x32 accumulation banks and one single-port 512x32 loading memory, so the design contains 20 SRAMs.

![Routed top level: four partitions in a row between the south and north strips](doc/images/tmb_top_routed.png)

The picture shows the routed top level of run `antenna_1` (commit `4f001fc`), made by `make top-image` and reduced for this page by `make doc-images`. `doc/images/` also holds the placed top and the placed and routed partition of the same run (`make part-image PART_STAGE=3_place` and `6_final`).

## Releases

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.2 | `003dcad` | Top-level RTL mends: `ahb_irq` masked while CTRL.start or CTRL.abort is pending, the slot timer's slot loaded with lock on the accepting edge, the core reset seen on `hclk` only through a synchronizer. Testbench checks and a planted crossings fault for them, interface page rules added. Top laid out again; partition as in 1.1 | `runs/release_1_2.rst`, `runs/rtl_change_3.rst` |
| 1.1 | `9579649` | Clock power recovery: revised clock trees at both levels, the flow's extraction read with sign-off's capacitance by corner, setup repair and clock-leaf sizing in the ECO stage. RTL, testbench, constraints and floorplan as in 1.0.1 | `runs/release_1_1.rst` |
| 1.0.1 | `d19c559` | Layout, RTL and constraints of 1.0; testbench reset and AHB tests, bench bound checks, plain hand-off SDC, CI package installs | `runs/release_1_0_1.rst` |
| 1.0 | `415d967` | First signed-off release | `runs/release_1_0.rst` |

To build a release: clone the project next to its own checkout (so that sign-off finds the locked limits beside it and compares `lock`), check out the release's commit, link `build` to an empty folder, and run `make signoff`; then `signoff run signoff/tmb_part.toml --release --out build/signoff_release/tmb_part` and `signoff run signoff/tmb_top.toml --release -D variant=base --out build/signoff_release/tmb_top`. For example, `git clone <project> tmb-1.2 && cd tmb-1.2 && git checkout 003dcad && ln -s /var/cache/tmb-1.2 build && make signoff`. Releases 1.0, 1.0.1 and 1.1 build the same way from their commits; their records stay as they were written.

Release 1.2 was built in one clone: the partition at `9edae55` (release 1.1's inputs), then `make signoff` at `de16cd9`, moved to `003dcad` during the top's flow (that commit adds testbench checks only, which the layout does not read). The partition's and the sky130 reference's sign-offs were run again at `003dcad` for the new bench checks. That partition run emptied its output folder while the top's sign-off was reading it, so the top's `drc`, `lvs` and `levels` found no clean run of the partition and failed, and `make signoff` ended with `top-signoff` FAIL. The top's sign-off was run again on the same layout and gave SIGNOFF PASS with 31 checks; both levels then passed with `--release` (`runs/release_1_2.rst`, How it ran). Release 1.1's record tells how it was built in two passes. Main after `003dcad` adds antenna diodes beside the memories' pins, a sizing pass and an antenna margin in the ECO stage, and a check of the kit's antenna rule on each level's GDS (commits `e9f3c99` to `4f001fc`). Run `antenna_1` laid both levels out again from those commits and signed them off, and `signoff run --release` passed on both in the project's own checkout (`runs/antenna_1.rst`); it is not a release.

## Targets and results

The figures come from run `antenna_1` (layout inputs at commit `4f001fc`), except where a row names another run; rows of `release_1_2` were not measured again. `runs/runs.csv` lists every run, and `runs/*.rst` holds a record of each one that decided something. Figures marked as estimates rest on an abstract, a netlist without wires, a typical-only SRAM view or propagated activity.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 with `--release` | `antenna_1` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks; 32 with `--release` | `antenna_1` |
| Partition setup, slow corner, `func` | 0 ns | +0.213 ns (sign-off, extracted) | `antenna_1` |
| Partition hold, fast corner | 0 ns | +0.098 ns | `antenna_1` |
| Top setup, slow corner, `func` | 0 ns | +0.568 ns (sign-off, extracted) | `antenna_1` |
| Top hold, fast corner | 0 ns | +0.070 ns | `antenna_1` |
| Top port skew, `clk`, slow | 0.5 ns | 0.452 ns | `antenna_1` |
| Top clock-pin slew, typical | 150 ps | 112 ps | `antenna_1` |
| Flat timing of both levels | 0 ns | setup +0.740 ns, hold +0.094 ns, every mode and corner, between registers and memories (`make check-flat-timing`) | `antenna_1` |
| Cycles per sounding symbol | at most 256 | 256 | sign-off bench, `+test=workload` |
| Last sounding beat to last tone-map beat, `tm_ready` high | at most 2,500 cycles | 1,092 | sign-off bench, `+test=workload` |
| Both memory mappings, same cycle counts | identical | identical (sign-off's bench at each level) | `antenna_1` |
| Partition utilization | 54% | 52.8% at the final layout (294,147 um2 of cells; fill and diodes excluded) | `antenna_1` |
| Partition outline (goal) | at most 1,365,000 um2 | 905.28 x 1,462.86 um, 1,324,298 um2 | `antenna_1` |
| Top outline (goal) | at most 7,020,000 um2 | 3,745.92 x 1,871.10 um, 7,008,991 um2 | `antenna_1` |
| Channels between partitions | at most 30 um | 29.76 um | `antenna_1`, `scripts/check_channels.py` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | widest line 4.8 um, rule never applies | `antenna_1`, `scripts/check_tm2.py` |
| Antenna rule on the GDS, with the metal and gates inside the memories and partitions | no ratio over 200 | no marker at either level; release 1.2's partition flow, built again: 8 memory inputs over the limit, worst 260.4 (`runs/antenna_1.rst`) | `antenna_1`, `scripts/antenna_gds.py` |
| Mutants caught by sign-off's testbench | 85% of the 30 drawn, 70% of the 20 in control logic | top 26 of 30 and 18 of 20, partition 29 of 30 and 20 of 20; survivors traced in `runs/mutants_3.rst` | `antenna_1` |
| Planted faults caught by sign-off | every [[fault]] | 1 of 1: the `hclk` synchronizer cleared by `rst_n` fails `crossings` | `antenna_1` |
| Scan shift | every chain | 19 chains of the top and 4 of the partition shift through | `antenna_1` |
| Idle power against full load | within 15% | 6.7% in IDLE, 7.2% in SOUND without traffic: 3.53 and 3.75 mW against 52.3 mW, typical corner (estimate; 6.8% and 7.2% in release 1.2) | `antenna_1` |
| Power on the workload, typical | recorded | partition 5.44 mW; top with its four partitions 27.8 mW | `antenna_1` |
| IR drop, top | recorded | 0.45 mV (0.04%) | `antenna_1` |
| Partition cells (ceiling 32,000) | about 16,000 | 14,032 at synthesis | `antenna_1` |
| Top cells, own logic (ceiling 18,000) | about 9,000 | 9,905 at synthesis | `antenna_1` |
| sky130 reference at 80 MHz (ss, 1.60 V, 100 C) | recorded | 48,039 cells, setup WNS -0.804 ns (estimate) | `sky130_synth_2`, again in `antenna_1` |

## Release 1.2 (top-level RTL faults)

Three faults of the top's own RTL broke rules of the interface page and of AHB-Lite. Each is mended at its cause, and each has a test that fails on the RTL before the mend (`9edae55`) and passes after it (`70b07a1`), recorded in `runs/rtl_change_3.rst`.

| Fault | Mend | Test | Before | After |
|---|---|---|---|---|
| One CTRL write that set irq_enable with start or abort pulsed `ahb_irq` for one `hclk` cycle from DONE | `irq_pending` held at 0 while a command is pending | `+test=ahb`: `ahb_irq` watched on every `hclk` edge after CTRL = 0x101 and 0x102 from DONE, at four phases of `hclk` against `clk` | fail (7 of 8 phase repeats) | pass |
| The slot timer showed the old half cycle's slot for one cycle after each accepted edge, with lock already set | slot register loaded with the restarted count's slot on the accepting edge | `+test=slot_timer`: probes -1 to 8 cycles from the taking edge with `SLOT_B0` = 1, and after a loss of lock with slot 0 full | fail (no probe in slot 0; a probe accumulated in slot 7; STATUS lock with slot 7) | pass |
| The `hclk` synchronizer of the core-released state was cleared by `rst_n` at once, and the core's bridge response by the core reset | synchronizer without a reset; bridge response without a reset | sign-off's `crossings` with entries that state only what the RTL does (the core reset reaches only its `clk` synchronizer), kept as a planted fault in `signoff/tmb_top.toml` | fail (`rst_n` to `u_ahb_slave.u_alive_sync.stage1` unlisted) | pass |

The interface page also gained the rules that a reader could not find: status after errors, when DROPPED and ACCEPTED count, DIST and MAPS across start and abort, STATUS.slot out of lock, the end of SOUND, the slot timer's edge timing and hold-off boundary, the AHB access bound, the interrupt latency and the core reset's ERROR rule for accesses that the core has not yet served.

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

- Antennas inside the memories: every memory input that logic drives has a diode beside it, every gate on a memory output has one, and the ECO stage adds them again on the nets that its repairs make (`flow/macro_diodes.tcl`). The kit's antenna rule on each level's GDS, with the metal and gates inside the memories and partitions and a driver or diode counted only from the metal layer that joins it, finds no net over the limit at either level (`make check-antenna-part`, `make check-antenna-top`, run `antenna_1`). On release 1.2's partition, built again, it found eight memory inputs over the limit, the worst at 260.4 against 200 on Metal3. Both levels of `antenna_1` gave SIGNOFF PASS (29 and 31 checks) and every project check passed (below).
- Release 1.2 is signed off at both levels with the locked limits compared, and `signoff run --release` passed on both (30 and 32 checks); every project check passed: utilization, scan shift at both levels, four-state reset, TM2.bR, channels, flat timing, idle power, hand-off views with their plain SDC, and their check. No pending row is open.
- The spurious interrupt, the late slot after each zero crossing and the unsynchronized core reset on the AHB side are mended in the RTL, with tests that fail before the mends and pass after them (Release 1.2 above). The sign-off configuration's [[crossing]] reasons and the plan's crossing table describe the mended RTL.
- Clock power recovery of release 1.1: the standard-cell clock power at full load and the standard-cell power in IDLE are below their targets (15.5 mW and 3.53 mW in `antenna_1`, estimates), and release 1.1's and 1.2's partition skew was no wider than release 1.0.1's (table above).
- Hold margins: the ECO stage, which makes the last hold repair at both levels, times the layout as sign-off does. On `antenna_1` the near-critical endpoints lost at most 0.118 ns in the partition (bank 1 `A_DIN[5]`) and 0.061 ns at the top from that stage's extraction to sign-off's, against the stage's 0.12 ns margin, which leaves the partition 0.002 ns to spare (`make hold-gap`, `runs/antenna_1.rst`; 0.105 and 0.056 ns on release 1.2).
- Releases 1.0, 1.0.1 and 1.1 are recorded as they were and build from their commits.
- Every survivor of the release 1.0 mutant check was traced to the ports (`runs/mutants_3.rst`). Mutants 1 and 4 are equivalent by sign-off's own proof on the sky130 mapping, and 25, 94 and 107 by written reasons. Checks bound inside the design, which `scripts/run_bench.sh` compiles, catch 8, 22 and 25, each shown failing on its planted mutant. Release 1.2 draws the same mutants and leaves the same survivors.
- The hand-off SDC is plain SDC, one file for each level, mode and corner. `make check-handoff` times both levels from the hand-off files alone and fails on an SDC with a `source` line, a procedure or a variable.
- `.ci/run` installs the Debian packages of any missing tool it uses and passes with an empty `HOME`.

Open:

- Sign-off's `antenna` check reads the routed wires with `check_antennas`, which sees neither the wires nor the gates inside the memories and partitions, so it passed release 1.2's partition with eight memory inputs over the limit. This stays in `signoff/pending` as a limit of the tool (`antenna_inside_blocks`), and the project's GDS check (`scripts/antenna_gds.py`, tested in CI on three layouts of its own) stands in for that part of the rule. It is not one of the checks that the requirements list beside sign-off.
- The inputs of `tmb_top` have no diode and its LEF abstract carries no antenna areas, so a chip-level wire to one of them is checked only on the chip's GDS; the integration notes (Hand-off views) say so. The top was not laid out again for this.
- The partition's skew at the slow corner is 0.637 ns in `antenna_1` (`make part-clock`), wider than release 1.0.1's 0.595 ns, which release 1.1 took as its aim and met with 0.592 ns. The tree is built as before; the routed layout moved the latest register, `u_config.addr_q[0]`, from 2.375 to 2.414 ns and the earliest from 1.783 to 1.777 ns. It is not a sign-off limit (port skew 0.394 ns against 0.5 ns) and was not worked on.
- `antenna_1` is not a release: it was not built from a clean clone, since its partition was built in two steps and then taken up to date by `make signoff` in the project's build folder (`runs/antenna_1.rst`, How it ran). `signoff run --release` passed on both levels there (30 and 32 checks, record compared).
- The partition's insertion delay at the slow corner is 2.020 ns (mean) and 2.414 ns (max) in `antenna_1` (2.032 and 2.375 ns in release 1.2), against the planned 1.5 ns. It was missed after the recorded attempts of `runs/part_cts_3.rst` (x1 to x9) and two full builds; the best figure is 1.970 ns mean in `tree_revision_1` (read at nominal capacitance). What limits it is the tree builder's structure: a tree rooted at the middle of the partition with about seven levels of `buf_8` at 190 um to the far registers, after the root gate (0.26 ns) and its `buf_16` (0.46 ns). A spine up the logic column would be needed. The top's own register tree is longer than the partitions' in any case, so the trunk to the partitions is delayed to match.
- The sky130 reference is synthesized only, as the requirements ask, so its sign-off is PARTIAL by design (design, size, bench, coverage and mutants pass).
- Sign-off's own mutant check, whose testbench may not look inside the design, still counts 1, 4, 22, 25, 94 and 107 as survivors at the top (26 of 30 and 18 of 20 caught) and 8 at the partition (29 of 30). Both levels pass the bar. Mutants 25, 94 and 107 are equivalent at the ports by reasoning, not by a formal proof. The partition's `test_mode` port is unread and listed under [[allow]].
- No simulation shows the core-reset fault on the AHB side, so its mend rests on the crossings check and the RTL. The read-data part of it is not visible to the crossings check, which takes the read data as qualified by the acknowledge whatever clears it.
- The new `+test=ahb` interrupt check missed the old pulse in one of its eight phase repeats and in its single first write, because a one-cycle `clk` pulse can fall between two `hclk` edges; the other seven repeats caught it.
- The flow's placement, tree and global-route stages still estimate wires at nominal capacitance; only readers of the extraction take sign-off's corners. The ECO stage's setup margin (0.3 ns at both levels) covers the reroute after its edits; in the partition that reroute cost the path from `cfg_wr` to the root-gate enable flop at least 0.15 ns (`runs/antenna_1.rst`).
- Release 1.2's `make signoff` ended with `top-signoff` FAIL, because a re-run of the partition's sign-off emptied the folder that the top's `drc`, `lvs` and `levels` read; the top's sign-off passed when run again on the same layout (Releases above). `make clock-power` was not run on release 1.2.

## Building

You need the tools installed on the build machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 and sky130 PDKs under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make ci` | The test command, run by CI: model self-test, sign-off function checks of every level, the bench script's own runs and random starts, the partition through placement, its floorplan and scan check, early sign-off of every level, and the GDS antenna check on three layouts of its own test |
| `make part-place` | Partition through detailed placement, `build/part` |
| `make top-place` | Top level through detailed placement, `build/top` |
| `make part-final`, `make top-final` | Routed GDS of each level |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on each and the project's own checks, steps side by side with a status each in `build/signoff_steps` (3 h 23 min in `release_1_0_1` beside a CI run and the release runs; 2 h 4 min in `release_1_2` after the partition's 38-min flow, its idle-power check taking 39 min with both models built; 1 h 44 min in `antenna_1` with the partition's layout up to date and the top from synthesis) |
| `make sky130-sta` | sky130 reference synthesis and timing, `build/sky130` |
| `scripts/run_bench.sh both` | Testbench on both memory mappings, with the cycle counts compared; `random` runs it from ten random starts |
| `make handoff`, `make check-handoff` | Hand-off views in `build/handoff` with a manifest, and their check against sign-off |
| `make part-clock`, `make top-clock` | Skew and insertion delay of a stage at each corner, with the clock path of the earliest, median and latest flip-flop |
| `make part-clock-power`, `make top-clock-power` | Tree power of a stage with every gate open, typical corner, placement parasitics (an estimate for comparing trees) |
| `make clock-power` | Clock power by part of the tree at both levels in IDLE, SOUND and at full load, from the idle-power check's sessions (estimate) |
| `make hold-gap` | Hold lost from global route, and from the ECO stage's extraction, to sign-off's extraction at each level, endpoint by endpoint |
| `make check-antenna-part`, `make check-antenna-top` | The kit's antenna rule on each level's GDS, with the metal and gates inside the memories and partitions, a driver or diode counted only from the metal layer that joins it (`scripts/antenna_gds.py`; 5 to 7 min for the partition and 15 to 18 min for the top at 4 threads in `antenna_1`) |
| `make top-fault-netlist` | Top synthesis linked and written as the final database, which sign-off's planted crossings fault builds in its copy of the project |

`build/` holds every generated file and is never committed.

`flow/tmb_top/rename_diodes.tcl` is a one-off ECO script that no layout since `make_signoff_2` needs: it gave the partition diodes of a top database routed before commit `36ea25a` the names that `partition_diodes.tcl` gives from that commit on, and runs at `36ea25a` on such a database (as in `runs/make_signoff_2.rst`). Neither the build nor CI calls it.

Sign-off's `lock` check compares the project with the specification's locked limits, which it looks for in a fixed place beside the checkout, so a clone made anywhere else reports `lock` as not applicable. To make a release run that compares it, clone the release commit next to the project's own checkout, link its `build` to an empty folder, and run `make signoff` there. Then run `signoff run signoff/tmb_part.toml --release --out build/signoff_release/tmb_part` and the same for `tmb_top`, which also compare the recorded figures in `runs/signoff.csv`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derivation of the main sizes.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them.
- `doc/integration.rst`: the integration guide, with the memory and clock-cell mapping and the hand-off views.
- `flow/tmb_part/README.rst`: the partition flow and its outline derivation.
- `flow/tmb_top/README.rst`: the top-level flow, its clock tree and its checks.
