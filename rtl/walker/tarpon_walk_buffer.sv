// Two-entry walk request buffer of one bank.
module tarpon_walk_buffer #(
  parameter int WIDTH = 47
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [1:0][WIDTH-1:0] entry;
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            count;

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= push_data;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push)
        write_pointer <= ~write_pointer;
      if (pop)
        read_pointer <= ~read_pointer;
      count <= count + 2'(push) - 2'(pop);
    end
  end

  assign head_valid = count != 2'd0;
  assign head_data = entry[read_pointer];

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

  // The bank holds one credit per entry, so a push into a full buffer is a credit fault.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && count == 2'd2));
      assert (!(pop && count == 2'd0));
    end
  end
`endif

endmodule
