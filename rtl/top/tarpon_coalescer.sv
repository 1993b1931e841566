// Coalescer of four leader stages, recirculation and the spine launch register.
module tarpon_coalescer
  import tarpon_pkg::*;
#(
  parameter int LANE_GROUPS = LANES
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // REQUEST HEAD
  input  logic                              head_valid,
  input  logic [LANES*VPN_BITS-1:0]         head_vpn,
  input  logic [LANES-1:0]                  head_mask,
  input  logic [WARP_BITS-1:0]              head_warp,
  input  logic [CTX_BITS-1:0]               head_ctx,
  output logic                              head_take,

  // ISSUE
  input  logic                              launch_ok,      // from registers only
  output logic                              launch,         // the launch register takes a warp at this edge

  // SPINE LAUNCH
  output logic [NUM_BANKS*SLOTS-1:0]        lk_valid,
  output logic [SLOTS*CLUSTER_BITS-1:0]     lk_cluster,
  output logic [SLOTS*CTX_BITS-1:0]         lk_ctx,
  output logic [SLOTS*WARP_BITS-1:0]        lk_warp,
  output logic [SLOTS*LANES-1:0]            lk_mask,
  output logic [SLOTS*PAGES-1:0]            lk_pages
);

  localparam int GROUP_LANES = LANES / LANE_GROUPS;
  localparam int PAIRS = LANES * (LANES - 1) / 2;
  localparam int LANE_BITS = LANES * (CLUSTER_BITS + 3);

  // STAGE REGISTERS
  // Stage 0 compares every pair of lanes, stage 1 finds the leader lanes of the first four
  // clusters at once, stage 2 their lanes and clusters, and the launch register (stage 3)
  // their page vectors. The launch register keeps the lanes only for a warp that
  // recirculates, whose warp slot and context it reads from slot 0 of the launch.
  logic [2:0]                               stage_valid_q;
  logic [LANES-1:0][CLUSTER_BITS-1:0]       lane_cluster_q [4];
  logic [LANES-1:0][2:0]                    lane_page_q [4];
  logic [LANES-1:0]                         remain_q [4];           // index 2 and 3 hold the lanes after the pass
  logic [PAIRS-1:0]                         same_q [2];
  logic [WARP_BITS-1:0]                     warp_q [3];
  logic [CTX_BITS-1:0]                      ctx_q [3];
  logic [SLOTS-1:0][LANES-1:0]              first_q;
  logic [SLOTS-1:0][LANES-1:0]              first_lane_q;           // copy of first_q for the clusters
  logic [SLOTS-1:0]                         found_q;
  logic [SLOTS-1:0][LANES-1:0]              match_q;
  logic [SLOTS-1:0][CLUSTER_BITS-1:0]       cluster_q;
  logic [LANE_GROUPS-1:0]                   recirculate_lane_q;     // one copy per lane group
  logic                                     recirculate_q;

  // ENTRY
  logic [LANES-1:0][CLUSTER_BITS-1:0]       entry_cluster;
  logic [LANES-1:0][2:0]                    entry_page;
  logic [LANES-1:0]                         entry_remain;
  logic [PAIRS-1:0]                         entry_same;
  logic                                     entry_valid;
  logic [WARP_BITS-1:0]                     entry_warp;
  logic [CTX_BITS-1:0]                      entry_ctx;

  // LEADERS AND LOOKUPS
  logic [SLOTS-1:0][LANES-1:0]              first;
  logic [SLOTS-1:0]                         found;
  logic                                     more;
  logic [SLOTS-1:0][LANES-1:0]              match;
  logic [LANES-1:0]                         remain_next;
  logic [SLOTS-1:0][CLUSTER_BITS-1:0]       cluster;
  logic [SLOTS-1:0][PAGES-1:0]              pages;
  logic [SLOTS-1:0][BANK_BITS-1:0]          bank;

  // LAUNCH
  logic                                     advance;
  logic [3:0]                               stage_load;
  logic [SLOTS*CLUSTER_BITS-1:0]            launch_cluster;
  logic [SLOTS*CTX_BITS-1:0]                launch_ctx;
  logic [SLOTS*WARP_BITS-1:0]               launch_warp;
  logic [SLOTS*LANES-1:0]                   launch_mask;
  logic [SLOTS*PAGES-1:0]                   launch_pages;

  // STALL
  // The whole coalescer holds while the warp in stage 2 may not launch.
  assign launch = stage_valid_q[2] & launch_ok;
  assign advance = ~stage_valid_q[2] | launch_ok;

  // ENTRY
  // A recirculating warp enters leader 0 ahead of a new request.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (recirculate_lane_q[lane / GROUP_LANES]) begin
        entry_cluster[lane] = lane_cluster_q[3][lane];
        entry_page[lane] = lane_page_q[3][lane];
        entry_remain[lane] = remain_q[3][lane];
      end else begin
        entry_cluster[lane] = head_vpn[lane*VPN_BITS+3 +: CLUSTER_BITS];
        entry_page[lane] = head_vpn[lane*VPN_BITS +: 3];
        entry_remain[lane] = head_mask[lane];
      end
    end
  end

  assign entry_valid = recirculate_q | head_valid;
  assign entry_warp = recirculate_q ? lk_warp[WARP_BITS-1:0] : head_warp;
  assign entry_ctx = recirculate_q ? lk_ctx[CTX_BITS-1:0] : head_ctx;
  assign head_take = advance & ~recirculate_q & head_valid;

  // LANE PAIRS
  // Every pair of lanes is compared once as the warp enters. The leaders and their lanes
  // then come from the pairs alone, without a chain of compares from one leader to the next.
  always_comb begin
    int index;
    index = 0;
    for (int low = 0; low < LANES; low++) begin
      for (int high = low + 1; high < LANES; high++) begin
        entry_same[index] = entry_cluster[low] == entry_cluster[high];
        index++;
      end
    end
  end

  // LEADERS
  tarpon_leader u_leader (
    .remain (remain_q[0]),
    .same   (same_q[0]),
    .first  (first)
  );

  // LANES OF THE LEADERS
  tarpon_leader_match u_match (
    .remain      (remain_q[1]),
    .same        (same_q[1]),
    .first       (first_q),
    .match       (match),
    .remain_next (remain_next)
  );

  // LOOKUPS
  // The clusters are formed beside the matches, the page vectors and banks one stage later.
  // A pass recirculates when lanes are left after it.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_lookup
    assign found[slot] = |first_q[slot];

    tarpon_leader_lookup u_lookup (
      .first        (first_lane_q[slot]),
      .lane_cluster (lane_cluster_q[1]),
      .cluster      (cluster[slot]),
      .match        (match_q[slot]),
      .lane_page    (lane_page_q[2]),
      .pages        (pages[slot])
    );

    assign bank[slot] = bank_of(cluster_q[slot]);
  end

  assign more = |remain_q[2];

  // STAGE ENABLES
  assign stage_load[0] = advance & entry_valid;
  assign stage_load[1] = advance & stage_valid_q[0];
  assign stage_load[2] = advance & stage_valid_q[1];
  assign stage_load[3] = launch;

  // STAGE VALID AND RECIRCULATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
      recirculate_lane_q <= '0;
      recirculate_q <= 1'b0;
    end else if (advance) begin
      stage_valid_q[0] <= entry_valid & (|entry_remain);
      stage_valid_q[1] <= stage_valid_q[0];
      stage_valid_q[2] <= stage_valid_q[1];
      recirculate_lane_q <= {LANE_GROUPS{launch & more}};
      recirculate_q <= launch & more;
    end
  end

  // STAGE 0, LANE PAIRS
  tarpon_gated_register #(
    .WIDTH (LANE_BITS + LANES + PAIRS + WARP_BITS + CTX_BITS)
  ) u_stage_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_load[0]),
    .d       ({entry_cluster, entry_page, entry_remain, entry_same, entry_warp, entry_ctx}),
    .q       ({lane_cluster_q[0], lane_page_q[0], remain_q[0], same_q[0], warp_q[0], ctx_q[0]})
  );

  // STAGE 1, LEADERS
  tarpon_gated_register #(
    .WIDTH (LANE_BITS + LANES + PAIRS + WARP_BITS + CTX_BITS + 2*SLOTS*LANES)
  ) u_stage_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_load[1]),
    .d       ({lane_cluster_q[0], lane_page_q[0], remain_q[0], same_q[0], warp_q[0], ctx_q[0], first, first}),
    .q       ({lane_cluster_q[1], lane_page_q[1], remain_q[1], same_q[1], warp_q[1], ctx_q[1], first_q, first_lane_q})
  );

  // STAGE 2, MATCHES AND CLUSTERS
  tarpon_gated_register #(
    .WIDTH (LANE_BITS + LANES + WARP_BITS + CTX_BITS + SLOTS*(LANES+CLUSTER_BITS) + SLOTS)
  ) u_stage_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_load[2]),
    .d       ({lane_cluster_q[1], lane_page_q[1], remain_next, warp_q[1], ctx_q[1], match, cluster, found}),
    .q       ({lane_cluster_q[2], lane_page_q[2], remain_q[2], warp_q[2], ctx_q[2], match_q, cluster_q, found_q})
  );

  // STAGE 3, SPINE LAUNCH
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      launch_cluster[slot*CLUSTER_BITS +: CLUSTER_BITS] = cluster_q[slot];
      launch_mask[slot*LANES +: LANES] = match_q[slot];
      launch_pages[slot*PAGES +: PAGES] = pages[slot];
      launch_ctx[slot*CTX_BITS +: CTX_BITS] = ctx_q[2];
      launch_warp[slot*WARP_BITS +: WARP_BITS] = warp_q[2];
    end
  end

  tarpon_gated_register #(
    .WIDTH (LANE_BITS + LANES + SLOTS*(CLUSTER_BITS+CTX_BITS+WARP_BITS+LANES+PAGES))
  ) u_stage_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_load[3]),
    .d       ({lane_cluster_q[2], lane_page_q[2], remain_q[2], launch_cluster, launch_ctx, launch_warp, launch_mask, launch_pages}),
    .q       ({lane_cluster_q[3], lane_page_q[3], remain_q[3], lk_cluster, lk_ctx, lk_warp, lk_mask, lk_pages})
  );

  // One valid bit for each bank and slot, cleared at every edge without a launch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= '0;
    end else begin
      for (int target = 0; target < NUM_BANKS; target++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          lk_valid[target*SLOTS+slot] <= launch & found_q[slot] & (bank[slot] == BANK_BITS'(target));
        end
      end
    end
  end

endmodule
