-- ============================================================================
-- bin_state_pipe.m
-- Tile-state pipeline and list port of one table
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  ROWS               : 2;
  HALF               : 2;
  DRAWS              : 1;
  INDEXES            : 1;
  MAX_COUNT          : 2;
  FIFO_DEPTH         : 3;
  QUEUE_DEPTH        : 3;
  READ_DEPTH         : 3;

  -- The chunk port may stall and the other table may take places. Set to
  -- false, the run checks that no read then waits.
  BACK_PRESSURE      : true;

  -- The other table of the bank may ask for half reads.
  OTHER_READS        : true;

  -- Cycles that a read may wait at the head of the read queue while a
  -- chunk queue place is left and the other table makes no read.
  WAIT_LIMIT         : 2;

  -- The state macro is written from the write register one edge after the
  -- update, instead of at the same edge.
  LATE_WRITE         : false;

  -- A close entry whose SRAM is busy goes into the held write register.
  -- Set to false, it is written anyway.
  HELD_REGISTER      : true;

  -- The four SRAMs share one write bus, so the close entry is also held
  -- while the held entry is written. Set to false, each SRAM has its own.
  SHARED_WRITE_BUS   : true;

  -- A read of the held entry's own half takes that entry from the register.
  -- Set to false, it reads the place from its SRAM like the others.
  FORWARD            : true;

  -- The head of the read queue is not made while the held entry belongs to
  -- another half.
  HELD_HALF_ONLY     : true;

  -- The table issues no append and no sweep row in a cycle after which a
  -- read still waits.
  ISSUE_HOLD         : true;

  -- A read is made only when a chunk queue place is left for it.
  ROOM_RULE          : true;

  -- The bank makes one half read in a cycle for both tables. Set to false,
  -- both tables read in one cycle when two places are left.
  ONE_READ           : true;

  -- When both tables ask, the one that made the bank's last read goes
  -- first. Set to false, the turn passes to the loser of every contest.
  LAST_READER_FIRST  : true;

  -- Places above last are sent as zeros and their SRAMs are not read.
  MASK_UNUSED        : true;

  -- The marker also waits until the read queue is empty.
  MARKER_AFTER_READS : true;

  -- A new read joins the read queue at its tail. Set to false, it goes
  -- ahead of the reads that wait.
  READ_ORDER         : true;

  SLOTS              : 2 * HALF;
  ADDRESSES          : 2 * ROWS;
  AHEAD              : FIFO_DEPTH + QUEUE_DEPTH + 2;
  EXPECT_DEPTH       : READ_DEPTH + ROWS + 2;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  RowId          : 0..ROWS-1;
  SlotId         : 0..SLOTS-1;
  PlaceId        : 0..HALF-1;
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
  WaitCount      : 0..WAIT_LIMIT;
  Potential      : 0..255;
  PortUse        : array [PlaceId] of 0..1;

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
    last         : PlaceId;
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
    last         : PlaceId;
  end;

  -- with_read marks an entry whose own close also queued a half read.
  HeldWrite : record
    valid        : boolean;
    place        : PlaceId;
    address      : Address;
    entry        : Entry;
    with_read    : boolean;
  end;

  ChunkStage : record
    valid        : boolean;
    row          : RowId;
    place        : array [PlaceId] of Place;
    frame        : FrameAhead;
  end;

  Owner : enum { OWN, OTHER, MARKER };

  QueueItem : record
    owner        : Owner;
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
    held         : HeldWrite;
    read_count   : ReadCount;
    read_queue   : array [0..READ_DEPTH-1] of HalfRead;
    chunk        : ChunkStage;
    owed         : FifoCount;
    credits      : FifoCount;

    -- Bank: turn, chunk queue, and the chunk stage when it holds the
    -- other table's read
    our_turn     : boolean;
    other_chunk  : boolean;
    queue_count  : QueueCount;
    queue        : array [0..QUEUE_DEPTH-1] of QueueItem;

    -- Macros
    state_ram    : array [RowId] of StateWord;
    list_ram     : array [PlaceId] of array [Address] of Entry;

    -- Reference and checks
    latest       : array [RowId] of StateWord;
    reference    : array [RowId] of ReferenceRow;
    expect_count : ExpectCount;
    expect       : array [0..EXPECT_DEPTH-1] of Expected;
    frame        : FrameAhead;

    -- The checks keep their own record of the bank's last reader, apart
    -- from the turn flag of the design.
    made_last    : boolean;
    waited       : WaitCount;
  end;

  InputKind : enum { NONE, FLUSH, APPEND_WORD };

  -- The other table of the bank: quiet, asking for a half read, or swept
  -- with nothing in flight.
  OtherTable : enum { QUIET, ASKS, DONE };

  Input : record
    kind         : InputKind;
    row          : RowId;
    draw         : DrawId;
    index        : IndexValue;
    ready        : boolean;
    other        : OtherTable;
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

function places_left(t : Table) : 0..QUEUE_DEPTH;
var used : 0..QUEUE_DEPTH+2;
begin
  used := t.queue_count + (t.chunk.valid ? 1 : 0) + (t.other_chunk ? 1 : 0);
  if used >= QUEUE_DEPTH then
    return 0;
  endif;
  return QUEUE_DEPTH - used;
end;

-- The head read may be made as far as the held write register goes.
function head_clear(t : Table) : boolean;
begin
  if t.read_count = 0 then
    return false;
  endif;
  return !t.held.valid
       | !HELD_HALF_ONLY
       | t.held.address = address_of(t.read_queue[0].row, t.read_queue[0].half);
end;

function pipeline_empty(t : Table) : boolean;
begin
  return !t.read.valid & !t.close.valid & !t.held.valid
       & t.read_count = 0 & !t.chunk.valid;
end;

function marker_allowed(t : Table) : boolean;
begin
  return t.mode = SWEPT
       & !t.read.valid
       & !(t.close.valid & t.close.read)
       & (t.read_count = 0 | !MARKER_AFTER_READS)
       & !t.chunk.valid
       & !t.other_chunk
       & t.queue_count < QUEUE_DEPTH;
end;

function drained(t : Table) : boolean;
begin
  return t.mode = NORMAL
       & t.fifo_count = 0
       & pipeline_empty(t)
       & !t.other_chunk
       & t.queue_count = 0
       & t.owed = 0
       & t.credits = FIFO_DEPTH;
end;

procedure reset_table(var t : Table; first_turn : boolean);
begin
  undefine t;
  t.mode := CLEARING;
  t.clear_row := 0;
  t.fifo_count := 0;
  t.read.valid := false;
  t.write.valid := false;
  t.close.valid := false;
  t.held.valid := false;
  t.read_count := 0;
  t.chunk.valid := false;
  t.owed := 0;
  t.credits := 0;
  t.our_turn := first_turn;
  t.other_chunk := false;
  t.queue_count := 0;
  for r : RowId do
    t.reference[r].open := false;
    t.reference[r].pending := 0;
  end;
  t.expect_count := 0;
  t.frame := 0;
  t.made_last := first_turn;
  t.waited := 0;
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
  if item.owner = OTHER then
    return;
  endif;
  if item.owner = OWN then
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
    if k < t.queue_count & t.queue[k].owner = OWN then
      assert t.queue[k].frame > 0 "marker before a chunk of its frame";
      t.queue[k].frame := t.queue[k].frame - 1;
    endif;
  end;
  t.frame := t.frame - 1;
end;

-- An entry may reach a half whose read waits only as that read's own
-- newest entry, held in the cycle after the close that queued the read.
procedure check_entry_write(var t : Table; address : Address; own_read : boolean);
var newest : 0..READ_DEPTH;
begin
  newest := READ_DEPTH;
  if own_read then
    newest := READ_ORDER ? t.read_count - 1 : 0;
  endif;
  for k : 0..READ_DEPTH-1 do
    if k < t.read_count & k != newest then
      if address_of(t.read_queue[k].row, t.read_queue[k].half) = address then
        error "entry written into a half whose read waits";
      endif;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- List SRAMs
-- ----------------------------------------------------------------------------

procedure take_sram(var ops : PortUse; place : PlaceId);
begin
  if ops[place] > 0 then
    error "list SRAM takes two operations in one cycle";
  endif;
  ops[place] := ops[place] + 1;
end;

procedure read_place(var t : Table; var ops : PortUse; place : PlaceId;
                     address : Address; var target : Place);
begin
  take_sram(ops, place);
  if isundefined(t.list_ram[place][address].draw) then
    error "stale list word read";
  endif;
  target.valid := true;
  target.entry := t.list_ram[place][address];
end;

-- Places up to last come from their SRAMs, except the held entry of the
-- same half, which is taken from the register.
procedure read_half(var t : Table; var ops : PortUse; request : HalfRead;
                    var chunk : ChunkStage);
var address : Address;
begin
  address := address_of(request.row, request.half);
  chunk.valid := true;
  chunk.row := request.row;
  for p : PlaceId do
    if p > request.last & MASK_UNUSED then
      chunk.place[p].valid := false;
    elsif FORWARD & t.held.valid & t.held.address = address & t.held.place = p
        & p <= request.last then
      chunk.place[p].valid := true;
      chunk.place[p].entry := t.held.entry;
    else
      read_place(t, ops, p, address, chunk.place[p]);
    endif;
  end;
  check_chunk(t, chunk);
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

procedure step(var t : Table; input : Input);
var
  old_ram        : array [RowId] of StateWord;
  left           : 0..QUEUE_DEPTH;
  own_asks       : boolean;
  other_asks     : boolean;
  room           : boolean;
  both           : boolean;
  own_first      : boolean;
  own_made       : boolean;
  other_made     : boolean;
  held_written   : boolean;
  waits          : boolean;
  hold           : boolean;
  pop            : boolean;
  load_sweep     : boolean;
  send_marker    : boolean;
  owed_next      : 0..FIFO_DEPTH+2;
  head           : QueueItem;
  current        : StateWord;
  updated        : StateWord;
  closes         : boolean;
  sends          : boolean;
  closed         : Entry;
  slot           : SlotId;
  next_read      : ReadStage;
  next_write     : WriteRegister;
  next_close     : CloseStage;
  next_chunk     : ChunkStage;
  ops            : PortUse;
  request        : HalfRead;
  read_address   : Address;
  address        : Address;
  place          : PlaceId;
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

  -- Bank read
  -- A chunk that leaves in this cycle frees its place only at the next
  -- edge, so the count is taken at the start of the cycle.
  left := places_left(t);
  own_asks := head_clear(t);
  other_asks := input.other = ASKS;
  room := left > 0 | !ROOM_RULE;
  both := !ONE_READ & left >= 2;
  own_first := own_asks & (!other_asks | t.our_turn);
  own_made := room & own_asks & (own_first | both);
  other_made := room & other_asks & (!own_first | both);

  -- Turn
  if LAST_READER_FIRST then
    if own_made | other_made then
      t.our_turn := own_made;
    endif;
  elsif own_asks & other_asks & (own_made | other_made) then
    t.our_turn := !own_made;
  endif;

  -- Turn check
  if own_made & other_made then
    error "bank makes two half reads in one cycle";
  endif;
  if own_asks & left > 0 & (!other_asks | t.made_last) != own_made then
    error "half read against the turn";
  endif;
  if own_made | other_made then
    t.made_last := own_made;
  endif;

  -- Issue hold
  waits := t.read_count > (own_made ? 1 : 0);
  hold := ISSUE_HOLD & waits;

  -- Rate without back-pressure
  if (waits | hold) & !BACK_PRESSURE then
    error "issue held without back-pressure";
  endif;

  -- Waits with a place left and the bank idle
  if t.read_count > 0 & !own_made & !other_made & left > 0 then
    if t.waited = WAIT_LIMIT then
      error "read waits with the bank idle";
    endif;
    t.waited := t.waited + 1;
  elsif own_made | t.read_count = 0 then
    t.waited := 0;
  endif;

  -- A flush token is popped without an issue, so the hold does not apply
  -- to it.
  if t.mode = NORMAL & t.fifo_count > 0 then
    pop := t.fifo[0].flush | !hold;
  else
    pop := false;
  endif;
  load_sweep := t.mode = SWEEPING & !hold;
  send_marker := marker_allowed(t) & input.other = DONE;
  owed_next := t.owed;

  -- Chunk output
  if input.ready & t.queue_count > 0 then
    head := t.queue[0];
    check_output(t, head);
    for k : 0..QUEUE_DEPTH-2 do
      t.queue[k] := t.queue[k+1];
    end;
    undefine t.queue[QUEUE_DEPTH-1];
    t.queue_count := t.queue_count - 1;
  endif;

  -- Chunk stage into the queue
  if t.chunk.valid then
    if t.queue_count = QUEUE_DEPTH then
      error "chunk queue overflow";
    endif;
    t.queue[t.queue_count].owner := OWN;
    t.queue[t.queue_count].frame := t.chunk.frame;
    t.queue_count := t.queue_count + 1;
  endif;
  if t.other_chunk then
    if t.queue_count = QUEUE_DEPTH then
      error "chunk queue overflow";
    endif;
    t.queue[t.queue_count].owner := OTHER;
    undefine t.queue[t.queue_count].frame;
    t.queue_count := t.queue_count + 1;
  endif;
  t.other_chunk := other_made;

  -- List SRAMs: half read
  for p : PlaceId do
    ops[p] := 0;
  end;
  if own_made then
    request := t.read_queue[0];
    read_address := address_of(request.row, request.half);
    read_half(t, ops, request, next_chunk);
  endif;

  -- List SRAMs: held write
  held_written := false;
  if t.held.valid then
    alias hw : t.held do
      if ops[hw.place] = 0 then
        held_written := true;
        check_entry_write(t, hw.address, hw.with_read);
        t.list_ram[hw.place][hw.address] := hw.entry;
        take_sram(ops, hw.place);
        undefine hw;
        hw.valid := false;
      endif;
    end;
  endif;

  -- List SRAMs: entry write of the close stage
  if t.close.valid & t.close.write then
    alias cs : t.close do
      if cs.read then
        assert cs.slot / HALF = cs.half "entry written outside its half";
      endif;
      place := cs.slot % HALF;
      address := address_of(cs.row, cs.slot / HALF);
      check_entry_write(t, address, false);
      if (ops[place] = 0 & !(held_written & SHARED_WRITE_BUS)) | !HELD_REGISTER then
        if held_written then
          error "list write bus takes two entries in one cycle";
        endif;
        t.list_ram[place][address] := cs.entry;
        take_sram(ops, place);
      else
        if t.held.valid then
          error "held write register overflow";
        endif;
        t.held.valid := true;
        t.held.place := place;
        t.held.address := address;
        t.held.entry := cs.entry;
        t.held.with_read := cs.read;
      endif;
    end;
  endif;

  -- A half that has been read is never read again, so its words are
  -- dropped from the state. A later read of them is an error.
  if own_made then
    for p : PlaceId do
      undefine t.list_ram[p][read_address];
    end;
  endif;

  -- Read queue
  if own_made then
    for k : 0..READ_DEPTH-2 do
      t.read_queue[k] := t.read_queue[k+1];
    end;
    undefine t.read_queue[READ_DEPTH-1];
    t.read_count := t.read_count - 1;
  endif;
  if t.close.valid & t.close.read then
    if t.read_count = READ_DEPTH then
      error "read queue overflow";
    endif;
    request.row := t.close.row;
    request.half := t.close.half;
    request.last := t.close.last;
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
      sends := (rd.kind = APPEND & closes & slot % HALF = HALF - 1)
             | (rd.kind = SWEEP & (closes | slot % HALF > 0));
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
          next_close.last := closes ? slot % HALF : slot % HALF - 1;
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
    t.queue[t.queue_count].owner := MARKER;
    undefine t.queue[t.queue_count].frame;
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

  if t.read_count = 0 then
    t.waited := 0;
  endif;
end;

-- An input that changes nothing in this state is left out: a low ready bit
-- with an empty queue, a request with no place left, or the other table's
-- end of sweep while the marker cannot go.
function input_matters(ready : boolean; other : OtherTable) : boolean;
begin
  if !BACK_PRESSURE & (!ready | other = ASKS) then
    return false;
  endif;
  if !ready & table.queue_count = 0 then
    return false;
  endif;
  switch other
  case ASKS:
    return OTHER_READS & table.mode != CLEARING & places_left(table) > 0;
  case DONE:
    return marker_allowed(table);
  else
    return true;
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Reset and clock
-- ----------------------------------------------------------------------------

ruleset first_turn : boolean do
  startstate "core reset"
  begin
    reset_table(table, first_turn);
  end;

  rule "core reset in traffic"
    table.mode != CLEARING | table.clear_row != 0
  ==>
  begin
    reset_table(table, first_turn);
  end;
end;

ruleset ready : boolean; other : OtherTable do
  rule "cycle, no word"
    input_matters(ready, other)
  ==>
  var input : Input;
  begin
    undefine input;
    input.kind := NONE;
    input.ready := ready;
    input.other := other;
    step(table, input);
  end;

  rule "cycle, flush"
    table.credits > 0 & input_matters(ready, other)
  ==>
  var input : Input;
  begin
    undefine input;
    input.kind := FLUSH;
    input.ready := ready;
    input.other := other;
    step(table, input);
  end;
end;

ruleset ready : boolean; other : OtherTable; row : RowId; draw : DrawId; index : IndexValue do
  rule "cycle, append"
    table.credits > 0 & input_matters(ready, other)
  ==>
  var input : Input;
  begin
    input.kind := APPEND_WORD;
    input.row := row;
    input.draw := draw;
    input.index := index;
    input.ready := ready;
    input.other := other;
    step(table, input);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Work left, weighted by the steps that each item still has to take. With
-- no new word, the output ready and the other table done, every cycle must
-- lower it.
function work_left(t : Table) : Potential;
var work : Potential;
begin
  work := t.owed + t.queue_count + 3 * t.read_count;
  if t.chunk.valid then
    work := work + 2;
  endif;
  if t.other_chunk then
    work := work + 2;
  endif;
  if t.held.valid then
    work := work + 1;
  endif;
  if t.close.valid then
    work := work + (t.close.read ? 4 : 0) + (t.close.write ? 2 : 0);
  endif;
  if t.read.valid then
    work := work + 7;
  endif;
  for k : 0..FIFO_DEPTH-1 do
    if k < t.fifo_count then
      work := work + (t.fifo[k].flush ? 8 * ROWS + 4 : 9);
    endif;
  end;
  switch t.mode
  case CLEARING:
    work := work + ROWS - t.clear_row + FIFO_DEPTH + 1;
  case SWEEPING:
    work := work + 8 * (ROWS - t.sweep_row) + 3;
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
  idle.other := DONE;
  step(copy, idle);
  return work_left(copy) < work_left(table);
end;

invariant "clearing sweep sends nothing"
  table.mode = CLEARING
    -> table.queue_count = 0 & pipeline_empty(table) & !table.close.valid;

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
