// Lookup issue to the way SRAMs, tag compare and hit response, with the rest passed on as a miss.
module bank_lookup_pipeline
  import tarpon_pkg::*;
#(
  parameter int MISS_DEPTH = 3
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // QUEUE HEAD
  input  logic                              head_valid,
  input  logic [CLUSTER_BITS-1:0]           head_cluster,
  input  logic [CTX_BITS-1:0]               head_ctx,
  input  logic [WARP_BITS-1:0]              head_warp,
  input  logic [LANES-1:0]                  head_mask,
  input  logic [PAGES-1:0]                  head_pages,
  input  logic [SET_BITS-1:0]               head_set,
  output logic                              head_taken,

  // ISSUE CONDITIONS
  input  logic                              hold,             // a fill or an invalidation owns the arrays
  input  logic [3:0]                        response_credits,
  input  logic [1:0]                        miss_count,

  // WAY ARRAY
  output logic                              array_access,
  output logic [SET_BITS-1:0]               array_set,
  input  logic [WAYS-1:0][63:0]             read_data,
  input  logic [WAYS-1:0]                   read_valid,
  output logic                              touch,
  output logic [SET_BITS-1:0]               touch_set,
  output logic [1:0]                        touch_way,

  // HIT RESPONSE
  output logic                              hit_valid,
  output logic [WARP_BITS-1:0]              hit_warp,
  output logic [LANES-1:0]                  hit_mask,
  output logic [PPN_BITS-1:0]               hit_ppn,
  output logic [PAGES-1:0]                  hit_bitmap,
  output logic                              hit_fault,
  output logic                              credit_release,   // the reserved response credit was not used

  // MISS
  output logic                              compare_valid,
  output logic [CLUSTER_BITS-1:0]           compare_cluster,
  output logic                              miss_push,
  output logic [CTX_BITS-1:0]               miss_ctx,
  output logic [WARP_BITS-1:0]              miss_warp,
  output logic [LANES-1:0]                  miss_mask,
  output logic [PAGES-1:0]                  miss_pages
);

  localparam int RUN_LSB = 0;
  localparam int WRITE_BIT = PAGES;
  localparam int PPN_LSB = WRITE_BIT + 1;
  localparam int CTX_LSB = PPN_LSB + PPN_BITS;
  localparam int TAG_LSB = CTX_LSB + CTX_BITS;

  // ISSUE
  // Every condition is a register, so a lookup that reaches an empty queue goes on to
  // the SRAM address in the same cycle. The miss queue and a response credit are
  // reserved at issue, so the compare stage never waits.
  logic                                     room_for_miss;

  assign room_for_miss = (3'(miss_count) + 3'(compare_valid)) < 3'(MISS_DEPTH);
  assign head_taken = head_valid && !hold && response_credits != '0 && room_for_miss;

  assign array_access = head_taken;
  assign array_set = head_set;

  // COMPARE STAGE REGISTER
  logic                                     stage_clk;
  logic [CTX_BITS-1:0]                      compare_ctx;
  logic [WARP_BITS-1:0]                     compare_warp;
  logic [LANES-1:0]                         compare_mask;
  logic [PAGES-1:0]                         compare_pages;

  always_ff @(posedge clk) begin
    if (!rst_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= head_taken;
  end

  tarpon_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (head_taken),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    compare_cluster <= head_cluster;
    compare_ctx <= head_ctx;
    compare_warp <= head_warp;
    compare_mask <= head_mask;
    compare_pages <= head_pages;
  end

  // TAG COMPARE
  logic [TAG_BITS-1:0]                      compare_tag;
  logic [WAYS-1:0]                          way_match;
  logic [WAYS-1:0]                          way_hit;
  logic [PAGES-1:0]                         match_run;
  logic [PAGES-1:0]                         hit_run;
  logic [PPN_BITS-1:0]                      hit_base;
  logic                                     hit_write;

  assign compare_tag = compare_cluster[CLUSTER_BITS-1 -: TAG_BITS];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_match[w] = read_valid[w]
                     && read_data[w][TAG_LSB +: TAG_BITS] == compare_tag
                     && read_data[w][CTX_LSB +: CTX_BITS] == compare_ctx;
      way_hit[w] = way_match[w] && (read_data[w][RUN_LSB +: PAGES] & compare_pages) != '0;
    end
  end

  // WAY SELECT
  always_comb begin
    match_run = '0;
    hit_run = '0;
    hit_base = '0;
    hit_write = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      match_run = match_run | (way_match[w] ? read_data[w][RUN_LSB +: PAGES] : '0);
      hit_run = hit_run | (way_hit[w] ? read_data[w][RUN_LSB +: PAGES] : '0);
      hit_base = hit_base | (way_hit[w] ? read_data[w][PPN_LSB +: PPN_BITS] : '0);
      hit_write = hit_write | (way_hit[w] && read_data[w][WRITE_BIT]);
    end
  end

  // HIT RESPONSE
  assign hit_valid = compare_valid && way_hit != '0;
  assign hit_warp = compare_warp;
  assign hit_mask = compare_mask;
  assign hit_ppn = hit_base;
  assign hit_bitmap = hit_run & compare_pages;
  assign hit_fault = !hit_write;
  assign credit_release = compare_valid && way_hit == '0;

  assign touch = hit_valid;
  assign touch_set = compare_cluster[BANK_BITS +: SET_BITS];
  assign touch_way = {way_hit[3] || way_hit[2], way_hit[3] || way_hit[1]};

  // MISS
  assign miss_pages = compare_pages & ~match_run;
  assign miss_push = compare_valid && miss_pages != '0;
  assign miss_ctx = compare_ctx;
  assign miss_warp = compare_warp;
  assign miss_mask = compare_mask;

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

  two_entries: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !compare_valid || ((way_match & (way_match - 1'b1)) == '0))
    else $error("two ways hold one cluster and context");
`endif

endmodule
