{
  "top": "ulcomb_top",
  "files": [
    "build/lanes4/source/rtl/common/clock_gate.v",
    "build/lanes4/source/rtl/common/sram_256x64.v",
    "build/lanes4/source/rtl/common/sync_bit.v",
    "build/lanes4/source/rtl/part/psum_add.v",
    "build/lanes4/source/rtl/part/mac_lane.v",
    "build/lanes4/source/rtl/part/adder_tree.v",
    "build/lanes4/source/rtl/part/bank_ctrl.v",
    "build/lanes4/source/rtl/part/smp_capture.v",
    "build/lanes4/source/rtl/part/part_sched.v",
    "build/lanes4/source/rtl/part/ulcomb_part.v",
    "build/lanes4/source/rtl/top/rst_sync.v",
    "build/lanes4/source/rtl/top/apb_regs.v",
    "build/lanes4/source/rtl/top/cfg_sync.v",
    "build/lanes4/source/rtl/top/sect_buf.v",
    "build/lanes4/source/rtl/top/bfw_parser.v",
    "build/lanes4/source/rtl/top/bfw_decomp.v",
    "build/lanes4/source/rtl/top/wr_dist.v",
    "build/lanes4/source/rtl/top/smp_framer.v",
    "build/lanes4/source/rtl/top/out_fmt.v",
    "build/lanes4/source/rtl/top/ulcomb_top.v"
  ],
  "inc": [
    "build/lanes4/source/rtl/common"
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
      "build/lanes4/source/tb/ulcomb_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lanes4/source/tests/cases_lanes4"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_pulse",
      "+test=load_flow",
      "+test=malformed +then=keep_bits",
      "+test=widths",
      "+test=spacing",
      "+test=datapath +then=sat_pos,sat_neg,sat_wrap,sat_limits",
      "+test=backpressure",
      "+test=comp_change +then=cfg_match",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/lanes4/source/model/ulcomb_model.py",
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
