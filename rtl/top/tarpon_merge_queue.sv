// Response return register and merge FIFO of one bank.
module tarpon_merge_queue
  import tarpon_pkg::*;
#(
  parameter int RESPONSE_BITS = WARP_BITS + LANES + PPN_BITS + PAGES + 1
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // BANK SIDE
  input  logic                              rs_valid,
  input  logic [RESPONSE_BITS-1:0]          rs_response,
  output logic                              rs_credit,

  // MERGE SIDE
  output logic                              head_valid,
  output logic [RESPONSE_BITS-1:0]          head_response,
  input  logic                              ready_seen,     // the SM took the output register at the last edge
  input  logic                              pop_taken,      // pop if the SM takes the output register
  input  logic                              pop_held,       // pop if it does not
  output logic                              head_next_popped, // head valid after this edge if it pops
  output logic                              head_next_kept, // and if it does not
  output logic                              empty
);

  localparam int INDEX_BITS = $clog2(MERGE_DEPTH);

  logic                                     return_valid_q;
  logic [RESPONSE_BITS-1:0]                 return_response_q;
  logic [RESPONSE_BITS-1:0]                 entry_q [MERGE_DEPTH];
  logic [INDEX_BITS:0]                      write_pointer_q;
  logic [INDEX_BITS:0]                      read_taken_q;   // read pointer if the last edge took the output
  logic [INDEX_BITS:0]                      read_held_q;    // and if it did not
  logic                                     pop_taken_q;
  logic                                     pop_held_q;
  logic [INDEX_BITS:0]                      read_pointer;
  logic [MERGE_DEPTH:1]                     fill_popped_q;  // FIFO entries as a thermometer, if the last edge popped
  logic [MERGE_DEPTH:1]                     fill_kept_q;    // and if it did not
  logic                                     empty_popped_q; // the FIFO empty, kept apart for the head data
  logic                                     empty_kept_q;
  logic                                     popped;
  logic [MERGE_DEPTH+1:0]                   fill;
  logic [MERGE_DEPTH:1]                     fill_popped_next;
  logic [MERGE_DEPTH:1]                     fill_kept_next;
  logic                                     fifo_empty;
  logic                                     return_clk;
  logic [MERGE_DEPTH-1:0]                   entry_write;
  (* keep *) logic [RESPONSE_BITS-1:0]      entry_taken;    // entry at the read pointer if the last edge took the output
  (* keep *) logic [RESPONSE_BITS-1:0]      entry_held;     // and if it did not

  // RETURN REGISTER
  tarpon_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (rs_valid),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk)
    return_response_q <= rs_response;

  // FIFO
  // The return register is written into the FIFO at every edge it is valid. When the
  // FIFO is empty it is also the head, so a response that is popped at once passes
  // through with both pointers moving.
  for (genvar index = 0; index < MERGE_DEPTH; index++) begin : g_entry
    assign entry_write[index] = return_valid_q & (write_pointer_q[INDEX_BITS-1:0] == INDEX_BITS'(index));

    tarpon_gated_register #(
      .WIDTH (RESPONSE_BITS)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (entry_write[index]),
      .d       (return_response_q),
      .q       (entry_q[index])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= 1'b0;
      write_pointer_q <= '0;
    end else begin
      return_valid_q <= rs_valid;
      if (return_valid_q)
        write_pointer_q <= write_pointer_q + 1'b1;
    end
  end

  // READ POINTER
  // The pointer and the pop are registered for both values of sm_rsp_ready at the edge,
  // and the merge's record of that edge picks one, so the late input reaches no logic here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_taken_q <= '0;
      read_held_q <= '0;
      pop_taken_q <= 1'b0;
      pop_held_q <= 1'b0;
    end else begin
      read_taken_q <= read_pointer + (INDEX_BITS+1)'(pop_taken);
      read_held_q <= read_pointer + (INDEX_BITS+1)'(pop_held);
      pop_taken_q <= pop_taken;
      pop_held_q <= pop_held;
    end
  end

  assign read_pointer = ready_seen ? read_taken_q : read_held_q;
  assign popped = ready_seen ? pop_taken_q : pop_held_q;

  // CREDIT
  // A pulse in the cycle after each pop, as from a register. It comes from registers
  // through one multiplexer, well ahead of the bank's setup.
  assign rs_credit = popped;

  // HEAD
  // The number of FIFO entries is registered as a thermometer for both outcomes of the pop,
  // and the pop that took place picks one, so the head and the next head are known without
  // comparing the pointers. A pop takes place only from a valid head.
  assign fill = {1'b0, popped ? fill_popped_q : fill_kept_q, 1'b1};

  always_comb begin
    for (int k = 1; k <= MERGE_DEPTH; k++) begin
      fill_kept_next[k] = return_valid_q ? fill[k-1] : fill[k];
      fill_popped_next[k] = return_valid_q ? fill[k] : fill[k+1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_popped_q <= '0;
      fill_kept_q <= '0;
      empty_popped_q <= 1'b1;
      empty_kept_q <= 1'b1;
    end else begin
      fill_popped_q <= fill_popped_next;
      fill_kept_q <= fill_kept_next;
      empty_popped_q <= ~fill_popped_next[1];
      empty_kept_q <= ~fill_kept_next[1];
    end
  end

  // The head data select drives every bit of the response, so it has flags of its own and
  // its load stays off the choice of the next cycle. The entry is read at both registered
  // pointers, and the record of the edge picks one after the read, so that it passes one
  // multiplexer rather than the pointer's decode and the read. The two reads are kept as
  // nets, so that synthesis does not share them back into one read at a selected pointer.
  assign fifo_empty = popped ? empty_popped_q : empty_kept_q;
  assign head_next_popped = fill_popped_next[1] | rs_valid;
  assign head_next_kept = fill_kept_next[1] | rs_valid;
  assign head_valid = fill[1] | return_valid_q;
  assign entry_taken = entry_q[read_taken_q[INDEX_BITS-1:0]];
  assign entry_held = entry_q[read_held_q[INDEX_BITS-1:0]];
  assign head_response = fifo_empty ? return_response_q : ready_seen ? entry_taken : entry_held;
  assign empty = ~fill[1] & ~return_valid_q;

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
      assert (!(pop_taken || pop_held) || head_valid) else $error("pop of an empty merge FIFO");
      assert (fill[MERGE_DEPTH:1] == MERGE_DEPTH'((1 << (write_pointer_q - read_pointer)) - 1)) else $error("merge FIFO fill count wrong");
      assert (fifo_empty == ~fill[1]) else $error("merge FIFO empty flags differ");
      assert ((write_pointer_q - read_pointer) <= (INDEX_BITS+1)'(MERGE_DEPTH)) else $error("merge FIFO overflow");
      assert (!(return_valid_q && (write_pointer_q - read_pointer) == (INDEX_BITS+1)'(MERGE_DEPTH))) else $error("response beyond the bank's merge credits");
    end
  end
`endif

endmodule
