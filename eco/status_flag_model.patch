diff -ruN a/model/dgr_model.py b/model/dgr_model.py
--- a/model/dgr_model.py	2026-12-23 22:16:42.820679959 +0000
+++ b/model/dgr_model.py	2026-12-23 22:17:05.926230811 +0000
@@ -7,6 +7,8 @@
 SIDE = 32
 PIXELS = SIDE * SIDE
 COUNTER_MAX = 0xFFFF
+ID_CODE = 0x444752
+METAL_REVISION = 1
 
 TABLE = tuple(math.floor(511 * math.sin(math.pi * m / 512) + 0.5) for m in range(257))
 
@@ -140,11 +142,16 @@
         self.shift = shift
 
 
+class AccessError(ValueError):
+    pass
+
+
 class Engine:
     def __init__(self, channels=CHANNELS):
         self.channels = channels
         self.coefficients = [[(0,) * 6 for _ in range(TILES)] for _ in range(SLOTS)]
         self.n_table = [0] * PIXELS
+        self.in_reset = False
         self.compute_reset()
 
     def compute_reset(self):
@@ -160,6 +167,7 @@
         self.dropped_passes = 0
         self.passes_done = 0
         self.output_stalls = 0
+        self.output_stalled = False
 
     # register port
 
@@ -170,28 +178,59 @@
         self.n_table[2 * address] = signed(value, 16)
         self.n_table[2 * address + 1] = signed(value >> 16, 16)
 
+    # An access that completes with cfg_error raises AccessError and changes
+    # nothing. Passes run as soon as their pixels are in, so the model is idle
+    # whenever its queue is empty.
+    def idle(self):
+        return not self.queue
+
+    def _access(self, address):
+        if self.in_reset:
+            raise AccessError(f"access to {address:#05x} during a compute reset")
+        if 0x400 <= address <= 0x5FF and not self.idle():
+            raise AccessError(f"w-term access to {address:#05x} while passes are queued")
+
     def write(self, address, value):
+        self._access(address)
         if address == 0x001:
             self.control(value)
         elif 0x400 <= address <= 0x5FF:
             self.wterm(address - 0x400, value)
         else:
-            raise ValueError(f"no writable register at {address:#05x}")
+            raise AccessError(f"no writable register at {address:#05x}")
 
+    def status(self):
+        return (METAL_REVISION << 28 | len(self.queue) << 8 | self.output_stalled << 3
+                | self.resynchronizing << 2 | self.frame_open << 1 | self.idle())
+
+    # A read is answered between edges 2 and 3 of the counter read, so the
+    # next output edge given to the model is edge 3. A STATUS read clears
+    # STATUS[3] here, and a stall at edge 3 sets it again.
     def read(self, address):
-        counters = {
+        self._access(address)
+        if 0x400 <= address <= 0x5FF:
+            n_low, n_high = self.n_table[2 * (address - 0x400):2 * (address - 0x400) + 2]
+            return pack_wterm(n_low, n_high)
+        registers = {
+            0x000: ID_CODE << 8 | self.channels,
+            0x001: self.shift,
+            0x002: self.status(),
             0x003: self.dropped_pixels,
             0x004: self.dropped_passes,
             0x007: self.passes_done,
             0x008: self.output_stalls,
         }
-        if address not in counters:
+        if address not in registers:
             raise ValueError(f"no register at {address:#05x} in the model")
-        return counters[address]
+        if address == 0x002:
+            self.output_stalled = False
+        return registers[address]
 
     # input link
 
     def link(self, kind, data):
+        if self.in_reset:
+            raise ValueError("in_ready is low during a compute reset")
         if kind == 2:
             tile, slot, fields = unpack_coef(data)
             self.coefficients[slot][tile] = fields
@@ -237,8 +276,11 @@
     # The model has no timing of its own for out_valid, so the handshake at
     # every rising clk edge of the output link is given to it.
     def output_edge(self, valid, ready):
+        if valid and self.in_reset:
+            raise ValueError("out_valid is low during a compute reset")
         if valid and not ready:
             self.output_stalls = min(self.output_stalls + 1, COUNTER_MAX)
+            self.output_stalled = True
 
     # event stream
 
@@ -248,6 +290,11 @@
             return self.link(*arguments)
         if name == "reset":
             self.compute_reset()
+        elif name == "reset_assert":
+            self.compute_reset()
+            self.in_reset = True
+        elif name == "reset_release":
+            self.in_reset = False
         elif name == "config_reset":
             # clears only the register port, which the model does not hold
             pass
diff -ruN a/model/test_dgr_model.py b/model/test_dgr_model.py
--- a/model/test_dgr_model.py	2026-12-23 22:16:42.820827286 +0000
+++ b/model/test_dgr_model.py	2026-12-23 22:17:42.607022929 +0000
@@ -345,3 +345,151 @@
     for address in (0x005, 0x006, 0x009):
         with pytest.raises(ValueError):
             engine.read(address)
+
+
+# STATUS[3] output stalled and STATUS[31:28] metal revision
+
+def stalled(engine):
+    return engine.read(0x002) >> 3 & 1
+
+
+def stalled_engine():
+    engine = model.Engine(CHANNELS)
+    list(engine.run(output_events([(1, 1), (1, 0), (1, 1), (0, 0)])))
+    return engine
+
+
+def test_status_metal_revision():
+    engine = model.Engine(CHANNELS)
+    assert engine.read(0x002) == 0x10000005
+    list(engine.run(output_events([(1, 0)]) + [("control", 9), ("config_reset",), ("reset",)]))
+    assert engine.read(0x002) >> 13 == 0x8000
+    with pytest.raises(model.AccessError):
+        engine.write(0x002, 0)
+    assert engine.read(0x002) >> 28 == 1
+
+
+def test_status_stalled_set_by_each_stalled_edge():
+    engine = model.Engine(CHANNELS)
+    list(engine.run(output_events([(1, 1), (0, 0), (0, 1), (1, 1)])))
+    assert stalled(engine) == 0
+
+    engine.feed(("output", 1, 0))
+    assert engine.read(0x002) == 0x1000000D
+
+    # set by every stall after the read, and by nothing else
+    rng = random.Random(15)
+    for _ in range(200):
+        edges = [(rng.random() < 0.5, rng.random() < 0.5) for _ in range(rng.randrange(4))]
+        list(engine.run(output_events(edges)))
+        assert stalled(engine) == any(valid and not ready for valid, ready in edges)
+
+
+def test_status_stalled_after_counter_saturates():
+    engine = model.Engine(CHANNELS)
+    list(engine.run(output_events([(1, 0)] * 65535)))
+    assert engine.read(0x008) == 65535 and stalled(engine) == 1
+    assert stalled(engine) == 0
+
+    engine.feed(("output", 1, 0))
+    assert engine.read(0x008) == 65535
+    assert stalled(engine) == 1
+
+    list(engine.run(output_events([(1, 1), (1, 0), (1, 1)])))
+    assert engine.read(0x008) == 65535
+    assert stalled(engine) == 1
+
+
+def test_status_stall_at_clearing_edge_is_kept():
+    engine = stalled_engine()
+    assert stalled(engine) == 1
+    engine.feed(("output", 1, 0))
+    assert stalled(engine) == 1
+    engine.feed(("output", 1, 1))
+    assert stalled(engine) == 0
+
+    # the read clears a bit already clear, and the stall at its edge 3 sets it
+    engine.feed(("output", 1, 0))
+    engine.feed(("output", 0, 0))
+    assert stalled(engine) == 1 and stalled(engine) == 0
+    engine.feed(("output", 1, 0))
+    assert stalled(engine) == 1
+
+
+def test_status_stalled_cleared_by_compute_reset():
+    engine = stalled_engine()
+    engine.feed(("reset",))
+    assert engine.read(0x002) == 0x10000005
+
+    # refused while in reset, no stall seen, clear after the release
+    engine = stalled_engine()
+    engine.feed(("reset_assert",))
+    for address, value in ((0x002, None), (0x002, 0), (0x008, None), (0x001, 3), (0x400, 0)):
+        with pytest.raises(model.AccessError):
+            engine.read(address) if value is None else engine.write(address, value)
+    with pytest.raises(ValueError):
+        engine.feed(("output", 1, 0))
+    engine.feed(("output", 0, 0))
+    engine.feed(("reset_release",))
+    assert engine.read(0x002) == 0x10000005 and engine.read(0x001) == 0
+    engine.feed(("output", 1, 0))
+    assert stalled(engine) == 1
+
+
+def refused_status_write(engine):
+    for value in (0, 0xFFFFFFFF, 0x8):
+        with pytest.raises(model.AccessError):
+            engine.write(0x002, value)
+
+
+def wterm_accesses(engine):
+    engine.write(0x400, 0x12345678)
+    engine.write(0x5FF, 0x0002FFFE)
+    assert engine.read(0x400) == 0x12345678 and engine.read(0x5FF) == 0x0002FFFE
+
+
+def refused_wterm_accesses(engine):
+    list(engine.run(coefficient_events(2, [(0,) * 6] * model.TILES) + [command_event(2, True)]))
+    assert not engine.idle()
+    with pytest.raises(model.AccessError):
+        engine.write(0x401, 7)
+    with pytest.raises(model.AccessError):
+        engine.read(0x401)
+
+
+def other_reads(engine):
+    assert engine.read(0x000) == 0x44475200 | CHANNELS
+    assert engine.read(0x001) == 0
+    for address in (0x003, 0x004, 0x007):
+        assert engine.read(address) == 0
+    assert engine.read(0x008) == 1
+
+
+def other_writes(engine):
+    engine.write(0x001, 5)
+    assert engine.read(0x001) == 5
+    for address in (0x000, 0x008, 0x009, 0x600):
+        with pytest.raises(model.AccessError):
+            engine.write(address, 0)
+
+
+def configuration_reset(engine):
+    engine.feed(("config_reset",))
+
+
+@pytest.mark.parametrize("access", [refused_status_write, wterm_accesses, refused_wterm_accesses,
+                                    other_reads, other_writes, configuration_reset])
+def test_status_stalled_kept(access):
+    engine = stalled_engine()
+    access(engine)
+    assert stalled(engine) == 1
+
+
+def test_status_read_abandoned_by_configuration_reset():
+    engine = stalled_engine()
+
+    # answered in the compute domain, then abandoned before cfg_ack
+    engine.read(0x002)
+    engine.feed(("config_reset",))
+    assert stalled(engine) == 0
+    assert engine.read(0x008) == 1
