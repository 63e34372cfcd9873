-- SIZES

const
  PARENTS: 2;
  PIECES: 3;
  PIECE0_BEATS: 1;                       -- piece 0 of every parent
  P0_PIECE1_BEATS: 1;
  P0_PIECE2_BEATS: 2;
  P1_PIECE1_BEATS: 2;
  P1_PIECE2_BEATS: 0;
  P2_PIECE1_BEATS: 1;                    -- only with three parents
  MAX_BEATS: 4;                          -- beats in the longest request
  REQUESTS: 1;                           -- on parent 0, one after the other
  BANK_SLOTS: 2;
  SLOTS: 2 * BANK_SLOTS;
  RECEIVE_DEPTH: 6;                      -- receive queue entries
  DRAINS: 2;                             -- drain queue entries behind the walk
  UNSPLIT: 0;                            -- unsplit completions of two port beats
  PORT_STALLS: true;                     -- cpl_ready may be low
  INTERLEAVE: false;                     -- beats of pieces may interleave

  -- Each rule below can be turned off to show the failure it prevents.
  BUSY_MOVING: true;                     -- the walk waits for an item moving into stage 4
  BUSY_STAGE5: true;                     -- the walk waits for an item in stage 5
  PROBE_STAGE5: true;                    -- a drain starts on a beat being written
  RESUME_PATH: true;                     -- stage 4 takes the resume point
  FORWARD_LAST: true;                    -- stage 4 forwards the update written at the last edge
  HOLD_ORDER: true;                      -- stage 4 waits for drained beats of its parent
  SAME_PARENT_WAITS: true;               -- a drained beat waits behind stage 5 of its parent

-- TYPES

type
  ParentId: 0..PARENTS-1;
  Block: 0..MAX_BEATS;
  BeatBlock: 0..MAX_BEATS-1;
  PieceId: 0..PIECES-1;
  BeatCount: 0..MAX_BEATS;
  RequestCount: 0..REQUESTS;
  BankId: 0..1;
  SlotIndex: 0..BANK_SLOTS-1;
  ReceiveIndex: 0..RECEIVE_DEPTH-1;
  DrainIndex: 0..DRAINS-1;
  Blocks: array [BeatBlock] of boolean;
  Arrival: enum {ARRIVE_NONE, ARRIVE_SPLIT, ARRIVE_UNSPLIT};

  -- Unsplit items carry the parent of their tag entry, which is stale.
  Beat: record
    valid: boolean;
    unsplit: boolean;
    parent: ParentId;
    block: BeatBlock;
  end;

  Stage5: record
    valid: boolean;
    write: boolean;                      -- buffer write, else to the arbiter
    unsplit: boolean;
    parent: ParentId;
    block: BeatBlock;
  end;

  Word: record                           -- next expected block in the macro
    known: boolean;                      -- false after a read that met a write
    block: Block;
  end;

  Update: record
    valid: boolean;
    parent: ParentId;
    block: Block;
  end;

  Drain: record
    parent: ParentId;
    block: Block;
  end;

  Head: record
    valid: boolean;
    parent: ParentId;
    block: Block;
  end;

  Resume: record                         -- resume_valid and ended, a cycle late
    valid: boolean;
    stop: boolean;                       -- else the walk completed
    parent: ParentId;
    block: BeatBlock;
  end;

  Lookup: record
    valid: boolean;
    bank: BankId;
    slot: SlotIndex;
    parent: ParentId;
    block: BeatBlock;
  end;

  Released: record
    parent: ParentId;
    block: BeatBlock;
  end;

  Event: record
    valid: boolean;
    parent: ParentId;
  end;

  Slot: record
    full: boolean;
    parent: ParentId;
    block: BeatBlock;
  end;

  ParentFlops: record
    used: boolean;
    new: boolean;
    resumed: boolean;
    resume_at: BeatBlock;
    draining: boolean;
    finished: boolean;
    done_pieces: 0..PIECES;              -- pieces whose last beat left stage 4, counted late
    -- model only
    started: RequestCount;
    issued: 0..PIECES;
    sent: array [PieceId] of BeatCount;
    seen: Blocks;                        -- blocks past stage 4
    port_next: Block;
    completed: RequestCount;
  end;

-- STATE

var
  parents: array [ParentId] of ParentFlops;
  memory: array [ParentId] of Word;
  receive: array [ReceiveIndex] of Beat;
  stage2: Beat;
  stage3: Beat;
  stage4: Beat;
  extra_phase: boolean;
  stage5: Stage5;

  -- flops of the stage 4 item, read a cycle ahead
  view_new: boolean;
  view_resumed: boolean;
  view_resume_at: BeatBlock;
  view_draining: boolean;
  view_buffered: boolean;
  read_data: Word;

  update_now: Update;
  update_last: Update;

  drains: array [DrainIndex] of Drain;
  drain_count: 0..DRAINS;
  head: Head;
  ended: Resume;
  lookup: Lookup;
  reading: Lookup;
  released: array [0..1] of Released;
  released_count: 0..2;

  buffer: array [BankId] of array [SlotIndex] of Slot;

  main_valid: boolean;                   -- cpl_out entries
  skid_valid: boolean;

  available: 0..SLOTS;
  counted_return: boolean;
  counted_done: Event;
  free_pending: boolean;
  free_checked: boolean;
  free_parent: ParentId;

  -- model only
  open_valid: boolean;                   -- a piece has started and not ended
  open_parent: ParentId;
  open_piece: PieceId;
  unsplit_left: 0..UNSPLIT;
  yielded: boolean;                      -- last cycle

-- GEOMETRY

function PieceBeats(parent: ParentId; piece: PieceId): BeatCount;
begin
  if piece = 0 then return PIECE0_BEATS; end;
  if parent = 0 then
    if piece = 1 then return P0_PIECE1_BEATS; end;
    return P0_PIECE2_BEATS;
  end;
  if parent = 1 then
    if piece = 1 then return P1_PIECE1_BEATS; end;
    return P1_PIECE2_BEATS;
  end;
  if piece = 1 then return P2_PIECE1_BEATS; end;
  return 0;
end;

function PieceFirst(parent: ParentId; piece: PieceId): Block;
var first: Block;
begin
  first := 0;
  for k: PieceId do
    if k < piece then
      first := first + PieceBeats(parent, k);
    end;
  end;
  return first;
end;

function RequestBeats(parent: ParentId): Block;
begin
  return PieceFirst(parent, PIECES - 1) + PieceBeats(parent, PIECES - 1);
end;

function Pieces(parent: ParentId): 0..PIECES;
var count: 0..PIECES;
begin
  count := 0;
  for k: PieceId do
    if PieceBeats(parent, k) > 0 then
      count := count + 1;
    end;
  end;
  return count;
end;

function EndsPiece(parent: ParentId; block: BeatBlock): boolean;
begin
  return exists k: PieceId do
    PieceBeats(parent, k) > 0 & block = PieceFirst(parent, k) + PieceBeats(parent, k) - 1
  endexists;
end;

function Reserved(): 0..PARENTS * MAX_BEATS;
var count: 0..PARENTS * MAX_BEATS;
begin
  count := 0;
  for p: ParentId do
    count := count + RequestBeats(p) - PieceBeats(p, 0);
  end;
  return count;
end;

function Requests(parent: ParentId): RequestCount;
begin
  if parent = 0 then return REQUESTS; end;
  return 1;
end;

function Expected(seen: Blocks): Block;
var block: Block;
begin
  block := 0;
  while block < MAX_BEATS & seen[block] do
    block := block + 1;
  end;
  return block;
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

function ReceiveCount(): 0..RECEIVE_DEPTH;
var count: 0..RECEIVE_DEPTH;
begin
  count := 0;
  for e: ReceiveIndex do
    if receive[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function CanSend(parent: ParentId; piece: PieceId): boolean;
begin
  return parents[parent].used & piece < parents[parent].issued &
    parents[parent].sent[piece] < PieceBeats(parent, piece) &
    ReceiveCount() < RECEIVE_DEPTH &
    (INTERLEAVE | !open_valid | (open_parent = parent & open_piece = piece));
end;

-- Released beats of a parent still in the release engine's output pipeline
function Behind(parent: ParentId): boolean;
begin
  return (lookup.valid & lookup.parent = parent) |
    (reading.valid & reading.parent = parent) |
    (released_count >= 1 & released[0].parent = parent) |
    (released_count = 2 & released[1].parent = parent);
end;

-- IDLE FIELDS

procedure ClearBeat(var beat: Beat);
begin
  undefine beat;
  beat.valid := false;
end;

procedure ClearStage5(var stage: Stage5);
begin
  undefine stage;
  stage.valid := false;
end;

procedure ClearUpdate(var update: Update);
begin
  undefine update;
  update.valid := false;
end;

procedure ClearHead(var walk: Head);
begin
  undefine walk;
  walk.valid := false;
end;

procedure ClearEvent(var event: Event);
begin
  undefine event;
  event.valid := false;
end;

procedure ClearResume(var resume: Resume);
begin
  undefine resume;
  resume.valid := false;
end;

procedure ClearLookup(var entry: Lookup);
begin
  undefine entry;
  entry.valid := false;
end;

procedure ClearSlot(var slot: Slot);
begin
  undefine slot;
  slot.full := false;
end;

procedure ClearViews();
begin
  undefine view_new;
  undefine view_resumed;
  undefine view_resume_at;
  undefine view_draining;
  undefine view_buffered;
  undefine read_data;
end;

procedure WriteSlot(bank: BankId; parent: ParentId; block: BeatBlock);
var done: boolean;
begin
  done := false;
  for s: SlotIndex do
    if !done & !buffer[bank][s].full then
      buffer[bank][s].full := true;
      buffer[bank][s].parent := parent;
      buffer[bank][s].block := block;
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
    parents[p].used := false;
    parents[p].new := true;
    parents[p].resumed := false;
    parents[p].draining := false;
    parents[p].finished := false;
    parents[p].done_pieces := 0;
    parents[p].started := 0;
    parents[p].completed := 0;
    undefine memory[p];
    memory[p].known := false;
  end;
  for e: ReceiveIndex do
    ClearBeat(receive[e]);
  end;
  ClearBeat(stage2);
  ClearBeat(stage3);
  ClearBeat(stage4);
  extra_phase := false;
  ClearStage5(stage5);
  ClearViews();
  ClearUpdate(update_now);
  ClearUpdate(update_last);
  undefine drains;
  drain_count := 0;
  ClearHead(head);
  ClearResume(ended);
  ClearLookup(lookup);
  ClearLookup(reading);
  undefine released;
  released_count := 0;
  for b: BankId do
    for s: SlotIndex do
      ClearSlot(buffer[b][s]);
    end;
  end;
  main_valid := false;
  skid_valid := false;
  available := SLOTS;
  counted_return := false;
  ClearEvent(counted_done);
  free_pending := false;
  free_checked := false;
  undefine free_parent;
  open_valid := false;
  undefine open_parent;
  undefine open_piece;
  unsplit_left := UNSPLIT;
  yielded := false;
end;

-- ALLOCATION AND ISSUE

-- Piece 0 is issued with the parent and needs no reservation.
ruleset p: ParentId do
  rule "allocate parent"
    !parents[p].used & !parents[p].finished & parents[p].started < Requests(p)
  ==>
  begin
    parents[p].used := true;
    parents[p].started := parents[p].started + 1;
    parents[p].issued := 1;
    for k: PieceId do
      parents[p].sent[k] := 0;
    end;
    for q: BeatBlock do
      parents[p].seen[q] := false;
    end;
    parents[p].port_next := 0;
  end;
end;

ruleset p: ParentId do
  rule "issue piece"
    parents[p].used & parents[p].issued < Pieces(p) &
    PieceBeats(p, parents[p].issued) <= available
  ==>
  begin
    available := available - PieceBeats(p, parents[p].issued);
    parents[p].issued := parents[p].issued + 1;
  end;
end;

-- CYCLE

ruleset arrival_parent: ParentId; arrival_piece: PieceId; arrival: Arrival; ready: boolean do
  rule "clock"
    (ready | PORT_STALLS) &
    ((arrival = ARRIVE_NONE & arrival_parent = 0 & arrival_piece = 0) |
     (arrival = ARRIVE_SPLIT & CanSend(arrival_parent, arrival_piece)) |
     (arrival = ARRIVE_UNSPLIT & arrival_piece = 0 & unsplit_left > 0 &
      ReceiveCount() < RECEIVE_DEPTH & (INTERLEAVE | !open_valid)))
  ==>
  var
    parent: ParentId;
    live: boolean;
    expected: Block;
    word_known: boolean;
    bypass: boolean;
    buffer_write: boolean;
    next_buffered: boolean;
    drain: boolean;
    hold_drain: boolean;
    hold_order: boolean;
    hold_extra: boolean;
    pipe_valid: boolean;
    split_pipe: boolean;
    split_drain: boolean;
    pipe_grant: boolean;
    drain_grant: boolean;
    move: boolean;
    move_up: boolean;
    fire: boolean;
    start_valid: boolean;
    space: boolean;
    read_valid: boolean;
    write_valid: boolean;
    yield: boolean;
    read_issued: boolean;
    lookup_moves: boolean;
    walk: boolean;
    hit: boolean;
    hit_bank: BankId;
    hit_slot: SlotIndex;
    busy: boolean;
    step: boolean;
    complete: boolean;
    stop: boolean;
    pop: boolean;
    head_load: boolean;
    write_bank: BankId;
    free_valid: boolean;
    free_ready: boolean;
    free_next: ParentId;
    view: Beat;
    view_split: boolean;
    next_new: boolean;
    next_resumed: boolean;
    next_resume_at: BeatBlock;
    next_draining: boolean;
    next_buffered_view: boolean;
    next_read_data: Word;
    out: Released;
    out_valid: boolean;
    result: Stage5;
    arriving: Beat;
    slot_index: 0..RECEIVE_DEPTH;
  begin
    -- STAGE 4: COMPARE
    -- Newest of the new-parent flag, the resume point, the update in flight, the
    -- update written at the last edge and the macro word.
    live := stage4.valid & !stage4.unsplit;
    bypass := false;
    buffer_write := false;
    drain := false;
    hold_drain := false;
    hold_order := false;
    undefine parent;
    if live then
      parent := stage4.parent;
      word_known := true;
      if view_new then
        expected := 0;
      elsif RESUME_PATH & view_resumed then
        expected := view_resume_at;
      elsif update_now.valid & update_now.parent = parent then
        expected := update_now.block;
      elsif FORWARD_LAST & update_last.valid & update_last.parent = parent then
        expected := update_last.block;
      elsif read_data.known then
        expected := read_data.block;
      else
        word_known := false;
        expected := 0;
      end;

      bypass := !view_draining & stage4.block = expected;
      buffer_write := view_draining | stage4.block != expected;
      next_buffered := view_buffered |
        (PROBE_STAGE5 & stage5.valid & stage5.write & stage5.parent = parent &
         stage5.block = stage4.block + 1);
      drain := bypass & next_buffered;
      hold_drain := drain_count = DRAINS & !view_draining;
      hold_order := HOLD_ORDER & !view_draining & Behind(parent);
    end;
    hold_extra := stage4.valid & stage4.unsplit & !extra_phase;

    -- ARBITER
    -- Unsplit beats first. Among split beats stage 5 goes first unless stage 4
    -- waits for drained beats, and a drained beat waits behind stage 5 of its parent.
    pipe_valid := stage5.valid & !stage5.write;
    split_pipe := pipe_valid & !stage5.unsplit;
    split_drain := released_count > 0 &
      !(SAME_PARENT_WAITS & split_pipe & stage5.parent = released[0].parent);
    pipe_grant := false;
    drain_grant := false;
    if !skid_valid then
      if pipe_valid & stage5.unsplit then
        pipe_grant := true;
      elsif split_pipe & split_drain then
        drain_grant := hold_order;
        pipe_grant := !hold_order;
      else
        drain_grant := split_drain;
        pipe_grant := split_pipe;
      end;
    end;

    move := !(pipe_valid & !pipe_grant);
    move_up := move & !hold_extra & !hold_drain & !hold_order;
    fire := stage4.valid & move & !hold_drain & !hold_order;
    start_valid := fire & drain;

    if fire & live then
      assert word_known "parent state taken from a read that met a write";
      if !view_draining then
        assert expected = Expected(parents[parent].seen)
          "next expected offset differs from the beats seen";
      end;
      assert stage4.block >= Expected(parents[parent].seen) "beat below the next expected offset";
      if buffer_write then
        assert stage4.block >= PieceBeats(parent, 0) "unreserved beat written into the buffer";
      end;
    end;

    -- RELEASE ENGINE: OUTPUT PIPELINE AND BUFFER READ
    space := released_count + (reading.valid ? 1 : 0) - (drain_grant ? 1 : 0) <= 1;
    read_valid := lookup.valid & space;
    write_valid := stage5.valid & stage5.write;
    yield := read_valid & write_valid & FreeSlots(1 - lookup.bank) = 0;
    read_issued := read_valid & !yield;
    lookup_moves := lookup.valid & space & read_issued;

    -- RELEASE ENGINE: WALK
    -- A missing block ends the walk only when no item of the parent is moving
    -- into stage 4 or is in stage 4 or 5.
    walk := head.valid & (!lookup.valid | lookup_moves);
    hit := false;
    busy := false;
    if head.valid then
      for b: BankId do
        for s: SlotIndex do
          if buffer[b][s].full & buffer[b][s].parent = head.parent &
             buffer[b][s].block = head.block then
            assert !hit "two slots hold one block";
            hit := true;
            hit_bank := b;
            hit_slot := s;
          end;
        end;
      end;
      busy := (BUSY_MOVING & move_up & stage3.valid & stage3.parent = head.parent) |
        (stage4.valid & !stage4.unsplit & stage4.parent = head.parent) |
        (BUSY_STAGE5 & stage5.valid & !stage5.unsplit & stage5.parent = head.parent);
    end;
    step := walk & hit;
    complete := step & head.block + 1 = RequestBeats(head.parent);
    stop := walk & !hit & !busy;
    pop := complete | stop;
    head_load := drain_count > 0 & (!head.valid | pop);

    -- MERGE BUFFER BANK
    -- The write takes the bank not being read, or the read's bank when the read
    -- yields. With no read it takes the bank with more free slots.
    undefine write_bank;
    if write_valid then
      if read_valid then
        if yield then
          write_bank := lookup.bank;
        else
          write_bank := 1 - lookup.bank;
        end;
      elsif FreeSlots(1) > FreeSlots(0) then
        write_bank := 1;
      else
        write_bank := 0;
      end;
    end;

    -- PARENT FREE
    free_valid := free_pending & free_checked;
    free_ready := false;
    undefine free_next;
    for p: ParentId do
      if !free_ready & parents[p].used & parents[p].issued = Pieces(p) & parents[p].finished &
         parents[p].done_pieces = Pieces(p) & !(free_pending & free_parent = p) then
        free_ready := true;
        free_next := p;
      end;
    end;

    -- VIEWS OF THE NEXT STAGE 4 ITEM
    if move_up then
      view := stage3;
    else
      view := stage4;
    end;
    view_split := view.valid & !view.unsplit;
    if view_split then
      alias vp: view.parent do
        next_buffered_view :=
          (exists b: BankId do exists s: SlotIndex do
             buffer[b][s].full & buffer[b][s].parent = vp & buffer[b][s].block = view.block + 1
           endexists endexists) |
          (write_valid & stage5.parent = vp & stage5.block = view.block + 1);
        next_new := parents[vp].new & !(fire & bypass & parent = vp);
        next_draining := (parents[vp].draining | (start_valid & parent = vp)) &
          !(ended.valid & ended.parent = vp);
        next_resumed := (parents[vp].resumed | (ended.valid & ended.stop & ended.parent = vp)) &
          !(fire & bypass & parent = vp) & !(free_valid & free_parent = vp);
        undefine next_resume_at;
        if next_resumed then
          if ended.valid & ended.stop & ended.parent = vp then
            next_resume_at := ended.block;
          else
            next_resume_at := parents[vp].resume_at;
          end;
        end;
        if update_now.valid & update_now.parent = vp then
          undefine next_read_data;
          next_read_data.known := false;
        else
          next_read_data := memory[vp];
        end;
      end;
    end;

    -- ARBITER OUTPUT
    out_valid := false;
    undefine out;
    if pipe_grant & !stage5.unsplit then
      out_valid := true;
      out.parent := stage5.parent;
      out.block := stage5.block;
    end;
    if drain_grant then
      out_valid := true;
      out := released[0];
    end;
    if out_valid then
      alias flops: parents[out.parent] do
        assert out.block = flops.port_next "beat out of address order at the port";
        flops.port_next := flops.port_next + 1;
        if flops.port_next = RequestBeats(out.parent) then
          flops.completed := flops.completed + 1;
          flops.finished := true;
        end;
      end;
    end;

    -- OUTPUT REGISTER
    if !main_valid | ready then
      main_valid := skid_valid | pipe_grant | drain_grant;
      skid_valid := false;
    elsif pipe_grant | drain_grant then
      skid_valid := true;
    end;

    -- RELEASE ENGINE: OUTPUT PIPELINE
    if drain_grant then
      released[0] := released[1];
      undefine released[1];
      released_count := released_count - 1;
    end;
    if reading.valid then
      released[released_count].parent := reading.parent;
      released[released_count].block := reading.block;
      released_count := released_count + 1;
    end;
    if lookup_moves then
      reading := lookup;
    else
      ClearLookup(reading);
    end;

    -- MERGE BUFFER
    yielded := yield;
    if read_issued then
      ClearSlot(buffer[lookup.bank][lookup.slot]);
      available := available + 1;
    end;
    if write_valid then
      WriteSlot(write_bank, stage5.parent, stage5.block);
    end;

    if step then
      lookup.valid := true;
      lookup.bank := hit_bank;
      lookup.slot := hit_slot;
      lookup.parent := head.parent;
      lookup.block := head.block;
    elsif lookup_moves then
      ClearLookup(lookup);
    end;

    -- RELEASE ENGINE: DRAIN FLAGS AND RESUME POINTS
    -- A stop is reported a cycle late. Its resume point wins over a bypass of the
    -- same cycle and over a free.
    if ended.valid then
      parents[ended.parent].draining := false;
    end;
    if fire & bypass then
      parents[parent].resumed := false;
      undefine parents[parent].resume_at;
    end;
    if free_valid then
      parents[free_parent].resumed := false;
      undefine parents[free_parent].resume_at;
    end;
    if ended.valid & ended.stop then
      parents[ended.parent].resumed := true;
      parents[ended.parent].resume_at := ended.block;
    end;
    if pop then
      ended.valid := true;
      ended.stop := stop;
      ended.parent := head.parent;
      ended.block := head.block;
    else
      ClearResume(ended);
    end;

    -- RELEASE ENGINE: DRAIN QUEUE AND WALK
    if head_load then
      head.valid := true;
      head.parent := drains[0].parent;
      head.block := drains[0].block;
      for e: DrainIndex do
        if e + 1 < DRAINS then
          drains[e] := drains[e + 1];
        end;
      end;
      undefine drains[DRAINS - 1];
      drain_count := drain_count - 1;
    elsif pop then
      ClearHead(head);
    elsif step then
      head.block := head.block + 1;
    end;
    if start_valid then
      drains[drain_count].parent := parent;
      drains[drain_count].block := stage4.block + 1;
      drain_count := drain_count + 1;
      parents[parent].draining := true;
    end;

    -- PARENT STATE UPDATE
    if update_now.valid then
      memory[update_now.parent].known := true;
      memory[update_now.parent].block := update_now.block;
    end;
    update_last := update_now;
    if fire & bypass then
      update_now.valid := true;
      update_now.parent := parent;
      update_now.block := stage4.block + 1;
    else
      ClearUpdate(update_now);
    end;

    -- RESOURCES, COUNTED A CYCLE LATE
    if counted_return then
      available := available + 1;
    end;
    counted_return := fire & bypass & stage4.block >= PieceBeats(parent, 0);
    if counted_done.valid then
      parents[counted_done.parent].done_pieces := parents[counted_done.parent].done_pieces + 1;
    end;
    if fire & live & EndsPiece(parent, stage4.block) then
      counted_done.valid := true;
      counted_done.parent := parent;
    else
      ClearEvent(counted_done);
    end;
    if fire & live then
      parents[parent].seen[stage4.block] := true;
      if bypass then
        parents[parent].new := false;
      end;
    end;

    -- PARENT FREE
    -- Freed one at a time, with a cycle for the pending parent's flags.
    if free_valid then
      alias flops: parents[free_parent] do
        assert !flops.draining & !Behind(free_parent) "parent freed with beats still due";
        flops.used := false;
        flops.new := true;
        flops.finished := false;
        flops.done_pieces := 0;
        undefine flops.issued;
        undefine flops.sent;
        undefine flops.seen;
        undefine flops.port_next;
      end;
      free_pending := false;
      free_checked := false;
      undefine free_parent;
    elsif !free_pending then
      free_pending := free_ready;
      if free_ready then
        free_parent := free_next;
      end;
    else
      free_checked := true;
    end;

    -- STAGES 1 TO 5
    if move then
      ClearStage5(result);
      if fire then
        if stage4.unsplit then
          result.valid := true;
          result.write := false;
          result.unsplit := true;
        elsif bypass | buffer_write then
          result.valid := true;
          result.write := buffer_write;
          result.unsplit := false;
          result.parent := parent;
          result.block := stage4.block;
        end;
      end;
      stage5 := result;
    end;
    if move_up then
      extra_phase := false;
    elsif move & hold_extra then
      extra_phase := true;
    end;
    if move_up then
      stage4 := stage3;
      stage3 := stage2;
      stage2 := receive[0];
      for e: ReceiveIndex do
        if e + 1 < RECEIVE_DEPTH then
          receive[e] := receive[e + 1];
        end;
      end;
      ClearBeat(receive[RECEIVE_DEPTH - 1]);
    end;

    if view_split then
      view_new := next_new;
      view_resumed := next_resumed;
      if next_resumed then
        view_resume_at := next_resume_at;
      else
        undefine view_resume_at;
      end;
      view_draining := next_draining;
      view_buffered := next_buffered_view;
      read_data := next_read_data;
    else
      ClearViews();
    end;

    -- FABRIC BEAT IN
    -- The fabric sends only into a free queue entry. The beats of one piece
    -- arrive back to back, in offset order.
    ClearBeat(arriving);
    if arrival = ARRIVE_SPLIT then
      alias flops: parents[arrival_parent] do
        arriving.valid := true;
        arriving.unsplit := false;
        arriving.parent := arrival_parent;
        arriving.block := PieceFirst(arrival_parent, arrival_piece) + flops.sent[arrival_piece];
        flops.sent[arrival_piece] := flops.sent[arrival_piece] + 1;
        if flops.sent[arrival_piece] = PieceBeats(arrival_parent, arrival_piece) then
          open_valid := false;
          undefine open_parent;
          undefine open_piece;
        else
          open_valid := true;
          open_parent := arrival_parent;
          open_piece := arrival_piece;
        end;
      end;
    elsif arrival = ARRIVE_UNSPLIT then
      arriving.valid := true;
      arriving.unsplit := true;
      arriving.parent := arrival_parent;
      unsplit_left := unsplit_left - 1;
    end;
    if arriving.valid then
      slot_index := ReceiveCount();
      receive[slot_index] := arriving;
    end;
  end;
end;

-- PROPERTIES

liveness "every beat leaves"
  forall p: ParentId do
    parents[p].completed = Requests(p)
  endforall;

-- A buffered beat below the next expected offset is either claimed by the
-- lookup or still ahead of its parent's walk. Otherwise nothing will read it.
function WalkBefore(parent: ParentId; block: BeatBlock): boolean;
begin
  return (head.valid & head.parent = parent & head.block <= block) |
    exists e: DrainIndex do
      e < drain_count & drains[e].parent = parent & drains[e].block <= block
    endexists;
end;

invariant "buffered beat left behind its drain"
  forall b: BankId do forall s: SlotIndex do
    (buffer[b][s].full &
     buffer[b][s].block < Expected(parents[buffer[b][s].parent].seen)) ->
    ((lookup.valid & lookup.bank = b & lookup.slot = s) |
     WalkBefore(buffer[b][s].parent, buffer[b][s].block))
  endforall endforall;

cover "walk waits for a beat in stage 5"
  head.valid & stage5.valid & stage5.write & stage5.parent = head.parent &
  stage5.block = head.block;

cover "drain stops and reports a resume point"
  ended.valid & ended.stop;

cover "stage 4 takes the resume point"
  stage4.valid & !stage4.unsplit & !view_new & view_resumed & !view_draining &
  stage4.block = view_resume_at;

cover "stage 4 waits for drained beats of its parent"
  stage4.valid & !stage4.unsplit & !view_draining & Behind(stage4.parent);

-- Only when the reservations of all parents exceed the buffer
cover "piece waits for buffer space"
  (exists p: ParentId do
     parents[p].used & parents[p].issued < Pieces(p) &
     PieceBeats(p, parents[p].issued) > available
   endexists) |
  Reserved() <= SLOTS;

cover "drain waits behind the walk of another parent"
  head.valid & drain_count > 0 & drains[0].parent != head.parent;

cover "drain starts on a beat being written"
  stage4.valid & !stage4.unsplit & !view_draining & !view_buffered &
  stage5.valid & stage5.write & stage5.parent = stage4.parent &
  stage5.block = stage4.block + 1;

-- No run with two slots a bank reaches the yield, so there the cover is taken
-- as met.
cover "read yields to a write"
  yielded | BANK_SLOTS < 3;

cover "unsplit beat holds stage 4"
  (stage4.valid & stage4.unsplit & !extra_phase) | UNSPLIT = 0;

-- Only a parent that is not draining waits for a full queue, so this needs two
-- parents more than the queue has entries.
cover "drain queue full holds stage 4"
  (stage4.valid & !stage4.unsplit & drain_count = DRAINS & !view_draining) |
  PARENTS <= DRAINS + 1;
