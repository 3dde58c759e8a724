# Bolzano-TMB: channel estimator and tone-map builder

This block estimates the channel of a G.hn powerline link over 2,048 carriers in each of 8 time slots of the mains half cycle, assigns bits to every carrier against programmed thresholds, and merges adjacent slots into at most 4 tone maps for the MAC. It is ported from sky130 to IHP SG13G2 unchanged in function and is closed at 115 MHz. The design is hierarchical: the top level `tmb_top` holds the AHB-Lite slave, slot timer, sequencer, input stage, merge decision and output collector, and places the hardened partition `tmb_part` four times. Each partition holds 512 carriers, four two-port 512x32 accumulation banks and one single-port 512x32 loading memory, so the design contains 20 SRAMs.

![Routed top level: four partitions in a row between the south and north strips](doc/images/tmb_top_routed.png)

The picture shows the routed top level of release 1.0 (run `release_1_0`), whose layout release 1.0.1 rebuilt unchanged, made by `make top-image` and reduced for this page as `make doc-images` does. `doc/images/` also holds the placed top and the placed and routed partition of the same run.

## Release

Release 1.0.1 is commit `d19c559`. It keeps the layout, RTL and constraints of release 1.0 and adds the testbench's reset and AHB tests, the bench script's bound checks, the plain hand-off SDC and the package installs of CI. `make signoff` from a clean checkout of it, cloned next to the project so that `lock` was compared, gave SIGNOFF PASS on `tmb_part` (29 checks) and `tmb_top` (30 checks), every project check passed, and `signoff run --release` then gave SIGNOFF PASS on both levels (30 and 31 checks, `runs/release_1_0_1.rst`). Every sign-off figure equals release 1.0's.

Release 1.0 is commit `415d967` (`runs/release_1_0.rst`). Its `make signoff` ran in a clone away from the project, so `lock` was compared only by its release runs.

## Targets and results

The figures come from `make signoff` at commit `d19c559` (run `release_1_0_1`), which repeated every figure of `release_1_0` at commit `415d967` and of `make_signoff_3` at commit `58a63d0` exactly, except where a row names another run. `runs/runs.csv` lists every run, and `runs/*.rst` holds a record of each one that decided something. Figures marked as estimates rest on an abstract, a netlist without wires, a typical-only SRAM view or propagated activity.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with `--release` | `release_1_0_1` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks with `--release` | `release_1_0_1` |
| Partition setup, slow corner, `func` | 0 ns | +0.434 ns (sign-off, extracted) | `release_1_0_1` |
| Partition hold, fast corner | 0 ns | +0.077 ns | `release_1_0_1` |
| Top setup, slow corner, `func` | 0 ns | +0.390 ns (sign-off, extracted) | `release_1_0_1` |
| Top hold, fast corner | 0 ns | +0.045 ns; outputs +0.111 ns | `release_1_0_1` |
| Top port skew, `clk`, slow | 0.5 ns | 0.429 ns | `release_1_0_1` |
| Top clock-pin slew, typical | 150 ps | 104 ps | `release_1_0_1` |
| Flat timing of both levels | 0 ns | setup +0.390 ns, hold +0.045 ns, every mode and corner | `release_1_0_1` |
| Cycles per sounding symbol | at most 256 | 256 | testbench `+test=workload` |
| Last sounding beat to last tone-map beat | at most 2,500 cycles | 1,092 | testbench `+test=workload` |
| Both memory mappings, same cycle counts | identical | identical in every line of every run | `scripts/run_bench.sh both` |
| Partition utilization | 54% | 53.4% at the final layout (297,393 um2 of cells) | `release_1_0_1` |
| Partition outline (goal) | at most 1,365,000 um2 | 905.28 x 1,462.86 um, 1,324,298 um2 | `release_1_0_1` |
| Top outline (goal) | at most 7,020,000 um2 | 3,745.92 x 1,871.10 um, 7,008,991 um2 | `release_1_0_1` |
| Channels between partitions | at most 30 um | 29.76 um | `release_1_0_1`, `scripts/check_channels.py` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | widest line 4.8 um, rule never applies | `release_1_0_1`, `scripts/check_tm2.py` |
| Mutants caught by sign-off's testbench | 85% of the 30 drawn, 70% of the 20 in control logic | top 26 of 30 and 18 of 20, partition 29 of 30 and 20 of 20; survivors traced in `runs/mutants_3.rst` | `release_1_0_1` |
| Scan shift | every chain | 19 chains of the top and 4 of the partition shift through | `release_1_0_1` |
| Idle power against full load | within 15% | 12.0% in IDLE, 12.4% in SOUND without traffic: 7.18 and 7.43 mW against 59.7 mW, typical corner (estimate; 47.2% before the clock-gating revision) | `release_1_0_1` |
| Power on the workload, typical | recorded | partition 6.40 mW; top's own cells and memories 33.2 mW | `release_1_0_1` |
| IR drop, top | recorded | 1.08 mV (0.09%) | `release_1_0_1` |
| Partition cells (ceiling 32,000) | about 16,000 | 14,032 at synthesis | `release_1_0_1` |
| Top cells, own logic (ceiling 18,000) | about 9,000 | 9,677 at synthesis | `release_1_0_1` |
| sky130 reference at 80 MHz (ss, 1.60 V, 100 C) | recorded | 48,068 cells, setup WNS -0.804 ns (estimate) | `sky130_synth_2` |

## Closed and open

Closed:

- Both levels are signed off in release 1.0.1. `make signoff` from a clean checkout of the release commit ran through in one piece, gave SIGNOFF PASS on `tmb_part` (29 checks) and `tmb_top` (30 checks) with the locked limits compared, and every project check passed: utilization, scan shift at both levels, four-state reset, TM2.bR, channels, flat timing, idle power, hand-off views with their plain SDC, and their check. `signoff run --release` passed on both levels, with the recorded figures compared too. No pending row is open.
- `make_signoff_3` at `58a63d0` built the same layout and gave the same figures. Its top failed only because three pending rows of `make_signoff_2` no longer had anything under them, and they were removed for the release.
- The chain-end register that was 0.557 ns early in `make_signoff_2` is covered by the port-register clock cell (`runs/top_cts_4.rst`). The flow's hold exception from the partitions is removed, since the flow loads each corner's own view.
- The hold margins were derived from the measured gap between global routing and extraction (`runs/hold_margins_1.rst`) and kept.
- Every survivor of the release 1.0 mutant check was traced to the ports (`runs/mutants_3.rst`). Mutants 1 and 4 are equivalent by sign-off's own proof on the sky130 mapping, and 25, 94 and 107 by written reasons. Checks bound inside the design, which `scripts/run_bench.sh` compiles, catch 8 (the partition's root gate never closing), 22 (a read beside each write in the loading memory) and 25, each shown failing on its planted mutant. The sign-off testbench now also resets the core in every phase after SOUND and checks `ahb_hreadyout` between transfers.
- The hand-off SDC is plain SDC, one file for each level, mode and corner, with every port budget against the register clock pin that sign-off selects and the mean clock latencies given. `make check-handoff` times both levels from the hand-off files alone and fails on an SDC with a `source` line, a procedure or a variable.
- `.ci/run` installs the Debian packages of any missing tool it uses (`make`, `bc`, `git`, `coreutils`, `time`, `verilator`) and pip, and names the tools that no registry provides. With `HOME` set to an empty folder and the `time` package removed beforehand, it installed `time` and passed in 30 minutes beside other runs (commit `0ac45f4`, run `ci_install_1`). At the release commit, again with an empty `HOME`, it passed in 63 minutes at low priority beside the release build (run `ci_release_1_0_1`).
- CI runs its independent stages side by side.

Open:

- The sky130 reference is synthesized only, as the requirements ask, so its sign-off is PARTIAL by design (design, size, bench, coverage and mutants pass).
- Sign-off's own mutant check, whose testbench may not look inside the design, still counts 1, 4, 22, 25, 94 and 107 as survivors at the top (26 of 30 and 18 of 20 caught) and 8 at the partition (29 of 30), in the release 1.0 draw and again with the new testbench (`runs/mutants_3.rst`). Both levels pass the bar. Mutants 25, 94 and 107 are equivalent at the ports by reasoning, not by a formal proof. The partition's `test_mode` port is unread and listed under [[allow]].
- The partition's insertion delay stays about 3.1 ns at the slow corner, not the planned 1.5 ns, and the top balances its port registers to it with a few buffers at the trunk root.
- The top's global-route hold margin (0.1 ns) and the uncertainty at the partition pins (0.25 ns) lie below the worst measured loss to extraction (0.178 ns and 0.372 ns). Sign-off passes, partly because the repair overshoots (`runs/hold_margins_1.rst`).

## Building

You need the tools installed on the build machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 and sky130 PDKs under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make ci` | The test command, run by CI: model self-test, sign-off function checks of every level, the bench script's own runs and random starts, the partition through placement, its floorplan and scan check, and early sign-off of every level |
| `make part-place` | Partition through detailed placement, `build/part` |
| `make top-place` | Top level through detailed placement, `build/top` |
| `make part-final`, `make top-final` | Routed GDS of each level |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on each and the project's own checks, steps side by side with a status each in `build/signoff_steps` (about 2 h 40 min to 2 h 50 min on 15 cores, 3 h 23 min in `release_1_0_1` beside a CI run and the release runs) |
| `make sky130-sta` | sky130 reference synthesis and timing, `build/sky130` |
| `scripts/run_bench.sh both` | Testbench on both memory mappings, with the cycle counts compared; `random` runs it from ten random starts |
| `make handoff`, `make check-handoff` | Hand-off views in `build/handoff` with a manifest, and their check against sign-off |

`build/` holds every generated file and is never committed.

Sign-off's `lock` check compares the project with the specification's locked limits, which it looks for in a fixed place beside the checkout, so a clone made anywhere else reports `lock` as not applicable. To make a release run that compares it, clone the release commit next to the project's own checkout, link its `build` to an empty folder, and run `make signoff` there. Then run `signoff run signoff/tmb_part.toml --release --out build/signoff_release/tmb_part` and the same for `tmb_top`, which also compare the recorded figures in `runs/signoff.csv`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derivation of the main sizes.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them.
- `doc/integration.rst`: the integration guide, with the memory and clock-cell mapping and the hand-off views.
- `flow/tmb_part/README.rst`: the partition flow and its outline derivation.
- `flow/tmb_top/README.rst`: the top-level flow, its clock tree and its checks.
