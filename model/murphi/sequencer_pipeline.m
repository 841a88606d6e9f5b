-- Alvine-EXP export sequencer, one rule firing per clk edge

const
  RING: 8;           -- parameter ring entries
  GRANULE: 4;
  QUEUE: 3;          -- done-queue entries
  FLIGHT: 6;         -- edges from E1 to E7

type
  Tag: 0..QUEUE-1;
  Count: 0..QUEUE;
  Entry: 0..RING-1;
  EntryCount: 0..RING;
  Size: 1..2;
  Kind: enum { PARAM, COLOR, MEM, DROP };
  Offer: enum { NO_EXPORT, PARAM_1, PARAM_2, COLOR_EXPORT, MEM_EXPORT, DROP_EXPORT };
  Front: enum { IDLE, WAITING, ISSUING };
  Status: enum { ISSUING_PASSES, FLYING, AT_BACK_END, FINISHED };

  QueueEntry: record
    kind: Kind;
    base: Entry;
    failed: boolean;
    wave: boolean;
    complete: boolean;
  end;

  -- what the testbench knows of an export it has issued
  Issued: record
    tag: Tag;
    kind: Kind;
    size: Size;
    wave: boolean;
    status: Status;
    failed: boolean;
  end;

var
  -- sequencer registers
  free: EntryCount;
  alloc_ptr: Entry;
  credit_reg: EntryCount;
  open_count: Count;
  head: Tag;
  tail: Tag;
  queue: array[Tag] of QueueEntry;
  done_valid: boolean;
  done_kind: Kind;
  done_base: Entry;
  done_failed: boolean;
  done_wave: boolean;

  -- E1 and the back ends
  front: Front;
  front_kind: Kind;
  front_size: Size;
  front_tag: Tag;
  since_last: 0..FLIGHT;
  ring_in_flight: boolean;

  -- testbench
  issued_count: Count;
  issued: array[Tag] of Issued;
  next_wave: boolean;
  reader_next: Entry;
  reader_held: EntryCount;
  colors_at_back_end: Count;
  mems_at_back_end: Count;


function Entries(size: Size): EntryCount;
begin
  return GRANULE * size;
end;

function OldestWith(kind: Kind; status: Status): Count;
begin
  for i: Tag do
    if i < issued_count & issued[i].kind = kind & issued[i].status = status then
      return i;
    end;
  end;
  return QUEUE;
end;

procedure PowerOn();
begin
  free := RING;
  alloc_ptr := 0;
  credit_reg := 0;
  open_count := 0;
  head := 0;
  tail := 0;
  undefine queue;
  done_valid := false;
  undefine done_kind;
  undefine done_base;
  undefine done_failed;
  undefine done_wave;

  front := IDLE;
  undefine front_kind;
  undefine front_size;
  undefine front_tag;
  since_last := FLIGHT;
  ring_in_flight := false;

  issued_count := 0;
  undefine issued;
  next_wave := false;
  reader_next := 0;
  reader_held := 0;
  colors_at_back_end := 0;
  mems_at_back_end := 0;
end;

procedure Finish(i: Tag);
begin
  assert issued[i].status != FINISHED "completion pulse for an export already done";
  issued[i].status := FINISHED;
end;


startstate "power on"
begin
  PowerOn();
end;


-- One clk edge. The testbench picks E1's next pass, credits and back-end pulses.
-- A new export is offered only to an idle E1, and an offered pass stays until issued.
-- Primitive setup returns no credit, one entry, or every entry it holds.
ruleset offer: Offer; last: boolean; credit: 0..RING;
        color_done: boolean; mem_done: 0..2 do
rule "clk edge"
  (credit <= 1 & credit <= reader_held | credit = reader_held)
  & (!color_done | colors_at_back_end > 0)
  & (mem_done = 0 | mems_at_back_end > 0)
  & (offer = NO_EXPORT | front = IDLE)
  & (front = IDLE -> offer != NO_EXPORT | !last)
==>
var
  present: boolean;
  kind: Kind;
  size: Size;
  grant: boolean;
  pop: boolean;
  leaves: boolean;
  leaving_tag: Tag;
  leaving_ring: boolean;
  ring_done: boolean;
  ring_tag: Count;
  i: Count;
  next_free: 0..2*RING;
  new_tag: Tag;
begin
  -- E1 request
  present := false;
  if front = WAITING then
    present := true;
    kind := front_kind;
    size := front_size;
  elsif front = IDLE & offer != NO_EXPORT then
    present := true;
    switch offer
      case PARAM_1: kind := PARAM; size := 1;
      case PARAM_2: kind := PARAM; size := 2;
      case COLOR_EXPORT: kind := COLOR; size := 1;
      case MEM_EXPORT: kind := MEM; size := 1;
      case DROP_EXPORT: kind := DROP; size := 1;
    end;
  end;

  -- allocation from registers only: no credit of this edge, no queue entry freed at it
  grant := false;
  if present then
    grant := open_count < QUEUE & (kind != PARAM | free >= Entries(size));
  end;

  -- An export has 16 beats, so last passes leave E1 at least FLIGHT edges apart and at
  -- most one of them is between E2 and E7. A discarded export's first pass is never its last.
  leaves := false;
  leaving_ring := false;
  if !last | since_last < FLIGHT then
  elsif grant & kind != DROP then
    leaves := true;
    leaving_tag := tail;
    leaving_ring := kind = PARAM;
  elsif front = ISSUING then
    leaves := true;
    leaving_tag := front_tag;
    leaving_ring := front_kind = PARAM;
  end;

  -- ring_done for the pass now at E7
  ring_done := ring_in_flight & since_last = FLIGHT - 1;
  ring_tag := OldestWith(PARAM, FLYING);
  if ring_done then
    assert ring_tag < QUEUE "ring_done with no parameter export in flight";
  end;

  -- done port: the head entry leaves when it was complete before this edge
  pop := open_count > 0 & queue[head].complete;
  assert pop = (issued_count > 0 & issued[0].status = FINISHED) "done port out of step with completions";
  if pop then
    done_valid := true;
    done_kind := queue[head].kind;
    done_base := queue[head].base;
    done_failed := queue[head].failed;
    done_wave := queue[head].wave;
  else
    done_valid := false;
    undefine done_kind;
    undefine done_base;
    undefine done_failed;
    undefine done_wave;
  end;

  -- completion pulses of this edge
  if ring_done then
    queue[issued[ring_tag].tag].complete := true;
  end;
  if leaves & front = ISSUING & front_kind = DROP then
    queue[front_tag].complete := true;
  end;
  if color_done then
    queue[issued[OldestWith(COLOR, AT_BACK_END)].tag].complete := true;
  end;
  if mem_done > 0 then
    i := OldestWith(MEM, AT_BACK_END);
    queue[issued[i].tag].complete := true;
    if mem_done = 2 then
      queue[issued[i].tag].failed := true;
    end;
  end;

  -- allocation writes the tail entry
  if grant then
    new_tag := tail;
    queue[tail].kind := kind;
    queue[tail].failed := kind = DROP;
    queue[tail].wave := next_wave;
    queue[tail].complete := false;
    if kind = PARAM then
      queue[tail].base := alloc_ptr;
      alloc_ptr := (alloc_ptr + Entries(size)) % RING;
    else
      queue[tail].base := 0;
    end;
    tail := (tail + 1) % QUEUE;
  end;
  if pop then
    undefine queue[head];
    head := (head + 1) % QUEUE;
  end;
  open_count := open_count + (grant ? 1 : 0) - (pop ? 1 : 0);

  -- credits registered at the port are added one edge later
  next_free := free + credit_reg;
  if grant & kind = PARAM then
    next_free := next_free - Entries(size);
  end;
  assert next_free <= RING "credits beyond the ring size";
  free := next_free;
  credit_reg := credit;

  -- E1 state
  if grant then
    if leaves then
      front := IDLE;
      undefine front_kind;
      undefine front_size;
      undefine front_tag;
    else
      front := ISSUING;
      front_kind := kind;
      front_size := size;
      front_tag := new_tag;
    end;
  elsif present then
    front := WAITING;
    front_kind := kind;
    front_size := size;
  elsif leaves then
    front := IDLE;
    undefine front_kind;
    undefine front_size;
    undefine front_tag;
  end;

  if leaves then
    since_last := 0;
    ring_in_flight := leaving_ring;
  elsif since_last < FLIGHT then
    since_last := since_last + 1;
    if since_last = FLIGHT then
      ring_in_flight := false;
    end;
  end;


  -- Testbench side

  -- Pulses: ring_done at the E7 edge itself, col_done and mem_done one edge after the
  -- last word or B, drop_done at the edge the last beat leaves E1 (two after it was taken)
  if ring_done then
    Finish(ring_tag);
  end;
  if color_done then
    Finish(OldestWith(COLOR, AT_BACK_END));
    colors_at_back_end := colors_at_back_end - 1;
  end;
  if mem_done > 0 then
    i := OldestWith(MEM, AT_BACK_END);
    issued[i].failed := mem_done = 2;
    Finish(i);
    mems_at_back_end := mems_at_back_end - 1;
  end;

  -- the export at E1 passes its last pass on
  if leaves then
    for j: Tag do
      if j < issued_count & issued[j].tag = leaving_tag & issued[j].status = ISSUING_PASSES then
        switch issued[j].kind
          case PARAM: issued[j].status := FLYING;
          case COLOR: issued[j].status := AT_BACK_END; colors_at_back_end := colors_at_back_end + 1;
          case MEM: issued[j].status := AT_BACK_END; mems_at_back_end := mems_at_back_end + 1;
          case DROP: Finish(j);
        end;
      end;
    end;
  end;

  -- the done port, against the oldest export issued
  if pop then
    assert issued_count > 0 "done with no export open";
    assert done_kind = issued[0].kind & done_wave = issued[0].wave "done out of acceptance order";
    assert done_failed = (issued[0].kind = DROP | issued[0].failed) "done_error wrong";
    if issued[0].kind = PARAM then
      assert done_base = reader_next "done_base is not the next ring entry";
      reader_next := (reader_next + Entries(issued[0].size)) % RING;
      reader_held := reader_held + Entries(issued[0].size);
    else
      assert done_base = 0 "done_base of an export without ring space";
    end;
    for j: 0..QUEUE-2 do
      if j + 1 < issued_count then
        issued[j] := issued[j + 1];
      else
        undefine issued[j];
      end;
    end;
    undefine issued[QUEUE - 1];
    issued_count := issued_count - 1;
  end;

  if grant then
    issued[issued_count].tag := new_tag;
    issued[issued_count].kind := kind;
    issued[issued_count].size := size;
    issued[issued_count].wave := next_wave;
    issued[issued_count].status := ISSUING_PASSES;
    issued[issued_count].failed := false;
    issued_count := issued_count + 1;
    next_wave := !next_wave;
    if leaves then
      switch kind
        case PARAM: issued[issued_count - 1].status := FLYING;
        case COLOR: issued[issued_count - 1].status := AT_BACK_END; colors_at_back_end := colors_at_back_end + 1;
        case MEM: issued[issued_count - 1].status := AT_BACK_END; mems_at_back_end := mems_at_back_end + 1;
      end;
    end;
  end;

  reader_held := reader_held - credit;
end;
end;


rule "rst_n"
  true
==>
begin
  PowerOn();
end;


-- Checks

function Allocated(): EntryCount;
var n: EntryCount;
begin
  n := 0;
  for i: Tag do
    if i < issued_count & issued[i].kind = PARAM then
      n := n + Entries(issued[i].size);
    end;
  end;
  return n;
end;

invariant "ring entries are free, returning, read or allocated, exactly once each"
  free + credit_reg + reader_held + Allocated() = RING;

invariant "allocation pointer follows the oldest unread entry"
  (reader_next + Allocated()) % RING = alloc_ptr;

invariant "open count matches the testbench"
  open_count = issued_count;

invariant "the 33rd export waits"
  open_count <= QUEUE;
