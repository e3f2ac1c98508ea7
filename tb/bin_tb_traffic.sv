// ============================================================================
// bin_tb_traffic.sv
// Random source and primitive generators for the testbench
// ============================================================================

`timescale 1ns/1ps

package bin_tb_traffic;

  import bin_ref_model::*;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // The bench keeps its own generator so that every simulator sees the
  // same stimulus.
  class bin_random;

    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1)
        return 0;
      value = next();
      return int'(value[62:31] % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] word();
      bit [255:0] value;
      for (int part = 0; part < 4; part++)
        value[64*part +: 64] = next();
      return value;
    endfunction

  endclass

  // ==========================================================================
  // Primitive generator
  // ==========================================================================

  class bin_traffic;

    bin_random  rng;
    bit [15:0]  draw;
    bit [26:0]  index;
    int         skip_percent;
    int         size_percent;
    int         last_x;
    int         last_y;

    function new(bin_random source);
      rng          = source;
      draw         = 16'h0001;
      index        = '0;
      skip_percent = 8;
      size_percent = 100;
      last_x       = 0;
      last_y       = 0;
    endfunction

    function void new_draw();
      draw  = draw + 16'(rng.range(1, 40));
      index = rng.chance(10) ? INDEX_MASK - 27'(rng.below(6)) : 27'(rng.below(1 << 20));
    endfunction

    // Index of the next primitive, skipping a few as if culled
    function bit [26:0] take_index();
      bit [26:0] value;
      if (rng.chance(skip_percent))
        index = (index + 27'(rng.range(1, 3))) & INDEX_MASK;
      value = index;
      index = (index + 27'd1) & INDEX_MASK;
      return value;
    endfunction

    function word_t flush();
      word_t word;
      word      = rng.word();
      word[255] = 1'b1;
      return word;
    endfunction

    // Box with edges that pass everywhere
    function word_t box(int x0, int x1, int y0, int y1);
      bin_primitive prim;
      prim       = new();
      prim.index = take_index();
      prim.draw  = draw;
      prim.set_box(x0, x1, y0, y1);
      last_x = x0;
      last_y = y0;
      return prim.pack();
    endfunction

    function word_t tile(int x, int y);
      return box(x, x, y, y);
    endfunction

    // Triangle with vertices in sixteenths of a tile, or a null word when
    // it covers no tile of the 64 x 32 grid.
    function bit triangle(int vx[3], int vy[3], output word_t word);
      bin_primitive prim;
      longint area, min_x, max_x, min_y, max_y;
      int tx, ty;

      area = longint'(vx[1] - vx[0]) * (vy[2] - vy[0]) - longint'(vx[2] - vx[0]) * (vy[1] - vy[0]);
      if (area == 0)
        return 0;
      if (area < 0) begin
        tx = vx[1]; vx[1] = vx[2]; vx[2] = tx;
        ty = vy[1]; vy[1] = vy[2]; vy[2] = ty;
      end

      min_x = vx[0]; max_x = vx[0];
      min_y = vy[0]; max_y = vy[0];
      for (int k = 1; k < 3; k++) begin
        if (vx[k] < min_x) min_x = vx[k];
        if (vx[k] > max_x) max_x = vx[k];
        if (vy[k] < min_y) min_y = vy[k];
        if (vy[k] > max_y) max_y = vy[k];
      end
      min_x = (min_x < 0) ? 0 : min_x / 16;
      min_y = (min_y < 0) ? 0 : min_y / 16;
      max_x = (max_x < 0) ? -1 : max_x / 16;
      max_y = (max_y < 0) ? -1 : max_y / 16;
      if (max_x > SCREEN_COLS - 1) max_x = SCREEN_COLS - 1;
      if (max_y > SCREEN_ROWS - 1) max_y = SCREEN_ROWS - 1;
      if (min_x > max_x || min_y > max_y)
        return 0;

      prim       = new();
      prim.index = take_index();
      prim.draw  = draw;
      prim.set_box(int'(min_x), int'(max_x), int'(min_y), int'(max_y));

      // Each edge is biased to the tile corner that makes the test conservative.
      for (int k = 0; k < 3; k++) begin
        int j;
        longint edge_a, edge_b, edge_c;
        j      = (k + 1) % 3;
        edge_a = vy[k] - vy[j];
        edge_b = vx[j] - vx[k];
        edge_c = longint'(vx[k]) * vy[j] - longint'(vx[j]) * vy[k];
        edge_c += 16 * ((edge_a > 0) ? edge_a : 0) + 16 * ((edge_b > 0) ? edge_b : 0);
        prim.set_edge(k, 16 * edge_a, 16 * edge_b, edge_c);
      end
      last_x = int'(min_x);
      last_y = int'(min_y);
      word = prim.pack();
      return 1;
    endfunction

    // Triangle of about size sixteenths around (cx, cy). The offsets are
    // scaled after they are drawn, so that every scale draws the same
    // numbers and a larger scale gives the same shapes, only larger.
    function bit triangle_near(int cx, int cy, int size, output word_t word);
      int vx[3], vy[3];
      for (int k = 0; k < 3; k++) begin
        vx[k] = cx + rng.range(-size, size) * size_percent / 100;
        vy[k] = cy + rng.range(-size, size) * size_percent / 100;
      end
      return triangle(vx, vy, word);
    endfunction

    // ------------------------------------------------------------------------
    // Workload of draws of meshes whose triangles walk across the object,
    // so that neighbours share tiles and consecutive indices form runs
    //   small objects   80%  triangle 0.25 to 1.25 tiles, 20 to 120 triangles
    //   medium objects  16%  triangle 1.5 to 3.5 tiles, 8 to 40 triangles
    //   large objects    4%  triangle 8 to 20 tiles, 2 to 6 triangles
    // size_percent scales the triangles and the steps between them.
    // ------------------------------------------------------------------------
    function void scene(int count, ref word_t words[$]);
      int made;
      made = 0;
      while (made < count) begin
        int kind, size, length, step, px, py, dx, dy;
        kind = rng.below(100);
        new_draw();
        if (kind < 80) begin
          size   = rng.range(4, 20);
          length = rng.range(20, 120);
        end else if (kind < 96) begin
          size   = rng.range(24, 56);
          length = rng.range(8, 40);
        end else begin
          size   = rng.range(128, 320);
          length = rng.range(2, 6);
        end
        step = (size + 1) / 2;
        px   = rng.range(0, SCREEN_COLS * 16 - 1);
        py   = rng.range(0, SCREEN_ROWS * 16 - 1);
        dx   = rng.range(-step, step) * size_percent / 100;
        dy   = rng.range(-step, step) * size_percent / 100;
        for (int i = 0; i < length && made < count; i++) begin
          word_t word;
          if (triangle_near(px, py, size, word)) begin
            words.push_back(word);
            made++;
          end
          if (rng.chance(15)) begin
            dx = rng.range(-step, step) * size_percent / 100;
            dy = rng.range(-step, step) * size_percent / 100;
          end
          px += dx;
          py += dy;
          if (px < 0 || px >= SCREEN_COLS * 16) begin dx = -dx; px += 2 * dx; end
          if (py < 0 || py >= SCREEN_ROWS * 16) begin dy = -dy; py += 2 * dy; end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Random mix for the given screen, with the unusual cases included
    // ------------------------------------------------------------------------
    // Random values are drawn one to a statement, because the order in
    // which arguments are evaluated differs between simulators.
    function word_t any(int width, int height);
      int kind, x0, x1, y0, y1, w, h, size;
      word_t word;
      bin_primitive prim;
      kind = rng.below(100);
      if (rng.chance(12))
        new_draw();

      // Small triangle near the last one
      if (kind < 30) begin
        int cx, cy;
        cx = last_x * 16 + rng.range(-24, 40);
        cy = last_y * 16 + rng.range(-24, 40);
        if (rng.chance(20)) begin
          cx = rng.range(0, width * 16 - 1);
          cy = rng.range(0, height * 16 - 1);
        end
        if (triangle_near(cx, cy, rng.range(4, 28), word))
          return word;
        x0 = rng.below(width);
        y0 = rng.below(height);
        return tile(x0, y0);
      end

      // Boxes up to 4 x 4
      if (kind < 50) begin
        w  = rng.range(1, 4);
        h  = rng.range(1, 4);
        x0 = rng.below(width);
        y0 = rng.below(height);
        return box(x0, clip(x0 + w - 1, 63), y0, clip(y0 + h - 1, 31));
      end

      // Same tile again
      if (kind < 62)
        return tile(clip(last_x, width - 1), clip(last_y, height - 1));

      // Touching or crossing the screen edges
      if (kind < 72) begin
        x0 = rng.chance(50) ? rng.range(width > 3 ? width - 3 : 0, width - 1) : rng.below(width);
        y0 = rng.chance(50) ? rng.range(height > 3 ? height - 3 : 0, height - 1) : rng.below(height);
        x1 = rng.chance(50) ? width - 1 : rng.range(x0, 63);
        y1 = rng.chance(50) ? height - 1 : rng.range(y0, 31);
        return box(x0, x1, y0, y1);
      end

      // Beyond the screen
      if (kind < 76) begin
        if (width < 64 && rng.chance(50)) begin
          x0 = rng.range(width, 63);
          y0 = rng.below(height);
          return box(x0, 63, y0, 31);
        end
        x0 = rng.below(width);
        y0 = (height < 32) ? rng.range(height, 31) : rng.below(32);
        return box(x0, 63, y0, 31);
      end

      // Degenerate boxes
      if (kind < 80) begin
        if (rng.chance(50)) begin
          x0 = rng.range(1, 63);
          x1 = rng.below(x0);
          y0 = rng.below(32);
          return box(x0, x1, y0, 31);
        end
        y0 = rng.range(1, 31);
        y1 = rng.below(y0);
        x0 = rng.below(64);
        return box(x0, 63, y0, y1);
      end

      // Large triangle
      if (kind < 85) begin
        x0   = rng.below(width * 16);
        y0   = rng.below(height * 16);
        size = rng.range(64, 400);
        if (triangle_near(x0, y0, size, word))
          return word;
        return box(0, 63, 0, 31);
      end

      // Edge coefficients at their limits
      if (kind < 90) begin
        prim       = new();
        prim.index = take_index();
        prim.draw  = draw;
        x0 = rng.below(width);
        y0 = rng.below(height);
        x1 = clip(x0 + rng.range(0, 7), 63);
        y1 = clip(y0 + rng.range(0, 7), 31);
        prim.set_box(x0, x1, y0, y1);
        for (int k = 0; k < 3; k++) begin
          longint edge_a, edge_b, edge_c;
          edge_a = rng.chance(30) ? (rng.chance(50) ? -32768 : 32767) : rng.range(-32768, 32767);
          edge_b = rng.chance(30) ? (rng.chance(50) ? -32768 : 32767) : rng.range(-32768, 32767);
          edge_c = rng.chance(30) ? (rng.chance(50) ? -134217728 : 134217727)
                                  : longint'(rng.range(-2000000, 2000000));
          if (k > 0 && rng.chance(50)) begin
            edge_a = 0;
            edge_b = 0;
            edge_c = rng.chance(80) ? 0 : -1;
          end
          prim.set_edge(k, edge_a, edge_b, edge_c);
        end
        last_x = x0;
        last_y = y0;
        return prim.pack();
      end

      // Runs of one tile, often closed
      if (rng.chance(50))
        index = (index + 27'd2) & INDEX_MASK;
      return tile(clip(last_x, width - 1), clip(last_y, height - 1));
    endfunction

    function int clip(int value, int limit);
      return (value > limit) ? limit : value;
    endfunction

  endclass

endpackage
