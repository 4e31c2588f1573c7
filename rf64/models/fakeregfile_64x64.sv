// Simulation model of the 64x64 register-file macro with the pins of its Liberty view.
// A write updates only the bits under the mask, and a read on the edge of a
// write to the same word returns the old word. Every instance adds its clock
// edges to the counters below, which a testbench may read.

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

endmodule
