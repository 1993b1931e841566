// Bank input register and lookup queue, with a bypass to the way SRAMs when the queue is empty.
module bank_lookup_queue
  import tarpon_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // LOOKUP PORT
  input  logic [SLOTS-1:0]                  lk_valid,
  input  logic [SLOTS*CLUSTER_BITS-1:0]     lk_cluster,
  input  logic [SLOTS*CTX_BITS-1:0]         lk_ctx,
  input  logic [SLOTS*WARP_BITS-1:0]        lk_warp,
  input  logic [SLOTS*LANES-1:0]            lk_mask,
  input  logic [SLOTS*PAGES-1:0]            lk_pages,
  output logic                              lk_credit,

  // HEAD
  output logic                              head_valid,
  output logic [CLUSTER_BITS-1:0]           head_cluster,
  output logic [CTX_BITS-1:0]               head_ctx,
  output logic [WARP_BITS-1:0]              head_warp,
  output logic [LANES-1:0]                  head_mask,
  output logic [PAGES-1:0]                  head_pages,
  output logic [SET_BITS-1:0]               head_set,         // the set of the head, on a faster path
  input  logic                              head_taken,

  output logic                              empty
);

  localparam int DEPTH = LOOKUP_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int LOOKUP_BITS = CLUSTER_BITS + CTX_BITS + WARP_BITS + LANES + PAGES;

  // INPUT REGISTER
  logic [SLOTS-1:0]                         in_valid;
  logic [SLOTS-1:0][CLUSTER_BITS-1:0]       in_cluster;
  logic [SLOTS-1:0][CTX_BITS-1:0]           in_ctx;
  logic [SLOTS-1:0][WARP_BITS-1:0]          in_warp;
  logic [SLOTS-1:0][LANES-1:0]              in_mask;
  logic [SLOTS-1:0][PAGES-1:0]              in_pages;
  logic [SLOTS-1:0][LOOKUP_BITS-1:0]        in_lookup;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= '0;
    else
      in_valid <= lk_valid;
  end

  // The payload loads every cycle, so the port pins see only a flop input.
  always_ff @(posedge clk) begin
    in_cluster <= lk_cluster;
    in_ctx <= lk_ctx;
    in_warp <= lk_warp;
    in_mask <= lk_mask;
    in_pages <= lk_pages;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      in_lookup[s] = {in_cluster[s], in_ctx[s], in_warp[s], in_mask[s], in_pages[s]};
  end

  // QUEUE STATE
  logic [POINTER_BITS-1:0]                  read_pointer;
  logic [POINTER_BITS-1:0]                  write_pointer;
  logic [POINTER_BITS:0]                    count;
  logic [DEPTH-1:0][LOOKUP_BITS-1:0]        entry;
  logic                                     queue_empty;
  logic                                     set_from_input;

  // FIRST INPUT SLOT
  logic [SLOTS-1:0]                         first_slot;
  logic [LOOKUP_BITS-1:0]                   first_lookup;

  always_comb begin
    first_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (in_valid[s])
        first_slot = SLOTS'(1) << s;
    end
  end

  always_comb begin
    first_lookup = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (first_slot[s])
        first_lookup = in_lookup[s];
    end
  end

  // HEAD SELECT
  logic [LOOKUP_BITS-1:0]                   head_lookup;

  assign head_valid = !queue_empty || (in_valid != '0);
  assign head_lookup = queue_empty ? first_lookup : entry[read_pointer];
  assign {head_cluster, head_ctx, head_warp, head_mask, head_pages} = head_lookup;

  // SRAM ADDRESS
  // The set of the queue head is kept in a register of its own, and it leaves through
  // its own select flop, so the path to the SRAM address is a 4:1 and a 2:1 mux.
  logic [SET_BITS-1:0]                      first_set;
  logic [DEPTH-1:0][SET_BITS-1:0]           entry_set;
  logic [SET_BITS-1:0]                      queue_head_set;

  always_comb begin
    first_set = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (first_slot[s])
        first_set = in_cluster[s][BANK_BITS +: SET_BITS];
    end
  end

  always_comb begin
    for (int j = 0; j < DEPTH; j++)
      entry_set[j] = entry[j][LOOKUP_BITS-CLUSTER_BITS+BANK_BITS +: SET_BITS];
  end

  assign head_set = set_from_input ? first_set : queue_head_set;

  // WRITES
  // Every arriving lookup is written in slot order, also one that bypasses to the SRAMs,
  // which the read pointer then passes over. So the writes depend on registers alone.
  logic [SLOTS-1:0][POINTER_BITS-1:0]       slot_place;
  logic [2:0]                               arrivals;

  always_comb begin
    logic [POINTER_BITS-1:0] offset;
    offset = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_place[s] = write_pointer + offset;
      offset = offset + POINTER_BITS'(in_valid[s]);
    end
  end

  always_comb begin
    arrivals = '0;
    for (int s = 0; s < SLOTS; s++)
      arrivals = arrivals + 3'(in_valid[s]);
  end

  // ENTRIES
  logic [DEPTH-1:0]                         entry_load;
  logic [DEPTH-1:0][LOOKUP_BITS-1:0]        entry_data;
  logic [DEPTH-1:0]                         entry_clk;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      entry_load[j] = 1'b0;
      entry_data[j] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (in_valid[s] && slot_place[s] == POINTER_BITS'(j)) begin
          entry_load[j] = 1'b1;
          entry_data[j] = in_lookup[s];
        end
      end
    end
  end

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    tarpon_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[j]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[j])
    );

    logic [LOOKUP_BITS-1:0] stored;

    always_ff @(posedge entry_clk[j])
      stored <= entry_data[j];

    assign entry[j] = stored;
  end

  // NEXT HEAD SET
  // Both candidates come from registers, and the issue decision only picks one. A
  // queue that holds at most one lookup takes its next head from the input slots.
  logic [POINTER_BITS-1:0]                  read_pointer_next;
  logic [SLOTS-1:0]                         second_slot;
  logic [SET_BITS-1:0]                      second_set;
  logic                                     single;
  logic [SET_BITS-1:0]                      set_if_taken;
  logic [SET_BITS-1:0]                      set_if_kept;

  assign read_pointer_next = read_pointer + POINTER_BITS'(head_taken);

  always_comb begin
    second_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (in_valid[s] && !first_slot[s])
        second_slot = SLOTS'(1) << s;
    end
  end

  always_comb begin
    second_set = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (second_slot[s])
        second_set = in_cluster[s][BANK_BITS +: SET_BITS];
    end
  end

  assign single = (count == (POINTER_BITS + 1)'(1));
  assign set_if_taken = queue_empty ? second_set : single ? first_set : entry_set[read_pointer + 1'b1];
  assign set_if_kept = queue_empty ? first_set : entry_set[read_pointer];

  always_ff @(posedge clk)
    queue_head_set <= head_taken ? set_if_taken : set_if_kept;

  // POINTERS
  logic [POINTER_BITS:0]                    count_next;

  assign count_next = count + (POINTER_BITS + 1)'(arrivals) - (POINTER_BITS + 1)'(head_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      queue_empty <= 1'b1;
      set_from_input <= 1'b1;
    end else begin
      read_pointer <= read_pointer_next;
      write_pointer <= write_pointer + POINTER_BITS'(arrivals);
      count <= count_next;
      queue_empty <= count_next == '0;
      set_from_input <= count_next == '0;
    end
  end

  // CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n)
      lk_credit <= 1'b0;
    else
      lk_credit <= head_taken;
  end

  assign empty = queue_empty && (in_valid == '0);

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

  logic [POINTER_BITS+1:0]                  count_after;

  assign count_after = (POINTER_BITS + 2)'(count) + (POINTER_BITS + 2)'(arrivals);

  head_set_copy: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) queue_empty || queue_head_set == entry_set[read_pointer])
    else $error("lookup queue head set differs from the head entry");
  empty_flag: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) queue_empty == (count == '0))
    else $error("lookup queue empty flag differs from its count");
  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) count_after <= (POINTER_BITS + 2)'(DEPTH))
    else $error("lookup queue overflow");
  taken_when_empty: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !head_taken || head_valid)
    else $error("lookup taken from an empty queue");
`endif

endmodule
