// Cluster of a leader's lookup from its one-hot lane, and its page vector from its lanes.
module tarpon_leader_lookup
  import tarpon_pkg::*;
(
  input  logic [LANES-1:0]                          first,
  input  logic [LANES-1:0][CLUSTER_BITS-1:0]        lane_cluster,
  output logic [CLUSTER_BITS-1:0]                   cluster,
  input  logic [LANES-1:0]                          match,
  input  logic [LANES-1:0][2:0]                     lane_page,
  output logic [PAGES-1:0]                          pages
);

  logic [CLUSTER_BITS-1:0][LANES-1:0]               cluster_terms;
  logic [PAGES-1:0][LANES-1:0]                      page_terms;

  // LEADER'S CLUSTER
  always_comb begin
    for (int bit_index = 0; bit_index < CLUSTER_BITS; bit_index++) begin
      for (int lane = 0; lane < LANES; lane++)
        cluster_terms[bit_index][lane] = first[lane] & lane_cluster[lane][bit_index];
      cluster[bit_index] = |cluster_terms[bit_index];
    end
  end

  // PAGE VECTOR
  always_comb begin
    for (int page = 0; page < PAGES; page++) begin
      for (int lane = 0; lane < LANES; lane++)
        page_terms[page][lane] = match[lane] & (lane_page[lane] == 3'(page));
      pages[page] = |page_terms[page];
    end
  end

endmodule
