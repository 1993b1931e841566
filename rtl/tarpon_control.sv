// APB registers, clock-domain crossing, reset synchronizers and invalidation sequencer.
module tarpon_control
  import tarpon_pkg::*;
(
  // CLOCKS AND RESET PINS
  input  logic                              clk,
  input  logic                              rst_n,          // raw pin
  input  logic                              pclk,
  input  logic                              presetn,        // raw pin
  input  logic                              scan_en,

  // SYNCHRONIZED CORE RESETS
  output logic                              core_rst_n,     // top units
  output logic [NUM_BANKS-1:0]              bank_rst_n,     // one copy a bank, two cycles behind core_rst_n
  output logic                              core_ready,     // every bank out of reset, SM port may accept

  // APB
  input  logic                              apb_psel,
  input  logic                              apb_penable,
  input  logic                              apb_pwrite,
  input  logic [11:0]                       apb_paddr,
  input  logic [31:0]                       apb_pwdata,
  output logic [31:0]                       apb_prdata,
  output logic                              apb_pready,
  output logic                              apb_pslverr,

  // PAGE-TABLE BASE LOOKUP
  input  logic [CTX_BITS-1:0]               base_ctx,
  output logic                              base_valid,
  output logic [PPN_BITS-1:0]               base_ppn,

  // INVALIDATION
  output logic                              issue_hold,     // coalescer launches nothing while high
  output logic                              iv_valid,
  output logic [1:0]                        iv_kind,
  output logic [CTX_BITS-1:0]               iv_ctx,
  output logic [CLUSTER_BITS-1:0]           iv_cluster,
  input  logic [NUM_BANKS-1:0]              iv_done,
  output logic                              cache_flush,
  input  logic                              walker_idle,
  input  logic                              path_idle       // merge FIFOs, next and output registers empty
);


  // RESET SYNCHRONIZERS
  // The synchronizers carry the reset levels, so their own reset inputs are tied high. Each
  // domain also receives the other's synchronized reset, never the raw pin, so it sees a reset
  // only after the owning domain has entered it and sees the release only after it has left.
  logic       apb_rst_n;
  logic       core_up_apb;
  logic       apb_up_core;
  logic       bank_stage;
  logic [2:0] ready_stage;

  tarpon_sync u_core_reset (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_rst_n)
  );

  tarpon_sync u_apb_reset (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (apb_rst_n)
  );

  tarpon_sync u_core_reset_to_apb (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_up_apb)
  );

  tarpon_sync u_apb_reset_to_core (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (apb_rst_n),
    .q     (apb_up_core)
  );

  // BANK RESET PIPELINE
  // The last stage is kept once for each bank, so that each copy can stand beside its bank.
  always_ff @(posedge clk) begin
    bank_stage <= core_rst_n;
    bank_rst_n <= {NUM_BANKS{bank_stage}};
  end

  // The SM port opens three cycles after the banks leave reset. The synchronized reset also
  // closes it directly, a cycle before the pipeline would.
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      ready_stage <= '0;
    else
      ready_stage <= {ready_stage[1:0], &bank_rst_n};
  end

  assign core_ready = ready_stage[2] & core_rst_n;

  // APB HALF
  logic        request;
  logic        request_core;
  logic [11:0] command_address;
  logic [31:0] command_data;
  logic        command_write;
  logic        acknowledge;
  logic        acknowledge_apb;
  logic [31:0] response_data;
  logic        response_error;

  tarpon_apb_port u_apb_port (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .core_up         (core_up_apb),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .command_address (command_address),
    .command_data    (command_data),
    .command_write   (command_write),
    .acknowledge     (acknowledge_apb),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  // HANDSHAKE CROSSING
  // Only the request and acknowledge levels are synchronized. The command and the response
  // are sampled while the synchronized handshake shows them stable.
  tarpon_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_core)
  );

  tarpon_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_apb)
  );

  // CORE HALF
  logic                    busy;
  logic                    invalidate;
  logic [1:0]              invalidate_kind;
  logic [CTX_BITS-1:0]     invalidate_ctx;
  logic [CLUSTER_BITS-1:0] invalidate_cluster;

  tarpon_register_file u_registers (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .apb_up             (apb_up_core),
    .scan_en            (scan_en),
    .request            (request_core),
    .command_address    (command_address),
    .command_data       (command_data),
    .command_write      (command_write),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error),
    .base_ctx           (base_ctx),
    .base_valid         (base_valid),
    .base_ppn           (base_ppn),
    .busy               (busy),
    .invalidate         (invalidate),
    .invalidate_kind    (invalidate_kind),
    .invalidate_ctx     (invalidate_ctx),
    .invalidate_cluster (invalidate_cluster)
  );

  // INVALIDATION
  tarpon_invalidation u_invalidation (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start         (invalidate),
    .start_kind    (invalidate_kind),
    .start_ctx     (invalidate_ctx),
    .start_cluster (invalidate_cluster),
    .busy          (busy),
    .iv_valid      (iv_valid),
    .iv_kind       (iv_kind),
    .iv_ctx        (iv_ctx),
    .iv_cluster    (iv_cluster),
    .iv_done       (iv_done),
    .cache_flush   (cache_flush),
    .walker_idle   (walker_idle),
    .path_idle     (path_idle)
  );

  assign issue_hold = busy;

endmodule
