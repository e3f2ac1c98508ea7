// ============================================================================
// bin_lane.sv
// Tile tests of one window
// ============================================================================

module bin_lane
  import bin_pkg::*;
#(
  localparam int BOX_W    = 2 * 6 + 2 * 5,
  localparam int TRIPLE_W = 2 * (COEF_W + 2),
  localparam int ORIGIN_W = 29,
  localparam int NEAR_W   = 19,
  localparam int SUM_W    = 20
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       stall,

  input  logic                       valid,
  input  logic [6:0]                 select,
  input  logic [ROW_W-1:0]           window,
  input  logic [1:0][BOX_W-1:0]      prim_box,
  input  logic [1:0][3*EDGE_W-1:0]   prim_edges,
  input  logic [1:0][3*TRIPLE_W-1:0] prim_triples,

  output logic [TABLES-1:0]          hit_next,
  output logic [TABLES-1:0]          hit
);

  logic [WCOL_W-1:0] column;
  logic [WROW_W-1:0] row;

  assign column = window[WCOL_W-1:0];
  assign row    = window[ROW_W-1:WCOL_W];

  // --------------------------------------------------------------------------
  // Box masks
  // --------------------------------------------------------------------------

  // Copy 6 of the select picks the box and the constants, copies 2k and
  // 2k + 1 the x and y coefficients of edge k.
  logic [5:0] x0;
  logic [5:0] x1c;
  logic [4:0] y0;
  logic [4:0] y1c;
  logic [3:0] column_mask_d;
  logic [3:0] row_mask_d;

  assign {y1c, y0, x1c, x0} = prim_box[select[6]];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      column_mask_d[i] = valid & (x0 <= {column, 2'(i)}) & ({column, 2'(i)} <= x1c);
      row_mask_d[i]    = (y0 <= {row, 2'(i)}) & ({row, 2'(i)} <= y1c);
    end
  end

  // --------------------------------------------------------------------------
  // Edge values at the window origin
  // --------------------------------------------------------------------------

  // The products take the column and row two bits at a time, as 0, 1, 2 or
  // 3 times the coefficient, which leaves five terms to add.
  function automatic logic signed [COEF_W+1:0] times_digit(input logic [1:0]               digit,
                                                           input logic signed [COEF_W-1:0] single,
                                                           input logic signed [COEF_W+1:0] triple);
    case (digit)
      2'd0:    times_digit = '0;
      2'd1:    times_digit = (COEF_W + 2)'(single);
      2'd2:    times_digit = (COEF_W + 2)'(single) <<< 1;
      default: times_digit = triple;
    endcase
  endfunction

  logic [2:0][ORIGIN_W-1:0] origin_d;
  logic [2:0][COEF_W-1:0]   step_a_d;
  logic [2:0][COEF_W-1:0]   step_b_d;
  logic [2:0][TRIPLE_W-1:0] triple_d;

  for (genvar k = 0; k < 3; k++) begin : g_origin
    logic signed [COEF_W-1:0]  a;
    logic signed [COEF_W-1:0]  b;
    logic signed [CONST_W-1:0] c;
    logic signed [COEF_W+1:0]  a3;
    logic signed [COEF_W+1:0]  b3;
    logic signed [COEF_W+1:0]  a_low;
    logic signed [COEF_W+1:0]  a_high;
    logic signed [COEF_W+1:0]  b_low;
    logic signed [COEF_W-1:0]  b_high;

    assign a  = prim_edges[select[2*k]][k*EDGE_W +: COEF_W];
    assign b  = prim_edges[select[2*k+1]][k*EDGE_W + COEF_W +: COEF_W];
    assign c  = prim_edges[select[6]][k*EDGE_W + 2*COEF_W +: CONST_W];
    assign a3 = prim_triples[select[2*k]][k*TRIPLE_W +: COEF_W + 2];
    assign b3 = prim_triples[select[2*k+1]][k*TRIPLE_W + COEF_W + 2 +: COEF_W + 2];

    assign a_low       = times_digit(column[1:0], a, a3);
    assign a_high      = times_digit(column[3:2], a, a3);
    assign b_low       = times_digit(row[1:0], b, b3);
    assign b_high      = row[2] ? b : '0;
    assign origin_d[k] = (ORIGIN_W'(a_low) <<< 2) + (ORIGIN_W'(a_high) <<< 4)
                       + (ORIGIN_W'(b_low) <<< 2) + (ORIGIN_W'(b_high) <<< 4)
                       + ORIGIN_W'(c);

    assign step_a_d[k] = a;
    assign step_b_d[k] = b;
    assign triple_d[k] = {b3, a3};
  end

  // --------------------------------------------------------------------------
  // Edge 4 register
  // --------------------------------------------------------------------------

  logic                     lane_clk;
  logic [3:0]               column_mask;
  logic [3:0]               row_mask;
  logic [2:0][ORIGIN_W-1:0] origin;
  logic [2:0][COEF_W-1:0]   step_a;
  logic [2:0][COEF_W-1:0]   step_b;
  logic [2:0][TRIPLE_W-1:0] triple;

  bin_clock_gate u_gate (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    column_mask <= column_mask_d;
    row_mask    <= row_mask_d;
    origin      <= origin_d;
    step_a      <= step_a_d;
    step_b      <= step_b_d;
    triple      <= triple_d;
  end

  // --------------------------------------------------------------------------
  // Tile tests
  // --------------------------------------------------------------------------

  // The value at any tile of the window differs from the origin's by less
  // than 6 * 2^15. An origin that needs more than 19 bits therefore gives
  // its own sign to every tile, and the sums need only 20 bits.
  logic [3:0][3:0][2:0] passes;

  for (genvar k = 0; k < 3; k++) begin : g_test
    logic                    near;
    logic signed [SUM_W-1:0] base;
    logic signed [SUM_W-1:0] term_a [4];
    logic signed [SUM_W-1:0] term_b [4];

    assign near      = (origin[k][ORIGIN_W-1:NEAR_W-1] == '0) | (origin[k][ORIGIN_W-1:NEAR_W-1] == '1);
    assign base      = SUM_W'(signed'(origin[k][NEAR_W-1:0]));
    assign term_a[0] = '0;
    assign term_a[1] = SUM_W'(signed'(step_a[k]));
    assign term_a[2] = SUM_W'(signed'(step_a[k])) <<< 1;
    assign term_a[3] = SUM_W'(signed'(triple[k][COEF_W+1:0]));
    assign term_b[0] = '0;
    assign term_b[1] = SUM_W'(signed'(step_b[k]));
    assign term_b[2] = SUM_W'(signed'(step_b[k])) <<< 1;
    assign term_b[3] = SUM_W'(signed'(triple[k][TRIPLE_W-1:COEF_W+2]));

    // The value at the first row of each column is shared by its four rows.
    for (genvar i = 0; i < 4; i++) begin : g_column
      logic signed [SUM_W-1:0] first_row;

      assign first_row = base + term_a[i];

      for (genvar j = 0; j < 4; j++) begin : g_row
        logic signed [SUM_W-1:0] value;

        assign value           = first_row + term_b[j];
        assign passes[i][j][k] = near ? !value[SUM_W-1] : !origin[k][ORIGIN_W-1];
      end
    end
  end

  // Tile (4 * column + i, 4 * row + j) belongs to bank (j mod 2) * 4 + i and
  // its table j div 2, which is hit bit 2 * bank + table.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        hit_next[2 * ((j % 2) * 4 + i) + j / 2] = column_mask[i] & row_mask[j] & (&passes[i][j]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Edge 5 register
  // --------------------------------------------------------------------------

  // The reset reaches this register through the gate, because the hold is
  // low once the issue stage has been reset.
  always_ff @(posedge lane_clk) begin
    if (!rst_n)
      hit <= '0;
    else
      hit <= hit_next;
  end

endmodule
