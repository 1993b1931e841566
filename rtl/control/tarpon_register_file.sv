// Core half of the register crossing, the control registers and the page-table base table.
module tarpon_register_file
  import tarpon_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,              // core reset
  input  logic                    apb_up,             // APB reset released, synchronized to clk
  input  logic                    scan_en,

  // CROSSING
  input  logic                    request,            // synchronized to clk
  input  logic [11:0]             command_address,    // held on the pclk side
  input  logic [31:0]             command_data,
  input  logic                    command_write,
  output logic                    acknowledge,
  output logic [31:0]             response_data,
  output logic                    response_error,

  // PAGE-TABLE BASE LOOKUP
  input  logic [CTX_BITS-1:0]     base_ctx,
  output logic                    base_valid,
  output logic [PPN_BITS-1:0]     base_ppn,

  // INVALIDATION
  input  logic                    busy,
  output logic                    invalidate,
  output logic [1:0]              invalidate_kind,
  output logic [CTX_BITS-1:0]     invalidate_ctx,
  output logic [CLUSTER_BITS-1:0] invalidate_cluster
);

  localparam int CONTEXTS = 1 << CTX_BITS;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] EXECUTE = 2'd1;
  localparam logic [1:0] ANSWERED = 2'd2;

  logic [1:0]                          state;
  logic [11:0]                         address;
  logic [31:0]                         data;
  logic                                write;
  logic                                execute;

  // HANDSHAKE
  // The command is copied once the synchronized request is high, then decoded a cycle later.
  // Either reset clears this half. The pclk half starts no transfer until the acknowledge has
  // fallen, so the held command never changes while it is copied.
  always_ff @(posedge clk) begin
    if (!rst_n || !apb_up) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request)
            state <= EXECUTE;
        end
        EXECUTE: begin
          acknowledge <= 1'b1;
          state <= ANSWERED;
        end
        default: begin
          if (!request) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      address <= command_address;
      data <= command_data;
      write <= command_write;
    end
  end

  assign execute = state == EXECUTE;

  // DECODE
  logic                                status_hit;
  logic                                invalidate_hit;
  logic                                low_hit;
  logic                                high_hit;
  logic                                base_hit;
  logic [CTX_BITS-1:0]                 base_index;
  logic                                command_error;
  logic                                command_apply;

  assign status_hit = address == 12'h000;
  assign invalidate_hit = address == 12'h004;
  assign low_hit = address == 12'h008;
  assign high_hit = address == 12'h00C;
  assign base_hit = address[11:8] == 4'h1 && address[1:0] == 2'b00;
  assign base_index = address[7:2];

  always_comb begin
    command_error = 1'b0;
    if (!(status_hit || invalidate_hit || low_hit || high_hit || base_hit))
      command_error = 1'b1;
    if (write && status_hit)
      command_error = 1'b1;
    if (write && invalidate_hit && (data[1:0] == 2'd0 || busy))
      command_error = 1'b1;
  end

  assign command_apply = execute && write && !command_error;

  // INVALIDATION REGISTERS
  logic [31:0]                         cluster_low;
  logic                                cluster_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cluster_low <= '0;
      cluster_high <= 1'b0;
    end else begin
      if (command_apply && low_hit)
        cluster_low <= data;
      if (command_apply && high_hit)
        cluster_high <= data[0];
    end
  end

  assign invalidate = command_apply && invalidate_hit;
  assign invalidate_kind = data[1:0];
  assign invalidate_ctx = data[13:8];
  assign invalidate_cluster = {cluster_high, cluster_low};

  // PAGE-TABLE BASES
  // Each base has its own clock gate. Only the valid bits are reset, and a base reads as zero
  // until it is written.
  logic [CONTEXTS-1:0]                 table_valid;
  logic [CONTEXTS-1:0][PPN_BITS-1:0]   table_ppn;
  logic [CONTEXTS-1:0]                 table_write;
  logic [CONTEXTS-1:0]                 table_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= '0;
    end else begin
      for (int entry = 0; entry < CONTEXTS; entry++) begin
        if (table_write[entry])
          table_valid[entry] <= 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < CONTEXTS; entry++) begin : g_base
    logic [PPN_BITS-1:0] stored_ppn;

    assign table_write[entry] = command_apply && base_hit && base_index == CTX_BITS'(entry);

    tarpon_clock_gate u_gate (
      .clk         (clk),
      .enable      (table_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (table_clk[entry])
    );

    always_ff @(posedge table_clk[entry])
      stored_ppn <= data[PPN_BITS-1:0];

    assign table_ppn[entry] = stored_ppn;
  end

  assign base_valid = table_valid[base_ctx];
  assign base_ppn = table_valid[base_ctx] ? table_ppn[base_ctx] : '0;

  // RESPONSE
  // Read data and error have no reset, and stay unchanged while the acknowledge is high.
  logic [31:0]                         read_data;

  always_comb begin
    read_data = '0;
    if (status_hit)
      read_data = {31'b0, busy};
    if (low_hit)
      read_data = cluster_low;
    if (high_hit)
      read_data = {31'b0, cluster_high};
    if (base_hit && table_valid[base_index])
      read_data = {1'b1, 5'b0, table_ppn[base_index]};
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      response_data <= write ? '0 : read_data;
      response_error <= command_error;
    end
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
    if (rst_n && reset_seen && apb_up)
      assert (!(state == ANSWERED && !acknowledge));
  end
`endif

endmodule
