{
  "top": "ulcomb_top",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/sram_256x64.v",
    "rtl/common/sync_bit.v",
    "rtl/part/psum_add.v",
    "rtl/part/mac_lane.v",
    "rtl/part/adder_tree.v",
    "rtl/part/bank_ctrl.v",
    "rtl/part/smp_capture.v",
    "rtl/part/part_sched.v",
    "rtl/part/ulcomb_part.v",
    "rtl/top/rst_sync.v",
    "rtl/top/apb_regs.v",
    "rtl/top/cfg_sync.v",
    "rtl/top/sect_buf.v",
    "rtl/top/bfw_parser.v",
    "rtl/top/bfw_decomp.v",
    "rtl/top/wr_dist.v",
    "rtl/top/smp_framer.v",
    "rtl/top/out_fmt.v",
    "rtl/top/ulcomb_top.v"
  ],
  "inc": [
    "rtl/common"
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
      "tb/ulcomb_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_pulse",
      "+test=load_flow",
      "+test=malformed",
      "+test=widths",
      "+test=spacing",
      "+test=datapath",
      "+test=backpressure",
      "+test=comp_change",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ulcomb_model.py",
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
