// ============================================================================
// bin_sync.sv
// Two-flop synchronizer for one level signal
// ============================================================================

module bin_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset on purpose: the stages must keep tracking the source while
  // the receiving side is in reset.
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
