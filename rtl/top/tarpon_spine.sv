// Spine registers of the walk, fill and invalidation buses and their credits.
module tarpon_spine
  import tarpon_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // WALK REQUESTS, BANKS TO WALKER
  input  logic [NUM_BANKS-1:0]              bank_wk_valid,
  input  logic [NUM_BANKS*CLUSTER_BITS-1:0] bank_wk_cluster,
  input  logic [NUM_BANKS*CTX_BITS-1:0]     bank_wk_ctx,
  input  logic [NUM_BANKS*3-1:0]            bank_wk_page,
  input  logic [NUM_BANKS*PWT_BITS-1:0]     bank_wk_tag,
  output logic [NUM_BANKS-1:0]              bank_wk_credit,
  output logic [NUM_BANKS-1:0]              walker_wk_valid,
  output logic [NUM_BANKS*CLUSTER_BITS-1:0] walker_wk_cluster,
  output logic [NUM_BANKS*CTX_BITS-1:0]     walker_wk_ctx,
  output logic [NUM_BANKS*3-1:0]            walker_wk_page,
  output logic [NUM_BANKS*PWT_BITS-1:0]     walker_wk_tag,
  input  logic [NUM_BANKS-1:0]              walker_wk_credit,

  // FILLS, WALKER TO BANKS
  input  logic [NUM_BANKS-1:0]              walker_fl_valid,
  input  logic [PWT_BITS-1:0]               walker_fl_tag,
  input  logic [PPN_BITS-1:0]               walker_fl_ppn,
  input  logic [PAGES-1:0]                  walker_fl_bitmap,
  input  logic [PAGES-1:0]                  walker_fl_invalid,
  input  logic                              walker_fl_write,
  input  logic                              walker_fl_fault,
  input  logic                              walker_fl_install,
  output logic [NUM_BANKS-1:0]              walker_fl_credit,
  output logic [NUM_BANKS-1:0]              bank_fl_valid,
  output logic [PWT_BITS-1:0]               bank_fl_tag,
  output logic [PPN_BITS-1:0]               bank_fl_ppn,
  output logic [PAGES-1:0]                  bank_fl_bitmap,
  output logic [PAGES-1:0]                  bank_fl_invalid,
  output logic                              bank_fl_write,
  output logic                              bank_fl_fault,
  output logic                              bank_fl_install,
  input  logic [NUM_BANKS-1:0]              bank_fl_credit,

  // INVALIDATION, CONTROL TO BANKS
  input  logic                              control_iv_valid,
  input  logic [1:0]                        control_iv_kind,
  input  logic [CTX_BITS-1:0]               control_iv_ctx,
  input  logic [CLUSTER_BITS-1:0]           control_iv_cluster,
  output logic [NUM_BANKS-1:0]              control_iv_done,
  output logic                              bank_iv_valid,
  output logic [1:0]                        bank_iv_kind,
  output logic [CTX_BITS-1:0]               bank_iv_ctx,
  output logic [CLUSTER_BITS-1:0]           bank_iv_cluster,
  input  logic [NUM_BANKS-1:0]              bank_iv_done
);

  logic                                     fill_any;
  logic                                     fill_clk;

  // VALIDS AND CREDITS
  // iv_done takes one register like the responses, so a bank's last response is in the
  // merge no later than its iv_done reaches the sequencer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_wk_valid <= '0;
      bank_wk_credit <= '0;
      bank_fl_valid <= '0;
      walker_fl_credit <= '0;
      bank_iv_valid <= 1'b0;
      control_iv_done <= '0;
    end else begin
      walker_wk_valid <= bank_wk_valid;
      bank_wk_credit <= walker_wk_credit;
      bank_fl_valid <= walker_fl_valid;
      walker_fl_credit <= bank_fl_credit;
      bank_iv_valid <= control_iv_valid;
      control_iv_done <= bank_iv_done;
    end
  end

  // WALK REQUESTS
  for (genvar target = 0; target < NUM_BANKS; target++) begin : g_walk
    tarpon_gated_register #(
      .WIDTH (CLUSTER_BITS + CTX_BITS + 3 + PWT_BITS)
    ) u_walk (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (bank_wk_valid[target]),
      .d       ({bank_wk_cluster[target*CLUSTER_BITS +: CLUSTER_BITS],
                 bank_wk_ctx[target*CTX_BITS +: CTX_BITS],
                 bank_wk_page[target*3 +: 3],
                 bank_wk_tag[target*PWT_BITS +: PWT_BITS]}),
      .q       ({walker_wk_cluster[target*CLUSTER_BITS +: CLUSTER_BITS],
                 walker_wk_ctx[target*CTX_BITS +: CTX_BITS],
                 walker_wk_page[target*3 +: 3],
                 walker_wk_tag[target*PWT_BITS +: PWT_BITS]})
    );
  end

  // FILLS
  assign fill_any = |walker_fl_valid;

  tarpon_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_any),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    bank_fl_tag <= walker_fl_tag;
    bank_fl_ppn <= walker_fl_ppn;
    bank_fl_bitmap <= walker_fl_bitmap;
    bank_fl_invalid <= walker_fl_invalid;
    bank_fl_write <= walker_fl_write;
    bank_fl_fault <= walker_fl_fault;
    bank_fl_install <= walker_fl_install;
  end

  // INVALIDATION
  always_ff @(posedge clk) begin
    bank_iv_kind <= control_iv_kind;
    bank_iv_ctx <= control_iv_ctx;
    bank_iv_cluster <= control_iv_cluster;
  end

endmodule
