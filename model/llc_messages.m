-- Coherence messages between two cores, the slice and memory
--
-- Left out: pipeline timing (the slice takes one message at a time, so the
-- merge window and the bypasses belong to the pipeline model), byte strobes
-- (a write carries a whole one-bit value), partition quotas, poison, more
-- than one request outstanding per core, and the order within req and wbk
-- (the slice may take any core's message first, which covers every order).

const
  CORES: 2;
  LINES: 2;
  WAYS: 2;
  MSHRS: 2;
  RSP_DEPTH: 2;
  SNOOP_DEPTH: 2;
  WB_DEPTH: 2;

  -- A snoop waits only for the response beats ahead of it in the response
  -- queue. The plan's rule (every beat charged earlier) deadlocks behind a
  -- held response, see the findings.
  SNOOP_MARKS_QUEUE: true;

  -- A request to a line with a snoop still queued replays. Without it a
  -- stale INVALIDATE reaches a core that has since taken the line unique.
  SNOOP_BLOCKS_LINE: true;

  -- Decision 4 of the settled decisions (dirty OR wbk_dirty)
  WRITEBACK_KEEPS_DIRTY: true;

type
  Core: 0..CORES-1;
  Line: scalarset(LINES);
  Way: 0..WAYS-1;
  MshrIndex: 0..MSHRS-1;
  Value: scalarset(2);
  RspCount: 0..RSP_DEPTH;
  SnoopCount: 0..SNOOP_DEPTH;
  WbCount: 0..WB_DEPTH;

  Op: enum { RD_SHARED, RD_UNIQUE, WRITE };
  CoreState: enum { CORE_I, CORE_S, CORE_U };
  WayState: enum { WAY_I, WAY_S, WAY_U, WAY_P };
  SnoopOp: enum { INVALIDATE, RECALL };
  RspKind: enum { RSP_DATA, RSP_ACK };

  CoreLine: record
    state: CoreState;
    data: Value;
    dirty: boolean;
  end;

  CoreRecord: record
    lines: array[Line] of CoreLine;
    busy: boolean;
    op: Op;
    address: Line;
    write_data: Value;
    taken: boolean;
    charged: boolean;
  end;

  Writeback: record
    valid: boolean;
    dirty: boolean;
    data: Value;
  end;

  WayRecord: record
    valid: boolean;
    tag: Line;
    state: WayState;
    owner: Core;
    presence: array[Core] of boolean;
    dirty: boolean;
    data: Value;
  end;

  MshrRecord: record
    active: boolean;
    core: Core;
    line: Line;
    way: Way;
    fetched: boolean;
    fill_data: Value;
    filled: boolean;
    recall: boolean;
    recall_line: Line;
    recall_core: Core;
  end;

  RspEntry: record
    core: Core;
    kind: RspKind;
    line: Line;
    data: Value;
    held: boolean;
  end;

  SnoopEntry: record
    op: SnoopOp;
    line: Line;
    mask: array[Core] of boolean;
    ahead: RspCount;
    waits: array[Core] of boolean;
    release: boolean;
    release_core: Core;
  end;

  WbEntry: record
    line: Line;
    data: Value;
  end;

var
  cores: array[Core] of CoreRecord;
  wbk: array[Core] of array[Line] of Writeback;
  ways: array[Way] of WayRecord;
  mshr: array[MshrIndex] of MshrRecord;
  recall_open: array[Line] of boolean;
  recall_core: array[Line] of Core;
  rsp_queue: array[0..RSP_DEPTH-1] of RspEntry;
  rsp_count: RspCount;
  snoop_queue: array[0..SNOOP_DEPTH-1] of SnoopEntry;
  snoop_count: SnoopCount;
  wb_queue: array[0..WB_DEPTH-1] of WbEntry;
  wb_count: WbCount;
  memory: array[Line] of Value;
  latest: array[Line] of Value;

-- Partition way masks: core 0 allocates in way 0 only, core 1 in both
function in_mask(c: Core; w: Way): boolean;
begin
  return c = 1 | w = 0;
end;

function find_way(l: Line): boolean;
begin
  return exists w: Way do ways[w].valid & ways[w].tag = l & ways[w].state != WAY_P end;
end;

function hit_way(l: Line): Way;
begin
  for w: Way do
    if ways[w].valid & ways[w].tag = l & ways[w].state != WAY_P then
      return w;
    endif;
  endfor;
  error "no way holds the line";
  return 0;
end;

function snoop_queued(l: Line): boolean;
begin
  return exists i: 0..SNOOP_DEPTH-1 do i < snoop_count & snoop_queue[i].line = l end;
end;

function line_blocked(l: Line): boolean;
begin
  if exists m: MshrIndex do mshr[m].active & mshr[m].line = l & !mshr[m].filled end then
    return true;
  endif;
  if exists m: MshrIndex do mshr[m].active & mshr[m].recall & mshr[m].recall_line = l end then
    return true;
  endif;
  if exists i: 0..WB_DEPTH-1 do i < wb_count & wb_queue[i].line = l end then
    return true;
  endif;
  if recall_open[l] then
    return true;
  endif;
  if SNOOP_BLOCKS_LINE & snoop_queued(l) then
    return true;
  endif;
  return false;
end;

function free_mshr(): boolean;
begin
  return exists m: MshrIndex do !mshr[m].active end;
end;

function any_invalid_in_mask(c: Core): boolean;
begin
  return exists w: Way do in_mask(c, w) & !ways[w].valid end;
end;

function victim_allowed(c: Core; w: Way): boolean;
begin
  if !in_mask(c, w) then
    return false;
  endif;
  if any_invalid_in_mask(c) then
    return !ways[w].valid;
  endif;
  return ways[w].state != WAY_P;
end;

function any_victim(c: Core): boolean;
begin
  return exists w: Way do victim_allowed(c, w) end;
end;

-- One rule instance per request unless a miss has a choice of victim
function request_choice(c: Core; w: Way): boolean;
var
  l: Line;
begin
  l := cores[c].address;
  if line_blocked(l) | find_way(l) | !any_victim(c) then
    return w = 0;
  endif;
  return victim_allowed(c, w);
end;

function holders(l: Line): boolean;
begin
  return exists d: Core do cores[d].lines[l].state != CORE_I end;
end;

-- Queue helpers

procedure push_response(c: Core; kind: RspKind; l: Line; v: Value; held: boolean);
begin
  assert rsp_count < RSP_DEPTH "response queue overflow";
  rsp_queue[rsp_count].core := c;
  rsp_queue[rsp_count].kind := kind;
  rsp_queue[rsp_count].line := l;
  rsp_queue[rsp_count].data := v;
  if kind = RSP_ACK & !held then
    undefine rsp_queue[rsp_count].data;
  endif;
  rsp_queue[rsp_count].held := held;
  rsp_count := rsp_count + 1;
end;

procedure push_snoop(op: SnoopOp; l: Line; mask: array[Core] of boolean; release: boolean; release_core: Core);
begin
  assert snoop_count < SNOOP_DEPTH "snoop queue overflow";
  snoop_queue[snoop_count].op := op;
  snoop_queue[snoop_count].line := l;
  snoop_queue[snoop_count].mask := mask;
  snoop_queue[snoop_count].ahead := rsp_count;
  for d: Core do
    snoop_queue[snoop_count].waits[d] := cores[d].charged;
  endfor;
  snoop_queue[snoop_count].release := release;
  if release then
    snoop_queue[snoop_count].release_core := release_core;
  else
    undefine snoop_queue[snoop_count].release_core;
  endif;
  snoop_count := snoop_count + 1;
end;

procedure push_writeback(l: Line; v: Value);
begin
  assert wb_count < WB_DEPTH "writeback buffer overflow";
  wb_queue[wb_count].line := l;
  wb_queue[wb_count].data := v;
  wb_count := wb_count + 1;
end;

procedure clear_way(w: Way);
begin
  undefine ways[w];
  ways[w].valid := false;
end;

procedure clear_mshr(m: MshrIndex);
begin
  undefine mshr[m];
  mshr[m].active := false;
end;

procedure finish_request(c: Core);
begin
  cores[c].busy := false;
  cores[c].taken := false;
  cores[c].charged := false;
  undefine cores[c].op;
  undefine cores[c].address;
  undefine cores[c].write_data;
end;

-- Request at the slice: serve, miss, recall or replay (replay leaves it waiting)
procedure handle_request(c: Core; victim: Way);
var
  l: Line;
  w: Way;
  op: Op;
  mask: array[Core] of boolean;
  need_snoop: boolean;
  m: MshrIndex;
  found: boolean;
begin
  l := cores[c].address;
  op := cores[c].op;

  if line_blocked(l) then
    return;
  endif;

  if find_way(l) then
    w := hit_way(l);

    -- line held unique
    if ways[w].state = WAY_U then
      if snoop_count = SNOOP_DEPTH then
        return;
      endif;
      for d: Core do
        mask[d] := (d = ways[w].owner);
      endfor;
      push_snoop(RECALL, l, mask, false, 0);
      recall_open[l] := true;
      recall_core[l] := ways[w].owner;
      return;
    endif;

    -- line in I or S
    switch op
    case RD_SHARED:
      if rsp_count = RSP_DEPTH then
        return;
      endif;
      assert ways[w].data = latest[l] "read served stale data";
      push_response(c, RSP_DATA, l, ways[w].data, false);
      ways[w].presence[c] := true;
      ways[w].state := WAY_S;
      cores[c].taken := true;
      cores[c].charged := true;

    case RD_UNIQUE:
      need_snoop := false;
      for d: Core do
        mask[d] := d != c & ways[w].state = WAY_S & ways[w].presence[d];
        if mask[d] then
          need_snoop := true;
        endif;
      endfor;
      if rsp_count = RSP_DEPTH | (need_snoop & snoop_count = SNOOP_DEPTH) then
        return;
      endif;
      assert ways[w].data = latest[l] "read served stale data";
      if need_snoop then
        push_snoop(INVALIDATE, l, mask, true, c);
      endif;
      push_response(c, RSP_DATA, l, ways[w].data, need_snoop);
      for d: Core do
        ways[w].presence[d] := (d = c);
      endfor;
      ways[w].state := WAY_U;
      ways[w].owner := c;
      cores[c].taken := true;
      cores[c].charged := true;

    case WRITE:
      need_snoop := false;
      for d: Core do
        mask[d] := ways[w].state = WAY_S & ways[w].presence[d];
        if mask[d] then
          need_snoop := true;
        endif;
      endfor;
      if rsp_count = RSP_DEPTH | (need_snoop & snoop_count = SNOOP_DEPTH) then
        return;
      endif;
      if need_snoop then
        push_snoop(INVALIDATE, l, mask, true, c);
      else
        latest[l] := cores[c].write_data;
      endif;
      push_response(c, RSP_ACK, l, cores[c].write_data, need_snoop);
      ways[w].data := cores[c].write_data;
      ways[w].dirty := true;
      ways[w].state := WAY_I;
      for d: Core do
        ways[w].presence[d] := false;
      endfor;
      undefine ways[w].owner;
      cores[c].taken := true;
      cores[c].charged := true;
    endswitch;
    return;
  endif;

  -- miss
  if !free_mshr() | !any_victim(c) then
    return;
  endif;
  w := victim;
  assert victim_allowed(c, w) "victim outside the rules";

  if ways[w].valid then
    if ways[w].state = WAY_S & snoop_count = SNOOP_DEPTH then
      return;
    endif;
    if ways[w].state = WAY_U & snoop_count = SNOOP_DEPTH then
      return;
    endif;
    if ways[w].state != WAY_U & ways[w].dirty & wb_count = WB_DEPTH then
      return;
    endif;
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
  mshr[m].way := w;
  mshr[m].fetched := false;
  undefine mshr[m].fill_data;
  mshr[m].filled := false;
  mshr[m].recall := false;
  undefine mshr[m].recall_line;
  undefine mshr[m].recall_core;

  -- evict the victim
  if ways[w].valid then
    switch ways[w].state
    case WAY_S:
      push_snoop(INVALIDATE, ways[w].tag, ways[w].presence, false, 0);
      if ways[w].dirty then
        push_writeback(ways[w].tag, ways[w].data);
      endif;
    case WAY_I:
      if ways[w].dirty then
        push_writeback(ways[w].tag, ways[w].data);
      endif;
    case WAY_U:
      for d: Core do
        mask[d] := (d = ways[w].owner);
      endfor;
      push_snoop(RECALL, ways[w].tag, mask, false, 0);
      mshr[m].recall := true;
      mshr[m].recall_line := ways[w].tag;
      mshr[m].recall_core := ways[w].owner;
    endswitch;
  endif;

  clear_way(w);
  ways[w].valid := true;
  ways[w].tag := l;
  ways[w].state := WAY_P;
  cores[c].taken := true;
  cores[c].charged := true;
end;

procedure handle_fill(m: MshrIndex);
var
  c: Core;
  l: Line;
  w: Way;
begin
  c := mshr[m].core;
  l := mshr[m].line;
  w := mshr[m].way;
  assert ways[w].valid & ways[w].tag = l & ways[w].state = WAY_P "fill for a way not reserved";
  assert cores[c].busy & cores[c].taken & cores[c].address = l "fill without its request";

  ways[w].dirty := false;
  ways[w].data := mshr[m].fill_data;
  for d: Core do
    ways[w].presence[d] := false;
  endfor;

  switch cores[c].op
  case RD_SHARED:
    assert mshr[m].fill_data = latest[l] "fill carried stale data";
    ways[w].state := WAY_S;
    ways[w].presence[c] := true;
    push_response(c, RSP_DATA, l, mshr[m].fill_data, false);
  case RD_UNIQUE:
    assert mshr[m].fill_data = latest[l] "fill carried stale data";
    ways[w].state := WAY_U;
    ways[w].owner := c;
    ways[w].presence[c] := true;
    push_response(c, RSP_DATA, l, mshr[m].fill_data, false);
  case WRITE:
    ways[w].state := WAY_I;
    ways[w].data := cores[c].write_data;
    ways[w].dirty := true;
    latest[l] := cores[c].write_data;
    push_response(c, RSP_ACK, l, cores[c].write_data, false);
  endswitch;

  mshr[m].filled := true;
  undefine mshr[m].fill_data;
  if !mshr[m].recall then
    clear_mshr(m);
  endif;
end;

function writeback_needs_buffer(c: Core; l: Line): boolean;
begin
  return !exists w: Way do
    ways[w].valid & ways[w].tag = l & ways[w].state = WAY_U & ways[w].owner = c
  end;
end;

procedure handle_writeback(c: Core; l: Line);
var
  w: Way;
  found: boolean;
begin
  found := false;
  for i: Way do
    if ways[i].valid & ways[i].tag = l & ways[i].state = WAY_U & ways[i].owner = c then
      w := i;
      found := true;
    endif;
  endfor;

  if found then
    ways[w].data := wbk[c][l].data;
    if WRITEBACK_KEEPS_DIRTY then
      ways[w].dirty := ways[w].dirty | wbk[c][l].dirty;
    else
      ways[w].dirty := wbk[c][l].dirty;
    endif;
    ways[w].state := WAY_I;
    undefine ways[w].owner;
    for d: Core do
      ways[w].presence[d] := false;
    endfor;
  else
    found := false;
    for m: MshrIndex do
      if mshr[m].active & mshr[m].recall & mshr[m].recall_line = l & mshr[m].recall_core = c then
        found := true;
        push_writeback(l, wbk[c][l].data);
        mshr[m].recall := false;
        undefine mshr[m].recall_line;
        undefine mshr[m].recall_core;
        if mshr[m].filled then
          clear_mshr(m);
        endif;
      endif;
    endfor;
    if !found then
      error "writeback for a line the slice does not track as unique to that core";
    endif;
  endif;

  -- a landing closes the recall entry too, whichever path it took
  if recall_open[l] & recall_core[l] = c then
    recall_open[l] := false;
    undefine recall_core[l];
  endif;

  undefine wbk[c][l];
  wbk[c][l].valid := false;
end;

procedure handle_snoop();
var
  l: Line;
begin
  l := snoop_queue[0].line;
  for d: Core do
    if snoop_queue[0].mask[d] then
      switch snoop_queue[0].op
      case INVALIDATE:
        if cores[d].lines[l].state = CORE_U then
          error "INVALIDATE reached a core holding the line unique";
        endif;
        if cores[d].lines[l].state = CORE_S then
          cores[d].lines[l].state := CORE_I;
          undefine cores[d].lines[l].data;
          undefine cores[d].lines[l].dirty;
        endif;
      case RECALL:
        if cores[d].lines[l].state = CORE_S then
          error "RECALL reached a core holding the line shared";
        endif;
        if cores[d].lines[l].state = CORE_U then
          assert !wbk[d][l].valid "second writeback of one line";
          wbk[d][l].valid := true;
          wbk[d][l].dirty := cores[d].lines[l].dirty;
          wbk[d][l].data := cores[d].lines[l].data;
          cores[d].lines[l].state := CORE_I;
          undefine cores[d].lines[l].data;
          undefine cores[d].lines[l].dirty;
        endif;
      endswitch;
    endif;
  endfor;

  -- release the response held for this snoop
  if snoop_queue[0].release then
    for i: 0..RSP_DEPTH-1 do
      if i < rsp_count & rsp_queue[i].core = snoop_queue[0].release_core & rsp_queue[i].held then
        rsp_queue[i].held := false;
        if rsp_queue[i].kind = RSP_ACK then
          latest[rsp_queue[i].line] := rsp_queue[i].data;
          undefine rsp_queue[i].data;
        endif;
      endif;
    endfor;
  endif;

  for i: 0..SNOOP_DEPTH-2 do
    snoop_queue[i] := snoop_queue[i+1];
  endfor;
  undefine snoop_queue[SNOOP_DEPTH-1];
  snoop_count := snoop_count - 1;
end;

procedure handle_response();
var
  c: Core;
  l: Line;
begin
  c := rsp_queue[0].core;
  l := rsp_queue[0].line;
  if !(cores[c].busy & cores[c].taken & cores[c].address = l) then
    error "response for no outstanding request";
  endif;

  switch rsp_queue[0].kind
  case RSP_DATA:
    if cores[c].op = WRITE then
      error "data response to a write";
    endif;
    assert rsp_queue[0].data = latest[l] "read returned stale data";
    if cores[c].op = RD_SHARED then
      cores[c].lines[l].state := CORE_S;
      cores[c].lines[l].dirty := false;
    else
      cores[c].lines[l].state := CORE_U;
      cores[c].lines[l].dirty := false;
    endif;
    cores[c].lines[l].data := rsp_queue[0].data;
  case RSP_ACK:
    if cores[c].op != WRITE then
      error "write acknowledgement to a read";
    endif;
  endswitch;

  finish_request(c);

  for i: 0..RSP_DEPTH-2 do
    rsp_queue[i] := rsp_queue[i+1];
  endfor;
  undefine rsp_queue[RSP_DEPTH-1];
  rsp_count := rsp_count - 1;

  for i: 0..SNOOP_DEPTH-1 do
    if i < snoop_count then
      if snoop_queue[i].ahead > 0 then
        snoop_queue[i].ahead := snoop_queue[i].ahead - 1;
      endif;
      snoop_queue[i].waits[c] := false;
    endif;
  endfor;
end;

function snoop_ready(): boolean;
begin
  if SNOOP_MARKS_QUEUE then
    return snoop_queue[0].ahead = 0;
  endif;
  return forall d: Core do !snoop_queue[0].waits[d] end;
end;

ruleset initial: Value do
startstate
begin
  for c: Core do
    undefine cores[c];
    for l: Line do
      cores[c].lines[l].state := CORE_I;
      undefine wbk[c][l];
      wbk[c][l].valid := false;
    endfor;
    cores[c].busy := false;
    cores[c].taken := false;
    cores[c].charged := false;
  endfor;
  for w: Way do
    clear_way(w);
  endfor;
  for m: MshrIndex do
    clear_mshr(m);
  endfor;
  for l: Line do
    recall_open[l] := false;
    undefine recall_core[l];
    memory[l] := initial;
    latest[l] := initial;
  endfor;
  undefine rsp_queue;
  rsp_count := 0;
  undefine snoop_queue;
  snoop_count := 0;
  undefine wb_queue;
  wb_count := 0;
end;
endruleset;

-- Cores

ruleset c: Core; l: Line do
  rule "core sends RD_SHARED"
    !cores[c].busy & cores[c].lines[l].state = CORE_I
  ==>
  begin
    cores[c].busy := true;
    cores[c].op := RD_SHARED;
    cores[c].address := l;
  end;

  rule "core sends RD_UNIQUE"
    !cores[c].busy & cores[c].lines[l].state != CORE_U
  ==>
  begin
    cores[c].busy := true;
    cores[c].op := RD_UNIQUE;
    cores[c].address := l;
  end;

  ruleset v: Value do
    rule "core sends WRITE"
      !cores[c].busy & cores[c].lines[l].state != CORE_U
    ==>
    begin
      cores[c].busy := true;
      cores[c].op := WRITE;
      cores[c].address := l;
      cores[c].write_data := v;
    end;

    rule "core writes its unique copy"
      cores[c].lines[l].state = CORE_U
    ==>
    begin
      cores[c].lines[l].data := v;
      cores[c].lines[l].dirty := true;
      latest[l] := v;
    end;
  endruleset;

  rule "core drops a shared copy"
    cores[c].lines[l].state = CORE_S
  ==>
  begin
    cores[c].lines[l].state := CORE_I;
    undefine cores[c].lines[l].data;
    undefine cores[c].lines[l].dirty;
  end;

  rule "core evicts a unique copy"
    cores[c].lines[l].state = CORE_U & !wbk[c][l].valid
  ==>
  begin
    wbk[c][l].valid := true;
    wbk[c][l].dirty := cores[c].lines[l].dirty;
    wbk[c][l].data := cores[c].lines[l].data;
    cores[c].lines[l].state := CORE_I;
    undefine cores[c].lines[l].data;
    undefine cores[c].lines[l].dirty;
  end;

  rule "slice takes a writeback"
    wbk[c][l].valid & (!writeback_needs_buffer(c, l) | wb_count < WB_DEPTH)
  ==>
  begin
    handle_writeback(c, l);
  end;
endruleset;

-- Slice

ruleset c: Core; w: Way do
  rule "slice takes a request"
    cores[c].busy & !cores[c].taken & request_choice(c, w)
  ==>
  begin
    handle_request(c, w);
  end;
endruleset;

ruleset m: MshrIndex do
  rule "memory answers mem_rd"
    mshr[m].active & !mshr[m].fetched
  ==>
  begin
    mshr[m].fetched := true;
    mshr[m].fill_data := memory[mshr[m].line];
  end;

  rule "slice takes a fill"
    mshr[m].active & mshr[m].fetched & !mshr[m].filled & rsp_count < RSP_DEPTH
  ==>
  begin
    handle_fill(m);
  end;
endruleset;

rule "response leaves on rsp"
  rsp_count > 0 & !rsp_queue[0].held
==>
begin
  handle_response();
end;

rule "snoop leaves on snp"
  snoop_count > 0 & snoop_ready()
==>
begin
  handle_snoop();
end;

rule "writeback buffer drains on mem_wb"
  wb_count > 0
==>
begin
  memory[wb_queue[0].line] := wb_queue[0].data;
  for i: 0..WB_DEPTH-2 do
    wb_queue[i] := wb_queue[i+1];
  endfor;
  undefine wb_queue[WB_DEPTH-1];
  wb_count := wb_count - 1;
end;

-- Ownership

invariant "single writer"
  forall l: Line do forall c: Core do
    cores[c].lines[l].state = CORE_U ->
      forall d: Core do d = c | cores[d].lines[l].state = CORE_I end
  end end;

function tracked(c: Core; l: Line): boolean;
begin
  if exists w: Way do
       ways[w].valid & ways[w].tag = l &
       ((ways[w].state = WAY_S & ways[w].presence[c]) |
        (ways[w].state = WAY_U & ways[w].owner = c))
     end then
    return true;
  endif;
  if exists i: 0..SNOOP_DEPTH-1 do
       i < snoop_count & snoop_queue[i].line = l & snoop_queue[i].mask[c]
     end then
    return true;
  endif;
  return exists m: MshrIndex do
    mshr[m].active & mshr[m].recall & mshr[m].recall_line = l & mshr[m].recall_core = c
  end;
end;

invariant "presence covers every holder"
  forall l: Line do forall c: Core do
    cores[c].lines[l].state != CORE_I -> tracked(c, l)
  end end;

invariant "presence covers every read in flight"
  forall i: 0..RSP_DEPTH-1 do
    (i < rsp_count & rsp_queue[i].kind = RSP_DATA) ->
      tracked(rsp_queue[i].core, rsp_queue[i].line)
  end;

invariant "unique holder is the recorded owner"
  forall l: Line do forall c: Core do
    cores[c].lines[l].state = CORE_U ->
      (exists w: Way do ways[w].valid & ways[w].tag = l & ways[w].state = WAY_U & ways[w].owner = c end |
       exists m: MshrIndex do mshr[m].active & mshr[m].recall & mshr[m].recall_line = l & mshr[m].recall_core = c end)
  end end;

-- Data

invariant "every core copy holds the latest value"
  forall l: Line do forall c: Core do
    cores[c].lines[l].state != CORE_I -> cores[c].lines[l].data = latest[l]
  end end;

invariant "every read in flight holds the latest value"
  forall i: 0..RSP_DEPTH-1 do
    (i < rsp_count & rsp_queue[i].kind = RSP_DATA) ->
      rsp_queue[i].data = latest[rsp_queue[i].line]
  end;

function held_write(l: Line): boolean;
begin
  return exists i: 0..RSP_DEPTH-1 do
    i < rsp_count & rsp_queue[i].kind = RSP_ACK & rsp_queue[i].held & rsp_queue[i].line = l
  end;
end;

invariant "a clean line matches memory"
  forall w: Way do
    (ways[w].valid & (ways[w].state = WAY_I | ways[w].state = WAY_S) & !ways[w].dirty &
     !exists i: 0..WB_DEPTH-1 do i < wb_count & wb_queue[i].line = ways[w].tag end) ->
      ways[w].data = memory[ways[w].tag]
  end;

invariant "a line the slice holds alone is the latest"
  forall w: Way do
    (ways[w].valid & (ways[w].state = WAY_I | ways[w].state = WAY_S) & !held_write(ways[w].tag)) ->
      ways[w].data = latest[ways[w].tag]
  end;

function anywhere(l: Line): boolean;
begin
  return (exists w: Way do ways[w].valid & ways[w].tag = l & ways[w].state != WAY_P end) |
         (exists i: 0..WB_DEPTH-1 do i < wb_count & wb_queue[i].line = l end) |
         (exists c: Core do cores[c].lines[l].state != CORE_I | wbk[c][l].valid end) |
         (exists m: MshrIndex do mshr[m].active & mshr[m].recall & mshr[m].recall_line = l end);
end;

invariant "no write is lost on eviction"
  forall l: Line do
    (!anywhere(l) & !held_write(l)) -> memory[l] = latest[l]
  end;

-- Deadlock

ruleset c: Core do
  liveness "every request is answered"
    !cores[c].busy;
endruleset;

ruleset c: Core; l: Line do
  liveness "every writeback lands"
    !wbk[c][l].valid;
endruleset;
