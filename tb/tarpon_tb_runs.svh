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
  stream_scatter = 1'b1;
  stream_gap_percent = 40;
  latency_min = 8;
  latency_max = 60;
  stream_enable = 1'b1;
  cycles(2500);
  stream_enable = 1'b0;
  stream_scatter = 1'b0;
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

  replay_lists(0);
  replay_lists(NUM_BANKS / 2);
  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    full_list(bank, 0);
    full_list(bank, 1);
  end
  walker_caches();
  latency_min = 4;
  latency_max = 24;
endtask

// REPLAY OF A WAITING LIST
// Leaf line of the replay test: pages 0 and 1 in one run, 4 and 5 read-only in another,
// page 7 alone, and pages 2, 3 and 6 invalid.
static function bit [7:0][63:0] split_line();
  bit [7:0][63:0] line;
  bit [25:0] low_base;
  bit [25:0] high_base;
  bit [25:0] last_base;
  low_base = 26'(random64());
  high_base = low_base + 26'h1000;
  last_base = low_base + 26'h2000;
  for (int page = 0; page < PAGES; page++)
    line[page] = '0;
  line[0] = make_pte(low_base, 1'b1, 1'b1);
  line[1] = make_pte(low_base + 26'd1, 1'b1, 1'b1);
  line[4] = make_pte(high_base + 26'd4, 1'b0, 1'b1);
  line[5] = make_pte(high_base + 26'd5, 1'b0, 1'b1);
  line[7] = make_pte(last_base + 26'd7, 1'b1, 1'b1);
  return line;
endfunction

static function sm_request_t pages_request(bit [32:0] cluster, bit [7:0] pages);
  sm_request_t request;
  int lane;
  request = new_request(-1, 1);
  lane = 0;
  add_lanes(request, lane, cluster, pages, 2 * $countones(pages), 1'b0);
  return request;
endfunction

// Six lookups wait on one walk in each of four banks. The first fill answers some, faults
// some and keeps three, with freed elements between them. New misses then take the freed
// elements while the second walk is held, so the kept list must be linked past them. The
// walks follow the rule of the specification: pages 0, 4 and 7 in turn.
static task replay_lists(int first_bank);
  localparam int BANKS = NUM_BANKS / 2;
  bit [7:0] waiting_pages [6] = '{8'h11, 8'h02, 8'h24, 8'h48, 8'h05, 8'h80};
  bit [32:0] listed [BANKS];
  bit [32:0] joined [BANKS];
  bit [37:0] listed_line [BANKS];
  bit [37:0] joined_line [BANKS];
  int reads [BANKS];
  latency_min = 12;
  latency_max = 16;
  for (int i = 0; i < BANKS; i++) begin
    listed[i] = unused_cluster(first_bank + i);
    joined[i] = unused_cluster(first_bank + i);
    set_line(1, listed[i], split_line());
    set_line(1, joined[i], contiguous_line(26'(random64()), 1'b1));
    listed_line[i] = hold_leaf(1, listed[i]);
    joined_line[i] = hold_leaf(1, joined[i]);
    reads[i] = leaf_reads(listed_line[i]);
  end
  foreach (waiting_pages[k])
    for (int i = 0; i < BANKS; i++)
      send(pages_request(listed[i], waiting_pages[k]));
  while (request_queue.size() > 0 || offering)
    cycles(1);
  cycles(30);

  // first fill, then the second walk is held as soon as it is read
  for (int i = 0; i < BANKS; i++)
    hold_lines.delete(listed_line[i]);
  for (int waited = 0; waited < 400; waited++) begin
    bit all_read;
    all_read = 1'b1;
    for (int i = 0; i < BANKS; i++) begin
      if (leaf_reads(listed_line[i]) >= reads[i] + 2)
        hold_lines[listed_line[i]] = 1'b1;
      else
        all_read = 1'b0;
    end
    if (all_read)
      break;
    cycles(1);
  end
  for (int k = 0; k < 3; k++)
    for (int i = 0; i < BANKS; i++)
      send(pages_request(joined[i], 8'h0F << k));
  while (request_queue.size() > 0 || offering)
    cycles(1);
  cycles(30);
  for (int i = 0; i < BANKS; i++) begin
    hold_lines.delete(listed_line[i]);
    hold_lines.delete(joined_line[i]);
  end
  wait_drained("replay of a list with freed elements");
  for (int i = 0; i < BANKS; i++)
    if (leaf_reads(listed_line[i]) - reads[i] != 3)
      fail($sformatf("bank %0d: the split cluster %09x took %0d walks, expected 3 (pages 0, 4 and 7)",
                     first_bank + i, listed[i], leaf_reads(listed_line[i]) - reads[i]));
endtask

// Four split clusters of one bank take all 128 waiting elements, a warp's four lookups in a
// row, and every other warp is answered by the first fill. While the second walks are held,
// new misses take the freed elements, so every kept element must be linked to the next kept
// one. The parity picks which elements are kept.
// Two warps on page 7 also join the kept lists then. They take freed elements of low number
// behind the highest ones, which are then no longer tails, and the second replays keep them
// for a third walk. So the link of every element is followed after other replays have
// rewritten links.
static task full_list(int bank, int parity);
  localparam int WARPS = WAIT_ENTRIES / SLOTS;
  localparam int LATE_WARPS = 2;
  bit [32:0] listed [$];
  bit [32:0] joined [$];
  bit [37:0] listed_lines [$];
  bit [37:0] joined_lines [$];
  int reads [SLOTS];
  latency_min = 12;
  latency_max = 16;
  for (int i = 0; i < SLOTS; i++) begin
    listed.push_back(unused_cluster(bank));
    joined.push_back(unused_cluster(bank));
    set_line(1, listed[i], split_line());
    set_line(1, joined[i], contiguous_line(26'(random64()), 1'b1));
    listed_lines.push_back(hold_leaf(1, listed[i]));
    joined_lines.push_back(hold_leaf(1, joined[i]));
    reads[i] = leaf_reads(listed_lines[i]);
  end
  for (int warp = 0; warp < WARPS; warp++)
    send(cluster_request(1, listed, warp % 2 == parity ? 8'h11 : 8'h02));
  while (request_queue.size() > 0 || offering)
    cycles(1);
  cycles(60);

  // first fills, then the second walks are held as soon as they are read
  foreach (listed_lines[i])
    hold_lines.delete(listed_lines[i]);
  for (int waited = 0; waited < 1000; waited++) begin
    bit all_read;
    all_read = 1'b1;
    foreach (listed_lines[i]) begin
      if (leaf_reads(listed_lines[i]) >= reads[i] + 2)
        hold_lines[listed_lines[i]] = 1'b1;
      else
        all_read = 1'b0;
    end
    if (all_read)
      break;
    cycles(1);
  end
  for (int warp = 0; warp < LATE_WARPS; warp++)
    send(cluster_request(1, listed, 8'h80));
  for (int warp = 0; warp < WARPS / 2 - LATE_WARPS; warp++)
    send(cluster_request(1, joined));
  while (request_queue.size() > 0 || offering)
    cycles(1);
  cycles(60);
  foreach (listed_lines[i]) begin
    hold_lines.delete(listed_lines[i]);
    hold_lines.delete(joined_lines[i]);
  end
  wait_drained("replay of a full waiting list");
  foreach (listed[i])
    if (leaf_reads(listed_lines[i]) - reads[i] != 3)
      fail($sformatf("split cluster %09x took %0d walks for pages 0, 1, 4 and 7, expected 3", listed[i],
                     leaf_reads(listed_lines[i]) - reads[i]));
endtask

// WALKER CACHES
// With nothing else in flight, the AXI reads of one walk show which cache levels it hit.
static task walk_reads(int ctx, bit [32:0] cluster, int expected, string what);
  longint reads_before;
  reads_before = read_count;
  send(cluster_request(ctx, '{cluster}));
  wait_drained(what);
  if (read_count - reads_before != expected)
    fail($sformatf("%s: cluster %09x of ctx %0d took %0d AXI reads, expected %0d", what, cluster, ctx,
                   read_count - reads_before, expected));
endtask

static task walker_caches();
  bit [32:0] anchor;
  bit [32:0] same_leaf_table;
  bit [32:0] same_level_two;
  bit [32:0] other_level_three;
  anchor = unused_cluster(2);
  same_leaf_table = anchor ^ 33'h21;
  same_level_two = anchor ^ 33'h80;
  other_level_three = anchor ^ 33'h0010_0000;
  set_line(1, anchor, contiguous_line(26'(random64()), 1'b1));
  set_line(1, same_leaf_table, contiguous_line(26'(random64()), 1'b1));
  set_line(1, same_level_two, contiguous_line(26'(random64()), 1'b1));
  set_line(1, other_level_three, contiguous_line(26'(random64()), 1'b1));
  set_line(2, anchor, contiguous_line(26'(random64()), 1'b0));
  invalidate(IV_ALL, 0, '0);

  walk_reads(1, anchor, 4, "walk after the caches were flushed");
  walk_reads(1, same_leaf_table, 1, "walk that hits the level-2 cache");
  walk_reads(1, same_level_two, 2, "walk that hits the level-3 cache");
  walk_reads(1, other_level_three, 4, "walk that misses both caches");
  walk_reads(2, anchor, 4, "walk of another context");
  invalidate(IV_ALL, 0, '0);
  walk_reads(1, same_leaf_table, 4, "walk after an invalidation flushed the caches");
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

  // Requests offered while an invalidation waits for a held walk are taken until the request
  // and skid registers and leader stages 0 to 2 hold one warp each, and wait there for BUSY.
  begin
    localparam int HELD_WARPS = 5;
    bit [32:0] target;
    bit [37:0] address;
    bit [32:0] group [$];
    longint taken_before;
    for (int bank = 0; bank < SLOTS; bank++) begin
      group.push_back(unused_cluster(bank));
      set_line(1, group[bank], contiguous_line(26'(random64()), 1'b1));
    end
    target = unused_cluster(NUM_BANKS - 1);
    set_line(1, target, contiguous_line(26'(random64()), 1'b1));
    address = hold_leaf(1, target);
    send(cluster_request(1, '{target}));
    wait_leaf_read(address);
    start_invalidate(IV_ALL, 0, '0);
    taken_before = taken_requests;
    for (int i = 0; i < HELD_WARPS + 3; i++)
      send(cluster_request(1, group));
    cycles(200);
    note($sformatf("%0d requests taken while the invalidation waits", taken_requests - taken_before));
    if (taken_requests - taken_before < HELD_WARPS)
      fail($sformatf("%0d requests taken while an invalidation waits for a walk, expected %0d (request, skid and leader stages 0 to 2)",
                     taken_requests - taken_before, HELD_WARPS));
    hold_lines.delete(address);
    finish_invalidate(IV_ALL, 0, '0, 1'b1);
    wait_drained("requests held by an invalidation");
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

  // the same for every other bank, each alone, so that its own credit count holds the launch
  for (int bank = 1; bank < NUM_BANKS; bank++) begin
    bit [32:0] group [$];
    for (int i = 0; i < 8; i++) begin
      bit [32:0] cluster;
      cluster = unused_cluster(bank);
      set_line(1, cluster, contiguous_line(26'(random64()), 1'b1));
      group.push_back(cluster);
    end
    warm(1, group);
    pool = group;
    rsp_ready_mode = 1;
    for (int warp = 0; warp < 16; warp++)
      send(pool_request_of(1, SLOTS));
    cycles(150);
    rsp_ready_mode = 3;
    wait_drained("stalled bank");
    rsp_ready_mode = 0;
  end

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

  // A fill that needs another walk while every walk slot and every bank's walk request
  // buffer is taken by held reads. The fill must finish and free its buffer, and the
  // second walk goes out once a slot frees.
  begin
    bit [32:0] split;
    bit [37:0] split_address;
    bit [37:0] held [$];
    split = unused_cluster(0);
    set_line(1, split, split_line());
    split_address = hold_leaf(1, split);
    send(pages_request(split, 8'h11));
    wait_leaf_read(split_address);
    for (int i = 0; i < WALK_SLOTS - 1 + 2 * NUM_BANKS; i++) begin
      bit [32:0] cluster;
      cluster = unused_cluster(i < WALK_SLOTS - 1 ? 1 + i % (NUM_BANKS - 1) : i % NUM_BANKS);
      set_line(1, cluster, contiguous_line(26'(random64()), 1'b1));
      held.push_back(hold_leaf(1, cluster));
      send(cluster_request(1, '{cluster}));
    end
    for (int waited = 0; waited < 600 && outstanding_reads < WALK_SLOTS; waited++)
      cycles(1);
    cycles(100);
    if (outstanding_reads != WALK_SLOTS)
      fail($sformatf("%0d AXI reads outstanding before the fill that needs a second walk, expected %0d",
                     outstanding_reads, WALK_SLOTS));
    leaf_reads_before = leaf_reads(split_address);
    hold_lines.delete(split_address);
    cycles(200);
    foreach (held[i])
      hold_lines.delete(held[i]);
    wait_drained("second walk behind full walk buffers");
    if (leaf_reads(split_address) != leaf_reads_before + 1)
      fail($sformatf("the split cluster %09x took %0d more walks after its first fill, expected 1",
                     split, leaf_reads(split_address) - leaf_reads_before));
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

// Lookup of some pages of one cluster, counting its translation faults and leaf reads.
static task expect_pages(int ctx, bit [32:0] cluster, bit [7:0] pages, int faults, int reads, string what);
  longint faults_before;
  int reads_before;
  bit [37:0] line;
  line = leaf_line_address(ctx, cluster);
  faults_before = fault_responses;
  reads_before = leaf_reads(line);
  send(cluster_request(ctx, '{cluster}, pages));
  wait_drained(what);
  if (fault_responses - faults_before != faults)
    fail($sformatf("%s: pages %02x of cluster %09x gave %0d translation faults, expected %0d", what, pages, cluster,
                   fault_responses - faults_before, faults));
  if (leaf_reads(line) - reads_before != reads)
    fail($sformatf("%s: pages %02x of cluster %09x took %0d leaf reads, expected %0d", what, pages, cluster,
                   leaf_reads(line) - reads_before, reads));
endtask

// Cluster of context 4 with a contiguous line. Its number goes into the level-4 index, so
// that no other cluster of the run shares its upper tables or the walker's cached entries.
static function bit [32:0] own_cluster(int number, bit write);
  bit [32:0] cluster;
  cluster = unused_cluster(number % NUM_BANKS);
  cluster[32:24] = 9'(200 + number);
  set_line(4, cluster, contiguous_line(26'(random64()), write));
  return cluster;
endfunction

static function void reserve_page(int ctx, bit [32:0] cluster, int page, int bit_index);
  bit [35:0] vpn;
  vpn = {cluster, 3'(page)};
  set_reserved(entry_address(leaf_table(ctx, vpn), vpn, 1), bit_index);
endfunction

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

  // reserved bits in the upper entry that a walk reads, twice, because an invalid entry must
  // not be cached (the second walk to level 2 starts from the cached level-3 entry); then a
  // reserved bit in its neighbour in the same beat, which must neither fault the walk nor keep
  // its entries out of the caches
  program_context(4);
  for (int level = 4; level >= 2; level--) begin
    bit [37:0] address;
    cluster = own_cluster(level, level[0]);
    address = upper_entry_address(4, {cluster, 3'b0}, level);
    set_reserved(address, level == 4 ? 63 : level == 3 ? 2 : 38);
    expect_pages(4, cluster, 8'hFF, 1, 0, $sformatf("reserved bit in the level-%0d entry", level));
    walk_reads(4, cluster, level == 3 ? 2 : 1, $sformatf("second walk to the reserved level-%0d entry", level));
    cluster = own_cluster(8 + level, 1'b1);
    address = upper_entry_address(4, {cluster, 3'b0}, level);
    set_reserved(address ^ 38'h8, level == 3 ? 11 : 50);
    expect_pages(4, cluster, 8'hFF, 0, 1, $sformatf("reserved bit beside the level-%0d entry", level));
    set_line(4, cluster ^ 33'h1, contiguous_line(26'(random64()), 1'b1));
    walk_reads(4, cluster ^ 33'h1, 1, $sformatf("walk in the leaf table beside a reserved level-%0d entry", level));
    clear_reserved(address ^ 38'h8);
  end

  // reserved bit in the walked leaf entry: empty run, and the page is known invalid
  cluster = own_cluster(5, 1'b1);
  reserve_page(4, cluster, 5, 40);
  expect_pages(4, cluster, 8'h20, 1, 1, "reserved bit in the walked leaf entry");

  // the same on the lowest page of a whole lookup: a second walk answers the others, then
  // the fault comes last, and the run it installed leaves page 0 to a walk of its own
  cluster = own_cluster(6, 1'b0);
  reserve_page(4, cluster, 0, 3);
  expect_pages(4, cluster, 8'hFF, 1, 2, "reserved bit in the leaf entry of page 0");
  expect_pages(4, cluster, 8'hFF, 1, 1, "hit on pages 1 to 7 with page 0 reserved");

  // reserved bits in other leaf entries, one on each beat: the walked page translates, the
  // run leaves both out and they fault
  cluster = own_cluster(7, 1'b1);
  reserve_page(4, cluster, 2, 11);
  reserve_page(4, cluster, 6, 63);
  expect_pages(4, cluster, 8'h02, 0, 1, "reserved bits in leaf entries 2 and 6");
  expect_pages(4, cluster, 8'hFF, 1, 1, "hit beside reserved leaf entries 2 and 6");

  // axi_rlast wrong on each read of a walk: missing on the beat of each upper level, early
  // on the first leaf beat, missing on the second; then the same walk with correct bursts
  for (int target = 0; target < 5; target++) begin
    bit [37:0] address;
    int hits_before;
    cluster = own_cluster(20 + target, target[0]);
    if (target < 3)
      address = upper_entry_address(4, {cluster, 3'b0}, 4 - target);
    else
      address = leaf_line_address(4, cluster);
    rlast_targets[target < 3 ? {address[37:5], 5'b0} : address] = target < 3 ? 0 : target - 3;
    hits_before = rlast_hits;
    expect_pages(4, cluster, 8'hFF, 1, target < 3 ? 0 : 1, $sformatf("rlast wrong on read %0d of the walk", target));
    if (rlast_hits == hits_before)
      fail($sformatf("the walk never read %010x", address));
    expect_pages(4, cluster, 8'hFF, 0, 1, "walk after a wrong rlast");
  end

  // random error beats, wrong rlast beats and reserved leaf bits under mixed traffic
  build_pool(48, '{1, 2}, 1'b1);
  foreach (pool[i])
    if (random_percent(25))
      reserve_page(1 + i % 2, pool[i], int'(random_below(PAGES)),
                   random_percent(50) ? random_range(2, 11) : random_range(38, 63));
  stream_contexts = '{1, 2};
  stream_clusters_min = 1;
  stream_clusters_max = 8;
  stream_random_mask = 1'b1;
  stream_gap_percent = 30;
  error_percent = 6;
  rlast_percent = 2;
  stream_enable = 1'b1;
  cycles(2000);
  stream_enable = 1'b0;
  wait_drained("random AXI errors");
  error_percent = 0;
  rlast_percent = 0;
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
  stream_scatter = 1'b1;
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

// Accesses that start while rst_n is low end with apb_pslverr and change nothing, writes to
// PT_BASE, IV_CLUSTER_LO and INVALIDATE among them.
static task apb_in_core_reset(int round);
  bit [11:0] addresses [4];
  bit [31:0] values [4];
  bit [31:0] data;
  realtime rise_time;
  int started;
  addresses = '{12'h100 + 12'(4 * 9), 12'h008, 12'h004, 12'h100 + 12'(4 * 1)};
  values[0] = {6'b0, 26'(random64())};
  values[1] = 32'(random64()) | 32'h1;
  values[2] = {18'b0, 6'(round), 6'b0, IV_ALL};
  values[3] = 32'b0;
  started = 0;
  #(0.37 + 1.3 * round);
  rise_time = $realtime + RESET_NS;
  fork
    core_reset_pulse(RESET_NS);
    begin
      @(posedge pclk);
      for (int access = round; rst_n === 1'b0; access++) begin
        bit error;
        bit aborted;
        int kind;
        kind = access % 4;
        apb_transfer(kind != 3, addresses[kind], values[kind], data, error, aborted);
        if (apb_setup_time >= rise_time)
          break;
        started++;
        if (!error)
          fail($sformatf("APB %0s of %03x started %0.1f ns into the core reset without apb_pslverr",
                         kind == 3 ? "read" : "write", addresses[kind], apb_setup_time - (rise_time - RESET_NS)));
      end
    end
  join
  if (started < 2)
    fail($sformatf("only %0d APB accesses started during the core reset", started));

  // nothing written in the reset shows once it ends
  repeat (4) @(posedge pclk);
  apb_expect(12'h000, 32'h0);
  apb_expect(addresses[0], 32'h0, 32'h8000_0000);
  apb_expect(addresses[3], 32'h0, 32'h8000_0000);
  apb_read(addresses[1], data);
  if (data == values[1])
    fail($sformatf("IV_CLUSTER_LO holds %08x, written while the core was in reset", data));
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
  for (int round = 0; round < 4; round++)
    apb_in_core_reset(round);
  program_context(1);
  program_context(2);
  stream_enable = 1'b1;
  cycles(400);
  stream_enable = 1'b0;
endtask

// Every walk slot busy when presetn falls: the walks, lookups and responses go on through the
// APB reset, and the base table keeps its contents.
static task apb_reset_in_traffic(int round);
  longint responses;
  longint reads_done;
  invalidate(IV_ALL, 0, '0);
  stream_enable = 1'b1;
  hold_all = 1'b1;
  for (int waited = 0; waited < 3000 && outstanding_reads < WALK_SLOTS; waited++)
    cycles(1);
  if (outstanding_reads < WALK_SLOTS)
    fail($sformatf("only %0d walk reads outstanding before the APB reset", outstanding_reads));
  cycles(10);
  #(0.13 + 0.2 * round);
  responses = response_count;
  reads_done = read_count - outstanding_reads;
  fork
    apb_reset_pulse(RESET_NS);
    begin
      cycles(4);
      hold_all = 1'b0;
    end
  join
  if (read_count - outstanding_reads - reads_done < WALK_SLOTS)
    fail($sformatf("%0d of the %0d walk reads held at the APB reset finished during it",
                   read_count - outstanding_reads - reads_done, WALK_SLOTS));
  if (response_count == responses)
    fail("no response during the APB reset");

  // access in the first cycle after
  apb_expect(12'h100 + 12'(4 * 1), {1'b1, 5'b0, root_of(1)});
  apb_expect(12'h100 + 12'(4 * 2), {1'b1, 5'b0, root_of(2)});
  stream_enable = 1'b0;
  wait_drained("after the APB reset in traffic");
endtask

// A write held on the APB pins while presetn is low is never answered and changes nothing.
static task apb_offered_in_reset(bit [11:0] address);
  bit [31:0] old_value;
  bit [31:0] value;
  apb_read(address, old_value);
  value = 32'(random64()) ^ old_value;
  if (address[8])
    value[31:26] = '0;
  fork
    apb_reset_pulse(RESET_NS);
    begin
      repeat (4) @(posedge pclk);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b1;
      apb_paddr <= address;
      apb_pwdata <= value;
      @(posedge pclk);
      apb_penable <= 1'b1;
      repeat (9) @(posedge pclk);
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  join
  apb_expect(address, old_value);
endtask

// An invalidation that waits for a held walk goes on through an APB reset. When the reset cuts
// its write, it takes full effect or none. The leaf reads of the warm clusters show whether the
// entries were cleared, and the reads of the first walk whether the walker caches were flushed.
static task invalidation_across_reset(int step, bit [32:0] clusters [$], output bit answered, output bit full);
  int reads [$];
  int walked;
  longint first_reads;
  bit none;
  bit [32:0] held;
  bit [31:0] unused;
  bit error;
  bit aborted;
  held = unused_cluster(int'(random_below(NUM_BANKS)));
  set_line(3, held, contiguous_line(26'(random64()), 1'b1));
  hold_all = 1'b1;
  send(cluster_request(3, '{held}));
  for (int waited = 0; waited < 200 && outstanding_reads == 0; waited++)
    cycles(1);
  if (outstanding_reads == 0)
    fail("no walk read held before the invalidation");
  fork
    apb_transfer(1'b1, 12'h004, {18'b0, 6'd0, 6'b0, IV_ALL}, unused, error, aborted);
    begin
      @(posedge pclk);
      #(0.05 + step * PCLK_NS * 0.5);
      apb_reset_pulse(RESET_NS);
    end
  join
  answered = !aborted && !error;
  cycles(20);
  hold_all = 1'b0;
  wait_busy_clear();
  wait_drained("walk held over an invalidation");

  foreach (clusters[i])
    reads.push_back(leaf_reads(leaf_line_address(1, clusters[i])));
  first_reads = read_count;
  send(cluster_request(1, '{clusters[0]}));
  wait_drained("first lookup after an invalidation");
  first_reads = read_count - first_reads;
  warm(1, clusters);
  walked = 0;
  foreach (clusters[i])
    walked += leaf_reads(leaf_line_address(1, clusters[i])) > reads[i];
  full = walked == clusters.size() && first_reads == 4;
  none = walked == 0 && first_reads == 0;
  if (answered && !full)
    fail($sformatf("INVALIDATE answered before the APB reset at step %0d, then %0d of %0d entries cleared and a first walk of %0d reads, expected all and 4",
                   step, walked, clusters.size(), first_reads));
  else if (!full && !none)
    fail($sformatf("INVALIDATE cut by the APB reset at step %0d cleared %0d of %0d entries, and the first walk took %0d reads",
                   step, walked, clusters.size(), first_reads));
endtask

static task run_reset_apb();
  real length_ns;
  bit [32:0] warm_clusters [$];
  int answers;
  int cleared;
  program_context(1);
  program_context(2);
  build_pool(64, '{1, 2}, 1'b1);
  stream_contexts = '{1, 2};
  stream_clusters_min = 1;
  stream_clusters_max = 8;
  stream_random_mask = 1'b1;
  stream_gap_percent = 20;
  for (int round = 0; round < 3; round++)
    apb_reset_in_traffic(round);
  apb_offered_in_reset(12'h100 + 12'(4 * 1));
  apb_offered_in_reset(12'h008);

  invalidate(IV_ALL, 0, '0);
  program_context(3);
  build_pool(16, '{1}, 1'b0);
  warm_clusters = pool;
  warm(1, warm_clusters);
  answers = 0;
  cleared = 0;
  for (int step = 0; step < 20; step++) begin
    bit answered;
    bit full;
    invalidation_across_reset(step, warm_clusters, answered, full);
    answers += answered;
    cleared += full;
  end
  note($sformatf("%0d of 20 INVALIDATE writes answered before the APB reset, %0d took effect", answers, cleared));
  if (answers == 0 || answers == 20)
    fail("every INVALIDATE write or none was answered before the APB reset, expected some of each");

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

  // an invalidation cut by the APB reset in traffic still ends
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

// REPLACEMENT
// Every set of bank 0 and every third set of the other banks get five clusters: four in
// context 1 that fill the ways and one in context 2 that evicts the pseudo-LRU way. The
// bench keeps a tree of three bits a set, as the specification sizes the state, and
// predicts from it which lookup walks. A walk shows as one read of the cluster's leaf line.
// Four fills of an empty set take four different ways from any start, so the model starts
// from zero whatever the bank holds after reset.
localparam int PLACES = NUM_BANKS * SETS;
localparam int MEMBERS = 5;
localparam int CONTEXT_MEMBER = MEMBERS - 1;

static bit [32:0] place_cluster [PLACES][MEMBERS];
static bit [37:0] place_line [PLACES][MEMBERS];
static bit [2:0] place_tree [PLACES];             // [0] older half, [1] older of ways 0 and 1, [2] of ways 2 and 3
static int place_holds [PLACES][WAYS];            // member in each way, -1 for none
static int place_reads [PLACES][MEMBERS];
static int walk_mismatches;
static int active_places [$];                     // set by set, so that neighbours differ in bank

static function int member_ctx(int member);
  return member == CONTEXT_MEMBER ? 2 : 1;
endfunction

static function int older_way(bit [2:0] tree);
  return tree[0] ? 2 + int'(tree[2]) : int'(tree[1]);
endfunction

static function bit [2:0] use_way(bit [2:0] tree, int way);
  tree[0] = way < 2;
  if (way < 2)
    tree[1] = way == 0;
  else
    tree[2] = way == 2;
  return tree;
endfunction

static function int way_of(int place, int member);
  for (int way = 0; way < WAYS; way++)
    if (place_holds[place][way] == member)
      return way;
  return -1;
endfunction

// Expected walk of one lookup, and the model's update.
static function bit model_lookup(int place, int member);
  int way;
  bit walks;
  way = way_of(place, member);
  walks = way < 0;
  if (walks) begin
    way = older_way(place_tree[place]);
    place_holds[place][way] = member;
  end
  place_tree[place] = use_way(place_tree[place], way);
  return walks;
endfunction

static function void forget(int place, int member);
  int way;
  way = way_of(place, member);
  if (way >= 0)
    place_holds[place][way] = -1;
endfunction

// One lookup for each listed place and member, four to a request, then the leaf reads of each.
// A place whose walk is marked optional may read its line once or not at all.
static task lookup_places(int places [$], int members [$], bit walks [$], string what, bit optional [$] = '{});
  bit [32:0] group [$];
  int group_ctx;
  foreach (places[i])
    place_reads[places[i]][members[i]] = leaf_reads(place_line[places[i]][members[i]]);
  group_ctx = 0;
  foreach (places[i]) begin
    if (group.size() > 0 && (group.size() == SLOTS || member_ctx(members[i]) != group_ctx)) begin
      send(cluster_request(group_ctx, group));
      group.delete();
    end
    group_ctx = member_ctx(members[i]);
    group.push_back(place_cluster[places[i]][members[i]]);
  end
  if (group.size() > 0)
    send(cluster_request(group_ctx, group));
  wait_drained(what, 40000);
  foreach (places[i]) begin
    int reads;
    reads = leaf_reads(place_line[places[i]][members[i]]) - place_reads[places[i]][members[i]];
    if (i < optional.size() && optional[i] && reads <= 1)
      continue;
    if (reads != int'(walks[i])) begin
      walk_mismatches++;
      if (walk_mismatches <= 12)
        fail($sformatf("%s: bank %0d set %0d cluster %09x ctx %0d read its leaf line %0d times, expected %0d",
                       what, places[i] / SETS, places[i] % SETS, place_cluster[places[i]][members[i]],
                       member_ctx(members[i]), reads, walks[i]));
    end
  end
endtask

// One lookup in every active place, the member chosen for each, predicted by the model.
static task replacement_step(int members [PLACES], string what);
  int picked [$];
  bit walks [$];
  foreach (active_places[i]) begin
    picked.push_back(members[active_places[i]]);
    walks.push_back(model_lookup(active_places[i], members[active_places[i]]));
  end
  lookup_places(active_places, picked, walks, what);
endtask

// Context 1 members of the model held in each place, by rank, so that one request spans banks.
static task resident_lookups(int places [$], bit walks, string what, int most = WAYS);
  int listed [$];
  int picked [$];
  bit expected [$];
  for (int rank = 0; rank < most; rank++)
    foreach (places[i]) begin
      int found;
      found = 0;
      for (int member = 0; member < CONTEXT_MEMBER; member++)
        if (way_of(places[i], member) >= 0) begin
          if (found == rank) begin
            listed.push_back(places[i]);
            picked.push_back(member);
            expected.push_back(walks);
          end
          found++;
        end
    end
  lookup_places(listed, picked, expected, what);
endtask

static task run_replacement();
  bit [32:0] tags [MEMBERS];
  int members [PLACES];
  int pairs [12][2];
  int pair_count;
  program_context(1);
  program_context(2);
  latency_min = 2;
  latency_max = 6;
  walk_mismatches = 0;

  // a member's clusters share their tag bits, so each leaf table serves eight sets of every bank
  for (int member = 0; member < MEMBERS; member++)
    tags[member] = {11'(random64()), 11'(member), 11'b0};
  active_places.delete();
  for (int set = 0; set < SETS; set++)
    for (int bank = 0; bank < NUM_BANKS; bank++)
      if (bank == 0 || set % 3 == 0)
        active_places.push_back(bank * SETS + set);
  foreach (active_places[i]) begin
    int place;
    place = active_places[i];
    place_tree[place] = '0;
    for (int way = 0; way < WAYS; way++)
      place_holds[place][way] = -1;
    for (int member = 0; member < MEMBERS; member++) begin
      place_cluster[place][member] = cluster_at(place / SETS, place % SETS, tags[member]);
      set_line(member_ctx(member), place_cluster[place][member], contiguous_line(26'(random64()), random64() & 1));
      place_line[place][member] = leaf_line_address(member_ctx(member), place_cluster[place][member]);
    end
  end

  // four misses fill the four ways
  for (int member = 0; member < WAYS; member++) begin
    for (int place = 0; place < PLACES; place++)
      members[place] = member;
    replacement_step(members, $sformatf("fill of way %0d", member));
  end

  // two hits in an order that differs between sets, then the context 2 member evicts a way
  pair_count = 0;
  for (int first = 0; first < WAYS; first++)
    for (int second = 0; second < WAYS; second++)
      if (first != second) begin
        pairs[pair_count] = '{first, second};
        pair_count++;
      end
  // every bank sees all twelve orders, so that each tree bit is set from both of its children
  for (int step = 0; step < 2; step++) begin
    for (int place = 0; place < PLACES; place++)
      members[place] = pairs[(place % SETS / 3 + place / SETS) % 12][step];
    replacement_step(members, "hit that updates the pseudo-LRU bits");
  end
  for (int place = 0; place < PLACES; place++)
    members[place] = CONTEXT_MEMBER;
  replacement_step(members, "miss that evicts the pseudo-LRU way");

  // a context invalidation clears the new member alone, and the three context 1 members kept hit
  invalidate(IV_CONTEXT, 2, '0);
  foreach (active_places[i])
    forget(active_places[i], CONTEXT_MEMBER);
  for (int step = 0; step < WAYS - 1; step++) begin
    for (int place = 0; place < PLACES; place++) begin
      int kept [$];
      for (int member = 0; member < WAYS; member++)
        if (way_of(place, member) >= 0)
          kept.push_back(member);
      members[place] = kept[step % kept.size()];
    end
    replacement_step(members, "hit of a context 1 cluster after a context 2 invalidation");
  end

  // The cleared entry stays in its way. An install into another way of the set must leave it
  // invalid, or the next lookup finds the cluster twice.
  for (int place = 0; place < PLACES; place++)
    members[place] = CONTEXT_MEMBER;
  replacement_step(members, "context 2 cluster after its invalidation");
  replacement_step(members, "context 2 cluster installed again");

  // the re-install took the pseudo-LRU way, and the context 1 clusters it left hit
  for (int step = 0; step < 2; step++) begin
    for (int place = 0; place < PLACES; place++) begin
      int kept [$];
      for (int member = 0; member < CONTEXT_MEMBER; member++)
        if (way_of(place, member) >= 0)
          kept.push_back(member);
      members[place] = kept.size() > 0 ? kept[step % kept.size()] : 0;
    end
    replacement_step(members, "hit of a context 1 cluster after the re-install");
  end

  invalidate_cluster_check();
  invalidate_all_check();
  stale_ways_check();
  use_order_check();
endtask

// A cluster invalidation clears the named entry and keeps the rest of its set.
static task invalidate_cluster_check();
  for (int round = 0; round < 5; round++) begin
    int place;
    int member;
    int ctx;
    int kept [$];
    int named [$];
    int kept_members [$];
    bit kept_walks [$];
    bit named_walks [$];
    bit optional [$];
    place = ((round * 5) % NUM_BANKS) * SETS + (round * 51 + 15) % SETS;
    member = -1;
    for (int candidate = 0; candidate < CONTEXT_MEMBER; candidate++)
      if (member < 0 && way_of(place, candidate) >= 0)
        member = candidate;
    if (member < 0) begin
      fail($sformatf("no context 1 cluster held in bank %0d set %0d (bench fault)", place / SETS, place % SETS));
      continue;
    end

    // the last round names the right cluster in the wrong context, which clears nothing
    ctx = round == 4 ? 2 : 1;
    invalidate(IV_CLUSTER, ctx, place_cluster[place][member]);
    for (int other = 0; other < MEMBERS; other++)
      if (other != member && way_of(place, other) >= 0) begin
        kept.push_back(place);
        kept_members.push_back(other);
        kept_walks.push_back(1'b0);
        optional.push_back(1'b0);
      end

    // the same member in the same set of another bank shares tag, set and context, so it may go too
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      int alias_place;
      alias_place = bank * SETS + place % SETS;
      if (alias_place != place && way_of(alias_place, member) >= 0) begin
        kept.push_back(alias_place);
        kept_members.push_back(member);
        kept_walks.push_back(1'b0);
        optional.push_back(ctx == 1);
      end
    end
    lookup_places(kept, kept_members, kept_walks, "entry kept by a cluster invalidation", optional);
    named.push_back(place);
    named_walks.push_back(ctx == 1);
    kept_members.delete();
    kept_members.push_back(member);
    lookup_places(named, kept_members, named_walks,
                  ctx == 1 ? "cluster after its invalidation" : "cluster after an invalidation in another context");
    forget(place, member);
    foreach (kept[i])
      if (optional[i])
        forget(kept[i], member);
  end
endtask

// After an invalidation of everything, one cluster of every fourth set walks again.
static task invalidate_all_check();
  int sample [$];
  invalidate(IV_ALL, 0, '0);
  foreach (active_places[i])
    if (active_places[i] % 4 == 0)
      sample.push_back(active_places[i]);
  resident_lookups(sample, 1'b1, "entry after an invalidation of everything", 1);
endtask

// STALE WAYS
// An invalidated entry stays in its way SRAM. An install into another way of the set must
// leave it invalid, so after an invalidation of everything one install per set is followed by
// lookups of the clusters that the set held, and each of them must walk. The clusters of one
// set are looked up together, ahead of their own installs. The second round installs
// away from the first round's way, so together they cover every way of every set.
localparam int STALE_CHUNK = 4 * NUM_BANKS;

// Lookups of the listed members in every place, a request for each context of a place, in
// chunks small enough for the pending-walk tables. Every lookup must read its leaf line once.
static task stale_lookups(int members [PLACES][$], string what);
  for (int first = 0; first < PLACES; first += STALE_CHUNK) begin
    int reads [PLACES][MEMBERS];
    for (int i = first; i < first + STALE_CHUNK; i++) begin
      int place;
      bit [32:0] group [$];
      place = active_places[i];
      for (int ctx = 1; ctx <= 2; ctx++) begin
        group.delete();
        for (int k = 0; k < members[place].size(); k++)
          if (member_ctx(members[place][k]) == ctx) begin
            group.push_back(place_cluster[place][members[place][k]]);
            reads[place][members[place][k]] = leaf_reads(place_line[place][members[place][k]]);
          end
        if (group.size() > 0)
          send(cluster_request(ctx, group));
      end
    end
    wait_drained(what, 40000);
    for (int i = first; i < first + STALE_CHUNK; i++) begin
      int place;
      place = active_places[i];
      for (int k = 0; k < members[place].size(); k++) begin
        int member;
        int count;
        member = members[place][k];
        count = leaf_reads(place_line[place][member]) - reads[place][member];
        if (count != 1) begin
          walk_mismatches++;
          if (walk_mismatches <= 12)
            fail($sformatf("%s: bank %0d set %0d cluster %09x ctx %0d read its leaf line %0d times, expected 1",
                           what, place / SETS, place % SETS, place_cluster[place][member], member_ctx(member), count));
        end
      end
    end
  end
endtask

// Fresh clusters in every set of every bank after an invalidation of everything, four of them
// installed, and a model that starts from zero again.
static task fill_every_set(int tag_base, string what);
  bit [32:0] tags [MEMBERS];
  int members [PLACES];
  invalidate(IV_ALL, 0, '0);
  for (int member = 0; member < MEMBERS; member++)
    tags[member] = {11'(random64()), 11'(member + tag_base), 11'b0};
  active_places.delete();
  for (int set = 0; set < SETS; set++)
    for (int bank = 0; bank < NUM_BANKS; bank++)
      active_places.push_back(bank * SETS + set);
  foreach (active_places[i]) begin
    int place;
    place = active_places[i];
    place_tree[place] = '0;
    for (int way = 0; way < WAYS; way++)
      place_holds[place][way] = -1;
    for (int member = 0; member < MEMBERS; member++) begin
      place_cluster[place][member] = cluster_at(place / SETS, place % SETS, tags[member]);
      set_line(member_ctx(member), place_cluster[place][member], contiguous_line(26'(random64()), 1'b1));
      place_line[place][member] = leaf_line_address(member_ctx(member), place_cluster[place][member]);
    end
  end
  for (int member = 0; member < WAYS; member++) begin
    for (int place = 0; place < PLACES; place++)
      members[place] = member;
    replacement_step(members, what);
  end
endtask

static task stale_ways_check();
  int members [PLACES];
  int listed [PLACES][$];
  int stale [PLACES][WAYS];
  int first_way [PLACES];

  fill_every_set(16, "fill before the stale-way check");

  // round 1: one context 1 cluster is used last, the context 2 cluster installs elsewhere
  for (int place = 0; place < PLACES; place++)
    members[place] = place % WAYS;
  replacement_step(members, "hit before an invalidation of everything");
  invalidate(IV_ALL, 0, '0);
  for (int place = 0; place < PLACES; place++)
    for (int way = 0; way < WAYS; way++) begin
      stale[place][way] = place_holds[place][way];
      place_holds[place][way] = -1;
    end
  for (int place = 0; place < PLACES; place++)
    members[place] = CONTEXT_MEMBER;
  replacement_step(members, "install after an invalidation of everything");
  for (int place = 0; place < PLACES; place++) begin
    first_way[place] = way_of(place, CONTEXT_MEMBER);
    listed[place].delete();
    for (int way = 0; way < WAYS; way++)
      if (way != first_way[place])
        listed[place].push_back(stale[place][way]);
  end
  stale_lookups(listed, "invalidated cluster after an install into another way");
  for (int place = 0; place < PLACES; place++)
    for (int k = 0; k < listed[place].size(); k++)
      void'(model_lookup(place, listed[place][k]));

  // round 2: the context 2 cluster is used last, so the install goes to another way
  for (int place = 0; place < PLACES; place++)
    members[place] = CONTEXT_MEMBER;
  replacement_step(members, "hit of the cluster installed after the invalidation");
  invalidate(IV_ALL, 0, '0);
  for (int place = 0; place < PLACES; place++) begin
    listed[place].delete();
    for (int way = 0; way < WAYS; way++) begin
      if (place_holds[place][way] >= 0)
        listed[place].push_back(place_holds[place][way]);
      place_holds[place][way] = -1;
    end
    members[place] = stale[place][first_way[place]];
  end
  replacement_step(members, "install after a second invalidation of everything");
  for (int place = 0; place < PLACES; place++)
    if (way_of(place, members[place]) == first_way[place])
      fail($sformatf("bench fault: bank %0d set %0d installs into way %0d in both rounds", place / SETS, place % SETS,
                     first_way[place]));
  stale_lookups(listed, "invalidated cluster after an install into another way, second round");
endtask

// ORDER OF USE
// one lookup of the same member in every place
static task every_place(int member, string what);
  int members [PLACES];
  for (int place = 0; place < PLACES; place++)
    members[place] = member;
  replacement_step(members, what);
endtask

// Four fills of an empty set leave members 0 and 2 in one half of the tree and 1 and 3 in the
// other, but the bench cannot tell which half holds which ways. Members 0 and 3 are used, so
// the context 2 member must replace member 2, and member 2 must then replace member 1 while
// member 3 stays. If one set writes the bit of one half on touches of the other half, or
// never, at least one of these walks changes, whichever ways the fills took and whatever tree
// state the invalidation left.
static task use_order_check();
  fill_every_set(32, "fill before the order-of-use check");
  every_place(0, "member 0 used after the fills");
  every_place(3, "member 3 used, from the other half");
  every_place(CONTEXT_MEMBER, "install into the older way of the half of member 0");
  every_place(2, "member 2 after that install");
  every_place(3, "member 3 after two installs");
endtask

// MERGE ORDER WITH A TOGGLING READY
// Four neighbouring banks are kept busy while each of the other four holds two responses, and
// sm_rsp_ready then toggles. The quiet banks' responses must still leave. Every alignment of
// the busy banks is run in both phases of the toggle, each after a core reset, so that the
// merge starts every round from the same state.
static task run_merge_toggle();
  if (NUM_BANKS > SLOTS)
    for (int first = 0; first < SLOTS; first++)
      for (int phase = 0; phase < 2; phase++)
        merge_toggle_round(first, phase);
endtask

static function bit quiet_bank(int bank, int first);
  return (bank - first + NUM_BANKS) % NUM_BANKS >= SLOTS;
endfunction

// A warp slot that was answered can be taken again by a busy request, so its take cycle is compared.
static function bit still_waiting(int warp, longint taken);
  return requests[warp].busy && requests[warp].take_cycle == taken;
endfunction

static function int quiet_waiting(int waiting [$], longint taken [$]);
  int count;
  count = 0;
  foreach (waiting[i])
    count += still_waiting(waiting[i], taken[i]);
  return count;
endfunction

// One lookup in each busy bank, so that none of them runs dry while another holds the launch.
static function sm_request_t busy_request(bit [32:0] busy [$]);
  bit [32:0] group [$];
  int pick;
  for (int bank = 0; bank < SLOTS; bank++) begin
    pick = bank + SLOTS * int'(random_below(busy.size() / SLOTS));
    group.push_back(busy[pick]);
  end
  return cluster_request(1, group);
endfunction

static task feed_busy(bit [32:0] busy [$]);
  if (request_queue.size() < 2)
    send(busy_request(busy));
  cycles(1);
endtask

// Banks first to first+3 are busy. Phase 0 starts the toggle with one edge of ready high,
// phase 1 with two.
static task merge_toggle_round(int first, int phase);
  localparam int WAIT_LIMIT = 256;
  localparam int QUIET_BANKS = NUM_BANKS - SLOTS;
  bit [32:0] busy [$];
  bit [32:0] quiet [$];
  bit [32:0] group [$];
  int waiting [$];
  longint taken [$];
  int waited;

  // clusters of the round, warmed after a core reset
  rsp_ready_mode = 0;
  core_reset_pulse(RESET_NS);
  cycles(40);
  program_context(1);
  for (int i = 0; i < 4 * SLOTS; i++)
    busy.push_back(unused_cluster((first + i % SLOTS) % NUM_BANKS));
  for (int i = 0; i < 2 * QUIET_BANKS; i++)
    quiet.push_back(unused_cluster((first + SLOTS + i % QUIET_BANKS) % NUM_BANKS));
  foreach (busy[i])
    set_line(1, busy[i], contiguous_line(26'(random64()), 1'b1));
  foreach (quiet[i])
    set_line(1, quiet[i], contiguous_line(26'(random64()), 1'b1));
  warm(1, busy);
  warm(1, quiet);

  // ready low: two busy warps take the output and next registers, the quiet warps queue
  // behind them, and the busy banks fill up
  rsp_ready_mode = 1;
  cycles(2);
  send(busy_request(busy));
  send(busy_request(busy));
  cycles(40);
  for (int i = 0; i < 2; i++) begin
    group.delete();
    for (int bank = 0; bank < QUIET_BANKS; bank++)
      group.push_back(quiet[i * QUIET_BANKS + bank]);
    send(cluster_request(1, group));
  end
  repeat (150)
    feed_busy(busy);
  for (int warp = 0; warp < 64; warp++)
    if (requests[warp].busy && quiet_bank(bank_of_cluster(lookups[warp][0].cluster), first)) begin
      waiting.push_back(warp);
      taken.push_back(requests[warp].take_cycle);
    end
  if (waiting.size() != 2)
    fail($sformatf("%0d quiet warps wait behind busy banks %0d to %0d, expected 2 (bench fault)",
                   waiting.size(), first, (first + SLOTS - 1) % NUM_BANKS));

  // the toggle, set between edges so that its phase is exact
  @(negedge clk);
  if (phase == 1) begin
    rsp_ready_mode = 0;
    @(negedge clk);
    @(negedge clk);
  end
  rsp_ready_mode = 2;
  waited = 0;
  while (quiet_waiting(waiting, taken) > 0 && waited < WAIT_LIMIT) begin
    feed_busy(busy);
    waited++;
  end
  foreach (waiting[i])
    if (still_waiting(waiting[i], taken[i]))
      fail($sformatf("warp %0d in the quiet banks still unanswered %0d cycles into a toggling ready, phase %0d, behind busy banks %0d to %0d",
                     waiting[i], WAIT_LIMIT, phase, first, (first + SLOTS - 1) % NUM_BANKS));
  if (waited < WAIT_LIMIT)
    note($sformatf("busy banks %0d to %0d, phase %0d: quiet warps answered after %0d cycles", first,
                   (first + SLOTS - 1) % NUM_BANKS, phase, waited));
  wait_drained("quiet and busy banks with a toggling ready");
  rsp_ready_mode = 0;
endtask
