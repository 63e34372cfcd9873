-- SIZES

const
  PARENTS: 2;
  PIECES: 3;
  MAX_BEATS: 5;                          -- beats in one request
  REQUESTS: 1;                           -- on parent 0, one after the other
  BANK_SLOTS: 3;
  SLOTS: 2 * BANK_SLOTS;

  -- Each rule below can be turned off to reproduce its counterexample.
  FORWARD_RECORD: true;
  FORWARD_WRITTEN: true;
  BUFFER_BEHIND_DUE: true;
  MATCH_PARENT: true;

-- TYPES

type
  ParentId: 0..PARENTS-1;
  Position: 0..MAX_BEATS;
  BeatPosition: 0..MAX_BEATS-1;
  PieceId: 0..PIECES-1;
  BeatCount: 0..2;
  RequestCount: 0..REQUESTS;
  BankId: 0..1;
  SlotIndex: 0..BANK_SLOTS-1;
  Positions: array [BeatPosition] of boolean;

  Beat: record
    valid: boolean;
    parent: ParentId;
    position: BeatPosition;
  end;

  Word: record                           -- parent-state word
    known: boolean;                      -- false after a read that met a write
    expected: Position;
    buffered: Positions;                 -- record of buffered beats not yet due
  end;

  Stage4: record
    beat: Beat;
    read: Word;
  end;

  Stage5: record
    beat: Beat;
    write: boolean;                      -- buffer write, else bypass
    update: Word;
  end;

  Written: record                        -- update written at the last edge
    valid: boolean;
    parent: ParentId;
    word: Word;
  end;

  Slot: record
    full: boolean;
    parent: ParentId;
    position: BeatPosition;
  end;

  ParentFlops: record
    allocated: boolean;
    started: RequestCount;
    sent: array [PieceId] of BeatCount;
    issued: 0..PIECES;
    new: boolean;
    drain_next: Position;
    drain_end: Position;
    record_flops: Positions;             -- only when the record is not forwarded
    -- model only
    seen: Positions;
    left: Position;
    port_next: Position;
    completed: RequestCount;
  end;

-- STATE

var
  parents: array [ParentId] of ParentFlops;
  memory: array [ParentId] of Word;
  stage2: Beat;
  stage3: Beat;
  stage4: Stage4;
  stage5: Stage5;
  written: Written;
  buffer: array [BankId] of array [SlotIndex] of Slot;
  reading: Beat;
  out: Beat;
  reserved: 0..SLOTS;
  yielded: boolean;                      -- model only, last cycle

-- IDLE FIELDS

procedure ClearBeat(var beat: Beat);
begin
  beat.valid := false;
  undefine beat.parent;
  undefine beat.position;
end;

procedure ClearWord(var word: Word);
begin
  undefine word;
  word.known := false;
end;

procedure ClearSlot(var slot: Slot);
begin
  slot.full := false;
  undefine slot.parent;
  undefine slot.position;
end;

-- GEOMETRY

-- Parent 0 reads five beats in pieces of 1, 2 and 2, parent 1 three beats in
-- pieces of 1 and 2. Their reservations (4 and 2) fill the six slots.
function PieceBeats(parent: ParentId; piece: PieceId): BeatCount;
begin
  if piece = 0 then return 1; end;
  if parent = 1 & piece = 2 then return 0; end;
  return 2;
end;

function PieceFirst(parent: ParentId; piece: PieceId): BeatPosition;
begin
  if piece = 0 then return 0; end;
  if piece = 1 then return 1; end;
  return 1 + PieceBeats(parent, 1);
end;

function RequestBeats(parent: ParentId): Position;
begin
  return PieceBeats(parent, 0) + PieceBeats(parent, 1) + PieceBeats(parent, 2);
end;

function Requests(parent: ParentId): RequestCount;
begin
  if parent = 0 then return REQUESTS; end;
  return 1;
end;

function Expected(positions: Positions): Position;
var position: Position;
begin
  position := 0;
  while position < MAX_BEATS & positions[position] do
    position := position + 1;
  end;
  return position;
end;

function Due(parent: ParentId): boolean;
begin
  return parents[parent].drain_next != parents[parent].drain_end;
end;

function FreeSlots(bank: BankId): 0..BANK_SLOTS;
var count: 0..BANK_SLOTS;
begin
  count := 0;
  for s: SlotIndex do
    if !buffer[bank][s].full then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Due beat of a parent that is already in the buffer and can be read.
function Readable(parent: ParentId): boolean;
begin
  return Due(parent) &
    exists b: BankId do exists s: SlotIndex do
      buffer[b][s].full & buffer[b][s].parent = parent &
      buffer[b][s].position = parents[parent].drain_next
    endexists endexists;
end;

procedure WriteSlot(bank: BankId; beat: Beat);
var done: boolean;
begin
  done := false;
  for s: SlotIndex do
    if !done & !buffer[bank][s].full then
      buffer[bank][s].full := true;
      buffer[bank][s].parent := beat.parent;
      buffer[bank][s].position := beat.position;
      done := true;
    end;
  end;
  assert done "buffer write found no free slot in its bank";
end;

-- START

startstate "reset"
begin
  for p: ParentId do
    undefine parents[p];
    parents[p].allocated := false;
    parents[p].started := 0;
    parents[p].port_next := 0;
    parents[p].completed := 0;
    parents[p].new := false;
    parents[p].drain_next := 0;
    parents[p].drain_end := 0;
    for q: BeatPosition do
      parents[p].record_flops[q] := false;
    end;
    ClearWord(memory[p]);
  end;
  ClearBeat(stage2);
  ClearBeat(stage3);
  ClearBeat(stage4.beat);
  ClearWord(stage4.read);
  ClearBeat(stage5.beat);
  undefine stage5.write;
  ClearWord(stage5.update);
  written.valid := false;
  undefine written.parent;
  ClearWord(written.word);
  for b: BankId do
    for s: SlotIndex do
      ClearSlot(buffer[b][s]);
    end;
  end;
  ClearBeat(reading);
  ClearBeat(out);
  reserved := 0;
  yielded := false;
end;

-- ALLOCATION

-- A parent is free once every beat of its request has left the release stage.
ruleset p: ParentId do
  rule "allocate parent"
    !parents[p].allocated & parents[p].started < Requests(p)
  ==>
  begin
    parents[p].allocated := true;
    parents[p].started := parents[p].started + 1;
    for k: PieceId do
      parents[p].sent[k] := 0;
    end;
    parents[p].issued := 1;
    parents[p].new := true;
    for q: BeatPosition do
      parents[p].seen[q] := false;
    end;
    parents[p].left := 0;
  end;
end;

-- STEERING

-- Every piece but piece 0 is issued once its beats are reserved. A beat
-- returns its unit when it bypasses or when its slot empties.
ruleset p: ParentId do
  rule "issue piece"
    parents[p].allocated & parents[p].issued < PIECES &
    reserved + PieceBeats(p, parents[p].issued) <= SLOTS
  ==>
  begin
    reserved := reserved + PieceBeats(p, parents[p].issued);
    parents[p].issued := parents[p].issued + 1;
  end;
end;

-- CYCLE

ruleset arrival_parent: ParentId; arrival_piece: PieceId; idle: boolean; drain_first: ParentId do
  rule "clock"
    (idle & arrival_parent = 0 & arrival_piece = 0) |
    (!idle & parents[arrival_parent].allocated & arrival_piece < parents[arrival_parent].issued &
     parents[arrival_parent].sent[arrival_piece] < PieceBeats(arrival_parent, arrival_piece))
  ==>
  var
    parent: ParentId;
    word: Word;
    update: Word;
    due: boolean;
    bypass: boolean;
    position: BeatPosition;
    read: boolean;
    read_parent: ParentId;
    read_bank: BankId;
    read_slot: SlotIndex;
    write_bank: BankId;
    next_reading: Beat;
    next_out: Beat;
    next_stage2: Beat;
    next_stage4: Stage4;
    next_stage5: Stage5;
    next_written: Written;
    next_parents: array [ParentId] of ParentFlops;
  begin
    next_parents := parents;

    -- PORT
    if out.valid then
      alias flops: next_parents[out.parent] do
        assert out.position = flops.port_next "beat out of address order at the port";
        if flops.port_next + 1 = RequestBeats(out.parent) then
          flops.port_next := 0;
          flops.completed := flops.completed + 1;
        else
          flops.port_next := flops.port_next + 1;
        end;
      end;
    end;

    -- STAGE 4: COMPARE AND UPDATE
    bypass := false;
    ClearBeat(next_stage5.beat);
    undefine next_stage5.write;
    ClearWord(next_stage5.update);
    if stage4.beat.valid then
      parent := stage4.beat.parent;
      due := Due(parent);

      -- newest of the flag, the update being written, the one just written and the macro
      if parents[parent].new then
        word.known := true;
        word.expected := 0;
        for q: BeatPosition do
          word.buffered[q] := false;
        end;
      elsif stage5.beat.valid & (stage5.beat.parent = parent | !MATCH_PARENT) then
        word := stage5.update;
      elsif FORWARD_WRITTEN & written.valid & (written.parent = parent | !MATCH_PARENT) then
        word := written.word;
      else
        word := stage4.read;
      end;
      assert word.known "parent state taken from a read that met a write";
      if !FORWARD_RECORD & !parents[parent].new then
        word.buffered := parents[parent].record_flops;
      end;
      assert word.expected = Expected(parents[parent].seen)
        "next expected offset differs from the beats seen";

      position := stage4.beat.position;
      assert position >= word.expected "beat below the next expected offset";
      update := word;
      bypass := position = word.expected & !(due & BUFFER_BEHIND_DUE);
      if position = word.expected then
        update.expected := position + 1;
        while update.expected < MAX_BEATS & update.buffered[update.expected] do
          update.buffered[update.expected] := false;
          update.expected := update.expected + 1;
        end;
        if !FORWARD_RECORD then
          next_parents[parent].record_flops := update.buffered;
        end;

        -- hand-off to the release engine
        if !bypass | update.expected > position + 1 then
          if !due then
            next_parents[parent].drain_next := position + 1;
          end;
          next_parents[parent].drain_end := update.expected;
        end;
      elsif FORWARD_RECORD then
        update.buffered[position] := true;
      end;
      next_parents[parent].seen[position] := true;
      next_parents[parent].new := false;

      next_stage5.beat := stage4.beat;
      next_stage5.write := !bypass;
      next_stage5.update := update;
    end;

    -- STAGE 5: RELEASE READ
    -- A read is launched only when no bypass beat will want the release
    -- output in the cycle its data arrives.
    read := false;
    if !bypass then
      for p: ParentId do
        if Readable(p) & (!read | p = drain_first) then
          read := true;
          read_parent := p;
        end;
      end;
    end;
    if read then
      for b: BankId do
        for s: SlotIndex do
          if buffer[b][s].full & buffer[b][s].parent = read_parent &
             buffer[b][s].position = parents[read_parent].drain_next then
            read_bank := b;
            read_slot := s;
          end;
        end;
      end;
    end;

    -- STAGE 5: BUFFER WRITE
    yielded := false;
    -- The write takes the bank not being read. When that bank is full the
    -- read yields for a cycle and the write takes the bank it would have read.
    if stage5.beat.valid & stage5.write then
      if read then
        write_bank := 1 - read_bank;
        if FreeSlots(write_bank) = 0 then
          read := false;
          yielded := true;
          write_bank := read_bank;
        end;
      elsif FreeSlots(1) > FreeSlots(0) then
        write_bank := 1;
      else
        write_bank := 0;
      end;
    end;

    ClearBeat(next_reading);
    if read then
      next_reading.valid := true;
      next_reading.parent := read_parent;
      next_reading.position := buffer[read_bank][read_slot].position;
      ClearSlot(buffer[read_bank][read_slot]);
      reserved := reserved - 1;
      next_parents[read_parent].drain_next := parents[read_parent].drain_next + 1;
    end;

    if stage5.beat.valid & stage5.write then
      WriteSlot(write_bank, stage5.beat);
      if !FORWARD_RECORD & stage5.beat.position > stage5.update.expected then
        next_parents[stage5.beat.parent].record_flops[stage5.beat.position] := true;
      end;
    end;

    -- RELEASE OUTPUT
    ClearBeat(next_out);
    if stage5.beat.valid & !stage5.write then
      next_out := stage5.beat;
      if stage5.beat.position > 0 then
        reserved := reserved - 1;
      end;
    end;
    if reading.valid then
      assert !next_out.valid "bypass beat and drained beat meet at the release output";
      next_out := reading;
    end;
    if next_out.valid then
      alias flops: next_parents[next_out.parent] do
        flops.left := flops.left + 1;
        if flops.left = RequestBeats(next_out.parent) then
          assert flops.drain_next = flops.drain_end "parent freed with beats still due";
          flops.allocated := false;
          undefine flops.sent;
          undefine flops.issued;
          undefine flops.seen;
          undefine flops.left;
          flops.new := false;

          -- Equal pointers mean that nothing is due. The hardware keeps their
          -- values, the model sets both to zero to merge states.
          flops.drain_next := 0;
          flops.drain_end := 0;
        end;
      end;
    end;

    -- STAGE 3: PARENT-STATE READ, WRITE AT THE SAME EDGE
    next_stage4.beat := stage3;
    ClearWord(next_stage4.read);
    if stage3.valid & !(stage5.beat.valid & stage5.beat.parent = stage3.parent) then
      next_stage4.read := memory[stage3.parent];
    end;
    next_written.valid := false;
    undefine next_written.parent;
    ClearWord(next_written.word);
    if stage5.beat.valid then
      memory[stage5.beat.parent] := stage5.update;
      next_written.valid := true;
      next_written.parent := stage5.beat.parent;
      next_written.word := stage5.update;
    end;

    -- STAGE 2: FABRIC BEAT IN
    ClearBeat(next_stage2);
    if !idle then
      alias flops: next_parents[arrival_parent] do
        next_stage2.valid := true;
        next_stage2.parent := arrival_parent;
        next_stage2.position := PieceFirst(arrival_parent, arrival_piece) + flops.sent[arrival_piece];
        flops.sent[arrival_piece] := flops.sent[arrival_piece] + 1;
      end;
    end;

    -- EDGE
    parents := next_parents;
    out := next_out;
    reading := next_reading;
    stage5 := next_stage5;
    stage4 := next_stage4;
    stage3 := stage2;
    stage2 := next_stage2;
    written := next_written;
  end;
end;

-- PROPERTIES

liveness "every beat leaves"
  forall p: ParentId do
    parents[p].completed = Requests(p)
  endforall;

-- Piece 1 is being written into the buffer while the beat that closes the gap
-- before it is compared.
cover "beat written as the gap before it closes"
  stage4.beat.valid & stage5.beat.valid & stage5.write &
  stage5.beat.parent = stage4.beat.parent &
  stage5.beat.position > stage4.beat.position &
  stage4.beat.position = Expected(parents[stage4.beat.parent].seen);

-- Two slots a bank never need a yield: the reservation would have to hold
-- more beats than the buffer has.
cover "read yields to a write"
  yielded | BANK_SLOTS < 3;
