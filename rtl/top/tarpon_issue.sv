// Lookup credits of the banks and the registered launch flag.
module tarpon_issue
  import tarpon_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // LAUNCH
  input  logic                              issue_hold,     // from the invalidation sequencer
  input  logic                              launch,         // a warp is launched at this edge
  input  logic [NUM_BANKS*SLOTS-1:0]        lk_valid,       // launch register
  output logic                              launch_ok,

  // BANK CREDITS
  input  logic [NUM_BANKS-1:0]              lk_credit
);

  localparam int CREDIT_BITS = $clog2(LOOKUP_QUEUE_DEPTH) + 1;

  logic [NUM_BANKS-1:0]                     credit_return_q;
  logic [NUM_BANKS-1:0][CREDIT_BITS-1:0]    credit_q;
  logic [NUM_BANKS-1:0][CREDIT_BITS:0]      credit_next;
  logic [NUM_BANKS-1:0][2:0]                launched;
  logic [NUM_BANKS-1:0]                     room_one;
  logic [NUM_BANKS-1:0]                     room_two;
  logic                                     room_q;
  logic                                     hold_q;

  // CREDIT AND HOLD FLOPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
      hold_q <= 1'b0;
    end else begin
      credit_return_q <= lk_credit;
      hold_q <= issue_hold;
    end
  end

  // CREDIT COUNTERS
  // The launch register is taken off at the edge after it loads.
  always_comb begin
    for (int target = 0; target < NUM_BANKS; target++) begin
      launched[target] = '0;
      for (int slot = 0; slot < SLOTS; slot++)
        launched[target] = launched[target] + 3'(lk_valid[target*SLOTS+slot]);
      credit_next[target] = (CREDIT_BITS+1)'(credit_q[target]) + (CREDIT_BITS+1)'(credit_return_q[target]) - (CREDIT_BITS+1)'(launched[target]);
      room_one[target] = credit_next[target] >= (CREDIT_BITS+1)'(SLOTS);
      room_two[target] = credit_next[target] >= (CREDIT_BITS+1)'(2 * SLOTS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int target = 0; target < NUM_BANKS; target++)
        credit_q[target] <= CREDIT_BITS'(LOOKUP_QUEUE_DEPTH);
    end else begin
      for (int target = 0; target < NUM_BANKS; target++)
        credit_q[target] <= credit_next[target][CREDIT_BITS-1:0];
    end
  end

  // LAUNCH FLAG
  // The flag allows the launch at the next edge. A launch at this edge is not yet in
  // the launch register, so four more credits are kept back for it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      room_q <= 1'b0;
    else if (launch)
      room_q <= &room_two;
    else
      room_q <= &room_one;
  end

  assign launch_ok = room_q & ~hold_q;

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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int target = 0; target < NUM_BANKS; target++) begin
        assert (!credit_next[target][CREDIT_BITS]) else $error("lookup credits of bank %0d below zero", target);
        assert (credit_next[target] <= (CREDIT_BITS+1)'(LOOKUP_QUEUE_DEPTH)) else $error("lookup credits of bank %0d above the queue depth", target);
      end
    end
  end
`endif

endmodule
