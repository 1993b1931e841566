// Fill buffer, install of a fill into the ways, and replay of the waiting list of its pending walk.
module bank_fill_replay
  import tarpon_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // FILL PORT
  input  logic                              fl_valid,
  input  logic [PWT_BITS-1:0]               fl_tag,
  input  logic [PPN_BITS-1:0]               fl_ppn,
  input  logic [PAGES-1:0]                  fl_bitmap,
  input  logic [PAGES-1:0]                  fl_invalid,
  input  logic                              fl_write,
  input  logic                              fl_fault,
  input  logic                              fl_install,
  output logic                              fl_credit,

  // OWNERSHIP
  input  logic                              pipeline_busy,    // lookups still on their way to the table
  output logic                              pending,          // holds the lookup issue
  output logic                              active,           // holds the miss stage
  output logic                              idle,

  // PENDING WALK
  output logic [PWT_BITS-1:0]               entry,
  input  logic                              entry_waiting,
  input  logic [SET_BITS-1:0]               entry_set,
  input  logic [TAG_BITS-1:0]               entry_tag,
  input  logic [CTX_BITS-1:0]               entry_ctx,
  input  logic [2:0]                        entry_page,
  input  logic [PAGES-1:0]                  entry_known_invalid,
  input  logic [WAIT_BITS-1:0]              entry_head,
  input  logic [WAIT_BITS-1:0]              entry_tail,
  output logic                              finish,
  output logic                              finish_release,
  output logic [WAIT_BITS-1:0]              finish_head,
  output logic [WAIT_BITS-1:0]              finish_tail,
  output logic [PAGES-1:0]                  finish_known_invalid,
  output logic [2:0]                        finish_page,

  // WAY ARRAY
  output logic                              array_access,
  output logic [SET_BITS-1:0]               array_set,
  output logic [WAYS-1:0]                   array_write_ways,
  output logic [63:0]                       array_write_data,
  output logic                              array_validate,
  input  logic [WAYS-1:0][63:0]             read_data,
  input  logic [WAYS-1:0]                   read_valid,
  input  logic [2:0]                        read_lru,
  output logic                              touch,
  output logic [SET_BITS-1:0]               touch_set,
  output logic [1:0]                        touch_way,

  // WAITING LIST
  output logic [WAIT_BITS-1:0]              element,
  output logic [WAIT_BITS-1:0]              following,
  output logic [WAIT_ENTRIES-1:0]           following_select,
  input  logic [WAIT_BITS-1:0]              following_next,
  input  logic [PAGES-1:0]                  following_pages,
  output logic                              element_read,
  output logic                              element_update,
  output logic                              element_keep,
  output logic [PAGES-1:0]                  element_new_pages,
  output logic                              element_link,
  output logic [WAIT_BITS-1:0]              element_link_from,
  input  logic [WARP_BITS-1:0]              read_warp,
  input  logic [LANES-1:0]                  read_mask,

  // RESPONSE
  input  logic [3:0]                        credits,
  output logic [1:0]                        reserve,
  output logic                              replay_valid,
  output logic [WARP_BITS-1:0]              replay_warp,
  output logic [LANES-1:0]                  replay_mask,
  output logic [PPN_BITS-1:0]               replay_ppn,
  output logic [PAGES-1:0]                  replay_bitmap,
  output logic                              replay_fault,
  output logic                              replay_repeat
);

  localparam int WRITE_BIT = PAGES;
  localparam int CTX_LSB = WRITE_BIT + 1 + PPN_BITS;
  localparam int TAG_LSB = CTX_LSB + CTX_BITS;
  localparam int FILL_BITS = PWT_BITS + PPN_BITS + 2 * PAGES + 3;

  // FILL INPUT REGISTER
  logic                                     in_valid;
  logic [FILL_BITS-1:0]                     in_fill;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= fl_valid;
  end

  always_ff @(posedge clk)
    in_fill <= {fl_tag, fl_ppn, fl_bitmap, fl_invalid, fl_write, fl_fault, fl_install};

  // FILL BUFFER
  logic [FILL_BUFFER_DEPTH-1:0][FILL_BITS-1:0]  buffer;
  logic                                     read_pointer;
  logic                                     write_pointer;
  logic [1:0]                               count;
  logic                                     release_fill;

  for (genvar j = 0; j < FILL_BUFFER_DEPTH; j++) begin : g_buffer
    logic buffer_clk;

    tarpon_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && write_pointer == 1'(j)),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    logic [FILL_BITS-1:0] stored;

    always_ff @(posedge buffer_clk)
      stored <= in_fill;

    assign buffer[j] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      count <= '0;
      fl_credit <= 1'b0;
    end else begin
      if (release_fill)
        read_pointer <= !read_pointer;
      if (in_valid)
        write_pointer <= !write_pointer;
      count <= count + 2'(in_valid) - 2'(release_fill);
      fl_credit <= release_fill;
    end
  end

  // FILL AT THE HEAD
  logic [PWT_BITS-1:0]                      head_tag;
  logic [PPN_BITS-1:0]                      head_ppn;
  logic [PAGES-1:0]                         head_run;
  logic [PAGES-1:0]                         head_invalid;
  logic                                     head_write;
  logic                                     head_fault;
  logic                                     head_install;

  assign {head_tag, head_ppn, head_run, head_invalid, head_write, head_fault, head_install} = buffer[read_pointer];
  assign entry = head_tag;

  // FILL SEQUENCE
  localparam logic [1:0] FILL_IDLE = 2'd0;
  localparam logic [1:0] FILL_LOAD = 2'd1;
  localparam logic [1:0] FILL_RUN = 2'd2;

  localparam logic [1:0] INSTALL_READ = 2'd0;
  localparam logic [1:0] INSTALL_CHOOSE = 2'd1;
  localparam logic [1:0] INSTALL_WRITE = 2'd2;
  localparam logic [1:0] INSTALL_DONE = 2'd3;

  localparam logic [1:0] REPLAY_RUN = 2'd0;
  localparam logic [1:0] REPLAY_END = 2'd1;
  localparam logic [1:0] REPLAY_DONE = 2'd2;
  localparam logic [1:0] REPLAY_FETCH = 2'd3;

  logic [1:0]                               fill_state;
  logic [1:0]                               install_state;
  logic [1:0]                               replay_state;
  logic                                     start;
  logic                                     load;
  logic                                     response_pending;
  logic                                     response_second;

  // A fill waits for the lookups already past the issue to reach the pending-walk
  // table, so a miss of the same cluster joins the list that this fill answers.
  assign start = fill_state == FILL_IDLE && count != '0 && !pipeline_busy;
  assign load = fill_state == FILL_LOAD;
  assign release_fill = fill_state == FILL_RUN
                        && install_state == INSTALL_DONE
                        && replay_state == REPLAY_DONE
                        && !response_pending
                        && !response_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
    end else begin
      case (fill_state)
        FILL_IDLE: if (start) fill_state <= FILL_LOAD;
        FILL_LOAD: fill_state <= FILL_RUN;
        default:   if (release_fill) fill_state <= FILL_IDLE;
      endcase
    end
  end

  assign pending = count != '0 || fill_state != FILL_IDLE;
  assign active = fill_state != FILL_IDLE;
  assign idle = !in_valid && !pending;

  // FILL AND PENDING WALK COPY
  // The replay and install work from this copy, so the buffer select stays off their paths.
  logic                                     copy_clk;
  logic [PPN_BITS-1:0]                      fill_ppn;
  logic [PAGES-1:0]                         fill_run;
  logic                                     fill_write;
  logic                                     fill_fault;
  logic [SET_BITS-1:0]                      set;
  logic [TAG_BITS-1:0]                      tag;
  logic [CTX_BITS-1:0]                      ctx;
  logic [2:0]                               last_page;
  logic [PAGES-1:0]                         known_invalid;
  logic [WAIT_BITS-1:0]                     list_tail;

  tarpon_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    set <= entry_set;
    tag <= entry_tag;
    ctx <= entry_ctx;
    last_page <= entry_page;
    known_invalid <= entry_known_invalid | head_invalid;
    fill_ppn <= head_ppn;
    fill_run <= head_run;
    fill_write <= head_write;
    fill_fault <= head_fault;
    list_tail <= entry_tail;
  end

  // INSTALL
  logic [WAYS-1:0]                          way_match;
  logic [1:0]                               victim;
  logic [1:0]                               chosen_way;
  logic [1:0]                               install_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_state <= INSTALL_DONE;
    end else if (load) begin
      install_state <= (head_install && !head_fault && head_run != '0) ? INSTALL_READ : INSTALL_DONE;
    end else begin
      case (install_state)
        INSTALL_READ:   install_state <= INSTALL_CHOOSE;
        INSTALL_CHOOSE: install_state <= INSTALL_WRITE;
        default:        install_state <= INSTALL_DONE;
      endcase
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++)
      way_match[w] = read_valid[w]
                     && read_data[w][TAG_LSB +: TAG_BITS] == tag
                     && read_data[w][CTX_LSB +: CTX_BITS] == ctx;
  end

  // The cluster's own way is replaced, else the pseudo-LRU way.
  assign victim = read_lru[0] ? {1'b1, read_lru[2]} : {1'b0, read_lru[1]};
  assign chosen_way = (way_match != '0) ? {way_match[3] || way_match[2], way_match[3] || way_match[1]} : victim;

  always_ff @(posedge clk) begin
    if (install_state == INSTALL_CHOOSE)
      install_way <= chosen_way;
  end

  assign array_access = install_state == INSTALL_READ || install_state == INSTALL_WRITE;
  assign array_set = set;
  assign array_write_ways = (install_state == INSTALL_WRITE) ? WAYS'(1) << install_way : '0;
  assign array_write_data = 64'({tag, ctx, fill_ppn, fill_write, fill_run});
  assign array_validate = install_state == INSTALL_WRITE;
  assign touch = install_state == INSTALL_WRITE;
  assign touch_set = set;
  assign touch_way = install_way;

  // REPLAY PLAN
  // Each element is planned from its unanswered pages, which sit in flops, one cycle
  // ahead of its SRAM read. The element after it is kept in following, whose link and
  // pages are read in separate selects, so element_pages and following are both loaded
  // from one select each. An element that needs a translation and then a fault takes
  // two response cycles, so the next element waits one cycle.
  logic [PAGES-1:0]                         element_pages;
  logic                                     gap;
  logic                                     kept_any;
  logic [WAIT_BITS-1:0]                     kept_head;
  logic [WAIT_BITS-1:0]                     kept_tail;
  logic [PAGES-1:0]                         needed;
  logic [PAGES-1:0]                         translated;
  logic [PAGES-1:0]                         rest;
  logic                                     late_fault;
  logic                                     keep;
  logic                                     first;
  logic                                     second;
  logic [1:0]                               response_count;
  logic                                     advance;

  assign translated = fill_fault ? '0 : element_pages & fill_run;
  assign rest = fill_fault ? '0 : element_pages & ~fill_run;
  assign late_fault = rest != '0 && (rest & ~known_invalid) == '0;
  assign keep = rest != '0 && !late_fault;
  assign first = fill_fault || translated != '0 || late_fault;
  assign second = translated != '0 && late_fault;
  assign response_count = 2'(first) + 2'(second);
  // A step waits for two credits whatever it needs, which keeps the plan off the
  // credit check.
  assign advance = fill_state == FILL_RUN
                   && replay_state == REPLAY_RUN
                   && !gap
                   && credits >= 4'd2;

  assign element_read = advance && first;
  assign element_update = advance;
  assign element_keep = keep;
  assign element_new_pages = rest;
  assign element_link = kept_any;
  assign element_link_from = kept_tail;
  assign reserve = advance ? response_count : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_state <= REPLAY_DONE;
      gap <= 1'b0;
    end else if (load) begin
      replay_state <= REPLAY_FETCH;
      gap <= 1'b0;
    end else begin
      gap <= advance && second;
      case (replay_state)
        REPLAY_FETCH: replay_state <= REPLAY_RUN;
        REPLAY_RUN:   if (advance && element == list_tail) replay_state <= REPLAY_END;
        REPLAY_END:   replay_state <= REPLAY_DONE;
        default:      replay_state <= REPLAY_DONE;
      endcase
    end
  end

  // The list head enters as the following element, and the fetch cycle moves it
  // forward as a step would, after it has come out of the pending-walk table.
  logic                                     fetch;
  logic                                     step;

  assign fetch = replay_state == REPLAY_FETCH;
  assign step = fetch || (advance && element != list_tail);

  always_ff @(posedge clk) begin
    if (load) begin
      following <= entry_head;
      following_select <= WAIT_ENTRIES'(1) << entry_head;
    end else if (step) begin
      element <= following;
      element_pages <= following_pages;
      following <= following_next;
      following_select <= WAIT_ENTRIES'(1) << following_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      kept_any <= 1'b0;
      needed <= '0;
    end else if (advance && keep) begin
      kept_any <= 1'b1;
      needed <= needed | rest;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && keep) begin
      if (!kept_any)
        kept_head <= element;
      kept_tail <= element;
    end
  end

  // NEXT WALK
  // The next walk is for the first page after the one walked last that a kept
  // element still needs and that is not known invalid.
  logic [PAGES-1:0]                         candidates;
  logic [2:0]                               next_page;

  assign candidates = needed & ~known_invalid;

  always_comb begin
    next_page = last_page;
    for (int k = PAGES; k >= 1; k--) begin
      if (candidates[last_page + 3'(k)])
        next_page = last_page + 3'(k);
    end
  end

  assign finish = fill_state == FILL_RUN && replay_state == REPLAY_END;
  assign finish_release = !kept_any;
  assign finish_head = kept_head;
  assign finish_tail = kept_tail;
  assign finish_known_invalid = known_invalid;
  assign finish_page = next_page;

  // REPLAY RESPONSE
  logic [PAGES-1:0]                         response_bitmap;
  logic                                     response_is_fault;
  logic                                     fault_follows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_pending <= 1'b0;
      response_second <= 1'b0;
    end else begin
      response_pending <= element_read;
      response_second <= response_pending && fault_follows;
    end
  end

  always_ff @(posedge clk) begin
    if (element_read) begin
      response_bitmap <= translated;
      response_is_fault <= translated == '0;
      fault_follows <= second;
    end
  end

  assign replay_valid = response_pending;
  assign replay_warp = read_warp;
  assign replay_mask = read_mask;
  assign replay_ppn = fill_ppn;
  assign replay_bitmap = response_bitmap;
  assign replay_fault = response_is_fault || !fill_write;
  assign replay_repeat = response_second;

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

  fill_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !in_valid || (count < 2'(FILL_BUFFER_DEPTH) || release_fill))
    else $error("fill buffer overflow");
  fill_to_free_entry: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !load || entry_waiting)
    else $error("fill for a pending walk that has none in flight");
  following_copy: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) replay_state != REPLAY_RUN || element == list_tail || following_select == WAIT_ENTRIES'(1) << following)
    else $error("one-hot following element differs from the element");
  no_walk_page: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(finish && kept_any) || (candidates != '0))
    else $error("pending walk kept without a page to walk");
`endif

endmodule
