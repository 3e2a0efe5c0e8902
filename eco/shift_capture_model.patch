diff -ruN a/model/dgr_model.py b/model/dgr_model.py
--- a/model/dgr_model.py	2026-12-25 00:07:54.494256232 +0000
+++ b/model/dgr_model.py	2026-12-25 00:11:13.185992201 +0000
@@ -8,7 +8,7 @@
 PIXELS = SIDE * SIDE
 COUNTER_MAX = 0xFFFF
 ID_CODE = 0x444752
-METAL_REVISION = 1
+METAL_REVISION = 2
 
 TABLE = tuple(math.floor(511 * math.sin(math.pi * m / 512) + 0.5) for m in range(257))
 
diff -ruN a/model/test_dgr_model.py b/model/test_dgr_model.py
--- a/model/test_dgr_model.py	2026-12-25 00:07:54.495433791 +0000
+++ b/model/test_dgr_model.py	2026-12-25 00:11:13.186630398 +0000
@@ -361,12 +361,12 @@
 
 def test_status_metal_revision():
     engine = model.Engine(CHANNELS)
-    assert engine.read(0x002) == 0x10000005
+    assert engine.read(0x002) == 0x20000005
     list(engine.run(output_events([(1, 0)]) + [("control", 9), ("config_reset",), ("reset",)]))
-    assert engine.read(0x002) >> 13 == 0x8000
+    assert engine.read(0x002) >> 13 == 0x10000
     with pytest.raises(model.AccessError):
         engine.write(0x002, 0)
-    assert engine.read(0x002) >> 28 == 1
+    assert engine.read(0x002) >> 28 == 2
 
 
 def test_status_stalled_set_by_each_stalled_edge():
@@ -375,7 +375,7 @@
     assert stalled(engine) == 0
 
     engine.feed(("output", 1, 0))
-    assert engine.read(0x002) == 0x1000000D
+    assert engine.read(0x002) == 0x2000000D
 
     # set by every stall after the read, and by nothing else
     rng = random.Random(15)
@@ -419,7 +419,7 @@
 def test_status_stalled_cleared_by_compute_reset():
     engine = stalled_engine()
     engine.feed(("reset",))
-    assert engine.read(0x002) == 0x10000005
+    assert engine.read(0x002) == 0x20000005
 
     # refused while in reset, no stall seen, clear after the release
     engine = stalled_engine()
@@ -431,7 +431,7 @@
         engine.feed(("output", 1, 0))
     engine.feed(("output", 0, 0))
     engine.feed(("reset_release",))
-    assert engine.read(0x002) == 0x10000005 and engine.read(0x001) == 0
+    assert engine.read(0x002) == 0x20000005 and engine.read(0x001) == 0
     engine.feed(("output", 1, 0))
     assert stalled(engine) == 1
 
