{
  "top": "flim_top",
  "files": [
    "rtl/flim_clock_gate.sv",
    "rtl/flim_sync.sv",
    "rtl/flim_sram_128x64.sv",
    "rtl/flim_lane_slice.sv",
    "rtl/flim_crossbar.sv",
    "rtl/flim_bank_queue.sv",
    "rtl/flim_bank_incr.sv",
    "rtl/flim_bank.sv",
    "rtl/flim_partition.sv",
    "rtl/flim_reset_sync.sv",
    "rtl/flim_handshake_tx.sv",
    "rtl/flim_handshake_rx.sv",
    "rtl/flim_ahb_regs.sv",
    "rtl/flim_core_status.sv",
    "rtl/flim_event_counter.sv",
    "rtl/flim_sweep_bus.sv",
    "rtl/flim_gather.sv",
    "rtl/flim_log2.sv",
    "rtl/flim_divider.sv",
    "rtl/flim_lifetime_lane.sv",
    "rtl/flim_out_buffer.sv",
    "rtl/flim_top.sv"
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
      "tb/flim_tb_pkg.sv",
      "tb/flim_ahb_checker.sv",
      "tb/flim_axis_checker.sv",
      "tb/flim_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=banks",
      "+test=queues",
      "+test=ahb",
      "+test=reset_traffic",
      "+test=reset_config",
      "+test=handshake +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_transfer +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=saturation",
      "+test=frames",
      "+test=backpressure +seed=5",
      "+test=reset_sweep"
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
