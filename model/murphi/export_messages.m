-- Alvine-EXP export protocol, message level

const
  RING: 8;           -- parameter ring entries (16 bytes each)
  GRANULE: 4;
  QUEUE: 2;          -- done-queue entries
  ROWS: 2;           -- burst FIFO rows
  TAGS: 2;           -- bursts between AW and B
  IDS: 4;            -- export identities, used modulo IDS
  EXPORTS: 4;        -- exports the shader sequencer issues from power-on
  AFTER_RESET: 2;    -- exports it issues after a reset

type
  Entry: 0..RING-1;
  EntryCount: 0..RING;
  Id: 0..IDS-1;
  Kind: enum { PARAM, MEM };
  Size: 1..2;        -- S, packed bytes per thread
  Half: 0..1;        -- 32-byte half of a 64-byte line, or W beat
  Line: 0..2;        -- line of a memory export, counted from its first
  Unit: 0..4;        -- 32-byte halves of a memory export, 2*S
  Row: 0..ROWS-1;
  RowCount: 0..ROWS;
  Policy: enum { ANY_ORDER, AW_FIRST, W_FIRST };
  Phase: enum { RUN, DRAIN };
  ResetPlan: enum { NO_RESET, CORE_RESET };
  Strobe: array[Half] of boolean;

  Descriptor: record
    kind: Kind;
    size: Size;
    offset: Half;    -- memory only: first half within the first line
  end;

  OpenExport: record
    id: Id;
    kind: Kind;
    size: Size;
    base: Entry;     -- parameter only
    finished: boolean;
    bursts: 0..3;    -- closed lines still waiting for their B
  end;

  Current: record
    active: boolean;
    id: Id;
    desc: Descriptor;
    unit: Unit;
  end;

  OpenLine: record
    valid: boolean;
    line: Line;
    strobe: Strobe;
  end;

  Burst: record
    id: Id;
    line: Line;
    strobe: Strobe;
  end;

  Address: record
    id: Id;
    line: Line;
  end;

  WBeat: record
    id: Id;
    line: Line;
    beat: Half;
    last: boolean;
  end;

var
  -- resets
  phase: Phase;
  drain_seen: boolean;
  rst_left: 0..1;
  por_left: 0..1;

  -- shader sequencer
  offer: boolean;
  offer_id: Id;
  offer_desc: Descriptor;
  next_id: Id;
  budget: 0..EXPORTS;
  expect_count: 0..QUEUE;
  expect: array[0..QUEUE-1] of record id: Id; kind: Kind; end;

  -- sequencer
  free: EntryCount;
  alloc_ptr: Entry;
  open_count: 0..QUEUE;
  open: array[0..QUEUE-1] of OpenExport;
  current: Current;

  -- ring and its read port
  ring: array[Entry] of Id;
  owner: array[Entry] of Id;
  request: record valid: boolean; entry: Entry; end;
  reading: record valid: boolean; entry: Entry; end;

  -- primitive setup
  reader_base: Entry;
  reader_done: EntryCount;
  reader_requested: EntryCount;
  reader_received: EntryCount;
  reader_expect: array[Entry] of Id;
  credit_in_flight: EntryCount;

  -- coalescer and AXI master
  lines: array[Half] of OpenLine;
  rows: array[Row] of Burst;
  row_busy: array[Row] of boolean;
  write_row: Row;
  aw_row: Row;
  load_row: Row;
  rows_written: RowCount;
  rows_announced: RowCount;
  aw: record valid: boolean; address: Address; end;
  w_hold: record valid: boolean; burst: Burst; beat: Half; end;
  tag_count: 0..TAGS;
  tags: array[0..TAGS-1] of Id;

  -- L2
  policy: Policy;
  l2_aw_valid: boolean;
  l2_aw: Address;
  l2_w_count: 0..2;
  l2_w: array[Half] of WBeat;
  l2_b_count: 0..TAGS;


function Entries(size: Size): EntryCount;
begin
  return GRANULE * size;
end;

function ExpectedStrobe(desc: Descriptor; line: Line; half: Half): boolean;
var position: 0..7;
begin
  position := 2 * line + half;
  return position >= desc.offset & position < desc.offset + 2 * desc.size;
end;

function LineSlot(line: Line): 0..2;
begin
  for s: Half do
    if lines[s].valid & lines[s].line = line then
      return s;
    end;
  end;
  return 2;
end;

function OpenIndex(id: Id): 0..QUEUE;
begin
  for i: 0..QUEUE-1 do
    if i < open_count & open[i].id = id then
      return i;
    end;
  end;
  return QUEUE;
end;

function Complete(export: OpenExport): boolean;
begin
  return export.finished & (export.kind = PARAM | export.bursts = 0);
end;

function Holds(x: Id; id: Id): boolean;
begin
  return !isundefined(x) & x = id;
end;

procedure ClearCurrent();
begin
  current.active := false;
  undefine current.id;
  undefine current.desc;
  undefine current.unit;
end;

procedure ClearLines();
begin
  for s: Half do
    lines[s].valid := false;
    undefine lines[s].line;
    undefine lines[s].strobe;
  end;
end;

-- rst_n clears everything but the AXI write side and L2. Ring contents stay in the
-- macros, but no legal read can reach them, so the model forgets them.
procedure ResetCore();
begin
  offer := false;
  undefine offer_id;
  undefine offer_desc;
  expect_count := 0;
  undefine expect;

  free := RING;
  alloc_ptr := 0;
  open_count := 0;
  undefine open;
  ClearCurrent();
  undefine owner;
  undefine ring;

  request.valid := false;
  undefine request.entry;
  reading.valid := false;
  undefine reading.entry;
  reader_base := 0;
  reader_done := 0;
  reader_requested := 0;
  reader_received := 0;
  undefine reader_expect;
  credit_in_flight := 0;

  ClearLines();
end;

procedure ResetAxi();
begin
  undefine rows;
  for r: Row do
    row_busy[r] := false;
  end;
  write_row := 0;
  aw_row := 0;
  load_row := 0;
  rows_written := 0;
  rows_announced := 0;
  aw.valid := false;
  undefine aw.address;
  w_hold.valid := false;
  undefine w_hold.burst;
  undefine w_hold.beat;
  tag_count := 0;
  undefine tags;

  l2_aw_valid := false;
  undefine l2_aw;
  l2_w_count := 0;
  undefine l2_w;
  l2_b_count := 0;
end;

-- Close the lower open line into the burst FIFO
procedure CloseLine();
begin
  assert !row_busy[write_row] "burst row overwritten before it was sent";
  for h: Half do
    assert lines[0].strobe[h] = ExpectedStrobe(current.desc, lines[0].line, h) "wrong strobe in a closed line";
  end;
  rows[write_row].id := current.id;
  rows[write_row].line := lines[0].line;
  rows[write_row].strobe := lines[0].strobe;
  row_busy[write_row] := true;
  write_row := (write_row + 1) % ROWS;
  rows_written := rows_written + 1;
  open[open_count - 1].bursts := open[open_count - 1].bursts + 1;

  if lines[1].valid then
    lines[0] := lines[1];
  else
    lines[0].valid := false;
    undefine lines[0].line;
    undefine lines[0].strobe;
  end;
  lines[1].valid := false;
  undefine lines[1].line;
  undefine lines[1].strobe;
end;


ruleset policy_choice: Policy; plan_choice: ResetPlan do
  startstate "power on"
  begin
    policy := policy_choice;
    rst_left := (plan_choice = CORE_RESET) ? 1 : 0;
    por_left := rst_left;
    budget := EXPORTS;
    phase := RUN;
    drain_seen := false;
    next_id := 0;
    ResetCore();
    ResetAxi();
  end;
end;


-- Shader sequencer offers a first beat and holds it until taken

ruleset size: Size do
  rule "shader offers a parameter export"
    !offer & budget > 0
  ==>
  begin
    budget := budget - 1;
    offer := true;
    offer_id := next_id;
    next_id := (next_id + 1) % IDS;
    offer_desc.kind := PARAM;
    offer_desc.size := size;
  end;
end;

-- Shapes: one aligned line, two half lines, and three lines (S = 2 at an odd half)
ruleset size: Size; offset: Half do
  rule "shader offers a memory export"
    !offer & budget > 0 & (size = 1 | offset = 1)
  ==>
  begin
    budget := budget - 1;
    offer := true;
    offer_id := next_id;
    next_id := (next_id + 1) % IDS;
    offer_desc.kind := MEM;
    offer_desc.size := size;
    offer_desc.offset := offset;
  end;
end;


-- Sequencer: allocation at the first beat

rule "block accepts a first beat"
  phase = RUN & offer & !current.active & open_count < QUEUE
  & (offer_desc.kind = MEM | free >= Entries(offer_desc.size))
==>
var e: Entry;
begin
  if offer_desc.kind = PARAM then
    for i: 0..RING-1 do
      if i < Entries(offer_desc.size) then
        e := (alloc_ptr + i) % RING;
        assert isundefined(owner[e]) "ring entry allocated before its reader credited it";
        owner[e] := offer_id;
      end;
    end;
    open[open_count].base := alloc_ptr;
    alloc_ptr := (alloc_ptr + Entries(offer_desc.size)) % RING;
    free := free - Entries(offer_desc.size);
  end;

  open[open_count].id := offer_id;
  open[open_count].kind := offer_desc.kind;
  open[open_count].size := offer_desc.size;
  open[open_count].finished := false;
  open[open_count].bursts := 0;
  open_count := open_count + 1;

  current.active := true;
  current.id := offer_id;
  current.desc := offer_desc;
  current.unit := 0;

  expect[expect_count].id := offer_id;
  expect[expect_count].kind := offer_desc.kind;
  expect_count := expect_count + 1;

  offer := false;
  undefine offer_id;
  undefine offer_desc;
end;


-- Ring writes of a parameter export, up to its last entry

rule "ring write"
  phase = RUN & current.active & current.desc.kind = PARAM
==>
var e: Entry;
begin
  for i: 0..RING-1 do
    if i < Entries(current.desc.size) then
      e := (open[open_count - 1].base + i) % RING;
      assert Holds(owner[e], current.id) "ring write to an entry the export does not own";
      ring[e] := current.id;
    end;
  end;
  open[open_count - 1].finished := true;
  ClearCurrent();
end;


-- Coalescer: halves into two open lines, closed in address order

rule "coalescer takes a half"
  phase = RUN & current.active & current.desc.kind = MEM
  & current.unit < 2 * current.desc.size
  & (LineSlot((current.desc.offset + current.unit) / 2) < 2 | !lines[1].valid)
==>
var position: 0..5;
var slot: 0..2;
begin
  position := current.desc.offset + current.unit;
  slot := LineSlot(position / 2);
  if slot = 2 then
    slot := lines[0].valid ? 1 : 0;
    lines[slot].valid := true;
    lines[slot].line := position / 2;
    lines[slot].strobe[0] := false;
    lines[slot].strobe[1] := false;
  end;
  lines[slot].strobe[position % 2] := true;
  current.unit := current.unit + 1;
end;

rule "coalescer closes a line for a third"
  phase = RUN & current.active & current.desc.kind = MEM
  & current.unit < 2 * current.desc.size
  & LineSlot((current.desc.offset + current.unit) / 2) = 2 & lines[1].valid
  & rows_written < ROWS
==>
begin
  CloseLine();
end;

rule "coalescer closes a line at the last beat"
  phase = RUN & current.active & current.desc.kind = MEM
  & current.unit = 2 * current.desc.size
  & rows_written < ROWS
==>
begin
  CloseLine();
  if !lines[0].valid then
    open[open_count - 1].finished := true;
    ClearCurrent();
  end;
end;


-- AXI master: AW from the address FIFO, W through the holding register

rule "AW offered"
  !aw.valid & rows_announced < rows_written & tag_count < TAGS
  & (phase = RUN | !drain_seen)
==>
begin
  aw.valid := true;
  aw.address.id := rows[aw_row].id;
  aw.address.line := rows[aw_row].line;
  tags[tag_count] := rows[aw_row].id;
  tag_count := tag_count + 1;
  aw_row := (aw_row + 1) % ROWS;
  rows_announced := rows_announced + 1;
end;

rule "W holding register loads a burst"
  !w_hold.valid & rows_announced > 0
==>
begin
  w_hold.valid := true;
  w_hold.burst := rows[load_row];
  w_hold.beat := 0;
  row_busy[load_row] := false;
  undefine rows[load_row];
  load_row := (load_row + 1) % ROWS;
  rows_written := rows_written - 1;
  rows_announced := rows_announced - 1;
end;


-- L2: takes AW and W in any order that AXI4 allows, B in AW order

-- L2 writes a burst as soon as it holds its address and both beats
procedure L2Write();
begin
  if l2_aw_valid & l2_w_count = 2 then
    for h: Half do
      assert l2_w[h].id = l2_aw.id & l2_w[h].line = l2_aw.line "W beat paired with the wrong AW";
      assert l2_w[h].beat = h & l2_w[h].last = (h = 1) "W beats out of order or WLAST misplaced";
    end;
    assert l2_b_count < TAGS "more bursts written than the master has outstanding";
    l2_b_count := l2_b_count + 1;
    l2_aw_valid := false;
    undefine l2_aw;
    l2_w_count := 0;
    undefine l2_w;
  end;
end;

-- W_FIRST raises axi_awready only while W data with no address is offered or held
rule "L2 takes AW"
  aw.valid & !l2_aw_valid
  & (policy != W_FIRST | w_hold.valid | l2_w_count > 0)
==>
begin
  l2_aw_valid := true;
  l2_aw := aw.address;
  aw.valid := false;
  undefine aw.address;
  L2Write();
end;

rule "L2 takes a W beat"
  w_hold.valid & l2_w_count < 2 & (policy != AW_FIRST | l2_aw_valid)
==>
begin
  l2_w[l2_w_count].id := w_hold.burst.id;
  l2_w[l2_w_count].line := w_hold.burst.line;
  l2_w[l2_w_count].beat := w_hold.beat;
  l2_w[l2_w_count].last := w_hold.beat = 1;
  l2_w_count := l2_w_count + 1;
  if w_hold.beat = 1 then
    w_hold.valid := false;
    undefine w_hold.burst;
    undefine w_hold.beat;
  else
    w_hold.beat := 1;
  end;
  L2Write();
end;

-- axi_bready is high whenever a burst is outstanding, so a B is taken at once
rule "B response"
  l2_b_count > 0
==>
var index: 0..QUEUE;
begin
  assert tag_count > 0 "B response with no burst outstanding";
  if phase = RUN then
    index := OpenIndex(tags[0]);
    assert index < QUEUE "B response for an export that is not open";
    assert open[index].bursts > 0 "B response beyond the export's bursts";
    open[index].bursts := open[index].bursts - 1;
  end;

  if tag_count > 1 then
    tags[0] := tags[1];
  else
    undefine tags[0];
  end;
  undefine tags[1];
  tag_count := tag_count - 1;
  l2_b_count := l2_b_count - 1;
end;


-- Export done, seen by the shader sequencer and primitive setup

rule "export done"
  phase = RUN & open_count > 0 & Complete(open[0])
==>
begin
  assert expect_count > 0 "done with no export outstanding";
  assert expect[0].id = open[0].id & expect[0].kind = open[0].kind "done out of acceptance order";
  if expect_count > 1 then
    expect[0] := expect[1];
  else
    undefine expect[0];
  end;
  undefine expect[1];
  expect_count := expect_count - 1;

  if open[0].kind = PARAM then
    assert open[0].base = (reader_base + reader_done) % RING "done_base is not the next ring entry";
    for i: 0..RING-1 do
      if i < Entries(open[0].size) then
        reader_expect[(open[0].base + i) % RING] := open[0].id;
      end;
    end;
    reader_done := reader_done + Entries(open[0].size);
  end;

  if open_count > 1 then
    open[0] := open[1];
  else
    undefine open[0];
  end;
  undefine open[1];
  open_count := open_count - 1;
end;


-- Primitive setup reads done entries in pairs and credits them in order

rule "reader requests a pair"
  !request.valid & reader_requested < reader_done
==>
begin
  request.valid := true;
  request.entry := (reader_base + reader_requested) % RING;
  reader_requested := reader_requested + 2;
end;

rule "block takes a read request"
  request.valid & !reading.valid
==>
begin
  reading := request;
  request.valid := false;
  undefine request.entry;
end;

-- Writes go first, so the bank read may come any time later. The response register
-- and ring_rsp_ready are not modelled: the reader takes the data of the bank read.
rule "bank read"
  reading.valid
==>
begin
  assert reader_received < reader_requested "read response with no request outstanding";
  assert reading.entry = (reader_base + reader_received) % RING "read response out of order";
  for k: Half do
    assert ring[reading.entry + k] = reader_expect[reading.entry + k] "reader got data that its export did not write";
  end;
  reader_received := reader_received + 2;
  reading.valid := false;
  undefine reading.entry;
end;

-- A reader credits an entry only after it has taken the response that carries it
ruleset pairs: 1..RING/2 do
  rule "reader returns credits"
    2 * pairs <= reader_received
  ==>
  var e: Entry;
  begin
    for i: 0..RING-1 do
      if i < 2 * pairs then
        e := (reader_base + i) % RING;
        undefine owner[e];
        undefine reader_expect[e];
        undefine ring[e];
      end;
    end;
    reader_base := (reader_base + 2 * pairs) % RING;
    reader_done := reader_done - 2 * pairs;
    reader_requested := reader_requested - 2 * pairs;
    reader_received := reader_received - 2 * pairs;
    credit_in_flight := credit_in_flight + 2 * pairs;
  end;
end;

rule "sequencer adds credits"
  phase = RUN & credit_in_flight > 0
==>
begin
  assert free + credit_in_flight <= RING "credits beyond the ring size";
  free := free + credit_in_flight;
  credit_in_flight := 0;
end;


-- Resets

rule "rst_n asserts"
  rst_left > 0
==>
begin
  rst_left := 0;
  budget := AFTER_RESET;
  ResetCore();
  phase := DRAIN;
  drain_seen := false;
end;

-- The AXI side sees rst_n through a plain synchronizer, so it may offer more AW first
rule "AXI side sees rst_n"
  phase = DRAIN & !drain_seen
==>
begin
  while rows_written > rows_announced do
    write_row := (write_row + ROWS - 1) % ROWS;
    row_busy[write_row] := false;
    undefine rows[write_row];
    rows_written := rows_written - 1;
  end;
  drain_seen := true;
end;

rule "AXI drain ends"
  phase = DRAIN & drain_seen & !aw.valid & !w_hold.valid
  & rows_written = 0 & tag_count = 0
==>
begin
  phase := RUN;
  drain_seen := false;
  por_left := 0;
end;

-- por_n is taken together with rst_n, before the drain is under way, so that it
-- cannot free a stuck drain and hide it
rule "por_n asserts"
  por_left > 0 & phase = DRAIN & !drain_seen
==>
begin
  por_left := 0;
  ResetCore();
  ResetAxi();
  phase := RUN;
  drain_seen := false;
end;


-- Checks

function Owned(): EntryCount;
var n: EntryCount;
begin
  n := 0;
  for e: Entry do
    if !isundefined(owner[e]) then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "every entry is free, on its way back as a credit, or owned"
  free + credit_in_flight + Owned() = RING;

invariant "burst FIFO counts match its rows"
  forall r: Row do
    row_busy[r] = ((r + ROWS - load_row) % ROWS < rows_written)
  end;

function Quiet(): boolean;
begin
  return phase = RUN & !offer & !current.active & open_count = 0
    & free = RING & credit_in_flight = 0 & reader_done = 0
    & !request.valid & !reading.valid
    & rows_written = 0 & !aw.valid & !w_hold.valid & tag_count = 0
    & !l2_aw_valid & l2_w_count = 0 & l2_b_count = 0;
end;

-- With a finite number of exports the model ends in a quiet state. Deadlock is
-- checked as a state with no rule enabled, so the quiet end gets a rule of its own.
rule "quiet end"
  Quiet() & budget = 0 & rst_left = 0
==>
begin
end;
