// Invalidation: drain the bank, then clear all entries, those of one context, or one cluster.
module bank_invalidate
  import tarpon_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // INVALIDATE PORT
  input  logic                              iv_valid,
  input  logic [1:0]                        iv_kind,
  input  logic [CTX_BITS-1:0]               iv_ctx,
  input  logic [CLUSTER_BITS-1:0]           iv_cluster,
  output logic                              iv_done,

  // BANK STATE
  input  logic                              drained,
  output logic                              hold,

  // WAY ARRAY
  output logic                              array_access,
  output logic [SET_BITS-1:0]               array_set,
  input  logic [WAYS-1:0][63:0]             read_data,
  input  logic [WAYS-1:0]                   read_valid,
  output logic                              clear_all,
  output logic [WAYS-1:0]                   clear_ways
);

  localparam int CTX_LSB = PAGES + 1 + PPN_BITS;
  localparam int TAG_LSB = CTX_LSB + CTX_BITS;

  // COMMAND
  logic [1:0]                               kind;
  logic [CTX_BITS-1:0]                      ctx;
  logic [TAG_BITS-1:0]                      tag;
  logic [SET_BITS-1:0]                      cluster_set;

  always_ff @(posedge clk) begin
    if (iv_valid) begin
      kind <= iv_kind;
      ctx <= iv_ctx;
      tag <= iv_cluster[CLUSTER_BITS-1 -: TAG_BITS];
      cluster_set <= iv_cluster[BANK_BITS +: SET_BITS];
    end
  end

  // SEQUENCE
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_DRAIN = 3'd1;
  localparam logic [2:0] STATE_CLEAR_ALL = 3'd2;
  localparam logic [2:0] STATE_SWEEP = 3'd3;
  localparam logic [2:0] STATE_LAST = 3'd4;
  localparam logic [2:0] STATE_DONE = 3'd5;

  logic [2:0]                               state;
  logic                                     drained_seen;
  logic [SET_BITS-1:0]                      sweep_set;
  logic                                     sweep_last;
  logic                                     compare_valid;

  assign sweep_last = kind == IV_CLUSTER || sweep_set == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      drained_seen <= 1'b0;
      compare_valid <= 1'b0;
      iv_done <= 1'b0;
    end else begin
      drained_seen <= drained && state == STATE_DRAIN;
      compare_valid <= state == STATE_SWEEP;
      iv_done <= state == STATE_DONE;
      case (state)
        STATE_IDLE: begin
          if (iv_valid)
            state <= STATE_DRAIN;
        end
        STATE_DRAIN: begin
          if (drained_seen) begin
            if (kind == IV_ALL)
              state <= STATE_CLEAR_ALL;
            else if (kind == IV_CONTEXT || kind == IV_CLUSTER)
              state <= STATE_SWEEP;
            else
              state <= STATE_DONE;
          end
        end
        STATE_CLEAR_ALL: state <= STATE_DONE;
        STATE_SWEEP: begin
          if (sweep_last)
            state <= STATE_LAST;
        end
        STATE_LAST: state <= STATE_DONE;
        default: state <= STATE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_DRAIN)
      sweep_set <= (kind == IV_CLUSTER) ? cluster_set : '0;
    else if (state == STATE_SWEEP)
      sweep_set <= sweep_set + 1'b1;
  end

  assign hold = state != STATE_IDLE && state != STATE_DRAIN;

  // CLEAR
  // The entry omits the bank bits, so a cluster command is matched on tag, set and
  // context in every bank. A bank other than the cluster's own can lose the one entry
  // that shares them, which costs a walk and never keeps a stale translation.
  logic [WAYS-1:0]                          context_match;
  logic [WAYS-1:0]                          cluster_match;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      context_match[w] = read_valid[w] && read_data[w][CTX_LSB +: CTX_BITS] == ctx;
      cluster_match[w] = context_match[w] && read_data[w][TAG_LSB +: TAG_BITS] == tag;
    end
  end

  assign array_access = state == STATE_SWEEP;
  assign array_set = sweep_set;
  assign clear_all = state == STATE_CLEAR_ALL;
  assign clear_ways = !compare_valid ? '0 : (kind == IV_CONTEXT) ? context_match : cluster_match;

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

  command_while_busy: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !iv_valid || (state == STATE_IDLE))
    else $error("invalidation while one is running");
`endif

endmodule
