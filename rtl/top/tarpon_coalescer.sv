// Coalescer of four leader stages, recirculation and the spine launch register.
module tarpon_coalescer
  import tarpon_pkg::*;
#(
  parameter int LANE_GROUPS = 4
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
  localparam int LOOKUP_BITS = 1 + BANK_BITS + CLUSTER_BITS + LANES + PAGES;

  // LEADER STAGE REGISTERS
  // Index k holds the warp after leader k. Index 3 is the launch register.
  logic [2:0]                               stage_valid_q;
  logic [LANES-1:0][CLUSTER_BITS-1:0]       lane_cluster_q [4];
  logic [LANES-1:0][2:0]                    lane_page_q [4];
  logic [LANES-1:0][BANK_BITS-1:0]          lane_bank_q [4];
  logic [LANES-1:0]                         remain_q [4];
  logic [WARP_BITS-1:0]                     warp_q [4];
  logic [CTX_BITS-1:0]                      ctx_q [4];
  logic [LOOKUP_BITS-1:0]                   stage_0_lookup_q;
  logic [1:0][LOOKUP_BITS-1:0]              stage_1_lookup_q;
  logic [2:0][LOOKUP_BITS-1:0]              stage_2_lookup_q;
  logic [LANE_GROUPS-1:0]                   recirculate_lane_q;     // one copy per lane group
  logic                                     recirculate_q;

  // LEADER INPUTS AND RESULTS
  logic [LANES-1:0]                         leader_remain [4];
  logic [LANES-1:0][CLUSTER_BITS-1:0]       leader_cluster_in [4];
  logic [LANES-1:0][2:0]                    leader_page_in [4];
  logic [LANES-1:0][BANK_BITS-1:0]          leader_bank_in [4];
  logic [3:0]                               found;
  logic [CLUSTER_BITS-1:0]                  cluster [4];
  logic [BANK_BITS-1:0]                     bank [4];
  logic [LANES-1:0]                         match [4];
  logic [PAGES-1:0]                         pages [4];
  logic [LANES-1:0]                         remain_next [4];
  logic [3:0]                               more;
  logic [LOOKUP_BITS-1:0]                   lookup [4];

  logic                                     advance;
  logic                                     entry_valid;
  logic [WARP_BITS-1:0]                     entry_warp;
  logic [CTX_BITS-1:0]                      entry_ctx;
  logic [3:0]                               stage_load;
  logic [SLOTS-1:0][LOOKUP_BITS-1:0]        launch_lookup;
  logic [SLOTS*CLUSTER_BITS-1:0]            launch_cluster;
  logic [SLOTS*CTX_BITS-1:0]                launch_ctx;
  logic [SLOTS*WARP_BITS-1:0]               launch_warp;
  logic [SLOTS*LANES-1:0]                   launch_mask;
  logic [SLOTS*PAGES-1:0]                   launch_pages;

  // STALL
  // The whole coalescer holds while the warp in stage 2 may not launch.
  assign launch = stage_valid_q[2] & launch_ok;
  assign advance = ~stage_valid_q[2] | launch_ok;

  // LEADER INPUTS
  // A recirculating warp enters leader 0 ahead of a new request.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (recirculate_lane_q[lane / GROUP_LANES]) begin
        leader_cluster_in[0][lane] = lane_cluster_q[3][lane];
        leader_page_in[0][lane] = lane_page_q[3][lane];
        leader_bank_in[0][lane] = lane_bank_q[3][lane];
        leader_remain[0][lane] = remain_q[3][lane];
      end else begin
        leader_cluster_in[0][lane] = head_vpn[lane*VPN_BITS+3 +: CLUSTER_BITS];
        leader_page_in[0][lane] = head_vpn[lane*VPN_BITS +: 3];
        leader_bank_in[0][lane] = bank_of(head_vpn[lane*VPN_BITS+3 +: CLUSTER_BITS]);
        leader_remain[0][lane] = head_mask[lane];
      end
    end
    for (int stage = 1; stage < 4; stage++) begin
      leader_cluster_in[stage] = lane_cluster_q[stage-1];
      leader_page_in[stage] = lane_page_q[stage-1];
      leader_bank_in[stage] = lane_bank_q[stage-1];
      leader_remain[stage] = remain_q[stage-1];
    end
  end

  assign entry_valid = recirculate_q | head_valid;
  assign entry_warp = recirculate_q ? warp_q[3] : head_warp;
  assign entry_ctx = recirculate_q ? ctx_q[3] : head_ctx;
  assign head_take = advance & ~recirculate_q & head_valid;

  // LEADERS
  for (genvar stage = 0; stage < 4; stage++) begin : g_leader
    tarpon_leader u_leader (
      .remain       (leader_remain[stage]),
      .lane_cluster (leader_cluster_in[stage]),
      .lane_page    (leader_page_in[stage]),
      .lane_bank    (leader_bank_in[stage]),
      .found        (found[stage]),
      .cluster      (cluster[stage]),
      .bank         (bank[stage]),
      .match        (match[stage]),
      .pages        (pages[stage]),
      .remain_next  (remain_next[stage]),
      .more         (more[stage])
    );

    assign lookup[stage] = {found[stage], bank[stage], cluster[stage], match[stage], pages[stage]};
  end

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
      stage_valid_q[0] <= entry_valid & found[0];
      stage_valid_q[1] <= stage_valid_q[0];
      stage_valid_q[2] <= stage_valid_q[1];
      recirculate_lane_q <= {LANE_GROUPS{launch & more[3]}};
      recirculate_q <= launch & more[3];
    end
  end

  // LEADER 0
  tarpon_gated_register #(
    .WIDTH (LANES*(CLUSTER_BITS+3+BANK_BITS+1) + WARP_BITS + CTX_BITS + LOOKUP_BITS)
  ) u_stage_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_load[0]),
    .d       ({leader_cluster_in[0], leader_page_in[0], leader_bank_in[0], remain_next[0], entry_warp, entry_ctx, lookup[0]}),
    .q       ({lane_cluster_q[0], lane_page_q[0], lane_bank_q[0], remain_q[0], warp_q[0], ctx_q[0], stage_0_lookup_q})
  );

  // LEADER 1
  tarpon_gated_register #(
    .WIDTH (LANES*(CLUSTER_BITS+3+BANK_BITS+1) + WARP_BITS + CTX_BITS + 2*LOOKUP_BITS)
  ) u_stage_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_load[1]),
    .d       ({lane_cluster_q[0], lane_page_q[0], lane_bank_q[0], remain_next[1], warp_q[0], ctx_q[0], lookup[1], stage_0_lookup_q}),
    .q       ({lane_cluster_q[1], lane_page_q[1], lane_bank_q[1], remain_q[1], warp_q[1], ctx_q[1], stage_1_lookup_q})
  );

  // LEADER 2
  tarpon_gated_register #(
    .WIDTH (LANES*(CLUSTER_BITS+3+BANK_BITS+1) + WARP_BITS + CTX_BITS + 3*LOOKUP_BITS)
  ) u_stage_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_load[2]),
    .d       ({lane_cluster_q[1], lane_page_q[1], lane_bank_q[1], remain_next[2], warp_q[1], ctx_q[1], lookup[2], stage_1_lookup_q}),
    .q       ({lane_cluster_q[2], lane_page_q[2], lane_bank_q[2], remain_q[2], warp_q[2], ctx_q[2], stage_2_lookup_q})
  );

  // LEADER 3, SPINE LAUNCH
  // The lanes are kept only for a warp that recirculates.
  assign launch_lookup = {lookup[3], stage_2_lookup_q};

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      launch_cluster[slot*CLUSTER_BITS +: CLUSTER_BITS] = launch_lookup[slot][LANES+PAGES +: CLUSTER_BITS];
      launch_mask[slot*LANES +: LANES] = launch_lookup[slot][PAGES +: LANES];
      launch_pages[slot*PAGES +: PAGES] = launch_lookup[slot][0 +: PAGES];
      launch_ctx[slot*CTX_BITS +: CTX_BITS] = ctx_q[2];
      launch_warp[slot*WARP_BITS +: WARP_BITS] = warp_q[2];
    end
  end

  tarpon_gated_register #(
    .WIDTH (LANES*(CLUSTER_BITS+3+BANK_BITS+1) + WARP_BITS + CTX_BITS + SLOTS*(CLUSTER_BITS+CTX_BITS+WARP_BITS+LANES+PAGES))
  ) u_stage_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_load[3]),
    .d       ({lane_cluster_q[2], lane_page_q[2], lane_bank_q[2], remain_next[3], warp_q[2], ctx_q[2], launch_cluster, launch_ctx, launch_warp, launch_mask, launch_pages}),
    .q       ({lane_cluster_q[3], lane_page_q[3], lane_bank_q[3], remain_q[3], warp_q[3], ctx_q[3], lk_cluster, lk_ctx, lk_warp, lk_mask, lk_pages})
  );

  // One valid bit for each bank and slot, cleared at every edge without a launch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= '0;
    end else begin
      for (int target = 0; target < NUM_BANKS; target++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          lk_valid[target*SLOTS+slot] <= launch & launch_lookup[slot][LOOKUP_BITS-1] & (launch_lookup[slot][LOOKUP_BITS-2 -: BANK_BITS] == BANK_BITS'(target));
        end
      end
    end
  end

endmodule
