// ============================================================================
// neverset_bin_tb.sv
// Self-checking top-level testbench of the binning unit
// ============================================================================

`timescale 1ns/1ps

module neverset_bin_tb;

  import bin_pkg::*;
  import bin_ref_model::*;
  import bin_tb_traffic::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                   core_clk      = 1'b0;
  logic                   core_rst_n    = 1'b0;
  logic                   prim_valid    = 1'b0;
  wire                    prim_ready;
  logic [255:0]           prim_data     = '0;
  wire                    chunk_valid;
  logic                   chunk_ready   = 1'b1;
  wire  [255:0]           chunk_data;
  wire  [10:0]            chunk_tile;
  wire                    chunk_last;
  wire  [15:0]            perf_append;

  logic                   fabric_clk    = 1'b0;
  logic                   ahb_hresetn   = 1'b0;
  logic                   ahb_hsel      = 1'b0;
  logic [11:0]            ahb_haddr     = '0;
  logic [1:0]             ahb_htrans    = '0;
  logic                   ahb_hwrite    = 1'b0;
  logic [2:0]             ahb_hsize     = 3'd2;
  logic [31:0]            ahb_hwdata    = '0;
  logic                   ahb_hready    = 1'b1;
  wire                    ahb_hreadyout;
  wire  [31:0]            ahb_hrdata;
  wire                    ahb_hresp;

  logic                   scan_en       = 1'b0;
  logic                   scan_mode     = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in       = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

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
  // Interface constants
  // ==========================================================================

  localparam bit [11:0] ADDR_ID          = 12'h000;
  localparam bit [11:0] ADDR_SCREEN      = 12'h004;
  localparam bit [11:0] ADDR_STATUS      = 12'h008;
  localparam bit [11:0] ADDR_STALLS      = 12'h00C;
  localparam bit [7:0]  ID_VERSION       = 8'h02;
  localparam bit [31:0] ID_VALUE         = {16'h4E42, ID_VERSION, 8'(LANES)};
  localparam int        APPEND_LATENCY   = 10;
  localparam int        LATENCY_LIMIT    = 12;
  localparam int        CORE_RESET_MIN   = 16;
  localparam int        FABRIC_RESET_MIN = 4;
  localparam int        READY_CORE_MAX   = 400;
  localparam int        READY_FABRIC_MAX = 16;
  localparam int        READY_CORE_MIN   = 144;

  // ==========================================================================
  // Run settings and shared objects
  // ==========================================================================

  localparam int  ERROR_LIMIT    = 12;
  localparam real FABRIC_SLOW_NS = 100.0;

  string       test_name        = "workload";
  string       stalls_case      = "";
  int          stalls_cases_run = 0;
  int          seed             = 1;
  real         core_period_ns   = 0.909;
  real         core_high_ns     = 0.454;
  real         core_low_ns      = 0.455;
  real         fabric_period_ns = 2.5;
  real         watchdog_ns      = 30000.0;
  int          errors           = 0;

  bin_random   drive_rng;
  bin_random   fabric_rng;
  bin_random   test_rng;
  bin_traffic  traffic;
  bin_model    model;
  bin_model    probe_model;
  bin_stall_model stalls;

  // ==========================================================================
  // Core-side state
  // ==========================================================================

  typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM, READY_BURST, READY_PULSE, READY_EVERY,
                    READY_HOLD} ready_mode_t;

  // Reset tracking
  longint      core_edge        = 0;
  int          reset_edges      = 0;
  int          release_edges    = 0;
  bit          core_judged      = 1'b0;
  bit          core_running     = 1'b0;
  bit          quiet            = 1'b0;
  bit          ready_seen       = 1'b0;
  bit          noise            = 1'b0;

  // The word offered at the first edge at which the core is held in reset,
  // which must be the first word taken after the release
  bit          offer_check      = 1'b0;
  bit          offer_pending    = 1'b0;
  bit          offer_ready_before = 1'b0;
  word_t       offer_word;

  // Source
  word_t       send_queue[$];
  bit          offering         = 1'b0;
  int          source_gap       = 0;

  // Memory writer
  ready_mode_t ready_mode       = READY_ALWAYS;
  int          ready_percent    = 50;
  int          burst_left       = 0;
  bit          burst_level      = 1'b1;
  int          pulses           = 0;
  int          ready_period     = 2;
  int          hold_left        = 0;
  longint      hold_release     = 0;

  // Counts over the run
  longint      words_total      = 0;
  longint      chunks_total     = 0;
  longint      markers_total    = 0;

  // Counts since the last core reset
  int          out_frame        = 0;
  real         marker_ns        = 0.0;
  longint      words_taken      = 0;
  longint      words_dropped    = 0;
  longint      chunks_seen      = 0;
  longint      events [TABLE_COUNT];
  int          ready_low_run    = 0;
  longint      input_lost       = 0;
  bit          chunk_waiting    = 1'b0;

  // Append latency
  bit          lat_armed        = 1'b0;
  bit          lat_active       = 1'b0;
  int          lat_skip         = 0;
  longint      lat_accept_edge  = 0;
  int          lat_hits  [TABLE_COUNT];
  int          lat_seen  [TABLE_COUNT];
  int          lat_first [TABLE_COUNT];
  int          lat_value [TABLE_COUNT];

  // Steady window of the workload
  bit          window_open      = 1'b0;
  longint      window_cycles    = 0;
  longint      window_prims     = 0;
  real         window_first_ns  = -1.0;
  real         window_last_ns   = 0.0;

  // INPUT_STALLS across each steady window, from reads whose whole lag the
  // model held at one count
  typedef struct {
    bit [15:0] value;
    bit [15:0] count;
    real       read_ns;
  } input_read_t;

  bit          window_reads     = 1'b0;
  bit          window_counting  = 1'b0;
  bit          window_after_due = 1'b0;
  bit          input_read_seen  = 1'b0;
  input_read_t input_read;
  input_read_t window_before;
  bit [15:0]   window_start_count;
  bit [15:0]   window_end_count;
  real         window_end_ns    = 0.0;
  int          windows_opened   = 0;
  int          windows_judged   = 0;
  longint      window_port_stalls     = 0;
  longint      window_register_stalls = 0;

  // Resets and the register copy
  real         core_release_ns  = 0.0;
  word_t       restart_words[$];
  bit          fabric_judged    = 1'b0;
  bit          fabric_noise     = 1'b0;
  bit [31:0]   reg_screen       = SCREEN_RESET;

  // STALLS reads checked against the model
  longint      stalls_reads     = 0;
  real         stalls_undefined_ns = 0.0;
  longint      stalls_misses    = 0;
  real         stalls_age_max   = 0.0;

  // Latency per table over the run
  int          lat_max [TABLE_COUNT];
  int          lat_min [TABLE_COUNT];

  // Frame whose size may be either of two values
  int          probe_frame      = -1;
  chunk_t      probe_got [int][$];

  // Port log of the list port cases
  typedef struct {
    logic [255:0] data;
    logic [10:0]  tile;
    logic         last;
  } transfer_t;

  bit          logging          = 1'b0;
  transfer_t   port_log[$];
  longint      take_edges[$];
  int          log_table        = -1;
  longint      event_edges[$];

  // ==========================================================================
  // Failures and the end of a run
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors > ERROR_LIMIT)
      return;
    $display("BENCH FAIL at %0.3f ns in %s: %s", $realtime, test_name, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  task automatic final_stalls();
    bit [31:0] data;
    expect_stalls("STALLS at the end of the run", data);
    $display("%s: %0d STALLS reads checked, %0d outside the lag, largest lag %0.3f ns against a bound of %0.3f ns",
             test_name, stalls_reads, stalls_misses, stalls_age_max, stalls_lag_ns());
  endtask

  task automatic finish_run();
    if (stalls_misses > 3)
      fail($sformatf("%0d more STALLS reads matched no count within the lag", stalls_misses - 3));
    $display("%s: %0d words taken, %0d dropped in resets, %0d chunks and %0d markers checked",
             test_name, words_total, words_dropped, chunks_total, markers_total);
    $display("FIGURE cycles %0d", core_edge);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic run_core_clock();
    forever begin
      #(core_low_ns)  core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  endtask

  task automatic run_fabric_clock(real offset_ns);
    #(offset_ns);
    forever begin
      #(fabric_period_ns / 2.0) fabric_clk = 1'b1;
      #(fabric_period_ns / 2.0) fabric_clk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Core-side monitor and drivers
  // ==========================================================================

  function automatic void track_core_reset();
    if (!core_rst_n) begin
      reset_edges++;
      release_edges = 0;
      core_running = 1'b0;
      ready_seen   = 1'b0;
      // Edge 1 is the first edge after core_rst_n falls. The synchronizer's
      // output falls at edge 2, so edge 3 is the first edge at which the
      // core is held in reset, and the ports must be low from there on.
      if (reset_edges >= 5)
        core_judged = 1'b1;
      if (reset_edges >= 3 && core_judged) begin
        if (prim_ready !== 1'b0)
          fail($sformatf("prim_ready is high at edge %0d of the core reset, at or after the first edge in reset",
                         reset_edges));
        if (chunk_valid !== 1'b0)
          fail($sformatf("chunk_valid is high at edge %0d of the core reset, at or after the first edge in reset",
                         reset_edges));
      end
      if (offer_check && reset_edges == 2)
        offer_ready_before = (prim_ready === 1'b1);
      if (offer_check && reset_edges == 3) begin
        if (!offer_ready_before || prim_valid !== 1'b1)
          fail("bench: no word offered with prim_ready high when the core reset took effect");
        offer_pending = 1'b1;
        offer_word    = prim_data;
      end
      if (reset_edges > CORE_RESET_MIN && perf_append !== '0)
        fail($sformatf("append event %04h during the core reset", perf_append));
    end else if (reset_edges != 0) begin
      if (reset_edges >= 5) begin
        model.reset(int'(reg_screen[5:0]) + 1, int'(reg_screen[12:8]) + 1);
        out_frame     = 0;
        words_taken   = 0;
        chunks_seen   = 0;
        input_lost    = 0;
        for (int t = 0; t < TABLE_COUNT; t++)
          events[t] = 0;
        probe_frame   = -1;
        probe_got.delete();
        lat_active    = 1'b0;
        quiet         = 1'b1;
        ready_seen    = 1'b0;
        core_running  = 1'b1;
      end
      reset_edges   = 0;
      release_edges = 1;
    end else if (release_edges != 0 && release_edges <= READY_CORE_MIN) begin
      release_edges++;
    end
  endfunction

  function automatic void check_core_outputs();
    if ($isunknown(prim_ready) || $isunknown(chunk_valid) || $isunknown(perf_append))
      fail($sformatf("unknown control output: prim_ready %b chunk_valid %b perf_append %b",
                     prim_ready, chunk_valid, perf_append));
    if (chunk_valid === 1'b1 && ($isunknown(chunk_data) || $isunknown(chunk_tile) || $isunknown(chunk_last)))
      fail("unknown chunk_data, chunk_tile or chunk_last with chunk_valid high");
    if (core_running && prim_ready === 1'b1)
      ready_seen = 1'b1;
    if (prim_valid && prim_ready !== 1'b1)
      ready_low_run++;
    else
      ready_low_run = 0;
    if (core_running && prim_valid && prim_ready === 1'b0)
      input_lost++;
    chunk_waiting = chunk_valid === 1'b1;
  endfunction

  function automatic void take_input();
    word_t word;
    bit    taken;
    taken = prim_valid && prim_ready === 1'b1;

    if (window_open) begin
      if (taken && prim_data[255]) begin
        window_open = 1'b0;
        if (window_counting)
          window_input_closed();
      end else begin
        if (!prim_valid)
          fail("the source was idle inside the steady window");
        if (window_reads && !window_counting)
          window_input_opened();
        window_cycles++;
        if (taken)
          window_prims++;
        window_last_ns = $realtime;
      end
    end

    if (!taken)
      return;
    word = prim_data;
    if (send_queue.size() != 0)
      void'(send_queue.pop_front());
    offering = 1'b0;
    if (!core_rst_n && reset_edges >= 3)
      fail($sformatf("a word was taken at edge %0d of the core reset, at or after the first edge in reset",
                     reset_edges));
    if (offer_pending && core_rst_n && core_running) begin
      offer_pending = 1'b0;
      if (word !== offer_word)
        fail("the first word taken after the core reset is not the word offered when the reset took effect");
    end
    if (!core_rst_n || !core_running) begin
      words_dropped++;
      return;
    end

    quiet = 1'b0;
    if (logging)
      take_edges.push_back(core_edge);
    if (probe_frame >= 0 && model.frames_flushed == probe_frame)
      probe_model.take_word(word);
    model.take_word(word);
    words_taken++;
    words_total++;
    // Events still due for earlier words start the count below zero, so
    // that the last event of each table is the measured word's.
    if (lat_armed && lat_skip != 0)
      lat_skip--;
    else if (lat_armed) begin
      lat_armed       = 1'b0;
      lat_active      = 1'b1;
      lat_accept_edge = core_edge;
      for (int t = 0; t < TABLE_COUNT; t++) begin
        lat_hits[t] = model.last_hits[t];
        lat_seen[t] = int'(events[t] - model.appends[t]) + model.last_hits[t];
      end
    end
  endfunction

  function automatic void check_probe();
    bit first_size, second_size;
    first_size  = model.frame_equals(out_frame, probe_got);
    second_size = probe_model.frame_equals(0, probe_got);
    if (!first_size && !second_size)
      fail($sformatf("frame %0d matches neither %0d x %0d nor %0d x %0d tiles", out_frame,
                     model.frame_width, model.frame_height, probe_model.frame_width, probe_model.frame_height));
    model.drop_frame(out_frame);
    probe_got.delete();
    probe_frame = -1;
  endfunction

  function automatic void take_output();
    string why;
    int    tile;
    if (chunk_valid !== 1'b1)
      return;
    if (quiet)
      fail("chunk_valid is high after the core reset before any word was taken");
    if (!chunk_ready)
      return;
    if (!core_rst_n && reset_edges >= 3)
      fail($sformatf("a chunk was sent at edge %0d of the core reset, at or after the first edge in reset",
                     reset_edges));
    if (logging)
      port_log.push_back('{chunk_data, chunk_tile, chunk_last});

    if (chunk_last) begin
      if (chunk_data !== '0 || chunk_tile !== '0)
        fail($sformatf("marker with data or tile not zero (tile %0d)", chunk_tile));
      if (probe_frame >= 0 && out_frame == probe_frame)
        check_probe();
      else if (!model.check_marker(out_frame, why))
        fail(why);
      out_frame++;
      markers_total++;
      marker_ns = $realtime;
      return;
    end

    tile = int'(chunk_tile);
    if (probe_frame >= 0 && out_frame == probe_frame)
      probe_got[tile].push_back(chunk_data);
    else if (!model.check_chunk(out_frame, tile, chunk_data, why))
      fail(why);
    chunks_seen++;
    chunks_total++;
  endfunction

  function automatic void count_events();
    for (int t = 0; t < TABLE_COUNT; t++)
      if (perf_append[t] === 1'b1) begin
        events[t]++;
        if (logging && t == log_table)
          event_edges.push_back(core_edge);
        if (quiet)
          fail($sformatf("append event on table %0d after the core reset before any word was taken", t));
        if (lat_active) begin
          lat_seen[t]++;
          lat_value[t] = int'(core_edge - lat_accept_edge) - 4;
          if (lat_seen[t] == 1)
            lat_first[t] = lat_value[t];
        end
      end
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_NEVER:  return 1'b0;
      READY_RANDOM: return drive_rng.chance(ready_percent);
      READY_EVERY:  return core_edge % ready_period == 0;
      READY_HOLD: begin
        if (hold_left > 0 && chunk_valid === 1'b1 && chunk_ready === 1'b0) begin
          hold_left--;
          if (hold_left == 0)
            hold_release = core_edge + 1;
        end
        return hold_left == 0;
      end
      READY_BURST: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left  = burst_level ? drive_rng.range(1, 40) : drive_rng.range(1, 60);
        end
        burst_left--;
        return burst_level;
      end
      default: begin
        if (pulses == 0)
          return 1'b0;
        pulses--;
        return 1'b1;
      end
    endcase
  endfunction

  // Lag bound of the STALLS copy
  function automatic real stalls_lag_ns();
    return 8.0 * core_period_ns + 7.0 * fabric_period_ns;
  endfunction

  always @(posedge core_clk) begin : core_side
    core_edge++;
    stalls.core_edge($realtime, core_rst_n, prim_valid === 1'b1 && prim_ready === 1'b0,
                     chunk_valid === 1'b1 && chunk_ready === 1'b0, stalls_lag_ns());
    track_core_reset();

    if (core_judged && !noise) begin
      check_core_outputs();
      take_input();
      take_output();
      count_events();
    end

    if (noise) begin
      prim_valid  <= drive_rng.chance(50);
      prim_data   <= drive_rng.word();
      chunk_ready <= drive_rng.chance(50);
    end else begin
      if (!offering && send_queue.size() != 0 && !drive_rng.chance(source_gap)) begin
        offering    = 1'b1;
        prim_valid <= 1'b1;
        prim_data  <= send_queue[0];
      end else if (!offering) begin
        prim_valid <= 1'b0;
        prim_data  <= drive_rng.word();
      end
      chunk_ready <= next_ready();
    end
  end

  // ==========================================================================
  // Port timing and handshake assertions
  // ==========================================================================

  // prim_ready and chunk_valid are compared just after each edge, at
  // mid-cycle and just before the next edge, so a change between edges is
  // caught wherever the core reset falls.
  logic ready_after_edge = 1'b0;
  logic valid_after_edge = 1'b0;
  logic ready_at_middle  = 1'b0;
  logic valid_at_middle  = 1'b0;
  bit   middle_valid     = 1'b0;

  always @(posedge core_clk) begin : after_edge
    #0.001;
    ready_after_edge = prim_ready;
    valid_after_edge = chunk_valid;
  end

  always @(negedge core_clk) begin : middle
    if (core_judged && !noise
        && (prim_ready !== ready_after_edge || chunk_valid !== valid_after_edge))
      fail("prim_ready or chunk_valid changed between a rising edge and mid-cycle");
    ready_at_middle = prim_ready;
    valid_at_middle = chunk_valid;
    middle_valid    = core_judged && !noise;
  end

  assert property (@(posedge core_clk) disable iff (!middle_valid)
                   prim_ready === ready_at_middle && chunk_valid === valid_at_middle)
    else fail("prim_ready or chunk_valid changed between mid-cycle and the rising edge");

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_judged || noise)
                   chunk_valid && !chunk_ready |=> chunk_valid && $stable(chunk_data)
                                                  && $stable(chunk_tile) && $stable(chunk_last))
    else fail("chunk output dropped or changed before its transfer");

  // Edge N after the core reset release lies less than N core cycles after
  // it, so prim_ready must stay low up to edge READY_CORE_MIN.
  always @(posedge core_clk) begin : early_ready
    #0.001;
    if (release_edges != 0 && release_edges <= READY_CORE_MIN && prim_ready === 1'b1)
      fail($sformatf("prim_ready high at edge %0d after the core reset release, sooner than %0d core cycles",
                     release_edges, READY_CORE_MIN));
  end

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  // Requests are driven from this block, not from the test thread, because
  // a task resumed at an edge can have its nonblocking writes applied by
  // the Verilator scheduler before the design's registers sample that edge.
  typedef struct packed {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit        select;
    bit        bus_ready;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  bit [31:0]    ahb_results[longint];
  real          ahb_times[longint];
  longint       ahb_posted         = 0;
  longint       ahb_completed      = 0;
  ahb_request_t address_request    = '0;
  ahb_request_t data_request       = '0;
  real          data_request_ns    = 0.0;
  bit           address_busy       = 1'b0;
  bit           data_busy          = 1'b0;
  bit           data_taken         = 1'b0;
  bit           reset_requested    = 1'b0;
  int           reset_length       = 0;
  int           reset_left         = 0;
  longint       fabric_resets      = 0;

  function automatic void check_stalls_read(bit [31:0] data, real read_ns);
    real   age_ns;
    string why;
    // After a scan shift the copy is undefined until the first copy after
    // the core reset, which its own case checks
    if (read_ns < stalls_undefined_ns)
      return;
    stalls_reads++;
    // Only the first misses fail here, so that the checks behind them still
    // report. The run fails on the rest at its end.
    if (!stalls.check_read(data, read_ns, stalls_lag_ns(), age_ns, why)) begin
      stalls_misses++;
      if (stalls_misses <= 3)
        fail($sformatf("STALLS read at %0.3f ns gives %s, which the ports had at no time in the 8 core and 7 fabric cycles before: %s",
                       read_ns, stalls_text(data), why));
    end else if (age_ns > stalls_age_max)
      stalls_age_max = age_ns;
    if (window_reads)
      window_input_read(data[15:0], read_ns);
  endfunction

  function automatic void update_register(bit [11:0] address, bit [2:0] size, bit [31:0] data);
    bit [3:0] lanes;
    if (address[11:2] != ADDR_SCREEN[11:2])
      return;
    case (size)
      3'd0:    lanes = 4'b0001 << address[1:0];
      3'd1:    lanes = address[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane])
        reg_screen[8*lane +: 8] = data[8*lane +: 8];
    reg_screen &= 32'h0000_1F3F;
  endfunction

  always @(posedge fabric_clk) begin : fabric_side
    if (fabric_judged && !fabric_noise) begin
      if (ahb_hreadyout !== 1'b1)
        fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if (ahb_hresp !== 1'b0)
        fail($sformatf("ahb_hresp is %b", ahb_hresp));
    end
    if (!ahb_hresetn) begin
      fabric_judged = 1'b1;
      reg_screen    = SCREEN_RESET;
    end

    // Data phase ending at this edge
    if (data_busy) begin
      if (!data_request.write && data_taken && $isunknown(ahb_hrdata))
        fail($sformatf("unknown read data from %03h", data_request.address));
      else if (!data_request.write && data_taken && data_request.address[11:2] == ADDR_STALLS[11:2])
        check_stalls_read(ahb_hrdata, data_request_ns);
      if (data_request.write && data_taken && ahb_hresetn)
        update_register(data_request.address, data_request.size, data_request.data);
      ahb_completed++;
      ahb_results[ahb_completed] = ahb_hrdata;
      ahb_times[ahb_completed]   = data_request_ns;
      data_busy = 1'b0;
    end

    // Address phase sampled at this edge
    if (address_busy) begin
      data_request    = address_request;
      data_request_ns = $realtime;
      data_taken      = address_request.select && address_request.bus_ready
                        && address_request.trans[1] && ahb_hresetn;
      data_busy       = 1'b1;
      address_busy    = 1'b0;
      ahb_hwdata     <= address_request.write ? address_request.data : 32'(fabric_rng.next());
    end else if (!fabric_noise)
      ahb_hwdata  <= 32'(fabric_rng.next());

    // Synchronous reset, low for reset_length edges
    if (reset_requested) begin
      reset_requested = 1'b0;
      reset_left      = reset_length;
      ahb_hresetn    <= 1'b0;
    end else if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        ahb_hresetn <= 1'b1;
        fabric_resets++;
      end
    end

    // Next address phase, possibly in the first cycle after a reset
    if (fabric_noise) begin
      ahb_hsel   <= fabric_rng.chance(50);
      ahb_haddr  <= 12'(fabric_rng.below(16) * 4);
      ahb_htrans <= 2'(fabric_rng.below(4));
      ahb_hwrite <= fabric_rng.chance(50);
      ahb_hsize  <= 3'(fabric_rng.below(3));
      ahb_hwdata <= 32'(fabric_rng.next());
      ahb_hready <= fabric_rng.chance(80);
    end else if (reset_left == 0 && ahb_requests.size() != 0) begin
      address_request = ahb_requests.pop_front();
      address_busy    = 1'b1;
      ahb_hsel       <= address_request.select;
      ahb_haddr      <= address_request.address;
      ahb_htrans     <= address_request.trans;
      ahb_hwrite     <= address_request.write;
      ahb_hsize      <= address_request.size;
      ahb_hready     <= address_request.bus_ready;
    end else begin
      ahb_hsel       <= 1'b0;
      ahb_htrans     <= 2'b00;
      ahb_haddr      <= 12'(fabric_rng.below(4096));
      ahb_hwrite     <= fabric_rng.chance(50);
      ahb_hsize      <= 3'd2;
      ahb_hready     <= 1'b1;
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  function automatic ahb_request_t ahb_request(bit write, bit [11:0] address, bit [31:0] data = '0,
                                               bit [2:0] size = 3'd2, bit [1:0] trans = 2'b10,
                                               bit select = 1'b1, bit bus_ready = 1'b1);
    ahb_request_t request;
    request.write     = write;
    request.address   = address;
    request.data      = data;
    request.size      = size;
    request.trans     = trans;
    request.select    = select;
    request.bus_ready = bus_ready;
    return request;
  endfunction

  function automatic longint ahb_post(ahb_request_t request);
    ahb_requests.push_back(request);
    ahb_posted++;
    return ahb_posted;
  endfunction

  task automatic ahb_wait(longint ticket, output bit [31:0] read_data);
    while (ahb_completed < ticket)
      fabric_tick();
    read_data = ahb_results[ticket];
    ahb_results.delete(ticket);
    ahb_times.delete(ticket);
  endtask

  task automatic ahb_wait_timed(longint ticket, output bit [31:0] read_data, output real read_ns);
    while (ahb_completed < ticket)
      fabric_tick();
    read_ns = ahb_times[ticket];
    ahb_wait(ticket, read_data);
  endtask

  task automatic ahb_transfer(ahb_request_t request, output bit [31:0] read_data);
    ahb_wait(ahb_post(request), read_data);
  endtask

  // Write whose data phase overlaps the address phase of a read
  task automatic ahb_write_read(bit [11:0] write_address, bit [31:0] write_data,
                                bit [11:0] read_address, output bit [31:0] read_data);
    longint write_ticket, read_ticket;
    bit [31:0] unused;
    write_ticket = ahb_post(ahb_request(1'b1, write_address, write_data));
    read_ticket  = ahb_post(ahb_request(1'b0, read_address));
    ahb_wait(write_ticket, unused);
    ahb_wait(read_ticket, read_data);
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2);
    bit [31:0] unused;
    ahb_transfer(ahb_request(1'b1, address, data, size), unused);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    ahb_transfer(ahb_request(1'b0, address), data);
  endtask

  // Requests posted while it runs start in the first cycle after it
  task automatic fabric_reset(int cycles, bit wait_release = 1'b1);
    longint resets_before;
    resets_before   = fabric_resets;
    reset_length    = cycles;
    reset_requested = 1'b1;
    if (wait_release)
      while (fabric_resets == resets_before)
        fabric_tick();
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] want, string what);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== want)
      fail($sformatf("%s: read %08h from %03h, expected %08h", what, data, address, want));
  endtask

  task automatic expect_screen(string what);
    expect_register(ADDR_SCREEN, reg_screen, what);
  endtask

  typedef struct packed {
    bit [15:0] frames;
    bit [12:0] reserved;
    bit        core_ready;
    bit        busy;
    bit        core_reset;
  } status_t;

  task automatic read_status(output status_t status);
    bit [31:0] data;
    reg_read(ADDR_STATUS, data);
    status = data;
    if (status.reserved != 0)
      fail($sformatf("STATUS reserved bits read %08h", data));
  endtask

  // Waits the longest lag of STATUS behind the core
  task automatic status_settle();
    core_cycles(8);
    fabric_cycles(7);
  endtask

  task automatic wait_config_done(int limit = 3000);
    status_t status;
    for (int tries = 0; tries < limit; tries += 3) begin
      read_status(status);
      if (!status.busy)
        return;
    end
    fail("CFG_BUSY stays high");
  endtask

  task automatic expect_status(bit core_reset, bit core_ready, int frames, string what);
    status_t status;
    read_status(status);
    if (status.core_reset !== core_reset || status.core_ready !== core_ready
        || (frames >= 0 && status.frames !== 16'(frames)))
      fail($sformatf("%s: STATUS reads CORE_RESET %b CFG_BUSY %b CORE_READY %b FRAMES %0d, expected %b x %b %0d",
                     what, status.core_reset, status.busy, status.core_ready, status.frames,
                     core_reset, core_ready, frames));
  endtask

  function automatic string stalls_text(bit [31:0] data);
    return $sformatf("INPUT_STALLS %0d WRITER_STALLS %0d", data[15:0], data[31:16]);
  endfunction

  // Read after the lag, which must give the model's counts exactly. A read
  // that the monitor has failed is not reported again.
  task automatic expect_stalls(string what, output bit [31:0] data);
    longint misses;
    status_settle();
    misses = stalls_misses;
    reg_read(ADDR_STALLS, data);
    if (stalls_misses == misses && data !== stalls.value())
      fail($sformatf("%s: STALLS reads %s, the ports saw %s", what, stalls_text(data), stalls_text(stalls.value())));
  endtask

  function automatic bit [31:0] screen_word(int width, int height);
    return {19'b0, 5'(height - 1), 2'b0, 6'(width - 1)};
  endfunction

  // New size for the frames that follow, set between frames
  task automatic set_screen(int width, int height);
    if (send_queue.size() != 0 || model.frame_open)
      fail("bench: screen change requested inside a frame");
    reg_write(ADDR_SCREEN, screen_word(width, height));
    wait_config_done();
    model.set_screen(width, height);
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  // The test thread acts a little after each edge, so that its changes
  // never race the monitors and drivers, which run at the edge.
  task automatic core_tick();
    @(posedge core_clk);
    #0.05;
  endtask

  task automatic fabric_tick();
    @(posedge fabric_clk);
    #0.05;
  endtask

  task automatic core_cycles(int count);
    repeat (count) core_tick();
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) fabric_tick();
  endtask

  function automatic void send(word_t word);
    send_queue.push_back(word);
  endfunction

  function automatic void send_flush();
    send(traffic.flush());
  endfunction

  // Drops the words not yet offered, since an offered word must stay
  function automatic void drop_unoffered();
    while (send_queue.size() > (offering ? 1 : 0))
      void'(send_queue.pop_back());
  endfunction

  task automatic wait_sent(int limit = 30000);
    for (int cycle = 0; send_queue.size() != 0; cycle++) begin
      if (cycle >= limit) begin
        fail($sformatf("%0d words still not taken", send_queue.size()));
        return;
      end
      core_tick();
    end
  endtask

  task automatic check_events();
    for (int t = 0; t < TABLE_COUNT; t++)
      if (events[t] != model.appends[t])
        fail($sformatf("table %0d (bank %0d table %0d): %0d append events, %0d appends expected",
                       t, t / 2, t % 2, events[t], model.appends[t]));
  endtask

  // Everything sent, every chunk and marker out, event counts equal
  task automatic wait_idle(int limit = 30000);
    int cycle;
    wait_sent(limit);
    for (cycle = 0; cycle < limit; cycle++) begin
      if (out_frame >= model.frames_flushed && model.pending_total() == 0)
        break;
      core_tick();
    end
    if (cycle >= limit)
      fail($sformatf("not idle: %0d of %0d markers, %0d chunks missing, first %s", out_frame,
                     model.frames_flushed, model.pending_total(), model.first_missing(out_frame)));
    core_cycles(40);
    if (chunk_waiting)
      fail("chunk_valid is high with nothing left to send");
    check_events();
  endtask

  // Rises within the limit of the specification after the later release
  task automatic wait_core_ready(real released_ns);
    real deadline;
    deadline = released_ns + READY_CORE_MAX * core_period_ns + READY_FABRIC_MAX * fabric_period_ns;
    while (!ready_seen) begin
      core_tick();
      if ($realtime > deadline) begin
        fail($sformatf("prim_ready did not rise within %0d core and %0d fabric cycles of the release",
                       READY_CORE_MAX, READY_FABRIC_MAX));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Core reset of the given length, asserted at phase_ns after an edge.
  // Words in restart_words are offered from the middle of the reset on,
  // unless keep_offer holds the offered word and the queue over the reset.
  task automatic core_reset(real phase_ns, int cycles, real release_phase_ns = -1.0,
                            bit keep_offer = 1'b0);
    real hold_ns;
    @(posedge core_clk);
    #(phase_ns);
    core_rst_n = 1'b0;
    ready_seen = 1'b0;
    hold_ns = cycles * core_period_ns;
    if (release_phase_ns >= 0.0)
      hold_ns += release_phase_ns - phase_ns;
    #(hold_ns / 2.0);
    if (!keep_offer) begin
      send_queue.delete();
      offering = 1'b0;
      foreach (restart_words[i])
        send(restart_words[i]);
      restart_words.delete();
    end
    #(hold_ns / 2.0);
    core_rst_n      = 1'b1;
    core_release_ns = $realtime;
  endtask

  // Between 1 ps after an edge and 1 ps before the next
  function automatic real random_phase();
    return (1 + test_rng.below(int'(core_period_ns * 1000.0) - 2)) / 1000.0;
  endfunction

  task automatic at_random_phase();
    @(posedge core_clk);
    #(random_phase());
  endtask

  // ==========================================================================
  // Start of every run
  // ==========================================================================

  task automatic start_up(bit random_start);
    // The design's own assertions and unique-case checks hold only after a
    // reset, so they are off until the core reset has acted. Until the bank
    // reset arrives at the fifth edge, the tile-state phase register and the
    // bank reset come from registers without a reset, and no port is judged.
    // $assertoff would leave the unique-case checks on.
    $assertcontrol(4);

    if (random_start) begin
      // Unreset design, random inputs
      core_rst_n   = 1'b1;
      ahb_hresetn <= 1'b1;
      noise        = 1'b1;
      fabric_noise = 1'b1;
      core_cycles(test_rng.range(10, 200));
      at_random_phase();

      // Both resets together at their minimum length
      noise        = 1'b0;
      fabric_noise = 1'b0;
      core_rst_n   = 1'b0;
      send_queue.delete();
      offering     = 1'b0;
      fabric_reset(FABRIC_RESET_MIN);
      while (reset_edges < CORE_RESET_MIN - 1)
        core_tick();
    end else begin
      core_rst_n = 1'b0;
      reset_left = FABRIC_RESET_MIN + 2;
      core_cycles(CORE_RESET_MIN + 4);
    end
    $assertcontrol(3);
    at_random_phase();
    core_rst_n      = 1'b1;
    core_release_ns = $realtime;
    wait_core_ready(core_release_ns);

    expect_after_resets();
  endtask

  task automatic expect_after_resets();
    status_t status;
    expect_register(ADDR_ID, ID_VALUE, "ID after reset");
    expect_register(ADDR_SCREEN, SCREEN_RESET, "SCREEN after reset");
    status_settle();
    read_status(status);
    if (status !== 32'h0000_0004)
      fail($sformatf("STATUS after both resets reads %08h, expected 00000004", status));
    expect_register(ADDR_STALLS, 32'h0, "STALLS after both resets");
  endtask

  // Both resets between two seeds of one run. The generators are set as a
  // run of its own at that seed sets them before its first word, so the
  // seed's stimulus is the same.
  task automatic restart(int run_seed);
    seed       = run_seed;
    drive_rng  = new(longint'(seed) * 7919 + 17);
    test_rng   = new(longint'(seed));
    traffic    = new(test_rng);
    void'(test_rng.below(2300));
    source_gap = 0;
    ready_mode = READY_ALWAYS;

    core_rst_n = 1'b0;
    fabric_reset(FABRIC_RESET_MIN);
    core_cycles(CORE_RESET_MIN + 4);
    at_random_phase();
    core_rst_n      = 1'b1;
    core_release_ns = $realtime;
    wait_core_ready(core_release_ns);
    expect_after_resets();
  endtask

  // ==========================================================================
  // Tile helpers
  // ==========================================================================

  function automatic void table_tiles(int table_number, int width, int height, ref int tiles[$]);
    tiles.delete();
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++)
        if (table_of(x, y) == table_number)
          tiles.push_back(tile_of(x, y));
  endfunction

  function automatic void send_tile(int tile);
    send(traffic.tile(tile % SCREEN_COLS, tile / SCREEN_COLS));
  endfunction

  // Single-tile primitive that always closes the run before it
  function automatic void send_new_run(int x, int y);
    traffic.new_draw();
    send(traffic.tile(x, y));
  endfunction

  // Sends single-tile primitives with new runs until the input backs up,
  // and with writer_held until a chunk waits at the port as well
  task automatic back_up_with(int x, int y, int x1 = -1, int y1 = -1, int low_cycles = 20,
                              bit writer_held = 1'b0);
    for (int cycle = 0; ready_low_run < low_cycles || (writer_held && !chunk_waiting); cycle++) begin
      if (cycle > 6000) begin
        fail("chunk_ready held low never backed up to prim_ready");
        return;
      end
      if (send_queue.size() < 4) begin
        traffic.new_draw();
        send(traffic.box(x, (x1 < 0) ? x : x1, y, (y1 < 0) ? y : y1));
      end
      core_tick();
    end
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  localparam int  WORKLOAD_FRAMES  = 4;
  localparam int  WORKLOAD_DRAWS   = 16;
  localparam int  NEAR_LIMIT_DRAWS = 4;
  localparam real NEAR_LIMIT_TILES = 3.8;
  localparam real TILES_LIMIT      = 4.0;

  function automatic void workload_words(bin_random rng, bin_traffic source, ref word_t words[$]);
    for (int frame = 0; frame < WORKLOAD_FRAMES; frame++) begin
      source.scene(rng.range(900, 1100), words);
      words.push_back(source.flush());
    end
  endfunction

  // Average tiles per primitive on the full screen
  function automatic real words_tiles(word_t words[$]);
    bin_primitive prim;
    int           tiles[$];
    longint       hits, count;
    prim  = new();
    hits  = 0;
    count = 0;
    foreach (words[i]) begin
      prim.unpack(words[i]);
      if (prim.flush)
        continue;
      prim.hits(SCREEN_COLS, SCREEN_ROWS, tiles);
      hits += tiles.size();
      count++;
    end
    return (count == 0) ? 0.0 : real'(hits) / real'(count);
  endfunction

  // The seed's workload with its sizes scaled up in steps of 1%, at the
  // last scale between the bounds before the average first reaches the
  // limit. One large triangle can carry the average across the whole band
  // in one step, so the search goes on past such a step until a scale
  // lands inside. Percent 0 means that none does.
  function automatic void near_limit_words(int draw_seed, ref word_t words[$], output int percent,
                                           output real tiles);
    bin_random  rng;
    bin_traffic source;
    word_t      candidate[$];
    real        average;
    percent = 0;
    tiles   = 0.0;
    for (int scale = 100; scale <= 300; scale++) begin
      rng    = new(longint'(draw_seed));
      source = new(rng);
      source.size_percent = scale;
      candidate.delete();
      workload_words(rng, source, candidate);
      average = words_tiles(candidate);
      if (average >= TILES_LIMIT && percent != 0)
        break;
      if (average >= NEAR_LIMIT_TILES && average < TILES_LIMIT) begin
        words   = candidate;
        percent = scale;
        tiles   = average;
      end
    end
  endfunction

  task automatic run_workload(output real rate, output real tiles);
    word_t words[$];
    workload_words(test_rng, traffic, words);
    run_frames(words, rate, tiles);
  endtask

  // Frames of the workload, each closed by its flush
  task automatic run_frames(word_t words[$], output real rate, output real tiles);
    int frames;

    frames = 0;
    foreach (words[i]) begin
      send(words[i]);
      if (words[i][255])
        frames++;
    end
    window_cycles   = 0;
    window_prims    = 0;
    window_first_ns = -1.0;
    window_last_ns  = 0.0;

    // Each steady window runs from 32 cycles after the previous marker to
    // the frame's flush, so that the sweeps are left out.
    for (int frame = 0; frame < frames; frame++) begin
      int limit;
      limit = 0;
      while ((frame == 0) ? words_taken == 0 : out_frame < frame) begin
        core_tick();
        if (++limit > 20000) begin
          fail($sformatf("marker %0d missing before the steady window", frame - 1));
          break;
        end
      end
      core_cycles(32);
      if (model.frames_flushed != frame) begin
        fail($sformatf("frame %0d ended before its steady window opened", frame));
        continue;
      end
      if (window_first_ns < 0.0)
        window_first_ns = $realtime;
      window_open = 1'b1;
      while (window_open)
        core_tick();
    end
    wait_idle();

    rate  = (window_cycles == 0) ? 0.0 : real'(window_prims) / real'(window_cycles);
    tiles = real'(model.hit_tiles) / real'(model.primitives);
  endtask

  task automatic test_workload();
    real rate, tiles;

    start_up(1'b0);
    run_workload(rate, tiles);
    $display("workload: %0d primitives, %0d chunks, %0d frames, %0d of %0d window cycles took a primitive",
             model.primitives, chunks_seen, out_frame, window_prims, window_cycles);
    $display("FIGURE prims_per_cycle %0.4f", rate);
    $display("FIGURE tiles_per_prim %0.3f", tiles);
    $display("FIGURE steady_start_ns %0.1f", window_first_ns);
    $display("FIGURE steady_end_ns %0.1f", window_last_ns);
    if (tiles >= 4.0)
      fail($sformatf("bench: the workload averages %0.2f tiles per primitive", tiles));
    if (rate < 1.0)
      fail($sformatf("%0.4f primitives per cycle in the steady window, one expected", rate));

    status_settle();
    expect_status(1'b0, 1'b1, out_frame, "STATUS after the workload");
  endtask

  // The workload at seeds 1 to 16, then near the tile limit at four more
  // seeds, each after both resets, with the checks of the workload run
  int draw_only = 0;

  task automatic test_draws();
    word_t     words[$];
    real       rate, tiles, planned, lowest_rate, highest_tiles;
    int        percent, below_one;
    longint    lost;
    bit [31:0] data;
    string     kind;

    lowest_rate   = 2.0;
    highest_tiles = 0.0;
    below_one     = 0;
    start_up(1'b0);
    for (int draw_seed = 1; draw_seed <= WORKLOAD_DRAWS + NEAR_LIMIT_DRAWS; draw_seed++) begin
      if (draw_only != 0 && draw_seed != draw_only)
        continue;
      words.delete();
      percent = 100;
      planned = 0.0;
      kind    = "workload";
      if (draw_seed > WORKLOAD_DRAWS) begin
        kind = "near-limit";
        near_limit_words(draw_seed, words, percent, planned);
        if (percent == 0) begin
          fail($sformatf("bench: no size scale puts draw %0d between %0.1f and %0.1f tiles per primitive",
                         draw_seed, NEAR_LIMIT_TILES, TILES_LIMIT));
          continue;
        end
      end
      if (draw_seed != seed)
        restart(draw_seed);
      if (draw_seed <= WORKLOAD_DRAWS)
        workload_words(test_rng, traffic, words);
      run_frames(words, rate, tiles);

      lost = window_cycles - window_prims;
      $display("draw %0d (%s, sizes at %0d%%): %0d primitives, %0.4f tiles per primitive, %0d of %0d window cycles took a primitive, %0.4f per cycle, %0d cycles lost in the windows and %0d in all",
               draw_seed, kind, percent, model.primitives, tiles, window_prims, window_cycles, rate, lost, input_lost);
      if (tiles >= TILES_LIMIT)
        fail($sformatf("bench: draw %0d averages %0.4f tiles per primitive", draw_seed, tiles));
      if (draw_seed > WORKLOAD_DRAWS && tiles != planned)
        fail($sformatf("bench: near-limit draw %0d averages %0.4f tiles per primitive, planned %0.4f",
                       draw_seed, tiles, planned));
      if (draw_seed > WORKLOAD_DRAWS && tiles < NEAR_LIMIT_TILES)
        fail($sformatf("bench: near-limit draw %0d averages %0.4f tiles per primitive", draw_seed, tiles));
      // A draw's rate is judged by the sign-off goal on the lowest rate
      // printed below, so that a draw below one primitive per cycle is
      // listed there while the run still checks order, STATUS and STALLS,
      // and coverage and mutants stay judged.
      if (rate < 1.0) begin
        below_one++;
        $display("MISS draw %0d: %0.4f primitives per cycle in the steady windows at %0.4f tiles per primitive, one expected",
                 draw_seed, rate, tiles);
      end
      if (rate < lowest_rate)
        lowest_rate = rate;
      if (tiles > highest_tiles)
        highest_tiles = tiles;

      status_settle();
      expect_status(1'b0, 1'b1, out_frame, $sformatf("STATUS after draw %0d", draw_seed));
      expect_stalls($sformatf("STALLS after draw %0d", draw_seed), data);
    end

    $display("draws: %0d below one primitive per cycle", below_one);
    $display("FIGURE min_workload_prims_per_cycle %0.4f", lowest_rate);
    $display("FIGURE max_workload_tiles_per_prim %0.4f", highest_tiles);
  endtask

  // ==========================================================================
  // Bursts after a hold
  // ==========================================================================

  localparam int TABLE_CREDITS = 16;
  localparam int BURST_WORDS   = 31;
  localparam int BURST_START   = 28;

  // Box of the given number of windows, of a random shape and place, with
  // one edge that fails everywhere, so that it needs no credit
  function automatic word_t missing_box(int windows);
    bin_primitive prim;
    int           shapes[$];
    int           columns, rows, column, row, x0, x1, y0, y1;
    for (int count = 1; count <= SCREEN_COLS / 4; count++)
      if (windows % count == 0 && windows / count <= SCREEN_ROWS / 4)
        shapes.push_back(count);
    if (shapes.size() == 0) begin
      fail($sformatf("bench: no box on the screen has %0d windows", windows));
      shapes.push_back(1);
      windows = 1;
    end
    columns = shapes[test_rng.below(shapes.size())];
    rows    = windows / columns;
    column  = test_rng.below(SCREEN_COLS / 4 - columns + 1);
    row     = test_rng.below(SCREEN_ROWS / 4 - rows + 1);
    x0      = 4 * column + test_rng.below(4);
    x1      = 4 * (column + columns - 1) + test_rng.range((columns == 1) ? x0 % 4 : 0, 3);
    y0      = 4 * row + test_rng.below(4);
    y1      = 4 * (row + rows - 1) + test_rng.range((rows == 1) ? y0 % 4 : 0, 3);

    prim       = new();
    prim.index = traffic.take_index();
    prim.draw  = traffic.draw;
    prim.set_box(x0, x1, y0, y1);
    prim.set_edge(test_rng.below(3), 0, 0, -1 - test_rng.below(1000));
    return prim.pack();
  endfunction

  // Primitive sizes in windows that exceed the lanes' capacity by excess,
  // as many of the largest size as fit, in random order
  function automatic void burst_sizes(int excess, int largest, ref int sizes[$]);
    sizes.delete();
    while (largest > 2 * LANES && excess >= largest - LANES) begin
      sizes.push_back(largest);
      excess -= largest - LANES;
    end
    while (excess >= LANES) begin
      sizes.push_back(2 * LANES);
      excess -= LANES;
    end
    if (excess > 0)
      sizes.push_back(LANES + excess);
    for (int i = sizes.size() - 1; i > 0; i--) begin
      int j, size;
      j        = test_rng.below(i + 1);
      size     = sizes[i];
      sizes[i] = sizes[j];
      sizes[j] = size;
    end
  endfunction

  // A hold of the walker behind a flush sweep, then one-window words in
  // every cycle, with the burst taken from BURST_START cycles after
  // prim_ready rises. prim_ready must be low at exactly drops edges, and
  // INPUT_STALLS must count them.
  task automatic burst_after_hold(int sizes[$], int drops);
    word_t     burst[$];
    int        x, y, windows, excess, hold_edges, low_edges, longest;
    longint    taken, rise_edge, rise_words, start_edge;
    bit [31:0] start_read, end_read;
    bit [15:0] count_before, counted;
    real       before_ns;

    // A primitive adds its windows beyond the lanes' eight to the excess,
    // and one of eight windows or fewer adds nothing.
    windows = 0;
    excess  = 0;
    foreach (sizes[i]) begin
      burst.push_back(missing_box(sizes[i]));
      windows += sizes[i];
      if (sizes[i] > LANES)
        excess += sizes[i] - LANES;
    end

    // The flush token and 15 one-tile appends take every credit of one
    // table, so the 16th one-tile primitive holds the walker until the
    // bank's marker is queued.
    x = test_rng.below(SCREEN_COLS);
    y = test_rng.below(SCREEN_ROWS);
    send_flush();
    traffic.new_draw();
    for (int i = 0; i < TABLE_CREDITS; i++)
      send(traffic.tile(x, y));

    hold_edges = 0;
    rise_edge  = 0;
    rise_words = 0;
    for (int cycle = 0; rise_edge == 0; cycle++) begin
      if (cycle > 3000) begin
        fail("bench: prim_ready did not fall and rise again behind the flush sweep");
        return;
      end
      while (send_queue.size() < 2 * BURST_START)
        send(missing_box(1));
      taken = words_taken;
      core_tick();
      if (ready_low_run != 0)
        hold_edges++;
      else if (hold_edges != 0 && words_taken != taken) begin
        rise_edge  = core_edge;
        rise_words = words_taken;
      end
    end

    // One-window words up to the burst, the burst, then enough to catch up
    while (send_queue.size() > BURST_START - 1)
      void'(send_queue.pop_back());
    foreach (burst[i])
      send(burst[i]);
    for (int i = 0; i < 2 * BURST_WORDS + 8; i++)
      send(missing_box(1));

    // The STALLS read before the burst is sampled after the hold, and long
    // before the burst can lower prim_ready.
    low_edges  = 0;
    longest    = 0;
    start_edge = 0;
    fork
      begin
        for (int cycle = 0; send_queue.size() != 0; cycle++) begin
          if (cycle > 2000) begin
            fail("bench: the words of the burst were not all taken");
            break;
          end
          core_tick();
          if (ready_low_run != 0)
            low_edges++;
          if (ready_low_run > longest)
            longest = ready_low_run;
          if (start_edge == 0 && words_taken >= rise_words + BURST_START)
            start_edge = core_edge;
        end
      end
      begin
        core_cycles(BURST_START + 4);
        ahb_wait_timed(ahb_post(ahb_request(1'b0, ADDR_STALLS)), start_read, before_ns);
      end
    join
    expect_stalls("STALLS after a burst", end_read);
    counted = end_read[15:0] - start_read[15:0];

    $display("burst of %0d primitives, %0d windows, %0d above the lanes' capacity: hold of %0d edges, burst taken from edge %0d after prim_ready rose, prim_ready low at %0d edges (longest %0d), INPUT_STALLS %0d to %0d",
             sizes.size(), windows, excess, hold_edges, start_edge - rise_edge, low_edges, longest,
             start_read[15:0], end_read[15:0]);
    if (!stalls.input_over(before_ns - stalls_lag_ns(), before_ns, count_before))
      fail("bench: the STALLS read before the burst fell where the count changed");
    if (start_edge != rise_edge + BURST_START && low_edges == 0)
      fail($sformatf("bench: the burst was taken from edge %0d after prim_ready rose", start_edge - rise_edge));
    if (low_edges != drops || longest > 1)
      fail($sformatf("prim_ready low at %0d edges (longest run %0d) from its rise through a burst %0d windows above the lanes' capacity, %0d expected",
                     low_edges, longest, excess, drops));
    if (counted != 16'(drops) || counted != 16'(low_edges))
      fail($sformatf("INPUT_STALLS rose by %0d across a burst %0d windows above the lanes' capacity, with %0d stalled edges at the port",
                     counted, excess, low_edges));
    core_cycles(2 * BURST_WORDS);
  endtask

  task automatic test_burst();
    int sizes[$];

    start_up(1'b0);

    // 31 primitives of 16 windows, then one window more
    burst_sizes(LANES * BURST_WORDS, 2 * LANES, sizes);
    burst_after_hold(sizes, 0);
    burst_sizes(LANES * BURST_WORDS + 1, 2 * LANES, sizes);
    burst_after_hold(sizes, 1);

    // The same excess in whole-screen primitives
    burst_sizes(LANES * BURST_WORDS, (SCREEN_COLS / 4) * (SCREEN_ROWS / 4), sizes);
    burst_after_hold(sizes, 0);

    // The same excess with 16 primitives of five windows among the 31,
    // first, last and between them
    for (int place = 0; place < 3; place++) begin
      burst_sizes(LANES * BURST_WORDS, 2 * LANES, sizes);
      for (int i = 0; i < 16; i++) begin
        case (place)
          0:       sizes.push_front(5);
          1:       sizes.push_back(5);
          default: sizes.insert(2 * i + 1, 5);
        endcase
      end
      burst_after_hold(sizes, 0);
    end

    send_flush();
    wait_idle();
    status_settle();
    expect_status(1'b0, 1'b1, out_frame, "STATUS after the bursts");
  endtask

  // ==========================================================================
  // Append latency
  // ==========================================================================

  task automatic measure_one(word_t word);
    core_cycles(8);
    lat_armed = 1'b1;
    send(word);
    wait_sent();
    core_cycles(30);
    lat_active = 1'b0;
    for (int t = 0; t < TABLE_COUNT; t++) begin
      if (lat_seen[t] != lat_hits[t]) begin
        fail($sformatf("table %0d: %0d append events for %0d appends", t, lat_seen[t], lat_hits[t]));
        continue;
      end
      if (lat_seen[t] == 0)
        continue;
      if (lat_first[t] > lat_max[t]) lat_max[t] = lat_first[t];
      if (lat_first[t] < lat_min[t]) lat_min[t] = lat_first[t];
      if (lat_first[t] != APPEND_LATENCY)
        fail($sformatf("table %0d (bank %0d table %0d): append latency %0d, expected %0d",
                       t, t / 2, t % 2, lat_first[t], APPEND_LATENCY));
      // One append per cycle
      if (lat_value[t] - lat_first[t] != lat_hits[t] - 1)
        fail($sformatf("table %0d (bank %0d table %0d): %0d appends of one primitive written over %0d cycles",
                       t, t / 2, t % 2, lat_hits[t], lat_value[t] - lat_first[t] + 1));
    end
  endtask

  task automatic test_latency();
    int largest, smallest;
    int wx, wy, x0, y0;

    start_up(1'b0);
    for (int t = 0; t < TABLE_COUNT; t++) begin
      lat_max[t] = -1;
      lat_min[t] = 1 << 30;
    end

    // Aligned 4 x 4 boxes at every window column and row
    for (int i = 0; i < 32; i++) begin
      wx = i % 16;
      wy = (i * 3 + i / 16) % 8;
      traffic.new_draw();
      measure_one(traffic.box(4 * wx, 4 * wx + 3, 4 * wy, 4 * wy + 3));
    end

    // Unaligned 4 x 4 boxes across four windows
    for (int i = 0; i < 24; i++) begin
      x0 = test_rng.range(1, 59);
      y0 = test_rng.range(1, 27);
      if (x0 % 4 == 0) x0++;
      measure_one(traffic.box(x0, x0 + 3, y0, y0 + 3));
    end

    // Single tiles, two per table, and small boxes
    for (int i = 0; i < 32; i++) begin
      int tiles[$];
      int tile;
      table_tiles(i % TABLE_COUNT, SCREEN_COLS, SCREEN_ROWS, tiles);
      tile = tiles[test_rng.below(tiles.size())];
      measure_one(traffic.tile(tile % SCREEN_COLS, tile / SCREEN_COLS));
    end
    for (int i = 0; i < 12; i++) begin
      x0 = test_rng.range(0, 61);
      y0 = test_rng.range(0, 29);
      wx = x0 + test_rng.range(0, 2);
      wy = y0 + test_rng.range(0, 2);
      measure_one(traffic.box(x0, wx, y0, wy));
    end

    // Triangles inside a 4 x 4 box hit part of it
    for (int i = 0; i < 12; i++) begin
      word_t word;
      x0 = test_rng.range(40, 980);
      y0 = test_rng.range(40, 470);
      if (traffic.triangle_near(x0, y0, 28, word)) begin
        bin_primitive prim;
        prim = new();
        prim.unpack(word);
        if (prim.x1 - prim.x0 < 4 && prim.y1 - prim.y0 < 4)
          measure_one(word);
      end
    end

    // Boxes across three windows of a row put three appends into each
    // table they hit. A new frame has no run to close and no half to read.
    send_flush();
    wait_idle();
    for (int i = 0; i < 8; i++) begin
      wx = test_rng.range(0, 13);
      wy = test_rng.range(0, 7);
      traffic.new_draw();
      measure_one(traffic.box(4 * wx, 4 * wx + 11, 4 * wy + i % 4, 4 * wy + i % 4));
    end
    for (int i = 0; i < 4; i++) begin
      x0 = 4 * test_rng.range(0, 12) + test_rng.range(1, 3);
      y0 = 4 * test_rng.range(0, 7);
      traffic.new_draw();
      measure_one(traffic.box(x0, x0 + 11, y0, y0 + 3));
    end

    send_flush();
    wait_idle();

    largest  = -1;
    smallest = 1 << 30;
    for (int t = 0; t < TABLE_COUNT; t++) begin
      if (lat_max[t] < 0) begin
        fail($sformatf("table %0d was never measured", t));
        continue;
      end
      if (lat_max[t] > largest)  largest  = lat_max[t];
      if (lat_min[t] < smallest) smallest = lat_min[t];
    end
    $display("FIGURE append_latency %0d", largest);
    $display("FIGURE append_latency_spread %0d", largest - smallest);
    if (largest > LATENCY_LIMIT)
      fail($sformatf("append latency %0d above %0d", largest, LATENCY_LIMIT));
    if (largest != smallest)
      fail($sformatf("append latency differs between tables: %0d to %0d", smallest, largest));
  endtask

  // ==========================================================================
  // Review cases
  // ==========================================================================

  // A row rewritten with fewer ones than before, read back through chunks
  task automatic review_fewer_ones();
    int wx, wy;
    wx = test_rng.below(16);
    wy = test_rng.below(8);
    traffic.skip_percent = 0;

    // Six runs with many ones, counts up to 7
    traffic.draw = 16'hFFFF;
    for (int run = 0; run < 6; run++) begin
      traffic.index = 27'h7FF_FF00 | 27'(run * 16 + 1);
      for (int i = 0; i < 7 - run; i++)
        send(traffic.box(4 * wx, 4 * wx + 3, 4 * wy, 4 * wy + 3));
      traffic.draw = traffic.draw ^ (16'(run + 1) << 8);
    end
    send_flush();

    // One run with few ones in the same rows
    traffic.draw  = 16'h0000;
    traffic.index = 27'h0;
    send(traffic.box(4 * wx, 4 * wx + 3, 4 * wy, 4 * wy + 3));
    send_flush();

    // Five short runs, filling the first half and one place of the second
    for (int run = 0; run < 5; run++) begin
      traffic.draw  = 16'(1 << run);
      traffic.index = 27'(1 << (2 * run));
      send(traffic.box(4 * wx, 4 * wx + 3, 4 * wy, 4 * wy + 3));
    end
    send_flush();
    traffic.skip_percent = 8;
    wait_idle();
  endtask

  // Consecutive and interleaved appends to rows of one table
  task automatic review_same_row();
    int tiles[$];
    int picks[3];
    bit [26:0] next_index[3];
    int table_number, first;

    table_number = test_rng.below(TABLE_COUNT);
    table_tiles(table_number, SCREEN_COLS, SCREEN_ROWS, tiles);
    first = test_rng.below(tiles.size());
    for (int k = 0; k < 3; k++) begin
      picks[k]      = tiles[(first + 37 * k) % tiles.size()];
      next_index[k] = 27'(test_rng.below(1 << 26));
    end

    for (int gap = 0; gap < 4; gap++) begin
      source_gap = gap * 25;
      for (int pattern = 0; pattern < 4; pattern++) begin
        for (int i = 0; i < 24; i++) begin
          int which;
          case (pattern)
            0:       which = 0;
            1:       which = i % 2;
            2:       which = i % 3;
            default: which = (i % 3 == 2) ? 1 : 0;
          endcase
          traffic.draw  = 16'h0100 + 16'(gap);
          traffic.index = next_index[which];
          if (test_rng.chance(15))
            traffic.index += 27'd2;
          if (test_rng.chance(10))
            traffic.draw += 16'd1;
          send_tile(picks[which]);
          next_index[which] = traffic.index;
        end
      end
      send_flush();
    end
    source_gap = 0;
    wait_idle();
  endtask

  // Bank 7 sends 256 chunks at the flush, bank 0 one, and bank 0 then
  // closes runs of the next frame in tile (0, 0).
  task automatic review_marker_order_banks();
    for (int y = 1; y < SCREEN_ROWS; y += 2)
      for (int x = 3; x < SCREEN_COLS; x += 4)
        send_new_run(x, y);
    send_new_run(8, 4);
    send_flush();
    for (int i = 0; i < 9; i++)
      send_new_run(0, 0);
    wait_sent();
    core_cycles(400);
    send_flush();
    wait_idle();
  endtask

  // Bank 0 with table 0 empty and table 1 full of rows, then runs closed
  // in a table 0 tile right after the flush.
  task automatic review_marker_order_tables(ready_mode_t mode);
    ready_mode    = mode;
    ready_percent = 50;
    for (int y = 2; y < SCREEN_ROWS; y += 4)
      for (int x = 0; x < SCREEN_COLS; x += 4) begin
        send_new_run(x, y);
        send_new_run(x, y);
      end
    send_flush();
    for (int i = 0; i < 9; i++)
      send_new_run(0, 0);
    send_new_run(4, 0);
    wait_sent();
    core_cycles(300);
    send_flush();
    wait_idle();
    ready_mode = READY_ALWAYS;
  endtask

  // SCREEN written while frame N waits in the input FIFO under a stall
  task automatic review_screen_in_fifo();
    status_t status;
    word_t   frame_words[$];
    int      pulses_sent;

    // Frame N-1 backs up behind its own chunks
    ready_mode = READY_NEVER;
    back_up_with(5, 5);

    // Flush N-1 and frame N enter the input FIFO one chunk at a time
    drop_unoffered();
    send_flush();
    for (int i = 0; i < 6; i++)
      frame_words.push_back(traffic.box(12 + i % 3, 20, 6, 10));
    foreach (frame_words[i])
      send(frame_words[i]);
    ready_mode = READY_PULSE;
    pulses_sent = 0;
    while (send_queue.size() != 0 && pulses_sent < 400) begin
      pulses = 1;
      pulses_sent++;
      core_cycles(12);
    end
    if (send_queue.size() != 0)
      fail("frame N never entered the input FIFO");

    // New size while frame N is held
    reg_write(ADDR_SCREEN, screen_word(16, 8));
    read_status(status);
    if (!status.busy)
      fail("CFG_BUSY low right after a SCREEN write");
    fabric_cycles(40);
    read_status(status);
    if (!status.busy)
      fail("CFG_BUSY low while frame N is still open");
    send(traffic.box(10, 30, 4, 12));
    send(traffic.box(15, 16, 7, 8));
    send_flush();
    ready_mode = READY_ALWAYS;
    wait_sent();
    wait_config_done();
    model.set_screen(16, 8);

    // Frame N+1 uses the new size
    foreach (frame_words[i])
      send(frame_words[i]);
    send(traffic.box(10, 30, 4, 12));
    send_flush();
    wait_idle();
    set_screen(SCREEN_COLS, SCREEN_ROWS);
  endtask

  // ==========================================================================
  // List port cases
  // ==========================================================================

  // Runs of the frame kept by the bench for tiles that take single-tile
  // words, so that each word can be chosen to close the last entry of a
  // half, close another entry or extend the open run. Every tile listed has
  // an open run. Needs traffic.skip_percent at 0.
  int        list_closed [int];
  bit [15:0] list_draw   [int];
  bit [26:0] list_next   [int];

  function automatic void list_clear();
    list_closed.delete();
    list_draw.delete();
    list_next.delete();
  endfunction

  function automatic void list_new_run(int tile);
    traffic.new_draw();
    list_draw[tile] = traffic.draw;
    send_tile(tile);
    list_next[tile] = traffic.index;
    if (list_closed.exists(tile))
      list_closed[tile]++;
    else
      list_closed[tile] = 0;
  endfunction

  function automatic void list_extend(int tile);
    if (!list_closed.exists(tile)) begin
      list_new_run(tile);
      return;
    end
    traffic.draw  = list_draw[tile];
    traffic.index = list_next[tile];
    send_tile(tile);
    list_next[tile] = traffic.index;
  endfunction

  // The next word to this tile closes the fourth entry of a half
  function automatic bit list_completes(int tile);
    return list_closed.exists(tile) && list_closed[tile] % 4 == 3;
  endfunction

  // First tile from a random start that completes a half, or that does not
  function automatic int list_pick(int tiles[$], bit complete);
    int start;
    start = test_rng.below(tiles.size());
    for (int k = 0; k < tiles.size(); k++) begin
      int tile;
      tile = tiles[(start + k) % tiles.size()];
      if (list_closed.exists(tile) && list_completes(tile) == complete)
        return tile;
    end
    return tiles[start];
  endfunction

  // Steps of C (closes the last entry of a half), W (closes another entry)
  // and E (extends the open run), repeating the pattern
  function automatic void list_mix(int tiles[$], string pattern, int steps);
    for (int step = 0; step < steps; step++)
      case (pattern[step % pattern.len()])
        "C":     list_new_run(list_pick(tiles, 1'b1));
        "W":     list_new_run(list_pick(tiles, 1'b0));
        default: list_extend(tiles[test_rng.below(tiles.size())]);
      endcase
  endfunction

  // Distinct tiles of one table, in random order
  function automatic void list_table_tiles(int table_number, int count, ref int picks[$]);
    int tiles[$];
    table_tiles(table_number, SCREEN_COLS, SCREEN_ROWS, tiles);
    picks.delete();
    while (picks.size() < count && tiles.size() != 0) begin
      int k;
      k = test_rng.below(tiles.size());
      picks.push_back(tiles[k]);
      tiles.delete(k);
    end
  endfunction

  // Distinct windows as wc + 16 * wr, in random order
  function automatic void list_windows(int count, ref int picks[$]);
    int windows[$];
    for (int w = 0; w < 128; w++)
      windows.push_back(w);
    picks.delete();
    while (picks.size() < count) begin
      int k;
      k = test_rng.below(windows.size());
      picks.push_back(windows[k]);
      windows.delete(k);
    end
  endfunction

  function automatic word_t window_box(int window);
    int wc, wr;
    wc = window % 16;
    wr = window / 16;
    return traffic.box(4 * wc, 4 * wc + 3, 4 * wr, 4 * wr + 3);
  endfunction

  // Many tiles of one table get three closed entries and an open run, then
  // complete their halves on consecutive words, first and second halves,
  // and then in patterns that put an entry into the held write register
  // behind another half's read (CW, CWC) or forward it into its own half's
  // read (CC). With the writer slowed, reads wait and hold the issue with
  // entries of the next steps in flight. With the writer always ready the
  // table must take every word on consecutive edges.
  task automatic list_back_to_back(ready_mode_t mode);
    int picks[$];
    int words;
    string patterns[8] = '{"CW", "CC", "CWC", "CCW", "CWW", "CCCW", "CE", "WCWWC"};

    ready_mode    = mode;
    ready_period  = 2;
    ready_percent = 50;
    traffic.skip_percent = 0;
    list_clear();
    list_table_tiles(test_rng.below(TABLE_COUNT), 24, picks);
    log_start();

    // Three entries and an open run in every tile
    for (int round = 0; round < 4; round++)
      foreach (picks[i])
        list_new_run(picks[i]);

    // First halves back to back, then second halves
    foreach (picks[i])
      list_new_run(picks[i]);
    for (int round = 0; round < 3; round++)
      foreach (picks[i])
        list_new_run(picks[i]);
    foreach (picks[i])
      list_new_run(picks[i]);

    // Tiles spread over the four places of a half, then mixed patterns
    foreach (picks[i])
      for (int k = 0; k < i % 4; k++)
        list_new_run(picks[i]);
    foreach (patterns[p])
      list_mix(picks, patterns[p], 24);
    words = send_queue.size();
    send_flush();
    wait_idle();
    logging = 1'b0;
    if (mode == READY_ALWAYS) begin
      void'(take_edges.pop_back());
      expect_back_to_back("half fills and patterns in one table", words);
    end
    traffic.skip_percent = 8;
    ready_mode = READY_ALWAYS;
  endtask

  // Every table completes a half in each cycle that its list port allows
  // while chunk_ready is held low, until the input backs up. The writer
  // then takes everything.
  task automatic list_stalled_completions();
    int windows[$];
    int cycle;

    traffic.skip_percent = 0;
    list_windows(24, windows);
    for (int round = 0; round < 4; round++)
      foreach (windows[i]) begin
        traffic.new_draw();
        send(window_box(windows[i]));
      end
    wait_sent();

    // Rounds 4 and 8 complete halves in all 16 tables of every window
    ready_mode = READY_NEVER;
    for (int round = 4; round < 9; round++)
      foreach (windows[i]) begin
        traffic.new_draw();
        send(window_box(windows[i]));
      end
    for (cycle = 0; cycle < 3000 && ready_low_run < 20; cycle++)
      core_tick();
    if (ready_low_run < 20)
      fail("prim_ready did not fall under completions with chunk_ready low");
    core_cycles(300);
    if (ready_low_run < 320)
      fail($sformatf("prim_ready rose with chunk_ready low (%0d cycles low)", ready_low_run));

    ready_mode = READY_ALWAYS;
    for (int round = 9; round < 13; round++)
      foreach (windows[i]) begin
        traffic.new_draw();
        send(window_box(windows[i]));
      end
    send_flush();
    wait_idle();
    traffic.skip_percent = 8;
  endtask

  // Frame N fills both halves of every tile of some windows with entries
  // full of ones. Frames N+1 and N+2 put 1, 2, 3, 5, 6 or 7 entries into
  // the same tiles and flush, so the unused places of each partial half lie
  // over stale entries and must be sent as zeros.
  task automatic list_stale_rows();
    int windows[$];
    int places[6] = '{1, 2, 3, 5, 6, 7};

    traffic.skip_percent = 0;
    list_windows(12, windows);

    // Frame N, runs of one to three words
    for (int run = 0; run < 8; run++)
      foreach (windows[i]) begin
        traffic.draw  = 16'hFC00 | 16'(windows[i] << 3) | 16'(run);
        traffic.index = 27'h7FF_FFFF - 27'(windows[i] * 64 + run * 8);
        for (int word = 0; word <= (windows[i] + run) % 3; word++)
          send(window_box(windows[i]));
      end
    send_flush();

    // Frames N+1 and N+2, with a run more in the left half of some windows
    for (int frame = 0; frame < 2; frame++) begin
      for (int run = 0; run < 8; run++)
        foreach (windows[i]) begin
          int count, wc, wr;
          count = places[(i + 3 * frame) % 6];
          wc    = windows[i] % 16;
          wr    = windows[i] / 16;
          traffic.draw  = 16'(run + 1);
          traffic.index = 27'(i * 16 + run * 2);
          if (run < count)
            send(window_box(windows[i]));
          else if (run == count && (i + frame) % 2 == 1)
            send(traffic.box(4 * wc, 4 * wc + 1, 4 * wr, 4 * wr + 3));
        end
      send_flush();
    end
    wait_idle();
    traffic.skip_percent = 8;
  endtask

  // Words sent to a tile up to its new run number run, with one extension
  // after every run r with r mod 5 = 2
  function automatic int list_words_through(int run);
    int words;
    words = run + 1;
    for (int r = 0; r < run; r++)
      if (r % 5 == 2)
        words++;
    return words;
  endfunction

  // With chunk_ready low, tile A of one bank closes a new run in every
  // round, tile B in the bank's other table in every third round, and tile
  // C of another bank in every round. The bank's chunk queue has three
  // places and B completes one half at most, so the reads of A's first two
  // halves are made and A still closes its twelfth entry, filling a half
  // while its first chunk waits. C has all three places, so it closes at
  // least its sixteenth entry, filling a fourth half while earlier chunks
  // wait.
  task automatic list_halves_waiting();
    int     tiles[$];
    int     picks[3];
    int     tables[3];
    longint start_events[3];
    int     bank, other;

    bank  = test_rng.below(8);
    other = (bank + 1 + test_rng.below(7)) % 8;
    list_table_tiles(2 * bank, 1, tiles);
    picks[0] = tiles[0];
    list_table_tiles(2 * bank + 1, 1, tiles);
    picks[1] = tiles[0];
    list_table_tiles(2 * other + test_rng.below(2), 1, tiles);
    picks[2] = tiles[0];
    foreach (picks[k]) begin
      tables[k] = table_of_tile(picks[k]);
      start_events[k] = events[tables[k]];
    end

    traffic.skip_percent = 0;
    list_clear();
    ready_mode = READY_NEVER;
    for (int run = 0; run < 24; run++)
      foreach (picks[k]) begin
        if (k == 1 && run % 3 != 0)
          continue;
        list_new_run(picks[k]);
        if (run % 5 == 2)
          list_extend(picks[k]);
      end
    core_cycles(400);
    if (!chunk_waiting)
      fail("bench: no chunk waiting at the port with chunk_ready low");

    // Run 12 of A closes its twelfth entry, run 16 of C its sixteenth
    if (events[tables[0]] - start_events[0] < list_words_through(12))
      fail($sformatf("tile A: %0d appends with chunk_ready low, at least %0d expected",
                     events[tables[0]] - start_events[0], list_words_through(12)));
    if (events[tables[2]] - start_events[2] < list_words_through(16))
      fail($sformatf("tile C: %0d appends with chunk_ready low, at least %0d expected",
                     events[tables[2]] - start_events[2], list_words_through(16)));

    ready_mode = READY_PULSE;
    for (int pulse = 0; pulse < 12; pulse++) begin
      pulses = 1;
      core_cycles(7);
    end
    ready_mode = READY_ALWAYS;
    send_flush();
    wait_idle();
    traffic.skip_percent = 8;
  endtask

  // ==========================================================================
  // Append latency behind half fills
  // ==========================================================================

  // Single-tile word of one table by step: C closes the last entry of a
  // half, W closes another entry, E extends a run, and - hits no tile.
  function automatic void fill_step(int tiles[$], byte step);
    int tile;
    case (step)
      "C": begin
        tile = list_pick(tiles, 1'b1);
        if (!list_completes(tile))
          fail("bench: no tile left that completes a half");
        list_new_run(tile);
      end
      "W": begin
        tile = list_pick(tiles, 1'b0);
        if (list_completes(tile))
          fail("bench: no tile left that closes without completing a half");
        list_new_run(tile);
      end
      "E":     list_extend(tiles[test_rng.below(tiles.size())]);
      default: send(traffic.box(1, 0, 0, 0));
    endcase
  endfunction

  // The steps of the pattern go to the table back to back, and a 4 x 4
  // window in row 7, clear of the tiles that the steps use, follows at
  // once. The window's append must have the latency of an idle pipe in
  // every table, also behind a half fill, and its latency in the steps'
  // table is returned.
  task automatic fill_measure(int table_number, int tiles[$], string pattern, output int latency);
    int value;

    wait_idle();
    latency = -1;

    lat_skip  = pattern.len();
    lat_armed = 1'b1;
    foreach (pattern[k])
      fill_step(tiles, pattern[k]);
    traffic.new_draw();
    value = 4 * test_rng.below(16);
    send(traffic.box(value, value + 3, 28, 31));
    wait_sent();
    core_cycles(30);
    lat_active = 1'b0;
    if (lat_armed) begin
      fail($sformatf("pattern %s: the measured word was never taken", pattern));
      lat_armed = 1'b0;
      return;
    end

    for (int t = 0; t < TABLE_COUNT; t++) begin
      if (lat_seen[t] != lat_hits[t]) begin
        fail($sformatf("pattern %s, table %0d: %0d append events for %0d appends",
                       pattern, t, lat_seen[t], lat_hits[t]));
        continue;
      end
      if (t == table_number)
        latency = lat_value[t];
      if (lat_value[t] != APPEND_LATENCY)
        fail($sformatf("pattern %s, table %0d (bank %0d table %0d): append latency %0d%s, %0d expected",
                       pattern, t, t / 2, t % 2, lat_value[t],
                       (t == table_number) ? " behind the pattern" : "", APPEND_LATENCY));
    end
  endtask

  // Each table gets ten tiles with three closed entries and an open run,
  // and three with one closed entry, outside window row 7. Every table
  // takes the patterns marked, and four tables take all of them.
  task automatic list_fill_latency();
    string patterns[7] = '{"C", "C-", "CE", "CW", "CC", "CC-", "WW"};
    bit    every[7]    = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
    int    tiles[TABLE_COUNT][$];
    string values[7];
    int    largest;
    int    first;
    bit    behind_fill[TABLE_COUNT];

    traffic.skip_percent = 0;
    list_clear();
    for (int t = 0; t < TABLE_COUNT; t++) begin
      int all[$];
      list_table_tiles(t, 64, all);
      foreach (all[i])
        if (all[i] / SCREEN_COLS < 28 && tiles[t].size() < 13)
          tiles[t].push_back(all[i]);
      foreach (tiles[t][i])
        repeat ((i < 10) ? 4 : 2)
          list_new_run(tiles[t][i]);
    end

    largest = -1;
    first   = test_rng.below(TABLE_COUNT);
    for (int t = 0; t < TABLE_COUNT; t++)
      foreach (patterns[p]) begin
        int latency;
        if (!every[p] && (t - first + TABLE_COUNT) % TABLE_COUNT % 5 != 0)
          continue;
        fill_measure(t, tiles[t], patterns[p], latency);
        values[p] = $sformatf("%s %0d:%0d", values[p], t, latency);
        if (latency > largest)
          largest = latency;
        if (latency >= 0 && patterns[p][0] == "C")
          behind_fill[t] = 1'b1;
      end
    send_flush();
    wait_idle();

    foreach (patterns[p])
      $display("append latency behind %s by table:%s", patterns[p], values[p]);
    $display("FIGURE append_latency_after_fill %0d", largest);
    foreach (behind_fill[t])
      if (!behind_fill[t])
        fail($sformatf("bench: table %0d was not measured behind a half fill", t));
    if (largest != APPEND_LATENCY)
      fail($sformatf("append latency behind half fills up to %0d, exactly %0d expected", largest, APPEND_LATENCY));
    traffic.skip_percent = 8;
  endtask

  // ==========================================================================
  // Rates of the list port
  // ==========================================================================

  // Words to one tile, each skipping an index, so that every append closes
  // a run and every fourth fills a half
  function automatic void send_closing(int tile, int count);
    int x, y;
    x = tile % SCREEN_COLS;
    y = tile / SCREEN_COLS;
    repeat (count) begin
      traffic.index = (traffic.index + 27'd1) & INDEX_MASK;
      send(traffic.tile(x, y));
    end
  endfunction

  // Rounds of new runs over the tiles until each has three closed entries
  // and an open run, then one round of half fills, for each half in turn.
  // The position in the stream of each round of fills is returned.
  function automatic void send_fill_rounds(int tiles[$], ref int fill_words[$]);
    int sent;
    sent = 0;
    fill_words.delete();
    for (int half = 0; half < 2; half++) begin
      repeat ((half == 0) ? 4 : 3)
        foreach (tiles[i])
          list_new_run(tiles[i]);
      sent += tiles.size() * ((half == 0) ? 4 : 3);
      fill_words.push_back(sent);
      foreach (tiles[i]) begin
        if (!list_completes(tiles[i]))
          fail($sformatf("bench: tile %0d does not complete a half", tiles[i]));
        list_new_run(tiles[i]);
      end
      sent += tiles.size();
    end
  endfunction

  // The lower of the input's rate and the table's append rate over count
  // logged words from the first given
  function automatic real logged_rate(int first, int count);
    real taken, written;
    taken   = edge_rate(take_edges, first, count);
    written = edge_rate(event_edges, first, count);
    return (taken < written) ? taken : written;
  endfunction

  // Closing appends in one tile of the table with the source always
  // valid. The window opens after a warm-up in which a lower rate would
  // have filled the FIFOs and backed up the input.
  task automatic list_closing_rate(int table_number);
    localparam int WARM_UP = 300;
    localparam int WINDOW  = 400;
    int  tiles[$];
    real rate;

    traffic.skip_percent = 0;
    list_table_tiles(table_number, 1, tiles);
    traffic.new_draw();
    window_cycles = 0;
    window_prims  = 0;
    for (int cycle = 0; cycle < WARM_UP + WINDOW; cycle++) begin
      if (cycle == WARM_UP)
        window_open = 1'b1;
      if (send_queue.size() < 4)
        send_closing(tiles[0], 4);
      core_tick();
    end
    window_open = 1'b0;
    rate = real'(window_prims) / real'(window_cycles);

    $display("closing appends in tile (%0d, %0d): %0d words in %0d cycles",
             tiles[0] % SCREEN_COLS, tiles[0] / SCREEN_COLS, window_prims, window_cycles);
    $display("FIGURE closing_prims_per_cycle %0.4f", rate);
    if (window_prims < window_cycles)
      fail($sformatf("closing appends in one tile taken at %0.4f per cycle, one expected", rate));
    drop_unoffered();
    send_flush();
    wait_idle();
    traffic.skip_percent = 8;
  endtask

  // Tiles of one table get three closed entries and an open run, and once
  // the table is idle they complete their halves on consecutive words,
  // first halves and then second halves. Each round of fills must be
  // taken and written at one word per cycle.
  task automatic list_fill_rate(int table_number);
    localparam int TILES = 48;
    int  tiles[$];
    real rate, lowest;

    traffic.skip_percent = 0;
    list_clear();
    list_table_tiles(table_number, TILES, tiles);
    lowest = 2.0;
    for (int half = 0; half < 2; half++) begin
      repeat ((half == 0) ? 4 : 3)
        foreach (tiles[i])
          list_new_run(tiles[i]);
      wait_idle();

      log_start(table_number);
      foreach (tiles[i])
        list_new_run(tiles[i]);
      wait_idle();
      logging = 1'b0;
      expect_back_to_back($sformatf("fills of half %0d in %0d tiles", half, TILES), TILES);
      if (event_edges.size() != TILES)
        fail($sformatf("fills of half %0d: %0d appends logged, %0d expected", half, event_edges.size(), TILES));
      rate = logged_rate(0, TILES);
      $display("fills of half %0d in %0d tiles of table %0d: %0d words over %0d edges, %0d appends over %0d edges",
               half, TILES, table_number, take_edges.size(), edge_span(take_edges),
               event_edges.size(), edge_span(event_edges));
      if (rate < lowest)
        lowest = rate;
    end

    $display("FIGURE fill_prims_per_cycle %0.4f", lowest);
    if (lowest < 1.0)
      fail($sformatf("half fills in different tiles taken at %0.4f per cycle, one expected", lowest));
    send_flush();
    wait_idle();
    traffic.skip_percent = 8;
  endtask

  // Every row of one table gets three closed entries and an open run, and
  // all 128 rows then complete their first halves on consecutive words,
  // and after three more runs their second halves. The words go in as one
  // stream, which must be taken on consecutive edges.
  task automatic list_fill_wave(int table_number);
    int  tiles[$];
    int  fill_words[$];
    int  words;
    real rate, lowest;

    traffic.skip_percent = 0;
    list_clear();
    list_table_tiles(table_number, 128, tiles);
    if (tiles.size() != 128)
      fail($sformatf("bench: table %0d has %0d tiles", table_number, tiles.size()));
    log_start(table_number);
    send_fill_rounds(tiles, fill_words);
    words = send_queue.size();
    wait_idle();
    logging = 1'b0;
    expect_back_to_back("fill wave over 128 rows", words);
    if (event_edges.size() != words)
      fail($sformatf("fill wave: %0d appends logged, %0d expected", event_edges.size(), words));

    lowest = 2.0;
    foreach (fill_words[half]) begin
      rate = logged_rate(fill_words[half], tiles.size());
      $display("fill wave of half %0d over 128 rows of table %0d: %0.4f per cycle", half, table_number, rate);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE wave_prims_per_cycle %0.4f", lowest);
    if (lowest < 1.0)
      fail($sformatf("fill wave taken at %0.4f per cycle, one expected", lowest));
    send_flush();
    wait_idle();
    traffic.skip_percent = 8;
  endtask

  // Waits for the input to back up with chunk_ready low, then checks that
  // it stays backed up and that the table writes nothing more, because its
  // reads wait for places that no chunk leaves. The writer is then
  // released.
  task automatic list_hold_and_release(string what, int table_number);
    localparam int HOLD = 200;
    longint first, written;
    int     cycle;

    first = events[table_number];
    for (cycle = 0; cycle < 4000 && ready_low_run < 20; cycle++)
      core_tick();
    if (ready_low_run < 20)
      fail($sformatf("%s: the input did not back up with chunk_ready low", what));
    else begin
      written = events[table_number];
      core_cycles(HOLD);
      if (ready_low_run < HOLD + 20)
        fail($sformatf("%s: prim_ready rose with chunk_ready low (%0d cycles low)", what, ready_low_run));
      if (events[table_number] != written)
        fail($sformatf("%s: table %0d wrote %0d appends after the input had backed up", what, table_number,
                       events[table_number] - written));
      if (!chunk_waiting)
        fail($sformatf("bench: %s: no chunk waiting at the port with chunk_ready low", what));
      $display("%s with chunk_ready low: input backed up after %0d cycles, %0d appends written in table %0d",
               what, cycle, written - first, table_number);
    end
    ready_mode = READY_ALWAYS;
    wait_sent();
  endtask

  // The three streams above with chunk_ready held low from their start,
  // over the rows that the streams used in earlier frames, so that stale
  // entries lie in every list SRAM that they read.
  task automatic list_streams_stalled(int table_number);
    int tiles[$];
    int fill_words[$];

    traffic.skip_percent = 0;
    for (int stream = 0; stream < 3; stream++) begin
      list_clear();
      ready_mode = READY_NEVER;
      case (stream)
        0: begin
          list_table_tiles(table_number, 1, tiles);
          traffic.new_draw();
          send_closing(tiles[0], 200);
          list_hold_and_release("closing appends in one tile", table_number);
        end
        1: begin
          list_table_tiles(table_number, 48, tiles);
          send_fill_rounds(tiles, fill_words);
          list_hold_and_release("half fills in 48 tiles", table_number);
        end
        default: begin
          list_table_tiles(table_number, 128, tiles);
          send_fill_rounds(tiles, fill_words);
          list_hold_and_release("fill wave over 128 rows", table_number);
        end
      endcase
      send_flush();
      wait_idle();
    end
    traffic.skip_percent = 8;
  endtask

  // ==========================================================================
  // List port and marker cases of the pipeline model
  // ==========================================================================

  function automatic void log_start(int table_number = -1);
    port_log.delete();
    take_edges.delete();
    event_edges.delete();
    log_table = table_number;
    logging   = 1'b1;
  endfunction

  // Single-tile primitives of two draws in turn, each a run of its own
  function automatic void send_alternating(int x, int y, int count, ref entry_t runs[$]);
    bit [15:0] draws[2];
    bit [26:0] next[2];
    for (int d = 0; d < 2; d++) begin
      traffic.new_draw();
      draws[d] = traffic.draw;
      next[d]  = traffic.index;
    end
    for (int k = 0; k < count; k++) begin
      traffic.draw  = draws[k % 2];
      traffic.index = next[k % 2];
      runs.push_back(make_entry(traffic.draw, traffic.index, 1));
      send(traffic.tile(x, y));
      next[k % 2] = traffic.index;
    end
  endfunction

  // Chunks of one tile holding the runs in order, unused places zero
  function automatic void want_chunks(int x, int y, entry_t runs[$], ref transfer_t want[$]);
    logic [255:0] chunk;
    chunk = '0;
    foreach (runs[i]) begin
      chunk[64 * (i % 4) +: 64] = runs[i];
      if (i % 4 == 3 || i == runs.size() - 1) begin
        want.push_back('{chunk, 11'(tile_of(x, y)), 1'b0});
        chunk = '0;
      end
    end
  endfunction

  function automatic void want_marker(ref transfer_t want[$]);
    want.push_back('{256'b0, 11'b0, 1'b1});
  endfunction

  function automatic string transfer_text(transfer_t transfer);
    if (transfer.last === 1'b1)
      return "chunk_last";
    if ($isunknown(transfer.data) || $isunknown(transfer.tile))
      return $sformatf("tile %h with unknown bits %h", transfer.tile, transfer.data);
    return $sformatf("tile (%0d, %0d):%s", transfer.tile % SCREEN_COLS, transfer.tile / SCREEN_COLS,
                     chunk_text(transfer.data));
  endfunction

  function automatic bit same_transfer(transfer_t got, transfer_t want);
    return got.data === want.data && got.tile === want.tile && got.last === want.last;
  endfunction

  // The logged transfers are the wanted ones, in order
  function automatic void expect_log(string what, transfer_t want[$]);
    logging = 1'b0;
    if (port_log.size() != want.size())
      fail($sformatf("%s: %0d transfers at the chunk port, %0d expected", what, port_log.size(), want.size()));
    for (int i = 0; i < port_log.size() && i < want.size(); i++)
      if (!same_transfer(port_log[i], want[i])) begin
        fail($sformatf("%s: transfer %0d\n  got : %s\n  want: %s", what, i,
                       transfer_text(port_log[i]), transfer_text(want[i])));
        return;
      end
  endfunction

  // The logged words were taken on consecutive edges. One failure names
  // the first gap, so that a long stream does not use up the error limit.
  function automatic void expect_back_to_back(string what, int count);
    if (take_edges.size() != count) begin
      fail($sformatf("%s: %0d words taken, %0d expected", what, take_edges.size(), count));
      return;
    end
    foreach (take_edges[k])
      if (take_edges[k] != take_edges[0] + k) begin
        fail($sformatf("%s: word %0d taken %0d edges after the first, not on consecutive edges (%0d words over %0d edges)",
                       what, k, take_edges[k] - take_edges[0], count, take_edges[count - 1] - take_edges[0] + 1));
        return;
      end
  endfunction

  function automatic longint edge_span(longint edges[$]);
    return (edges.size() == 0) ? 0 : edges[edges.size() - 1] - edges[0] + 1;
  endfunction

  // Entries per cycle over count logged edges from the first given
  function automatic real edge_rate(longint edges[$], int first, int count);
    if (count <= 0 || first + count > edges.size())
      return 0.0;
    return real'(count) / real'(edges[first + count - 1] - edges[first] + 1);
  endfunction

  // Ten runs closed in tile (0, 0) on consecutive edges: the read of each
  // full half is made before the tile writes into that half again.
  task automatic list_reads_behind_closes();
    entry_t    runs[$];
    transfer_t want[$];

    traffic.skip_percent = 0;
    log_start();
    send_alternating(0, 0, 10, runs);
    send_flush();
    wait_idle();
    expect_back_to_back("ten closing runs", 11);
    want_chunks(0, 0, runs, want);
    want_marker(want);
    expect_log("ten closing runs", want);
    traffic.skip_percent = 8;
  endtask

  // Runs of tile (0, 0) closed by the sweep right behind the last append
  task automatic list_read_beside_write();
    entry_t    runs[$];
    transfer_t want[$];

    traffic.skip_percent = 0;
    for (int count = 1; count <= 4; count += 3) begin
      runs.delete();
      want.delete();
      log_start();
      send_alternating(0, 0, count, runs);
      send_flush();
      wait_idle();
      expect_back_to_back($sformatf("%0d runs and the flush", count), count + 1);
      want_chunks(0, 0, runs, want);
      want_marker(want);
      expect_log($sformatf("%0d runs and the flush", count), want);
    end
    traffic.skip_percent = 8;
  endtask

  // Tile (4, 0), then tile (0, 0) of the same table, behind a stalled
  // writer. Both chunks come before the marker, in either order.
  task automatic list_read_order();
    entry_t    first_runs[$];
    entry_t    second_runs[$];
    transfer_t want[$];

    traffic.skip_percent = 0;
    log_start();
    ready_mode = READY_NEVER;
    send_alternating(4, 0, 1, first_runs);
    send_alternating(0, 0, 1, second_runs);
    send_flush();
    wait_sent();
    core_cycles(10);
    ready_mode = READY_ALWAYS;
    wait_idle();
    expect_back_to_back("tiles (4, 0) and (0, 0)", 3);
    want_chunks(0, 0, second_runs, want);
    want_chunks(4, 0, first_runs, want);
    logging = 1'b0;
    if (port_log.size() != 3)
      fail($sformatf("tiles (4, 0) and (0, 0): %0d transfers at the chunk port, 3 expected", port_log.size()));
    else begin
      if (!(same_transfer(port_log[0], want[0]) && same_transfer(port_log[1], want[1]))
          && !(same_transfer(port_log[0], want[1]) && same_transfer(port_log[1], want[0])))
        fail($sformatf("tiles (4, 0) and (0, 0): chunks\n  got : %s\n        %s\n  want: %s\n        %s",
                       transfer_text(port_log[0]), transfer_text(port_log[1]),
                       transfer_text(want[0]), transfer_text(want[1])));
      if (port_log[2].last !== 1'b1)
        fail($sformatf("tiles (4, 0) and (0, 0): %s where chunk_last was expected", transfer_text(port_log[2])));
    end
    traffic.skip_percent = 8;
  endtask

  // After a core reset, tile (4, 0) sends one run, then five runs, then one
  // run over the stale places of the five.
  task automatic list_masked_places();
    entry_t    runs[$];
    transfer_t want[$];

    traffic.skip_percent = 0;
    core_reset(random_phase(), CORE_RESET_MIN);
    wait_core_ready(core_release_ns);
    log_start();
    for (int frame = 0; frame < 3; frame++) begin
      runs.delete();
      send_alternating(4, 0, (frame == 1) ? 5 : 1, runs);
      send_flush();
      want_chunks(4, 0, runs, want);
      want_marker(want);
    end
    wait_idle();
    foreach (port_log[i])
      if ($isunknown(port_log[i].data) || $isunknown(port_log[i].tile) || $isunknown(port_log[i].last))
        fail($sformatf("transfer %0d after the core reset: %s", i, transfer_text(port_log[i])));
    expect_log("places above the runs after a core reset", want);
    traffic.skip_percent = 8;
  endtask

  // Tile (60, 28) is row 127 of table 0 of bank 0, the bank's last swept
  // row, and its chunk must come before the marker.
  task automatic list_marker_after_reads();
    entry_t    runs[$];
    transfer_t want[$];

    if (model.screen_width != SCREEN_COLS || model.screen_height != SCREEN_ROWS)
      fail("bench: the screen is not 64 x 32 tiles");
    traffic.skip_percent = 0;
    log_start();
    send_alternating(60, 28, 1, runs);
    send_flush();
    wait_idle();
    expect_back_to_back("tile (60, 28)", 2);
    want_chunks(60, 28, runs, want);
    want_marker(want);
    expect_log("tile (60, 28)", want);
    traffic.skip_percent = 8;
  endtask

  // An empty frame and a frame of tiles (0, 0) to (60, 0) in one table
  // behind a stalled writer: both markers and every chunk once, in order.
  // A stall of 60 cycles ends before the empty frame's sweep, a longer one
  // fills the bank's chunk queue.
  task automatic list_room_for_sent_chunks(int stall_cycles, bit backed_up);
    entry_t    runs[$];
    transfer_t want[$];

    traffic.skip_percent = 0;
    log_start();
    ready_mode = READY_NEVER;
    send_flush();
    want_marker(want);
    send_alternating(0, 0, 5, runs);
    want_chunks(0, 0, runs, want);
    for (int x = 4; x < SCREEN_COLS; x += 4) begin
      runs.delete();
      send_alternating(x, 0, 1, runs);
      want_chunks(x, 0, runs, want);
    end
    send_flush();
    want_marker(want);
    wait_sent(2000);
    core_cycles(stall_cycles);
    if (backed_up && !chunk_waiting)
      fail("bench: no chunk waiting at the port with chunk_ready low");
    ready_mode = READY_ALWAYS;
    wait_idle();
    expect_log("tiles (0, 0) to (60, 0) behind an empty frame", want);
    traffic.skip_percent = 8;
  endtask

  task automatic test_review();
    int list_table;

    start_up(1'b0);
    review_fewer_ones();
    review_same_row();
    review_marker_order_banks();
    review_marker_order_tables(READY_ALWAYS);
    review_marker_order_tables(READY_RANDOM);
    review_screen_in_fifo();
    list_back_to_back(READY_ALWAYS);
    list_back_to_back(READY_EVERY);
    list_back_to_back(READY_RANDOM);
    list_stalled_completions();
    list_stale_rows();
    list_halves_waiting();
    list_fill_latency();
    // Fills and the wave run in both tables of bank 0, the partition that
    // the sign-off command mutates, and the other streams in a random table.
    list_table = test_rng.below(TABLE_COUNT);
    list_closing_rate(list_table);
    list_fill_rate(1);
    list_fill_wave(0);
    list_streams_stalled(list_table);
    list_reads_behind_closes();
    list_read_beside_write();
    list_read_order();
    list_marker_after_reads();
    list_room_for_sent_chunks(60, 1'b0);
    list_room_for_sent_chunks(300, 1'b1);
    list_masked_places();
    status_settle();
    expect_status(1'b0, 1'b1, out_frame, "STATUS after the review cases");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void random_frame(int count, int width, int height, ref word_t words[$]);
    for (int i = 0; i < count; i++)
      words.push_back(traffic.any(width, height));
  endfunction

  task automatic send_random(int count);
    word_t words[$];
    random_frame(count, model.screen_width, model.screen_height, words);
    foreach (words[i])
      send(words[i]);
  endtask

  // Core reset alone with the writer stalled. The clearing must send
  // nothing, prim_ready must rise regardless, and the programmed size must
  // stay in force.
  task automatic resets_core_alone();
    status_t status;

    set_screen(40, 20);
    ready_mode = READY_NEVER;
    for (int i = 0; i < 60; i++) begin
      traffic.new_draw();
      send(traffic.box(0, 7, 0, 3));
    end
    core_cycles(test_rng.range(150, 300));
    if (!chunk_waiting)
      fail("bench: no chunk was waiting when the core reset came");

    traffic.new_draw();
    restart_words.push_back(traffic.box(36, 63, 16, 31));
    core_reset(random_phase(), CORE_RESET_MIN);
    wait_core_ready(core_release_ns);
    core_cycles(50);
    send(traffic.box(0, 63, 18, 18));
    send_random(60);
    send_flush();
    core_cycles(100);
    ready_mode    = READY_RANDOM;
    ready_percent = 60;
    wait_idle();
    ready_mode = READY_ALWAYS;
    status_settle();
    read_status(status);
    if (status.busy || !status.core_ready || status.core_reset || status.frames != 1)
      fail($sformatf("STATUS after a core reset reads %08h", status));
    expect_register(ADDR_SCREEN, screen_word(40, 20), "SCREEN kept over a core reset");
  endtask

  // Core reset alone with the fabric clock at 10 MHz, so that the
  // configuration replay ends long after the clearing sweep. prim_ready must
  // wait for it, and the first frame must use the programmed size.
  task automatic resets_core_slow_fabric();
    real normal_ns;

    set_screen(28, 12);
    traffic.new_draw();
    restart_words.push_back(traffic.box(20, 63, 8, 31));
    restart_words.push_back(traffic.box(0, 63, 11, 11));
    restart_words.push_back(traffic.box(27, 27, 0, 31));
    random_frame(20, SCREEN_COLS, SCREEN_ROWS, restart_words);
    restart_words.push_back(traffic.flush());

    normal_ns        = fabric_period_ns;
    fabric_period_ns = FABRIC_SLOW_NS;
    core_reset(random_phase(), CORE_RESET_MIN);
    wait_core_ready(core_release_ns);
    fabric_period_ns = normal_ns;

    traffic.new_draw();
    send(traffic.box(24, 40, 4, 20));
    send_random(30);
    send_flush();
    wait_idle();
    expect_register(ADDR_SCREEN, screen_word(28, 12), "SCREEN kept over a core reset with a slow fabric clock");
  endtask

  // Core reset at the given phase of a primitive transfer
  task automatic resets_core_phase(real phase_ns);
    bit [31:0] data;
    source_gap    = test_rng.chance(50) ? 0 : 20;
    ready_mode    = READY_RANDOM;
    ready_percent = test_rng.range(30, 90);
    send_random(400);
    core_cycles(test_rng.range(40, 120));
    random_frame(20, model.screen_width, model.screen_height, restart_words);
    restart_words.push_back(traffic.flush());
    core_reset(phase_ns, CORE_RESET_MIN, random_phase());
    wait_core_ready(core_release_ns);
    send_random(30);
    send_flush();
    wait_idle();
    expect_stalls($sformatf("STALLS after a core reset %0.3f ns after an edge", phase_ns), data);
    source_gap = 0;
    ready_mode = READY_ALWAYS;
  endtask

  // Core reset of the minimum length with a word offered and prim_ready
  // high at every edge up to the reset. One-tile words keep prim_ready high.
  // From the first edge at which the core is held in reset (the third after
  // the fall) to the release no word may be taken; the word offered at that
  // edge stays offered and must be the first one taken after the release.
  task automatic resets_core_offered(real phase_ns);
    int cycle;
    source_gap = 0;
    ready_mode = READY_ALWAYS;
    for (int i = 0; i < 200; i++)
      send(traffic.tile(test_rng.below(model.screen_width), test_rng.below(model.screen_height)));
    for (cycle = 0; cycle < 1000 && !(prim_ready === 1'b1 && offering); cycle++)
      core_tick();
    core_cycles(test_rng.range(2, 20));
    offer_check = 1'b1;
    core_reset(phase_ns, CORE_RESET_MIN, random_phase(), 1'b1);
    wait_core_ready(core_release_ns);
    for (cycle = 0; cycle < 100 && offer_pending; cycle++)
      core_tick();
    if (offer_pending)
      fail($sformatf("the word offered when the core reset %0.3f ns after an edge took effect was not taken after the release",
                     phase_ns));
    offer_check   = 1'b0;
    offer_pending = 1'b0;
    send_flush();
    wait_idle();
  endtask

  // Fabric reset alone in mid-traffic, with accesses right after it
  task automatic resets_fabric_alone();
    bit [31:0] data;
    status_t   status;
    int        frames_before;

    set_screen(24, 12);
    source_gap = 30;
    send_random(200);
    core_cycles(60);
    fabric_reset(FABRIC_RESET_MIN, 1'b0);
    ahb_write_read(ADDR_SCREEN, screen_word(48, 28), ADDR_SCREEN, data);
    if (data !== screen_word(48, 28))
      fail($sformatf("SCREEN written in the first cycle after the fabric reset reads %08h", data));
    wait_sent();
    send_flush();
    wait_sent();
    wait_config_done();
    model.set_screen(48, 28);
    send_random(120);
    send_flush();
    wait_idle();

    // Binning keeps the size the core last received
    fabric_reset(FABRIC_RESET_MIN, 1'b0);
    reg_read(ADDR_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after the fabric reset gives %08h", data));
    reg_read(ADDR_STALLS, data);
    expect_register(ADDR_SCREEN, SCREEN_RESET, "SCREEN after a fabric reset");
    frames_before = out_frame;
    send_random(120);
    send_flush();
    wait_idle();
    source_gap = 0;
    status_settle();
    read_status(status);
    if (status.busy || !status.core_ready || status.core_reset || status.frames != 16'(out_frame))
      fail($sformatf("STATUS after a fabric reset and %0d more frames reads %08h, %0d frames expected",
                     out_frame - frames_before, status, out_frame));
  endtask

  // Fabric reset some cycles after a SCREEN write, after which the core may
  // use either size
  task automatic resets_fabric_in_transfer(int delay);
    status_t status;
    set_screen(32, 8);
    reg_write(ADDR_SCREEN, screen_word(8, 16));
    fabric_cycles(delay);
    fabric_reset(FABRIC_RESET_MIN);
    expect_register(ADDR_SCREEN, SCREEN_RESET, $sformatf("SCREEN after a fabric reset %0d cycles into a write", delay));
    fabric_cycles(12);
    read_status(status);
    if (status.busy)
      fail("CFG_BUSY high after a fabric reset");

    probe_model = new();
    probe_model.reset(8, 16);
    probe_frame = model.frames_flushed;
    send(traffic.tile(1, 1));
    send(traffic.tile(20, 2));
    send(traffic.tile(4, 10));
    send_flush();
    wait_idle();
  endtask

  // Fabric reset some cycles after a marker, while FRAMES crosses
  task automatic resets_fabric_in_status(int delay);
    status_t status;
    int      markers;
    markers = out_frame;
    send_flush();
    while (out_frame == markers)
      core_tick();
    fabric_cycles(delay);
    fabric_reset(FABRIC_RESET_MIN);
    send_flush();
    wait_idle();
    status_settle();
    read_status(status);
    if (status.busy || !status.core_ready || status.core_reset || status.frames != 16'(out_frame))
      fail($sformatf("STATUS after a fabric reset %0d cycles after a marker reads %08h, %0d frames expected",
                     delay, status, out_frame));
  endtask

  // Core reset some cycles after a SCREEN write, after which the core takes
  // the register value
  task automatic resets_core_in_transfer(int delay);
    set_screen(32, 8);
    reg_write(ADDR_SCREEN, screen_word(8, 16));
    core_cycles(delay);
    core_reset(random_phase(), CORE_RESET_MIN);
    wait_core_ready(core_release_ns);
    send(traffic.tile(1, 1));
    send(traffic.tile(20, 2));
    send(traffic.tile(4, 10));
    send(traffic.box(0, 63, 7, 9));
    send_flush();
    wait_idle();
    wait_config_done(30);
  endtask

  // Long core reset with register accesses inside it
  task automatic resets_core_long();
    status_t   status;
    bit [31:0] data;
    send_random(100);
    fork
      core_reset(random_phase(), 120);
      begin
        core_cycles(60);
        read_status(status);
        if (!status.core_reset || status.core_ready)
          fail($sformatf("STATUS inside a core reset reads %08h", status));
        reg_read(ADDR_STALLS, data);
        reg_write(ADDR_SCREEN, screen_word(20, 30));
        expect_register(ADDR_SCREEN, screen_word(20, 30), "SCREEN written during a core reset");
      end
    join
    wait_core_ready(core_release_ns);
    status_settle();
    expect_status(1'b0, 1'b1, 0, "STATUS after a long core reset");
    send(traffic.box(0, 63, 0, 31));
    send_random(60);
    send_flush();
    wait_idle();
  endtask

  // Both resets, overlapping in the given way, after which the reset value
  // of SCREEN is in force
  task automatic resets_both(int arrangement);
    real later_ns;
    set_screen(24, 12);
    send_random(150);
    core_cycles(test_rng.range(20, 80));
    case (arrangement)
      0: fork
           core_reset(random_phase(), CORE_RESET_MIN);
           fabric_reset(FABRIC_RESET_MIN);
         join
      1: fork
           core_reset(random_phase(), CORE_RESET_MIN);
           begin core_cycles(5); fabric_reset(FABRIC_RESET_MIN); end
         join
      2: fork
           core_reset(random_phase(), CORE_RESET_MIN);
           begin core_cycles(10); fabric_reset(FABRIC_RESET_MIN); end
         join
      default: fork
           fabric_reset(FABRIC_RESET_MIN + 2);
           begin fabric_cycles(1); core_reset(random_phase(), CORE_RESET_MIN); end
         join
    endcase
    later_ns = $realtime;
    model.set_screen_word(reg_screen);
    wait_core_ready(later_ns > core_release_ns ? later_ns : core_release_ns);
    expect_screen("SCREEN after both resets");
    send(traffic.box(0, 63, 0, 31));
    send_random(40);
    send_flush();
    wait_idle();
  endtask

  task automatic test_resets();
    real phases[$];

    start_up(1'b1);
    send_random(150);
    send_flush();
    wait_idle();

    resets_core_alone();
    resets_core_slow_fabric();

    phases.push_back(0.001);
    phases.push_back(0.1 * core_period_ns);
    phases.push_back(0.25 * core_period_ns);
    phases.push_back(0.5 * core_period_ns);
    phases.push_back(0.75 * core_period_ns);
    phases.push_back(core_period_ns - 0.3);
    phases.push_back(core_period_ns - 0.001);
    foreach (phases[i])
      resets_core_phase(phases[i]);
    resets_core_phase(random_phase());
    foreach (phases[i])
      resets_core_offered(phases[i]);
    resets_core_offered(random_phase());

    resets_fabric_alone();
    for (int delay = 0; delay < 12; delay++)
      resets_fabric_in_transfer(delay);
    for (int delay = 0; delay < 10; delay++)
      resets_fabric_in_status(delay);
    for (int delay = 0; delay < 24; delay += 2)
      resets_core_in_transfer(delay + seed % 2);
    resets_core_long();
    for (int arrangement = 0; arrangement < 4; arrangement++)
      resets_both(arrangement);
  endtask

  // ==========================================================================
  // Mutant cases
  // ==========================================================================

  // When both tables of a bank ask for a half read, the table that made the
  // bank's last read goes first. The partner bank in the same column fills
  // the merge chain while the writer is stalled, so the tested bank's chunk
  // queue takes exactly three reads, all of the holder table. The holder
  // then has two more reads waiting and the other table two, and once the
  // writer is ready all five chunks of the holder must leave first.
  task automatic turn_keeps(int tested_row, int holder);
    int        filler_tiles [BANKS][$];
    int        holder_tiles [BANKS][$];
    int        other_tiles  [BANKS][$];
    int        order        [BANKS][$];
    int        picks        [$];
    int        want         [$];
    bit        seen         [int];
    string     got_text;
    string     want_text;

    core_reset(random_phase(), CORE_RESET_MIN);
    wait_core_ready(core_release_ns);
    traffic.skip_percent = 0;
    list_clear();
    ready_mode = READY_NEVER;

    for (int bank = 0; bank < BANKS; bank++)
      if (bank / 4 == tested_row) begin
        list_table_tiles(2 * (bank ^ 4), 16, picks);
        filler_tiles[bank] = picks;
        list_table_tiles(2 * bank + holder, 5, picks);
        holder_tiles[bank] = picks;
        list_table_tiles(2 * bank + 1 - holder, 2, picks);
        other_tiles[bank] = picks;
      end

    // Three closed entries and an open run in every tile
    for (int run = 0; run < 4; run++)
      for (int bank = 0; bank < BANKS; bank++) begin
        foreach (filler_tiles[bank][i])
          list_new_run(filler_tiles[bank][i]);
        foreach (holder_tiles[bank][i])
          list_new_run(holder_tiles[bank][i]);
        foreach (other_tiles[bank][i])
          list_new_run(other_tiles[bank][i]);
      end

    // Half fills, partners first
    for (int i = 0; i < 16; i++)
      for (int bank = 0; bank < BANKS; bank++)
        if (filler_tiles[bank].size() != 0)
          list_new_run(filler_tiles[bank][i]);
    for (int i = 0; i < 5; i++)
      for (int bank = 0; bank < BANKS; bank++)
        if (holder_tiles[bank].size() != 0)
          list_new_run(holder_tiles[bank][i]);
    for (int i = 0; i < 2; i++)
      for (int bank = 0; bank < BANKS; bank++)
        if (other_tiles[bank].size() != 0)
          list_new_run(other_tiles[bank][i]);
    send_flush();
    wait_sent();
    core_cycles(60);

    log_start();
    ready_mode = READY_ALWAYS;
    wait_idle();
    logging = 1'b0;
    traffic.skip_percent = 8;

    // First chunk of each tile, which holds its full half
    foreach (port_log[k]) begin
      int tile;
      if (port_log[k].last || seen.exists(int'(port_log[k].tile)))
        continue;
      tile = int'(port_log[k].tile);
      seen[tile] = 1'b1;
      order[table_of_tile(tile) / 2].push_back(tile);
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank / 4 != tested_row)
        continue;
      want = {holder_tiles[bank], other_tiles[bank]};
      got_text  = "";
      want_text = "";
      foreach (order[bank][k])
        got_text = {got_text, $sformatf(" %0d", table_of_tile(order[bank][k]) % 2)};
      foreach (want[k])
        want_text = {want_text, $sformatf(" %0d", table_of_tile(want[k]) % 2)};
      if (order[bank] != want)
        fail($sformatf("bank %0d, table %0d with the last read: full halves of tables%s, expected%s",
                       bank, holder, got_text, want_text));
    end
  endtask

  task automatic mutant_cases();
    for (int tested_row = 0; tested_row < 2; tested_row++)
      for (int holder = 0; holder < 2; holder++)
        turn_keeps(tested_row, holder);
  endtask

  // ==========================================================================
  // Flushes
  // ==========================================================================

  // Both tables of every bank close runs in the same cycles while
  // chunk_ready toggles, so that each chunk queue is offered two chunks
  // with one place free.
  task automatic flush_queue_contest();
    for (int pass = 0; pass < 4; pass++) begin
      case (pass)
        0:       begin ready_mode = READY_EVERY;  ready_period  = 2;  end
        1:       begin ready_mode = READY_EVERY;  ready_period  = 3;  end
        2:       begin ready_mode = READY_RANDOM; ready_percent = 50; end
        default: begin ready_mode = READY_RANDOM; ready_percent = 70; end
      endcase
      for (int run = 0; run < 10; run++) begin
        traffic.new_draw();
        send(traffic.box(0, 63, 4 * pass, 4 * pass + 3));
      end
      send_flush();
      wait_idle();
    end
    ready_mode = READY_ALWAYS;
  endtask

  // Frame N has one new run in each of the 256 tiles of bank 4, whose sweep
  // then sends 256 chunks, while bank 0 has none and ends its sweep after
  // its 128 rows. Merge stage 0 takes bank 0's marker and then nothing more
  // from bank 0 until bank 4's marker, so the chunks of frame N+1 that bank
  // 0 makes stay in its own queue. One tile of bank 0 table 0 closes a new
  // run with every word of frame N+1, so word 4k + 1 fills half k. The
  // reads of halves 1 to 3 take the queue's three places. The read of half
  // 4 (word 17) then waits, the two words issued behind it (18 and 19) are
  // still written, and the issue holds from the first cycle in which the
  // read waits. Table 0 of bank 0 therefore writes exactly 19 appends
  // before bank 4's marker. With chunk_ready high in one cycle of four,
  // half of bank 4's chunks reach the port 512 cycles or more after the
  // flush, while bank 0 is done with its sweep and its appends well before
  // that.
  task automatic flush_queue_depth();
    localparam int QUEUE_PLACES = 3;
    localparam int WAITING_FILL = 4 * (QUEUE_PLACES + 1) + 1;
    localparam int WRITTEN      = WAITING_FILL + 2;
    longint first_events, first_chunks;
    int     limit, x, y;

    for (int row = 1; row < SCREEN_ROWS; row += 2)
      for (int column = 0; column < SCREEN_COLS; column += 4)
        send_new_run(column, row);
    wait_sent();

    x = 4 * test_rng.below(16);
    y = 4 * test_rng.below(8);
    ready_mode   = READY_EVERY;
    ready_period = 4;
    first_events = events[0];
    first_chunks = chunks_seen;
    send_flush();
    for (int run = 0; run < 24; run++)
      send_new_run(x, y);

    for (limit = 0; limit < 4000 && chunks_seen - first_chunks < 128; limit++)
      core_tick();
    if (chunks_seen - first_chunks < 128)
      fail("bench: bank 4's chunks did not reach the port");
    if (events[0] - first_events != WRITTEN)
      fail($sformatf("tile (%0d, %0d) of bank 0 table 0: %0d appends written while merge stage 0 held bank 0, %0d expected from a chunk queue of %0d",
                     x, y, events[0] - first_events, WRITTEN, QUEUE_PLACES));
    ready_mode = READY_ALWAYS;
    wait_idle();
  endtask

  // One table's append FIFO is full and the other 15 are empty when a
  // flush comes, so the flush waits for that table's credits alone, and
  // the banks then return their flush credits at different edges. A second
  // flush and words of the next frames follow while chunks leave one at a
  // time.
  task automatic flush_one_table_full();
    int x, y;

    x = test_rng.below(SCREEN_COLS);
    y = test_rng.below(SCREEN_ROWS);
    ready_mode = READY_NEVER;
    back_up_with(x, y);
    drop_unoffered();
    send_flush();
    for (int i = 0; i < 6; i++) begin
      traffic.new_draw();
      send(traffic.box((x + 4 + 7 * i) % 60, (x + 4 + 7 * i) % 60 + 3, 2 * i, 2 * i + 3));
    end
    send_new_run(x, y);
    send_flush();
    send_random(40);
    send_flush();
    core_cycles(100);
    ready_mode = READY_PULSE;
    for (int pulse = 0; pulse < 40; pulse++) begin
      pulses = 1;
      core_cycles(5);
    end
    ready_mode = READY_ALWAYS;
    wait_idle();
  endtask

  task automatic test_flush();
    start_up(1'b0);

    // Frame without primitives right after the reset
    send_flush();
    wait_idle();

    // Back-to-back empty frames under output stall. Flushes are offered
    // until the input backs up, since the number that the unit holds
    // grows with the depth of its input FIFO.
    ready_mode = READY_NEVER;
    for (int cycle = 0; cycle < 600 && ready_low_run < 20; cycle++) begin
      if (send_queue.size() < 4)
        send_flush();
      core_tick();
    end
    if (ready_low_run < 20)
      fail("prim_ready did not fall under a run of flushes with chunk_ready low");
    drop_unoffered();
    core_cycles(200);
    ready_mode = READY_ALWAYS;
    wait_idle(20000);
    status_settle();
    expect_status(1'b0, 1'b1, out_frame, $sformatf("STATUS after %0d empty frames", out_frame));
    $display("flush: %0d empty frames back to back under output stall", out_frame);

    // Flush with every table full and chunk_ready low
    ready_mode = READY_NEVER;
    back_up_with(16, 8, 19, 11);
    drop_unoffered();
    send_flush();
    for (int i = 0; i < 4; i++)
      send_new_run(17, 9);
    core_cycles(200);
    ready_mode = READY_ALWAYS;
    wait_idle();

    // Same under random back-pressure, over the whole screen
    ready_mode    = READY_RANDOM;
    ready_percent = 30;
    for (int i = 0; i < 40; i++) begin
      traffic.new_draw();
      send(traffic.box(4 * (i % 16), 4 * (i % 16) + 3, 4 * (i % 8), 4 * (i % 8) + 3));
    end
    send_flush();
    send_flush();
    send_random(150);
    send_flush();
    wait_idle();

    // Runs across the index wrap and across chunk boundaries
    traffic.skip_percent = 0;
    traffic.draw  = 16'h5A5A;
    traffic.index = 27'h7FF_FFFE;
    for (int i = 0; i < 4; i++)
      send(traffic.tile(9, 9));
    for (int run = 0; run < 9; run++)
      send_new_run(9, 9);
    traffic.skip_percent = 8;

    // Tiles with both halves used at the flush
    ready_mode = READY_BURST;
    for (int run = 0; run < 7; run++) begin
      traffic.new_draw();
      send(traffic.box(30, 33, 14, 17));
    end
    send_flush();
    for (int run = 0; run < 13; run++)
      send_new_run(2, 3);
    send_flush();
    wait_idle();
    ready_mode = READY_ALWAYS;

    flush_queue_contest();
    flush_queue_depth();
    flush_one_table_full();
    mutant_cases();
  endtask

  // ==========================================================================
  // Configuration and status
  // ==========================================================================

  task automatic test_config();
    bit [31:0] data;
    int        sizes[20]   = '{10, 20, 1, 1, 64, 1, 1, 32, 3, 5, 16, 8, 33, 17, 63, 31, 64, 32, 5, 29};
    bit [11:0] unmapped[8] = '{12'h010, 12'h014, 12'h0FC, 12'h100, 12'h104, 12'h404, 12'h804, 12'hFFC};

    start_up(1'b0);

    // Byte, halfword and word writes, other lanes holding junk
    reg_write(ADDR_SCREEN, 32'hA5A5_A52A, 3'd0);
    expect_screen("byte write to WIDTH_M1");
    reg_write(12'h005, 32'h5A5A_075A, 3'd0);
    expect_screen("byte write to HEIGHT_M1");
    reg_write(12'h006, 32'h0000_C3C3, 3'd0);
    reg_write(12'h007, 32'h00FF_FFFF, 3'd0);
    expect_screen("byte writes to reserved bytes");
    reg_write(ADDR_SCREEN, 32'hFFFF_0A11, 3'd1);
    expect_screen("halfword write");
    reg_write(12'h006, 32'h0000_FFFF, 3'd1);
    expect_screen("halfword write to the upper half");
    reg_write(ADDR_SCREEN, screen_word(33, 17), 3'd2);
    expect_screen("word write");
    reg_write(ADDR_SCREEN, screen_word(12, 31), 3'd3);
    expect_screen("doubleword size acting as a word");
    if (reg_screen !== screen_word(12, 31))
      fail("bench: register tracking");

    // Transfers that must do nothing
    ahb_transfer(ahb_request(1'b1, ADDR_SCREEN, screen_word(5, 5), 3'd2, 2'b00), data);
    ahb_transfer(ahb_request(1'b1, ADDR_SCREEN, screen_word(6, 6), 3'd2, 2'b01), data);
    ahb_transfer(ahb_request(1'b1, ADDR_SCREEN, screen_word(7, 7), 3'd2, 2'b10, 1'b0), data);
    ahb_transfer(ahb_request(1'b1, ADDR_SCREEN, screen_word(8, 8), 3'd2, 2'b10, 1'b1, 1'b0), data);
    expect_screen("IDLE, BUSY, unselected and not ready transfers");
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_0007);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_STALLS, 32'hFFFF_FFFF);
    reg_write(12'h00E, 32'h5A5A_A5A5, 3'd1);
    reg_read(ADDR_STALLS, data);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], screen_word(3, 3));
      expect_register(unmapped[i], 32'h0, "unmapped address");
    end
    expect_screen("SCREEN after writes to unmapped addresses");

    // Whole-word reads, SEQ, and a read right behind a write
    ahb_transfer(ahb_request(1'b0, 12'h005, '0, 3'd0), data);
    if (data !== reg_screen)
      fail($sformatf("byte read of SCREEN gives %08h", data));
    ahb_transfer(ahb_request(1'b0, 12'h002, '0, 3'd1), data);
    if (data !== ID_VALUE)
      fail($sformatf("halfword read of ID gives %08h", data));
    ahb_transfer(ahb_request(1'b0, 12'h00F, '0, 3'd0), data);
    ahb_transfer(ahb_request(1'b1, ADDR_SCREEN, screen_word(64, 32), 3'd2, 2'b11), data);
    expect_screen("SEQ write");
    ahb_write_read(ADDR_SCREEN, screen_word(10, 20), ADDR_SCREEN, data);
    if (data !== screen_word(10, 20))
      fail($sformatf("read right after a write gives %08h", data));
    wait_config_done();
    model.set_screen(10, 20);

    // Smaller screens with boxes at and beyond their edges
    for (int i = 0; i < $size(sizes); i += 2) begin
      if (i > 0)
        set_screen(sizes[i], sizes[i + 1]);
      send(traffic.box(0, 63, 0, 31));
      send(traffic.box(sizes[i] - 1, sizes[i] - 1, sizes[i + 1] - 1, sizes[i + 1] - 1));
      send_random(60);
      send_flush();
      wait_sent();
    end
    wait_idle();
    status_settle();
    expect_status(1'b0, 1'b1, out_frame, "STATUS after the screen sizes");
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  // Seeds seed to seed + seeds - 1, each after both resets
  int seeds = 1;

  task automatic test_random();
    int first_seed;
    first_seed = seed;
    start_up(1'b0);
    for (int run_seed = first_seed; run_seed < first_seed + seeds; run_seed++) begin
      if (run_seed != first_seed)
        restart(run_seed);
      random_seed();
    end
  endtask

  task automatic random_seed();
    int frames, width, height;

    frames = 5;
    for (int frame = 0; frame < frames; frame++) begin
      if (test_rng.chance(50)) begin
        width  = test_rng.chance(30) ? SCREEN_COLS : test_rng.range(1, 64);
        height = test_rng.chance(30) ? SCREEN_ROWS : test_rng.range(1, 32);
        set_screen(width, height);
      end
      case (test_rng.below(4))
        0: source_gap = 0;
        1: source_gap = 10;
        2: source_gap = 40;
        default: source_gap = 70;
      endcase
      case (test_rng.below(4))
        0: ready_mode = READY_ALWAYS;
        1: ready_mode = READY_BURST;
        default: begin
          ready_mode    = READY_RANDOM;
          ready_percent = test_rng.range(15, 95);
        end
      endcase
      send_random(test_rng.range(150, 300));
      send_flush();
      if (test_rng.chance(25))
        send_flush();
      wait_sent();
    end
    source_gap = 0;
    ready_mode = READY_ALWAYS;
    wait_idle();
    status_settle();
    expect_status(1'b0, 1'b1, out_frame, $sformatf("STATUS after random traffic at seed %0d", seed));
    $display("random: seed %0d, %0d frames checked", seed, out_frame);
  endtask

  // ==========================================================================
  // Longest run
  // ==========================================================================

  // Sends count words of the same box back to back, then leaves the input
  // idle for a few cycles so that the next append reads its row from the
  // macro instead of the forwarding register.
  task automatic send_run(int count, int x0, int x1, int y0, int y1, int idle);
    for (int i = 0; i < count; i++)
      send(traffic.box(x0, x1, y0, y1));
    wait_sent(4 * count + 1000);
    core_cycles(idle);
  endtask

  // Boxes P (x 20 to 23, y 8 to 11) and Q (y 12 to 15) each hold one tile of
  // every table. Their runs pass a count of 65,535 while the two alternate,
  // so every append reads its state from the macro. P then counts alone up
  // to MAX_COUNT, mostly through the forwarding register, and Q stays open
  // for the flush sweep to read.
  task automatic test_count();
    start_up(1'b0);
    traffic.skip_percent = 0;
    traffic.draw  = 16'hC3A5;
    traffic.index = 27'h7FF_F000;

    // P and Q together
    send_run(65540, 20, 23, 8, 15, 0);

    // P alone, with pauses above 65,535 and at the limit
    send_run(1, 20, 23, 8, 11, 1);
    send_run(1, 20, 23, 8, 11, 2);
    send_run(32768, 20, 23, 8, 11, 3);
    send_run(MAX_COUNT - 98311, 20, 23, 8, 11, 3);
    send_run(1, 20, 23, 8, 11, 3);

    // Full run closed by the next append, then a run of three
    send_run(3, 20, 23, 8, 11, 0);
    traffic.index = 27'h0;
    send(traffic.box(20, 23, 8, 11));
    send_flush();
    wait_idle();
  endtask

  // ==========================================================================
  // Stall counts
  // ==========================================================================

  // Input backed up with words to a random tile
  task automatic stalls_back_up(int low_cycles = 20, bit writer_held = 1'b0);
    int x, y;
    x = test_rng.below(SCREEN_COLS);
    y = test_rng.below(SCREEN_ROWS);
    back_up_with(x, y, -1, -1, low_cycles, writer_held);
  endtask

  // Window edges and STALLS reads of the stall workload. A read is used
  // only where the model held one count over its whole lag, so that the
  // count at the copy's sample point is known without the value read.
  function automatic void window_input_opened();
    real before_ns;
    before_ns       = $realtime - core_period_ns / 2.0;
    window_counting = 1'b1;
    windows_opened++;
    if (window_after_due) begin
      window_after_due = 1'b0;
      fail($sformatf("bench: no STALLS read with a known count between steady windows %0d and %0d",
                     windows_opened - 2, windows_opened - 1));
    end
    window_before = input_read;
    if (!input_read_seen || !stalls.input_over(before_ns, before_ns, window_start_count)) begin
      window_before.read_ns = -1.0;
      fail($sformatf("bench: no STALLS read with a known count before steady window %0d", windows_opened - 1));
    end
  endfunction

  function automatic void window_input_closed();
    real after_ns;
    window_counting = 1'b0;
    window_end_ns   = window_last_ns;
    after_ns        = window_end_ns + core_period_ns / 2.0;
    if (window_before.read_ns < 0.0)
      return;
    if (stalls.input_over(after_ns, after_ns, window_end_count))
      window_after_due = 1'b1;
    else
      fail($sformatf("bench: the model has no count at the last edge of steady window %0d", windows_opened - 1));
  endfunction

  // The first usable read after the window's last edge closes the window.
  // Its lag may reach back into the window, since the count is the same
  // over all of it.
  function automatic void window_input_read(bit [15:0] value, real read_ns);
    bit [15:0] count;
    bit [15:0] register_stalls;
    bit [15:0] port_stalls;
    bit [15:0] inside_stalls;
    if (!stalls.input_over(read_ns - stalls_lag_ns(), read_ns, count))
      return;
    input_read      = '{value, count, read_ns};
    input_read_seen = 1'b1;
    if (!window_after_due || read_ns < window_end_ns)
      return;

    window_after_due = 1'b0;
    register_stalls  = value - window_before.value;
    port_stalls      = count - window_before.count;
    inside_stalls    = window_end_count - window_start_count;
    $display("steady window %0d: INPUT_STALLS %0d at %0.3f ns and %0d at %0.3f ns, %0d stalled cycles between the copies' sample points, %0d inside the window",
             windows_opened - 1, window_before.value, window_before.read_ns, value, read_ns,
             port_stalls, inside_stalls);
    if (register_stalls != port_stalls)
      fail($sformatf("INPUT_STALLS rose by %0d across steady window %0d, over %0d stalled cycles between the copies' sample points",
                     register_stalls, windows_opened - 1, port_stalls));
    window_port_stalls     += inside_stalls;
    window_register_stalls += int'(register_stalls) - int'(port_stalls) + int'(inside_stalls);
    windows_judged++;
  endfunction

  // STALLS read in every fabric cycle until window_reads falls
  task automatic read_stalls_stream();
    longint    tickets[$];
    bit [31:0] data;
    while (window_reads) begin
      tickets.push_back(ahb_post(ahb_request(1'b0, ADDR_STALLS)));
      fabric_tick();
    end
    foreach (tickets[i])
      ahb_wait(tickets[i], data);
  endtask

  // The seed's workload, repeated as the workload run makes it. Every cycle
  // that the source lost must be in INPUT_STALLS, and the count across the
  // steady windows must equal the cycles that they lost.
  task automatic stalls_workload();
    real       rate, tiles;
    bit [31:0] data;
    longint    lost;

    window_reads = 1'b1;
    fork
      begin
        run_workload(rate, tiles);
        window_reads = 1'b0;
      end
      read_stalls_stream();
    join

    lost = window_cycles - window_prims;
    $display("workload at seed %0d: %0d of %0d window cycles took a primitive, %0d cycles lost in the windows and %0d in all",
             seed, window_prims, window_cycles, lost, input_lost);
    $display("FIGURE workload_seed%0d_prims_per_cycle %0.4f", seed, rate);
    $display("FIGURE workload_seed%0d_lost_cycles %0d", seed, lost);
    $display("FIGURE workload_seed%0d_window_input_stalls %0d", seed, window_register_stalls);
    if (window_after_due || windows_opened == 0 || windows_judged != windows_opened)
      fail($sformatf("bench: %0d of %0d steady windows had STALLS reads with known counts on both sides",
                     windows_judged, windows_opened));
    if (window_port_stalls != lost)
      fail($sformatf("%0d cycles inside the steady windows had prim_valid high and prim_ready low, and the windows lost %0d",
                     window_port_stalls, lost));
    if (window_register_stalls != lost)
      fail($sformatf("INPUT_STALLS counted %0d stalled cycles inside the steady windows, which lost %0d",
                     window_register_stalls, lost));
    expect_stalls("STALLS after the workload", data);
    if (data[15:0] != 16'(input_lost))
      fail($sformatf("INPUT_STALLS reads %0d after the workload, which lost %0d cycles with prim_valid high and prim_ready low",
                     data[15:0], input_lost));
  endtask

  // chunk_ready is low from before the frame's first chunk, so that it
  // waits with chunk_valid low first, and rises after exactly the given
  // number of stalled edges.
  task automatic stalls_writer_hold(int cycles);
    entry_t    runs[$];
    bit [31:0] start_read, end_read;
    longint    seen;
    int        x, y;

    expect_stalls("STALLS before a writer hold", start_read);
    seen = stalls.writer_total;
    traffic.skip_percent = 0;
    ready_mode = READY_HOLD;
    hold_left  = cycles;
    core_cycles(test_rng.range(20, 80));
    x = 4 * test_rng.below(16);
    y = 4 * test_rng.below(8);
    send_alternating(x, y, 5, runs);
    send_flush();
    wait_idle();
    if (hold_left != 0)
      fail($sformatf("bench: %0d of %0d stalled cycles left at the end of a writer hold", hold_left, cycles));
    ready_mode = READY_ALWAYS;
    traffic.skip_percent = 8;

    expect_stalls($sformatf("STALLS after a writer hold of %0d cycles", cycles), end_read);
    if (stalls.writer_total - seen != cycles)
      fail($sformatf("bench: the chunk port saw %0d stalled cycles in a hold of %0d", stalls.writer_total - seen, cycles));
    if (16'(end_read[31:16] - start_read[31:16]) != 16'(cycles))
      fail($sformatf("WRITER_STALLS counted %0d over %0d stalled cycles", 16'(end_read[31:16] - start_read[31:16]), cycles));
  endtask

  // The input backs up behind chunk_ready held low, and its waiting word
  // stalls until the writer has been ready for long enough.
  task automatic stalls_input_hold(int extra);
    bit [31:0] start_read, end_read;
    longint    seen;

    expect_stalls("STALLS before an input hold", start_read);
    seen = stalls.input_total;
    ready_mode = READY_NEVER;
    stalls_back_up();
    drop_unoffered();
    core_cycles(extra);
    ready_mode = READY_ALWAYS;
    wait_idle();
    send_flush();
    wait_idle();

    expect_stalls("STALLS after an input hold", end_read);
    if (stalls.input_total - seen < 20 + extra)
      fail($sformatf("bench: the primitive port saw %0d stalled cycles, at least %0d expected",
                     stalls.input_total - seen, 20 + extra));
    if (16'(end_read[15:0] - start_read[15:0]) != 16'(stalls.input_total - seen))
      fail($sformatf("INPUT_STALLS counted %0d over %0d stalled cycles", 16'(end_read[15:0] - start_read[15:0]),
                     stalls.input_total - seen));
    $display("input hold: %0d stalled cycles at the primitive port and %0d at the chunk port",
             16'(end_read[15:0] - start_read[15:0]), 16'(end_read[31:16] - start_read[31:16]));
  endtask

  // STALLS read in every fabric cycle while stream_on is high
  bit          stream_on        = 1'b0;
  bit [31:0]   stream_values[$];
  real         stream_times[$];

  task automatic stream_stalls();
    longint    tickets[$];
    bit [31:0] data;
    real       read_ns;
    stream_values.delete();
    stream_times.delete();
    while (stream_on) begin
      tickets.push_back(ahb_post(ahb_request(1'b0, ADDR_STALLS)));
      fabric_tick();
    end
    foreach (tickets[i]) begin
      ahb_wait_timed(tickets[i], data, read_ns);
      stream_values.push_back(data);
      stream_times.push_back(read_ns);
    end
  endtask

  // Each port held with its valid low. The chunk port has chunk_ready low
  // with no chunk while the source is idle. The primitive port is backed
  // up with no word offered while a chunk waits, so only WRITER_STALLS
  // moves.
  task automatic stalls_idle();
    localparam int IDLE_HOLD = 300;
    bit [31:0] start_read, end_read;
    longint    input_seen, writer_seen, taken;
    int        since_take, low_run, not_held;
    int        x, y;

    expect_stalls("STALLS before the idle ports", start_read);
    ready_mode = READY_NEVER;
    core_cycles(IDLE_HOLD);
    ready_mode = READY_ALWAYS;
    expect_stalls("STALLS after the idle ports", end_read);
    if (end_read !== start_read)
      fail($sformatf("STALLS moved from %s to %s with both valids low", stalls_text(start_read), stalls_text(end_read)));

    // A word is offered only while prim_ready is high, two edges after the
    // last word was taken. prim_ready then cannot fall before the word is
    // taken, so no word is left waiting when the input backs up.
    expect_stalls("STALLS before the input backs up", start_read);
    input_seen  = stalls.input_total;
    writer_seen = stalls.writer_total;
    ready_mode  = READY_NEVER;
    x           = test_rng.below(SCREEN_COLS);
    y           = test_rng.below(SCREEN_ROWS);
    taken       = words_taken;
    since_take  = 0;
    low_run     = 0;
    for (int cycle = 0; low_run < 40; cycle++) begin
      if (cycle > 20000) begin
        fail("bench: the input did not back up with one word at a time");
        break;
      end
      if (words_taken != taken) begin
        taken      = words_taken;
        since_take = 0;
      end else
        since_take++;
      low_run = (prim_ready === 1'b0 && !offering && send_queue.size() == 0) ? low_run + 1 : 0;
      if (send_queue.size() == 0 && since_take >= 2 && prim_ready === 1'b1) begin
        traffic.new_draw();
        send(traffic.tile(x, y));
      end
      core_tick();
    end
    if (!chunk_waiting)
      fail("bench: no chunk waits at the port while the input is backed up");

    // Held with prim_valid low, read in every fabric cycle
    not_held  = 0;
    stream_on = 1'b1;
    fork
      stream_stalls();
      begin
        for (int cycle = 0; cycle < IDLE_HOLD; cycle++) begin
          if (prim_valid || prim_ready !== 1'b0)
            not_held++;
          core_tick();
        end
        stream_on = 1'b0;
      end
    join
    if (not_held != 0)
      fail($sformatf("bench: the primitive port was not held with its valid low in %0d of %0d cycles", not_held, IDLE_HOLD));
    foreach (stream_values[i])
      if (stream_values[i][15:0] != start_read[15:0])
        fail($sformatf("STALLS read at %0.3f ns with the input backed up and no word offered gives INPUT_STALLS %0d, %0d before",
                       stream_times[i], stream_values[i][15:0], start_read[15:0]));

    ready_mode = READY_ALWAYS;
    wait_idle();
    send_flush();
    wait_idle();
    expect_stalls("STALLS after the input was held idle", end_read);
    $display("idle: primitive port held %0d cycles with prim_valid low and prim_ready low, %0d reads, INPUT_STALLS %0d to %0d, WRITER_STALLS %0d to %0d over %0d stalled cycles",
             IDLE_HOLD, stream_values.size(), start_read[15:0], end_read[15:0], start_read[31:16], end_read[31:16],
             stalls.writer_total - writer_seen);
    if (stalls.input_total != input_seen)
      fail($sformatf("bench: %0d stalled cycles at the primitive port with one word at a time", stalls.input_total - input_seen));
    if (stalls.writer_total - writer_seen < IDLE_HOLD)
      fail($sformatf("bench: only %0d stalled cycles at the chunk port while the input was held idle", stalls.writer_total - writer_seen));
    if (end_read[15:0] != start_read[15:0])
      fail($sformatf("INPUT_STALLS moved from %0d to %0d with no word offered", start_read[15:0], end_read[15:0]));
    if (16'(end_read[31:16] - start_read[31:16]) != 16'(stalls.writer_total - writer_seen))
      fail($sformatf("WRITER_STALLS counted %0d over %0d stalled cycles", 16'(end_read[31:16] - start_read[31:16]),
                     stalls.writer_total - writer_seen));
  endtask

  // Watch of the wrap case for each field, index 0 INPUT_STALLS and 1
  // WRITER_STALLS: 0 far from the wrap, 1 close before it, 2 after it
  localparam int  WRAP_BEFORE  = 128;
  localparam int  WRAP_GUARD   = 512;

  int          wrap_state  [2];
  bit [15:0]   wrap_field  [2];
  real         wrap_ns     [2];
  real         wrap_from_ns[2];
  int          wraps       [2];
  real         wrap_spans[$];
  int          wrap_fields[$];
  bit          wrap_stop        = 1'b0;

  function automatic bit [15:0] model_field(int field);
    return (field == 0) ? stalls.input_stalls : stalls.writer_stalls;
  endfunction

  // A field that is close to its wrap or inside the watch around it
  function automatic bit wrap_near();
    for (int f = 0; f < 2; f++)
      if (wrap_state[f] != 0 || model_field(f) >= 16'(65536 - WRAP_GUARD))
        return 1'b1;
    return 1'b0;
  endfunction

  // STALLS read in every fabric cycle from WRAP_BEFORE stalled edges before
  // a field passes 0xFFFF until the lag bound and 10 fabric cycles after it
  task automatic wrap_watch(ref longint tickets[$]);
    bit [15:0] field;
    bit        reading;
    real       after_ns;
    int        stopped;
    after_ns = stalls_lag_ns() + 10.0 * fabric_period_ns;
    stopped  = 0;
    for (int f = 0; f < 2; f++) begin
      wrap_state[f] = 0;
      wrap_field[f] = model_field(f);
      wraps[f]      = 0;
    end
    wrap_spans.delete();
    wrap_fields.delete();
    while (!wrap_stop || wrap_state[0] != 0 || wrap_state[1] != 0) begin
      reading = 1'b0;
      for (int f = 0; f < 2; f++) begin
        field = model_field(f);
        if (wrap_state[f] == 0 && field >= 16'(65536 - WRAP_BEFORE)) begin
          wrap_state[f]   = 1;
          wrap_from_ns[f] = $realtime;
        end
        if (wrap_state[f] == 1 && field < wrap_field[f]) begin
          wrap_state[f] = 2;
          wrap_ns[f]    = $realtime;
        end
        if (wrap_state[f] == 2 && $realtime > wrap_ns[f] + after_ns) begin
          wrap_state[f] = 0;
          wraps[f]++;
          wrap_fields.push_back(f);
          wrap_spans.push_back(wrap_from_ns[f]);
          wrap_spans.push_back(wrap_ns[f]);
          wrap_spans.push_back($realtime);
        end
        wrap_field[f] = field;
        if (wrap_state[f] != 0)
          reading = 1'b1;
      end
      if (reading)
        tickets.push_back(ahb_post(ahb_request(1'b0, ADDR_STALLS)));
      fabric_tick();

      // A field that stops short of its wrap after the hold ends the watch
      if (wrap_stop)
        stopped++;
      if (stopped > 400)
        break;
    end
  endtask

  // Both counts pass 2^16 in one hold, in which a chunk waits and the
  // input is backed up behind it. STALLS is read in every fabric cycle
  // across each wrap, at random intervals while both counts move, and in
  // the first cycle after fabric resets asserted alone, which wait while
  // a field is close to its wrap.
  task automatic stalls_wrap();
    localparam int HOLD = 65536 + 400;
    bit [31:0] start_read, end_read, data;
    longint    input_seen, writer_seen;
    longint    reads_before;
    longint    tickets[$];
    bit [31:0] values[$];
    real       times[$];
    int        limit;

    expect_stalls("STALLS before the wrap", start_read);
    input_seen   = stalls.input_total;
    writer_seen  = stalls.writer_total;
    reads_before = stalls_reads;
    ready_mode = READY_HOLD;
    hold_left  = HOLD;
    wrap_stop  = 1'b0;
    fork
      wrap_watch(tickets);
      begin
        stalls_back_up();
        drop_unoffered();

        // Reads while both counts move
        for (int i = 0; i < 600; i++) begin
          while (wrap_near())
            fabric_tick();
          reg_read(ADDR_STALLS, data);
          fabric_cycles(test_rng.below(4));
        end

        // Fabric resets in mid-count, at the minimum length and longer
        for (int i = 0; i < 8; i++) begin
          fabric_cycles(test_rng.below(7));
          while (wrap_near())
            fabric_tick();
          fabric_reset((i % 2 == 0) ? FABRIC_RESET_MIN : FABRIC_RESET_MIN + test_rng.below(40), 1'b0);
          reg_read(ADDR_STALLS, data);
          reg_read(ADDR_STALLS, data);
        end
        $display("wrap: %0d STALLS reads while both counts moved, largest lag so far %0.3f ns, bound %0.3f ns",
                 stalls_reads - reads_before, stalls_age_max, stalls_lag_ns());

        for (limit = 0; hold_left != 0 && limit < HOLD + 1000; limit++)
          core_tick();
        if (hold_left != 0)
          fail("bench: the wrap hold did not end");
        wrap_stop = 1'b1;
      end
    join

    // The reads around each wrap, in consecutive fabric cycles
    foreach (tickets[i]) begin
      real read_ns;
      ahb_wait_timed(tickets[i], data, read_ns);
      values.push_back(data);
      times.push_back(read_ns);
    end
    foreach (wrap_fields[w]) begin
      int        f, reads, gaps;
      real       first_ns, last_ns, previous_ns;
      bit [15:0] first_value, last_value, previous;
      string     name;
      f     = wrap_fields[w];
      name  = (f == 0) ? "INPUT_STALLS" : "WRITER_STALLS";
      reads = 0;
      gaps  = 0;
      foreach (times[i]) begin
        bit [15:0] value;
        if (times[i] < wrap_spans[3*w] || times[i] > wrap_spans[3*w + 2])
          continue;
        value = (f == 0) ? values[i][15:0] : values[i][31:16];
        if (reads == 0) begin
          first_ns    = times[i];
          first_value = value;
        end else begin
          if (times[i] - previous_ns > fabric_period_ns + 0.01)
            gaps++;
          if (16'(value - previous) >= 16'h8000)
            fail($sformatf("%s read at %0.3f ns gives %0d after %0d in the fabric cycle before",
                           name, times[i], value, previous));
        end
        previous    = value;
        previous_ns = times[i];
        last_ns     = times[i];
        last_value  = value;
        reads++;
      end
      $display("wrap: %s read in %0d consecutive fabric cycles from %0.3f ns before to %0.3f ns after it passed 0xFFFF, reading %04h to %04h",
               name, reads, wrap_spans[3*w + 1] - first_ns,
               last_ns - wrap_spans[3*w + 1], first_value, last_value);
      if (reads == 0 || gaps != 0)
        fail($sformatf("bench: the reads around wrap %0d have %0d gaps", w, gaps));
      else if (first_value < 16'hFF00 || last_value > 16'h00FF)
        fail($sformatf("%s reads %04h to %04h across its wrap", name, first_value, last_value));
    end
    if (wraps[0] == 0 || wraps[1] == 0)
      fail($sformatf("bench: reads were made across %0d wraps of INPUT_STALLS and %0d of WRITER_STALLS", wraps[0], wraps[1]));

    wait_idle();
    ready_mode = READY_ALWAYS;
    send_flush();
    wait_idle();

    expect_stalls("STALLS after the wrap", end_read);
    $display("wrap: INPUT_STALLS %0d to %0d over %0d stalled cycles, WRITER_STALLS %0d to %0d over %0d",
             start_read[15:0], end_read[15:0], stalls.input_total - input_seen,
             start_read[31:16], end_read[31:16], stalls.writer_total - writer_seen);
    if (stalls.writer_total - writer_seen != HOLD)
      fail($sformatf("bench: the chunk port saw %0d stalled cycles in a hold of %0d", stalls.writer_total - writer_seen, HOLD));
    if (stalls.input_total - input_seen <= 65536)
      fail($sformatf("bench: only %0d stalled cycles at the primitive port, too few to wrap", stalls.input_total - input_seen));
    if (end_read[15:0] != 16'(start_read[15:0] + stalls.input_total - input_seen)
        || end_read[31:16] != 16'(start_read[31:16] + HOLD))
      fail($sformatf("STALLS reads %s after the wrap, %s expected modulo 2^16", stalls_text(end_read),
                     stalls_text({16'(start_read[31:16] + HOLD), 16'(start_read[15:0] + stalls.input_total - input_seen)})));

    // Held counts over a fabric reset, read in the first cycle after it
    fabric_reset(FABRIC_RESET_MIN, 1'b0);
    reg_read(ADDR_STALLS, data);
    if (data !== end_read)
      fail($sformatf("STALLS reads %s in the first cycle after a fabric reset, %s before it",
                     stalls_text(data), stalls_text(end_read)));
  endtask

  // Core reset alone while both counts move. Reads inside a long reset
  // give the copy made before it. A word offered from the middle of the
  // reset stalls from the first cycle after it, through the clearing sweep.
  task automatic stalls_core_reset(int cycles, bit offer);
    bit [31:0] data;
    bit [31:0] held;
    int        reads;

    ready_mode = READY_NEVER;
    stalls_back_up();
    core_cycles(test_rng.range(20, 300));
    if (stalls.input_total == 0 || stalls.writer_total == 0)
      fail("bench: the counts did not move before the core reset");
    if (offer) begin
      traffic.new_draw();
      restart_words.push_back(traffic.box(0, 7, 0, 3));
    end
    fork
      core_reset(random_phase(), cycles);
      begin
        reads = 0;
        core_cycles(2);
        while (!core_rst_n) begin
          reg_read(ADDR_STALLS, held);
          reads++;
        end
        for (int i = 0; i < 8; i++)
          reg_read(ADDR_STALLS, data);
      end
    join
    wait_core_ready(core_release_ns);
    wait_sent();

    expect_stalls($sformatf("STALLS after a core reset of %0d cycles", cycles), data);
    if (offer && stalls.input_total < READY_CORE_MIN - 2)
      fail($sformatf("bench: the word offered over the clearing sweep stalled for %0d cycles", stalls.input_total));
    if (!offer && stalls.input_total != 0)
      fail($sformatf("bench: %0d stalled cycles with no word offered after the core reset", stalls.input_total));
    $display("core reset of %0d cycles: %0d STALLS reads inside it, the last giving %s, and %s after it",
             cycles, reads, stalls_text(held), stalls_text(data));
    ready_mode = READY_ALWAYS;
    send_flush();
    wait_idle();
  endtask

  // The fill wave over the 128 rows of a table, with chunk_ready held low
  // for the given number of stalled edges once 32 fills of the first round
  // are written. The rate is of the table's append events over the 64
  // edges after the first edge with chunk_ready high again.
  task automatic stalls_wave_hold(int table_number, int cycles);
    localparam int AFTER = 64;
    int        tiles[$];
    int        fill_words[$];
    int        words, appends, limit;
    bit [31:0] start_read, end_read;
    longint    seen;
    real       rate;

    traffic.skip_percent = 0;
    list_clear();
    list_table_tiles(table_number, 128, tiles);
    expect_stalls("STALLS before the fill wave", start_read);
    seen = stalls.writer_total;
    log_start(table_number);
    send_fill_rounds(tiles, fill_words);
    words = send_queue.size();
    for (limit = 0; event_edges.size() < fill_words[0] + 32 && limit < 20000; limit++)
      core_tick();
    if (!chunk_waiting)
      fail("bench: no chunk at the port when the hold in the fill wave starts");
    ready_mode = READY_HOLD;
    hold_left  = cycles;
    for (limit = 0; hold_left != 0 && limit < 1000; limit++)
      core_tick();
    if (hold_left != 0)
      fail("bench: the hold in the fill wave did not end");
    wait_idle();
    logging    = 1'b0;
    ready_mode = READY_ALWAYS;
    if (event_edges.size() != words)
      fail($sformatf("fill wave with a hold of %0d: %0d appends logged, %0d expected", cycles, event_edges.size(), words));

    appends = 0;
    foreach (event_edges[k])
      if (event_edges[k] > hold_release && event_edges[k] <= hold_release + AFTER) begin
        appends++;
        if (k >= fill_words[0] + tiles.size())
          fail("bench: the cycles after the release in the fill wave reach past its first round of fills");
      end
    rate = real'(appends) / real'(AFTER);
    $display("fill wave in table %0d, chunk_ready low for %0d stalled cycles: %0d appends in the %0d cycles after the release",
             table_number, cycles, appends, AFTER);
    $display("FIGURE rate_after_stall_%0d %0.4f", cycles, rate);

    expect_stalls($sformatf("STALLS after a hold of %0d cycles in the fill wave", cycles), end_read);
    if (stalls.writer_total - seen != cycles)
      fail($sformatf("bench: the chunk port saw %0d stalled cycles in a hold of %0d", stalls.writer_total - seen, cycles));
    if (16'(end_read[31:16] - start_read[31:16]) != 16'(cycles))
      fail($sformatf("WRITER_STALLS counted %0d over a hold of %0d cycles in the fill wave",
                     16'(end_read[31:16] - start_read[31:16]), cycles));
    send_flush();
    wait_idle();
    traffic.skip_percent = 8;
  endtask

  // --------------------------------------------------------------------------
  // Reads around resets
  // --------------------------------------------------------------------------

  typedef struct {
    bit [11:0] address;
    bit [31:0] data;
    real       read_ns;
  } read_log_t;

  read_log_t   reset_log[$];
  bit [31:0]   before_values[$];
  bit          reads_stop       = 1'b0;

  function automatic void keep_before_values(real from_ns);
    foreach (stalls.history[k])
      if (stalls.history[k].until_ns >= from_ns)
        before_values.push_back(stalls.history[k].value);
  endfunction

  function automatic bit is_before_value(bit [31:0] data);
    foreach (before_values[k])
      if (before_values[k] == data)
        return 1'b1;
    return 1'b0;
  endfunction

  // One read in every fabric cycle, STATUS and STALLS in turn or STALLS
  // alone, until reads_stop rises or until the given number of STALLS reads
  // follows a STATUS read after the release that gives CORE_READY 1
  task automatic stream_reads(bit alternate, int after_ready);
    longint    tickets[$];
    bit [11:0] addresses[$];
    bit [31:0] data;
    real       read_ns;
    bit        turn;
    int        left;
    turn = 1'b0;
    left = -1;
    while (!reads_stop && left != 0) begin
      addresses.push_back((alternate && turn) ? ADDR_STATUS : ADDR_STALLS);
      tickets.push_back(ahb_post(ahb_request(1'b0, addresses[addresses.size() - 1])));
      turn = !turn;
      fabric_tick();
      while (tickets.size() != 0 && ahb_completed >= tickets[0]) begin
        ahb_wait_timed(tickets.pop_front(), data, read_ns);
        reset_log.push_back('{addresses[0], data, read_ns});
        if (addresses[0] == ADDR_STATUS && left < 0 && data[2] && core_rst_n && read_ns > core_release_ns)
          left = after_ready;
        else if (addresses[0] == ADDR_STALLS && left > 0)
          left--;
        void'(addresses.pop_front());
      end
    end
    while (tickets.size() != 0) begin
      ahb_wait_timed(tickets.pop_front(), data, read_ns);
      reset_log.push_back('{addresses.pop_front(), data, read_ns});
    end
  endtask

  // From the fall of core_rst_n on, keeps the counts that a copy taken
  // before the reset can hold, and streams reads
  task automatic stalls_reset_watch(bit alternate, int after_ready);
    real fall_ns;
    reset_log.delete();
    before_values.delete();
    reads_stop = 1'b0;
    wait (!core_rst_n);
    fall_ns = $realtime;
    keep_before_values(fall_ns - stalls_lag_ns() - core_period_ns);
    fork
      stream_reads(alternate, after_ready);
      begin
        wait (stalls.in_reset);
        keep_before_values(fall_ns);
      end
    join
  endtask

  // STALLS gives a copy from before the reset until the first copy after the
  // release, and counts since the release from then on. FRAMES switches with
  // it, since both travel in one transfer.
  function automatic void stalls_judge_reset(string what, int frames_before, bit need_status);
    bit  after, ready_read, reset_read;
    real limit_ns;
    after      = 1'b0;
    ready_read = 1'b0;
    reset_read = 1'b0;
    limit_ns   = core_release_ns + stalls_lag_ns();
    foreach (before_values[k])
      if (before_values[k][31:16] == 0)
        fail($sformatf("bench: %s: WRITER_STALLS was zero before the reset", what));
    if (frames_before % 65536 == 0 && need_status)
      fail($sformatf("bench: %s: FRAMES was zero before the reset", what));

    foreach (reset_log[i]) begin
      bit        old_copy;
      bit [31:0] data;
      real       read_ns;
      data    = reset_log[i].data;
      read_ns = reset_log[i].read_ns;
      if (reset_log[i].address == ADDR_STALLS) begin
        old_copy = is_before_value(data);
        if (!old_copy && data[31:16] != 0)
          fail($sformatf("%s: STALLS read at %0.3f ns gives %s, neither a copy from before the reset nor a count since the release",
                         what, read_ns, stalls_text(data)));
      end else begin
        old_copy = data[31:16] == 16'(frames_before);
        if (!old_copy && data[31:16] != 0)
          fail($sformatf("%s: FRAMES read at %0.3f ns gives %0d, neither %0d nor zero", what, read_ns,
                         data[31:16], 16'(frames_before)));
        if (data[0])
          reset_read = 1'b1;
      end
      if (!old_copy && read_ns < core_release_ns)
        fail($sformatf("%s: %s read at %0.3f ns inside the core reset gives %08h, not a copy from before it",
                       what, (reset_log[i].address == ADDR_STALLS) ? "STALLS" : "STATUS", read_ns, data));
      else if (old_copy && after)
        fail($sformatf("%s: %s read at %0.3f ns gives %08h from before the reset after a read gave the copy after it",
                       what, (reset_log[i].address == ADDR_STALLS) ? "STALLS" : "STATUS", read_ns, data));
      else if (old_copy && read_ns > limit_ns)
        fail($sformatf("%s: %s read at %0.3f ns, %0.3f ns after the release, still gives %08h from before the reset",
                       what, (reset_log[i].address == ADDR_STALLS) ? "STALLS" : "STATUS", read_ns,
                       read_ns - core_release_ns, data));
      else if (old_copy && ready_read)
        fail($sformatf("%s: STALLS read at %0.3f ns after CORE_READY read 1 gives %s from before the reset",
                       what, read_ns, stalls_text(data)));
      if (!old_copy)
        after = 1'b1;
      if (reset_log[i].address == ADDR_STATUS && data[2] && read_ns > core_release_ns)
        ready_read = 1'b1;
    end
    if (!after)
      fail($sformatf("%s: no read gave the copy after the release", what));
    if (need_status && !reset_read)
      fail($sformatf("%s: no STATUS read gave CORE_RESET 1", what));
    if (need_status && !ready_read)
      fail($sformatf("%s: no STATUS read gave CORE_READY 1", what));
  endfunction

  // Input and writer stalled in every cycle. Words are offered until both
  // ports are held, because the input takes two words in a cycle and can
  // empty a short queue before the back-up is complete.
  task automatic stalls_both_moving();
    ready_mode = READY_NEVER;
    stalls_back_up(40, 1'b1);
    drop_unoffered();
    for (int limit = 0; !(chunk_waiting && ready_low_run >= 40) && limit < 2000; limit++)
      core_tick();
    if (!chunk_waiting || ready_low_run < 40)
      fail("bench: the two ports are not both stalled");
  endtask

  task automatic stalls_drain();
    ready_mode = READY_ALWAYS;
    wait_idle();
    send_flush();
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Cases of the resets
  // --------------------------------------------------------------------------

  // A word offered from the middle of the reset, with core_rst_n released
  // away from the clock edges, stalls from the third edge after the rise
  // up to the edge that takes it
  task automatic stalls_core_release(real release_phase_ns);
    bit [31:0] data;
    longint    release_edge;
    int        taken_edge;

    traffic.new_draw();
    restart_words.push_back(traffic.tile(test_rng.below(SCREEN_COLS), test_rng.below(SCREEN_ROWS)));
    core_reset(random_phase(), CORE_RESET_MIN, release_phase_ns);
    release_edge = core_edge;
    taken_edge   = 0;
    core_tick();
    for (int limit = 0; words_taken == 0 && limit < 1000; limit++)
      core_tick();
    taken_edge = int'(core_edge - release_edge);
    expect_stalls($sformatf("STALLS after a release %0.3f ns after an edge", release_phase_ns), data);
    if (data !== {16'h0, 16'(taken_edge - 3)})
      fail($sformatf("STALLS reads %s after a word offered over a release %0.3f ns after an edge and taken at edge %0d, INPUT_STALLS %0d expected",
                     stalls_text(data), release_phase_ns, taken_edge, taken_edge - 3));
    stalls_drain();
  endtask

  // Fabric reset while both counts move: STALLS in each of the first 12
  // cycles after it gives the running count, and FRAMES zero until its
  // first copy
  task automatic stalls_fabric_reset(int cycles);
    longint    tickets[$];
    bit [31:0] data;
    real       read_ns, rise_ns, age_ns;
    string     why;
    bit        copied;
    int        frames;

    if (out_frame % 65536 == 0) begin
      send_flush();
      wait_idle();
    end
    frames = out_frame;
    stalls_both_moving();

    for (int pass = 0; pass < 2; pass++) begin
      fabric_reset(cycles, 1'b0);
      for (int i = 0; i < 12; i++)
        tickets.push_back(ahb_post(ahb_request(1'b0, (pass == 0) ? ADDR_STALLS : ADDR_STATUS)));
      wait (!ahb_hresetn);
      wait (ahb_hresetn);
      rise_ns = $realtime;
      copied  = 1'b0;
      for (int i = 0; i < 12; i++) begin
        ahb_wait_timed(tickets.pop_front(), data, read_ns);
        if (read_ns > rise_ns + (i + 1) * fabric_period_ns + 0.1)
          fail($sformatf("bench: read %0d after a fabric reset has its address phase at %0.3f ns", i, read_ns));
        if (pass == 0 && !stalls.check_read(data, read_ns, stalls_lag_ns(), age_ns, why))
          fail($sformatf("STALLS read %0d cycles after a fabric reset of %0d cycles gives %s, not the running count: %s",
                         i + 1, cycles, stalls_text(data), why));
        if (pass == 1) begin
          if (data[0] || !data[2])
            fail($sformatf("STATUS read %0d cycles after a fabric reset gives CORE_RESET %b CORE_READY %b",
                           i + 1, data[0], data[2]));
          if (data[31:16] == 16'(frames))
            copied = 1'b1;
          else if (data[31:16] != 0 || copied)
            fail($sformatf("FRAMES read %0d cycles after a fabric reset of %0d cycles gives %0d, zero or %0d expected",
                           i + 1, cycles, data[31:16], 16'(frames)));
          else if (read_ns > rise_ns + stalls_lag_ns())
            fail($sformatf("FRAMES still zero %0.3f ns after a fabric reset of %0d cycles", read_ns - rise_ns, cycles));
        end
      end
      if (pass == 1 && !copied)
        fail($sformatf("FRAMES did not return to %0d within 12 cycles of a fabric reset", frames));
    end
    stalls_drain();
  endtask

  // Core edge at which the model reached a copy's counts, from a copy
  // whose edge is known, while both counts move in every cycle
  function automatic real copy_edge(bit [31:0] data, bit [31:0] known, real known_ns);
    int steps;
    steps = int'(shortint'(data[15:0] - known[15:0]));
    if (16'(data[31:16] - known[31:16]) != 16'(steps))
      return -1.0;
    return known_ns + steps * core_period_ns;
  endfunction

  // Core reset alone in mid-count, asserted in each core cycle of a status
  // transfer. Both counts move in every cycle, so every copy names the core
  // edge at which the model reached its counts. A reset falls in core cycle
  // c of a transfer when the latest copy taken at or before the fall has
  // that edge c cycles before it. Copies are seen by reads in every fabric
  // cycle, and each case is placed from the last copy seen.
  task automatic stalls_status_cycle();
    bit [31:0] data, last, landed;
    real       read_ns, landed_ns, first_ns, fall_ns, anchor_ns, target_ns, edge_ns;
    real       copy_edges[$];
    int        shortest, longest, runs, cycle, step;
    bit        have_last;
    int        hits[int];
    int        tries[int];
    string     seen;

    if (out_frame % 65536 == 0) begin
      send_flush();
      wait_idle();
    end

    // Transfer lengths from the copies of 200 reads in consecutive cycles
    stalls_both_moving();
    stream_on = 1'b1;
    fork
      stream_stalls();
      begin
        fabric_cycles(200);
        stream_on = 1'b0;
      end
    join
    shortest = 1000;
    longest  = 0;
    foreach (stream_values[i])
      if (i == 0 || stream_values[i] != stream_values[i - 1])
        copy_edges.push_back(copy_edge(stream_values[i], stream_values[0], 0.0));
    for (int k = 1; k < copy_edges.size(); k++) begin
      int length;
      length = int'((copy_edges[k] - copy_edges[k - 1]) / core_period_ns);
      if (length < shortest)
        shortest = length;
      if (length > longest)
        longest = length;
    end
    $display("status cycle: %0d copies in 200 reads in consecutive fabric cycles, taken every %0d to %0d core cycles",
             copy_edges.size(), shortest, longest);
    if (copy_edges.size() < 5 || shortest < 4 || longest > 60) begin
      fail("bench: no steady copies to place the status cycle resets by");
      return;
    end
    stalls_drain();

    for (runs = 0; runs < 3 * longest; runs++) begin
      int frames, target, length;
      longint tickets[$];

      // Earliest core cycle of the shortest transfer not yet hit
      target = -1;
      for (int c = 0; c < shortest && target < 0; c++)
        if (!hits.exists(c))
          target = c;
      if (target < 0)
        break;
      length = shortest + (tries.exists(target) ? tries[target] % (longest - shortest + 1) : 0);
      tries[target] = tries.exists(target) ? tries[target] + 1 : 1;

      stalls_both_moving();
      frames = out_frame;

      // A copy landing, seen by reads in every fabric cycle
      have_last = 1'b0;
      landed_ns = -1.0;
      for (int k = 0; landed_ns < 0.0 && k < 200; k++) begin
        tickets.push_back(ahb_post(ahb_request(1'b0, ADDR_STALLS)));
        fabric_tick();
        while (tickets.size() != 0 && ahb_completed >= tickets[0]) begin
          ahb_wait_timed(tickets.pop_front(), data, read_ns);
          if (have_last && data != last && landed_ns < 0.0) begin
            landed    = data;
            landed_ns = read_ns;
          end
          have_last = 1'b1;
          last      = data;
        end
      end
      foreach (tickets[i])
        ahb_wait(tickets[i], data);
      anchor_ns = stalls.value_from(landed);
      if (landed_ns < 0.0 || anchor_ns < 0.0) begin
        fail("bench: no copy landed with a count that the model held");
        break;
      end

      // The fall aimed at the target cycle of a later transfer
      step = length + target;
      while (anchor_ns + step * core_period_ns < $realtime + 2.0 * core_period_ns)
        step += shortest;
      target_ns = anchor_ns + step * core_period_ns;
      if (runs % 2 == 1) begin
        traffic.new_draw();
        restart_words.push_back(traffic.box(0, 7, 0, 3));
      end
      fork
        begin
          while ($realtime < target_ns - 1.5 * core_period_ns)
            @(posedge core_clk);
          fork
            core_reset(random_phase(), CORE_RESET_MIN);
            begin
              wait (!core_rst_n);
              fall_ns = $realtime;
            end
          join
        end
        stalls_reset_watch(1'b1, 4);
      join

      // The latest copy taken at or before the fall
      edge_ns = anchor_ns;
      foreach (reset_log[i]) begin
        real copied_ns;
        if (reset_log[i].address != ADDR_STALLS || !is_before_value(reset_log[i].data))
          continue;
        copied_ns = copy_edge(reset_log[i].data, landed, anchor_ns);
        if (copied_ns > edge_ns && copied_ns <= fall_ns)
          edge_ns = copied_ns;
      end
      cycle = int'($floor((fall_ns - edge_ns) / core_period_ns));
      hits[cycle] = hits.exists(cycle) ? hits[cycle] + 1 : 1;
      stalls_judge_reset($sformatf("core reset in cycle %0d of a status transfer", cycle), frames, 1'b1);
      wait_core_ready(core_release_ns);
      stalls_drain();
    end

    // Cover of the transfer
    seen = "";
    foreach (hits[c])
      seen = {seen, $sformatf(" %0d:%0d", c, hits[c])};
    $display("status cycle: %0d core resets, falling in core cycles (cycle:resets)%s after the edge of the latest copy",
             runs, seen);
    for (int c = 0; c < shortest; c++)
      if (!hits.exists(c))
        fail($sformatf("bench: no core reset fell in core cycle %0d of a status transfer", c));
  endtask

  // Both resets together and overlapping at their minimum lengths, from
  // random traffic, each released last in turn. The fabric reset of
  // arrangement 3 starts late in the core reset, so the core leaves reset
  // well before the fabric does.
  task automatic stalls_both_resets(int arrangement);
    real   later_ns, core_fall_ns, fabric_fall_ns, fabric_rise_ns;
    string last_name;

    if (model.screen_width != SCREEN_COLS || model.screen_height != SCREEN_ROWS)
      set_screen(SCREEN_COLS, SCREEN_ROWS);
    source_gap    = test_rng.range(0, 30);
    ready_mode    = READY_RANDOM;
    ready_percent = test_rng.range(20, 60);
    send_random(300);
    core_cycles(test_rng.range(100, 300));
    ready_mode = READY_NEVER;
    core_cycles(40);

    // Random traffic can leave no chunk waiting, or one that began to wait
    // inside the lag before the resets. The writer then stalls long enough
    // that every copy from before them has counted a writer stall.
    if (!chunk_waiting)
      stalls_both_moving();
    core_cycles(40);

    fork
      case (arrangement)
        0: fork
             core_reset(random_phase(), CORE_RESET_MIN);
             begin fabric_cycles(0); fabric_reset(FABRIC_RESET_MIN); end
           join
        1: fork
             core_reset(random_phase(), CORE_RESET_MIN);
             begin core_cycles(10); fabric_reset(FABRIC_RESET_MIN); end
           join
        2: fork
             fabric_reset(FABRIC_RESET_MIN);
             begin fabric_cycles(1); core_reset(random_phase(), CORE_RESET_MIN); end
           join
        default: fork
             core_reset(random_phase(), CORE_RESET_MIN);
             begin core_cycles(13); fabric_reset(FABRIC_RESET_MIN); end
           join
      endcase
      stalls_reset_watch(1'b0, 0);
      begin
        wait (!core_rst_n);
        core_fall_ns = $realtime;
        wait (core_rst_n && ahb_hresetn && reset_left == 0);
        later_ns = $realtime;
        fabric_cycles(13);
        reads_stop = 1'b1;
      end
      begin
        wait (!ahb_hresetn);
        fabric_fall_ns = $realtime;
        wait (ahb_hresetn);
        fabric_rise_ns = $realtime;
      end
    join
    source_gap = 0;

    // The order that the arrangement stands for
    last_name = (fabric_rise_ns > core_release_ns) ? "fabric" : "core";
    $display("both resets, arrangement %0d: core reset from %0.3f to %0.3f ns (%0.3f ns), fabric reset from %0.3f to %0.3f ns (%0.3f ns), %s reset released last",
             arrangement, core_fall_ns, core_release_ns, core_release_ns - core_fall_ns, fabric_fall_ns,
             fabric_rise_ns, fabric_rise_ns - fabric_fall_ns, last_name);
    if (fabric_fall_ns >= core_release_ns || core_fall_ns >= fabric_rise_ns)
      fail($sformatf("bench: the resets of arrangement %0d do not overlap", arrangement));
    if ((last_name == "fabric") != (arrangement == 1 || arrangement == 3))
      fail($sformatf("bench: arrangement %0d releases the %s reset last", arrangement, last_name));

    stalls_judge_reset($sformatf("both resets, arrangement %0d", arrangement), 0, 1'b0);
    model.set_screen_word(reg_screen);
    wait_core_ready(later_ns > core_release_ns ? later_ns : core_release_ns);
    stalls_drain();
  endtask

  // Both resets with no word offered: STALLS reads zero as soon as
  // CORE_READY reads 1
  task automatic stalls_reset_value();
    status_t   status;
    bit [31:0] data;
    stalls_both_moving();
    send_queue.delete();
    fork
      core_reset(random_phase(), CORE_RESET_MIN);
      fabric_reset(FABRIC_RESET_MIN);
    join
    offering = 1'b0;
    for (int tries = 0; tries < 400; tries++) begin
      read_status(status);
      if (status.core_ready)
        break;
    end
    if (!status.core_ready)
      fail("CORE_READY did not read 1 after both resets");
    for (int i = 0; i < 4; i++) begin
      reg_read(ADDR_STALLS, data);
      if (data !== 32'h0)
        fail($sformatf("STALLS read %0d after CORE_READY read 1 gives %s, zero expected", i, stalls_text(data)));
    end
    stalls_drain();
  endtask

  // Scan shift of random data with the core running from random port
  // inputs, then a core reset with scan_mode low and no word offered.
  // The shift is longer than the longest chain of the routed top.
  task automatic stalls_scan();
    // Longer than the longest chain, 8,674 flops at the top, so that no
    // flop keeps its power-up value
    localparam int SCAN_SHIFT = 10000;
    longint    tickets[$];
    bit [31:0] data;
    real       read_ns, low_ns, high_ns, fabric_ns;
    bit        zero_seen;

    stalls_both_moving();
    ready_mode          = READY_NEVER;
    send_queue.delete();
    offering            = 1'b0;
    stalls_undefined_ns = 1.0e15;
    $assertcontrol(4);
    noise               = 1'b1;
    low_ns              = core_low_ns;
    high_ns             = core_high_ns;
    fabric_ns           = fabric_period_ns;
    core_low_ns         = 2.5;
    core_high_ns        = 2.5;
    fabric_period_ns    = 5.0;
    scan_mode           = 1'b1;
    scan_en             = 1'b1;
    repeat (SCAN_SHIFT) begin
      core_tick();
      scan_in = SCAN_CHAINS'(drive_rng.word());
    end
    scan_en          = 1'b0;
    core_tick();
    scan_mode        = 1'b0;
    core_low_ns      = low_ns;
    core_high_ns     = high_ns;
    fabric_period_ns = fabric_ns;
    core_cycles(4);
    stalls.known     = 1'b0;

    // Core reset with scan_mode low and both valids low
    at_random_phase();
    noise       = 1'b0;
    prim_valid  = 1'b0;
    chunk_ready = 1'b0;
    core_rst_n  = 1'b0;
    ready_seen  = 1'b0;
    #(CORE_RESET_MIN * core_period_ns);
    core_rst_n          = 1'b1;
    core_release_ns     = $realtime;
    stalls_undefined_ns = core_release_ns + stalls_lag_ns();
    $assertcontrol(3);

    zero_seen = 1'b0;
    for (int i = 0; i < 40; i++) begin
      tickets.push_back(ahb_post(ahb_request(1'b0, ADDR_STALLS)));
      fabric_tick();
    end
    foreach (tickets[i]) begin
      ahb_wait_timed(tickets[i], data, read_ns);
      if (data == 0)
        zero_seen = 1'b1;
      else if (zero_seen || read_ns > stalls_undefined_ns)
        fail($sformatf("STALLS read %0.3f ns after the core reset that followed a scan shift gives %s, zero expected",
                       read_ns - core_release_ns, stalls_text(data)));
    end
    if (!zero_seen)
      fail("STALLS never read zero after the core reset that followed a scan shift");
    wait_core_ready(core_release_ns);
    expect_stalls("STALLS after a scan shift and a core reset", data);
    if (data !== 32'h0)
      fail($sformatf("STALLS reads %s after a scan shift and a core reset with no word offered", stalls_text(data)));
    stalls_drain();
  endtask

  // A read in every fabric cycle while both counts move in every cycle: the
  // two fields of every read differ by the same amount
  task automatic stalls_copy();
    longint    tickets[$];
    bit [31:0] data, last;
    bit [15:0] difference;
    real       read_ns;
    int        copies;

    stalls_both_moving();
    difference = stalls.input_stalls - stalls.writer_stalls;
    for (int i = 0; i < 800; i++) begin
      tickets.push_back(ahb_post(ahb_request(1'b0, ADDR_STALLS)));
      fabric_tick();
    end
    if (16'(stalls.input_stalls - stalls.writer_stalls) != difference)
      fail("bench: the two ports did not stall in every cycle of the copy case");
    copies = 0;
    last   = '0;
    foreach (tickets[i]) begin
      ahb_wait_timed(tickets[i], data, read_ns);
      if (16'(data[15:0] - data[31:16]) != difference)
        fail($sformatf("STALLS read at %0.3f ns gives %s, whose fields differ by %0d where every copy differs by %0d",
                       read_ns, stalls_text(data), 16'(data[15:0] - data[31:16]), difference));
      if (i != 0 && data != last)
        copies++;
      last = data;
    end
    $display("copy: 800 STALLS reads in consecutive fabric cycles saw %0d copies", copies + 1);
    if (copies < 50)
      fail($sformatf("bench: only %0d copies in 800 fabric cycles", copies + 1));
    stalls_drain();
  endtask

  // Every read of the other cases was held to the lag bound by the monitor
  task automatic stalls_lag();
    $display("FIGURE stalls_largest_lag_ns %0.3f", stalls_age_max);
    if (stalls_reads < 1000)
      fail($sformatf("bench: only %0d STALLS reads were held to the lag bound", stalls_reads));
  endtask

  // A case named by +stalls_case runs alone after the start-up, and every
  // case runs in order without it
  function automatic bit stalls_wanted(string name);
    if (stalls_case != "" && stalls_case != name)
      return 1'b0;
    stalls_cases_run++;
    return 1'b1;
  endfunction

  task automatic test_stalls();
    int holds[3] = '{1, 4, 16};

    start_up(1'b0);
    if (stalls_wanted("workload"))
      stalls_workload();
    if (stalls_wanted("id_version"))
      expect_register(ADDR_ID, ID_VALUE, $sformatf("ID of version %0d", ID_VERSION));

    if (stalls_wanted("idle"))
      stalls_idle();
    if (stalls_wanted("writer_hold")) begin
      foreach (holds[i])
        stalls_writer_hold(holds[i]);
      stalls_writer_hold(test_rng.range(2, 300));
    end
    if (stalls_wanted("input_hold")) begin
      stalls_input_hold(0);
      stalls_input_hold(test_rng.range(1, 100));
    end

    if (stalls_wanted("wrap"))
      stalls_wrap();
    if (stalls_wanted("core_reset")) begin
      stalls_core_reset(CORE_RESET_MIN, 1'b1);
      stalls_core_reset(CORE_RESET_MIN, 1'b0);
      stalls_core_reset(120, 1'b1);
    end

    if (stalls_wanted("wave_hold"))
      foreach (holds[i])
        stalls_wave_hold(0, holds[i]);

    if (stalls_wanted("copy"))
      stalls_copy();
    if (stalls_wanted("core_release")) begin
      stalls_core_release(0.1 * core_period_ns);
      stalls_core_release(0.5 * core_period_ns);
      stalls_core_release(0.9 * core_period_ns);
      stalls_core_release(random_phase());
    end
    if (stalls_wanted("fabric_reset")) begin
      stalls_fabric_reset(FABRIC_RESET_MIN);
      stalls_fabric_reset(40);
    end
    if (stalls_wanted("status_cycle"))
      stalls_status_cycle();
    if (stalls_wanted("both_resets"))
      for (int arrangement = 0; arrangement < 4; arrangement++)
        stalls_both_resets(arrangement);
    if (stalls_wanted("reset_value"))
      stalls_reset_value();
    if (stalls_wanted("scan"))
      stalls_scan();

    // The lag figure covers the reads of every case
    if (stalls_case == "")
      stalls_lag();
    else if (stalls_cases_run == 0)
      fail($sformatf("unknown stall count case %s", stalls_case));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    int period_ps;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("stalls_case=%s", stalls_case));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("seeds=%d", seeds));
    void'($value$plusargs("draw=%d", draw_only));

    // About three times the run's length, so that a hung run ends early
    case (test_name)
      "resets": watchdog_ns = 150000.0;
      "count":  watchdog_ns = 550000.0;
      "random": watchdog_ns = 100000.0 * seeds;
      "draws":  watchdog_ns = 600000.0;
      "review": watchdog_ns = 60000.0;
      "flush":  watchdog_ns = 80000.0;
      "stalls": watchdog_ns = 500000.0;
      default:  watchdog_ns = 30000.0;
    endcase
    period_ps    = int'(core_period_ns * 1000.0 + 0.5);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns  = (period_ps - period_ps / 2) / 1000.0;

    drive_rng   = new(longint'(seed) * 7919 + 17);
    fabric_rng  = new(longint'(seed) * 104729 + 5);
    test_rng    = new(longint'(seed));
    traffic     = new(test_rng);
    model       = new();
    probe_model = new();
    stalls      = new();
    for (int t = 0; t < TABLE_COUNT; t++) begin
      events[t]    = 0;
      lat_hits[t]  = 0;
      lat_seen[t]  = 0;
      lat_first[t] = 0;
      lat_value[t] = 0;
      lat_max[t]   = -1;
      lat_min[t]   = 0;
    end

    fork
      run_core_clock();
      run_fabric_clock(0.1 + test_rng.below(2300) / 1000.0);
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    $display("neverset_bin_tb: test %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);
    case (test_name)
      "workload": test_workload();
      "draws":    test_draws();
      "burst":    test_burst();
      "latency":  test_latency();
      "review":   test_review();
      "resets":   test_resets();
      "flush":    test_flush();
      "config":   test_config();
      "random":   test_random();
      "count":    test_count();
      "stalls":   test_stalls();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    final_stalls();
    finish_run();
  end

endmodule
