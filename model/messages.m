-- SIZES
const
  BANKS: 2;
  WAYS: 1;
  SLOTS: 2;          -- BANKS * WAYS, numbered bank * WAYS + way
  LIST: 2;
  TAGS: 2;
  SOURCES: 2;
  POST_SOURCES: 1;   -- sources a post may name, the others only arrive
  OUTSTANDING: 2;    -- requests the host may have in flight
  WINDOW: 2;         -- decisions the banks have not applied when they answer
  STAMPS: 16;

-- TYPES
type
  bank_t: 0..BANKS-1;
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  list_t: 0..LIST-1;
  tag_t: 0..TAGS-1;
  source_t: 0..SOURCES-1;
  stamp_t: 0..STAMPS-1;
  count_t: 0..OUTSTANDING;
  book_t: 0..SLOTS+LIST;

  kind_t: enum { BC_NONE, BC_ARRIVE, BC_POST, BC_FLUSH };
  action_t: enum { DEC_NONE, DEC_CONSUME, DEC_ALLOCATE, DEC_FLUSH };
  status_t: enum { ST_OK, ST_BFULL, ST_LFULL };
  look_t: enum { EMPTY, MISS, HIT };

  match_t: record
    tag: tag_t;
    source: source_t;
  end;

  request_t: record
    kind: kind_t;
    match: match_t;
    any_src: boolean;
    any_tag: boolean;
  end;

  -- The engine stamps every post and returns the stamp as its handle, so
  -- that handles need no symmetry reduction.
  entry_t: record
    live: boolean;
    match: match_t;
    any_src: boolean;
    stamp: stamp_t;
    handle: stamp_t;
  end;

  look_way_t: record
    look: look_t;
    stamp: stamp_t;
    handle: stamp_t;
  end;

  candidate_t: record
    way: array[way_t] of look_way_t;
    free: array[way_t] of boolean;
  end;

  ruling_t: record
    action: action_t;
    to_list: boolean;
    index: slot_t;
    handle: stamp_t;     -- result handle of a consume, for the data check only
  end;

  recent_t: record       -- a decided operation, as the arbiter keeps it
    post: entry_t;       -- an allocated post, held for the next two
    any_tag: boolean;
    ruling: ruling_t;
  end;

  result_t: record
    kind: kind_t;
    status: status_t;
    hit: boolean;
    to_list: boolean;
    handle: stamp_t;
  end;

  request_queue_t: record
    count: count_t;
    item: array[0..OUTSTANDING-1] of request_t;
  end;

  result_queue_t: record
    count: count_t;
    item: array[0..OUTSTANDING-1] of result_t;
  end;

  receive_t: record      -- a live receive, as the host knows it
    handle: stamp_t;
    match: match_t;
    any_src: boolean;
    any_tag: boolean;
  end;

  renumber_t: record
    used: array[stamp_t] of boolean;
    rank: array[stamp_t] of stamp_t;
  end;

-- STATE
var
  -- host
  waiting: request_queue_t;                   -- without a result, oldest first
  book: array[0..SLOTS+LIST-1] of receive_t;  -- live receives, oldest first
  booked: book_t;

  -- messages
  to_engine: request_queue_t;
  to_host: result_queue_t;

  -- engine
  next_stamp: stamp_t;
  way: array[bank_t] of array[way_t] of entry_t;   -- decisions up to k-3
  list: array[list_t] of entry_t;                  -- decisions up to k-2
  recent: array[0..WINDOW-1] of recent_t;          -- 0 is k-1

-- CHANNELS
procedure push_request(var queue: request_queue_t; item: request_t);
begin
  assert queue.count < OUTSTANDING "request channel overflow";
  queue.item[queue.count] := item;
  queue.count := queue.count + 1;
end;

procedure pop_request(var queue: request_queue_t);
begin
  for i: 0..OUTSTANDING-2 do
    queue.item[i] := queue.item[i + 1];
  end;
  undefine queue.item[OUTSTANDING-1];
  queue.count := queue.count - 1;
end;

procedure push_result(var queue: result_queue_t; item: result_t);
begin
  assert queue.count < OUTSTANDING "result channel overflow";
  queue.item[queue.count] := item;
  queue.count := queue.count + 1;
end;

procedure pop_result(var queue: result_queue_t);
begin
  for i: 0..OUTSTANDING-2 do
    queue.item[i] := queue.item[i + 1];
  end;
  undefine queue.item[OUTSTANDING-1];
  queue.count := queue.count - 1;
end;

-- MATCHING
-- One context is used, so every tagged receive and every arrival fall in
-- the same bin.
function bin_match(entry: entry_t; arrival: match_t): boolean;
begin
  return entry.match.tag = arrival.tag & (entry.any_src | entry.match.source = arrival.source);
end;

function list_match(entry: entry_t; arrival: match_t): boolean;
begin
  return entry.any_src | entry.match.source = arrival.source;
end;

function host_match(receive: receive_t; arrival: match_t): boolean;
begin
  return (receive.any_tag | receive.match.tag = arrival.tag)
         & (receive.any_src | receive.match.source = arrival.source);
end;

function bank_of(slot: slot_t): bank_t;
begin
  return slot / WAYS;
end;

function way_of(slot: slot_t): way_t;
begin
  return slot % WAYS;
end;

procedure clear_entry(var entry: entry_t);
begin
  undefine entry;
  entry.live := false;
end;

-- STAMP RENUMBERING
-- Stamps are renumbered after every step, keeping their order, so that
-- states that differ only in the distance between stamps are one state.

procedure touch(var stamp: stamp_t; var map: renumber_t; marking: boolean);
begin
  if marking then
    map.used[stamp] := true;
  else
    stamp := map.rank[stamp];
  endif;
end;

procedure touch_entry(var entry: entry_t; var map: renumber_t; marking: boolean);
begin
  if entry.live then
    touch(entry.stamp, map, marking);
    touch(entry.handle, map, marking);
  endif;
end;

procedure walk(var map: renumber_t; marking: boolean);
begin
  for b: bank_t do
    for w: way_t do
      touch_entry(way[b][w], map, marking);
    end;
  end;
  for s: list_t do
    touch_entry(list[s], map, marking);
  end;
  for i: 0..WINDOW-1 do
    touch_entry(recent[i].post, map, marking);
    if recent[i].ruling.action = DEC_CONSUME then
      touch(recent[i].ruling.handle, map, marking);
    endif;
  end;
  for i: 0..OUTSTANDING-1 do
    if i < to_host.count then
      if to_host.item[i].hit | to_host.item[i].kind = BC_POST then
        touch(to_host.item[i].handle, map, marking);
      endif;
    endif;
  end;
  for i: 0..SLOTS+LIST-1 do
    if i < booked then
      touch(book[i].handle, map, marking);
    endif;
  end;
end;

procedure renumber();
var map: renumber_t;
var count: 0..STAMPS;
begin
  for i: stamp_t do
    map.used[i] := false;
  end;
  walk(map, true);
  count := 0;
  for i: stamp_t do
    if map.used[i] then
      map.rank[i] := count;
      count := count + 1;
    endif;
  end;
  assert count < STAMPS "stamp range exhausted";
  walk(map, false);
  next_stamp := count;
end;

-- START
startstate
begin
  undefine waiting;
  waiting.count := 0;
  undefine book;
  booked := 0;
  undefine to_engine;
  to_engine.count := 0;
  undefine to_host;
  to_host.count := 0;
  next_stamp := 0;
  for b: bank_t do
    for w: way_t do
      clear_entry(way[b][w]);
    end;
  end;
  for s: list_t do
    clear_entry(list[s]);
  end;
  for i: 0..WINDOW-1 do
    undefine recent[i];
    recent[i].post.live := false;
    recent[i].ruling.action := DEC_NONE;
  end;
end;

-- HOST, REQUESTS
procedure send(request: request_t);
begin
  push_request(to_engine, request);
  push_request(waiting, request);
end;

ruleset tag: tag_t; source: source_t do
  rule "arrive"
    waiting.count < OUTSTANDING
  ==>
  var request: request_t;
  begin
    undefine request;
    request.kind := BC_ARRIVE;
    request.match.tag := tag;
    request.match.source := source;
    send(request);
  end;
end;

-- A wildcard field is sent as zero, and only tag 0 is posted with any
-- source.
ruleset tag: tag_t; source: source_t; any_src: boolean; any_tag: boolean do
  rule "post"
    waiting.count < OUTSTANDING & source < POST_SOURCES & (!any_src | source = 0 & tag = 0) & (!any_tag | tag = 0)
  ==>
  var request: request_t;
  begin
    undefine request;
    request.kind := BC_POST;
    request.match.tag := tag;
    request.match.source := source;
    request.any_src := any_src;
    request.any_tag := any_tag;
    send(request);
  end;
end;

rule "flush"
  waiting.count < OUTSTANDING
==>
var request: request_t;
begin
  undefine request;
  request.kind := BC_FLUSH;
  send(request);
end;

-- A request that changes nothing, such as a configuration read or an empty
-- cycle, still moves the decisions along.
rule "idle"
  waiting.count < OUTSTANDING
==>
var request: request_t;
begin
  undefine request;
  request.kind := BC_NONE;
  send(request);
end;

-- ENGINE
procedure replay_banks(var offer: array[bank_t] of candidate_t; ruling: ruling_t);
begin
  if ruling.action = DEC_FLUSH then
    for b: bank_t do
      for w: way_t do
        undefine offer[b].way[w];
        offer[b].way[w].look := EMPTY;
        offer[b].free[w] := true;
      end;
    end;
  elsif ruling.action = DEC_CONSUME & !ruling.to_list then
    undefine offer[bank_of(ruling.index)].way[way_of(ruling.index)];
    offer[bank_of(ruling.index)].way[way_of(ruling.index)].look := EMPTY;
    offer[bank_of(ruling.index)].free[way_of(ruling.index)] := true;
  elsif ruling.action = DEC_ALLOCATE & !ruling.to_list then
    offer[bank_of(ruling.index)].free[way_of(ruling.index)] := false;
  endif;
end;

procedure replay_list(var hit: array[list_t] of boolean; var free: array[list_t] of boolean; ruling: ruling_t);
begin
  if ruling.action = DEC_FLUSH then
    for s: list_t do
      hit[s] := false;
      free[s] := true;
    end;
  elsif ruling.action = DEC_CONSUME & ruling.to_list then
    hit[ruling.index] := false;
    free[ruling.index] := true;
  elsif ruling.action = DEC_ALLOCATE & ruling.to_list then
    free[ruling.index] := false;
  endif;
end;

-- The post of k-2 is no longer held once k-1 consumed it or flushed.
function still_held(last: recent_t; before: recent_t): boolean;
begin
  if before.ruling.action != DEC_ALLOCATE | last.ruling.action = DEC_FLUSH then
    return false;
  endif;
  return !(last.ruling.action = DEC_CONSUME
           & last.ruling.to_list = before.ruling.to_list
           & last.ruling.index = before.ruling.index);
end;

-- A bank commits a decision. The decision must fit the way it names.
procedure commit_bank(last: recent_t);
var b: bank_t;
var w: way_t;
begin
  if last.ruling.action = DEC_FLUSH then
    for b2: bank_t do
      for w2: way_t do
        clear_entry(way[b2][w2]);
      end;
    end;
  elsif last.ruling.action != DEC_NONE & !last.ruling.to_list then
    b := bank_of(last.ruling.index);
    w := way_of(last.ruling.index);
    if last.ruling.action = DEC_CONSUME then
      assert way[b][w].live "consume of a free way";
      assert way[b][w].handle = last.ruling.handle "consumed receive is not the returned one";
      clear_entry(way[b][w]);
    else
      assert !way[b][w].live "allocate of a live way";
      way[b][w] := last.post;
    endif;
  endif;
end;

procedure commit_list(last: recent_t);
begin
  if last.ruling.action = DEC_FLUSH then
    for s: list_t do
      clear_entry(list[s]);
    end;
  elsif last.ruling.action != DEC_NONE & last.ruling.to_list then
    if last.ruling.action = DEC_CONSUME then
      assert list[last.ruling.index].live "consume of a free list slot";
      assert list[last.ruling.index].handle = last.ruling.handle "consumed list receive is not the returned one";
      clear_entry(list[last.ruling.index]);
    else
      assert !list[last.ruling.index].live "allocate of a live list slot";
      list[last.ruling.index] := last.post;
    endif;
  endif;
end;

-- The banks answer each request with the decisions up to k-3 applied and
-- the list with those up to k-2. The arbiter replays the rest, oldest
-- first. Then the banks take k-2 and the list takes k-1.
rule "engine"
  to_engine.count > 0
==>
var request: request_t;
var offer: array[bank_t] of candidate_t;
var list_hit: array[list_t] of boolean;
var list_free: array[list_t] of boolean;
var keep: array[0..WINDOW-1] of boolean;
var ruling: ruling_t;
var result: result_t;
var found: boolean;
var best: stamp_t;
var post: entry_t;
var decided: recent_t;
begin
  request := to_engine.item[0];
  pop_request(to_engine);
  clear_entry(post);
  if request.kind = BC_POST then
    post.live := true;
    post.match := request.match;
    post.any_src := request.any_src;
    post.stamp := next_stamp;
    post.handle := next_stamp;
  endif;

  -- candidates
  for b: bank_t do
    for w: way_t do
      undefine offer[b].way[w];
      offer[b].way[w].look := EMPTY;
      offer[b].free[w] := !way[b][w].live;
      if request.kind = BC_ARRIVE & way[b][w].live then
        if bin_match(way[b][w], request.match) then
          offer[b].way[w].look := HIT;
          offer[b].way[w].stamp := way[b][w].stamp;
          offer[b].way[w].handle := way[b][w].handle;
        else
          offer[b].way[w].look := MISS;
        endif;
      endif;
    end;
  end;
  for s: list_t do
    list_free[s] := !list[s].live;
    list_hit[s] := false;
    if request.kind = BC_ARRIVE & list[s].live then
      list_hit[s] := list_match(list[s], request.match);
    endif;
  end;

  -- replay
  replay_banks(offer, recent[1].ruling);
  replay_banks(offer, recent[0].ruling);
  replay_list(list_hit, list_free, recent[0].ruling);
  keep[1] := still_held(recent[0], recent[1]);
  keep[0] := recent[0].ruling.action = DEC_ALLOCATE;

  -- tournament
  undefine ruling;
  ruling.action := DEC_NONE;
  undefine result;
  result.kind := request.kind;
  result.status := ST_OK;
  result.hit := false;
  result.to_list := false;
  found := false;

  switch request.kind
  case BC_ARRIVE:
    for s: slot_t do
      if offer[bank_of(s)].way[way_of(s)].look = HIT then
        if !found | offer[bank_of(s)].way[way_of(s)].stamp < best then
          found := true;
          best := offer[bank_of(s)].way[way_of(s)].stamp;
          result.handle := offer[bank_of(s)].way[way_of(s)].handle;
          ruling.to_list := false;
          ruling.index := s;
        endif;
      endif;
    end;
    for s: list_t do
      if list_hit[s] then
        if !found | list[s].stamp < best then
          found := true;
          best := list[s].stamp;
          result.handle := list[s].handle;
          ruling.to_list := true;
          ruling.index := s;
        endif;
      endif;
    end;

    -- held posts win only when nothing else hits, the older one first
    for i := WINDOW-1 to 0 by -1 do
      if !found & keep[i] then
        if recent[i].any_tag & list_match(recent[i].post, request.match)
           | !recent[i].any_tag & bin_match(recent[i].post, request.match) then
          found := true;
          result.handle := recent[i].post.handle;
          ruling.to_list := recent[i].ruling.to_list;
          ruling.index := recent[i].ruling.index;
        endif;
      endif;
    end;
    if found then
      ruling.action := DEC_CONSUME;
      ruling.handle := result.handle;
      result.hit := true;
      result.to_list := ruling.to_list;
    endif;

  case BC_POST:
    result.to_list := request.any_tag;
    result.handle := post.handle;
    if request.any_tag then
      for s: list_t do
        if !found & list_free[s] then
          found := true;
          ruling.index := s;
        endif;
      end;
      if !found then
        result.status := ST_LFULL;
      endif;
    else
      for s: slot_t do
        if !found & offer[bank_of(s)].free[way_of(s)] then
          found := true;
          ruling.index := s;
        endif;
      end;
      if !found then
        result.status := ST_BFULL;
      endif;
    endif;
    if found then
      ruling.action := DEC_ALLOCATE;
      ruling.to_list := request.any_tag;
    endif;

  case BC_FLUSH:
    ruling.action := DEC_FLUSH;

  else
  endswitch;

  push_result(to_host, result);

  -- commits
  commit_bank(recent[1]);
  commit_list(recent[0]);
  undefine decided;
  decided.ruling := ruling;
  clear_entry(decided.post);
  if ruling.action = DEC_ALLOCATE then
    decided.post := post;
    decided.any_tag := request.any_tag;
  endif;
  recent[1] := recent[0];
  recent[0] := decided;
  renumber();
end;

-- HOST, RESULTS
-- The host keeps the live receives in the order of their posts, as the
-- matching rules define them, and judges every result by that.
function live_count(any_tag: boolean): book_t;
var count: book_t;
begin
  count := 0;
  for i: 0..SLOTS+LIST-1 do
    if i < booked then
      if book[i].any_tag = any_tag then
        count := count + 1;
      endif;
    endif;
  end;
  return count;
end;

procedure unbook(place: book_t);
begin
  for i: 0..SLOTS+LIST-2 do
    if i >= place then
      book[i] := book[i + 1];
    endif;
  end;
  undefine book[SLOTS+LIST-1];
  booked := booked - 1;
end;

rule "host takes result"
  to_host.count > 0
==>
var result: result_t;
var request: request_t;
var limit: book_t;
var place: book_t;
var found: boolean;
begin
  result := to_host.item[0];
  pop_result(to_host);
  assert waiting.count > 0 "result without a request";
  request := waiting.item[0];
  pop_request(waiting);
  assert result.kind = request.kind "result for another kind of request";

  switch request.kind
  case BC_POST:
    assert result.to_list = request.any_tag & !result.hit "post result fields";
    limit := request.any_tag ? LIST : SLOTS;
    if result.status = ST_OK then
      assert live_count(request.any_tag) < limit "post placed in a full bin or list";
      book[booked].handle := result.handle;
      book[booked].match := request.match;
      book[booked].any_src := request.any_src;
      book[booked].any_tag := request.any_tag;
      booked := booked + 1;
    else
      assert result.status = (request.any_tag ? ST_LFULL : ST_BFULL) "post refused with the wrong status";
      assert live_count(request.any_tag) = limit "post refused while there was room";
    endif;

  case BC_ARRIVE:
    assert result.status = ST_OK "arrival status";
    found := false;
    for i: 0..SLOTS+LIST-1 do
      if !found & i < booked then
        if host_match(book[i], request.match) then
          found := true;
          place := i;
        endif;
      endif;
    end;
    if result.hit then
      -- ownership
      assert exists i: 0..SLOTS+LIST-1 do i < booked & book[i].handle = result.handle end
        "receive consumed twice or never posted";
      assert found "receive consumed by an arrival that matches no live receive";
      -- order
      assert book[place].handle = result.handle
        "not the oldest matching receive, or one that does not match";
      -- data
      assert result.to_list = book[place].any_tag "list flag of the consumed receive";
      unbook(place);
    else
      assert !found "a live matching receive was missed";
    endif;

  case BC_FLUSH:
    assert result.status = ST_OK & !result.hit "flush result";
    undefine book;
    booked := 0;

  else
    assert result.status = ST_OK & !result.hit "result of a request that changes nothing";
  endswitch;
  renumber();
end;

-- PROPERTIES
liveness "every request gets its result"
  waiting.count = 0;
