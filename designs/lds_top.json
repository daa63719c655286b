{
  "top": "lds_top",
  "files": [
    "rtl/lds_clock_gate.sv",
    "rtl/lds_sram.sv",
    "rtl/lds_fp32_add_align.sv",
    "rtl/lds_fp32_add_normalize.sv",
    "rtl/lds_atomic_unit.sv",
    "rtl/lds_lane_decode.sv",
    "rtl/lds_bank.sv",
    "rtl/lds_lane_return.sv",
    "rtl/lds_mbist.sv",
    "rtl/lds_partition.sv",
    "rtl/lds_sync.sv",
    "rtl/lds_skid_buffer.sv",
    "rtl/lds_offer_loop.sv",
    "rtl/lds_reorder_buffer.sv",
    "rtl/lds_port.sv",
    "rtl/lds_return_column.sv",
    "rtl/lds_return_merge.sv",
    "rtl/lds_barrier.sv",
    "rtl/lds_reg_front.sv",
    "rtl/lds_reg_file.sv",
    "rtl/lds_test_ctrl.sv",
    "rtl/lds_reset_ctrl.sv",
    "rtl/lds_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lds_tb",
    "files": [
      "model/lds_ref_pkg.sv",
      "tb/lds_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=latency",
      "+test=ordering",
      "+test=barrier",
      "+test=phases",
      "+test=starvation",
      "+test=core_reset",
      "+test=registers",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2 +swizzle=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lds_ref_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "lds_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lds_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_atomic_lanes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
