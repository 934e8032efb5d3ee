--- a/tests/cases/packets.json
+++ b/tests/cases/packets.json
@@ -20,6 +20,7 @@
     {"at": {"frame": 0, "ns": 60}, "op": "read", "addr": "DFE_TAP"},
     {"at": {"frame": 0, "ns": 68}, "op": "read", "addr": "ESTIMATE"},
     {"at": {"frame": 0, "ns": 76}, "op": "read", "addr": "FAR_SUM"},
+    {"at": {"frame": 0, "ns": 84}, "op": "read", "addr": "ESTIMATE_CLIPS"},
     {"at": {"frame": 2, "ns": 20}, "op": "write", "addr": "STEP", "data": "0xFFFF"},
     {"at": {"frame": 2, "ns": 28}, "op": "read", "addr": "STEP"},
     {"at": {"frame": 2, "ns": 100}, "op": "write", "addr": "CONTROL", "data": "0xFFFF"},
@@ -33,11 +34,12 @@
     {"at": {"frame": 4, "ns": 28}, "op": "write", "addr": 21, "data": "0x0000"},
     {"at": {"frame": 4, "ns": 36}, "op": "read", "addr": 2, "data": "0x0000"},
     {"at": {"frame": 4, "ns": 44}, "op": "read", "addr": 15, "data": "0x0000"},
-    {"at": {"frame": 4, "ns": 52}, "op": "read", "addr": 22, "data": "0x0000"},
+    {"at": {"frame": 4, "ns": 52}, "op": "read", "addr": 23, "data": "0x0000"},
     {"at": {"frame": 4, "ns": 60}, "op": "read", "addr": 127, "data": "0x0000"},
     {"at": {"frame": 4, "ns": 68}, "op": 2, "addr": 0, "data": "0x0000"},
     {"at": {"frame": 4, "ns": 76}, "op": 3, "addr": 1, "data": "0x0000"},
     {"at": {"frame": 4, "ns": 84}, "op": "write", "addr": 17, "data": "0x0000"},
+    {"at": {"frame": 4, "ns": 92}, "op": "write", "addr": 22, "data": "0x0000"},
     {"at": {"frame": 5, "ns": 20}, "words": [["se", "0x0200"]]},
     {"at": {"frame": 5, "ns": 28}, "words": [["s", "0x0200"], ["", "0x0000"], ["e", "0x0000"]]},
     {"at": {"frame": 5, "ns": 48}, "words": [["s", "0x0001"], ["", "0x1111"], ["", "0x2222"], ["", "0x3333"], ["e", "0x4444"]]},
--- a/tests/cases/random.json
+++ b/tests/cases/random.json
@@ -1,5 +1,5 @@
 {
-  "description": "random samples, first PAM4 with strong noise and ISI, then uniform over the whole 10-bit range, then uniform over a narrow range; every frame changes STEP or CONTROL, covering 0 and the bound of every step, values above the bound, every loop alone and the far tail enabled without adaptation and adapting without being enabled; from frame 24 clean PAM4 with every loop adapting (STEP 0x2444) up to frame 38, so that the history ring fills and the far tail sums and adapts over all 128 words, the eight oldest of them from the regressor store",
+  "description": "random samples, first PAM4 with strong noise and ISI, then uniform over the whole 10-bit range, then uniform over a narrow range; every frame changes STEP or CONTROL, covering 0 and the bound of every step, values above the bound, every loop alone and the far tail enabled without adaptation and adapting without being enabled; from frame 24 clean PAM4 with every loop adapting (STEP 0x2444) up to frame 38, so that the history ring fills and the far tail sums and adapts over all 128 words, the eight oldest of them from the regressor store; ESTIMATE_CLIPS is read in four frames and stays 0",
   "clk_edges": 10200,
   "rst_n_low": [[0, 10]],
   "mgmt_rst_n_low": [[0, 3]],
@@ -25,6 +25,7 @@
     {"at": {"frame": 3, "ns": 120}, "op": "read", "addr": "DFE_TAP"},
     {"at": {"frame": 4, "ns": 20}, "op": "write", "addr": "CONTROL", "data": "0x00"},
     {"at": {"frame": 4, "ns": 120}, "op": "read", "addr": "ESTIMATE"},
+    {"at": {"frame": 4, "ns": 170}, "op": "read", "addr": "ESTIMATE_CLIPS"},
     {"at": {"frame": 5, "ns": 20}, "op": "write", "addr": "CONTROL", "data": "0x1F"},
     {"at": {"frame": 5, "ns": 32}, "op": "write", "addr": "STEP", "data": "0x0807"},
     {"at": {"frame": 5, "ns": 120}, "op": "read", "addr": "FAR_SUM"},
@@ -54,6 +55,7 @@
     {"at": {"frame": 16, "ns": 20}, "op": "write", "addr": "STEP", "data": "0x3333"},
     {"at": {"frame": 16, "ns": 32}, "op": "write", "addr": "CONTROL", "data": "0x1E"},
     {"at": {"frame": 16, "ns": 120}, "op": "read", "addr": "STEP"},
+    {"at": {"frame": 16, "ns": 170}, "op": "read", "addr": "ESTIMATE_CLIPS"},
     {"at": {"frame": 17, "ns": 20}, "op": "write", "addr": "CONTROL", "data": "0x1D"},
     {"at": {"frame": 17, "ns": 120}, "op": "read", "addr": "CONTROL"},
     {"at": {"frame": 18, "ns": 20}, "op": "write", "addr": "CONTROL", "data": "0x1B"},
@@ -75,6 +77,7 @@
     {"at": {"frame": 28, "ns": 120}, "op": "read", "addr": "STATE"},
     {"at": {"frame": 29, "ns": 120}, "op": "read", "addr": "FRAMES"},
     {"at": {"frame": 30, "ns": 120}, "op": "read", "addr": "FAR_SUM"},
+    {"at": {"frame": 30, "ns": 170}, "op": "read", "addr": "ESTIMATE_CLIPS"},
     {"at": {"frame": 31, "ns": 120}, "op": "read", "addr": "ESTIMATE"},
     {"at": {"frame": 32, "ns": 120}, "op": "read", "addr": "GAIN"},
     {"at": {"frame": 33, "ns": 120}, "op": "read", "addr": "DFE_TAP"},
@@ -82,7 +85,8 @@
     {"at": {"frame": 35, "ns": 120}, "op": "read", "addr": "FRAMES"},
     {"at": {"frame": 36, "ns": 120}, "op": "read", "addr": "FAR_SUM"},
     {"at": {"frame": 37, "ns": 120}, "op": "read", "addr": "ESTIMATE"},
-    {"at": {"frame": 38, "ns": 120}, "op": "read", "addr": "GAIN"}
+    {"at": {"frame": 38, "ns": 120}, "op": "read", "addr": "GAIN"},
+    {"at": {"frame": 38, "ns": 170}, "op": "read", "addr": "ESTIMATE_CLIPS"}
   ],
   "expect": {
     "active": [
--- a/tests/cases/saturation.json
+++ b/tests/cases/saturation.json
@@ -1,5 +1,5 @@
 {
-  "description": "samples at the format extremes with every step at 0; the first reset epoch drives the DFE tap state to its minimum, the gain state to its maximum, the near taps to their minimum and the estimate to -2048; the second, after a compute reset, drives the near taps to their maximum and the estimate to +2047; errors saturate both ways throughout",
+  "description": "samples at the format extremes with every step at 0; the first reset epoch drives the DFE tap state to its minimum, the gain state to its maximum, the near taps to their minimum and the estimate to -2048; the second, after a compute reset, drives the near taps to their maximum and the estimate to +2047; errors saturate both ways throughout; ESTIMATE_CLIPS is read in both epochs, across two frame boundaries at which it moves, while a read waits as the compute reset begins, and in frame -1 after it",
   "clk_edges": 9300,
   "rst_n_low": [[0, 10], [4900, 4916]],
   "mgmt_rst_n_low": [[0, 3]],
@@ -17,13 +17,24 @@
   ],
   "packets": [
     {"at": {"frame": 3, "ns": 120}, "op": "read", "addr": "DFE_TAP"},
+    {"at": {"frame": 8, "ns": 170}, "op": "read", "addr": "ESTIMATE_CLIPS"},
+    {"at": {"frame": 9, "ns": 170}, "op": "read", "addr": "ESTIMATE_CLIPS"},
     {"at": {"frame": 8, "ns": 120}, "op": "read", "addr": "DFE_TAP"},
     {"at": {"frame": 9, "ns": 120}, "op": "read", "addr": "GAIN"},
     {"at": {"frame": 12, "ns": 120}, "op": "read", "addr": "ESTIMATE"},
+    {"at": {"frame": 13, "ns": -8}, "op": "read", "addr": "ESTIMATE_CLIPS"},
+    {"at": {"frame": 14, "ns": 170}, "op": "read", "addr": "ESTIMATE_CLIPS"},
+    {"at": {"frame": 15, "ns": -20}, "op": "read", "addr": "ESTIMATE_CLIPS"},
     {"at": {"frame": 17, "ns": 120}, "op": "read", "addr": "FAR_SUM"},
+    {"at": {"frame": 17, "ns": 170}, "op": "read", "addr": "ESTIMATE_CLIPS"},
+    {"at": {"frame": 18, "ns": 4}, "op": "read", "addr": "ESTIMATE_CLIPS"},
+    {"at": {"frame": -1, "epoch": 1, "ns": 60}, "op": "read", "addr": "ESTIMATE_CLIPS"},
     {"at": {"frame": 5, "epoch": 1, "ns": 120}, "op": "read", "addr": "DFE_TAP"},
+    {"at": {"frame": 9, "epoch": 1, "ns": 170}, "op": "read", "addr": "ESTIMATE_CLIPS"},
     {"at": {"frame": 10, "epoch": 1, "ns": 120}, "op": "read", "addr": "ESTIMATE"},
-    {"at": {"frame": 15, "epoch": 1, "ns": 120}, "op": "read", "addr": "FAR_SUM"}
+    {"at": {"frame": 13, "epoch": 1, "ns": -8}, "op": "read", "addr": "ESTIMATE_CLIPS"},
+    {"at": {"frame": 15, "epoch": 1, "ns": 120}, "op": "read", "addr": "FAR_SUM"},
+    {"at": {"frame": 15, "epoch": 1, "ns": 170}, "op": "read", "addr": "ESTIMATE_CLIPS"}
   ],
   "expect": {"active": [
     {"frame": 0, "control": "0x0A", "step": "0x0000"},
