-- ==========================================================================
-- pipeline.m   Lookup pipeline L0 to L3, cycle by cycle
-- ==========================================================================

-- ==========================================================================
-- Sizes
-- ==========================================================================

const
  DIGESTS      : 3;
  ROWS         : 2;
  SLOTS        : 2;    -- entries in a bucket row
  TAGS         : 2;
  PARTITIONS   : 2;
  WORDS        : 2;    -- bloom rows in a partition
  BITS         : 2;    -- bits in a bloom word
  LOCATORS     : 6;
  MISS_ENTRIES : 2;
  SEQUENCES    : 2;    -- sequence numbers wrap quickly on purpose
  COUNT_MAX    : 3;    -- true count, bounded by the sources
  COUNT_HELD   : 2;    -- cached count that stands for this or more
  OPERATIONS   : 4;    -- records offered in one run

  -- faults of the first plan, for showing that the checks catch them
  BLOOM_BY_ROW  : false;  -- forwards bloom words by the bucket row-equal bit
  FOLLOWER_HOLD : true;   -- false lets the slot after a miss send its own MISS

type
  digest_t    : 0..DIGESTS-1;
  row_t       : 0..ROWS-1;
  slot_t      : 0..SLOTS-1;
  tag_value_t : 0..TAGS-1;
  partition_t : 0..PARTITIONS-1;
  word_t      : 0..WORDS-1;
  bit_t       : 0..BITS-1;
  locator_t   : scalarset(LOCATORS);
  entry_t     : 0..MISS_ENTRIES-1;
  sequence_t  : 0..SEQUENCES-1;
  count_t     : 0..COUNT_MAX;
  cached_t    : 0..COUNT_HELD;
  ahead_t     : 0..7;

  op_kind_t      : enum { OP_LOOKUP, OP_DECREMENT };
  pass_t         : enum { PASS_FRESH, PASS_FILL, PASS_FOLLOWER };
  result_t       : enum { RESULT_COMMIT, RESULT_MISS, RESULT_HELD };
  verdict_t      : enum { NEW, DUPLICATE, DECREMENTED, FREED, NOT_FOUND };
  action_t       : enum { NO_UPDATE, INSERT, INCREMENT, DECREMENT };
  entry_state_t  : enum { ENTRY_FREE, ENTRY_LISTED, ENTRY_WAIT, ENTRY_FILLED, ENTRY_REPLAY };
  locator_state_t: enum { LOCATOR_FREE, LOCATOR_GRANTED, LOCATOR_LIVE };

  operation_t : record
    kind    : op_kind_t;
    digest  : digest_t;
    locator : locator_t;          -- decrement only
    seq     : sequence_t;         -- lookup only
    ahead   : ahead_t;            -- same-row operations accepted before it
  end;

  cache_entry_t : record
    count   : cached_t;           -- 0 is a free entry
    tag     : tag_value_t;
    locator : locator_t;
  end;

  bucket_t : array [slot_t] of cache_entry_t;
  bloom_word_t : array [bit_t] of boolean;
  bloom_words_t : array [partition_t] of bloom_word_t;

  fill_t : record
    found   : boolean;
    locator : locator_t;
    count   : count_t;
  end;

  outcome_t : record
    result         : result_t;
    verdict        : verdict_t;
    verdict_locator: locator_t;
    action         : action_t;
    update_locator : locator_t;
    write_row      : boolean;
    write_bloom    : boolean;
    row            : bucket_t;
    words          : bloom_words_t;
    new_locator    : boolean;
  end;

  stage_t : record
    valid       : boolean;
    op          : operation_t;
    pass        : pass_t;
    entry       : entry_t;          -- replays and held operations
    row         : bucket_t;         -- L1 and L2
    words       : bloom_words_t;
    behind_miss : boolean;          -- L2, previous slot missed on this row
    outcome     : outcome_t;        -- L3
  end;

  miss_entry_t : record
    state           : entry_state_t;
    primary         : operation_t;
    primary_issued  : boolean;
    follower_valid  : boolean;
    follower        : operation_t;
    follower_issued : boolean;
    fill            : fill_t;
  end;

  index_entry_t : record
    state  : locator_state_t;
    digest : digest_t;
    count  : count_t;
  end;

  range_t : record
    valid   : boolean;
    locator : locator_t;
  end;

-- ==========================================================================
-- State
-- ==========================================================================

var
  -- pipeline, SRAMs and miss table
  stage         : array [0..3] of stage_t;
  cache         : array [row_t] of bucket_t;
  bloom         : array [partition_t] of array [word_t] of bloom_word_t;
  miss_table    : array [entry_t] of miss_entry_t;
  current_range : range_t;
  next_range    : range_t;
  decrement_turn: boolean;

  -- sources
  lookup_in     : record valid : boolean; digest : digest_t; seq : sequence_t; end;
  decrement_in  : record valid : boolean; digest : digest_t; locator : locator_t; end;
  next_seq      : sequence_t;
  offered       : 0..OPERATIONS;
  finished      : boolean;

  -- index manager, answering in request order
  index         : array [locator_t] of index_entry_t;
  grants_owed   : 0..2;

-- ==========================================================================
-- Digest fields
-- ==========================================================================

-- Digests 0 and 2 share row and tag. Digests 0 and 1 sit in different bucket
-- rows but share the partition 0 bloom word, while digests 0 and 2 share a
-- bucket row and differ in their partition 0 bloom row.
function row_of(d : digest_t) : row_t;
begin
  if d = 1 then return 1; else return 0; end;
end;

function tag_of(d : digest_t) : tag_value_t;
begin
  if d = 1 then return 1; else return 0; end;
end;

function bloom_row(d : digest_t; p : partition_t) : word_t;
begin
  if p = 0 then
    if d = 2 then return 1; else return 0; end;
  else
    if d = 1 then return 1; else return 0; end;
  end;
end;

function bloom_bit(d : digest_t; p : partition_t) : bit_t;
begin
  if p = 0 then
    if d = 1 then return 1; else return 0; end;
  else
    if d = 2 then return 1; else return 0; end;
  end;
end;

-- ==========================================================================
-- Compare stage
-- ==========================================================================

function match_slot(row : bucket_t; t : tag_value_t) : 0..SLOTS;
var found : 0..SLOTS;
begin
  found := SLOTS;
  for s : slot_t do
    if found = SLOTS & row[s].count > 0 & row[s].tag = t then found := s; end;
  end;
  return found;
end;

-- Matching entry, else the first free entry, else the lowest count
function place_slot(row : bucket_t; t : tag_value_t) : slot_t;
var found : 0..SLOTS;
var victim : slot_t;
begin
  found := match_slot(row, t);
  if found != SLOTS then return found; end;
  for s : slot_t do
    if found = SLOTS & row[s].count = 0 then found := s; end;
  end;
  if found != SLOTS then return found; end;
  victim := 0;
  for s : slot_t do
    if row[s].count < row[victim].count then victim := s; end;
  end;
  return victim;
end;

function held(c : count_t) : cached_t;
begin
  if c > COUNT_HELD then return COUNT_HELD; else return c; end;
end;

procedure clear_slot(var row : bucket_t; s : slot_t);
begin
  row[s].count := 0;
  undefine row[s].tag;
  undefine row[s].locator;
end;

procedure set_slot(var row : bucket_t; s : slot_t; t : tag_value_t; l : locator_t; c : cached_t);
begin
  row[s].count := c;
  row[s].tag := t;
  row[s].locator := l;
end;

function bloom_positive(d : digest_t; words : bloom_words_t) : boolean;
begin
  return forall p : partition_t do words[p][bloom_bit(d, p)] end;
end;

procedure commit(var o : outcome_t; v : verdict_t; l : locator_t; a : action_t);
begin
  o.result := RESULT_COMMIT;
  o.verdict := v;
  o.verdict_locator := l;
  o.action := a;
  if a = NO_UPDATE then undefine o.update_locator; else o.update_locator := l; end;
end;

procedure new_chunk(var o : outcome_t; d : digest_t; next : range_t);
begin
  assert next.valid "NEW without a locator";
  set_slot(o.row, place_slot(o.row, tag_of(d)), tag_of(d), next.locator, 1);
  for p : partition_t do o.words[p][bloom_bit(d, p)] := true; end;
  o.write_row := true;
  o.write_bloom := true;
  o.new_locator := true;
  commit(o, NEW, next.locator, INSERT);
end;

procedure duplicate(var o : outcome_t; s : slot_t);
begin
  if o.row[s].count < COUNT_HELD then o.row[s].count := o.row[s].count + 1; end;
  o.write_row := true;
  commit(o, DUPLICATE, o.row[s].locator, INCREMENT);
end;

-- Outcome of one pass through the compare stage, from the row and bloom words
-- that the pass sees. The same procedure serves as the atomic reference.
procedure decide(op : operation_t; pass : pass_t; fill : fill_t; row : bucket_t;
                 words : bloom_words_t; next : range_t; var o : outcome_t);
var m : 0..SLOTS;
var s : slot_t;
var t : tag_value_t;
begin
  undefine o;
  o.row := row;
  o.words := words;
  o.write_row := false;
  o.write_bloom := false;
  o.new_locator := false;
  o.result := RESULT_MISS;
  t := tag_of(op.digest);
  m := match_slot(row, t);

  if op.kind = OP_LOOKUP then
    if pass = PASS_FILL then
      if fill.found then
        s := place_slot(o.row, t);
        set_slot(o.row, s, t, fill.locator, held(fill.count));
        duplicate(o, s);
      else
        new_chunk(o, op.digest, next);
      end;
    elsif !bloom_positive(op.digest, words) then
      new_chunk(o, op.digest, next);
    elsif m != SLOTS then
      duplicate(o, m);
    end;

  else
    if pass = PASS_FILL then
      if fill.found & fill.locator = op.locator then
        if fill.count = 1 then
          if m != SLOTS then clear_slot(o.row, m); o.write_row := true; end;
          commit(o, FREED, op.locator, DECREMENT);
        else
          set_slot(o.row, place_slot(o.row, t), t, op.locator, held(fill.count - 1));
          o.write_row := true;
          commit(o, DECREMENTED, op.locator, DECREMENT);
        end;
      elsif fill.found then
        set_slot(o.row, place_slot(o.row, t), t, fill.locator, held(fill.count));
        o.write_row := true;
        commit(o, NOT_FOUND, op.locator, NO_UPDATE);
      else
        commit(o, NOT_FOUND, op.locator, NO_UPDATE);
      end;
    elsif m != SLOTS & row[m].locator = op.locator & row[m].count < COUNT_HELD then
      if row[m].count = 1 then
        clear_slot(o.row, m);
        o.write_row := true;
        commit(o, FREED, op.locator, DECREMENT);
      else
        o.row[m].count := o.row[m].count - 1;
        o.write_row := true;
        commit(o, DECREMENTED, op.locator, DECREMENT);
      end;
    end;
  end;
end;

-- ==========================================================================
-- Index manager
-- ==========================================================================

function held_by_index(d : digest_t) : boolean;
begin
  return exists l : locator_t do
    index[l].state = LOCATOR_LIVE & index[l].digest = d
  end;
end;

function index_fill(d : digest_t) : fill_t;
var f : fill_t;
begin
  undefine f;
  f.found := false;
  for l : locator_t do
    if index[l].state = LOCATOR_LIVE & index[l].digest = d then
      f.found := true;
      f.locator := l;
      f.count := index[l].count;
    end;
  end;
  return f;
end;

procedure index_update(a : action_t; d : digest_t; l : locator_t);
begin
  if a = INSERT then
    if index[l].state != LOCATOR_GRANTED then error "INSERT of a locator not granted"; end;
    if held_by_index(d) then error "INSERT of a digest already held"; end;
    index[l].state := LOCATOR_LIVE;
    index[l].digest := d;
    index[l].count := 1;
  elsif a != NO_UPDATE then
    if index[l].state != LOCATOR_LIVE then error "update of a locator not live"; end;
    if a = INCREMENT then
      index[l].count := index[l].count + 1;
    elsif index[l].count = 1 then
      index[l].state := LOCATOR_FREE;
      undefine index[l].digest;
      undefine index[l].count;
    else
      index[l].count := index[l].count - 1;
    end;
  end;
end;

-- ==========================================================================
-- Issue checks
-- ==========================================================================

function listed(e : entry_t) : boolean;
begin
  return miss_table[e].state != ENTRY_FREE;
end;

function row_listed(r : row_t) : boolean;
begin
  return exists e : entry_t do
    listed(e) & row_of(miss_table[e].primary.digest) = r
  end;
end;

function seq_listed(q : sequence_t) : boolean;
begin
  return exists e : entry_t do
    listed(e)
    & ((miss_table[e].primary.kind = OP_LOOKUP & miss_table[e].primary.seq = q)
       | (miss_table[e].follower_valid & miss_table[e].follower.kind = OP_LOOKUP
          & miss_table[e].follower.seq = q))
  end;
end;

function free_entries() : 0..MISS_ENTRIES;
var n : 0..MISS_ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if !listed(e) then n := n + 1; end;
  end;
  return n;
end;

function fresh_in_flight() : 0..3;
var n : 0..3;
begin
  n := 0;
  for i : 0..2 do
    if stage[i].valid & stage[i].pass = PASS_FRESH then n := n + 1; end;
  end;
  return n;
end;

-- Lookups that have not passed the compare stage and can still end as NEW
function lookups_in_flight() : 0..8;
var n : 0..8;
begin
  n := 0;
  for i : 0..2 do
    if stage[i].valid & stage[i].op.kind = OP_LOOKUP then n := n + 1; end;
  end;
  for e : entry_t do
    if listed(e) & !miss_table[e].primary_issued
       & miss_table[e].primary.kind = OP_LOOKUP then
      n := n + 1;
    end;
    if miss_table[e].follower_valid & !miss_table[e].follower_issued
       & miss_table[e].follower.kind = OP_LOOKUP then
      n := n + 1;
    end;
  end;
  return n;
end;

function locators_left() : 0..2;
var n : 0..2;
begin
  n := 0;
  if current_range.valid then n := n + 1; end;
  if next_range.valid then n := n + 1; end;
  return n;
end;

-- An operation in L3 that commits at this edge is not counted, and one that
-- missed or was held is already listed.
function operations_ahead(r : row_t) : ahead_t;
var n : ahead_t;
begin
  n := 0;
  for i : 0..2 do
    if stage[i].valid & row_of(stage[i].op.digest) = r then n := n + 1; end;
  end;
  for e : entry_t do
    if listed(e) & row_of(miss_table[e].primary.digest) = r then
      if !miss_table[e].primary_issued then n := n + 1; end;
      if miss_table[e].follower_valid & !miss_table[e].follower_issued then n := n + 1; end;
    end;
  end;
  return n;
end;

function rows_equal(a : bucket_t; b : bucket_t) : boolean;
begin
  return forall k : slot_t do
    a[k].count = b[k].count
    & (a[k].count = 0 | (a[k].tag = b[k].tag & a[k].locator = b[k].locator))
  end;
end;

-- ==========================================================================
-- Clock edge
-- ==========================================================================

procedure retire_ahead(var pipe : array [0..3] of stage_t; r : row_t);
begin
  for i : 0..3 do
    if pipe[i].valid & row_of(pipe[i].op.digest) = r & pipe[i].op.ahead > 0 then
      pipe[i].op.ahead := pipe[i].op.ahead - 1;
    end;
  end;
  for e : entry_t do
    if listed(e) & row_of(miss_table[e].primary.digest) = r then
      if miss_table[e].primary.ahead > 0 then
        miss_table[e].primary.ahead := miss_table[e].primary.ahead - 1;
      end;
      if miss_table[e].follower_valid & miss_table[e].follower.ahead > 0 then
        miss_table[e].follower.ahead := miss_table[e].follower.ahead - 1;
      end;
    end;
  end;
end;

procedure release_entry(e : entry_t);
begin
  miss_table[e].state := ENTRY_FREE;
  undefine miss_table[e].primary;
  undefine miss_table[e].primary_issued;
  miss_table[e].follower_valid := false;
  undefine miss_table[e].follower;
  undefine miss_table[e].follower_issued;
  undefine miss_table[e].fill;
end;

-- Commit at the end of L3, with the atomic reference applied to the same
-- SRAM and index contents.
procedure end_of_l3(s : stage_t; var pipe : array [0..3] of stage_t);
var r : row_t;
var reference : outcome_t;
var none : fill_t;
var words : bloom_words_t;
var next : range_t;
begin
  r := row_of(s.op.digest);
  if s.outcome.result = RESULT_MISS then
    miss_table[s.entry].fill := index_fill(s.op.digest);
    miss_table[s.entry].state := ENTRY_WAIT;
    return;
  end;
  if s.outcome.result = RESULT_HELD then return; end;

  for p : partition_t do words[p] := bloom[p][bloom_row(s.op.digest, p)]; end;
  undefine next;
  next.valid := s.outcome.new_locator;
  if next.valid then next.locator := s.outcome.verdict_locator; end;
  undefine none;
  decide(s.op, PASS_FRESH, none, cache[r], words, next, reference);
  if reference.result = RESULT_MISS then
    decide(s.op, PASS_FILL, index_fill(s.op.digest), cache[r], words, next, reference);
  end;
  assert reference.verdict = s.outcome.verdict "verdict differs from the atomic reference";
  assert reference.verdict_locator = s.outcome.verdict_locator "verdict locator differs";
  assert reference.action = s.outcome.action "update differs from the atomic reference";
  assert reference.action = NO_UPDATE
         | reference.update_locator = s.outcome.update_locator "update locator differs";
  if reference.write_row | s.outcome.write_row then
    assert rows_equal(reference.row, s.outcome.row) "bucket row differs from the atomic reference";
  end;
  if reference.write_bloom | s.outcome.write_bloom then
    assert reference.words = s.outcome.words "bloom words differ from the atomic reference";
  end;
  assert s.op.ahead = 0 "verdict overtakes an earlier operation on its row";

  if s.outcome.write_row then cache[r] := s.outcome.row; end;
  if s.outcome.write_bloom then
    for p : partition_t do bloom[p][bloom_row(s.op.digest, p)] := s.outcome.words[p]; end;
  end;
  index_update(s.outcome.action, s.op.digest, s.outcome.update_locator);
  retire_ahead(pipe, r);
end;

-- Compare stage, leaving its result in L3
procedure end_of_l2(var s : stage_t);
var fill : fill_t;
var e : 0..MISS_ENTRIES;
begin
  if FOLLOWER_HOLD & s.pass != PASS_FILL & s.behind_miss then
    assert miss_table[s.entry].state != ENTRY_REPLAY "follower listed after its replay";
    assert !miss_table[s.entry].follower_valid "second follower behind one miss";
    miss_table[s.entry].follower_valid := true;
    miss_table[s.entry].follower := s.op;
    miss_table[s.entry].follower_issued := false;
    undefine s.outcome;
    s.outcome.result := RESULT_HELD;
    return;
  end;

  if s.pass = PASS_FILL then fill := miss_table[s.entry].fill; else undefine fill; end;
  decide(s.op, s.pass, fill, s.row, s.words, current_range, s.outcome);

  if s.outcome.new_locator then
    current_range := next_range;
    next_range.valid := false;
    undefine next_range.locator;
    grants_owed := grants_owed + 1;
  end;

  if s.outcome.result = RESULT_MISS then
    if s.pass = PASS_FILL then error "replay missed"; end;
    if s.pass = PASS_FOLLOWER then
      alias m : miss_table[s.entry] do
        m.state := ENTRY_LISTED;
        m.primary := s.op;
        m.primary_issued := false;
        m.follower_valid := false;
        undefine m.follower;
        undefine m.follower_issued;
        undefine m.fill;
      end;
    else
      e := 0;
      while e < MISS_ENTRIES & listed(e) do e := e + 1; end;
      if e = MISS_ENTRIES then error "miss with the miss table full"; end;
      miss_table[e].state := ENTRY_LISTED;
      miss_table[e].primary := s.op;
      miss_table[e].primary_issued := false;
      miss_table[e].follower_valid := false;
      s.entry := e;
    end;
  elsif s.pass = PASS_FOLLOWER
        | (s.pass = PASS_FILL & !miss_table[s.entry].follower_valid) then
    release_entry(s.entry);
  end;

  undefine s.row;
  undefine s.words;
end;

-- Forwarding register and row-equal bits, applied as L1 data is registered
procedure end_of_l1(var s : stage_t; l3 : stage_t);
var equal_row : boolean;
var equal_bloom : array [partition_t] of boolean;
begin
  equal_row := l3.valid & l3.outcome.write_row
               & row_of(l3.op.digest) = row_of(s.op.digest);
  for p : partition_t do
    if BLOOM_BY_ROW then
      equal_bloom[p] := l3.valid & l3.outcome.write_bloom & equal_row;
    else
      equal_bloom[p] := l3.valid & l3.outcome.write_bloom
                        & bloom_row(l3.op.digest, p) = bloom_row(s.op.digest, p);
    end;
  end;

  if equal_row then s.row := l3.outcome.row; end;
  for p : partition_t do
    if equal_bloom[p] then s.words[p] := l3.outcome.words[p]; end;
  end;

  s.behind_miss := l3.valid & l3.outcome.result != RESULT_COMMIT
                   & row_of(l3.op.digest) = row_of(s.op.digest);
  if s.behind_miss & s.pass != PASS_FILL then s.entry := l3.entry; end;
end;

procedure sram_read(var s : stage_t);
begin
  s.row := cache[row_of(s.op.digest)];
  for p : partition_t do s.words[p] := bloom[p][bloom_row(s.op.digest, p)]; end;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

function max_count() : count_t;
var c : count_t;
begin
  c := 0;
  for l : locator_t do
    if index[l].state = LOCATOR_LIVE & index[l].count > c then c := index[l].count; end;
  end;
  return c;
end;

function lookups_outstanding() : 0..9;
begin
  if stage[3].valid & stage[3].op.kind = OP_LOOKUP
     & stage[3].outcome.result = RESULT_COMMIT then
    return lookups_in_flight() + 1;
  else
    return lookups_in_flight();
  end;
end;

function stored_digests() : 0..DIGESTS;
var n : 0..DIGESTS;
begin
  n := 0;
  for l : locator_t do
    if index[l].state = LOCATOR_LIVE then n := n + 1; end;
  end;
  return n;
end;

-- Each edge takes at most one FILL and at most one lookup record. Lookups
-- stop before a count could pass COUNT_MAX or the index could run out of
-- locators, which only bounds the model.
ruleset fill_port : 0..MISS_ENTRIES; lookup_offer : 0..DIGESTS do
  rule "clock edge"
    (fill_port = MISS_ENTRIES | miss_table[fill_port].state = ENTRY_WAIT)
    & (lookup_offer = DIGESTS
       | (!lookup_in.valid & offered < OPERATIONS
          & max_count() + lookups_outstanding() < COUNT_MAX
          & stored_digests() + lookups_outstanding() < DIGESTS))
  ==>
  var old : array [0..3] of stage_t;
  var issue : stage_t;
  var r : row_t;
  var lookup_ok : boolean;
  var decrement_ok : boolean;
  var take_decrement : boolean;
  begin
    old := stage;

    -- issue choice, from the registers before the edge
    clear_stage(issue);
    if !old[0].valid & !old[2].valid then
      for e : entry_t do
        if !issue.valid & listed(e) & miss_table[e].state = ENTRY_REPLAY
           & miss_table[e].follower_valid & !miss_table[e].follower_issued then
          issue.valid := true;
          issue.op := miss_table[e].follower;
          issue.pass := PASS_FOLLOWER;
          issue.entry := e;
          miss_table[e].follower_issued := true;
        end;
      end;
      for e : entry_t do
        if !issue.valid & miss_table[e].state = ENTRY_FILLED then
          issue.valid := true;
          issue.op := miss_table[e].primary;
          issue.pass := PASS_FILL;
          issue.entry := e;
          miss_table[e].state := ENTRY_REPLAY;
          miss_table[e].primary_issued := true;
        end;
      end;

      if !issue.valid then
        lookup_ok := lookup_in.valid
                     & !row_listed(row_of(lookup_in.digest))
                     & !seq_listed(lookup_in.seq)
                     & free_entries() > fresh_in_flight()
                     & locators_left() > lookups_in_flight();
        decrement_ok := decrement_in.valid
                        & !row_listed(row_of(decrement_in.digest))
                        & free_entries() > fresh_in_flight();
        take_decrement := decrement_ok & (decrement_turn | !lookup_ok);
        if take_decrement then
          r := row_of(decrement_in.digest);
          issue.valid := true;
          issue.op.kind := OP_DECREMENT;
          issue.op.digest := decrement_in.digest;
          issue.op.locator := decrement_in.locator;
          issue.op.ahead := operations_ahead(r);
          issue.pass := PASS_FRESH;
          undefine decrement_in;
          decrement_in.valid := false;
          decrement_turn := false;
        elsif lookup_ok then
          r := row_of(lookup_in.digest);
          assert forall i : 0..2 do
            !(old[i].valid & old[i].op.kind = OP_LOOKUP & old[i].op.seq = lookup_in.seq)
          end "two lookups with one sequence number in flight";
          issue.valid := true;
          issue.op.kind := OP_LOOKUP;
          issue.op.digest := lookup_in.digest;
          issue.op.seq := lookup_in.seq;
          issue.op.ahead := operations_ahead(r);
          issue.pass := PASS_FRESH;
          undefine lookup_in;
          lookup_in.valid := false;
          decrement_turn := true;
        end;
      end;
    end;

    -- L3, L2, L1, L0 in that order, each from the registers before the edge
    assert !(old[0].valid & old[3].valid) "SRAM read meets a write";
    if old[3].valid then end_of_l3(old[3], old); end;

    if old[2].valid then end_of_l2(old[2]); end;
    stage[3] := old[2];

    if old[1].valid then end_of_l1(old[1], old[3]); end;
    stage[2] := old[1];

    if old[0].valid then sram_read(old[0]); end;
    stage[1] := old[0];

    stage[0] := issue;

    -- fill port and lookup input
    if fill_port < MISS_ENTRIES then
      miss_table[fill_port].state := ENTRY_FILLED;
    end;
    if lookup_offer < DIGESTS then
      lookup_in.valid := true;
      lookup_in.digest := lookup_offer;
      lookup_in.seq := next_seq;
      next_seq := (next_seq + 1) % SEQUENCES;
      offered := offered + 1;
    end;
  end;
end;

-- A decrement names the digest's own locator or any other.
ruleset d : digest_t; l : locator_t do
  rule "decrement record"
    !decrement_in.valid & offered < OPERATIONS
  ==>
  begin
    offered := offered + 1;
    decrement_in.valid := true;
    decrement_in.digest := d;
    decrement_in.locator := l;
  end;
end;

-- The index manager grants any free locator.
ruleset l : locator_t do
  rule "GRANT"
    grants_owed > 0 & index[l].state = LOCATOR_FREE
  ==>
  begin
    index[l].state := LOCATOR_GRANTED;
    if !current_range.valid then
      current_range.valid := true;
      current_range.locator := l;
    else
      assert !next_range.valid "GRANT with both ranges held";
      next_range.valid := true;
      next_range.locator := l;
    end;
    grants_owed := grants_owed - 1;
  end;
end;

-- ==========================================================================
-- Start state
-- ==========================================================================

-- Either no bloom image was loaded (all ones) or an exact one was.
ruleset image : boolean; stored : locator_t do
  startstate "ports open"
    for i : 0..3 do clear_stage(stage[i]); end;
    for r : row_t do
      for s : slot_t do clear_slot(cache[r], s); end;
    end;
    for p : partition_t do
      for w : word_t do
        for b : bit_t do
          bloom[p][w][b] := !image | (w = bloom_row(0, p) & b = bloom_bit(0, p));
        end;
      end;
    end;
    for e : entry_t do
      undefine miss_table[e];
      miss_table[e].state := ENTRY_FREE;
      miss_table[e].follower_valid := false;
    end;
    decrement_turn := true;
    undefine lookup_in;
    lookup_in.valid := false;
    undefine decrement_in;
    decrement_in.valid := false;
    next_seq := 0;
    offered := 0;
    finished := false;

    for l : locator_t do
      undefine index[l];
      index[l].state := LOCATOR_FREE;
    end;
    index[stored].state := LOCATOR_LIVE;
    index[stored].digest := 0;
    index[stored].count := 1;
    undefine current_range;
    current_range.valid := false;
    undefine next_range;
    next_range.valid := false;
    grants_owed := 2;
  endstartstate;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "no two entries with one tag in a row"
  forall r : row_t do
    forall s : slot_t do
      forall u : slot_t do
        s = u | cache[r][s].count = 0 | cache[r][u].count = 0
        | cache[r][s].tag != cache[r][u].tag
      end
    end
  end;

invariant "cached entries agree with the index"
  forall r : row_t do
    forall s : slot_t do
      cache[r][s].count = 0
      | (index[cache[r][s].locator].state = LOCATOR_LIVE
         & held(index[cache[r][s].locator].count) = cache[r][s].count)
    end
  end;

invariant "bloom covers every stored digest"
  forall l : locator_t do
    index[l].state != LOCATOR_LIVE
    | forall p : partition_t do
        bloom[p][bloom_row(index[l].digest, p)][bloom_bit(index[l].digest, p)]
      end
  end;

function drained() : boolean;
begin
  return forall i : 0..3 do !stage[i].valid end
         & forall e : entry_t do !listed(e) end
         & !lookup_in.valid & !decrement_in.valid;
end;

-- The checker reports a state from which every rule leads back to it. Once
-- every record has been offered and answered, this rule keeps the end state
-- from being reported.
rule "run finished"
  offered = OPERATIONS & drained()
==>
begin
  finished := !finished;
end;
