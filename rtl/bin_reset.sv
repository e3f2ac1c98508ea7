// ============================================================================
// bin_reset.sv
// Core reset synchronizer and bank reset pipeline
// ============================================================================

module bin_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_mode,
  output logic core_rst_sync_n,
  output logic bank_rst_n
);

  logic       reset_sync_n;
  logic [1:0] bank_pipe_n;

  // Assertion is synchronized as well as release, so the core's reset and
  // its registered port outputs only ever change at a clock edge.
  bin_sync u_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (reset_sync_n)
  );

  assign core_rst_sync_n = reset_sync_n | scan_mode;

  // Bank reset pipeline
  always_ff @(posedge core_clk) begin
    bank_pipe_n[0] <= core_rst_sync_n;
    bank_pipe_n[1] <= bank_pipe_n[0];
  end

  assign bank_rst_n = bank_pipe_n[1] | scan_mode;

endmodule
