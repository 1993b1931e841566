// Response merge with the bank FIFOs, a choice of four responses, and the next and output registers.
module tarpon_merge
  import tarpon_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // BANK RESPONSES
  input  logic [NUM_BANKS-1:0]              rs_valid,
  input  logic [NUM_BANKS*WARP_BITS-1:0]    rs_warp,
  input  logic [NUM_BANKS*LANES-1:0]        rs_mask,
  input  logic [NUM_BANKS*PPN_BITS-1:0]     rs_ppn,
  input  logic [NUM_BANKS*PAGES-1:0]        rs_bitmap,
  input  logic [NUM_BANKS-1:0]              rs_fault,
  output logic [NUM_BANKS-1:0]              rs_credit,

  // SM RESPONSE
  output logic [SLOTS-1:0]                  sm_rsp_valid,
  input  logic                              sm_rsp_ready,
  output logic [SLOTS*WARP_BITS-1:0]        sm_rsp_warp,
  output logic [SLOTS*LANES-1:0]            sm_rsp_mask,
  output logic [SLOTS*PPN_BITS-1:0]         sm_rsp_ppn,
  output logic [SLOTS*PAGES-1:0]            sm_rsp_bitmap,
  output logic [SLOTS-1:0]                  sm_rsp_fault,

  // STATUS
  output logic                              path_idle       // no response held anywhere in the merge
);

  localparam int RESPONSE_BITS = WARP_BITS + LANES + PPN_BITS + PAGES + 1;

  logic [NUM_BANKS-1:0][RESPONSE_BITS-1:0]  bank_response;
  logic [NUM_BANKS-1:0]                     head_valid;
  logic [NUM_BANKS-1:0][RESPONSE_BITS-1:0]  head_response;
  logic [NUM_BANKS-1:0]                     queue_empty;
  logic [NUM_BANKS-1:0]                     pop;
  logic [SLOTS-1:0][NUM_BANKS-1:0]          grant;
  logic [NUM_BANKS-1:0]                     granted;
  logic [NUM_BANKS-1:0]                     passed;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0]      ahead_q;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0]      ahead_next;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0]      ahead_held;
  logic [SLOTS-1:0]                         choice_valid;
  logic [SLOTS-1:0][RESPONSE_BITS-1:0]      choice_response;
  logic [RESPONSE_BITS-1:0][NUM_BANKS-1:0]  choice_terms [SLOTS];
  logic [SLOTS-1:0]                         next_valid_q;
  logic [SLOTS-1:0][RESPONSE_BITS-1:0]      next_response_q;
  logic [SLOTS-1:0]                         output_valid_q;
  logic [SLOTS-1:0][RESPONSE_BITS-1:0]      output_response_q;
  logic                                     next_full;
  logic                                     output_full;
  logic                                     next_load;
  logic                                     next_load_held;
  logic [NUM_BANKS-1:0]                     pop_held;
  logic [SLOTS-1:0]                         output_valid_next;
  logic [SLOTS-1:0]                         output_valid_held;
  logic [SLOTS-1:0]                         next_valid_held;
  logic                                     output_enable;
  logic                                     output_clk;
  logic                                     next_clk;

  // BANK QUEUES
  for (genvar target = 0; target < NUM_BANKS; target++) begin : g_queue
    assign bank_response[target] = {rs_warp[target*WARP_BITS +: WARP_BITS],
                                    rs_mask[target*LANES +: LANES],
                                    rs_ppn[target*PPN_BITS +: PPN_BITS],
                                    rs_bitmap[target*PAGES +: PAGES],
                                    rs_fault[target]};

    tarpon_merge_queue #(
      .RESPONSE_BITS (RESPONSE_BITS)
    ) u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .rs_valid      (rs_valid[target]),
      .rs_response   (bank_response[target]),
      .rs_credit     (rs_credit[target]),
      .head_valid    (head_valid[target]),
      .head_response (head_response[target]),
      .pop           (pop[target]),
      .empty         (queue_empty[target])
    );
  end

  // CHOICE
  tarpon_merge_select u_select (
    .request     (head_valid),
    .ahead       (ahead_q),
    .grant       (grant),
    .granted     (granted),
    .passed      (passed)
  );

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      choice_valid[slot] = |grant[slot];
      for (int bit_index = 0; bit_index < RESPONSE_BITS; bit_index++) begin
        for (int target = 0; target < NUM_BANKS; target++)
          choice_terms[slot][bit_index][target] = grant[slot][target] & head_response[target][bit_index];
        choice_response[slot][bit_index] = |choice_terms[slot][bit_index];
      end
    end
  end

  // READY
  // The raw sm_rsp_ready arrives late, so it only selects between values formed from
  // registers. The next register takes the choice when the output register moves on
  // from it, or when it is empty while the output register holds, and the queues pop
  // exactly when the output or the next register takes the choice.
  assign next_full = |next_valid_q;
  assign output_full = |output_valid_q;

  assign next_load_held = output_full & ~next_full;
  assign next_load = sm_rsp_ready ? next_full : next_load_held;
  assign pop_held = granted & {NUM_BANKS{~(output_full & next_full)}};
  assign pop = sm_rsp_ready ? granted : pop_held;

  // PRIORITY
  // The first requesting bank left out goes first next time, so no bank waits more
  // than NUM_BANKS choices.
  always_comb begin
    for (int other = 0; other < NUM_BANKS; other++) begin
      for (int target = 0; target < NUM_BANKS; target++) begin
        ahead_next[other][target] = ahead_q[other][target];
        if (|passed) begin
          ahead_next[other][target] = 1'b0;
          for (int first = 0; first < NUM_BANKS; first++) begin
            if ((other - first + NUM_BANKS) % NUM_BANKS < (target - first + NUM_BANKS) % NUM_BANKS)
              ahead_next[other][target] = ahead_next[other][target] | passed[first];
          end
        end
      end
    end
  end

  assign ahead_held = (output_full & next_full) ? ahead_q : ahead_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int other = 0; other < NUM_BANKS; other++)
        for (int target = 0; target < NUM_BANKS; target++)
          ahead_q[other][target] <= other < target;
    end else if (sm_rsp_ready) begin
      ahead_q <= ahead_next;
    end else begin
      ahead_q <= ahead_held;
    end
  end

  // NEXT REGISTER
  tarpon_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk)
    next_response_q <= choice_response;

  assign next_valid_held = next_load_held ? choice_valid : next_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      next_valid_q <= '0;
    else if (sm_rsp_ready)
      next_valid_q <= next_full ? choice_valid : next_valid_q;
    else
      next_valid_q <= next_valid_held;
  end

  // OUTPUT REGISTER
  assign output_enable = sm_rsp_ready | ~output_full | ~rst_n;

  tarpon_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n)
      output_response_q <= '0;
    else if (next_full)
      output_response_q <= next_response_q;
    else
      output_response_q <= choice_response;
  end

  assign output_valid_next = next_full ? next_valid_q : choice_valid;
  assign output_valid_held = output_full ? output_valid_q : output_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n)
      output_valid_q <= '0;
    else if (sm_rsp_ready)
      output_valid_q <= output_valid_next;
    else
      output_valid_q <= output_valid_held;
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      sm_rsp_warp[slot*WARP_BITS +: WARP_BITS] = output_response_q[slot][RESPONSE_BITS-1 -: WARP_BITS];
      sm_rsp_mask[slot*LANES +: LANES] = output_response_q[slot][PPN_BITS+PAGES+1 +: LANES];
      sm_rsp_ppn[slot*PPN_BITS +: PPN_BITS] = output_response_q[slot][PAGES+1 +: PPN_BITS];
      sm_rsp_bitmap[slot*PAGES +: PAGES] = output_response_q[slot][1 +: PAGES];
      sm_rsp_fault[slot] = output_response_q[slot][0];
    end
  end

  assign sm_rsp_valid = output_valid_q;

  // STATUS
  assign path_idle = (&queue_empty) & ~next_full & ~output_full;

endmodule
