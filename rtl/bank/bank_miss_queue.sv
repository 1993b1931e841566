// Short queue of lookups that missed, ahead of the pending-walk table.
module bank_miss_queue
  import tarpon_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // FROM THE COMPARE STAGE
  input  logic                              load,             // compare stage valid, early
  input  logic                              push,             // the lookup has pages left, late
  input  logic [CLUSTER_BITS-1:0]           push_cluster,
  input  logic [CTX_BITS-1:0]               push_ctx,
  input  logic [WARP_BITS-1:0]              push_warp,
  input  logic [LANES-1:0]                  push_mask,
  input  logic [PAGES-1:0]                  push_pages,

  // HEAD
  output logic                              head_valid,
  output logic [CLUSTER_BITS-1:0]           head_cluster,
  output logic [CTX_BITS-1:0]               head_ctx,
  output logic [WARP_BITS-1:0]              head_warp,
  output logic [LANES-1:0]                  head_mask,
  output logic [PAGES-1:0]                  head_pages,
  input  logic                              pop,

  output logic [1:0]                        count
);

  localparam int LOOKUP_BITS = CLUSTER_BITS + CTX_BITS + WARP_BITS + LANES + PAGES;

  logic [DEPTH-1:0][LOOKUP_BITS-1:0]        entry;
  logic [LOOKUP_BITS-1:0]                   incoming;
  logic                                     queue_clk;

  assign incoming = {push_cluster, push_ctx, push_warp, push_mask, push_pages};

  // ENTRIES
  // Entry 0 is the head and the entries shift down on a pop, so the pending-walk CAM
  // starts from a flop. Every compared lookup is written behind the last entry, and the
  // count moves only for a miss, so the late miss decision reaches no clock gate.
  tarpon_clock_gate u_gate (
    .clk         (clk),
    .enable      (load || pop),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (pop) begin
        if (load && 2'(j + 1) == count)
          entry[j] <= incoming;
        else if (j < DEPTH - 1)
          entry[j] <= entry[(j + 1) % DEPTH];
      end else if (load && 2'(j) == count) begin
        entry[j] <= incoming;
      end
    end
  end

  // COUNT
  // The late push picks one of two counts made early.
  logic [1:0]                               count_popped;

  assign count_popped = count - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= push ? count_popped + 2'd1 : count_popped;
  end

  // HEAD
  assign head_valid = (count != '0);
  assign {head_cluster, head_ctx, head_warp, head_mask, head_pages} = entry[0];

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

  miss_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !load || (count < 2'(DEPTH)))
    else $error("miss queue overflow");
  miss_underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !pop || head_valid)
    else $error("miss queue popped while empty");
`endif

endmodule
