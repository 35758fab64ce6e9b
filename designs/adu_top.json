{
  "top": "adu_top",
  "files": [
    "rtl/adu_pkg.sv",
    "rtl/adu_clock_gate.sv",
    "rtl/adu_ram_32x46.sv",
    "rtl/adu_ram_128x64.sv",
    "rtl/adu_reset_sync.sv",
    "rtl/adu_sync.sv",
    "rtl/adu_queue_channel_arbiter.sv",
    "rtl/adu_queue_command_queue.sv",
    "rtl/adu_queue_config_path.sv",
    "rtl/adu_queue_input_fifo.sv",
    "rtl/adu_queue_result_buffer.sv",
    "rtl/adu_queue_slice_arbiter.sv",
    "rtl/adu_slice_accept.sv",
    "rtl/adu_slice_input.sv",
    "rtl/adu_slice_oldest.sv",
    "rtl/adu_slice_pool.sv",
    "rtl/adu_slice_scoreboard.sv",
    "rtl/adu_slice_writeback.sv",
    "rtl/adu_top_acc_port.sv",
    "rtl/adu_top_config.sv",
    "rtl/adu_top_core_port.sv",
    "rtl/adu_top_issue_slot.sv",
    "rtl/adu_top_port_fifo.sv",
    "rtl/adu_top_reset.sv",
    "rtl/adu_top_sensor.sv",
    "rtl/adu_slice.sv",
    "rtl/adu_queue.sv",
    "rtl/droop_thermal_sensor.sv",
    "rtl/adu_top.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "adu_tb",
    "files": [
      "tb/adu_sensor_drive_pkg.sv",
      "tb/adu_model_pkg.sv",
      "macros/droop_thermal_sensor_model.sv",
      "tb/adu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload +seed=2..5",
      "+test=latency +seed=1",
      "+test=alarm +seed=1",
      "+test=hazards +seed=1..2",
      "+test=config,temperature +seed=1",
      "+test=four_cores,ready_drop +seed=1",
      "+test=one_acc_per_slice +seed=1",
      "+test=full +seed=1",
      "+test=reset +seed=1..2",
      "+test=queue_order,config_order,buffer_drain,buffer_refill +seed=1",
      "+test=pass_counter,oldest_select,slot_phase,queue_claim +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/adu_model_pkg.sv",
  "macros": [
    "adu_slice",
    "adu_queue",
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "droop_thermal_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/adu_top/top.mk",
    "sdc": [
      "constraints/adu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
