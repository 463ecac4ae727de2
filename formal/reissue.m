-- one partition with its three buffer lines, and one set of three ways whose entries a miss may store uncorrectable
-- REUSE: 0 is the rule before the fix, 1 takes the entry in place only for a WRITE that meets its own uncorrectable
-- entry, 2 takes it in place for every reissued request that misses.
-- SECOND_MISS: false keeps requests away from a line whose miss has lost its tag entry.
-- LINE_PARK: true parks a request that misses on the miss entry of its line, false parks it only on a hit on the
-- way that the entry's fill holds, so a request to a line whose miss has lost its tag entry allocates a second miss.
-- ERROR_PARK: true parks a READ that finds only an uncorrectable entry on the miss entry of its line, false gives it
-- the error answer.
const
  LINES: 3;
  WAYS: 3;
  BUFS: 3;
  IDS: 3;
  REQUESTS: 3;
  FLIPS: 2;
  REUSE: 2;
  SECOND_MISS: true;
  LINE_PARK: true;
  ERROR_PARK: true;

type
  line_t: scalarset(LINES);
  way_t: 0..WAYS-1;
  buf_t: 0..BUFS-1;
  id_t: scalarset(IDS);
  op_t: enum { READ, WRITE };
  state_t: enum { FREE, WAIT, FILLED, REISSUE };

  request_t: record
    op: op_t;
    line: line_t;
    id: id_t;
    err: boolean;
  end;

  tag_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    fatal: boolean;
  end;

  -- a buffer line and its miss entry; freeing is set from the fill command until line_free returns
  miss_t: record
    state: state_t;
    busy: boolean;
    freeing: boolean;
    evicting: boolean;
    evict_line: line_t;
    line: line_t;
    way: way_t;
    count: 0..REQUESTS;
    next: 0..REQUESTS-1;
    request: array [0..REQUESTS-1] of request_t;
    waiting: boolean;
  end;

  view_t: array [way_t] of tag_t;

var
  outstanding: array [id_t] of boolean;
  ingress_valid: boolean;
  ingress: request_t;
  tags: view_t;
  miss: array [buf_t] of miss_t;
  head_wait: boolean;
  flips_left: 0..FLIPS;


function held(w: way_t): boolean;
begin
  for b: buf_t do
    if miss[b].state != FREE & miss[b].way = w then
      return true;
    end;
  end;
  return false;
end;

function available(b: buf_t): boolean;
begin
  return miss[b].state = FREE & !miss[b].busy;
end;

function free_count(): 0..BUFS;
var count: 0..BUFS;
begin
  count := 0;
  for b: buf_t do
    if available(b) then
      count := count + 1;
    end;
  end;
  return count;
end;

function written_back(line: line_t): boolean;
begin
  for b: buf_t do
    if miss[b].evicting then
      if miss[b].evict_line = line then
        return true;
      end;
    end;
  end;
  return false;
end;

function line_entry(line: line_t): 0..BUFS;
begin
  for b: buf_t do
    if miss[b].state != FREE then
      if miss[b].line = line then
        return b;
      end;
    end;
  end;
  return BUFS;
end;

function completed_miss(): boolean;
begin
  for b: buf_t do
    if miss[b].state = FILLED | miss[b].state = REISSUE then
      return true;
    end;
  end;
  return false;
end;

-- a freed line or an ended miss clears every wait flag
procedure wake();
begin
  head_wait := false;
  for b: buf_t do
    miss[b].waiting := false;
  end;
end;

procedure clear_entry(b: buf_t);
var busy: boolean;
    freeing: boolean;
begin
  busy := miss[b].busy;
  freeing := miss[b].freeing;
  undefine miss[b];
  miss[b].state := FREE;
  miss[b].busy := busy;
  miss[b].freeing := freeing;
  miss[b].evicting := false;
  miss[b].waiting := false;
end;


-- requester

function tag_lost(line: line_t): boolean;
begin
  for b: buf_t do
    if miss[b].state != FREE then
      if miss[b].line = line & (tags[miss[b].way].fatal | !tags[miss[b].way].valid) then
        return true;
      end;
    end;
  end;
  return false;
end;

ruleset id: id_t; op: op_t; line: line_t do
  rule "request"
    !outstanding[id] & !ingress_valid & (SECOND_MISS | !tag_lost(line))
  ==>
  begin
    outstanding[id] := true;
    ingress.op := op;
    ingress.line := line;
    ingress.id := id;
    ingress.err := false;
    ingress_valid := true;
  end;
end;


-- data partition and memory side

ruleset b: buf_t do
  rule "fill data"
    miss[b].state = WAIT
  ==>
  begin
    miss[b].state := FILLED;
  end;

  rule "line freed"
    miss[b].freeing
  ==>
  begin
    miss[b].busy := false;
    miss[b].freeing := false;
    wake();
  end;

  rule "write-back accepted"
    miss[b].evicting
  ==>
  begin
    miss[b].busy := false;
    miss[b].evicting := false;
    undefine miss[b].evict_line;
    wake();
  end;
end;


-- tag pipeline, one operation issued and decided at a time

-- reissued requests that allocate again in their own entry, way and buffer line
function in_place(reissue: boolean; request: request_t; fatal: boolean): boolean;
begin
  if !reissue then
    return false;
  end;
  switch REUSE
  case 1:
    return request.op = WRITE & fatal;
  case 2:
    return true;
  else
    return false;
  end;
end;

-- the miss entry that a request from the ingress parks on although it hits no way
function line_target(request: request_t; fatal: boolean): 0..BUFS;
begin
  if request.op = READ & fatal then
    if ERROR_PARK then
      return line_entry(request.line);
    end;
  elsif LINE_PARK then
    return line_entry(request.line);
  end;
  return BUFS;
end;

-- the corrected-mode pass of the set: an uncorrectable entry reads as invalid and is written back so at the pass
procedure lookup(reissue: boolean; b: buf_t; request: request_t; choice: way_t; flip: boolean);
var view: view_t;
    fatal: boolean;
    hit: boolean;
    hit_way: way_t;
    target: 0..BUFS;
    victim: way_t;
    found: boolean;
    needed: 0..2;
    first: buf_t;
    second: buf_t;
    taken: 0..BUFS;
    stored: request_t;
begin
  view := tags;
  fatal := false;
  hit := false;
  for w: way_t do
    if view[w].fatal then
      fatal := true;
      undefine view[w];
      view[w].valid := false;
      view[w].dirty := false;
      view[w].fatal := false;
    end;
  end;
  for w: way_t do
    if view[w].valid & view[w].line = request.line then
      hit := true;
      hit_way := w;
    end;
  end;
  stored := request;
  stored.err := request.err | fatal;

  if hit then
    -- a hit on a way that a fill still holds parks on its entry, two more requests at most
    target := BUFS;
    for c: buf_t do
      if (miss[c].state = WAIT | miss[c].state = FILLED) & miss[c].way = hit_way then
        target := c;
      end;
    end;
    if target < BUFS & miss[target].count = REQUESTS then
      if reissue then
        miss[b].waiting := true;
      else
        head_wait := true;
      end;
      return;
    end;
    tags := view;
    if target < BUFS then
      miss[target].request[miss[target].count] := stored;
      miss[target].count := miss[target].count + 1;
    else
      if request.op = WRITE then
        tags[hit_way].dirty := true;
      end;
      outstanding[request.id] := false;
    end;

  elsif !reissue & line_target(request, fatal) < BUFS then
    target := line_target(request, fatal);
    if miss[target].count = REQUESTS then
      head_wait := true;
      return;
    end;
    tags := view;
    miss[target].request[miss[target].count] := stored;
    miss[target].count := miss[target].count + 1;

  elsif request.op = READ & fatal then
    -- error answer, no allocation
    tags := view;
    outstanding[request.id] := false;

  elsif in_place(reissue, request, fatal) then
    assert !view[miss[b].way].valid "a reissue that misses finds its own way valid";
    if miss[b].busy then
      miss[b].waiting := true;
      return;
    end;
    if flip & flips_left = 0 then
      return;
    end;
    tags := view;
    tags[miss[b].way].valid := true;
    tags[miss[b].way].line := request.line;
    tags[miss[b].way].dirty := false;
    tags[miss[b].way].fatal := flip;
    if flip then
      flips_left := flips_left - 1;
    end;
    miss[b].state := WAIT;
    miss[b].busy := true;
    miss[b].request[miss[b].next] := stored;
    miss[b].waiting := false;
    return;

  else
    -- victim: the first invalid way not held, else the pseudo-LRU choice among the ways not held
    found := false;
    for w: way_t do
      if !found & !view[w].valid & !held(w) then
        found := true;
        victim := w;
      end;
    end;
    if !found then
      for w: way_t do
        found := found | !held(w);
      end;
      if !found then
        if reissue then
          miss[b].waiting := true;
        else
          head_wait := true;
        end;
        return;
      end;
      if held(choice) then
        return;
      end;
      victim := choice;
    end;
    needed := 1;
    if view[victim].valid & view[victim].dirty then
      needed := 2;
    end;
    if free_count() < needed | (!reissue & written_back(request.line)) then
      if reissue then
        miss[b].waiting := true;
      else
        head_wait := true;
      end;
      return;
    end;
    if flip & flips_left = 0 then
      return;
    end;

    taken := 0;
    for c: buf_t do
      if available(c) then
        if taken = 0 then
          first := c;
        elsif taken = 1 then
          second := c;
        end;
        taken := taken + 1;
      end;
    end;
    miss[first].state := WAIT;
    miss[first].busy := true;
    miss[first].freeing := false;
    miss[first].line := request.line;
    miss[first].way := victim;
    miss[first].count := 1;
    miss[first].next := 0;
    undefine miss[first].request;
    miss[first].request[0] := stored;
    miss[first].waiting := false;
    if needed = 2 then
      miss[second].busy := true;
      miss[second].evicting := true;
      miss[second].evict_line := view[victim].line;
    end;
    tags := view;
    tags[victim].valid := true;
    tags[victim].line := request.line;
    tags[victim].dirty := false;
    tags[victim].fatal := flip;
    if flip then
      flips_left := flips_left - 1;
    end;
  end;

  -- the operation passed
  if reissue then
    if miss[b].next + 1 = miss[b].count then
      clear_entry(b);
      wake();
    else
      miss[b].next := miss[b].next + 1;
    end;
  else
    undefine ingress;
    ingress_valid := false;
  end;
end;

function fill_candidate(): 0..BUFS;
begin
  for b: buf_t do
    if miss[b].state = FILLED then
      return b;
    end;
  end;
  return BUFS;
end;

function reissue_candidate(): 0..BUFS;
begin
  for b: buf_t do
    if miss[b].state = REISSUE & !miss[b].waiting then
      return b;
    end;
  end;
  return BUFS;
end;

-- issue priority: fill pseudo-op, reissue of the lowest completed miss not waiting, the ingress head
ruleset choice: way_t; flip: boolean do
  rule "issue"
    fill_candidate() < BUFS | reissue_candidate() < BUFS
    | (ingress_valid & !head_wait & !completed_miss())
  ==>
  var b: 0..BUFS;
  begin
    if fill_candidate() < BUFS then
      b := fill_candidate();
      miss[b].state := REISSUE;
      miss[b].freeing := true;
    elsif reissue_candidate() < BUFS then
      b := reissue_candidate();
      lookup(true, b, miss[b].request[miss[b].next], choice, flip);
    else
      lookup(false, 0, ingress, choice, flip);
    end;
  end;
end;


invariant "at most one outstanding miss per line"
  forall b: buf_t do forall c: buf_t do
    (b != c & miss[b].state != FREE & miss[c].state != FREE) -> miss[b].line != miss[c].line
  end end;

invariant "a write-back line holds no miss"
  forall b: buf_t do
    miss[b].evicting -> miss[b].state = FREE & miss[b].busy
  end;

invariant "a miss holds a busy line until its fill is written"
  forall b: buf_t do
    (miss[b].state = WAIT | miss[b].state = FILLED) -> miss[b].busy & !miss[b].freeing
  end;


startstate
begin
  for id: id_t do
    outstanding[id] := false;
  end;
  ingress_valid := false;
  undefine ingress;
  for w: way_t do
    undefine tags[w];
    tags[w].valid := false;
    tags[w].dirty := false;
    tags[w].fatal := false;
  end;
  for b: buf_t do
    undefine miss[b];
    miss[b].state := FREE;
    miss[b].busy := false;
    miss[b].freeing := false;
    miss[b].evicting := false;
    miss[b].waiting := false;
  end;
  head_wait := false;
  flips_left := FLIPS;
end;
