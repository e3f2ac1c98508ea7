// ============================================================================
// bin_bank.sv
// Bank partition with two tile-state tables
// ============================================================================

module bin_bank
  import bin_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic [LANES*REF_W-1:0] lane_ref,
  input  logic [2*LANES-1:0]     lane_hit,
  input  logic                   lane_flush,
  output logic [1:0]             credit_return,
  output logic                   chunk_valid,
  input  logic                   chunk_ready,
  output logic [CHUNK_W-1:0]     chunk_data,
  output logic [ROW_W:0]         chunk_row,
  output logic                   chunk_marker,
  output logic [1:0]             perf_append,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]             scan_out
);

  localparam int RUN_W = DRAW_W + INDEX_W + COUNT_W;

  logic [LANES*REF_W-1:0] lane_ref_q;
  logic [2*LANES-1:0]     lane_hit_q;
  logic                   lane_flush_q;

  logic [1:0]             read_request;
  logic [1:0]             read_grant;
  logic [1:0]             read_pending;
  logic [1:0]             close_pending;
  logic [1:0]             list_hold;
  logic [1:0]             list_busy;
  logic [1:0]             sweep_done;
  logic                   marker_queued;

  logic [1:0]             table_chunk_valid;
  logic [2*CHUNK_W-1:0]   table_chunk_data;
  logic [7:0]             table_chunk_places;
  logic [7:0]             table_chunk_forward;
  logic [2*ENTRY_W-1:0]   table_held_entry;
  logic [2*(ROW_W+1)-1:0] table_chunk_row;

  logic                   rst_n;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // The reset register chain from the top shifts with the scan data, so
  // scan mode holds the partition's reset inactive.
  assign rst_n = core_rst_n | scan_mode;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  bin_bank_in u_bank_in (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .lane_ref     (lane_ref),
    .lane_hit     (lane_hit),
    .lane_flush   (lane_flush),
    .lane_ref_q   (lane_ref_q),
    .lane_hit_q   (lane_hit_q),
    .lane_flush_q (lane_flush_q)
  );

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------

  for (genvar t = 0; t < 2; t++) begin : g_table
    logic [LANES-1:0]        table_hit;
    logic                    head_valid;
    logic                    head_flush;
    logic [REF_W-1:0]        head_ref;
    logic                    pop;
    logic                    close_valid;
    logic [TAIL_W-1:0]       close_tail;
    logic [ROW_W-1:0]        close_row;
    logic [RUN_W-1:0]        close_run;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign table_hit[l] = lane_hit_q[2*l + t];
    end

    bin_compact u_compact (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .lane_ref   (lane_ref_q),
      .lane_hit   (table_hit),
      .lane_flush (lane_flush_q),
      .pop        (pop),
      .head_valid (head_valid),
      .head_flush (head_flush),
      .head_ref   (head_ref)
    );

    bin_tile_state u_tile_state (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .head_valid    (head_valid),
      .head_flush    (head_flush),
      .head_ref      (head_ref),
      .pop           (pop),
      .list_hold     (list_hold[t]),
      .read_pending  (read_pending[t]),
      .sweep_done    (sweep_done[t]),
      .marker_queued (marker_queued),
      .close_valid   (close_valid),
      .close_chunk   (close_pending[t]),
      .close_tail    (close_tail),
      .close_row     (close_row),
      .close_run     (close_run),
      .credit_return (credit_return[t]),
      .perf_append   (perf_append[t])
    );

    bin_list #(
      .TABLE (1'(t))
    ) u_list (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .close_valid   (close_valid),
      .close_chunk   (close_pending[t]),
      .close_tail    (close_tail),
      .close_row     (close_row),
      .close_run     (close_run),
      .read_request  (read_request[t]),
      .read_grant    (read_grant[t]),
      .list_hold     (list_hold[t]),
      .list_busy     (list_busy[t]),
      .chunk_valid   (table_chunk_valid[t]),
      .chunk_data    (table_chunk_data[t*CHUNK_W +: CHUNK_W]),
      .chunk_places  (table_chunk_places[4*t +: 4]),
      .chunk_forward (table_chunk_forward[4*t +: 4]),
      .chunk_row     (table_chunk_row[t*(ROW_W+1) +: ROW_W+1]),
      .held_entry    (table_held_entry[t*ENTRY_W +: ENTRY_W])
    );
  end

  // --------------------------------------------------------------------------
  // Chunk queue
  // --------------------------------------------------------------------------

  bin_chunk_queue u_chunk_queue (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .read_request        (read_request),
    .read_grant          (read_grant),
    .read_pending        (read_pending),
    .list_busy           (list_busy),
    .sweep_done          (sweep_done),
    .marker_queued       (marker_queued),
    .table_chunk_valid   (table_chunk_valid),
    .table_chunk_data    (table_chunk_data),
    .table_chunk_places  (table_chunk_places),
    .table_chunk_forward (table_chunk_forward),
    .table_chunk_row     (table_chunk_row),
    .table_held_entry    (table_held_entry),
    .chunk_valid         (chunk_valid),
    .chunk_ready         (chunk_ready),
    .chunk_data          (chunk_data),
    .chunk_row           (chunk_row),
    .chunk_marker        (chunk_marker)
  );

endmodule
