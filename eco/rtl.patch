--- a/rtl/bin_cfg_sync.sv
+++ b/rtl/bin_cfg_sync.sv
@@ -12,6 +12,7 @@
   output logic [15:0] status_frames,
   output logic        status_core_reset,
   output logic        status_core_ready,
+  output logic [31:0] status_stalls,
 
   input  logic        core_clk,
   input  logic        core_rst_n,
@@ -20,6 +21,7 @@
   output logic [10:0] cfg_core_value,
   output logic        cfg_received,
   input  logic [15:0] core_frames,
+  input  logic [31:0] core_stalls,
   input  logic        core_ready
 );
 
@@ -144,6 +146,7 @@
   logic        status_req;
   logic        status_ack_sync;
   logic [15:0] status_hold;
+  logic [31:0] stalls_hold;
   logic        status_ack;
 
   always_ff @(posedge core_clk) begin
@@ -180,6 +183,13 @@
     end
   end
 
+  // The stall counts travel in the same transfer as the marker count.
+  always_ff @(posedge core_clk) begin
+    if (core_rst_n && !status_req && !status_ack_sync) begin
+      stalls_hold <= core_stalls;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Status, fabric side
   // --------------------------------------------------------------------------
@@ -201,6 +211,14 @@
     end
   end
 
+  // The stall counts belong to the core: the fabric reset leaves their copy
+  // as it is, and only the core reset, through the counters, clears it.
+  always_ff @(posedge fabric_clk) begin
+    if (status_ack) begin
+      status_stalls <= stalls_hold;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Level crossings to the fabric
   // --------------------------------------------------------------------------
--- a/rtl/bin_regs.sv
+++ b/rtl/bin_regs.sv
@@ -27,7 +27,8 @@
   input  logic        cfg_busy,
   input  logic [15:0] status_frames,
   input  logic        status_core_reset,
-  input  logic        status_core_ready
+  input  logic        status_core_ready,
+  input  logic [31:0] status_stalls
 );
 
   // --------------------------------------------------------------------------
@@ -37,8 +38,9 @@
   localparam logic [9:0]  ID_WORD     = 10'h000;
   localparam logic [9:0]  SCREEN_WORD = 10'h001;
   localparam logic [9:0]  STATUS_WORD = 10'h002;
+  localparam logic [9:0]  STALLS_WORD = 10'h003;
 
-  localparam logic [31:0] ID_VALUE    = {16'h4E42, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE    = {16'h4E42, 8'h02, 8'(LANES)};
   localparam logic [5:0]  WIDTH_INIT  = 6'h3F;
   localparam logic [4:0]  HEIGHT_INIT = 5'h1F;
 
@@ -112,6 +114,7 @@
       ID_WORD:     read_value = ID_VALUE;
       SCREEN_WORD: read_value = {19'b0, height_next, 2'b0, width_next};
       STATUS_WORD: read_value = {status_frames, 13'b0, status_core_ready, cfg_busy, status_core_reset};
+      STALLS_WORD: read_value = status_stalls;
       default:     read_value = '0;
     endcase
   end
--- a/rtl/neverset_bin.sv
+++ b/rtl/neverset_bin.sv
@@ -80,6 +80,8 @@
   logic [SCREEN_W-1:0] cfg_core_value;
   logic                cfg_received;
   logic [15:0]         core_frames;
+  logic [31:0]         core_stalls;
+  logic [31:0]         status_stalls;
   logic                core_ready;
 
   bin_regs u_regs (
@@ -100,7 +102,8 @@
     .cfg_busy          (cfg_busy),
     .status_frames     (status_frames),
     .status_core_reset (status_core_reset),
-    .status_core_ready (status_core_ready)
+    .status_core_ready (status_core_ready),
+    .status_stalls     (status_stalls)
   );
 
   // A new screen size waits until no word of a next frame has been taken,
@@ -116,6 +119,7 @@
     .status_frames      (status_frames),
     .status_core_reset  (status_core_reset),
     .status_core_ready  (status_core_ready),
+    .status_stalls      (status_stalls),
     .core_clk           (core_clk),
     .core_rst_n         (core_rst_sync_n),
     .walker_at_boundary (frame_boundary),
@@ -123,6 +127,7 @@
     .cfg_core_value     (cfg_core_value),
     .cfg_received       (cfg_received),
     .core_frames        (core_frames),
+    .core_stalls        (core_stalls),
     .core_ready         (core_ready)
   );
 
@@ -353,4 +358,33 @@
     end
   end
 
+  // ==========================================================================
+  // Stall counts
+  // ==========================================================================
+
+  // A stalled cycle is registered before it is counted, like the marker, so
+  // the ports' budgets keep to their one flop. Each count wraps at 2^16.
+  logic        input_stall;
+  logic        writer_stall;
+  logic [15:0] input_stalls;
+  logic [15:0] writer_stalls;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_sync_n) begin
+      input_stall   <= 1'b0;
+      writer_stall  <= 1'b0;
+      input_stalls  <= '0;
+      writer_stalls <= '0;
+    end else begin
+      input_stall  <= prim_valid & ~prim_ready;
+      writer_stall <= chunk_valid & ~chunk_ready;
+      if (input_stall)
+        input_stalls <= input_stalls + 16'd1;
+      if (writer_stall)
+        writer_stalls <= writer_stalls + 16'd1;
+    end
+  end
+
+  assign core_stalls = {writer_stalls, input_stalls};
+
 endmodule
