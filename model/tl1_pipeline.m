-- Tegmine-TL1 lookup, queue, miss tracker, fill and tag-write pipeline, one rule per clock edge

const
  SET_COUNT      : 1;
  TAG_COUNT      : 3;
  WAY_COUNT      : 2;
  ENTRY_COUNT    : 2;
  QUEUE_DEPTH    : 4;
  RESPONSE_DEPTH : 1;
  SKID_DEPTH     : 1;
  WINDOW         : 5;
  RETIRE_DELAY   : 3;

  -- switches, rewritten by model.mk for each run
  STAGE_COUNT      : 3;
  CHECK_SINCE_READ : true;
  PARTNER_SNOOP    : true;
  WAIT_ONLY_OWED   : true;
  REPLAY_BLOCKED   : false;
  CHECK_PROGRESS   : true;
  INTERNAL_CHECKS  : true;

  FRONT_DEPTH : STAGE_COUNT + SKID_DEPTH;
  HOLD_LIMIT  : 2;

type
  Set   : 0 .. SET_COUNT - 1;
  Tag   : scalarset(TAG_COUNT);
  Way   : scalarset(WAY_COUNT);
  Entry : scalarset(ENTRY_COUNT);
  Beat  : 0 .. 1;
  Stage : 0 .. STAGE_COUNT;

  Line : record
    set : Set;
    tag : Tag;
  end;

  TagWord : record
    valid : boolean;
    tag   : Tag;
  end;

  -- Both ways of a set share one word of the tag macro, which has no write
  -- mask, so every tag write rewrites the pair.
  SetWords : array [Way] of TagWord;

  -- Stage 0 is the intake and skid buffer, stage 1 has read the tag macro,
  -- and stage STAGE_COUNT is the compare.
  Lookup : record
    line    : Line;
    stage   : Stage;
    view    : SetWords;
    matched : boolean;
    match   : Entry;
    written : boolean;
    age     : 0 .. 2;
    hold    : 0 .. HOLD_LIMIT;
  end;

  MissState : enum { FREE, ALLOCATED, SENT, FILLED, RETIRING };

  MissEntry : record
    state     : MissState;
    line      : Line;
    way       : Way;
    got       : array [Beat] of boolean;
    partner   : TagWord;
    countdown : 0 .. RETIRE_DELAY;
  end;

  QueueEntry : record
    set     : Set;
    way     : Way;
    waiting : boolean;
    entry   : Entry;
  end;

  Owed : record
    beat : array [Beat] of boolean;
    line : Line;
  end;

  Action : enum { IDLE, REPLAY, HOLD, HIT, MERGE, ALLOCATE };

var
  -- tables
  tag            : array [Set] of SetWords;
  row            : array [Set] of array [Way] of array [Beat] of Line;
  front          : array [0 .. FRONT_DEPTH - 1] of Lookup;
  front_count    : 0 .. FRONT_DEPTH;
  entry          : array [Entry] of MissEntry;
  miss_order     : array [0 .. ENTRY_COUNT - 1] of Entry;
  miss_count     : 0 .. ENTRY_COUNT;
  queue          : array [0 .. QUEUE_DEPTH - 1] of QueueEntry;
  queue_count    : 0 .. QUEUE_DEPTH;
  response_count : 0 .. RESPONSE_DEPTH;

  -- compare decision for the next edge, and the free choices made for it
  planned           : Action;
  chosen            : boolean;
  chosen_victim     : Way;
  chosen_entry      : Entry;
  chosen_completion : Entry;

  -- texture unit and L2
  expect       : array [0 .. WINDOW - 1] of Line;
  expect_count : 0 .. WINDOW;
  owed         : array [Entry] of Owed;

-- tables

function other(w : Way) : Way;
begin
  for u : Way do
    if u != w then
      return u;
    end;
  end;
  error "a set has two ways";
end;

function live(e : Entry) : boolean;
begin
  return entry[e].state != FREE;
end;

function beats_owed(e : Entry) : boolean;
begin
  return entry[e].state = ALLOCATED | entry[e].state = SENT;
end;

function pinned(s : Set; w : Way) : boolean;
begin
  return (exists i : 0 .. QUEUE_DEPTH - 1 do
            i < queue_count & queue[i].set = s & queue[i].way = w end)
       | (exists e : Entry do live(e) & entry[e].line.set = s & entry[e].way = w end);
end;

function hit_in(view : SetWords; t : Tag) : boolean;
begin
  return exists w : Way do view[w].valid & view[w].tag = t end;
end;

function free_count() : 0 .. ENTRY_COUNT;
var n : 0 .. ENTRY_COUNT;
begin
  n := 0;
  for e : Entry do
    if !live(e) then
      n := n + 1;
    end;
  end;
  return n;
end;

function unpinned_count(s : Set) : 0 .. WAY_COUNT;
var n : 0 .. WAY_COUNT;
begin
  n := 0;
  for w : Way do
    if !pinned(s, w) then
      n := n + 1;
    end;
  end;
  return n;
end;

function filled_count() : 0 .. ENTRY_COUNT;
var n : 0 .. ENTRY_COUNT;
begin
  n := 0;
  for e : Entry do
    if entry[e].state = FILLED then
      n := n + 1;
    end;
  end;
  return n;
end;

-- compare decision, from the state before the edge

function compare_action() : Action;
var kind : Action;
begin
  if front_count = 0 then
    return IDLE;
  end;
  if front[0].stage != STAGE_COUNT then
    return IDLE;
  end;

  alias lookup : front[0] do
    if CHECK_SINCE_READ & lookup.written then
      return REPLAY;
    end;

    if hit_in(lookup.view, lookup.line.tag) then
      kind := HIT;
    elsif lookup.matched then
      kind := MERGE;
    else
      kind := ALLOCATE;
    end;

    -- The original check runs only when the lookup leaves compare, and a
    -- hold longer than the check window turns into a replay.
    if queue_count = QUEUE_DEPTH
       | (kind = ALLOCATE & (free_count() = 0 | unpinned_count(lookup.line.set) = 0)) then
      if REPLAY_BLOCKED | (!CHECK_SINCE_READ & lookup.hold = HOLD_LIMIT) then
        return REPLAY;
      end;
      return HOLD;
    end;
    if !CHECK_SINCE_READ & lookup.age <= 1 then
      return REPLAY;
    end;
    return kind;
  end;
end;

-- A victim, a miss entry or a completion write is a free choice only where
-- more than one is possible; the choice is made by a rule of its own.
function choice_needed() : boolean;
begin
  if planned = ALLOCATE then
    return free_count() > 1 | unpinned_count(front[0].line.set) > 1;
  else
    return filled_count() > 1;
  end;
end;

function issue_ready() : boolean;
begin
  return queue_count > 0 & response_count < RESPONSE_DEPTH & !queue[0].waiting;
end;

-- stages of one edge

procedure answer();
begin
  assert expect_count > 0 "response with no read outstanding";
  for i : 0 .. WINDOW - 2 do
    if i + 1 < expect_count then
      expect[i] := expect[i + 1];
    end;
  end;
  undefine expect[expect_count - 1];
  expect_count := expect_count - 1;
  response_count := response_count - 1;
end;

-- The response FIFO keeps its order, so the data is checked at the bank
-- read against the request it will answer.
procedure issue();
begin
  alias head : queue[0] do
    assert response_count < expect_count "response with no read outstanding";
    for b : Beat do
      assert !isundefined(row[head.set][head.way][b].tag) "response from a row that no fill wrote";
      assert row[head.set][head.way][b] = expect[response_count]
        "response data differs from the L2 line";
    end;
  end;
  response_count := response_count + 1;
  for i : 0 .. QUEUE_DEPTH - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

procedure send_miss();
var e : Entry;
begin
  e := miss_order[0];
  assert !(owed[e].beat[0] | owed[e].beat[1])
    "miss ID reused while the L2 still owes beats for it";
  for x : Entry do
    assert !((owed[x].beat[0] | owed[x].beat[1]) & owed[x].line = entry[e].line)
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

procedure fill(e : Entry; b : Beat);
var s : Set; w : Way;
begin
  assert entry[e].state = SENT & !entry[e].got[b] "fill beat that no miss entry waits for";
  s := entry[e].line.set;
  w := entry[e].way;

  -- ownership of the rows
  if INTERNAL_CHECKS then
    for i : 0 .. QUEUE_DEPTH - 1 do
      if i < queue_count then
        if queue[i].set = s & queue[i].way = w then
          assert queue[i].waiting "way refilled while a queued read still needs its line";
          assert queue[i].entry = e "way refilled while a queued read still needs its line";
        end;
      end;
    end;
    for x : Entry do
      if x != e & live(x) then
        assert !(entry[x].line.set = s & entry[x].way = w)
          "way refilled while another miss entry still needs it";
      end;
    end;
  end;

  row[s][w][b] := owed[e].line;
  owed[e].beat[b] := false;
  entry[e].got[b] := true;
  if entry[e].got[0] & entry[e].got[1] then
    entry[e].state := FILLED;
    undefine owed[e].line;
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
  end;
end;

procedure push_queue(s : Set; w : Way);
begin
  queue[queue_count].set := s;
  queue[queue_count].way := w;
  queue[queue_count].waiting := false;
  undefine queue[queue_count].entry;
  queue_count := queue_count + 1;
end;

procedure push_queue_waiting(s : Set; w : Way; e : Entry);
begin
  queue[queue_count].set := s;
  queue[queue_count].way := w;
  queue[queue_count].waiting := true;
  queue[queue_count].entry := e;
  queue_count := queue_count + 1;
end;

procedure pop_front();
begin
  for i : 0 .. FRONT_DEPTH - 2 do
    if i + 1 < front_count then
      front[i] := front[i + 1];
    end;
  end;
  undefine front[front_count - 1];
  front_count := front_count - 1;
end;

procedure restart(var lookup : Lookup);
begin
  lookup.stage := 0;
  undefine lookup.view;
  lookup.matched := false;
  undefine lookup.match;
  lookup.written := false;
  lookup.age := 2;
  lookup.hold := 0;
end;

-- Without the internal checks the model keeps a free entry's line and way,
-- as the registers would, so that a late merge reads what the RTL reads.
procedure free_entry(e : Entry);
begin
  entry[e].state := FREE;
  if INTERNAL_CHECKS then
    undefine entry[e].line;
    undefine entry[e].way;
  end;
  entry[e].got[0] := false;
  entry[e].got[1] := false;
  undefine entry[e].partner;
  entry[e].countdown := 0;
end;

-- one clock edge

procedure clock(has_request : boolean; request : Line;
                has_beat : boolean; beat_entry : Entry; beat : Beat;
                miss_ready : boolean; response_ready : boolean);
var
  action      : Action;
  issuing     : boolean;
  completing  : boolean;
  read_valid  : boolean;
  read_words  : SetWords;
  match_valid : boolean;
  match       : Entry;
  writing     : boolean;
  allocated   : boolean;
  write_set   : Set;
  write_words : SetWords;
  victim      : Way;
  new_entry   : Entry;
  completion  : Entry;
  l           : Line;
  u           : Way;
  q           : Entry;
begin
  -- decisions and reads before the edge
  action := planned;
  issuing := issue_ready() & !has_beat;
  completing := filled_count() > 0;
  writing := false;
  allocated := false;

  if chosen then
    if action = ALLOCATE then
      victim := chosen_victim;
      new_entry := chosen_entry;
    else
      completion := chosen_completion;
    end;
  else
    if action = ALLOCATE then
      for w : Way do
        if !pinned(front[0].line.set, w) then
          victim := w;
        end;
      end;
      for e : Entry do
        if !live(e) then
          new_entry := e;
        end;
      end;
    else
      for e : Entry do
        if entry[e].state = FILLED then
          completion := e;
        end;
      end;
    end;
  end;

  read_valid := false;
  match_valid := false;
  if action != HOLD & action != REPLAY then
    for i : 0 .. FRONT_DEPTH - 1 do
      if i < front_count then
        if front[i].stage = 0 & !read_valid then
          read_valid := true;
          read_words := tag[front[i].line.set];
        end;
        if front[i].stage = 1 & !front[i].written then
          for e : Entry do
            if live(e) & entry[e].line = front[i].line then
              match_valid := true;
              match := e;
            end;
          end;
        end;
      end;
    end;
  end;

  -- response port
  if response_ready then
    answer();
  end;

  -- bank read
  if issuing then
    issue();
  end;

  -- miss request port
  if miss_ready then
    send_miss();
  end;

  -- fill beat
  if has_beat then
    fill(beat_entry, beat);
  end;

  -- compare
  alias lookup : front[0] do
    switch action
    case IDLE:
    case REPLAY:
      for i : 0 .. FRONT_DEPTH - 1 do
        if i < front_count then
          restart(front[i]);
        end;
      end;
    case HOLD:
      if !CHECK_SINCE_READ & lookup.hold < HOLD_LIMIT then
        lookup.hold := lookup.hold + 1;
      end;
    case HIT:
      l := lookup.line;
      for w : Way do
        if lookup.view[w].valid & lookup.view[w].tag = l.tag then
          push_queue(l.set, w);
        end;
      end;
      pop_front();
    case MERGE:
      l := lookup.line;
      q := lookup.match;
      if INTERNAL_CHECKS then
        assert live(q) & entry[q].line = l "merge with a miss entry that has retired";
      end;
      if beats_owed(q) | (!WAIT_ONLY_OWED & live(q)) then
        push_queue_waiting(l.set, entry[q].way, q);
      else
        push_queue(l.set, entry[q].way);
      end;
      pop_front();
    case ALLOCATE:
      l := lookup.line;
      u := other(victim);
      entry[new_entry].state := ALLOCATED;
      entry[new_entry].line := l;
      entry[new_entry].way := victim;
      entry[new_entry].partner := lookup.view[u];
      miss_order[miss_count] := new_entry;
      miss_count := miss_count + 1;
      push_queue_waiting(l.set, victim, new_entry);
      writing := true;
      allocated := true;
      write_set := l.set;
      write_words[victim].valid := false;
      write_words[victim].tag := l.tag;
      write_words[u] := lookup.view[u];
      pop_front();
    end;
  end;

  -- retirement
  for e : Entry do
    if entry[e].state = RETIRING then
      if entry[e].countdown = 1 then
        free_entry(e);
      else
        entry[e].countdown := entry[e].countdown - 1;
      end;
    end;
  end;

  -- completion tag write, when the allocation leaves the port free
  if !writing & completing then
    alias x : entry[completion] do
      writing := true;
      write_set := x.line.set;
      write_words[x.way].valid := true;
      write_words[x.way].tag := x.line.tag;
      write_words[other(x.way)] := x.partner;
      x.state := RETIRING;
      x.countdown := RETIRE_DELAY;
      undefine x.partner;
      if RETIRE_DELAY = 0 then
        free_entry(completion);
      end;
    end;
  end;

  -- tag macro write
  if writing then
    tag[write_set] := write_words;
    if PARTNER_SNOOP then
      for e : Entry do
        if (entry[e].state = ALLOCATED | entry[e].state = SENT | entry[e].state = FILLED)
           & entry[e].line.set = write_set then
          entry[e].partner := write_words[other(entry[e].way)];
        end;
      end;
    end;
  end;

  -- front end moves as one
  if action != HOLD & action != REPLAY then
    for i : 0 .. FRONT_DEPTH - 1 do
      if i < front_count then
        if front[i].stage = 1 & !front[i].written then
          front[i].matched := match_valid;
          if match_valid then
            front[i].match := match;
          end;
        end;
        if front[i].stage >= 1 then
          front[i].stage := front[i].stage + 1;
        end;
      end;
    end;
    for i : 0 .. FRONT_DEPTH - 1 do
      if i < front_count then
        if front[i].stage = 0 & read_valid then
          front[i].stage := 1;
          front[i].view := read_words;
          read_valid := false;
        end;
      end;
    end;
  end;

  -- tag writes seen by lookups in flight
  for i : 0 .. FRONT_DEPTH - 1 do
    if i < front_count then
      if front[i].stage >= 1 then
        if CHECK_SINCE_READ then
          if writing then
            if front[i].line.set = write_set then
              front[i].written := true;
              undefine front[i].view;
              front[i].matched := false;
              undefine front[i].match;
            end;
          end;
        else
          if front[i].age < 2 then
            front[i].age := front[i].age + 1;
          end;
          if writing then
            if front[i].line.set = write_set then
              front[i].age := 0;
            end;
          end;
        end;
      end;
    end;
  end;

  -- The miss match of a lookup past stage 1 also takes in the allocations
  -- made while it is in flight, so a miss to a line one or two requests
  -- ahead merges.
  if allocated then
    for i : 0 .. FRONT_DEPTH - 1 do
      if i < front_count then
        if front[i].stage >= 2 & !front[i].written & front[i].line = entry[new_entry].line then
          front[i].matched := true;
          front[i].match := new_entry;
        end;
      end;
    end;
  end;

  -- request port
  if has_request then
    front[front_count].line := request;
    restart(front[front_count]);
    front_count := front_count + 1;
    expect[expect_count] := request;
    expect_count := expect_count + 1;
  end;

  planned := compare_action();
  chosen := false;
  undefine chosen_victim;
  undefine chosen_entry;
  undefine chosen_completion;
end;

startstate "after initialization"
begin
  for s : Set do
    for w : Way do
      tag[s][w].valid := false;
      undefine tag[s][w].tag;
    end;
  end;
  undefine row;
  undefine front;
  front_count := 0;
  for e : Entry do
    free_entry(e);
    owed[e].beat[0] := false;
    owed[e].beat[1] := false;
    undefine owed[e].line;
  end;
  undefine miss_order;
  miss_count := 0;
  undefine queue;
  queue_count := 0;
  response_count := 0;
  undefine expect;
  expect_count := 0;
  planned := IDLE;
  chosen := false;
  undefine chosen_victim;
  undefine chosen_entry;
  undefine chosen_completion;
end;

-- free choices

ruleset v : Way; n : Entry do
  rule "choose a victim and a miss entry"
    planned = ALLOCATE & !chosen & choice_needed()
    & !pinned(front[0].line.set, v) & !live(n)
  ==>
  begin
    chosen := true;
    chosen_victim := v;
    chosen_entry := n;
  end;
end;

ruleset c : Entry do
  rule "choose a completion write"
    planned != ALLOCATE & !chosen & choice_needed() & entry[c].state = FILLED
  ==>
  begin
    chosen := true;
    chosen_completion := c;
  end;
end;

-- clock edges, with every input the texture unit and the L2 may give

function may_clock(miss_ready : boolean; response_ready : boolean) : boolean;
begin
  return (miss_ready -> miss_count > 0)
       & (response_ready -> response_count > 0)
       & (chosen | !choice_needed());
end;

function may_request() : boolean;
begin
  return expect_count < WINDOW & front_count < FRONT_DEPTH;
end;

ruleset miss_ready : boolean; response_ready : boolean do
  rule "clock"
    may_clock(miss_ready, response_ready)
  ==>
  var none_line : Line; none_entry : Entry;
  begin
    clock(false, none_line, false, none_entry, 0, miss_ready, response_ready);
  end;

  ruleset s : Set; t : Tag do
    rule "clock with a request"
      may_clock(miss_ready, response_ready) & may_request()
    ==>
    var l : Line; none_entry : Entry;
    begin
      l.set := s;
      l.tag := t;
      clock(true, l, false, none_entry, 0, miss_ready, response_ready);
    end;
  end;

  ruleset e : Entry; b : Beat do
    rule "clock with a fill beat"
      may_clock(miss_ready, response_ready) & owed[e].beat[b]
    ==>
    var none_line : Line;
    begin
      clock(false, none_line, true, e, b, miss_ready, response_ready);
    end;
  end;

  ruleset s : Set; t : Tag; e : Entry; b : Beat do
    rule "clock with a request and a fill beat"
      may_clock(miss_ready, response_ready) & may_request() & owed[e].beat[b]
    ==>
    var l : Line;
    begin
      l.set := s;
      l.tag := t;
      clock(true, l, true, e, b, miss_ready, response_ready);
    end;
  end;
end;

-- checks

invariant "at most one way of a set holds a line"
  INTERNAL_CHECKS ->
  forall s : Set do forall v : Way do forall w : Way do
    v = w | !tag[s][v].valid | !tag[s][w].valid | tag[s][v].tag != tag[s][w].tag
  end end end;

invariant "at most one miss entry for a line"
  INTERNAL_CHECKS ->
  forall x : Entry do forall y : Entry do
    x = y | !live(x) | !live(y) | entry[x].line != entry[y].line
  end end;

invariant "a valid way holds its own line"
  INTERNAL_CHECKS ->
  forall s : Set do forall w : Way do
    tag[s][w].valid ->
      forall b : Beat do
        !isundefined(row[s][w][b].tag) & row[s][w][b].set = s & row[s][w][b].tag = tag[s][w].tag
      end
  end end;

invariant "no queued read uses a way that is being refilled for another line"
  INTERNAL_CHECKS ->
  forall i : 0 .. QUEUE_DEPTH - 1 do forall e : Entry do
    (i < queue_count & beats_owed(e)
     & queue[i].set = entry[e].line.set & queue[i].way = entry[e].way)
    -> (queue[i].waiting & queue[i].entry = e)
  end end;

cover "lookup replayed"
  planned = REPLAY;

-- Holds are replays when REPLAY_BLOCKED is set, and the queue can fill only
-- when more reads are outstanding than it holds.
cover "lookup held with every way pinned"
  REPLAY_BLOCKED
  | (planned = HOLD & queue_count < QUEUE_DEPTH & free_count() > 0);

cover "lookup held for a free miss entry"
  REPLAY_BLOCKED
  | (planned = HOLD & queue_count < QUEUE_DEPTH & free_count() = 0);

cover "lookup held behind a full queue"
  REPLAY_BLOCKED | WINDOW <= QUEUE_DEPTH
  | (planned = HOLD & queue_count = QUEUE_DEPTH);

cover "merge with a miss entry"
  planned = MERGE;

cover "completion write waits for the port"
  planned = ALLOCATE & filled_count() > 0;

liveness "every read is answered"
  !CHECK_PROGRESS | expect_count = 0;
