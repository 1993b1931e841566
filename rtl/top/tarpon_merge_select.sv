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

  localparam int HALF = NUM_BANKS / 2;
  localparam int COUNT = SLOTS + 1;

  logic [NUM_BANKS-1:0][NUM_BANKS-1:0]          ahead_request;
  logic [NUM_BANKS-1:0][HALF:0]                 low_count;
  logic [NUM_BANKS-1:0][HALF:0]                 high_count;
  logic [NUM_BANKS-1:0][COUNT:0]                at_least;

  // REQUESTS AHEAD
  always_comb begin
    for (int target = 0; target < NUM_BANKS; target++) begin
      for (int other = 0; other < NUM_BANKS; other++)
        ahead_request[target][other] = (other != target) & request[other] & ahead[other][target];
    end
  end

  // RANK AS A THERMOMETER
  // Bit k of a count is set when at least k of its banks are ahead. Each half is counted
  // alone and the halves are joined, which is shallower than a sum of the whole.
  always_comb begin
    for (int target = 0; target < NUM_BANKS; target++) begin
      low_count[target] = '0;
      high_count[target] = '0;
      low_count[target][0] = 1'b1;
      high_count[target][0] = 1'b1;
      for (int other = 0; other < HALF; other++) begin
        for (int k = HALF; k > 0; k--)
          low_count[target][k] = low_count[target][k] | (low_count[target][k-1] & ahead_request[target][other]);
      end
      for (int other = HALF; other < NUM_BANKS; other++) begin
        for (int k = HALF; k > 0; k--)
          high_count[target][k] = high_count[target][k] | (high_count[target][k-1] & ahead_request[target][other]);
      end
      for (int k = 0; k <= COUNT; k++) begin
        at_least[target][k] = 1'b0;
        for (int low = 0; low <= HALF; low++) begin
          if (k - low >= 0 && k - low <= HALF)
            at_least[target][k] = at_least[target][k] | (low_count[target][low] & high_count[target][k-low]);
        end
      end
    end
  end

  // GRANTS
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int target = 0; target < NUM_BANKS; target++)
        grant[slot][target] = request[target] & at_least[target][slot] & ~at_least[target][slot+1];
    end
    for (int target = 0; target < NUM_BANKS; target++) begin
      granted[target] = request[target] & ~at_least[target][SLOTS];
      passed[target] = request[target] & at_least[target][SLOTS] & ~at_least[target][SLOTS+1];
    end
  end

endmodule
