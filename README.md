# Bolzano-TMB: channel estimator and tone-map builder

This block estimates the channel of a G.hn powerline link over 2,048 carriers in each of 8 time slots of the mains half cycle, assigns bits to every carrier against programmed thresholds, and merges adjacent slots into at most 4 tone maps for the MAC. It is ported from sky130 to IHP SG13G2 unchanged in function and is closed at 115 MHz. The design is hierarchical: the top level `tmb_top` holds the AHB-Lite slave, slot timer, sequencer, input stage, merge decision and output collector, and places the hardened partition `tmb_part` four times. Each partition holds 512 carriers, four two-port 512x32 accumulation banks and one single-port 512x32 loading memory, so the design contains 20 SRAMs.

![Placed top level: four partitions in a row between the south and north strips](doc/images/tmb_top_placed.png)

The picture shows the placed top level (run `top_place_1`), made by `make top-place` and reduced for this page.

## Status

The RTL, testbench, constraints and both levels through detailed placement are in place. Nothing is signed off yet: neither level has been routed to a GDS that passed a full `signoff run`. The routed layout, the full sign-off of both levels and the RTL freeze are the next work.

| Item | State |
|---|---|
| Specification, reference model, review table | Written (`doc/`, `model/`) |
| RTL of both levels at full size, IHP and sky130 wrappers | Written, lint-clean |
| Testbench, 12 runs, both memory mappings | See the table below |
| Constraints by mode (`func`, `shift`) | Written; early sign-off passes on both levels |
| Partition and top through detailed placement | Done |
| Clock trees, routing, GDS, full sign-off | Open |
| Idle power, IR drop, TM2.bR, scan shift simulation, flat timing | Open |
| Coverage and mutants | Lines 100%, branches 99.5%; mutants catch 28 of 30 and 19 of 20 in control logic (`runs/mutants_1.rst`) |

## Targets and results

Figures below come from commit `see the commit that last changed this table` and the runs named; the runs table is `runs/runs.csv`, with a record for each deciding run in `runs/`. Figures at placement use ideal clocks and are not sign-off figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, partition | 8.695 ns | setup WNS +1.191 ns at detailed placement | `part_place_1` |
| Core clock, slow corner, top | 8.695 ns | setup WNS +0.294 ns at detailed placement | `top_place_1` |
| Hold, fast corner, top | 0 ns | +0.148 ns at detailed placement | `top_place_1` |
| Cycles per sounding symbol | at most 256 | 256 | testbench `+test=workload` |
| Last sounding beat to last tone-map beat | at most 2,500 cycles | 1,092 | testbench `+test=workload` |
| Both memory mappings, same cycle counts | identical | identical in every line of every run | `scripts/run_bench.sh both` |
| Partition utilization at the final layout | 54% | 47.5% at placement (54% planned after tree and repair) | `part_place_1` |
| Channels between partitions | at most 30 um | 29.76 um | `top_place_1` |
| Partition cells (ceiling 32,000) | about 16,000 | 13,974 at synthesis, 17,322 at placement | `part_synth_1`, `part_place_1` |
| Top cells, own logic (ceiling 18,000) | about 9,000 | 15,537 at synthesis, 20,380 at placement | `top_place_1` |
| Whole design | about 73,000 and 20 SRAMs | 89,668 at placement and 20 SRAMs | both placements |
| Static IR drop | 2% partition, 1% top | not measured | |
| Idle power against full load | within 15% | not measured | |
| sky130 reference at 80 MHz (ss, 1.60 V, 100 C) | recorded | 47,811 cells, setup WNS -0.804 ns (estimate: no wires, typical-only SRAM view) | `sky130_synth_1` |

The top's own logic is larger than planned because it holds two registers of every equalizer beat for each partition and the collector's assembly and skid registers (3,391 flip-flops); the plan's size is corrected in `doc/plan.rst`.

## Building

You need the tools installed on the build machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 and sky130 PDKs under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make ci` | The test command: model self-test, sign-off function checks of every level, the partition through placement, its floorplan and scan check, and early sign-off of every level |
| `make part-place` | Partition through detailed placement, `build/part` |
| `make top-place` | Top level through detailed placement, `build/top` |
| `make sky130-sta` | sky130 reference synthesis and timing, `build/sky130` |
| `scripts/run_bench.sh both` | Testbench on both memory mappings, with the cycle counts compared |

`build/` holds every generated file and is never committed.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derivation of the main sizes.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them.
- `doc/integration.rst`: memory and clock-cell mapping and the hand-off views.
- `flow/tmb_part/README.rst`: the partition flow and its outline derivation.
