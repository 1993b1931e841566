// Rotating-priority choice of up to four bank responses for the response slots.
module tarpon_merge_select
  import tarpon_pkg::*;
(
  input  logic [NUM_BANKS-1:0]                  request,
  input  logic [NUM_BANKS-1:0][NUM_BANKS-1:0]   ahead,          // set where other goes ahead of target
  output logic [SLOTS-1:0][NUM_BANKS-1:0]       grant,          // bank to slot
  output logic [NUM_BANKS-1:0]                  granted,
  output logic [NUM_BANKS-1:0]                  passed          // the first requesting bank left out
);

  localparam int RANK_BITS = $clog2(NUM_BANKS) + 1;

  logic [NUM_BANKS-1:0][RANK_BITS-1:0]          rank;

  // RANK IN PRIORITY ORDER
  always_comb begin
    for (int target = 0; target < NUM_BANKS; target++) begin
      rank[target] = '0;
      for (int other = 0; other < NUM_BANKS; other++) begin
        if (other != target)
          rank[target] = rank[target] + RANK_BITS'(request[other] & ahead[other][target]);
      end
    end
  end

  // GRANTS
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int target = 0; target < NUM_BANKS; target++)
        grant[slot][target] = request[target] & (rank[target] == RANK_BITS'(slot));
    end
    for (int target = 0; target < NUM_BANKS; target++) begin
      granted[target] = request[target] & (rank[target] < RANK_BITS'(SLOTS));
      passed[target] = request[target] & (rank[target] == RANK_BITS'(SLOTS));
    end
  end

endmodule
