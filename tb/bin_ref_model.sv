// ============================================================================
// bin_ref_model.sv
// Transaction-level reference model of the binning unit
// ============================================================================

`timescale 1ns/1ps

package bin_ref_model;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int       SCREEN_COLS  = 64;
  localparam int       SCREEN_ROWS  = 32;
  localparam int       TILE_COUNT   = SCREEN_COLS * SCREEN_ROWS;
  localparam int       TABLE_COUNT  = 16;
  localparam int       MAX_COUNT    = 131071;
  localparam bit[26:0] INDEX_MASK   = 27'h7FF_FFFF;
  localparam int       SCREEN_RESET = 32'h0000_1F3F;

  typedef bit [255:0] word_t;
  typedef bit [255:0] chunk_t;
  typedef bit [63:0]  entry_t;

  // ==========================================================================
  // Tile and table numbering
  // ==========================================================================

  function automatic int tile_of(int x, int y);
    return y * SCREEN_COLS + x;
  endfunction

  function automatic int bank_of(int x, int y);
    return (y % 2) * 4 + (x % 4);
  endfunction

  function automatic int table_of(int x, int y);
    return 2 * bank_of(x, y) + (y / 2) % 2;
  endfunction

  function automatic int table_of_tile(int tile);
    return table_of(tile % SCREEN_COLS, tile / SCREEN_COLS);
  endfunction

  function automatic entry_t make_entry(bit [15:0] draw, bit [26:0] first, int count);
    entry_t entry;
    entry          = '0;
    entry[16:0]    = count[16:0];
    entry[43:17]   = first;
    entry[59:44]   = draw;
    entry[63]      = 1'b1;
    return entry;
  endfunction

  function automatic string entry_text(entry_t entry);
    if (!entry[63])
      return (entry == '0) ? "unused" : $sformatf("invalid %016h", entry);
    return $sformatf("draw %04h first %07h count %0d", entry[59:44], entry[43:17], entry[16:0]);
  endfunction

  function automatic string chunk_text(chunk_t chunk);
    string text;
    text = "";
    for (int place = 0; place < 4; place++)
      text = {text, $sformatf(" [%0d] %s", place, entry_text(chunk[64*place +: 64]))};
    return text;
  endfunction

  // ==========================================================================
  // Primitive word
  // ==========================================================================

  class bin_primitive;

    bit         flush;
    bit [26:0]  index;
    bit [15:0]  draw;
    int         x0, x1, y0, y1;
    longint     a[3];
    longint     b[3];
    longint     c[3];

    function new();
      flush = 0;
      index = '0;
      draw  = '0;
      x0 = 0; x1 = 0; y0 = 0; y1 = 0;
      for (int k = 0; k < 3; k++) begin
        a[k] = 0;
        b[k] = 0;
        c[k] = 0;
      end
    endfunction

    function void set_box(int box_x0, int box_x1, int box_y0, int box_y1);
      x0 = box_x0;
      x1 = box_x1;
      y0 = box_y0;
      y1 = box_y1;
    endfunction

    function void set_edge(int k, longint edge_a, longint edge_b, longint edge_c);
      a[k] = edge_a;
      b[k] = edge_b;
      c[k] = edge_c;
    endfunction

    function word_t pack();
      word_t word;
      word = '0;
      if (flush) begin
        word[255] = 1'b1;
        return word;
      end
      word[26:0]  = index;
      word[42:27] = draw;
      word[48:43] = x0[5:0];
      word[54:49] = x1[5:0];
      word[59:55] = y0[4:0];
      word[64:60] = y1[4:0];
      for (int k = 0; k < 3; k++) begin
        word[65 + 60*k +: 16] = a[k][15:0];
        word[81 + 60*k +: 16] = b[k][15:0];
        word[97 + 60*k +: 28] = c[k][27:0];
      end
      return word;
    endfunction

    function void unpack(word_t word);
      flush = word[255];
      index = word[26:0];
      draw  = word[42:27];
      x0    = int'(word[48:43]);
      x1    = int'(word[54:49]);
      y0    = int'(word[59:55]);
      y1    = int'(word[64:60]);
      for (int k = 0; k < 3; k++) begin
        a[k] = longint'($signed(word[65 + 60*k +: 16]));
        b[k] = longint'($signed(word[81 + 60*k +: 16]));
        c[k] = longint'($signed(word[97 + 60*k +: 28]));
      end
    endfunction

    // Tiles hit on a screen of width by height tiles
    function void hits(int width, int height, ref int tiles[$]);
      int x1c, y1c;
      tiles.delete();
      if (flush)
        return;
      x1c = (x1 < width  - 1) ? x1 : width  - 1;
      y1c = (y1 < height - 1) ? y1 : height - 1;
      for (int y = y0; y <= y1c; y++)
        for (int x = x0; x <= x1c; x++) begin
          bit covered;
          covered = 1;
          for (int k = 0; k < 3; k++)
            if (a[k] * x + b[k] * y + c[k] < 0)
              covered = 0;
          if (covered)
            tiles.push_back(tile_of(x, y));
        end
    endfunction

    function string text();
      if (flush)
        return "flush";
      return $sformatf("prim index %07h draw %04h box x %0d..%0d y %0d..%0d", index, draw, x0, x1, y0, y1);
    endfunction

  endclass

  // ==========================================================================
  // Binning model
  // ==========================================================================

  class bin_model;

    // Screen for frames not yet started, and for the open frame
    int         screen_width;
    int         screen_height;
    int         frame_width;
    int         frame_height;
    bit         frame_open;

    // Frames flushed and checked since the core reset
    int         frames_flushed;
    int         frames_checked;

    // Open run and unsent entries per tile
    bit         run_open    [TILE_COUNT];
    bit [15:0]  run_draw    [TILE_COUNT];
    bit [26:0]  run_first   [TILE_COUNT];
    bit [26:0]  run_next    [TILE_COUNT];
    int         run_count   [TILE_COUNT];
    chunk_t     open_chunk  [TILE_COUNT];
    int         open_places [TILE_COUNT];

    // Chunks expected at the port, keyed by frame and tile
    chunk_t     expected    [longint][$];
    int         outstanding [int];

    // Counts since the core reset
    longint     appends     [TABLE_COUNT];
    longint     primitives;
    longint     hit_tiles;
    longint     chunks_sent;

    // Hits per table of the last primitive taken
    int         last_hits   [TABLE_COUNT];

    function new();
      reset(SCREEN_COLS, SCREEN_ROWS);
    endfunction

    function void reset(int width, int height);
      screen_width   = width;
      screen_height  = height;
      frame_width    = width;
      frame_height   = height;
      frame_open     = 0;
      frames_flushed = 0;
      frames_checked = 0;
      for (int tile = 0; tile < TILE_COUNT; tile++) begin
        run_open[tile]    = 0;
        run_draw[tile]    = '0;
        run_first[tile]   = '0;
        run_next[tile]    = '0;
        run_count[tile]   = 0;
        open_chunk[tile]  = '0;
        open_places[tile] = 0;
      end
      expected.delete();
      outstanding.delete();
      for (int t = 0; t < TABLE_COUNT; t++) begin
        appends[t]   = 0;
        last_hits[t] = 0;
      end
      primitives  = 0;
      hit_tiles   = 0;
      chunks_sent = 0;
    endfunction

    // Takes effect for the next frame that starts
    function void set_screen(int width, int height);
      screen_width  = width;
      screen_height = height;
    endfunction

    function void set_screen_word(bit [31:0] value);
      set_screen(int'(value[5:0]) + 1, int'(value[12:8]) + 1);
    endfunction

    // ------------------------------------------------------------------------
    // Input side
    // ------------------------------------------------------------------------

    function void take_word(word_t word);
      bin_primitive prim;
      prim = new();
      prim.unpack(word);
      if (prim.flush)
        take_flush();
      else
        take_primitive(prim);
    endfunction

    function void take_primitive(bin_primitive prim);
      int tiles[$];
      if (!frame_open) begin
        frame_open   = 1;
        frame_width  = screen_width;
        frame_height = screen_height;
      end
      for (int t = 0; t < TABLE_COUNT; t++)
        last_hits[t] = 0;
      prim.hits(frame_width, frame_height, tiles);
      foreach (tiles[i]) begin
        append(tiles[i], prim.draw, prim.index);
        last_hits[table_of_tile(tiles[i])]++;
      end
      primitives++;
    endfunction

    function void append(int tile, bit [15:0] draw, bit [26:0] index);
      appends[table_of_tile(tile)]++;
      hit_tiles++;
      if (run_open[tile] && run_draw[tile] == draw && run_next[tile] == index
          && run_count[tile] < MAX_COUNT) begin
        run_count[tile]++;
        run_next[tile] = (index + 27'd1) & INDEX_MASK;
        return;
      end
      if (run_open[tile])
        close_run(tile);
      run_open[tile]  = 1;
      run_draw[tile]  = draw;
      run_first[tile] = index;
      run_next[tile]  = (index + 27'd1) & INDEX_MASK;
      run_count[tile] = 1;
    endfunction

    function void close_run(int tile);
      open_chunk[tile][64*open_places[tile] +: 64] =
        make_entry(run_draw[tile], run_first[tile], run_count[tile]);
      open_places[tile]++;
      run_open[tile] = 0;
      if (open_places[tile] == 4)
        send_chunk(tile);
    endfunction

    function void send_chunk(int tile);
      longint key;
      key = key_of(frames_flushed, tile);
      expected[key].push_back(open_chunk[tile]);
      if (outstanding.exists(frames_flushed))
        outstanding[frames_flushed]++;
      else
        outstanding[frames_flushed] = 1;
      chunks_sent++;
      open_chunk[tile]  = '0;
      open_places[tile] = 0;
    endfunction

    function void take_flush();
      for (int tile = 0; tile < TILE_COUNT; tile++) begin
        if (run_open[tile])
          close_run(tile);
        if (open_places[tile] != 0)
          send_chunk(tile);
      end
      if (!outstanding.exists(frames_flushed))
        outstanding[frames_flushed] = 0;
      frames_flushed++;
      frame_open   = 0;
      frame_width  = screen_width;
      frame_height = screen_height;
    endfunction

    // ------------------------------------------------------------------------
    // Output side
    // ------------------------------------------------------------------------

    function longint key_of(int frame, int tile);
      return longint'(frame) * TILE_COUNT + longint'(tile);
    endfunction

    function int pending(int frame);
      return outstanding.exists(frame) ? outstanding[frame] : 0;
    endfunction

    function int pending_total();
      int total;
      total = 0;
      foreach (outstanding[frame])
        total += outstanding[frame];
      return total;
    endfunction

    // Chunk seen at the port after frame markers
    function bit check_chunk(int frame, int tile, chunk_t data, output string why);
      longint key;
      chunk_t want;
      why = "";
      key = key_of(frame, tile);
      if (!expected.exists(key) || expected[key].size() == 0) begin
        longint next_key;
        next_key = key_of(frame + 1, tile);
        if (expected.exists(next_key) && expected[next_key].size() != 0)
          why = $sformatf("chunk of frame %0d for tile %0d (x %0d y %0d) came before the marker of frame %0d",
                          frame + 1, tile, tile % SCREEN_COLS, tile / SCREEN_COLS, frame);
        else
          why = $sformatf("unexpected chunk in frame %0d for tile %0d (x %0d y %0d):%s",
                          frame, tile, tile % SCREEN_COLS, tile / SCREEN_COLS, chunk_text(data));
        return 0;
      end
      want = expected[key].pop_front();
      outstanding[frame]--;
      if (want != data) begin
        why = $sformatf("chunk mismatch in frame %0d tile %0d (x %0d y %0d)\n  got :%s\n  want:%s",
                        frame, tile, tile % SCREEN_COLS, tile / SCREEN_COLS,
                        chunk_text(data), chunk_text(want));
        return 0;
      end
      return 1;
    endfunction

    // The marker that ends frame number frame
    function bit check_marker(int frame, output string why);
      why = "";
      if (frame >= frames_flushed) begin
        why = $sformatf("marker %0d without a flush (%0d flushes taken)", frame, frames_flushed);
        return 0;
      end
      if (pending(frame) != 0) begin
        why = $sformatf("marker of frame %0d came with %0d chunks missing, first %s",
                        frame, pending(frame), first_missing(frame));
        drop_frame(frame);
        frames_checked++;
        return 0;
      end
      drop_frame(frame);
      frames_checked++;
      return 1;
    endfunction

    function string first_missing(int frame);
      for (int tile = 0; tile < TILE_COUNT; tile++) begin
        longint key;
        key = key_of(frame, tile);
        if (expected.exists(key) && expected[key].size() != 0)
          return $sformatf("tile %0d (x %0d y %0d):%s", tile, tile % SCREEN_COLS, tile / SCREEN_COLS,
                           chunk_text(expected[key][0]));
      end
      return "none";
    endfunction

    function void drop_frame(int frame);
      for (int tile = 0; tile < TILE_COUNT; tile++) begin
        longint key;
        key = key_of(frame, tile);
        if (expected.exists(key))
          expected.delete(key);
      end
      if (outstanding.exists(frame))
        outstanding.delete(frame);
    endfunction

    // Compares a whole frame with chunks collected per tile, in order
    function bit frame_equals(int frame, ref chunk_t got[int][$]);
      for (int tile = 0; tile < TILE_COUNT; tile++) begin
        longint key;
        int want_count, got_count;
        key = key_of(frame, tile);
        want_count = expected.exists(key) ? expected[key].size() : 0;
        got_count  = got.exists(tile) ? got[tile].size() : 0;
        if (want_count != got_count)
          return 0;
        for (int i = 0; i < want_count; i++)
          if (expected[key][i] != got[tile][i])
            return 0;
      end
      return 1;
    endfunction

  endclass

  // ==========================================================================
  // Stall counts
  // ==========================================================================

  localparam real STALLS_OPEN_NS = 1.0e15;
  localparam real STALLS_KEEP_NS = 4000.0;

  typedef struct {
    bit [31:0] value;
    real       from_ns;
    real       until_ns;
  } stall_entry_t;

  class bin_stall_model;

    // STALLS fields, and the counts since the core reset without the wrap
    bit [15:0]    input_stalls;
    bit [15:0]    writer_stalls;
    longint       input_total;
    longint       writer_total;

    // core_rst_n at the last two edges, index 0 the later, and the first
    // edge that sampled it high after a reset
    bit           reset_before [2];
    real          rise_ns;
    bit           known;
    bit           in_reset;

    // Values of the fields with the times over which the model held them
    stall_entry_t history [$];

    function new();
      input_stalls    = '0;
      writer_stalls   = '0;
      input_total     = 0;
      writer_total    = 0;
      reset_before[0] = 1'b1;
      reset_before[1] = 1'b1;
      rise_ns         = 0.0;
      known           = 1'b0;
      in_reset        = 1'b0;
    endfunction

    function bit [31:0] value();
      return {writer_stalls, input_stalls};
    endfunction

    function void record(real now_ns);
      if (history.size() != 0) begin
        if (history[history.size() - 1].value == value())
          return;
        history[history.size() - 1].until_ns = now_ns;
      end
      history.push_back('{value(), now_ns, STALLS_OPEN_NS});
      while (history.size() > 1 && history[0].until_ns < now_ns - STALLS_KEEP_NS)
        void'(history.pop_front());
    endfunction

    // One core edge, with core_rst_n as sampled there and the stalls of
    // the cycle that it ends. The synchronized reset acts two edges after
    // core_rst_n, and a stalled cycle counts one edge after its flag, so a
    // stall counts only when core_rst_n was high at the two edges before.
    function void core_edge(real now_ns, bit reset_n, bit input_stall, bit writer_stall, real lag_ns);
      if (!reset_before[1]) begin
        if (!in_reset)
          hold(now_ns, lag_ns);
        in_reset      = 1'b1;
        known         = 1'b1;
        input_stalls  = '0;
        writer_stalls = '0;
        input_total   = 0;
        writer_total  = 0;
      end else if (in_reset) begin
        foreach (history[k])
          if (history[k].until_ns == STALLS_OPEN_NS)
            history[k].until_ns = rise_ns;
        in_reset = 1'b0;
        history.push_back('{32'h0, now_ns, STALLS_OPEN_NS});
      end

      if (known && !in_reset && reset_before[0]) begin
        if (input_stall) begin
          input_stalls++;
          input_total++;
        end
        if (writer_stall) begin
          writer_stalls++;
          writer_total++;
        end
        record(now_ns);
      end

      if (reset_n && !reset_before[0])
        rise_ns = now_ns;
      reset_before[1] = reset_before[0];
      reset_before[0] = reset_n;
    endfunction

    // The fabric copy is not loaded during a core reset, so the values of
    // the lag window before it stay readable until the release, counted
    // from the first edge that samples core_rst_n high.
    function void hold(real now_ns, real lag_ns);
      while (history.size() != 0 && history[0].until_ns < now_ns - lag_ns)
        void'(history.pop_front());
      foreach (history[k])
        history[k].until_ns = STALLS_OPEN_NS;
    endfunction

    // A read whose data left the copy at read_ns must give a value that the
    // model held at some time from lag_ns before. The age is how long before
    // the read the model last held it.
    function bit check_read(bit [31:0] data, real read_ns, real lag_ns, output real age_ns, output string why);
      string seen;
      age_ns = 0.0;
      why    = "";
      seen   = "";
      if (!known) begin
        why = "no core reset has cleared the counts yet";
        return 0;
      end
      for (int k = history.size() - 1; k >= 0; k--) begin
        if (history[k].from_ns > read_ns)
          continue;
        if (history[k].until_ns < read_ns - lag_ns)
          break;
        if (history[k].value == data) begin
          age_ns = (history[k].until_ns > read_ns) ? 0.0 : read_ns - history[k].until_ns;
          return 1;
        end
        seen = {$sformatf(" %0d/%0d", history[k].value[15:0], history[k].value[31:16]), seen};
      end
      why = (seen == "") ? "no counts recorded" : $sformatf("INPUT_STALLS/WRITER_STALLS were%s", seen);
      return 0;
    endfunction

    // Time from which the model held the given counts, or -1
    function real value_from(bit [31:0] data);
      for (int k = history.size() - 1; k >= 0; k--)
        if (history[k].value == data)
          return history[k].from_ns;
      return -1.0;
    endfunction

    // INPUT_STALLS over a span, where the model held one value for all of it
    function bit input_over(real from_ns, real until_ns, output bit [15:0] count);
      bit found;
      found = 1'b0;
      count = '0;
      for (int k = history.size() - 1; k >= 0; k--) begin
        if (history[k].from_ns > until_ns)
          continue;
        if (found && history[k].value[15:0] != count)
          return 0;
        count = history[k].value[15:0];
        found = 1'b1;
        if (history[k].from_ns <= from_ns)
          return 1;
      end
      return 0;
    endfunction

  endclass

endpackage
