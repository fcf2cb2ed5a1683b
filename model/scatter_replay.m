-- Scatter with its replay buffer, one core clock edge per rule

-- Records 0 to NUM_RECORDS-1 arrive in order, two per cycle at most. The
-- first split of them belong to the section bound to half 0, the others to
-- the section bound to half 1, and one of the two sections may be malformed.
-- A record's bank group is chosen when the front end offers it, so every
-- pattern of conflicts is explored. Each edge reads the registers left by the
-- previous edge and writes the next ones.

const
  NUM_RECORDS: 6;
  REPLAY_DEPTH: 2;

type
  rec_t: 0..NUM_RECORDS-1;
  count_t: 0..NUM_RECORDS;
  group_t: 0..1;
  half_t: 0..1;
  slot_t: 0..1;
  entry_t: 0..REPLAY_DEPTH-1;
  state_t: enum { FREE, FILLING, READY };

  item_t: record
    valid: boolean;
    rec: rec_t;
    group: group_t;
    half: half_t;
  end;

  half_regs_t: record
    state: state_t;
    ended: boolean;
    ok: boolean;
    expected: count_t;
    written: count_t;
    inflight: 0..REPLAY_DEPTH+2;
  end;

  half_array_t: array [half_t] of half_regs_t;

var
  -- workload: section sizes, the malformed section (0 none, else half + 1)
  split: count_t;
  malformed: 0..2;

  -- front end
  offered: count_t;
  ends_sent: 0..2;
  slot: array [slot_t] of item_t;

  -- back end
  replay: array [entry_t] of item_t;
  bus: array [group_t] of item_t;
  half: half_array_t;
  stalled: boolean;

  -- check only
  written: array [rec_t] of boolean;

-- common functions

function HalfOf(r: rec_t): half_t;
begin
  if r < split then
    return 0;
  endif;
  return 1;
end;

function SectionEnd(h: half_t): count_t;
begin
  if h = 0 then
    return split;
  endif;
  return NUM_RECORDS;
end;

function SectionSize(h: half_t): count_t;
begin
  if h = 0 then
    return split;
  endif;
  return NUM_RECORDS - split;
end;

function Good(h: half_t): boolean;
begin
  return malformed != h + 1;
end;

procedure ClearItem(var item: item_t);
begin
  item.valid := false;
  undefine item.rec;
  undefine item.group;
  undefine item.half;
end;

function Live(r: rec_t): boolean;
begin
  for s: slot_t do
    if slot[s].valid then
      if slot[s].rec = r then
        return true;
      endif;
    endif;
  endfor;
  for e: entry_t do
    if replay[e].valid then
      if replay[e].rec = r then
        return true;
      endif;
    endif;
  endfor;
  for g: group_t do
    if bus[g].valid then
      if bus[g].rec = r then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function InFlight(h: half_t): 0..REPLAY_DEPTH+2;
var count: 0..REPLAY_DEPTH+2;
begin
  count := 0;
  for e: entry_t do
    if replay[e].valid then
      if replay[e].half = h then
        count := count + 1;
      endif;
    endif;
  endfor;
  for g: group_t do
    if bus[g].valid then
      if bus[g].half = h then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- grid write: the SRAM captures the bus flop
procedure GridWrite(item: item_t);
begin
  assert item.half = HalfOf(item.rec) "record written to another section's half";
  assert !written[item.rec] "record written twice";
  switch half[item.half].state
  case FILLING:
    written[item.rec] := true;
    half[item.half].written := half[item.half].written + 1;
    half[item.half].inflight := half[item.half].inflight - 1;
  case READY:
    error "record written to a half that is ready";
  else
    error "record written to a free half";
  endswitch;
end;

-- scatter input takes a record
procedure RecordAccept(h: half_t);
begin
  switch half[h].state
  case FILLING:
    half[h].inflight := half[h].inflight + 1;
  else
    error "record accepted for a half that is not filling";
  endswitch;
end;

-- A group's winner must be the oldest record of that group still waiting.
procedure CheckOldest(win: item_t);
begin
  for e: entry_t do
    if replay[e].valid then
      if replay[e].group = win.group then
        assert replay[e].rec >= win.rec "group written out of age order";
      endif;
    endif;
  endfor;
  for s: slot_t do
    if slot[s].valid then
      if slot[s].group = win.group then
        assert slot[s].rec >= win.rec "group written out of age order";
      endif;
    endif;
  endfor;
end;

-- tile control: a half becomes ready from the counts left by the last edge
procedure TileControl(pre: half_array_t);
begin
  for h: half_t do
    switch pre[h].state
    case FILLING:
      if pre[h].ended then
        if pre[h].ok then
          if pre[h].written = pre[h].expected then
            half[h].state := READY;
          endif;
        elsif pre[h].inflight = 0 then
          half[h].state := FREE;
        endif;
      endif;
      if half[h].state != FILLING then
        undefine half[h].ended;
        undefine half[h].ok;
        undefine half[h].expected;
        undefine half[h].written;
        undefine half[h].inflight;
      endif;
    else
    endswitch;
  endfor;
end;

-- scatter: each group takes its oldest candidate, replay entries by age
-- first, then new slot 0, then new slot 1
procedure Scatter();
var
  win: array [group_t] of item_t;
  from_slot: array [group_t] of boolean;
  departs: array [entry_t] of boolean;
  loses: array [slot_t] of boolean;
  occupied: 0..REPLAY_DEPTH;
  departing: 0..REPLAY_DEPTH;
  losers: 0..2;
  next: 0..REPLAY_DEPTH;
  kept: array [entry_t] of item_t;
begin
  for g: group_t do
    ClearItem(win[g]);
    from_slot[g] := false;
  endfor;

  occupied := 0;
  departing := 0;
  for e: entry_t do
    departs[e] := false;
    if replay[e].valid then
      occupied := occupied + 1;
      if !win[replay[e].group].valid then
        win[replay[e].group] := replay[e];
        departs[e] := true;
        departing := departing + 1;
      endif;
    endif;
  endfor;

  losers := 0;
  for s: slot_t do
    loses[s] := false;
    if slot[s].valid then
      if !win[slot[s].group].valid then
        win[slot[s].group] := slot[s];
        from_slot[slot[s].group] := true;
      else
        loses[s] := true;
        losers := losers + 1;
      endif;
    endif;
  endfor;

  -- Take no new record when its losers do not fit in the entries left free
  -- after this cycle's departures.
  stalled := losers > REPLAY_DEPTH - occupied + departing;
  if stalled then
    assert occupied = REPLAY_DEPTH "stall with room in the replay buffer";
  endif;

  for g: group_t do
    if win[g].valid & from_slot[g] & stalled then
      ClearItem(win[g]);
    endif;
    if win[g].valid then
      CheckOldest(win[g]);
    endif;
    bus[g] := win[g];
  endfor;

  -- replay buffer keeps its order, losers join at the young end
  next := 0;
  for e: entry_t do
    ClearItem(kept[e]);
  endfor;
  for e: entry_t do
    if replay[e].valid & !departs[e] then
      kept[next] := replay[e];
      next := next + 1;
    endif;
  endfor;
  if !stalled then
    for s: slot_t do
      if loses[s] then
        kept[next] := slot[s];
        next := next + 1;
      endif;
      if slot[s].valid then
        RecordAccept(slot[s].half);
      endif;
    endfor;
    for s: slot_t do
      ClearItem(slot[s]);
    endfor;
  endif;
  replay := kept;
end;

-- front end: offers the next records when both slots have been taken
procedure Front(load: 0..2; group0: group_t; group1: group_t);
var g: group_t;
begin
  if !slot[0].valid then
    for s: slot_t do
      if s < load then
        if s = 0 then
          g := group0;
        else
          g := group1;
        endif;
        slot[s].valid := true;
        slot[s].rec := offered;
        slot[s].group := g;
        slot[s].half := HalfOf(offered);
        offered := offered + 1;
      endif;
    endfor;
  endif;
end;

ruleset first: count_t; bad: 0..2 do
startstate "two sections"
begin
  split := first;
  malformed := bad;
  offered := 0;
  ends_sent := 0;
  for s: slot_t do
    ClearItem(slot[s]);
  endfor;
  for e: entry_t do
    ClearItem(replay[e]);
  endfor;
  for g: group_t do
    ClearItem(bus[g]);
  endfor;
  for h: half_t do
    half[h].state := FILLING;
    half[h].ended := false;
    undefine half[h].ok;
    undefine half[h].expected;
    half[h].written := 0;
    half[h].inflight := 0;
  endfor;
  for r: rec_t do
    written[r] := false;
  endfor;
  stalled := false;
end;
end;

-- A malformed section ends early. The front end drops its records that were
-- not offered yet and reports the end once no slot holds one of its records.
function FrontHolds(h: half_t): boolean;
begin
  for s: slot_t do
    if slot[s].valid then
      if slot[s].half = h then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- load: records the front end offers at this edge; group0, group1: their
-- bank groups; sec_end: the next section end arrives; cut: the malformed
-- section's remaining records are dropped
ruleset load: 0..2; group0: group_t; group1: group_t; sec_end: boolean; cut: boolean do
rule "clk_core edge"
  offered + load <= NUM_RECORDS &
  (load < 1 -> group0 = 0) &
  (load < 2 -> group1 = 0) &
  (sec_end -> ends_sent < 2) &
  (cut -> (load = 0 & !sec_end & malformed != 0 & offered < SectionEnd(malformed - 1) &
           offered >= SectionEnd(malformed - 1) - SectionSize(malformed - 1)))
==>
var pre: half_array_t;
begin
  pre := half;
  if cut then
    offered := SectionEnd(malformed - 1);
  endif;

  for g: group_t do
    if bus[g].valid then
      GridWrite(bus[g]);
    endif;
  endfor;

  Scatter();
  Front(load, group0, group1);
  TileControl(pre);

  if sec_end then
    if Good(ends_sent) then
      half[ends_sent].ended := true;
      half[ends_sent].ok := true;
      half[ends_sent].expected := SectionSize(ends_sent);
      ends_sent := ends_sent + 1;
    elsif offered >= SectionEnd(ends_sent) & !FrontHolds(ends_sent) then
      half[ends_sent].ended := true;
      half[ends_sent].ok := false;
      ends_sent := ends_sent + 1;
    endif;
  endif;
end;
end;

-- checks

invariant "ready half has no record left in the pipeline or replay buffer"
  forall r: rec_t do
    half[HalfOf(r)].state = READY -> (r < offered & !Live(r))
  end;

invariant "free half has no record left in the pipeline or replay buffer"
  forall r: rec_t do
    half[HalfOf(r)].state = FREE -> !Live(r)
  end;

invariant "malformed section never ready"
  forall h: half_t do
    half[h].state = READY -> Good(h)
  end;

invariant "records in flight match the counts"
  forall h: half_t do
    half[h].state = FILLING -> half[h].inflight = InFlight(h)
  end;

invariant "record lost"
  forall r: rec_t do
    r < offered & !Live(r) & Good(HalfOf(r)) -> written[r]
  end;

liveness "every record is written and both halves are done"
  offered = NUM_RECORDS & half[0].state != FILLING & half[1].state != FILLING;

cover "stall"
  stalled;

cover "replay holds records of both sections"
  replay[0].valid & replay[1].valid & replay[0].half != replay[1].half;

cover "stall across the section boundary"
  stalled & replay[0].valid & slot[1].valid & replay[0].half != slot[1].half;

cover "younger half ready first"
  half[1].state = READY & half[0].state = FILLING;
