// ============================================================================
// bin_list_ram.sv
// List memory, one 256x64 single-port SRAM
// ============================================================================

module bin_list_ram
  import bin_pkg::*;
(
  input  logic               clk,
  input  logic               enable,
  input  logic               write_enable,
  input  logic [ROW_W:0]     address,
  input  logic [ENTRY_W-1:0] write_data,
  output logic [ENTRY_W-1:0] read_data
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
