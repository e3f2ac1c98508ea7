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

  input  logic                              update_busy,
  output logic                              list_hold,
  output logic [1:0]                        list_reads,

  output logic                              chunk_valid,
  output logic [CHUNK_W-1:0]                chunk_data,
  output logic [ROW_W:0]                    chunk_row
);

  localparam int PLACES = 4;
  localparam int QUEUE  = 2;
  localparam int READ_W = ROW_W + 1 + 2;

  // A half read: {row, half, last valid place}
  typedef logic [READ_W-1:0] read_t;

  logic [COUNT_W-1:0] run_count;
  logic [INDEX_W-1:0] run_next;
  logic [DRAW_W-1:0]  run_draw;
  logic [INDEX_W-1:0] run_first;
  logic [ENTRY_W-1:0] entry;
  logic [1:0]         place;
  logic [ROW_W:0]     write_address;

  logic [1:0]         close_last;
  read_t              close_read;

  logic [1:0]         queue_count_q;
  read_t              queue_q [QUEUE];
  logic               read_available;
  logic               read_now;
  logic [1:0]         read_left;
  logic               queue_pop;
  logic               queue_push;
  read_t              read_head;
  logic [ROW_W:0]     read_address;

  logic [ROW_W:0]     ram_address;
  logic [PLACES-1:0]  ram_enable;
  logic [PLACES-1:0]  ram_write;
  logic [ENTRY_W-1:0] ram_read_data [PLACES];

  logic [PLACES-1:0]  place_valid_q;
  logic [ROW_W-1:0]   row_q;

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

  // An entry write takes the port at once, because the state loop behind it
  // cannot wait. A half read takes the first cycle without one, oldest first.
  assign read_available = (queue_count_q != 2'd0) || close_chunk;
  assign read_now       = read_available && !close_valid;
  assign queue_pop      = read_now && (queue_count_q != 2'd0);
  assign queue_push     = close_chunk && !(read_now && (queue_count_q == 2'd0));
  assign read_head      = (queue_count_q != 2'd0) ? queue_q[0] : close_read;
  assign read_address   = read_head[2 +: ROW_W+1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count_q <= '0;
    else
      queue_count_q <= queue_count_q + 2'(queue_push) - 2'(queue_pop);
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_q[0] <= (queue_count_q == 2'd2) ? queue_q[1] : close_read;
      queue_q[1] <= close_read;
    end else if (queue_push) begin
      if (queue_count_q == 2'd0)
        queue_q[0] <= close_read;
      queue_q[1] <= close_read;
    end
  end

  // The table issues nothing while a read would still wait after this cycle,
  // unless an empty update stage brings a free port cycle for it next. The
  // queue then never holds more than two reads.
  assign list_reads = queue_count_q + 2'(close_chunk);
  assign read_left  = list_reads - 2'(read_now);
  assign list_hold  = (read_left > 2'd1) || (read_left == 2'd1 && update_busy);

  // --------------------------------------------------------------------------
  // SRAMs
  // --------------------------------------------------------------------------

  assign ram_address = close_valid ? write_address : read_address;

  always_comb begin
    for (int j = 0; j < PLACES; j++) begin
      ram_write[j]  = close_valid && (place == 2'(j));
      ram_enable[j] = ram_write[j] || read_now;
    end
  end

  for (genvar j = 0; j < PLACES; j++) begin : g_ram
    bin_list_ram u_list_ram (
      .clk          (clk),
      .enable       (ram_enable[j]),
      .write_enable (ram_write[j]),
      .address      (ram_address),
      .write_data   (entry),
      .read_data    (ram_read_data[j])
    );

    // Places above the half's last entry may hold an earlier frame's words.
    assign chunk_data[j*ENTRY_W +: ENTRY_W] = place_valid_q[j] ? ram_read_data[j] : '0;
  end

  // --------------------------------------------------------------------------
  // Chunk stage
  // --------------------------------------------------------------------------

  // Place flags and row follow the read, so data and row read zero while no
  // chunk is pending. The marker is queued through the input of table 0 and
  // relies on that.
  always_ff @(posedge clk) begin
    if (!rst_n)
      chunk_valid <= 1'b0;
    else
      chunk_valid <= read_now;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < PLACES; j++)
      place_valid_q[j] <= read_now && (2'(j) <= read_head[1:0]);
    row_q <= read_now ? read_head[3 +: ROW_W] : '0;
  end

  assign chunk_row = {row_q[ROW_W-1:WCOL_W], TABLE, row_q[WCOL_W-1:0]};

  // Read queue bounds
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (32'(queue_count_q) + 32'(close_chunk)) <= QUEUE);

  // No entry write overtakes the read of its half
  for (genvar i = 0; i < QUEUE; i++) begin : g_order
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(close_valid && (32'(queue_count_q) > i) && (queue_q[i][2 +: ROW_W+1] == write_address)));
  end

endmodule
