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
  input  logic                              pop,            // late, from sm_rsp_ready
  output logic                              empty
);

  localparam int INDEX_BITS = $clog2(MERGE_DEPTH);

  logic                                     return_valid_q;
  logic [RESPONSE_BITS-1:0]                 return_response_q;
  logic [RESPONSE_BITS-1:0]                 entry_q [MERGE_DEPTH];
  logic [INDEX_BITS:0]                      write_pointer_q;
  logic [INDEX_BITS:0]                      read_pointer_q;
  logic                                     fifo_empty;
  logic                                     return_clk;
  logic [MERGE_DEPTH-1:0]                   entry_write;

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
      read_pointer_q <= '0;
      rs_credit <= 1'b0;
    end else begin
      return_valid_q <= rs_valid;
      if (return_valid_q)
        write_pointer_q <= write_pointer_q + 1'b1;
      if (pop)
        read_pointer_q <= read_pointer_q + 1'b1;
      rs_credit <= pop;
    end
  end

  // HEAD
  assign fifo_empty = write_pointer_q == read_pointer_q;
  assign head_valid = ~fifo_empty | return_valid_q;
  assign head_response = fifo_empty ? return_response_q : entry_q[read_pointer_q[INDEX_BITS-1:0]];
  assign empty = fifo_empty & ~return_valid_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!pop || head_valid) else $error("pop of an empty merge FIFO");
      assert ((write_pointer_q - read_pointer_q) <= (INDEX_BITS+1)'(MERGE_DEPTH)) else $error("merge FIFO overflow");
      assert (!(return_valid_q && (write_pointer_q - read_pointer_q) == (INDEX_BITS+1)'(MERGE_DEPTH))) else $error("response beyond the bank's merge credits");
    end
  end

endmodule
