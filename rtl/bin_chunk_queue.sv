// ============================================================================
// bin_chunk_queue.sv
// Shared chunk queue, half read grants and flush marker
// ============================================================================

module bin_chunk_queue
  import bin_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [1:0]             read_request,
  output logic [1:0]             read_grant,
  input  logic [1:0]             read_pending,
  input  logic [1:0]             list_busy,
  input  logic [1:0]             sweep_done,
  output logic                   marker_queued,

  input  logic [1:0]             table_chunk_valid,
  input  logic [2*CHUNK_W-1:0]   table_chunk_data,
  input  logic [7:0]             table_chunk_places,
  input  logic [7:0]             table_chunk_forward,
  input  logic [2*(ROW_W+1)-1:0] table_chunk_row,
  input  logic [2*ENTRY_W-1:0]   table_held_entry,

  output logic                   chunk_valid,
  input  logic                   chunk_ready,
  output logic [CHUNK_W-1:0]     chunk_data,
  output logic [ROW_W:0]         chunk_row,
  output logic                   chunk_marker
);

  localparam int DEPTH  = 3;
  localparam int FILL_W = 2;
  localparam int USED_W = 3;

  // Reserved entry bits are not stored
  localparam int PLACES = CHUNK_W / ENTRY_W;
  localparam int KEPT_W = ENTRY_W - 3;
  localparam int DATA_W = PLACES * KEPT_W;

  logic [FILL_W-1:0]  count_q;
  logic               priority_q;

  logic [USED_W-1:0]  used;
  logic               room;
  logic               pending;
  logic               marker_write;

  logic [ENTRY_W-1:0] forward_entry_q;
  logic               chunk_table;
  logic               in_valid;
  logic [ROW_W:0]     in_row;
  logic [PLACES-1:0]  in_places;
  logic [PLACES-1:0]  in_forward;
  logic [DATA_W-1:0]  in_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRY_W-1:0] in_word [PLACES];
  /* verilator lint_on UNUSEDSIGNAL */

  logic [FILL_W-1:0]  hold_slot;
  logic [FILL_W-1:0]  pop_slot;
  logic [FILL_W-1:0]  count_next;
  logic [DEPTH-1:0]   hold_take;
  logic [DEPTH-1:0]   pop_take;
  logic [DEPTH-1:0]   pop_shift;
  logic [DEPTH-1:0]   take;
  logic [DEPTH-1:0]   shift;
  logic [DEPTH-1:0]   entry_clock;

  logic [DEPTH-1:0]   entry_marker;
  logic [ROW_W:0]     entry_row [DEPTH];
  logic [PLACES-1:0]  entry_places [DEPTH];
  logic [DATA_W-1:0]  entry_data [DEPTH];

  // --------------------------------------------------------------------------
  // Read grants
  // --------------------------------------------------------------------------

  // One half read per cycle for both tables, because the port sends at most
  // one chunk per cycle. A read takes its entry when it is made, and the
  // chunk stage holds it until the chunk is written.
  assign used = USED_W'(count_q) + USED_W'(|table_chunk_valid);
  assign room = used < USED_W'(DEPTH);

  assign read_grant[0] = room && read_request[0] && (!read_request[1] || !priority_q);
  assign read_grant[1] = room && read_request[1] && (!read_request[0] || priority_q);

  // The table that made the last read keeps the turn while it asks. A table
  // that loses a turn holds its issue and drains its pipeline, so handing
  // the turn back and forth would cost both tables cycles.
  always_ff @(posedge clk) begin
    if (!rst_n)
      priority_q <= 1'b0;
    else if (|read_grant)
      priority_q <= read_grant[1];
  end

  // Marker, behind every step of both sweeps
  assign pending       = (|read_pending) || (|list_busy) || (|table_chunk_valid);
  assign marker_write  = (&sweep_done) && !pending && (count_q != FILL_W'(DEPTH));
  assign marker_queued = marker_write;

  // --------------------------------------------------------------------------
  // Chunk stage
  // --------------------------------------------------------------------------

  // A held entry that a read forwards is taken at the read's edge
  always_ff @(posedge clk) begin
    forward_entry_q <= read_grant[1] ? table_held_entry[ENTRY_W +: ENTRY_W]
                                     : table_held_entry[0 +: ENTRY_W];
  end

  // An idle table drives zero flags and row, so a marker enters with zero
  // row and places.
  assign chunk_table = table_chunk_valid[1];
  assign in_valid    = (|table_chunk_valid) || marker_write;
  assign in_row      = chunk_table ? table_chunk_row[ROW_W+1 +: ROW_W+1] : table_chunk_row[0 +: ROW_W+1];
  assign in_places   = chunk_table ? table_chunk_places[PLACES +: PLACES] : table_chunk_places[0 +: PLACES];
  assign in_forward  = chunk_table ? table_chunk_forward[PLACES +: PLACES] : table_chunk_forward[0 +: PLACES];

  always_comb begin
    for (int j = 0; j < PLACES; j++) begin
      in_word[j] = in_forward[j] ? forward_entry_q
                 : chunk_table   ? table_chunk_data[CHUNK_W + j*ENTRY_W +: ENTRY_W]
                 :                 table_chunk_data[j*ENTRY_W +: ENTRY_W];
      in_data[j*KEPT_W +: KEPT_W] = {in_word[j][ENTRY_W-1], in_word[j][KEPT_W-2:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  // Write places
  // They are formed for both answers of the handshake, and chunk_ready only
  // picks one at the end. chunk_ready arrives late from the merge stage, and
  // through the slot arithmetic it missed the setup of the entries' clock
  // gates.
  assign hold_slot = count_q;
  assign pop_slot  = count_q - FILL_W'(chunk_valid);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      hold_take[i] = in_valid && (hold_slot == FILL_W'(i));
      pop_take[i]  = in_valid && (pop_slot == FILL_W'(i));
      pop_shift[i] = chunk_valid && (FILL_W'(i + 1) < count_q);
    end
  end

  assign take       = chunk_ready ? pop_take  : hold_take;
  assign shift      = chunk_ready ? pop_shift : '0;
  assign count_next = (chunk_ready ? pop_slot : hold_slot) + FILL_W'(in_valid);

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              marker_q;
    logic [ROW_W:0]    row_q;
    logic [PLACES-1:0] places_q;
    logic [DATA_W-1:0] data_q;
    logic              next_marker;
    logic [ROW_W:0]    next_row;
    logic [PLACES-1:0] next_places;
    logic [DATA_W-1:0] next_data;

    if (i < DEPTH - 1) begin : g_shift
      assign next_marker = take[i] ? marker_write : entry_marker[i+1];
      assign next_row    = take[i] ? in_row       : entry_row[i+1];
      assign next_places = take[i] ? in_places    : entry_places[i+1];
      assign next_data   = take[i] ? in_data      : entry_data[i+1];
    end else begin : g_last
      assign next_marker = marker_write;
      assign next_row    = in_row;
      assign next_places = in_places;
      assign next_data   = in_data;
    end

    // The head's marker bit is an output flag, so it is reset, and its gate
    // is held open during reset to let that happen.
    if (i == 0) begin : g_head
      bin_clock_gate u_gate (
        .clk         (clk),
        .enable      (take[i] || shift[i] || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clock[i])
      );

      always_ff @(posedge entry_clock[i]) begin
        if (!rst_n)
          marker_q <= 1'b0;
        else
          marker_q <= next_marker;
      end
    end else begin : g_body
      bin_clock_gate u_gate (
        .clk         (clk),
        .enable      (take[i] || shift[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clock[i])
      );

      always_ff @(posedge entry_clock[i]) begin
        marker_q <= next_marker;
      end
    end

    always_ff @(posedge entry_clock[i]) begin
      row_q    <= next_row;
      places_q <= next_places;
      data_q   <= next_data;
    end

    assign entry_marker[i] = marker_q;
    assign entry_row[i]    = row_q;
    assign entry_places[i] = places_q;
    assign entry_data[i]   = data_q;
  end

  // Fill and valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q     <= '0;
      chunk_valid <= 1'b0;
    end else begin
      count_q     <= count_next;
      chunk_valid <= count_next != '0;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  // Places above a half's last entry leave as zeros
  for (genvar j = 0; j < PLACES; j++) begin : g_place
    assign chunk_data[j*ENTRY_W +: ENTRY_W] = !entry_places[0][j] ? '0
                                            : {entry_data[0][j*KEPT_W + KEPT_W - 1],
                                               3'b000,
                                               entry_data[0][j*KEPT_W +: KEPT_W - 1]};
  end

  assign chunk_row    = entry_row[0];
  assign chunk_marker = entry_marker[0];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // One chunk stage at a time, and room for every write
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(&table_chunk_valid));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (32'(count_q) + 32'(in_valid)) <= DEPTH);

endmodule
