diff -ruN a/model/dgr_model.py b/model/dgr_model.py
--- a/model/dgr_model.py	2026-12-23 15:25:05.548265154 +0000
+++ b/model/dgr_model.py	2026-12-23 15:25:18.361761755 +0000
@@ -159,6 +159,7 @@
         self.dropped_pixels = 0
         self.dropped_passes = 0
         self.passes_done = 0
+        self.output_stalls = 0
 
     # register port
 
@@ -177,6 +178,17 @@
         else:
             raise ValueError(f"no writable register at {address:#05x}")
 
+    def read(self, address):
+        counters = {
+            0x003: self.dropped_pixels,
+            0x004: self.dropped_passes,
+            0x007: self.passes_done,
+            0x008: self.output_stalls,
+        }
+        if address not in counters:
+            raise ValueError(f"no register at {address:#05x} in the model")
+        return counters[address]
+
     # input link
 
     def link(self, kind, data):
@@ -220,6 +232,14 @@
             del self.subgrids[number]
         return words
 
+    # output link
+
+    # The model has no timing of its own for out_valid, so the handshake at
+    # every rising clk edge of the output link is given to it.
+    def output_edge(self, valid, ready):
+        if valid and not ready:
+            self.output_stalls = min(self.output_stalls + 1, COUNTER_MAX)
+
     # event stream
 
     def feed(self, event):
@@ -228,6 +248,11 @@
             return self.link(*arguments)
         if name == "reset":
             self.compute_reset()
+        elif name == "config_reset":
+            # clears only the register port, which the model does not hold
+            pass
+        elif name == "output":
+            self.output_edge(*arguments)
         elif name == "control":
             self.control(*arguments)
         elif name == "wterm":
diff -ruN a/model/test_dgr_model.py b/model/test_dgr_model.py
--- a/model/test_dgr_model.py	2026-12-23 15:25:05.548317722 +0000
+++ b/model/test_dgr_model.py	2026-12-23 15:26:41.607787915 +0000
@@ -4,6 +4,8 @@
 import random
 import sys
 
+import pytest
+
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import dgr_model as model
 import gen_phasor_table
@@ -291,3 +293,55 @@
 
     extra = list(engine.run([("link", 0, 0)]))
     assert extra == [] and engine.dropped_pixels == 24
+
+
+# output stalls
+
+def output_events(edges):
+    return [("output", valid, ready) for valid, ready in edges]
+
+
+def test_output_stalls_count_stalled_edges():
+    engine = model.Engine(CHANNELS)
+    assert list(engine.run(output_events([(1, 1), (0, 0), (0, 1), (1, 0), (True, False), (1, 1)]))) == []
+    assert engine.read(0x008) == 2
+
+    rng = random.Random(14)
+    edges = [(rng.random() < 0.7, rng.random() < 0.4) for _ in range(5000)]
+    assert list(engine.run(output_events(edges))) == []
+    stalls = 2 + sum(1 for valid, ready in edges if valid and not ready)
+    assert 1000 < stalls < 3000
+    assert engine.read(0x008) == stalls
+    assert engine.read(0x003) == 0 and engine.read(0x004) == 0 and engine.read(0x007) == 0
+
+
+def test_output_stalls_stop_at_limit():
+    engine = model.Engine(CHANNELS)
+    list(engine.run(output_events([(1, 0)] * 65534)))
+    assert engine.read(0x008) == 65534
+    engine.feed(("output", 1, 0))
+    assert engine.read(0x008) == 65535
+    list(engine.run(output_events([(1, 0)] * 500 + [(1, 1), (0, 0)])))
+    assert engine.read(0x008) == 65535
+
+
+def test_output_stalls_resets_and_writes():
+    engine = model.Engine(CHANNELS)
+    list(engine.run(output_events([(1, 0)] * 37) + [("control", 5)]))
+
+    # kept over a configuration reset and refused writes, cleared by a compute reset
+    engine.feed(("config_reset",))
+    assert engine.read(0x008) == 37 and engine.shift == 5
+    for value in (0, 0xFFFFFFF3):
+        with pytest.raises(ValueError):
+            engine.feed(("write", 0x008, value))
+    assert engine.read(0x008) == 37 and engine.shift == 5
+
+    engine.feed(("reset",))
+    assert engine.read(0x008) == 0 and engine.shift == 0
+    engine.feed(("output", 1, 0))
+    assert engine.read(0x008) == 1
+
+    for address in (0x005, 0x006, 0x009):
+        with pytest.raises(ValueError):
+            engine.read(address)
