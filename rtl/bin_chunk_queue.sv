// ============================================================================
// bin_chunk_queue.sv
// Shared chunk queue, room reservation and flush marker
// ============================================================================

module bin_chunk_queue
  import bin_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [1:0]             issue_request,
  output logic [1:0]             issue_grant,
  input  logic [1:0]             read_pending,
  input  logic [3:0]             list_reads,
  input  logic [1:0]             sweep_done,
  output logic                   marker_queued,

  input  logic [1:0]             table_chunk_valid,
  input  logic [2*CHUNK_W-1:0]   table_chunk_data,
  input  logic [2*(ROW_W+1)-1:0] table_chunk_row,

  output logic                   chunk_valid,
  input  logic                   chunk_ready,
  output logic [CHUNK_W-1:0]     chunk_data,
  output logic [ROW_W:0]         chunk_row,
  output logic                   chunk_marker
);

  localparam int DEPTH  = 4;
  localparam int FILL_W = 3;
  localparam int ROOM_W = 4;

  // Reserved entry bits are not stored
  localparam int PLACES = CHUNK_W / ENTRY_W;
  localparam int KEPT_W = ENTRY_W - 3;
  localparam int DATA_W = PLACES * KEPT_W;

  logic [FILL_W-1:0] count_q;
  logic              priority_q;

  logic [ROOM_W-1:0] reserved;
  logic [ROOM_W-1:0] used;
  logic              one_free;
  logic              two_free;
  logic              contest;
  logic              marker_write;

  logic              first_valid;
  logic              second_valid;
  logic [FILL_W-1:0] hold_first_slot;
  logic [FILL_W-1:0] hold_second_slot;
  logic [FILL_W-1:0] pop_first_slot;
  logic [FILL_W-1:0] pop_second_slot;
  logic [FILL_W-1:0] hold_count;
  logic [FILL_W-1:0] pop_count;
  logic [FILL_W-1:0] count_next;
  logic [ROW_W:0]    first_row;
  logic [ROW_W:0]    second_row;
  logic [DATA_W-1:0] first_data;
  logic [DATA_W-1:0] second_data;

  logic [DEPTH-1:0]  hold_take_first;
  logic [DEPTH-1:0]  hold_take_second;
  logic [DEPTH-1:0]  pop_take_first;
  logic [DEPTH-1:0]  pop_take_second;
  logic [DEPTH-1:0]  pop_shift;
  logic [DEPTH-1:0]  take_first;
  logic [DEPTH-1:0]  take_second;
  logic [DEPTH-1:0]  shift;
  logic [DEPTH-1:0]  entry_clock;

  logic [DEPTH-1:0]  entry_marker;
  logic [ROW_W:0]    entry_row [DEPTH];
  logic [DATA_W-1:0] entry_data [DEPTH];

  // --------------------------------------------------------------------------
  // Room and grants
  // --------------------------------------------------------------------------

  // Every update stage, half read and chunk stage that may still deliver a
  // chunk holds one entry, so an issued row always finds room.
  assign reserved = ROOM_W'(read_pending[0])      + ROOM_W'(read_pending[1])
                  + ROOM_W'(list_reads[1:0])      + ROOM_W'(list_reads[3:2])
                  + ROOM_W'(table_chunk_valid[0]) + ROOM_W'(table_chunk_valid[1]);

  assign used     = ROOM_W'(count_q) + reserved;
  assign one_free = used == ROOM_W'(DEPTH - 1);
  assign two_free = used <= ROOM_W'(DEPTH - 2);
  assign contest  = issue_request[0] && issue_request[1] && one_free;

  assign issue_grant[0] = issue_request[0]
                       && (two_free || (one_free && (!issue_request[1] || !priority_q)));
  assign issue_grant[1] = issue_request[1]
                       && (two_free || (one_free && (!issue_request[0] || priority_q)));

  // Last entry alternates
  always_ff @(posedge clk) begin
    if (!rst_n)
      priority_q <= 1'b0;
    else if (contest)
      priority_q <= !priority_q;
  end

  // Marker
  assign marker_write  = (&sweep_done) && (reserved == '0) && (count_q != FILL_W'(DEPTH));
  assign marker_queued = marker_write;

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  // Table 0 is idle while the marker is written and drives zeros, so the
  // marker shares its input.
  assign first_valid  = table_chunk_valid[0] || marker_write;
  assign second_valid = table_chunk_valid[1];
  assign first_row    = table_chunk_row[0 +: ROW_W+1];
  assign second_row   = table_chunk_row[ROW_W+1 +: ROW_W+1];

  always_comb begin
    for (int j = 0; j < PLACES; j++) begin
      first_data[j*KEPT_W +: KEPT_W]  = {table_chunk_data[j*ENTRY_W + ENTRY_W - 1],
                                         table_chunk_data[j*ENTRY_W +: KEPT_W - 1]};
      second_data[j*KEPT_W +: KEPT_W] = {table_chunk_data[CHUNK_W + j*ENTRY_W + ENTRY_W - 1],
                                         table_chunk_data[CHUNK_W + j*ENTRY_W +: KEPT_W - 1]};
    end
  end

  // Write places
  // They are formed for both answers of the handshake, and chunk_ready only
  // picks one at the end. chunk_ready arrives late from the merge stage, and
  // through the slot arithmetic it missed the setup of the entries' clock
  // gates.
  assign hold_first_slot  = count_q;
  assign hold_second_slot = hold_first_slot + FILL_W'(first_valid);
  assign hold_count       = hold_second_slot + FILL_W'(second_valid);

  assign pop_first_slot   = count_q - FILL_W'(chunk_valid);
  assign pop_second_slot  = pop_first_slot + FILL_W'(first_valid);
  assign pop_count        = pop_second_slot + FILL_W'(second_valid);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      hold_take_first[i]  = first_valid && (hold_first_slot == FILL_W'(i));
      hold_take_second[i] = second_valid && (hold_second_slot == FILL_W'(i));
      pop_take_first[i]   = first_valid && (pop_first_slot == FILL_W'(i));
      pop_take_second[i]  = second_valid && (pop_second_slot == FILL_W'(i));
      pop_shift[i]        = chunk_valid && (FILL_W'(i + 1) < count_q);
    end
  end

  assign take_first  = chunk_ready ? pop_take_first  : hold_take_first;
  assign take_second = chunk_ready ? pop_take_second : hold_take_second;
  assign shift       = chunk_ready ? pop_shift       : '0;
  assign count_next  = chunk_ready ? pop_count       : hold_count;

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              marker_q;
    logic [ROW_W:0]    row_q;
    logic [DATA_W-1:0] data_q;
    logic              next_marker;
    logic [ROW_W:0]    next_row;
    logic [DATA_W-1:0] next_data;

    if (i < DEPTH - 1) begin : g_shift
      assign next_marker = take_first[i]  ? marker_write
                         : take_second[i] ? 1'b0
                         :                  entry_marker[i+1];
      assign next_row    = take_first[i]  ? first_row
                         : take_second[i] ? second_row
                         :                  entry_row[i+1];
      assign next_data   = take_first[i]  ? first_data
                         : take_second[i] ? second_data
                         :                  entry_data[i+1];
    end else begin : g_last
      assign next_marker = take_first[i] && marker_write;
      assign next_row    = take_first[i] ? first_row : second_row;
      assign next_data   = take_first[i] ? first_data : second_data;
    end

    // The head's marker bit is an output flag, so it is reset, and its gate
    // is held open during reset to let that happen.
    if (i == 0) begin : g_head
      bin_clock_gate u_gate (
        .clk         (clk),
        .enable      (take_first[i] || take_second[i] || shift[i] || !rst_n),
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
        .enable      (take_first[i] || take_second[i] || shift[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clock[i])
      );

      always_ff @(posedge entry_clock[i]) begin
        marker_q <= next_marker;
      end
    end

    always_ff @(posedge entry_clock[i]) begin
      row_q  <= next_row;
      data_q <= next_data;
    end

    assign entry_marker[i] = marker_q;
    assign entry_row[i]    = row_q;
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

  for (genvar j = 0; j < PLACES; j++) begin : g_place
    assign chunk_data[j*ENTRY_W +: ENTRY_W] = {entry_data[0][j*KEPT_W + KEPT_W - 1],
                                               3'b000,
                                               entry_data[0][j*KEPT_W +: KEPT_W - 1]};
  end

  assign chunk_row    = entry_row[0];
  assign chunk_marker = entry_marker[0];

  // Reservations cover every write
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    used <= ROOM_W'(DEPTH));

endmodule
