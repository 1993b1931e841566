// Shared page-table walker with upper-level caches and an AXI4 read master.
module tarpon_walker
  import tarpon_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,          // synchronous core reset
  input  logic                              scan_en,

  // WALK REQUESTS FROM THE BANKS
  input  logic [NUM_BANKS-1:0]              wk_valid,
  input  logic [NUM_BANKS*CLUSTER_BITS-1:0] wk_cluster,
  input  logic [NUM_BANKS*CTX_BITS-1:0]     wk_ctx,
  input  logic [NUM_BANKS*3-1:0]            wk_page,
  input  logic [NUM_BANKS*PWT_BITS-1:0]     wk_tag,
  output logic [NUM_BANKS-1:0]              wk_credit,

  // FILL BROADCAST
  output logic [NUM_BANKS-1:0]              fl_valid,
  output logic [PWT_BITS-1:0]               fl_tag,
  output logic [PPN_BITS-1:0]               fl_ppn,
  output logic [PAGES-1:0]                  fl_bitmap,
  output logic [PAGES-1:0]                  fl_invalid,
  output logic                              fl_write,
  output logic                              fl_fault,
  output logic                              fl_install,
  input  logic [NUM_BANKS-1:0]              fl_credit,

  // PAGE-TABLE BASE LOOKUP
  output logic [CTX_BITS-1:0]               base_ctx,
  input  logic                              base_valid,
  input  logic [PPN_BITS-1:0]               base_ppn,

  // FLUSH
  input  logic                              cache_flush,    // one-cycle pulse, only while walker_idle
  output logic                              walker_idle,

  // AXI4 READ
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
  input  logic                              axi_rlast
);

endmodule
