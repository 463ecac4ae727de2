-- two lines share one set of one way, so every miss evicts the other line
const
  LINES: 2;
  IDS: 2;
  BUFS: 2;
  WAITERS: 3;
  INGRESS_DEPTH: 2;
  RSP_DEPTH: 2;
  ACK_DEPTH: 1;
  FILL_DEPTH: 2;

type
  line_t: scalarset(LINES);
  beat_t: 0..1;
  bit_t: 0..1;
  id_t: scalarset(IDS);
  buf_t: 0..BUFS-1;
  op_t: enum { READ, WRITE, PROBE };

  -- the value of a poisoned word is left undefined, so any use of it as good data stops the check
  word_t: record
    value: bit_t;
    poison: boolean;
  end;
  row_t: array [beat_t] of word_t;

  request_t: record
    op: op_t;
    line: line_t;
    id: id_t;
    beat: beat_t;
    value: bit_t;
    full: boolean;
  end;

  way_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    held: boolean;
    data: row_t;
  end;

  buf_state_t: enum { FREE, FILL_WAIT, FILLED, REISSUE, EVICT_HELD, EVICT_SENT };
  buffer_t: record
    state: buf_state_t;
    line: line_t;
    beats: 0..2;
    data: row_t;
    waiters: 0..WAITERS;
    waiter: array [0..WAITERS-1] of request_t;
  end;

  rsp_beat_t: record
    id: id_t;
    beat: beat_t;
    word: word_t;
  end;
  ack_t: record
    id: id_t;
    hit: boolean;
    dirty: boolean;
  end;
  fill_request_t: record
    line: line_t;
    buffer: buf_t;
  end;
  fill_beat_t: record
    buffer: buf_t;
    beat: beat_t;
    word: word_t;
  end;
  wb_beat_t: record
    line: line_t;
    beat: beat_t;
    word: word_t;
  end;

  outstanding_t: record
    busy: boolean;
    op: op_t;
    line: line_t;
    expect: bit_t;
    beat0: boolean;
    answered: boolean;
  end;

var
  -- requester
  outstanding: array [id_t] of outstanding_t;
  order: array [0..IDS-1] of id_t;
  order_count: 0..IDS;
  written: array [line_t] of bit_t;

  -- slice
  ingress: array [0..INGRESS_DEPTH-1] of request_t;
  ingress_count: 0..INGRESS_DEPTH;
  way: way_t;
  buffer: array [buf_t] of buffer_t;

  -- channels
  rsp: array [0..RSP_DEPTH-1] of rsp_beat_t;
  rsp_count: 0..RSP_DEPTH;
  ack: array [0..ACK_DEPTH-1] of ack_t;
  ack_count: 0..ACK_DEPTH;
  fill_request: array [0..BUFS-1] of fill_request_t;
  fill_request_count: 0..BUFS;
  fill: array [0..FILL_DEPTH-1] of fill_beat_t;
  fill_count: 0..FILL_DEPTH;
  wb: array [beat_t] of wb_beat_t;
  wb_count: 0..2;
  wb_done: array [0..BUFS-1] of buf_t;
  wb_done_count: 0..BUFS;

  -- memory side
  memory: array [line_t] of row_t;


-- channel helpers

procedure push_rsp(id: id_t; beat: beat_t; word: word_t);
begin
  assert rsp_count < RSP_DEPTH "response queue overflow";
  rsp[rsp_count].id := id;
  rsp[rsp_count].beat := beat;
  rsp[rsp_count].word := word;
  rsp_count := rsp_count + 1;
end;

procedure pop_rsp();
begin
  for i: 0..RSP_DEPTH-2 do
    rsp[i] := rsp[i+1];
  end;
  undefine rsp[RSP_DEPTH-1];
  rsp_count := rsp_count - 1;
end;

procedure push_ack(id: id_t; hit: boolean; dirty: boolean);
begin
  assert ack_count < ACK_DEPTH "ack queue overflow";
  ack[ack_count].id := id;
  ack[ack_count].hit := hit;
  ack[ack_count].dirty := dirty;
  ack_count := ack_count + 1;
end;

procedure pop_ack();
begin
  for i: 0..ACK_DEPTH-1 do
    if i + 1 < ACK_DEPTH then
      ack[i] := ack[i+1];
    end;
  end;
  undefine ack[ACK_DEPTH-1];
  ack_count := ack_count - 1;
end;

procedure pop_ingress();
begin
  for i: 0..INGRESS_DEPTH-2 do
    ingress[i] := ingress[i+1];
  end;
  undefine ingress[INGRESS_DEPTH-1];
  ingress_count := ingress_count - 1;
end;

procedure pop_fill();
begin
  for i: 0..FILL_DEPTH-2 do
    fill[i] := fill[i+1];
  end;
  undefine fill[FILL_DEPTH-1];
  fill_count := fill_count - 1;
end;

procedure pop_wb();
begin
  wb[0] := wb[1];
  undefine wb[1];
  wb_count := wb_count - 1;
end;


-- requester side

function position_of(id: id_t): 0..IDS;
begin
  for i: 0..IDS-1 do
    if i < order_count & order[i] = id then
      return i;
    end;
  end;
  return IDS;
end;

-- the answer enters the response or ack queue here; the two queues drain independently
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

procedure arrive(request: request_t);
begin
  outstanding[request.id].busy := true;
  outstanding[request.id].op := request.op;
  outstanding[request.id].line := request.line;
  outstanding[request.id].beat0 := false;
  outstanding[request.id].answered := false;
  if request.op = READ then
    outstanding[request.id].expect := written[request.line];
  end;
  if request.op = WRITE then
    written[request.line] := request.value;
  end;
  order[order_count] := request.id;
  order_count := order_count + 1;
  ingress[ingress_count] := request;
  ingress_count := ingress_count + 1;
end;

-- the value is kept per line, and every WRITE flips it, so a lost or reordered WRITE always shows
ruleset id: id_t; op: op_t; line: line_t; beat: beat_t; full: boolean do
  rule "request"
    !outstanding[id].busy & ingress_count < INGRESS_DEPTH
    & (op = WRITE | (beat = 0 & full))
  ==>
  var request: request_t;
  begin
    request.op := op;
    request.line := line;
    request.id := id;
    if op = WRITE then
      request.beat := beat;
      request.value := 1 - written[line];
      request.full := full;
    else
      undefine request.beat;
      undefine request.value;
      undefine request.full;
    end;
    arrive(request);
  end;
end;

rule "response beat"
  rsp_count > 0
==>
var beat: rsp_beat_t;
begin
  beat := rsp[0];
  pop_rsp();
  if !outstanding[beat.id].busy | outstanding[beat.id].op != READ then
    error "response beat for no outstanding READ";
  end;
  if beat.beat = 0 then
    if outstanding[beat.id].beat0 then
      error "second beat 0";
    end;
    outstanding[beat.id].beat0 := true;
  else
    if !outstanding[beat.id].beat0 then
      error "beat 1 before beat 0";
    end;
  end;
  if !beat.word.poison then
    assert beat.word.value = outstanding[beat.id].expect "READ returned a value other than the last WRITE";
  end;
  if beat.beat = 1 then
    complete(beat.id);
  end;
end;

rule "ack"
  ack_count > 0
==>
var message: ack_t;
begin
  message := ack[0];
  pop_ack();
  if !outstanding[message.id].busy | outstanding[message.id].op = READ then
    error "ack for no outstanding WRITE or PROBE";
  end;
  complete(message.id);
end;


-- slice

function buffer_of(line: line_t): 0..BUFS;
begin
  for b: buf_t do
    if buffer[b].state != FREE & buffer[b].line = line then
      return b;
    end;
  end;
  return BUFS;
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

function reissue_pending(): boolean;
begin
  for b: buf_t do
    if buffer[b].state = FILLED | buffer[b].state = REISSUE then
      return true;
    end;
  end;
  return false;
end;

function can_answer(request: request_t): boolean;
begin
  if request.op = READ then
    return rsp_count + 2 <= RSP_DEPTH;
  else
    return ack_count < ACK_DEPTH;
  end;
end;

procedure answer_hit(request: request_t);
begin
  answered(request.id);
  switch request.op
  case READ:
    push_rsp(request.id, 0, way.data[0]);
    push_rsp(request.id, 1, way.data[1]);
  case WRITE:
    if request.full then
      way.data[request.beat].poison := false;
    end;
    for b: beat_t do
      way.data[b].value := request.value;
      if way.data[b].poison then
        undefine way.data[b].value;
      end;
    end;
    way.dirty := true;
    push_ack(request.id, true, true);
  case PROBE:
    push_ack(request.id, true, way.dirty);
  end;
end;

procedure take_buffer(state: buf_state_t; line: line_t);
var taken: boolean;
begin
  taken := false;
  for b: buf_t do
    if !taken & buffer[b].state = FREE then
      buffer[b].state := state;
      buffer[b].line := line;
      taken := true;
      if state = EVICT_HELD then
        buffer[b].data := way.data;
      else
        buffer[b].beats := 0;
        buffer[b].waiters := 0;
        assert fill_request_count < BUFS "fill request queue overflow";
        fill_request[fill_request_count].line := line;
        fill_request[fill_request_count].buffer := b;
        fill_request_count := fill_request_count + 1;
      end;
    end;
  end;
  assert taken "no free buffer line";
end;

procedure park(b: buf_t; request: request_t);
begin
  buffer[b].waiter[buffer[b].waiters] := request;
  buffer[b].waiters := buffer[b].waiters + 1;
end;

-- one lookup of the ingress head; a head that cannot go on stays and is looked up again later
rule "lookup"
  ingress_count > 0 & !reissue_pending()
==>
var request: request_t;
    b: 0..BUFS;
    needed: 0..2;
begin
  request := ingress[0];
  b := buffer_of(request.line);
  if b < BUFS then
    if buffer[b].state = FILL_WAIT & buffer[b].waiters < WAITERS then
      park(b, request);
      pop_ingress();
    end;
  elsif way.valid & way.line = request.line then
    if can_answer(request) then
      assert !way.held "hit on a line held by a fill";
      answer_hit(request);
      pop_ingress();
    end;
  elsif request.op = PROBE then
    if can_answer(request) then
      answered(request.id);
      push_ack(request.id, false, false);
      pop_ingress();
    end;
  elsif !way.held then
    needed := 1;
    if way.valid & way.dirty then
      needed := 2;
    end;
    if free_buffers() >= needed then
      if needed = 2 then
        take_buffer(EVICT_HELD, way.line);
      end;
      take_buffer(FILL_WAIT, request.line);
      b := buffer_of(request.line);
      park(b, request);
      way.valid := true;
      way.line := request.line;
      way.dirty := false;
      way.held := true;
      undefine way.data;
      pop_ingress();
    end;
  end;
end;

rule "fill beat"
  fill_count > 0
==>
var beat: fill_beat_t;
begin
  beat := fill[0];
  pop_fill();
  if buffer[beat.buffer].state != FILL_WAIT | buffer[beat.buffer].beats != beat.beat then
    error "fill beat for a buffer line that does not expect it";
  end;
  buffer[beat.buffer].data[beat.beat] := beat.word;
  buffer[beat.buffer].beats := buffer[beat.buffer].beats + 1;
  if beat.beat = 1 then
    buffer[beat.buffer].state := FILLED;
  end;
end;

ruleset b: buf_t do
  rule "fill write"
    buffer[b].state = FILLED
  ==>
  begin
    assert way.held & way.line = buffer[b].line "fill of a line whose way was taken";
    way.data := buffer[b].data;
    way.held := false;
    buffer[b].state := REISSUE;
    undefine buffer[b].data;
    undefine buffer[b].beats;
  end;

  rule "reissue"
    buffer[b].state = REISSUE & can_answer(buffer[b].waiter[0])
  ==>
  begin
    assert way.valid & way.line = buffer[b].line "reissued request misses";
    answer_hit(buffer[b].waiter[0]);
    for i: 0..WAITERS-2 do
      buffer[b].waiter[i] := buffer[b].waiter[i+1];
    end;
    undefine buffer[b].waiter[WAITERS-1];
    buffer[b].waiters := buffer[b].waiters - 1;
    if buffer[b].waiters = 0 then
      undefine buffer[b];
      buffer[b].state := FREE;
    end;
  end;

  rule "write-back send"
    buffer[b].state = EVICT_HELD & wb_count = 0
    & forall c: buf_t do buffer[c].state != EVICT_SENT end
  ==>
  begin
    for beat: beat_t do
      wb[beat].line := buffer[b].line;
      wb[beat].beat := beat;
      wb[beat].word := buffer[b].data[beat];
    end;
    wb_count := 2;
    buffer[b].state := EVICT_SENT;
  end;
end;

rule "write-back done"
  wb_done_count > 0
==>
var b: buf_t;
begin
  b := wb_done[0];
  if wb_done_count = 2 then
    wb_done[0] := wb_done[1];
  else
    undefine wb_done[0];
  end;
  undefine wb_done[1];
  wb_done_count := wb_done_count - 1;
  if buffer[b].state != EVICT_SENT then
    error "write-back done for a buffer line that sent none";
  end;
  undefine buffer[b];
  buffer[b].state := FREE;
end;


-- memory side

rule "accept write-back beat"
  wb_count > 0
==>
var beat: wb_beat_t;
begin
  beat := wb[0];
  pop_wb();
  memory[beat.line][beat.beat] := beat.word;
  if beat.beat = 1 then
    for b: buf_t do
      if buffer[b].state = EVICT_SENT & buffer[b].line = beat.line then
        wb_done[wb_done_count] := b;
        wb_done_count := wb_done_count + 1;
      end;
    end;
  end;
end;

ruleset index: 0..BUFS-1; poison: boolean do
  rule "serve fill"
    index < fill_request_count & fill_count = 0
  ==>
  var request: fill_request_t;
  begin
    request := fill_request[index];
    for i: 0..BUFS-2 do
      if i >= index then
        fill_request[i] := fill_request[i+1];
      end;
    end;
    undefine fill_request[BUFS-1];
    fill_request_count := fill_request_count - 1;
    for beat: beat_t do
      fill[beat].buffer := request.buffer;
      fill[beat].beat := beat;
      fill[beat].word := memory[request.line][beat];
    end;
    if poison then
      for beat: beat_t do
        undefine fill[beat].word.value;
        fill[beat].word.poison := true;
      end;
    end;
    fill_count := 2;
  end;
end;


-- properties

invariant "one buffer line per in-flight line"
  forall b: buf_t do forall c: buf_t do
    (b != c & buffer[b].state != FREE & buffer[c].state != FREE) -> buffer[b].line != buffer[c].line
  end end;

invariant "no fill request while the line's write-back is not accepted"
  forall i: 0..BUFS-1 do
    i < fill_request_count ->
      (forall b: buf_t do
         !((buffer[b].state = EVICT_HELD | buffer[b].state = EVICT_SENT) & buffer[b].line = fill_request[i].line)
       end
       & forall j: beat_t do j < wb_count -> wb[j].line != fill_request[i].line end)
  end;

invariant "held way belongs to a fill"
  way.held -> (buffer_of(way.line) < BUFS & buffer[buffer_of(way.line)].state != REISSUE);

liveness "every request completes"
  order_count = 0;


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
    for beat: beat_t do
      memory[line][beat].value := 0;
      memory[line][beat].poison := false;
    end;
  end;
  undefine ingress;
  ingress_count := 0;
  undefine way;
  way.valid := false;
  way.held := false;
  for b: buf_t do
    undefine buffer[b];
    buffer[b].state := FREE;
  end;
  undefine rsp;
  rsp_count := 0;
  undefine ack;
  ack_count := 0;
  undefine fill_request;
  fill_request_count := 0;
  undefine fill;
  fill_count := 0;
  undefine wb;
  wb_count := 0;
  undefine wb_done;
  wb_done_count := 0;
end;
