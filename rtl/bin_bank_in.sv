// ============================================================================
// bin_bank_in.sv
// Port registers of the lane word
// ============================================================================

module bin_bank_in
  import bin_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES*REF_W-1:0] lane_ref,
  input  logic [2*LANES-1:0]     lane_hit,
  input  logic                   lane_flush,
  output logic [LANES*REF_W-1:0] lane_ref_q,
  output logic [2*LANES-1:0]     lane_hit_q,
  output logic                   lane_flush_q
);

  // References
  always_ff @(posedge clk) begin
    lane_ref_q <= lane_ref;
  end

  // Hits and flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_hit_q   <= '0;
      lane_flush_q <= 1'b0;
    end else begin
      lane_hit_q   <= lane_hit;
      lane_flush_q <= lane_flush;
    end
  end

endmodule
