// Shared page-table walker with upper-level caches and an AXI4 read master.
module tarpon_walker
  import tarpon_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,          // synchronous core reset
  input  logic                              scan_en,

  // WALK REQUESTS FROM THE BANKS
  input  logic [NUM_BANKS-1:0]              wk_valid,
  input  logic [NUM_BANKS*CLUSTER_BITS-1:0] wk_cluster,
  input  logic [NUM_BANKS*CTX_BITS-1:0]     wk_ctx,
  input  logic [NUM_BANKS*3-1:0]            wk_page,
  input  logic [NUM_BANKS*PWT_BITS-1:0]     wk_tag,
  output logic [NUM_BANKS-1:0]              wk_credit,

  // FILL BROADCAST
  output logic [NUM_BANKS-1:0]              fl_valid,
  output logic [PWT_BITS-1:0]               fl_tag,
  output logic [PPN_BITS-1:0]               fl_ppn,
  output logic [PAGES-1:0]                  fl_bitmap,
  output logic [PAGES-1:0]                  fl_invalid,
  output logic                              fl_write,
  output logic                              fl_fault,
  output logic                              fl_install,
  input  logic [NUM_BANKS-1:0]              fl_credit,

  // PAGE-TABLE BASE LOOKUP
  output logic [CTX_BITS-1:0]               base_ctx,
  input  logic                              base_valid,
  input  logic [PPN_BITS-1:0]               base_ppn,

  // FLUSH
  input  logic                              cache_flush,    // one-cycle pulse, only while walker_idle
  output logic                              walker_idle,

  // AXI4 READ
  output logic                              axi_arvalid,
  input  logic                              axi_arready,
  output logic [3:0]                        axi_arid,
  output logic [PA_BITS-1:0]                axi_araddr,
  output logic [7:0]                        axi_arlen,
  output logic [2:0]                        axi_arsize,
  output logic [1:0]                        axi_arburst,
  input  logic                              axi_rvalid,
  output logic                              axi_rready,
  input  logic [3:0]                        axi_rid,
  input  logic [255:0]                      axi_rdata,
  input  logic [1:0]                        axi_rresp,
  input  logic                              axi_rlast
);

  localparam int SLOT_BITS = 4;
  localparam int REQUEST_BITS = CLUSTER_BITS + CTX_BITS + 3 + PWT_BITS;
  localparam int TAG_THREE_BITS = CTX_BITS + 11;  // context and VA[47:37]
  localparam int TAG_TWO_BITS = CTX_BITS + 20;    // context and VA[47:28]

  // levels of the entry that a slot reads next
  localparam logic [1:0] LEVEL_ROOT = 2'd3;
  localparam logic [1:0] LEVEL_THREE = 2'd2;
  localparam logic [1:0] LEVEL_TWO = 2'd1;
  localparam logic [1:0] LEVEL_LEAF = 2'd0;

  // entry address: the table base, then VA[47:39], VA[38:30], VA[29:21] or the leaf line VA[20:15]
  function automatic logic [PA_BITS-1:0] table_address(
    input logic [1:0]              entry_level,
    input logic [PPN_BITS-1:0]     table_ppn,
    input logic [CLUSTER_BITS-1:0] entry_cluster
  );
    case (entry_level)
      LEVEL_ROOT: return {table_ppn, entry_cluster[32:24], 3'b000};
      LEVEL_THREE: return {table_ppn, entry_cluster[23:15], 3'b000};
      LEVEL_TWO: return {table_ppn, entry_cluster[14:6], 3'b000};
      default: return {table_ppn, entry_cluster[5:0], 6'b000000};
    endcase
  endfunction

  // SLOT STATE
  logic [WALK_SLOTS-1:0]                         slot_busy;
  logic [WALK_SLOTS-1:0]                         slot_want_read;
  logic [WALK_SLOTS-1:0]                         slot_waiting;
  logic [WALK_SLOTS-1:0]                         slot_done;
  logic [WALK_SLOTS-1:0][CLUSTER_BITS-1:0]       slot_cluster;
  logic [WALK_SLOTS-1:0][CTX_BITS-1:0]           slot_ctx;
  logic [WALK_SLOTS-1:0][2:0]                    slot_page;
  logic [WALK_SLOTS-1:0][BANK_BITS-1:0]          slot_bank;
  logic [WALK_SLOTS-1:0][PWT_BITS-1:0]           slot_tag;
  logic [WALK_SLOTS-1:0][1:0]                    slot_level;
  logic [WALK_SLOTS-1:0][PA_BITS-1:0]            slot_address;
  logic [WALK_SLOTS-1:0]                         slot_first_half;
  logic [WALK_SLOTS-1:0][3:0]                    slot_line_valid;
  logic [WALK_SLOTS-1:0][3:0]                    slot_line_write;
  logic [WALK_SLOTS-1:0][3:0][PPN_BITS-1:0]      slot_line_base;
  logic [WALK_SLOTS-1:0]                         slot_line_error;
  logic [WALK_SLOTS-1:0]                         slot_result_fault;
  logic [WALK_SLOTS-1:0][PPN_BITS-1:0]           slot_result_ppn;
  logic [WALK_SLOTS-1:0][PAGES-1:0]              slot_result_run;
  logic [WALK_SLOTS-1:0][PAGES-1:0]              slot_result_invalid;
  logic [WALK_SLOTS-1:0]                         slot_result_write;

  // FILL SELECT
  logic [NUM_BANKS-1:0][1:0]                     fill_credits;
  logic [NUM_BANKS-1:0]                          credit_return;
  logic [WALK_SLOTS-1:0]                         fill_ready;
  logic                                          fill_send;
  logic [WALK_SLOTS-1:0]                         fill_grant;
  logic [BANK_BITS-1:0]                          fill_bank;
  logic [PWT_BITS-1:0]                           fill_tag;
  logic [PPN_BITS-1:0]                           fill_ppn;
  logic [PAGES-1:0]                              fill_run;
  logic [PAGES-1:0]                              fill_invalid;
  logic                                          fill_write;
  logic                                          fill_fault;

  // REQUEST BUFFERS
  logic [NUM_BANKS-1:0]                          buffer_ready;
  logic [NUM_BANKS-1:0]                          buffer_take;
  logic [NUM_BANKS-1:0][REQUEST_BITS-1:0]        buffer_head;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_buffer
    tarpon_walk_buffer #(
      .WIDTH (REQUEST_BITS)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (wk_valid[bank]),
      .push_data  ({wk_cluster[bank*CLUSTER_BITS +: CLUSTER_BITS],
                    wk_ctx[bank*CTX_BITS +: CTX_BITS],
                    wk_page[bank*3 +: 3],
                    wk_tag[bank*PWT_BITS +: PWT_BITS]}),
      .pop        (buffer_take[bank]),
      .head_valid (buffer_ready[bank]),
      .head_data  (buffer_head[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      wk_credit <= '0;
    else
      wk_credit <= buffer_take;
  end

  // ALLOCATION
  // One request a cycle moves from the banks' buffers, in turn, into the lowest free slot.
  logic                                          lookup_valid;
  logic                                          lookup_advance;
  logic                                          lookup_open;
  logic [SLOT_BITS-1:0]                          lookup_slot;
  logic [CTX_BITS-1:0]                           lookup_ctx;
  logic [CLUSTER_BITS-1:0]                       lookup_cluster;
  logic                                          bank_any;
  logic [NUM_BANKS-1:0]                          bank_grant;
  logic [BANK_BITS-1:0]                          bank_index;
  logic                                          slot_free;
  logic [WALK_SLOTS-1:0]                         free_grant;
  logic [SLOT_BITS-1:0]                          free_slot;
  logic [REQUEST_BITS-1:0]                       allocate_request;
  logic                                          allocate;
  logic [CLUSTER_BITS-1:0]                       allocate_cluster;
  logic [CTX_BITS-1:0]                           allocate_ctx;
  logic [2:0]                                    allocate_page;
  logic [PWT_BITS-1:0]                           allocate_tag;
  logic                                          cache_fill_busy;

  tarpon_walk_arbiter #(
    .WIDTH (NUM_BANKS)
  ) u_bank_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (buffer_ready),
    .advance     (allocate),
    .any         (bank_any),
    .grant       (bank_grant),
    .grant_index (bank_index)
  );

  // lowest free slot
  logic [WALK_SLOTS-1:0] busy_below;

  always_comb begin
    busy_below[0] = 1'b1;
    for (int slot = 1; slot < WALK_SLOTS; slot++)
      busy_below[slot] = busy_below[slot-1] & slot_busy[slot-1];
  end

  assign free_grant = ~slot_busy & busy_below;
  assign slot_free = slot_busy != '1;

  always_comb begin
    free_slot = '0;
    for (int slot = 0; slot < WALK_SLOTS; slot++) begin
      if (free_grant[slot])
        free_slot = free_slot | SLOT_BITS'(slot);
    end
  end

  assign lookup_open = !lookup_valid || lookup_advance;
  assign allocate = bank_any && slot_free && lookup_open;
  assign buffer_take = allocate ? bank_grant : '0;

  always_comb begin
    allocate_request = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++)
      allocate_request = allocate_request | ({REQUEST_BITS{bank_grant[bank]}} & buffer_head[bank]);
  end

  assign {allocate_cluster, allocate_ctx, allocate_page, allocate_tag} = allocate_request;

  // CACHE LOOKUP
  // Stage one reads both caches and the base table, stage two compares, stage three picks
  // the first read. A cache fill owns the SRAM port, so the lookup waits behind it.
  logic                                          compare_valid;
  logic [SLOT_BITS-1:0]                          compare_slot;
  logic [CTX_BITS-1:0]                           compare_ctx;
  logic [CLUSTER_BITS-1:0]                       compare_cluster;
  logic                                          compare_base_valid;
  logic [PPN_BITS-1:0]                           compare_base_ppn;
  logic                                          three_hit;
  logic [PPN_BITS-1:0]                           three_ppn;
  logic                                          two_hit;
  logic [PPN_BITS-1:0]                           two_ppn;
  logic                                          start_valid;
  logic [SLOT_BITS-1:0]                          start_slot;
  logic [CLUSTER_BITS-1:0]                       start_cluster;
  logic                                          start_base_valid;
  logic [PPN_BITS-1:0]                           start_base_ppn;
  logic                                          start_three_hit;
  logic [PPN_BITS-1:0]                           start_three_ppn;
  logic                                          start_two_hit;
  logic [PPN_BITS-1:0]                           start_two_ppn;
  logic                                          start_fault;
  logic [1:0]                                    start_level;
  logic [PPN_BITS-1:0]                           start_ppn;
  logic [PA_BITS-1:0]                            start_address;
  logic                                          fill_three;
  logic [6:0]                                    fill_three_index;
  logic [TAG_THREE_BITS-1:0]                     fill_three_tag;
  logic [PPN_BITS-1:0]                           fill_three_ppn;
  logic                                          fill_two;
  logic [6:0]                                    fill_two_index;
  logic [TAG_TWO_BITS-1:0]                       fill_two_tag;
  logic [PPN_BITS-1:0]                           fill_two_ppn;

  assign cache_fill_busy = fill_three | fill_two;
  assign lookup_advance = lookup_valid & ~cache_fill_busy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else if (lookup_open)
      lookup_valid <= allocate;
  end

  always_ff @(posedge clk) begin
    if (lookup_open) begin
      lookup_slot <= free_slot;
      lookup_ctx <= allocate_ctx;
      lookup_cluster <= allocate_cluster;
    end
  end

  assign base_ctx = lookup_ctx;

  tarpon_walk_cache #(
    .TAG_WIDTH (TAG_THREE_BITS)
  ) u_three_cache (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .flush        (cache_flush),
    .lookup       (lookup_advance),
    .lookup_index (lookup_cluster[21:15]),
    .compare_tag  ({compare_ctx, compare_cluster[32:22]}),
    .hit          (three_hit),
    .hit_ppn      (three_ppn),
    .fill         (fill_three),
    .fill_index   (fill_three_index),
    .fill_tag     (fill_three_tag),
    .fill_ppn     (fill_three_ppn)
  );

  tarpon_walk_cache #(
    .TAG_WIDTH (TAG_TWO_BITS)
  ) u_two_cache (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .flush        (cache_flush),
    .lookup       (lookup_advance),
    .lookup_index (lookup_cluster[12:6]),
    .compare_tag  ({compare_ctx, compare_cluster[32:13]}),
    .hit          (two_hit),
    .hit_ppn      (two_ppn),
    .fill         (fill_two),
    .fill_index   (fill_two_index),
    .fill_tag     (fill_two_tag),
    .fill_ppn     (fill_two_ppn)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      compare_valid <= lookup_advance;
      start_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_advance) begin
      compare_slot <= lookup_slot;
      compare_ctx <= lookup_ctx;
      compare_cluster <= lookup_cluster;
      compare_base_valid <= base_valid;
      compare_base_ppn <= base_ppn;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      start_slot <= compare_slot;
      start_cluster <= compare_cluster;
      start_base_valid <= compare_base_valid;
      start_base_ppn <= compare_base_ppn;
      start_three_hit <= three_hit;
      start_three_ppn <= three_ppn;
      start_two_hit <= two_hit;
      start_two_ppn <= two_ppn;
    end
  end

  // A context without a base faults at once and reads nothing.
  always_comb begin
    start_fault = 1'b0;
    start_level = LEVEL_ROOT;
    start_ppn = start_base_ppn;
    if (!start_base_valid) begin
      start_fault = 1'b1;
    end else if (start_two_hit) begin
      start_level = LEVEL_LEAF;
      start_ppn = start_two_ppn;
    end else if (start_three_hit) begin
      start_level = LEVEL_TWO;
      start_ppn = start_three_ppn;
    end
  end

  assign start_address = table_address(start_level, start_ppn, start_cluster);

  // READ ADDRESS
  // The raw axi_arready enters only the next state of axi_arvalid. The address register
  // loads only while axi_arvalid is low, so a read leaves at most every second cycle.
  logic                                          read_any;
  logic [WALK_SLOTS-1:0]                         read_grant;
  logic [SLOT_BITS-1:0]                          read_index;
  logic                                          read_load;
  logic [PA_BITS-1:0]                            read_address;
  logic                                          read_leaf;

  tarpon_walk_arbiter #(
    .WIDTH (WALK_SLOTS)
  ) u_read_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (slot_want_read),
    .advance     (read_load),
    .any         (read_any),
    .grant       (read_grant),
    .grant_index (read_index)
  );

  assign read_load = !axi_arvalid && read_any;

  always_comb begin
    read_address = '0;
    read_leaf = 1'b0;
    for (int slot = 0; slot < WALK_SLOTS; slot++) begin
      read_address = read_address | ({PA_BITS{read_grant[slot]}} & slot_address[slot]);
      read_leaf = read_leaf | (read_grant[slot] & (slot_level[slot] == LEVEL_LEAF));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      axi_arvalid <= 1'b0;
    else if (axi_arvalid)
      axi_arvalid <= !axi_arready;
    else
      axi_arvalid <= read_any;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arid <= '0;
      axi_araddr <= '0;
      axi_arlen <= '0;
    end else if (read_load) begin
      axi_arid <= read_index;
      axi_araddr <= {read_address[PA_BITS-1:5], 5'b00000};
      axi_arlen <= {7'b0, read_leaf};
    end
  end

  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;

  // READ DATA
  // The beat is registered at the north edge before any use. Of the reserved fields of each
  // entry only their OR is kept.
  logic                                          beat_valid;
  logic [SLOT_BITS-1:0]                          beat_id;
  logic [255:0]                                  beat_data;
  logic [1:0]                                    beat_resp;
  logic                                          beat_last;
  logic [3:0]                                    beat_reserved;  // an entry has a reserved bit set
  logic                                          beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      beat_valid <= axi_rvalid & axi_rready;
    end
  end

  tarpon_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (axi_rvalid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_id <= axi_rid;
    beat_data <= axi_rdata;
    beat_resp <= axi_rresp;
    beat_last <= axi_rlast;
    for (int index = 0; index < 4; index++)
      beat_reserved[index] <= |{axi_rdata[64*index+38 +: 26], axi_rdata[64*index+2 +: 10]};
  end

  // UPPER-LEVEL ENTRY
  logic [1:0]                                    beat_level;
  logic                                          beat_second;
  logic [CLUSTER_BITS-1:0]                       beat_cluster;
  logic [CTX_BITS-1:0]                           beat_ctx;
  logic                                          beat_error;
  logic [63:0]                                   entry;
  logic [3:0]                                    beat_entry_valid;
  logic                                          step;
  logic                                          step_fault;
  logic [1:0]                                    step_level;
  logic [PPN_BITS-1:0]                           step_ppn;
  logic [PA_BITS-1:0]                            step_address;

  assign beat_level = slot_level[beat_id];
  assign beat_second = slot_first_half[beat_id];
  assign beat_cluster = slot_cluster[beat_id];
  assign beat_ctx = slot_ctx[beat_id];
  // An error response, or rlast on any beat but the last of the burst, faults the walk. An
  // entry with a reserved bit set counts as invalid.
  assign beat_error = (beat_resp != 2'b00) || (beat_last != (beat_level != LEVEL_LEAF || beat_second));
  assign entry = beat_data[64*slot_address[beat_id][4:3] +: 64];

  assign beat_entry_valid = {beat_data[192], beat_data[128], beat_data[64], beat_data[0]} & ~beat_reserved;
  assign step = beat_valid && beat_level != LEVEL_LEAF;
  assign step_fault = beat_error || !beat_entry_valid[slot_address[beat_id][4:3]];
  assign step_level = beat_level - 2'd1;
  assign step_ppn = entry[37:12];
  assign step_address = table_address(step_level, step_ppn, beat_cluster);

  // CACHE FILL
  // Each valid level-3 or level-2 entry is written as soon as it arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_three <= 1'b0;
      fill_two <= 1'b0;
    end else begin
      fill_three <= step && !step_fault && beat_level == LEVEL_THREE;
      fill_two <= step && !step_fault && beat_level == LEVEL_TWO;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      fill_three_index <= beat_cluster[21:15];
      fill_three_tag <= {beat_ctx, beat_cluster[32:22]};
      fill_three_ppn <= step_ppn;
      fill_two_index <= beat_cluster[12:6];
      fill_two_tag <= {beat_ctx, beat_cluster[32:13]};
      fill_two_ppn <= step_ppn;
    end
  end

  // LEAF LINE
  // The first beat is kept in the slot as V, W and PPN(i) - i for pages 0 to 3. The second
  // beat is decoded the same way and registered, and the run is formed the cycle after.
  logic                                          second_beat;
  logic [3:0]                                    beat_valid_bits;
  logic [3:0]                                    beat_write_bits;
  logic [3:0][PPN_BITS-1:0]                      beat_base;
  logic                                          leaf_valid;
  logic [SLOT_BITS-1:0]                          leaf_slot;
  logic [3:0]                                    leaf_valid_bits;
  logic [3:0]                                    leaf_write_bits;
  logic [3:0][PPN_BITS-1:0]                      leaf_base;
  logic                                          leaf_error;

  assign second_beat = beat_valid && beat_level == LEVEL_LEAF && beat_second;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      beat_valid_bits[index] = beat_data[64*index] & ~beat_reserved[index];
      beat_write_bits[index] = beat_data[64*index+1];
      beat_base[index] = beat_data[64*index+12 +: PPN_BITS] - PPN_BITS'({beat_second, 2'(index)});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      leaf_valid <= 1'b0;
    else
      leaf_valid <= second_beat;
  end

  always_ff @(posedge clk) begin
    if (second_beat) begin
      leaf_slot <= beat_id;
      leaf_valid_bits <= beat_valid_bits;
      leaf_write_bits <= beat_write_bits;
      leaf_base <= beat_base;
      leaf_error <= beat_error;
    end
  end

  // RUN
  logic [PAGES-1:0]                              line_valid;
  logic [PAGES-1:0]                              line_write;
  logic [PAGES-1:0][PPN_BITS-1:0]                line_base;
  logic [2:0]                                    leaf_page;
  logic [PPN_BITS-1:0]                           page_base;
  logic                                          page_write;
  logic                                          page_valid;
  logic [PAGES-1:0]                              run;
  logic                                          finish_fault;

  assign line_valid = {leaf_valid_bits, slot_line_valid[leaf_slot]};
  assign line_write = {leaf_write_bits, slot_line_write[leaf_slot]};
  assign line_base = {leaf_base, slot_line_base[leaf_slot]};
  assign leaf_page = slot_page[leaf_slot];
  assign page_base = line_base[leaf_page];
  assign page_write = line_write[leaf_page];
  assign page_valid = line_valid[leaf_page];
  assign finish_fault = slot_line_error[leaf_slot] | leaf_error;

  always_comb begin
    for (int index = 0; index < PAGES; index++)
      run[index] = page_valid & line_valid[index] & (line_write[index] == page_write) & (line_base[index] == page_base);
  end

  // SLOTS
  for (genvar slot = 0; slot < WALK_SLOTS; slot++) begin : g_slot
    tarpon_walk_slot u_slot (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .allocate         (allocate && free_grant[slot]),
      .allocate_cluster (allocate_cluster),
      .allocate_ctx     (allocate_ctx),
      .allocate_page    (allocate_page),
      .allocate_bank    (bank_index),
      .allocate_tag     (allocate_tag),
      .start            (start_valid && start_slot == SLOT_BITS'(slot)),
      .start_fault      (start_fault),
      .start_level      (start_level),
      .start_address    (start_address),
      .beat             (beat_valid && beat_id == SLOT_BITS'(slot)),
      .beat_error       (beat_error),
      .beat_entry_valid (beat_entry_valid),
      .step_level       (step_level),
      .step_address     (step_address),
      .issue            (read_load && read_grant[slot]),
      .first_valid      (beat_valid_bits),
      .first_write      (beat_write_bits),
      .first_base       (beat_base),
      .finish           (leaf_valid && leaf_slot == SLOT_BITS'(slot)),
      .finish_fault     (finish_fault),
      .finish_ppn       (finish_fault ? '0 : page_base),
      .finish_run       (finish_fault ? '0 : run),
      .finish_invalid   (finish_fault ? '0 : ~line_valid),
      .finish_write     (page_write & ~finish_fault),
      .fill_sent        (fill_send && fill_grant[slot]),
      .busy             (slot_busy[slot]),
      .want_read        (slot_want_read[slot]),
      .waiting          (slot_waiting[slot]),
      .done             (slot_done[slot]),
      .cluster          (slot_cluster[slot]),
      .ctx              (slot_ctx[slot]),
      .page             (slot_page[slot]),
      .bank             (slot_bank[slot]),
      .tag              (slot_tag[slot]),
      .level            (slot_level[slot]),
      .address          (slot_address[slot]),
      .first_half       (slot_first_half[slot]),
      .line_valid       (slot_line_valid[slot]),
      .line_write       (slot_line_write[slot]),
      .line_base        (slot_line_base[slot]),
      .line_error       (slot_line_error[slot]),
      .result_fault     (slot_result_fault[slot]),
      .result_ppn       (slot_result_ppn[slot]),
      .result_run       (slot_result_run[slot]),
      .result_invalid   (slot_result_invalid[slot]),
      .result_write     (slot_result_write[slot])
    );
  end

  // FILL
  // A finished walk keeps its slot until its bank has a free fill buffer entry.

  // The counters take a fill off a cycle late, from fl_valid, so the credit check leaves out
  // the fill still in the output register.
  logic [NUM_BANKS-1:0]                          credit_free;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++)
      credit_free[bank] = fill_credits[bank] > 2'(fl_valid[bank]);
    for (int slot = 0; slot < WALK_SLOTS; slot++)
      fill_ready[slot] = slot_done[slot] & credit_free[slot_bank[slot]];
  end

  tarpon_walk_arbiter #(
    .WIDTH (WALK_SLOTS)
  ) u_fill_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (fill_ready),
    .advance     (fill_send),
    .any         (fill_send),
    .grant       (fill_grant),
    .grant_index ()
  );

  always_comb begin
    fill_bank = '0;
    fill_tag = '0;
    fill_ppn = '0;
    fill_run = '0;
    fill_invalid = '0;
    fill_write = 1'b0;
    fill_fault = 1'b0;
    for (int slot = 0; slot < WALK_SLOTS; slot++) begin
      fill_bank = fill_bank | ({BANK_BITS{fill_grant[slot]}} & slot_bank[slot]);
      fill_tag = fill_tag | ({PWT_BITS{fill_grant[slot]}} & slot_tag[slot]);
      fill_ppn = fill_ppn | ({PPN_BITS{fill_grant[slot]}} & slot_result_ppn[slot]);
      fill_run = fill_run | ({PAGES{fill_grant[slot]}} & slot_result_run[slot]);
      fill_invalid = fill_invalid | ({PAGES{fill_grant[slot]}} & slot_result_invalid[slot]);
      fill_write = fill_write | (fill_grant[slot] & slot_result_write[slot]);
      fill_fault = fill_fault | (fill_grant[slot] & slot_result_fault[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      for (int bank = 0; bank < NUM_BANKS; bank++)
        fill_credits[bank] <= 2'(FILL_BUFFER_DEPTH);
    end else begin
      credit_return <= fl_credit;
      for (int bank = 0; bank < NUM_BANKS; bank++)
        fill_credits[bank] <= fill_credits[bank] - 2'(fl_valid[bank]) + 2'(credit_return[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_valid <= '0;
      fl_tag <= '0;
      fl_ppn <= '0;
      fl_bitmap <= '0;
      fl_invalid <= '0;
      fl_write <= 1'b0;
      fl_fault <= 1'b0;
      fl_install <= 1'b0;
    end else begin
      fl_valid <= fill_send ? NUM_BANKS'(1) << fill_bank : '0;
      if (fill_send) begin
        fl_tag <= fill_tag;
        fl_ppn <= fill_ppn;
        fl_bitmap <= fill_run;
        fl_invalid <= fill_invalid;
        fl_write <= fill_write;
        fl_fault <= fill_fault;
        fl_install <= !fill_fault && fill_run != '0;
      end
    end
  end

  // IDLE
  always_ff @(posedge clk) begin
    if (!rst_n)
      walker_idle <= 1'b0;
    else
      walker_idle <= slot_busy == '0 && buffer_ready == '0 && wk_valid == '0 && fl_valid == '0;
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

  // Every beat must belong to a slot with a read outstanding.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!beat_valid || slot_waiting[beat_id]);
      assert (!cache_flush || walker_idle);
      for (int bank = 0; bank < NUM_BANKS; bank++)
        assert (!credit_return[bank] || fill_credits[bank] - 2'(fl_valid[bank]) != 2'(FILL_BUFFER_DEPTH));
    end
  end
`endif

endmodule
