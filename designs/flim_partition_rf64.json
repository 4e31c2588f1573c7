{
  "top": "flim_partition",
  "files": [
    "build/rf64/revision/rtl/flim_clock_gate.sv",
    "build/rf64/revision/rtl/flim_sram_128x64.sv",
    "build/rf64/revision/rtl/flim_lane_slice.sv",
    "build/rf64/revision/rtl/flim_crossbar.sv",
    "build/rf64/revision/rtl/flim_bank_queue.sv",
    "build/rf64/revision/rtl/flim_bank_incr.sv",
    "build/rf64/revision/rtl/flim_bank.sv",
    "build/rf64/revision/rtl/flim_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.961538,
      "target_ns": 0.961538
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "flim_tb",
    "files": [
      "build/rf64/revision/rtl/flim_sync.sv",
      "build/rf64/revision/rtl/flim_reset_sync.sv",
      "build/rf64/revision/rtl/flim_handshake_tx.sv",
      "build/rf64/revision/rtl/flim_handshake_rx.sv",
      "build/rf64/revision/rtl/flim_ahb_regs.sv",
      "build/rf64/revision/rtl/flim_core_status.sv",
      "build/rf64/revision/rtl/flim_event_counter.sv",
      "build/rf64/revision/rtl/flim_sweep_bus.sv",
      "build/rf64/revision/rtl/flim_gather.sv",
      "build/rf64/revision/rtl/flim_log2.sv",
      "build/rf64/revision/rtl/flim_divider.sv",
      "build/rf64/revision/rtl/flim_lifetime_lane.sv",
      "build/rf64/revision/rtl/flim_out_buffer.sv",
      "build/rf64/revision/rtl/flim_top.sv",
      "build/rf64/revision/tb/flim_tb_pkg.sv",
      "build/rf64/revision/tb/flim_ahb_checker.sv",
      "build/rf64/revision/tb/flim_axis_checker.sv",
      "build/rf64/revision/tb/flim_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_part0",
    "seconds": 40,
    "plusargs": [
      "+test=workload +rev=B",
      "+test=banks +rev=B +then=merge",
      "+test=queues +rev=B +then=low_counts",
      "+test=ahb +rev=B +then=macro_boundary",
      "+test=reset_traffic +rev=B",
      "+test=reset_config +rev=B +then=status_reset",
      "+test=handshake +seed=7 +verilator+rand+reset+2 +verilator+seed+7 +rev=B",
      "+test=reset_transfer +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +rev=B",
      "+test=saturation +rev=B",
      "+test=frames +rev=B +then=same_edge",
      "+test=backpressure +seed=5 +rev=B",
      "+test=reset_sweep +rev=B"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/flim_partition_rf64.flow.sdc"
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
