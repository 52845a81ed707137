{
  "top": "ulcomb_part",
  "files": [
    "build/ulcomb_part_lp/source/rtl/common/clock_gate.v",
    "build/ulcomb_part_lp/source/rtl/common/sram_256x64.v",
    "build/ulcomb_part_lp/source/rtl/part/psum_add.v",
    "build/ulcomb_part_lp/source/rtl/part/mac_lane.v",
    "build/ulcomb_part_lp/source/rtl/part/adder_tree.v",
    "build/ulcomb_part_lp/source/rtl/part/bank_ctrl.v",
    "build/ulcomb_part_lp/source/rtl/part/smp_capture.v",
    "build/ulcomb_part_lp/source/rtl/part/part_sched.v",
    "build/ulcomb_part_lp/source/rtl/part/ulcomb_part.v"
  ],
  "inc": [
    "build/ulcomb_part_lp/source/rtl/common"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.67817,
      "target_ns": 0.67817
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ulcomb_part_tb",
    "files": [
      "build/ulcomb_part_lp/source/tb/ulcomb_part_tb.sv"
    ],
    "inc": [
      "build/ulcomb_part_lp/source/rtl/common"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +psum=saturate",
      "+test=fullscale +seed=2 +psum=saturate",
      "+test=live_writes +seed=3 +psum=saturate",
      "+test=same_word +seed=4 +psum=saturate",
      "+test=wr_hold +seed=5 +psum=saturate",
      "+test=reset +seed=6 +psum=saturate",
      "+test=reset +seed=11 +psum=saturate",
      "+test=random +seed=7 +psum=saturate",
      "+test=random +seed=8 +psum=saturate",
      "+test=random +seed=9 +psum=saturate",
      "+test=random +seed=10 +psum=saturate",
      "+test=limits +seed=12 +psum=saturate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/ulcomb_part_lp/source/model/ulcomb_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ulcomb_part_func.sdc"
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
