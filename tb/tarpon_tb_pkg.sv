package tarpon_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import tarpon_pkg::*;

  // RUN STATE
  longint now_cycle;
  int error_count;
  string test_name = "";

  localparam int ERROR_LIMIT = 40;
  localparam int REPEAT_LIMIT = 3;

  int repeats [string];
  int printed_errors;

  function automatic void fail(string message);
    error_count++;
    printed_errors++;
    $display("BENCH ERROR test %s cycle %0d time %0.3f ns: %s", test_name, now_cycle, $realtime, message);
    if (printed_errors == ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped at %0d errors", error_count);
      $finish;
    end
  endfunction

  // A check that fails once a reset is printed three times, then only counted.
  function automatic void fail_repeated(string kind, string message);
    repeats[kind] = repeats.exists(kind) ? repeats[kind] + 1 : 1;
    if (repeats[kind] <= REPEAT_LIMIT)
      fail(message);
    else
      error_count++;
  endfunction

  function automatic void report_repeats();
    foreach (repeats[kind])
      if (repeats[kind] > REPEAT_LIMIT)
        $display("BENCH ERROR test %s: %0d more failures of the %s check", test_name, repeats[kind] - REPEAT_LIMIT, kind);
  endfunction

  bit trace;                                     // +trace prints every transfer

  function automatic void note(string message);
    $display("INFO %s cycle %0d: %s", test_name, now_cycle, message);
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that both simulators draw the same stimulus.
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return int'(random64() % 64'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(int'(high - low + 1)));
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // PHYSICAL MEMORY
  bit [63:0] words [bit [34:0]];                 // by PA[37:3]
  bit table_pages [bit [25:0]];
  bit [25:0] next_table = 26'h0100000;

  function automatic bit [63:0] read_word(bit [37:0] address);
    if (words.exists(address[37:3]))
      return words[address[37:3]];
    return '0;
  endfunction

  function automatic void write_word(bit [37:0] address, bit [63:0] value);
    words[address[37:3]] = value;
  endfunction

  localparam bit [63:0] PTE_RESERVED = 64'hFFFF_FFC0_0000_0FFC;  // bits 63:38 and 11:2

  function automatic bit [63:0] make_pte(bit [25:0] ppn, bit write, bit valid);
    return {26'b0, ppn, 10'b0, write, valid};
  endfunction

  // An entry with a reserved bit set counts as invalid.
  function automatic bit pte_valid(bit [63:0] entry);
    return entry[0] && (entry & PTE_RESERVED) == 0;
  endfunction

  function automatic void set_reserved(bit [37:0] address, int bit_index);
    write_word(address, read_word(address) | (64'b1 << bit_index) & PTE_RESERVED);
  endfunction

  function automatic void clear_reserved(bit [37:0] address);
    write_word(address, read_word(address) & ~PTE_RESERVED);
  endfunction

  function automatic bit [25:0] new_table();
    bit [25:0] ppn;
    ppn = next_table;
    next_table++;
    table_pages[ppn] = 1'b1;
    return ppn;
  endfunction

  function automatic bit [8:0] table_index(bit [35:0] vpn, int level);
    return vpn[9*(level-1) +: 9];
  endfunction

  function automatic bit [37:0] entry_address(bit [25:0] table_ppn, bit [35:0] vpn, int level);
    return {table_ppn, table_index(vpn, level), 3'b000};
  endfunction

  // PAGE TABLES
  bit [25:0] root_table [64];
  bit root_made [64];

  function automatic bit [25:0] root_of(int ctx);
    if (!root_made[ctx]) begin
      root_table[ctx] = new_table();
      root_made[ctx] = 1'b1;
    end
    return root_table[ctx];
  endfunction

  // Leaf table of a page, creating valid upper entries where there are none.
  function automatic bit [25:0] leaf_table(int ctx, bit [35:0] vpn);
    bit [25:0] table_ppn;
    bit [37:0] address;
    bit [63:0] entry;
    table_ppn = root_of(ctx);
    for (int level = 4; level >= 2; level--) begin
      address = entry_address(table_ppn, vpn, level);
      entry = read_word(address);
      if (!entry[0]) begin
        entry = make_pte(new_table(), 1'b1, 1'b1);
        write_word(address, entry);
      end
      table_ppn = entry[37:12];
    end
    return table_ppn;
  endfunction

  function automatic bit [37:0] leaf_line_address(int ctx, bit [32:0] cluster);
    bit [35:0] vpn;
    vpn = {cluster, 3'b000};
    return entry_address(leaf_table(ctx, vpn), vpn, 1);
  endfunction

  function automatic void set_pte(int ctx, bit [35:0] vpn, bit [63:0] entry);
    write_word(entry_address(leaf_table(ctx, vpn), vpn, 1), entry);
  endfunction

  function automatic bit [63:0] get_pte(int ctx, bit [35:0] vpn);
    return read_word(entry_address(leaf_table(ctx, vpn), vpn, 1));
  endfunction

  function automatic void set_line(int ctx, bit [32:0] cluster, bit [7:0][63:0] entries);
    for (int page = 0; page < PAGES; page++)
      set_pte(ctx, {cluster, 3'(page)}, entries[page]);
  endfunction

  // Address of the upper entry of a page at one level, the tables above made valid.
  function automatic bit [37:0] upper_entry_address(int ctx, bit [35:0] vpn, int level);
    bit [25:0] table_ppn;
    void'(leaf_table(ctx, vpn));
    table_ppn = root_of(ctx);
    for (int walk_level = 4; walk_level > level; walk_level--) begin
      bit [63:0] entry;
      entry = read_word(entry_address(table_ppn, vpn, walk_level));
      table_ppn = entry[37:12];
    end
    return entry_address(table_ppn, vpn, level);
  endfunction

  // LEAF LINES
  function automatic bit [7:0][63:0] contiguous_line(bit [25:0] base, bit write);
    bit [7:0][63:0] entries;
    for (int page = 0; page < PAGES; page++)
      entries[page] = make_pte(base + 26'(page), write, 1'b1);
    return entries;
  endfunction

  // Leaf line of one of several shapes: one run, scattered pages, mixed W, partly invalid.
  function automatic bit [7:0][63:0] random_line(int shape);
    bit [7:0][63:0] entries;
    bit [25:0] base;
    bit write;
    base = 26'(random64());
    write = random64() & 1;
    for (int page = 0; page < PAGES; page++) begin
      case (shape)
        0: entries[page] = make_pte(base + 26'(page), write, 1'b1);
        1: entries[page] = make_pte(26'(random64()), random64() & 1, 1'b1);
        2: entries[page] = make_pte(base + 26'(page), random_percent(70) ? write : !write, random_percent(70));
        3: entries[page] = make_pte(page < 4 ? base + 26'(page) : base + 26'h100 + 26'(page), write, random_percent(85));
        4: entries[page] = make_pte(base + 26'(page), page[0], 1'b1);
        default: entries[page] = make_pte(base + 26'(page), write, 1'b0);
      endcase
    end
    return entries;
  endfunction

  // CLUSTERS BY BANK AND SET
  function automatic int bank_of_cluster(bit [32:0] cluster);
    return int'(bank_of(cluster));
  endfunction

  function automatic int set_of_cluster(bit [32:0] cluster);
    if (NUM_BANKS == 8)
      return int'(cluster[10:3]);
    return int'(cluster[9:2]);
  endfunction

  // Cluster with the given tag bits in the given bank and set.
  function automatic bit [32:0] cluster_at(int bank, int set, bit [32:0] high);
    bit [32:0] cluster;
    cluster = high;
    if (NUM_BANKS == 8) begin
      cluster[10:3] = 8'(set);
      cluster[2:0] = 3'(bank) ^ cluster[13:11] ^ cluster[24:22];
    end else begin
      cluster[9:2] = 8'(set);
      cluster[1:0] = 2'(bank) ^ cluster[11:10] ^ cluster[21:20];
    end
    return cluster;
  endfunction

  function automatic bit [32:0] random_cluster_in_bank(int bank);
    return cluster_at(bank, int'(random_below(SETS)), 33'(random64()));
  endfunction

  // BASE REGISTERS AS SOFTWARE WROTE THEM
  bit [25:0] base_ppn [64];
  bit base_valid [64];
  longint base_cycle [64];                       // cycle at which the write completed

  // REFERENCE TRANSLATION
  typedef enum int {MAPPED, LEAF_INVALID, UPPER_INVALID, NO_BASE} status_t;

  typedef struct packed {
    status_t status;
    bit [25:0] ppn;
    bit write;
    bit [3:0][37:0] path;                        // entries read at levels 4 to 2, then the leaf line
  } translation_t;

  function automatic translation_t translate(int ctx, bit [35:0] vpn);
    translation_t result;
    bit [25:0] table_ppn;
    bit [63:0] entry;
    result = '0;
    if (!base_valid[ctx]) begin
      result.status = NO_BASE;
      return result;
    end
    table_ppn = base_ppn[ctx];
    for (int level = 4; level >= 2; level--) begin
      result.path[4 - level] = entry_address(table_ppn, vpn, level);
      entry = read_word(result.path[4 - level]);
      if (!pte_valid(entry)) begin
        result.status = UPPER_INVALID;
        return result;
      end
      table_ppn = entry[37:12];
    end
    result.path[3] = entry_address(table_ppn, {vpn[35:3], 3'b000}, 1);
    entry = read_word(entry_address(table_ppn, vpn, 1));
    if (!pte_valid(entry)) begin
      result.status = LEAF_INVALID;
      return result;
    end
    result.status = MAPPED;
    result.ppn = entry[37:12];
    result.write = entry[1];
    return result;
  endfunction

  // Fill of a walk for one page, as the interface forms it.
  function automatic void form_fill(bit [7:0][63:0] line, int page, output bit [25:0] base,
                                    output bit [7:0] run, output bit [7:0] invalid, output bit write);
    run = '0;
    invalid = '0;
    for (int i = 0; i < PAGES; i++)
      invalid[i] = !pte_valid(line[i]);
    write = line[page][1];
    base = line[page][37:12] - 26'(page);
    if (invalid[page])
      return;
    for (int i = 0; i < PAGES; i++)
      run[i] = !invalid[i] && line[i][1] == write && line[i][37:12] == base + 26'(i);
  endfunction

  // OLD TRANSLATIONS STILL ALLOWED
  typedef struct {
    int ctx;
    bit [35:0] vpn;
    translation_t old;
    longint cutoff;                              // requests taken after it must not see old
  } grace_t;

  grace_t grace [$];

  // Call before a page-table change: the old translation stays allowed until a covering invalidation.
  function automatic void grace_add(int ctx, bit [35:0] vpn);
    grace_t item;
    item.ctx = ctx;
    item.vpn = vpn;
    item.old = translate(ctx, vpn);
    item.cutoff = 64'h7FFF_FFFF_FFFF_FFFF;
    grace.push_back(item);
  endfunction

  function automatic bit grace_covered(grace_t item, bit [1:0] kind, int ctx, bit [32:0] cluster);
    return kind == IV_ALL
        || (kind == IV_CONTEXT && item.ctx == ctx)
        || (kind == IV_CLUSTER && item.ctx == ctx && item.vpn[35:3] == cluster);
  endfunction

  // The command has been executed: requests taken from now on wait for it.
  function automatic void grace_cut(bit [1:0] kind, int ctx, bit [32:0] cluster);
    foreach (grace[i])
      if (grace_covered(grace[i], kind, ctx, cluster) && grace[i].cutoff > now_cycle)
        grace[i].cutoff = now_cycle;
  endfunction

  function automatic void grace_expire(bit [1:0] kind, int ctx, bit [32:0] cluster);
    grace_t kept [$];
    foreach (grace[i])
      if (!grace_covered(grace[i], kind, ctx, cluster))
        kept.push_back(grace[i]);
    grace = kept;
  endfunction

  // WALK ERRORS SEEN ON THE AXI PORT
  typedef struct {
    bit [37:0] address;
    longint cycle;
  } axi_error_t;

  axi_error_t axi_errors [$];

  // SCOREBOARD
  typedef struct {
    bit [31:0] lanes;
    bit [7:0] pages;
    bit [7:0] answered;
    bit [32:0] cluster;
    int pass;                                    // coalescer pass, four clusters each
    bit done;
    bit faulted;
    int responses;
    longint done_cycle;
  } lookup_t;

  typedef struct {
    bit busy;
    int ctx;
    longint take_cycle;
    int count;
    bit [LANES*VPN_BITS-1:0] vpn;
    bit [31:0] mask;
  } request_t;

  lookup_t lookups [64][32];
  request_t requests [64];
  bit warp_reserved [64];
  longint completed_lookups;
  longint taken_requests;
  longint response_count;
  longint fault_responses;

  function automatic int busy_warps();
    int count;
    count = 0;
    for (int warp = 0; warp < 64; warp++)
      count += requests[warp].busy;
    return count;
  endfunction

  function automatic bit [32:0] lane_cluster(bit [LANES*VPN_BITS-1:0] vpn, int lane);
    return vpn[lane*VPN_BITS + 3 +: CLUSTER_BITS];
  endfunction

  function automatic void sb_take(int warp, int ctx, bit [LANES*VPN_BITS-1:0] vpn, bit [31:0] mask);
    int count;
    taken_requests++;
    if (requests[warp].busy)
      fail($sformatf("warp %0d taken again before every lane was answered (bench fault)", warp));
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      int found;
      bit [32:0] cluster;
      if (!mask[lane])
        continue;
      cluster = lane_cluster(vpn, lane);
      found = -1;
      for (int i = 0; i < count; i++)
        if (lookups[warp][i].cluster == cluster)
          found = i;
      if (found < 0) begin
        found = count;
        lookups[warp][found] = '{default: '0};
        lookups[warp][found].cluster = cluster;
        lookups[warp][found].pass = count / SLOTS;
        count++;
      end
      lookups[warp][found].lanes[lane] = 1'b1;
      lookups[warp][found].pages[vpn[lane*VPN_BITS +: 3]] = 1'b1;
    end
    requests[warp].busy = count > 0;
    requests[warp].ctx = ctx;
    requests[warp].take_cycle = now_cycle;
    requests[warp].count = count;
    requests[warp].vpn = vpn;
    requests[warp].mask = mask;
    if (count == 0)
      warp_reserved[warp] = 1'b0;
  endfunction

  function automatic bit grace_allows(int ctx, bit [35:0] vpn, bit [25:0] ppn, bit write, longint take_cycle);
    foreach (grace[i])
      if (grace[i].ctx == ctx && grace[i].vpn == vpn && take_cycle < grace[i].cutoff && grace[i].old.status == MAPPED
          && grace[i].old.ppn == ppn && grace[i].old.write == write)
        return 1'b1;
    return 1'b0;
  endfunction

  // A lookup taken just after an error beat can still join the walk that the error faults,
  // because the fault reaches the bank only with the fill. The window bounds that delay.
  localparam int JOIN_WINDOW = 64;

  // A page may get a translation fault.
  function automatic bit may_fault(int ctx, bit [35:0] vpn, longint take_cycle);
    translation_t expected;
    expected = translate(ctx, vpn);
    if (expected.status != MAPPED)
      return 1'b1;
    if (base_cycle[ctx] >= take_cycle)
      return 1'b1;
    foreach (grace[i])
      if (grace[i].ctx == ctx && grace[i].vpn == vpn && take_cycle < grace[i].cutoff && grace[i].old.status != MAPPED)
        return 1'b1;
    foreach (axi_errors[i]) begin
      if (axi_errors[i].cycle + JOIN_WINDOW < take_cycle)
        continue;
      for (int level = 0; level < 3; level++)
        if (axi_errors[i].address[37:5] == expected.path[level][37:5])
          return 1'b1;
      if (axi_errors[i].address[37:6] == expected.path[3][37:6])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string status_name(translation_t value);
    case (value.status)
      MAPPED: return $sformatf("ppn %07x W %0d", value.ppn, value.write);
      LEAF_INVALID: return "leaf invalid";
      UPPER_INVALID: return "upper entry invalid";
      default: return "no page-table base";
    endcase
  endfunction

  function automatic void sb_response(int slot, int warp, bit [31:0] lanes, bit [25:0] ppn,
                                      bit [7:0] bitmap, bit fault);
    int index;
    int ctx;
    bit [7:0] remaining;
    string where;
    response_count++;
    where = $sformatf("slot %0d warp %0d mask %08x bitmap %02x fault %0d ppn %07x", slot, warp, lanes, bitmap, fault, ppn);
    index = -1;
    if (requests[warp].busy)
      for (int i = 0; i < requests[warp].count; i++)
        if (lookups[warp][i].lanes == lanes && !lookups[warp][i].done)
          index = i;
    if (index < 0) begin
      fail($sformatf("%s: no lookup of this warp and mask waits for an answer (repeat, or a wrong mask)", where));
      return;
    end
    ctx = requests[warp].ctx;
    remaining = lookups[warp][index].pages & ~lookups[warp][index].answered;
    lookups[warp][index].responses++;
    if (bitmap != 0) begin
      if ((bitmap & ~remaining) != 0)
        fail($sformatf("%s: pages %02x answered twice or never asked (remaining %02x)", where, bitmap & ~remaining, remaining));
      for (int page = 0; page < PAGES; page++) begin
        translation_t expected;
        bit [35:0] vpn;
        if (!bitmap[page])
          continue;
        vpn = {lookups[warp][index].cluster, 3'(page)};
        expected = translate(ctx, vpn);
        if (expected.status == MAPPED && expected.ppn == ppn + 26'(page) && expected.write == !fault)
          continue;
        if (grace_allows(ctx, vpn, ppn + 26'(page), !fault, requests[warp].take_cycle))
          continue;
        fail($sformatf("%s ctx %0d vpn %09x: expected %s, seen ppn %07x W %0d", where, ctx, vpn,
                       status_name(expected), ppn + 26'(page), !fault));
      end
      lookups[warp][index].answered |= bitmap;
      if (lookups[warp][index].answered == lookups[warp][index].pages)
        lookups[warp][index].done = 1'b1;
    end else begin
      fault_responses++;
      if (!fault)
        fail($sformatf("%s: fault 0 with bitmap 0 is never sent", where));
      for (int page = 0; page < PAGES; page++) begin
        bit [35:0] vpn;
        if (!remaining[page])
          continue;
        vpn = {lookups[warp][index].cluster, 3'(page)};
        if (!may_fault(ctx, vpn, requests[warp].take_cycle))
          fail($sformatf("%s ctx %0d vpn %09x: translation fault, expected %s", where, ctx, vpn,
                         status_name(translate(ctx, vpn))));
      end
      lookups[warp][index].done = 1'b1;
      lookups[warp][index].faulted = 1'b1;
    end
    if (lookups[warp][index].done) begin
      lookups[warp][index].done_cycle = now_cycle;
      completed_lookups++;
    end
    for (int i = 0; i < requests[warp].count; i++)
      if (!lookups[warp][i].done)
        return;
    requests[warp].busy = 1'b0;
    warp_reserved[warp] = 1'b0;
  endfunction

  // Lookups lost to a core reset get no answer.
  // A request still offered keeps its slot.
  function automatic void sb_core_reset();
    for (int warp = 0; warp < 64; warp++)
      if (requests[warp].busy) begin
        requests[warp].busy = 1'b0;
        warp_reserved[warp] = 1'b0;
      end
    for (int ctx = 0; ctx < 64; ctx++)
      base_valid[ctx] = 1'b0;
    grace.delete();
    axi_errors.delete();
  endfunction

  function automatic void report_unanswered(int limit);
    int shown;
    shown = 0;
    for (int warp = 0; warp < 64; warp++) begin
      if (!requests[warp].busy)
        continue;
      for (int i = 0; i < requests[warp].count; i++) begin
        if (lookups[warp][i].done || shown >= limit)
          continue;
        shown++;
        fail($sformatf("unanswered: warp %0d ctx %0d taken at cycle %0d, mask %08x cluster %09x pages %02x answered %02x",
                       warp, requests[warp].ctx, requests[warp].take_cycle, lookups[warp][i].lanes,
                       lookups[warp][i].cluster, lookups[warp][i].pages, lookups[warp][i].answered));
      end
    end
  endfunction

  // MEMORY MODEL CONTROLS
  int latency_min = 4;
  int latency_max = 24;
  int arready_mode;                              // 0 high, 1 toggling, 2 random
  int rvalid_gap_percent;
  int error_percent;                             // random error beats
  bit hold_all;
  bit hold_lines [bit [37:0]];                   // leaf lines or 32-byte entry beats whose data waits
  int error_targets [bit [37:0]];                // line or beat address -> beat that errs, one-shot
  int error_hits;
  int rlast_targets [bit [37:0]];                // line or beat address -> beat whose rlast is inverted, one-shot
  int rlast_hits;
  int rlast_percent;                             // random beats with rlast inverted
  longint read_count;
  int outstanding_reads;
  int line_reads [bit [37:0]];                   // reads by 64-byte line
  bit check_read_targets = 1'b1;

  function automatic int leaf_reads(bit [37:0] line);
    return line_reads.exists(line) ? line_reads[line] : 0;
  endfunction

  // Every variable is set here, because a netlist run may start the bench's variables at random.
  function automatic void initialize(int unsigned seed);
    random_seed(seed);
    now_cycle = 0;
    error_count = 0;
    printed_errors = 0;
    repeats.delete();
    words.delete();
    table_pages.delete();
    next_table = 26'h0100000;
    for (int ctx = 0; ctx < 64; ctx++) begin
      root_made[ctx] = 1'b0;
      base_valid[ctx] = 1'b0;
      base_cycle[ctx] = 0;
    end
    grace.delete();
    axi_errors.delete();
    for (int warp = 0; warp < 64; warp++) begin
      requests[warp].busy = 1'b0;
      warp_reserved[warp] = 1'b0;
    end
    completed_lookups = 0;
    taken_requests = 0;
    response_count = 0;
    fault_responses = 0;
    latency_min = 4;
    latency_max = 24;
    arready_mode = 0;
    rvalid_gap_percent = 0;
    error_percent = 0;
    hold_all = 1'b0;
    hold_lines.delete();
    error_targets.delete();
    error_hits = 0;
    rlast_targets.delete();
    rlast_hits = 0;
    rlast_percent = 0;
    read_count = 0;
    outstanding_reads = 0;
    line_reads.delete();
    check_read_targets = 1'b1;
  endfunction

endpackage
