--- a/rtl/blw_domain_bridge.sv
+++ b/rtl/blw_domain_bridge.sv
@@ -16,7 +16,7 @@
   input  logic        scan_en,
   output logic [31:0] cfg_copy,
   output logic        adapt_ok,
-  input  logic [95:0] status_snapshot,
+  input  logic [111:0] status_snapshot,
   input  logic        core_sleeping
 );
 
@@ -214,6 +214,7 @@
       3'd3: capture_next = status_snapshot[63:48];
       3'd4: capture_next = status_snapshot[79:64];
       3'd5: capture_next = status_snapshot[95:80];
+      3'd6: capture_next = status_snapshot[111:96];
       default: capture_next = '0;
     endcase
   end
--- a/rtl/blw_estimate.sv
+++ b/rtl/blw_estimate.sv
@@ -3,7 +3,8 @@
   input  logic               rst,
   input  logic signed [25:0] near_sum,
   input  logic signed [33:0] far_sum,
-  output logic signed [11:0] estimate
+  output logic signed [11:0] estimate,
+  output logic               estimate_clip
 );
 
   logic signed [34:0] total;
@@ -17,6 +18,7 @@
 
   // saturate to 12 bits
   assign in_range = rounded[24:11] == {14{rounded[11]}};
+  assign estimate_clip = !in_range;
 
   always_comb begin
     if (in_range) begin
--- a/rtl/blw_far_config.sv
+++ b/rtl/blw_far_config.sv
@@ -11,6 +11,7 @@
   input  logic signed [12:0] gain,
   input  logic signed [12:0] dfe_tap,
   input  logic signed [11:0] estimate,
+  input  logic               estimate_clip,
   input  logic signed [23:0] far_scaled,
   output logic               adapt_gain,
   output logic               adapt_dfe,
@@ -20,7 +21,7 @@
   output logic [3:0]         step_dfe,
   output logic [3:0]         step_near,
   output logic [3:0]         step_far,
-  output logic [95:0]        status_snapshot
+  output logic [111:0]       status_snapshot
 );
 
   logic        allowed;
@@ -30,6 +31,8 @@
   logic [15:0] far_sum_snapshot;
   logic        far_in_range;
   logic [15:0] far_saturated;
+  logic        frame_clipped;
+  logic [15:0] clip_count;
 
   // active configuration, loop enables kept with the allowed flag applied
   always_ff @(posedge clk) begin
@@ -66,17 +69,33 @@
       dfe_tap_snapshot <= '0;
       estimate_snapshot <= '0;
       far_sum_snapshot <= '0;
+      clip_count <= '0;
     end else if (frame_end) begin
       gain_snapshot <= 16'(gain);
       dfe_tap_snapshot <= 16'(dfe_tap);
       estimate_snapshot <= 16'(estimate);
       far_sum_snapshot <= far_saturated;
+      clip_count <= clip_count + 16'(frame_clipped);
+    end
+  end
+
+  // An edge at a frame boundary loads an estimate of the next frame, so it
+  // restarts the flag. The flag is clocked at every gated edge, apart from the
+  // snapshots' clock gate, which opens only at frame boundaries.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      frame_clipped <= 1'b0;
+    end else if (frame_end) begin
+      frame_clipped <= estimate_clip;
+    end else begin
+      frame_clipped <= frame_clipped || estimate_clip;
     end
   end
 
   // the frame counter and the allowed flag load at the same edges with the
   // values of the frames and state snapshots, so they serve as both
   assign status_snapshot = {
+    clip_count,
     far_sum_snapshot,
     estimate_snapshot,
     dfe_tap_snapshot,
--- a/rtl/blw_far_tail.sv
+++ b/rtl/blw_far_tail.sv
@@ -9,6 +9,7 @@
   input  logic signed [12:0] gain,
   input  logic signed [12:0] dfe_tap,
   input  logic signed [11:0] estimate,
+  input  logic               estimate_clip,
   output logic               adapt_gain,
   output logic               adapt_dfe,
   output logic               adapt_near,
@@ -16,7 +17,7 @@
   output logic [3:0]         step_dfe,
   output logic [3:0]         step_near,
   output logic signed [33:0] far_sum,
-  output logic [95:0]        status_snapshot
+  output logic [111:0]       status_snapshot
 );
 
   logic               frame_end;
@@ -78,6 +79,7 @@
     .gain            (gain),
     .dfe_tap         (dfe_tap),
     .estimate        (estimate),
+    .estimate_clip   (estimate_clip),
     .far_scaled      (far_scaled),
     .adapt_gain      (adapt_gain),
     .adapt_dfe       (adapt_dfe),
--- a/rtl/blw_pkg.sv
+++ b/rtl/blw_pkg.sv
@@ -19,6 +19,7 @@
   localparam logic [6:0] ADDR_DFE_TAP = 7'h13;
   localparam logic [6:0] ADDR_ESTIMATE = 7'h14;
   localparam logic [6:0] ADDR_FAR_SUM = 7'h15;
+  localparam logic [6:0] ADDR_ESTIMATE_CLIPS = 7'h16;
 
   localparam logic [15:0] CONTROL_RESET = 16'h001F;
   localparam logic [15:0] STEP_RESET = 16'h9866;
--- a/rtl/blw_registers.sv
+++ b/rtl/blw_registers.sv
@@ -35,7 +35,7 @@
 
   // a new access, ignoring the cycle in which the last one is done
   assign access_start = access_valid && !access_done && !status_waiting;
-  assign address_status = access_address >= ADDR_STATE && access_address <= ADDR_FAR_SUM;
+  assign address_status = access_address >= ADDR_STATE && access_address <= ADDR_ESTIMATE_CLIPS;
 
   // step fields clamped on write
   assign step_clamped[3:0] = access_wdata[3:0] > STEP_MAX ? STEP_MAX : access_wdata[3:0];
--- a/rtl/portia_blw.sv
+++ b/rtl/portia_blw.sv
@@ -106,7 +106,7 @@
 
   logic [31:0] cfg_copy;
   logic        adapt_ok;
-  logic [95:0] status_snapshot;
+  logic [111:0] status_snapshot;
 
   blw_domain_bridge u_domain_bridge (
     .mgmt_clk           (mgmt_clk),
@@ -136,6 +136,7 @@
   logic signed [12:0] gain;
   logic signed [12:0] dfe_tap;
   logic signed [11:0] estimate;
+  logic               estimate_clip;
   logic               adapt_gain;
   logic               adapt_dfe;
   logic               adapt_near;
@@ -155,6 +156,7 @@
     .gain            (gain),
     .dfe_tap         (dfe_tap),
     .estimate        (estimate),
+    .estimate_clip   (estimate_clip),
     .adapt_gain      (adapt_gain),
     .adapt_dfe       (adapt_dfe),
     .adapt_near      (adapt_near),
@@ -247,11 +249,12 @@
   );
 
   blw_estimate u_estimate (
-    .clk      (core_clk),
-    .rst      (core_rst),
-    .near_sum (near_sum),
-    .far_sum  (far_sum),
-    .estimate (estimate)
+    .clk           (core_clk),
+    .rst           (core_rst),
+    .near_sum      (near_sum),
+    .far_sum       (far_sum),
+    .estimate      (estimate),
+    .estimate_clip (estimate_clip)
   );
 
   blw_output u_output (
