// One walk slot: the request, its progress and its result until the fill leaves.
module tarpon_walk_slot
  import tarpon_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // ALLOCATION
  input  logic                             allocate,
  input  logic [CLUSTER_BITS-1:0]          allocate_cluster,
  input  logic [CTX_BITS-1:0]              allocate_ctx,
  input  logic [2:0]                       allocate_page,
  input  logic [BANK_BITS-1:0]             allocate_bank,
  input  logic [PWT_BITS-1:0]              allocate_tag,

  // FIRST READ FROM THE CACHE LOOKUP
  input  logic                             start,
  input  logic                             start_fault,
  input  logic [1:0]                       start_level,
  input  logic [PA_BITS-1:0]               start_address,

  // READ DATA BEAT FOR THIS SLOT
  input  logic                             beat,
  input  logic                             beat_error,
  input  logic [3:0]                       beat_entry_valid,   // V bit of each entry of the beat

  // NEXT READ FROM AN UPPER-LEVEL ENTRY
  input  logic [1:0]                       step_level,
  input  logic [PA_BITS-1:0]               step_address,

  // READ ADDRESS LOADED
  input  logic                             issue,

  // LEAF LINE
  input  logic [3:0]                       first_valid,
  input  logic [3:0]                       first_write,
  input  logic [3:0][PPN_BITS-1:0]         first_base,     // PPN(i) - i
  input  logic                             finish,
  input  logic                             finish_fault,
  input  logic [PPN_BITS-1:0]              finish_ppn,
  input  logic [PAGES-1:0]                 finish_run,
  input  logic [PAGES-1:0]                 finish_invalid,
  input  logic                             finish_write,

  // FILL
  input  logic                             fill_sent,

  // STATE
  output logic                             busy,
  output logic                             want_read,
  output logic                             waiting,
  output logic                             done,
  output logic [CLUSTER_BITS-1:0]          cluster,
  output logic [CTX_BITS-1:0]              ctx,
  output logic [2:0]                       page,
  output logic [BANK_BITS-1:0]             bank,
  output logic [PWT_BITS-1:0]              tag,
  output logic [1:0]                       level,
  output logic [PA_BITS-1:0]               address,
  output logic                             first_half,     // first leaf beat received
  output logic [3:0]                       line_valid,
  output logic [3:0]                       line_write,
  output logic [3:0][PPN_BITS-1:0]         line_base,
  output logic                             line_error,
  output logic                             result_fault,
  output logic [PPN_BITS-1:0]              result_ppn,
  output logic [PAGES-1:0]                 result_run,
  output logic [PAGES-1:0]                 result_invalid,
  output logic                             result_write
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] LOOKUP = 3'd1;
  localparam logic [2:0] READY = 3'd2;
  localparam logic [2:0] READING = 3'd3;
  localparam logic [2:0] FINISHING = 3'd4;
  localparam logic [2:0] DONE = 3'd5;

  logic [2:0] state;
  logic       step;
  logic       step_fault;
  logic       first_beat;
  logic       second_beat;
  logic       load;
  logic       load_fault;
  logic       result_load;
  logic       request_clk;
  logic       address_clk;
  logic       line_clk;
  logic       result_clk;

  // BEAT DECODE
  // Each slot decodes its own beat from its own level and entry index, which keeps the shared
  // selection by ID out of the state logic.
  assign step = beat && level != 2'd0;
  assign step_fault = beat_error || !beat_entry_valid[address[4:3]];
  assign first_beat = beat && level == 2'd0 && !first_half;
  assign second_beat = beat && level == 2'd0 && first_half;

  assign load = start | step;
  assign load_fault = start ? start_fault : step_fault;
  assign result_load = finish | (load & load_fault);

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FREE;
    end else begin
      case (state)
        FREE: begin
          if (allocate)
            state <= LOOKUP;
        end
        LOOKUP: begin
          if (start)
            state <= start_fault ? DONE : READY;
        end
        READY: begin
          if (issue)
            state <= READING;
        end
        READING: begin
          if (step)
            state <= step_fault ? DONE : READY;
          else if (second_beat)
            state <= FINISHING;
        end
        FINISHING: begin
          if (finish)
            state <= DONE;
        end
        DONE: begin
          if (fill_sent)
            state <= FREE;
        end
        default: begin
          state <= FREE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      first_half <= 1'b0;
    else if (first_beat)
      first_half <= 1'b1;
  end

  assign busy = state != FREE;
  assign want_read = state == READY;
  assign waiting = state == READING;
  assign done = state == DONE;

  // REQUEST
  tarpon_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    cluster <= allocate_cluster;
    ctx <= allocate_ctx;
    page <= allocate_page;
    bank <= allocate_bank;
    tag <= allocate_tag;
  end

  // NEXT READ
  tarpon_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    level <= start ? start_level : step_level;
    address <= start ? start_address : step_address;
  end

  // FIRST LEAF BEAT
  tarpon_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (first_beat),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_valid <= first_valid;
    line_write <= first_write;
    line_base <= first_base;
    line_error <= beat_error;
  end

  // RESULT
  // A walk that faults before the leaf leaves an empty run and no invalid pages.
  tarpon_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_fault <= finish ? finish_fault : 1'b1;
    result_ppn <= finish ? finish_ppn : '0;
    result_run <= finish ? finish_run : '0;
    result_invalid <= finish ? finish_invalid : '0;
    result_write <= finish ? finish_write : 1'b0;
  end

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
    if (rst_n && reset_seen) begin
      assert (!allocate || state == FREE);
      assert (!start || state == LOOKUP);
      assert (!issue || state == READY);
      assert (!beat || state == READING);
      assert (!finish || state == FINISHING);
      assert (!fill_sent || state == DONE);
    end
  end
`endif

endmodule
