// Lowest set bit of a vector, as one-hot and as an index, in logarithmic depth.
module bank_first_one #(
  parameter int WIDTH = 32,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]                  request,
  output logic                              any,
  output logic [WIDTH-1:0]                  first,
  output logic [INDEX_BITS-1:0]             index
);

  // PREFIX OR
  // below[i] is set when a bit under i is set, built by doubling spans.
  logic [WIDTH-1:0]                         below;

  always_comb begin
    below = request << 1;
    for (int span = 1; span < WIDTH; span = span * 2)
      below = below | (below << span);
  end

  assign first = request & ~below;
  assign any = request != '0;

  // INDEX
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++)
      index = index | (first[i] ? INDEX_BITS'(i) : '0);
  end

endmodule
