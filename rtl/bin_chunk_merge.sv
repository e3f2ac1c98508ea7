// ============================================================================
// bin_chunk_merge.sv
// Chunk merge stage under one bank column
// ============================================================================

module bin_chunk_merge
  import bin_pkg::CHUNK_W;
  import bin_pkg::TILE_W;
#(
  parameter int COLUMN = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    west_valid,
  output logic                    west_ready,
  input  logic [CHUNK_W-1:0]      west_data,
  input  logic [TILE_W-1:0]       west_tile,
  input  logic                    west_last,

  input  logic [1:0]              bank_valid,
  output logic [1:0]              bank_ready,
  input  logic [1:0][CHUNK_W-1:0] bank_data,
  input  logic [1:0][7:0]         bank_row,
  input  logic [1:0]              bank_marker,

  output logic                    east_valid,
  input  logic                    east_ready,
  output logic [CHUNK_W-1:0]      east_data,
  output logic [TILE_W-1:0]       east_tile,
  output logic                    east_last
);

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------

  // Index 0 is the west stream, 1 and 2 are banks COLUMN and COLUMN + 4
  localparam int          INPUTS = 3;
  localparam logic [1:0]  BANK_X = COLUMN[1:0];
  localparam logic [2:0]  NEEDED = (COLUMN == 0) ? 3'b110 : 3'b111;

  logic [INPUTS-1:0]              in_valid;
  logic [INPUTS-1:0]              in_marker;
  logic [INPUTS-1:0][CHUNK_W-1:0] in_data;
  logic [INPUTS-1:0][TILE_W-1:0]  in_tile;

  assign in_valid  = {bank_valid, west_valid};
  assign in_marker = {bank_marker, west_last};
  assign in_data   = {bank_data[1], bank_data[0], west_data};

  // Tile number of a bank chunk, with bank = by * 4 + bx
  assign in_tile[0] = west_tile;
  assign in_tile[1] = {bank_row[0][7:4], 1'b0, bank_row[0][3:0], BANK_X};
  assign in_tile[2] = {bank_row[1][7:4], 1'b1, bank_row[1][3:0], BANK_X};

  // --------------------------------------------------------------------------
  // Marker alignment
  // --------------------------------------------------------------------------

  logic [INPUTS-1:0] marked;
  logic [INPUTS-1:0] take_marker;
  logic [INPUTS-1:0] chunk_request;
  logic              all_marked;
  logic              emit_marker;
  logic              space;

  assign take_marker   = in_valid & in_marker & ~marked;
  assign chunk_request = in_valid & ~in_marker & ~marked;
  assign all_marked    = &(marked | ~NEEDED);
  assign emit_marker   = all_marked & space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked <= '0;
    end else if (emit_marker) begin
      marked <= take_marker;
    end else begin
      marked <= marked | take_marker;
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin arbitration
  // --------------------------------------------------------------------------

  // Inputs at and above the one that follows the last grant come first
  logic [INPUTS-1:0] eligible;
  logic [INPUTS-1:0] priority_mask;
  logic [INPUTS-1:0] masked;
  logic [INPUTS-1:0] pick_from;
  logic [INPUTS-1:0] grant;

  assign eligible  = chunk_request & {INPUTS{space & ~all_marked}};
  assign masked    = eligible & priority_mask;
  assign pick_from = (|masked) ? masked : eligible;
  assign grant     = pick_from & (~pick_from + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (|grant) begin
      priority_mask <= ~(grant | (grant - 1'b1));
    end
  end

  // The banks leave reset two cycles after this stage and enter it two cycles
  // later, so the readies are gated to take nothing while the stage is reset.
  assign west_ready = rst_n & (take_marker[0] | grant[0]);
  assign bank_ready = {2{rst_n}} & (take_marker[2:1] | grant[2:1]);

  // --------------------------------------------------------------------------
  // Push into the east buffer
  // --------------------------------------------------------------------------

  logic               push;
  logic [CHUNK_W-1:0] push_data;
  logic [TILE_W-1:0]  push_tile;

  assign push = emit_marker | (|grant);

  // A marker leaves with zero data and tile because no grant is set
  always_comb begin
    push_data = '0;
    push_tile = '0;
    for (int index = 0; index < INPUTS; index++) begin
      push_data = push_data | ({CHUNK_W{grant[index]}} & in_data[index]);
      push_tile = push_tile | ({TILE_W{grant[index]}} & in_tile[index]);
    end
  end

  // --------------------------------------------------------------------------
  // East buffer
  // --------------------------------------------------------------------------

  // Two entries: the output register and a skid register behind it. The
  // inputs see only whether the skid register is empty, so east_ready never
  // reaches a ready of this stage.
  logic               out_free;
  logic               skid_valid;
  logic [CHUNK_W-1:0] skid_data;
  logic [TILE_W-1:0]  skid_tile;
  logic               skid_last;

  assign space    = ~skid_valid;
  assign out_free = ~east_valid | east_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      east_valid <= skid_valid | push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // The data registers load whenever they are free, so their enables do not
  // wait for the arbitration. An idle stage therefore holds zeros.
  always_ff @(posedge clk) begin
    if (space) begin
      skid_data <= push_data;
      skid_tile <= push_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && skid_valid) begin
      east_data <= skid_data;
      east_tile <= skid_tile;
    end else if (out_free) begin
      east_data <= push_data;
      east_tile <= push_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_last <= 1'b0;
      east_last <= 1'b0;
    end else begin
      if (space) begin
        skid_last <= emit_marker;
      end
      if (out_free && skid_valid) begin
        east_last <= skid_last;
      end else if (out_free) begin
        east_last <= emit_marker;
      end
    end
  end

endmodule
