// ============================================================================
// bin_prim_in.sv
// Primitive input register, FIFO and transit register
// ============================================================================

module bin_prim_in
  import bin_pkg::*;
#(
  localparam int FIELDS_W = EDGE0_LSB + 3 * EDGE_W,
  localparam int DEPTH    = 32,
  localparam int PTR_W    = 5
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
  output logic                word1_valid,
  output logic                word1_flush,
  output logic [FIELDS_W-1:0] word1_fields,
  input  logic                word1_ready,
  output logic                input_empty
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic                accepted;
  logic                in_valid;
  logic                in_flush;
  logic [FIELDS_W-1:0] in_fields;

  assign accepted = prim_valid & prim_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= accepted;
  end

  // The reserved bits [254:245] are not stored.
  always_ff @(posedge clk) begin
    in_flush  <= prim_data[FLUSH_BIT];
    in_fields <= prim_data[FIELDS_W-1:0];
  end

  // --------------------------------------------------------------------------
  // Transit words taken by the walker
  // --------------------------------------------------------------------------

  // The transit pair holds the two oldest words, word before word1. The
  // walker takes word alone or both, so after its take the pair keeps two
  // words, one, or none, and the FIFO and then the input register refill
  // the free places in order.
  logic taken;
  logic taken1;
  logic keep_two;
  logic keep_one;
  logic keep_none;
  logic shift_up;

  assign taken     = word_valid & word_ready;
  assign taken1    = word1_valid & word1_ready & taken;
  assign keep_two  = word1_valid & !taken;
  assign keep_one  = (word_valid & !word1_valid & !taken) | (word1_valid & taken & !taken1);
  assign keep_none = !keep_two & !keep_one;
  assign shift_up  = word1_valid & taken & !taken1;

  // --------------------------------------------------------------------------
  // FIFO control
  // --------------------------------------------------------------------------

  logic [PTR_W-1:0]   write_ptr;
  logic [DEPTH/2-1:0] even_select;
  logic [DEPTH/2-1:0] odd_select;
  logic               head_odd;
  logic [PTR_W:0]   fill;
  logic [PTR_W:0]   fill_next;
  logic             fifo_empty;
  logic             fifo_single;
  logic             pop_one;
  logic             pop_two;
  logic             bypass;
  logic             push;

  assign pop_two = keep_none & !fifo_empty & !fifo_single;
  assign pop_one = (keep_none & fifo_single) | (keep_one & !fifo_empty);
  assign bypass  = in_valid & ((keep_none & (fifo_empty | fifo_single)) | (keep_one & fifo_empty));
  assign push    = in_valid & !bypass;

  always_comb begin
    fill_next = fill + (PTR_W + 1)'(push);
    if (pop_two)
      fill_next = fill_next - (PTR_W + 1)'(2);
    else if (pop_one)
      fill_next = fill_next - (PTR_W + 1)'(1);
  end

  // Consecutive entries alternate between an even and an odd bank, so the
  // two oldest words are always one in each bank, and each bank needs one
  // read port. The one-hot selects of both banks, the bank of the oldest
  // word and the flags come straight from registers, because they select
  // all 246 bits of both transit words, whose entries lie spread along the
  // spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      even_select <= (DEPTH/2)'(1);
      odd_select  <= (DEPTH/2)'(1);
      head_odd    <= 1'b0;
      fill        <= '0;
      fifo_empty  <= 1'b1;
      fifo_single <= 1'b0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop_two | (pop_one & !head_odd))
        even_select <= {even_select[DEPTH/2-2:0], even_select[DEPTH/2-1]};
      if (pop_two | (pop_one & head_odd))
        odd_select <= {odd_select[DEPTH/2-2:0], odd_select[DEPTH/2-1]};
      if (pop_one)
        head_odd <= !head_odd;
      fill        <= fill_next;
      fifo_empty  <= fill_next == '0;
      fifo_single <= fill_next == (PTR_W + 1)'(1);
    end
  end

  // --------------------------------------------------------------------------
  // FIFO entries
  // --------------------------------------------------------------------------

  logic [FIELDS_W:0] entry [DEPTH];
  logic [FIELDS_W:0] head;
  logic [FIELDS_W:0] head1;
  logic              entry_write;

  // The entry under the write pointer is loaded whenever a push can happen,
  // from registers alone, so the walker's take stays out of the 32 gate
  // enables. That entry is always free, and a word that bypasses the FIFO
  // instead leaves the pointer where it is.
  assign entry_write = in_valid & (!fifo_empty | word1_valid);

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic              entry_clk;
    logic [FIELDS_W:0] stored;

    bin_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write && write_ptr == PTR_W'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {in_flush, in_fields};
    end

    assign entry[e] = stored;
  end

  logic [FIELDS_W:0] even_head;
  logic [FIELDS_W:0] odd_head;

  always_comb begin
    even_head = '0;
    odd_head  = '0;
    for (int i = 0; i < DEPTH/2; i++) begin
      even_head = even_head | (even_select[i] ? entry[2*i] : '0);
      odd_head  = odd_head  | (odd_select[i]  ? entry[2*i+1] : '0);
    end
  end

  assign head  = head_odd ? odd_head : even_head;
  assign head1 = head_odd ? even_head : odd_head;

  // --------------------------------------------------------------------------
  // Transit pair
  // --------------------------------------------------------------------------

  logic              load;
  logic              load1;
  logic              next_valid1;
  logic [FIELDS_W:0] next_word;
  logic [FIELDS_W:0] next_word1;
  logic              transit_clk;
  logic              transit1_clk;

  assign load  = !word_valid | taken;
  assign load1 = !word1_valid | taken;

  // The second place loads only when a word is there for it, so that its
  // gate stays shut on a stream that the first place carries alone.
  assign next_valid1 = keep_one ? !fifo_empty | in_valid :
                       !fifo_empty & (!fifo_single | in_valid);

  // An empty FIFO is bypassed, so an idle unit keeps the fixed latency.
  assign next_word  = fifo_empty ? {in_flush, in_fields} : head;
  assign next_word1 = (keep_one ? fifo_empty : fifo_single) ? {in_flush, in_fields} :
                      keep_one ? head : head1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      word1_valid <= 1'b0;
    end else begin
      if (load)
        word_valid <= shift_up | !fifo_empty | in_valid;
      if (load1)
        word1_valid <= next_valid1;
    end
  end

  bin_clock_gate u_transit_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (transit_clk)
  );

  bin_clock_gate u_transit1_gate (
    .clk         (clk),
    .enable      (load1 & next_valid1),
    .test_enable (scan_en),
    .gated_clk   (transit1_clk)
  );

  always_ff @(posedge transit_clk) begin
    {word_flush, word_fields} <= shift_up ? {word1_flush, word1_fields} : next_word;
  end

  always_ff @(posedge transit1_clk) begin
    {word1_flush, word1_fields} <= next_word1;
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
  logic           ready_q;

  assign fill_ahead       = fill + (PTR_W + 1)'(in_valid);
  assign room_after_taken = (fill_ahead <= (PTR_W + 1)'(DEPTH - 2));
  assign room_after_idle  = (fill_ahead <= (PTR_W + 1)'(DEPTH - 1));

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= core_ready & (accepted ? room_after_taken : room_after_idle);
  end

  // rst_n is the reset synchronizer's output register (held high in scan
  // mode). Gating the ready register with it lowers prim_ready at the edge
  // at which rst_n falls, so no word is taken at the next edge, the first at
  // which this stage is held in reset. Both inputs change only at clock
  // edges.
  assign prim_ready = ready_q & rst_n;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  fill_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fill <= (PTR_W + 1)'(DEPTH));

  one_read : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot(even_select) && $onehot(odd_select));

  bank_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    even_select == (head_odd ? {odd_select[DEPTH/2-2:0], odd_select[DEPTH/2-1]} : odd_select));

  empty_flag : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fifo_empty == (fill == '0));

  single_flag : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fifo_single == (fill == (PTR_W + 1)'(1)));

  transit_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) word1_valid |-> word_valid);

  entry_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) entry_write |-> fill < (PTR_W + 1)'(DEPTH));

  push_written : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> entry_write);

  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push & (fill == (PTR_W + 1)'(DEPTH)) & !pop_one & !pop_two));

endmodule
