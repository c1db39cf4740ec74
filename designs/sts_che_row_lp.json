{
  "top": "sts_che_row",
  "files": [
    "build/lp_src/rtl/che_clock_gate.sv",
    "build/lp_src/rtl/che_sync.sv",
    "build/lp_src/rtl/che_reset_sync.sv",
    "build/lp_src/rtl/che_input.sv",
    "build/lp_src/rtl/che_passthrough.sv",
    "build/lp_src/rtl/che_correlator.sv",
    "build/lp_src/rtl/che_dump.sv",
    "build/lp_src/rtl/che_control.sv",
    "build/lp_src/rtl/che_compressor.sv",
    "build/lp_src/rtl/che_multiplier.sv",
    "build/lp_src/rtl/che_cordic.sv",
    "build/lp_src/rtl/che_loop.sv",
    "build/lp_src/rtl/che_tracking.sv",
    "build/lp_src/rtl/che_integrity.sv",
    "build/lp_src/rtl/che_readout.sv",
    "build/lp_src/rtl/che_registers.sv",
    "build/lp_src/rtl/che_bist.sv",
    "build/lp_src/rtl/che_sram_segment.sv",
    "build/lp_src/rtl/che_sram_combined.sv",
    "build/lp_src/rtl/sts_che.sv",
    "build/lp_src/rtl/sts_che_row.sv"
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
      "build/lp_src/tb/sts_che_row_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp_src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=row",
      "+test=ports"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/lp_src/model/che_model.py",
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
