// Waiting lookups of the pending walks: one SRAM of elements, with their links, pages and free map in flops.
module bank_waiting_list
  import tarpon_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // APPEND
  input  logic                              append,
  input  logic                              append_link,      // after append_tail, else a new list
  input  logic [WAIT_BITS-1:0]              append_tail,
  input  logic [WARP_BITS-1:0]              append_warp,
  input  logic [LANES-1:0]                  append_mask,
  input  logic [PAGES-1:0]                  append_pages,
  output logic [WAIT_BITS-1:0]              free_slot,        // the element that an append takes
  output logic [WAIT_BITS:0]                free_count,

  // REPLAY
  input  logic [WAIT_BITS-1:0]              element,
  input  logic [WAIT_BITS-1:0]              following,
  input  logic [WAIT_ENTRIES-1:0]           following_select, // following, one-hot
  output logic [WAIT_BITS-1:0]              following_next,
  output logic [PAGES-1:0]                  following_pages,
  input  logic                              element_read,
  input  logic                              element_update,
  input  logic                              element_keep,     // else the element is freed
  input  logic [PAGES-1:0]                  element_new_pages,
  input  logic                              element_link,     // kept after element_link_from
  input  logic [WAIT_BITS-1:0]              element_link_from,
  output logic [WARP_BITS-1:0]              read_warp,        // the cycle after element_read
  output logic [LANES-1:0]                  read_mask
);

  // ELEMENT SRAM
  // The SRAM holds the warp and mask. Unanswered pages and links sit in flops, so a
  // replay can read one element a cycle and rewrite it without a second SRAM access.
  logic [63:0]                              write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]                              read_word;          // upper bits unused
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_word = 64'({append_warp, append_mask});

  tarpon_sram_128x64 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (append || element_read),
    .write      (append),
    .address    (append ? free_slot : element),
    .write_data (write_word),
    .read_data  (read_word)
  );

  assign {read_warp, read_mask} = read_word[WARP_BITS+LANES-1:0];

  // REPLAY WRITE STAGE
  // A replay step is written one cycle later, from registers, so the late keep decision
  // fans out to no row of the arrays. The rows it writes are never read in that cycle:
  // the traversal has moved on to the next element, and appends wait for the replay to end.
  logic                                     update;
  logic                                     keep;
  logic [WAIT_BITS-1:0]                     updated;
  logic [PAGES-1:0]                         new_pages;
  logic                                     link;
  logic [WAIT_BITS-1:0]                     link_from;

  always_ff @(posedge clk) begin
    if (!rst_n)
      update <= 1'b0;
    else
      update <= element_update;
  end

  always_ff @(posedge clk) begin
    if (element_update) begin
      keep <= element_keep;
      updated <= element;
      new_pages <= element_new_pages;
      link <= element_link;
      link_from <= element_link_from;
    end
  end

  // UNANSWERED PAGES
  // A freed element keeps whatever is written, so the write needs no keep.
  logic [WAIT_ENTRIES-1:0][PAGES-1:0]       pages;

  always_ff @(posedge clk) begin
    for (int e = 0; e < WAIT_ENTRIES; e++) begin
      if (append && free_slot == WAIT_BITS'(e))
        pages[e] <= append_pages;
      else if (update && updated == WAIT_BITS'(e))
        pages[e] <= new_pages;
    end
  end

  assign following_pages = pages[following];

  // LINKS
  logic [WAIT_ENTRIES-1:0][WAIT_BITS-1:0]   next;

  always_ff @(posedge clk) begin
    for (int e = 0; e < WAIT_ENTRIES; e++) begin
      if (append && append_link && append_tail == WAIT_BITS'(e))
        next[e] <= free_slot;
      else if (update && keep && link && link_from == WAIT_BITS'(e))
        next[e] <= updated;
    end
  end

  // The link is read through the one-hot copy, because its result is decoded again
  // in the same cycle.
  always_comb begin
    following_next = '0;
    for (int e = 0; e < WAIT_ENTRIES; e++)
      following_next = following_next | (following_select[e] ? next[e] : '0);
  end

  // FREE ELEMENTS
  // A map of free elements, and the first of them ready in free_slot for the next
  // append. The search skips the element that an append takes, and it runs every cycle,
  // so an element freed by a replay shows in free_slot one cycle later, well before
  // the next append.
  logic [WAIT_ENTRIES-1:0]                  free_map;
  logic [WAIT_ENTRIES-1:0]                  free_slot_select;     // free_slot, one-hot
  logic [WAIT_ENTRIES-1:0]                  candidates;
  logic [WAIT_ENTRIES-1:0]                  first_free_select;
  logic [WAIT_BITS-1:0]                     first_free;
  logic [WAIT_ENTRIES-1:0]                  released;
  logic                                     release_element;

  assign release_element = update && !keep;
  assign released = release_element ? WAIT_ENTRIES'(1) << updated : '0;
  assign candidates = free_map & ~(append ? free_slot_select : '0);

  /* verilator lint_off PINCONNECTEMPTY */
  bank_first_one #(
    .WIDTH (WAIT_ENTRIES)
  ) u_first_free (
    .request (candidates),
    .any     (),
    .first   (first_free_select),
    .index   (first_free)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      free_slot <= '0;
      free_slot_select <= WAIT_ENTRIES'(1);
      free_count <= (WAIT_BITS + 1)'(WAIT_ENTRIES);
    end else begin
      free_map <= (free_map & ~(append ? free_slot_select : '0)) | released;
      free_slot <= first_free;
      free_slot_select <= first_free_select;
      free_count <= free_count - (WAIT_BITS + 1)'(append) + (WAIT_BITS + 1)'(release_element);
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

  free_slot_taken: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !append || (free_map[free_slot] && free_slot_select == WAIT_ENTRIES'(1) << free_slot))
    else $error("waiting list free slot is in use");
  append_when_full: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !append || (free_count != '0))
    else $error("waiting list append while full");
  free_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) free_count <= (WAIT_BITS + 1)'(WAIT_ENTRIES))
    else $error("waiting list free count out of range");
  append_in_replay: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(append && (element_update || element_read || update)))
    else $error("waiting list append during a replay");
`endif

endmodule
