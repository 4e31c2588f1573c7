{
  "top": "flim_partition",
  "files": [
    "build/fast/revision/rtl/flim_clock_gate.sv",
    "build/fast/revision/rtl/flim_sram_128x64.sv",
    "build/fast/revision/rtl/flim_lane_slice.sv",
    "build/fast/revision/rtl/flim_crossbar.sv",
    "build/fast/revision/rtl/flim_bank_queue.sv",
    "build/fast/revision/rtl/flim_bank_incr.sv",
    "build/fast/revision/rtl/flim_bank.sv",
    "build/fast/revision/rtl/flim_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.892857,
      "target_ns": 0.892857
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
      "build/fast/revision/rtl/flim_sync.sv",
      "build/fast/revision/rtl/flim_reset_sync.sv",
      "build/fast/revision/rtl/flim_handshake_tx.sv",
      "build/fast/revision/rtl/flim_handshake_rx.sv",
      "build/fast/revision/rtl/flim_ahb_regs.sv",
      "build/fast/revision/rtl/flim_core_status.sv",
      "build/fast/revision/rtl/flim_event_counter.sv",
      "build/fast/revision/rtl/flim_sweep_bus.sv",
      "build/fast/revision/rtl/flim_gather.sv",
      "build/fast/revision/rtl/flim_log2.sv",
      "build/fast/revision/rtl/flim_divider.sv",
      "build/fast/revision/rtl/flim_lifetime_lane.sv",
      "build/fast/revision/rtl/flim_out_buffer.sv",
      "build/fast/revision/rtl/flim_top.sv",
      "build/fast/revision/tb/flim_tb_pkg.sv",
      "build/fast/revision/tb/flim_ahb_checker.sv",
      "build/fast/revision/tb/flim_axis_checker.sv",
      "build/fast/revision/tb/flim_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_part0",
    "seconds": 40,
    "plusargs": [
      "+test=workload +rev=B",
      "+test=banks +rev=B +then=merge",
      "+test=queues +rev=B +then=low_counts",
      "+test=ahb +rev=B",
      "+test=reset_traffic +rev=B",
      "+test=reset_config +rev=B +then=status_reset",
      "+test=handshake +seed=7 +verilator+rand+reset+2 +verilator+seed+7 +rev=B",
      "+test=reset_transfer +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +rev=B",
      "+test=saturation +rev=B",
      "+test=frames +rev=B",
      "+test=backpressure +seed=5 +rev=B",
      "+test=reset_sweep +rev=B"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/flim_partition_fast.flow.sdc"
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
