{
  "top": "sts_che_row",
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
    "rtl/sts_che.sv",
    "rtl/sts_che_row.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_0",
      "period_ns": 8.012,
      "target_ns": 8.012
    },
    {
      "port": "clk_1",
      "period_ns": 8.012,
      "target_ns": 8.012
    },
    {
      "port": "clk_2",
      "period_ns": 8.012,
      "target_ns": 8.012
    },
    {
      "port": "clk_3",
      "period_ns": 8.012,
      "target_ns": 8.012
    },
    {
      "port": "reg_clk_0",
      "period_ns": 26.041,
      "target_ns": 26.041
    },
    {
      "port": "reg_clk_1",
      "period_ns": 26.041,
      "target_ns": 26.041
    },
    {
      "port": "reg_clk_2",
      "period_ns": 26.041,
      "target_ns": 26.041
    },
    {
      "port": "reg_clk_3",
      "period_ns": 26.041,
      "target_ns": 26.041
    }
  ],
  "reset": {
    "port": "rst_n_0",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n_3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sts_che_row_tb",
    "files": [
      "tb/sts_che_row_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=row",
      "+test=ports"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/che_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "sts_che"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/sts_che_row_func.sdc"
    ]
  },
  "goal": {
    "figure": "all_levels_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
