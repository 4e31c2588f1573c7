// Simulation model of the 64x64 register-file macro with the pins of its Liberty view.
// A write updates only the bits under the mask, and a read on the edge of a
// write to the same word returns the old word. Every instance adds its clock
// edges to the counters below, which a testbench may read, and fails the
// run on an enabled clock edge off the core clock's phase.

package fakeregfile_64x64_activity;

  // Edges of both clocks, and those with their enable low
  longint unsigned edges = 0;
  longint unsigned idle_edges = 0;

endpackage

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0] mem [0:63];

  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Clock activity
  // An enable that is still unknown before reset is not counted as idle.
  always @(posedge rclk) begin
    fakeregfile_64x64_activity::edges++;
    if (ren_in === 1'b0)
      fakeregfile_64x64_activity::idle_edges++;
  end

  always @(posedge wclk) begin
    fakeregfile_64x64_activity::edges++;
    if (wen_in === 1'b0)
      fakeregfile_64x64_activity::idle_edges++;
  end

  // Clock phase
  // Every enabled edge of either clock must fall a whole number of core
  // clock periods after the first one. The bench toggles the core clock
  // every half period rounded to 1 ps, so the grid is twice that rounded
  // half period. The nominal period would drift off the edges by up to 1 ps
  // a cycle.
  real period_ns = 0.0;
  real grid_ns = 0.0;
  real reference_ns = 0.0;
  bit  reference_taken = 1'b0;
  bit  phase_failed = 1'b0;
  string instance_name;

  initial begin
    instance_name = $sformatf("%m");
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $display("BENCH FAIL %s: no positive +period_ns, so no clock edge can be checked", instance_name);
    else
      grid_ns = 2.0 * $floor(period_ns * 500.0 + 0.5) / 1000.0;
  end

  // Edges at time zero are skipped. They come from the starting values of
  // the clock and of the gate's latch, not from the core clock, and a random
  // start can pair them with an enable of 1. Edge times are whole
  // picoseconds, so the 1.5 ps bound passes an edge 1 ps off and fails one
  // 2 ps off.
  function automatic void check_phase(string clock_name);
    real now_ns;
    real periods;
    real offset_ns;
    now_ns = $realtime;
    if (now_ns == 0.0 || grid_ns == 0.0)
      return;
    if (!reference_taken) begin
      reference_ns = now_ns;
      reference_taken = 1'b1;
      return;
    end
    periods = (now_ns - reference_ns) / grid_ns;
    offset_ns = now_ns - reference_ns - grid_ns * $floor(periods + 0.5);
    if ((offset_ns > 0.0015 || offset_ns < -0.0015) && !phase_failed) begin
      phase_failed = 1'b1;
      $display("BENCH FAIL %s: %s edge at %0.3f ns is %0.3f ns off the %0.3f ns grid of the first enabled edge at %0.3f ns",
               instance_name, clock_name, now_ns, offset_ns, grid_ns, reference_ns);
    end
  endfunction

  always @(posedge rclk)
    if (ren_in === 1'b1)
      check_phase("read clock");

  always @(posedge wclk)
    if (wen_in === 1'b1)
      check_phase("write clock");

endmodule
