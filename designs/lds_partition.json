{
  "top": "lds_partition",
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
    "rtl/lds_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "lds_tb",
    "files": [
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
      "rtl/lds_top.sv",
      "model/lds_ref_pkg.sv",
      "tb/lds_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_partition_0",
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
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lds_partition/func.sdc"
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
