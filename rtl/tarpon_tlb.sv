// Eight-bank coalescing translation unit of one processing cluster.
module tarpon_tlb
  import tarpon_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              pclk,
  input  logic                              presetn,

  // SM REQUEST
  input  logic                              sm_req_valid,
  output logic                              sm_req_ready,
  input  logic [LANES*VPN_BITS-1:0]         sm_req_vpn,
  input  logic [LANES-1:0]                  sm_req_mask,
  input  logic [WARP_BITS-1:0]              sm_req_warp,
  input  logic [CTX_BITS-1:0]               sm_req_ctx,

  // SM RESPONSE
  output logic [SLOTS-1:0]                  sm_rsp_valid,
  input  logic                              sm_rsp_ready,
  output logic [SLOTS*WARP_BITS-1:0]        sm_rsp_warp,
  output logic [SLOTS*LANES-1:0]            sm_rsp_mask,
  output logic [SLOTS*PPN_BITS-1:0]         sm_rsp_ppn,
  output logic [SLOTS*PAGES-1:0]            sm_rsp_bitmap,
  output logic [SLOTS-1:0]                  sm_rsp_fault,

  // WALK PORT
  output logic                              axi_arvalid,
  input  logic                              axi_arready,
  output logic [3:0]                        axi_arid,
  output logic [PA_BITS-1:0]                axi_araddr,
  output logic [7:0]                        axi_arlen,
  output logic [2:0]                        axi_arsize,
  output logic [1:0]                        axi_arburst,
  input  logic                              axi_rvalid,
  output logic                              axi_rready,
  input  logic [3:0]                        axi_rid,
  input  logic [255:0]                      axi_rdata,
  input  logic [1:0]                        axi_rresp,
  input  logic                              axi_rlast,

  // APB
  input  logic                              apb_psel,
  input  logic                              apb_penable,
  input  logic                              apb_pwrite,
  input  logic [11:0]                       apb_paddr,
  input  logic [31:0]                       apb_pwdata,
  output logic [31:0]                       apb_prdata,
  output logic                              apb_pready,
  output logic                              apb_pslverr,

  // SCAN
  input  logic                              scan_en,
  input  logic [32:0]                       scan_in,
  output logic [32:0]                       scan_out
);

endmodule
