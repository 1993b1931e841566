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
  output logic                              bank_rst_n,     // banks, two cycles behind core_rst_n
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

endmodule
