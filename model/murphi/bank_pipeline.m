-- Bank lookup, miss, fill and replay pipeline, one rule firing per clock edge.

-- SIZES
const
  MUTATION: 0;                   -- planted fault, 0 is the design
  SOFTWARE: 1;                   -- software changes cluster 0 and invalidates
  SM_STALLS: 1;                  -- else the SM accepts every cycle
  FILLERS: 0;                    -- untracked lookups that only occupy the queue
  REACH_IDLE: 0;                 -- also prove that every state can return to idle

  CLUSTERS: 2;
  FIRST_LEAF: 0;                 -- cluster c maps by leaf FIRST_LEAF + c
  PAGES: 2;
  FULL: 3;                       -- every page of a cluster
  WAYS: 2;                       -- one set
  ENTRIES: 2;                    -- pending-walk table
  ELEMENTS: 3;                   -- waiting requests
  FILL_DEPTH: 2;
  LOOKUPS: 2;
  WARP: 2;                       -- lookups a launch
  QUEUE_DEPTH: 2;
  WALK_CREDITS: 1;
  MERGE_DEPTH: 1;
  LEAVES: 4;
  PPN_MAX: 3;

  -- planted faults
  WITHHOLD_VALID: 1;             -- no drain, stale entries and a withheld valid bit instead
  SAME_CYCLE_FLAG: 2;            -- credit flag misses the launch of its own cycle
  NO_FILL_CREDIT: 3;             -- walker sends fills without a fill credit
  LOWEST_FIRST: 4;               -- entry walks its lowest unanswered page again

type
  cluster_t: 0..CLUSTERS-1;
  page_t: 0..PAGES-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  element_t: scalarset(ELEMENTS);
  lookup_t: scalarset(LOOKUPS);
  leaf_t: 0..LEAVES-1;
  base_t: -PAGES..PPN_MAX;

  entry_state_t: enum {FREE, NEEDED, SENT, FILLED};
  engine_t: enum {IDLE, READ, REPLAY};
  walker_t: enum {NONE, QUEUED, WALKING, DONE};
  phase_t: enum {QUIET, SPINE, DRAIN};

  request_t: record
    id: lookup_t;                -- undefined for a filler
    cluster: cluster_t;
    pages: 0..FULL;              -- unanswered, 0 for a filler
  end;

  response_t: record
    id: lookup_t;
    bitmap: 0..FULL;             -- 0 is a translation fault
    base: base_t;
    write: boolean;
  end;

  fill_t: record
    entry: entry_t;
    fault: boolean;
    base: base_t;
    run: 0..FULL;
    write: boolean;
    invalid: 0..FULL;
  end;

  way_rec_t: record
    valid: boolean;
    cluster: cluster_t;
    base: base_t;
    run: 0..FULL;
    write: boolean;
  end;

  entry_rec_t: record
    state: entry_state_t;
    cluster: cluster_t;
    page: page_t;                -- walked last
    known: 0..FULL;              -- known invalid
    head: element_t;
    tail: element_t;
    stale: boolean;              -- only with WITHHOLD_VALID
  end;

  element_rec_t: record
    id: lookup_t;
    pages: 0..FULL;
    next: element_t;
    age: 0..PAGES;               -- replays survived
  end;

  -- everything that a clock edge updates
  system_t: record
    -- top issue
    warp: array [0..WARP-1] of request_t;
    warp_count: 0..WARP;
    spine: array [0..WARP-1] of request_t;
    spine_count: 0..WARP;
    credit: -2 * WARP..QUEUE_DEPTH;  -- below 0 only with SAME_CYCLE_FLAG
    flag: boolean;
    credit_pulse: boolean;       -- lk_credit

    -- lookup pipeline
    queue: array [0..QUEUE_DEPTH-1] of request_t;
    queued: 0..QUEUE_DEPTH;
    read_valid: boolean;         -- set sampled, hit stage next
    read: request_t;
    resp_valid: boolean;
    resp: response_t;
    miss_valid: boolean;
    miss: request_t;
    ways: array [way_t] of way_rec_t;
    victim: way_t;

    -- miss path
    entries: array [entry_t] of entry_rec_t;
    elements: array [element_t] of element_rec_t;   -- unused when id is undefined
    fills: array [0..FILL_DEPTH-1] of fill_t;
    filled: 0..FILL_DEPTH;
    engine: engine_t;
    cursor: element_t;
    previous: element_t;
    wk_credit: 0..WALK_CREDITS;

    -- walker
    walks: array [entry_t] of walker_t;
    walk_data: array [entry_t] of fill_t;
    wk_return: boolean;
    fill_in_valid: boolean;
    fill_in: fill_t;
    fill_credit: 0..FILL_DEPTH;

    -- merge path
    merged: 0..MERGE_DEPTH;
    sent_valid: boolean;
    sent: response_t;

    -- invalidation
    busy: boolean;
    hold: boolean;
    phase: phase_t;
    iv_in: boolean;
    iv_all: boolean;
    iv_cluster: cluster_t;
    draining: boolean;
    iv_done: boolean;
    cleared: boolean;            -- BUSY cleared at this edge
  end;

  lookup_rec_t: record
    active: boolean;
    cluster: cluster_t;
    pages: 0..FULL;
    answered: 0..FULL;
  end;

var
  s: system_t;
  lookups: array [lookup_t] of lookup_rec_t;

  -- page table of cluster 0, the one software changes
  mapped: boolean;               -- else its upper-level entry is invalid
  changed: boolean;              -- not yet covered by a finished invalidation
  covered: boolean;              -- covered by the running invalidation


-- PAGE TABLE CONTENTS
-- Leaf 0 is one read-write run and leaf 1 makes the odd pages read-only.
-- Leaf 2 maps page 0 alone. Leaf 3 maps every page to one physical page, so
-- each page is a run of its own. Software can clear and set the upper-level
-- entry of cluster 0.
function ppn_of(l: leaf_t; p: page_t): 0..PPN_MAX;
begin
  switch l
    case 2: if p = 0 then return 2; else return 0; end;
    case 3: return 1;
  end;
  return p + 1;
end;

function write_of(l: leaf_t; p: page_t): boolean;
begin
  return !(l = 1 & p % 2 = 1);
end;

function leaf_of(c: cluster_t): leaf_t;
begin
  return FIRST_LEAF + c;
end;

function has(m: 0..FULL; p: page_t): boolean;
begin
  return ((m >> p) & 1) = 1;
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

function lowest(m: 0..FULL): page_t;
begin
  for p: page_t do
    if has(m, p) then return p; end;
  end;
  error "lowest of an empty mask";
end;

function next_after(m: 0..FULL; p: page_t): page_t;
var q: page_t;
begin
  for i := 1 to PAGES do
    q := (p + i) % PAGES;
    if has(m, q) then return q; end;
  end;
  error "next of an empty mask";
end;

function matches(valid_upper: boolean; l: leaf_t; m: 0..FULL; base: base_t; w: boolean): boolean;
begin
  if !valid_upper then return false; end;
  for p: page_t do
    if has(m, p) & (ppn_of(l, p) = 0 | ppn_of(l, p) != base + p | write_of(l, p) != w) then
      return false;
    end;
  end;
  return true;
end;

function faults(valid_upper: boolean; l: leaf_t; m: 0..FULL): boolean;
begin
  return !valid_upper | (m & ~invalid_of(l) & FULL) = 0;
end;

-- translation that some walk since the last finished invalidation could read
function readable(c: cluster_t; m: 0..FULL; base: base_t; w: boolean): boolean;
begin
  if c != 0 then return matches(true, leaf_of(c), m, base, w); end;
  return (mapped | changed) & matches(true, leaf_of(c), m, base, w);
end;

function readable_fault(c: cluster_t; m: 0..FULL): boolean;
begin
  if c != 0 then return faults(true, leaf_of(c), m); end;
  return !mapped | changed | faults(true, leaf_of(c), m);
end;


-- WAITING LISTS
function has_free(k: system_t): boolean;
begin
  return exists n: element_t do isundefined(k.elements[n].id) end;
end;

-- Unused elements hold no data, so which one is taken does not matter.
procedure take_element(var k: system_t; e: entry_t; r: request_t);
var n: element_t;
    found: boolean;
begin
  found := false;
  for m: element_t do
    if !found & isundefined(k.elements[m].id) then n := m; found := true; end;
  end;
  k.elements[n].id := r.id;
  k.elements[n].pages := r.pages;
  undefine k.elements[n].next;
  k.elements[n].age := 0;
  if isundefined(k.entries[e].tail) then
    k.entries[e].head := n;
  else
    k.elements[k.entries[e].tail].next := n;
  end;
  k.entries[e].tail := n;
end;

-- unlink the element under the replay cursor and free it
procedure drop_cursor(var k: system_t; e: entry_t);
var n: element_t;
begin
  n := k.cursor;
  if isundefined(k.elements[n].next) then
    undefine k.cursor;
    if isundefined(k.previous) then undefine k.entries[e].tail; else k.entries[e].tail := k.previous; end;
  else
    k.cursor := k.elements[n].next;
  end;
  if isundefined(k.previous) then
    if isundefined(k.cursor) then undefine k.entries[e].head; else k.entries[e].head := k.cursor; end;
  else
    if isundefined(k.cursor) then undefine k.elements[k.previous].next; else k.elements[k.previous].next := k.cursor; end;
  end;

  undefine k.elements[n];
end;

procedure load_response(var k: system_t; id: lookup_t; bitmap: 0..FULL; base: base_t; w: boolean);
begin
  k.resp_valid := true;
  k.resp.id := id;
  k.resp.bitmap := bitmap;
  if bitmap = 0 then
    undefine k.resp.base;
    undefine k.resp.write;
  else
    k.resp.base := base;
    k.resp.write := w;
  end;
end;

procedure load_fault(var k: system_t; id: lookup_t);
var base: base_t;
begin
  base := 0;
  load_response(k, id, 0, base, false);
end;

function drained(k: system_t): boolean;
begin
  return k.spine_count = 0 & k.queued = 0 & !k.read_valid & !k.resp_valid & !k.miss_valid
         & k.filled = 0 & !k.fill_in_valid & k.engine = IDLE
         & forall e: entry_t do k.entries[e].state = FREE end;
end;

procedure clear_matching(var k: system_t);
begin
  for w: way_t do
    if k.ways[w].valid & (k.iv_all | k.ways[w].cluster = k.iv_cluster) then
      undefine k.ways[w];
      k.ways[w].valid := false;
    end;
  end;
end;


-- CLOCK EDGE
-- Stages are updated from the response port back to the spine, so each stage
-- sees the registers behind it as they were before the edge.
procedure tick(var k: system_t);
var
  engine_was: engine_t;
  walks_was: array [entry_t] of walker_t;
  pulse_was: boolean;
  launch: boolean;
  undeducted: 0..2;
  f: fill_t;
  e: entry_t;
  w: way_t;
  found: boolean;
  answer: 0..FULL;
  needed: 0..FULL;
  n: element_t;
  hit: 0..FULL;
  miss_pages: 0..FULL;
begin
  engine_was := k.engine;
  walks_was := k.walks;
  pulse_was := k.credit_pulse;
  k.credit_pulse := false;

  -- RESPONSE PORT
  if SM_STALLS = 0 then k.merged := 0; end;
  if k.resp_valid & k.merged < MERGE_DEPTH then
    k.sent_valid := true;
    k.sent := k.resp;
    k.merged := k.merged + 1;
    k.resp_valid := false;
    undefine k.resp;
  end;

  -- FILL ENGINE
  if k.engine = IDLE & k.filled > 0 then
    f := k.fills[0];
    e := f.entry;
    if !f.fault then k.entries[e].known := k.entries[e].known | f.invalid; end;
    if !f.fault & f.run != 0 & !k.entries[e].stale then
      k.engine := READ;
    else
      k.engine := REPLAY;
      k.cursor := k.entries[e].head;
      undefine k.previous;
    end;

  elsif k.engine = READ then
    f := k.fills[0];
    e := f.entry;
    found := false;
    for v: way_t do
      if !found & k.ways[v].valid & k.ways[v].cluster = k.entries[e].cluster then w := v; found := true; end;
    end;
    if !found then w := k.victim; end;
    k.ways[w].cluster := k.entries[e].cluster;
    k.ways[w].base := f.base;
    k.ways[w].run := f.run;
    k.ways[w].write := f.write;
    if !k.entries[e].stale then
      k.ways[w].valid := true;
    elsif !k.ways[w].valid then
      undefine k.ways[w];
      k.ways[w].valid := false;
    end;
    k.victim := (w + 1) % WAYS;
    k.engine := REPLAY;
    k.cursor := k.entries[e].head;
    undefine k.previous;

  elsif k.engine = REPLAY then
    f := k.fills[0];
    e := f.entry;
    if isundefined(k.cursor) then
      -- replay done: free the fill buffer entry, then walk again or free
      for i: 0..FILL_DEPTH-1 do
        if i < FILL_DEPTH - 1 then k.fills[i] := k.fills[i + 1]; end;
      end;
      undefine k.fills[FILL_DEPTH - 1];
      k.filled := k.filled - 1;
      if MUTATION != NO_FILL_CREDIT | k.fill_credit < FILL_DEPTH then
        k.fill_credit := k.fill_credit + 1;
      end;
      undefine k.previous;
      k.engine := IDLE;
      if isundefined(k.entries[e].head) then
        undefine k.entries[e];
        k.entries[e].state := FREE;
        k.entries[e].stale := false;
      else
        needed := 0;
        n := k.entries[e].head;
        for i: 1..ELEMENTS do
          if !isundefined(n) then
            needed := needed | k.elements[n].pages;
            if isundefined(k.elements[n].next) then undefine n; else n := k.elements[n].next; end;
          end;
        end;
        needed := needed & ~k.entries[e].known & FULL;
        if MUTATION = LOWEST_FIRST then
          k.entries[e].page := lowest(needed);
        else
          k.entries[e].page := next_after(needed, k.entries[e].page);
        end;
        k.entries[e].state := NEEDED;
      end;

    elsif !k.resp_valid then
      n := k.cursor;
      if f.fault then
        load_fault(k, k.elements[n].id);
        drop_cursor(k, e);
      else
        answer := k.elements[n].pages & f.run;
        if answer != 0 then
          load_response(k, k.elements[n].id, answer, f.base, f.write);
          k.elements[n].pages := k.elements[n].pages & ~f.run & FULL;
          if k.elements[n].pages = 0 then drop_cursor(k, e); end;
        elsif (k.elements[n].pages & ~k.entries[e].known & FULL) = 0 then
          load_fault(k, k.elements[n].id);
          drop_cursor(k, e);
        else
          k.elements[n].age := k.elements[n].age + 1;
          k.previous := n;
          if isundefined(k.elements[n].next) then undefine k.cursor; else k.cursor := k.elements[n].next; end;
        end;
      end;
    end;
  end;

  -- WALK ARBITER
  found := false;
  for v: entry_t do
    if !found & k.wk_credit > 0 & k.entries[v].state = NEEDED then
      found := true;
      k.entries[v].state := SENT;
      k.wk_credit := k.wk_credit - 1;
      assert k.walks[v] = NONE "walk request for an entry already walking";
      k.walks[v] := QUEUED;
    end;
  end;

  -- MISS STAGE
  if k.miss_valid & engine_was = IDLE then
    found := false;
    for v: entry_t do
      if !found & k.entries[v].state != FREE & !k.entries[v].stale
         & k.entries[v].cluster = k.miss.cluster then
        found := true;
        e := v;
      end;
    end;
    if found then
      if has_free(k) then
        take_element(k, e, k.miss);
        k.miss_valid := false;
        undefine k.miss;
      end;
    elsif has_free(k) & exists v: entry_t do k.entries[v].state = FREE end then
      for v: entry_t do
        if !found & k.entries[v].state = FREE then found := true; e := v; end;
      end;
      k.entries[e].state := NEEDED;
      k.entries[e].cluster := k.miss.cluster;
      k.entries[e].page := lowest(k.miss.pages);
      k.entries[e].known := 0;
      k.entries[e].stale := false;
      take_element(k, e, k.miss);
      k.miss_valid := false;
      undefine k.miss;
    end;
  end;

  -- HIT STAGE
  if k.read_valid & engine_was = IDLE then
    hit := 0;
    for v: way_t do
      if k.read.pages != 0 & k.ways[v].valid & k.ways[v].cluster = k.read.cluster then
        hit := k.read.pages & k.ways[v].run;
        w := v;
      end;
    end;
    miss_pages := k.read.pages & ~hit & FULL;
    if (hit = 0 | !k.resp_valid) & (miss_pages = 0 | !k.miss_valid) then
      if hit != 0 then load_response(k, k.read.id, hit, k.ways[w].base, k.ways[w].write); end;
      if miss_pages != 0 then
        k.miss_valid := true;
        k.miss := k.read;
        k.miss.pages := miss_pages;
      end;
      k.read_valid := false;
      undefine k.read;
    end;
  end;

  -- QUEUE HEAD
  -- Lookups never sample the ways while a fill waits or installs.
  if k.queued > 0 & !k.read_valid & engine_was = IDLE & k.filled = 0 then
    k.read_valid := true;
    k.read := k.queue[0];
    for i: 0..QUEUE_DEPTH-1 do
      if i < QUEUE_DEPTH - 1 then k.queue[i] := k.queue[i + 1]; end;
    end;
    undefine k.queue[QUEUE_DEPTH - 1];
    k.queued := k.queued - 1;
    k.credit_pulse := true;
  end;

  -- LOOKUP QUEUE INPUT
  if k.spine_count > 0 then
    assert !k.draining | MUTATION = WITHHOLD_VALID "lookup reaches a draining bank";
    assert k.queued + k.spine_count <= QUEUE_DEPTH "lookup queue overflow";
    for i: 0..WARP-1 do
      if i < k.spine_count then
        k.queue[k.queued] := k.spine[i];
        k.queued := k.queued + 1;
      end;
    end;
  end;

  -- FILL INPUT
  if k.fill_in_valid then
    assert k.filled < FILL_DEPTH "fill dropped";
    assert k.entries[k.fill_in.entry].state = SENT "fill that the bank does not expect";
    k.entries[k.fill_in.entry].state := FILLED;
    k.fills[k.filled] := k.fill_in;
    k.filled := k.filled + 1;
    k.fill_in_valid := false;
    undefine k.fill_in;
  end;

  -- WALK CREDIT
  -- The walker takes a queued request one cycle after it is sent, and its
  -- credit reaches the bank a cycle later.
  if k.wk_return then
    k.wk_credit := k.wk_credit + 1;
    k.wk_return := false;
  end;
  for v: entry_t do
    if walks_was[v] = QUEUED & !k.wk_return then
      k.walks[v] := WALKING;
      k.wk_return := true;
    end;
  end;

  -- TOP CREDIT AND LAUNCH
  -- The flag computed in this cycle must count both the launch register and
  -- the launch made at this same edge, neither of which the counter has seen.
  launch := k.warp_count > 0 & k.flag & !k.hold;
  undeducted := 0;
  if k.spine_count > 0 then undeducted := undeducted + 1; end;
  if launch & MUTATION != SAME_CYCLE_FLAG then undeducted := undeducted + 1; end;
  k.flag := k.credit >= WARP * (undeducted + 1);
  k.credit := k.credit - k.spine_count;
  if pulse_was then k.credit := k.credit + 1; end;
  k.spine_count := 0;
  undefine k.spine;
  if launch then
    k.spine := k.warp;
    k.spine_count := k.warp_count;
    k.warp_count := 0;
    undefine k.warp;
  end;

  -- BANK INVALIDATION
  if k.iv_in then
    assert !k.draining & !k.iv_done "iv_valid that the bank does not expect";
    k.iv_in := false;
    k.draining := true;
    if MUTATION = WITHHOLD_VALID then
      clear_matching(k);
      for v: entry_t do
        if k.entries[v].state != FREE then k.entries[v].stale := true; end;
      end;
    end;
  elsif k.draining then
    if MUTATION = WITHHOLD_VALID then
      if forall v: entry_t do !k.entries[v].stale end & k.engine = IDLE then
        k.draining := false;
        k.iv_done := true;
      end;
    elsif drained(k) then
      clear_matching(k);
      k.draining := false;
      k.iv_done := true;
    end;
  end;

  -- SEQUENCER
  if k.phase = SPINE & k.spine_count = 0 then
    k.iv_in := true;
    k.phase := DRAIN;
  elsif k.phase = DRAIN & k.iv_done & k.merged = 0 & !k.resp_valid then
    k.busy := false;
    k.hold := false;
    k.phase := QUIET;
    k.iv_done := false;
    undefine k.iv_all;
    undefine k.iv_cluster;
    k.cleared := true;
  end;
end;

-- SM CHECKS
procedure check_response(r: response_t);
var unanswered: 0..FULL;
begin
  alias l: lookups[r.id] do
    assert l.active "response to a lookup that is not outstanding";
    unanswered := l.pages & ~l.answered & FULL;
    if r.bitmap != 0 then
      assert (r.bitmap & ~unanswered & FULL) = 0 "page answered twice or not asked";
      assert readable(l.cluster, r.bitmap, r.base, r.write) "translation that no walk could read";
      l.answered := l.answered | r.bitmap;
    else
      assert unanswered != 0 "translation fault after the last page";
      assert readable_fault(l.cluster, unanswered) "translation fault for a valid page";
      l.answered := l.pages;
    end;
    if l.answered = l.pages then
      undefine l;
      l.active := false;
    end;
  end;
end;


-- START
startstate "reset"
begin
  undefine s;
  s.warp_count := 0;
  s.spine_count := 0;
  s.credit := QUEUE_DEPTH;
  s.flag := true;
  s.credit_pulse := false;
  s.queued := 0;
  s.read_valid := false;
  s.resp_valid := false;
  s.miss_valid := false;
  for w: way_t do s.ways[w].valid := false; end;
  s.victim := 0;
  for e: entry_t do
    s.entries[e].state := FREE;
    s.entries[e].stale := false;
    s.walks[e] := NONE;
  end;

  s.filled := 0;
  s.engine := IDLE;
  s.wk_credit := WALK_CREDITS;
  s.wk_return := false;
  s.fill_in_valid := false;
  s.fill_credit := FILL_DEPTH;
  s.merged := 0;
  s.sent_valid := false;
  s.busy := false;
  s.hold := false;
  s.phase := QUIET;
  s.iv_in := false;
  s.draining := false;
  s.iv_done := false;
  s.cleared := false;

  for i: lookup_t do
    undefine lookups[i];
    lookups[i].active := false;
  end;
  mapped := true;
  changed := false;
  covered := false;
end;


-- CLOCK
rule "clock"
  true
==>
begin
  tick(s);
  if s.sent_valid then
    check_response(s.sent);
    s.sent_valid := false;
    undefine s.sent;
  end;
  if s.cleared then
    if covered then changed := false; end;
    covered := false;
    s.cleared := false;
  end;
end;


-- SM
ruleset id: lookup_t; c: cluster_t; pages: 1..FULL do
  rule "SM lookup joins the warp"
    !lookups[id].active & s.warp_count < WARP
    & forall i: 0..WARP-1 do
        i >= s.warp_count | s.warp[i].pages = 0 | s.warp[i].cluster != c
      end
  ==>
  begin
    lookups[id].active := true;
    lookups[id].cluster := c;
    lookups[id].pages := pages;
    lookups[id].answered := 0;
    s.warp[s.warp_count].id := id;
    s.warp[s.warp_count].cluster := c;
    s.warp[s.warp_count].pages := pages;
    s.warp_count := s.warp_count + 1;
  end;
endruleset;

-- A filler passes the queue and the hit stage and then disappears, so that
-- a bank held by real misses can have its queue filled behind them.
rule "SM filler joins the warp"
  FILLERS = 1 & s.warp_count < WARP
==>
begin
  undefine s.warp[s.warp_count];
  s.warp[s.warp_count].pages := 0;
  s.warp_count := s.warp_count + 1;
end;

rule "SM accepts a response"
  SM_STALLS = 1 & s.merged > 0
==>
begin
  s.merged := s.merged - 1;
end;


procedure read_walk(e: entry_t);
var c: cluster_t;
    p: page_t;
begin
  c := s.entries[e].cluster;
  p := s.entries[e].page;
  alias f: s.walk_data[e] do
    f.entry := e;
    if c = 0 & !mapped then
      f.fault := true;
    else
      f.fault := false;
      f.run := run_of(leaf_of(c), p);
      f.invalid := invalid_of(leaf_of(c));
      if f.run != 0 then
        f.base := ppn_of(leaf_of(c), p) - p;
        f.write := write_of(leaf_of(c), p);
      end;
    end;
  end;
  s.walks[e] := DONE;
end;


-- WALKER
ruleset e: entry_t do
  -- With a fixed page table the walk reads it when the fill is sent.
  rule "walker reads page table"
    SOFTWARE = 1 & s.walks[e] = WALKING
  ==>
  begin
    read_walk(e);
  end;

  rule "walker sends fill"
    (s.walks[e] = DONE | (SOFTWARE = 0 & s.walks[e] = WALKING))
    & !s.fill_in_valid & (s.fill_credit > 0 | MUTATION = NO_FILL_CREDIT)
  ==>
  begin
    if s.walks[e] = WALKING then read_walk(e); end;
    s.fill_in_valid := true;
    s.fill_in := s.walk_data[e];
    undefine s.walk_data[e];
    s.walks[e] := NONE;
    if s.fill_credit > 0 then s.fill_credit := s.fill_credit - 1; end;
  end;
endruleset;


-- SOFTWARE AND SEQUENCER
-- Software changes the mapping of cluster 0, then invalidates, and changes
-- nothing more until that invalidation has finished.
rule "software changes cluster 0"
  SOFTWARE = 1 & !s.busy & !changed
==>
begin
  mapped := !mapped;
  changed := true;
end;

ruleset all: boolean do
  rule "software invalidates"
    !s.busy & changed
  ==>
  var c: cluster_t;
  begin
    s.busy := true;
    s.hold := true;
    s.phase := SPINE;
    c := 0;
    s.iv_all := all;
    if all then undefine s.iv_cluster; else s.iv_cluster := c; end;
    covered := changed & (all | c = 0);
  end;
endruleset;



-- PROPERTIES
function lists_ok(): boolean;
var
  owners: array [element_t] of 0..ENTRIES + 1;
  n: element_t;
  last: element_t;
  steps: 0..ELEMENTS + 1;
begin
  for m: element_t do owners[m] := 0; end;

  for e: entry_t do
    alias x: s.entries[e] do
      -- only the entry under replay can be left with an empty list
      if isundefined(x.head) | isundefined(x.tail) then
        if !isundefined(x.head) | !isundefined(x.tail) then return false; end;
        if x.state != FREE & !(s.engine = REPLAY & s.fills[0].entry = e) then return false; end;
      else
        if x.state = FREE then return false; end;
        n := x.head;
        steps := 0;
        while !isundefined(n) & steps <= ELEMENTS do
          if owners[n] > ENTRIES then return false; end;
          owners[n] := owners[n] + 1;
          last := n;
          steps := steps + 1;
          if isundefined(s.elements[n].next) then undefine n; else n := s.elements[n].next; end;
        end;
        if steps > ELEMENTS | last != x.tail then return false; end;
      end;
    end;
  end;

  return forall m: element_t do
    owners[m] = (isundefined(s.elements[m].id) ? 0 : 1)
  end;
end;

function ours(r: request_t; id: lookup_t): boolean;
begin
  return !isundefined(r.id) & r.id = id;
end;

-- Every outstanding lookup has its unanswered pages in exactly one place,
-- or has its last response in the response register.
function lookups_ok(): boolean;
var
  holders: 0..LOOKUPS + ELEMENTS + QUEUE_DEPTH + 2 * WARP + 2;
  pages: 0..FULL;
  expected: 0..FULL;
begin
  for id: lookup_t do
    holders := 0;
    undefine pages;
    for i: 0..WARP-1 do
      if i < s.warp_count & ours(s.warp[i], id) then holders := holders + 1; pages := s.warp[i].pages; end;
      if i < s.spine_count & ours(s.spine[i], id) then holders := holders + 1; pages := s.spine[i].pages; end;
    end;
    for i: 0..QUEUE_DEPTH-1 do
      if i < s.queued & ours(s.queue[i], id) then holders := holders + 1; pages := s.queue[i].pages; end;
    end;
    if s.read_valid & ours(s.read, id) then holders := holders + 1; pages := s.read.pages; end;
    if s.miss_valid & s.miss.id = id then holders := holders + 1; pages := s.miss.pages; end;
    for n: element_t do
      if !isundefined(s.elements[n].id) & s.elements[n].id = id then holders := holders + 1; pages := s.elements[n].pages; end;
    end;

    alias l: lookups[id] do
      if !l.active then
        if holders != 0 then return false; end;
      else
        expected := l.pages & ~l.answered & FULL;
        if s.resp_valid & s.resp.id = id then
          if s.resp.bitmap = 0 then expected := 0; else expected := expected & ~s.resp.bitmap & FULL; end;
        end;
        if expected = 0 then
          if holders != 0 then return false; end;
        else
          if holders != 1 | pages != expected then return false; end;
        end;
      end;
    end;
  end;
  return true;
end;

-- A step of the walker, the SM or the sequencer is enabled.
function outside_can_move(): boolean;
begin
  return (SM_STALLS = 1 & s.merged > 0)
    | (exists e: entry_t do
         (SOFTWARE = 1 & s.walks[e] = WALKING)
         | ((s.walks[e] = DONE | s.walks[e] = WALKING) & !s.fill_in_valid & s.fill_credit > 0)
       end);
end;

function clock_moves(): boolean;
var next: system_t;
begin
  next := s;
  tick(next);
  return next != s;
end;

invariant "waiting lists own every element once"
  lists_ok();

invariant "every lookup held once"
  lookups_ok();

invariant "lookup credits balance"
  s.credit + s.queued + (s.credit_pulse ? 1 : 0) = QUEUE_DEPTH;

invariant "fill credits balance"
  MUTATION = NO_FILL_CREDIT
  | s.fill_credit + s.filled + (s.fill_in_valid ? 1 : 0) = FILL_DEPTH;

invariant "no stale valid entry"
  changed | forall w: way_t do
    (s.ways[w].valid & s.ways[w].cluster = 0)
    -> matches(mapped, leaf_of(0), s.ways[w].run, s.ways[w].base, s.ways[w].write)
  end;

invariant "valid entries hold readable translations"
  forall w: way_t do
    s.ways[w].valid -> readable(s.ways[w].cluster, s.ways[w].run, s.ways[w].base, s.ways[w].write)
  end;

invariant "no request starves"
  forall n: element_t do
    isundefined(s.elements[n].age) | s.elements[n].age < PAGES
  end;

invariant "no deadlock"
  (!s.busy & forall i: lookup_t do !lookups[i].active end)
  | outside_can_move() | clock_moves();

liveness "every lookup can complete"
  REACH_IDLE = 0 | (!s.busy & forall i: lookup_t do !lookups[i].active end);
