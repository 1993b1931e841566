-- Messages between the banks, the walker, the invalidation sequencer and the SM.

-- SIZES
const
  MUTATION: 0;                   -- planted fault, 0 is the design

  BANKS: 2;                      -- bank b holds cluster b
  PAGES: 2;
  FULL: 3;                       -- every page of a cluster
  CHANGED_BANKS: 1;              -- software changes the clusters of banks below this
  LOOKUPS: 2;
  QUEUE_DEPTH: 1;
  WAIT_DEPTH: 2;
  WALK_SLOTS: 2;
  WALK_BUFFER: 1;
  FILL_DEPTH: 1;
  MERGE_DEPTH: 1;
  LEAVES: 3;
  PPN_MAX: 2;

  -- planted faults
  SKIP_DRAIN: 1;                 -- bank clears its valid bits before draining
  EARLY_BUSY: 2;                 -- BUSY clears without waiting for the merge path
  OLD_ONLY_BUSY: 3;              -- BUSY waits only for responses formed before the command
  SKIP_FLUSH: 4;                 -- walker keeps its upper-level entries
  SKIP_HOLD: 5;                  -- issue ignores issue_hold

type
  bank_t: 0..BANKS-1;
  page_t: 0..PAGES-1;
  lookup_t: scalarset(LOOKUPS);
  slot_t: scalarset(WALK_SLOTS);
  leaf_t: 0..LEAVES-1;
  base_t: 0..PPN_MAX;

  soft_t: enum {CLEAN, CHANGED, COVERED};
  walk_t: enum {IDLE, NEEDED, SENT, FILLED};
  slot_state_t: enum {FREE, WALKING, FINISHED};
  phase_t: enum {QUIET, SPINE, DRAIN, MERGE};

  element_t: record
    id: lookup_t;
    pages: 0..FULL;              -- unanswered
  end;

  fill_t: record
    fault: boolean;
    base: base_t;
    run: 0..FULL;
    write: boolean;
    invalid: 0..FULL;
  end;

  response_t: record
    id: lookup_t;
    bitmap: 0..FULL;
    base: base_t;                -- undefined with bitmap 0
    write: boolean;
    old: boolean;                -- formed before the running command
  end;

  bank_state_t: record
    queue: array [0..QUEUE_DEPTH-1] of element_t;
    queued: 0..QUEUE_DEPTH;
    miss_valid: boolean;
    miss: element_t;

    -- cluster entry
    entry_valid: boolean;
    entry_base: base_t;
    entry_run: 0..FULL;
    entry_write: boolean;

    -- pending walk
    walk: walk_t;
    walk_page: page_t;
    known: 0..FULL;              -- known invalid
    waiting: array [0..WAIT_DEPTH-1] of element_t;
    waiters: 0..WAIT_DEPTH;

    -- fills and replay
    fills: array [0..FILL_DEPTH-1] of fill_t;
    filled: 0..FILL_DEPTH;
    replay: boolean;
    cursor: 0..WAIT_DEPTH;

    wk_credit: 0..WALK_BUFFER;
    invalidating: boolean;
    done: boolean;
  end;

  slot_rec_t: record
    state: slot_state_t;
    bank: bank_t;
    page: page_t;
    fill: fill_t;
  end;

  lookup_rec_t: record
    active: boolean;
    bank: bank_t;
    pages: 0..FULL;
    answered: 0..FULL;
  end;

var
  -- PAGE TABLE AND SOFTWARE
  upper: array [bank_t] of boolean;
  leaf: array [bank_t] of leaf_t;
  soft: array [bank_t] of soft_t;

  -- SM AND ISSUE
  lookups: array [lookup_t] of lookup_rec_t;
  spine_valid: array [bank_t] of boolean;
  spine: array [bank_t] of element_t;

  -- BANKS
  banks: array [bank_t] of bank_state_t;

  -- WALKER
  walk_buffer_valid: array [bank_t] of boolean;
  walk_buffer_page: array [bank_t] of page_t;
  slots: array [slot_t] of slot_rec_t;
  fill_credit: array [bank_t] of 0..FILL_DEPTH;
  cached: array [bank_t] of boolean;          -- upper-level entry held

  -- MERGE PATH
  merge: array [bank_t] of array [0..MERGE_DEPTH-1] of response_t;
  merged: array [bank_t] of 0..MERGE_DEPTH;
  out_valid: boolean;
  out_bank: bank_t;
  out: response_t;

  -- INVALIDATION SEQUENCER
  busy: boolean;
  hold: boolean;
  phase: phase_t;
  iv_all: boolean;
  iv_cluster: bank_t;


-- PAGE TABLE CONTENTS
-- Leaf 0 maps both pages as one read-write run. Leaf 1 moves page 0 and has
-- page 1 invalid. Leaf 2 has page 0 invalid and page 1 read-only at another
-- base, so a lookup of both pages needs two walks there.
function ppn_of(l: leaf_t; p: page_t): 0..PPN_MAX;
begin
  switch l
    case 0: return p + 1;
    case 1: if p = 0 then return 2; else return 0; end;
    case 2: if p = 1 then return 1; else return 0; end;
  end;
  return 0;
end;

function write_of(l: leaf_t; p: page_t): boolean;
begin
  return l != 2;
end;

function invalid_of(l: leaf_t): 0..FULL;
var m: 0..FULL;
begin
  m := 0;
  for p: page_t do
    if ppn_of(l, p) = 0 then m := m | (1 << p); end;
  end;
  return m;
end;

-- pages that map from the same base with the same write bit as page p
function run_of(l: leaf_t; p: page_t): 0..FULL;
var m: 0..FULL;
begin
  m := 0;
  if ppn_of(l, p) = 0 then return 0; end;
  for i: page_t do
    if ppn_of(l, i) != 0 & ppn_of(l, i) - i = ppn_of(l, p) - p & write_of(l, i) = write_of(l, p) then
      m := m | (1 << i);
    end;
  end;
  return m;
end;

function has(m: 0..FULL; p: page_t): boolean;
begin
  return ((m >> p) & 1) = 1;
end;

function lowest(m: 0..FULL): page_t;
begin
  for p: page_t do
    if has(m, p) then return p; end;
  end;
  error "lowest of an empty mask";
end;

-- next page of m after page p, wrapping
function next_after(m: 0..FULL; p: page_t): page_t;
var q: page_t;
begin
  for i := 1 to PAGES do
    q := (p + i) % PAGES;
    if has(m, q) then return q; end;
  end;
  error "next of an empty mask";
end;

-- translation of every page of m matches the page table
function current(b: bank_t; m: 0..FULL; base: base_t; w: boolean): boolean;
begin
  if !upper[b] then return false; end;
  for p: page_t do
    if has(m, p) & (ppn_of(leaf[b], p) = 0 | ppn_of(leaf[b], p) != base + p | write_of(leaf[b], p) != w) then
      return false;
    end;
  end;
  return true;
end;

-- every page of m is a translation fault in the page table
function faulting(b: bank_t; m: 0..FULL): boolean;
begin
  if !upper[b] then return true; end;
  return (m & ~invalid_of(leaf[b]) & FULL) = 0;
end;


-- HELPERS
procedure respond(b: bank_t; id: lookup_t; bitmap: 0..FULL; base: base_t; w: boolean);
begin
  assert merged[b] < MERGE_DEPTH "response without a merge credit";
  alias r: merge[b][merged[b]] do
    r.id := id;
    r.bitmap := bitmap;
    if bitmap = 0 then
      undefine r.base;
      undefine r.write;
    else
      r.base := base;
      r.write := w;
    end;
    r.old := false;
  end;
  merged[b] := merged[b] + 1;
end;

procedure respond_fault(b: bank_t; id: lookup_t);
var base: base_t;
begin
  base := 0;
  respond(b, id, 0, base, false);
end;

procedure drop_waiter(b: bank_t; i: 0..WAIT_DEPTH-1);
begin
  alias k: banks[b] do
    for j: 0..WAIT_DEPTH-1 do
      if j >= i & j < WAIT_DEPTH - 1 then k.waiting[j] := k.waiting[j + 1]; end;
    end;
    undefine k.waiting[WAIT_DEPTH - 1];
    k.waiters := k.waiters - 1;
  end;
end;

-- pages of the queue head that the cluster entry answers
function head_hit(b: bank_t): 0..FULL;
begin
  alias k: banks[b] do
    if k.entry_valid then return k.queue[0].pages & k.entry_run; end;
    return 0;
  end;
end;

function drained(b: bank_t): boolean;
begin
  alias k: banks[b] do
    return k.queued = 0 & !k.miss_valid & k.walk = IDLE & k.filled = 0 & !k.replay;
  end;
end;

function merge_empty(): boolean;
begin
  return !out_valid & forall b: bank_t do merged[b] = 0 end;
end;

function old_in_merge(): boolean;
begin
  if out_valid & out.old then return true; end;
  return exists b: bank_t do exists i: 0..MERGE_DEPTH-1 do
    i < merged[b] & merge[b][i].old end end;
end;


-- PROTOCOL GUARDS
function can_deliver(b: bank_t): boolean;
begin
  return spine_valid[b];
end;

function can_look_up(b: bank_t): boolean;
begin
  alias k: banks[b] do
    return k.queued > 0 & !k.miss_valid & !k.replay & k.filled = 0
           & (head_hit(b) = 0 | merged[b] < MERGE_DEPTH);
  end;
end;

function can_take_miss(b: bank_t): boolean;
begin
  alias k: banks[b] do
    return k.miss_valid & !k.replay & k.filled = 0 & (k.walk = IDLE | k.waiters < WAIT_DEPTH);
  end;
end;

function can_send_walk(b: bank_t): boolean;
begin
  return banks[b].walk = NEEDED & banks[b].wk_credit > 0;
end;

function can_install(b: bank_t): boolean;
begin
  return banks[b].filled > 0 & !banks[b].replay;
end;

function can_replay(b: bank_t): boolean;
begin
  return banks[b].replay & banks[b].cursor < banks[b].waiters & merged[b] < MERGE_DEPTH;
end;

function can_end_replay(b: bank_t): boolean;
begin
  return banks[b].replay & banks[b].cursor = banks[b].waiters;
end;

function can_finish_invalidation(b: bank_t): boolean;
begin
  return banks[b].invalidating & (drained(b) | MUTATION = SKIP_DRAIN);
end;

function can_take_walk(b: bank_t; s: slot_t): boolean;
begin
  return walk_buffer_valid[b] & slots[s].state = FREE;
end;

function can_read(s: slot_t): boolean;
begin
  return slots[s].state = WALKING;
end;

function can_send_fill(s: slot_t): boolean;
begin
  return slots[s].state = FINISHED & fill_credit[slots[s].bank] > 0;
end;

function can_select(b: bank_t): boolean;
begin
  return merged[b] > 0 & !out_valid;
end;

function can_send_iv(): boolean;
begin
  return phase = SPINE & forall b: bank_t do !spine_valid[b] end;
end;

function can_flush(): boolean;
begin
  return phase = DRAIN & forall b: bank_t do banks[b].done end;
end;

function can_clear_busy(): boolean;
begin
  return phase = MERGE
         & (MUTATION = EARLY_BUSY
            | (MUTATION = OLD_ONLY_BUSY & !old_in_merge())
            | merge_empty());
end;

-- Some step other than a new lookup or software is enabled, with the SM
-- accepting.
function can_progress(): boolean;
begin
  return out_valid | can_send_iv() | can_flush() | can_clear_busy()
    | (exists b: bank_t do
         can_deliver(b) | can_look_up(b) | can_take_miss(b) | can_send_walk(b)
         | can_install(b) | can_replay(b) | can_end_replay(b)
         | can_finish_invalidation(b) | can_select(b)
         | exists s: slot_t do can_take_walk(b, s) end
       end)
    | (exists s: slot_t do can_read(s) | can_send_fill(s) end);
end;


-- START
startstate "reset"
begin
  for b: bank_t do
    upper[b] := true;
    leaf[b] := 0;
    soft[b] := CLEAN;
    spine_valid[b] := false;
    undefine spine[b];

    undefine banks[b];
    banks[b].queued := 0;
    banks[b].miss_valid := false;
    banks[b].entry_valid := false;
    banks[b].walk := IDLE;
    banks[b].waiters := 0;
    banks[b].filled := 0;
    banks[b].replay := false;
    banks[b].wk_credit := WALK_BUFFER;
    banks[b].invalidating := false;
    banks[b].done := false;

    walk_buffer_valid[b] := false;
    undefine walk_buffer_page[b];
    fill_credit[b] := FILL_DEPTH;
    cached[b] := false;
    undefine merge[b];
    merged[b] := 0;
  end;
  for i: lookup_t do
    undefine lookups[i];
    lookups[i].active := false;
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := FREE;
  end;
  out_valid := false;
  undefine out_bank;
  undefine out;
  busy := false;
  hold := false;
  phase := QUIET;
  undefine iv_all;
  undefine iv_cluster;
end;


-- SOFTWARE
ruleset b: bank_t; l: leaf_t do
  rule "software changes a leaf table"
    !busy & b < CHANGED_BANKS & leaf[b] != l
  ==>
  begin
    leaf[b] := l;
    soft[b] := CHANGED;
  end;
endruleset;

ruleset b: bank_t do
  rule "software flips an upper-level entry"
    !busy & b < CHANGED_BANKS
  ==>
  begin
    upper[b] := !upper[b];
    soft[b] := CHANGED;
  end;
endruleset;

ruleset all: boolean; c: bank_t do
  rule "software invalidates"
    !busy & (all -> c = 0)
  ==>
  begin
    busy := true;
    hold := true;
    phase := SPINE;
    iv_all := all;
    if all then undefine iv_cluster; else iv_cluster := c; end;
    for b: bank_t do
      if (all | b = c) & soft[b] = CHANGED then soft[b] := COVERED; end;
      for i := 0 to MERGE_DEPTH - 1 do
        if i < merged[b] then merge[b][i].old := true; end;
      end;
    end;
    if out_valid then out.old := true; end;
  end;
endruleset;


-- ISSUE
ruleset id: lookup_t; b: bank_t; pages: 1..FULL do
  rule "SM lookup issues"
    !lookups[id].active & (!hold | MUTATION = SKIP_HOLD) & !spine_valid[b]
    & banks[b].queued < QUEUE_DEPTH
  ==>
  begin
    lookups[id].active := true;
    lookups[id].bank := b;
    lookups[id].pages := pages;
    lookups[id].answered := 0;
    spine_valid[b] := true;
    spine[b].id := id;
    spine[b].pages := pages;
  end;
endruleset;

ruleset b: bank_t do
  rule "spine delivers lookup"
    can_deliver(b)
  ==>
  begin
    alias k: banks[b] do
      assert !k.invalidating "lookup reaches a bank that is invalidating";
      assert k.queued < QUEUE_DEPTH "lookup queue overflow";
      k.queue[k.queued] := spine[b];
      k.queued := k.queued + 1;
    end;
    spine_valid[b] := false;
    undefine spine[b];
  end;
endruleset;


-- BANK LOOKUP
-- Fills go ahead of lookups, and a replay owns the lookup pipeline.
ruleset b: bank_t do
  rule "bank looks up"
    can_look_up(b)
  ==>
  var head: element_t;
      hit: 0..FULL;
  begin
    alias k: banks[b] do
      head := k.queue[0];
      hit := head_hit(b);
      if hit != 0 then respond(b, head.id, hit, k.entry_base, k.entry_write); end;
      if (head.pages & ~hit & FULL) != 0 then
        k.miss_valid := true;
        k.miss.id := head.id;
        k.miss.pages := head.pages & ~hit & FULL;
      end;

      for i: 0..QUEUE_DEPTH-1 do
        if i < QUEUE_DEPTH - 1 then k.queue[i] := k.queue[i + 1]; end;
      end;
      undefine k.queue[QUEUE_DEPTH - 1];
      k.queued := k.queued - 1;
    end;
  end;

  rule "bank takes miss"
    can_take_miss(b)
  ==>
  begin
    alias k: banks[b] do
      if k.walk = IDLE then
        k.walk := NEEDED;
        k.walk_page := lowest(k.miss.pages);
        k.known := 0;
      end;
      k.waiting[k.waiters] := k.miss;
      k.waiters := k.waiters + 1;
      k.miss_valid := false;
      undefine k.miss;
    end;
  end;

  rule "bank sends walk request"
    can_send_walk(b)
  ==>
  begin
    assert !walk_buffer_valid[b] "walk request without a walk credit";
    walk_buffer_valid[b] := true;
    walk_buffer_page[b] := banks[b].walk_page;
    banks[b].wk_credit := banks[b].wk_credit - 1;
    banks[b].walk := SENT;
  end;
endruleset;


-- BANK FILL AND REPLAY
ruleset b: bank_t do
  rule "bank installs fill"
    can_install(b)
  ==>
  begin
    alias k: banks[b] do
      alias f: k.fills[0] do
        if !f.fault & f.run != 0 then
          k.entry_valid := true;
          k.entry_base := f.base;
          k.entry_run := f.run;
          k.entry_write := f.write;
        end;
        if !f.fault then k.known := k.known | f.invalid; end;
      end;
      k.replay := true;
      k.cursor := 0;
    end;
  end;

  rule "bank replays one request"
    can_replay(b)
  ==>
  var answer: 0..FULL;
  begin
    alias k: banks[b] do
      alias f: k.fills[0] do
        alias q: k.waiting[k.cursor] do
          if f.fault then
            respond_fault(b, q.id);
            drop_waiter(b, k.cursor);
          else
            answer := q.pages & f.run;
            if answer != 0 then
              respond(b, q.id, answer, f.base, f.write);
              q.pages := q.pages & ~f.run & FULL;
              if q.pages = 0 then drop_waiter(b, k.cursor); end;
            elsif (q.pages & ~k.known & FULL) = 0 then
              respond_fault(b, q.id);
              drop_waiter(b, k.cursor);
            else
              k.cursor := k.cursor + 1;
            end;
          end;
        end;
      end;
    end;
  end;

  rule "bank ends replay"
    can_end_replay(b)
  ==>
  var needed: 0..FULL;
  begin
    alias k: banks[b] do
      for i: 0..FILL_DEPTH-1 do
        if i < FILL_DEPTH - 1 then k.fills[i] := k.fills[i + 1]; end;
      end;
      undefine k.fills[FILL_DEPTH - 1];
      k.filled := k.filled - 1;
      fill_credit[b] := fill_credit[b] + 1;
      k.replay := false;
      undefine k.cursor;

      if k.waiters = 0 then
        k.walk := IDLE;
        undefine k.walk_page;
        undefine k.known;
      else
        needed := 0;
        for i := 0 to WAIT_DEPTH - 1 do
          if i < k.waiters then needed := needed | k.waiting[i].pages; end;
        end;
        needed := needed & ~k.known & FULL;
        k.walk_page := next_after(needed, k.walk_page);
        k.walk := NEEDED;
      end;
    end;
  end;
endruleset;


-- BANK INVALIDATION
ruleset b: bank_t do
  rule "bank finishes invalidation"
    can_finish_invalidation(b)
  ==>
  begin
    alias k: banks[b] do
      if iv_all | iv_cluster = b then
        k.entry_valid := false;
        undefine k.entry_base;
        undefine k.entry_run;
        undefine k.entry_write;
      end;
      k.invalidating := false;
      k.done := true;
    end;
  end;
endruleset;


-- WALKER
ruleset b: bank_t; s: slot_t do
  rule "walker takes walk request"
    can_take_walk(b, s)
  ==>
  begin
    slots[s].state := WALKING;
    slots[s].bank := b;
    slots[s].page := walk_buffer_page[b];
    walk_buffer_valid[b] := false;
    undefine walk_buffer_page[b];
    assert banks[b].wk_credit < WALK_BUFFER "walk credit overflow";
    banks[b].wk_credit := banks[b].wk_credit + 1;
  end;
endruleset;

-- A cached upper-level entry is used even when software has since cleared
-- it, so the walk then reads the leaf table it pointed at.
ruleset s: slot_t do
  rule "walker reads page table"
    can_read(s)
  ==>
  begin
    alias w: slots[s] do
      alias f: w.fill do
        if cached[w.bank] | upper[w.bank] then
          cached[w.bank] := true;
          f.fault := false;
          f.run := run_of(leaf[w.bank], w.page);
          f.invalid := invalid_of(leaf[w.bank]);
          if f.run != 0 then
            f.base := ppn_of(leaf[w.bank], w.page) - w.page;
            f.write := write_of(leaf[w.bank], w.page);
          end;
        else
          f.fault := true;
        end;
      end;
      w.state := FINISHED;
    end;
  end;

  rule "walker sends fill"
    can_send_fill(s)
  ==>
  begin
    alias w: slots[s] do
      alias k: banks[w.bank] do
        assert k.filled < FILL_DEPTH "fill dropped";
        assert k.walk = SENT "fill that the bank does not expect";
        k.fills[k.filled] := w.fill;
        k.filled := k.filled + 1;
        k.walk := FILLED;
      end;
      fill_credit[w.bank] := fill_credit[w.bank] - 1;
      undefine w;
      w.state := FREE;
    end;
  end;
endruleset;


-- MERGE AND SM
ruleset b: bank_t do
  rule "merge selects bank"
    can_select(b)
  ==>
  begin
    out_valid := true;
    out_bank := b;
    out := merge[b][0];
    for i: 0..MERGE_DEPTH-1 do
      if i < MERGE_DEPTH - 1 then merge[b][i] := merge[b][i + 1]; end;
    end;
    undefine merge[b][MERGE_DEPTH - 1];
    merged[b] := merged[b] - 1;
  end;
endruleset;

rule "SM accepts response"
  out_valid
==>
var unanswered: 0..FULL;
begin
  alias l: lookups[out.id] do
    assert l.active "response to a lookup that is not outstanding";
    assert l.bank = out_bank "response from the wrong bank";
    unanswered := l.pages & ~l.answered & FULL;
    if out.bitmap != 0 then
      assert (out.bitmap & ~unanswered & FULL) = 0 "page answered twice or not asked";
      if soft[out_bank] = CLEAN then
        assert current(out_bank, out.bitmap, out.base, out.write) "stale translation reaches the SM";
      end;
      l.answered := l.answered | out.bitmap;
    else
      assert unanswered != 0 "translation fault after the last page";
      if soft[out_bank] = CLEAN then
        assert faulting(out_bank, unanswered) "stale translation fault reaches the SM";
      end;
      l.answered := l.pages;
    end;
    if l.answered = l.pages then
      undefine l;
      l.active := false;
    end;
  end;
  out_valid := false;
  undefine out_bank;
  undefine out;
end;


-- INVALIDATION SEQUENCER
rule "sequencer sends iv_valid"
  can_send_iv()
==>
begin
  for b: bank_t do
    assert !banks[b].invalidating & !banks[b].done "iv_valid that the bank does not expect";
    banks[b].invalidating := true;
  end;
  phase := DRAIN;
end;

rule "sequencer flushes walker"
  can_flush()
==>
begin
  assert forall s: slot_t do slots[s].state = FREE end "walker busy at the flush";
  assert forall b: bank_t do !walk_buffer_valid[b] end "walk request pending at the flush";
  for b: bank_t do
    if MUTATION != SKIP_FLUSH then cached[b] := false; end;
    banks[b].done := false;
  end;
  phase := MERGE;
end;

rule "sequencer clears BUSY"
  can_clear_busy()
==>
begin
  busy := false;
  hold := false;
  phase := QUIET;
  for b: bank_t do
    if soft[b] = COVERED then soft[b] := CLEAN; end;
  end;
  undefine iv_all;
  undefine iv_cluster;
end;


-- PROPERTIES
invariant "no stale valid entry"
  forall b: bank_t do
    (soft[b] = CLEAN & banks[b].entry_valid)
    -> current(b, banks[b].entry_run, banks[b].entry_base, banks[b].entry_write)
  end;

invariant "BUSY clear with an old response in the merge path"
  busy | !old_in_merge();

invariant "lookup credit"
  forall b: bank_t do
    banks[b].queued + (spine_valid[b] ? 1 : 0) <= QUEUE_DEPTH
  end;

invariant "no deadlock"
  (!busy & forall i: lookup_t do !lookups[i].active end) | can_progress();
