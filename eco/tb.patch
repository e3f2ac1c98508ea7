--- a/tb/bin_ref_model.sv
+++ b/tb/bin_ref_model.sv
@@ -445,4 +445,159 @@
 
   endclass
 
+  // ==========================================================================
+  // Stall counts
+  // ==========================================================================
+
+  localparam real STALLS_OPEN_NS = 1.0e15;
+  localparam real STALLS_KEEP_NS = 4000.0;
+
+  typedef struct {
+    bit [31:0] value;
+    real       from_ns;
+    real       until_ns;
+  } stall_entry_t;
+
+  class bin_stall_model;
+
+    // STALLS fields, and the counts since the core reset without the wrap
+    bit [15:0]    input_stalls;
+    bit [15:0]    writer_stalls;
+    longint       input_total;
+    longint       writer_total;
+
+    // core_rst_n at the last two edges, index 0 the later, and the first
+    // edge that sampled it high after a reset
+    bit           reset_before [2];
+    real          rise_ns;
+    bit           known;
+    bit           in_reset;
+
+    // Values of the fields with the times over which the model held them
+    stall_entry_t history [$];
+
+    function new();
+      input_stalls    = '0;
+      writer_stalls   = '0;
+      input_total     = 0;
+      writer_total    = 0;
+      reset_before[0] = 1'b1;
+      reset_before[1] = 1'b1;
+      rise_ns         = 0.0;
+      known           = 1'b0;
+      in_reset        = 1'b0;
+    endfunction
+
+    function bit [31:0] value();
+      return {writer_stalls, input_stalls};
+    endfunction
+
+    function void record(real now_ns);
+      if (history.size() != 0) begin
+        if (history[history.size() - 1].value == value())
+          return;
+        history[history.size() - 1].until_ns = now_ns;
+      end
+      history.push_back('{value(), now_ns, STALLS_OPEN_NS});
+      while (history.size() > 1 && history[0].until_ns < now_ns - STALLS_KEEP_NS)
+        void'(history.pop_front());
+    endfunction
+
+    // One core edge, with core_rst_n as sampled there and the stalls of
+    // the cycle that it ends. The synchronized reset acts two edges after
+    // core_rst_n, and a stalled cycle counts one edge after its flag, so a
+    // stall counts only when core_rst_n was high at the two edges before.
+    function void core_edge(real now_ns, bit reset_n, bit input_stall, bit writer_stall, real lag_ns);
+      if (!reset_before[1]) begin
+        if (!in_reset)
+          hold(now_ns, lag_ns);
+        in_reset      = 1'b1;
+        known         = 1'b1;
+        input_stalls  = '0;
+        writer_stalls = '0;
+        input_total   = 0;
+        writer_total  = 0;
+      end else if (in_reset) begin
+        foreach (history[k])
+          if (history[k].until_ns == STALLS_OPEN_NS)
+            history[k].until_ns = rise_ns;
+        in_reset = 1'b0;
+        history.push_back('{32'h0, now_ns, STALLS_OPEN_NS});
+      end
+
+      if (known && !in_reset && reset_before[0]) begin
+        if (input_stall) begin
+          input_stalls++;
+          input_total++;
+        end
+        if (writer_stall) begin
+          writer_stalls++;
+          writer_total++;
+        end
+        record(now_ns);
+      end
+
+      if (reset_n && !reset_before[0])
+        rise_ns = now_ns;
+      reset_before[1] = reset_before[0];
+      reset_before[0] = reset_n;
+    endfunction
+
+    // The fabric copy is not loaded during a core reset, so the values of
+    // the lag window before it stay readable until the release, counted
+    // from the first edge that samples core_rst_n high.
+    function void hold(real now_ns, real lag_ns);
+      while (history.size() != 0 && history[0].until_ns < now_ns - lag_ns)
+        void'(history.pop_front());
+      foreach (history[k])
+        history[k].until_ns = STALLS_OPEN_NS;
+    endfunction
+
+    // A read whose data left the copy at read_ns must give a value that the
+    // model held at some time from lag_ns before. The age is how long before
+    // the read the model last held it.
+    function bit check_read(bit [31:0] data, real read_ns, real lag_ns, output real age_ns, output string why);
+      string seen;
+      age_ns = 0.0;
+      why    = "";
+      seen   = "";
+      if (!known) begin
+        why = "no core reset has cleared the counts yet";
+        return 0;
+      end
+      for (int k = history.size() - 1; k >= 0; k--) begin
+        if (history[k].from_ns > read_ns)
+          continue;
+        if (history[k].until_ns < read_ns - lag_ns)
+          break;
+        if (history[k].value == data) begin
+          age_ns = (history[k].until_ns > read_ns) ? 0.0 : read_ns - history[k].until_ns;
+          return 1;
+        end
+        seen = {$sformatf(" %0d/%0d", history[k].value[15:0], history[k].value[31:16]), seen};
+      end
+      why = (seen == "") ? "no counts recorded" : $sformatf("INPUT_STALLS/WRITER_STALLS were%s", seen);
+      return 0;
+    endfunction
+
+    // INPUT_STALLS over a span, where the model held one value for all of it
+    function bit input_over(real from_ns, real until_ns, output bit [15:0] count);
+      bit found;
+      found = 1'b0;
+      count = '0;
+      for (int k = history.size() - 1; k >= 0; k--) begin
+        if (history[k].from_ns > until_ns)
+          continue;
+        if (found && history[k].value[15:0] != count)
+          return 0;
+        count = history[k].value[15:0];
+        found = 1'b1;
+        if (history[k].from_ns <= from_ns)
+          return 1;
+      end
+      return 0;
+    endfunction
+
+  endclass
+
 endpackage
--- a/tb/neverset_bin_tb.sv
+++ b/tb/neverset_bin_tb.sv
@@ -82,7 +82,9 @@
   localparam bit [11:0] ADDR_ID          = 12'h000;
   localparam bit [11:0] ADDR_SCREEN      = 12'h004;
   localparam bit [11:0] ADDR_STATUS      = 12'h008;
-  localparam bit [31:0] ID_VALUE         = {16'h4E42, 8'h01, 8'(LANES)};
+  localparam bit [11:0] ADDR_STALLS      = 12'h00C;
+  localparam bit [7:0]  ID_VERSION       = 8'h02;
+  localparam bit [31:0] ID_VALUE         = {16'h4E42, ID_VERSION, 8'(LANES)};
   localparam int        APPEND_LATENCY   = 10;
   localparam int        LATENCY_LIMIT    = 12;
   localparam int        CORE_RESET_MIN   = 16;
@@ -113,12 +115,14 @@
   bin_traffic  traffic;
   bin_model    model;
   bin_model    probe_model;
+  bin_stall_model stalls;
 
   // ==========================================================================
   // Core-side state
   // ==========================================================================
 
-  typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM, READY_BURST, READY_PULSE, READY_EVERY} ready_mode_t;
+  typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM, READY_BURST, READY_PULSE, READY_EVERY,
+                    READY_HOLD} ready_mode_t;
 
   // Reset tracking
   longint      core_edge        = 0;
@@ -142,6 +146,8 @@
   bit          burst_level      = 1'b1;
   int          pulses           = 0;
   int          ready_period     = 2;
+  int          hold_left        = 0;
+  longint      hold_release     = 0;
 
   // Counts over the run
   longint      words_total      = 0;
@@ -156,6 +162,7 @@
   longint      chunks_seen      = 0;
   longint      events [TABLE_COUNT];
   int          ready_low_run    = 0;
+  longint      input_lost       = 0;
   bit          chunk_waiting    = 1'b0;
 
   // Append latency
@@ -175,6 +182,28 @@
   real         window_first_ns  = -1.0;
   real         window_last_ns   = 0.0;
 
+  // INPUT_STALLS across each steady window, from reads whose whole lag the
+  // model held at one count
+  typedef struct {
+    bit [15:0] value;
+    bit [15:0] count;
+    real       read_ns;
+  } input_read_t;
+
+  bit          window_reads     = 1'b0;
+  bit          window_counting  = 1'b0;
+  bit          window_after_due = 1'b0;
+  bit          input_read_seen  = 1'b0;
+  input_read_t input_read;
+  input_read_t window_before;
+  bit [15:0]   window_start_count;
+  bit [15:0]   window_end_count;
+  real         window_end_ns    = 0.0;
+  int          windows_opened   = 0;
+  int          windows_judged   = 0;
+  longint      window_port_stalls     = 0;
+  longint      window_register_stalls = 0;
+
   // Resets and the register copy
   real         core_release_ns  = 0.0;
   word_t       restart_words[$];
@@ -182,6 +211,11 @@
   bit          fabric_noise     = 1'b0;
   bit [31:0]   reg_screen       = SCREEN_RESET;
 
+  // STALLS reads checked against the model
+  longint      stalls_reads     = 0;
+  longint      stalls_misses    = 0;
+  real         stalls_age_max   = 0.0;
+
   // Latency per table over the run
   int          lat_max [TABLE_COUNT];
   int          lat_min [TABLE_COUNT];
@@ -218,7 +252,16 @@
     end
   endfunction
 
+  task automatic final_stalls();
+    bit [31:0] data;
+    expect_stalls("STALLS at the end of the run", data);
+    $display("%s: %0d STALLS reads checked, %0d outside the lag, largest lag %0.3f ns against a bound of %0.3f ns",
+             test_name, stalls_reads, stalls_misses, stalls_age_max, stalls_lag_ns());
+  endtask
+
   task automatic finish_run();
+    if (stalls_misses > 3)
+      fail($sformatf("%0d more STALLS reads matched no count within the lag", stalls_misses - 3));
     $display("%s: %0d words taken, %0d dropped in resets, %0d chunks and %0d markers checked",
              test_name, words_total, words_dropped, chunks_total, markers_total);
     $display("FIGURE cycles %0d", core_edge);
@@ -273,6 +316,7 @@
         out_frame     = 0;
         words_taken   = 0;
         chunks_seen   = 0;
+        input_lost    = 0;
         for (int t = 0; t < TABLE_COUNT; t++)
           events[t] = 0;
         probe_frame   = -1;
@@ -301,6 +345,8 @@
       ready_low_run++;
     else
       ready_low_run = 0;
+    if (core_running && prim_valid && prim_ready === 1'b0)
+      input_lost++;
     chunk_waiting = chunk_valid === 1'b1;
   endfunction
 
@@ -310,11 +356,15 @@
     taken = prim_valid && prim_ready === 1'b1;
 
     if (window_open) begin
-      if (taken && prim_data[255])
+      if (taken && prim_data[255]) begin
         window_open = 1'b0;
-      else begin
+        if (window_counting)
+          window_input_closed();
+      end else begin
         if (!prim_valid)
           fail("the source was idle inside the steady window");
+        if (window_reads && !window_counting)
+          window_input_opened();
         window_cycles++;
         if (taken)
           window_prims++;
@@ -425,6 +475,14 @@
       READY_NEVER:  return 1'b0;
       READY_RANDOM: return drive_rng.chance(ready_percent);
       READY_EVERY:  return core_edge % ready_period == 0;
+      READY_HOLD: begin
+        if (hold_left > 0 && chunk_valid === 1'b1 && chunk_ready === 1'b0) begin
+          hold_left--;
+          if (hold_left == 0)
+            hold_release = core_edge + 1;
+        end
+        return hold_left == 0;
+      end
       READY_BURST: begin
         if (burst_left == 0) begin
           burst_level = !burst_level;
@@ -442,8 +500,15 @@
     endcase
   endfunction
 
+  // Lag bound of the STALLS copy
+  function automatic real stalls_lag_ns();
+    return 8.0 * core_period_ns + 7.0 * fabric_period_ns;
+  endfunction
+
   always @(posedge core_clk) begin : core_side
     core_edge++;
+    stalls.core_edge($realtime, core_rst_n, prim_valid === 1'b1 && prim_ready === 1'b0,
+                     chunk_valid === 1'b1 && chunk_ready === 1'b0, stalls_lag_ns());
     track_core_reset();
 
     if (core_judged && !noise) begin
@@ -539,6 +604,7 @@
   longint       ahb_completed      = 0;
   ahb_request_t address_request    = '0;
   ahb_request_t data_request       = '0;
+  real          data_request_ns    = 0.0;
   bit           address_busy       = 1'b0;
   bit           data_busy          = 1'b0;
   bit           data_taken         = 1'b0;
@@ -547,6 +613,23 @@
   int           reset_left         = 0;
   longint       fabric_resets      = 0;
 
+  function automatic void check_stalls_read(bit [31:0] data, real read_ns);
+    real   age_ns;
+    string why;
+    stalls_reads++;
+    // Only the first misses fail here, so that the checks behind them still
+    // report. The run fails on the rest at its end.
+    if (!stalls.check_read(data, read_ns, stalls_lag_ns(), age_ns, why)) begin
+      stalls_misses++;
+      if (stalls_misses <= 3)
+        fail($sformatf("STALLS read at %0.3f ns gives %s, which the ports had at no time in the 8 core and 7 fabric cycles before: %s",
+                       read_ns, stalls_text(data), why));
+    end else if (age_ns > stalls_age_max)
+      stalls_age_max = age_ns;
+    if (window_reads)
+      window_input_read(data[15:0], read_ns);
+  endfunction
+
   function automatic void update_register(bit [11:0] address, bit [2:0] size, bit [31:0] data);
     bit [3:0] lanes;
     if (address[11:2] != ADDR_SCREEN[11:2])
@@ -578,6 +661,8 @@
     if (data_busy) begin
       if (!data_request.write && data_taken && $isunknown(ahb_hrdata))
         fail($sformatf("unknown read data from %03h", data_request.address));
+      else if (!data_request.write && data_taken && data_request.address[11:2] == ADDR_STALLS[11:2])
+        check_stalls_read(ahb_hrdata, data_request_ns);
       if (data_request.write && data_taken && ahb_hresetn)
         update_register(data_request.address, data_request.size, data_request.data);
       ahb_completed++;
@@ -587,12 +672,13 @@
 
     // Address phase sampled at this edge
     if (address_busy) begin
-      data_request = address_request;
-      data_taken   = address_request.select && address_request.bus_ready
-                     && address_request.trans[1] && ahb_hresetn;
-      data_busy    = 1'b1;
-      address_busy = 1'b0;
-      ahb_hwdata  <= address_request.write ? address_request.data : 32'(fabric_rng.next());
+      data_request    = address_request;
+      data_request_ns = $realtime;
+      data_taken      = address_request.select && address_request.bus_ready
+                        && address_request.trans[1] && ahb_hresetn;
+      data_busy       = 1'b1;
+      address_busy    = 1'b0;
+      ahb_hwdata     <= address_request.write ? address_request.data : 32'(fabric_rng.next());
     end else if (!fabric_noise)
       ahb_hwdata  <= 32'(fabric_rng.next());
 
@@ -756,6 +842,21 @@
                      core_reset, core_ready, frames));
   endtask
 
+  function automatic string stalls_text(bit [31:0] data);
+    return $sformatf("INPUT_STALLS %0d WRITER_STALLS %0d", data[15:0], data[31:16]);
+  endfunction
+
+  // Read after the lag, which must give the model's counts exactly. A read
+  // that the monitor has failed is not reported again.
+  task automatic expect_stalls(string what, output bit [31:0] data);
+    longint misses;
+    status_settle();
+    misses = stalls_misses;
+    reg_read(ADDR_STALLS, data);
+    if (stalls_misses == misses && data !== stalls.value())
+      fail($sformatf("%s: STALLS reads %s, the ports saw %s", what, stalls_text(data), stalls_text(stalls.value())));
+  endtask
+
   function automatic bit [31:0] screen_word(int width, int height);
     return {19'b0, 5'(height - 1), 2'b0, 6'(width - 1)};
   endfunction
@@ -941,6 +1042,7 @@
     read_status(status);
     if (status !== 32'h0000_0004)
       fail($sformatf("STATUS after both resets reads %08h, expected 00000004", status));
+    expect_register(ADDR_STALLS, 32'h0, "STALLS after both resets");
   endtask
 
   // ==========================================================================
@@ -984,12 +1086,10 @@
   // Workload
   // ==========================================================================
 
-  task automatic test_workload();
+  task automatic run_workload(output real rate, output real tiles);
     word_t words[$];
     int    frames;
-    real   rate, tiles;
 
-    start_up(1'b0);
     frames = 4;
     for (int frame = 0; frame < frames; frame++) begin
       traffic.scene(test_rng.range(900, 1100), words);
@@ -1025,6 +1125,13 @@
 
     rate  = (window_cycles == 0) ? 0.0 : real'(window_prims) / real'(window_cycles);
     tiles = real'(model.hit_tiles) / real'(model.primitives);
+  endtask
+
+  task automatic test_workload();
+    real rate, tiles;
+
+    start_up(1'b0);
+    run_workload(rate, tiles);
     $display("workload: %0d primitives, %0d chunks, %0d frames, %0d of %0d window cycles took a primitive",
              model.primitives, chunks_seen, out_frame, window_prims, window_cycles);
     $display("FIGURE prims_per_cycle %0.4f", rate);
@@ -2364,6 +2471,7 @@
 
   // Core reset at the given phase of a primitive transfer
   task automatic resets_core_phase(real phase_ns);
+    bit [31:0] data;
     source_gap    = test_rng.chance(50) ? 0 : 20;
     ready_mode    = READY_RANDOM;
     ready_percent = test_rng.range(30, 90);
@@ -2376,6 +2484,7 @@
     send_random(30);
     send_flush();
     wait_idle();
+    expect_stalls($sformatf("STALLS after a core reset %0.3f ns after an edge", phase_ns), data);
     source_gap = 0;
     ready_mode = READY_ALWAYS;
   endtask
@@ -2408,6 +2517,7 @@
     reg_read(ADDR_ID, data);
     if (data !== ID_VALUE)
       fail($sformatf("ID read in the first cycle after the fabric reset gives %08h", data));
+    reg_read(ADDR_STALLS, data);
     expect_register(ADDR_SCREEN, SCREEN_RESET, "SCREEN after a fabric reset");
     frames_before = out_frame;
     send_random(120);
@@ -2483,7 +2593,8 @@
 
   // Long core reset with register accesses inside it
   task automatic resets_core_long();
-    status_t status;
+    status_t   status;
+    bit [31:0] data;
     send_random(100);
     fork
       core_reset(random_phase(), 120);
@@ -2492,6 +2603,7 @@
         read_status(status);
         if (!status.core_reset || status.core_ready)
           fail($sformatf("STATUS inside a core reset reads %08h", status));
+        reg_read(ADDR_STALLS, data);
         reg_write(ADDR_SCREEN, screen_word(20, 30));
         expect_register(ADDR_SCREEN, screen_word(20, 30), "SCREEN written during a core reset");
       end
@@ -2862,7 +2974,7 @@
   task automatic test_config();
     bit [31:0] data;
     int        sizes[20]   = '{10, 20, 1, 1, 64, 1, 1, 32, 3, 5, 16, 8, 33, 17, 63, 31, 64, 32, 5, 29};
-    bit [11:0] unmapped[8] = '{12'h00C, 12'h010, 12'h0FC, 12'h100, 12'h104, 12'h404, 12'h804, 12'hFFC};
+    bit [11:0] unmapped[8] = '{12'h010, 12'h014, 12'h0FC, 12'h100, 12'h104, 12'h404, 12'h804, 12'hFFC};
 
     start_up(1'b0);
 
@@ -2894,6 +3006,9 @@
     reg_write(ADDR_ID, 32'hFFFF_FFFF);
     reg_write(ADDR_STATUS, 32'hFFFF_0007);
     expect_register(ADDR_ID, ID_VALUE, "ID after a write");
+    reg_write(ADDR_STALLS, 32'hFFFF_FFFF);
+    reg_write(12'h00E, 32'h5A5A_A5A5, 3'd1);
+    reg_read(ADDR_STALLS, data);
 
     // Unmapped addresses
     foreach (unmapped[i]) begin
@@ -2909,6 +3024,7 @@
     ahb_transfer(ahb_request(1'b0, 12'h002, '0, 3'd1), data);
     if (data !== ID_VALUE)
       fail($sformatf("halfword read of ID gives %08h", data));
+    ahb_transfer(ahb_request(1'b0, 12'h00F, '0, 3'd0), data);
     ahb_transfer(ahb_request(1'b1, ADDR_SCREEN, screen_word(64, 32), 3'd2, 2'b11), data);
     expect_screen("SEQ write");
     ahb_write_read(ADDR_SCREEN, screen_word(10, 20), ADDR_SCREEN, data);
@@ -3018,6 +3134,398 @@
   endtask
 
   // ==========================================================================
+  // Stall counts
+  // ==========================================================================
+
+  // Input backed up with words to a random tile
+  task automatic stalls_back_up();
+    int x, y;
+    x = test_rng.below(SCREEN_COLS);
+    y = test_rng.below(SCREEN_ROWS);
+    back_up_with(x, y);
+  endtask
+
+  // Window edges and STALLS reads of the stall workload. A read is used
+  // only where the model held one count over its whole lag, so that the
+  // count at the copy's sample point is known without the value read.
+  function automatic void window_input_opened();
+    real before_ns;
+    before_ns       = $realtime - core_period_ns / 2.0;
+    window_counting = 1'b1;
+    windows_opened++;
+    if (window_after_due) begin
+      window_after_due = 1'b0;
+      fail($sformatf("bench: no STALLS read with a known count between steady windows %0d and %0d",
+                     windows_opened - 2, windows_opened - 1));
+    end
+    window_before = input_read;
+    if (!input_read_seen || !stalls.input_over(before_ns, before_ns, window_start_count)) begin
+      window_before.read_ns = -1.0;
+      fail($sformatf("bench: no STALLS read with a known count before steady window %0d", windows_opened - 1));
+    end
+  endfunction
+
+  function automatic void window_input_closed();
+    real after_ns;
+    window_counting = 1'b0;
+    window_end_ns   = window_last_ns;
+    after_ns        = window_end_ns + core_period_ns / 2.0;
+    if (window_before.read_ns < 0.0)
+      return;
+    if (stalls.input_over(after_ns, after_ns, window_end_count))
+      window_after_due = 1'b1;
+    else
+      fail($sformatf("bench: the model has no count at the last edge of steady window %0d", windows_opened - 1));
+  endfunction
+
+  // The first usable read after the window's last edge closes the window.
+  // Its lag may reach back into the window, since the count is the same
+  // over all of it.
+  function automatic void window_input_read(bit [15:0] value, real read_ns);
+    bit [15:0] count;
+    bit [15:0] register_stalls;
+    bit [15:0] port_stalls;
+    bit [15:0] inside_stalls;
+    if (!stalls.input_over(read_ns - stalls_lag_ns(), read_ns, count))
+      return;
+    input_read      = '{value, count, read_ns};
+    input_read_seen = 1'b1;
+    if (!window_after_due || read_ns < window_end_ns)
+      return;
+
+    window_after_due = 1'b0;
+    register_stalls  = value - window_before.value;
+    port_stalls      = count - window_before.count;
+    inside_stalls    = window_end_count - window_start_count;
+    $display("steady window %0d: INPUT_STALLS %0d at %0.3f ns and %0d at %0.3f ns, %0d stalled cycles between the copies' sample points, %0d inside the window",
+             windows_opened - 1, window_before.value, window_before.read_ns, value, read_ns,
+             port_stalls, inside_stalls);
+    if (register_stalls != port_stalls)
+      fail($sformatf("INPUT_STALLS rose by %0d across steady window %0d, over %0d stalled cycles between the copies' sample points",
+                     register_stalls, windows_opened - 1, port_stalls));
+    window_port_stalls     += inside_stalls;
+    window_register_stalls += int'(register_stalls) - int'(port_stalls) + int'(inside_stalls);
+    windows_judged++;
+  endfunction
+
+  // STALLS read in every fabric cycle until window_reads falls
+  task automatic read_stalls_stream();
+    longint    tickets[$];
+    bit [31:0] data;
+    while (window_reads) begin
+      tickets.push_back(ahb_post(ahb_request(1'b0, ADDR_STALLS)));
+      fabric_tick();
+    end
+    foreach (tickets[i])
+      ahb_wait(tickets[i], data);
+  endtask
+
+  // The seed's workload, repeated as the workload run makes it. Every cycle
+  // that the source lost must be in INPUT_STALLS, and the count across the
+  // steady windows must equal the cycles that they lost.
+  task automatic stalls_workload();
+    real       rate, tiles;
+    bit [31:0] data;
+    longint    lost;
+
+    window_reads = 1'b1;
+    fork
+      begin
+        run_workload(rate, tiles);
+        window_reads = 1'b0;
+      end
+      read_stalls_stream();
+    join
+
+    lost = window_cycles - window_prims;
+    $display("workload at seed %0d: %0d of %0d window cycles took a primitive, %0d cycles lost in the windows and %0d in all",
+             seed, window_prims, window_cycles, lost, input_lost);
+    $display("FIGURE workload_seed%0d_prims_per_cycle %0.4f", seed, rate);
+    $display("FIGURE workload_seed%0d_lost_cycles %0d", seed, lost);
+    $display("FIGURE workload_seed%0d_window_input_stalls %0d", seed, window_register_stalls);
+    if (window_after_due || windows_opened == 0 || windows_judged != windows_opened)
+      fail($sformatf("bench: %0d of %0d steady windows had STALLS reads with known counts on both sides",
+                     windows_judged, windows_opened));
+    if (window_port_stalls != lost)
+      fail($sformatf("%0d cycles inside the steady windows had prim_valid high and prim_ready low, and the windows lost %0d",
+                     window_port_stalls, lost));
+    if (window_register_stalls != lost)
+      fail($sformatf("INPUT_STALLS counted %0d stalled cycles inside the steady windows, which lost %0d",
+                     window_register_stalls, lost));
+    expect_stalls("STALLS after the workload", data);
+    if (data[15:0] != 16'(input_lost))
+      fail($sformatf("INPUT_STALLS reads %0d after the workload, which lost %0d cycles with prim_valid high and prim_ready low",
+                     data[15:0], input_lost));
+  endtask
+
+  // chunk_ready is low from before the frame's first chunk, so that it
+  // waits with chunk_valid low first, and rises after exactly the given
+  // number of stalled edges.
+  task automatic stalls_writer_hold(int cycles);
+    entry_t    runs[$];
+    bit [31:0] start_read, end_read;
+    longint    seen;
+    int        x, y;
+
+    expect_stalls("STALLS before a writer hold", start_read);
+    seen = stalls.writer_total;
+    traffic.skip_percent = 0;
+    ready_mode = READY_HOLD;
+    hold_left  = cycles;
+    core_cycles(test_rng.range(20, 80));
+    x = 4 * test_rng.below(16);
+    y = 4 * test_rng.below(8);
+    send_alternating(x, y, 5, runs);
+    send_flush();
+    wait_idle();
+    if (hold_left != 0)
+      fail($sformatf("bench: %0d of %0d stalled cycles left at the end of a writer hold", hold_left, cycles));
+    ready_mode = READY_ALWAYS;
+    traffic.skip_percent = 8;
+
+    expect_stalls($sformatf("STALLS after a writer hold of %0d cycles", cycles), end_read);
+    if (stalls.writer_total - seen != cycles)
+      fail($sformatf("bench: the chunk port saw %0d stalled cycles in a hold of %0d", stalls.writer_total - seen, cycles));
+    if (16'(end_read[31:16] - start_read[31:16]) != 16'(cycles))
+      fail($sformatf("WRITER_STALLS counted %0d over %0d stalled cycles", 16'(end_read[31:16] - start_read[31:16]), cycles));
+  endtask
+
+  // The input backs up behind chunk_ready held low, and its waiting word
+  // stalls until the writer has been ready for long enough.
+  task automatic stalls_input_hold(int extra);
+    bit [31:0] start_read, end_read;
+    longint    seen;
+
+    expect_stalls("STALLS before an input hold", start_read);
+    seen = stalls.input_total;
+    ready_mode = READY_NEVER;
+    stalls_back_up();
+    drop_unoffered();
+    core_cycles(extra);
+    ready_mode = READY_ALWAYS;
+    wait_idle();
+    send_flush();
+    wait_idle();
+
+    expect_stalls("STALLS after an input hold", end_read);
+    if (stalls.input_total - seen < 20 + extra)
+      fail($sformatf("bench: the primitive port saw %0d stalled cycles, at least %0d expected",
+                     stalls.input_total - seen, 20 + extra));
+    if (16'(end_read[15:0] - start_read[15:0]) != 16'(stalls.input_total - seen))
+      fail($sformatf("INPUT_STALLS counted %0d over %0d stalled cycles", 16'(end_read[15:0] - start_read[15:0]),
+                     stalls.input_total - seen));
+    $display("input hold: %0d stalled cycles at the primitive port and %0d at the chunk port",
+             16'(end_read[15:0] - start_read[15:0]), 16'(end_read[31:16] - start_read[31:16]));
+  endtask
+
+  // chunk_ready low with no chunk, and the source idle with prim_ready high
+  task automatic stalls_idle();
+    bit [31:0] start_read, end_read;
+
+    expect_stalls("STALLS before the idle ports", start_read);
+    ready_mode = READY_NEVER;
+    core_cycles(300);
+    ready_mode = READY_ALWAYS;
+    expect_stalls("STALLS after the idle ports", end_read);
+    if (end_read !== start_read)
+      fail($sformatf("STALLS moved from %s to %s with both valids low", stalls_text(start_read), stalls_text(end_read)));
+  endtask
+
+  // Both counts pass 2^16 in one hold, in which a chunk waits and the
+  // input is backed up behind it. STALLS is read throughout while both
+  // counts move in every cycle, also in the first cycle after fabric
+  // resets asserted alone.
+  task automatic stalls_wrap();
+    localparam int HOLD = 65536 + 400;
+    bit [31:0] start_read, end_read, data;
+    longint    input_seen, writer_seen;
+    longint    reads_before;
+    int        limit;
+
+    expect_stalls("STALLS before the wrap", start_read);
+    input_seen   = stalls.input_total;
+    writer_seen  = stalls.writer_total;
+    reads_before = stalls_reads;
+    ready_mode = READY_HOLD;
+    hold_left  = HOLD;
+    stalls_back_up();
+    drop_unoffered();
+
+    // Reads while both counts move
+    for (int i = 0; i < 600; i++) begin
+      reg_read(ADDR_STALLS, data);
+      fabric_cycles(test_rng.below(4));
+    end
+
+    // Fabric resets in mid-count, at the minimum length and longer
+    for (int i = 0; i < 8; i++) begin
+      fabric_cycles(test_rng.below(7));
+      fabric_reset((i % 2 == 0) ? FABRIC_RESET_MIN : FABRIC_RESET_MIN + test_rng.below(40), 1'b0);
+      reg_read(ADDR_STALLS, data);
+      reg_read(ADDR_STALLS, data);
+    end
+    $display("wrap: %0d STALLS reads while both counts moved, largest lag so far %0.3f ns, bound %0.3f ns",
+             stalls_reads - reads_before, stalls_age_max, stalls_lag_ns());
+
+    for (limit = 0; hold_left != 0 && limit < HOLD + 1000; limit++)
+      core_tick();
+    if (hold_left != 0)
+      fail("bench: the wrap hold did not end");
+    wait_idle();
+    ready_mode = READY_ALWAYS;
+    send_flush();
+    wait_idle();
+
+    expect_stalls("STALLS after the wrap", end_read);
+    $display("wrap: INPUT_STALLS %0d to %0d over %0d stalled cycles, WRITER_STALLS %0d to %0d over %0d",
+             start_read[15:0], end_read[15:0], stalls.input_total - input_seen,
+             start_read[31:16], end_read[31:16], stalls.writer_total - writer_seen);
+    if (stalls.writer_total - writer_seen != HOLD)
+      fail($sformatf("bench: the chunk port saw %0d stalled cycles in a hold of %0d", stalls.writer_total - writer_seen, HOLD));
+    if (stalls.input_total - input_seen <= 65536)
+      fail($sformatf("bench: only %0d stalled cycles at the primitive port, too few to wrap", stalls.input_total - input_seen));
+    if (end_read[15:0] != 16'(start_read[15:0] + stalls.input_total - input_seen)
+        || end_read[31:16] != 16'(start_read[31:16] + HOLD))
+      fail($sformatf("STALLS reads %s after the wrap, %s expected modulo 2^16", stalls_text(end_read),
+                     stalls_text({16'(start_read[31:16] + HOLD), 16'(start_read[15:0] + stalls.input_total - input_seen)})));
+
+    // Held counts over a fabric reset, read in the first cycle after it
+    fabric_reset(FABRIC_RESET_MIN, 1'b0);
+    reg_read(ADDR_STALLS, data);
+    if (data !== end_read)
+      fail($sformatf("STALLS reads %s in the first cycle after a fabric reset, %s before it",
+                     stalls_text(data), stalls_text(end_read)));
+  endtask
+
+  // Core reset alone while both counts move. Reads inside a long reset
+  // give the copy made before it. A word offered from the middle of the
+  // reset stalls from the first cycle after it, through the clearing sweep.
+  task automatic stalls_core_reset(int cycles, bit offer);
+    bit [31:0] data;
+    bit [31:0] held;
+    int        reads;
+
+    ready_mode = READY_NEVER;
+    stalls_back_up();
+    core_cycles(test_rng.range(20, 300));
+    if (stalls.input_total == 0 || stalls.writer_total == 0)
+      fail("bench: the counts did not move before the core reset");
+    if (offer) begin
+      traffic.new_draw();
+      restart_words.push_back(traffic.box(0, 7, 0, 3));
+    end
+    fork
+      core_reset(random_phase(), cycles);
+      begin
+        reads = 0;
+        core_cycles(2);
+        while (!core_rst_n) begin
+          reg_read(ADDR_STALLS, held);
+          reads++;
+        end
+        for (int i = 0; i < 8; i++)
+          reg_read(ADDR_STALLS, data);
+      end
+    join
+    wait_core_ready(core_release_ns);
+    wait_sent();
+
+    expect_stalls($sformatf("STALLS after a core reset of %0d cycles", cycles), data);
+    if (offer && stalls.input_total < READY_CORE_MIN - 2)
+      fail($sformatf("bench: the word offered over the clearing sweep stalled for %0d cycles", stalls.input_total));
+    if (!offer && stalls.input_total != 0)
+      fail($sformatf("bench: %0d stalled cycles with no word offered after the core reset", stalls.input_total));
+    $display("core reset of %0d cycles: %0d STALLS reads inside it, the last giving %s, and %s after it",
+             cycles, reads, stalls_text(held), stalls_text(data));
+    ready_mode = READY_ALWAYS;
+    send_flush();
+    wait_idle();
+  endtask
+
+  // The fill wave over the 128 rows of a table, with chunk_ready held low
+  // for the given number of stalled edges once 32 fills of the first round
+  // are written. The rate is of the table's append events over the 64
+  // edges after the first edge with chunk_ready high again.
+  task automatic stalls_wave_hold(int table_number, int cycles);
+    localparam int AFTER = 64;
+    int        tiles[$];
+    int        fill_words[$];
+    int        words, appends, limit;
+    bit [31:0] start_read, end_read;
+    longint    seen;
+    real       rate;
+
+    traffic.skip_percent = 0;
+    list_clear();
+    list_table_tiles(table_number, 128, tiles);
+    expect_stalls("STALLS before the fill wave", start_read);
+    seen = stalls.writer_total;
+    log_start(table_number);
+    send_fill_rounds(tiles, fill_words);
+    words = send_queue.size();
+    for (limit = 0; event_edges.size() < fill_words[0] + 32 && limit < 20000; limit++)
+      core_tick();
+    if (!chunk_waiting)
+      fail("bench: no chunk at the port when the hold in the fill wave starts");
+    ready_mode = READY_HOLD;
+    hold_left  = cycles;
+    for (limit = 0; hold_left != 0 && limit < 1000; limit++)
+      core_tick();
+    if (hold_left != 0)
+      fail("bench: the hold in the fill wave did not end");
+    wait_idle();
+    logging    = 1'b0;
+    ready_mode = READY_ALWAYS;
+    if (event_edges.size() != words)
+      fail($sformatf("fill wave with a hold of %0d: %0d appends logged, %0d expected", cycles, event_edges.size(), words));
+
+    appends = 0;
+    foreach (event_edges[k])
+      if (event_edges[k] > hold_release && event_edges[k] <= hold_release + AFTER) begin
+        appends++;
+        if (k >= fill_words[0] + tiles.size())
+          fail("bench: the cycles after the release in the fill wave reach past its first round of fills");
+      end
+    rate = real'(appends) / real'(AFTER);
+    $display("fill wave in table %0d, chunk_ready low for %0d stalled cycles: %0d appends in the %0d cycles after the release",
+             table_number, cycles, appends, AFTER);
+    $display("FIGURE rate_after_stall_%0d %0.4f", cycles, rate);
+
+    expect_stalls($sformatf("STALLS after a hold of %0d cycles in the fill wave", cycles), end_read);
+    if (stalls.writer_total - seen != cycles)
+      fail($sformatf("bench: the chunk port saw %0d stalled cycles in a hold of %0d", stalls.writer_total - seen, cycles));
+    if (16'(end_read[31:16] - start_read[31:16]) != 16'(cycles))
+      fail($sformatf("WRITER_STALLS counted %0d over a hold of %0d cycles in the fill wave",
+                     16'(end_read[31:16] - start_read[31:16]), cycles));
+    send_flush();
+    wait_idle();
+    traffic.skip_percent = 8;
+  endtask
+
+  task automatic test_stalls();
+    int holds[3] = '{1, 4, 16};
+
+    start_up(1'b0);
+    stalls_workload();
+    expect_register(ADDR_ID, ID_VALUE, $sformatf("ID of version %0d", ID_VERSION));
+
+    stalls_idle();
+    foreach (holds[i])
+      stalls_writer_hold(holds[i]);
+    stalls_writer_hold(test_rng.range(2, 300));
+    stalls_input_hold(0);
+    stalls_input_hold(test_rng.range(1, 100));
+
+    stalls_wrap();
+    stalls_core_reset(CORE_RESET_MIN, 1'b1);
+    stalls_core_reset(CORE_RESET_MIN, 1'b0);
+    stalls_core_reset(120, 1'b1);
+
+    foreach (holds[i])
+      stalls_wave_hold(0, holds[i]);
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -3035,6 +3543,7 @@
       "random": watchdog_ns = 100000.0;
       "review": watchdog_ns = 60000.0;
       "flush":  watchdog_ns = 80000.0;
+      "stalls": watchdog_ns = 300000.0;
       default:  watchdog_ns = 30000.0;
     endcase
     period_ps    = int'(core_period_ns * 1000.0 + 0.5);
@@ -3047,6 +3556,7 @@
     traffic     = new(test_rng);
     model       = new();
     probe_model = new();
+    stalls      = new();
     for (int t = 0; t < TABLE_COUNT; t++) begin
       events[t]    = 0;
       lat_hits[t]  = 0;
@@ -3077,8 +3587,10 @@
       "config":   test_config();
       "random":   test_random();
       "count":    test_count();
+      "stalls":   test_stalls();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
+    final_stalls();
     finish_run();
   end
 
