-- SIZES
const
  BANKS: 2;
  WAYS: 3;
  SLOTS: 6;          -- BANKS * WAYS
  LIST: 2;
  HITS: 3;           -- hits offered by each bank
  BUFFER: 8;         -- write buffer entries per bank
  WAIT_LIMIT: 7;     -- writes that may wait after any edge
  KEYS: 2;
  ARRIVE_KEYS: 1;
  BIN_KEYS: 1;
  LIST_KEYS: 1;
  ANY_SOURCE: false;
  STAMPS: 16;
  MAX_BAD: 1;        -- uncorrectable SRAM words at one time
  LIVE_LIMIT: 3;     -- live receives before posts stop
  INTERLEAVE: false; -- slot order, see bank_of

-- STAGES
-- Stage n holds the operation that finished cycle n. The operation in
-- cycle 3 is the request of the current cycle.
  RANK_STAGE: 6;
  DECIDE_STAGE: 7;
  COMMIT_STAGE: 8;
  LAST_STAGE: 9;

-- TYPES
type
  bank_t: 0..BANKS-1;
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  list_t: 0..LIST-1;
  key_t: 0..KEYS-1;
  stamp_t: 0..STAMPS-1;
  stage_t: 3..LAST_STAGE;
  view_stage_t: 3..RANK_STAGE;
  want_stage_t: 3..DECIDE_STAGE;
  decision_stage_t: COMMIT_STAGE..LAST_STAGE;
  fill_t: 0..BUFFER;

  kind_t: enum { BC_NONE, BC_ARRIVE, BC_POST, BC_FLUSH };
  action_t: enum { DEC_NONE, DEC_CONSUME, DEC_ALLOCATE, DEC_DROP, DEC_FLUSH };
  status_t: enum { ST_OK, ST_BFULL, ST_LFULL, ST_UNCORR };
  look_t: enum { EMPTY, MISS, BAD, HIT };

  entry_t: record
    key: key_t;
    any_src: boolean;
    stamp: stamp_t;
  end;

  op_t: record
    kind: kind_t;
    any_tag: boolean;
    data: entry_t;   -- arrival: key only
  end;

  word_t: record
    full: boolean;
    bad: boolean;
    data: entry_t;
  end;

  write_t: record
    way: way_t;
    live: boolean;   -- cleared when its way is freed before the drain
    data: entry_t;
  end;

  buffer_t: record
    fill: fill_t;
    write: array[0..BUFFER-1] of write_t;
  end;

  look_way_t: record
    look: look_t;
    stamp: stamp_t;
  end;

  bank_view_t: array[bank_t] of array[way_t] of look_way_t;
  bank_free_t: array[bank_t] of array[way_t] of boolean;
  list_view_t: array[list_t] of look_way_t;
  list_free_t: array[list_t] of boolean;

  candidate_t: record
    view: bank_view_t;
    free: bank_free_t;
    list_view: list_view_t;
    list_free: list_free_t;
  end;

  decision_t: record
    action: action_t;
    to_list: boolean;
    index: slot_t;     -- bank slot, or list slot when to_list
  end;

  want_t: record
    status: status_t;
    hit: boolean;
    to_list: boolean;
    handle: stamp_t;   -- a receive is named by its stamp
    decision: decision_t;
  end;

  receive_t: record
    live: boolean;
    bad: boolean;
    data: entry_t;
  end;

  renumber_t: record
    used: array[stamp_t] of boolean;
    rank: array[stamp_t] of stamp_t;
  end;

-- STATE
var
  valid: array[bank_t] of array[way_t] of boolean;
  sram: array[bank_t] of array[way_t] of word_t;
  buffer: array[bank_t] of buffer_t;
  list: array[list_t] of receive_t;

  op: array[stage_t] of op_t;
  view: array[view_stage_t] of bank_view_t;
  candidate: candidate_t;
  want: array[want_stage_t] of want_t;
  decision: array[decision_stage_t] of decision_t;
  consumed: stamp_t;      -- receive named by the decision register

  next_stamp: stamp_t;
  model_bin: array[slot_t] of receive_t;
  model_list: array[list_t] of receive_t;

-- HELPERS
function matches(data: entry_t; key: key_t): boolean;
begin
  return data.any_src | data.key = key;
end;

-- Slots are numbered bank first (bank * WAYS + way). Below four live
-- receives that keeps every receive in bank 0, so a cut can interleave the
-- banks instead (way * BANKS + bank) to reach both. The order shows at the
-- ports only when two receives are bad at once, which this model never has.
function bank_of(slot: slot_t): bank_t;
begin
  return INTERLEAVE ? slot % BANKS : slot / WAYS;
end;

function way_of(slot: slot_t): way_t;
begin
  return INTERLEAVE ? slot / BANKS : slot % WAYS;
end;

function slot_of(b: bank_t; w: way_t): slot_t;
begin
  return INTERLEAVE ? w * BANKS + b : b * WAYS + w;
end;

function bad_words(): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for b: bank_t do
    for w: way_t do
      if sram[b][w].bad then
        count := count + 1;
      endif;
    end;
  end;
  return count;
end;

function allowed(kind: kind_t; key: key_t; any_src: boolean; any_tag: boolean): boolean;
begin
  switch kind
  case BC_ARRIVE:
    return key < ARRIVE_KEYS & !any_src & !any_tag;
  case BC_POST:
    return (ANY_SOURCE | !any_src) & (any_tag & key < LIST_KEYS | !any_tag & key < BIN_KEYS);
  else
    return key = 0 & !any_src & !any_tag;
  endswitch;
end;

function live_receives(): 0..SLOTS+LIST;
var count: 0..SLOTS+LIST;
begin
  count := 0;
  for s: slot_t do
    if model_bin[s].live then
      count := count + 1;
    endif;
  end;
  for s: list_t do
    if model_list[s].live then
      count := count + 1;
    endif;
  end;
  return count;
end;

-- A freed write is never the newest of a live way, so the search can skip
-- freed writes, whose way is not kept.
function newest_write(b: bank_t; w: way_t): 0..BUFFER;
var newest: 0..BUFFER;
begin
  newest := BUFFER;
  for i: 0..BUFFER-1 do
    if i < buffer[b].fill then
      if buffer[b].write[i].live & buffer[b].write[i].way = w then
        newest := i;
      endif;
    endif;
  end;
  return newest;
end;

procedure set_look(var place: look_way_t; look: look_t);
begin
  place.look := look;
  undefine place.stamp;
end;

procedure set_hit(var place: look_way_t; stamp: stamp_t);
begin
  place.look := HIT;
  place.stamp := stamp;
end;

-- STAMP RENUMBERING
-- Stamps are renumbered after every cycle, keeping their order, so that
-- states that differ only in the distance between stamps are one state.
procedure touch(var stamp: stamp_t; var map: renumber_t; marking: boolean);
begin
  if marking then
    map.used[stamp] := true;
  else
    stamp := map.rank[stamp];
  endif;
end;

procedure touch_look(var place: look_way_t; var map: renumber_t; marking: boolean);
begin
  if place.look = HIT then
    touch(place.stamp, map, marking);
  endif;
end;

procedure walk(var map: renumber_t; marking: boolean);
begin
  for b: bank_t do
    for w: way_t do
      if sram[b][w].full then
        touch(sram[b][w].data.stamp, map, marking);
      endif;
    end;
    for i: 0..BUFFER-1 do
      if i < buffer[b].fill then
        if buffer[b].write[i].live then
          touch(buffer[b].write[i].data.stamp, map, marking);
        endif;
      endif;
    end;
  end;
  for s: list_t do
    if list[s].live then
      touch(list[s].data.stamp, map, marking);
    endif;
    if model_list[s].live then
      touch(model_list[s].data.stamp, map, marking);
    endif;
  end;
  for s: slot_t do
    if model_bin[s].live then
      touch(model_bin[s].data.stamp, map, marking);
    endif;
  end;
  for n: stage_t do
    if op[n].kind = BC_POST then
      touch(op[n].data.stamp, map, marking);
    endif;
  end;
  for n: view_stage_t do
    if op[n].kind = BC_ARRIVE then
      for b: bank_t do
        for w: way_t do
          touch_look(view[n][b][w], map, marking);
        end;
      end;
    endif;
  end;
  if op[DECIDE_STAGE].kind = BC_ARRIVE then
    for b: bank_t do
      for w: way_t do
        touch_look(candidate.view[b][w], map, marking);
      end;
    end;
    for s: list_t do
      touch_look(candidate.list_view[s], map, marking);
    end;
  endif;
  for n: want_stage_t do
    if want[n].hit then
      touch(want[n].handle, map, marking);
    endif;
  end;
  if decision[COMMIT_STAGE].action = DEC_CONSUME then
    touch(consumed, map, marking);
  endif;
end;

procedure renumber();
var map: renumber_t;
var count: 0..STAMPS;
var moved: boolean;
begin
  for i: stamp_t do
    map.used[i] := false;
  end;
  walk(map, true);
  count := 0;
  moved := false;
  for i: stamp_t do
    if map.used[i] then
      map.rank[i] := count;
      moved := moved | count != i;
      count := count + 1;
    endif;
  end;
  assert count < STAMPS "stamp range exhausted";
  if moved then
    walk(map, false);
  endif;
  next_stamp := count;
end;

-- SEQUENTIAL MODEL
-- Every operation is applied here in the cycle of its SRAM read, and its
-- result is kept until the arbiter decides it.
procedure sequential(request: op_t; var answer: want_t);
var found: boolean;
begin
  answer.status := ST_OK;
  answer.hit := false;
  answer.to_list := false;
  undefine answer.handle;
  undefine answer.decision;
  answer.decision.action := DEC_NONE;

  switch request.kind
  case BC_ARRIVE:
    found := false;
    for s: slot_t do
      if !found & model_bin[s].live & model_bin[s].bad then
        found := true;
        answer.status := ST_UNCORR;
        answer.decision.action := DEC_DROP;
        answer.decision.to_list := false;
        answer.decision.index := s;
        model_bin[s].live := false;
        model_bin[s].bad := false;
        undefine model_bin[s].data;
      endif;
    end;
    if !found then
      for s: slot_t do
        if model_bin[s].live then
          if matches(model_bin[s].data, request.data.key) & (!found | model_bin[s].data.stamp < answer.handle) then
            found := true;
            answer.handle := model_bin[s].data.stamp;
            answer.to_list := false;
            answer.decision.index := s;
          endif;
        endif;
      end;
      for s: list_t do
        if model_list[s].live then
          if matches(model_list[s].data, request.data.key) & (!found | model_list[s].data.stamp < answer.handle) then
            found := true;
            answer.handle := model_list[s].data.stamp;
            answer.to_list := true;
            answer.decision.index := s;
          endif;
        endif;
      end;
      if found then
        answer.hit := true;
        answer.decision.action := DEC_CONSUME;
        answer.decision.to_list := answer.to_list;
        if answer.to_list then
          model_list[answer.decision.index].live := false;
          undefine model_list[answer.decision.index].data;
        else
          model_bin[answer.decision.index].live := false;
          undefine model_bin[answer.decision.index].data;
        endif;
      endif;
    endif;

  case BC_POST:
    answer.to_list := request.any_tag;
    found := false;
    if request.any_tag then
      for s: list_t do
        if !found & !model_list[s].live then
          found := true;
          model_list[s].live := true;
          model_list[s].data := request.data;
          answer.decision.index := s;
        endif;
      end;
      if !found then
        answer.status := ST_LFULL;
      endif;
    else
      for s: slot_t do
        if !found & !model_bin[s].live then
          found := true;
          model_bin[s].live := true;
          model_bin[s].bad := false;
          model_bin[s].data := request.data;
          answer.decision.index := s;
        endif;
      end;
      if !found then
        answer.status := ST_BFULL;
      endif;
    endif;
    if found then
      answer.decision.action := DEC_ALLOCATE;
      answer.decision.to_list := request.any_tag;
    endif;

  case BC_FLUSH:
    answer.decision.action := DEC_FLUSH;
    for s: slot_t do
      model_bin[s].live := false;
      model_bin[s].bad := false;
      undefine model_bin[s].data;
    end;
    for s: list_t do
      model_list[s].live := false;
      undefine model_list[s].data;
    end;

  else
  endswitch;
end;

-- BANK, CYCLE 3
-- Valid bits, SRAM word and the newest buffered write of each way. The
-- compare of cycles 4 to 6 is done here, since nothing changes the word
-- after the read.
procedure read_bin(key: key_t; var seen: bank_view_t);
var newest: 0..BUFFER;
begin
  for b: bank_t do
    for w: way_t do
      if !valid[b][w] then
        set_look(seen[b][w], EMPTY);
      else
        newest := newest_write(b, w);
        if newest < BUFFER then
          if matches(buffer[b].write[newest].data, key) then
            set_hit(seen[b][w], buffer[b].write[newest].data.stamp);
          else
            set_look(seen[b][w], MISS);
          endif;
        elsif !sram[b][w].full then
          set_look(seen[b][w], EMPTY);
        elsif sram[b][w].bad then
          set_look(seen[b][w], BAD);
        elsif matches(sram[b][w].data, key) then
          set_hit(seen[b][w], sram[b][w].data.stamp);
        else
          set_look(seen[b][w], MISS);
        endif;
      endif;
    end;
  end;
end;

-- BANK, IN-FLIGHT TABLE
-- A committed decision reaches every arrival that has read and not yet
-- ranked. Applied in decision order, the last decision on a way wins.
procedure place(var seen: bank_view_t; key: key_t; ruling: decision_t; post: op_t);
var b: bank_t;
var w: way_t;
begin
  if ruling.action = DEC_FLUSH then
    for b2: bank_t do
      for w2: way_t do
        set_look(seen[b2][w2], EMPTY);
      end;
    end;
  elsif ruling.action != DEC_NONE then
    if !ruling.to_list then
      b := bank_of(ruling.index);
      w := way_of(ruling.index);
      if ruling.action = DEC_ALLOCATE then
        if matches(post.data, key) then
          set_hit(seen[b][w], post.data.stamp);
        else
          set_look(seen[b][w], MISS);
        endif;
      else
        set_look(seen[b][w], EMPTY);
      endif;
    endif;
  endif;
end;

-- BANK AND LIST, CYCLE 7
procedure rank(seen: bank_view_t; key: key_t; var offer: candidate_t);
var older: 0..WAYS;
begin
  offer.view := seen;
  for b: bank_t do
    for w: way_t do
      if seen[b][w].look = HIT then
        older := 0;
        for v: way_t do
          if seen[b][v].look = HIT then
            if seen[b][v].stamp < seen[b][w].stamp then
              older := older + 1;
            endif;
          endif;
        end;
        if older >= HITS then
          set_look(offer.view[b][w], MISS);
        endif;
      endif;
    end;
  end;
  for b: bank_t do
    for w: way_t do
      offer.free[b][w] := false;
    end;
  end;
  for s: list_t do
    offer.list_free[s] := false;
    if !list[s].live then
      set_look(offer.list_view[s], EMPTY);
    elsif matches(list[s].data, key) then
      set_hit(offer.list_view[s], list[s].data.stamp);
    else
      set_look(offer.list_view[s], MISS);
    endif;
  end;
end;

procedure sample_free(var offer: candidate_t);
begin
  for b: bank_t do
    for w: way_t do
      set_look(offer.view[b][w], EMPTY);
    end;
  end;
  for s: list_t do
    set_look(offer.list_view[s], EMPTY);
  end;
  for b: bank_t do
    for w: way_t do
      offer.free[b][w] := !valid[b][w];
    end;
  end;
  for s: list_t do
    offer.list_free[s] := !list[s].live;
  end;
end;

-- ARBITER, CYCLE 8 REPLAY
procedure replay_banks(var offer: candidate_t; ruling: decision_t);
var b: bank_t;
var w: way_t;
begin
  if ruling.action = DEC_FLUSH then
    for b2: bank_t do
      for w2: way_t do
        set_look(offer.view[b2][w2], EMPTY);
        offer.free[b2][w2] := true;
      end;
    end;
  elsif ruling.action != DEC_NONE then
    if !ruling.to_list then
      b := bank_of(ruling.index);
      w := way_of(ruling.index);
      if ruling.action = DEC_ALLOCATE then
        offer.free[b][w] := false;
        if offer.view[b][w].look = BAD then
          set_look(offer.view[b][w], EMPTY);
        endif;
      else
        set_look(offer.view[b][w], EMPTY);
        offer.free[b][w] := true;
      endif;
    endif;
  endif;
end;

procedure replay_list(var offer: candidate_t; ruling: decision_t);
begin
  if ruling.action = DEC_FLUSH then
    for s: list_t do
      set_look(offer.list_view[s], EMPTY);
      offer.list_free[s] := true;
    end;
  elsif ruling.action != DEC_NONE then
    if ruling.to_list then
      if ruling.action = DEC_ALLOCATE then
        offer.list_free[ruling.index] := false;
      else
        set_look(offer.list_view[ruling.index], EMPTY);
        offer.list_free[ruling.index] := true;
      endif;
    endif;
  endif;
end;

-- ARBITER, CYCLE 8 TOURNAMENT
procedure arbitrate(var ruling: decision_t; var handle: stamp_t);
var offer: candidate_t;
var request: op_t;
var found: boolean;
var status: status_t;
var keep_before: boolean;
var keep_last: boolean;
begin
  request := op[DECIDE_STAGE];
  offer := candidate;
  status := ST_OK;
  found := false;
  undefine handle;
  undefine ruling;
  ruling.action := DEC_NONE;

  -- replay, oldest first
  if request.kind = BC_ARRIVE | request.kind = BC_POST then
    replay_banks(offer, decision[LAST_STAGE]);
    replay_banks(offer, decision[COMMIT_STAGE]);
    replay_list(offer, decision[COMMIT_STAGE]);
  endif;

  -- held posts
  keep_before := decision[LAST_STAGE].action = DEC_ALLOCATE;
  if keep_before then
    if decision[COMMIT_STAGE].action = DEC_FLUSH then
      keep_before := false;
    elsif decision[COMMIT_STAGE].action = DEC_CONSUME then
      if decision[COMMIT_STAGE].to_list = decision[LAST_STAGE].to_list
         & decision[COMMIT_STAGE].index = decision[LAST_STAGE].index then
        keep_before := false;
      endif;
    endif;
  endif;
  keep_last := decision[COMMIT_STAGE].action = DEC_ALLOCATE;

  switch request.kind
  case BC_ARRIVE:
    for s: slot_t do
      if !found & offer.view[bank_of(s)][way_of(s)].look = BAD then
        found := true;
        status := ST_UNCORR;
        ruling.action := DEC_DROP;
        ruling.to_list := false;
        ruling.index := s;
      endif;
    end;
    if !found then
      for s: slot_t do
        if offer.view[bank_of(s)][way_of(s)].look = HIT then
          if !found | offer.view[bank_of(s)][way_of(s)].stamp < handle then
            found := true;
            handle := offer.view[bank_of(s)][way_of(s)].stamp;
            ruling.to_list := false;
            ruling.index := s;
          endif;
        endif;
      end;
      for s: list_t do
        if offer.list_view[s].look = HIT then
          if !found | offer.list_view[s].stamp < handle then
            found := true;
            handle := offer.list_view[s].stamp;
            ruling.to_list := true;
            ruling.index := s;
          endif;
        endif;
      end;
      if !found & keep_before then
        if matches(op[LAST_STAGE].data, request.data.key) then
          found := true;
          handle := op[LAST_STAGE].data.stamp;
          ruling.to_list := decision[LAST_STAGE].to_list;
          ruling.index := decision[LAST_STAGE].index;
        endif;
      endif;
      if !found & keep_last then
        if matches(op[COMMIT_STAGE].data, request.data.key) then
          found := true;
          handle := op[COMMIT_STAGE].data.stamp;
          ruling.to_list := decision[COMMIT_STAGE].to_list;
          ruling.index := decision[COMMIT_STAGE].index;
        endif;
      endif;
      if found then
        ruling.action := DEC_CONSUME;
      endif;
    endif;

  case BC_POST:
    if request.any_tag then
      for s: list_t do
        if !found & offer.list_free[s] then
          found := true;
          ruling.index := s;
        endif;
      end;
      if !found then
        status := ST_LFULL;
      endif;
    else
      for s: slot_t do
        if !found & offer.free[bank_of(s)][way_of(s)] then
          found := true;
          ruling.index := s;
        endif;
      end;
      if !found then
        status := ST_BFULL;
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

  -- against the sequential model
  alias answer: want[DECIDE_STAGE] do
    assert status = answer.status "result status differs from the sequential model";
    assert (ruling.action = DEC_CONSUME) = answer.hit "result hit differs from the sequential model";
    if answer.hit then
      assert handle = answer.handle "result handle differs from the sequential model";
      assert ruling.to_list = answer.to_list "result list flag differs from the sequential model";
    endif;
    assert ruling.action = answer.decision.action "decision differs from the sequential model";
    if ruling.action = DEC_CONSUME | ruling.action = DEC_ALLOCATE | ruling.action = DEC_DROP then
      assert ruling.to_list = answer.decision.to_list & ruling.index = answer.decision.index
        "decision names another slot than the sequential model";
    endif;
  end;
end;

-- BANK COMMIT
procedure kill_writes(b: bank_t; w: way_t; every: boolean);
begin
  for i: 0..BUFFER-1 do
    if i < buffer[b].fill then
      if every | buffer[b].write[i].way = w then
        buffer[b].write[i].live := false;
        buffer[b].write[i].way := 0;
        undefine buffer[b].write[i].data;
      endif;
    endif;
  end;
end;

-- A freed word keeps its old receive in the SRAM. It is cleared here,
-- since its valid bit masks it from every read.
procedure free_way(b: bank_t; w: way_t);
begin
  valid[b][w] := false;
  sram[b][w].full := false;
  sram[b][w].bad := false;
  undefine sram[b][w].data;
end;

procedure commit(ruling: decision_t; post: op_t; handle: stamp_t);
var b: bank_t;
var w: way_t;
var newest: 0..BUFFER;
begin
  if ruling.action = DEC_FLUSH then
    for b2: bank_t do
      for w2: way_t do
        free_way(b2, w2);
      end;
      kill_writes(b2, 0, true);
    end;
  elsif ruling.action != DEC_NONE then
    if !ruling.to_list then
      b := bank_of(ruling.index);
      w := way_of(ruling.index);
      if ruling.action = DEC_ALLOCATE then
        assert !valid[b][w] "allocate of a live way";
        assert buffer[b].fill < BUFFER "write buffer overflow";
        valid[b][w] := true;
        buffer[b].write[buffer[b].fill].way := w;
        buffer[b].write[buffer[b].fill].live := true;
        buffer[b].write[buffer[b].fill].data := post.data;
        buffer[b].fill := buffer[b].fill + 1;
      else
        assert valid[b][w] "consume or drop of a free way";
        if ruling.action = DEC_CONSUME then
          newest := newest_write(b, w);
          if newest < BUFFER then
            assert buffer[b].write[newest].data.stamp = handle "consumed receive is not the returned one";
          else
            assert sram[b][w].data.stamp = handle "consumed receive is not the returned one";
          endif;
        endif;
        free_way(b, w);
        kill_writes(b, w, false);
      endif;
    endif;
  endif;
end;

-- LIST UPDATE, END OF CYCLE 8
procedure update_list(ruling: decision_t; post: op_t; handle: stamp_t);
begin
  if ruling.action = DEC_FLUSH then
    for s: list_t do
      list[s].live := false;
      undefine list[s].data;
    end;
  elsif ruling.action != DEC_NONE then
    if ruling.to_list then
      if ruling.action = DEC_ALLOCATE then
        list[ruling.index].live := true;
        list[ruling.index].data := post.data;
      else
        assert list[ruling.index].live "consume of a free list slot";
        assert list[ruling.index].data.stamp = handle "consumed list receive is not the returned one";
        list[ruling.index].live := false;
        undefine list[ruling.index].data;
      endif;
    endif;
  endif;
end;

-- WRITE BUFFER DRAIN
procedure drain(b: bank_t);
var head: write_t;
begin
  if buffer[b].fill > 0 then
    head := buffer[b].write[0];
    if head.live then
      sram[b][head.way].full := true;
      sram[b][head.way].bad := false;
      sram[b][head.way].data := head.data;
    endif;
    for i: 0..BUFFER-2 do
      buffer[b].write[i] := buffer[b].write[i + 1];
    end;
    undefine buffer[b].write[BUFFER-1];
    buffer[b].fill := buffer[b].fill - 1;
  endif;
end;

-- ONE CLOCK CYCLE
procedure cycle(request: op_t);
var incoming: op_t;
var ruling: decision_t;
var handle: stamp_t;
var offer: candidate_t;
var seen: bank_view_t;
var answer: want_t;
begin
  -- cycle 8, arbiter
  arbitrate(ruling, handle);

  -- cycle 7, banks and list
  undefine offer;
  if op[RANK_STAGE].kind = BC_ARRIVE then
    rank(view[RANK_STAGE], op[RANK_STAGE].data.key, offer);
  elsif op[RANK_STAGE].kind = BC_POST then
    sample_free(offer);
  endif;

  -- cycle 3, sequential model and read
  incoming := request;
  if incoming.kind = BC_POST then
    incoming.data.stamp := next_stamp;
  endif;
  sequential(incoming, answer);
  undefine seen;
  if incoming.kind = BC_ARRIVE then
    read_bin(incoming.data.key, seen);
  endif;

  -- drain into a read slot that no arrival takes
  if incoming.kind != BC_ARRIVE then
    for b: bank_t do
      drain(b);
    end;
  endif;

  -- commit at the end of cycle 9
  commit(decision[COMMIT_STAGE], op[COMMIT_STAGE], consumed);
  if incoming.kind = BC_ARRIVE then
    place(seen, incoming.data.key, decision[COMMIT_STAGE], op[COMMIT_STAGE]);
  endif;
  for n: 3..RANK_STAGE-1 do
    if op[n].kind = BC_ARRIVE then
      place(view[n], op[n].data.key, decision[COMMIT_STAGE], op[COMMIT_STAGE]);
    endif;
  end;
  update_list(ruling, op[DECIDE_STAGE], handle);

  -- shift
  for n := LAST_STAGE to 4 by -1 do
    op[n] := op[n - 1];
  end;
  op[3] := incoming;
  for n := RANK_STAGE to 4 by -1 do
    view[n] := view[n - 1];
  end;
  view[3] := seen;
  candidate := offer;
  for n := DECIDE_STAGE to 4 by -1 do
    want[n] := want[n - 1];
  end;
  want[3] := answer;
  decision[LAST_STAGE] := decision[COMMIT_STAGE];
  decision[COMMIT_STAGE] := ruling;
  undefine consumed;
  if ruling.action = DEC_CONSUME then
    consumed := handle;
  endif;

  -- after its decision an operation is kept only as a held post
  for n: decision_stage_t do
    if decision[n].action != DEC_ALLOCATE then
      undefine op[n];
      op[n].kind := BC_NONE;
    endif;
  end;

  renumber();
end;

-- START
startstate
begin
  for b: bank_t do
    for w: way_t do
      free_way(b, w);
    end;
    buffer[b].fill := 0;
    undefine buffer[b].write;
  end;
  for s: list_t do
    list[s].live := false;
    list[s].bad := false;
    undefine list[s].data;
    model_list[s].live := false;
    model_list[s].bad := false;
    undefine model_list[s].data;
  end;
  for s: slot_t do
    model_bin[s].live := false;
    model_bin[s].bad := false;
    undefine model_bin[s].data;
  end;
  for n: stage_t do
    undefine op[n];
    op[n].kind := BC_NONE;
  end;
  undefine view;
  undefine candidate;
  for n: want_stage_t do
    undefine want[n];
    want[n].status := ST_OK;
    want[n].hit := false;
    want[n].to_list := false;
    want[n].decision.action := DEC_NONE;
  end;
  for n: decision_stage_t do
    undefine decision[n];
    decision[n].action := DEC_NONE;
  end;
  undefine consumed;
  next_stamp := 0;
end;

-- REQUESTS
ruleset kind: kind_t; key: key_t; any_src: boolean; any_tag: boolean do
  rule "cycle"
    allowed(kind, key, any_src, any_tag) & (kind != BC_POST | live_receives() < LIVE_LIMIT)
  ==>
  var request: op_t;
  begin
    undefine request;
    request.kind := kind;
    if kind = BC_ARRIVE | kind = BC_POST then
      request.data.key := key;
    endif;
    if kind = BC_POST then
      request.data.any_src := any_src;
      request.any_tag := any_tag;
    endif;
    cycle(request);
  end;
end;

-- MEMORY ERRORS
-- Two bits of a live word flip between two cycles. The sequential model
-- marks the receive bad only if the word is where that receive is held.
ruleset b: bank_t; w: way_t do
  rule "uncorrectable"
    valid[b][w] & sram[b][w].full & !sram[b][w].bad & bad_words() < MAX_BAD
  ==>
  begin
    sram[b][w].bad := true;
    if model_bin[slot_of(b, w)].live then
      if model_bin[slot_of(b, w)].data.stamp = sram[b][w].data.stamp then
        model_bin[slot_of(b, w)].bad := true;
      endif;
    endif;
  end;
end;

-- PROPERTIES
invariant "a valid way holds its receive in the SRAM or the write buffer"
  forall b: bank_t do forall w: way_t do
    !valid[b][w] | sram[b][w].full | newest_write(b, w) < BUFFER
  end end;

invariant "write buffer holds at most the writes the plan allows"
  forall b: bank_t do buffer[b].fill <= WAIT_LIMIT end;
