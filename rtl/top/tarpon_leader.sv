// Leader lanes of one coalescer pass: the first lane of each of the first four clusters.
module tarpon_leader
  import tarpon_pkg::*;
#(
  parameter int PAIRS = LANES * (LANES - 1) / 2
) (
  input  logic [LANES-1:0]                          remain,
  input  logic [PAIRS-1:0]                          same,           // lane pairs on one cluster, upper triangle by rows
  output logic [SLOTS-1:0][LANES-1:0]               first           // leader lane of each slot, one-hot or zero
);

  localparam int LEVELS = $clog2(LANES);
  localparam int COUNT = SLOTS;

  typedef logic [COUNT:0] count_t;                  // bit k: at least k lanes, bit 0 always set

  logic [LANES-1:0][LANES-1:0]                      column;
  logic [LANES-1:0]                                 shared;
  logic [LANES-1:0]                                 lead;
  count_t                                           prefix [LEVELS+1][LANES];
  count_t                                           below [LANES];

  // PAIR COLUMNS
  // Column high has a bit for every lane below it that shares its cluster.
  always_comb begin
    int index;
    index = 0;
    column = '0;
    for (int low = 0; low < LANES; low++) begin
      for (int high = low + 1; high < LANES; high++) begin
        column[high][low] = same[index];
        index++;
      end
    end
  end

  // FIRST LANE OF EACH CLUSTER
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lead
    assign shared[lane] = |(remain & column[lane]);
  end

  assign lead = remain & ~shared;

  // LEADS BELOW EACH LANE
  // A parallel prefix of thermometer counts that stop at COUNT, so the slot of every lead
  // is known after LEVELS additions.
  function automatic count_t add_counts(input count_t low, input count_t high);
    count_t sum;
    sum = '0;
    for (int k = 0; k <= COUNT; k++) begin
      for (int part = 0; part <= k; part++)
        sum[k] = sum[k] | (low[part] & high[k-part]);
    end
    return sum;
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      prefix[0][lane] = {{(COUNT-1){1'b0}}, lead[lane], 1'b1};
    for (int level = 1; level <= LEVELS; level++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane >= (1 << (level - 1)))
          prefix[level][lane] = add_counts(prefix[level-1][lane - (1 << (level - 1))], prefix[level-1][lane]);
        else
          prefix[level][lane] = prefix[level-1][lane];
      end
    end
    below[0] = count_t'(1);
    for (int lane = 1; lane < LANES; lane++)
      below[lane] = prefix[LEVELS][lane-1];
  end

  // LEADERS
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int lane = 0; lane < LANES; lane++)
        first[slot][lane] = lead[lane] & below[lane][slot] & ~below[lane][slot+1];
    end
  end

endmodule
