-- SIZES

const
  PIECES: 3;
  TAGS: 3;
  SLOTS: 2;
  MAX_BEATS: 2;                          -- beats in one piece
  REQUEST_BEATS: PIECES * MAX_BEATS;

  -- Timeout notices and error status from the completer.
  FAILURES: true;

  -- Each rule below can be turned off to reproduce its counterexample.
  RESERVE_BY_POSITION: true;
  HOLD_SLOT_UNTIL_EMPTY: true;
  FREE_AFTER_LAST_BEAT: true;
  CA_AFTER_RELEASED: true;
  RETIRE_QUARANTINE: true;
  LENGTH_IN_FLOPS: true;

-- TYPES

type
  TagId: scalarset(TAGS);
  SlotId: scalarset(SLOTS);
  PieceId: 0..PIECES-1;
  PieceBeats: 1..MAX_BEATS;
  BeatIndex: 0..MAX_BEATS-1;
  BeatCount: 0..MAX_BEATS;
  Position: 0..REQUEST_BEATS;

  ParentPhase: enum { PARENT_FREE, PARENT_ACTIVE, PARENT_FAILED };
  TagPhase: enum { TAG_FREE, TAG_LIVE, TAG_RETIRED };

  Parent: record
    phase: ParentPhase;
    beats: array [PieceId] of PieceBeats;
    arrived: array [PieceId] of BeatCount;
    reserved_piece: array [PieceId] of boolean;
    issued: 0..PIECES;
    cancelled: boolean;
    expected: Position;                  -- every beat below it is released
    left: Position;                      -- beats that have reached the port
    length_known: boolean;
    ca_sent: boolean;
  end;

  TagEntry: record
    phase: TagPhase;
    generation_bit: boolean;
    piece: PieceId;
    beats: PieceBeats;
    received: BeatCount;
    noticed: boolean;                    -- the tracker has sent its notice
  end;

  Flight: record                         -- completions the fabric still holds
    pending: boolean;
    stale: boolean;                      -- issued for an earlier request
    beats: PieceBeats;
    next: BeatIndex;
  end;

  FabricTag: record
    current: Flight;
    late: Flight;                        -- after its tag was retired
  end;

  Slot: record
    full: boolean;
    stale: boolean;
    position: Position;
  end;

  Notice: record
    valid: boolean;
    tag: TagId;
    generation_bit: boolean;
  end;

  Requester: record
    busy: boolean;
    total: Position;
    received: Position;
  end;

-- STATE

var
  parent: Parent;
  reserved: 0..SLOTS;
  tags: array [TagId] of TagEntry;
  fabric: array [TagId] of FabricTag;
  buffer: array [SlotId] of Slot;
  notice: Notice;
  requester: Requester;

-- IDLE FIELDS

procedure ClearFlight(var flight: Flight);
begin
  flight.pending := false;
  undefine flight.stale;
  undefine flight.beats;
  undefine flight.next;
end;

procedure ClearSlot(var slot: Slot);
begin
  slot.full := false;
  undefine slot.stale;
  undefine slot.position;
end;

procedure ClearTag(var entry: TagEntry);
begin
  entry.phase := TAG_FREE;
  undefine entry.piece;
  undefine entry.beats;
  undefine entry.received;
  undefine entry.noticed;
end;

procedure ClearNotice();
begin
  notice.valid := false;
  undefine notice.tag;
  undefine notice.generation_bit;
end;

procedure ClearParent();
begin
  undefine parent;
  parent.phase := PARENT_FREE;
end;

procedure ClearRequester();
begin
  undefine requester;
  requester.busy := false;
end;

-- GEOMETRY

function PieceStart(piece: PieceId): Position;
var start: Position;
begin
  start := 0;
  for k: PieceId do
    if k < piece then
      start := start + parent.beats[k];
    end;
  end;
  return start;
end;

function RequestBeats(): Position;
begin
  return PieceStart(PIECES - 1) + parent.beats[PIECES - 1];
end;

function TagLive(): boolean;
begin
  return exists t: TagId do tags[t].phase = TAG_LIVE endexists;
end;

-- Piece 0 needs no reservation. The rejected rule exempted whichever piece was
-- first outstanding, so a piece issued after every earlier one had arrived.
function Exempt(piece: PieceId): boolean;
begin
  if RESERVE_BY_POSITION then
    return piece = 0;
  end;
  for k: PieceId do
    if k < piece & parent.arrived[k] < parent.beats[k] then
      return false;
    end;
  end;
  return true;
end;

-- PORT

procedure Deliver(stale: boolean; position: Position);
begin
  assert requester.busy "beat at the port with no request open";
  assert !stale "beat of an earlier request at the port";
  assert position = requester.received "beat out of address order at the port";
  requester.received := requester.received + 1;
  parent.left := parent.left + 1;
  if requester.received = requester.total then
    ClearRequester();
  end;
end;

procedure SendCa();
begin
  assert parent.length_known "CA without a byte count";
  assert requester.busy "CA with no request open";
  assert RequestBeats() - parent.expected = requester.total - requester.received
    "CA byte count differs from the bytes still owed";
  parent.ca_sent := true;
  ClearRequester();
end;

-- MERGE

procedure ReturnReservation();
begin
  assert reserved > 0 "reservation returned twice";
  reserved := reserved - 1;
end;

procedure Advance();
begin
  while exists s: SlotId do
          buffer[s].full & buffer[s].position = parent.expected
        endexists do
    parent.expected := parent.expected + 1;
  end;
end;

procedure Fail();
begin
  parent.phase := PARENT_FAILED;
  parent.cancelled := true;
  for s: SlotId do
    if buffer[s].full & buffer[s].position >= parent.expected then
      ClearSlot(buffer[s]);
      if HOLD_SLOT_UNTIL_EMPTY then
        ReturnReservation();
      end;
    end;
  end;
  if !CA_AFTER_RELEASED then
    SendCa();
  end;
end;

procedure Accept(stale: boolean; piece: PieceId; index: BeatIndex);
var position: Position;
    free: boolean;
begin
  assert !stale "completion of an earlier request taken for the current one";
  position := PieceStart(piece) + index;
  assert position >= parent.expected "beat below the next expected offset";

  if position = parent.expected & parent.left = parent.expected then
    Deliver(false, position);
    if parent.reserved_piece[piece] then
      ReturnReservation();
    end;
  else
    free := false;
    for s: SlotId do
      if !free & !buffer[s].full then
        free := true;
        buffer[s].full := true;
        buffer[s].stale := false;
        buffer[s].position := position;
      end;
    end;
    assert free "no free slot for a buffered beat";
    if !HOLD_SLOT_UNTIL_EMPTY & parent.reserved_piece[piece] then
      ReturnReservation();
    end;
  end;

  if position = parent.expected then
    parent.expected := parent.expected + 1;
    Advance();
  end;
end;

-- One beat or one error status for tag t, from its current or late flight.
procedure Complete(t: TagId; late: boolean; error_status: boolean);
var stale: boolean;
    index: BeatIndex;
    final: boolean;
    piece: PieceId;
begin
  if late then
    stale := fabric[t].late.stale;
    index := fabric[t].late.next;
    if error_status | fabric[t].late.next + 1 = fabric[t].late.beats then
      ClearFlight(fabric[t].late);
    else
      fabric[t].late.next := fabric[t].late.next + 1;
    end;
  else
    stale := fabric[t].current.stale;
    index := fabric[t].current.next;
    if error_status | fabric[t].current.next + 1 = fabric[t].current.beats then
      ClearFlight(fabric[t].current);
    else
      fabric[t].current.next := fabric[t].current.next + 1;
    end;
  end;

  -- free or retired tag: dropped and counted
  if tags[t].phase != TAG_LIVE then
    return;
  end;

  piece := tags[t].piece;
  assert index = tags[t].received "beat out of order for its tag";
  tags[t].received := tags[t].received + 1;
  final := error_status | tags[t].received = tags[t].beats;

  -- without the length in flops, only piece 0's tag entry carries it
  if piece = 0 then
    parent.length_known := true;
  end;

  if parent.phase = PARENT_ACTIVE then
    if error_status then
      Fail();
    else
      parent.arrived[piece] := parent.arrived[piece] + 1;
      Accept(stale, piece, index);
    end;
  end;

  if final then
    ClearTag(tags[t]);
  end;
end;

-- START

startstate "idle"
begin
  ClearParent();
  reserved := 0;
  for t: TagId do
    ClearTag(tags[t]);
    tags[t].generation_bit := false;
    ClearFlight(fabric[t].current);
    ClearFlight(fabric[t].late);
  end;
  for s: SlotId do
    ClearSlot(buffer[s]);
  end;
  ClearNotice();
  ClearRequester();
end;

-- REQUESTER

ruleset first: PieceBeats; second: PieceBeats; third: PieceBeats do
  rule "read request"
    !requester.busy & parent.phase = PARENT_FREE
  ==>
  begin
    parent.phase := PARENT_ACTIVE;
    parent.beats[0] := first;
    parent.beats[1] := second;
    parent.beats[2] := third;
    for k: PieceId do
      parent.arrived[k] := 0;
      parent.reserved_piece[k] := false;
    end;
    parent.issued := 0;
    parent.cancelled := false;
    parent.expected := 0;
    parent.left := 0;
    parent.length_known := LENGTH_IN_FLOPS;
    parent.ca_sent := false;
    requester.busy := true;
    requester.total := first + second + third;
    requester.received := 0;
  end;
end;

-- STEERING

ruleset t: TagId do
  -- A notice reaches the slice before its tag is allocated twice more, which
  -- is all that the one-bit generation can tell apart.
  rule "issue piece"
    parent.phase = PARENT_ACTIVE & !parent.cancelled & parent.issued < PIECES &
    tags[t].phase = TAG_FREE &
    !(notice.valid & notice.tag = t & notice.generation_bit != tags[t].generation_bit) &
    (Exempt(parent.issued) | reserved + parent.beats[parent.issued] <= SLOTS)
  ==>
  var piece: PieceId;
  begin
    piece := parent.issued;
    if !Exempt(piece) then
      reserved := reserved + parent.beats[piece];
      parent.reserved_piece[piece] := true;
    end;
    tags[t].phase := TAG_LIVE;
    tags[t].generation_bit := !tags[t].generation_bit;
    tags[t].piece := piece;
    tags[t].beats := parent.beats[piece];
    tags[t].received := 0;
    tags[t].noticed := false;
    assert !fabric[t].current.pending "tag issued while the fabric holds a flight for it";
    fabric[t].current.pending := true;
    fabric[t].current.stale := false;
    fabric[t].current.beats := parent.beats[piece];
    fabric[t].current.next := 0;
    parent.issued := parent.issued + 1;
  end;
end;

-- FABRIC

ruleset t: TagId; error_status: boolean do
  rule "completion"
    fabric[t].current.pending & (FAILURES | !error_status)
  ==>
  begin
    Complete(t, false, error_status);
  end;

  rule "late completion"
    fabric[t].late.pending & !error_status
  ==>
  begin
    Complete(t, true, false);
  end;
end;

-- RELEASE

ruleset s: SlotId do
  rule "drain"
    parent.phase != PARENT_FREE & buffer[s].full &
    buffer[s].position = parent.left & parent.left < parent.expected
  ==>
  begin
    Deliver(buffer[s].stale, buffer[s].position);
    ClearSlot(buffer[s]);
    if HOLD_SLOT_UNTIL_EMPTY then
      ReturnReservation();
    end;
  end;
end;

rule "send CA"
  parent.phase = PARENT_FAILED & !parent.ca_sent & parent.left = parent.expected
==>
begin
  SendCa();
end;

rule "free parent"
  parent.phase != PARENT_FREE &
  (parent.issued = PIECES | parent.cancelled) & !TagLive() &
  (!FREE_AFTER_LAST_BEAT |
   (parent.phase = PARENT_ACTIVE & parent.left = RequestBeats()) |
   (parent.phase = PARENT_FAILED & parent.ca_sent))
==>
begin
  for k: PieceId do
    if parent.reserved_piece[k] & parent.arrived[k] < parent.beats[k] then
      reserved := reserved - (parent.beats[k] - parent.arrived[k]);
    end;
  end;
  ClearParent();

  -- whatever is still in flight or buffered now belongs to no request
  for t: TagId do
    if fabric[t].current.pending then
      fabric[t].current.stale := true;
    end;
    if fabric[t].late.pending then
      fabric[t].late.stale := true;
    end;
  end;
  for s: SlotId do
    if buffer[s].full then
      buffer[s].stale := true;
    end;
  end;
end;

-- TIMEOUT TRACKER

ruleset t: TagId do
  rule "timeout notice"
    FAILURES & !notice.valid & tags[t].phase = TAG_LIVE & !tags[t].noticed
  ==>
  begin
    notice.valid := true;
    notice.tag := t;
    notice.generation_bit := tags[t].generation_bit;
    tags[t].noticed := true;
  end;

  -- The tracker frees a retired tag one timeout period after its notice. By
  -- then the fabric has delivered or dropped every completion for it.
  rule "tracker frees tag"
    tags[t].phase = TAG_RETIRED & !fabric[t].late.pending
  ==>
  begin
    ClearTag(tags[t]);
  end;
end;

rule "notice arrives"
  notice.valid
==>
var t: TagId;
begin
  t := notice.tag;
  assert !(tags[t].phase = TAG_RETIRED & tags[t].generation_bit = notice.generation_bit)
    "second notice for a retired tag";
  if tags[t].phase = TAG_LIVE & tags[t].generation_bit = notice.generation_bit then
    tags[t].phase := TAG_RETIRED;
    assert !fabric[t].late.pending "two late flights for one tag";
    fabric[t].late := fabric[t].current;
    ClearFlight(fabric[t].current);
    if tags[t].piece = 0 then
      parent.length_known := true;
    end;
    if parent.phase = PARENT_ACTIVE then
      Fail();
    end;
    if !RETIRE_QUARANTINE then
      ClearTag(tags[t]);
    end;
  end;
  ClearNotice();
end;

-- PROPERTIES

liveness "every request completes"
  !requester.busy;
