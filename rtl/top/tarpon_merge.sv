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
  localparam int ORDER_BITS = NUM_BANKS * (NUM_BANKS - 1);

  // bank 0 first after reset
  function automatic logic [ORDER_BITS-1:0] order_reset();
    int index;
    index = 0;
    for (int other = 0; other < NUM_BANKS; other++) begin
      for (int target = 0; target < NUM_BANKS; target++) begin
        if (other != target) begin
          order_reset[index] = other < target;
          index++;
        end
      end
    end
  endfunction

  localparam logic [ORDER_BITS-1:0] ORDER_RESET = order_reset();

  // BANK QUEUES
  logic [NUM_BANKS-1:0][RESPONSE_BITS-1:0]  bank_response;
  logic [NUM_BANKS-1:0]                     head_valid;
  logic [NUM_BANKS-1:0][RESPONSE_BITS-1:0]  head_response;
  logic [NUM_BANKS-1:0]                     head_next_popped;
  logic [NUM_BANKS-1:0]                     head_next_kept;
  logic [NUM_BANKS-1:0]                     queue_empty;
  logic [NUM_BANKS-1:0]                     pop_taken;
  logic [NUM_BANKS-1:0]                     pop_held;

  // CHOICE
  logic [SLOTS-1:0][NUM_BANKS-1:0]          grant_taken_q;
  logic [SLOTS-1:0][NUM_BANKS-1:0]          grant_held_q;
  logic [NUM_BANKS-1:0]                     granted_taken_q;
  logic [NUM_BANKS-1:0]                     granted_held_q;
  logic [NUM_BANKS-1:0]                     passed_taken_q;
  logic [NUM_BANKS-1:0]                     passed_held_q;
  logic [SLOTS-1:0][NUM_BANKS-1:0]          grant;
  logic [NUM_BANKS-1:0]                     granted;
  logic [NUM_BANKS-1:0]                     passed;
  logic [NUM_BANKS-1:0]                     request_taken;
  logic [NUM_BANKS-1:0]                     request_held;
  logic [SLOTS-1:0][NUM_BANKS-1:0]          grant_taken;
  logic [SLOTS-1:0][NUM_BANKS-1:0]          grant_held;
  logic [NUM_BANKS-1:0]                     granted_taken;
  logic [NUM_BANKS-1:0]                     granted_held;
  logic [NUM_BANKS-1:0]                     passed_taken;
  logic [NUM_BANKS-1:0]                     passed_held;
  logic [SLOTS-1:0]                         choice_valid;
  logic [SLOTS-1:0][RESPONSE_BITS-1:0]      choice_response;
  logic [RESPONSE_BITS-1:0][NUM_BANKS-1:0]  choice_terms [SLOTS];

  // PRIORITY
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0]      ahead;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0]      ahead_passed;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0]      ahead_taken;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0]      ahead_held;
  logic [ORDER_BITS-1:0]                    order_taken_q;  // ahead without the diagonal, if the last edge took the output
  logic [ORDER_BITS-1:0]                    order_held_q;   // and if it did not
  logic [ORDER_BITS-1:0]                    order_taken;
  logic [ORDER_BITS-1:0]                    order_held;
  logic [ORDER_BITS-1:0]                    order;
  logic                                     passed_any;
  logic                                     passed_moves;

  // READY SEEN
  // Index target is for the queue of that bank, index NUM_BANKS for the choice.
  logic [NUM_BANKS:0]                       ready_toggle_q;
  logic [NUM_BANKS:0]                       ready_seen_q;
  logic [NUM_BANKS:0]                       ready_seen;

  // NEXT AND OUTPUT REGISTERS
  logic [SLOTS-1:0]                         next_valid_held_q;
  logic [SLOTS-1:0]                         next_valid;
  logic [SLOTS-1:0][RESPONSE_BITS-1:0]      next_response_q;
  logic [SLOTS-1:0]                         output_valid_q;
  logic [SLOTS-1:0][RESPONSE_BITS-1:0]      output_response_q;
  logic                                     output_full;
  logic                                     both_full;

  // KEPT NETS
  (* keep *) logic                          next_full;
  (* keep *) logic                          next_open;
  (* keep *) logic                          output_free;
  (* keep *) logic [SLOTS-1:0]               load_valid;
  (* keep *) logic [SLOTS-1:0][RESPONSE_BITS-1:0] load_response;
  (* keep *) logic [SLOTS-1:0]               stay_valid;
  (* keep *) logic [SLOTS-1:0][RESPONSE_BITS-1:0] stay_response;
  (* keep *) logic [NUM_BANKS:0]             load_toggle;
  (* keep *) logic [NUM_BANKS:0]             stay_toggle;
  logic                                     next_enable;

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
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .rs_valid         (rs_valid[target]),
      .rs_response      (bank_response[target]),
      .rs_credit        (rs_credit[target]),
      .head_valid       (head_valid[target]),
      .head_response    (head_response[target]),
      .ready_seen       (ready_seen[target]),
      .pop_taken        (pop_taken[target]),
      .pop_held         (pop_held[target]),
      .head_next_popped (head_next_popped[target]),
      .head_next_kept   (head_next_kept[target]),
      .empty            (queue_empty[target])
    );
  end

  // READY
  // The raw sm_rsp_ready arrives late, so it only selects the next value of the output
  // register and the toggles, and every data input comes from registers. It selects data at
  // the flops rather than gating their clocks, because a clock gate must see the clock well
  // ahead of its registers and its enable then missed the cycle by 174 ps. The next
  // register's data load whenever it is empty, and only its valid bits depend on the edge's
  // ready, so ready reaches half as many flops. Other state is registered for both values of
  // the edge's ready, and a record of the edge picks one in the cycle after.
  //
  // The output register takes the next register when that is full and the output moves on,
  // else the choice. The next register keeps the choice when the output register stays full
  // and the next register was empty. The choice is popped when it goes into either.
  assign output_full = |output_valid_q;
  assign both_full = output_full & next_full;
  assign pop_taken = granted & {NUM_BANKS{~next_full}};
  assign pop_held = granted & {NUM_BANKS{~both_full}};

  // READY SEEN
  // The toggles are loaded with the output register, so each differs from its copy in the
  // cycle after an edge that loaded it. While the output register is full that is exactly
  // an edge with sm_rsp_ready high, and while it is empty both recorded values agree.
  assign ready_seen = ready_toggle_q ^ ready_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_seen_q <= '0;
    else
      ready_seen_q <= ready_toggle_q;
  end

  // CHOICE
  // The choice of each cycle is made in the cycle before, once for each value that
  // sm_rsp_ready may take at the edge between, from the heads and the priority that
  // either value leaves. The edge's ready then picks one, so the response data wait
  // only for a multiplexer behind registers.
  assign grant = ready_seen[NUM_BANKS] ? grant_taken_q : grant_held_q;
  assign granted = ready_seen[NUM_BANKS] ? granted_taken_q : granted_held_q;
  assign passed = ready_seen[NUM_BANKS] ? passed_taken_q : passed_held_q;

  assign request_taken = (pop_taken & head_next_popped) | (~pop_taken & head_next_kept);
  assign request_held = (pop_held & head_next_popped) | (~pop_held & head_next_kept);

  tarpon_merge_select u_select_taken (
    .request (request_taken),
    .ahead   (ahead_taken),
    .grant   (grant_taken),
    .granted (granted_taken),
    .passed  (passed_taken)
  );

  tarpon_merge_select u_select_held (
    .request (request_held),
    .ahead   (ahead_held),
    .grant   (grant_held),
    .granted (granted_held),
    .passed  (passed_held)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_taken_q <= '0;
      grant_held_q <= '0;
      granted_taken_q <= '0;
      granted_held_q <= '0;
      passed_taken_q <= '0;
      passed_held_q <= '0;
    end else begin
      grant_taken_q <= grant_taken;
      grant_held_q <= grant_held;
      granted_taken_q <= granted_taken;
      granted_held_q <= granted_held;
      passed_taken_q <= passed_taken;
      passed_held_q <= passed_held;
    end
  end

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

  // PRIORITY
  // The first requesting bank left out goes first next time, so no bank waits more
  // than NUM_BANKS choices.
  assign order = ready_seen[NUM_BANKS] ? order_taken_q : order_held_q;
  assign passed_any = |passed;
  assign passed_moves = passed_any & ~both_full;

  always_comb begin
    int index;
    index = 0;
    for (int other = 0; other < NUM_BANKS; other++) begin
      for (int target = 0; target < NUM_BANKS; target++) begin
        ahead_passed[other][target] = 1'b0;
        for (int first = 0; first < NUM_BANKS; first++) begin
          if ((other - first + NUM_BANKS) % NUM_BANKS < (target - first + NUM_BANKS) % NUM_BANKS)
            ahead_passed[other][target] = ahead_passed[other][target] | passed[first];
        end
        if (other == target) begin
          ahead[other][target] = 1'b0;
        end else begin
          ahead[other][target] = order[index];
          index++;
        end
      end
    end
  end

  // A choice that waits in its FIFOs behind a full next register keeps the priority.
  assign ahead_taken = (passed_any & ~next_full) ? ahead_passed : ahead;
  assign ahead_held = passed_moves ? ahead_passed : ahead;

  always_comb begin
    int index;
    index = 0;
    for (int other = 0; other < NUM_BANKS; other++) begin
      for (int target = 0; target < NUM_BANKS; target++) begin
        if (other != target) begin
          order_taken[index] = ahead_taken[other][target];
          order_held[index] = ahead_held[other][target];
          index++;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_taken_q <= ORDER_RESET;
      order_held_q <= ORDER_RESET;
    end else begin
      order_taken_q <= order_taken;
      order_held_q <= order_held;
    end
  end

  // NEXT REGISTER
  // Its data load whenever it is empty. The copy becomes valid only where the output
  // register stays full, so after an edge with ready high it is empty, and the record of the
  // edge clears its valid bits.
  assign next_open = output_full & ~next_full;
  assign next_enable = ~next_full;

  always_ff @(posedge clk) begin
    if (next_enable)
      next_response_q <= choice_response;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      next_valid_held_q <= '0;
    else
      next_valid_held_q <= next_open ? choice_valid : next_valid;
  end

  assign next_valid = ready_seen[NUM_BANKS] ? '0 : next_valid_held_q;
  assign next_full = |next_valid;

  // OUTPUT REGISTER
  // Both next values of the output register and the toggles are formed from registers, the
  // one that loads and the one that stays, and sm_rsp_ready selects between them last, so that
  // the late input passes a buffer tree and one multiplexer. The reset is folded into both
  // values ahead of the select. The values are kept as nets, so that synthesis does not fold
  // them back into an enable.
  assign output_free = ~output_full;
  assign load_valid = !rst_n ? '0 : next_full ? next_valid : choice_valid;
  assign load_response = !rst_n ? '0 : next_full ? next_response_q : choice_response;
  assign stay_valid = output_free ? load_valid : !rst_n ? '0 : output_valid_q;
  assign stay_response = output_free ? load_response : !rst_n ? '0 : output_response_q;
  assign load_toggle = !rst_n ? '0 : ~ready_toggle_q;
  assign stay_toggle = output_free ? load_toggle : !rst_n ? '0 : ready_toggle_q;

  always_ff @(posedge clk) begin
    ready_toggle_q <= sm_rsp_ready ? load_toggle : stay_toggle;
    output_valid_q <= sm_rsp_ready ? load_valid : stay_valid;
    output_response_q <= sm_rsp_ready ? load_response : stay_response;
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

  // The choice made a cycle early must be the choice of the heads that are there now.
  logic [SLOTS-1:0][NUM_BANKS-1:0]          check_grant;
  logic [NUM_BANKS-1:0]                     check_granted;
  logic [NUM_BANKS-1:0]                     check_passed;

  tarpon_merge_select u_select_check (
    .request (head_valid),
    .ahead   (ahead),
    .grant   (check_grant),
    .granted (check_granted),
    .passed  (check_passed)
  );

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (grant == check_grant && granted == check_granted && passed == check_passed) else $error("merge choice made early differs from the choice of the heads");
    end
  end
`endif

endmodule
