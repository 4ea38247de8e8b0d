-- Entry and ordering protocol

const
  VARIANT : 0;

  V_SPEC : 0;
  V_OLD_RAISE : 1;
  V_STALE_RAISE : 2;
  V_NO_RESERVE : 3;
  V_PAGE_NO_WAIT : 4;
  V_OFFSET_CLEAR : 5;

  L0 : 2;
  PAGES : 1;
  HORIZON : L0 * (PAGES + 1);
  LISTS : L0 + PAGES;
  -- The old park-buffer rule fails only with more descriptors in flight
  -- than entries, so that variant runs with one entry.
  ENTRIES : (VARIANT = V_NO_RESERVE) ? 1 : 2;
  FLOWS : 2;
  AGE_MAX : 6;
  METER_DEPTH : 2;
  IQ_DEPTH : 2;
  RQ_DEPTH : 3;
  WAIT_MAX : 2;
  NOW_MAX : L0 + 1;
  TICK_MAX : NOW_MAX + WAIT_MAX;

type
  tick_t : -1 .. TICK_MAX;
  now_t : 0 .. NOW_MAX;
  pos_t : 0 .. L0;
  entry_t : 0 .. ENTRIES - 1;
  count_t : 0 .. ENTRIES;
  flow_t : 0 .. FLOWS - 1;
  age_t : 0 .. AGE_MAX;
  list_t : 0 .. LISTS - 1;
  wait_t : 0 .. WAIT_MAX;

  desc_t : record
    flow : flow_t;
    age : age_t;
  end;

  -- descriptor between the meter's decision and its final tick
  metered_t : record
    desc : desc_t;
    refresh : boolean;
    park : boolean;
    entry : boolean;
    wait : wait_t;
    t : tick_t;
  end;

  -- park message from the meter to the calendar
  park_t : record
    valid : boolean;
    desc : desc_t;
    tick : tick_t;
  end;

  -- insert between list choice and list write
  link_t : record
    valid : boolean;
    desc : desc_t;
    tick : tick_t;
    entry : entry_t;
    list : list_t;
    cascade : boolean;
  end;

  drain_t : enum { D_IDLE, D_BUSY };
  page_t : enum { P_RUN, P_STOP, P_CASCADE };

  state_t : record
    now : now_t;

    -- meter
    meter : array [0 .. METER_DEPTH - 1] of metered_t;
    meter_count : 0 .. METER_DEPTH;
    lpvalid : array [flow_t] of boolean;
    lp : array [flow_t] of tick_t;
    inflight : array [flow_t] of 0 .. AGE_MAX + 1;
    reserved : count_t;

    -- calendar
    iq : array [0 .. IQ_DEPTH - 1] of park_t;
    iq_count : 0 .. IQ_DEPTH;
    hold : park_t;
    link : link_t;
    lists : array [list_t] of array [0 .. ENTRIES - 1] of entry_t;
    length : array [list_t] of count_t;
    within : array [entry_t] of 0 .. L0 - 1;
    desc : array [entry_t] of desc_t;
    used : array [entry_t] of boolean;
    ring : 0 .. PAGES - 1;
    page : page_t;

    -- drain and its copy in the old insert path
    drain : drain_t;
    drainpos : pos_t;
    slot : 0 .. L0 - 1;
    seen_pos : pos_t;

    -- release, merged oldest first
    rq : array [0 .. RQ_DEPTH - 1] of desc_t;
    rq_count : 0 .. RQ_DEPTH;
  end;

var
  s : state_t;

-- Shared functions

procedure send_release(d : desc_t);
begin
  assert s.rq_count < RQ_DEPTH "release queue overflow";
  s.rq[s.rq_count] := d;
  s.rq_count := s.rq_count + 1;
end;

procedure pop_list(l : list_t);
var i : 0 .. ENTRIES;
begin
  i := 0;
  while i + 1 < ENTRIES do
    if i + 1 < s.length[l] then
      s.lists[l][i] := s.lists[l][i + 1];
    else
      undefine s.lists[l][i];
    end;
    i := i + 1;
  end;
  undefine s.lists[l][ENTRIES - 1];
  s.length[l] := s.length[l] - 1;
end;

-- Ages count the older descriptors of a flow still in the block
procedure age(var d : desc_t; f : flow_t);
begin
  if d.flow = f then
    if d.age = 0 then error "descriptor repeated"; end;
    d.age := d.age - 1;
  end;
end;

procedure one_left(f : flow_t);
begin
  for i := 0 to METER_DEPTH - 1 do
    if i < s.meter_count & s.meter[i].park then age(s.meter[i].desc, f); end;
  end;
  for i := 0 to IQ_DEPTH - 1 do
    if i < s.iq_count then age(s.iq[i].desc, f); end;
  end;
  if s.hold.valid then age(s.hold.desc, f); end;
  if s.link.valid then age(s.link.desc, f); end;
  for e : entry_t do
    if s.used[e] & !isundefined(s.desc[e].flow) then age(s.desc[e], f); end;
  end;
  for i := 0 to RQ_DEPTH - 1 do
    if i < s.rq_count then age(s.rq[i], f); end;
  end;
end;

function free_entries() : count_t;
var n : count_t;
begin
  n := 0;
  for e : entry_t do
    if !s.used[e] then n := n + 1; end;
  end;
  return n;
end;

function pending_below(b : pos_t; p : park_t) : pos_t;
begin
  if p.valid & p.tick >= 0 & p.tick < b then return p.tick; end;
  return b;
end;

-- Lowest level-0 slot that a pending insert targets
function bound() : pos_t;
var b : pos_t;
begin
  b := L0;
  for i := 0 to IQ_DEPTH - 1 do
    if i < s.iq_count then b := pending_below(b, s.iq[i]); end;
  end;
  b := pending_below(b, s.hold);
  if s.link.valid & s.link.tick >= 0 & s.link.tick < b then b := s.link.tick; end;
  return b;
end;

function has_entry(f : flow_t) : boolean;
var found : boolean;
    entry : boolean;
begin
  found := false;
  for i := 0 to METER_DEPTH - 1 do
    if i < s.meter_count then
      if s.meter[i].desc.flow = f then
        found := true;
        entry := s.meter[i].park | (s.meter[i].refresh & s.meter[i].entry);
      end;
    end;
  end;
  if found then return entry; end;
  return s.lpvalid[f] & s.lp[f] >= s.drainpos;
end;

function list_of(tick : tick_t) : list_t;
begin
  assert tick >= 0 & tick < HORIZON "park outside the calendar";
  if tick < L0 then return tick; end;
  return L0 + (s.ring + tick / L0 - 1) % PAGES;
end;

function shifted(t : tick_t) : tick_t;
begin
  if t - L0 < -1 then return -1; end;
  return t - L0;
end;

function idle() : boolean;
begin
  if s.meter_count > 0 | s.iq_count > 0 | s.hold.valid | s.link.valid | s.rq_count > 0 then
    return false;
  end;
  for l : list_t do
    if s.length[l] > 0 then return false; end;
  end;
  return s.page = P_RUN;
end;

function owned_once() : boolean;
var count : array [entry_t] of 0 .. ENTRIES + 1;
begin
  for e : entry_t do
    count[e] := 0;
    if !s.used[e] then count[e] := 1; end;
  end;
  if s.link.valid then count[s.link.entry] := count[s.link.entry] + 1; end;
  for l : list_t do
    for i := 0 to ENTRIES - 1 do
      if i < s.length[l] then
        if count[s.lists[l][i]] > ENTRIES then return false; end;
        count[s.lists[l][i]] := count[s.lists[l][i]] + 1;
      end;
    end;
  end;
  for e : entry_t do
    if count[e] != 1 then return false; end;
  end;
  return true;
end;

-- Start

startstate
begin
  undefine s;
  s.now := 0;
  s.meter_count := 0;
  for f : flow_t do
    s.lpvalid[f] := false;
    s.inflight[f] := 0;
  end;
  s.reserved := 0;
  s.iq_count := 0;
  s.hold.valid := false;
  s.link.valid := false;
  for l : list_t do
    s.length[l] := 0;
  end;
  for e : entry_t do
    s.used[e] := false;
  end;
  s.ring := 0;
  s.page := P_RUN;
  s.drain := D_IDLE;
  s.drainpos := 0;
  s.seen_pos := 0;
  s.rq_count := 0;
end;

-- Timestamp

rule "tick"
  s.now < NOW_MAX
==>
begin
  s.now := s.now + 1;
end;

-- Meter decision at M5, pass goes straight to release

ruleset f : flow_t; conform : boolean; wait : wait_t do
rule "descriptor"
  s.page = P_RUN & !s.hold.valid & s.meter_count < METER_DEPTH &
  (conform -> wait = 0) &
  (VARIANT = V_NO_RESERVE | s.reserved < ENTRIES) &
  (VARIANT != V_NO_RESERVE | free_entries() > 0) &
  s.iq_count + s.meter_count < IQ_DEPTH &
  s.rq_count < RQ_DEPTH
==>
var m : metered_t;
begin
  m.desc.flow := f;
  m.desc.age := s.inflight[f];
  s.inflight[f] := s.inflight[f] + 1;
  m.refresh := false;
  m.entry := has_entry(f);
  m.park := !conform | m.entry;
  m.wait := wait;
  m.t := s.now;
  if m.park then
    if VARIANT != V_NO_RESERVE then s.reserved := s.reserved + 1; end;
  else
    send_release(m.desc);
    undefine m.desc.age;
  end;
  s.meter[s.meter_count] := m;
  s.meter_count := s.meter_count + 1;
end;

rule "refresh"
  !s.hold.valid & s.meter_count < METER_DEPTH
==>
var m : metered_t;
begin
  undefine m;
  m.desc.flow := f;
  m.refresh := true;
  m.entry := has_entry(f);
  m.park := false;
  m.wait := 0;
  m.t := s.now;
  s.meter[s.meter_count] := m;
  s.meter_count := s.meter_count + 1;
end;
endruleset;

-- Meter final tick at M8 and bucket write-back

rule "final tick"
  s.meter_count > 0 & !s.hold.valid
==>
var m : metered_t;
    f : flow_t;
    tick : tick_t;
    p : park_t;
begin
  m := s.meter[0];
  f := m.desc.flow;
  for i := 0 to METER_DEPTH - 2 do
    s.meter[i] := s.meter[i + 1];
  end;
  undefine s.meter[METER_DEPTH - 1];
  s.meter_count := s.meter_count - 1;

  if m.refresh & !s.lpvalid[f] then
    undefine s.lp[f];
  elsif m.refresh then
    if m.entry & s.lp[f] < m.t then
      if VARIANT = V_OFFSET_CLEAR then
        s.lpvalid[f] := false;
        undefine s.lp[f];
      else
        s.lp[f] := m.t;
      end;
    elsif !m.entry then
      s.lpvalid[f] := false;
      undefine s.lp[f];
    end;
  elsif m.park then
    tick := m.t + m.wait;
    if m.entry & s.lpvalid[f] then
      if s.lp[f] > tick then tick := s.lp[f]; end;
    end;
    if VARIANT != V_OLD_RAISE & VARIANT != V_STALE_RAISE & tick < s.now + 2 then
      tick := s.now + 2;
    end;
    s.lpvalid[f] := true;
    s.lp[f] := tick;
    p.valid := true;
    p.desc := m.desc;
    p.tick := tick;
    if tick >= HORIZON then
      s.hold := p;
    else
      assert s.iq_count < IQ_DEPTH "insert queue overflow";
      s.iq[s.iq_count] := p;
      s.iq_count := s.iq_count + 1;
    end;
  else
    s.lpvalid[f] := false;
    undefine s.lp[f];
  end;
end;

-- Insert: take an entry and choose the list

rule "choose list"
  s.page = P_RUN & s.iq_count > 0 & !s.link.valid &
  (VARIANT != V_NO_RESERVE | free_entries() > 0)
==>
var p : park_t;
    e : entry_t;
    found : boolean;
begin
  p := s.iq[0];
  for i := 0 to IQ_DEPTH - 2 do
    s.iq[i] := s.iq[i + 1];
  end;
  undefine s.iq[IQ_DEPTH - 1];
  s.iq_count := s.iq_count - 1;

  found := false;
  for k : entry_t do
    if !found & !s.used[k] then
      e := k;
      found := true;
    end;
  end;
  assert found "no free entry for a parked descriptor";
  s.used[e] := true;

  -- old design: raise against the drain position that the insert path last saw
  if VARIANT = V_STALE_RAISE & p.tick < s.seen_pos then
    p.tick := s.seen_pos;
  end;

  s.link.valid := true;
  s.link.desc := p.desc;
  s.link.tick := p.tick;
  s.link.entry := e;
  s.link.list := list_of(p.tick);
  s.link.cascade := false;
end;

-- Insert: write the list

rule "write list"
  s.link.valid
==>
var l : list_t;
begin
  -- old design: raise against the live drain position as the list is written
  if VARIANT = V_OLD_RAISE & !s.link.cascade & s.link.tick < L0 then
    if s.link.tick < s.drainpos then s.link.tick := s.drainpos; end;
    if s.drain = D_BUSY & s.link.tick = s.slot then s.link.tick := s.slot + 1; end;
    s.link.list := list_of(s.link.tick);
  end;

  l := s.link.list;
  if l < L0 then
    if l != s.link.tick then error "unexpected link: list chosen against another page base"; end;
    if l < s.drainpos | (s.drain = D_BUSY & l = s.slot) then
      error "unexpected link: slot already passed or being drained";
    end;
  else
    if s.link.tick < L0 then error "unexpected link: level-1 list after its cascade"; end;
    s.within[s.link.entry] := s.link.tick % L0;
  end;
  s.lists[l][s.length[l]] := s.link.entry;
  s.length[l] := s.length[l] + 1;
  if !s.link.cascade then s.desc[s.link.entry] := s.link.desc; end;
  undefine s.link;
  s.link.valid := false;
end;

-- Drain: due-slot search below every pending insert

rule "search"
  s.page = P_RUN & s.drain = D_IDLE
==>
var hi : -1 .. NOW_MAX;
    found : boolean;
begin
  hi := s.now;
  if hi > L0 - 1 then hi := L0 - 1; end;
  if VARIANT != V_OLD_RAISE & VARIANT != V_STALE_RAISE & hi > bound() - 1 then
    hi := bound() - 1;
  end;
  found := false;
  for i := 0 to L0 - 1 do
    if !found & i >= s.drainpos & i <= hi & s.length[i] > 0 then
      found := true;
      s.slot := i;
      s.drainpos := i;
      s.drain := D_BUSY;
    end;
  end;
  if !found & hi + 1 > s.drainpos then
    s.drainpos := hi + 1;
  end;
end;

-- Drain: release the head of the slot

rule "expire"
  s.drain = D_BUSY & s.rq_count < RQ_DEPTH
==>
var e : entry_t;
    l : list_t;
begin
  l := s.slot;
  e := s.lists[l][0];
  if !s.used[e] then error "unexpected expire: entry is free"; end;
  if s.slot > s.now then error "unexpected expire: slot not yet due"; end;
  send_release(s.desc[e]);
  undefine s.desc[e];
  s.used[e] := false;
  if VARIANT != V_NO_RESERVE then s.reserved := s.reserved - 1; end;
  pop_list(l);
  if s.length[l] = 0 then
    undefine s.slot;
    s.drain := D_IDLE;
    s.drainpos := l + 1;
  end;
end;

-- Old insert path: its copy of the drain position arrives late

rule "drain position copy"
  VARIANT = V_STALE_RAISE & s.seen_pos != s.drainpos
==>
begin
  s.seen_pos := s.drainpos;
end;

-- Release link, order checked within each flow

rule "release"
  s.rq_count > 0
==>
var d : desc_t;
begin
  d := s.rq[0];
  if d.age != 0 then error "unexpected release: out of order within a flow"; end;
  s.inflight[d.flow] := s.inflight[d.flow] - 1;
  for i := 0 to RQ_DEPTH - 2 do
    s.rq[i] := s.rq[i + 1];
  end;
  undefine s.rq[RQ_DEPTH - 1];
  s.rq_count := s.rq_count - 1;
  one_left(d.flow);
end;

-- Page end: stop the insert queue

rule "page end"
  s.page = P_RUN & s.now >= L0 & s.drain = D_IDLE & bound() = L0 &
  forall i : 0 .. L0 - 1 do s.length[i] = 0 endforall
==>
begin
  s.page := P_STOP;
end;

-- Page change: move the base once no insert is in flight

rule "move base"
  s.page = P_STOP & (VARIANT = V_PAGE_NO_WAIT | !s.link.valid)
==>
begin
  s.now := s.now - L0;
  s.drainpos := 0;
  s.seen_pos := 0;
  for f : flow_t do
    if s.lpvalid[f] then s.lp[f] := shifted(s.lp[f]); end;
  end;
  for i := 0 to METER_DEPTH - 1 do
    if i < s.meter_count then s.meter[i].t := shifted(s.meter[i].t); end;
  end;
  for i := 0 to IQ_DEPTH - 1 do
    if i < s.iq_count then s.iq[i].tick := shifted(s.iq[i].tick); end;
  end;
  if s.link.valid then s.link.tick := shifted(s.link.tick); end;
  s.page := P_CASCADE;

  if s.hold.valid then s.hold.tick := shifted(s.hold.tick); end;
end;

-- Horizon hold: enter the queue as its youngest entry once the tick fits

rule "hold to queue"
  s.hold.valid & s.hold.tick < HORIZON & s.iq_count < IQ_DEPTH
==>
begin
  s.iq[s.iq_count] := s.hold;
  s.iq_count := s.iq_count + 1;
  undefine s.hold;
  s.hold.valid := false;
end;

-- Cascade: one level-1 entry at a time into its level-0 slot

rule "cascade"
  s.page = P_CASCADE & !s.link.valid
==>
var l : list_t;
    e : entry_t;
begin
  l := L0 + s.ring;
  if s.length[l] = 0 then
    s.ring := (s.ring + 1) % PAGES;
    s.page := P_RUN;
  else
    e := s.lists[l][0];
    pop_list(l);
    s.link.valid := true;
    s.link.desc := s.desc[e];
    s.link.tick := s.within[e];
    s.link.entry := e;
    s.link.list := s.within[e];
    s.link.cascade := true;
    undefine s.within[e];
  end;
end;

cover "horizon hold full" VARIANT != V_SPEC | s.hold.valid;
cover "park buffer fully reserved" VARIANT != V_SPEC | s.reserved = ENTRIES & s.meter_count > 0;
cover "insert in flight at a page end" VARIANT != V_SPEC | s.page = P_STOP & s.link.valid;
cover "cascade" VARIANT != V_SPEC | s.page = P_CASCADE & s.link.valid;

invariant "every entry free, in flight or in exactly one list"
  owned_once();

liveness "every descriptor can still leave"
  idle();
