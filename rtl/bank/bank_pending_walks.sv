// Pending-walk table: merge or allocation of misses, and the walk request arbiter.
module bank_pending_walks
  import tarpon_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // MISS QUEUE HEAD
  input  logic                              miss_valid,
  input  logic [CLUSTER_BITS-1:0]           miss_cluster,
  input  logic [CTX_BITS-1:0]               miss_ctx,
  input  logic [WARP_BITS-1:0]              miss_warp,
  input  logic [LANES-1:0]                  miss_mask,
  input  logic [PAGES-1:0]                  miss_pages,
  output logic                              miss_pop,
  output logic                              miss_blocked,     // the head waits for room
  input  logic                              hold,             // a fill owns the table

  // WAITING LIST
  input  logic [WAIT_BITS-1:0]              free_slot,
  input  logic [WAIT_BITS:0]                free_count,
  output logic                              append,
  output logic                              append_link,
  output logic [WAIT_BITS-1:0]              append_tail,
  output logic [WARP_BITS-1:0]              append_warp,
  output logic [LANES-1:0]                  append_mask,
  output logic [PAGES-1:0]                  append_pages,

  // WALK REQUEST PORT
  output logic                              wk_valid,
  output logic [CLUSTER_BITS-1:0]           wk_cluster,
  output logic [CTX_BITS-1:0]               wk_ctx,
  output logic [2:0]                        wk_page,
  output logic [PWT_BITS-1:0]               wk_tag,
  input  logic                              wk_credit,

  // FILL
  input  logic [PWT_BITS-1:0]               fill_entry,
  output logic                              fill_waiting,     // the entry has a walk in flight
  output logic [SET_BITS-1:0]               fill_set,
  output logic [TAG_BITS-1:0]               fill_cluster_tag,
  output logic [CTX_BITS-1:0]               fill_ctx,
  output logic [2:0]                        fill_page,
  output logic [PAGES-1:0]                  fill_known_invalid,
  output logic [WAIT_BITS-1:0]              fill_head,
  output logic [WAIT_BITS-1:0]              fill_tail,
  input  logic                              finish,
  input  logic                              finish_release,   // the list is empty
  input  logic [WAIT_BITS-1:0]              finish_head,
  input  logic [WAIT_BITS-1:0]              finish_tail,
  input  logic [PAGES-1:0]                  finish_known_invalid,
  input  logic [2:0]                        finish_page,

  // STATUS
  output logic                              busy,
  output logic                              empty
);

  // ENTRIES
  logic [PWT_ENTRIES-1:0]                       entry_valid;
  logic [PWT_ENTRIES-1:0]                       in_flight;
  logic [PWT_ENTRIES-1:0]                       walk_needed;
  logic [PWT_ENTRIES-1:0][CLUSTER_BITS-1:0]     cluster;
  logic [PWT_ENTRIES-1:0][CTX_BITS-1:0]         ctx;
  logic [PWT_ENTRIES-1:0][2:0]                  page;
  logic [PWT_ENTRIES-1:0][PAGES-1:0]            known_invalid;
  logic [PWT_ENTRIES-1:0][WAIT_BITS-1:0]        head;
  logic [PWT_ENTRIES-1:0][WAIT_BITS-1:0]        tail;

  // MERGE STAGE REGISTER
  // The entry of the merge stage is kept one-hot, as the match of the CAM and as the
  // free entry, and the stage picks one of them by the registered found flag.
  logic                                     stage_valid;
  logic                                     stage_found;
  logic [PWT_ENTRIES-1:0]                   stage_match;
  logic [PWT_ENTRIES-1:0]                   stage_free;
  logic [PWT_ENTRIES-1:0]                   stage_allocation;
  logic [PWT_ENTRIES-1:0]                   stage_merge;
  logic [CLUSTER_BITS-1:0]                  stage_cluster;
  logic [CTX_BITS-1:0]                      stage_ctx;
  logic [WARP_BITS-1:0]                     stage_warp;
  logic [LANES-1:0]                         stage_mask;
  logic [PAGES-1:0]                         stage_pages;

  // CLUSTER CAM
  // A miss that follows an allocation of its own cluster finds it in the merge stage,
  // because the entry becomes valid only at the end of that stage.
  logic [PWT_ENTRIES-1:0]                   match;
  logic                                     forward;
  logic                                     found;
  logic [PWT_ENTRIES-1:0]                   found_entry;

  always_comb begin
    for (int i = 0; i < PWT_ENTRIES; i++)
      match[i] = entry_valid[i] && cluster[i] == miss_cluster && ctx[i] == miss_ctx;
  end

  assign forward = stage_allocation != '0 && stage_cluster == miss_cluster && stage_ctx == miss_ctx;
  assign found = forward || match != '0;
  assign found_entry = forward ? stage_allocation : match;

  // FREE ENTRY
  logic [PWT_ENTRIES-1:0]                   free;
  logic                                     free_any;
  logic [PWT_ENTRIES-1:0]                   free_entry;

  assign free = ~entry_valid & ~stage_allocation;

  /* verilator lint_off PINCONNECTEMPTY */
  bank_first_one #(
    .WIDTH (PWT_ENTRIES)
  ) u_first_free (
    .request (free),
    .any     (free_any),
    .first   (free_entry),
    .index   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ACCEPT
  // A miss waits at the queue head while the table or the waiting SRAM is full. It
  // waits on a full table even when it would merge, so the CAM is not on the pop.
  logic                                     wait_room;
  logic                                     table_room;
  logic                                     one_free;
  logic                                     two_free;

  assign wait_room = free_count > (WAIT_BITS + 1)'(stage_valid);
  assign table_room = two_free || (one_free && !(stage_valid && !stage_found));
  assign miss_pop = miss_valid && !hold && wait_room && table_room;
  assign miss_blocked = miss_valid && !(wait_room && table_room);

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= miss_pop;
  end

  logic stage_clk;

  tarpon_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (miss_pop),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_found <= found;
    stage_match <= found_entry;
    stage_free <= free_entry;
    stage_cluster <= miss_cluster;
    stage_ctx <= miss_ctx;
    stage_warp <= miss_warp;
    stage_mask <= miss_mask;
    stage_pages <= miss_pages;
  end

  assign stage_allocation = (stage_valid && !stage_found) ? stage_free : '0;
  assign stage_merge = (stage_valid && stage_found) ? stage_match : '0;

  // APPEND
  always_comb begin
    append_tail = '0;
    for (int i = 0; i < PWT_ENTRIES; i++)
      append_tail = append_tail | (stage_merge[i] ? tail[i] : '0);
  end

  assign append = stage_valid;
  assign append_link = stage_merge != '0;
  assign append_warp = stage_warp;
  assign append_mask = stage_mask;
  assign append_pages = stage_pages;

  // FIRST WALK PAGE
  logic [2:0]                               lowest_page;

  always_comb begin
    lowest_page = '0;
    for (int p = PAGES - 1; p >= 0; p--) begin
      if (stage_pages[p])
        lowest_page = 3'(p);
    end
  end

  // WALK ARBITER
  // Round robin from the entry after the last grant, so no entry waits behind others.
  // The grant is registered one-hot and selects the request fields in the next cycle.
  logic [1:0]                               walk_credits;
  logic [PWT_ENTRIES-1:0]                   after_grant;
  logic [PWT_ENTRIES-1:0]                   later;
  logic [PWT_ENTRIES-1:0]                   granted;
  logic [PWT_ENTRIES-1:0]                   above_granted;
  logic                                     grant;
  logic                                     picked_valid;
  logic [PWT_ENTRIES-1:0]                   picked;

  assign later = walk_needed & after_grant;
  assign grant = walk_needed != '0 && walk_credits != '0;

  // Both searches run side by side, and the later one wins if it finds an entry.
  logic [PWT_ENTRIES-1:0]                   first_later;
  logic [PWT_ENTRIES-1:0]                   first_any;
  logic [PWT_ENTRIES-1:0]                   above_later;
  logic [PWT_ENTRIES-1:0]                   above_any;

  logic                                     later_any;

  /* verilator lint_off PINCONNECTEMPTY */
  bank_first_one #(
    .WIDTH (PWT_ENTRIES)
  ) u_first_later (
    .request (later),
    .any     (later_any),
    .first   (first_later),
    .index   ()
  );

  bank_first_one #(
    .WIDTH (PWT_ENTRIES)
  ) u_first_any (
    .request (walk_needed),
    .any     (),
    .first   (first_any),
    .index   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The entries above a grant, for the next round.
  always_comb begin
    above_later = first_later << 1;
    above_any = first_any << 1;
    for (int span = 1; span < PWT_ENTRIES; span = span * 2) begin
      above_later = above_later | (above_later << span);
      above_any = above_any | (above_any << span);
    end
  end

  assign granted = (walk_credits == '0) ? '0 : later_any ? first_later : first_any;
  assign above_granted = later_any ? above_later : above_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_credits <= 2'(WALK_BUFFER_DEPTH);
      after_grant <= '0;
      picked_valid <= 1'b0;
      wk_valid <= 1'b0;
    end else begin
      walk_credits <= walk_credits - 2'(grant) + 2'(wk_credit);
      if (grant)
        after_grant <= above_granted;
      picked_valid <= grant;
      wk_valid <= picked_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant)
      picked <= granted;
  end

  // WALK REQUEST REGISTER
  logic                                     walk_clk;
  logic [CLUSTER_BITS-1:0]                  picked_cluster;
  logic [CTX_BITS-1:0]                      picked_ctx;
  logic [2:0]                               picked_page;
  logic [PWT_BITS-1:0]                      picked_entry;

  always_comb begin
    picked_cluster = '0;
    picked_ctx = '0;
    picked_page = '0;
    picked_entry = '0;
    for (int i = 0; i < PWT_ENTRIES; i++) begin
      picked_cluster = picked_cluster | (picked[i] ? cluster[i] : '0);
      picked_ctx = picked_ctx | (picked[i] ? ctx[i] : '0);
      picked_page = picked_page | (picked[i] ? page[i] : '0);
      picked_entry = picked_entry | (picked[i] ? PWT_BITS'(i) : '0);
    end
  end

  tarpon_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (picked_valid),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    wk_cluster <= picked_cluster;
    wk_ctx <= picked_ctx;
    wk_page <= picked_page;
    wk_tag <= picked_entry;
  end

  // ENTRY CONTROL
  logic [PWT_ENTRIES-1:0]                   allocate;
  logic [PWT_ENTRIES-1:0]                   merge;
  logic [PWT_ENTRIES-1:0]                   finished;

  always_comb begin
    for (int i = 0; i < PWT_ENTRIES; i++) begin
      allocate[i] = stage_allocation[i];
      merge[i] = stage_merge[i];
      finished[i] = finish && fill_entry == PWT_BITS'(i);
    end
  end

  logic [PWT_ENTRIES-1:0]                   entry_valid_next;
  logic [PWT_ENTRIES-1:0]                   in_flight_next;
  logic [PWT_ENTRIES-1:0]                   walk_needed_next;

  always_comb begin
    entry_valid_next = entry_valid;
    in_flight_next = in_flight;
    walk_needed_next = walk_needed;
    for (int i = 0; i < PWT_ENTRIES; i++) begin
      if (allocate[i]) begin
        entry_valid_next[i] = 1'b1;
        walk_needed_next[i] = 1'b1;
      end else if (finished[i]) begin
        entry_valid_next[i] = !finish_release;
        walk_needed_next[i] = !finish_release;
        in_flight_next[i] = 1'b0;
      end else if (granted[i]) begin
        walk_needed_next[i] = 1'b0;
        in_flight_next[i] = 1'b1;
      end
    end
  end

  // FREE ENTRY COUNT
  // One free entry is enough for a miss unless the merge stage takes it, so the
  // accept needs only these two flags and no search.
  logic                                     next_first_free_any;
  logic [PWT_ENTRIES-1:0]                   next_first_free;

  /* verilator lint_off PINCONNECTEMPTY */
  bank_first_one #(
    .WIDTH (PWT_ENTRIES)
  ) u_next_free (
    .request (~entry_valid_next),
    .any     (next_first_free_any),
    .first   (next_first_free),
    .index   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      in_flight <= '0;
      walk_needed <= '0;
      one_free <= 1'b1;
      two_free <= 1'b1;
    end else begin
      entry_valid <= entry_valid_next;
      in_flight <= in_flight_next;
      walk_needed <= walk_needed_next;
      one_free <= next_first_free_any;
      two_free <= (~entry_valid_next & ~next_first_free) != '0;
    end
  end

  // ENTRY FIELDS
  for (genvar i = 0; i < PWT_ENTRIES; i++) begin : g_entry
    logic                                   identity_clk;
    logic                                   list_clk;
    logic [CLUSTER_BITS-1:0]                entry_cluster;
    logic [CTX_BITS-1:0]                    entry_ctx;
    logic [2:0]                             entry_page;
    logic [PAGES-1:0]                       entry_known_invalid;
    logic [WAIT_BITS-1:0]                   entry_head;
    logic [WAIT_BITS-1:0]                   entry_tail;

    tarpon_clock_gate u_identity_gate (
      .clk         (clk),
      .enable      (allocate[i]),
      .test_enable (scan_en),
      .gated_clk   (identity_clk)
    );

    always_ff @(posedge identity_clk) begin
      entry_cluster <= stage_cluster;
      entry_ctx <= stage_ctx;
    end

    tarpon_clock_gate u_list_gate (
      .clk         (clk),
      .enable      (allocate[i] || merge[i] || finished[i]),
      .test_enable (scan_en),
      .gated_clk   (list_clk)
    );

    always_ff @(posedge list_clk) begin
      if (allocate[i]) begin
        entry_page <= lowest_page;
        entry_known_invalid <= '0;
        entry_head <= free_slot;
        entry_tail <= free_slot;
      end else if (merge[i]) begin
        entry_tail <= free_slot;
      end else begin
        entry_page <= finish_page;
        entry_known_invalid <= finish_known_invalid;
        entry_head <= finish_head;
        entry_tail <= finish_tail;
      end
    end

    assign cluster[i] = entry_cluster;
    assign ctx[i] = entry_ctx;
    assign page[i] = entry_page;
    assign known_invalid[i] = entry_known_invalid;
    assign head[i] = entry_head;
    assign tail[i] = entry_tail;
  end

  // FILL READ
  assign fill_waiting = entry_valid[fill_entry] && in_flight[fill_entry];
  assign fill_set = cluster[fill_entry][BANK_BITS +: SET_BITS];
  assign fill_cluster_tag = cluster[fill_entry][CLUSTER_BITS-1 -: TAG_BITS];
  assign fill_ctx = ctx[fill_entry];
  assign fill_page = page[fill_entry];
  assign fill_known_invalid = known_invalid[fill_entry];
  assign fill_head = head[fill_entry];
  assign fill_tail = tail[fill_entry];

  // STATUS
  assign busy = stage_valid;
  assign empty = (entry_valid == '0);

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

  walk_credit_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) 3'(walk_credits) - 3'(grant) + 3'(wk_credit) <= 3'(WALK_BUFFER_DEPTH))
    else $error("walk credit count out of range");
  grant_on_finish: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (finished & granted) == '0)
    else $error("walk granted to an entry whose fill finishes");
  finish_not_waiting: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !finish || fill_waiting)
    else $error("fill finished on an entry without a walk in flight");
  table_room_flags: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) table_room == free_any)
    else $error("free entry flags differ from the table");
  merge_stage_entry: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !stage_valid || $countones({stage_allocation, stage_merge}) == 1)
    else $error("merge stage without exactly one entry");
  two_matches: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !miss_valid || ((match & (match - 1'b1)) == '0))
    else $error("two pending walks for one cluster and context");
`endif

endmodule
