{
  "top": "snoop_slice",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/mem/tag_ram.sv",
    "rtl/mem/plru_ram.sv",
    "rtl/slice/slice_ecc_enc.sv",
    "rtl/slice/slice_ecc_dec.sv",
    "rtl/slice/slice_plru.sv",
    "rtl/slice/slice_decide.sv",
    "rtl/slice/slice_pipe.sv",
    "rtl/slice/slice_queue.sv",
    "rtl/slice/slice_retry.sv",
    "rtl/slice/slice_pending.sv",
    "rtl/slice/slice_sched.sv",
    "rtl/slice/slice_writeback.sv",
    "rtl/slice/snoop_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "snoop_filter_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/common/clock_gate.sv",
      "rtl/mem/queue_ram.sv",
      "rtl/bist/bist_ctrl.sv",
      "rtl/regs/apb_regs.sv",
      "rtl/regs/core_regs.sv",
      "rtl/top/top_rr_arbiter.sv",
      "rtl/top/top_out_stage.sv",
      "rtl/top/top_rx_fifo.sv",
      "rtl/top/top_host_input.sv",
      "rtl/top/top_dev_input.sv",
      "rtl/top/top_bi_ack.sv",
      "rtl/top/top_inflight.sv",
      "rtl/top/top_lookup_queue.sv",
      "rtl/top/top_slice_link.sv",
      "rtl/top/top_merge.sv",
      "rtl/top/top_meta_queue.sv",
      "rtl/top/top_meta_ctrl.sv",
      "rtl/top/top_ctrl.sv",
      "rtl/top/snoop_filter.sv",
      "tb/bench_rng.sv",
      "tb/snoop_ref.sv",
      "tb/host_agent.sv",
      "tb/device_agent.sv",
      "tb/memory_agent.sv",
      "tb/snoop_filter_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hotslice",
      "+test=ecc",
      "+test=bist +bist_fault_map",
      "+test=bist_fault +bist_fault=u_slice2.*g_tag[1].u_tag.u_macro",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +seed=3 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/snoop_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/snoop_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
