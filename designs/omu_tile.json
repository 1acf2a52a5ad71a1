{
  "top": "omu_tile",
  "files": [
    "rtl/omu_pkg.sv",
    "rtl/omu_clock_gate.sv",
    "rtl/omu_stage_reg.sv",
    "rtl/omu_queue.sv",
    "rtl/omu_call_queue.sv",
    "rtl/omu_out_queues.sv",
    "rtl/omu_in_fifo.sv",
    "rtl/omu_t0_filter.sv",
    "rtl/omu_pipe_control.sv",
    "rtl/omu_index.sv",
    "rtl/omu_block_buffer.sv",
    "rtl/omu_slot_manager.sv",
    "rtl/omu_miss_queue.sv",
    "rtl/omu_ray_table.sv",
    "rtl/omu_ray_merge.sv",
    "rtl/omu_decide.sv",
    "rtl/omu_event_pulse.sv",
    "rtl/omu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "omu_tb",
    "files": [
      "rtl/omu_sync.sv",
      "rtl/omu_reset_sync.sv",
      "rtl/omu_reset_tree.sv",
      "rtl/omu_alloc.sv",
      "rtl/omu_port_slice.sv",
      "rtl/omu_lane_select.sv",
      "rtl/omu_fill_arbiter.sv",
      "rtl/omu_fill_return.sv",
      "rtl/omu_merge_stage.sv",
      "rtl/omu_final_merge.sv",
      "rtl/omu_config.sv",
      "rtl/omu_apb.sv",
      "rtl/omu.sv",
      "tb/omu_ref.sv",
      "tb/omu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=order",
      "+test=kill",
      "+test=sameray",
      "+test=miss",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=errors",
      "+test=hotspot",
      "+test=calls"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/omu_ref.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/omu_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
