{
  "top": "tmb_top",
  "files": [
    "rtl/tmb_pkg.sv",
    "rtl/tech/ihp/tmb_clock_gate.sv",
    "rtl/tech/ihp/tmb_gate_enable.sv",
    "rtl/tech/ihp/tmb_ram_1p.sv",
    "rtl/tech/ihp/tmb_ram_2p.sv",
    "rtl/tech/ihp/tmb_sync.sv",
    "rtl/part/tmb_bit_loading.sv",
    "rtl/part/tmb_distance.sv",
    "rtl/part/tmb_emitter.sv",
    "rtl/part/tmb_error_power.sv",
    "rtl/part/tmb_loader.sv",
    "rtl/part/tmb_loading_memory.sv",
    "rtl/part/tmb_part.sv",
    "rtl/part/tmb_part_config.sv",
    "rtl/part/tmb_sample_pipe.sv",
    "rtl/part/tmb_slot_banks.sv",
    "rtl/part/tmb_transpose.sv",
    "rtl/top/tmb_ahb_slave.sv",
    "rtl/top/tmb_collector.sv",
    "rtl/top/tmb_collector_lane.sv",
    "rtl/top/tmb_input_stage.sv",
    "rtl/top/tmb_merge.sv",
    "rtl/top/tmb_regfile.sv",
    "rtl/top/tmb_reset_sync.sv",
    "rtl/top/tmb_sequencer.sv",
    "rtl/top/tmb_slot_timer.sv",
    "rtl/top/tmb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tmb_tb",
    "files": [
      "tb/tmb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=ahb",
      "+test=merge",
      "+test=limits",
      "+test=slot_timer",
      "+test=malformed",
      "+test=abort",
      "+test=reset +seed=1",
      "+test=reset +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tmb_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "tmb_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tmb_top/config.mk",
    "sdc": [
      "constraints/tmb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ]
}
