{
  "top": "xtc_top",
  "files": [
    "rtl/xtc_clock_gate.sv",
    "rtl/xtc_sync.sv",
    "rtl/xtc_tile.sv",
    "rtl/xtc_tile_booth.sv",
    "rtl/xtc_tile_coefficient.sv",
    "rtl/xtc_tile_compress.sv",
    "rtl/xtc_tile_config.sv",
    "rtl/xtc_tile_delay_line.sv",
    "rtl/xtc_tile_error.sv",
    "rtl/xtc_tile_partial_sum.sv",
    "rtl/xtc_tile_reset.sv",
    "rtl/xtc_tile_sign_history.sv",
    "rtl/xtc_top.sv",
    "rtl/xtc_top_adc_align.sv",
    "rtl/xtc_top_ahb.sv",
    "rtl/xtc_top_cfg_column.sv",
    "rtl/xtc_top_column.sv",
    "rtl/xtc_top_core_control.sv",
    "rtl/xtc_top_error.sv",
    "rtl/xtc_top_input.sv",
    "rtl/xtc_top_mailbox_fabric.sv",
    "rtl/xtc_top_reset.sv",
    "rtl/xtc_top_reset_group.sv",
    "rtl/xtc_top_row_sum.sv",
    "rtl/xtc_top_sign_delay.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "xtc_tb",
    "files": [
      "tb/xtc_tb_pkg.sv",
      "tb/xtc_tb_ahb.sv",
      "tb/xtc_tb_model.sv",
      "tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/channel.hex"
    ],
    "seconds": 38,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=converge",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_race",
      "+test=reset_minimum",
      "+test=tx_quiet",
      "+test=gaps",
      "+test=saturation",
      "+test=freeze"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xtc_model.py",
  "macros": [
    "xtc_tile"
  ],
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "flow": {
    "config": "flow/xtc_top/config.mk",
    "sdc": [
      "constraints/xtc_top_func.sdc"
    ]
  }
}
