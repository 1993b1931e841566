// APB slave and the pclk half of the four-phase register crossing.
module tarpon_apb_port (
  input  logic        pclk,
  input  logic        apb_rst_n,          // presetn synchronized to pclk
  input  logic        core_up,            // core reset released, synchronized to pclk

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CROSSING
  output logic        request,
  output logic [11:0] command_address,
  output logic [31:0] command_data,
  output logic        command_write,
  input  logic        acknowledge,        // synchronized to pclk
  input  logic [31:0] response_data,      // held by the core while acknowledge is high
  input  logic        response_error
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] LAUNCH = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] RETURN = 2'd3;

  logic [1:0] state;
  logic       access;
  logic       capture;

  assign access = apb_psel & apb_penable & ~apb_pready;
  assign capture = state == IDLE && access && core_up && !acknowledge;

  // COMMAND
  // The held command has no reset. It changes only while the handshake rests at zero, so an
  // APB reset can never hand the core a cleared or partly written command.
  always_ff @(posedge pclk) begin
    if (capture) begin
      command_address <= apb_paddr;
      command_data <= apb_pwdata;
      command_write <= apb_pwrite;
    end
  end

  // HANDSHAKE
  // The request rises a cycle after the command is captured. A core reset seen here ends the
  // transfer with an error and drops the request, unless the core has already answered.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (access && !core_up) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (capture) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          if (!core_up) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            state <= IDLE;
          end else begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge) begin
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= response_data;
            request <= 1'b0;
            state <= RETURN;
          end else if (!core_up) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            request <= 1'b0;
            state <= RETURN;
          end
        end
        default: begin
          if (!acknowledge)
            state <= IDLE;
        end
      endcase
      // A core reset drops the request in every state, so that a request left high by an
      // arbitrary start state, as after a scan shift, cannot launch a stale command.
      if (!core_up)
        request <= 1'b0;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // The checks start once the reset has been low at four edges in a row. The state before it
  // is arbitrary, and so is a reset pipeline's for its first edges, which may pulse the reset.
  logic [2:0]                               reset_edges = '0;
  logic                                     reset_seen = 1'b0;

  always_ff @(posedge pclk) begin
    reset_edges <= apb_rst_n ? 3'd0 : (reset_edges == 3'd4) ? 3'd4 : reset_edges + 3'd1;
    if (!apb_rst_n && reset_edges == 3'd3)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge pclk) begin
    if (apb_rst_n && reset_seen)
      assert (!apb_penable || apb_psel);
  end
`endif

endmodule
