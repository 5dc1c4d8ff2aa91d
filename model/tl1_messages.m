-- Messages between Tegmine-TL1 and the L2, with a reset in mid-traffic

const
  LINE_COUNT  : 4;
  WAY_COUNT   : 3;
  ENTRY_COUNT : 2;
  QUEUE_DEPTH : 4;
  WINDOW      : 6;

  -- switches, rewritten by model.mk for each run
  RESET_COUNT      : 1;
  L2_DRAINS        : true;
  L2_CHECKS_ID     : true;
  STRAY_BEAT_ERROR : true;

type
  Line  : scalarset(LINE_COUNT);
  Way   : scalarset(WAY_COUNT);
  Entry : scalarset(ENTRY_COUNT);
  Beat  : 0 .. 1;
  Phase : enum { RUNNING, INITIALIZING };

  TagWord : record
    valid : boolean;
    line  : Line;
  end;

  MissState : enum { FREE, ALLOCATED, SENT };

  MissEntry : record
    state : MissState;
    line  : Line;
    way   : Way;
    got   : array [Beat] of boolean;
  end;

  QueueEntry : record
    way     : Way;
    waiting : boolean;
    entry   : Entry;
  end;

  Response : record
    full : boolean;
    data : array [Beat] of Line;
  end;

  Owed : record
    beat : array [Beat] of boolean;
    line : Line;
  end;

var
  -- cache
  phase       : Phase;
  resets      : 0 .. RESET_COUNT;
  tag         : array [Way] of TagWord;
  row         : array [Way] of array [Beat] of Line;
  entry       : array [Entry] of MissEntry;
  miss_order  : array [0 .. ENTRY_COUNT - 1] of Entry;
  miss_count  : 0 .. ENTRY_COUNT;
  queue       : array [0 .. QUEUE_DEPTH - 1] of QueueEntry;
  queue_count : 0 .. QUEUE_DEPTH;
  response    : Response;

  -- texture unit
  request_full : boolean;
  request_line : Line;
  expect       : array [0 .. WINDOW - 1] of Line;
  expect_count : 0 .. WINDOW;

  -- L2
  owed     : array [Entry] of Owed;
  owed_old : array [Entry] of Owed;

-- table queries

function owes(o : Owed) : boolean;
begin
  return o.beat[0] | o.beat[1];
end;

function pinned(w : Way) : boolean;
begin
  return (exists i : 0 .. QUEUE_DEPTH - 1 do i < queue_count & queue[i].way = w end)
       | (exists e : Entry do entry[e].state != FREE & entry[e].way = w end);
end;

function hit(l : Line) : boolean;
begin
  return exists w : Way do tag[w].valid & tag[w].line = l end;
end;

function fetching(l : Line) : boolean;
begin
  return exists e : Entry do entry[e].state != FREE & entry[e].line = l end;
end;

procedure free_entry(e : Entry);
begin
  entry[e].state := FREE;
  undefine entry[e].line;
  undefine entry[e].way;
  entry[e].got[0] := false;
  entry[e].got[1] := false;
end;

procedure push_queue(w : Way; waiting : boolean; e : Entry);
begin
  queue[queue_count].way := w;
  queue[queue_count].waiting := waiting;
  if waiting then
    queue[queue_count].entry := e;
  else
    undefine queue[queue_count].entry;
  end;
  queue_count := queue_count + 1;
end;

procedure clear_owed(var o : Owed);
begin
  o.beat[0] := false;
  o.beat[1] := false;
  undefine o.line;
end;

procedure clear_cache();
begin
  for w : Way do
    tag[w].valid := false;
    undefine tag[w].line;
    undefine row[w];
  end;
  for e : Entry do
    free_entry(e);
  end;
  undefine miss_order;
  miss_count := 0;
  undefine queue;
  queue_count := 0;
  response.full := false;
  undefine response.data;
end;

procedure clear_texture_unit();
begin
  request_full := false;
  undefine request_line;
  undefine expect;
  expect_count := 0;
end;

startstate "after initialization"
begin
  phase := RUNNING;
  resets := 0;
  clear_cache();
  clear_texture_unit();
  for e : Entry do
    clear_owed(owed[e]);
    clear_owed(owed_old[e]);
  end;
end;

-- texture unit

ruleset l : Line do
  rule "texture unit sends a read"
    !request_full & expect_count < WINDOW
  ==>
  begin
    request_full := true;
    request_line := l;
    expect[expect_count] := l;
    expect_count := expect_count + 1;
  end;
end;

rule "texture unit takes a response"
  response.full
==>
begin
  assert expect_count > 0 "response with no read outstanding";
  for b : Beat do
    assert response.data[b] = expect[0] "response data differs from the L2 line";
  end;
  for i : 0 .. WINDOW - 2 do
    if i + 1 < expect_count then
      expect[i] := expect[i + 1];
    end;
  end;
  undefine expect[expect_count - 1];
  expect_count := expect_count - 1;
  response.full := false;
  undefine response.data;
end;

-- cache: lookup

-- Every way and entry pair is offered, so the victim and the entry are free
-- choices, as wide as any replacement order the RTL may use.
ruleset e : Entry; v : Way do
  rule "cache takes a read"
    phase = RUNNING & request_full & queue_count < QUEUE_DEPTH
    & (hit(request_line) | fetching(request_line)
       | (entry[e].state = FREE & !pinned(v)))
  ==>
  var l : Line;
  begin
    l := request_line;
    if hit(l) then
      for w : Way do
        if tag[w].valid & tag[w].line = l then
          push_queue(w, false, e);
        end;
      end;
    elsif fetching(l) then
      for m : Entry do
        if entry[m].state != FREE & entry[m].line = l then
          push_queue(entry[m].way, true, m);
        end;
      end;
    else
      tag[v].valid := false;
      tag[v].line := l;
      entry[e].state := ALLOCATED;
      entry[e].line := l;
      entry[e].way := v;
      miss_order[miss_count] := e;
      miss_count := miss_count + 1;
      push_queue(v, true, e);
    end;
    request_full := false;
    undefine request_line;
  end;
end;

-- cache to L2: miss request

rule "L2 takes a miss request"
  phase = RUNNING & miss_count > 0
==>
var e : Entry;
begin
  e := miss_order[0];
  if L2_CHECKS_ID then
    assert !owes(owed[e]) & !owes(owed_old[e])
      "miss ID reused while the L2 still owes beats for it";
  end;
  for x : Entry do
    assert !(owes(owed[x]) & owed[x].line = entry[e].line)
      "second miss request for a line that is being fetched";
  end;
  owed[e].beat[0] := true;
  owed[e].beat[1] := true;
  owed[e].line := entry[e].line;
  entry[e].state := SENT;
  for i : 0 .. ENTRY_COUNT - 2 do
    if i + 1 < miss_count then
      miss_order[i] := miss_order[i + 1];
    end;
  end;
  undefine miss_order[miss_count - 1];
  miss_count := miss_count - 1;
end;

-- L2 to cache: fill beats, in any order and any cycle

procedure take_beat(e : Entry; b : Beat; l : Line);
var w : Way;
begin
  if phase = INITIALIZING then
    return;
  end;

  if entry[e].state != SENT | entry[e].got[b] then
    if STRAY_BEAT_ERROR then
      error "fill beat that no miss entry waits for";
    end;
    return;
  end;

  w := entry[e].way;
  row[w][b] := l;
  entry[e].got[b] := true;
  if entry[e].got[0] & entry[e].got[1] then
    tag[w].valid := true;
    for i : 0 .. QUEUE_DEPTH - 1 do
      if i < queue_count then
        if queue[i].waiting then
          if queue[i].entry = e then
            queue[i].waiting := false;
            undefine queue[i].entry;
          end;
        end;
      end;
    end;
    free_entry(e);
  end;
end;

ruleset e : Entry; b : Beat do
  rule "L2 sends a fill beat"
    owed[e].beat[b]
  ==>
  var l : Line;
  begin
    l := owed[e].line;
    owed[e].beat[b] := false;
    if !owes(owed[e]) then
      undefine owed[e].line;
    end;
    take_beat(e, b, l);
  end;

  rule "L2 sends a fill beat from before the reset"
    owed_old[e].beat[b]
  ==>
  var l : Line;
  begin
    l := owed_old[e].line;
    owed_old[e].beat[b] := false;
    if !owes(owed_old[e]) then
      undefine owed_old[e].line;
    end;
    take_beat(e, b, l);
  end;
end;

-- cache: response

rule "cache sends a response"
  phase = RUNNING & queue_count > 0 & !response.full & !queue[0].waiting
==>
begin
  response.full := true;
  for b : Beat do
    assert !isundefined(row[queue[0].way][b]) "response from a row that no fill wrote";
    response.data[b] := row[queue[0].way][b];
  end;
  for i : 0 .. QUEUE_DEPTH - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

-- reset

-- The L2 is not reset with the cache. Its owed beats move to the old set,
-- which it must deliver or drop before initialization ends.
rule "reset in mid-traffic"
  resets < RESET_COUNT & phase = RUNNING
==>
begin
  resets := resets + 1;
  phase := INITIALIZING;
  clear_cache();
  clear_texture_unit();
  for e : Entry do
    owed_old[e] := owed[e];
    clear_owed(owed[e]);
  end;
end;

rule "initialization ends"
  phase = INITIALIZING
  & (!L2_DRAINS | forall e : Entry do !owes(owed_old[e]) end)
==>
begin
  phase := RUNNING;
end;

-- checks

invariant "at most one way holds a line"
  forall v : Way do forall w : Way do
    v = w | !tag[v].valid | !tag[w].valid | tag[v].line != tag[w].line
  end end;

cover "beats owed across a reset"
  RESET_COUNT = 0 | (phase = INITIALIZING & exists e : Entry do owes(owed_old[e]) end);

cover "read merged with a miss"
  exists i : 0 .. QUEUE_DEPTH - 1 do
    exists j : 0 .. QUEUE_DEPTH - 1 do
      i < j & j < queue_count & queue[i].waiting & queue[j].waiting
      & queue[i].entry = queue[j].entry
    end
  end;

cover "both entries in flight with the queue full"
  queue_count = QUEUE_DEPTH & forall e : Entry do entry[e].state = SENT end;

liveness "every read is answered"
  phase = RUNNING & expect_count = 0;
