// Drain-first invalidation sequencer.
module tarpon_invalidation
  import tarpon_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // COMMAND
  input  logic                    start,
  input  logic [1:0]              start_kind,
  input  logic [CTX_BITS-1:0]     start_ctx,
  input  logic [CLUSTER_BITS-1:0] start_cluster,
  output logic                    busy,

  // BANKS
  output logic                    iv_valid,
  output logic [1:0]              iv_kind,
  output logic [CTX_BITS-1:0]     iv_ctx,
  output logic [CLUSTER_BITS-1:0] iv_cluster,
  input  logic [NUM_BANKS-1:0]    iv_done,

  // WALKER AND RESPONSE PATH
  output logic                    cache_flush,
  input  logic                    walker_idle,
  input  logic                    path_idle
);

  // Lookups launched before the hold are on the spine for at most four cycles, and the
  // responses of drained banks need as long to reach the merge FIFOs. Both waits take eight
  // to leave room for added spine registers.
  localparam int SETTLE_CYCLES = 8;
  localparam int DRAIN_CYCLES = 8;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SETTLE = 3'd1;
  localparam logic [2:0] COLLECT = 3'd2;
  localparam logic [2:0] FLUSH = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;

  logic [2:0]           state;
  logic [3:0]           count;
  logic [NUM_BANKS-1:0] banks_done;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      iv_valid <= 1'b0;
      cache_flush <= 1'b0;
      count <= '0;
      banks_done <= '0;
    end else begin
      iv_valid <= 1'b0;
      cache_flush <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            count <= 4'(SETTLE_CYCLES - 1);
            state <= SETTLE;
          end
        end
        SETTLE: begin
          count <= count - 4'd1;
          if (count == '0) begin
            iv_valid <= 1'b1;
            banks_done <= '0;
            state <= COLLECT;
          end
        end
        COLLECT: begin
          banks_done <= banks_done | iv_done;
          if ((banks_done | iv_done) == '1)
            state <= FLUSH;
        end
        FLUSH: begin
          if (walker_idle) begin
            cache_flush <= 1'b1;
            count <= 4'(DRAIN_CYCLES - 1);
            state <= DRAIN;
          end
        end
        default: begin
          if (count != '0)
            count <= count - 4'd1;
          if (count == '0 && path_idle) begin
            busy <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // COMMAND
  // The command stays on the bus until the sequence ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iv_kind <= '0;
      iv_ctx <= '0;
      iv_cluster <= '0;
    end else if (start && state == IDLE) begin
      iv_kind <= start_kind;
      iv_ctx <= start_ctx;
      iv_cluster <= start_cluster;
    end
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

  // A bank reports done once for each command, and only after the command was sent.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!start || state == IDLE);
      assert ((iv_done & ~({NUM_BANKS{state == COLLECT}} & ~banks_done)) == '0);
    end
  end
`endif

endmodule
