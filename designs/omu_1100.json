{
  "top": "omu",
  "files": [
    "build/eco1/rtl/omu_pkg.sv",
    "build/eco1/rtl/omu_clock_gate.sv",
    "build/eco1/rtl/omu_stage_reg.sv",
    "build/eco1/rtl/omu_queue.sv",
    "build/eco1/rtl/omu_call_queue.sv",
    "build/eco1/rtl/omu_out_queues.sv",
    "build/eco1/rtl/omu_in_fifo.sv",
    "build/eco1/rtl/omu_t0_filter.sv",
    "build/eco1/rtl/omu_pipe_control.sv",
    "build/eco1/rtl/omu_index.sv",
    "build/eco1/rtl/omu_block_buffer.sv",
    "build/eco1/rtl/omu_slot_manager.sv",
    "build/eco1/rtl/omu_miss_queue.sv",
    "build/eco1/rtl/omu_ray_table.sv",
    "build/eco1/rtl/omu_ray_merge.sv",
    "build/eco1/rtl/omu_decide.sv",
    "build/eco1/rtl/omu_event_pulse.sv",
    "build/eco1/rtl/omu_tile.sv",
    "build/eco1/rtl/omu_sync.sv",
    "build/eco1/rtl/omu_reset_sync.sv",
    "build/eco1/rtl/omu_reset_tree.sv",
    "build/eco1/rtl/omu_alloc.sv",
    "build/eco1/rtl/omu_port_slice.sv",
    "build/eco1/rtl/omu_lane_select.sv",
    "build/eco1/rtl/omu_fill_arbiter.sv",
    "build/eco1/rtl/omu_fill_return.sv",
    "build/eco1/rtl/omu_merge_stage.sv",
    "build/eco1/rtl/omu_final_merge.sv",
    "build/eco1/rtl/omu_config.sv",
    "build/eco1/rtl/omu_apb.sv",
    "build/eco1/rtl/omu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "top": "omu_tb",
    "files": [
      "build/eco1/tb/omu_ref.sv",
      "build/eco1/tb/omu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=order",
      "+test=kill",
      "+test=sameray",
      "+test=miss",
      "+test=backpressure",
      "+test=core_reset +seed=2",
      "+test=apb_reset",
      "+test=errors",
      "+test=hotspot",
      "+test=calls"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/tb/omu_ref.sv",
  "macros": [
    "omu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/omu_1100.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
