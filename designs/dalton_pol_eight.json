{
  "top": "dalton_pol",
  "files": [
    "rtl/pol_priority_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/pol_desc_fifo.sv",
    "rtl/pol_op_arbiter.sv",
    "rtl/pol_refill.sv",
    "rtl/pol_bucket_decide.sv",
    "rtl/pol_bucket_pipe.sv",
    "rtl/pol_slice_regs.sv",
    "rtl/pol_mem_clear.sv",
    "rtl/pol_wheel_search.sv",
    "rtl/pol_wheel_visit.sv",
    "rtl/pol_service_state.sv",
    "rtl/pol_pending_pick.sv",
    "rtl/pol_calendar.sv",
    "rtl/pol_grant_stage.sv",
    "rtl/pol_slice.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/pol_reset.sv",
    "rtl/pol_time_base.sv",
    "rtl/pol_input_stage.sv",
    "rtl/pol_rr_allocator.sv",
    "rtl/pol_crossbar.sv",
    "rtl/pol_color_return.sv",
    "rtl/pol_grant_path.sv",
    "rtl/pol_slot_pipe.sv",
    "rtl/pol_async_fifo.sv",
    "rtl/pol_ring_ctrl.sv",
    "rtl/pol_reg_master.sv",
    "rtl/dalton_pol.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "active": "low"
    }
  ],
  "bench": {
    "top": "dalton_pol_tb",
    "files": [
      "tb/pol_model.sv",
      "tb/dalton_pol_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=malformed",
      "+test=latency",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pol_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "pol_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dalton_pol.sdc"
    ]
  },
  "goal": {
    "figure": "bench_desc_rate_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "DALTON_POL_NUM_SLICES=8"
  ]
}
