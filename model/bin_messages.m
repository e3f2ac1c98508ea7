-- ============================================================================
-- bin_messages.m
-- Append protocol messages, banks to chunk output
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  BANKS          : 2;
  TABLES         : 2;
  ROWS           : 1;
  CREDITS        : 2;
  QUEUE_DEPTH    : 2;
  FRAMES         : 2;
  APPENDS        : 3;

  -- A table that has ended its sweep pops nothing until the bank's marker
  -- is queued. Set to false to see appends of the next frame overtake it.
  MARKER_HOLD    : true;

  -- A merge stage takes nothing more from an input that has given its
  -- marker until every input has given one.
  MERGE_ALIGN    : true;

  TABLE_COUNT    : BANKS * TABLES;
  TILE_COUNT     : TABLE_COUNT * ROWS;
  MASK_COUNT     : 1 << TABLE_COUNT;
  STAGE_INPUTS   : 2;
  WEST           : 0;
  BANK_INPUT     : 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  BankId         : 0..BANKS-1;
  TableId        : 0..TABLES-1;
  RowId          : 0..ROWS-1;
  TileId         : 0..TILE_COUNT-1;
  Mask           : 0..MASK_COUNT-1;
  InputId        : 0..STAGE_INPUTS-1;
  FrameId        : 0..FRAMES;
  CreditCount    : 0..CREDITS;
  QueueCount     : 0..QUEUE_DEPTH;
  AppendCount    : 0..APPENDS;
  Sequence       : 0..APPENDS+1;
  ChunkCount     : 0..TILE_COUNT*(APPENDS+1);

  Word : record
    flush        : boolean;
    row          : RowId;
    frame        : FrameId;
  end;

  Chunk : record
    marker       : boolean;
    frame        : FrameId;
    tile         : TileId;
    sequence     : Sequence;
    last         : boolean;
  end;

  Mode : enum { CLEARING, NORMAL, SWEEPING, SWEPT };

  Table : record
    mode         : Mode;
    count        : CreditCount;
    fifo         : array [0..CREDITS-1] of Word;
    sweep_row    : RowId;
    used         : array [RowId] of boolean;
    sequence     : array [RowId] of Sequence;
    frame        : FrameId;
  end;

  Bank : record
    table        : array [TableId] of Table;
    count        : QueueCount;
    queue        : array [0..QUEUE_DEPTH-1] of Chunk;
    credits      : array [TableId] of CreditCount;
    returning    : array [TableId] of CreditCount;
  end;

  Stage : record
    full         : boolean;
    out          : Chunk;
    marked       : array [InputId] of boolean;
    frame        : FrameId;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  bank           : array [BankId] of Bank;
  stage          : array [BankId] of Stage;

  appends_left   : AppendCount;
  frames_left    : FrameId;
  source_frame   : FrameId;

  out_frame      : FrameId;
  out_sequence   : array [TileId] of Sequence;
  out_closed     : array [TileId] of boolean;
  outstanding    : array [0..FRAMES-1] of ChunkCount;
  appended       : array [0..FRAMES-1] of array [TileId] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function hits(mask : Mask; b : BankId; t : TableId) : boolean;
begin
  return ((mask >> (b * TABLES + t)) & 1) = 1;
end;

function hit_count(mask : Mask) : 0..TABLE_COUNT;
var total : 0..TABLE_COUNT;
begin
  total := 0;
  for b : BankId do
    for t : TableId do
      if hits(mask, b, t) then
        total := total + 1;
      endif;
    end;
  end;
  return total;
end;

function tile_of(b : BankId; t : TableId; r : RowId) : TileId;
begin
  return (b * TABLES + t) * ROWS + r;
end;

procedure deliver(b : BankId; t : TableId; flush : boolean; r : RowId);
begin
  alias tb : bank[b].table[t] do
    if tb.mode = CLEARING then
      error "lane word reached a table in its clearing sweep";
    endif;
    if tb.count = CREDITS then
      error "append FIFO overflow";
    endif;
    tb.fifo[tb.count].flush := flush;
    tb.fifo[tb.count].frame := source_frame;
    if !flush then
      tb.fifo[tb.count].row := r;
      appended[source_frame][tile_of(b, t, r)] := true;
    endif;
    tb.count := tb.count + 1;
  end;
end;

procedure pop(b : BankId; t : TableId);
begin
  alias tb : bank[b].table[t] do
    for i : 0..CREDITS-2 do
      tb.fifo[i] := tb.fifo[i+1];
    end;
    undefine tb.fifo[CREDITS-1];
    tb.count := tb.count - 1;
  end;
end;

procedure return_credit(b : BankId; t : TableId);
begin
  if bank[b].returning[t] = CREDITS then
    error "credit return overflow";
  endif;
  bank[b].returning[t] := bank[b].returning[t] + 1;
end;

procedure queue_chunk(b : BankId; t : TableId; r : RowId; last : boolean);
var frame : FrameId;
begin
  alias bk : bank[b] do
    alias tb : bk.table[t] do
      assert bk.count < QUEUE_DEPTH "chunk queue overflow";
      frame := tb.frame;
      bk.queue[bk.count].marker := false;
      bk.queue[bk.count].frame := frame;
      bk.queue[bk.count].tile := tile_of(b, t, r);
      bk.queue[bk.count].sequence := tb.sequence[r];
      bk.queue[bk.count].last := last;
      bk.count := bk.count + 1;
      tb.sequence[r] := tb.sequence[r] + 1;
      outstanding[frame] := outstanding[frame] + 1;
    end;
  end;
end;

procedure dequeue(b : BankId);
begin
  alias bk : bank[b] do
    for i : 0..QUEUE_DEPTH-2 do
      bk.queue[i] := bk.queue[i+1];
    end;
    undefine bk.queue[QUEUE_DEPTH-1];
    bk.count := bk.count - 1;
  end;
end;

function input_full(s : BankId; i : InputId) : boolean;
begin
  if i = WEST then
    return s > 0 & stage[s-1].full;
  else
    return bank[s].count > 0;
  endif;
end;

function input_head(s : BankId; i : InputId) : Chunk;
begin
  if i = WEST then
    return stage[s-1].out;
  else
    return bank[s].queue[0];
  endif;
end;

function head_marker(s : BankId; i : InputId) : boolean;
var head : Chunk;
begin
  head := input_head(s, i);
  return head.marker;
end;

procedure input_take(s : BankId; i : InputId);
begin
  if i = WEST then
    stage[s-1].full := false;
    undefine stage[s-1].out;
  else
    dequeue(s);
  endif;
end;

function input_exists(s : BankId; i : InputId) : boolean;
begin
  return i = BANK_INPUT | s > 0;
end;

function drained() : boolean;
begin
  return appends_left = 0
       & frames_left = 0
       & forall s : BankId do !stage[s].full
           & forall i : InputId do !stage[s].marked[i] end end
       & forall b : BankId do bank[b].count = 0
           & forall t : TableId do
               bank[b].table[t].mode = NORMAL
             & bank[b].table[t].count = 0
             & bank[b].credits[t] = CREDITS
             end end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "core reset"
begin
  for b : BankId do
    for t : TableId do
      alias tb : bank[b].table[t] do
        tb.mode := CLEARING;
        tb.count := 0;
        undefine tb.fifo;
        undefine tb.sweep_row;
        tb.frame := 0;
        for r : RowId do
          tb.used[r] := false;
          tb.sequence[r] := 0;
        end;
      end;
      bank[b].credits[t] := 0;
      bank[b].returning[t] := 0;
    end;
    bank[b].count := 0;
    undefine bank[b].queue;
    stage[b].full := false;
    undefine stage[b].out;
    stage[b].frame := 0;
    for i : InputId do
      stage[b].marked[i] := false;
    end;
  end;

  appends_left := APPENDS;
  frames_left := FRAMES;
  source_frame := 0;

  out_frame := 0;
  for k : TileId do
    out_sequence[k] := 0;
    out_closed[k] := false;
  end;
  for f : 0..FRAMES-1 do
    outstanding[f] := 0;
    for k : TileId do
      appended[f][k] := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clearing sweep end
-- ----------------------------------------------------------------------------

ruleset b : BankId; t : TableId do
  rule "clearing sweep ends"
    bank[b].table[t].mode = CLEARING
  ==>
  begin
    bank[b].table[t].mode := NORMAL;
    bank[b].returning[t] := CREDITS;
  end;
end;

-- ----------------------------------------------------------------------------
-- Issue: lane words and flushes
-- ----------------------------------------------------------------------------

-- A lane is one window with its hit bits over every table, and a window
-- hits the same row in each table it hits. Two lanes of one word can hit
-- the same table, which takes two of its credits at once.
ruleset mask : Mask; r : RowId do
  rule "issue lane word"
      frames_left > 0
    & mask != 0
    & hit_count(mask) <= appends_left
    & forall b : BankId do forall t : TableId do
        hits(mask, b, t) -> bank[b].credits[t] > 0 end end
  ==>
  begin
    for b : BankId do
      for t : TableId do
        if hits(mask, b, t) then
          bank[b].credits[t] := bank[b].credits[t] - 1;
          deliver(b, t, false, r);
        endif;
      end;
    end;
    appends_left := appends_left - hit_count(mask);
  end;
end;

ruleset b : BankId; t : TableId; row0 : RowId; row1 : RowId do
  rule "issue two lanes to one table"
      frames_left > 0
    & appends_left >= 2
    & bank[b].credits[t] >= 2
  ==>
  begin
    bank[b].credits[t] := bank[b].credits[t] - 2;
    deliver(b, t, false, row0);
    deliver(b, t, false, row1);
    appends_left := appends_left - 2;
  end;
end;

rule "issue flush"
    frames_left > 0
  & forall b : BankId do forall t : TableId do bank[b].credits[t] > 0 end end
==>
begin
  for b : BankId do
    for t : TableId do
      bank[b].credits[t] := bank[b].credits[t] - 1;
      deliver(b, t, true, 0);
    end;
  end;
  frames_left := frames_left - 1;
  source_frame := source_frame + 1;
end;

-- Stopping the source lets the drain check run from every state with no
-- further input.
rule "source stops"
  appends_left > 0 | frames_left > 0
==>
begin
  appends_left := 0;
  frames_left := 0;
end;

ruleset b : BankId; t : TableId do
  rule "credit arrives"
    bank[b].returning[t] > 0
  ==>
  begin
    if bank[b].credits[t] = CREDITS then
      error "credit counter overflow";
    endif;
    bank[b].returning[t] := bank[b].returning[t] - 1;
    bank[b].credits[t] := bank[b].credits[t] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Tables
-- ----------------------------------------------------------------------------

-- An append may close the fourth entry of a half, which sends a chunk. The
-- table pops only with a free place in the queue for that chunk.
ruleset b : BankId; t : TableId; fills : boolean do
  alias tb : bank[b].table[t] do
    rule "append pops"
        tb.count > 0
      & !tb.fifo[0].flush
      & (tb.mode = NORMAL | (tb.mode = SWEPT & !MARKER_HOLD))
      & bank[b].count < QUEUE_DEPTH
      & (fills -> tb.used[tb.fifo[0].row])
    ==>
    var r : RowId;
    begin
      r := tb.fifo[0].row;
      assert tb.fifo[0].frame = tb.frame "append popped in the wrong frame";
      pop(b, t);
      return_credit(b, t);
      if fills then
        queue_chunk(b, t, r, false);
      endif;
      tb.used[r] := true;
    end;
  end;
end;

ruleset b : BankId; t : TableId do
  alias tb : bank[b].table[t] do
    rule "flush pops"
        tb.count > 0
      & tb.fifo[0].flush
      & tb.mode = NORMAL
    ==>
    begin
      assert tb.fifo[0].frame = tb.frame "flush popped in the wrong frame";
      pop(b, t);
      tb.mode := SWEEPING;
      tb.sweep_row := 0;
    end;
  end;
end;

-- One row per step. A row with an open run or entries sends its half.
ruleset b : BankId; t : TableId do
  alias tb : bank[b].table[t] do
    rule "sweep row"
        tb.mode = SWEEPING
      & (tb.used[tb.sweep_row] -> bank[b].count < QUEUE_DEPTH)
    ==>
    var r : RowId;
    begin
      r := tb.sweep_row;
      if tb.used[r] then
        queue_chunk(b, t, r, true);
      endif;
      tb.used[r] := false;
      tb.sequence[r] := 0;
      if r = ROWS-1 then
        tb.mode := SWEPT;
        undefine tb.sweep_row;
        tb.frame := tb.frame + 1;
      else
        tb.sweep_row := r + 1;
      endif;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Bank marker
-- ----------------------------------------------------------------------------

ruleset b : BankId do
  rule "bank marker queued"
      forall t : TableId do bank[b].table[t].mode = SWEPT end
    & bank[b].count < QUEUE_DEPTH
  ==>
  begin
    alias bk : bank[b] do
      bk.queue[bk.count].marker := true;
      bk.queue[bk.count].frame := bk.table[0].frame - 1;
      bk.count := bk.count + 1;
      for t : TableId do
        assert bk.table[t].frame = bk.table[0].frame "tables disagree on the frame";
        bk.table[t].mode := NORMAL;
        return_credit(b, t);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Merge chain
-- ----------------------------------------------------------------------------

ruleset s : BankId; i : InputId do
  rule "merge takes chunk"
      input_exists(s, i)
    & input_full(s, i)
    & !head_marker(s, i)
    & !stage[s].full
    & (MERGE_ALIGN -> !stage[s].marked[i])
  ==>
  begin
    stage[s].out := input_head(s, i);
    stage[s].full := true;
    input_take(s, i);
  end;

  rule "merge takes marker"
      input_exists(s, i)
    & input_full(s, i)
    & head_marker(s, i)
    & !stage[s].marked[i]
  ==>
  var head : Chunk;
  begin
    head := input_head(s, i);
    assert head.frame = stage[s].frame "marker from the wrong frame";
    stage[s].marked[i] := true;
    input_take(s, i);
  end;
end;

ruleset s : BankId do
  rule "merge passes marker"
      !stage[s].full
    & forall i : InputId do input_exists(s, i) -> stage[s].marked[i] end
  ==>
  begin
    stage[s].out.marker := true;
    stage[s].out.frame := stage[s].frame;
    stage[s].full := true;
    stage[s].frame := stage[s].frame + 1;
    for i : InputId do
      stage[s].marked[i] := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Chunk output
-- ----------------------------------------------------------------------------

rule "output takes"
  stage[BANKS-1].full
==>
var word : Chunk;
begin
  word := stage[BANKS-1].out;
  stage[BANKS-1].full := false;
  undefine stage[BANKS-1].out;

  if word.marker then
    if out_frame = FRAMES then
      error "chunk_last with no flush behind it";
    endif;
    assert word.frame = out_frame "chunk_last out of order";
    assert outstanding[out_frame] = 0 "chunk of the frame lost or behind chunk_last";
    for k : TileId do
      assert appended[out_frame][k] = out_closed[k] "last half of a tile lost";
      appended[out_frame][k] := false;
      out_sequence[k] := 0;
      out_closed[k] := false;
    end;
    out_frame := out_frame + 1;
  else
    assert word.frame >= out_frame "chunk left after its frame's chunk_last";
    assert word.frame <= out_frame "chunk of the next frame before chunk_last";
    assert word.sequence = out_sequence[word.tile] "chunks of a tile out of order";
    assert !out_closed[word.tile] "chunk of a tile after its last half";
    out_closed[word.tile] := word.last;
    out_sequence[word.tile] := out_sequence[word.tile] + 1;
    outstanding[word.frame] := outstanding[word.frame] - 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Every credit of a table is at the issue stage, on its way back, in the
-- FIFO, or held by a flush until the marker.
invariant "credits conserved"
  forall b : BankId do forall t : TableId do
    bank[b].table[t].mode = CLEARING
      ? bank[b].credits[t] + bank[b].returning[t] + bank[b].table[t].count = 0
      : bank[b].credits[t] + bank[b].returning[t] + bank[b].table[t].count
        + (bank[b].table[t].mode = SWEEPING | bank[b].table[t].mode = SWEPT ? 1 : 0)
        = CREDITS
  end end;

-- Every rule either spends the source's budget or moves a word, credit,
-- chunk or marker one step towards its end, so the only cycle is this one.
-- A state with no rule enabled is a deadlock, and every path ends drained.
rule "drained"
  drained()
==>
begin
end;
