// ============================================================================
// bin_perf.sv
// Append event pipeline to the east edge
// ============================================================================

module bin_perf
  import bin_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [BANKS-1:0][1:0]   bank_append,
  output logic [TABLES-1:0]       perf_append
);

  // Every bank gets the same two stages, so an event leaves at its state
  // write edge plus 3 for all tables alike.
  logic [TABLES-1:0] append_spine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_spine <= '0;
      perf_append  <= '0;
    end else begin
      append_spine <= bank_append;
      perf_append  <= append_spine;
    end
  end

endmodule
