-- ==========================================================================
-- messages.m   Top and index-manager exchange, start-up to traffic
-- ==========================================================================

-- ==========================================================================
-- Sizes
-- ==========================================================================

const
  DIGESTS       : 2;    -- digest 0 is held by the index manager at reset
  ROWS          : 2;
  BLOOM_WORDS   : 2;    -- one bit a word
  LOCATORS      : 5;
  RANGE_MAX     : 2;    -- locators in one GRANT
  MISS_ENTRIES  : 2;
  REQUEST_DEPTH : 2;
  COUNT_MAX     : 3;    -- true count, bounded by the sources
  COUNT_HELD    : 2;    -- cached count that stands for this or more

type
  digest_t  : 0..DIGESTS-1;
  row_t     : 0..ROWS-1;
  word_t    : 0..BLOOM_WORDS-1;
  locator_t : 0..LOCATORS-1;
  tag_t     : 0..MISS_ENTRIES-1;
  count_t   : 0..COUNT_MAX;
  cached_t  : 1..COUNT_HELD;
  number_t  : 1..RANGE_MAX;
  left_t    : 0..RANGE_MAX;

  op_kind_t      : enum { OP_LOOKUP, OP_DECREMENT };
  verdict_t      : enum { NEW, DUPLICATE, DECREMENTED, FREED, NOT_FOUND };
  request_kind_t : enum { MISS, UPDATE, RANGE };
  action_t       : enum { INSERT, INCREMENT, DECREMENT };
  fill_kind_t    : enum { FILL, GRANT, BLOOM_ROW, BLOOM_END };
  phase_t        : enum { ROWS_INIT, STARTUP, OPEN };
  locator_state_t: enum { LOCATOR_FREE, LOCATOR_GRANTED, LOCATOR_LIVE };
  entry_state_t  : enum { ENTRY_FREE, ENTRY_WAIT, ENTRY_FILLED };

  operation_t : record
    kind    : op_kind_t;
    digest  : digest_t;
    locator : locator_t;          -- decrement only
  end;

  request_t : record
    kind    : request_kind_t;
    digest  : digest_t;
    locator : locator_t;
    action  : action_t;
    tag     : tag_t;
  end;

  fill_t : record
    kind    : fill_kind_t;
    tag     : tag_t;
    found   : boolean;
    locator : locator_t;          -- FILL locator, GRANT first locator
    count   : count_t;
    number  : number_t;
    word    : word_t;
    value   : boolean;
  end;

  range_t : record
    first : locator_t;
    left  : left_t;
  end;

  cache_entry_t : record
    valid   : boolean;
    locator : locator_t;
    count   : cached_t;
  end;

  miss_entry_t : record
    state     : entry_state_t;
    operation : operation_t;
    found     : boolean;
    locator   : locator_t;
    count     : count_t;
  end;

  index_entry_t : record
    state  : locator_state_t;
    digest : digest_t;
    count  : count_t;
  end;

-- ==========================================================================
-- State
-- ==========================================================================

var
  -- engine
  phase          : phase_t;
  ranges_to_send : 0..2;
  grants_taken   : 0..2;
  range_pending  : 0..2;
  bloom_end      : boolean;
  current_range  : range_t;
  next_range     : range_t;
  bloom          : array [word_t] of boolean;
  cache          : array [digest_t] of cache_entry_t;
  miss_table     : array [tag_t] of miss_entry_t;
  requests       : array [0..REQUEST_DEPTH-1] of request_t;
  request_count  : 0..REQUEST_DEPTH;

  -- index manager
  im_capacity    : 1..2;
  index          : array [locator_t] of index_entry_t;
  im_out         : array [0..1] of fill_t;
  im_out_count   : 0..2;
  row_sent       : array [word_t] of boolean;
  end_sent       : boolean;

  -- mapping layer
  ref_live       : array [digest_t] of boolean;
  ref_locator    : array [digest_t] of locator_t;
  ref_count      : array [digest_t] of count_t;

-- ==========================================================================
-- Digest fields
-- ==========================================================================

function row_of(d : digest_t) : row_t;
begin
  return d;
end;

function word_of(d : digest_t) : word_t;
begin
  return d;
end;

-- ==========================================================================
-- Queries
-- ==========================================================================

function row_listed(r : row_t) : boolean;
begin
  return exists t : tag_t do
    miss_table[t].state != ENTRY_FREE
    & row_of(miss_table[t].operation.digest) = r
  end;
end;

function free_entry_exists() : boolean;
begin
  return exists t : tag_t do miss_table[t].state = ENTRY_FREE end;
end;

function listed_lookups() : 0..MISS_ENTRIES;
var n : 0..MISS_ENTRIES;
begin
  n := 0;
  for t : tag_t do
    if miss_table[t].state != ENTRY_FREE
       & miss_table[t].operation.kind = OP_LOOKUP then
      n := n + 1;
    end;
  end;
  return n;
end;

function listed_lookups_of(d : digest_t) : 0..MISS_ENTRIES;
var n : 0..MISS_ENTRIES;
begin
  n := 0;
  for t : tag_t do
    if miss_table[t].state != ENTRY_FREE
       & miss_table[t].operation.kind = OP_LOOKUP
       & miss_table[t].operation.digest = d then
      n := n + 1;
    end;
  end;
  return n;
end;

function locators_left() : 0..2*RANGE_MAX;
begin
  return current_range.left + next_range.left;
end;

function ranges_held() : 0..2;
var n : 0..2;
begin
  n := 0;
  if current_range.left > 0 then n := n + 1; end;
  if next_range.left > 0 then n := n + 1; end;
  return n;
end;

function request_room() : 0..REQUEST_DEPTH;
begin
  return REQUEST_DEPTH - request_count;
end;

-- A NEW that uses up the current range sends an UPDATE and a RANGE request.
function lookup_room() : boolean;
begin
  return request_room() >= 2 | (request_room() = 1 & current_range.left > 1);
end;

-- ==========================================================================
-- Request queue
-- ==========================================================================

procedure push_request(kind : request_kind_t; d : digest_t; l : locator_t;
                       a : action_t; t : tag_t;
                       has_digest, has_locator, has_action, has_tag : boolean);
begin
  assert request_count < REQUEST_DEPTH "request queue overflow";
  alias slot : requests[request_count] do
    slot.kind := kind;
    if has_digest then slot.digest := d; else undefine slot.digest; end;
    if has_locator then slot.locator := l; else undefine slot.locator; end;
    if has_action then slot.action := a; else undefine slot.action; end;
    if has_tag then slot.tag := t; else undefine slot.tag; end;
  end;
  request_count := request_count + 1;
end;

procedure send_update(a : action_t; d : digest_t; l : locator_t);
begin
  push_request(UPDATE, d, l, a, 0, a = INSERT, true, true, false);
end;

procedure send_range();
begin
  push_request(RANGE, 0, 0, INSERT, 0, false, false, false, false);
  range_pending := range_pending + 1;
end;

procedure pop_request();
begin
  for i : 0..REQUEST_DEPTH-2 do
    requests[i] := requests[i+1];
  end;
  undefine requests[REQUEST_DEPTH-1];
  request_count := request_count - 1;
end;

-- ==========================================================================
-- Mapping layer check
-- ==========================================================================

procedure deliver(op : operation_t; code : verdict_t; l : locator_t);
var expected : verdict_t;
begin
  if op.kind = OP_LOOKUP then
    if ref_live[op.digest] then
      expected := DUPLICATE;
      assert l = ref_locator[op.digest] "DUPLICATE with a wrong locator";
    else
      expected := NEW;
      assert forall d : digest_t do !(ref_live[d] & ref_locator[d] = l) end
        "locator given twice while live";
    end;
    assert code = expected "lookup verdict differs from the reference";
    if code = NEW then
      ref_live[op.digest] := true;
      ref_locator[op.digest] := l;
      ref_count[op.digest] := 1;
    else
      ref_count[op.digest] := ref_count[op.digest] + 1;
    end;
  else
    if ref_live[op.digest] & ref_locator[op.digest] = op.locator then
      if ref_count[op.digest] = 1 then expected := FREED; else expected := DECREMENTED; end;
    else
      expected := NOT_FOUND;
    end;
    assert code = expected "decrement verdict differs from the reference";
    if code = FREED then
      ref_live[op.digest] := false;
      undefine ref_locator[op.digest];
      ref_count[op.digest] := 0;
    elsif code = DECREMENTED then
      ref_count[op.digest] := ref_count[op.digest] - 1;
    end;
  end;
end;

-- ==========================================================================
-- Outcomes
-- ==========================================================================

procedure install(d : digest_t; l : locator_t; c : count_t);
begin
  cache[d].valid := true;
  cache[d].locator := l;
  if c > COUNT_HELD then cache[d].count := COUNT_HELD; else cache[d].count := c; end;
end;

procedure drop(d : digest_t);
begin
  cache[d].valid := false;
  undefine cache[d].locator;
  undefine cache[d].count;
end;

procedure take_range();
begin
  if current_range.left = 0 then
    current_range := next_range;
    next_range.left := 0;
    undefine next_range.first;
  end;
end;

procedure new_chunk(op : operation_t);
var l : locator_t;
begin
  assert current_range.left > 0 "NEW without a locator";
  l := current_range.first;
  current_range.left := current_range.left - 1;
  if current_range.left = 0 then
    undefine current_range.first;
  else
    current_range.first := current_range.first + 1;
  end;
  install(op.digest, l, 1);
  bloom[word_of(op.digest)] := true;
  send_update(INSERT, op.digest, l);
  if current_range.left = 0 then
    take_range();
    send_range();
  end;
  deliver(op, NEW, l);
end;

procedure duplicate(op : operation_t);
begin
  if cache[op.digest].count < COUNT_HELD then
    cache[op.digest].count := cache[op.digest].count + 1;
  end;
  send_update(INCREMENT, op.digest, cache[op.digest].locator);
  deliver(op, DUPLICATE, cache[op.digest].locator);
end;

procedure list_miss(op : operation_t);
var t : tag_t;
begin
  t := 0;
  while miss_table[t].state != ENTRY_FREE do t := t + 1; end;
  miss_table[t].state := ENTRY_WAIT;
  miss_table[t].operation := op;
  push_request(MISS, op.digest, 0, INSERT, t, true, false, false, true);
end;

-- ==========================================================================
-- Start-up
-- ==========================================================================

ruleset capacity : 1..2 do
  startstate "reset"
    phase := ROWS_INIT;
    ranges_to_send := 2;
    grants_taken := 0;
    range_pending := 0;
    bloom_end := false;
    current_range.left := 0;
    undefine current_range.first;
    next_range.left := 0;
    undefine next_range.first;
    for w : word_t do bloom[w] := false; end;
    for d : digest_t do
      cache[d].valid := false;
      undefine cache[d].locator;
      undefine cache[d].count;
    end;
    for t : tag_t do
      miss_table[t].state := ENTRY_FREE;
      undefine miss_table[t].operation;
      undefine miss_table[t].found;
      undefine miss_table[t].locator;
      undefine miss_table[t].count;
    end;
    undefine requests;
    request_count := 0;

    im_capacity := capacity;
    for l : locator_t do
      index[l].state := LOCATOR_FREE;
      undefine index[l].digest;
      undefine index[l].count;
    end;
    index[0].state := LOCATOR_LIVE;
    index[0].digest := 0;
    index[0].count := 1;
    undefine im_out;
    im_out_count := 0;
    for w : word_t do row_sent[w] := false; end;
    end_sent := false;

    for d : digest_t do
      ref_live[d] := false;
      undefine ref_locator[d];
      ref_count[d] := 0;
    end;
    ref_live[0] := true;
    ref_locator[0] := 0;
    ref_count[0] := 1;
  endstartstate;
end;

rule "rows initialized"
  phase = ROWS_INIT
==>
begin
  for w : word_t do bloom[w] := true; end;
  phase := STARTUP;
end;

rule "RANGE request at start-up"
  phase = STARTUP & ranges_to_send > 0 & request_room() > 0
==>
begin
  send_range();
  ranges_to_send := ranges_to_send - 1;
end;

rule "ports open"
  phase = STARTUP & ranges_to_send = 0 & grants_taken = 2 & bloom_end
==>
begin
  phase := OPEN;
end;

-- ==========================================================================
-- Fill port
-- ==========================================================================

-- The extra place is drained in the cycle after it fills, so a GRANT or a
-- bloom message is applied as it is taken.
rule "fill transfer"
  phase != ROWS_INIT & im_out_count > 0
==>
var f : fill_t;
begin
  f := im_out[0];
  im_out[0] := im_out[1];
  undefine im_out[1];
  im_out_count := im_out_count - 1;

  if f.kind = FILL then
    alias e : miss_table[f.tag] do
      if e.state != ENTRY_WAIT then error "FILL for a tag that is not outstanding"; end;
      e.state := ENTRY_FILLED;
      e.found := f.found;
      if f.found then
        e.locator := f.locator;
        e.count := f.count;
      end;
    end;

  elsif f.kind = GRANT then
    if range_pending = 0 then error "GRANT without a RANGE request"; end;
    range_pending := range_pending - 1;
    if current_range.left = 0 then
      current_range.first := f.locator;
      current_range.left := f.number;
    else
      assert next_range.left = 0 "GRANT with both ranges held";
      next_range.first := f.locator;
      next_range.left := f.number;
    end;
    if phase = STARTUP then grants_taken := grants_taken + 1; end;

  elsif f.kind = BLOOM_ROW then
    if bloom_end then error "BLOOM_ROW after BLOOM_END"; end;
    bloom[f.word] := f.value;

  else
    if bloom_end then error "second BLOOM_END"; end;
    bloom_end := true;
  end;
end;

-- ==========================================================================
-- Operations
-- ==========================================================================

-- A lookup needs a free miss entry and a locator for itself and for every
-- listed lookup, because any of them can end as NEW.
ruleset d : digest_t do
  rule "lookup"
    phase = OPEN
    & !row_listed(row_of(d))
    & free_entry_exists()
    & lookup_room()
    & locators_left() > listed_lookups()
    & ref_count[d] + listed_lookups_of(d) < COUNT_MAX
  ==>
  var op : operation_t;
  begin
    op.kind := OP_LOOKUP;
    op.digest := d;
    undefine op.locator;
    if !bloom[word_of(d)] then
      assert !cache[d].valid "bloom negative for a cached digest";
      new_chunk(op);
    elsif cache[d].valid then
      duplicate(op);
    else
      list_miss(op);
    end;
  end;
end;

-- The mapping layer releases a reference it holds, or sends a stray decrement
-- whose locator is not the digest's own.
function stray_locator(d : digest_t) : locator_t;
begin
  if ref_live[d] then return (ref_locator[d] + 1) % LOCATORS; else return 0; end;
end;

ruleset d : digest_t; stray : boolean do
  rule "decrement"
    phase = OPEN
    & !row_listed(row_of(d))
    & free_entry_exists()
    & request_room() > 0
    & (stray | ref_live[d])
  ==>
  var op : operation_t;
  var l : locator_t;
  begin
    if stray then l := stray_locator(d); else l := ref_locator[d]; end;
    op.kind := OP_DECREMENT;
    op.digest := d;
    op.locator := l;
    if cache[d].valid & cache[d].locator = l & cache[d].count < COUNT_HELD then
      send_update(DECREMENT, d, l);
      if cache[d].count = 1 then
        drop(d);
        deliver(op, FREED, l);
      else
        cache[d].count := cache[d].count - 1;
        deliver(op, DECREMENTED, l);
      end;
    else
      list_miss(op);
    end;
  end;
end;

-- Write-through, so an entry may leave the cache at any time without an update.
ruleset d : digest_t do
  rule "eviction"
    cache[d].valid
  ==>
  begin
    drop(d);
  end;
end;

ruleset t : tag_t do
  rule "replay"
    miss_table[t].state = ENTRY_FILLED & (miss_table[t].operation.kind = OP_DECREMENT & request_room() > 0
         | lookup_room())
  ==>
  var op : operation_t;
  begin
    op := miss_table[t].operation;
    alias e : miss_table[t] do
      if op.kind = OP_LOOKUP then
        if e.found then
          install(op.digest, e.locator, e.count);
          duplicate(op);
        else
          new_chunk(op);
        end;
      else
        if e.found & e.locator = op.locator then
          send_update(DECREMENT, op.digest, op.locator);
          if e.count = 1 then
            drop(op.digest);
            deliver(op, FREED, op.locator);
          else
            install(op.digest, op.locator, e.count - 1);
            deliver(op, DECREMENTED, op.locator);
          end;
        elsif e.found then
          install(op.digest, e.locator, e.count);
          deliver(op, NOT_FOUND, op.locator);
        else
          deliver(op, NOT_FOUND, op.locator);
        end;
      end;
      e.state := ENTRY_FREE;
      undefine e.operation;
      undefine e.found;
      undefine e.locator;
      undefine e.count;
    end;
  end;
end;

-- ==========================================================================
-- Index manager
-- ==========================================================================

function index_of(d : digest_t) : 0..LOCATORS;
var found : 0..LOCATORS;
begin
  found := LOCATORS;
  for l : locator_t do
    if index[l].state = LOCATOR_LIVE & index[l].digest = d then found := l; end;
  end;
  return found;
end;

function lowest_free() : 0..LOCATORS;
var found : 0..LOCATORS;
begin
  found := LOCATORS;
  for l : locator_t do
    if found = LOCATORS & index[l].state = LOCATOR_FREE then found := l; end;
  end;
  return found;
end;

function range_free(first : 0..LOCATORS; n : number_t) : boolean;
begin
  return first + n <= LOCATORS
    & forall i : 0..RANGE_MAX-1 do
        i >= n | index[first + i].state = LOCATOR_FREE
      end;
end;

procedure im_send(f : fill_t);
begin
  im_out[im_out_count] := f;
  im_out_count := im_out_count + 1;
end;

procedure im_apply(r : request_t);
begin
  if r.action = INSERT then
    if index[r.locator].state != LOCATOR_GRANTED then error "INSERT of a locator not granted"; end;
    if index_of(r.digest) != LOCATORS then error "INSERT of a digest already held"; end;
    index[r.locator].state := LOCATOR_LIVE;
    index[r.locator].digest := r.digest;
    index[r.locator].count := 1;
  else
    if index[r.locator].state != LOCATOR_LIVE then error "update of a locator not live"; end;
    if r.action = INCREMENT then
      index[r.locator].count := index[r.locator].count + 1;
    elsif index[r.locator].count = 1 then
      index[r.locator].state := LOCATOR_FREE;
      undefine index[r.locator].digest;
      undefine index[r.locator].count;
    else
      index[r.locator].count := index[r.locator].count - 1;
    end;
  end;
end;

-- The one-at-a-time manager (capacity 1) takes a request only when it has no
-- answer waiting.
rule "IM takes UPDATE or MISS"
  request_count > 0 & requests[0].kind != RANGE & im_out_count < im_capacity
==>
var r : request_t;
var f : fill_t;
var l : 0..LOCATORS;
begin
  r := requests[0];
  pop_request();
  if r.kind = UPDATE then
    im_apply(r);
  else
    undefine f;
    f.kind := FILL;
    f.tag := r.tag;
    l := index_of(r.digest);
    f.found := l != LOCATORS;
    if f.found then
      f.locator := l;
      f.count := index[l].count;
    end;
    im_send(f);
  end;
end;

ruleset n : number_t do
  rule "IM takes RANGE"
    request_count > 0 & requests[0].kind = RANGE & im_out_count < im_capacity
    & lowest_free() != LOCATORS
    & range_free(lowest_free(), n)
  ==>
  var f : fill_t;
  var first : locator_t;
  begin
    pop_request();
    first := lowest_free();
    for i : 0..RANGE_MAX-1 do
      if i < n then index[first + i].state := LOCATOR_GRANTED; end;
    end;
    undefine f;
    f.kind := GRANT;
    f.locator := first;
    f.number := n;
    im_send(f);
  end;
end;

ruleset w : word_t do
  rule "IM sends BLOOM_ROW"
    !end_sent & !row_sent[w] & im_out_count < im_capacity
  ==>
  var f : fill_t;
  begin
    undefine f;
    f.kind := BLOOM_ROW;
    f.word := w;
    f.value := exists l : locator_t do
      index[l].state = LOCATOR_LIVE & word_of(index[l].digest) = w
    end;
    row_sent[w] := true;
    im_send(f);
  end;
end;

rule "IM sends BLOOM_END"
  !end_sent & im_out_count < im_capacity
==>
var f : fill_t;
begin
  undefine f;
  f.kind := BLOOM_END;
  end_sent := true;
  im_send(f);
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

-- The index manager's table with every queued update applied must equal the
-- mapping layer's references.
function index_matches_reference() : boolean;
var table : array [locator_t] of index_entry_t;
var r : request_t;
var l : 0..LOCATORS;
begin
  table := index;
  for i : 0..REQUEST_DEPTH-1 do
    if i < request_count & requests[i].kind = UPDATE then
      r := requests[i];
      if r.action = INSERT then
        if table[r.locator].state != LOCATOR_GRANTED then return false; end;
        table[r.locator].state := LOCATOR_LIVE;
        table[r.locator].digest := r.digest;
        table[r.locator].count := 1;
      else
        if table[r.locator].state != LOCATOR_LIVE then return false; end;
        if r.action = INCREMENT then
          if table[r.locator].count = COUNT_MAX then return false; end;
          table[r.locator].count := table[r.locator].count + 1;
        elsif table[r.locator].count = 1 then
          table[r.locator].state := LOCATOR_FREE;
          undefine table[r.locator].digest;
          undefine table[r.locator].count;
        else
          table[r.locator].count := table[r.locator].count - 1;
        end;
      end;
    end;
  end;

  for d : digest_t do
    l := LOCATORS;
    for k : locator_t do
      if table[k].state = LOCATOR_LIVE & table[k].digest = d then
        if l != LOCATORS then return false; end;
        l := k;
      end;
    end;
    if ref_live[d] then
      if l = LOCATORS then return false; end;
      if l != ref_locator[d] | table[l].count != ref_count[d] then return false; end;
    else
      if l != LOCATORS then return false; end;
    end;
  end;
  return true;
end;

invariant "index counts and locators equal the references"
  index_matches_reference();

invariant "cache agrees with the references"
  forall d : digest_t do
    cache[d].valid ->
      (ref_live[d] & cache[d].locator = ref_locator[d]
       & (cache[d].count = ref_count[d]
          | (cache[d].count = COUNT_HELD & ref_count[d] > COUNT_HELD)))
  end;

invariant "bloom covers every stored digest"
  phase = ROWS_INIT
  | forall d : digest_t do ref_live[d] -> bloom[word_of(d)] end;

invariant "two ranges held or requested"
  phase != OPEN
  | (current_range.left > 0 | next_range.left = 0)
    & ranges_held() + range_pending = 2;

liveness "every miss answered and the queues drain"
  phase = OPEN & request_count = 0 & im_out_count = 0
  & forall t : tag_t do miss_table[t].state = ENTRY_FREE end;
