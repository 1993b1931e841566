// Coalescer leader that picks the first remaining lane and every remaining lane on its cluster.
module tarpon_leader
  import tarpon_pkg::*;
(
  input  logic [LANES-1:0]                          remain,
  input  logic [LANES-1:0][CLUSTER_BITS-1:0]        lane_cluster,
  input  logic [LANES-1:0][2:0]                     lane_page,
  input  logic [LANES-1:0][BANK_BITS-1:0]           lane_bank,
  output logic                                      found,
  output logic [CLUSTER_BITS-1:0]                   cluster,
  output logic [BANK_BITS-1:0]                      bank,
  output logic [LANES-1:0]                          match,
  output logic [PAGES-1:0]                          pages,
  output logic [LANES-1:0]                          remain_next,
  output logic                                      more            // lanes left after this leader
);

  localparam int LEVELS = $clog2(LANES);
  localparam int NODE_BITS = BANK_BITS + CLUSTER_BITS;

  logic [LEVELS:0][LANES-1:0]                       any;
  logic [LEVELS:0][LANES-1:0][NODE_BITS-1:0]        node;
  logic [PAGES-1:0][LANES-1:0]                      page_terms;

  // PRIORITY PICK
  // A tree of 2:1 multiplexers takes the lower half whenever it holds a remaining
  // lane. Each select is the OR of a subtree, which is ready before the data that it
  // steers, so the leader's cluster arrives after about one gate a level.
  assign any[0] = remain;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_leaf
    assign node[0][lane] = {lane_bank[lane], lane_cluster[lane]};
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar index = 0; index < (LANES >> level); index++) begin : g_node
      assign any[level][index] = any[level-1][2*index] | any[level-1][2*index+1];
      assign node[level][index] = any[level-1][2*index] ? node[level-1][2*index] : node[level-1][2*index+1];
    end

    assign any[level][LANES-1:(LANES >> level)] = '0;
    assign node[level][LANES-1:(LANES >> level)] = '0;
  end

  assign found = any[LEVELS][0];
  assign cluster = node[LEVELS][0][CLUSTER_BITS-1:0];
  assign bank = node[LEVELS][0][NODE_BITS-1:CLUSTER_BITS];

  // CLUSTER COMPARE
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      match[lane] = remain[lane] & (lane_cluster[lane] == cluster);
  end

  assign remain_next = remain & ~match;
  assign more = |remain_next;

  // PAGE VECTOR
  always_comb begin
    for (int page = 0; page < PAGES; page++) begin
      for (int lane = 0; lane < LANES; lane++)
        page_terms[page][lane] = match[lane] & (lane_page[lane] == 3'(page));
      pages[page] = |page_terms[page];
    end
  end

endmodule
