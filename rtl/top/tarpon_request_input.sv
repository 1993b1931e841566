// SM request register at the pins, with a skid register behind it.
module tarpon_request_input
  import tarpon_pkg::*;
#(
  parameter int LANE_GROUPS = LANES
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              core_ready,

  // SM REQUEST
  input  logic                              sm_req_valid,
  output logic                              sm_req_ready,
  input  logic [LANES*VPN_BITS-1:0]         sm_req_vpn,
  input  logic [LANES-1:0]                  sm_req_mask,
  input  logic [WARP_BITS-1:0]              sm_req_warp,
  input  logic [CTX_BITS-1:0]               sm_req_ctx,

  // HEAD
  output logic                              head_valid,
  output logic [LANES*VPN_BITS-1:0]         head_vpn,
  output logic [LANES-1:0]                  head_mask,
  output logic [WARP_BITS-1:0]              head_warp,
  output logic [CTX_BITS-1:0]               head_ctx,
  input  logic                              head_take
);

  localparam int GROUP_LANES = LANES / LANE_GROUPS;

  logic                                     ready_q;
  logic                                     ready_port_q;   // copy of ready_q for the port alone
  logic                                     ready_seen_q;   // ready_q of the last edge
  logic                                     request_sampled_q;
  logic                                     request_stays_q;
  logic                                     request_valid;
  logic [LANES*VPN_BITS-1:0]                request_vpn_q;
  logic [LANES-1:0]                         request_mask_q;
  logic [WARP_BITS-1:0]                     request_warp_q;
  logic [CTX_BITS-1:0]                      request_ctx_q;
  logic                                     skid_valid_q;
  logic [LANE_GROUPS-1:0]                   skid_lane_q;    // copies of skid_valid_q, one per lane group
  logic [LANES*VPN_BITS-1:0]                skid_vpn_q;
  logic [LANES-1:0]                         skid_mask_q;
  logic [WARP_BITS-1:0]                     skid_warp_q;
  logic [CTX_BITS-1:0]                      skid_ctx_q;

  logic                                     request_stays;
  logic                                     skid_load;
  logic                                     skid_valid_next;
  logic                                     ready_next;
  logic                                     request_clk;
  logic                                     skid_clk;

  // HANDSHAKE
  // The skid register is older than the request register. The request register is
  // loaded at every edge with ready high, so ready stays low while both could be full.
  assign request_stays = request_valid & skid_valid_q & ~head_take;
  assign skid_load = request_valid & (skid_valid_q == head_take);
  assign skid_valid_next = (skid_valid_q & ~head_take) | skid_load;
  assign ready_next = core_ready & ~(skid_valid_next & (ready_q | request_stays));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ready_port_q <= 1'b0;
      ready_seen_q <= 1'b0;
      request_stays_q <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_lane_q <= '0;
    end else begin
      ready_q <= ready_next;
      ready_port_q <= ready_next;
      ready_seen_q <= ready_q;
      request_stays_q <= request_stays;
      skid_valid_q <= skid_valid_next;
      skid_lane_q <= {LANE_GROUPS{skid_valid_next}};
    end
  end

  assign sm_req_ready = ready_port_q;

  // REQUEST REGISTER
  tarpon_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // The valid pin is sampled like the request, without logic in front of the register, and
  // the register holds a request either just sampled or left over from the edge before.
  always_ff @(posedge request_clk) begin
    request_sampled_q <= sm_req_valid;
    request_vpn_q <= sm_req_vpn;
    request_mask_q <= sm_req_mask;
    request_warp_q <= sm_req_warp;
    request_ctx_q <= sm_req_ctx;
  end

  assign request_valid = ready_seen_q ? request_sampled_q : request_stays_q;

  // SKID REGISTER
  tarpon_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_vpn_q <= request_vpn_q;
    skid_mask_q <= request_mask_q;
    skid_warp_q <= request_warp_q;
    skid_ctx_q <= request_ctx_q;
  end

  // HEAD
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (skid_lane_q[lane / GROUP_LANES]) begin
        head_vpn[lane*VPN_BITS +: VPN_BITS] = skid_vpn_q[lane*VPN_BITS +: VPN_BITS];
        head_mask[lane] = skid_mask_q[lane];
      end else begin
        head_vpn[lane*VPN_BITS +: VPN_BITS] = request_vpn_q[lane*VPN_BITS +: VPN_BITS];
        head_mask[lane] = request_mask_q[lane];
      end
    end
  end

  assign head_valid = skid_valid_q | request_valid;
  assign head_warp = skid_valid_q ? skid_warp_q : request_warp_q;
  assign head_ctx = skid_valid_q ? skid_ctx_q : request_ctx_q;

  // CHECKS
`ifndef SYNTHESIS
  // The checks start once the reset has been low at four edges in a row. The state before it
  // is arbitrary, and so is a reset pipeline's for its first edges, which may pulse the reset.
  logic [2:0]                               reset_edges = '0;
  logic                                     reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_edges <= rst_n ? 3'd0 : (reset_edges == 3'd4) ? 3'd4 : reset_edges + 3'd1;
    if (!rst_n && reset_edges == 3'd3)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen)
      assert (!(ready_q && request_stays)) else $error("request register overwritten");
  end
`endif

endmodule
