{
  "top": "adf_top",
  "files": [
    "rtl/adf_sync.v",
    "rtl/adf_clock_gate.v",
    "rtl/adf_sram_256x64.v",
    "rtl/adf_field_reg.v",
    "rtl/adf_crossbar.v",
    "rtl/adf_select_decode.v",
    "rtl/adf_profile_table.v",
    "rtl/adf_addr_port.v",
    "rtl/adf_slice_word.v",
    "rtl/adf_reg_port.v",
    "rtl/adf_reg_core.v",
    "rtl/adf_stage.v",
    "rtl/adf_station.v",
    "rtl/adf_reg_decode.v",
    "rtl/adf_reset_dist.v",
    "rtl/adf_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "adf_tb",
    "files": [
      "model/adf_model.sv",
      "tb/adf_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=select_codes",
      "+test=striped",
      "+test=chain",
      "+test=commits",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=late_done",
      "+test=op_ready",
      "+test=quiet_window",
      "+test=short_reset_probe"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeram_256x64",
    "adf_stage"
  ],
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/adf_top.sdc"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/adf_model.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_headers_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
