-- ============================================================================
-- bin_state_pipe.m
-- Tile-state pipeline of one table, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  ROWS           : 2;
  HALF           : 2;
  DRAWS          : 2;
  INDEXES        : 2;
  MAX_COUNT      : 2;
  FIFO_DEPTH     : 2;
  QUEUE_DEPTH    : 2;
  EXPECT_DEPTH   : 2;

  -- A sweep read takes the state from the write register, as an append
  -- does, when the row was written in the previous cycle.
  SWEEP_FORWARD  : true;

  -- The table pops only while the chunk queue has a place for every
  -- operation that can still send a chunk, the one in the read stage too.
  ROOM_FOR_READ  : true;

  -- The state macro is written from the write register one edge after the
  -- update, instead of at the same edge.
  LATE_WRITE     : false;

  SLOTS          : 2 * HALF;
  ADDRESSES      : 2 * ROWS;
  AHEAD          : FIFO_DEPTH + QUEUE_DEPTH + 2;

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
  ExpectCount    : 0..EXPECT_DEPTH;
  FrameAhead     : 0..AHEAD;
  Potential      : 0..4 * (5 * ROWS + 10);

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

  ListStage : record
    valid        : boolean;
    row          : RowId;
    write        : boolean;
    slot         : SlotId;
    entry        : Entry;
    chunk        : boolean;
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
    row          : RowId;
    frame        : FrameAhead;
  end;

  Expected : record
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
    list_stage   : ListStage;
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
    expect_count : array [RowId] of ExpectCount;
    expect       : array [RowId] of array [0..EXPECT_DEPTH-1] of Expected;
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

function pipeline_empty(t : Table) : boolean;
begin
  return !t.read.valid & !t.list_stage.valid & !t.chunk.valid;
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
  t.list_stage.valid := false;
  t.chunk.valid := false;
  t.queue_count := 0;
  t.owed := 0;
  t.credits := 0;
  for r : RowId do
    t.reference[r].open := false;
    t.reference[r].pending := 0;
    t.expect_count[r] := 0;
  end;
  t.frame := 0;
end;

-- ----------------------------------------------------------------------------
-- Reference runs
-- ----------------------------------------------------------------------------

procedure expect_chunk(var t : Table; row : RowId; last : Entry; with_last : boolean);
var item : Expected;
begin
  undefine item;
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
  if t.expect_count[row] = EXPECT_DEPTH then
    error "model bound: expected chunk list too short";
  endif;
  t.expect[row][t.expect_count[row]] := item;
  t.expect_count[row] := t.expect_count[row] + 1;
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

-- A chunk is checked when its entries are gathered, and carries the number
-- of markers that must leave before it.
procedure check_chunk(var t : Table; var chunk : ChunkStage);
var head : Expected;
begin
  if t.expect_count[chunk.row] = 0 then
    error "chunk with no closed runs behind it";
  endif;
  head := t.expect[chunk.row][0];
  for p : PlaceId do
    assert same_place(chunk.place[p], head.place[p]) "chunk differs from the reference runs";
  end;
  chunk.frame := head.frame;

  -- The queue only moves chunks, so they go on without their entries.
  undefine chunk.place;
  for k : 0..EXPECT_DEPTH-2 do
    t.expect[chunk.row][k] := t.expect[chunk.row][k+1];
  end;
  undefine t.expect[chunk.row][EXPECT_DEPTH-1];
  t.expect_count[chunk.row] := t.expect_count[chunk.row] - 1;
end;

procedure check_output(var t : Table; item : QueueItem);
begin
  if !item.marker then
    assert item.frame = 0 "chunk of the next frame before the marker";
    return;
  endif;

  assert t.frame > 0 "marker with no flush behind it";
  for r : RowId do
    for k : 0..EXPECT_DEPTH-1 do
      if k < t.expect_count[r] then
        assert t.expect[r][k].frame > 0 "marker before a chunk of its frame";
        t.expect[r][k].frame := t.expect[r][k].frame - 1;
      endif;
    end;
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
-- One clock edge
-- ----------------------------------------------------------------------------

procedure step(var t : Table; input : Input);
var
  old_ram        : array [RowId] of StateWord;
  reserved       : 0..3;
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
  next_list      : ListStage;
  next_chunk     : ChunkStage;
  address        : Address;
  word           : Word;
begin
  -- Read-old macro: a read captured at this edge sees no write of this edge
  old_ram := t.state_ram;

  undefine next_read;
  undefine next_write;
  undefine next_list;
  undefine next_chunk;
  next_read.valid := false;
  next_write.valid := false;
  next_list.valid := false;
  next_chunk.valid := false;

  -- Pop and sweep decisions
  reserved := (t.list_stage.valid & t.list_stage.chunk ? 1 : 0)
            + (t.chunk.valid ? 1 : 0);
  if ROOM_FOR_READ & t.read.valid then
    reserved := reserved + 1;
  endif;
  room := t.queue_count + reserved < QUEUE_DEPTH;
  pop := t.mode = NORMAL & t.fifo_count > 0 & room;
  load_sweep := t.mode = SWEEPING & room;
  send_marker := t.mode = SWEPT
               & pipeline_empty(t)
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
    t.queue[t.queue_count].row := t.chunk.row;
    t.queue[t.queue_count].frame := t.chunk.frame;
    t.queue_count := t.queue_count + 1;
  endif;

  -- List write and chunk read
  if t.list_stage.valid then
    alias ls : t.list_stage do
      address := address_of(ls.row, ls.half);
      if ls.chunk then
        next_chunk.valid := true;
        next_chunk.row := ls.row;
        for p : PlaceId do
          if p >= ls.used then
            next_chunk.place[p].valid := false;
          elsif ls.write & p = ls.slot % HALF then
            next_chunk.place[p].valid := true;
            next_chunk.place[p].entry := ls.entry;
          else
            next_chunk.place[p].valid := true;
            next_chunk.place[p].entry.draw := t.list_ram[p][address].draw;
            next_chunk.place[p].entry.first := t.list_ram[p][address].first;
            next_chunk.place[p].entry.count := t.list_ram[p][address].count;
          endif;
        end;
        check_chunk(t, next_chunk);
      endif;
      if ls.write then
        assert ls.slot / HALF = ls.half "entry written outside its half";
        t.list_ram[ls.slot % HALF][address] := ls.entry;
      endif;

      -- A half that has left is never read again, so its words are dropped
      -- from the state.
      if ls.chunk then
        for p : PlaceId do
          undefine t.list_ram[p][address];
        end;
      endif;
    end;
  endif;

  -- Late macro write
  if LATE_WRITE & t.write.valid then
    t.state_ram[t.write.row] := t.write.word;
  endif;

  -- Read-modify-write
  if t.read.valid then
    alias rd : t.read do
      if t.write.valid
       & t.write.row = rd.row
       & (rd.kind = APPEND | SWEEP_FORWARD) then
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

      -- List stage
      slot := current.tail;
      used := slot % HALF + (closes ? 1 : 0);
      sends := (rd.kind = APPEND & closes & slot % HALF = HALF - 1)
             | (rd.kind = SWEEP & used > 0);
      if closes | sends then
        next_list.valid := true;
        next_list.row := rd.row;
        next_list.write := closes;
        if closes then
          next_list.slot := slot;
          next_list.entry := closed;
        endif;
        next_list.chunk := sends;
        next_list.half := slot / HALF;
        if sends then
          next_list.used := used;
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
    -- The token starts the sweep at once. Row 0 is read at the edge that
    -- pops it, which can directly follow the read of the frame's last append.
    if word.flush then
      reference_flush(t);
      next_read.valid := true;
      next_read.kind := SWEEP;
      next_read.row := 0;
      next_read.data := old_ram[0];
      if ROWS = 1 then
        t.mode := SWEPT;
      else
        t.mode := SWEEPING;
        t.sweep_row := 1;
      endif;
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

  t.read := next_read;
  t.write := next_write;
  t.list_stage := next_list;
  t.chunk := next_chunk;
end;

-- Holding the output or the marker back only makes a different cycle when
-- there is something to hold.
function holds_matter(ready : boolean; marker_ready : boolean) : boolean;
begin
  return (ready | table.queue_count > 0)
       & (marker_ready | (table.mode = SWEPT & pipeline_empty(table)));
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
  work := t.owed + t.queue_count;
  if t.chunk.valid then
    work := work + 2;
  endif;
  if t.list_stage.valid then
    work := work + 3;
  endif;
  if t.read.valid then
    work := work + 4;
  endif;
  for k : 0..FIFO_DEPTH-1 do
    if k < t.fifo_count then
      work := work + (t.fifo[k].flush ? 5 * ROWS + 4 : 6);
    endif;
  end;
  switch t.mode
  case CLEARING:
    work := work + ROWS - t.clear_row + FIFO_DEPTH + 1;
  case SWEEPING:
    work := work + 5 * (ROWS - t.sweep_row) + 3;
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

-- Once the read and list stages are empty, every chunk that the reference
-- expects has been gathered.
invariant "no chunk lost"
  table.mode != SWEEPING & !table.read.valid & !table.list_stage.valid
    -> forall r : RowId do table.expect_count[r] = 0 end;

invariant "credits conserved"
  table.mode = CLEARING
    ? table.credits + table.owed + table.fifo_count = 0
    : table.credits + table.owed + table.fifo_count
      + (table.mode = SWEEPING | table.mode = SWEPT ? 1 : 0) = FIFO_DEPTH;

invariant "drains with the output ready"
  drains();
