// ============================================================================
// bin_cfg_sync.sv
// Configuration and status crossings between fabric and core
// ============================================================================

module bin_cfg_sync (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic [10:0] cfg_value,
  input  logic        cfg_write,
  output logic        cfg_busy,
  output logic [15:0] status_frames,
  output logic        status_core_reset,
  output logic        status_core_ready,
  output logic [31:0] status_stalls,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        walker_at_boundary,
  output logic        cfg_apply,
  output logic [10:0] cfg_core_value,
  output logic        cfg_received,
  input  logic [15:0] core_frames,
  input  logic [31:0] core_stalls,
  input  logic        core_ready
);

  // --------------------------------------------------------------------------
  // Configuration, fabric side
  // --------------------------------------------------------------------------

  logic        cfg_dirty;
  logic        cfg_req;
  logic        cfg_wait;
  logic        cfg_load;
  logic [10:0] cfg_hold;
  logic        cfg_ack_sync;
  logic        cfg_need_sync;

  // Handshake idle means neither req nor wait
  assign cfg_load = fabric_rst_n
                  & ~cfg_req
                  & ~cfg_wait
                  & (cfg_dirty | cfg_need_sync)
                  & ~cfg_ack_sync;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      cfg_dirty <= 1'b0;
    end else if (cfg_write) begin
      cfg_dirty <= 1'b1;
    end else if (cfg_load) begin
      cfg_dirty <= 1'b0;
    end
  end

  // The wait phase keeps req low for at least two fabric cycles, so the
  // core side always sees the low phase before the holding register moves.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      cfg_req  <= 1'b0;
      cfg_wait <= 1'b0;
    end else if (cfg_load) begin
      cfg_req  <= 1'b1;
    end else if (cfg_req && cfg_ack_sync) begin
      cfg_req  <= 1'b0;
      cfg_wait <= 1'b1;
    end else if (cfg_wait && !cfg_ack_sync) begin
      cfg_wait <= 1'b0;
    end
  end

  // No reset, so a fabric reset can never change it under a core capture
  always_ff @(posedge fabric_clk) begin
    if (cfg_load) begin
      cfg_hold <= cfg_value;
    end
  end

  // A write is counted as busy in its data phase, to cover a STATUS read
  // placed right behind it.
  assign cfg_busy = cfg_write
                  | cfg_dirty
                  | cfg_req
                  | cfg_wait
                  | cfg_need_sync;

  // --------------------------------------------------------------------------
  // Configuration, core side
  // --------------------------------------------------------------------------

  logic        cfg_captured;
  logic        cfg_ack;
  logic        cfg_need;
  logic [10:0] cfg_pending;
  logic        cfg_req_sync;

  bin_sync u_req_sync (
    .clk (core_clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  assign cfg_apply = cfg_captured & cfg_req_sync & walker_at_boundary;

  // A req that falls before the apply is a fabric reset: drop the value
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_captured <= 1'b0;
      cfg_ack      <= 1'b0;
    end else if (!cfg_captured && !cfg_ack && cfg_req_sync) begin
      cfg_captured <= 1'b1;
    end else if (cfg_captured && !cfg_req_sync) begin
      cfg_captured <= 1'b0;
    end else if (cfg_apply) begin
      cfg_captured <= 1'b0;
      cfg_ack      <= 1'b1;
    end else if (cfg_ack && !cfg_req_sync) begin
      cfg_ack      <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!cfg_captured && !cfg_ack && cfg_req_sync) begin
      cfg_pending <= cfg_hold;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_need <= 1'b1;
    end else if (cfg_apply) begin
      cfg_need <= 1'b0;
    end
  end

  assign cfg_core_value = cfg_pending;
  assign cfg_received   = ~cfg_need;

  // --------------------------------------------------------------------------
  // Status, core side
  // --------------------------------------------------------------------------

  logic        core_in_reset;
  logic        core_ready_q;
  logic        status_req;
  logic        status_ack_sync;
  logic [15:0] status_hold;
  logic [31:0] stalls_hold;
  logic        status_ack;

  always_ff @(posedge core_clk) begin
    core_in_reset <= ~core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= core_ready;
    end
  end

  bin_sync u_status_ack_sync (
    .clk (core_clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // Request whenever the acknowledge is low, so the count is sent again
  // after every completed transfer.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_req <= 1'b0;
    end else begin
      status_req <= ~status_ack_sync;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n && !status_req && !status_ack_sync) begin
      status_hold <= core_frames;
    end
  end

  // The stall counts travel in the same transfer as the marker count.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && !status_req && !status_ack_sync) begin
      stalls_hold <= core_stalls;
    end
  end

  // --------------------------------------------------------------------------
  // Status, fabric side
  // --------------------------------------------------------------------------

  // The acknowledge is the synchronized request itself. It keeps tracking
  // through a fabric reset, and the count is captured in every cycle in
  // which it is high, because the core holds the value until it falls.
  bin_sync u_status_req_sync (
    .clk (fabric_clk),
    .d   (status_req),
    .q   (status_ack)
  );

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      status_frames <= '0;
    end else if (status_ack) begin
      status_frames <= status_hold;
    end
  end

  // The stall counts belong to the core: the fabric reset leaves their copy
  // as it is, and only the core reset, through the counters, clears it.
  always_ff @(posedge fabric_clk) begin
    if (status_ack) begin
      status_stalls <= stalls_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Level crossings to the fabric
  // --------------------------------------------------------------------------

  bin_sync u_ack_sync (
    .clk (fabric_clk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  bin_sync u_need_sync (
    .clk (fabric_clk),
    .d   (cfg_need),
    .q   (cfg_need_sync)
  );

  bin_sync u_core_reset_sync (
    .clk (fabric_clk),
    .d   (core_in_reset),
    .q   (status_core_reset)
  );

  bin_sync u_core_ready_sync (
    .clk (fabric_clk),
    .d   (core_ready_q),
    .q   (status_core_ready)
  );

endmodule
