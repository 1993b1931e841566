// Lanes that share the cluster of each leader of a pass, and the lanes left for the next pass.
module tarpon_leader_match
  import tarpon_pkg::*;
#(
  parameter int PAIRS = LANES * (LANES - 1) / 2
) (
  input  logic [LANES-1:0]                          remain,
  input  logic [PAIRS-1:0]                          same,           // lane pairs on one cluster, upper triangle by rows
  input  logic [SLOTS-1:0][LANES-1:0]               first,          // leader lane of each slot, one-hot or zero
  output logic [SLOTS-1:0][LANES-1:0]               match,
  output logic [LANES-1:0]                          remain_next
);

  logic [LANES-1:0][LANES-1:0]                      column;
  logic [LANES-1:0]                                 matched;

  // PAIR COLUMNS
  // Column high has a bit for every lane at or below it that shares its cluster.
  always_comb begin
    int index;
    index = 0;
    column = '0;
    for (int low = 0; low < LANES; low++) begin
      column[low][low] = 1'b1;
      for (int high = low + 1; high < LANES; high++) begin
        column[high][low] = same[index];
        index++;
      end
    end
  end

  // LANES OF EACH LEADER
  always_comb begin
    matched = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int lane = 0; lane < LANES; lane++)
        match[slot][lane] = remain[lane] & |(first[slot] & column[lane]);
      matched = matched | match[slot];
    end
  end

  assign remain_next = remain & ~matched;

endmodule
