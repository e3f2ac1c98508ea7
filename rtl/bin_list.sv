// ============================================================================
// bin_list.sv
// List port of one table, entry writes and half reads
// ============================================================================

module bin_list
  import bin_pkg::*;
#(
  parameter logic TABLE = 1'b0
)(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              close_valid,
  input  logic                              close_chunk,
  input  logic [TAIL_W-1:0]                 close_tail,
  input  logic [ROW_W-1:0]                  close_row,
  input  logic [DRAW_W+INDEX_W+COUNT_W-1:0] close_run,

  output logic                              read_request,
  input  logic                              read_grant,
  output logic                              list_hold,
  output logic                              list_busy,

  output logic                              chunk_valid,
  output logic [CHUNK_W-1:0]                chunk_data,
  output logic [3:0]                        chunk_places,
  output logic [3:0]                        chunk_forward,
  output logic [ROW_W:0]                    chunk_row,
  output logic [ENTRY_W-1:0]                held_entry
);

  localparam int PLACES  = 4;
  localparam int QUEUE   = 3;
  localparam int FILL_W  = 2;
  localparam int READ_W  = ROW_W + 1 + 2;

  // A half read: {row, half, last place}
  typedef logic [READ_W-1:0] read_t;

  logic [COUNT_W-1:0]  run_count;
  logic [INDEX_W-1:0]  run_next;
  logic [DRAW_W-1:0]   run_draw;
  logic [INDEX_W-1:0]  run_first;
  logic [ENTRY_W-1:0]  entry;
  logic [1:0]          place;
  logic [ROW_W:0]      write_address;

  logic [1:0]          close_last;
  read_t               close_read;

  logic [FILL_W-1:0]   queue_count_q;
  read_t               queue_q [QUEUE];
  logic                queue_push;
  logic                read_now;
  read_t               read_head;
  logic [ROW_W:0]      read_address;
  logic                forward;

  logic                held_valid_q;
  logic [1:0]          held_place_q;
  logic [ROW_W:0]      held_address_q;
  logic [ENTRY_W-1:0]  held_entry_q;
  logic                held_match;
  logic                hold_entry;
  logic [ROW_W:0]      store_address;
  logic [ENTRY_W-1:0]  store_entry;

  logic [PLACES-1:0]   read_use;
  logic [PLACES-1:0]   held_write;
  logic [PLACES-1:0]   direct_write;
  logic [ROW_W:0]      ram_address [PLACES];
  logic [PLACES-1:0]   ram_enable;
  logic [PLACES-1:0]   ram_write;
  logic [ENTRY_W-1:0]  ram_read_data [PLACES];

  logic [PLACES-1:0]   place_valid_q;
  logic [PLACES-1:0]   forward_q;
  logic [ROW_W-1:0]    row_q;

  // --------------------------------------------------------------------------
  // Close stage
  // --------------------------------------------------------------------------

  // Entry of the closing run
  assign run_count = close_run[0 +: COUNT_W];
  assign run_next  = close_run[COUNT_W +: INDEX_W];
  assign run_draw  = close_run[COUNT_W+INDEX_W +: DRAW_W];
  assign run_first = run_next - INDEX_W'(run_count);
  assign entry     = {1'b1, 3'b000, run_draw, run_first, run_count};

  // Place in the half and SRAM address
  assign place         = close_tail[1:0];
  assign write_address = {close_row, close_tail[2]};

  // A half read covers the places below the tail, and the tail's own place
  // when this step writes it. A half to be read always holds one entry.
  assign close_last = close_valid ? close_tail[1:0] : close_tail[1:0] - 2'd1;
  assign close_read = {close_row, close_tail[2], close_last};

  // --------------------------------------------------------------------------
  // Read queue
  // --------------------------------------------------------------------------

  // An older read is not made while another half's entry is held, because
  // it could need the held entry's SRAM. The held entry is written in this
  // cycle, and the read goes next.
  assign read_head    = queue_q[0];
  assign read_address = read_head[2 +: ROW_W+1];
  assign held_match   = held_address_q == read_address;
  assign read_request = (queue_count_q != '0) && (!held_valid_q || held_match);
  assign read_now     = read_request && read_grant;
  assign forward      = read_now && held_valid_q;
  assign queue_push   = close_chunk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count_q <= '0;
    else
      queue_count_q <= queue_count_q + FILL_W'(queue_push) - FILL_W'(read_now);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (read_now) begin
        if (queue_push && (32'(queue_count_q) == i + 1))
          queue_q[i] <= close_read;
        else if (i < QUEUE - 1)
          queue_q[i] <= queue_q[i+1];
      end else if (queue_push && (32'(queue_count_q) == i)) begin
        queue_q[i] <= close_read;
      end
    end
  end

  // The table issues nothing while a read still waits after this cycle. Two
  // more steps can then be on their way, so three places are enough.
  assign list_hold = (queue_count_q > FILL_W'(1)) || ((queue_count_q == FILL_W'(1)) && !read_now);
  assign list_busy = close_chunk || (queue_count_q != '0);

  // --------------------------------------------------------------------------
  // SRAM access
  // --------------------------------------------------------------------------

  // The read takes its SRAMs first and the held entry comes next. The four
  // SRAMs share one write bus, so the close stage's entry goes into the held
  // register when its SRAM is read or another entry is written.
  assign store_address = held_valid_q ? held_address_q : write_address;
  assign store_entry   = held_valid_q ? held_entry_q : entry;

  always_comb begin
    for (int j = 0; j < PLACES; j++) begin
      read_use[j]     = read_now && (2'(j) <= read_head[1:0]) && !(forward && (held_place_q == 2'(j)));
      held_write[j]   = held_valid_q && (held_place_q == 2'(j));
      direct_write[j] = close_valid && (place == 2'(j)) && !read_use[j] && !held_valid_q;
      ram_enable[j]   = read_use[j] || held_write[j] || direct_write[j];
      ram_write[j]    = held_write[j] || direct_write[j];
      ram_address[j]  = read_use[j] ? read_address : store_address;
    end
  end

  assign hold_entry = close_valid && (read_use[place] || held_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid_q <= 1'b0;
    else
      held_valid_q <= hold_entry;
  end

  // The held fields load in every cycle, because a held entry is written
  // in the very next cycle and only the valid flag must persist.
  always_ff @(posedge clk) begin
    held_place_q   <= place;
    held_address_q <= write_address;
    held_entry_q   <= entry;
  end

  for (genvar j = 0; j < PLACES; j++) begin : g_ram
    bin_list_ram u_list_ram (
      .clk          (clk),
      .enable       (ram_enable[j]),
      .write_enable (ram_write[j]),
      .address      (ram_address[j]),
      .write_data   (store_entry),
      .read_data    (ram_read_data[j])
    );

    assign chunk_data[j*ENTRY_W +: ENTRY_W] = ram_read_data[j];
  end

  // --------------------------------------------------------------------------
  // Chunk stage
  // --------------------------------------------------------------------------

  // Places above the half's last entry may hold an earlier frame's words,
  // so the chunk queue masks them with the place flags. Flags and row read
  // zero while no chunk is pending. The marker is queued through the input
  // of table 0 and relies on that.
  always_ff @(posedge clk) begin
    if (!rst_n)
      chunk_valid <= 1'b0;
    else
      chunk_valid <= read_now;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < PLACES; j++) begin
      place_valid_q[j] <= read_now && (2'(j) <= read_head[1:0]);
      forward_q[j]     <= forward && (held_place_q == 2'(j));
    end
    row_q <= read_now ? read_head[3 +: ROW_W] : '0;
  end

  // A forwarded place is taken from the held entry by the chunk queue
  assign held_entry    = held_entry_q;
  assign chunk_places  = place_valid_q;
  assign chunk_forward = forward_q;
  assign chunk_row    = {row_q[ROW_W-1:WCOL_W], TABLE, row_q[WCOL_W-1:0]};

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Read queue bound
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(queue_push && !read_now && (32'(queue_count_q) == QUEUE)));

  // A held entry is written in the cycle after its close
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    held_valid_q |-> !read_use[held_place_q]);

  // An SRAM that a read takes is not written. The macro would return the
  // old word on a write, so only the entry written at the read's address
  // would show the fault.
  for (genvar j = 0; j < PLACES; j++) begin : g_port
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(read_use[j] && ram_write[j]));
  end

  // A forwarded entry is the newest of the half being read
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    forward |-> (held_place_q == read_head[1:0]));

  // No entry write reaches a half whose read waits
  for (genvar i = 0; i < QUEUE; i++) begin : g_order
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(close_valid && (32'(queue_count_q) > i) && (queue_q[i][2 +: ROW_W+1] == write_address)));
  end

endmodule
