// One bank partition of the translation cache, hardened and placed eight times.
module tlb_bank
  import tarpon_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,          // synchronous, from the top's reset pipeline

  // LOOKUP
  input  logic [SLOTS-1:0]                  lk_valid,
  input  logic [SLOTS*CLUSTER_BITS-1:0]     lk_cluster,
  input  logic [SLOTS*CTX_BITS-1:0]         lk_ctx,
  input  logic [SLOTS*WARP_BITS-1:0]        lk_warp,
  input  logic [SLOTS*LANES-1:0]            lk_mask,
  input  logic [SLOTS*PAGES-1:0]            lk_pages,
  output logic                              lk_credit,

  // RESPONSE
  output logic                              rs_valid,
  output logic [WARP_BITS-1:0]              rs_warp,
  output logic [LANES-1:0]                  rs_mask,
  output logic [PPN_BITS-1:0]               rs_ppn,
  output logic [PAGES-1:0]                  rs_bitmap,
  output logic                              rs_fault,
  input  logic                              rs_credit,

  // WALK REQUEST
  output logic                              wk_valid,
  output logic [CLUSTER_BITS-1:0]           wk_cluster,
  output logic [CTX_BITS-1:0]               wk_ctx,
  output logic [2:0]                        wk_page,
  output logic [PWT_BITS-1:0]               wk_tag,
  input  logic                              wk_credit,

  // FILL
  input  logic                              fl_valid,
  input  logic [PWT_BITS-1:0]               fl_tag,
  input  logic [PPN_BITS-1:0]               fl_ppn,
  input  logic [PAGES-1:0]                  fl_bitmap,
  input  logic [PAGES-1:0]                  fl_invalid,
  input  logic                              fl_write,
  input  logic                              fl_fault,
  input  logic                              fl_install,
  output logic                              fl_credit,

  // INVALIDATE
  input  logic                              iv_valid,
  input  logic [1:0]                        iv_kind,
  input  logic [CTX_BITS-1:0]               iv_ctx,
  input  logic [CLUSTER_BITS-1:0]           iv_cluster,
  output logic                              iv_done,

  // SCAN
  input  logic                              scan_en,
  input  logic [3:0]                        scan_in,
  output logic [3:0]                        scan_out
);

endmodule
