-- one bank: lines 0 and 1 share the one way of set 0, line 2 is alone in set 1, which has two ways.
-- LINE_PARK: true parks a READ or WRITE that misses on the outstanding miss entry of its line, false parks a
-- request only on a hit on the way that the entry's fill holds.
-- ERROR_PARK: true parks a READ that finds only an uncorrectable entry on the miss entry of its line, false gives it
-- the error answer.
const
  LINES: 3;
  SETS: 2;
  WAYS: 2;
  LINE_PARK: true;
  ERROR_PARK: true;
  IDS: 2;
  INGRESS_DEPTH: 2;
  BUFS: 2;
  WAITERS: 2;
  WREGS: 3;
  RSP_DEPTH: 4;
  ACK_DEPTH: 1;
  STAGES: 7;
  L2: 1;
  L3: 2;
  L4: 3;
  SLOT: 4;
  INTO_WREG: 6;
  BEAT_GAP: 5;

type
  line_t: 0..LINES-1;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  bit_t: 0..1;
  id_t: scalarset(IDS);
  buf_t: 0..BUFS-1;
  op_t: enum { READ, WRITE, PROBE, FILL };
  source_t: enum { HEAD, PARKED, PSEUDO };
  error_t: enum { NO_ERROR, CORRECTABLE, UNCORRECTABLE };
  action_t: enum { NONE, READ_ROW, MERGE_ROW, EVICT_ROW, FILL_ROW };

  -- a poisoned word has no defined value, so a use of it as good data stops the check
  word_t: record
    value: bit_t;
    poison: boolean;
  end;

  request_t: record
    op: op_t;
    line: line_t;
    id: id_t;
    value: bit_t;
    full: boolean;
    corrected: boolean;
  end;

  tag_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    held: boolean;
    fatal: boolean;
  end;

  set_tags_t: array [way_t] of tag_t;

  stage_t: record
    valid: boolean;
    source: source_t;
    request: request_t;
    set: set_t;
    way: way_t;
    buffer: buf_t;
    seen: set_tags_t;
    action: action_t;
    allocate: boolean;
    evict: buf_t;
    word: word_t;
  end;

  buf_state_t: enum { FREE, FILL_WAIT, FILLED, PSEUDO_ISSUED, REISSUE, EVICT_WAIT, EVICT_READY };
  buffer_t: record
    state: buf_state_t;
    line: line_t;
    way: way_t;
    word: word_t;
    waiters: 0..WAITERS;
    waiter: array [0..WAITERS-1] of request_t;
    reissuing: boolean;
  end;

  ingress_t: record
    request: request_t;
    issued: boolean;
  end;

  wreg_t: record
    set: set_t;
    way: way_t;
    word: word_t;
  end;

  outstanding_t: record
    busy: boolean;
    op: op_t;
    line: line_t;
    answered: boolean;
  end;

var
  -- requester
  outstanding: array [id_t] of outstanding_t;
  order: array [0..IDS-1] of id_t;
  order_count: 0..IDS;
  written: array [line_t] of bit_t;
  rsp_queued: 0..RSP_DEPTH;
  rsp_order: array [0..RSP_DEPTH/2-1] of id_t;
  ack_queued: 0..ACK_DEPTH;

  -- tag partition
  ingress: array [0..INGRESS_DEPTH-1] of ingress_t;
  ingress_count: 0..INGRESS_DEPTH;
  tag: array [set_t] of set_tags_t;
  pre: stage_t;
  stage: array [0..STAGES-1] of stage_t;
  rsp_taken: 0..RSP_DEPTH;
  ack_taken: 0..ACK_DEPTH;
  head_waits_line: boolean;
  tag_error_left: boolean;
  beats_busy: 0..BEAT_GAP+1;
  squashing: boolean;

  -- data partition
  bank: array [set_t] of array [way_t] of word_t;
  buffer: array [buf_t] of buffer_t;
  wreg: array [0..WREGS-1] of wreg_t;
  wreg_count: 0..WREGS;
  wreg_taken: 0..WREGS;

  -- memory side
  memory: array [line_t] of word_t;


function set_of(line: line_t): set_t;
begin
  if line = LINES-1 then
    return 1;
  end;
  return 0;
end;

function ways_of(set: set_t): 1..WAYS;
begin
  if set = 1 then
    return 2;
  end;
  return 1;
end;


-- requester

function position_of(id: id_t): 0..IDS;
begin
  for i: 0..IDS-1 do
    if i < order_count & order[i] = id then
      return i;
    end;
  end;
  return IDS;
end;

procedure answered(id: id_t);
var position: 0..IDS;
begin
  position := position_of(id);
  assert position < IDS & !outstanding[id].answered "answer to a request that is not outstanding";
  for i: 0..IDS-1 do
    if i < position then
      assert outstanding[order[i]].answered | outstanding[order[i]].line != outstanding[id].line "same-line requests answered out of arrival order";
    end;
  end;
  outstanding[id].answered := true;
end;

procedure complete(id: id_t);
var position: 0..IDS;
begin
  position := position_of(id);
  assert position < IDS & outstanding[id].answered "completion of a request that is not answered";
  for i: 0..IDS-2 do
    if i >= position then
      if i + 1 < order_count then
        order[i] := order[i+1];
      else
        undefine order[i];
      end;
    end;
  end;
  undefine order[IDS-1];
  order_count := order_count - 1;
  undefine outstanding[id];
  outstanding[id].busy := false;
end;

-- every WRITE flips the line's last written value, so a lost or reordered WRITE always shows.
-- PROBE is left to the message model to keep the state count within the time limit
ruleset id: id_t; op: op_t; line: line_t do
  rule "request"
    (op = READ | op = WRITE) & !outstanding[id].busy & ingress_count < INGRESS_DEPTH
  ==>
  var entry: ingress_t;
  begin
    entry.request.op := op;
    entry.request.line := line;
    entry.request.id := id;
    entry.request.corrected := false;
    undefine entry.request.full;
    switch op
    case WRITE:
      entry.request.value := 1 - written[line];
      entry.request.full := true;
      written[line] := entry.request.value;
    case READ:
      entry.request.value := written[line];
    else
      undefine entry.request.value;
    end;
    entry.issued := false;
    outstanding[id].busy := true;
    outstanding[id].op := op;
    outstanding[id].line := line;
    outstanding[id].answered := false;
    order[order_count] := id;
    order_count := order_count + 1;
    ingress[ingress_count] := entry;
    ingress_count := ingress_count + 1;
  end;
end;

-- both beats of the oldest queued READ leave together
rule "response popped"
  rsp_queued > 0
==>
var id: id_t;
begin
  id := rsp_order[0];
  for i: 0..RSP_DEPTH/2-1 do
    if i + 1 < rsp_queued / 2 then
      rsp_order[i] := rsp_order[i+1];
    else
      undefine rsp_order[i];
    end;
  end;
  rsp_queued := rsp_queued - 2;
  rsp_taken := rsp_taken - 2;
  complete(id);
end;

rule "ack popped"
  ack_queued > 0
==>
begin
  ack_queued := ack_queued - 1;
  ack_taken := ack_taken - 1;
  for id: id_t do
    if outstanding[id].busy & outstanding[id].op != READ & outstanding[id].answered then
      complete(id);
    end;
  end;
end;


-- memory side

ruleset b: buf_t do
  rule "fill data"
    buffer[b].state = FILL_WAIT
  ==>
  begin
    buffer[b].word := memory[buffer[b].line];
    buffer[b].state := FILLED;
  end;

  rule "write-back accepted"
    buffer[b].state = EVICT_READY
  ==>
  begin
    memory[buffer[b].line] := buffer[b].word;
    undefine buffer[b];
    buffer[b].state := FREE;
    head_waits_line := false;
  end;
end;


-- tag partition

function set_busy(set: set_t): boolean;
begin
  if pre.valid & pre.set = set then
    return true;
  end;
  for k: L2..L3 do
    if stage[k].valid & stage[k].set = set then
      return true;
    end;
  end;
  return false;
end;

-- from the allocation until its last parked request has passed L3
function miss_outstanding(b: buf_t): boolean;
begin
  return buffer[b].state != FREE & buffer[b].state != EVICT_WAIT & buffer[b].state != EVICT_READY;
end;

function fill_entry(line: line_t): 0..BUFS;
begin
  for b: buf_t do
    if miss_outstanding(b) & buffer[b].line = line then
      return b;
    end;
  end;
  return BUFS;
end;

-- the miss entry that a request parks on
function park_target(request: request_t; set: set_t; view: set_tags_t; lost: boolean; hit: boolean; hit_way: way_t): 0..BUFS;
begin
  if hit then
    if view[hit_way].held then
      for b: buf_t do
        if miss_outstanding(b) & set_of(buffer[b].line) = set & buffer[b].way = hit_way then
          return b;
        end;
      end;
    end;
  elsif request.op = READ & lost then
    if ERROR_PARK then
      return fill_entry(request.line);
    end;
  elsif request.op != PROBE & LINE_PARK then
    return fill_entry(request.line);
  end;
  return BUFS;
end;

function evicting(line: line_t): boolean;
begin
  for b: buf_t do
    if (buffer[b].state = EVICT_WAIT | buffer[b].state = EVICT_READY) & buffer[b].line = line then
      return true;
    end;
  end;
  return false;
end;

function free_buffers(): 0..BUFS;
var count: 0..BUFS;
begin
  count := 0;
  for b: buf_t do
    if buffer[b].state = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

-- a completed miss, or a request parked on it, that is still to pass L3 again
function reissue_pending(set: set_t): boolean;
begin
  for b: buf_t do
    if (buffer[b].state = FILLED | buffer[b].state = PSEUDO_ISSUED | buffer[b].state = REISSUE)
       & set_of(buffer[b].line) = set then
      return true;
    end;
  end;
  return false;
end;

function credits_free(request: request_t): boolean;
begin
  switch request.op
  case READ:
    return rsp_taken + 2 <= RSP_DEPTH;
  case WRITE, PROBE:
    return ack_taken < ACK_DEPTH;
  else
    return true;
  end;
end;

procedure take_credits(request: request_t);
begin
  switch request.op
  case READ:
    rsp_taken := rsp_taken + 2;
  case WRITE, PROBE:
    ack_taken := ack_taken + 1;
  else
  end;
end;

procedure return_credits(request: request_t);
begin
  switch request.op
  case READ:
    rsp_taken := rsp_taken - 2;
  case WRITE, PROBE:
    ack_taken := ack_taken - 1;
  else
  end;
end;

procedure put_back(operation: stage_t);
var b: buf_t;
begin
  return_credits(operation.request);
  switch operation.source
  case HEAD:
    for i: 0..INGRESS_DEPTH-1 do
      if i < ingress_count & ingress[i].issued & ingress[i].request.id = operation.request.id then
        ingress[i].issued := false;
        ingress[i].request.corrected := operation.request.corrected;
      end;
    end;
  case PARKED:
    b := operation.buffer;
    buffer[b].reissuing := false;
    buffer[b].waiter[0].corrected := operation.request.corrected;
  case PSEUDO:
    buffer[operation.buffer].state := FILLED;
  end;
end;

procedure squash_younger();
begin
  if pre.valid then
    put_back(pre);
    undefine pre;
    pre.valid := false;
  end;
  for k: L2..L3-1 do
    if stage[k].valid then
      put_back(stage[k]);
      undefine stage[k];
      stage[k].valid := false;
    end;
  end;
end;

procedure squash_l3();
var operation: stage_t;
begin
  operation := stage[L3];
  undefine stage[L3];
  stage[L3].valid := false;
  squash_younger();
  put_back(operation);
  squashing := true;
end;

procedure park(b: buf_t; request: request_t);
begin
  buffer[b].waiter[buffer[b].waiters] := request;
  buffer[b].waiter[buffer[b].waiters].corrected := false;
  buffer[b].waiters := buffer[b].waiters + 1;
end;

procedure pop_ingress(id: id_t);
begin
  assert ingress_count > 0 & ingress[0].issued & ingress[0].request.id = id "ingress entry left out of order";
  for i: 0..INGRESS_DEPTH-2 do
    ingress[i] := ingress[i+1];
  end;
  undefine ingress[INGRESS_DEPTH-1];
  ingress_count := ingress_count - 1;
end;

procedure answer_at_l3(request: request_t; hit: boolean);
begin
  answered(request.id);
  if request.op = READ then
    assert beats_busy < BEAT_GAP "response beats of two READs overlap";
    beats_busy := BEAT_GAP + 1;
    rsp_order[rsp_queued / 2] := request.id;
    rsp_queued := rsp_queued + 2;
  else
    ack_queued := ack_queued + 1;
  end;
end;

procedure retire_waiter(b: buf_t);
begin
  for i: 0..WAITERS-2 do
    buffer[b].waiter[i] := buffer[b].waiter[i+1];
  end;
  undefine buffer[b].waiter[WAITERS-1];
  buffer[b].waiters := buffer[b].waiters - 1;
  buffer[b].reissuing := false;
  if buffer[b].waiters = 0 then
    undefine buffer[b];
    buffer[b].state := FREE;
    head_waits_line := false;
  end;
end;

procedure take_buffer(state: buf_state_t; line: line_t; var taken: buf_t);
var found: boolean;
begin
  found := false;
  for b: buf_t do
    if !found & buffer[b].state = FREE then
      found := true;
      taken := b;
      buffer[b].state := state;
      buffer[b].line := line;
      buffer[b].reissuing := false;
      buffer[b].waiters := 0;
    end;
  end;
  assert found "no free buffer line";
end;

-- lookup at L3 of a READ, WRITE or PROBE
procedure lookup(tag_error: error_t);
var operation: stage_t;
    request: request_t;
    set: set_t;
    view: set_tags_t;
    lost: boolean;
    hit: boolean;
    hit_way: way_t;
    b: 0..BUFS;
    own: way_t;
    found: boolean;
    victim: way_t;
    needed: 0..2;
    fill_buffer: buf_t;
    evict_buffer: buf_t;
begin
  operation := stage[L3];
  request := operation.request;
  set := operation.set;
  for w: way_t do
    if w < ways_of(set) then
      assert tag[set][w].valid = operation.seen[w].valid
             & (tag[set][w].valid -> tag[set][w].line = operation.seen[w].line
                & tag[set][w].dirty = operation.seen[w].dirty & tag[set][w].fatal = operation.seen[w].fatal)
             "tag state changed between L1 and L3";
    end;
  end;

  if tag_error = CORRECTABLE & !request.corrected then
    tag_error_left := false;
    stage[L3].request.corrected := true;
    squash_l3();
    return;
  end;

  -- the corrected-mode pass reads an uncorrectable entry as invalid and invalidates it when the request passes.
  -- The held mark lives in the miss entries, so it stays.
  view := tag[set];
  lost := false;
  for w: way_t do
    if w < ways_of(set) & view[w].valid & view[w].fatal then
      lost := true;
      view[w].valid := false;
      undefine view[w].line;
      view[w].dirty := false;
      view[w].fatal := false;
    end;
  end;
  if lost & !request.corrected then
    stage[L3].request.corrected := true;
    squash_l3();
    return;
  end;

  hit := false;
  for w: way_t do
    if w < ways_of(set) & view[w].valid & view[w].line = request.line then
      hit := true;
      hit_way := w;
    end;
  end;

  -- park
  if operation.source != PARKED then
    b := park_target(request, set, view, lost, hit, hit_way);
    if b < BUFS then
      if buffer[b].waiters = WAITERS then
        squash_l3();
        return;
      end;
      tag[set] := view;
      return_credits(request);
      park(b, request);
      pop_ingress(request.id);
      undefine stage[L3];
      stage[L3].valid := false;
      return;
    end;
    if evicting(request.line) then
      squash_l3();
      return;
    end;
  end;

  if hit then
    assert !view[hit_way].held "hit on a line held by a fill";
    if operation.source = PARKED then
      assert hit_way = buffer[operation.buffer].way "reissued request hits another way";
    end;
    stage[L3].way := hit_way;
    switch request.op
    case READ:
      stage[L3].action := READ_ROW;
    case WRITE:
      if wreg_taken = WREGS then
        squash_l3();
        return;
      end;
      wreg_taken := wreg_taken + 1;
      stage[L3].action := MERGE_ROW;
    case PROBE:
      stage[L3].action := NONE;
    end;
    answer_at_l3(request, true);

  elsif request.op = PROBE then
    stage[L3].action := NONE;
    answer_at_l3(request, false);

  elsif request.op = READ & lost then
    -- error answer: two beats without a value and no bank access
    stage[L3].action := NONE;
    answer_at_l3(request, false);

  elsif operation.source = PARKED then
    -- design review row R8: a reissued request that misses allocates its own entry, way and buffer line again
    b := operation.buffer;
    own := buffer[b].way;
    assert !view[own].valid & !view[own].held "reissued request misses";
    tag[set] := view;
    return_credits(request);
    buffer[b].state := FILL_WAIT;
    buffer[b].reissuing := false;
    stage[L3].action := NONE;
    stage[L3].allocate := true;
    stage[L3].way := own;
    return;

  else
    -- victim: the first invalid way that no fill holds, else the first way that no fill holds
    found := false;
    for w: way_t do
      if !found & w < ways_of(set) & !view[w].valid & !view[w].held then
        found := true;
        victim := w;
      end;
    end;
    for w: way_t do
      if !found & w < ways_of(set) & !view[w].held then
        found := true;
        victim := w;
      end;
    end;
    if !found then
      squash_l3();
      return;
    end;
    needed := 1;
    if view[victim].valid & view[victim].dirty then
      needed := 2;
    end;
    if free_buffers() < needed then
      head_waits_line := true;
      squash_l3();
      return;
    end;
    take_buffer(FILL_WAIT, request.line, fill_buffer);
    buffer[fill_buffer].way := victim;
    park(fill_buffer, request);
    return_credits(request);
    stage[L3].action := NONE;
    stage[L3].allocate := true;
    stage[L3].way := victim;
    if needed = 2 then
      take_buffer(EVICT_WAIT, view[victim].line, evict_buffer);
      stage[L3].evict := evict_buffer;
      stage[L3].action := EVICT_ROW;
    end;
  end;

  tag[set] := view;
  if operation.source = HEAD then
    pop_ingress(request.id);
  else
    retire_waiter(operation.buffer);
  end;
end;

-- tag, dirty and held updates land at L4
procedure tag_write(operation: stage_t; fatal: boolean; var tag_captured: boolean);
var set: set_t;
    way: way_t;
begin
  set := operation.set;
  if operation.source = PSEUDO then
    return;
  end;
  if operation.request.corrected then
    tag_captured := true;
  end;
  if operation.action = MERGE_ROW then
    tag[set][operation.way].dirty := true;
  end;
  if operation.allocate then
    way := operation.way;
    tag[set][way].valid := true;
    tag[set][way].line := operation.request.line;
    tag[set][way].dirty := false;
    tag[set][way].held := true;
    tag[set][way].fatal := fatal;
    if fatal then
      tag_error_left := false;
    end;
    tag_captured := true;
  end;
end;


-- data partition

function row_value(set: set_t; way: way_t): word_t;
var result: word_t;
begin
  result := bank[set][way];
  for i: 0..WREGS-1 do
    if i < wreg_count & wreg[i].set = set & wreg[i].way = way then
      result := wreg[i].word;
    end;
  end;
  return result;
end;

procedure bank_slot(var accessed: boolean);
var operation: stage_t;
    word: word_t;
    kept: 0..WREGS;
begin
  operation := stage[SLOT];
  if !operation.valid | operation.action = NONE then
    return;
  end;
  accessed := true;
  switch operation.action
  case READ_ROW:
    word := row_value(operation.set, operation.way);
    if !word.poison then
      assert word.value = operation.request.value "READ returned a value other than the last WRITE";
    end;
  case MERGE_ROW:
    word := row_value(operation.set, operation.way);
    if operation.request.full then
      word.poison := false;
    end;
    word.value := operation.request.value;
    if word.poison then
      undefine word.value;
    end;
    stage[SLOT].word := word;
  case EVICT_ROW:
    buffer[operation.evict].word := row_value(operation.set, operation.way);
    buffer[operation.evict].state := EVICT_READY;
  case FILL_ROW:
    bank[operation.set][operation.way] := buffer[operation.buffer].word;
    undefine buffer[operation.buffer].word;
    kept := 0;
    for i: 0..WREGS-1 do
      if i < wreg_count then
        if wreg[i].set != operation.set | wreg[i].way != operation.way then
          wreg[kept] := wreg[i];
          kept := kept + 1;
        else
          wreg_taken := wreg_taken - 1;
        end;
      end;
    end;
    for i: 0..WREGS-1 do
      if i >= kept then
        undefine wreg[i];
      end;
    end;
    wreg_count := kept;
    assert tag[operation.set][operation.way].held "fill of a row that no fill holds";
    tag[operation.set][operation.way].held := false;
  end;
end;

procedure drain();
begin
  bank[wreg[0].set][wreg[0].way] := wreg[0].word;
  for i: 0..WREGS-1 do
    if i + 1 < WREGS then
      wreg[i] := wreg[i+1];
    end;
  end;
  undefine wreg[WREGS-1];
  wreg_count := wreg_count - 1;
  wreg_taken := wreg_taken - 1;
end;


-- issue

function can_issue(request: request_t; set: set_t): boolean;
begin
  if set_busy(set) then
    return false;
  end;
  if request.op = READ & stage[L2].valid & stage[L2].request.op = READ then
    return false;
  end;
  return credits_free(request);
end;

procedure issue(source: source_t; request: request_t; b: buf_t);
var operation: stage_t;
begin
  undefine operation;
  operation.valid := true;
  operation.source := source;
  operation.request := request;
  operation.set := set_of(request.line);
  if source != HEAD then
    operation.buffer := b;
  end;
  if source = PSEUDO then
    operation.way := buffer[b].way;
  end;
  operation.seen := tag[operation.set];
  take_credits(request);
  operation.allocate := false;
  if request.corrected then
    pre := operation;
  else
    stage[0] := operation;
  end;
end;

procedure select_issue();
var pseudo: request_t;
begin
  for b: buf_t do
    if buffer[b].state = FILLED & !set_busy(set_of(buffer[b].line)) then
      undefine pseudo;
      pseudo.op := FILL;
      pseudo.line := buffer[b].line;
      pseudo.corrected := false;
      issue(PSEUDO, pseudo, b);
      buffer[b].state := PSEUDO_ISSUED;
      return;
    end;
  end;

  for b: buf_t do
    if buffer[b].state = REISSUE & !buffer[b].reissuing
       & can_issue(buffer[b].waiter[0], set_of(buffer[b].line)) then
      issue(PARKED, buffer[b].waiter[0], b);
      buffer[b].reissuing := true;
      return;
    end;
  end;

  for i: 0..INGRESS_DEPTH-1 do
    if i < ingress_count & !ingress[i].issued then
      if !head_waits_line & !reissue_pending(set_of(ingress[i].request.line))
         & can_issue(ingress[i].request, set_of(ingress[i].request.line)) then
        issue(HEAD, ingress[i].request, 0);
        ingress[i].issued := true;
      end;
      return;
    end;
  end;
end;


-- one core clock: stage k holds the operation issued k edges ago
-- a correctable error is met by the operation entering L3, an uncorrectable one is stored by the allocation
-- entering L4
ruleset tag_error: error_t do
  rule "clock"
    tag_error = NO_ERROR
    | (tag_error = CORRECTABLE & tag_error_left & stage[L3-1].valid & stage[L3-1].source != PSEUDO
       & !stage[L3-1].request.corrected)
    | (tag_error = UNCORRECTABLE & tag_error_left & stage[L3].valid & stage[L3].allocate)
  ==>
  var accessed: boolean;
      tag_captured: boolean;
      squashed: boolean;
  begin
    for k: 0..STAGES-2 do
      stage[STAGES-1-k] := stage[STAGES-2-k];
    end;
    undefine stage[0];
    stage[0].valid := false;
    if beats_busy > 0 then
      beats_busy := beats_busy - 1;
    end;

    if stage[INTO_WREG].valid then
      assert stage[INTO_WREG].action = MERGE_ROW "stale operation past the bank";
      assert wreg_count < WREGS "write register overrun";
      wreg[wreg_count].set := stage[INTO_WREG].set;
      wreg[wreg_count].way := stage[INTO_WREG].way;
      wreg[wreg_count].word := stage[INTO_WREG].word;
      wreg_count := wreg_count + 1;
      undefine stage[INTO_WREG];
      stage[INTO_WREG].valid := false;
    end;

    accessed := false;
    bank_slot(accessed);
    if !accessed & wreg_count > 0 then
      drain();
    end;
    if stage[SLOT].valid & stage[SLOT].action != MERGE_ROW then
      undefine stage[SLOT];
      stage[SLOT].valid := false;
    end;

    tag_captured := false;
    if stage[L4].valid then
      tag_write(stage[L4], tag_error = UNCORRECTABLE, tag_captured);
      undefine stage[L4].seen;
      if stage[L4].action = NONE then
        undefine stage[L4];
        stage[L4].valid := false;
      end;
    end;

    squashing := false;
    if stage[L3].valid then
      if stage[L3].source = PSEUDO then
        buffer[stage[L3].buffer].state := REISSUE;
        stage[L3].action := FILL_ROW;
      else
        lookup(tag_error);
      end;
    end;
    squashed := squashing;
    squashing := false;

    if pre.valid & !squashed then
      stage[0] := pre;
      undefine pre;
      pre.valid := false;
    elsif !tag_captured & !squashed then
      select_issue();
    end;

  end;
end;


-- properties

invariant "at most one outstanding miss per line"
  forall b: buf_t do forall c: buf_t do
    (b != c & miss_outstanding(b) & miss_outstanding(c)) -> buffer[b].line != buffer[c].line
  end end;

invariant "a line in write-back holds no other buffer line"
  forall b: buf_t do forall c: buf_t do
    (b != c & (buffer[b].state = EVICT_WAIT | buffer[b].state = EVICT_READY) & buffer[c].state != FREE)
      -> buffer[b].line != buffer[c].line
  end end;

invariant "no fill request while the line's write-back is not accepted"
  forall b: buf_t do forall c: buf_t do
    (buffer[b].state = FILL_WAIT & (buffer[c].state = EVICT_WAIT | buffer[c].state = EVICT_READY))
      -> buffer[b].line != buffer[c].line
  end end;

invariant "write registers counted"
  wreg_count <= wreg_taken;

invariant "credits within the queues"
  rsp_queued <= rsp_taken & ack_queued <= ack_taken;


startstate
begin
  for id: id_t do
    undefine outstanding[id];
    outstanding[id].busy := false;
  end;
  undefine order;
  order_count := 0;
  for line: line_t do
    written[line] := 0;
    memory[line].value := 0;
    memory[line].poison := false;
  end;
  rsp_queued := 0;
  undefine rsp_order;
  ack_queued := 0;
  undefine ingress;
  ingress_count := 0;
  undefine tag;
  for set: set_t do
    for way: way_t do
      if way < ways_of(set) then
        tag[set][way].valid := false;
        tag[set][way].held := false;
        tag[set][way].fatal := false;
      end;
    end;
  end;
  undefine bank;
  undefine pre;
  pre.valid := false;
  for k: 0..STAGES-1 do
    undefine stage[k];
    stage[k].valid := false;
  end;
  rsp_taken := 0;
  ack_taken := 0;
  head_waits_line := false;
  tag_error_left := true;
  squashing := false;
  beats_busy := 0;
  for b: buf_t do
    undefine buffer[b];
    buffer[b].state := FREE;
  end;
  undefine wreg;
  wreg_count := 0;
  wreg_taken := 0;
end;
