-- ----------------------------------------------------------------------------
-- messages.m   message model of misses, walks, fills and invalidations
-- ----------------------------------------------------------------------------

const
  PORTS  : 1;
  SLOTS  : 2;    -- response word and miss slot pairs per port
  WALKS  : 2;
  RANGES : 1;
  PAGES  : 3;    -- region 0 holds pages 0 and 1, region 1 holds page 2
  REGION : 2;    -- pages in one 1 GB-aligned region
  USER   : 1;    -- PASID of every request, PASID 0 is global

type
  Port    : 0..PORTS-1;
  Slot    : 0..SLOTS-1;
  Count   : 0..SLOTS;
  WalkId  : 0..WALKS-1;
  RangeId : 0..RANGES-1;
  Page    : 0..PAGES-1;
  Offset  : 0..1;
  Pasid   : 0..1;

  Trans : record
    offset : Offset;
    global : boolean;
  end;

  FillSize : enum { PAGE_4K, RANGE_RUN };

  Fill : record
    size  : FillSize;
    low   : Page;
    high  : Page;
    trans : Trans;
  end;

  RequestState : enum { REQ_FREE, REQ_MISSED, REQ_WAITING, REQ_ANSWERED };

  Request : record
    state  : RequestState;
    page   : Page;
    walk   : WalkId;
    answer : Trans;
    early  : boolean;
  end;

  Queue : record
    count : Count;
    slot  : array [Slot] of Slot;
  end;

  WalkState : enum { WALK_FREE, WALK_SENT, WALK_FILLED };

  Walk : record
    state : WalkState;
    page  : Page;
    stale : boolean;
  end;

  Walker : record
    busy : boolean;
    done : boolean;
    page : Page;
    fill : Fill;
  end;

  RangeEntry : record
    valid : boolean;
    base  : Page;
    limit : Page;
    trans : Trans;
  end;

  PageEntry : record
    valid : boolean;
    trans : Trans;
  end;

  FillPhase : enum { FILL_IDLE, FILL_HELD, FILL_WRITE, FILL_ANSWER };

  FillUnit : record
    phase   : FillPhase;
    walk    : WalkId;
    fill    : Fill;
    stale   : boolean;
    entry   : RangeId;
    pending : RangeEntry;
  end;

  SoftPhase : enum { SOFT_IDLE, SOFT_INVALIDATE };

  Software : record
    phase : SoftPhase;
    page  : Page;
    pasid : Pasid;
    all   : boolean;
    keep  : boolean;    -- KEEP_GLOBAL
    wide  : boolean;    -- the range covers every VA
    old   : Trans;
  end;

  EnginePhase : enum { INV_IDLE, INV_CLEAR_RANGE, INV_CLEAR_4K, INV_DRAIN };

var
  table       : array [Page] of Trans;
  soft        : Software;
  engine      : EnginePhase;
  request     : array [Port] of array [Slot] of Request;
  arrival     : array [Port] of Queue;
  response    : array [Port] of Queue;
  walk        : array [WalkId] of Walk;
  walker      : array [WalkId] of Walker;
  fill_unit   : FillUnit;
  range_entry : array [RangeId] of RangeEntry;
  least_used  : RangeId;
  page4k      : array [Page] of PageEntry;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function pasid_of(t : Trans) : Pasid;
begin
  if t.global then return 0; else return USER; endif;
end;

function region_low(v : Page) : Page;
begin
  return (v / REGION) * REGION;
end;

function region_high(v : Page) : Page;
begin
  if region_low(v) + REGION - 1 >= PAGES then return PAGES - 1; endif;
  return region_low(v) + REGION - 1;
end;

function allowed(v : Page; t : Trans) : boolean;
begin
  return table[v] = t
       | (soft.phase = SOFT_INVALIDATE & soft.page = v & soft.old = t);
end;

function uniform(v : Page) : boolean;
var low : Page;
begin
  low := region_low(v);
  return forall k : Page do
           (k >= low & k <= region_high(v)) -> table[k] = table[v]
         endforall;
end;

procedure push(var q : Queue; s : Slot);
begin
  q.slot[q.count] := s;
  q.count := q.count + 1;
end;

procedure remove(var q : Queue; s : Slot);
var found : boolean;
begin
  found := false;
  for i : Slot do
    if i < q.count then
      if !found & q.slot[i] = s then found := true; endif;
      if found then
        if i + 1 < q.count then
          q.slot[i] := q.slot[i + 1];
        else
          undefine q.slot[i];
        endif;
      endif;
    endif;
  endfor;
  assert found "slot missing from its queue";
  q.count := q.count - 1;
end;

function position(q : Queue; s : Slot) : Count;
var at : Count;
begin
  at := SLOTS;
  for i : Slot do
    if i < q.count then
      if q.slot[i] = s then at := i; endif;
    endif;
  endfor;
  return at;
end;

function waits_on(p : Port; s : Slot; w : WalkId) : boolean;
begin
  return request[p][s].state = REQ_WAITING & request[p][s].walk = w;
end;

function live(p : Port) : Count;
var n : Count;
begin
  n := 0;
  for s : Slot do
    if request[p][s].state != REQ_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function drained() : boolean;
begin
  return !(exists p : Port do exists s : Slot do
             request[p][s].state != REQ_FREE & request[p][s].early endexists endexists)
       & !(exists w : WalkId do walk[w].state != WALK_FREE & walk[w].stale endexists);
end;

-- Overlap with the open invalidation's range
function inv_covers(low : Page; high : Page) : boolean;
begin
  return soft.wide | (low <= soft.page & soft.page <= high);
end;

-- PASID test of a stored entry, shared by range entries, the pending range
-- write and the 4 KB ways
function inv_pasid_test(q : Pasid) : boolean;
begin
  if soft.all then
    return !(soft.keep & q = 0);
  endif;
  return q = soft.pasid;
end;

-- PASID test of a walk, which KEEP_GLOBAL does not narrow
function inv_walk_test() : boolean;
begin
  if soft.all then
    return true;
  endif;
  return soft.pasid = 0 | soft.pasid = USER;
end;

function mergeable(w : WalkId; v : Page) : boolean;
begin
  return walk[w].state = WALK_SENT & walk[w].page = v & !walk[w].stale;
end;

-- Merge into a walk that waits for its fill, else start a walk on the lowest
-- free record. The walker is always ready, so the walk is sent at once.
procedure hand_off(p : Port; s : Slot);
var v    : Page;
    done : boolean;
begin
  v := request[p][s].page;
  done := false;
  for w : WalkId do
    if !done & mergeable(w, v) then
      request[p][s].state := REQ_WAITING;
      request[p][s].walk := w;
      done := true;
    endif;
  endfor;
  for w : WalkId do
    if !done & walk[w].state = WALK_FREE then
      assert !walker[w].busy "walk identifier still in use at the walker";
      walk[w].state := WALK_SENT;
      walk[w].page := v;
      walk[w].stale := false;
      walker[w].busy := true;
      walker[w].done := false;
      walker[w].page := v;
      request[p][s].state := REQ_WAITING;
      request[p][s].walk := w;
      done := true;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Request ports
-- ----------------------------------------------------------------------------

-- A request takes the lowest free slot, which holds its reserved response word
-- and miss slot until its response leaves. Acceptance, lookup and a hit's
-- response are one step, so only fill answers wait in the response words.
-- Lookup order is range first, lowest entry, then the 4 KB ways.
ruleset p : Port; s : Slot; v : Page do
  rule "request looked up"
    request[p][s].state = REQ_FREE
    & (forall t : Slot do t < s -> request[p][t].state != REQ_FREE endforall)
  ==>
  var hit : boolean;
      t   : Trans;
  begin
    request[p][s].page := v;
    request[p][s].early := false;
    push(arrival[p], s);
    hit := false;
    for e : RangeId do
      if !hit & range_entry[e].valid then
        if range_entry[e].base <= v & v <= range_entry[e].limit then
          hit := true;
          t := range_entry[e].trans;
        endif;
      endif;
    endfor;
    if !hit & page4k[v].valid then
      hit := true;
      t := page4k[v].trans;
    endif;

    if hit then
      assert allowed(v, t)
        "hit gives a translation that is not in the page table or was invalidated";
      remove(arrival[p], s);
      undefine request[p][s];
      request[p][s].state := REQ_FREE;
    else
      request[p][s].state := REQ_MISSED;
      hand_off(p, s);
    endif;
  end;
end;

-- A miss that finds no walk record free waits in its miss slot and asks again.
ruleset p : Port; s : Slot do
  rule "miss retried"
    request[p][s].state = REQ_MISSED
    & (exists w : WalkId do
         walk[w].state = WALK_FREE | mergeable(w, request[p][s].page) endexists)
  ==>
  begin
    hand_off(p, s);
  end;
end;

ruleset p : Port do
  rule "response sent"
    response[p].count > 0
  ==>
  var s : Slot;
  begin
    s := response[p].slot[0];
    assert request[p][s].state = REQ_ANSWERED "response word without an answer";
    assert allowed(request[p][s].page, request[p][s].answer)
      "answer gives a translation that is not in the page table or was invalidated";
    remove(response[p], s);
    remove(arrival[p], s);
    undefine request[p][s];
    request[p][s].state := REQ_FREE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Walker
-- ----------------------------------------------------------------------------

-- The walker reads the table once. A large page or a run covers the walk's
-- whole region and needs every page of it to share one translation.
ruleset w : WalkId; size : FillSize; wide : boolean do
  rule "walker reads table"
    walker[w].busy & !walker[w].done
    & (size = PAGE_4K -> !wide)
    & (wide -> uniform(walker[w].page))
  ==>
  var v : Page;
  begin
    v := walker[w].page;
    walker[w].done := true;
    walker[w].fill.size := size;
    walker[w].fill.trans := table[v];
    if wide then
      walker[w].fill.low := region_low(v);
      walker[w].fill.high := region_high(v);
    else
      walker[w].fill.low := v;
      walker[w].fill.high := v;
    endif;
  end;
end;

ruleset w : WalkId do
  rule "fill taken"
    walker[w].busy & walker[w].done & fill_unit.phase = FILL_IDLE
  ==>
  begin
    assert walk[w].state = WALK_SENT "fill for a walk that does not wait for one";
    fill_unit.phase := FILL_HELD;
    fill_unit.walk := w;
    fill_unit.fill := walker[w].fill;
    fill_unit.stale := false;
    walk[w].state := WALK_FILLED;
    undefine walker[w];
    walker[w].busy := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Fill unit
-- ----------------------------------------------------------------------------

rule "fill decided"
  fill_unit.phase = FILL_HELD
==>
var f      : Fill;
    done   : boolean;
    target : RangeId;
begin
  f := fill_unit.fill;
  done := false;
  fill_unit.phase := FILL_ANSWER;

  if fill_unit.stale | walk[fill_unit.walk].stale then
    done := true;
  endif;

  -- page TLB
  if !done & f.size = PAGE_4K then
    page4k[f.low].valid := true;
    page4k[f.low].trans := f.trans;
    done := true;
  endif;

  -- inside a valid entry
  for e : RangeId do
    if !done & range_entry[e].valid then
      if range_entry[e].trans = f.trans
         & range_entry[e].base <= f.low & f.high <= range_entry[e].limit then
        done := true;
      endif;
    endif;
  endfor;

  -- upward merge, lower entry first
  for e : RangeId do
    if !done & range_entry[e].valid then
      if range_entry[e].trans = f.trans & range_entry[e].limit + 1 = f.low then
        range_entry[e].limit := f.high;
        done := true;
      endif;
    endif;
  endfor;

  -- downward merge
  for e : RangeId do
    if !done & range_entry[e].valid then
      if range_entry[e].trans = f.trans & f.high + 1 = range_entry[e].base then
        fill_unit.entry := e;
        fill_unit.pending := range_entry[e];
        fill_unit.pending.base := f.low;
        undefine range_entry[e];
        range_entry[e].valid := false;
        fill_unit.phase := FILL_WRITE;
        done := true;
      endif;
    endif;
  endfor;

  -- allocation, invalid entry first, else least recently allocated
  if !done then
    target := least_used;
    for e : RangeId do
      if !range_entry[e].valid & (range_entry[target].valid | e < target) then
        target := e;
      endif;
    endfor;
    fill_unit.entry := target;
    fill_unit.pending.valid := true;
    fill_unit.pending.base := f.low;
    fill_unit.pending.limit := f.high;
    fill_unit.pending.trans := f.trans;
    undefine range_entry[target];
    range_entry[target].valid := false;
    least_used := (target + 1) % RANGES;
    fill_unit.phase := FILL_WRITE;
  endif;
end;

rule "range entry written"
  fill_unit.phase = FILL_WRITE
==>
begin
  range_entry[fill_unit.entry] := fill_unit.pending;
  undefine fill_unit.pending;
  undefine fill_unit.entry;
  fill_unit.phase := FILL_ANSWER;
end;

-- One answer a step on each port, oldest waiting request first. The answer is
-- written into the response word reserved when the request was accepted.
ruleset p : Port do
  rule "fill answers"
    fill_unit.phase = FILL_ANSWER
    & (exists s : Slot do waits_on(p, s, fill_unit.walk) endexists)
  ==>
  var s     : Slot;
      found : boolean;
  begin
    found := false;
    for i : Slot do
      if !found & i < arrival[p].count then
        if waits_on(p, arrival[p].slot[i], fill_unit.walk) then
          s := arrival[p].slot[i];
          found := true;
        endif;
      endif;
    endfor;

    -- arrival order check
    for t : Slot do
      if waits_on(p, t, fill_unit.walk) then
        assert position(arrival[p], s) <= position(arrival[p], t)
          "fill answers out of arrival order";
      endif;
    endfor;

    request[p][s].state := REQ_ANSWERED;
    request[p][s].answer := fill_unit.fill.trans;
    undefine request[p][s].walk;
    push(response[p], s);
  end;
end;

rule "fill done"
  fill_unit.phase = FILL_ANSWER
  & !(exists p : Port do exists s : Slot do
        waits_on(p, s, fill_unit.walk) endexists endexists)
==>
begin
  undefine walk[fill_unit.walk];
  walk[fill_unit.walk].state := WALK_FREE;
  undefine fill_unit;
  fill_unit.phase := FILL_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Software and invalidation engine
-- ----------------------------------------------------------------------------

-- Software moves one page to the other physical offset, then raises an
-- invalidation that removes the old translation, and changes nothing more
-- until inv_ready. Pages of region 1 are global. Only the two pages next to
-- the region boundary are ever changed. The invalidation is one of these:
-- the page under the PASID that the old translation was stored with; the
-- same with KEEP_GLOBAL set, on the global page only, where a misread bit
-- would keep a stale entry; or ALL over every VA, with KEEP_GLOBAL only for
-- the private page.
ruleset v : Page; all : boolean; keep : boolean do
  rule "page table changed"
    soft.phase = SOFT_IDLE & (v = REGION - 1 | v = REGION)
    & (keep -> (all != table[v].global))
  ==>
  begin
    soft.old := table[v];
    soft.page := v;
    soft.all := all;
    soft.keep := keep;
    soft.wide := all;
    if !all then
      soft.pasid := pasid_of(table[v]);
    endif;
    soft.phase := SOFT_INVALIDATE;
    table[v].offset := 1 - table[v].offset;
  end;
end;

rule "invalidation started"
  engine = INV_IDLE & soft.phase = SOFT_INVALIDATE
==>
var low : Page;
begin
  low := region_low(soft.page);

  -- stale walks, whatever their PASID when the invalidation is global
  for w : WalkId do
    if walk[w].state != WALK_FREE then
      if (soft.wide | region_low(walk[w].page) = low) & inv_walk_test() then
        walk[w].stale := true;
      endif;
    endif;
  endfor;

  -- held fill
  if fill_unit.phase != FILL_IDLE then
    if inv_covers(fill_unit.fill.low, fill_unit.fill.high) then
      fill_unit.stale := true;
    endif;
  endif;
  engine := INV_CLEAR_RANGE;
end;

-- A pending range write counts as a valid entry with its whole new range,
-- because a merge decided after the start has already cleared the entry.
rule "range entries cleared"
  engine = INV_CLEAR_RANGE
==>
begin
  if fill_unit.phase = FILL_WRITE then
    if inv_covers(fill_unit.pending.base, fill_unit.pending.limit)
       & inv_pasid_test(pasid_of(fill_unit.pending.trans)) then
      undefine fill_unit.pending;
      undefine fill_unit.entry;
      fill_unit.phase := FILL_ANSWER;
    endif;
  endif;
  for e : RangeId do
    if range_entry[e].valid then
      if inv_covers(range_entry[e].base, range_entry[e].limit)
         & inv_pasid_test(pasid_of(range_entry[e].trans)) then
        undefine range_entry[e];
        range_entry[e].valid := false;
      endif;
    endif;
  endfor;
  engine := INV_CLEAR_4K;
end;

rule "4 KB ways cleared"
  engine = INV_CLEAR_4K
==>
begin
  for v : Page do
    if page4k[v].valid then
      if inv_covers(v, v) & inv_pasid_test(pasid_of(page4k[v].trans)) then
        undefine page4k[v];
        page4k[v].valid := false;
      endif;
    endif;
  endfor;

  -- every lookup made so far is admitted before the last clearing write
  for p : Port do
    for s : Slot do
      if request[p][s].state != REQ_FREE then
        request[p][s].early := true;
      endif;
    endfor;
  endfor;
  engine := INV_DRAIN;
end;

rule "invalidation completed"
  engine = INV_DRAIN & drained()
==>
begin
  assert soft.phase = SOFT_INVALIDATE "inv_ready without an invalidation";
  undefine soft;
  soft.phase := SOFT_IDLE;
  engine := INV_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine table;
  for v : Page do
    table[v].offset := 0;
    table[v].global := v >= REGION;
  endfor;
  undefine soft;
  soft.phase := SOFT_IDLE;
  engine := INV_IDLE;
  undefine request;
  undefine arrival;
  undefine response;
  for p : Port do
    for s : Slot do
      request[p][s].state := REQ_FREE;
    endfor;
    arrival[p].count := 0;
    response[p].count := 0;
  endfor;
  undefine walk;
  undefine walker;
  for w : WalkId do
    walk[w].state := WALK_FREE;
    walker[w].busy := false;
  endfor;
  undefine fill_unit;
  fill_unit.phase := FILL_IDLE;
  undefine range_entry;
  for e : RangeId do
    range_entry[e].valid := false;
  endfor;
  least_used := 0;
  undefine page4k;
  for v : Page do
    page4k[v].valid := false;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "tables agree with the page table when no invalidation is open"
  soft.phase = SOFT_IDLE ->
    (forall e : RangeId do
       range_entry[e].valid ->
         forall v : Page do
           (range_entry[e].base <= v & v <= range_entry[e].limit)
             -> table[v] = range_entry[e].trans
         endforall
     endforall)
    & (forall v : Page do page4k[v].valid -> table[v] = page4k[v].trans endforall);

invariant "one walk per page takes merges"
  forall a : WalkId do forall b : WalkId do
    (a < b & mergeable(a, walk[a].page) & mergeable(b, walk[b].page))
      -> walk[a].page != walk[b].page
  endforall endforall;

invariant "waiting request owns a live walk"
  forall p : Port do forall s : Slot do
    request[p][s].state = REQ_WAITING -> walk[request[p][s].walk].state != WALK_FREE
  endforall endforall;

invariant "walker holds exactly the sent walks"
  forall w : WalkId do walker[w].busy = (walk[w].state = WALK_SENT) endforall;

invariant "fill unit owns the one filled walk"
  forall w : WalkId do
    (walk[w].state = WALK_FILLED)
      = (fill_unit.phase != FILL_IDLE & fill_unit.walk = w)
  endforall;

invariant "pending range write owns an invalid entry"
  fill_unit.phase = FILL_WRITE -> !range_entry[fill_unit.entry].valid;

invariant "queues hold each live slot once"
  forall p : Port do forall s : Slot do
    (request[p][s].state = REQ_FREE -> position(arrival[p], s) = SLOTS)
    & (request[p][s].state != REQ_FREE -> position(arrival[p], s) < SLOTS)
    & ((request[p][s].state = REQ_ANSWERED) = (position(response[p], s) < SLOTS))
  endforall endforall
  & forall p : Port do arrival[p].count = live(p) endforall;

-- Deadlock check. The request ports and software can always act, so the
-- verifier's own check never fires; this asks instead that open work always
-- has a step of its own, waiting on nothing but the response ready.
invariant "open work can always move"
  (engine != INV_IDLE | fill_unit.phase != FILL_IDLE
   | (exists w : WalkId do walk[w].state != WALK_FREE endexists)
   | (exists p : Port do live(p) > 0 endexists))
  ->
  (exists p : Port do response[p].count > 0 endexists)
  | (exists w : WalkId do
       walker[w].busy & (!walker[w].done | fill_unit.phase = FILL_IDLE) endexists)
  | fill_unit.phase = FILL_HELD | fill_unit.phase = FILL_WRITE
  | fill_unit.phase = FILL_ANSWER
  | engine = INV_CLEAR_RANGE | engine = INV_CLEAR_4K
  | (engine = INV_DRAIN & drained())
  | (engine = INV_IDLE & soft.phase = SOFT_INVALIDATE)
  | (exists p : Port do exists s : Slot do
       request[p][s].state = REQ_MISSED
       & (exists w : WalkId do walk[w].state = WALK_FREE | mergeable(w, request[p][s].page) endexists)
     endexists endexists);
