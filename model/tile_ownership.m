-- Tile ownership of the two grid halves, one core clock edge per rule

-- Every rule is one rising edge of clk_core. The edge reads the state left by
-- the previous edge (a copy named pre) and writes the next state, so units
-- talk through their registers as the RTL does. Each unit handles the
-- messages it receives by the state of the half they name, and a message that
-- the state does not expect is an error.

const
  MAX_RECORDS: 2;
  POOL_DEPTH: 2;

type
  half_t: 0..1;
  count_t: 0..MAX_RECORDS;
  pool_t: 0..POOL_DEPTH-1;
  stage_t: 1..3;
  state_t: enum { FREE, FILLING, READY, HELD };
  phase_t: enum { IDLE, BEAT0, BEAT1, BODY, ABORT };

  -- a record on its way to the grid, or a read
  item_t: record
    valid: boolean;
    half: half_t;
    epoch: 0..1;          -- check only: resets left when the read was accepted
  end;

  half_regs_t: record
    state: state_t;
    ended: boolean;
    ok: boolean;
    expected: count_t;
    written: count_t;
    inflight: 0..POOL_DEPTH;
    place: 0..1;          -- check only: tiles of well-formed sections ahead
  end;

  core_t: record
    half: array [half_t] of half_regs_t;
    older: half_t;
    tile_ready: boolean;
    held: half_t;
    read: array [stage_t] of item_t;
    rsp: item_t;
    phase: phase_t;
    front_half: half_t;
    front_ok: boolean;    -- check only: the section will end well-formed
    front_total: count_t;
    front_sent: count_t;
    queue: item_t;
    pool: array [pool_t] of item_t;
  end;

-- Each reset is taken once, so the liveness checks cannot pass through a
-- reset.
var
  core: core_t;
  reset_q: boolean;
  cfg_reset_q: boolean;
  core_resets_left: 0..1;
  cfg_resets_left: 0..1;

-- common functions

function InFlight(h: half_t): 0..POOL_DEPTH;
var count: 0..POOL_DEPTH;
begin
  count := 0;
  for p: pool_t do
    if core.pool[p].valid then
      if core.pool[p].half = h then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function Other(h: half_t): half_t;
begin
  return 1 - h;
end;

function Presented(pre: core_t; h: half_t): boolean;
begin
  if pre.tile_ready then
    return pre.held = h;
  endif;
  return false;
end;

function ReadsOf(pre: core_t; h: half_t): boolean;
begin
  for s: 1..2 do
    if pre.read[s].valid then
      if pre.read[s].half = h then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function FreeValid(pre: core_t): boolean;
begin
  return pre.half[0].state = FREE | pre.half[1].state = FREE;
end;

function FreeHalf(pre: core_t): half_t;
begin
  if pre.half[0].state = FREE then
    return 0;
  endif;
  return 1;
end;

function Waiting(regs: core_t): 0..2;
var count: 0..2;
begin
  count := 0;
  for h: half_t do
    if !isundefined(regs.half[h].place) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure ClearItem(var item: item_t);
begin
  item.valid := false;
  undefine item.half;
  undefine item.epoch;
end;

procedure ClearHalf(var regs: half_regs_t);
begin
  regs.state := FREE;
  undefine regs.ended;
  undefine regs.ok;
  undefine regs.expected;
  undefine regs.written;
  undefine regs.inflight;
  undefine regs.place;
end;

procedure ClearFront();
begin
  core.phase := IDLE;
  undefine core.front_half;
  undefine core.front_ok;
  undefine core.front_total;
  undefine core.front_sent;
end;

procedure ResetCore();
begin
  for h: half_t do
    ClearHalf(core.half[h]);
  endfor;
  undefine core.older;
  for s: stage_t do
    ClearItem(core.read[s]);
  endfor;
  ClearFront();
  ClearItem(core.queue);
  for p: pool_t do
    ClearItem(core.pool[p]);
  endfor;
end;

-- messages to the tile control and the grid

procedure Bind(pre: core_t; h: half_t; ok: boolean);
begin
  switch pre.half[h].state
  case FREE:
    core.half[h].state := FILLING;
    core.half[h].ended := false;
    core.half[h].written := 0;
    core.half[h].inflight := 0;
    if ok then
      core.half[h].place := Waiting(pre);
    endif;
    if pre.half[Other(h)].state = FREE then
      core.older := h;
    else
      core.older := Other(h);
    endif;
  else
    error "bind to a half that is not free";
  endswitch;
end;

procedure MaskWrite(regs: core_t; h: half_t);
begin
  switch regs.half[h].state
  case FILLING:
  else
    error "mask beat written to a half that is not filling";
  endswitch;
end;

procedure RecordAccept(pre: core_t; h: half_t);
begin
  switch pre.half[h].state
  case FILLING:
    core.half[h].inflight := core.half[h].inflight + 1;
  else
    error "record accepted for a half that is not filling";
  endswitch;
end;

procedure RecordWrite(pre: core_t; h: half_t);
begin
  switch pre.half[h].state
  case FILLING:
    core.half[h].written := core.half[h].written + 1;
    core.half[h].inflight := core.half[h].inflight - 1;
  case HELD:
    error "record written to a held half";
  else
    error "record written to a half that is not filling";
  endswitch;
end;

procedure SectionEnd(pre: core_t; h: half_t; ok: boolean; total: count_t);
begin
  switch pre.half[h].state
  case FILLING:
    assert !pre.half[h].ended "second section end for one half";
    core.half[h].ended := true;
    core.half[h].ok := ok;
    if ok then
      core.half[h].expected := total;
    endif;
  else
    error "section end for a half that is not filling";
  endswitch;
end;

procedure Present(pre: core_t; h: half_t);
begin
  switch pre.half[h].state
  case READY:
    assert !isundefined(pre.half[h].place) "tile presented twice, or of a malformed section";
    assert pre.half[h].place = 0 "tile presented ahead of an older section";
    core.half[h].state := HELD;
    undefine core.half[h].place;
    if !isundefined(core.half[Other(h)].place) then
      core.half[Other(h)].place := core.half[Other(h)].place - 1;
    endif;
  else
    error "presenting a half that is not ready";
  endswitch;
end;

procedure ReadAccept(pre: core_t);
begin
  switch pre.half[pre.held].state
  case HELD:
    core.read[1].valid := true;
    core.read[1].half := pre.held;
    core.read[1].epoch := core_resets_left;
  else
    error "request accepted for a half that is not held";
  endswitch;
end;

procedure GridRead(pre: core_t; item: item_t);
begin
  switch pre.half[item.half].state
  case HELD:
  else
    error "read of a half that is not held";
  endswitch;
end;

-- tile control: fill completion, release, presentation

procedure TileControl(pre: core_t; present: boolean; present_half: half_t);
begin
  for h: half_t do
    switch pre.half[h].state
    case FILLING:
      if pre.half[h].ended then
        if pre.half[h].ok then
          if pre.half[h].written = pre.half[h].expected then
            assert pre.half[h].inflight = 0 "half ready with records in flight";
            core.half[h].state := READY;
            undefine core.half[h].ended;
            undefine core.half[h].ok;
            undefine core.half[h].expected;
            undefine core.half[h].written;
            undefine core.half[h].inflight;
          endif;
        elsif pre.half[h].inflight = 0 then
          assert isundefined(pre.half[h].place) "well-formed section dropped";
          ClearHalf(core.half[h]);
        endif;
      endif;
    case HELD:
      if !Presented(pre, h) & !ReadsOf(pre, h) then
        ClearHalf(core.half[h]);
      endif;
    else
    endswitch;
  endfor;
  if present then
    Present(pre, present_half);
  endif;
end;

-- the next tile in binding order
function PresentCandidate(pre: core_t; h: half_t): boolean;
begin
  if pre.tile_ready | pre.half[h].state != READY then
    return false;
  endif;
  switch pre.half[Other(h)].state
  case FREE, HELD:
    return true;
  else
    return pre.older = h;
  endswitch;
end;

-- fill side: framer and front pipeline (one stage)

-- fr: 0 no beat, 1 next beat, 2 malformed end. Beat 0 binds a well-formed
-- section with fr = 1 and a malformed one with fr = 2, a choice that only the
-- checks see. Beat 1 gives N = fr - 1, and fr = 4 is a tlast on beat 0.
procedure Front(pre: core_t; fr: 0..4; queue_taken: boolean);
var queue_free: boolean;
begin
  queue_free := !pre.queue.valid | queue_taken;
  if queue_taken then
    ClearItem(core.queue);
  endif;

  switch pre.phase
  case IDLE:
    if fr != 0 then
      core.phase := BEAT0;
    endif;

  case BEAT0:
    if (fr = 1 | fr = 2) & FreeValid(pre) then
      Bind(pre, FreeHalf(pre), fr = 1);
      MaskWrite(core, FreeHalf(pre));
      core.front_half := FreeHalf(pre);
      core.front_ok := fr = 1;
      core.phase := BEAT1;
    endif;

  case BEAT1:
    if fr = 4 then
      if !pre.front_ok then
        core.phase := ABORT;
      endif;
    elsif fr != 0 then
      MaskWrite(pre, pre.front_half);
      core.front_total := fr - 1;
      core.front_sent := 0;
      core.phase := BODY;
    endif;

  case BODY:
    if fr = 2 & !pre.front_ok then
      core.phase := ABORT;
      undefine core.front_total;
      undefine core.front_sent;
    elsif fr = 1 then
      if pre.front_sent < pre.front_total then
        if queue_free then
          core.queue.valid := true;
          core.queue.half := pre.front_half;
          core.front_sent := pre.front_sent + 1;
        endif;
      elsif pre.front_ok then
        SectionEnd(pre, pre.front_half, true, pre.front_total);
        ClearFront();
      endif;
    endif;

  case ABORT:
    -- The framer reports a malformed section only once the front pipeline
    -- holds none of its records.
    if !pre.queue.valid then
      SectionEnd(pre, pre.front_half, false, 0);
      ClearFront();
    endif;
  endswitch;
end;

-- back end: scatter, replay buffer and bus flop as a pool of records

procedure Pool(pre: core_t; wr: 0..3; var queue_taken: boolean);
begin
  for p: pool_t do
    if pre.pool[p].valid & (wr / (p + 1)) % 2 = 1 then
      RecordWrite(pre, pre.pool[p].half);
      ClearItem(core.pool[p]);
    endif;
  endfor;

  queue_taken := false;
  if pre.queue.valid then
    for p: pool_t do
      if !queue_taken & !core.pool[p].valid then
        RecordAccept(pre, pre.queue.half);
        core.pool[p] := pre.queue;
        queue_taken := true;
      endif;
    endfor;
  endif;
end;

procedure SortPool();
var swap: item_t;
begin
  if !core.pool[0].valid & core.pool[1].valid then
    swap := core.pool[0];
    core.pool[0] := core.pool[1];
    core.pool[1] := swap;
  elsif core.pool[0].valid & core.pool[1].valid then
    if core.pool[0].half > core.pool[1].half then
      swap := core.pool[0];
      core.pool[0] := core.pool[1];
      core.pool[1] := swap;
    endif;
  endif;
end;

-- detector port: request flop, bank address, SRAM read, output flop

procedure ReadPipe(pre: core_t; req: boolean);
begin
  for s: 1..2 do
    if pre.read[s].valid then
      GridRead(pre, pre.read[s]);
    endif;
  endfor;

  core.read[3] := pre.read[2];
  core.read[2] := pre.read[1];
  ClearItem(core.read[1]);
  if pre.tile_ready & req then
    ReadAccept(pre);
  endif;
end;

startstate "reset"
begin
  ResetCore();
  core.tile_ready := false;
  undefine core.held;
  ClearItem(core.rsp);
  reset_q := false;
  cfg_reset_q := false;
  core_resets_left := 1;
  cfg_resets_left := 1;
end;

-- rc, rg: rst_core_n and rst_cfg_n low in this cycle
-- wr: the pool entries written to the grid at this edge
-- req, rel: det_req_valid and det_tile_release
ruleset rc: boolean; rg: boolean; fr: 0..4; wr: 0..3; req: boolean; rel: boolean do
rule "clk_core edge"
  (rc -> (reset_q | core_resets_left > 0)) &
  (rg -> (cfg_reset_q | cfg_resets_left > 0)) &
  ((wr / 1) % 2 = 1 -> core.pool[0].valid) &
  ((wr / 2) % 2 = 1 -> core.pool[1].valid) &
  (req -> core.tile_ready) &
  (rel -> core.tile_ready)
==>
var
  pre: core_t;
  present: boolean;
  present_half: half_t;
  queue_taken: boolean;
begin
  pre := core;

  present := false;
  for h: half_t do
    if PresentCandidate(pre, h) then
      present := true;
      present_half := h;
    endif;
  endfor;

  if reset_q then
    ResetCore();
  else
    ReadPipe(pre, req);
    Pool(pre, wr, queue_taken);
    Front(pre, fr, queue_taken);
    SortPool();
    TileControl(pre, present, present_half);
  endif;

  -- Clear the output flops from the registered reset as well as from the
  -- port. Otherwise a one-cycle reset lets them load from the state of before
  -- the reset, at the edge where the logic behind them resets.
  if rc | reset_q then
    core.tile_ready := false;
    ClearItem(core.rsp);
  else
    core.tile_ready := (pre.tile_ready & !rel) | present;
    core.rsp := pre.read[3];
  endif;
  if present then
    core.held := present_half;
  endif;
  if !core.tile_ready then
    undefine core.held;
  endif;
  if core.half[0].state = FREE | core.half[1].state = FREE then
    undefine core.older;
  endif;

  if core.rsp.valid then
    assert core.rsp.epoch = core_resets_left "response to a request from before a reset";
  endif;
  if pre.tile_ready & rel & !reset_q then
    assert !core.tile_ready "tile ready in the cycle after a release";
  endif;

  if rc & !reset_q then
    core_resets_left := core_resets_left - 1;
  endif;
  reset_q := rc;

  -- the register reset clears the register side alone
  if rg & !cfg_reset_q then
    cfg_resets_left := cfg_resets_left - 1;
  endif;
  cfg_reset_q := rg;
end;
end;

-- checks

invariant "held tile belongs to a held half"
  core.tile_ready -> core.half[core.held].state = HELD;

invariant "reads only of held halves"
  forall s: 1..2 do
    core.read[s].valid -> core.half[core.read[s].half].state = HELD
  end;

invariant "records only of filling halves"
  forall p: pool_t do
    core.pool[p].valid -> core.half[core.pool[p].half].state = FILLING
  end;

invariant "record counts match the records in flight"
  forall h: half_t do
    core.half[h].state = FILLING -> core.half[h].inflight = InFlight(h)
  end;

liveness "a tile can always be presented"
  core.tile_ready;

liveness "the block can always drain"
  core.phase = IDLE & !core.queue.valid &
  (forall p: pool_t do !core.pool[p].valid end) &
  (forall h: half_t do core.half[h].state = FREE end) &
  (forall s: stage_t do !core.read[s].valid end);

cover "request accepted with the release"
  core.read[1].valid & !core.tile_ready & !reset_q;

cover "next tile presented while the released half drains"
  core.tile_ready & core.half[0].state = HELD & core.half[1].state = HELD;

cover "both halves filling"
  core.half[0].state = FILLING & core.half[1].state = FILLING;

cover "malformed section draining"
  exists h: half_t do
    core.half[h].state = FILLING & core.half[h].ended & !core.half[h].ok &
    core.half[h].inflight > 0
  end;

cover "core reset while a tile is held"
  reset_q & core.tile_ready = false &
  (exists h: half_t do core.half[h].state = HELD end);
