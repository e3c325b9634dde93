-- Request pipeline P0 to P3, cycle by cycle, on one set
--
-- Left out: the data stages P4 to P7 (a hit reads the line at P3 and a
-- merge writes it five cycles after its P3), the idle issue slot that the
-- arbiter leaves for a merge, the response queue and its credits (a ready
-- response leaves at the next clock), partition quotas (one partition),
-- poison, full-word writes (every WRITE merges), PLRU (one way), the fill
-- buffer (a fill is picked once memory answers), and core stores, silent
-- drops and own evictions (a core gives a line back only on a snoop; the
-- message model covers the rest). MAX_REQUESTS is 2 for the full search;
-- the Makefile also runs 3 requests to depth 28, which is where the
-- replay queue can fill. Deadlock is checked by two progress invariants
-- instead of liveness, which took too long at this size.

const
  CORES: 2;
  LINES: 2;
  MSHRS: 2;
  REPLAY_DEPTH: 2;
  WB_DEPTH: 1;
  MAX_REQUESTS: 2;
  MERGE_CYCLES: 5;

  -- plan as amended by the settled decisions and the message model
  SECOND_BYPASS: true;
  ALLOCATION_BYPASS: true;
  MERGE_EXCLUDES_VICTIM: true;
  ALREADY_WOKEN: true;
  ADMISSION_RULE: true;
  SNOOP_BLOCKS_LINE: true;

type
  Core: scalarset(CORES);
  Line: scalarset(LINES);
  MshrIndex: 0..MSHRS-1;
  ReplayIndex: 0..REPLAY_DEPTH-1;
  WbIndex: 0..WB_DEPTH-1;
  Value: scalarset(2);
  MergeTimer: 0..MERGE_CYCLES;
  RequestCount: 0..4;

  Op: enum { RD_SHARED, RD_UNIQUE, WRITE };
  CoreState: enum { CORE_I, CORE_S, CORE_U };
  WayState: enum { WAY_I, WAY_S, WAY_U, WAY_P };
  Phase: enum { IDLE, INGRESS, PIPE, REPLAY, MISS, MERGING, SERVED };
  Kind: enum { BUBBLE, FILL, WBK, REQUEST };
  Cause: enum { CAUSE_LINE, CAUSE_RESERVED, CAUSE_MSHR, CAUSE_WAY, CAUSE_WB, CAUSE_SNOOP };
  SnoopOp: enum { INVALIDATE, RECALL };

  -- state word of the single way (the state macro)
  StateWord: record
    valid: boolean;
    state: WayState;
    owner: Core;
    presence: array[Core] of boolean;
    dirty: boolean;
  end;

  CoreLine: record
    state: CoreState;
    data: Value;
    dirty: boolean;
  end;

  Request: record
    phase: Phase;
    op: Op;
    write_data: Value;
    read_data: Value;
    held: boolean;
    ahead: boolean;
    merge_wait: boolean;
  end;

  Events: record
    line: array[Line] of boolean;
    mshr: boolean;
    way: boolean;
    wb: boolean;
    snoop: boolean;
  end;

  Stage: record
    kind: Kind;
    core: Core;
    line: Line;
    mshr: MshrIndex;
    tag_hit: boolean;
    line_match: boolean;
    merge_busy: boolean;
    read: StateWord;
  end;

  Bypass: record
    valid: boolean;
    word: StateWord;
  end;

  Allocation: record
    line: array[Line] of boolean;
    merge: boolean;
  end;

  Mshr: record
    active: boolean;
    core: Core;
    line: Line;
    fetched: boolean;
    fill_data: Value;
    filled: boolean;
    picked: boolean;
    recall: boolean;
    recall_line: Line;
    recall_core: Core;
  end;

  ReplayEntry: record
    valid: boolean;
    core: Core;
    line: Line;
    cause: Cause;
    woken: boolean;
  end;

  WbEntry: record
    valid: boolean;
    line: Line;
    data: Value;
  end;

  SnoopEntry: record
    valid: boolean;
    op: SnoopOp;
    line: Line;
    mask: array[Core] of boolean;
    release: boolean;
    release_core: Core;
    release_line: Line;
  end;

  Writeback: record
    valid: boolean;
    taken: boolean;
    dirty: boolean;
    data: Value;
  end;

var
  word: StateWord;
  tag: Line;
  way_data: Value;
  cores: array[Core] of array[Line] of CoreLine;
  requests: array[Core] of array[Line] of Request;
  wbk: array[Core] of array[Line] of Writeback;
  ingress_valid: boolean;
  ingress_core: Core;
  ingress_line: Line;
  p1: Stage;
  p2: Stage;
  p3: Stage;
  bypass1: Bypass;
  bypass2: Bypass;
  allocated1: Allocation;
  allocated2: Allocation;
  mshr: array[MshrIndex] of Mshr;
  replay: array[ReplayIndex] of ReplayEntry;
  wb: array[WbIndex] of WbEntry;
  snoop: SnoopEntry;
  recall_open: array[Line] of boolean;
  recall_core: array[Line] of Core;
  merge_timer: array[Line] of MergeTimer;
  merge_data: array[Line] of Value;
  pending: Events;
  memory: array[Line] of Value;
  latest: array[Line] of Value;

-- Helpers

procedure clear_events(var e: Events);
begin
  for l: Line do
    e.line[l] := false;
  endfor;
  e.mshr := false;
  e.way := false;
  e.wb := false;
  e.snoop := false;
end;

procedure merge_events(var e: Events; other: Events);
begin
  for l: Line do
    e.line[l] := e.line[l] | other.line[l];
  endfor;
  e.mshr := e.mshr | other.mshr;
  e.way := e.way | other.way;
  e.wb := e.wb | other.wb;
  e.snoop := e.snoop | other.snoop;
end;

procedure clear_stage(var s: Stage);
begin
  undefine s;
  s.kind := BUBBLE;
end;

procedure clear_allocation(var a: Allocation);
begin
  for l: Line do
    a.line[l] := false;
  endfor;
  a.merge := false;
end;

function request_count(): RequestCount;
var
  n: RequestCount;
begin
  n := 0;
  for c: Core do
    for l: Line do
      if requests[c][l].phase != IDLE then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function wb_holds(l: Line): boolean;
begin
  return exists i: WbIndex do wb[i].valid & wb[i].line = l end;
end;

function wb_free(): boolean;
begin
  return exists i: WbIndex do !wb[i].valid end;
end;

function mshr_free(): boolean;
begin
  return exists m: MshrIndex do !mshr[m].active end;
end;

-- the P1 address compare against the tables
function line_in_tables(l: Line): boolean;
begin
  if exists m: MshrIndex do mshr[m].active & !mshr[m].filled & mshr[m].line = l end then
    return true;
  endif;
  if exists m: MshrIndex do mshr[m].active & mshr[m].recall & mshr[m].recall_line = l end then
    return true;
  endif;
  if recall_open[l] | merge_timer[l] > 0 | wb_holds(l) then
    return true;
  endif;
  return SNOOP_BLOCKS_LINE & snoop.valid & snoop.line = l;
end;

function tag_is(l: Line): boolean;
begin
  return !isundefined(tag) & tag = l;
end;

function victim_free(busy: boolean; w: StateWord): boolean;
begin
  if w.valid & w.state = WAY_P then
    return false;
  endif;
  return !(MERGE_EXCLUDES_VICTIM & busy);
end;

function cause_holds(cause: Cause; l: Line): boolean;
begin
  switch cause
  case CAUSE_LINE:
    return line_in_tables(l) | (word.valid & tag_is(l) & word.state = WAY_U);
  case CAUSE_RESERVED:
    return word.valid & word.state = WAY_P;
  case CAUSE_MSHR:
    return !mshr_free();
  case CAUSE_WAY:
    return word.valid & (word.state = WAY_P | (MERGE_EXCLUDES_VICTIM & merge_timer[tag] > 0));
  case CAUSE_WB:
    return !wb_free();
  case CAUSE_SNOOP:
    return snoop.valid;
  endswitch;
  return false;
end;

function cause_seen(cause: Cause; l: Line; e: Events): boolean;
begin
  switch cause
  case CAUSE_LINE:
    return e.line[l];
  case CAUSE_RESERVED:
    return e.line[l] | e.way;
  case CAUSE_MSHR:
    return e.mshr;
  case CAUSE_WAY:
    return e.way;
  case CAUSE_WB:
    return e.wb;
  case CAUSE_SNOOP:
    return e.snoop;
  endswitch;
  return false;
end;

function requests_in_flight(): RequestCount;
var
  n: RequestCount;
begin
  n := 0;
  if p1.kind = REQUEST then n := n + 1; endif;
  if p2.kind = REQUEST then n := n + 1; endif;
  if p3.kind = REQUEST then n := n + 1; endif;
  return n;
end;

function replay_free(): RequestCount;
var
  n: RequestCount;
begin
  n := 0;
  for i: ReplayIndex do
    if !replay[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Per-cycle scratch, reset by each clock

var
  events: Events;
  write_valid: boolean;
  write_word: StateWord;
  allocated: Allocation;

procedure state_write(w: StateWord);
begin
  write_valid := true;
  write_word := w;
end;

procedure push_snoop(op: SnoopOp; l: Line; mask: array[Core] of boolean;
                     release: boolean; rc: Core; rl: Line);
begin
  assert !snoop.valid "snoop queue overflow";
  snoop.valid := true;
  snoop.op := op;
  snoop.line := l;
  snoop.mask := mask;
  snoop.release := release;
  if release then
    snoop.release_core := rc;
    snoop.release_line := rl;
  else
    undefine snoop.release_core;
    undefine snoop.release_line;
  endif;
  allocated.line[l] := true;

  -- decision 2: the snoop goes after every response already served
  for c: Core do
    for x: Line do
      if requests[c][x].phase = SERVED then
        requests[c][x].ahead := true;
      endif;
    endfor;
  endfor;
end;

procedure push_wb(l: Line; v: Value);
var
  done: boolean;
begin
  done := false;
  for i: WbIndex do
    if !done & !wb[i].valid then
      wb[i].valid := true;
      wb[i].line := l;
      wb[i].data := v;
      done := true;
    endif;
  endfor;
  assert done "writeback buffer overflow";
  allocated.line[l] := true;
end;

procedure enter_replay(c: Core; l: Line; cause: Cause);
var
  done: boolean;
begin
  done := false;
  for i: ReplayIndex do
    if !done & !replay[i].valid then
      replay[i].valid := true;
      replay[i].core := c;
      replay[i].line := l;
      replay[i].cause := cause;
      replay[i].woken := false;
      done := true;
    endif;
  endfor;
  assert done "replay queue overflow";
  requests[c][l].phase := REPLAY;
end;

procedure serve(c: Core; l: Line; v: Value; held: boolean);
begin
  assert v = latest[l] "read served stale data";
  requests[c][l].phase := SERVED;
  requests[c][l].read_data := v;
  requests[c][l].held := held;
  requests[c][l].ahead := false;
end;

-- P3 of a fill
procedure fill_p3(m: MshrIndex; w: StateWord);
var
  c: Core;
  l: Line;
  next: StateWord;
begin
  c := mshr[m].core;
  l := mshr[m].line;
  assert w.valid & w.state = WAY_P "fill into a way that is not reserved";
  assert tag = l "fill tag lost";

  undefine next;
  next.valid := true;
  next.dirty := false;
  for d: Core do
    next.presence[d] := false;
  endfor;
  way_data := mshr[m].fill_data;

  switch requests[c][l].op
  case RD_SHARED:
    next.state := WAY_S;
    next.presence[c] := true;
    serve(c, l, mshr[m].fill_data, false);
  case RD_UNIQUE:
    next.state := WAY_U;
    next.owner := c;
    next.presence[c] := true;
    serve(c, l, mshr[m].fill_data, false);
  case WRITE:
    next.state := WAY_I;
    next.dirty := true;
    way_data := requests[c][l].write_data;
    latest[l] := requests[c][l].write_data;
    requests[c][l].phase := SERVED;
    requests[c][l].held := false;
    requests[c][l].ahead := false;
  endswitch;
  state_write(next);

  mshr[m].filled := true;
  undefine mshr[m].fill_data;
  events.line[l] := true;
  events.way := true;
  if !mshr[m].recall then
    undefine mshr[m];
    mshr[m].active := false;
    events.mshr := true;
  endif;
end;

-- P3 of a core writeback
procedure wbk_p3(c: Core; l: Line; hit: boolean; w: StateWord; dirty: boolean; v: Value);
var
  next: StateWord;
  found: boolean;
begin
  if hit & w.valid & w.state = WAY_U & w.owner = c then
    next := w;
    way_data := v;
    next.dirty := w.dirty | dirty;
    next.state := WAY_I;
    undefine next.owner;
    for d: Core do
      next.presence[d] := false;
    endfor;
    state_write(next);
  else
    found := false;
    for m: MshrIndex do
      if mshr[m].active & mshr[m].recall & mshr[m].recall_line = l & mshr[m].recall_core = c then
        found := true;
        push_wb(l, v);
        mshr[m].recall := false;
        undefine mshr[m].recall_line;
        undefine mshr[m].recall_core;
        if mshr[m].filled then
          undefine mshr[m];
          mshr[m].active := false;
          events.mshr := true;
        endif;
      endif;
    endfor;
    if !found then
      error "writeback for a line the slice does not hold unique to that core";
    endif;
  endif;

  if recall_open[l] & recall_core[l] = c then
    recall_open[l] := false;
    undefine recall_core[l];
  endif;
  events.line[l] := true;
end;

-- P3 of a request: serve, miss, recall or replay
procedure request_p3(s: Stage; w: StateWord);
var
  c: Core;
  l: Line;
  op: Op;
  line_match: boolean;
  merge_busy: boolean;
  mask: array[Core] of boolean;
  need_snoop: boolean;
  next: StateWord;
  m: MshrIndex;
  found: boolean;
begin
  c := s.core;
  l := s.line;
  op := requests[c][l].op;

  -- P1 compare, plus allocations by requests n-1 and n-2
  line_match := s.line_match;
  merge_busy := s.merge_busy;
  if ALLOCATION_BYPASS then
    line_match := line_match | allocated1.line[l] | allocated2.line[l];
    merge_busy := merge_busy | allocated1.merge | allocated2.merge;
  endif;

  if line_match then
    enter_replay(c, l, CAUSE_LINE);
    return;
  endif;

  if s.tag_hit & w.valid & w.state = WAY_P then
    enter_replay(c, l, CAUSE_RESERVED);
    return;
  endif;

  if s.tag_hit & w.valid then
    -- line held unique
    if w.state = WAY_U then
      if snoop.valid then
        enter_replay(c, l, CAUSE_SNOOP);
        return;
      endif;
      for d: Core do
        mask[d] := (d = w.owner);
      endfor;
      push_snoop(RECALL, l, mask, false, c, l);
      recall_open[l] := true;
      recall_core[l] := w.owner;
      enter_replay(c, l, CAUSE_LINE);
      return;
    endif;

    -- line in I or S
    next := w;
    need_snoop := false;
    for d: Core do
      mask[d] := w.state = WAY_S & w.presence[d] & (op = WRITE | d != c);
      need_snoop := need_snoop | mask[d];
    endfor;
    if need_snoop & snoop.valid then
      enter_replay(c, l, CAUSE_SNOOP);
      return;
    endif;

    switch op
    case RD_SHARED:
      next.state := WAY_S;
      next.presence[c] := true;
      serve(c, l, way_data, false);
    case RD_UNIQUE:
      if need_snoop then
        push_snoop(INVALIDATE, l, mask, true, c, l);
      endif;
      next.state := WAY_U;
      next.owner := c;
      for d: Core do
        next.presence[d] := (d = c);
      endfor;
      serve(c, l, way_data, need_snoop);
    case WRITE:
      if need_snoop then
        push_snoop(INVALIDATE, l, mask, true, c, l);
      endif;
      next.state := WAY_I;
      next.dirty := true;
      undefine next.owner;
      for d: Core do
        next.presence[d] := false;
      endfor;
      merge_timer[l] := MERGE_CYCLES;
      merge_data[l] := requests[c][l].write_data;
      allocated.line[l] := true;
      allocated.merge := true;
      requests[c][l].phase := MERGING;
      requests[c][l].held := need_snoop;
      requests[c][l].merge_wait := true;
    endswitch;
    state_write(next);
    return;
  endif;

  -- miss
  if !mshr_free() then
    enter_replay(c, l, CAUSE_MSHR);
    return;
  endif;
  if !victim_free(merge_busy, w) then
    enter_replay(c, l, CAUSE_WAY);
    return;
  endif;
  if w.valid & (w.state = WAY_S | w.state = WAY_U) & snoop.valid then
    enter_replay(c, l, CAUSE_SNOOP);
    return;
  endif;
  if w.valid & w.state != WAY_U & w.dirty & !wb_free() then
    enter_replay(c, l, CAUSE_WB);
    return;
  endif;

  found := false;
  for i: MshrIndex do
    if !found & !mshr[i].active then
      m := i;
      found := true;
    endif;
  endfor;
  mshr[m].active := true;
  mshr[m].core := c;
  mshr[m].line := l;
  mshr[m].fetched := false;
  undefine mshr[m].fill_data;
  mshr[m].filled := false;
  mshr[m].picked := false;
  mshr[m].recall := false;
  undefine mshr[m].recall_line;
  undefine mshr[m].recall_core;
  allocated.line[l] := true;

  -- evict the victim, whose tag stays until the fill writes its own
  if w.valid then
    switch w.state
    case WAY_S:
      push_snoop(INVALIDATE, tag, w.presence, false, c, l);
      if w.dirty then
        push_wb(tag, way_data);
      endif;
    case WAY_I:
      if w.dirty then
        push_wb(tag, way_data);
      endif;
    case WAY_U:
      for d: Core do
        mask[d] := (d = w.owner);
      endfor;
      push_snoop(RECALL, tag, mask, false, c, l);
      mshr[m].recall := true;
      mshr[m].recall_line := tag;
      mshr[m].recall_core := w.owner;
    endswitch;
  endif;

  undefine next;
  next.valid := true;
  next.state := WAY_P;
  state_write(next);
  undefine way_data;
  requests[c][l].phase := MISS;
end;

function state_in(s: Stage): StateWord;
begin
  if bypass1.valid then
    return bypass1.word;
  endif;
  if SECOND_BYPASS & bypass2.valid then
    return bypass2.word;
  endif;
  return s.read;
end;

-- A write is acknowledged once merged and its INVALIDATE has gone
procedure write_progress(c: Core; l: Line);
begin
  if requests[c][l].phase = MERGING & !requests[c][l].merge_wait & !requests[c][l].held then
    latest[l] := requests[c][l].write_data;
    requests[c][l].phase := SERVED;
    requests[c][l].ahead := false;
  endif;
end;

procedure deliver(c: Core; l: Line);
begin
  switch requests[c][l].op
  case RD_SHARED:
    assert requests[c][l].read_data = latest[l] "read returned stale data";
    cores[c][l].state := CORE_S;
    cores[c][l].data := requests[c][l].read_data;
    cores[c][l].dirty := false;
  case RD_UNIQUE:
    assert requests[c][l].read_data = latest[l] "read returned stale data";
    cores[c][l].state := CORE_U;
    cores[c][l].data := requests[c][l].read_data;
    cores[c][l].dirty := false;
  case WRITE:
  endswitch;
  undefine requests[c][l];
  requests[c][l].phase := IDLE;
end;

-- One core clock
procedure clock(wc: Core; wl: Line);
var
  w: StateWord;
  read: StateWord;
  line_snapshot: array[Line] of boolean;
  merge_snapshot: boolean;
  pick: Kind;
  pick_mshr: MshrIndex;
  pick_core: Core;
  pick_line: Line;
  pick_replay: ReplayIndex;
  from_replay: boolean;
  c: Core;
  l: Line;
begin
  -- responses ready before this cycle leave on rsp
  for x: Core do
    for y: Line do
      if requests[x][y].phase = SERVED & !requests[x][y].held then
        deliver(x, y);
      endif;
    endfor;
  endfor;

  events := pending;
  clear_events(pending);
  write_valid := false;
  undefine write_word;
  clear_allocation(allocated);

  -- P0 arbiter from registered state: fill, core writeback, woken replay, new request
  pick := BUBBLE;
  from_replay := false;
  for m: MshrIndex do
    if pick = BUBBLE & mshr[m].active & mshr[m].fetched & !mshr[m].picked then
      pick := FILL;
      pick_mshr := m;
    endif;
  endfor;
  if pick = BUBBLE & wbk[wc][wl].valid & !wbk[wc][wl].taken then
    if wb_free() then
      pick := WBK;
      pick_core := wc;
      pick_line := wl;
    endif;
  endif;
  for i: ReplayIndex do
    if pick = BUBBLE & replay[i].valid & replay[i].woken then
      pick := REQUEST;
      from_replay := true;
      pick_replay := i;
      pick_core := replay[i].core;
      pick_line := replay[i].line;
    endif;
  endfor;
  if pick = BUBBLE & ingress_valid then
    if !ADMISSION_RULE | replay_free() > requests_in_flight() then
      pick := REQUEST;
      pick_core := ingress_core;
      pick_line := ingress_line;
    endif;
  endif;

  -- sampled at the end of P1, before this cycle's P3 write
  read := word;
  for x: Line do
    line_snapshot[x] := line_in_tables(x);
  endfor;
  merge_snapshot := word.valid & !isundefined(tag);
  if merge_snapshot then
    merge_snapshot := merge_timer[tag] > 0;
  endif;

  -- merge write-back
  for x: Line do
    if merge_timer[x] > 0 then
      merge_timer[x] := merge_timer[x] - 1;
      if merge_timer[x] = 0 then
        assert word.valid & tag_is(x) & word.state != WAY_P "merge into a way that no longer holds the line";
        way_data := merge_data[x];
        undefine merge_data[x];
        events.line[x] := true;
        events.way := true;
        for y: Core do
          if requests[y][x].phase = MERGING then
            requests[y][x].merge_wait := false;
          endif;
        endfor;
      endif;
    endif;
  endfor;

  -- P3
  if p3.kind != BUBBLE then
    w := state_in(p3);
    switch p3.kind
    case FILL:
      fill_p3(p3.mshr, w);
    case WBK:
      c := p3.core;
      l := p3.line;
      wbk_p3(c, l, p3.tag_hit, w, wbk[c][l].dirty, wbk[c][l].data);
      undefine wbk[c][l];
      wbk[c][l].valid := false;
    case REQUEST:
      request_p3(p3, w);
    endswitch;
  endif;
  if write_valid then
    word := write_word;
  endif;

  for x: Core do
    for y: Line do
      write_progress(x, y);
    endfor;
  endfor;

  -- wake the replay queue
  for i: ReplayIndex do
    if replay[i].valid & cause_seen(replay[i].cause, replay[i].line, events) then
      replay[i].woken := true;
    endif;
  endfor;

  -- Decision 3: an entry whose awaited event came between its P1 and now
  -- (its resource is already released) is entered woken.
  if ALREADY_WOKEN & p3.kind = REQUEST & requests[p3.core][p3.line].phase = REPLAY then
    for i: ReplayIndex do
      if replay[i].valid & replay[i].core = p3.core & replay[i].line = p3.line &
         !cause_holds(replay[i].cause, replay[i].line) then
        replay[i].woken := true;
      endif;
    endfor;
  endif;

  -- advance
  p3 := p2;
  p2 := p1;
  if p2.kind != BUBBLE then
    p2.read := read;
  endif;
  if p2.kind = REQUEST then
    p2.line_match := line_snapshot[p2.line];
    p2.merge_busy := merge_snapshot;
  endif;

  -- P0 pick enters P1
  clear_stage(p1);
  p1.kind := pick;
  switch pick
  case FILL:
    mshr[pick_mshr].picked := true;
    p1.mshr := pick_mshr;
    tag := mshr[pick_mshr].line;
  case WBK:
    wbk[pick_core][pick_line].taken := true;
    p1.core := pick_core;
    p1.line := pick_line;
    p1.tag_hit := tag_is(pick_line);
  case REQUEST:
    if from_replay then
      undefine replay[pick_replay];
      replay[pick_replay].valid := false;
    else
      ingress_valid := false;
      undefine ingress_core;
      undefine ingress_line;
    endif;
    requests[pick_core][pick_line].phase := PIPE;
    p1.core := pick_core;
    p1.line := pick_line;
    p1.tag_hit := tag_is(pick_line);
  endswitch;

  -- bypass registers
  bypass2 := bypass1;
  bypass1.valid := write_valid;
  if write_valid then
    bypass1.word := write_word;
  else
    undefine bypass1.word;
  endif;
  allocated2 := allocated1;
  allocated1 := allocated;

  -- bypass registers that no op behind will read
  if p3.kind = BUBBLE then
    undefine bypass2;
    bypass2.valid := false;
    clear_allocation(allocated2);
    if p2.kind = BUBBLE then
      undefine bypass1;
      bypass1.valid := false;
      clear_allocation(allocated1);
    endif;
  endif;

  -- reads that a bypass will override
  if p3.kind != BUBBLE & (bypass1.valid | (SECOND_BYPASS & bypass2.valid)) then
    undefine p3.read;
  endif;
  if p2.kind != BUBBLE & SECOND_BYPASS & bypass1.valid then
    undefine p2.read;
  endif;

  undefine events;
  undefine write_word;
  undefine allocated;
end;

ruleset initial: Value do
startstate
begin
  undefine word;
  word.valid := false;
  undefine tag;
  undefine way_data;
  for c: Core do
    for l: Line do
      undefine cores[c][l];
      cores[c][l].state := CORE_I;
      undefine requests[c][l];
      requests[c][l].phase := IDLE;
      undefine wbk[c][l];
      wbk[c][l].valid := false;
    endfor;
  endfor;
  ingress_valid := false;
  undefine ingress_core;
  undefine ingress_line;
  clear_stage(p1);
  clear_stage(p2);
  clear_stage(p3);
  undefine bypass1;
  bypass1.valid := false;
  undefine bypass2;
  bypass2.valid := false;
  clear_allocation(allocated1);
  clear_allocation(allocated2);
  for m: MshrIndex do
    undefine mshr[m];
    mshr[m].active := false;
  endfor;
  for i: ReplayIndex do
    undefine replay[i];
    replay[i].valid := false;
  endfor;
  for i: WbIndex do
    undefine wb[i];
    wb[i].valid := false;
  endfor;
  undefine snoop;
  snoop.valid := false;
  for l: Line do
    recall_open[l] := false;
    undefine recall_core[l];
    merge_timer[l] := 0;
    undefine merge_data[l];
    memory[l] := initial;
    latest[l] := initial;
  endfor;
  clear_events(pending);
  undefine events;
  write_valid := false;
  undefine write_word;
  undefine allocated;
end;
endruleset;

-- The arbiter's choice between core writebacks is left free
ruleset wc: Core; wl: Line do
  rule "clock"
    (wbk[wc][wl].valid & !wbk[wc][wl].taken) |
    !exists x: Core do exists y: Line do wbk[x][y].valid & !wbk[x][y].taken end end
  ==>
  begin
    clock(wc, wl);
  end;
endruleset;

-- Cores and the interconnect

ruleset c: Core; l: Line do
  rule "core sends RD_SHARED"
    !ingress_valid & requests[c][l].phase = IDLE & request_count() < MAX_REQUESTS &
    cores[c][l].state = CORE_I
  ==>
  begin
    requests[c][l].phase := INGRESS;
    requests[c][l].op := RD_SHARED;
    ingress_valid := true;
    ingress_core := c;
    ingress_line := l;
  end;

  rule "core sends RD_UNIQUE"
    !ingress_valid & requests[c][l].phase = IDLE & request_count() < MAX_REQUESTS &
    cores[c][l].state != CORE_U
  ==>
  begin
    requests[c][l].phase := INGRESS;
    requests[c][l].op := RD_UNIQUE;
    ingress_valid := true;
    ingress_core := c;
    ingress_line := l;
  end;

  ruleset v: Value do
    rule "core sends WRITE"
      !ingress_valid & requests[c][l].phase = IDLE & request_count() < MAX_REQUESTS &
      cores[c][l].state != CORE_U
    ==>
    begin
      requests[c][l].phase := INGRESS;
      requests[c][l].op := WRITE;
      requests[c][l].write_data := v;
      ingress_valid := true;
      ingress_core := c;
      ingress_line := l;
    end;

  endruleset;

endruleset;

rule "snoop leaves on snp"
  snoop.valid & !exists c: Core do exists l: Line do
    requests[c][l].phase = SERVED & requests[c][l].ahead end end
==>
var
  l: Line;
begin
  l := snoop.line;
  for d: Core do
    if snoop.mask[d] then
      switch snoop.op
      case INVALIDATE:
        if cores[d][l].state = CORE_U then
          error "INVALIDATE reached a core holding the line unique";
        endif;
        if cores[d][l].state = CORE_S then
          undefine cores[d][l];
          cores[d][l].state := CORE_I;
        endif;
      case RECALL:
        if cores[d][l].state = CORE_S then
          error "RECALL reached a core holding the line shared";
        endif;
        if cores[d][l].state = CORE_U then
          assert !wbk[d][l].valid "second writeback of one line";
          wbk[d][l].valid := true;
          wbk[d][l].taken := false;
          wbk[d][l].dirty := cores[d][l].dirty;
          wbk[d][l].data := cores[d][l].data;
          undefine cores[d][l];
          cores[d][l].state := CORE_I;
        endif;
      endswitch;
    endif;
  endfor;
  if snoop.release then
    requests[snoop.release_core][snoop.release_line].held := false;
    write_progress(snoop.release_core, snoop.release_line);
  endif;
  undefine snoop;
  snoop.valid := false;
  pending.snoop := true;
  pending.line[l] := true;
end;

-- Memory

ruleset m: MshrIndex do
  rule "memory answers mem_rd"
    mshr[m].active & !mshr[m].fetched
  ==>
  begin
    mshr[m].fetched := true;
    mshr[m].fill_data := memory[mshr[m].line];
  end;
endruleset;

ruleset i: WbIndex do
  rule "writeback buffer drains on mem_wb"
    wb[i].valid & forall j: WbIndex do j >= i | !wb[j].valid end
  ==>
  begin
    memory[wb[i].line] := wb[i].data;
    pending.wb := true;
    pending.line[wb[i].line] := true;
    undefine wb[i];
    wb[i].valid := false;
  end;
endruleset;

-- Ownership

invariant "single writer"
  forall l: Line do forall c: Core do
    cores[c][l].state = CORE_U ->
      forall d: Core do d = c | cores[d][l].state = CORE_I end
  end end;

function tracked(c: Core; l: Line): boolean;
begin
  if word.valid & tag_is(l) &
     ((word.state = WAY_S & word.presence[c]) | (word.state = WAY_U & word.owner = c)) then
    return true;
  endif;
  if snoop.valid & snoop.line = l & snoop.mask[c] then
    return true;
  endif;
  return exists m: MshrIndex do
    mshr[m].active & mshr[m].recall & mshr[m].recall_line = l & mshr[m].recall_core = c
  end;
end;

invariant "presence covers every holder"
  forall l: Line do forall c: Core do
    cores[c][l].state != CORE_I -> tracked(c, l)
  end end;

invariant "presence covers every read in flight"
  forall l: Line do forall c: Core do
    (requests[c][l].phase = SERVED & requests[c][l].op != WRITE) -> tracked(c, l)
  end end;

invariant "one reservation per way"
  forall m: MshrIndex do forall n: MshrIndex do
    (m != n & mshr[m].active & mshr[n].active) -> (mshr[m].filled | mshr[n].filled)
  end end;

invariant "one miss per line"
  forall m: MshrIndex do forall n: MshrIndex do
    (m != n & mshr[m].active & mshr[n].active & !mshr[m].filled & !mshr[n].filled) ->
      mshr[m].line != mshr[n].line
  end end;

-- Data

invariant "every core copy holds the latest value"
  forall l: Line do forall c: Core do
    cores[c][l].state != CORE_I -> cores[c][l].data = latest[l]
  end end;

invariant "every read in flight holds the latest value"
  forall l: Line do forall c: Core do
    (requests[c][l].phase = SERVED & requests[c][l].op != WRITE) ->
      requests[c][l].read_data = latest[l]
  end end;

function write_open(l: Line): boolean;
begin
  return exists c: Core do requests[c][l].phase = MERGING end;
end;

invariant "a clean line matches memory"
  (word.valid & (word.state = WAY_I | word.state = WAY_S) & !word.dirty & !write_open(tag) & !wb_holds(tag)) ->
    way_data = memory[tag];

function anywhere(l: Line): boolean;
begin
  return (word.valid & tag_is(l) & word.state != WAY_P) | wb_holds(l) | write_open(l) |
         (exists c: Core do cores[c][l].state != CORE_I | wbk[c][l].valid end) |
         (exists m: MshrIndex do mshr[m].active & mshr[m].recall & mshr[m].recall_line = l end);
end;

invariant "no write is lost"
  forall l: Line do
    !anywhere(l) -> memory[l] = latest[l]
  end;

-- Deadlock

invariant "every replay waits for an event still to come"
  forall i: ReplayIndex do
    (replay[i].valid & !replay[i].woken & !cause_seen(replay[i].cause, replay[i].line, pending)) ->
      cause_holds(replay[i].cause, replay[i].line)
  end;

function waits_on_something(c: Core; l: Line): boolean;
begin
  switch requests[c][l].phase
  case MISS:
    return exists m: MshrIndex do mshr[m].active & !mshr[m].filled & mshr[m].core = c & mshr[m].line = l end;
  case MERGING:
    return (requests[c][l].merge_wait & merge_timer[l] > 0) |
           (requests[c][l].held & snoop.valid & snoop.release & snoop.release_core = c & snoop.release_line = l);
  case SERVED:
    return !requests[c][l].held |
           (snoop.valid & snoop.release & snoop.release_core = c & snoop.release_line = l);
  case REPLAY:
    return exists i: ReplayIndex do replay[i].valid & replay[i].core = c & replay[i].line = l end;
  else
    return true;
  endswitch;
end;

invariant "every request waits for something still to come"
  forall c: Core do forall l: Line do
    waits_on_something(c, l)
  end end;
