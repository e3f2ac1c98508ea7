// ============================================================================
// bin_issue.sv
// Table credits, hold and lane launch registers
// ============================================================================

module bin_issue
  import bin_pkg::*;
#(
  localparam int COLUMNS  = BANKS / 2,
  localparam int CREDIT_W = 5,
  localparam int HALF_W   = 3
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                cfg_received,
  output logic                                core_ready,

  input  logic                                lane_flush,
  input  logic [LANES-1:0]                    lane_select,
  input  logic [LANES-1:0][ROW_W-1:0]         lane_window,
  input  logic [1:0][INDEX_W-1:0]             prim_index,
  input  logic [1:0][DRAW_W-1:0]              prim_draw,

  input  logic [LANES-1:0][TABLES-1:0]        lane_hit_next,
  input  logic [LANES-1:0][TABLES-1:0]        lane_hit,
  output logic                                stall,

  input  logic [BANKS-1:0][1:0]               credit_return,

  output logic [COLUMNS-1:0][LANES*REF_W-1:0] column_ref,
  output logic [BANKS-1:0][2*LANES-1:0]       bank_hit,
  output logic [COLUMNS-1:0]                  column_flush
);

  // --------------------------------------------------------------------------
  // References through edges 4 and 5
  // --------------------------------------------------------------------------

  logic                        flush_4;
  logic                        flush_5;
  logic [LANES-1:0]            select_4;
  logic [LANES-1:0]            select_5;
  logic [LANES-1:0][ROW_W-1:0] window_4;
  logic [LANES-1:0][ROW_W-1:0] window_5;
  logic [1:0][INDEX_W-1:0]     index_4;
  logic [1:0][INDEX_W-1:0]     index_5;
  logic [1:0][DRAW_W-1:0]      draw_4;
  logic [1:0][DRAW_W-1:0]      draw_5;
  logic                        side_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_4 <= 1'b0;
      flush_5 <= 1'b0;
    end else if (!stall) begin
      flush_4 <= lane_flush;
      flush_5 <= flush_4;
    end
  end

  bin_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    select_4 <= lane_select;
    select_5 <= select_4;
    window_4 <= lane_window;
    window_5 <= window_4;
    index_4  <= prim_index;
    index_5  <= index_4;
    draw_4   <= prim_draw;
    draw_5   <= draw_4;
  end

  // --------------------------------------------------------------------------
  // Credit check
  // --------------------------------------------------------------------------

  // The hits of each table are counted in two halves of four lanes on their
  // way into the edge 5 register, and the halves meet only in the credit
  // check. A count over all eight lanes would be the longest path behind the
  // tile tests, while the hold decision has time to spare.
  logic [1:0][TABLES-1:0][HALF_W-1:0] demand_next;
  logic [1:0][TABLES-1:0][HALF_W-1:0] demand;
  logic [TABLES-1:0][CREDIT_W-1:0]    credit;
  logic [TABLES-1:0]                  fits;
  logic [TABLES-1:0]                  has_credit;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int t = 0; t < TABLES; t++) begin
        demand_next[h][t] = '0;
        for (int l = h * LANES / 2; l < (h + 1) * LANES / 2; l++)
          demand_next[h][t] = demand_next[h][t] + HALF_W'(lane_hit_next[l][t]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      demand <= '0;
    else if (!stall)
      demand <= demand_next;
  end

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      fits[t]       = (CREDIT_W'(demand[0][t]) + CREDIT_W'(demand[1][t]) <= credit[t]);
      has_credit[t] = (credit[t] != '0);
    end
  end

  // A flush takes one credit in every table and carries no hits.
  assign stall = !(&fits) | (flush_5 & !(&has_credit));

  // --------------------------------------------------------------------------
  // Credit counters
  // --------------------------------------------------------------------------

  logic [TABLES-1:0] returned;

  always_ff @(posedge clk) begin
    if (!rst_n)
      returned <= '0;
    else
      returned <= credit_return;
  end

  // Both outcomes are formed ahead of the hold, which only chooses.
  logic [TABLES-1:0][CREDIT_W-1:0] credit_kept;
  logic [TABLES-1:0][CREDIT_W-1:0] credit_spent;

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      credit_kept[t]  = credit[t] + CREDIT_W'(returned[t]);
      credit_spent[t] = credit[t] + CREDIT_W'(returned[t]) - CREDIT_W'(demand[0][t]) - CREDIT_W'(demand[1][t]) - CREDIT_W'(flush_5);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= '0;
    else if (stall)
      credit <= credit_kept;
    else
      credit <= credit_spent;
  end

  // --------------------------------------------------------------------------
  // Ready after reset
  // --------------------------------------------------------------------------

  logic all_returned;
  logic credits_ready;

  always_comb begin
    all_returned = 1'b1;
    for (int t = 0; t < TABLES; t++)
      all_returned = all_returned & (credit[t] == CREDIT_W'(16));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_ready <= 1'b0;
      core_ready    <= 1'b0;
    end else begin
      credits_ready <= credits_ready | all_returned;
      core_ready    <= credits_ready & cfg_received;
    end
  end

  // --------------------------------------------------------------------------
  // Launch registers
  // --------------------------------------------------------------------------

  logic [LANES*REF_W-1:0] ref_d;

  always_comb begin
    for (int l = 0; l < LANES; l++)
      ref_d[l*REF_W +: REF_W] = {draw_5[select_5[l]], index_5[select_5[l]], window_5[l]};
  end

  // One copy for each column of banks, so that the lane bus is split near
  // the banks. The references load in every cycle because a bank reads them
  // only with a hit.
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++)
      column_ref[c] <= ref_d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_hit     <= '0;
      column_flush <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int l = 0; l < LANES; l++) begin
          for (int t = 0; t < 2; t++)
            bank_hit[b][2*l + t] <= !stall & lane_hit[l][2*b + t];
        end
      end
      column_flush <= {COLUMNS{!stall & flush_5}};
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  for (genvar t = 0; t < TABLES; t++) begin : g_check
    credit_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit[t] <= CREDIT_W'(16));
  end

  // Every table returns its initial credits in the same cycles, so no single
  // counter decides when they are all back
  for (genvar t = 1; t < TABLES; t++) begin : g_step
    credits_in_step : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !credits_ready |-> credit[t] == credit[0]);
  end

endmodule
