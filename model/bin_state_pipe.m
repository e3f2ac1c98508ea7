-- ============================================================================
-- bin_state_pipe.m
-- Tile-state pipeline of one table, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  ROWS               : 2;
  HALF               : 2;
  DRAWS              : 2;
  INDEXES            : 1;
  MAX_COUNT          : 2;
  FIFO_DEPTH         : 3;
  QUEUE_DEPTH        : 3;
  READ_DEPTH         : 2;

  -- The table pops only while the chunk queue has a place for every
  -- operation that can still send a chunk, the one in the read stage too.
  ROOM_FOR_READ      : true;

  -- Reads in the read queue keep their place in the chunk queue.
  ROOM_FOR_WAITING   : true;

  -- The state macro is written from the write register one edge after the
  -- update, instead of at the same edge.
  LATE_WRITE         : false;

  -- The table issues no append and no sweep row in a cycle after which a
  -- half read would still wait, unless the update stage is empty.
  ISSUE_HOLD         : true;

  -- A single read left waiting holds the issue while the update stage holds
  -- a step. Set to false, only two waiting reads hold it.
  HOLD_BEHIND_UPDATE : true;

  -- A half read waits for a cycle in which the close stage writes no entry.
  READ_AFTER_WRITE   : true;

  -- Half reads are served in the order of their entry writes. Set to false,
  -- a read that has just waited for its write goes ahead of older reads.
  READ_ORDER         : true;

  -- Places at and above the half's entry count are sent invalid, whatever
  -- the list SRAMs hold.
  MASK_UNUSED        : true;

  -- The marker also waits until no half read is in the read queue.
  MARKER_AFTER_READS : true;

  SLOTS              : 2 * HALF;
  ADDRESSES          : 2 * ROWS;
  AHEAD              : FIFO_DEPTH + QUEUE_DEPTH + 2;
  EXPECT_DEPTH       : QUEUE_DEPTH + ROWS;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  RowId          : 0..ROWS-1;
  SlotId         : 0..SLOTS-1;
  PlaceId        : 0..HALF-1;
  PlaceCount     : 0..HALF;
  HalfId         : 0..1;
  Address        : 0..ADDRESSES-1;
  DrawId         : scalarset(DRAWS);
  IndexValue     : 0..INDEXES-1;
  Count          : 1..MAX_COUNT;
  FifoCount      : 0..FIFO_DEPTH;
  QueueCount     : 0..QUEUE_DEPTH;
  ReadCount      : 0..READ_DEPTH;
  ExpectCount    : 0..EXPECT_DEPTH;
  FrameAhead     : 0..AHEAD;
  Potential      : 0..255;
  PortUse        : array [0..HALF-1] of 0..2;

  -- Tile-state word. The run fields are undefined while no run is open.
  StateWord : record
    tail         : SlotId;
    open         : boolean;
    draw         : DrawId;
    next         : IndexValue;
    count        : Count;
  end;

  Entry : record
    draw         : DrawId;
    first        : IndexValue;
    count        : Count;
  end;

  Place : record
    valid        : boolean;
    entry        : Entry;
  end;

  Word : record
    flush        : boolean;
    row          : RowId;
    draw         : DrawId;
    index        : IndexValue;
  end;

  Kind : enum { APPEND, SWEEP };

  ReadStage : record
    valid        : boolean;
    kind         : Kind;
    row          : RowId;
    draw         : DrawId;
    index        : IndexValue;
    data         : StateWord;
  end;

  WriteRegister : record
    valid        : boolean;
    row          : RowId;
    word         : StateWord;
  end;

  HalfRead : record
    row          : RowId;
    half         : HalfId;
    used         : PlaceCount;
  end;

  -- One record of the close stage: an entry write, a half read behind it,
  -- or both.
  CloseStage : record
    valid        : boolean;
    row          : RowId;
    write        : boolean;
    slot         : SlotId;
    entry        : Entry;
    read         : boolean;
    half         : HalfId;
    used         : PlaceCount;
  end;

  ChunkStage : record
    valid        : boolean;
    row          : RowId;
    place        : array [PlaceId] of Place;
    frame        : FrameAhead;
  end;

  QueueItem : record
    marker       : boolean;
    frame        : FrameAhead;
  end;

  Expected : record
    row          : RowId;
    frame        : FrameAhead;
    place        : array [PlaceId] of Place;
  end;

  ReferenceRow : record
    open         : boolean;
    draw         : DrawId;
    first        : IndexValue;
    count        : Count;
    pending      : 0..HALF-1;
    entry        : array [0..HALF-2] of Entry;
  end;

  Mode : enum { CLEARING, NORMAL, SWEEPING, SWEPT };

  Table : record
    mode         : Mode;
    clear_row    : RowId;
    sweep_row    : RowId;
    fifo_count   : FifoCount;
    fifo         : array [0..FIFO_DEPTH-1] of Word;
    read         : ReadStage;
    write        : WriteRegister;
    close        : CloseStage;
    read_count   : ReadCount;
    read_queue   : array [0..READ_DEPTH-1] of HalfRead;
    chunk        : ChunkStage;
    queue_count  : QueueCount;
    queue        : array [0..QUEUE_DEPTH-1] of QueueItem;
    owed         : FifoCount;
    credits      : FifoCount;

    -- Macros
    state_ram    : array [RowId] of StateWord;
    list_ram     : array [PlaceId] of array [Address] of Entry;

    -- Reference and checks
    latest       : array [RowId] of StateWord;
    reference    : array [RowId] of ReferenceRow;
    expect_count : ExpectCount;
    expect       : array [0..EXPECT_DEPTH-1] of Expected;
    frame        : FrameAhead;
  end;

  InputKind : enum { NONE, FLUSH, APPEND_WORD };

  Input : record
    kind         : InputKind;
    row          : RowId;
    draw         : DrawId;
    index        : IndexValue;
    ready        : boolean;
    marker_ready : boolean;
  end;

var
  table          : Table;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function address_of(row : RowId; half : HalfId) : Address;
begin
  return row * 2 + half;
end;

function cleared() : StateWord;
var word : StateWord;
begin
  undefine word;
  word.tail := 0;
  word.open := false;
  return word;
end;

function same_state(a : StateWord; b : StateWord) : boolean;
begin
  if a.tail != b.tail | a.open != b.open then
    return false;
  endif;
  if !a.open then
    return true;
  endif;
  return a.draw = b.draw & a.next = b.next & a.count = b.count;
end;

function same_place(a : Place; b : Place) : boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  return a.entry.draw = b.entry.draw
       & a.entry.first = b.entry.first
       & a.entry.count = b.entry.count;
end;

function same_chunk(chunk : ChunkStage; item : Expected) : boolean;
begin
  if chunk.row != item.row then
    return false;
  endif;
  for p : PlaceId do
    if !same_place(chunk.place[p], item.place[p]) then
      return false;
    endif;
  end;
  return true;
end;

function pipeline_empty(t : Table) : boolean;
begin
  return !t.read.valid & !t.close.valid & t.read_count = 0 & !t.chunk.valid;
end;

function marker_allowed(t : Table) : boolean;
begin
  if MARKER_AFTER_READS then
    return pipeline_empty(t);
  endif;
  return !t.read.valid & !t.close.valid & !t.chunk.valid;
end;

function drained(t : Table) : boolean;
begin
  return t.mode = NORMAL
       & t.fifo_count = 0
       & pipeline_empty(t)
       & t.queue_count = 0
       & t.owed = 0
       & t.credits = FIFO_DEPTH;
end;

procedure reset_table(var t : Table);
begin
  undefine t;
  t.mode := CLEARING;
  t.clear_row := 0;
  t.fifo_count := 0;
  t.read.valid := false;
  t.write.valid := false;
  t.close.valid := false;
  t.read_count := 0;
  t.chunk.valid := false;
  t.queue_count := 0;
  t.owed := 0;
  t.credits := 0;
  for r : RowId do
    t.reference[r].open := false;
    t.reference[r].pending := 0;
  end;
  t.expect_count := 0;
  t.frame := 0;
end;

-- ----------------------------------------------------------------------------
-- Reference runs
-- ----------------------------------------------------------------------------

-- Expected chunks of the table are kept in the order in which their halves
-- close, which is the order in which they must be read.
procedure expect_chunk(var t : Table; row : RowId; last : Entry; with_last : boolean);
var item : Expected;
begin
  undefine item;
  item.row := row;
  item.frame := t.frame;
  for p : PlaceId do
    if p < t.reference[row].pending then
      item.place[p].valid := true;
      item.place[p].entry := t.reference[row].entry[p];
    elsif p = t.reference[row].pending & with_last then
      item.place[p].valid := true;
      item.place[p].entry := last;
    else
      item.place[p].valid := false;
    endif;
  end;
  if t.expect_count = EXPECT_DEPTH then
    error "model bound: expected chunk list too short";
  endif;
  t.expect[t.expect_count] := item;
  t.expect_count := t.expect_count + 1;
  undefine t.reference[row].entry;
  t.reference[row].pending := 0;
end;

procedure reference_close(var t : Table; row : RowId);
var last : Entry;
begin
  alias ref : t.reference[row] do
    last.draw := ref.draw;
    last.first := ref.first;
    last.count := ref.count;
    if ref.pending = HALF - 1 then
      expect_chunk(t, row, last, true);
    else
      ref.entry[ref.pending] := last;
      ref.pending := ref.pending + 1;
    endif;
    ref.open := false;
    undefine ref.draw;
    undefine ref.first;
    undefine ref.count;
  end;
end;

procedure reference_append(var t : Table; row : RowId; draw : DrawId; index : IndexValue);
begin
  alias ref : t.reference[row] do
    if ref.open
     & ref.draw = draw
     & (ref.first + ref.count) % INDEXES = index
     & ref.count < MAX_COUNT then
      ref.count := ref.count + 1;
    else
      if ref.open then
        reference_close(t, row);
      endif;
      ref.open := true;
      ref.draw := draw;
      ref.first := index;
      ref.count := 1;
    endif;
  end;
end;

procedure reference_flush(var t : Table);
var none : Entry;
begin
  undefine none;
  for r : RowId do
    if t.reference[r].open then
      reference_close(t, r);
    endif;
    if t.reference[r].pending > 0 then
      expect_chunk(t, r, none, false);
    endif;
  end;
  t.frame := t.frame + 1;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

-- A chunk is checked when its half is read, and carries the number of
-- markers that must leave before it.
procedure check_chunk(var t : Table; var chunk : ChunkStage);
var head : Expected;
begin
  if t.expect_count = 0 then
    error "chunk with no closed runs behind it";
  endif;
  head := t.expect[0];
  if !same_chunk(chunk, head) then
    for k : 1..EXPECT_DEPTH-1 do
      if k < t.expect_count then
        if same_chunk(chunk, t.expect[k]) then
          error "chunk out of order";
        endif;
      endif;
    end;
    error "chunk differs from the reference runs";
  endif;
  chunk.frame := head.frame;

  -- The queue only moves chunks, so they go on without their row and
  -- entries.
  undefine chunk.row;
  undefine chunk.place;
  for k : 0..EXPECT_DEPTH-2 do
    t.expect[k] := t.expect[k+1];
  end;
  undefine t.expect[EXPECT_DEPTH-1];
  t.expect_count := t.expect_count - 1;
end;

procedure check_output(var t : Table; item : QueueItem);
begin
  if !item.marker then
    assert item.frame = 0 "chunk of the next frame before the marker";
    return;
  endif;

  assert t.frame > 0 "marker with no flush behind it";
  for k : 0..EXPECT_DEPTH-1 do
    if k < t.expect_count then
      assert t.expect[k].frame > 0 "marker before a chunk of its frame";
      t.expect[k].frame := t.expect[k].frame - 1;
    endif;
  end;
  if t.chunk.valid then
    assert t.chunk.frame > 0 "marker before a chunk of its frame";
    t.chunk.frame := t.chunk.frame - 1;
  endif;
  for k : 1..QUEUE_DEPTH-1 do
    if k < t.queue_count & !t.queue[k].marker then
      assert t.queue[k].frame > 0 "marker before a chunk of its frame";
      t.queue[k].frame := t.queue[k].frame - 1;
    endif;
  end;
  t.frame := t.frame - 1;
end;

-- ----------------------------------------------------------------------------
-- List port
-- ----------------------------------------------------------------------------

-- A half read takes all list SRAMs at one address. Its chunk is built from
-- the read data alone.
procedure read_half(var t : Table; var ops : PortUse; request : HalfRead;
                    var chunk : ChunkStage);
var address : Address;
begin
  for p : PlaceId do
    if ops[p] > 0 then
      error "list SRAM takes two operations in one cycle";
    endif;
    ops[p] := ops[p] + 1;
  end;

  address := address_of(request.row, request.half);
  chunk.valid := true;
  chunk.row := request.row;
  for p : PlaceId do
    if MASK_UNUSED & p >= request.used then
      chunk.place[p].valid := false;
    else
      chunk.place[p].valid := true;
      chunk.place[p].entry.draw := t.list_ram[p][address].draw;
      chunk.place[p].entry.first := t.list_ram[p][address].first;
      chunk.place[p].entry.count := t.list_ram[p][address].count;
    endif;
  end;
  check_chunk(t, chunk);

  -- A half that has left is never read again, so its words are dropped
  -- from the state. A later read of them is an error.
  for p : PlaceId do
    undefine t.list_ram[p][address];
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

procedure step(var t : Table; input : Input);
var
  old_ram        : array [RowId] of StateWord;
  waiting        : 0..READ_DEPTH+1;
  port_free      : boolean;
  left           : 0..READ_DEPTH+1;
  hold           : boolean;
  reserved       : 0..READ_DEPTH+3;
  room           : boolean;
  pop            : boolean;
  load_sweep     : boolean;
  send_marker    : boolean;
  owed_next      : 0..FIFO_DEPTH+2;
  head           : QueueItem;
  current        : StateWord;
  updated        : StateWord;
  closes         : boolean;
  sends          : boolean;
  queue_before   : QueueCount;
  closed         : Entry;
  slot           : SlotId;
  used           : PlaceCount;
  next_read      : ReadStage;
  next_write     : WriteRegister;
  next_close     : CloseStage;
  next_chunk     : ChunkStage;
  ops            : PortUse;
  close_served   : boolean;
  request        : HalfRead;
  address        : Address;
  word           : Word;
begin
  -- Read-old macro: a read captured at this edge sees no write of this edge
  old_ram := t.state_ram;

  undefine next_read;
  undefine next_write;
  undefine next_close;
  undefine next_chunk;
  next_read.valid := false;
  next_write.valid := false;
  next_close.valid := false;
  next_chunk.valid := false;

  -- Issue hold
  -- The port serves one read in this cycle if the close stage writes no
  -- entry. A single read left waiting is served in the next cycle when the
  -- update stage is empty now, because the close stage then writes nothing.
  waiting := t.read_count + (t.close.valid & t.close.read ? 1 : 0);
  port_free := !(t.close.valid & t.close.write);
  left := waiting - (port_free & waiting > 0 ? 1 : 0);
  hold := ISSUE_HOLD & (left > 1 | (left = 1 & t.read.valid & HOLD_BEHIND_UPDATE));

  -- Chunk queue room, for every step that can still send a chunk
  reserved := (t.close.valid & t.close.read ? 1 : 0)
            + (ROOM_FOR_WAITING ? t.read_count : 0)
            + (t.chunk.valid ? 1 : 0);
  if ROOM_FOR_READ & t.read.valid then
    reserved := reserved + 1;
  endif;
  room := t.queue_count + reserved < QUEUE_DEPTH;

  -- A flush token is popped without an issue, so neither the hold nor the
  -- room applies to it.
  if t.mode = NORMAL & t.fifo_count > 0 then
    pop := t.fifo[0].flush | (room & !hold);
  else
    pop := false;
  endif;
  load_sweep := t.mode = SWEEPING & room & !hold;
  send_marker := t.mode = SWEPT
               & marker_allowed(t)
               & input.marker_ready
               & t.queue_count < QUEUE_DEPTH;
  owed_next := t.owed;

  -- Chunk output
  queue_before := t.queue_count;
  if input.ready & t.queue_count > 0 then
    head := t.queue[0];
    check_output(t, head);
    for k : 0..QUEUE_DEPTH-2 do
      t.queue[k] := t.queue[k+1];
    end;
    undefine t.queue[QUEUE_DEPTH-1];
    t.queue_count := t.queue_count - 1;
  endif;

  -- Chunk into the queue
  if t.chunk.valid then
    if queue_before = QUEUE_DEPTH then
      error "chunk queue overflow";
    endif;
    t.queue[t.queue_count].marker := false;
    t.queue[t.queue_count].frame := t.chunk.frame;
    t.queue_count := t.queue_count + 1;
  endif;

  -- List port: entry write of the close stage
  for p : PlaceId do
    ops[p] := 0;
  end;
  close_served := false;
  if t.close.valid then
    alias cs : t.close do
      if cs.write then
        if cs.read then
          assert cs.slot / HALF = cs.half "entry written outside its half";
        endif;
        for k : 0..READ_DEPTH-1 do
          if k < t.read_count then
            if t.read_queue[k].row = cs.row & t.read_queue[k].half = cs.slot / HALF then
              error "entry written into a half whose read waits";
            endif;
          endif;
        end;
        address := address_of(cs.row, cs.slot / HALF);
        t.list_ram[cs.slot % HALF][address] := cs.entry;
        ops[cs.slot % HALF] := ops[cs.slot % HALF] + 1;
      endif;
    end;
  endif;

  -- List port: half read
  if port_free | !READ_AFTER_WRITE then
    if t.read_count > 0 then
      request := t.read_queue[0];
      for k : 0..READ_DEPTH-2 do
        t.read_queue[k] := t.read_queue[k+1];
      end;
      undefine t.read_queue[READ_DEPTH-1];
      t.read_count := t.read_count - 1;
      read_half(t, ops, request, next_chunk);
    elsif t.close.valid & t.close.read then
      request.row := t.close.row;
      request.half := t.close.half;
      request.used := t.close.used;
      close_served := true;
      read_half(t, ops, request, next_chunk);
    endif;
  endif;

  -- Read queue
  if t.close.valid & t.close.read & !close_served then
    if t.read_count = READ_DEPTH then
      error "read queue overflow";
    endif;
    request.row := t.close.row;
    request.half := t.close.half;
    request.used := t.close.used;
    if READ_ORDER then
      t.read_queue[t.read_count] := request;
    else
      for k : 1..READ_DEPTH-1 do
        t.read_queue[READ_DEPTH-k] := t.read_queue[READ_DEPTH-k-1];
      end;
      t.read_queue[0] := request;
    endif;
    t.read_count := t.read_count + 1;
  endif;

  -- Late macro write
  if LATE_WRITE & t.write.valid then
    t.state_ram[t.write.row] := t.write.word;
  endif;

  -- Read-modify-write
  if t.read.valid then
    alias rd : t.read do
      if t.write.valid & t.write.row = rd.row then
        current := t.write.word;
      else
        current := rd.data;
      endif;
      assert same_state(current, t.latest[rd.row]) "stale tile state read";

      undefine closed;
      closes := false;
      updated := current;
      if rd.kind = APPEND then
        if current.open
         & current.draw = rd.draw
         & current.next = rd.index
         & current.count < MAX_COUNT then
          updated.count := current.count + 1;
          updated.next := (rd.index + 1) % INDEXES;
        else
          if current.open then
            closes := true;
            closed.draw := current.draw;
            closed.first := (current.next + INDEXES - current.count % INDEXES) % INDEXES;
            closed.count := current.count;
          endif;
          updated.open := true;
          updated.draw := rd.draw;
          updated.next := (rd.index + 1) % INDEXES;
          updated.count := 1;
        endif;
      else
        if current.open then
          closes := true;
          closed.draw := current.draw;
          closed.first := (current.next + INDEXES - current.count % INDEXES) % INDEXES;
          closed.count := current.count;
        endif;
        updated := cleared();
      endif;

      -- Close stage
      slot := current.tail;
      used := slot % HALF + (closes ? 1 : 0);
      sends := (rd.kind = APPEND & closes & slot % HALF = HALF - 1)
             | (rd.kind = SWEEP & used > 0);
      if closes | sends then
        next_close.valid := true;
        next_close.row := rd.row;
        next_close.write := closes;
        if closes then
          next_close.slot := slot;
          next_close.entry := closed;
        endif;
        next_close.read := sends;
        if sends then
          next_close.half := slot / HALF;
          next_close.used := used;
        endif;
      endif;
      if rd.kind = APPEND & closes then
        updated.tail := (slot + 1) % SLOTS;
      endif;

      -- State write
      next_write.valid := true;
      next_write.row := rd.row;
      next_write.word := updated;
      if !LATE_WRITE then
        t.state_ram[rd.row] := updated;
      endif;
      t.latest[rd.row] := updated;
    end;
  endif;

  -- Clearing sweep
  if t.mode = CLEARING then
    if LATE_WRITE then
      next_write.valid := true;
      next_write.row := t.clear_row;
      next_write.word := cleared();
    else
      t.state_ram[t.clear_row] := cleared();
    endif;
    t.latest[t.clear_row] := cleared();
    if t.clear_row = ROWS - 1 then
      t.mode := NORMAL;
      undefine t.clear_row;
      owed_next := owed_next + FIFO_DEPTH;
    else
      t.clear_row := t.clear_row + 1;
    endif;
  endif;

  -- FIFO head to the read stage
  if pop then
    word := t.fifo[0];
    for k : 0..FIFO_DEPTH-2 do
      t.fifo[k] := t.fifo[k+1];
    end;
    undefine t.fifo[FIFO_DEPTH-1];
    t.fifo_count := t.fifo_count - 1;
    if word.flush then
      reference_flush(t);
      t.mode := SWEEPING;
      t.sweep_row := 0;
    else
      reference_append(t, word.row, word.draw, word.index);
      next_read.valid := true;
      next_read.kind := APPEND;
      next_read.row := word.row;
      next_read.draw := word.draw;
      next_read.index := word.index;
      next_read.data := old_ram[word.row];
      owed_next := owed_next + 1;
    endif;
  elsif load_sweep then
    next_read.valid := true;
    next_read.kind := SWEEP;
    next_read.row := t.sweep_row;
    next_read.data := old_ram[t.sweep_row];
    if t.sweep_row = ROWS - 1 then
      t.mode := SWEPT;
      undefine t.sweep_row;
    else
      t.sweep_row := t.sweep_row + 1;
    endif;
  endif;

  -- Bank marker
  if send_marker then
    t.queue[t.queue_count].marker := true;
    t.queue_count := t.queue_count + 1;
    t.mode := NORMAL;
    owed_next := owed_next + 1;
  endif;

  -- Credit return, one per cycle
  if t.owed > 0 then
    owed_next := owed_next - 1;
    if t.credits = FIFO_DEPTH then
      error "credit counter overflow";
    endif;
    t.credits := t.credits + 1;
  endif;
  if owed_next > FIFO_DEPTH then
    error "more credits owed than FIFO places";
  endif;
  t.owed := owed_next;

  -- Compaction writes the FIFO
  if input.kind != NONE then
    if t.mode = CLEARING then
      error "lane word during the clearing sweep";
    endif;
    if t.fifo_count = FIFO_DEPTH then
      error "append FIFO overflow";
    endif;
    t.credits := t.credits - 1;
    undefine word;
    word.flush := input.kind = FLUSH;
    if !word.flush then
      word.row := input.row;
      word.draw := input.draw;
      word.index := input.index;
    endif;
    t.fifo[t.fifo_count] := word;
    t.fifo_count := t.fifo_count + 1;
  endif;

  -- The write register matters only to a read of the same row in the next
  -- cycle, which then ignores the macro's word. Whichever is not used is
  -- dropped from the state.
  if next_write.valid & !LATE_WRITE then
    if !next_read.valid | next_read.row != next_write.row then
      undefine next_write;
      next_write.valid := false;
    else
      undefine next_read.data;
    endif;
  endif;

  t.read := next_read;
  t.write := next_write;
  t.close := next_close;
  t.chunk := next_chunk;
end;

-- Holding the output or the marker back only makes a different cycle when
-- there is something to hold.
function holds_matter(ready : boolean; marker_ready : boolean) : boolean;
begin
  return (ready | table.queue_count > 0)
       & (marker_ready | (table.mode = SWEPT & marker_allowed(table)));
end;

-- ----------------------------------------------------------------------------
-- Reset and clock
-- ----------------------------------------------------------------------------

startstate "core reset"
begin
  reset_table(table);
end;

rule "core reset in traffic"
  table.mode != CLEARING | table.clear_row != 0
==>
begin
  reset_table(table);
end;

ruleset ready : boolean; marker_ready : boolean do
  rule "cycle, no word"
    holds_matter(ready, marker_ready)
  ==>
  var input : Input;
  begin
    undefine input;
    input.kind := NONE;
    input.ready := ready;
    input.marker_ready := marker_ready;
    step(table, input);
  end;

  rule "cycle, flush"
    table.credits > 0 & holds_matter(ready, marker_ready)
  ==>
  var input : Input;
  begin
    undefine input;
    input.kind := FLUSH;
    input.ready := ready;
    input.marker_ready := marker_ready;
    step(table, input);
  end;
end;

ruleset ready : boolean; marker_ready : boolean; row : RowId; draw : DrawId; index : IndexValue do
  rule "cycle, append"
    table.credits > 0 & holds_matter(ready, marker_ready)
  ==>
  var input : Input;
  begin
    input.kind := APPEND_WORD;
    input.row := row;
    input.draw := draw;
    input.index := index;
    input.ready := ready;
    input.marker_ready := marker_ready;
    step(table, input);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Work left, weighted by the steps that each item still has to take. With
-- no new word and the output and marker allowed, every cycle must lower it.
function work_left(t : Table) : Potential;
var work : Potential;
begin
  work := t.owed + t.queue_count + 3 * t.read_count;
  if t.chunk.valid then
    work := work + 2;
  endif;
  if t.close.valid then
    work := work + (t.close.read ? 4 : 0) + (t.close.write ? 1 : 0);
  endif;
  if t.read.valid then
    work := work + 6;
  endif;
  for k : 0..FIFO_DEPTH-1 do
    if k < t.fifo_count then
      work := work + (t.fifo[k].flush ? 7 * ROWS + 4 : 8);
    endif;
  end;
  switch t.mode
  case CLEARING:
    work := work + ROWS - t.clear_row + FIFO_DEPTH + 1;
  case SWEEPING:
    work := work + 7 * (ROWS - t.sweep_row) + 3;
  case SWEPT:
    work := work + 3;
  else
  endswitch;
  return work;
end;

function drains() : boolean;
var
  copy           : Table;
  idle           : Input;
begin
  if drained(table) then
    return true;
  endif;
  copy := table;
  undefine idle;
  idle.kind := NONE;
  idle.ready := true;
  idle.marker_ready := true;
  step(copy, idle);
  return work_left(copy) < work_left(table);
end;

invariant "clearing sweep sends nothing"
  table.mode = CLEARING
    -> table.queue_count = 0 & pipeline_empty(table);

-- Once no step is left in the read stage, the close stage or the read
-- queue, every chunk that the reference expects has been read.
invariant "no chunk lost"
  table.mode != SWEEPING & !table.read.valid & !table.close.valid & table.read_count = 0
    -> table.expect_count = 0;

invariant "credits conserved"
  table.mode = CLEARING
    ? table.credits + table.owed + table.fifo_count = 0
    : table.credits + table.owed + table.fifo_count
      + (table.mode = SWEEPING | table.mode = SWEPT ? 1 : 0) = FIFO_DEPTH;

invariant "drains with the output ready"
  drains();
