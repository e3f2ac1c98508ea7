// ============================================================================
// bin_prim_in.sv
// Primitive input register, FIFO and transit register
// ============================================================================

module bin_prim_in
  import bin_pkg::*;
#(
  localparam int FIELDS_W = EDGE0_LSB + 3 * EDGE_W,
  localparam int DEPTH    = 16,
  localparam int PTR_W    = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                core_ready,

  input  logic                prim_valid,
  output logic                prim_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PRIM_W-1:0]   prim_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                word_valid,
  output logic                word_flush,
  output logic [FIELDS_W-1:0] word_fields,
  input  logic                word_ready,
  output logic                input_empty
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic                taken;
  logic                in_valid;
  logic                in_flush;
  logic [FIELDS_W-1:0] in_fields;

  assign taken = prim_valid & prim_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= taken;
  end

  // The reserved bits [254:245] are not stored.
  always_ff @(posedge clk) begin
    in_flush  <= prim_data[FLUSH_BIT];
    in_fields <= prim_data[FIELDS_W-1:0];
  end

  // --------------------------------------------------------------------------
  // FIFO control
  // --------------------------------------------------------------------------

  logic [PTR_W-1:0] write_ptr;
  logic [DEPTH-1:0] read_select;
  logic [PTR_W:0]   fill;
  logic [PTR_W:0]   fill_next;
  logic             fifo_empty;
  logic             transit_free;
  logic             push;
  logic             pop;

  assign transit_free = !word_valid | word_ready;
  assign pop          = transit_free & !fifo_empty;
  assign push         = in_valid & !(transit_free & fifo_empty);

  always_comb begin
    fill_next = fill;
    if (push & !pop)
      fill_next = fill + 1'b1;
    else if (pop & !push)
      fill_next = fill - 1'b1;
  end

  // The empty flag and the one-hot read select come straight from registers,
  // because they select all 246 bits of the transit register, whose entries
  // lie spread along the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_select <= DEPTH'(1);
      fill        <= '0;
      fifo_empty  <= 1'b1;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      fill       <= fill_next;
      fifo_empty <= fill_next == '0;
    end
  end

  // --------------------------------------------------------------------------
  // FIFO entries
  // --------------------------------------------------------------------------

  logic [FIELDS_W:0] entry [DEPTH];
  logic [FIELDS_W:0] head;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic              entry_clk;
    logic [FIELDS_W:0] stored;

    bin_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == PTR_W'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {in_flush, in_fields};
    end

    assign entry[e] = stored;
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++)
      head = head | (read_select[e] ? entry[e] : '0);
  end

  // --------------------------------------------------------------------------
  // Transit register
  // --------------------------------------------------------------------------

  logic transit_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else if (transit_free)
      word_valid <= !fifo_empty | in_valid;
  end

  bin_clock_gate u_transit_gate (
    .clk         (clk),
    .enable      (transit_free),
    .test_enable (scan_en),
    .gated_clk   (transit_clk)
  );

  // An empty FIFO is bypassed, so an idle unit keeps the fixed latency.
  always_ff @(posedge transit_clk) begin
    if (fifo_empty)
      {word_flush, word_fields} <= {in_flush, in_fields};
    else
      {word_flush, word_fields} <= head;
  end

  // No word taken and not yet walked
  assign input_empty = !in_valid & fifo_empty & !word_valid;

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // The word in the input register is counted as pushed and no pop is
  // counted, so prim_ready can fall one word early but the FIFO never
  // overflows. This keeps the walker's hold out of the ready path.
  logic [PTR_W:0] fill_ahead;
  logic           room_after_taken;
  logic           room_after_idle;

  assign fill_ahead       = fill + (PTR_W + 1)'(in_valid);
  assign room_after_taken = (fill_ahead <= (PTR_W + 1)'(DEPTH - 2));
  assign room_after_idle  = (fill_ahead <= (PTR_W + 1)'(DEPTH - 1));

  always_ff @(posedge clk) begin
    if (!rst_n)
      prim_ready <= 1'b0;
    else
      prim_ready <= core_ready & (taken ? room_after_taken : room_after_idle);
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  fill_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fill <= (PTR_W + 1)'(DEPTH));

  one_read : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot(read_select));

  empty_flag : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fifo_empty == (fill == '0));

endmodule
