{
  "top": "dar_lane",
  "files": [
    "build/lowpower/rtl/dar_lane.sv",
    "build/lowpower/rtl/dar_lane_csa.sv",
    "build/lowpower/rtl/dar_lane_fill.sv",
    "build/lowpower/rtl/dar_lane_input.sv",
    "build/lowpower/rtl/dar_lane_match.sv",
    "build/lowpower/rtl/dar_lane_out.sv",
    "build/lowpower/rtl/dar_lane_pipe.sv",
    "build/lowpower/rtl/dar_lane_pixel.sv",
    "build/lowpower/rtl/dar_lane_quad.sv",
    "build/lowpower/rtl/dar_lane_read.sv",
    "build/lowpower/rtl/dar_lane_reduce.sv",
    "build/lowpower/rtl/dar_lane_wrap.sv",
    "build/lowpower/rtl/dar_sram_64x256.sv",
    "build/lowpower/rtl/dar_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dar_tb",
    "files": [
      "build/lowpower/rtl/dar_desc_pkg.sv",
      "build/lowpower/rtl/dar_desc.sv",
      "build/lowpower/rtl/dar_desc_build.sv",
      "build/lowpower/rtl/dar_desc_decode.sv",
      "build/lowpower/rtl/dar_desc_level.sv",
      "build/lowpower/rtl/dar_desc_lookup.sv",
      "build/lowpower/rtl/dar_desc_store.sv",
      "build/lowpower/rtl/dar_desc_table.sv",
      "build/lowpower/rtl/dar_sram_64x21.sv",
      "build/lowpower/rtl/dar_sram_256x128.sv",
      "build/lowpower/rtl/dar_top.sv",
      "build/lowpower/rtl/dar_top_apb.sv",
      "build/lowpower/rtl/dar_top_axi.sv",
      "build/lowpower/rtl/dar_top_cdc.sv",
      "build/lowpower/rtl/dar_top_counters.sv",
      "build/lowpower/rtl/dar_top_fill.sv",
      "build/lowpower/rtl/dar_top_miss.sv",
      "build/lowpower/rtl/dar_top_reset.sv",
      "build/lowpower/rtl/dar_sync.sv",
      "tb/dar_tb_axi.sv",
      "tb/dar_tb_apb.sv",
      "tb/dar_tb_lane.sv",
      "tb/dar_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +rev=checked",
      "+test=latency +rev=checked",
      "+test=table_fill +rev=checked",
      "+test=l2 +rev=checked",
      "+test=merge +rev=checked",
      "+test=merge +ready=toggle +rev=checked",
      "+test=backpressure +rev=checked",
      "+test=invalidate +rev=checked",
      "+test=resets +rev=checked",
      "+test=apb +rev=checked",
      "+test=layouts +rev=checked",
      "+test=wrap +rev=checked"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/spec.rst",
  "model": "model/dar_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dar_lane_lowpower/config.mk",
    "sdc": [
      "constraints/dar_lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
