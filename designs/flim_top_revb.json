{
  "top": "flim_top",
  "files": [
    "build/eco/revision_b/rtl/flim_clock_gate.sv",
    "build/eco/revision_b/rtl/flim_sync.sv",
    "build/eco/revision_b/rtl/flim_sram_128x64.sv",
    "build/eco/revision_b/rtl/flim_lane_slice.sv",
    "build/eco/revision_b/rtl/flim_crossbar.sv",
    "build/eco/revision_b/rtl/flim_bank_queue.sv",
    "build/eco/revision_b/rtl/flim_bank_incr.sv",
    "build/eco/revision_b/rtl/flim_bank.sv",
    "build/eco/revision_b/rtl/flim_partition.sv",
    "build/eco/revision_b/rtl/flim_reset_sync.sv",
    "build/eco/revision_b/rtl/flim_handshake_tx.sv",
    "build/eco/revision_b/rtl/flim_handshake_rx.sv",
    "build/eco/revision_b/rtl/flim_ahb_regs.sv",
    "build/eco/revision_b/rtl/flim_core_status.sv",
    "build/eco/revision_b/rtl/flim_event_counter.sv",
    "build/eco/revision_b/rtl/flim_sweep_bus.sv",
    "build/eco/revision_b/rtl/flim_gather.sv",
    "build/eco/revision_b/rtl/flim_log2.sv",
    "build/eco/revision_b/rtl/flim_divider.sv",
    "build/eco/revision_b/rtl/flim_lifetime_lane.sv",
    "build/eco/revision_b/rtl/flim_out_buffer.sv",
    "build/eco/revision_b/rtl/flim_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.961538,
      "target_ns": 0.961538
    },
    {
      "port": "ahb_hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "flim_tb",
    "files": [
      "build/eco/revision_b/tb/flim_tb_pkg.sv",
      "build/eco/revision_b/tb/flim_ahb_checker.sv",
      "build/eco/revision_b/tb/flim_axis_checker.sv",
      "build/eco/revision_b/tb/flim_tb.sv"
    ],
    "inc": [],
    "data": [],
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
    "flim_partition",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/flim_top.flow.sdc"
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
