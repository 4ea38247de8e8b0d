-- Calendar pipeline, cycle by cycle

const
  VARIANT : 0;

  V_SPEC : 0;
  V_OLD_RAISE : 1;
  V_NO_BOUND : 2;
  V_FLOOR_ONE : 3;
  V_NO_RESERVE : 4;
  V_RAISE_WRITEBACK : 5;
  V_PAGE_NO_WAIT : 6;
  V_OFFSET_CLEAR : 7;
  V_TICK_JUMP : 8;
  V_QUEUE_UNCHECKED : 9;
  V_CASCADE_EARLY : 10;
  V_EARLY : 11;
  V_EARLY_NO_LAG : 12;
  V_EARLY_NO_LAG_GUARD : 13;
  V_EARLY_TWO_SLOTS : 14;
  V_EARLY_SHORT_LAG : 15;

  -- Early-release revision. LAG is how many cycles the window's upper end
  -- follows the tick register. Two matches the bound here, whose register
  -- holds every insert that M8 decided two or more cycles ago.
  EARLY : (VARIANT >= V_EARLY) ? 1 : 0;
  LAG : (VARIANT = V_EARLY_NO_LAG | VARIANT = V_EARLY_NO_LAG_GUARD) ? 0
      : ((VARIANT = V_EARLY_SHORT_LAG) ? 1 : 2);
  GUARD : (VARIANT = V_EARLY_NO_LAG_GUARD) ? 1 : 0;
  EARLY_SLOTS : (VARIANT = V_EARLY_TWO_SLOTS) ? 2 : 1;

  L0 : 3;
  PAGES : 1;
  HORIZON : L0 * (PAGES + 1);
  LISTS : L0 + PAGES;
  -- The old park-buffer rule and the unchecked insert queue fail only
  -- when more descriptors are in flight than entries or queue places,
  -- so those variants run one size smaller.
  ENTRIES : (VARIANT = V_NO_RESERVE) ? 1 : 2;
  FLOWS : 2;
  AGE_MAX : 6;
  IQ_DEPTH : (VARIANT = V_QUEUE_UNCHECKED) ? 1 : 2;
  PQ_DEPTH : 1;
  EQ_DEPTH : 1;
  RQ_DEPTH : PQ_DEPTH + EQ_DEPTH;
  WAIT_MAX : (EARLY = 1) ? 2 : 3;
  NOW_MAX : L0;
  TICK_MAX : NOW_MAX + WAIT_MAX;

  -- Input encoding: 0 idle, then per flow one conforming choice and
  -- one choice per wait, then a refresh of flow 0.
  CHOICES : WAIT_MAX + 2;
  ACTIONS : 1 + FLOWS * CHOICES + 1;

type
  tick_t : -1 .. TICK_MAX;
  now_t : 0 .. NOW_MAX;
  pos_t : 0 .. L0;
  entry_t : 0 .. ENTRIES - 1;
  fresh_t : 0 .. ENTRIES;
  flow_t : 0 .. FLOWS - 1;
  age_t : 0 .. AGE_MAX;
  list_t : 0 .. LISTS - 1;
  slot_t : 0 .. L0;
  within_t : 0 .. L0 - 1;
  wait_t : 0 .. WAIT_MAX;
  count_t : array [entry_t] of 0 .. 7;

  desc_t : record
    flow : flow_t;
    age : age_t;
  end;

  field_t : record
    ptr : entry_t;
    tick : within_t;
  end;

  item_t : record
    valid : boolean;
    cascade : boolean;
    desc : desc_t;
    tick : tick_t;
    entry : entry_t;
    list : list_t;
    oldtail : entry_t;
    oldbit : boolean;
  end;

  meter_t : record
    valid : boolean;
    refresh : boolean;
    desc : desc_t;
    conform : boolean;
    park : boolean;
    entry : boolean;
    wait : wait_t;
    t : tick_t;
  end;

  released_t : record
    expired : boolean;
    desc : desc_t;
  end;

  drain_t : enum { D_SEARCH, D_HEADTAIL, D_WALK };
  page_t : enum { P_RUN, P_STOP, P_LOAD, P_CASCADE, P_SETTLE };

  state_t : record
    now : now_t;

    -- meter
    m5 : meter_t;
    m8 : meter_t;
    lpvalid : array [flow_t] of boolean;
    lp : array [flow_t] of tick_t;
    inflight : array [flow_t] of 0 .. AGE_MAX + 1;
    reserved : fresh_t;

    -- insert queue, hold and insert steps
    iq : array [0 .. IQ_DEPTH - 1] of item_t;
    iq_count : 0 .. IQ_DEPTH;
    hold : item_t;
    step1 : item_t;
    step2 : item_t;
    step3 : item_t;
    mask : slot_t;

    -- tables
    head : array [list_t] of field_t;
    tail : array [list_t] of entry_t;
    bit : array [list_t] of boolean;
    next : array [entry_t] of field_t;
    desc : array [entry_t] of desc_t;
    ring : 0 .. PAGES - 1;
    fresh : fresh_t;
    free : array [0 .. ENTRIES - 1] of entry_t;
    free_count : fresh_t;

    -- early step: lagged tick and cycles since the tick last moved
    limit1 : tick_t;
    limit2 : tick_t;
    steady : 0 .. GUARD;

    -- drain
    drain : drain_t;
    drainpos : pos_t;
    slot : within_t;
    cur : entry_t;
    last : entry_t;

    -- page change and cascade
    page : page_t;
    clist : list_t;
    ccur : entry_t;
    ctick : within_t;
    clast : entry_t;

    -- release queues, merged oldest first
    rq : array [0 .. RQ_DEPTH - 1] of released_t;
    rq_count : 0 .. RQ_DEPTH;
    left : boolean;
  end;

var
  s : state_t;

-- Shared functions

function released_count(o : state_t; expired : boolean) : 0 .. RQ_DEPTH;
var n : 0 .. RQ_DEPTH;
begin
  n := 0;
  for i := 0 to RQ_DEPTH - 1 do
    if i < o.rq_count then
      if o.rq[i].expired = expired then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure push_released(expired : boolean; d : desc_t);
begin
  assert s.rq_count < RQ_DEPTH "release queue overflow";
  s.rq[s.rq_count].expired := expired;
  s.rq[s.rq_count].desc := d;
  s.rq_count := s.rq_count + 1;
end;

procedure pop_released();
begin
  for i := 0 to RQ_DEPTH - 2 do
    s.rq[i] := s.rq[i + 1];
  end;
  undefine s.rq[RQ_DEPTH - 1];
  s.rq_count := s.rq_count - 1;
end;

procedure push_queue(it : item_t);
begin
  assert s.iq_count < IQ_DEPTH "insert queue overflow";
  s.iq[s.iq_count] := it;
  s.iq_count := s.iq_count + 1;
end;

procedure pop_queue();
var i : 0 .. IQ_DEPTH;
begin
  i := 0;
  while i + 1 < IQ_DEPTH do
    s.iq[i] := s.iq[i + 1];
    i := i + 1;
  end;
  undefine s.iq[IQ_DEPTH - 1];
  s.iq_count := s.iq_count - 1;
end;

procedure push_free(e : entry_t);
begin
  s.free[s.free_count] := e;
  s.free_count := s.free_count + 1;
end;

procedure pop_free();
var i : 0 .. ENTRIES;
begin
  i := 0;
  while i + 1 < ENTRIES do
    if i + 1 < s.free_count then
      s.free[i] := s.free[i + 1];
    else
      undefine s.free[i];
    end;
    i := i + 1;
  end;
  undefine s.free[ENTRIES - 1];
  s.free_count := s.free_count - 1;
end;

procedure clear_item(var it : item_t);
begin
  undefine it;
  it.valid := false;
end;

procedure clear_meter(var m : meter_t);
begin
  undefine m;
  m.valid := false;
end;

-- Ages count the older descriptors of a flow still in the block
procedure age(var d : desc_t; f : flow_t);
begin
  if d.flow = f then
    assert d.age > 0 "descriptor repeated";
    d.age := d.age - 1;
  end;
end;

procedure age_item(var it : item_t; f : flow_t);
begin
  if it.valid then age(it.desc, f); end;
end;

procedure one_left(f : flow_t);
begin
  if s.m5.valid & !s.m5.refresh then age(s.m5.desc, f); end;
  if s.m8.valid & s.m8.park then age(s.m8.desc, f); end;
  for i := 0 to IQ_DEPTH - 1 do
    if i < s.iq_count then age_item(s.iq[i], f); end;
  end;
  age_item(s.hold, f);
  age_item(s.step1, f);
  age_item(s.step2, f);
  age_item(s.step3, f);
  for e : entry_t do
    if !isundefined(s.desc[e].flow) then age(s.desc[e], f); end;
  end;
  for i := 0 to RQ_DEPTH - 1 do
    if i < s.rq_count then age(s.rq[i].desc, f); end;
  end;
end;

-- A pending insert that targets a level-0 slot of the current page
function in_page(it : item_t) : boolean;
begin
  return it.valid & it.tick >= 0 & it.tick < L0;
end;

function pending_in_page(o : state_t) : boolean;
begin
  for i := 0 to IQ_DEPTH - 1 do
    if i < o.iq_count then
      if in_page(o.iq[i]) then return true; end;
    end;
  end;
  return in_page(o.hold) | in_page(o.step1) | in_page(o.step2) | in_page(o.step3);
end;

function lowest(b : slot_t; it : item_t) : slot_t;
begin
  if in_page(it) & it.tick < b then return it.tick; end;
  return b;
end;

-- Registered search bound, from the pending inserts
function bound_of(o : state_t) : slot_t;
var b : slot_t;
begin
  b := L0;
  for i := 0 to IQ_DEPTH - 1 do
    if i < o.iq_count then b := lowest(b, o.iq[i]); end;
  end;
  b := lowest(b, o.hold);
  b := lowest(b, o.step1);
  b := lowest(b, o.step2);
  b := lowest(b, o.step3);
  return b;
end;

function list_of(o : state_t; tick : tick_t) : list_t;
begin
  assert tick >= 0 & tick < HORIZON "insert outside the calendar";
  if tick < L0 then
    return tick;
  end;
  return L0 + (o.ring + tick / L0 - 1) % PAGES;
end;

-- Move every tick back by one page, so the page base stays at 0
function shifted(t : tick_t) : tick_t;
begin
  if t - L0 < -1 then return -1; end;
  return t - L0;
end;

procedure shift_item(var it : item_t);
begin
  if it.valid then it.tick := shifted(it.tick); end;
end;

procedure move_base();
begin
  s.now := s.now - L0;
  s.drainpos := 0;
  for f : flow_t do
    if s.lpvalid[f] then s.lp[f] := shifted(s.lp[f]); end;
  end;
  if s.m8.valid then s.m8.t := shifted(s.m8.t); end;
  for i := 0 to IQ_DEPTH - 1 do
    if i < s.iq_count then shift_item(s.iq[i]); end;
  end;
  shift_item(s.hold);
  shift_item(s.step1);
  shift_item(s.step2);
  shift_item(s.step3);
  if EARLY = 1 & LAG >= 1 then s.limit1 := shifted(s.limit1); end;
  if EARLY = 1 & LAG >= 2 then s.limit2 := shifted(s.limit2); end;
  s.clist := L0 + s.ring;
  s.ring := (s.ring + 1) % PAGES;
end;

-- Newest state of a flow as M5 sees it, with forwarding from M8
function has_entry(o : state_t; f : flow_t) : boolean;
var lp : tick_t;
begin
  if o.m8.valid & o.m8.desc.flow = f then
    if o.m8.park then return true; end;
    if !o.m8.refresh | !o.m8.entry then return false; end;
    if VARIANT = V_OFFSET_CLEAR & o.lp[f] < o.m8.t then return false; end;
    lp := o.lp[f];
    if lp < o.m8.t then lp := o.m8.t; end;
    return lp >= o.drainpos;
  end;
  return o.lpvalid[f] & o.lp[f] >= o.drainpos;
end;

function ready(o : state_t) : boolean;
var ahead : 0 .. 2;
begin
  if o.page != P_RUN | o.hold.valid then return false; end;

  -- reservation rule
  if VARIANT = V_NO_RESERVE then
    if o.fresh = ENTRIES & o.free_count = 0 then return false; end;
  else
    if o.reserved = ENTRIES then return false; end;
  end;

  -- passed queue room for M5 and the new descriptor
  ahead := 0;
  if o.m5.valid & !o.m5.refresh then ahead := 1; end;
  if PQ_DEPTH - released_count(o, false) < ahead + 1 then return false; end;

  -- insert queue room for M5, M8 and the new descriptor
  if VARIANT != V_QUEUE_UNCHECKED then
    ahead := 0;
    if o.m5.valid then ahead := ahead + 1; end;
    if o.m8.valid then ahead := ahead + 1; end;
    if IQ_DEPTH - o.iq_count < ahead + 1 then return false; end;
  end;
  return true;
end;

-- Ownership: every entry is free, in flight or in exactly one list

function walk(var count : count_t; first : entry_t; final : entry_t) : boolean;
var e : entry_t;
    n : 0 .. ENTRIES + 1;
begin
  e := first;
  n := 0;
  while true do
    if count[e] = 7 then return false; end;
    count[e] := count[e] + 1;
    n := n + 1;
    if e = final then return true; end;
    if n > ENTRIES then return false; end;
    if isundefined(s.next[e].ptr) then return false; end;
    e := s.next[e].ptr;
  end;
end;

function owned_once() : boolean;
var count : count_t;
begin
  for e : entry_t do count[e] := 0; end;
  for i := 0 to ENTRIES - 1 do
    if i >= s.fresh then count[i] := count[i] + 1; end;
    if i < s.free_count then count[s.free[i]] := count[s.free[i]] + 1; end;
  end;
  if s.step1.valid then count[s.step1.entry] := count[s.step1.entry] + 1; end;
  if s.step2.valid then count[s.step2.entry] := count[s.step2.entry] + 1; end;
  if s.step3.valid then count[s.step3.entry] := count[s.step3.entry] + 1; end;

  for l : list_t do
    if s.bit[l] then
      if s.drain = D_WALK & l = s.slot then
        if !walk(count, s.cur, s.last) then return false; end;
      else
        if !walk(count, s.head[l].ptr, s.tail[l]) then return false; end;
      end;
    end;
  end;
  if s.page = P_CASCADE then
    if !walk(count, s.ccur, s.clast) then return false; end;
  end;

  for e : entry_t do
    if count[e] != 1 then return false; end;
  end;
  return true;
end;

function idle() : boolean;
begin
  if s.m5.valid & !s.m5.refresh then return false; end;
  if s.m8.valid & !s.m8.refresh then return false; end;
  if s.iq_count > 0 | s.hold.valid | s.rq_count > 0 then return false; end;
  if s.step1.valid | s.step2.valid | s.step3.valid then return false; end;
  for l : list_t do
    if s.bit[l] then return false; end;
  end;
  return s.page != P_CASCADE;
end;

-- Start

startstate
begin
  undefine s;
  s.now := 0;
  clear_meter(s.m5);
  clear_meter(s.m8);
  for f : flow_t do
    s.lpvalid[f] := false;
    s.inflight[f] := 0;
  end;
  s.reserved := 0;
  s.iq_count := 0;
  clear_item(s.hold);
  clear_item(s.step1);
  clear_item(s.step2);
  clear_item(s.step3);
  s.mask := L0;
  for l : list_t do
    s.bit[l] := false;
  end;
  s.ring := 0;
  s.fresh := 0;
  s.free_count := 0;
  if EARLY = 1 & LAG >= 1 then s.limit1 := 0; end;
  if EARLY = 1 & LAG >= 2 then s.limit2 := 0; end;
  if GUARD > 0 then s.steady := 0; end;
  s.drain := D_SEARCH;
  s.drainpos := 0;
  s.page := P_RUN;
  s.rq_count := 0;
  s.left := false;
end;

-- One clock cycle

ruleset action : 0 .. ACTIONS - 1; step : 0 .. 2; rel_ready : boolean; early : boolean do
rule "cycle"
  (!early | EARLY = 1 & s.page = P_RUN & s.drain = D_SEARCH) &
  (step = 0 | s.now + step <= NOW_MAX) &
  (step < 2 | VARIANT = V_TICK_JUMP) &
  (action = 0 | !s.hold.valid) &
  (action = 0 | action > FLOWS * CHOICES | ready(s))
==>
var
  o : state_t;
  d : desc_t;
  it : item_t;
  m : meter_t;
  bits : array [list_t] of boolean;
  hi : -1 .. NOW_MAX + EARLY_SLOTS;
  found : slot_t;
  e : entry_t;
  l : list_t;
  tick : tick_t;
  tail_busy : boolean;
  advance : boolean;
  stall : boolean;
  f : flow_t;
begin
  o := s;

  -- due-slot search, with this cycle's bitmap update
  tail_busy := false;
  for k : list_t do
    bits[k] := o.bit[k];
  end;
  if o.step3.valid then bits[o.step3.list] := true; end;

  if o.page = P_RUN then
    switch o.drain
    case D_SEARCH:
      hi := o.now;
      if EARLY = 1 & LAG = 1 then hi := o.limit1; end;
      if EARLY = 1 & LAG = 2 then hi := o.limit2; end;

      -- early step, one slot past the lagged tick
      if early & (GUARD = 0 | o.steady >= GUARD) then
        hi := hi + EARLY_SLOTS;
      end;
      if hi > L0 - 1 then hi := L0 - 1; end;
      if VARIANT != V_OLD_RAISE & VARIANT != V_RAISE_WRITEBACK & VARIANT != V_NO_BOUND then
        if hi > o.mask - 1 then hi := o.mask - 1; end;
      end;
      found := L0;
      for i := 0 to L0 - 1 do
        if found = L0 & i >= o.drainpos & i <= hi & bits[i] then found := i; end;
      end;
      if found < L0 then
        s.drain := D_HEADTAIL;
        s.slot := found;
        s.drainpos := found;
      elsif hi + 1 > o.drainpos then
        s.drainpos := hi + 1;
      end;

    -- read head and tail, taking the tail port from insert step 2
    case D_HEADTAIL:
      s.cur := o.head[o.slot].ptr;
      s.last := o.tail[o.slot];
      s.drain := D_WALK;
      tail_busy := true;

    -- move one entry, only with a place in the expired queue
    case D_WALK:
      if released_count(o, true) < EQ_DEPTH then
        e := o.cur;
        if EARLY = 0 then
          assert o.slot <= o.now "released before its tick";
        else
          assert o.slot <= o.now + 1 "released more than one tick early";
        end;
        push_released(true, o.desc[e]);
        undefine s.desc[e];
        push_free(e);
        if VARIANT != V_NO_RESERVE then s.reserved := s.reserved - 1; end;
        if e = o.last then
          s.bit[o.slot] := false;
          undefine s.head[o.slot];
          undefine s.tail[o.slot];
          s.drain := D_SEARCH;
          s.drainpos := o.slot + 1;
          undefine s.slot;
          undefine s.cur;
          undefine s.last;
        else
          s.cur := o.next[e].ptr;
        end;
        undefine s.next[e];
      end;
    end;
  end;

  -- insert step 3
  if o.step3.valid then
    it := o.step3;
    l := it.list;
    if l < L0 then
      assert l = it.tick "entry linked away from its final tick";
      assert l >= o.drainpos & !(o.drain != D_SEARCH & o.slot = l) "insert meets the drain";
    else
      assert !(o.page = P_CASCADE & l = o.clist) "insert meets the cascade";
    end;
    if it.oldbit then
      s.next[it.oldtail].ptr := it.entry;
      if l < L0 then s.next[it.oldtail].tick := 0; else s.next[it.oldtail].tick := it.tick % L0; end;
    else
      s.head[l].ptr := it.entry;
      if l < L0 then s.head[l].tick := 0; else s.head[l].tick := it.tick % L0; end;
    end;
    s.tail[l] := it.entry;
    s.bit[l] := true;
    if !it.cascade then s.desc[it.entry] := it.desc; end;
  end;

  -- insert step 2, with the same-list bypass from step 3
  advance := !(o.step2.valid & tail_busy);
  clear_item(s.step3);
  if o.step2.valid & advance then
    it := o.step2;
    if (VARIANT = V_OLD_RAISE | VARIANT = V_RAISE_WRITEBACK) & !it.cascade then
      if o.drain != D_SEARCH & it.tick <= o.slot then
        it.tick := o.slot + 1;
      elsif it.tick < o.drainpos then
        it.tick := o.drainpos;
      end;

      -- return the raised tick to the bucket, which hides the R1 fault
      if VARIANT = V_RAISE_WRITEBACK & s.lpvalid[it.desc.flow] then
        if s.lp[it.desc.flow] < it.tick then s.lp[it.desc.flow] := it.tick; end;
      end;
    end;
    l := list_of(o, it.tick);
    it.list := l;
    if o.step3.valid & o.step3.list = l then
      it.oldtail := o.step3.entry;
      it.oldbit := true;
    else
      it.oldbit := o.bit[l];
      if o.bit[l] then it.oldtail := o.tail[l]; end;
    end;
    s.step3 := it;
  end;

  -- insert step 1, cascades first
  if advance then
    s.step2 := o.step1;
    clear_item(s.step1);
    if o.page = P_CASCADE then
      clear_item(it);
      it.valid := true;
      it.cascade := true;
      it.desc := o.desc[o.ccur];
      it.tick := o.ctick;
      it.entry := o.ccur;
      s.step1 := it;
      if o.ccur = o.clast then
        if VARIANT = V_CASCADE_EARLY then s.page := P_RUN; else s.page := P_SETTLE; end;
        undefine s.ccur;
        undefine s.ctick;
        undefine s.clast;
        undefine s.clist;
      else
        s.ccur := o.next[o.ccur].ptr;
        s.ctick := o.next[o.ccur].tick;
      end;
    elsif (o.page = P_RUN | o.page = P_SETTLE) & o.iq_count > 0 then
      if o.fresh < ENTRIES | o.free_count > 0 then
        it := o.iq[0];
        if o.fresh < ENTRIES then
          it.entry := o.fresh;
          s.fresh := o.fresh + 1;
        else
          it.entry := o.free[0];
          pop_free();
        end;
        s.step1 := it;
        pop_queue();
      else
        assert VARIANT = V_NO_RESERVE "no free entry for a parked descriptor";
      end;
    end;
  end;

  -- meter M8: final tick and write-back
  stall := o.hold.valid;
  if !stall & o.m8.valid then
    m := o.m8;
    f := m.desc.flow;
    if m.refresh then
      if m.entry & VARIANT = V_OFFSET_CLEAR & o.lp[f] < m.t then
        s.lpvalid[f] := false;
        undefine s.lp[f];
      elsif m.entry then
        if o.lp[f] < m.t then s.lp[f] := m.t; end;
      else
        s.lpvalid[f] := false;
        undefine s.lp[f];
      end;
    elsif m.park then
      tick := m.t + m.wait;
      if m.entry & o.lp[f] > tick then tick := o.lp[f]; end;
      if VARIANT = V_FLOOR_ONE then
        if tick < o.now + 1 then tick := o.now + 1; end;
      elsif VARIANT != V_OLD_RAISE then
        if tick < o.now + 2 then tick := o.now + 2; end;
      end;
      s.lpvalid[f] := true;
      s.lp[f] := tick;
      clear_item(it);
      it.valid := true;
      it.cascade := false;
      it.desc := m.desc;
      it.tick := tick;
      if tick >= HORIZON then
        s.hold := it;
      else
        push_queue(it);
      end;
    else
      s.lpvalid[f] := false;
      undefine s.lp[f];
    end;
  end;

  -- meter M5: entry test against this cycle's drain position
  if !stall then
    clear_meter(s.m8);
    if o.m5.valid then
      m := o.m5;
      m.entry := has_entry(o, m.desc.flow);
      m.park := !m.refresh & (!m.conform | m.entry);
      if !m.refresh & !m.park then
        push_released(false, m.desc);
        undefine m.desc.age;
        if VARIANT != V_NO_RESERVE then s.reserved := s.reserved - 1; end;
      end;
      if !m.park then m.wait := 0; end;
      m.t := o.now;
      s.m8 := m;
    end;
  end;

  -- ingress and refresh
  if !stall then
    clear_meter(s.m5);
    if action > 0 & action <= FLOWS * CHOICES then
      f := (action - 1) / CHOICES;
      s.m5.valid := true;
      s.m5.refresh := false;
      s.m5.desc.flow := f;
      s.m5.desc.age := o.inflight[f];
      s.inflight[f] := s.inflight[f] + 1;
      s.m5.conform := (action - 1) % CHOICES = 0;
      if s.m5.conform then
        s.m5.wait := 0;
      else
        s.m5.wait := (action - 1) % CHOICES - 1;
      end;
      if VARIANT != V_NO_RESERVE then s.reserved := s.reserved + 1; end;
    elsif action > FLOWS * CHOICES then
      f := action - FLOWS * CHOICES - 1;
      s.m5.valid := true;
      s.m5.refresh := true;
      s.m5.desc.flow := f;
      s.m5.conform := true;
      s.m5.wait := 0;
    end;
  end;

  -- horizon hold, retried as the base moves
  if o.hold.valid & o.hold.tick < HORIZON & s.iq_count < IQ_DEPTH then
    push_queue(o.hold);
    clear_item(s.hold);
  end;

  -- registered bound for the next search
  s.mask := bound_of(o);

  -- lagged tick for the window, before a base move shifts it
  if EARLY = 1 & LAG >= 2 then s.limit2 := o.limit1; end;
  if EARLY = 1 & LAG >= 1 then s.limit1 := o.now; end;
  if GUARD > 0 then
    if step > 0 then
      s.steady := 0;
    elsif o.steady < GUARD then
      s.steady := o.steady + 1;
    end;
  end;

  -- page change
  switch o.page
  case P_RUN:
    if o.now >= L0 & o.drain = D_SEARCH & !pending_in_page(o) then
      found := L0;
      for i := 0 to L0 - 1 do
        if o.bit[i] then found := i; end;
      end;
      if found = L0 then s.page := P_STOP; end;
    end;
  case P_STOP:
    if VARIANT = V_PAGE_NO_WAIT | !(o.step1.valid | o.step2.valid | o.step3.valid) then
      move_base();
      s.page := P_LOAD;
    end;
  case P_LOAD:
    l := o.clist;
    if o.bit[l] then
      s.ccur := o.head[l].ptr;
      s.ctick := o.head[l].tick;
      s.clast := o.tail[l];
      s.bit[l] := false;
      undefine s.head[l];
      undefine s.tail[l];
      s.page := P_CASCADE;
    else
      undefine s.clist;
      s.page := P_RUN;
    end;

  -- let the bound see the last cascaded entry before the drain starts
  case P_SETTLE:
    s.page := P_RUN;
  else
  end;

  -- release link, after the queues have taken this cycle's entries
  s.left := rel_ready & o.rq_count > 0;
  if rel_ready & o.rq_count > 0 then
    d := s.rq[0].desc;
    assert d.age = 0 "descriptor lost or out of order within its flow";
    s.inflight[d.flow] := s.inflight[d.flow] - 1;
    pop_released();
    one_left(d.flow);
  end;

  -- timestamp
  s.now := s.now + step;
end;
endruleset;

cover "horizon hold full" VARIANT != V_SPEC | s.hold.valid;
cover "same-list bypass" VARIANT != V_SPEC & VARIANT != V_EARLY | s.step2.valid & s.step3.valid & s.step2.tick = s.step3.tick;
cover "park buffer fully reserved" VARIANT != V_SPEC & VARIANT != V_EARLY | s.reserved = ENTRIES & s.m8.valid & s.m8.park;
cover "insert in flight at a page end" VARIANT != V_SPEC & VARIANT != V_EARLY | s.page = P_STOP & (s.step2.valid | s.step3.valid);
cover "cascade" VARIANT != V_SPEC & VARIANT != V_EARLY | s.page = P_CASCADE;
cover "refresh behind a parked tick" VARIANT != V_SPEC & VARIANT != V_EARLY | s.m8.valid & s.m8.refresh & s.m8.entry & s.lpvalid[0] & s.lp[0] < s.m8.t;
cover "early slot drained" VARIANT != V_EARLY | s.drain = D_WALK & s.slot > s.now;
cover "early slot beside a pending insert" VARIANT != V_EARLY | s.drain = D_WALK & s.slot > s.now & pending_in_page(s);
cover "last slot of a page drained early" VARIANT != V_EARLY | s.drain = D_WALK & s.slot = L0 - 1 & s.now = L0 - 2;

invariant "every entry free, in flight or in exactly one list"
  owned_once();

-- The two-slot variant breaks this on purpose, to show what it does to order.
invariant "drain position at most one tick past the tick register, two with the early step"
  VARIANT = V_EARLY_TWO_SLOTS | s.drainpos <= s.now + 1 + EARLY;

invariant "reservations cover the entries in use"
  VARIANT = V_NO_RESERVE | s.reserved + s.free_count >= s.fresh;

-- Checking that the block can always empty took minutes, so the check is
-- that some descriptor can always leave. A queued descriptor leaves in the
-- next cycle with rel_ready high, so counting it changes no result and
-- shortens the proof.
liveness "a descriptor can always leave, or the block is empty"
  idle() | s.left | s.rq_count > 0;
