// Flush test of every scan chain of one level's routed netlist in shift mode.
`timescale 1ns/1ps
module scan_shift_tb;

  // CHAINS
  // chains.svh gives CHAINS and CHAIN_LENGTH, the flops of each chain from the stitched layout.
  `include "chains.svh"
  localparam real PERIOD_NS = 4.0;
  localparam int PATTERN_BITS = 64;
  localparam int MAX_LENGTH = max_length();

  function automatic int max_length();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    return longest;
  endfunction

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // DESIGN
  // Only the clock, reset and scan pins are driven; every functional input stays open, since
  // the scan flops take their scan input while scan_en is high.
`ifdef TOP_LEVEL
  tarpon_tlb dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .pclk     (clk),
    .presetn  (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  tlb_bank dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  always #(PERIOD_NS / 2) clk = ~clk;

  // SHIFT
  // Each chain gets its own random bits. An SDFH flop passes on its inverted state, so a chain of
  // odd length returns every bit inverted.
  logic [CHAINS-1:0] sent [$];
  int errors = 0;
  int checked = 0;
  int unknown = 0;

  initial begin
    for (int cycle = 0; cycle < MAX_LENGTH + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          automatic int sent_cycle = cycle - CHAIN_LENGTH[chain];
          if (sent_cycle >= 0 && sent_cycle < PATTERN_BITS) begin
            automatic logic expected = sent[sent_cycle][chain] ^ CHAIN_LENGTH[chain][0];
            checked++;
            if ($isunknown(scan_out[chain])) begin
              unknown++;
              errors++;
            end else if (scan_out[chain] !== expected) begin
              errors++;
              if (errors <= 10)
                $display("chain %0d: bit %0d came out %b, expected %b", chain, sent_cycle, scan_out[chain], expected);
            end
          end
        end
      end
      scan_in = cycle < PATTERN_BITS ? CHAINS'($urandom()) ^ (CHAINS'($urandom()) << 32) : '0;
      sent.push_back(scan_in);
    end

    $display("scan: %0d chains, longest %0d flops, %0d bits checked, %0d unknown, %0d wrong",
             CHAINS, MAX_LENGTH, checked, unknown, errors - unknown);
    if (errors == 0 && checked == CHAINS * PATTERN_BITS)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL");
    $finish;
  end

endmodule
