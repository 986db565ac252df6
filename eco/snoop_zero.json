{
  "top": "trowel_mrb",
  "files": [
    "build/snoop_zero/rtl/mrb_pkg.sv",
    "build/snoop_zero/rtl/mrb_sram_256x128.sv",
    "build/snoop_zero/rtl/mrb_sram_256x64.sv",
    "build/snoop_zero/rtl/mrb_clock_gate.sv",
    "build/snoop_zero/rtl/mrb_clock_mux.sv",
    "build/snoop_zero/rtl/mrb_sync.sv",
    "build/snoop_zero/rtl/mrb_reset_sync.sv",
    "build/snoop_zero/rtl/mrb_shift_clock.sv",
    "build/snoop_zero/rtl/mrb_ingress.sv",
    "build/snoop_zero/rtl/mrb_line_alloc.sv",
    "build/snoop_zero/rtl/mrb_refcount.sv",
    "build/snoop_zero/rtl/mrb_replica_queue.sv",
    "build/snoop_zero/rtl/mrb_fanout_sched.sv",
    "build/snoop_zero/rtl/mrb_payload_buffer.sv",
    "build/snoop_zero/rtl/mrb_descriptor_store.sv",
    "build/snoop_zero/rtl/mrb_crossbar.sv",
    "build/snoop_zero/rtl/mrb_egress_port.sv",
    "build/snoop_zero/rtl/mrb_completion.sv",
    "build/snoop_zero/rtl/mrb_ring_node.sv",
    "build/snoop_zero/rtl/mrb_csr.sv",
    "build/snoop_zero/rtl/trowel_mrb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94117,
      "target_ns": 0.94117
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trowel_mrb_tb",
    "files": [
      "build/snoop_zero/tb/mrb_ref_model.sv",
      "build/snoop_zero/tb/trowel_mrb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=broadcast",
      "+test=mixed",
      "+test=random +seed=7",
      "+test=slow_destination",
      "+test=tag_reuse",
      "+test=malformed",
      "+test=acks",
      "+test=ring",
      "+test=core_reset +seed=3",
      "+test=ring_reset +seed=5",
      "+test=stagger",
      "+test=shift"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/snoop_zero/tb/mrb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_broadcast_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
