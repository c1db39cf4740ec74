{
  "top": "sts_che",
  "files": [
    "rtl/che_clock_gate.sv",
    "rtl/che_sync.sv",
    "rtl/che_reset_sync.sv",
    "rtl/che_input.sv",
    "rtl/che_passthrough.sv",
    "rtl/che_correlator.sv",
    "rtl/che_dump.sv",
    "rtl/che_control.sv",
    "rtl/che_compressor.sv",
    "rtl/che_multiplier.sv",
    "rtl/che_cordic.sv",
    "rtl/che_loop.sv",
    "rtl/che_tracking.sv",
    "rtl/che_integrity.sv",
    "rtl/che_readout.sv",
    "rtl/che_registers.sv",
    "rtl/che_bist.sv",
    "rtl/che_sram_segment.sv",
    "rtl/che_sram_combined.sv",
    "rtl/sts_che.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.012,
      "target_ns": 8.012
    },
    {
      "port": "reg_clk",
      "period_ns": 26.041,
      "target_ns": 26.041
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sts_che_tb",
    "files": [
      "tb/sram_rules.sv",
      "tb/sts_che_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drift",
      "+test=edges",
      "+test=reset_compute",
      "+test=reset_register",
      "+test=registers",
      "+test=bist",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/che_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/sts_che_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
