// ============================================================================
// bin_state_ram.sv
// Tile-state table, one 128x64 register file
// ============================================================================

module bin_state_ram
  import bin_pkg::*;
(
  input  logic               clk,
  input  logic               read_enable,
  input  logic [ROW_W-1:0]   read_address,
  output logic [STATE_W-1:0] read_data,
  input  logic               write_enable,
  input  logic [ROW_W-1:0]   write_address,
  input  logic [STATE_W-1:0] write_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({STATE_W{1'b1}})
  );

endmodule
