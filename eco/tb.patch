--- a/tb/portia_blw_tb.sv
+++ b/tb/portia_blw_tb.sv
@@ -9,6 +9,10 @@
   localparam longint DRAIN_CYCLES = 256;
   localparam longint HISTORY = MAX_CONTROL + DRAIN_CYCLES + 64;
 
+  // release 1.1 vectors, written by the patched model into the build tree
+  localparam string CASES = "build/eco1/src/tests/cases/";
+  localparam int SNAPSHOTS = 7;
+
   localparam longint MGMT_PERIOD_PS = 4000;
   localparam longint MGMT_OFFSET_PS = 1000;
   localparam longint DRIVE_PS = 100;
@@ -59,7 +63,7 @@
   localparam logic [6:0] ADDR_CONTROL = 7'h00;
   localparam logic [6:0] ADDR_STEP = 7'h01;
   localparam logic [6:0] ADDR_STATUS_FIRST = 7'h10;
-  localparam logic [6:0] ADDR_STATUS_LAST = 7'h15;
+  localparam logic [6:0] ADDR_STATUS_LAST = 7'h16;
   localparam logic [15:0] CONTROL_DEFAULT = 16'h001F;
   localparam logic [15:0] STEP_DEFAULT = 16'h9866;
 
@@ -133,7 +137,7 @@
   logic [103:0] compute_vec [0:MAX_COMPUTE-1];
   logic [51:0]  packet_vec [0:MAX_PACKETS-1];
   logic [7:0]   control_vec [0:MAX_CONTROL-1];
-  logic [127:0] event_vec [0:MAX_EVENTS-1];
+  logic [143:0] event_vec [0:MAX_EVENTS-1];
 
   string  test_name;
   real    clk_period_ps;
@@ -301,11 +305,20 @@
     return edge_flags[k][bit_index];
   endfunction
 
+  // snapshot lines: kind in bits 143:140, clk edge in 139:112, seven snapshots below
+  function automatic logic [3:0] snapshot_kind(longint i);
+    return event_vec[i][143:140];
+  endfunction
+
+  function automatic longint snapshot_edge(longint i);
+    return longint'(event_vec[i][139:112]);
+  endfunction
+
   // vector files
   task automatic load_vectors();
     string folder;
 
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {CASES, test_name, "/"};
     for (int i = 0; i < 8; i++)
       meta[i] = 32'hFFFF_FFFF;
     $readmemh({folder, "meta.hex"}, meta);
@@ -319,6 +332,10 @@
       fail(E_SETUP, {folder, "meta.hex is missing or short"});
       return;
     end
+    if (meta[5] != SNAPSHOTS) begin
+      fail(E_SETUP, $sformatf("%smeta.hex gives %0d snapshots a line, the bench reads %0d", folder, meta[5], SNAPSHOTS));
+      return;
+    end
     if (compute_lines < 8 || compute_lines > MAX_COMPUTE)
       fail(E_SETUP, $sformatf("compute.hex length %0d out of range", compute_lines));
     if (packet_lines < 0 || packet_lines > MAX_PACKETS - 1)
@@ -369,13 +386,13 @@
         break;
       end
     for (longint i = 1; i < event_lines; i++)
-      if (event_vec[i][123:96] < event_vec[i - 1][123:96]) begin
+      if (snapshot_edge(i) < snapshot_edge(i - 1)) begin
         fail(E_SETUP, $sformatf("snapshots.hex event %0d is out of order", i));
         break;
       end
     for (longint i = 0; i < event_lines; i++)
-      if (event_vec[i][127:124] > 4) begin
-        fail(E_SETUP, $sformatf("snapshots.hex event %0d has kind %0d", i, event_vec[i][127:124]));
+      if (snapshot_kind(i) > 4) begin
+        fail(E_SETUP, $sformatf("snapshots.hex event %0d has kind %0d", i, snapshot_kind(i)));
         break;
       end
   endtask
@@ -454,7 +471,7 @@
   endtask
 
   // status timeline
-  function automatic logic [15:0] status_value(int index, logic [15:0] snapshot [0:5], bit sleeping);
+  function automatic logic [15:0] status_value(int index, logic [15:0] snapshot [0:SNAPSHOTS-1], bit sleeping);
     if (index == 0)
       return {14'b0, sleeping, snapshot[0][0]};
     return snapshot[index];
@@ -464,20 +481,20 @@
   // to k_last. An event's edge is the one after which its change is seen,
   // so a capture at edge k sees the events of edges before k.
   function automatic void collect_status(int index, longint k_first, longint k_last);
-    logic [15:0] snapshot [0:5];
+    logic [15:0] snapshot [0:SNAPSHOTS-1];
     bit sleeping;
     bit in_window;
     longint event_edge;
     logic [3:0] kind;
 
     allowed.delete();
-    for (int i = 0; i < 6; i++)
+    for (int i = 0; i < SNAPSHOTS; i++)
       snapshot[i] = 16'h0000;
     sleeping = 1'b0;
     in_window = 1'b0;
     for (longint i = 0; i < event_lines; i++) begin
-      event_edge = longint'(event_vec[i][123:96]);
-      kind = event_vec[i][127:124];
+      event_edge = snapshot_edge(i);
+      kind = snapshot_kind(i);
       if (event_edge >= k_last)
         break;
       if (event_edge >= k_first && !in_window) begin
@@ -485,11 +502,11 @@
         in_window = 1'b1;
       end
       case (kind)
-        4'd0: for (int s = 0; s < 6; s++) snapshot[s] = event_vec[i][16 * s +: 16];
+        4'd0: for (int s = 0; s < SNAPSHOTS; s++) snapshot[s] = event_vec[i][16 * s +: 16];
         4'd1: sleeping = 1'b1;
         4'd2: sleeping = 1'b0;
         4'd3: begin
-          for (int s = 0; s < 6; s++)
+          for (int s = 0; s < SNAPSHOTS; s++)
             snapshot[s] = 16'h0000;
           sleeping = 1'b0;
         end
@@ -517,7 +534,7 @@
     in_reset = 1'b0;
     first_seen = 1'b0;
     for (longint i = 0; i < event_lines; i++) begin
-      kind = event_vec[i][127:124];
+      kind = snapshot_kind(i);
       if (kind == 4'd3 || kind == 4'd4) begin
         if (!first_seen)
           in_reset = (kind == 4'd4);
@@ -526,8 +543,8 @@
     end
     in_reset = in_reset && first_seen;
     for (longint i = 0; i < event_lines; i++) begin
-      event_edge = longint'(event_vec[i][123:96]);
-      kind = event_vec[i][127:124];
+      event_edge = snapshot_edge(i);
+      kind = snapshot_kind(i);
       if (event_edge > k_last)
         break;
       if (event_edge < k_first) begin
@@ -1029,8 +1046,8 @@
     // full-load window: the sustained window once adaptation is allowed
     adapt_edge = -1;
     for (longint i = 0; i < event_lines; i++)
-      if (event_vec[i][127:124] == 4'd0 && event_vec[i][0]) begin
-        adapt_edge = longint'(event_vec[i][123:96]) + 1;
+      if (snapshot_kind(i) == 4'd0 && event_vec[i][0]) begin
+        adapt_edge = snapshot_edge(i) + 1;
         break;
       end
     load_first = (adapt_edge > first_valid) ? adapt_edge : first_valid;
