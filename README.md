# Bolzano-TMB: channel estimator and tone-map builder

This block estimates the channel of a G.hn powerline link over 2,048 carriers in each of 8 time slots of the mains half cycle, assigns bits to every carrier against programmed thresholds, and merges adjacent slots into at most 4 tone maps for the MAC. It is ported from sky130 to IHP SG13G2 unchanged in function and is closed at 115 MHz. The design is hierarchical: the top level `tmb_top` holds the AHB-Lite slave, slot timer, sequencer, input stage, merge decision and output collector, and places the hardened partition `tmb_part` four times. Each partition holds 512 carriers, four two-port 512x32 accumulation banks and one single-port 512x32 loading memory, so the design contains 20 SRAMs.

![Routed top level: four partitions in a row between the south and north strips](doc/images/tmb_top_routed.png)

The picture shows the routed top level (run `top_final_3`, built on the partition layout of `part_signoff_2`; the partition was rebuilt afterwards as `part_signoff_3` and the top was not), made by `make top-image` and reduced for this page by `make doc-images`. `doc/images/` also holds the routed partition and both placed levels.

## Status

Nothing is signed off yet. Both levels are routed to GDS, but no full `signoff run` has given SIGNOFF PASS, and the open items stand in `signoff/pending` with their figures. The RTL is frozen at commit `c022f28`; a later RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`.

| Item | State |
|---|---|
| Specification, reference model, review table | Written (`doc/`, `model/`) |
| RTL of both levels at full size, IHP and sky130 wrappers | Frozen at `c022f28` |
| Testbench, 12 runs, both memory mappings | Pass, identical cycle counts |
| Coverage | Lines 100%, branches 99.5% |
| Mutants | 28 of 30, and 19 of 20 in control logic (`runs/mutants_1.rst`) |
| Constraints by mode (`func`, `shift`) | Early sign-off passes on every level |
| Partition routed, full sign-off | FAIL: 27 checks pass, DRC and LVS among them; one slew pin and a 19 ps hold miss at the fast corner remain (`runs/part_signoff_3.rst`) |
| Top routed, sign-off | Timing, layout, equivalence, structure and LVS pass on `--only` runs; DRC, power, IR, crossings and `levels` open (`runs/top_signoff_1.rst`) |
| Scan shift, four-state reset, TM2.bR, channels | Pass |
| Flat timing of the hierarchy | FAIL, hold from the top into the partitions |
| Idle power | FAIL, 65% of full load (estimate) |
| Partition utilization | 56.8% against 54% |
| `make signoff` from a clean checkout | Not yet run in one piece |

## Targets and results

The figures below come from the runs named, made on the sources of commit `c022f28` (RTL) with the flow of the commits that recorded them; `runs/runs.csv` lists every run and `runs/*.rst` holds a record of each one that decided something. Figures marked as estimates rest on an abstract, a netlist without wires or a typical-only SRAM view.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup, slow corner, `func` | 0 ns | +0.581 ns (sign-off, extracted) | `part_signoff_3` |
| Partition hold, fast corner | 0 ns | -0.019 ns, 2 of 4,524 endpoints (sign-off, extracted); +0.003 ns on the previous layout | `part_signoff_3`, `part_signoff_2` |
| Top setup, slow corner, `func` | 0 ns | +0.274 ns on the flow's parasitics; sign-off `slack` passes | `top_final_3` |
| Top hold, fast corner | 0 ns | +0.100 ns on the flow's parasitics | `top_final_3` |
| Flat timing, whole hierarchy | 0 ns | setup +0.496 ns, hold -0.613 ns (slow) and -0.290 ns (fast), top into partitions | `check_flat_timing_1` |
| Cycles per sounding symbol | at most 256 | 256 | testbench `+test=workload` |
| Last sounding beat to last tone-map beat | at most 2,500 cycles | 1,092 | testbench `+test=workload` |
| Both memory mappings, same cycle counts | identical | identical in every line of every run | `scripts/run_bench.sh both` |
| Partition utilization | 54% | 56.8% at the final layout | `part_signoff_2` |
| Channels between partitions | at most 30 um | 29.76 um | `top_final_3`, `scripts/check_channels.py` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | widest line 4.8 um, rule never applies | `top_final_3`, `scripts/check_tm2.py` |
| Static IR drop, partition | 2% | 0.08% (0.90 mV), fed at its own TopMetal1 pins | `part_signoff_2` |
| Static IR drop, top | 1% | not measured | |
| Idle power against full load | within 15% | 65% in IDLE and in SOUND without traffic (estimate) | `check_idle_power_1` |
| Partition cells (ceiling 32,000) | about 16,000 | 13,974 at synthesis, 19,326 at the final layout | `part_synth_1`, `part_signoff_2` |
| Top cells, own logic (ceiling 18,000) | about 9,000 | 15,537 at synthesis | `top_place_1` |
| sky130 reference at 80 MHz (ss, 1.60 V, 100 C) | recorded | 47,811 cells, setup WNS -0.804 ns (estimate) | `sky130_synth_1` |

The top's own logic is larger than planned because it holds two registers of every equalizer beat for each partition and the collector's assembly and skid registers (3,391 flip-flops); the plan's size is corrected in `doc/plan.rst`.

## Building

You need the tools installed on the build machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 and sky130 PDKs under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make ci` | The test command, run by CI: model self-test, sign-off function checks of every level, the partition through placement, its floorplan and scan check, and early sign-off of every level |
| `make part-place` | Partition through detailed placement, `build/part` |
| `make top-place` | Top level through detailed placement, `build/top` |
| `make part-final`, `make top-final` | Routed GDS of each level |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on each and the project's own checks (hours) |
| `make sky130-sta` | sky130 reference synthesis and timing, `build/sky130` |
| `scripts/run_bench.sh both` | Testbench on both memory mappings, with the cycle counts compared |

`build/` holds every generated file and is never committed.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derivation of the main sizes.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them.
- `doc/integration.rst`: memory and clock-cell mapping and the hand-off views.
- `flow/tmb_part/README.rst`: the partition flow and its outline derivation.
