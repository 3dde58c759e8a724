# Bolzano-TMB: channel estimator and tone-map builder

This block estimates the channel of a G.hn powerline link over 2,048 carriers in each of 8 time slots of the mains half cycle, assigns bits to every carrier against programmed thresholds, and merges adjacent slots into at most 4 tone maps for the MAC. It is ported from sky130 to IHP SG13G2 unchanged in function and is closed at 115 MHz. The design is hierarchical: the top level `tmb_top` holds the AHB-Lite slave, slot timer, sequencer, input stage, merge decision and output collector, and places the hardened partition `tmb_part` four times. Each partition holds 512 carriers, four two-port 512x32 accumulation banks and one single-port 512x32 loading memory, so the design contains 20 SRAMs.

![Routed top level: four partitions in a row between the south and north strips](doc/images/tmb_top_routed.png)

The picture shows the routed top level of run `make_signoff_2`, made by `make top-image` and reduced for this page by `make doc-images`. `doc/images/` also holds the placed top of the same run, and the partition pictures of `make_signoff_1`.

## Status

The partition is signed off: its sign-off gave SIGNOFF PASS, 29 checks, on the routed database of `make signoff` after the flow's ECO stage split one more memory input (`runs/part_eco_4.rst`). The top is not signed off yet. `make signoff` from a clean checkout of commit `0e94d18` (`runs/make_signoff_2.rst`) rebuilt both levels with the clock-gating revision (`runs/rtl_change_2.rst`), and the top's sign-off then failed only on one scan-chain end register, clocked 0.557 ns ahead of the mean of the port registers (limit 0.5 ns), whose path to `scan_out[17]` also misses output hold by 26 ps at the fast corner, and on `levels`, because that top was merged with the partition before its ECO. Gate simulation from random starts now passes on both netlists of both levels, and idle power is 12.4% of full load against 15%. The figures below come from that run and from the partition ECO of commit `bc1b1fd`, except where a row names another run.

The open items stand in `signoff/pending` with their figures, and in "Open items" below.

| Item | State |
|---|---|
| Specification, reference model, review table | Written (`doc/`, `model/`); clock-gating revision reviewed as CG-1 to CG-4 |
| RTL of both levels at full size, IHP and sky130 wrappers | Frozen at `c022f28`, two recorded changes since (`rtl_change_1`, `rtl_change_2`) |
| Testbench, 12 sign-off runs plus `gaps` and `restart`, both memory mappings | Pass, identical cycle counts; `test=ahb` and `test=workload` from ten random starts pass |
| Coverage | Pass at every level (`make_signoff_2`) |
| Mutants | Pass at every level; 21 and 23 survive at the top (`runs/mutants_1.rst`) |
| Constraints by mode (`func`, `shift`) | Early sign-off passes on every level |
| `make signoff` from a clean checkout | Ran at `0e94d18`; the top needed the fixes listed in `make_signoff_2` to finish |
| Partition sign-off | SIGNOFF PASS, 29 checks (`part_eco_4`); one slew pin open in `make_signoff_2` itself |
| Top sign-off | One port register over its skew band and 26 ps of output hold on the same path; `levels` |
| Scan shift, four-state reset, TM2.bR, channels | Pass |
| Partition utilization | Pass, 53.4% against 54% |
| Idle power | Pass, 12.4% and 12.8% against 15% (estimate) |

## Targets and results

`runs/runs.csv` lists every run and `runs/*.rst` holds a record of each one that decided something. Figures marked as estimates rest on an abstract, a netlist without wires, a typical-only SRAM view or propagated activity.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup, slow corner, `func` | 0 ns | +0.434 ns (sign-off, extracted) | `part_eco_4` |
| Partition hold, fast corner | 0 ns | +0.077 ns | `part_eco_4` |
| Partition slew | Liberty limits | within every limit after the ECO (bank 0 A_DIN[10] 0.618 ns against 0.595 ns before it) | `part_eco_4` |
| Top setup, slow corner, `func` | 0 ns | +0.053 ns (sign-off, extracted) | `make_signoff_2` |
| Top hold, fast corner | 0 ns | -0.026 ns, one output (`scan_out[17]`); every register path passes | `make_signoff_2` |
| Top port skew, `clk`, slow | 0.5 ns | 0.557 ns, 1 of 540 port registers (the chain end at `scan_out[17]`) | `make_signoff_2` |
| Top clock-pin slew, typical | 150 ps | within the limit | `make_signoff_2` |
| Cycles per sounding symbol | at most 256 | 256 | testbench `+test=workload` |
| Last sounding beat to last tone-map beat | at most 2,500 cycles | 1,092 | testbench `+test=workload` |
| Both memory mappings, same cycle counts | identical | identical in every line of every run | `scripts/run_bench.sh both` |
| Partition utilization | 54% | 53.4% at the final layout (297,369 um2 of cells) | `make_signoff_2` |
| Partition outline (goal) | at most 1,365,000 um2 | 905.28 x 1,462.86 um, 1,324,298 um2 | `make_signoff_2` |
| Top outline (goal) | at most 7,020,000 um2 | 3,745.92 x 1,871.10 um | `make_signoff_2` |
| Channels between partitions | at most 30 um | 29.76 um | `make_signoff_2`, `scripts/check_channels.py` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | widest line 4.8 um, rule never applies | `make_signoff_2`, `scripts/check_tm2.py` |
| Idle power against full load | within 15% | 12.4% in IDLE, 12.8% in SOUND without traffic: 7.45 and 7.69 mW against 60.3 mW, typical corner (estimate; 47.2% before the revision) | `make_signoff_2` |
| Power on the workload, typical | recorded | partition 6.40 mW (9.79 mW before the revision); top's own cells and memories 33.6 mW (78.4 mW) | `part_eco_4`, `make_signoff_2` |
| Partition cells (ceiling 32,000) | about 16,000 | 14,032 at synthesis | `make_signoff_2` |
| Top cells, own logic (ceiling 18,000) | about 9,000 | 9,681 at synthesis, with 128 clock gates | `make_signoff_2` |
| sky130 reference at 80 MHz (ss, 1.60 V, 100 C) | recorded | 48,068 cells, setup WNS -0.804 ns (estimate) | `sky130_synth_2` |

## Open items

- The top's scan chain 17 ends on a collector register behind two clock gates, clocked 0.557 ns ahead of the mean arrival of the port registers at the slow corner, and its path to `scan_out[17]` misses output hold by 26 ps at the fast corner. The strip balancing in `partition_clock.tcl` brings the strips' means together but does not look at single registers. Not repaired in this run.
- `levels` at the top reads the partition's sign-off of the same run, which failed on the slew pin that the ECO stage now splits. The top has not been merged with the partition of `part_eco_4`.
- The top in `make_signoff_2` needed three repairs to finish: diode names with an escaped dollar sign stopped the final report (the names are now plain, and `rename_diodes.tcl` applied them to the routed database, after which `make top-final` ran again from global routing), and the idle-power and four-state reset checks lacked a model of the new enable flip-flop. The next `make signoff` must show that the committed flow runs through in one piece.
- The sky130 reference is synthesized only, as the requirements ask, so its sign-off is PARTIAL by design (design, size, bench, coverage and mutants pass).
- The partition's insertion delay stays about 3.1 ns at the slow corner, not the planned 1.5 ns, and the top balances its port registers to it with a few buffers at the trunk root.
- The flow's `set_false_path -hold` from the partitions in `constraints/tmb_top_flow.sdc` stays. Its logs show that the flow reads the partition's fast view at the fast corner, so the stated cause was not confirmed, and the exception was not removed.
- Mutants 21 and 23 survive at the top: no port of the top or of a partition shows them. The partition's `test_mode` port is unread and listed under [[allow]].
- `check-idle-power` reads the top's sign-off export, and `make signoff` starts it beside the top's sign-off, which empties that folder first. In `make_signoff_2` it read a stale SPEF and was run again after the sign-off.
- `make handoff` and `make check-handoff` passed on the views of `make_signoff_2`, whose top is not signed off. Release 1.0 has not been made.

## Building

You need the tools installed on the build machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 and sky130 PDKs under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make ci` | The test command, run by CI: model self-test, sign-off function checks of every level, the bench script's own runs and random starts, the partition through placement, its floorplan and scan check, and early sign-off of every level |
| `make part-place` | Partition through detailed placement, `build/part` |
| `make top-place` | Top level through detailed placement, `build/top` |
| `make part-final`, `make top-final` | Routed GDS of each level |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on each and the project's own checks, steps side by side with a status each in `build/signoff_steps` (about 2.5 hours on 15 cores) |
| `make sky130-sta` | sky130 reference synthesis and timing, `build/sky130` |
| `scripts/run_bench.sh both` | Testbench on both memory mappings, with the cycle counts compared; `random` runs it from ten random starts |
| `make handoff`, `make check-handoff` | Hand-off views in `build/handoff` with a manifest, and their check against sign-off |

`build/` holds every generated file and is never committed.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derivation of the main sizes.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them.
- `doc/integration.rst`: the integration guide, with the memory and clock-cell mapping and the hand-off views.
- `flow/tmb_part/README.rst`: the partition flow and its outline derivation.
