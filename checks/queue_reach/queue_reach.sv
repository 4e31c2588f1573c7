// Reachable and unreachable pushes during a pop in one bank queue
module queue_reach #(
  parameter int QUEUE_DEPTH = 16,
  parameter int BANK = 0
) (
  input  logic            clk,
  input  logic [3:0]      lane_valid,
  input  logic [3:0][2:0] lane_bank_index,
  input  logic [3:0][8:0] lane_entry,
  input  logic [7:0]      sweep_stall
);

  logic rst_n;
  logic [7:0][3:0][3:0][QUEUE_DEPTH-1:0] hit;

  queue_reach_core u_core (
    .clk             (clk),
    .lane_valid      (lane_valid),
    .lane_bank_index (lane_bank_index),
    .lane_entry      (lane_entry),
    .sweep_stall     (sweep_stall),
    .rst_n           (rst_n),
    .hit             (hit)
  );

  // A rank r push in a pop cycle needs 1 to QUEUE_DEPTH-1-r entries before
  // the pop, so it lands in slots r to QUEUE_DEPTH-2.
  for (genvar l = 0; l < 4; l++) begin : g_lane
    for (genvar r = 0; r < 4; r++) begin : g_rank
      for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_slot
        if (i >= r && i <= QUEUE_DEPTH - 2) begin : g_reachable
          always_comb reached: cover (hit[BANK][l][r][i]);
        end else begin : g_unreachable
          always_comb never: assert (!hit[BANK][l][r][i]);
        end
      end
    end
  end

endmodule
