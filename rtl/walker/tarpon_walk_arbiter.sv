// Round-robin arbiter that grants the first request at or after the rotating pointer.
module tarpon_walk_arbiter #(
  parameter int WIDTH = 8,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [WIDTH-1:0]      request,
  input  logic                  advance,        // the grant was used this cycle
  output logic                  any,
  output logic [WIDTH-1:0]      grant,          // one-hot
  output logic [INDEX_BITS-1:0] grant_index
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]         upper_mask;         // requests above the last grant
  logic [WIDTH-1:0]         upper_request;
  logic [WIDTH-1:0]         chosen;
  logic [LEVELS:0][WIDTH-1:0] lower;

  // GRANT
  // The lowest upper request wins, or else the lowest request, so every requester waits at
  // most WIDTH - 1 grants. A prefix OR tree marks the requests that have one below them.
  assign upper_request = request & upper_mask;
  assign chosen = (upper_request != '0) ? upper_request : request;
  assign any = request != '0;

  always_comb begin
    lower[0] = {chosen[WIDTH-2:0], 1'b0};
    for (int level = 0; level < LEVELS; level++) begin
      for (int index = 0; index < WIDTH; index++) begin
        if (index >= (1 << level))
          lower[level+1][index] = lower[level][index] | lower[level][index-(1<<level)];
        else
          lower[level+1][index] = lower[level][index];
      end
    end
  end

  assign grant = chosen & ~lower[LEVELS];

  always_comb begin
    grant_index = '0;
    for (int index = 0; index < WIDTH; index++) begin
      if (grant[index])
        grant_index = grant_index | INDEX_BITS'(index);
    end
  end

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      upper_mask <= '0;
    else if (advance && any)
      upper_mask <= lower[LEVELS];
  end

endmodule
