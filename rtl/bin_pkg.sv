// ============================================================================
// bin_pkg.sv
// Shared sizes and field positions
// ============================================================================

package bin_pkg;

  // Sizes
  localparam int LANES        = 8;
  localparam int BANKS        = 8;
  localparam int TABLES       = 2 * BANKS;
  localparam int ROWS         = 128;
  localparam int SCAN_CHAINS  = 2 * BANKS + 3;

  // Primitive word
  localparam int PRIM_W       = 256;
  localparam int INDEX_W      = 27;
  localparam int DRAW_W       = 16;
  localparam int COEF_W       = 16;
  localparam int CONST_W      = 28;
  localparam int EDGE_W       = 2 * COEF_W + CONST_W;

  localparam int INDEX_LSB    = 0;
  localparam int DRAW_LSB     = 27;
  localparam int X0_LSB       = 43;
  localparam int X1_LSB       = 49;
  localparam int Y0_LSB       = 55;
  localparam int Y1_LSB       = 60;
  localparam int EDGE0_LSB    = 65;
  localparam int FLUSH_BIT    = 255;

  // Lane reference: {draw, index, window row, window column}
  localparam int WCOL_W       = 4;
  localparam int WROW_W       = 3;
  localparam int ROW_W        = WROW_W + WCOL_W;
  localparam int REF_W        = DRAW_W + INDEX_W + ROW_W;

  // List entry: {valid, reserved, draw, first index, count}
  localparam int COUNT_W      = 17;
  localparam int ENTRY_W      = 64;
  localparam int CHUNK_W      = 4 * ENTRY_W;
  localparam int TILE_W       = 11;

  // Tile-state word: {tail, open, draw, next index, count}
  localparam int TAIL_W       = 3;
  localparam int STATE_W      = 64;

endpackage
