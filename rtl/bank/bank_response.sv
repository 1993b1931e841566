// Bank response register and the credit counter of the merge FIFO at the top.
module bank_response
  import tarpon_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // LOOKUP HIT
  input  logic                              lookup_load,      // compare stage valid, early
  input  logic                              lookup_valid,
  input  logic [WARP_BITS-1:0]              lookup_warp,
  input  logic [LANES-1:0]                  lookup_mask,
  input  logic [PPN_BITS-1:0]               lookup_ppn,
  input  logic [PAGES-1:0]                  lookup_bitmap,
  input  logic                              lookup_fault,

  // REPLAY
  input  logic                              replay_valid,
  input  logic [WARP_BITS-1:0]              replay_warp,
  input  logic [LANES-1:0]                  replay_mask,
  input  logic [PPN_BITS-1:0]               replay_ppn,
  input  logic [PAGES-1:0]                  replay_bitmap,
  input  logic                              replay_fault,
  input  logic                              replay_repeat,    // translation fault after the response just sent

  // CREDITS
  input  logic [1:0]                        reserve,
  input  logic                              release_credit,
  output logic [3:0]                        credits,
  input  logic                              rs_credit,

  // RESPONSE PORT
  output logic                              rs_valid,
  output logic [WARP_BITS-1:0]              rs_warp,
  output logic [LANES-1:0]                  rs_mask,
  output logic [PPN_BITS-1:0]               rs_ppn,
  output logic [PAGES-1:0]                  rs_bitmap,
  output logic                              rs_fault
);

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n)
      rs_valid <= 1'b0;
    else
      rs_valid <= lookup_valid || replay_valid || replay_repeat;
  end

  // LOOKUP AND MASK
  // A repeated response keeps the warp and mask of the one before it.
  logic                                     lookup_clk;
  logic                                     answer_clk;

  tarpon_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_load || replay_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    rs_warp <= replay_valid ? replay_warp : lookup_warp;
    rs_mask <= replay_valid ? replay_mask : lookup_mask;
  end

  // ANSWER
  tarpon_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (lookup_load || replay_valid || replay_repeat),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (replay_repeat) begin
      rs_bitmap <= '0;
      rs_fault <= 1'b1;
    end else if (replay_valid) begin
      rs_ppn <= replay_ppn;
      rs_bitmap <= replay_bitmap;
      rs_fault <= replay_fault;
    end else begin
      rs_ppn <= lookup_ppn;
      rs_bitmap <= lookup_bitmap;
      rs_fault <= lookup_fault;
    end
  end

  // CREDIT COUNTER
  // Credits are taken when a lookup issues or a replay plans its responses, and a
  // lookup that does not hit gives its credit back from the compare stage.
  // The late release from the compare stage picks one of two sums made early.
  logic [4:0]                               credits_base;
  logic [4:0]                               credits_next;

  assign credits_base = 5'(credits) + 5'(rs_credit) - 5'(reserve);
  assign credits_next = release_credit ? credits_base + 5'd1 : credits_base;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 4'(MERGE_DEPTH);
    else
      credits <= credits_next[3:0];
  end

  // CHECKS
`ifndef SYNTHESIS
  // The checks start once the reset has been low at four edges in a row. The state before it
  // is arbitrary, and so is a reset pipeline's for its first edges, which may pulse the reset.
  logic [2:0]                               reset_edges = '0;
  logic                                     reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_edges <= rst_n ? 3'd0 : (reset_edges == 3'd4) ? 3'd4 : reset_edges + 3'd1;
    if (!rst_n && reset_edges == 3'd3)
      reset_seen <= 1'b1;
  end

  // The sent count shadows the counter and is read by the checks alone.
  logic [4:0]                               unreturned;

  always_ff @(posedge clk) begin
    if (!rst_n)
      unreturned <= '0;
    else
      unreturned <= unreturned + 5'(rs_valid) - 5'(rs_credit);
  end

  credit_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !credits_next[4] && credits_next <= 5'(MERGE_DEPTH))
    else $error("response credit count out of range");
  reserve_without_credit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) 4'(reserve) <= credits)
    else $error("response credit reserved without a credit");
  response_without_credit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) unreturned <= 5'(MERGE_DEPTH))
    else $error("response sent without a credit");
  two_sources: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) 2'(lookup_valid) + 2'(replay_valid) + 2'(replay_repeat) <= 2'd1)
    else $error("two responses in one cycle");
`endif

endmodule
