// ============================================================================
// bin_list.sv
// List entry writes and chunk reads of one table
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

  output logic                              chunk_valid,
  output logic [CHUNK_W-1:0]                chunk_data,
  output logic [ROW_W:0]                    chunk_row
);

  localparam int PLACES = 4;
  localparam int RUN_W  = DRAW_W + INDEX_W + COUNT_W;

  logic [COUNT_W-1:0] run_count;
  logic [INDEX_W-1:0] run_next;
  logic [DRAW_W-1:0]  run_draw;
  logic [INDEX_W-1:0] run_first;
  logic [ENTRY_W-1:0] entry;
  logic [1:0]         place;
  logic [ROW_W:0]     address;

  logic [PLACES-1:0]  ram_enable;
  logic [PLACES-1:0]  ram_write;
  logic [ENTRY_W-1:0] ram_read_data [PLACES-1];

  logic [1:0]         stored_q;
  logic               last_valid_q;
  logic [RUN_W-1:0]   last_run_q;
  logic [ENTRY_W-1:0] last_entry;
  logic [ROW_W-1:0]   row_q;

  // Entry of the closing run
  assign run_count = close_run[0 +: COUNT_W];
  assign run_next  = close_run[COUNT_W +: INDEX_W];
  assign run_draw  = close_run[COUNT_W+INDEX_W +: DRAW_W];
  assign run_first = run_next - INDEX_W'(run_count);
  assign entry     = {1'b1, 3'b000, run_draw, run_first, run_count};

  // Place in the half and SRAM address
  assign place   = close_tail[1:0];
  assign address = {close_row, close_tail[2]};

  // The closing entry goes to the SRAM of its place and the places below
  // it are read for the chunk, so no SRAM is read and written at once.
  always_comb begin
    for (int j = 0; j < PLACES; j++) begin
      ram_write[j]  = close_valid && (place == 2'(j));
      ram_enable[j] = ram_write[j] || (close_chunk && (2'(j) < place));
    end
  end

  for (genvar j = 0; j < PLACES; j++) begin : g_ram
    if (j < PLACES - 1) begin : g_read
      bin_list_ram u_list_ram (
        .clk          (clk),
        .enable       (ram_enable[j]),
        .write_enable (ram_write[j]),
        .address      (address),
        .write_data   (entry),
        .read_data    (ram_read_data[j])
      );

      assign chunk_data[j*ENTRY_W +: ENTRY_W] =
          (2'(j) < stored_q)                   ? ram_read_data[j] :
          (2'(j) == stored_q && last_valid_q)  ? last_entry       : '0;
    end else begin : g_last
      // The last place is never read back, because its entry always leaves
      // with the chunk that it completes.
      /* verilator lint_off PINCONNECTEMPTY */
      bin_list_ram u_list_ram (
        .clk          (clk),
        .enable       (ram_enable[j]),
        .write_enable (ram_write[j]),
        .address      (address),
        .write_data   (entry),
        .read_data    ()
      );
      /* verilator lint_on PINCONNECTEMPTY */

      assign chunk_data[j*ENTRY_W +: ENTRY_W] =
          (2'(j) == stored_q && last_valid_q) ? last_entry : '0;
    end
  end

  // Chunk stage
  // Place count, flag and row follow close_chunk, so data and row read zero
  // while no chunk is pending. The marker is queued through the input of
  // table 0 and relies on that.
  always_ff @(posedge clk) begin
    if (!rst_n)
      chunk_valid <= 1'b0;
    else
      chunk_valid <= close_chunk;
  end

  always_ff @(posedge clk) begin
    stored_q     <= close_chunk ? place : 2'd0;
    last_valid_q <= close_chunk && close_valid;
    row_q        <= close_chunk ? close_row : '0;
    last_run_q   <= entry[RUN_W-1:0];
  end

  assign last_entry = {1'b1, 3'b000, last_run_q};

  assign chunk_row = {row_q[ROW_W-1:WCOL_W], TABLE, row_q[WCOL_W-1:0]};

endmodule
