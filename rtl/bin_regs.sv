// ============================================================================
// bin_regs.sv
// AHB-Lite configuration and status registers
// ============================================================================

module bin_regs
  import bin_pkg::LANES;
(
  input  logic        fabric_clk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic [10:0] cfg_value,
  output logic        cfg_write,
  input  logic        cfg_busy,
  input  logic [15:0] status_frames,
  input  logic        status_core_reset,
  input  logic        status_core_ready,
  input  logic [31:0] status_stalls
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [9:0]  ID_WORD     = 10'h000;
  localparam logic [9:0]  SCREEN_WORD = 10'h001;
  localparam logic [9:0]  STATUS_WORD = 10'h002;
  localparam logic [9:0]  STALLS_WORD = 10'h003;

  localparam logic [31:0] ID_VALUE    = {16'h4E42, 8'h02, 8'(LANES)};
  localparam logic [5:0]  WIDTH_INIT  = 6'h3F;
  localparam logic [4:0]  HEIGHT_INIT = 5'h1F;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic       access;
  logic [9:0] word;
  logic [1:0] low_lanes;

  assign access = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word   = ahb_haddr[11:2];

  // Byte lanes 0 and 1, the only ones that hold fields
  always_comb begin
    case (ahb_hsize)
      3'b000:  low_lanes = {ahb_haddr[1:0] == 2'd1, ahb_haddr[1:0] == 2'd0};
      3'b001:  low_lanes = {2{~ahb_haddr[1]}};
      default: low_lanes = 2'b11;
    endcase
  end

  logic [1:0] screen_lanes;

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      screen_lanes <= '0;
    end else if (access && ahb_hwrite && word == SCREEN_WORD) begin
      screen_lanes <= low_lanes;
    end else begin
      screen_lanes <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // SCREEN
  // --------------------------------------------------------------------------

  logic [5:0] width_m1;
  logic [4:0] height_m1;
  logic [5:0] width_next;
  logic [4:0] height_next;

  assign width_next  = screen_lanes[0] ? ahb_hwdata[5:0]  : width_m1;
  assign height_next = screen_lanes[1] ? ahb_hwdata[12:8] : height_m1;

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      width_m1  <= WIDTH_INIT;
      height_m1 <= HEIGHT_INIT;
    end else begin
      width_m1  <= width_next;
      height_m1 <= height_next;
    end
  end

  assign cfg_write = |screen_lanes;
  assign cfg_value = {height_m1, width_m1};

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [31:0] read_data;

  // SCREEN reads its next value, so a read right behind a write sees it
  always_comb begin
    case (word)
      ID_WORD:     read_value = ID_VALUE;
      SCREEN_WORD: read_value = {19'b0, height_next, 2'b0, width_next};
      STATUS_WORD: read_value = {status_frames, 13'b0, status_core_ready, cfg_busy, status_core_reset};
      STALLS_WORD: read_value = status_stalls;
      default:     read_value = '0;
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      read_data <= '0;
    end else if (access && !ahb_hwrite) begin
      read_data <= read_value;
    end else begin
      read_data <= '0;
    end
  end

  assign ahb_hrdata    = read_data;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

endmodule
