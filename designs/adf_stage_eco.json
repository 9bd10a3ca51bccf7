{
  "top": "adf_stage",
  "files": [
    "build/stage_eco/src/rtl/adf_sync.v",
    "build/stage_eco/src/rtl/adf_clock_gate.v",
    "build/stage_eco/src/rtl/adf_sram_256x64.v",
    "build/stage_eco/src/rtl/adf_field_reg.v",
    "build/stage_eco/src/rtl/adf_crossbar.v",
    "build/stage_eco/src/rtl/adf_select_decode.v",
    "build/stage_eco/src/rtl/adf_profile_table.v",
    "build/stage_eco/src/rtl/adf_addr_port.v",
    "build/stage_eco/src/rtl/adf_slice_word.v",
    "build/stage_eco/src/rtl/adf_reg_port.v",
    "build/stage_eco/src/rtl/adf_reg_core.v",
    "build/stage_eco/src/rtl/adf_stage.v"
  ],
  "inc": [
    "build/stage_eco/src/rtl"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "adf_tb",
    "files": [
      "build/stage_eco/src/rtl/adf_station.v",
      "build/stage_eco/src/rtl/adf_reg_decode.v",
      "build/stage_eco/src/rtl/adf_reset_dist.v",
      "build/stage_eco/src/rtl/adf_top.v",
      "build/stage_eco/src/model/adf_model.sv",
      "build/stage_eco/src/tb/adf_tb.sv"
    ],
    "inc": [
      "build/stage_eco/src/rtl"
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
    "instance": "dut.u_stage0",
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeram_256x64"
  ],
  "flow": {
    "config": "flow/stage.mk",
    "sdc": [
      "constraints/adf_stage.sdc"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/stage_eco/src/model/adf_model.sv",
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
