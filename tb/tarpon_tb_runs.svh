// WORKLOAD
static task run_workload();
  localparam int WINDOW = 3000;
  longint lookups_before;
  longint reads_before;
  longint lookups_after;
  longint reads_after;
  realtime window_start;
  real rate;
  program_context(1);
  build_pool(NUM_BANKS * 32, '{1}, 1'b0);
  warm(1, pool);

  stream_contexts = '{1};
  stream_clusters_min = SLOTS;
  stream_clusters_max = SLOTS;
  stream_random_mask = 1'b0;
  stream_gap_percent = 0;
  rsp_ready_mode = 0;
  stream_enable = 1'b1;
  cycles(200);
  lookups_before = completed_lookups;
  reads_before = read_count;
  window_start = $realtime;
  cycles(WINDOW);
  lookups_after = completed_lookups;
  reads_after = read_count;
  stream_enable = 1'b0;
  wait_drained("workload");

  if (reads_after != reads_before)
    fail($sformatf("%0d AXI reads in the measured window, which must hit", reads_after - reads_before));
  rate = real'(lookups_after - lookups_before) / real'(WINDOW);
  $display("FIGURE hit_lookups_per_cycle %0.3f", rate);
  $display("FIGURE workload_window_start_ns %0.1f", window_start);
  $display("FIGURE workload_window_end_ns %0.1f", window_start + WINDOW * period_ns);
endtask

// HIT LATENCY
static task run_latency();
  bit [32:0] clusters [$];
  bit [32:0] order [$];
  int worst [NUM_BANKS];
  int worst_first;
  int worst_second;
  longint reads_before;
  program_context(1);

  // two clusters in every bank, warmed
  for (int round = 0; round < 2; round++)
    for (int bank = 0; bank < NUM_BANKS; bank++)
      clusters.push_back(unused_cluster(bank));
  foreach (clusters[i])
    set_line(1, clusters[i], contiguous_line(26'(random64()), 1'b1));
  warm(1, clusters);
  reads_before = read_count;
  rsp_ready_mode = 0;

  // four clusters in four banks, bank b in every leader position
  worst_first = 0;
  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    worst[bank] = 0;
    for (int position = 0; position < SLOTS; position++) begin
      int warp;
      order.delete();
      for (int i = 0; i < SLOTS; i++)
        order.push_back(clusters[(bank + (i - position + SLOTS) % SLOTS) % NUM_BANKS]);
      send(cluster_request(1, order));
      wait_drained("latency");
      cycles(4);
      warp = (warp_pointer + 63) % 64;
      for (int i = 0; i < lookups_of(warp); i++) begin
        int latency;
        latency = int'(lookups[warp][i].done_cycle - requests[warp].take_cycle);
        if (bank_of_cluster(lookups[warp][i].cluster) == bank && latency > worst[bank])
          worst[bank] = latency;
      end
    end
    note($sformatf("hit latency to bank %0d: %0d cycles", bank, worst[bank]));
    if (worst[bank] > worst_first)
      worst_first = worst[bank];
    if (worst[bank] > 11)
      fail($sformatf("hit latency to bank %0d is %0d cycles, above the bound of 11", bank, worst[bank]));
    else if (worst[bank] != 10)
      note($sformatf("hit latency to bank %0d is %0d cycles where 10 is specified", bank, worst[bank]));
  end

  // five to eight clusters: the second pass through the coalescer
  worst_second = 0;
  for (int count = 5; count <= 8; count++) begin
    int warp;
    order.delete();
    for (int i = 0; i < count; i++)
      order.push_back(clusters[(count + i) % NUM_BANKS + NUM_BANKS * (i / NUM_BANKS)]);
    send(cluster_request(1, order));
    wait_drained("recirculated latency");
    cycles(4);
    warp = (warp_pointer + 63) % 64;
    for (int i = 0; i < lookups_of(warp); i++) begin
      int latency;
      latency = int'(lookups[warp][i].done_cycle - requests[warp].take_cycle);
      if (lookups[warp][i].pass == 0 && latency > 11)
        fail($sformatf("%0d-cluster warp: first-pass lookup %0d answered after %0d cycles", count, i, latency));
      if (lookups[warp][i].pass == 1 && latency > worst_second)
        worst_second = latency;
    end
  end
  if (worst_second > 15)
    fail($sformatf("second-pass lookups answered after %0d cycles, above 15", worst_second));
  else if (worst_second != 14)
    note($sformatf("second-pass latency is %0d cycles where 14 is specified", worst_second));
  if (read_count != reads_before)
    fail($sformatf("%0d AXI reads while measuring hit latency", read_count - reads_before));
  $display("FIGURE hit_latency_cycles %0d", worst_first);
  $display("FIGURE recirculated_latency_cycles %0d", worst_second);
endtask

// MISSES, MERGES AND REPLAYS OF MIXED LEAF LINES
static task run_runs();
  bit [32:0] special [$];
  bit [32:0] scattered;
  bit [7:0][63:0] line;
  program_context(1);
  program_context(2);

  // design review R1 and R2 lines, and lines with mixed W and invalid pages
  for (int i = 0; i < 6; i++)
    special.push_back(unused_cluster(i % NUM_BANKS));
  for (int page = 0; page < PAGES; page++)
    line[page] = page < 2 ? make_pte(26'h0100 + 26'(page), 1'b1, 1'b1) : make_pte(26'h5000 + 26'(page - 2), 1'b1, 1'b1);
  set_line(1, special[0], line);
  set_line(1, special[1], contiguous_line(26'h2000, 1'b0));
  set_line(1, special[2], random_line(4));
  for (int page = 0; page < PAGES; page++)
    line[page] = make_pte(26'h7000 + 26'(page), 1'b1, page % 3 != 0);
  set_line(1, special[3], line);
  set_line(1, special[4], random_line(5));
  set_line(1, special[5], random_line(1));
  foreach (special[i])
    set_line(2, special[i], random_line(i % 6));

  // every page of each special line, in both contexts, twice: misses then hits
  for (int round = 0; round < 2; round++)
    for (int ctx = 1; ctx <= 2; ctx++) begin
      foreach (special[i])
        send(cluster_request(ctx, '{special[i]}));
      wait_drained("special lines");
    end

  // random traffic on mixed lines: misses merge across warps and replays answer them
  build_pool(48, '{1, 2}, 1'b1);
  foreach (special[i])
    pool.push_back(special[i]);
  stream_contexts = '{1, 2};
  stream_clusters_min = 1;
  stream_clusters_max = 8;
  stream_random_mask = 1'b1;
  stream_gap_percent = 40;
  latency_min = 8;
  latency_max = 60;
  stream_enable = 1'b1;
  cycles(2500);
  stream_enable = 1'b0;
  wait_drained("mixed traffic");

  // rotating walk order: page 7 is answered while lookups on pages 0 to 6 keep joining
  scattered = unused_cluster(0);
  for (int page = 0; page < PAGES; page++)
    line[page] = make_pte(26'(random64()), page[0], 1'b1);
  set_line(1, scattered, line);
  latency_min = 20;
  latency_max = 30;
  begin
    sm_request_t request;
    int lane;
    int high_warp;
    int reads_at_take;
    int reads_at_answer;
    bit [37:0] address;
    address = leaf_line_address(1, scattered);
    request = new_request(-1, 1);
    lane = 0;
    add_lanes(request, lane, scattered, 8'h7F, 14, 1'b0);
    send(request);
    request = new_request(-1, 1);
    lane = 0;
    add_lanes(request, lane, scattered, 8'h80, 2, 1'b0);
    send(request);
    while (request_queue.size() > 0 || offering)
      cycles(1);
    high_warp = (warp_pointer + 63) % 64;
    reads_at_take = leaf_reads(address);
    reads_at_answer = -1;
    for (int joiner = 0; joiner < 100 && reads_at_answer < 0; joiner++) begin
      request = new_request(-1, 1);
      lane = 0;
      add_lanes(request, lane, scattered, 8'h7F, 7, 1'b0);
      send(request);
      for (int wait_cycle = 0; wait_cycle < 12; wait_cycle++) begin
        cycles(1);
        if (!requests[high_warp].busy && reads_at_answer < 0)
          reads_at_answer = leaf_reads(address);
      end
    end
    wait_drained("rotating walk order");
    if (reads_at_answer < 0) begin
      fail("the page-7 lookup was not answered while lookups kept joining");
      reads_at_answer = leaf_reads(address);
    end
    note($sformatf("page 7 answered after %0d leaf reads of its cluster", reads_at_answer - reads_at_take));
    if (reads_at_answer - reads_at_take > PAGES + 1)
      fail($sformatf("the page-7 lookup waited for %0d leaf reads of its cluster, more than %0d",
                     reads_at_answer - reads_at_take, PAGES + 1));
  end

  // the same with each joiner on the lowest page that the previous walk answered
  scattered = unused_cluster(1);
  for (int page = 0; page < PAGES; page++)
    line[page] = make_pte(26'(random64()), 1'b1, 1'b1);
  set_line(1, scattered, line);
  begin
    sm_request_t request;
    int lane;
    int high_warp;
    int reads_at_take;
    int answered_reads;
    bit [37:0] address;
    address = leaf_line_address(1, scattered);
    request = new_request(-1, 1);
    lane = 0;
    add_lanes(request, lane, scattered, 8'h03, 4, 1'b0);
    send(request);
    request = new_request(-1, 1);
    lane = 0;
    add_lanes(request, lane, scattered, 8'h80, 1, 1'b0);
    send(request);
    while (request_queue.size() > 0 || offering)
      cycles(1);
    high_warp = (warp_pointer + 63) % 64;
    reads_at_take = leaf_reads(address);
    answered_reads = -1;
    for (int walk = 0; walk < 20 && answered_reads < 0; walk++) begin
      int reads_now;
      reads_now = leaf_reads(address);
      request = new_request(-1, 1);
      lane = 0;
      add_lanes(request, lane, scattered, walk % 2 == 0 ? 8'h01 : 8'h02, 2, 1'b0);
      send(request);
      for (int waited = 0; waited < 200 && leaf_reads(address) == reads_now; waited++) begin
        cycles(1);
        if (!requests[high_warp].busy && answered_reads < 0)
          answered_reads = leaf_reads(address) - reads_at_take;
      end
    end
    wait_drained("page 7 behind alternating low pages");
    if (answered_reads < 0)
      fail("the page-7 lookup was not answered while low pages kept arriving");
    else if (answered_reads > PAGES)
      fail($sformatf("the page-7 lookup was answered after %0d leaf reads of its cluster, more than %0d",
                     answered_reads, PAGES));
  end
  latency_min = 4;
  latency_max = 24;
endtask

// INVALIDATION
static int leaf_reads_before;

static task change_line(int ctx, bit [32:0] cluster, bit [7:0][63:0] line);
  for (int page = 0; page < PAGES; page++)
    grace_add(ctx, {cluster, 3'(page)});
  set_line(ctx, cluster, line);
endtask

static task check_cluster(int ctx, bit [32:0] cluster);
  send(cluster_request(ctx, '{cluster}));
  wait_drained("check after invalidation");
endtask

// Four warm ways in the set of the cluster, so that its install evicts a valid entry.
static task fill_set(int ctx, bit [32:0] cluster);
  bit [32:0] ways [$];
  for (int way = 0; way < WAYS; way++) begin
    bit [32:0] other;
    other = cluster_at(bank_of_cluster(cluster), set_of_cluster(cluster), 33'(random64()));
    set_line(ctx, other, contiguous_line(26'(random64()), 1'b1));
    ways.push_back(other);
  end
  warm(ctx, ways);
endtask

static task run_invalidate();
  bit [1:0] kinds [3];
  kinds = '{IV_ALL, IV_CONTEXT, IV_CLUSTER};
  for (int ctx = 1; ctx <= 3; ctx++)
    program_context(ctx);
  build_pool(64, '{1, 2, 3}, 1'b1);
  warm(1, pool);

  // each kind in mid-traffic, after page-table changes that it covers
  stream_contexts = '{1, 2, 3};
  stream_clusters_min = 1;
  stream_clusters_max = 6;
  stream_random_mask = 1'b1;
  stream_gap_percent = 20;
  stream_enable = 1'b1;
  for (int round = 0; round < 6; round++) begin
    bit [1:0] kind;
    int ctx;
    bit [32:0] cluster;
    kind = kinds[round % 3];
    ctx = 1 + round % 3;
    cluster = pool[random_below(pool.size())];
    cycles(150);
    if (kind == IV_CLUSTER)
      change_line(ctx, cluster, random_line(int'(random_below(5))));
    else
      for (int i = 0; i < 6; i++)
        change_line(ctx, pool[random_below(pool.size())], random_line(int'(random_below(5))));
    invalidate(kind, ctx, cluster);
    cycles(100);
  end
  stream_enable = 1'b0;
  wait_drained("invalidation in mid-traffic");

  // requests taken in the cycles around the command wait for it and see the new tables
  stream_gap_percent = 0;
  stream_clusters_min = 4;
  stream_clusters_max = 8;
  for (int round = 0; round < 3; round++) begin
    for (int i = 0; i < 6; i++)
      change_line(1, pool[random_below(pool.size())], random_line(int'(random_below(5))));
    stream_enable = 1'b1;
    @(posedge pclk);
    #(round * 1.7);
    invalidate(IV_ALL, 0, '0);
    stream_enable = 1'b0;
    wait_drained("requests around the command");
  end

  // an install in each cycle around the command: the held leaf line returns a cycle later each time
  for (int k = 0; k < 3; k++) begin
    bit [32:0] anchor;
    anchor = unused_cluster(k % NUM_BANKS);
    fill_set(2, anchor);
    for (int offset = 0; offset < 36; offset++) begin
      bit [32:0] target;
      bit [37:0] address;
      bit [1:0] kind;
      kind = kinds[k];
      target = cluster_at(bank_of_cluster(anchor), set_of_cluster(anchor), 33'(random64()));
      if (kind == IV_ALL)
        fill_set(2, target);
      set_line(1, target, contiguous_line(26'(random64()), 1'b1));
      address = hold_leaf(1, target);
      send(cluster_request(1, '{target}));
      wait_leaf_read(address);
      if (offset % 2 == 0)
        change_line(1, target, contiguous_line(26'(random64()), 1'b0));
      else
        clear_upper(1, target, 2);
      if (kind == IV_CLUSTER) begin
        apb_write(12'h008, target[31:0]);
        apb_write(12'h00C, {31'b0, target[32]});
      end
      fork
        begin
          write_invalidate(kind, 1, target);
          finish_invalidate(kind, 1, target, 1'b1);
        end
        begin
          @(posedge pclk);
          #(offset * period_ns);
          hold_lines.delete(address);
        end
      join
      check_cluster(1, target);
    end
  end

  // responses held by sm_rsp_ready low keep BUSY set, and none of them follows it
  for (int k = 0; k < 6; k++) begin
    bit [32:0] target;
    bit [1:0] kind;
    bit [31:0] status;
    kind = kinds[k % 3];
    target = unused_cluster(k % NUM_BANKS);
    fill_set(1, target);
    set_line(1, target, contiguous_line(26'(random64()), 1'b1));
    if (k < 3)
      warm(1, '{target});
    rsp_ready_mode = 1;
    for (int i = 0; i < 12; i++)
      send(cluster_request(1, '{target}, 8'hFF, 1'b1));
    cycles(40);
    change_line(1, target, contiguous_line(26'(random64()), 1'b1));
    start_invalidate(kind, 1, target);
    for (int i = 0; i < 3; i++) begin
      apb_read(12'h000, status);
      if (!status[0])
        fail("BUSY clear while responses formed before the invalidation wait for sm_rsp_ready");
    end
    rsp_ready_mode = 3;
    finish_invalidate(kind, 1, target, 1'b1);
    rsp_ready_mode = 0;
    wait_drained("held responses");
    check_cluster(1, target);
  end

  // a fault formed during the drain: the fill returns after the command with sm_rsp_ready low
  for (int round = 0; round < 2; round++) begin
    bit [32:0] target;
    bit [37:0] address;
    bit [7:0][63:0] line;
    bit [31:0] status;
    sm_request_t request;
    int lane;
    target = unused_cluster(round);
    line = contiguous_line(26'(random64()), 1'b1);
    if (round == 0)
      line[0] = '0;
    set_line(1, target, line);
    address = hold_leaf(1, target);
    request = new_request(-1, 1);
    lane = 0;
    add_lanes(request, lane, target, 8'h01, 1, 1'b0);
    send(request);
    wait_leaf_read(address);
    change_line(1, target, contiguous_line(26'(random64()), 1'b1));
    start_invalidate(IV_CLUSTER, 1, target);
    rsp_ready_mode = 1;
    hold_lines.delete(address);
    for (int i = 0; i < 2; i++) begin
      apb_read(12'h000, status);
      if (!status[0])
        fail("BUSY clear while the response of a fill replayed during the drain waits for sm_rsp_ready");
    end
    rsp_ready_mode = 0;
    finish_invalidate(IV_CLUSTER, 1, target, 1'b1);
    check_cluster(1, target);
  end

  // a walk in flight across an invalidation of everything
  begin
    bit [32:0] target;
    bit [37:0] address;
    target = unused_cluster(3);
    set_line(1, target, contiguous_line(26'(random64()), 1'b1));
    address = hold_leaf(1, target);
    send(cluster_request(1, '{target}));
    wait_leaf_read(address);
    change_line(1, target, contiguous_line(26'(random64()), 1'b0));
    fork
      invalidate(IV_ALL, 0, '0, 1'b1);
      begin
        cycles(50);
        hold_lines.delete(address);
      end
    join
    check_cluster(1, target);
  end

  // the walker's upper-level caches are flushed: a cleared level-3 entry faults
  begin
    bit [32:0] target;
    target = unused_cluster(5);
    set_line(1, target, contiguous_line(26'(random64()), 1'b1));
    warm(1, '{target});
    clear_upper(1, target, 3);
    invalidate(IV_ALL, 0, '0, 1'b1);
    expect_faults(1, target, 1'b1, "level-3 entry cleared before the invalidation");
  end
endtask

// Hold the leaf line of a cluster in the memory model.
static function bit [37:0] hold_leaf(int ctx, bit [32:0] cluster);
  bit [37:0] address;
  address = leaf_line_address(ctx, cluster);
  hold_lines[address] = 1'b1;
  leaf_reads_before = leaf_reads(address);
  return address;
endfunction

static task wait_leaf_read(bit [37:0] address);
  for (int waited = 0; waited < 400 && leaf_reads(address) == leaf_reads_before; waited++)
    cycles(1);
  if (leaf_reads(address) == leaf_reads_before)
    fail($sformatf("the leaf line at %010x was never read", address));
endtask

// Clear the upper entry of a cluster at one level; its old translations stay allowed until an invalidation.
static task clear_upper(int ctx, bit [32:0] cluster, int level);
  bit [37:0] address;
  for (int page = 0; page < PAGES; page++)
    grace_add(ctx, {cluster, 3'(page)});
  address = upper_entry_address(ctx, {cluster, 3'b0}, level);
  write_word(address, read_word(address) & ~64'h1);
endtask

// EXHAUSTION OF ONE BANK
static task run_exhaust();
  bit [32:0] crowd [$];
  program_context(1);
  for (int i = 0; i < 40; i++) begin
    bit [32:0] cluster;
    cluster = unused_cluster(0);
    set_line(1, cluster, random_line(int'(random_below(5))));
    crowd.push_back(cluster);
  end

  // 32 pending walks and 128 waiting lookups behind a memory that holds every read
  hold_all = 1'b1;
  pool = crowd;
  for (int warp = 0; warp < 64; warp++)
    send(pool_request_of(1, SLOTS));
  cycles(1500);
  if (outstanding_reads != WALK_SLOTS)
    fail($sformatf("%0d AXI reads outstanding with every walk slot needed, expected %0d", outstanding_reads, WALK_SLOTS));
  hold_all = 1'b0;
  wait_drained("full pending-walk table");

  // back-to-back hits to bank 0 while its merge FIFO is stalled
  warm(1, crowd);
  rsp_ready_mode = 1;
  for (int warp = 0; warp < 64; warp++)
    send(pool_request_of(1, SLOTS));
  cycles(600);
  rsp_ready_mode = 3;
  wait_drained("stalled bank");
  rsp_ready_mode = 0;

  // a full pending-walk table behind held leaf reads, then warps whose four clusters all map to that bank
  begin
    bit [32:0] held [$];
    for (int i = 0; i < PWT_ENTRIES; i++) begin
      bit [32:0] cluster;
      cluster = unused_cluster(1 % NUM_BANKS);
      set_line(1, cluster, contiguous_line(26'(random64()), 1'b1));
      hold_lines[leaf_line_address(1, cluster)] = 1'b1;
      held.push_back(cluster);
      send(cluster_request(1, '{cluster}));
    end
    pool = held;
    for (int warp = 0; warp < 31; warp++)
      send(pool_request_of(1, SLOTS));
    cycles(200);
    hold_lines.delete();
    wait_drained("full pending-walk table and four-lookup warps");
  end

  // a long replay with sm_rsp_ready toggling while other walks of the bank finish
  for (int round = 0; round < 3; round++) begin
    bit [32:0] replayed;
    bit [32:0] second;
    bit [32:0] third;
    bit [37:0] replayed_line;
    bit [37:0] second_line;
    bit [37:0] third_line;
    replayed = unused_cluster(0);
    second = unused_cluster(0);
    third = unused_cluster(0);
    set_line(1, replayed, random_line(round == 2 ? 3 : 0));
    set_line(1, second, random_line(0));
    set_line(1, third, random_line(0));
    replayed_line = hold_leaf(1, replayed);
    second_line = hold_leaf(1, second);
    third_line = hold_leaf(1, third);
    for (int warp = 0; warp < 64; warp++) begin
      sm_request_t request;
      int lane;
      request = new_request(-1, 1);
      lane = 0;
      add_lanes(request, lane, replayed, 8'hFF, 12, 1'b1);
      if (warp < 36)
        add_lanes(request, lane, second, 8'hFF, 10, 1'b1);
      if (warp % 8 == 0)
        add_lanes(request, lane, third, 8'hFF, 10, 1'b1);
      send(request);
    end
    for (int waited = 0; waited < 3000 && (request_queue.size() > 0 || offering); waited++)
      cycles(1);
    cycles(100);
    rsp_ready_mode = round == 1 ? 3 : 2;
    hold_lines.delete(replayed_line);
    if (round < 2)
      cycles(2 + 10 * round);
    hold_lines.delete(second_line);
    if (round < 2)
      cycles(3);
    hold_lines.delete(third_line);
    wait_drained("long replay");
    rsp_ready_mode = 0;
  end
endtask

static function sm_request_t pool_request_of(int ctx, int count);
  bit [32:0] picked [$];
  while (picked.size() < count) begin
    bit [32:0] cluster;
    bit seen;
    cluster = pool[random_below(pool.size())];
    seen = 1'b0;
    foreach (picked[i])
      seen |= picked[i] == cluster;
    if (!seen)
      picked.push_back(cluster);
  end
  return cluster_request(ctx, picked, 8'hFF, 1'b1);
endfunction

// FAULTS
static task expect_faults(int ctx, bit [32:0] cluster, bit must_fault, string what);
  longint faults_before;
  faults_before = fault_responses;
  send(cluster_request(ctx, '{cluster}));
  wait_drained(what);
  if (must_fault && fault_responses == faults_before)
    fail($sformatf("%s: cluster %09x of ctx %0d answered without a translation fault", what, cluster, ctx));
  if (!must_fault && fault_responses != faults_before)
    fail($sformatf("%s: cluster %09x of ctx %0d faulted", what, cluster, ctx));
endtask

static task run_faults();
  bit [32:0] cluster;
  longint reads_before;
  program_context(1);
  program_context(2);

  // unprogrammed contexts walk nothing
  build_pool(16, '{40, 41}, 1'b0);
  reads_before = read_count;
  foreach (pool[i]) begin
    expect_faults(40 + i % 2, pool[i], 1'b1, "unprogrammed ctx");
  end
  if (read_count != reads_before)
    fail($sformatf("%0d AXI reads for contexts without a page-table base", read_count - reads_before));
  program_context(40);
  foreach (pool[i])
    if (i % 2 == 0)
      expect_faults(40, pool[i], 1'b0, "newly programmed ctx");

  // invalid entries at each upper level, and an invalid leaf line
  for (int level = 4; level >= 1; level--) begin
    bit [37:0] address;
    cluster = unused_cluster(level % NUM_BANKS);
    cluster[32:24] = 9'(level);
    set_line(3, cluster, contiguous_line(26'(random64()), 1'b1));
    if (level > 1) begin
      address = upper_entry_address(3, {cluster, 3'b0}, level);
      write_word(address, read_word(address) & ~64'h1);
    end else begin
      set_line(3, cluster, random_line(5));
    end
    program_context(3);
    invalidate(IV_ALL, 0, '0);
    expect_faults(3, cluster, 1'b1, $sformatf("invalid level-%0d entry", level));
  end

  // an error response on each read of a walk, then the same walk without one
  for (int target = 0; target < 5; target++) begin
    bit [37:0] address;
    int hits_before;
    cluster = unused_cluster(target % NUM_BANKS);
    cluster[32:24] = 9'(100 + target);
    set_line(2, cluster, contiguous_line(26'(random64()), target[0]));
    invalidate(IV_ALL, 0, '0);
    if (target < 3)
      address = upper_entry_address(2, {cluster, 3'b0}, 4 - target);
    else
      address = leaf_line_address(2, cluster);
    error_targets[target < 3 ? {address[37:5], 5'b0} : address] = target < 3 ? 0 : target - 3;
    hits_before = error_hits;
    expect_faults(2, cluster, 1'b1, $sformatf("AXI error on read %0d of the walk", target));
    if (error_hits == hits_before)
      fail($sformatf("the walk never read %010x", address));
    expect_faults(2, cluster, 1'b0, "walk after an AXI error");
  end

  // random error beats under mixed traffic
  build_pool(48, '{1, 2}, 1'b1);
  stream_contexts = '{1, 2};
  stream_clusters_min = 1;
  stream_clusters_max = 8;
  stream_random_mask = 1'b1;
  stream_gap_percent = 30;
  error_percent = 6;
  stream_enable = 1'b1;
  cycles(2000);
  stream_enable = 1'b0;
  wait_drained("random AXI errors");
  error_percent = 0;
  stream_enable = 1'b1;
  cycles(800);
  stream_enable = 1'b0;
endtask

// HANDSHAKES
static task run_handshake();
  program_context(1);
  program_context(2);
  build_pool(64, '{1, 2}, 1'b1);
  stream_contexts = '{1, 2};
  stream_clusters_min = 1;
  stream_clusters_max = 8;
  stream_random_mask = 1'b1;
  stream_gap_percent = 10;
  rvalid_gap_percent = 30;
  stream_enable = 1'b1;

  arready_mode = 1;
  rsp_ready_mode = 2;
  cycles(1500);
  arready_mode = 2;
  rsp_ready_mode = 3;
  rsp_ready_percent = 50;
  cycles(1500);
  rsp_ready_percent = 10;
  cycles(1000);
  rsp_ready_mode = 2;
  arready_mode = 1;
  stream_enable = 1'b0;
  wait_drained("handshake");
  arready_mode = 0;
  rvalid_gap_percent = 0;
  rsp_ready_mode = 0;
endtask

// RESETS
static task core_reset_pulse(real length_ns);
  rst_n = 1'b0;
  #(length_ns);
  rst_n = 1'b1;
endtask

static task apb_reset_pulse(real length_ns);
  presetn = 1'b0;
  #(length_ns);
  presetn = 1'b1;
endtask

// Length of an APB write, setup edge to completion, in ns.
static task measure_apb(output real length_ns);
  program_context(9);
  length_ns = $realtime - apb_setup_time;
  note($sformatf("an APB write takes %0.1f ns", length_ns));
endtask

// Traffic with every walk slot busy, the core reset at the minimum length, then translations again.
static task reset_in_traffic(int round);
  bit [31:0] data;
  bit error;
  bit aborted;
  stream_enable = 1'b1;
  hold_all = 1'b1;
  for (int waited = 0; waited < 3000 && outstanding_reads < WALK_SLOTS; waited++)
    cycles(1);
  if (outstanding_reads < WALK_SLOTS)
    fail($sformatf("only %0d walk reads outstanding before the core reset", outstanding_reads));
  cycles(10);
  #(0.13 + 0.2 * round);
  core_reset_pulse(RESET_NS);
  hold_all = 1'b0;

  // accesses in the first cycle after the reset
  apb_transfer(1'b0, 12'h100 + 12'(4 * 1), 32'b0, data, error, aborted);
  if (!error && data[31])
    fail("PT_BASE[1] still VALID after the core reset");
  cycles(40);
  stream_enable = 1'b0;
  wait_drained("after the core reset");
  program_context(1);
  program_context(2);
  invalidate(IV_ALL, 0, '0);
  stream_enable = 1'b1;
  cycles(600);
  stream_enable = 1'b0;
  wait_drained("translations after the core reset");
endtask

// Reset at each clk step of an APB write to PT_BASE[ctx].
static task reset_sweep(bit core, bit apb, int ctx, real length_ns);
  int steps;
  steps = int'((length_ns + 4.0 * PCLK_NS) / period_ns) + 1;
  for (int step = 0; step < steps; step++) begin
    bit [31:0] old_value;
    bit [31:0] value;
    bit [31:0] read_back;
    bit [31:0] unused;
    bit error;
    bit aborted;
    bit [11:0] address;
    bit to_base;
    to_base = !apb || step % 2 == 0;
    address = to_base ? 12'h100 + 12'(4 * ctx) : 12'h008;
    if (!core)
      apb_read(address, old_value);
    value = 32'(random64());
    if (to_base)
      value[31:26] = '0;
    fork
      apb_transfer(1'b1, address, value, unused, error, aborted);
      begin
        @(posedge pclk);
        #(0.05 + step * period_ns);
        if (core && apb) begin
          fork
            core_reset_pulse(RESET_NS);
            apb_reset_pulse(RESET_NS);
          join
        end else if (core) begin
          core_reset_pulse(RESET_NS);
        end else begin
          apb_reset_pulse(RESET_NS);
        end
      end
    join
    // access in the first cycle after, then the outcome
    if (core) begin
      apb_transfer(1'b0, address, 32'b0, read_back, error, aborted);
      if (!error && read_back[31])
        fail($sformatf("PT_BASE[%0d] VALID in the first access after a core reset at step %0d", ctx, step));
      cycles(20);
      apb_read(address, read_back);
      if (read_back[31])
        fail($sformatf("PT_BASE[%0d] VALID after a core reset at step %0d", ctx, step));
      continue;
    end
    apb_read(address, read_back);
    if (to_base) begin
      bit [31:0] written;
      written = {1'b1, 5'b0, value[25:0]};
      if (read_back != old_value && read_back != written)
        fail($sformatf("PT_BASE[%0d] reads %08x after an APB reset at step %0d, expected %08x or %08x",
                       ctx, read_back, step, old_value, written));
      if (read_back == written) begin
        base_ppn[ctx] = value[25:0];
        base_valid[ctx] = 1'b1;
      end
    end else if (read_back != old_value && read_back != value) begin
      fail($sformatf("IV_CLUSTER_LO reads %08x after an APB reset at step %0d, expected %08x or %08x",
                     read_back, step, old_value, value));
    end
    apb_expect(12'h100 + 12'(4 * 1), {1'b1, 5'b0, root_of(1)});
  end
  if (core) begin
    program_context(1);
    program_context(2);
  end
endtask

static task run_reset_core();
  real length_ns;
  program_context(1);
  program_context(2);
  build_pool(64, '{1, 2}, 1'b1);
  stream_contexts = '{1, 2};
  stream_clusters_min = 1;
  stream_clusters_max = 8;
  stream_random_mask = 1'b1;
  stream_gap_percent = 20;
  for (int round = 0; round < 3; round++)
    reset_in_traffic(round);
  measure_apb(length_ns);
  reset_sweep(1'b1, 1'b0, 9, length_ns);
  stream_enable = 1'b1;
  cycles(400);
  stream_enable = 1'b0;
endtask

static task run_reset_apb();
  real length_ns;
  program_context(1);
  build_pool(64, '{1}, 1'b1);
  warm(1, pool);
  stream_contexts = '{1};
  stream_clusters_min = 1;
  stream_clusters_max = 6;
  stream_random_mask = 1'b1;
  stream_gap_percent = 30;
  measure_apb(length_ns);
  stream_enable = 1'b1;
  reset_sweep(1'b0, 1'b1, 9, length_ns);

  // an invalidation cut by the APB reset runs whole or not at all
  for (int step = 0; step < 12; step++) begin
    fork
      start_invalidate(IV_ALL, 0, '0);
      begin
        @(posedge pclk);
        #(step * PCLK_NS * 0.5);
        apb_reset_pulse(RESET_NS);
      end
    join
    wait_busy_clear();
  end
  stream_enable = 1'b0;
endtask

static task run_reset_both();
  real length_ns;
  program_context(1);
  program_context(2);
  build_pool(32, '{1, 2}, 1'b1);
  stream_contexts = '{1, 2};
  stream_clusters_min = 1;
  stream_clusters_max = 6;
  stream_random_mask = 1'b1;
  stream_gap_percent = 30;
  stream_enable = 1'b1;
  cycles(300);
  fork
    core_reset_pulse(RESET_NS);
    apb_reset_pulse(RESET_NS);
  join
  cycles(10);
  stream_enable = 1'b0;
  wait_drained("after both resets");
  program_context(1);
  program_context(2);
  measure_apb(length_ns);
  reset_sweep(1'b1, 1'b1, 9, length_ns);
  stream_enable = 1'b1;
  cycles(400);
  stream_enable = 1'b0;
endtask

// REGISTERS
static task run_apb();
  bit [31:0] data;
  bit [11:0] unmapped [$];
  bit [32:0] target;
  apb_expect(12'h000, 32'h0);
  apb_expect(12'h004, 32'h0);
  apb_expect(12'h100 + 12'(4 * 5), 32'h0, 32'hFC00_0000);

  // read-back
  apb_write(12'h008, 32'hA5A5_5A5A);
  apb_expect(12'h008, 32'hA5A5_5A5A);
  apb_write(12'h00C, 32'hFFFF_FFFF);
  apb_expect(12'h00C, 32'h0000_0001);
  apb_write(12'h00C, 32'h0);
  apb_expect(12'h00C, 32'h0);
  for (int ctx = 0; ctx < 64; ctx += 9) begin
    apb_write(12'h100 + 12'(4 * ctx), 32'hFFFF_FFFF);
    apb_expect(12'h100 + 12'(4 * ctx), 32'h83FF_FFFF);
    apb_write(12'h100 + 12'(4 * ctx), 32'h0123_4567 ^ 32'(ctx));
    apb_expect(12'h100 + 12'(4 * ctx), {1'b1, 5'b0, 26'h0123_4567 ^ 26'(ctx)});
  end
  apb_expect(12'h100 + 12'(4 * 62), 32'h0, 32'h8000_0000);

  // pslverr and no effect
  unmapped = '{12'h010, 12'h014, 12'h0FC, 12'h200, 12'h204, 12'h300, 12'h800, 12'hFFC, 12'h101};
  foreach (unmapped[i]) begin
    apb_read(unmapped[i], data, 1'b1);
    apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
  end
  apb_expect(12'h100, {1'b1, 5'b0, 26'h0123_4567});
  apb_expect(12'h008, 32'hA5A5_5A5A);
  apb_write(12'h004, 32'h0000_3F00, 1'b1);
  apb_expect(12'h000, 32'h0);
  apb_write(12'h000, 32'hFFFF_FFFF, 1'b1);
  apb_expect(12'h000, 32'h0);

  // a write while BUSY: responses held by sm_rsp_ready low keep the invalidation running
  program_context(1);
  invalidate(IV_ALL, 0, '0);
  target = unused_cluster(0);
  set_line(1, target, contiguous_line(26'h1_2345, 1'b1));
  warm(1, '{target});
  rsp_ready_mode = 1;
  for (int i = 0; i < 4; i++)
    send(cluster_request(1, '{target}));
  cycles(40);
  apb_write(12'h004, 32'h0000_0001);
  apb_expect(12'h000, 32'h1);
  apb_write(12'h004, 32'h0000_0002, 1'b1);
  apb_write(12'h004, 32'h0000_0001, 1'b1);
  apb_write(12'h000, 32'h0, 1'b1);
  apb_expect(12'h000, 32'h1);
  rsp_ready_mode = 0;
  wait_busy_clear();
  wait_drained("write while BUSY");
  check_cluster(1, target);
endtask
