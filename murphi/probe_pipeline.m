-- SIZES
const
  LANES: 2;
  WAYS: 2;
  BUCKETS: 2;            -- both buckets sit in one bank
  VALUES: 3;
  SLOTS: 2;              -- arbitration window
  BUFFER_SIZE: 3;        -- pending writes and retained landed entries
  GROUPS: 4;             -- window, compare and allocate
  READY_AGE: 2;          -- edges from the macro sample to a valid lane register

-- TYPES
type
  lane_t: 0..LANES-1;
  way_t: 0..WAYS-1;
  bucket_t: 0..BUCKETS-1;
  value_t: 1..VALUES;
  slot_value_t: 0..VALUES;       -- 0 is an empty slot
  field_t: 0..3;                 -- key and index fields, two bits each
  generation_t: 0..1;
  stale_t: 0..1;
  age_t: 0..READY_AGE;
  sequence_t: 0..GROUPS-1;         -- groups ahead of this one
  slot_t: 0..SLOTS-1;
  entry_t: 0..BUFFER_SIZE-1;
  count_t: 0..VALUES;
  map_t: 0..1;
  needed_t: array[slot_t] of array[lane_t] of boolean;

  way_r: record
    valid: boolean;
    generation: generation_t;
    key: field_t;
    index: field_t;
  end;

  word_t: array[way_t] of way_r;

  lane_r: record
    valid: boolean;
    value: value_t;
    bucket: bucket_t;
    read: boolean;
    age: age_t;                  -- edges since the macro sampled the read, saturating
    word: word_t;
  end;

  group_r: record
    valid: boolean;
    sequence: sequence_t;
    follows: boolean;            -- the previous group allocated on this group's compare edge
    lane: array[lane_t] of lane_r;
  end;

  insert_r: record
    valid: boolean;
    bucket: bucket_t;
    way: way_t;
    key: field_t;
    index: field_t;
  end;

  allocate_r: array[lane_t] of insert_r;

  entry_r: record
    valid: boolean;
    bucket: bucket_t;
    inserted: array[way_t] of boolean;
    word: word_t;
    landed: boolean;
    needed: needed_t;            -- window lanes read before the write landed
  end;

  reference_r: record
    present: boolean;
    index: count_t;
  end;

-- STATE
const
  generation: 1;                 -- stale ways hold generation 0

var
  bucketOf: array[value_t] of bucket_t;
  table: array[bucket_t] of word_t;

  window: array[slot_t] of group_r;
  compareStage: group_r;
  allocateStage: allocate_r;
  buffer: array[entry_t] of entry_r;
  count: count_t;
  failed: boolean;
  inFlight: 0..GROUPS;

  dictionary: array[value_t] of reference_r;
  dictionaryCount: count_t;

-- HELPERS
function BitOr(a: field_t; b: field_t): field_t;
begin
  return ((a % 2 = 1 | b % 2 = 1) ? 1 : 0) + ((a >= 2 | b >= 2) ? 2 : 0);
end;

function Live(w: way_r): boolean;
begin
  return w.valid & w.generation = generation;
end;

function Members(b: bucket_t): count_t;
var n: count_t;
begin
  n := 0;
  for v: value_t do
    if dictionary[v].present & bucketOf[v] = b then
      n := n + 1;
    end;
  end;
  return n;
end;

function Ready(g: group_r): boolean;
begin
  if !g.valid then
    return false;
  end;
  for l: lane_t do
    if g.lane[l].valid then
      if !g.lane[l].read then
        return false;
      end;
      if g.lane[l].age < READY_AGE then
        return false;
      end;
    end;
  end;
  return true;
end;

function Busy(): boolean;
begin
  return window[0].valid | window[1].valid | compareStage.valid
       | exists l: lane_t do allocateStage[l].valid endexists
       | exists e: entry_t do buffer[e].valid endexists;
end;

function CanAccept(): boolean;
begin
  return !window[1].valid | Ready(window[0]);
end;

procedure OrWay(var w: way_r; key: field_t; index: field_t);
begin
  w.valid := true;
  w.generation := (w.generation = 1 | generation = 1) ? 1 : 0;
  w.key := BitOr(w.key, key);
  w.index := BitOr(w.index, index);
end;

procedure ClearStale(var word: word_t);
begin
  for w: way_t do
    if !Live(word[w]) then
      word[w].valid := false;
      word[w].generation := 0;
      word[w].key := 0;
      word[w].index := 0;
    end;
  end;
end;

procedure Empty(var g: group_r);
begin
  undefine g;
  g.valid := false;
end;


-- COMPARE
-- Stale ways are cleared before any in-flight insert is ORed in, because
-- the OR would otherwise merge an old key or index into the new one.
procedure Compare(var g: group_r; follows: boolean);
begin
  g.follows := follows;
  for l: lane_t do
    if g.lane[l].valid then
      ClearStale(g.lane[l].word);
      for e: entry_t do
        if buffer[e].valid then
          if buffer[e].bucket = g.lane[l].bucket & (!buffer[e].landed | buffer[e].needed[0][l]) then
            for w: way_t do
              if buffer[e].inserted[w] then
                OrWay(g.lane[l].word[w], buffer[e].word[w].key, buffer[e].word[w].index);
              end;
            end;
          end;
        end;
      end;
      undefine g.lane[l].read;
      undefine g.lane[l].age;
    end;
  end;
end;

-- ALLOCATE
procedure Allocate(g: group_r);
var
  merged: array[bucket_t] of word_t;
  base: array[bucket_t] of word_t;
  touched: array[bucket_t] of boolean;
  inserted: array[bucket_t] of array[way_t] of boolean;
  previous: allocate_r;
  b: bucket_t;
  v: value_t;
  expected: count_t;
  expectFail: boolean;
  hit: boolean;
  free: boolean;
  result: field_t;
  slot: entry_t;
begin
  assert g.sequence = 0 "results leave out of group order";
  previous := allocateStage;
  undefine allocateStage;
  undefine merged;
  undefine base;
  for b2: bucket_t do
    touched[b2] := false;
    for w: way_t do
      inserted[b2][w] := false;
    end;
  end;

  for l: lane_t do
    allocateStage[l].valid := false;
    if g.lane[l].valid & !failed then
      b := g.lane[l].bucket;
      v := g.lane[l].value;

      -- bucket word with the previous group's inserts
      if touched[b] then
        assert base[b] = g.lane[l].word "one group read a bucket twice";
      else
        base[b] := g.lane[l].word;
        merged[b] := g.lane[l].word;
        if g.follows then
          for p: lane_t do
            if previous[p].valid then
              if previous[p].bucket = b then
                OrWay(merged[b][previous[p].way], previous[p].key, previous[p].index);
              end;
            end;
          end;
        end;
        touched[b] := true;
      end;

      -- sequential reference
      expectFail := false;
      undefine expected;
      if dictionary[v].present then
        expected := dictionary[v].index;
      elsif Members(bucketOf[v]) = WAYS then
        expectFail := true;
      else
        expected := dictionaryCount;
        dictionary[v].present := true;
        dictionary[v].index := dictionaryCount;
        dictionaryCount := dictionaryCount + 1;
      end;

      -- hit, then free way
      hit := false;
      for w: way_t do
        if !hit & Live(merged[b][w]) & merged[b][w].key = v then
          hit := true;
          result := merged[b][w].index;
        end;
      end;
      assert !(hit & expectFail) "hit on a value that the dictionary does not hold";
      if !hit then
        free := false;
        for w: way_t do
          if !free & !Live(merged[b][w]) then
            free := true;
            merged[b][w].valid := true;
            merged[b][w].generation := generation;
            merged[b][w].key := v;
            merged[b][w].index := count;
            inserted[b][w] := true;
            allocateStage[l].valid := true;
            allocateStage[l].bucket := b;
            allocateStage[l].way := w;
            allocateStage[l].key := v;
            allocateStage[l].index := count;
            result := count;
            count := count + 1;
          end;
        end;
        assert free | expectFail "full bucket where the dictionary has room";
        assert !free | !expectFail "free way in a full bucket";
        if !free then
          failed := true;
        end;
      end;
      if !expectFail then
        assert result = expected "index differs from the sequential dictionary";
      end;
    end;
  end;

  -- merged writes, in lane order of first touch
  for l: lane_t do
    if g.lane[l].valid then
      b := g.lane[l].bucket;
      if touched[b] & exists w: way_t do inserted[b][w] endexists then
        assert !buffer[BUFFER_SIZE-1].valid "insert buffer overflow";
        slot := 0;
        while buffer[slot].valid do
          slot := slot + 1;
        end;
        buffer[slot].valid := true;
        buffer[slot].bucket := b;
        buffer[slot].inserted := inserted[b];
        buffer[slot].word := merged[b];
        buffer[slot].landed := false;
        undefine buffer[slot].needed;
        touched[b] := false;
      end;
    end;
  end;
end;

-- BANK ACCESS
-- Writes go first. Otherwise the oldest waiting lane is read, and every
-- waiting lane of the window on the same bucket shares that access.
procedure Access();
var
  done: boolean;
  b: bucket_t;
begin
  done := false;
  for e: entry_t do
    if !done & buffer[e].valid then
      if !buffer[e].landed then
        table[buffer[e].bucket] := buffer[e].word;
        buffer[e].landed := true;
        for s: slot_t do
          for l: lane_t do
            buffer[e].needed[s][l] := false;
            if window[s].valid then
              buffer[e].needed[s][l] := window[s].lane[l].valid & window[s].lane[l].read;
            end;
          end;
        end;
        done := true;
      end;
    end;
  end;
  if done then
    return;
  end;

  for s: slot_t do
    for l: lane_t do
      if !done & window[s].valid then
        if window[s].lane[l].valid & !window[s].lane[l].read then
          b := window[s].lane[l].bucket;
          done := true;
        end;
      end;
    end;
  end;
  if !done then
    return;
  end;

  for s: slot_t do
    for l: lane_t do
      if window[s].valid then
        if window[s].lane[l].valid & !window[s].lane[l].read & window[s].lane[l].bucket = b then
          window[s].lane[l].read := true;
          window[s].lane[l].age := 0;
          window[s].lane[l].word := table[b];
        end;
      end;
    end;
  end;
end;

-- RETIRE
-- A landed entry stays while a lane in the window holds a word that was read
-- before the write landed.
procedure Retire();
var
  keep: array[entry_t] of entry_r;
  n: 0..BUFFER_SIZE;
begin
  undefine keep;
  n := 0;
  for e: entry_t do
    if buffer[e].valid then
      if !buffer[e].landed | exists s: slot_t do exists l: lane_t do buffer[e].needed[s][l] endexists endexists then
        keep[n] := buffer[e];
        n := n + 1;
      end;
    end;
  end;
  for e: entry_t do
    if e < n then
      buffer[e] := keep[e];
    else
      undefine buffer[e];
      buffer[e].valid := false;
    end;
  end;
end;

procedure Shift(var g: group_r);
begin
  if g.valid then
    g.sequence := g.sequence - 1;
  end;
end;

-- CLOCK EDGE
procedure Clock(first: slot_value_t; second: slot_value_t);
var
  moving: boolean;
  allocated: boolean;
  next: group_r;
  incoming: group_r;
begin
  moving := Ready(window[0]);
  allocated := compareStage.valid;

  -- lane register ages
  for s: slot_t do
    for l: lane_t do
      if window[s].valid then
        if window[s].lane[l].valid then
          if window[s].lane[l].read & window[s].lane[l].age < READY_AGE then
            window[s].lane[l].age := window[s].lane[l].age + 1;
          end;
        end;
      end;
    end;
  end;

  -- compare sees the buffer as it stood before this edge
  Empty(next);
  if moving then
    next := window[0];
    Compare(next, compareStage.valid);
  end;

  Access();

  if allocated then
    Allocate(compareStage);
  else
    undefine allocateStage;
    for l: lane_t do
      allocateStage[l].valid := false;
    end;
  end;
  compareStage := next;

  -- window and input
  if moving then
    window[0] := window[1];
    Empty(window[1]);
    for e: entry_t do
      if buffer[e].valid then
        if buffer[e].landed then
          buffer[e].needed[0] := buffer[e].needed[1];
          for l: lane_t do
            buffer[e].needed[1][l] := false;
          end;
        end;
      end;
    end;
  end;
  if first != 0 | second != 0 then
    assert !window[1].valid "group accepted into a full window";
    Empty(incoming);
    incoming.valid := true;
    incoming.sequence := inFlight;
    inFlight := inFlight + 1;
    for l: lane_t do
      incoming.lane[l].valid := (l = 0 ? first : second) != 0;
      if incoming.lane[l].valid then
        incoming.lane[l].value := (l = 0 ? first : second);
        incoming.lane[l].bucket := bucketOf[incoming.lane[l].value];
        incoming.lane[l].read := false;
      end;
    end;
    if window[0].valid then
      window[1] := incoming;
    else
      window[0] := incoming;
    end;
  end;

  -- group tags count the groups ahead
  if allocated then
    inFlight := inFlight - 1;
    Shift(window[0]);
    Shift(window[1]);
    Shift(compareStage);
  end;

  Retire();
end;

procedure ClearDictionary();
begin
  count := 0;
  failed := false;
  for v: value_t do
    dictionary[v].present := false;
    undefine dictionary[v].index;
  end;
  dictionaryCount := 0;
end;

-- START
-- Map 0 puts a and b in bucket 0 and c in bucket 1. Map 1 puts all three
-- values in bucket 0, so the third new value finds the bucket full. The
-- stale ways come from an older chunk and carry nonzero indices, so that an
-- OR into them shows.
ruleset map: map_t; stale: stale_t do
  startstate "stale table"
    undefine bucketOf;
    bucketOf[1] := 0;
    bucketOf[2] := 0;
    bucketOf[3] := (map = 0) ? 1 : 0;
    clear table;
    table[0][stale].valid := true;
    table[0][stale].key := 1;
    table[0][stale].index := 1;
    if stale = 1 then
      table[0][0].valid := true;
      table[0][0].key := 2;
      table[0][0].index := 2;
    end;
    Empty(window[0]);
    Empty(window[1]);
    Empty(compareStage);
    undefine allocateStage;
    for l: lane_t do
      allocateStage[l].valid := false;
    end;
    undefine buffer;
    for e: entry_t do
      buffer[e].valid := false;
    end;
    inFlight := 0;
    ClearDictionary();
  end;
end;

-- RULES
ruleset first: value_t; second: value_t do
  rule "beat"
    !failed & CanAccept()
  ==>
    Clock(first, second);
  end;
end;

rule "idle cycle"
  Busy()
==>
  Clock(0, 0);
end;

-- The chunk end sweeps the table, as a generation wrap does.
rule "chunk end"
  !Busy()
==>
  clear table;
  ClearDictionary();
end;

-- PROPERTIES
invariant "a live way holds one value once"
  forall b: bucket_t do
    forall w: way_t do
      forall x: way_t do
        (w != x & Live(table[b][w]) & Live(table[b][x])) -> table[b][w].key != table[b][x].key
      endforall
    endforall
  endforall;

invariant "a live way holds a dictionary entry in its own bucket"
  forall b: bucket_t do
    forall w: way_t do
      Live(table[b][w]) ->
        (table[b][w].key != 0
         & bucketOf[table[b][w].key] = b
         & dictionary[table[b][w].key].present
         & dictionary[table[b][w].key].index = table[b][w].index)
    endforall
  endforall;

invariant "a drained table holds every entry"
  Busy() | forall v: value_t do
    dictionary[v].present ->
      exists w: way_t do
        Live(table[bucketOf[v]][w]) & table[bucketOf[v]][w].key = v
      endexists
  endforall;
