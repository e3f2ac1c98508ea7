// ============================================================================
// neverset_bin.sv
// Neverset-BIN top level
// ============================================================================

module neverset_bin
  import bin_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   prim_valid,
  output logic                   prim_ready,
  input  logic [PRIM_W-1:0]      prim_data,

  output logic                   chunk_valid,
  input  logic                   chunk_ready,
  output logic [CHUNK_W-1:0]     chunk_data,
  output logic [TILE_W-1:0]      chunk_tile,
  output logic                   chunk_last,

  output logic [TABLES-1:0]      perf_append,

  input  logic                   fabric_clk,
  input  logic                   ahb_hresetn,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int COLUMNS  = BANKS / 2;
  localparam int FIELDS_W = EDGE0_LSB + 3 * EDGE_W;
  localparam int BOX_W    = 2 * 6 + 2 * 5;
  localparam int TRIPLE_W = 2 * (COEF_W + 2);
  localparam int SCREEN_W = 11;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_sync_n;
  logic bank_rst_n;

  bin_reset u_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_mode       (scan_mode),
    .core_rst_sync_n (core_rst_sync_n),
    .bank_rst_n      (bank_rst_n)
  );

  // ==========================================================================
  // Registers and configuration crossing
  // ==========================================================================

  logic [SCREEN_W-1:0] cfg_value;
  logic                cfg_write;
  logic                cfg_busy;
  logic [15:0]         status_frames;
  logic                status_core_reset;
  logic                status_core_ready;
  logic                walker_at_boundary;
  logic                input_empty;
  logic                frame_boundary;
  logic                cfg_apply;
  logic [SCREEN_W-1:0] cfg_core_value;
  logic                cfg_received;
  logic [15:0]         core_frames;
  logic [31:0]         core_stalls;
  logic [31:0]         status_stalls;
  logic                core_ready;

  bin_regs u_regs (
    .fabric_clk        (fabric_clk),
    .ahb_hresetn       (ahb_hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .cfg_value         (cfg_value),
    .cfg_write         (cfg_write),
    .cfg_busy          (cfg_busy),
    .status_frames     (status_frames),
    .status_core_reset (status_core_reset),
    .status_core_ready (status_core_ready),
    .status_stalls     (status_stalls)
  );

  // A new screen size waits until no word of a next frame has been taken,
  // so a frame that is already in the input FIFO keeps its size.
  assign frame_boundary = walker_at_boundary & input_empty;

  bin_cfg_sync u_cfg_sync (
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (ahb_hresetn),
    .cfg_value          (cfg_value),
    .cfg_write          (cfg_write),
    .cfg_busy           (cfg_busy),
    .status_frames      (status_frames),
    .status_core_reset  (status_core_reset),
    .status_core_ready  (status_core_ready),
    .status_stalls      (status_stalls),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .walker_at_boundary (frame_boundary),
    .cfg_apply          (cfg_apply),
    .cfg_core_value     (cfg_core_value),
    .cfg_received       (cfg_received),
    .core_frames        (core_frames),
    .core_stalls        (core_stalls),
    .core_ready         (core_ready)
  );

  // ==========================================================================
  // Primitive input
  // ==========================================================================

  logic                word_valid;
  logic                word_flush;
  logic [FIELDS_W-1:0] word_fields;
  logic                word_ready;
  logic                word1_valid;
  logic                word1_flush;
  logic [FIELDS_W-1:0] word1_fields;
  logic                word1_ready;

  bin_prim_in u_prim_in (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .prim_valid   (prim_valid),
    .prim_ready   (prim_ready),
    .prim_data    (prim_data),
    .word_valid   (word_valid),
    .word_flush   (word_flush),
    .word_fields  (word_fields),
    .word_ready   (word_ready),
    .word1_valid  (word1_valid),
    .word1_flush  (word1_flush),
    .word1_fields (word1_fields),
    .word1_ready  (word1_ready),
    .input_empty  (input_empty)
  );

  // ==========================================================================
  // Walker
  // ==========================================================================

  logic                               stall;
  logic                               lane_flush;
  logic [LANES-1:0]                   lane_valid;
  logic [LANES-1:0]                   lane_select;
  logic [LANES-1:0][6:0]              lane_select_copy;
  logic [LANES-1:0][ROW_W-1:0]        lane_window;
  logic [1:0][INDEX_W-1:0]            prim_index;
  logic [1:0][DRAW_W-1:0]             prim_draw;
  logic [1:0][BOX_W-1:0]              prim_box;
  logic [1:0][3*EDGE_W-1:0]           prim_edges;
  logic [1:0][3*TRIPLE_W-1:0]         prim_triples;

  bin_walker u_walker (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .cfg_apply          (cfg_apply),
    .cfg_value          (cfg_core_value),
    .walker_at_boundary (walker_at_boundary),
    .word_valid         (word_valid),
    .word_flush         (word_flush),
    .word_fields        (word_fields),
    .word_ready         (word_ready),
    .word1_valid        (word1_valid),
    .word1_flush        (word1_flush),
    .word1_fields       (word1_fields),
    .word1_ready        (word1_ready),
    .stall              (stall),
    .lane_flush         (lane_flush),
    .lane_valid         (lane_valid),
    .lane_select        (lane_select),
    .lane_select_copy   (lane_select_copy),
    .lane_window        (lane_window),
    .prim_index         (prim_index),
    .prim_draw          (prim_draw),
    .prim_box           (prim_box),
    .prim_edges         (prim_edges),
    .prim_triples       (prim_triples)
  );

  // ==========================================================================
  // Tile-test lanes
  // ==========================================================================

  logic [LANES-1:0][TABLES-1:0] lane_hit_next;
  logic [LANES-1:0][TABLES-1:0] lane_hit;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    bin_lane u_lane (
      .clk          (core_clk),
      .rst_n        (core_rst_sync_n),
      .scan_en      (scan_en),
      .stall        (stall),
      .valid        (lane_valid[l]),
      .select       (lane_select_copy[l]),
      .window       (lane_window[l]),
      .prim_box     (prim_box),
      .prim_edges   (prim_edges),
      .prim_triples (prim_triples),
      .hit_next     (lane_hit_next[l]),
      .hit          (lane_hit[l])
    );
  end

  // ==========================================================================
  // Credits and launch
  // ==========================================================================

  logic [BANKS-1:0][1:0]               bank_credit;
  logic [COLUMNS-1:0][LANES*REF_W-1:0] column_ref;
  logic [BANKS-1:0][2*LANES-1:0]       bank_hit;
  logic [COLUMNS-1:0]                  column_flush;

  bin_issue u_issue (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .cfg_received  (cfg_received),
    .core_ready    (core_ready),
    .lane_flush    (lane_flush),
    .lane_select   (lane_select),
    .lane_window   (lane_window),
    .prim_index    (prim_index),
    .prim_draw     (prim_draw),
    .lane_hit_next (lane_hit_next),
    .lane_hit      (lane_hit),
    .stall         (stall),
    .credit_return (bank_credit),
    .column_ref    (column_ref),
    .bank_hit      (bank_hit),
    .column_flush  (column_flush)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [BANKS-1:0]              bank_chunk_valid;
  logic [BANKS-1:0]              bank_chunk_ready;
  logic [BANKS-1:0][CHUNK_W-1:0] bank_chunk_data;
  logic [BANKS-1:0][7:0]         bank_chunk_row;
  logic [BANKS-1:0]              bank_chunk_marker;
  logic [BANKS-1:0][1:0]         bank_perf;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bin_bank u_bank (
      .core_clk      (core_clk),
      .core_rst_n    (bank_rst_n),
      .lane_ref      (column_ref[b % COLUMNS]),
      .lane_hit      (bank_hit[b]),
      .lane_flush    (column_flush[b % COLUMNS]),
      .credit_return (bank_credit[b]),
      .chunk_valid   (bank_chunk_valid[b]),
      .chunk_ready   (bank_chunk_ready[b]),
      .chunk_data    (bank_chunk_data[b]),
      .chunk_row     (bank_chunk_row[b]),
      .chunk_marker  (bank_chunk_marker[b]),
      .perf_append   (bank_perf[b]),
      .scan_en       (scan_en),
      .scan_mode     (scan_mode),
      .scan_in       (scan_in[2*b +: 2]),
      .scan_out      (scan_out[2*b +: 2])
    );
  end

  // The top's own chains are stitched in the layout.
  assign scan_out[SCAN_CHAINS-1:2*BANKS] = '0;

  // ==========================================================================
  // Chunk merge chain
  // ==========================================================================

  // Link c enters the stage of column c from the west, and link COLUMNS is
  // the chunk port.
  logic [COLUMNS:0]              link_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COLUMNS:0]              link_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [COLUMNS:0][CHUNK_W-1:0] link_data;
  logic [COLUMNS:0][TILE_W-1:0]  link_tile;
  logic [COLUMNS:0]              link_last;

  assign link_valid[0] = 1'b0;
  assign link_data[0]  = '0;
  assign link_tile[0]  = '0;
  assign link_last[0]  = 1'b0;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_merge
    bin_chunk_merge #(
      .COLUMN (c)
    ) u_merge (
      .clk         (core_clk),
      .rst_n       (core_rst_sync_n),
      .west_valid  (link_valid[c]),
      .west_ready  (link_ready[c]),
      .west_data   (link_data[c]),
      .west_tile   (link_tile[c]),
      .west_last   (link_last[c]),
      .bank_valid  ({bank_chunk_valid[c + COLUMNS], bank_chunk_valid[c]}),
      .bank_ready  ({bank_chunk_ready[c + COLUMNS], bank_chunk_ready[c]}),
      .bank_data   ({bank_chunk_data[c + COLUMNS], bank_chunk_data[c]}),
      .bank_row    ({bank_chunk_row[c + COLUMNS], bank_chunk_row[c]}),
      .bank_marker ({bank_chunk_marker[c + COLUMNS], bank_chunk_marker[c]}),
      .east_valid  (link_valid[c+1]),
      .east_ready  (link_ready[c+1]),
      .east_data   (link_data[c+1]),
      .east_tile   (link_tile[c+1]),
      .east_last   (link_last[c+1])
    );
  end

  // The last stage's valid register is gated with the synchronized core
  // reset, so chunk_valid falls at the edge at which that reset falls and no
  // chunk is sent at the next edge, the first at which the chunk path is
  // held in reset. Both inputs change only at clock edges.
  assign chunk_valid         = link_valid[COLUMNS] & core_rst_sync_n;
  assign chunk_data          = link_data[COLUMNS];
  assign chunk_tile          = link_tile[COLUMNS];
  assign chunk_last          = link_last[COLUMNS];
  assign link_ready[COLUMNS] = chunk_ready;

  // ==========================================================================
  // Events and frame count
  // ==========================================================================

  bin_perf u_perf (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .bank_append (bank_perf),
    .perf_append (perf_append)
  );

  // The marker is registered before it is counted, because chunk_ready
  // arrives late in the cycle.
  logic marker_sent;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      marker_sent <= 1'b0;
      core_frames <= '0;
    end else begin
      marker_sent <= chunk_valid & chunk_ready & chunk_last;
      if (marker_sent)
        core_frames <= core_frames + 16'd1;
    end
  end

  // ==========================================================================
  // Stall counts
  // ==========================================================================

  // A stalled cycle is registered before it is counted, like the marker, so
  // the ports' budgets keep to their one flop. Each count wraps at 2^16.
  logic        input_stall;
  logic        writer_stall;
  logic [15:0] input_stalls;
  logic [15:0] writer_stalls;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      input_stall   <= 1'b0;
      writer_stall  <= 1'b0;
      input_stalls  <= '0;
      writer_stalls <= '0;
    end else begin
      input_stall  <= prim_valid & ~prim_ready;
      writer_stall <= chunk_valid & ~chunk_ready;
      if (input_stall)
        input_stalls <= input_stalls + 16'd1;
      if (writer_stall)
        writer_stalls <= writer_stalls + 16'd1;
    end
  end

  assign core_stalls = {writer_stalls, input_stalls};

endmodule
