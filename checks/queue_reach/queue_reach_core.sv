// Crossbar and bank queues of the partition with free lanes and sweep stalls
module queue_reach_core #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic            clk,
  input  logic [3:0]      lane_valid,
  input  logic [3:0][2:0] lane_bank_index,
  input  logic [3:0][8:0] lane_entry,
  input  logic [7:0]      sweep_stall,
  output logic            rst_n,
  output logic [7:0][3:0][3:0][QUEUE_DEPTH-1:0] hit
);

  logic [3:0][7:0] lane_bank;
  logic [3:0]      lane_grant;
  logic [7:0][3:0] bank_space;
  logic [7:0][3:0] bank_push;
  logic [7:0][3:0][3:0] bank_rank;

  logic reset_done = 1'b0;

  // Reset in the first cycle only
  always_ff @(posedge clk)
    reset_done <= 1'b1;

  assign rst_n = reset_done;

  // One-hot bank, as the lane slices decode it
  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign lane_bank[l] = 8'b1 << lane_bank_index[l];
  end

  flim_crossbar u_crossbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_valid (lane_valid),
    .lane_bank  (lane_bank),
    .bank_space (bank_space),
    .lane_grant (lane_grant),
    .bank_push  (bank_push),
    .bank_rank  (bank_rank)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       pop;
    logic       head_valid;
    logic [8:0] head_entry;

    flim_bank_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (bank_push[b]),
      .push_rank  (bank_rank[b]),
      .push_entry (lane_entry),
      .pop        (pop),
      .head_valid (head_valid),
      .head_entry (head_entry),
      .space      (bank_space[b])
    );

    // Pop whenever an entry waits, unless the sweep holds the issue slot
    assign pop = head_valid & ~sweep_stall[b];

    // Lane, rank and target slot of every push in a pop cycle
    for (genvar l = 0; l < 4; l++) begin : g_lane
      for (genvar r = 0; r < 4; r++) begin : g_rank
        for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_slot
          assign hit[b][l][r][i] = rst_n & pop & bank_push[b][l] & bank_rank[b][l][r]
                                 & u_queue.slot_popped[l][i];
        end
      end
    end
  end

endmodule
