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

  // RESETS
  logic                                     core_rst_n;
  logic [NUM_BANKS-1:0]                     bank_rst_n;
  logic                                     core_ready;

  // REQUEST HEAD
  logic                                     head_valid;
  logic [LANES*VPN_BITS-1:0]                head_vpn;
  logic [LANES-1:0]                         head_mask;
  logic [WARP_BITS-1:0]                     head_warp;
  logic [CTX_BITS-1:0]                      head_ctx;
  logic                                     head_take;

  // LAUNCH
  logic                                     issue_hold;
  logic                                     launch_ok;
  logic                                     launch;
  logic [NUM_BANKS*SLOTS-1:0]               lk_valid;
  logic [SLOTS*CLUSTER_BITS-1:0]            lk_cluster;
  logic [SLOTS*CTX_BITS-1:0]                lk_ctx;
  logic [SLOTS*WARP_BITS-1:0]               lk_warp;
  logic [SLOTS*LANES-1:0]                   lk_mask;
  logic [SLOTS*PAGES-1:0]                   lk_pages;
  logic [NUM_BANKS-1:0]                     lk_credit;

  // RESPONSES
  logic [NUM_BANKS-1:0]                     rs_valid;
  logic [NUM_BANKS*WARP_BITS-1:0]           rs_warp;
  logic [NUM_BANKS*LANES-1:0]               rs_mask;
  logic [NUM_BANKS*PPN_BITS-1:0]            rs_ppn;
  logic [NUM_BANKS*PAGES-1:0]               rs_bitmap;
  logic [NUM_BANKS-1:0]                     rs_fault;
  logic [NUM_BANKS-1:0]                     rs_credit;
  logic                                     path_idle;

  // WALKS AND FILLS, BANK SIDE
  logic [NUM_BANKS-1:0]                     bank_wk_valid;
  logic [NUM_BANKS*CLUSTER_BITS-1:0]        bank_wk_cluster;
  logic [NUM_BANKS*CTX_BITS-1:0]            bank_wk_ctx;
  logic [NUM_BANKS*3-1:0]                   bank_wk_page;
  logic [NUM_BANKS*PWT_BITS-1:0]            bank_wk_tag;
  logic [NUM_BANKS-1:0]                     bank_wk_credit;
  logic [NUM_BANKS-1:0]                     bank_fl_valid;
  logic [PWT_BITS-1:0]                      bank_fl_tag;
  logic [PPN_BITS-1:0]                      bank_fl_ppn;
  logic [PAGES-1:0]                         bank_fl_bitmap;
  logic [PAGES-1:0]                         bank_fl_invalid;
  logic                                     bank_fl_write;
  logic                                     bank_fl_fault;
  logic                                     bank_fl_install;
  logic [NUM_BANKS-1:0]                     bank_fl_credit;

  // WALKS AND FILLS, WALKER SIDE
  logic [NUM_BANKS-1:0]                     walker_wk_valid;
  logic [NUM_BANKS*CLUSTER_BITS-1:0]        walker_wk_cluster;
  logic [NUM_BANKS*CTX_BITS-1:0]            walker_wk_ctx;
  logic [NUM_BANKS*3-1:0]                   walker_wk_page;
  logic [NUM_BANKS*PWT_BITS-1:0]            walker_wk_tag;
  logic [NUM_BANKS-1:0]                     walker_wk_credit;
  logic [NUM_BANKS-1:0]                     walker_fl_valid;
  logic [PWT_BITS-1:0]                      walker_fl_tag;
  logic [PPN_BITS-1:0]                      walker_fl_ppn;
  logic [PAGES-1:0]                         walker_fl_bitmap;
  logic [PAGES-1:0]                         walker_fl_invalid;
  logic                                     walker_fl_write;
  logic                                     walker_fl_fault;
  logic                                     walker_fl_install;
  logic [NUM_BANKS-1:0]                     walker_fl_credit;

  // INVALIDATION
  logic                                     control_iv_valid;
  logic [1:0]                               control_iv_kind;
  logic [CTX_BITS-1:0]                      control_iv_ctx;
  logic [CLUSTER_BITS-1:0]                  control_iv_cluster;
  logic [NUM_BANKS-1:0]                     control_iv_done;
  logic                                     bank_iv_valid;
  logic [1:0]                               bank_iv_kind;
  logic [CTX_BITS-1:0]                      bank_iv_ctx;
  logic [CLUSTER_BITS-1:0]                  bank_iv_cluster;
  logic [NUM_BANKS-1:0]                     bank_iv_done;

  // WALKER AND CONTROL
  logic [CTX_BITS-1:0]                      base_ctx;
  logic                                     base_valid;
  logic [PPN_BITS-1:0]                      base_ppn;
  logic                                     cache_flush;
  logic                                     walker_idle;

  // SCAN
  // Chains are stitched after layout, so every scan input stays open here.
  logic [NUM_BANKS*4-1:0]                   bank_scan_out;

  assign scan_out = '0;

  // CONTROL
  tarpon_control u_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .core_rst_n  (core_rst_n),
    .bank_rst_n  (bank_rst_n),
    .core_ready  (core_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .base_ctx    (base_ctx),
    .base_valid  (base_valid),
    .base_ppn    (base_ppn),
    .issue_hold  (issue_hold),
    .iv_valid    (control_iv_valid),
    .iv_kind     (control_iv_kind),
    .iv_ctx      (control_iv_ctx),
    .iv_cluster  (control_iv_cluster),
    .iv_done     (control_iv_done),
    .cache_flush (cache_flush),
    .walker_idle (walker_idle),
    .path_idle   (path_idle)
  );

  // REQUEST INPUT
  // The request and skid registers take the reset one edge after the other units, at the
  // edge where sm_req_ready is first sampled low, so that no request is taken while they
  // are held in reset.
  logic                                     request_rst_n;

  always_ff @(posedge clk) begin
    request_rst_n <= core_rst_n;
  end

  tarpon_request_input u_request_input (
    .clk          (clk),
    .rst_n        (request_rst_n),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .sm_req_valid (sm_req_valid),
    .sm_req_ready (sm_req_ready),
    .sm_req_vpn   (sm_req_vpn),
    .sm_req_mask  (sm_req_mask),
    .sm_req_warp  (sm_req_warp),
    .sm_req_ctx   (sm_req_ctx),
    .head_valid   (head_valid),
    .head_vpn     (head_vpn),
    .head_mask    (head_mask),
    .head_warp    (head_warp),
    .head_ctx     (head_ctx),
    .head_take    (head_take)
  );

  // COALESCER
  tarpon_coalescer u_coalescer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head_vpn   (head_vpn),
    .head_mask  (head_mask),
    .head_warp  (head_warp),
    .head_ctx   (head_ctx),
    .head_take  (head_take),
    .launch_ok  (launch_ok),
    .launch     (launch),
    .lk_valid   (lk_valid),
    .lk_cluster (lk_cluster),
    .lk_ctx     (lk_ctx),
    .lk_warp    (lk_warp),
    .lk_mask    (lk_mask),
    .lk_pages   (lk_pages)
  );

  // ISSUE
  tarpon_issue u_issue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .issue_hold (issue_hold),
    .launch     (launch),
    .lk_valid   (lk_valid),
    .launch_ok  (launch_ok),
    .lk_credit  (lk_credit)
  );

  // BANKS
  // One instance array, so the partitions are named u_bank[0] to u_bank[NUM_BANKS-1].
  // Ports of one bank's width are shared by all, wider ones are split bank by bank.
  tlb_bank u_bank [NUM_BANKS-1:0] (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .lk_valid   (lk_valid),
    .lk_cluster (lk_cluster),
    .lk_ctx     (lk_ctx),
    .lk_warp    (lk_warp),
    .lk_mask    (lk_mask),
    .lk_pages   (lk_pages),
    .lk_credit  (lk_credit),
    .rs_valid   (rs_valid),
    .rs_warp    (rs_warp),
    .rs_mask    (rs_mask),
    .rs_ppn     (rs_ppn),
    .rs_bitmap  (rs_bitmap),
    .rs_fault   (rs_fault),
    .rs_credit  (rs_credit),
    .wk_valid   (bank_wk_valid),
    .wk_cluster (bank_wk_cluster),
    .wk_ctx     (bank_wk_ctx),
    .wk_page    (bank_wk_page),
    .wk_tag     (bank_wk_tag),
    .wk_credit  (bank_wk_credit),
    .fl_valid   (bank_fl_valid),
    .fl_tag     (bank_fl_tag),
    .fl_ppn     (bank_fl_ppn),
    .fl_bitmap  (bank_fl_bitmap),
    .fl_invalid (bank_fl_invalid),
    .fl_write   (bank_fl_write),
    .fl_fault   (bank_fl_fault),
    .fl_install (bank_fl_install),
    .fl_credit  (bank_fl_credit),
    .iv_valid   (bank_iv_valid),
    .iv_kind    (bank_iv_kind),
    .iv_ctx     (bank_iv_ctx),
    .iv_cluster (bank_iv_cluster),
    .iv_done    (bank_iv_done),
    .scan_en    (scan_en),
    .scan_in    (4'b0000),
    .scan_out   (bank_scan_out)
  );

  // RESPONSE MERGE
  tarpon_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rs_valid      (rs_valid),
    .rs_warp       (rs_warp),
    .rs_mask       (rs_mask),
    .rs_ppn        (rs_ppn),
    .rs_bitmap     (rs_bitmap),
    .rs_fault      (rs_fault),
    .rs_credit     (rs_credit),
    .sm_rsp_valid  (sm_rsp_valid),
    .sm_rsp_ready  (sm_rsp_ready),
    .sm_rsp_warp   (sm_rsp_warp),
    .sm_rsp_mask   (sm_rsp_mask),
    .sm_rsp_ppn    (sm_rsp_ppn),
    .sm_rsp_bitmap (sm_rsp_bitmap),
    .sm_rsp_fault  (sm_rsp_fault),
    .path_idle     (path_idle)
  );

  // SPINE
  tarpon_spine u_spine (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .bank_wk_valid      (bank_wk_valid),
    .bank_wk_cluster    (bank_wk_cluster),
    .bank_wk_ctx        (bank_wk_ctx),
    .bank_wk_page       (bank_wk_page),
    .bank_wk_tag        (bank_wk_tag),
    .bank_wk_credit     (bank_wk_credit),
    .walker_wk_valid    (walker_wk_valid),
    .walker_wk_cluster  (walker_wk_cluster),
    .walker_wk_ctx      (walker_wk_ctx),
    .walker_wk_page     (walker_wk_page),
    .walker_wk_tag      (walker_wk_tag),
    .walker_wk_credit   (walker_wk_credit),
    .walker_fl_valid    (walker_fl_valid),
    .walker_fl_tag      (walker_fl_tag),
    .walker_fl_ppn      (walker_fl_ppn),
    .walker_fl_bitmap   (walker_fl_bitmap),
    .walker_fl_invalid  (walker_fl_invalid),
    .walker_fl_write    (walker_fl_write),
    .walker_fl_fault    (walker_fl_fault),
    .walker_fl_install  (walker_fl_install),
    .walker_fl_credit   (walker_fl_credit),
    .bank_fl_valid      (bank_fl_valid),
    .bank_fl_tag        (bank_fl_tag),
    .bank_fl_ppn        (bank_fl_ppn),
    .bank_fl_bitmap     (bank_fl_bitmap),
    .bank_fl_invalid    (bank_fl_invalid),
    .bank_fl_write      (bank_fl_write),
    .bank_fl_fault      (bank_fl_fault),
    .bank_fl_install    (bank_fl_install),
    .bank_fl_credit     (bank_fl_credit),
    .control_iv_valid   (control_iv_valid),
    .control_iv_kind    (control_iv_kind),
    .control_iv_ctx     (control_iv_ctx),
    .control_iv_cluster (control_iv_cluster),
    .control_iv_done    (control_iv_done),
    .bank_iv_valid      (bank_iv_valid),
    .bank_iv_kind       (bank_iv_kind),
    .bank_iv_ctx        (bank_iv_ctx),
    .bank_iv_cluster    (bank_iv_cluster),
    .bank_iv_done       (bank_iv_done)
  );

  // WALKER
  tarpon_walker u_walker (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .wk_valid    (walker_wk_valid),
    .wk_cluster  (walker_wk_cluster),
    .wk_ctx      (walker_wk_ctx),
    .wk_page     (walker_wk_page),
    .wk_tag      (walker_wk_tag),
    .wk_credit   (walker_wk_credit),
    .fl_valid    (walker_fl_valid),
    .fl_tag      (walker_fl_tag),
    .fl_ppn      (walker_fl_ppn),
    .fl_bitmap   (walker_fl_bitmap),
    .fl_invalid  (walker_fl_invalid),
    .fl_write    (walker_fl_write),
    .fl_fault    (walker_fl_fault),
    .fl_install  (walker_fl_install),
    .fl_credit   (walker_fl_credit),
    .base_ctx    (base_ctx),
    .base_valid  (base_valid),
    .base_ppn    (base_ppn),
    .cache_flush (cache_flush),
    .walker_idle (walker_idle),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

endmodule
