// ============================================================================
// bin_walker.sv
// Box clamp, window walk and lane assignment
// ============================================================================

module bin_walker
  import bin_pkg::*;
#(
  localparam int FIELDS_W = EDGE0_LSB + 3 * EDGE_W,
  localparam int BOX_W    = 2 * 6 + 2 * 5,
  localparam int TRIPLE_W = 2 * (COEF_W + 2),
  localparam int SCREEN_W = 11
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        cfg_apply,
  input  logic [SCREEN_W-1:0]         cfg_value,
  output logic                        walker_at_boundary,

  input  logic                        word_valid,
  input  logic                        word_flush,
  input  logic [FIELDS_W-1:0]         word_fields,
  output logic                        word_ready,
  input  logic                        word1_valid,
  input  logic                        word1_flush,
  input  logic [FIELDS_W-1:0]         word1_fields,
  output logic                        word1_ready,

  input  logic                        stall,

  output logic                        lane_flush,
  output logic [LANES-1:0]            lane_valid,
  output logic [LANES-1:0]            lane_select,
  output logic [LANES-1:0][6:0]       lane_select_copy,
  output logic [LANES-1:0][ROW_W-1:0] lane_window,
  output logic [1:0][INDEX_W-1:0]     prim_index,
  output logic [1:0][DRAW_W-1:0]      prim_draw,
  output logic [1:0][BOX_W-1:0]       prim_box,
  output logic [1:0][3*EDGE_W-1:0]    prim_edges,
  output logic [1:0][3*TRIPLE_W-1:0]  prim_triples
);

  // --------------------------------------------------------------------------
  // Slot contents
  // --------------------------------------------------------------------------

  // box is {y1c, y0, x1c, x0}, edge k of edges is {c, b, a} as in the word,
  // and triple k is {3b, 3a}.
  typedef struct packed {
    logic [INDEX_W-1:0]    index;
    logic [DRAW_W-1:0]     draw;
    logic [BOX_W-1:0]      box;
    logic [3*EDGE_W-1:0]   edges;
    logic [3*TRIPLE_W-1:0] triples;
  } payload_t;

  // row_left counts the windows from the walk position to the end of its
  // row, so that no lane has to subtract columns.
  typedef struct packed {
    logic [WCOL_W-1:0] first_column;
    logic [WCOL_W-1:0] columns_m1;
    logic [WCOL_W-1:0] column;
    logic [WROW_W-1:0] row;
    logic [WCOL_W:0]   row_left;
  } position_t;

  typedef struct packed {
    position_t  position;
    logic [7:0] remain;
  } walk_t;

  // --------------------------------------------------------------------------
  // Window arithmetic
  // --------------------------------------------------------------------------

  // Splits an offset into whole rows and a column. The offset is at most 8,
  // so widths above 8 need no division.
  function automatic logic [6:0] split_offset(input logic [3:0] offset, input logic [WCOL_W-1:0] columns_m1);
    case (columns_m1)
      4'd0:    split_offset = {3'(offset), 4'd0};
      4'd1:    split_offset = {3'(offset / 4'd2), offset % 4'd2};
      4'd2:    split_offset = {3'(offset / 4'd3), offset % 4'd3};
      4'd3:    split_offset = {3'(offset / 4'd4), offset % 4'd4};
      4'd4:    split_offset = {3'(offset / 4'd5), offset % 4'd5};
      4'd5:    split_offset = {3'(offset / 4'd6), offset % 4'd6};
      4'd6:    split_offset = {3'(offset / 4'd7), offset % 4'd7};
      4'd7:    split_offset = {3'(offset / 4'd8), offset % 4'd8};
      default: split_offset = {3'd0, offset};
    endcase
  endfunction

  // Position offset windows further on in raster order, from anywhere in a
  // row
  function automatic position_t step_head(input position_t walk, input logic [3:0] offset);
    logic [3:0] wrap;
    logic [2:0] rows_down;
    logic [3:0] column_step;
    wrap = offset - walk.row_left[3:0];
    {rows_down, column_step} = split_offset(wrap, walk.columns_m1);
    step_head = walk;
    if ({1'b0, offset} < walk.row_left) begin
      step_head.column   = walk.column + offset;
      step_head.row_left = walk.row_left - {1'b0, offset};
    end else begin
      step_head.column   = walk.first_column + column_step;
      step_head.row      = walk.row + 3'd1 + rows_down;
      step_head.row_left = {1'b0, walk.columns_m1} + 5'd1 - {1'b0, column_step};
    end
  endfunction

  // The same from the first window of a primitive. The next slot always
  // holds its primitive unwalked, so its lanes need no comparison.
  function automatic position_t step_start(input position_t walk, input logic [3:0] offset);
    logic [2:0] rows_down;
    logic [3:0] column_step;
    {rows_down, column_step} = split_offset(offset, walk.columns_m1);
    step_start          = walk;
    step_start.column   = walk.first_column + column_step;
    step_start.row      = walk.row + rows_down;
    step_start.row_left = {1'b0, walk.columns_m1} + 5'd1 - {1'b0, column_step};
  endfunction

  // --------------------------------------------------------------------------
  // Screen size
  // --------------------------------------------------------------------------

  logic [SCREEN_W-1:0] screen;

  always_ff @(posedge clk) begin
    if (!rst_n)
      screen <= {5'd31, 6'd63};
    else if (cfg_apply)
      screen <= cfg_value;
  end

  // --------------------------------------------------------------------------
  // Word decode and clamp
  // --------------------------------------------------------------------------

  // Both transit words are clamped, because the next slot can take the
  // second word in the cycle in which the head slot takes the first.
  logic [1:0]               fields_flush;
  logic [1:0][FIELDS_W-1:0] fields;
  walk_t                    word_walk [2];
  payload_t                 word_payload [2];

  assign fields_flush = {word1_flush, word_flush};
  assign fields       = {word1_fields, word_fields};

  for (genvar w = 0; w < 2; w++) begin : g_word
    logic [5:0] x0;
    logic [5:0] x1;
    logic [4:0] y0;
    logic [4:0] y1;
    logic       x_clamped;
    logic       y_clamped;
    logic       box_empty;
    logic [3:0] columns_m1_raw;
    logic [3:0] columns_m1_screen;
    logic [2:0] rows_m1_raw;
    logic [2:0] rows_m1_screen;
    logic [7:0] windows_raw_raw;
    logic [7:0] windows_raw_screen;
    logic [7:0] windows_screen_raw;
    logic [7:0] windows_screen_screen;

    assign x0 = fields[w][X0_LSB +: 6];
    assign x1 = fields[w][X1_LSB +: 6];
    assign y0 = fields[w][Y0_LSB +: 5];
    assign y1 = fields[w][Y1_LSB +: 5];

    assign x_clamped = (x1 > screen[5:0]);
    assign y_clamped = (y1 > screen[10:6]);
    assign box_empty = (x0 > x1) | (x0 > screen[5:0]) | (y0 > y1) | (y0 > screen[10:6]);

    // Window counts are formed for both ends of each range, clamped or not,
    // and chosen afterwards, so the clamp is not in series with the product.
    assign columns_m1_raw        = x1[5:2] - x0[5:2];
    assign columns_m1_screen     = screen[5:2] - x0[5:2];
    assign rows_m1_raw           = y1[4:2] - y0[4:2];
    assign rows_m1_screen        = screen[10:8] - y0[4:2];
    assign windows_raw_raw       = (8'(columns_m1_raw) + 8'd1) * (8'(rows_m1_raw) + 8'd1);
    assign windows_raw_screen    = (8'(columns_m1_raw) + 8'd1) * (8'(rows_m1_screen) + 8'd1);
    assign windows_screen_raw    = (8'(columns_m1_screen) + 8'd1) * (8'(rows_m1_raw) + 8'd1);
    assign windows_screen_screen = (8'(columns_m1_screen) + 8'd1) * (8'(rows_m1_screen) + 8'd1);

    always_comb begin
      word_walk[w].position.first_column = x0[5:2];
      word_walk[w].position.columns_m1   = x_clamped ? columns_m1_screen : columns_m1_raw;
      word_walk[w].position.column       = x0[5:2];
      word_walk[w].position.row          = y0[4:2];
      word_walk[w].position.row_left     = {1'b0, word_walk[w].position.columns_m1} + 5'd1;
      case ({x_clamped, y_clamped})
        2'b00:   word_walk[w].remain = windows_raw_raw;
        2'b01:   word_walk[w].remain = windows_raw_screen;
        2'b10:   word_walk[w].remain = windows_screen_raw;
        default: word_walk[w].remain = windows_screen_screen;
      endcase
      if (fields_flush[w] | box_empty)
        word_walk[w].remain = '0;
    end

    assign word_payload[w].index = fields[w][INDEX_LSB +: INDEX_W];
    assign word_payload[w].draw  = fields[w][DRAW_LSB +: DRAW_W];
    assign word_payload[w].box   = {y_clamped ? screen[10:6] : y1, y0, x_clamped ? screen[5:0] : x1, x0};
    assign word_payload[w].edges = fields[w][EDGE0_LSB +: 3*EDGE_W];

    // Three times each coefficient, for the tile tests
    for (genvar k = 0; k < 3; k++) begin : g_triple
      logic signed [COEF_W-1:0] a;
      logic signed [COEF_W-1:0] b;
      logic signed [COEF_W+1:0] a3;
      logic signed [COEF_W+1:0] b3;

      assign a  = fields[w][EDGE0_LSB + k*EDGE_W +: COEF_W];
      assign b  = fields[w][EDGE0_LSB + k*EDGE_W + COEF_W +: COEF_W];
      assign a3 = (COEF_W + 2)'(a) + ((COEF_W + 2)'(a) <<< 1);
      assign b3 = (COEF_W + 2)'(b) + ((COEF_W + 2)'(b) <<< 1);

      assign word_payload[w].triples[k*TRIPLE_W +: TRIPLE_W] = {b3, a3};
    end
  end

  // --------------------------------------------------------------------------
  // Head and next slots
  // --------------------------------------------------------------------------

  logic      a_valid;
  logic      a_flush;
  walk_t     a_walk;
  payload_t  a_payload;
  logic      b_valid;
  logic      b_flush;
  walk_t     b_walk;
  payload_t  b_payload;
  position_t a_step [LANES+1];
  position_t b_step [LANES+1];

  for (genvar n = 0; n <= LANES; n++) begin : g_offset
    assign a_step[n] = step_head(a_walk.position, 4'(n));
    assign b_step[n] = step_start(b_walk.position, 4'(n));
  end

  // --------------------------------------------------------------------------
  // Lane assignment
  // --------------------------------------------------------------------------

  logic [3:0] a_count;
  logic       a_done;
  logic       b_join;
  logic [3:0] b_space;
  logic       b_done;
  walk_t      b_advanced;

  assign a_count = (!a_valid || a_flush)        ? 4'd0 :
                   (a_walk.remain >= 8'(LANES)) ? 4'(LANES) :
                                                  a_walk.remain[3:0];
  assign a_done  = !a_valid | a_flush | (a_walk.remain <= 8'(LANES));
  assign b_join  = a_valid & !a_flush & a_done & b_valid & !b_flush;
  assign b_space = 4'(LANES) - a_count;
  assign b_done  = b_join & (b_walk.remain <= {4'd0, b_space});

  always_comb begin
    b_advanced = b_walk;
    if (b_join) begin
      for (int n = 0; n <= LANES; n++) begin
        if (b_space == 4'(n))
          b_advanced.position = b_step[n];
      end
      b_advanced.remain = b_walk.remain - {4'd0, b_space};
    end
  end

  logic [LANES-1:0]            from_a;
  logic [LANES-1:0]            from_b;
  logic [LANES-1:0][ROW_W-1:0] window_d;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      from_a[l]   = (4'(l) < a_count);
      from_b[l]   = b_join & (4'(l) >= a_count) & ({4'd0, 4'(l) - a_count} < b_walk.remain);
      window_d[l] = {a_step[l].row, a_step[l].column};
      for (int n = 0; n <= l; n++) begin
        if (a_count == 4'(n))
          window_d[l] = {b_step[l-n].row, b_step[l-n].column};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot update
  // --------------------------------------------------------------------------

  logic a_from_b;
  logic a_from_word;
  logic b_from_word;
  logic b_from_word1;
  logic word_take;
  logic word1_take;

  // The head slot takes the first word when it ends with the next slot
  // empty or ending too, and the next slot then takes the second word, so
  // two slots that end together are both refilled.
  assign a_from_b     = a_done & b_valid & !b_done;
  assign a_from_word  = a_done & !(b_valid & !b_done);
  assign b_from_word  = !a_from_word & (a_done | !b_valid);
  assign b_from_word1 = a_from_word;

  // No word is taken at the edge that applies a new screen size, so that
  // every primitive after it is clamped with the new size.
  assign word_take   = word_valid & !cfg_apply;
  assign word1_take  = word1_valid & !cfg_apply;
  assign word_ready  = !stall & !cfg_apply & (a_from_word | b_from_word);
  assign word1_ready = !stall & !cfg_apply & b_from_word1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else if (!stall) begin
      if (a_done)
        a_valid <= a_from_b | word_take;
      if (a_from_b)
        b_valid <= word_take;
      else if (a_from_word)
        b_valid <= word1_take;
      else
        b_valid <= b_valid | word_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (!a_done) begin
        a_walk.position <= a_step[LANES];
        a_walk.remain   <= a_walk.remain - 8'(LANES);
      end else if (a_from_b) begin
        a_flush <= b_flush;
        a_walk  <= b_advanced;
      end else begin
        a_flush <= word_flush;
        a_walk  <= word_walk[0];
      end
      if (b_from_word) begin
        b_flush <= word_flush;
        b_walk  <= word_walk[0];
      end else if (b_from_word1) begin
        b_flush <= word1_flush;
        b_walk  <= word_walk[1];
      end
    end
  end

  logic a_payload_clk;
  logic b_payload_clk;

  bin_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (!stall & a_done),
    .test_enable (scan_en),
    .gated_clk   (a_payload_clk)
  );

  bin_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (!stall & ((b_from_word & word_valid) | (b_from_word1 & word1_valid))),
    .test_enable (scan_en),
    .gated_clk   (b_payload_clk)
  );

  always_ff @(posedge a_payload_clk) begin
    a_payload <= a_from_b ? b_payload : word_payload[0];
  end

  always_ff @(posedge b_payload_clk) begin
    b_payload <= b_from_word ? word_payload[0] : word_payload[1];
  end

  // --------------------------------------------------------------------------
  // Frame boundary
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      walker_at_boundary <= 1'b1;
    else if (word_valid & word_ready)
      walker_at_boundary <= (word1_valid & word1_ready) ? word1_flush : word_flush;
  end

  // --------------------------------------------------------------------------
  // Lane word register
  // --------------------------------------------------------------------------

  logic lane_clk;

  bin_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // The hold is low once the issue stage has been reset, so the reset
  // reaches these registers through the gate.
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      lane_flush <= 1'b0;
      lane_valid <= '0;
    end else begin
      lane_flush <= a_valid & a_flush;
      lane_valid <= from_a | from_b;
    end
  end

  // Each lane gets seven copies of its select: one for the x and one for
  // the y coefficients of each edge function, and one for the constants and
  // the box. A single register would drive some 300 multiplexers at the
  // start of the longest path of edge 4.
  always_ff @(posedge lane_clk) begin
    lane_select     <= ~from_a;
    for (int l = 0; l < LANES; l++)
      lane_select_copy[l] <= {7{~from_a[l]}};
    lane_window     <= window_d;
    prim_index[0]   <= a_payload.index;
    prim_index[1]   <= b_payload.index;
    prim_draw[0]    <= a_payload.draw;
    prim_draw[1]    <= b_payload.draw;
    prim_box[0]     <= a_payload.box;
    prim_box[1]     <= b_payload.box;
    prim_edges[0]   <= a_payload.edges;
    prim_edges[1]   <= b_payload.edges;
    prim_triples[0] <= a_payload.triples;
    prim_triples[1] <= b_payload.triples;
  end

endmodule
