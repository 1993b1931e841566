// One bank partition of the translation cache, hardened and placed eight times.
module tlb_bank
  import tarpon_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,          // synchronous, from the top's reset pipeline

  // LOOKUP
  input  logic [SLOTS-1:0]                  lk_valid,
  input  logic [SLOTS*CLUSTER_BITS-1:0]     lk_cluster,
  input  logic [SLOTS*CTX_BITS-1:0]         lk_ctx,
  input  logic [SLOTS*WARP_BITS-1:0]        lk_warp,
  input  logic [SLOTS*LANES-1:0]            lk_mask,
  input  logic [SLOTS*PAGES-1:0]            lk_pages,
  output logic                              lk_credit,

  // RESPONSE
  output logic                              rs_valid,
  output logic [WARP_BITS-1:0]              rs_warp,
  output logic [LANES-1:0]                  rs_mask,
  output logic [PPN_BITS-1:0]               rs_ppn,
  output logic [PAGES-1:0]                  rs_bitmap,
  output logic                              rs_fault,
  input  logic                              rs_credit,

  // WALK REQUEST
  output logic                              wk_valid,
  output logic [CLUSTER_BITS-1:0]           wk_cluster,
  output logic [CTX_BITS-1:0]               wk_ctx,
  output logic [2:0]                        wk_page,
  output logic [PWT_BITS-1:0]               wk_tag,
  input  logic                              wk_credit,

  // FILL
  input  logic                              fl_valid,
  input  logic [PWT_BITS-1:0]               fl_tag,
  input  logic [PPN_BITS-1:0]               fl_ppn,
  input  logic [PAGES-1:0]                  fl_bitmap,
  input  logic [PAGES-1:0]                  fl_invalid,
  input  logic                              fl_write,
  input  logic                              fl_fault,
  input  logic                              fl_install,
  output logic                              fl_credit,

  // INVALIDATE
  input  logic                              iv_valid,
  input  logic [1:0]                        iv_kind,
  input  logic [CTX_BITS-1:0]               iv_ctx,
  input  logic [CLUSTER_BITS-1:0]           iv_cluster,
  output logic                              iv_done,

  // SCAN
  input  logic                              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                        scan_out
);

  localparam int MISS_DEPTH = 3;

  // LOOKUP QUEUE
  logic                                     head_valid;
  logic [CLUSTER_BITS-1:0]                  head_cluster;
  logic [CTX_BITS-1:0]                      head_ctx;
  logic [WARP_BITS-1:0]                     head_warp;
  logic [LANES-1:0]                         head_mask;
  logic [PAGES-1:0]                         head_pages;
  logic [SET_BITS-1:0]                      head_set;
  logic                                     head_taken;
  logic                                     queue_empty;

  bank_lookup_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lk_valid     (lk_valid),
    .lk_cluster   (lk_cluster),
    .lk_ctx       (lk_ctx),
    .lk_warp      (lk_warp),
    .lk_mask      (lk_mask),
    .lk_pages     (lk_pages),
    .lk_credit    (lk_credit),
    .head_valid   (head_valid),
    .head_cluster (head_cluster),
    .head_ctx     (head_ctx),
    .head_warp    (head_warp),
    .head_mask    (head_mask),
    .head_pages   (head_pages),
    .head_set     (head_set),
    .head_taken   (head_taken),
    .empty        (queue_empty)
  );

  // LOOKUP PIPELINE
  logic                                     fill_pending;
  logic                                     fill_active;
  logic                                     invalidate_hold;
  logic [3:0]                               response_credits;
  logic [1:0]                               miss_count;
  logic                                     lookup_access;
  logic [SET_BITS-1:0]                      lookup_set;
  logic [WAYS-1:0][63:0]                    read_data;
  logic [WAYS-1:0]                          read_valid;
  logic [2:0]                               read_lru;
  logic                                     lookup_touch;
  logic [SET_BITS-1:0]                      lookup_touch_set;
  logic [1:0]                               lookup_touch_way;
  logic                                     hit_valid;
  logic [WARP_BITS-1:0]                     hit_warp;
  logic [LANES-1:0]                         hit_mask;
  logic [PPN_BITS-1:0]                      hit_ppn;
  logic [PAGES-1:0]                         hit_bitmap;
  logic                                     hit_fault;
  logic                                     credit_release;
  logic                                     compare_valid;
  logic [CLUSTER_BITS-1:0]                  compare_cluster;
  logic                                     miss_push;
  logic [CTX_BITS-1:0]                      miss_ctx;
  logic [WARP_BITS-1:0]                     miss_warp;
  logic [LANES-1:0]                         miss_mask;
  logic [PAGES-1:0]                         miss_pages;

  bank_lookup_pipeline #(
    .MISS_DEPTH (MISS_DEPTH)
  ) u_pipeline (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_cluster     (head_cluster),
    .head_ctx         (head_ctx),
    .head_warp        (head_warp),
    .head_mask        (head_mask),
    .head_pages       (head_pages),
    .head_set         (head_set),
    .head_taken       (head_taken),
    .hold             (fill_pending || invalidate_hold),
    .response_credits (response_credits),
    .miss_count       (miss_count),
    .array_access     (lookup_access),
    .array_set        (lookup_set),
    .read_data        (read_data),
    .read_valid       (read_valid),
    .touch            (lookup_touch),
    .touch_set        (lookup_touch_set),
    .touch_way        (lookup_touch_way),
    .hit_valid        (hit_valid),
    .hit_warp         (hit_warp),
    .hit_mask         (hit_mask),
    .hit_ppn          (hit_ppn),
    .hit_bitmap       (hit_bitmap),
    .hit_fault        (hit_fault),
    .credit_release   (credit_release),
    .compare_valid    (compare_valid),
    .compare_cluster  (compare_cluster),
    .miss_push        (miss_push),
    .miss_ctx         (miss_ctx),
    .miss_warp        (miss_warp),
    .miss_mask        (miss_mask),
    .miss_pages       (miss_pages)
  );

  // MISS QUEUE
  logic                                     waiting_miss;
  logic [CLUSTER_BITS-1:0]                  waiting_cluster;
  logic [CTX_BITS-1:0]                      waiting_ctx;
  logic [WARP_BITS-1:0]                     waiting_warp;
  logic [LANES-1:0]                         waiting_mask;
  logic [PAGES-1:0]                         waiting_pages;
  logic                                     miss_pop;
  logic                                     miss_blocked;

  bank_miss_queue #(
    .DEPTH (MISS_DEPTH)
  ) u_miss_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load         (compare_valid),
    .push         (miss_push),
    .push_cluster (compare_cluster),
    .push_ctx     (miss_ctx),
    .push_warp    (miss_warp),
    .push_mask    (miss_mask),
    .push_pages   (miss_pages),
    .head_valid   (waiting_miss),
    .head_cluster (waiting_cluster),
    .head_ctx     (waiting_ctx),
    .head_warp    (waiting_warp),
    .head_mask    (waiting_mask),
    .head_pages   (waiting_pages),
    .pop          (miss_pop),
    .count        (miss_count)
  );

  // PENDING WALKS
  logic [WAIT_BITS-1:0]                     free_slot;
  logic [WAIT_BITS:0]                       free_count;
  logic                                     append;
  logic                                     append_link;
  logic [WAIT_BITS-1:0]                     append_tail;
  logic [WARP_BITS-1:0]                     append_warp;
  logic [LANES-1:0]                         append_mask;
  logic [PAGES-1:0]                         append_pages;
  logic [PWT_BITS-1:0]                      fill_entry;
  logic                                     fill_waiting;
  logic [SET_BITS-1:0]                      fill_set;
  logic [TAG_BITS-1:0]                      fill_tag;
  logic [CTX_BITS-1:0]                      fill_ctx;
  logic [2:0]                               fill_page;
  logic [PAGES-1:0]                         fill_known_invalid;
  logic [WAIT_BITS-1:0]                     fill_head;
  logic [WAIT_BITS-1:0]                     fill_tail;
  logic                                     finish;
  logic                                     finish_release;
  logic [WAIT_BITS-1:0]                     finish_head;
  logic [WAIT_BITS-1:0]                     finish_tail;
  logic [PAGES-1:0]                         finish_known_invalid;
  logic [2:0]                               finish_page;
  logic                                     merge_busy;
  logic                                     walks_empty;

  bank_pending_walks u_pending_walks (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .miss_valid           (waiting_miss),
    .miss_cluster         (waiting_cluster),
    .miss_ctx             (waiting_ctx),
    .miss_warp            (waiting_warp),
    .miss_mask            (waiting_mask),
    .miss_pages           (waiting_pages),
    .miss_pop             (miss_pop),
    .miss_blocked         (miss_blocked),
    .hold                 (fill_active),
    .free_slot            (free_slot),
    .free_count           (free_count),
    .append               (append),
    .append_link          (append_link),
    .append_tail          (append_tail),
    .append_warp          (append_warp),
    .append_mask          (append_mask),
    .append_pages         (append_pages),
    .wk_valid             (wk_valid),
    .wk_cluster           (wk_cluster),
    .wk_ctx               (wk_ctx),
    .wk_page              (wk_page),
    .wk_tag               (wk_tag),
    .wk_credit            (wk_credit),
    .fill_entry           (fill_entry),
    .fill_waiting         (fill_waiting),
    .fill_set             (fill_set),
    .fill_cluster_tag     (fill_tag),
    .fill_ctx             (fill_ctx),
    .fill_page            (fill_page),
    .fill_known_invalid   (fill_known_invalid),
    .fill_head            (fill_head),
    .fill_tail            (fill_tail),
    .finish               (finish),
    .finish_release       (finish_release),
    .finish_head          (finish_head),
    .finish_tail          (finish_tail),
    .finish_known_invalid (finish_known_invalid),
    .finish_page          (finish_page),
    .busy                 (merge_busy),
    .empty                (walks_empty)
  );

  // WAITING LIST
  logic [WAIT_BITS-1:0]                     element;
  logic [WAIT_BITS-1:0]                     following;
  logic [WAIT_ENTRIES-1:0]                  following_select;
  logic [WAIT_BITS-1:0]                     following_next;
  logic [PAGES-1:0]                         following_pages;
  logic                                     element_read;
  logic                                     element_update;
  logic                                     element_keep;
  logic [PAGES-1:0]                         element_new_pages;
  logic                                     element_link;
  logic [WAIT_BITS-1:0]                     element_link_from;
  logic [WARP_BITS-1:0]                     read_warp;
  logic [LANES-1:0]                         read_mask;

  bank_waiting_list u_waiting_list (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .append            (append),
    .append_link       (append_link),
    .append_tail       (append_tail),
    .append_warp       (append_warp),
    .append_mask       (append_mask),
    .append_pages      (append_pages),
    .free_slot         (free_slot),
    .free_count        (free_count),
    .element           (element),
    .following         (following),
    .following_select  (following_select),
    .following_next    (following_next),
    .following_pages   (following_pages),
    .element_read      (element_read),
    .element_update    (element_update),
    .element_keep      (element_keep),
    .element_new_pages (element_new_pages),
    .element_link      (element_link),
    .element_link_from (element_link_from),
    .read_warp         (read_warp),
    .read_mask         (read_mask)
  );

  // FILL AND REPLAY
  logic                                     fill_idle;
  logic                                     install_access;
  logic [SET_BITS-1:0]                      install_set;
  logic [WAYS-1:0]                          install_ways;
  logic [63:0]                              install_data;
  logic                                     install_validate;
  logic                                     install_touch;
  logic [SET_BITS-1:0]                      install_touch_set;
  logic [1:0]                               install_touch_way;
  logic [1:0]                               reserve;
  logic                                     replay_valid;
  logic [WARP_BITS-1:0]                     replay_warp;
  logic [LANES-1:0]                         replay_mask;
  logic [PPN_BITS-1:0]                      replay_ppn;
  logic [PAGES-1:0]                         replay_bitmap;
  logic                                     replay_fault;
  logic                                     replay_repeat;

  bank_fill_replay u_fill_replay (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .fl_valid             (fl_valid),
    .fl_tag               (fl_tag),
    .fl_ppn               (fl_ppn),
    .fl_bitmap            (fl_bitmap),
    .fl_invalid           (fl_invalid),
    .fl_write             (fl_write),
    .fl_fault             (fl_fault),
    .fl_install           (fl_install),
    .fl_credit            (fl_credit),
    .pipeline_busy        (compare_valid || merge_busy || (miss_count != '0 && !miss_blocked)),
    .pending              (fill_pending),
    .active               (fill_active),
    .idle                 (fill_idle),
    .entry                (fill_entry),
    .entry_waiting        (fill_waiting),
    .entry_set            (fill_set),
    .entry_tag            (fill_tag),
    .entry_ctx            (fill_ctx),
    .entry_page           (fill_page),
    .entry_known_invalid  (fill_known_invalid),
    .entry_head           (fill_head),
    .entry_tail           (fill_tail),
    .finish               (finish),
    .finish_release       (finish_release),
    .finish_head          (finish_head),
    .finish_tail          (finish_tail),
    .finish_known_invalid (finish_known_invalid),
    .finish_page          (finish_page),
    .array_access         (install_access),
    .array_set            (install_set),
    .array_write_ways     (install_ways),
    .array_write_data     (install_data),
    .array_validate       (install_validate),
    .read_data            (read_data),
    .read_valid           (read_valid),
    .read_lru             (read_lru),
    .touch                (install_touch),
    .touch_set            (install_touch_set),
    .touch_way            (install_touch_way),
    .element              (element),
    .following            (following),
    .following_select     (following_select),
    .following_next       (following_next),
    .following_pages      (following_pages),
    .element_read         (element_read),
    .element_update       (element_update),
    .element_keep         (element_keep),
    .element_new_pages    (element_new_pages),
    .element_link         (element_link),
    .element_link_from    (element_link_from),
    .read_warp            (read_warp),
    .read_mask            (read_mask),
    .credits              (response_credits),
    .reserve              (reserve),
    .replay_valid         (replay_valid),
    .replay_warp          (replay_warp),
    .replay_mask          (replay_mask),
    .replay_ppn           (replay_ppn),
    .replay_bitmap        (replay_bitmap),
    .replay_fault         (replay_fault),
    .replay_repeat        (replay_repeat)
  );

  // INVALIDATION
  logic                                     drained;
  logic                                     sweep_access;
  logic [SET_BITS-1:0]                      sweep_set;
  logic                                     clear_all;
  logic [WAYS-1:0]                          clear_ways;

  assign drained = queue_empty
                   && !compare_valid
                   && miss_count == '0
                   && !merge_busy
                   && walks_empty
                   && fill_idle
                   && !rs_valid
                   && !wk_valid;

  bank_invalidate u_invalidate (
    .clk            (clk),
    .rst_n          (rst_n),
    .iv_valid       (iv_valid),
    .iv_kind        (iv_kind),
    .iv_ctx         (iv_ctx),
    .iv_cluster     (iv_cluster),
    .iv_done        (iv_done),
    .drained        (drained),
    .hold           (invalidate_hold),
    .array_access   (sweep_access),
    .array_set      (sweep_set),
    .read_data      (read_data),
    .read_valid     (read_valid),
    .clear_all      (clear_all),
    .clear_ways     (clear_ways)
  );

  // WAY ARRAY
  // Lookups, installs and the invalidation sweep never share a cycle, so the access
  // is a plain OR of the three.
  logic                                     array_access;
  logic [SET_BITS-1:0]                      array_set;

  assign array_access = lookup_access || install_access || sweep_access;
  assign array_set = install_access ? install_set : sweep_access ? sweep_set : lookup_set;

  bank_way_array u_ways (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .access       (array_access),
    .access_set   (array_set),
    .write_ways   (install_ways),
    .write_data   (install_data),
    .read_data    (read_data),
    .read_valid   (read_valid),
    .read_lru     (read_lru),
    .validate     (install_validate),
    .validate_set (install_set),
    .clear_all    (clear_all),
    .clear_ways   (clear_ways),
    .touch        (lookup_touch || install_touch),
    .touch_set    (install_touch ? install_touch_set : lookup_touch_set),
    .touch_way    (install_touch ? install_touch_way : lookup_touch_way)
  );

  // RESPONSE
  bank_response u_response (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lookup_load    (compare_valid),
    .lookup_valid   (hit_valid),
    .lookup_warp    (hit_warp),
    .lookup_mask    (hit_mask),
    .lookup_ppn     (hit_ppn),
    .lookup_bitmap  (hit_bitmap),
    .lookup_fault   (hit_fault),
    .replay_valid   (replay_valid),
    .replay_warp    (replay_warp),
    .replay_mask    (replay_mask),
    .replay_ppn     (replay_ppn),
    .replay_bitmap  (replay_bitmap),
    .replay_fault   (replay_fault),
    .replay_repeat  (replay_repeat),
    .reserve        (head_taken ? 2'd1 : reserve),
    .release_credit (credit_release),
    .credits        (response_credits),
    .rs_credit      (rs_credit),
    .rs_valid       (rs_valid),
    .rs_warp        (rs_warp),
    .rs_mask        (rs_mask),
    .rs_ppn         (rs_ppn),
    .rs_bitmap      (rs_bitmap),
    .rs_fault       (rs_fault)
  );

  // SCAN
  // The chains are stitched after placement, which replaces this tie and uses scan_in.
  assign scan_out = '0;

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

  merge_during_fill: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(fill_active && merge_busy))
    else $error("miss merged while a fill owns the pending-walk table");
  touch_conflict: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(lookup_touch && install_touch))
    else $error("lookup and install touch the pseudo-LRU bits in one cycle");
  reserve_conflict: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(head_taken && reserve != '0))
    else $error("lookup and replay take response credits in one cycle");
  array_conflict: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) 2'(lookup_access) + 2'(install_access) + 2'(sweep_access) <= 2'd1)
    else $error("two users of the way SRAMs in one cycle");
`endif

endmodule
