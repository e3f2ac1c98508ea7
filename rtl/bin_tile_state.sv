// ============================================================================
// bin_tile_state.sv
// Tile-state read-modify-write, flush and clearing sweeps
// ============================================================================

module bin_tile_state
  import bin_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              head_valid,
  input  logic                              head_flush,
  input  logic [REF_W-1:0]                  head_ref,
  output logic                              pop,

  input  logic                              list_hold,
  output logic                              read_pending,
  output logic                              sweep_done,
  input  logic                              marker_queued,

  output logic                              close_valid,
  output logic                              close_chunk,
  output logic [TAIL_W-1:0]                 close_tail,
  output logic [ROW_W-1:0]                  close_row,
  output logic [DRAW_W+INDEX_W+COUNT_W-1:0] close_run,

  output logic                              credit_return,
  output logic                              perf_append
);

  // --------------------------------------------------------------------------
  // State word
  // --------------------------------------------------------------------------

  // The low 60 bits follow the list entry's layout, with the next index
  // in place of the first index. The cleared word is all zeros.
  localparam int STATE_COUNT_LSB = 0;
  localparam int STATE_NEXT_LSB  = 17;
  localparam int STATE_DRAW_LSB  = 44;
  localparam int STATE_OPEN_BIT  = 60;
  localparam int STATE_TAIL_LSB  = 61;
  localparam int RUN_W           = 60;

  // Lane reference fields
  localparam int REF_INDEX_LSB   = ROW_W;
  localparam int REF_DRAW_LSB    = ROW_W + INDEX_W;

  // Limits
  localparam logic [COUNT_W-1:0] MAX_COUNT   = '1;
  localparam logic [ROW_W-1:0]   LAST_ROW    = '1;
  localparam logic [ROW_W-1:0]   LAST_CREDIT = 15;

  typedef enum logic [2:0] {
    CLEAR,
    CREDIT,
    RUN,
    SWEEP,
    SWEPT
  } phase_t;

  phase_t             phase_q;
  logic [ROW_W-1:0]   step_q;

  logic               run_append;
  logic               append_issue;
  logic               sweep_issue;
  logic               clear_issue;
  logic               flush_pop;
  logic               read_issue;
  logic [ROW_W-1:0]   issue_row;

  logic               update_write_q;
  logic               update_append_q;
  logic               update_sweep_q;
  logic               update_forward_q;
  logic [ROW_W-1:0]   update_row_q;
  logic [DRAW_W-1:0]  update_draw_q;
  logic [INDEX_W-1:0] update_index_q;
  logic [INDEX_W-1:0] update_next_q;

  logic [STATE_W-1:0] read_data;
  logic [STATE_W-1:0] current;
  logic [STATE_W-1:0] written_q;
  logic [STATE_W-1:0] write_data;

  logic [COUNT_W-1:0] current_count;
  logic [INDEX_W-1:0] current_next;
  logic [DRAW_W-1:0]  current_draw;
  logic               current_open;
  logic [TAIL_W-1:0]  current_tail;

  logic               extend;
  logic               closing;
  logic [COUNT_W-1:0] new_count;
  logic [TAIL_W-1:0]  new_tail;

  logic               append_written_q;

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  assign run_append    = (phase_q == RUN) && head_valid && !head_flush;
  assign flush_pop     = (phase_q == RUN) && head_valid && head_flush;
  assign append_issue  = run_append && !list_hold;
  assign sweep_issue   = (phase_q == SWEEP) && !list_hold;
  assign clear_issue   = (phase_q == CLEAR);
  assign read_issue    = append_issue || sweep_issue;
  assign pop           = append_issue || flush_pop;
  assign issue_row     = (phase_q == RUN) ? head_ref[ROW_W-1:0] : step_q;
  assign sweep_done    = (phase_q == SWEPT);

  // Phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= CLEAR;
      step_q  <= '0;
    end else begin
      unique case (phase_q)
        CLEAR: begin
          step_q <= step_q + 1'b1;
          if (step_q == LAST_ROW)
            phase_q <= CREDIT;
        end
        CREDIT: begin
          step_q <= step_q + 1'b1;
          if (step_q == LAST_CREDIT)
            phase_q <= RUN;
        end
        RUN: begin
          step_q <= '0;
          if (flush_pop)
            phase_q <= SWEEP;
        end
        SWEEP: begin
          if (sweep_issue) begin
            step_q <= step_q + 1'b1;
            if (step_q == LAST_ROW)
              phase_q <= SWEPT;
          end
        end
        SWEPT: begin
          if (marker_queued)
            phase_q <= RUN;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  // The forward flag compares against the row that is written at the same
  // edge as this read, because the register file then returns the old word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_write_q   <= 1'b0;
      update_append_q  <= 1'b0;
      update_sweep_q   <= 1'b0;
      update_forward_q <= 1'b0;
    end else begin
      update_write_q   <= read_issue || clear_issue;
      update_append_q  <= append_issue;
      update_sweep_q   <= sweep_issue;
      update_forward_q <= update_write_q && (issue_row == update_row_q);
    end
  end

  always_ff @(posedge clk) begin
    update_row_q   <= issue_row;
    update_draw_q  <= head_ref[REF_DRAW_LSB +: DRAW_W];
    update_index_q <= head_ref[REF_INDEX_LSB +: INDEX_W];
    update_next_q  <= head_ref[REF_INDEX_LSB +: INDEX_W] + 1'b1;
  end

  bin_state_ram u_state_ram (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (issue_row),
    .read_data     (read_data),
    .write_enable  (update_write_q),
    .write_address (update_row_q),
    .write_data    (write_data)
  );

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------

  // Read data to write data is a one-cycle loop with about 587 ps of logic
  // at SS. Work that can wait goes after the closing registers.
  assign current       = update_forward_q ? written_q : read_data;
  assign current_count = current[STATE_COUNT_LSB +: COUNT_W];
  assign current_next  = current[STATE_NEXT_LSB +: INDEX_W];
  assign current_draw  = current[STATE_DRAW_LSB +: DRAW_W];
  assign current_open  = current[STATE_OPEN_BIT];
  assign current_tail  = current[STATE_TAIL_LSB +: TAIL_W];

  assign extend = current_open
               && (current_draw == update_draw_q)
               && (current_next == update_index_q)
               && (current_count != MAX_COUNT);

  assign closing   = current_open && !extend;
  assign new_count = extend ? current_count + 1'b1 : COUNT_W'(1);
  assign new_tail  = closing ? current_tail + 1'b1 : current_tail;

  assign write_data = update_append_q ? {new_tail, 1'b1, update_draw_q, update_next_q, new_count} : '0;

  always_ff @(posedge clk) begin
    written_q <= write_data;
  end

  // --------------------------------------------------------------------------
  // Closing run to the list
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid      <= 1'b0;
      close_chunk      <= 1'b0;
      append_written_q <= 1'b0;
    end else begin
      close_valid      <= (update_append_q && closing) || (update_sweep_q && current_open);
      close_chunk      <= (update_append_q && closing && current_tail[1:0] == 2'd3)
                       || (update_sweep_q && (current_open || current_tail[1:0] != 2'd0));
      append_written_q <= update_append_q;
    end
  end

  always_ff @(posedge clk) begin
    close_tail <= current_tail;
    close_row  <= update_row_q;
    close_run  <= current[RUN_W-1:0];
  end

  // --------------------------------------------------------------------------
  // Credits and events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      perf_append   <= 1'b0;
    end else begin
      credit_return <= append_issue || (phase_q == CREDIT) || (sweep_done && marker_queued);
      perf_append   <= append_written_q;
    end
  end

  assign read_pending = update_append_q || update_sweep_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A row without an open run holds the cleared word, whose run fields reach
  // no output
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (update_append_q || update_sweep_q) && !current_open |-> current == '0);

endmodule
