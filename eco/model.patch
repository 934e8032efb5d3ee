--- a/model/blw_model.py
+++ b/model/blw_model.py
@@ -28,7 +28,8 @@
 ADDRESS_CONTROL = 0x00
 ADDRESS_STEP = 0x01
 ADDRESS_STATE = 0x10
-STATUS_ADDRESSES = range(0x10, 0x16)
+STATUS_ADDRESSES = range(0x10, 0x17)
+STATUS_COUNT = len(STATUS_ADDRESSES)
 
 STATUS_OK = 0
 STATUS_UNAVAILABLE = 1
@@ -185,8 +186,17 @@
 
 # estimate
 
+def rounded_sum(near_sum, far_sum):
+    return (near_sum + far_sum + 512) >> 10
+
+
 def estimate(near_sum, far_sum):
-    return saturate((near_sum + far_sum + 512) >> 10, 12)
+    return saturate(rounded_sum(near_sum, far_sum), 12)
+
+
+def estimate_clips(near_sum, far_sum):
+    value = rounded_sum(near_sum, far_sum)
+    return value != saturate(value, 12)
 
 
 # far tail
@@ -210,7 +220,7 @@
         self.active = Configuration()
         self.allowed = False
         self.frames = 0
-        self.snapshots = [0] * 6
+        self.snapshots = [0] * STATUS_COUNT
 
     def tap(self, address, entry):
         return self.tap_states[address][entry] >> 8
@@ -233,12 +243,12 @@
 
     def frame_boundary(self, edge, status, copy, adapt_ok):
         frame = edge // FRAME_CYCLES - 1
-        gain, dfe_tap, estimate_value = status
+        gain, dfe_tap, estimate_value, clips = status
         self.frames = (self.frames + 1) & 0xFFFF
         self.active = copy
         self.allowed = adapt_ok
         self.snapshots = [int(self.allowed), self.frames, gain, dfe_tap, estimate_value,
-                          saturate(self.far_sum >> 10, 16)]
+                          saturate(self.far_sum >> 10, 16), clips]
         if self.next_far_sum is not None:
             self.far_sum = self.next_far_sum
         self.run_pass(frame)
@@ -273,6 +283,8 @@
     def reset(self):
         self.edge_index = 0
         self.estimate = 0
+        self.clips = 0
+        self.frame_clipped = False
         self.loop = GainLoop()
         self.near = NearTail(self.near_taps)
         self.far = FarTail()
@@ -292,6 +304,7 @@
 
         # estimate
         self.estimate = estimate(self.near.near_sum, far.far_output())
+        clipped = estimate_clips(self.near.near_sum, far.far_output())
 
         # slicer
         previous = self.groups[t - 1].decisions[-1] if t > 0 else 0
@@ -308,11 +321,15 @@
         self.near.update(self.groups.get(m), regressors, active, allowed)
         self.sum_register = self.decision_sum(t - 3)
 
-        # far tail
+        # far tail and the clip count
         if t > 0 and t % FRAME_CYCLES == 0:
             if boundary is None:
                 raise ModelError(f"no configuration for the frame boundary at gated edge {t}")
-            far.frame_boundary(t, status, *boundary)
+            self.clips = (self.clips + int(self.frame_clipped)) & 0xFFFF
+            self.frame_clipped = False
+            far.frame_boundary(t, status + (self.clips,), *boundary)
+        # the estimate loaded at a boundary edge belongs to the frame that begins there
+        self.frame_clipped = self.frame_clipped or clipped
         far.write_history(t, self.sum_register)
         far.add_error(t, group)
 
@@ -370,7 +387,7 @@
             self.kind[k] = kind
             if kind == "reset":
                 if gated != "reset":
-                    self.events.append((EVENT_SNAPSHOT, k, [0] * 6))
+                    self.events.append((EVENT_SNAPSHOT, k, [0] * STATUS_COUNT))
                 gated = "reset"
             elif kind == "gated":
                 if gated == "reset":
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -16,9 +16,16 @@
 CASES = ROOT / "tests" / "cases"
 FILES = ("meta", "compute", "packets", "control", "snapshots")
 
+# seven 16-bit snapshots do not fit the 128-bit snapshot line of release
+# 1.0, so the kind and the edge move up to bits 143:140 and 139:112
+SNAPSHOT_EDGE_SHIFT = 16 * model.STATUS_COUNT
+SNAPSHOT_KIND_SHIFT = SNAPSHOT_EDGE_SHIFT + 28
+SNAPSHOT_DIGITS = (SNAPSHOT_KIND_SHIFT + 4) // 4
+
 ADDRESSES = {
     "CONTROL": 0x00, "STEP": 0x01, "STATE": 0x10, "FRAMES": 0x11,
     "GAIN": 0x12, "DFE_TAP": 0x13, "ESTIMATE": 0x14, "FAR_SUM": 0x15,
+    "ESTIMATE_CLIPS": 0x16,
 }
 OPERATIONS = {"read": 0, "write": 1, "reserved2": 2, "reserved3": 3}
 
@@ -310,7 +317,9 @@
         packets = [f"{(w.offer << 20) | (int(w.start) << 17) | (int(w.end) << 16) | w.data:013x}" for w in self.words]
         control = [f"{(self.out_ready[j] << 1) | self.mgmt_reset_n[j]:x}" for j in range(len(self.out_ready))]
         snapshots = [self.snapshot_line(event) for event in self.events]
-        meta = [len(compute), len(packets), len(control), len(snapshots), self.scenario.get("flags", 0), 0, 0, 0]
+        # word 5 gives the snapshots a line, so that a bench refuses vectors of the 1.0 layout
+        meta = [len(compute), len(packets), len(control), len(snapshots), self.scenario.get("flags", 0),
+                model.STATUS_COUNT, 0, 0]
         notes = []
         for first, last in self.unchecked_edges():
             notes.append(f"// clk edges {first} to {last} not compared: the reset synchronizer has not yet "
@@ -341,10 +350,10 @@
 
     def snapshot_line(self, event):
         kind, edge, data = event
-        value = (kind << 124) | (edge << 96)
+        value = (kind << SNAPSHOT_KIND_SHIFT) | (edge << SNAPSHOT_EDGE_SHIFT)
         for index, snapshot in enumerate(data or []):
             value |= model.to_unsigned(snapshot, 16) << (16 * index)
-        return f"{value:032x}"
+        return f"{value:0{SNAPSHOT_DIGITS}x}"
 
 
 def load(name):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -97,6 +97,97 @@
     assert estimate(-(1 << 33), 0) == -2048
 
 
+# estimate clips
+
+CLIP_HIGH = (2047 << 10) + 512
+RAIL_HIGH = (2047 << 10) + 511
+RAIL_LOW = -(2048 << 10) - 512
+CLIP_LOW = -(2048 << 10) - 513
+
+
+def test_clip_rule_at_the_rails():
+    assert estimate(RAIL_HIGH, 0) == 2047 and not model.estimate_clips(RAIL_HIGH, 0)
+    assert estimate(CLIP_HIGH, 0) == 2047 and model.estimate_clips(CLIP_HIGH, 0)
+    assert estimate(RAIL_LOW, 0) == -2048 and not model.estimate_clips(RAIL_LOW, 0)
+    assert estimate(CLIP_LOW, 0) == -2048 and model.estimate_clips(CLIP_LOW, 0)
+    assert model.estimate_clips(0, CLIP_HIGH) and not model.estimate_clips(-512, CLIP_HIGH)
+    assert not model.estimate_clips(0, 0)
+
+
+def clip_counts(edges, forced, domain=None):
+    # forced: near sum that the estimate sees at a gated edge; the taps stay
+    # 0, so the forced value lasts exactly one edge
+    domain = domain or model.ComputeDomain()
+    counts = {}
+    for _ in range(edges):
+        t = domain.edge_index
+        if t in forced:
+            domain.near.partial[0] = forced[t]
+        boundary = (Configuration(0x00), False) if t > 0 and t % model.FRAME_CYCLES == 0 else None
+        domain.edge([0] * 5, True, boundary)
+        if boundary is not None:
+            counts[t] = domain.far.snapshots[6]
+    return counts
+
+
+def test_clip_count_by_frame():
+    counts = clip_counts(1100, {10: CLIP_HIGH, 20: CLIP_LOW, 200: CLIP_HIGH, 300: CLIP_LOW, 900: CLIP_HIGH})
+    assert counts == {256: 1, 512: 2, 768: 2, 1024: 3}
+    counts = clip_counts(1100, {10: RAIL_HIGH, 300: RAIL_LOW, 600: RAIL_HIGH})
+    assert set(counts.values()) == {0}
+
+
+def test_clip_at_the_boundary_edge():
+    assert clip_counts(800, {256: CLIP_HIGH}) == {256: 0, 512: 1, 768: 1}
+    assert clip_counts(800, {255: CLIP_LOW}) == {256: 1, 512: 1, 768: 1}
+    assert clip_counts(800, {511: CLIP_LOW, 512: CLIP_HIGH}) == {256: 0, 512: 1, 768: 2}
+
+
+def test_clip_count_wraps():
+    domain = model.ComputeDomain()
+    domain.clips = 0xFFFE
+    assert clip_counts(800, {100: CLIP_HIGH, 300: CLIP_HIGH}, domain) == {256: 0xFFFF, 512: 0, 768: 0}
+
+
+def forced_run(reset_low, idle_high, forced, edges=1400):
+    # forced: near sum that the estimate sees at a clk edge that passes the gate
+    clocks, idle = schedule(reset_low, idle_high, edges)
+    samples = [[0] * 5 for _ in range(edges)]
+    boundaries = {k: (Configuration(0x00), False) for k in clocks.boundaries}
+    gated = [k for k in range(edges) if clocks.gated_index[k] is not None]
+    following = dict(zip(gated, gated[1:]))
+
+    def trace(k, domain):
+        if following.get(k) in forced:
+            domain.near.partial[0] = forced[following[k]]
+
+    _, events = model.run_compute(clocks, samples, idle, boundaries, trace=trace)
+    return clocks, [(event[1], event[2][6]) for event in events if event[0] == model.EVENT_SNAPSHOT]
+
+
+def test_clip_count_holds_during_sleep():
+    # the frame that holds the sleep keeps the clip seen before it
+    clocks, snapshots = forced_run([[0, 10]], [[300, 700]], {292: CLIP_LOW})
+    assert clocks.boundaries[:2] == [268, 920]
+    assert snapshots[:3] == [(2, 0), (268, 0), (920, 1)]
+    clocks, snapshots = forced_run([[0, 10]], [[300, 700]], {701: CLIP_HIGH})
+    assert snapshots[:3] == [(2, 0), (268, 0), (920, 1)]
+
+
+def test_clip_count_clears_at_compute_reset():
+    forced = {112: CLIP_HIGH, 312: CLIP_LOW, 562: CLIP_HIGH, 1000: CLIP_HIGH}
+    clocks, snapshots = forced_run([[0, 10], [600, 619]], [], forced)
+    zero = clocks.edge_zero[1]
+    assert clocks.edge_zero == [12, 621]
+    assert snapshots[:6] == [(2, 0), (268, 1), (524, 2), (602, 0), (zero + 256, 0), (zero + 512, 1)]
+
+
+def test_clips_run():
+    run = gen_vectors.load("clips").simulate()
+    values = [data[6] for kind, _, data in run.events if kind == model.EVENT_SNAPSHOT]
+    assert values == [0] * 10 + [1, 2, 2, 3] + [0] * 10 + [1, 2]
+
+
 # saturation of the states
 
 def test_saturations():
@@ -131,11 +222,11 @@
 
     far = model.FarTail()
     far.far_sum = 1 << 30
-    far.frame_boundary(256, (0, 0, 0), Configuration(), True)
+    far.frame_boundary(256, (0, 0, 0, 0), Configuration(), True)
     assert far.snapshots[5] == 32767
     far.far_sum = -(1 << 30)
-    far.frame_boundary(512, (0, 0, 0), Configuration(), True)
-    assert far.snapshots[5] == -32768
+    far.frame_boundary(512, (0, 0, 0, 0xFFFF), Configuration(), True)
+    assert far.snapshots[5] == -32768 and far.snapshots[6] == 0xFFFF
 
 
 # slicer
@@ -383,13 +474,15 @@
     assert out == [(True, False, header(0, 0, 0x01, True, 0)), (False, True, 0x9866)]
     _, out, actions = run_node([("s", header(0, 0, 0x13)), ("e", 0)])
     assert out[1] == (False, True, None) and ("status", 3) in actions
+    _, out, actions = run_node([("s", header(0, 0, 0x16)), ("e", 0)])
+    assert out[1] == (False, True, None) and ("status", 6) in actions
     _, out, actions = run_node([("s", header(0, 0, 0x15)), ("e", 0)], compute_in_reset=True)
     assert out == [(True, False, header(0, 0, 0x15, True, 1)), (False, True, 0)]
     assert not [a for a in actions if a[0] == "status"]
 
 
 def test_packet_errors():
-    for operation, address in ((1, 0x10), (1, 0x14), (0, 0x02), (0, 0x16), (0, 0x7F), (2, 0x00), (3, 0x01)):
+    for operation, address in ((1, 0x10), (1, 0x14), (1, 0x16), (0, 0x02), (0, 0x17), (0, 0x7F), (2, 0x00), (3, 0x01)):
         node, out, actions = run_node([("s", header(0, operation, address)), ("e", 0x1234)])
         assert out == [(True, False, header(0, operation, address, True, 2)), (False, True, 0)]
         assert node.registers.configuration == Configuration()
@@ -433,6 +526,17 @@
     gen_vectors.Run("quiet", scenario)
 
 
+# vector files
+
+def test_snapshot_line_layout():
+    line = gen_vectors.Run.snapshot_line(None, (model.EVENT_SNAPSHOT, 0xABCDEF, [1, 2, 3, 4, -5, 6, 0xFFFF]))
+    value = int(line, 16)
+    assert len(line) == 36 and value >> 140 == 0 and (value >> 112) & 0xFFFFFFF == 0xABCDEF
+    assert [(value >> (16 * i)) & 0xFFFF for i in range(7)] == [1, 2, 3, 4, 0xFFFB, 6, 0xFFFF]
+    line = gen_vectors.Run.snapshot_line(None, (model.EVENT_RESET_ENDS, 7, None))
+    assert int(line, 16) == (4 << 140) | (7 << 112)
+
+
 # drift run
 
 def test_drift_run_has_no_drift():
