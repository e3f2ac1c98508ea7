// ============================================================================
// reset_x_tb.sv
// Four-state reset check of the control outputs
// ============================================================================

`timescale 1ns / 100fs

module reset_x_tb;

  import bin_pkg::*;

  localparam realtime CORE_PERIOD   = 0.909;
  localparam realtime FABRIC_PERIOD = 2.5;

  localparam int CORE_RESET_CYCLES   = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int LOW_BY_EDGE         = 4;
  localparam int READY_CORE_CYCLES   = 400;
  localparam int READY_FABRIC_CYCLES = 16;
  localparam int SETTLE_CYCLES       = 64;
  localparam int SWEEP_CYCLES        = 40;
  localparam int MARKER_CYCLES       = 2000;
  localparam int REPORT_LIMIT        = 20;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic                   core_clk;
  logic                   core_rst_n;
  logic                   prim_valid;
  logic                   prim_ready;
  logic [PRIM_W-1:0]      prim_data;
  logic                   chunk_valid;
  logic                   chunk_ready;
  logic [CHUNK_W-1:0]     chunk_data;
  logic [TILE_W-1:0]      chunk_tile;
  logic                   chunk_last;
  logic [TABLES-1:0]      perf_append;
  logic                   fabric_clk;
  logic                   ahb_hresetn;
  logic                   ahb_hsel;
  logic [11:0]            ahb_haddr;
  logic [1:0]             ahb_htrans;
  logic                   ahb_hwrite;
  logic [2:0]             ahb_hsize;
  logic [31:0]            ahb_hwdata;
  logic                   ahb_hready;
  logic                   ahb_hreadyout;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hresp;
  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  neverset_bin dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .prim_valid    (prim_valid),
    .prim_ready    (prim_ready),
    .prim_data     (prim_data),
    .chunk_valid   (chunk_valid),
    .chunk_ready   (chunk_ready),
    .chunk_data    (chunk_data),
    .chunk_tile    (chunk_tile),
    .chunk_last    (chunk_last),
    .perf_append   (perf_append),
    .fabric_clk    (fabric_clk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks stay unknown for the first nanoseconds, like every input.
  initial begin
    core_clk = 1'bx;
    #(3.0);
    forever begin
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    fabric_clk = 1'bx;
    #(3.3);
    forever begin
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2);
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  string phase        = "unknown start";
  bit    watch_low    = 0;
  bit    watch_core   = 0;
  bit    watch_fabric = 0;
  int    failures     = 0;
  int    markers      = 0;
  int    valid_cycles = 0;

  function automatic void unknown(string name, string value);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("reset_x_tb: %s: %s is %s at %0.3f ns", phase, name, value, $realtime);
  endfunction

  // Outputs are sampled at the falling edge, away from every launch.
  always @(negedge core_clk) begin
    if (watch_low || watch_core) begin
      if ($isunknown(prim_ready))
        unknown("prim_ready", $sformatf("%b", prim_ready));
      if ($isunknown(chunk_valid))
        unknown("chunk_valid", $sformatf("%b", chunk_valid));
    end
    if (watch_core) begin
      if ($isunknown(chunk_last))
        unknown("chunk_last", $sformatf("%b", chunk_last));
      if (chunk_valid === 1'b1 && $isunknown(chunk_tile))
        unknown("chunk_tile", $sformatf("%b", chunk_tile));
      for (int t = 0; t < TABLES; t++) begin
        if ($isunknown(perf_append[t]))
          unknown($sformatf("perf_append[%0d]", t), $sformatf("%b", perf_append[t]));
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (watch_fabric) begin
      if ($isunknown(ahb_hreadyout))
        unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp))
        unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
    end
  end

  // Transfers are counted between edges, where the handshake is stable.
  always @(negedge core_clk) begin
    if (chunk_valid === 1'b1)
      valid_cycles++;
    if (chunk_valid === 1'b1 && chunk_ready === 1'b1 && chunk_last === 1'b1)
      markers++;
  end

  // ==========================================================================
  // Reset steps
  // ==========================================================================

  // core_rst_n is asynchronous, so it moves between edges.
  task automatic core_reset_low();
    @(negedge core_clk);
    #(CORE_PERIOD / 8);
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_high();
    #(CORE_PERIOD / 8);
    core_rst_n = 1'b1;
  endtask

  // ahb_hresetn is synchronous to fabric_clk, as AHB-Lite requires.
  task automatic fabric_reset_low();
    @(posedge fabric_clk);
    #(FABRIC_PERIOD / 4);
    ahb_hresetn = 1'b0;
  endtask

  task automatic fabric_reset_high();
    #(FABRIC_PERIOD / 4);
    ahb_hresetn = 1'b1;
  endtask

  task automatic watch_for_low();
    repeat (LOW_BY_EDGE) @(posedge core_clk);
    watch_low = 1;
  endtask

  task automatic hold_core_reset();
    fork
      watch_for_low();
    join_none
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
  endtask

  task automatic hold_fabric_reset();
    repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
  endtask

  // The specification bounds the rise at 400 core and 16 fabric cycles after
  // the release. The wait stops early on an unknown prim_ready.
  task automatic wait_for_ready();
    realtime limit;
    limit = $realtime + READY_CORE_CYCLES * CORE_PERIOD + READY_FABRIC_CYCLES * FABRIC_PERIOD;
    while (prim_ready !== 1'b1 && !$isunknown(prim_ready) && $realtime < limit)
      @(negedge core_clk);
    if (prim_ready !== 1'b1) begin
      failures++;
      $display("reset_x_tb: %s: prim_ready is %b, not 1, at %0.3f ns", phase, prim_ready, $realtime);
    end
    repeat (SETTLE_CYCLES) @(negedge core_clk);
  endtask

  // A flush makes the unit send one marker, which puts chunk_tile under the
  // check while chunk_valid is high.
  task automatic send_flush();
    int cycles;
    @(posedge core_clk);
    #(CORE_PERIOD / 4);
    prim_valid = 1'b1;
    prim_data  = '0;
    prim_data[FLUSH_BIT] = 1'b1;
    cycles = 0;
    do begin
      @(negedge core_clk);
      cycles++;
    end while (prim_ready !== 1'b1 && cycles < READY_CORE_CYCLES);
    if (prim_ready !== 1'b1) begin
      failures++;
      $display("reset_x_tb: %s: flush not taken within %0d cycles", phase, READY_CORE_CYCLES);
    end
    @(posedge core_clk);
    #(CORE_PERIOD / 4);
    prim_valid = 1'b0;
    prim_data  = 'x;
  endtask

  task automatic wait_for_marker();
    int cycles;
    cycles = 0;
    while (markers == 0 && cycles < MARKER_CYCLES) begin
      @(negedge core_clk);
      cycles++;
    end
    if (markers == 0) begin
      failures++;
      $display("reset_x_tb: %s: no marker within %0d cycles of the flush", phase, MARKER_CYCLES);
    end
    repeat (SETTLE_CYCLES) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The combined reset comes first. Each side of the configuration crossing
  // samples the other, so a reset of one domain alone from power-up leaves
  // the crossing unknown in a four-state run even though silicon would settle.
  // The single resets then follow, each cutting a flush sweep in progress.
  // chunk_ready is held low over every core reset and until prim_ready rises,
  // so that an output register which only clears through a transfer shows.
  initial begin
    // The design's unique-case checks see the unknown state until the first
    // reset has acted, so they are off until then.
    $assertcontrol(4);
    repeat (8) @(posedge core_clk);

    // Idle controls, data left unknown
    @(negedge core_clk);
    prim_valid  = 1'b0;
    chunk_ready = 1'b0;
    ahb_hsel    = 1'b0;
    ahb_htrans  = 2'b00;
    ahb_hready  = 1'b1;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    repeat (4) @(posedge core_clk);

    // Both resets from the unknown state
    phase = "both resets";
    fork
      begin
        core_reset_low();
        hold_core_reset();
        core_reset_high();
        watch_core = 1;
      end
      begin
        fabric_reset_low();
        hold_fabric_reset();
        fabric_reset_high();
        watch_fabric = 1;
      end
    join
    wait_for_ready();
    $assertcontrol(3);
    chunk_ready = 1'b1;

    // Core reset alone, in a flush sweep
    phase = "core reset alone";
    send_flush();
    repeat (SWEEP_CYCLES) @(posedge core_clk);
    chunk_ready = 1'b0;
    core_reset_low();
    hold_core_reset();
    core_reset_high();
    wait_for_ready();
    chunk_ready = 1'b1;

    // Fabric reset alone, in a flush sweep
    phase = "fabric reset alone";
    markers = 0;
    send_flush();
    repeat (SWEEP_CYCLES) @(posedge core_clk);
    fabric_reset_low();
    hold_fabric_reset();
    fabric_reset_high();
    wait_for_marker();

    if (valid_cycles == 0) begin
      failures++;
      $display("reset_x_tb: chunk_valid was never high, so chunk_tile went unchecked");
    end
    if (failures == 0) begin
      $display("XCHECK PASS: no unknown control output after the combined, core and fabric resets");
      $finish;
    end
    $display("XCHECK FAIL: %0d findings", failures);
    $fatal(1, "reset_x_tb failed");
  end

  // Watchdog
  initial begin
    #(20000.0);
    $display("XCHECK FAIL: time-out in %s", phase);
    $fatal(1, "reset_x_tb timed out");
  end

endmodule
