-- SIZES
const
  PAGE_VALUES: 2;        -- stands for the 1,024-value page
  ENTRY_LIMIT: 2;
  PROBE_DEPTH: 3;        -- values between input and probe result
  JOBS: 5;               -- output jobs: two pages with their dictionary pages, one command

-- TYPES
type
  slot_t: 0..1;          -- replay and index buffer page slot
  value_count_t: 0..PAGE_VALUES;
  entry_count_t: 0..ENTRY_LIMIT;
  sequence_t: 0..3;
  probe_t: 0..PROBE_DEPTH-1;
  job_t: 0..JOBS-1;
  cause_t: 0..3;

  mode_t: enum { NO_CHUNK, DICTIONARY, PLAIN };
  slot_state_t: enum { FREE, FILLING, CLOSED, DECIDED };
  command_t: enum { NO_COMMAND, CHUNK_END, STATUS };
  kind_t: enum { DICTIONARY_PAGE, INDEX_PAGE, PLAIN_PAGE, STATUS_BEAT };
  outcome_t: enum { HIT, NEW, FAIL };

  page_r: record
    state: slot_state_t;
    sequence: sequence_t;        -- close order
    values: value_count_t;
    results: value_count_t;
    added: entry_count_t;
    start: entry_count_t;        -- dictionary size before the first result
    failed: boolean;
  end;

  probe_r: record
    valid: boolean;
    slot: slot_t;
    chunk: boolean;
  end;

  job_r: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
    entries: entry_count_t;
    cause: cause_t;
    sequence: sequence_t;        -- pages closed before it, for a dictionary page or status beat
  end;

-- STATE
var
  -- input stage
  openSlot: slot_t;
  pageOpen: boolean;
  pagesHeld: 0..2;               -- pages in the buffers and not yet sent
  closeSequence: sequence_t;
  command: command_t;
  commandQueued: boolean;
  protocolError: boolean;

  -- buffers and probe pipeline
  page: array[slot_t] of page_r;
  probe: array[probe_t] of probe_r;

  -- page controller and allocator
  mode: mode_t;
  chunk: boolean;
  count: entry_count_t;
  allocatorStopped: boolean;
  decideSlot: slot_t;

  -- heap and output
  heapChunk: boolean;
  job: array[job_t] of job_r;

  -- checker
  kept: entry_count_t;           -- entries of the chunk that its index pages use
  sentSequence: sequence_t;      -- next page to leave
  replayDue: boolean;            -- a fallback dictionary page went out, its plain page is next

-- HELPERS
function ProbeEmpty(): boolean;
begin
  return forall p: probe_t do !probe[p].valid endforall;
end;

function JobsEmpty(): boolean;
begin
  return forall j: job_t do !job[j].valid endforall;
end;

function DictionaryReadOut(): boolean;
begin
  return exists j: job_t do job[j].valid & job[j].kind = DICTIONARY_PAGE endexists;
end;

function InputOpen(): boolean;
begin
  return command = NO_COMMAND & !DictionaryReadOut();
end;

procedure Push(kind: kind_t; slot: slot_t; entries: entry_count_t; cause: cause_t; sequence: sequence_t);
var n: job_t;
begin
  assert !job[JOBS-1].valid "output job queue overflow";
  n := 0;
  while job[n].valid do
    n := n + 1;
  end;
  job[n].valid := true;
  job[n].kind := kind;
  job[n].slot := slot;
  job[n].entries := entries;
  job[n].cause := cause;
  job[n].sequence := sequence;
end;

procedure Pop();
begin
  for j: job_t do
    if j < JOBS-1 then
      job[j] := job[j+1];
    end;
  end;
  undefine job[JOBS-1];
  job[JOBS-1].valid := false;
end;

-- A page takes the next slot of both buffers. The input waits for a slot
-- by the count of pages held, and the checker looks at the slot itself.
procedure OpenPage();
begin
  assert page[openSlot].state = FREE "page slot reused before its page was sent";
  pagesHeld := pagesHeld + 1;
  pageOpen := true;
  page[openSlot].state := FILLING;
  page[openSlot].values := 0;
  page[openSlot].results := 0;
  page[openSlot].added := 0;
  undefine page[openSlot].start;
  page[openSlot].failed := false;
  if mode = NO_CHUNK then
    mode := DICTIONARY;
  end;
end;

procedure ClosePage();
begin
  page[openSlot].state := CLOSED;
  page[openSlot].sequence := closeSequence;
  closeSequence := (closeSequence + 1) % 4;
  pageOpen := false;
  openSlot := 1 - openSlot;
end;

procedure EndChunk();
begin
  if mode != NO_CHUNK then
    chunk := !chunk;
  end;
  mode := NO_CHUNK;
  count := 0;
  kept := 0;
  allocatorStopped := false;
  command := NO_COMMAND;
  commandQueued := false;
end;

procedure ClearSlot(s: slot_t);
begin
  undefine page[s];
  page[s].state := FREE;
end;

-- START
startstate
  openSlot := 0;
  pageOpen := false;
  pagesHeld := 0;
  closeSequence := 0;
  command := NO_COMMAND;
  commandQueued := false;
  protocolError := false;
  for s: slot_t do
    ClearSlot(s);
  end;
  undefine probe;
  for p: probe_t do
    probe[p].valid := false;
  end;
  mode := NO_CHUNK;
  chunk := false;
  count := 0;
  allocatorStopped := false;
  decideSlot := 0;
  heapChunk := false;
  undefine job;
  for j: job_t do
    job[j].valid := false;
  end;
  kept := 0;
  sentSequence := 0;
  replayDue := false;
end;

-- INPUT
rule "data beat with a value"
  InputOpen() & !probe[PROBE_DEPTH-1].valid
  & (pageOpen ? page[openSlot].values < PAGE_VALUES : pagesHeld < 2)
==>
var n: probe_t;
begin
  if !pageOpen then
    OpenPage();
  end;
  page[openSlot].values := page[openSlot].values + 1;
  n := 0;
  while probe[n].valid do
    n := n + 1;
  end;
  probe[n].valid := true;
  probe[n].slot := openSlot;
  probe[n].chunk := chunk;
end;

-- A beat with tlast and no valid slot opens and closes an empty page.
rule "data beat with tlast"
  InputOpen() & (pageOpen | pagesHeld < 2)
==>
  if !pageOpen then
    OpenPage();
  end;
  ClosePage();
end;

ruleset c: command_t do
  rule "control beat"
    c != NO_COMMAND & InputOpen()
  ==>
    if pageOpen then
      protocolError := true;
    else
      command := c;
      commandQueued := false;
    end;
  end;
end;

-- COMMANDS
-- A command waits until every earlier page has been sent. A chunk end in
-- dictionary mode then holds the input until its dictionary page has been
-- read out of the heap.
rule "command takes effect"
  command != NO_COMMAND & !commandQueued & pagesHeld = 0 & JobsEmpty()
==>
  assert ProbeEmpty() "command passed a value in the probe pipeline";
  if command = STATUS then
    Push(STATUS_BEAT, 0, 0, 0, closeSequence);
    command := NO_COMMAND;
  elsif mode = DICTIONARY then
    assert count = kept "dictionary page holds other entries than the index pages use";
    Push(DICTIONARY_PAGE, 0, count, 0, closeSequence);
    commandQueued := true;
  else
    EndChunk();
  end;
end;

rule "chunk end completes"
  command = CHUNK_END & commandQueued & JobsEmpty()
==>
  EndChunk();
end;

-- PROBE RESULTS
-- In dictionary mode a value hits, is new or fails. After a failure the
-- allocator adds nothing until the count is loaded, and a plain value
-- only passes, which the HIT outcome stands for.
ruleset outcome: outcome_t do
  rule "probe result"
    probe[0].valid
    & (outcome = HIT
       | (mode = DICTIONARY & !allocatorStopped & (outcome = FAIL | count < ENTRY_LIMIT)))
  ==>
  var s: slot_t;
  begin
    s := probe[0].slot;
    assert page[s].state = FILLING | page[s].state = CLOSED "result for a page that is not waiting";
    assert page[s].results < page[s].values "result for a value that was not sent";
    if page[s].results = 0 then
      page[s].start := count;
    end;
    page[s].results := page[s].results + 1;

    if outcome = NEW then
      assert heapChunk = probe[0].chunk | !DictionaryReadOut() "heap write crosses a chunk boundary";
      heapChunk := probe[0].chunk;
      count := count + 1;
      page[s].added := page[s].added + 1;
    elsif outcome = FAIL then
      page[s].failed := true;
      allocatorStopped := true;
    end;

    for p: probe_t do
      if p < PROBE_DEPTH-1 then
        probe[p] := probe[p+1];
      end;
    end;
    undefine probe[PROBE_DEPTH-1];
    probe[PROBE_DEPTH-1].valid := false;
  end;
end;

-- PAGE CONTROLLER
-- Pages are decided in close order, so a failure of the next page that
-- arrives before this page is judged waits in its own page record.
ruleset poor: boolean do
  rule "page decided"
    page[decideSlot].state = CLOSED
    & page[decideSlot].results = page[decideSlot].values
    & (!poor | (mode = DICTIONARY & !page[decideSlot].failed & page[decideSlot].values > 0))
  ==>
  var s: slot_t;
  begin
    s := decideSlot;
    if mode = PLAIN then
      Push(PLAIN_PAGE, s, 0, 0, page[s].sequence);
    elsif page[s].failed | poor then
      count := page[s].start;
      allocatorStopped := false;
      mode := PLAIN;
      assert count = kept "dictionary page holds other entries than the index pages use";
      Push(DICTIONARY_PAGE, s, count, 1, page[s].sequence);
      Push(PLAIN_PAGE, s, 0, (poor ? 3 : 1), page[s].sequence);
    else
      kept := kept + page[s].added;
      Push(INDEX_PAGE, s, 0, 0, page[s].sequence);
    end;
    page[s].state := DECIDED;
    decideSlot := 1 - decideSlot;
  end;
end;

-- OUTPUT
rule "output sends"
  job[0].valid
==>
var j: job_r;
begin
  j := job[0];
  if j.kind = INDEX_PAGE | j.kind = PLAIN_PAGE then
    assert page[j.slot].state = DECIDED "page sent before it was decided";
    assert page[j.slot].sequence = sentSequence "pages leave out of close order";
    assert (j.kind = PLAIN_PAGE & j.cause != 0) = replayDue "replayed page without its dictionary page";
    replayDue := false;
    sentSequence := (sentSequence + 1) % 4;
    ClearSlot(j.slot);
    pagesHeld := pagesHeld - 1;
  else
    assert !replayDue "dictionary page not followed by its replayed page";
    assert j.sequence = sentSequence "beat leaves ahead of an earlier page";
    if j.kind = DICTIONARY_PAGE then
      replayDue := j.cause != 0;
    else
      protocolError := false;
    end;
  end;
  Pop();
end;
