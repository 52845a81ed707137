{
  "top": "ulcomb_top",
  "files": [
    "build/ulcomb_top_scale/source/rtl/common/clock_gate.v",
    "build/ulcomb_top_scale/source/rtl/common/sram_256x64.v",
    "build/ulcomb_top_scale/source/rtl/common/sync_bit.v",
    "build/ulcomb_top_scale/source/rtl/part/psum_add.v",
    "build/ulcomb_top_scale/source/rtl/part/mac_lane.v",
    "build/ulcomb_top_scale/source/rtl/part/adder_tree.v",
    "build/ulcomb_top_scale/source/rtl/part/bank_ctrl.v",
    "build/ulcomb_top_scale/source/rtl/part/smp_capture.v",
    "build/ulcomb_top_scale/source/rtl/part/part_sched.v",
    "build/ulcomb_top_scale/source/rtl/part/ulcomb_part.v",
    "build/ulcomb_top_scale/source/rtl/top/rst_sync.v",
    "build/ulcomb_top_scale/source/rtl/top/apb_regs.v",
    "build/ulcomb_top_scale/source/rtl/top/cfg_sync.v",
    "build/ulcomb_top_scale/source/rtl/top/sect_buf.v",
    "build/ulcomb_top_scale/source/rtl/top/bfw_parser.v",
    "build/ulcomb_top_scale/source/rtl/top/bfw_decomp.v",
    "build/ulcomb_top_scale/source/rtl/top/wr_dist.v",
    "build/ulcomb_top_scale/source/rtl/top/smp_framer.v",
    "build/ulcomb_top_scale/source/rtl/top/out_fmt.v",
    "build/ulcomb_top_scale/source/rtl/top/ulcomb_top.v"
  ],
  "inc": [
    "build/ulcomb_top_scale/source/rtl/common"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.67817,
      "target_ns": 0.67817
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulcomb_top_tb",
    "files": [
      "build/ulcomb_top_scale/source/tb/ulcomb_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/ulcomb_top_scale/source/tests/cases_scale"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=reset_core +then=reset_apb,reset_pulse,test_mode",
      "+test=load_flow +then=malformed,widths,spacing",
      "+test=datapath +then=sat_pos,sat_neg,sat_wrap,sat_limits",
      "+test=backpressure +then=comp_change,cfg_match",
      "+test=lshift_workload",
      "+test=lshift_pairing",
      "+test=lshift_regs",
      "+test=lshift_split",
      "+test=lshift_symbol",
      "+test=lshift_reset_apb",
      "+test=lshift_reset_core"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/ulcomb_top_scale/source/model/ulcomb_model.py",
  "macros": [
    "fakeram_256x64",
    "ulcomb_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ulcomb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
