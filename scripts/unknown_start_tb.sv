// Reset from an unknown start: no valid, ready, credit, done or error output may stay unknown.
`timescale 1ns/1fs
module unknown_start_tb;
  import tarpon_pkg::*;

  // CLOCKS AND RESET LENGTHS
  localparam real CLK_PERIOD = 0.74074;
  localparam real PCLK_PERIOD = 5.0;
  localparam real PCLK_PHASE = 1.3;              // first pclk edge, unrelated to clk
  localparam int RESET_CLK_CYCLES = 64;
  localparam int RESET_PCLK_CYCLES = 16;
  localparam int REQUIRED_FROM_EDGE = 4;
  localparam int CHECK_CYCLES = 300;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic released = 1'b0;                         // both resets have ended

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_PHASE) pclk = 1'b1;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

`ifdef TOP_LEVEL
  // TOP LEVEL
  logic [SLOTS-1:0]             sm_rsp_valid;
  logic [SLOTS*WARP_BITS-1:0]   sm_rsp_warp;
  logic [SLOTS*LANES-1:0]       sm_rsp_mask;
  logic [SLOTS*PPN_BITS-1:0]    sm_rsp_ppn;
  logic [SLOTS*PAGES-1:0]       sm_rsp_bitmap;
  logic [SLOTS-1:0]             sm_rsp_fault;
  logic                         sm_req_ready;
  logic                         axi_arvalid;
  logic [3:0]                   axi_arid;
  logic [PA_BITS-1:0]           axi_araddr;
  logic [7:0]                   axi_arlen;
  logic [2:0]                   axi_arsize;
  logic [1:0]                   axi_arburst;
  logic                         axi_rready;
  logic [31:0]                  apb_prdata;
  logic                         apb_pready;
  logic                         apb_pslverr;
  logic [32:0]                  scan_out;

  // Inputs rest at their idle values: no request, the SM and the AXI subordinate ready, no
  // read data, APB idle and function mode.
  tarpon_tlb dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .sm_req_valid  (1'b0),
    .sm_req_ready  (sm_req_ready),
    .sm_req_vpn    ('0),
    .sm_req_mask   ('0),
    .sm_req_warp   ('0),
    .sm_req_ctx    ('0),
    .sm_rsp_valid  (sm_rsp_valid),
    .sm_rsp_ready  (1'b1),
    .sm_rsp_warp   (sm_rsp_warp),
    .sm_rsp_mask   (sm_rsp_mask),
    .sm_rsp_ppn    (sm_rsp_ppn),
    .sm_rsp_bitmap (sm_rsp_bitmap),
    .sm_rsp_fault  (sm_rsp_fault),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b1),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .axi_rid       ('0),
    .axi_rdata     ('0),
    .axi_rresp     ('0),
    .axi_rlast     (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Control outputs by clock, and whether the specification fixes each one low from the fourth
  // edge of its own reset. apb_pslverr has no value during the reset, so it is checked only
  // after it.
  localparam int CORE_OUTPUTS = 7;
  localparam int APB_OUTPUTS = 2;
  wire [CORE_OUTPUTS-1:0] core_control = {axi_rready, axi_arvalid, sm_rsp_valid, sm_req_ready};
  wire [APB_OUTPUTS-1:0] apb_control = {apb_pslverr, apb_pready};
  localparam logic [CORE_OUTPUTS-1:0] CORE_LOW_IN_RESET = '1;
  localparam logic [APB_OUTPUTS-1:0] APB_LOW_IN_RESET = 2'b01;
  string core_names [CORE_OUTPUTS] = '{"sm_req_ready", "sm_rsp_valid[0]", "sm_rsp_valid[1]", "sm_rsp_valid[2]",
                                       "sm_rsp_valid[3]", "axi_arvalid", "axi_rready"};
  string apb_names [APB_OUTPUTS] = '{"apb_pready", "apb_pslverr"};

  wire [SLOTS*(WARP_BITS+LANES+PPN_BITS+PAGES+1)-1:0] response_data =
    {sm_rsp_warp, sm_rsp_mask, sm_rsp_ppn, sm_rsp_bitmap, sm_rsp_fault};
  wire [4+PA_BITS+8+3+2-1:0] walk_data = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};

  // Both resets are asynchronous at the pins and overlap, each starting between edges of both
  // clocks.
  localparam real CORE_RESET_AT = 3.1;
  localparam real APB_RESET_AT = 4.4;

  initial begin
    real core_length;
    real apb_length;

    core_length = reset_length();
    apb_length = reset_length();
    if ($value$plusargs("core_reset_ns=%f", core_length))
      $display("note: rst_n length set to %.3f ns", core_length);
    $display("reset: rst_n %.3f ns (%.1f clk cycles), presetn %.3f ns (%.1f pclk cycles)",
             core_length, core_length / CLK_PERIOD, apb_length, apb_length / PCLK_PERIOD);
    fork
      begin
        #(CORE_RESET_AT) rst_n = 1'b0;
        #(core_length) rst_n = 1'b1;
      end
      begin
        #(APB_RESET_AT) presetn = 1'b0;
        #(apb_length) presetn = 1'b1;
      end
    join
    released = 1'b1;
  end
`else
  // BANK LEVEL
  logic                         lk_credit;
  logic                         rs_valid;
  logic [WARP_BITS-1:0]         rs_warp;
  logic [LANES-1:0]             rs_mask;
  logic [PPN_BITS-1:0]          rs_ppn;
  logic [PAGES-1:0]             rs_bitmap;
  logic                         rs_fault;
  logic                         wk_valid;
  logic [CLUSTER_BITS-1:0]      wk_cluster;
  logic [CTX_BITS-1:0]          wk_ctx;
  logic [2:0]                   wk_page;
  logic [PWT_BITS-1:0]          wk_tag;
  logic                         fl_credit;
  logic                         iv_done;
  logic [3:0]                   scan_out;

  tlb_bank dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .lk_valid   ('0),
    .lk_cluster ('0),
    .lk_ctx     ('0),
    .lk_warp    ('0),
    .lk_mask    ('0),
    .lk_pages   ('0),
    .lk_credit  (lk_credit),
    .rs_valid   (rs_valid),
    .rs_warp    (rs_warp),
    .rs_mask    (rs_mask),
    .rs_ppn     (rs_ppn),
    .rs_bitmap  (rs_bitmap),
    .rs_fault   (rs_fault),
    .rs_credit  (1'b0),
    .wk_valid   (wk_valid),
    .wk_cluster (wk_cluster),
    .wk_ctx     (wk_ctx),
    .wk_page    (wk_page),
    .wk_tag     (wk_tag),
    .wk_credit  (1'b0),
    .fl_valid   (1'b0),
    .fl_tag     ('0),
    .fl_ppn     ('0),
    .fl_bitmap  ('0),
    .fl_invalid ('0),
    .fl_write   (1'b0),
    .fl_fault   (1'b0),
    .fl_install (1'b0),
    .fl_credit  (fl_credit),
    .iv_valid   (1'b0),
    .iv_kind    ('0),
    .iv_ctx     ('0),
    .iv_cluster ('0),
    .iv_done    (iv_done),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // The bank outputs are held low in reset as well, because the top's credit counters leave
  // reset two cycles before the banks do and would count a credit pulse.
  localparam int CORE_OUTPUTS = 5;
  wire [CORE_OUTPUTS-1:0] core_control = {iv_done, fl_credit, wk_valid, rs_valid, lk_credit};
  localparam logic [CORE_OUTPUTS-1:0] CORE_LOW_IN_RESET = '1;
  string core_names [CORE_OUTPUTS] = '{"lk_credit", "rs_valid", "wk_valid", "fl_credit", "iv_done"};

  wire [WARP_BITS+LANES+PPN_BITS+PAGES:0] response_data = {rs_warp, rs_mask, rs_ppn, rs_bitmap, rs_fault};
  wire [CLUSTER_BITS+CTX_BITS+3+PWT_BITS-1:0] walk_data = {wk_cluster, wk_ctx, wk_page, wk_tag};

  // The bank takes rst_n from the top's reset pipeline, so it changes just after a clk edge.
  localparam real PIPELINE_DELAY = 0.05;
  localparam int CORE_RESET_EDGE = 4;

  initial begin
    $display("reset: rst_n %0d clk cycles, synchronous", RESET_CLK_CYCLES);
    repeat (CORE_RESET_EDGE) @(posedge clk);
    #(PIPELINE_DELAY) rst_n = 1'b0;
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    #(PIPELINE_DELAY) rst_n = 1'b1;
    released = 1'b1;
  end
`endif

  // Each reset stays asserted for the specification's 64 clk cycles and 16 pclk cycles.
  function automatic real reset_length();
    real core_cycles = RESET_CLK_CYCLES * CLK_PERIOD;
    real apb_cycles = RESET_PCLK_CYCLES * PCLK_PERIOD;
    return core_cycles > apb_cycles ? core_cycles : apb_cycles;
  endfunction

  // EDGE COUNTS
  // An output is read at the falling edge, so each check sees the value that the next rising
  // edge samples. Edge n of a reset is the nth rising edge after the reset pin falls.
  int core_reset_edges = 0;
  int apb_reset_edges = 0;
  int core_reset_checks = 0;
  int apb_reset_checks = 0;
  int core_checks = 0;
  int apb_checks = 0;
  logic reset_seen = 1'b0;

  always @(negedge rst_n)
    reset_seen = 1'b1;

  always @(posedge clk)
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;

  always @(posedge pclk)
    apb_reset_edges <= presetn ? 0 : apb_reset_edges + 1;

  // CHECKS
  int core_unknown [CORE_OUTPUTS];
  int core_wrong [CORE_OUTPUTS];
  logic [CORE_OUTPUTS-1:0] core_reported = '0;
  logic [CORE_OUTPUTS-1:0] unknown_at_start = '0;

  always @(negedge clk) begin
    if (!reset_seen)
      foreach (core_control[output_index])
        unknown_at_start[output_index] |= $isunknown(core_control[output_index]);
    if (!rst_n && core_reset_edges + 1 >= REQUIRED_FROM_EDGE) begin
      core_reset_checks++;
      for (int output_index = 0; output_index < CORE_OUTPUTS; output_index++)
        if (CORE_LOW_IN_RESET[output_index] && core_control[output_index] !== 1'b0)
          note_core(output_index, "in reset");
    end else if (released && core_checks < CHECK_CYCLES) begin
      core_checks++;
      for (int output_index = 0; output_index < CORE_OUTPUTS; output_index++)
        if ($isunknown(core_control[output_index]))
          note_core(output_index, "after reset");
    end
  end

  function automatic void note_core(int output_index, string phase);
    if ($isunknown(core_control[output_index]))
      core_unknown[output_index]++;
    else
      core_wrong[output_index]++;
    if (!core_reported[output_index])
      $display("%s is %b %s at %.3f ns", core_names[output_index], core_control[output_index], phase, $realtime);
    core_reported[output_index] = 1'b1;
  endfunction

`ifdef TOP_LEVEL
  int apb_unknown [APB_OUTPUTS];
  int apb_wrong [APB_OUTPUTS];
  logic [APB_OUTPUTS-1:0] apb_reported = '0;

  always @(negedge pclk) begin
    if (!presetn && apb_reset_edges + 1 >= REQUIRED_FROM_EDGE) begin
      apb_reset_checks++;
      for (int output_index = 0; output_index < APB_OUTPUTS; output_index++)
        if (APB_LOW_IN_RESET[output_index] && apb_control[output_index] !== 1'b0)
          note_apb(output_index, "in reset");
    end else if (released && core_checks < CHECK_CYCLES) begin
      apb_checks++;
      for (int output_index = 0; output_index < APB_OUTPUTS; output_index++)
        if ($isunknown(apb_control[output_index]))
          note_apb(output_index, "after reset");
    end
  end

  function automatic void note_apb(int output_index, string phase);
    if ($isunknown(apb_control[output_index]))
      apb_unknown[output_index]++;
    else
      apb_wrong[output_index]++;
    if (!apb_reported[output_index])
      $display("%s is %b %s at %.3f ns", apb_names[output_index], apb_control[output_index], phase, $realtime);
    apb_reported[output_index] = 1'b1;
  endfunction
`endif

  // SUMMARY
  // Response and walk fields only count while their valid is high, so unknown bits there are
  // reported and not failed.
  initial begin
    int failures;
    bit complete;

    failures = 0;
    wait (released);
    wait (core_checks == CHECK_CYCLES);
    #(PCLK_PERIOD);

    foreach (core_names[output_index]) begin
      $display("output %s: unknown %0d, wrong %0d", core_names[output_index], core_unknown[output_index],
               core_wrong[output_index]);
      failures += core_unknown[output_index] + core_wrong[output_index];
    end
`ifdef TOP_LEVEL
    foreach (apb_names[output_index]) begin
      $display("output %s: unknown %0d, wrong %0d", apb_names[output_index], apb_unknown[output_index],
               apb_wrong[output_index]);
      failures += apb_unknown[output_index] + apb_wrong[output_index];
    end
`endif
    $display("note: %0d of %0d control outputs unknown before the reset", $countones(unknown_at_start),
             CORE_OUTPUTS);
    $display("note: %0d of %0d response field bits and %0d of %0d walk field bits unknown at the end",
             count_unknown(response_data), $bits(response_data), count_unknown(walk_data), $bits(walk_data));
    $display("checked: %0d clk edges in reset and %0d after it", core_reset_checks, core_checks);
    complete = core_reset_checks > 0 && core_checks == CHECK_CYCLES;
`ifdef TOP_LEVEL
    $display("checked: %0d pclk edges in reset and %0d after it", apb_reset_checks, apb_checks);
    complete &= apb_reset_checks > 0 && apb_checks >= int'(CHECK_CYCLES * CLK_PERIOD / PCLK_PERIOD) - 1;
`endif

    if (failures == 0 && complete)
      $display("UNKNOWN START PASS");
    else
      $error("UNKNOWN START FAIL");
    $finish;
  end

  function automatic int count_unknown(logic [1023:0] value);
    int count = 0;
    foreach (value[bit_index]) count += $isunknown(value[bit_index]);
    return count;
  endfunction

endmodule
