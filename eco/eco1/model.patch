--- a/model/topk_model.py
+++ b/model/topk_model.py
@@ -409,7 +409,7 @@
 REGISTERS = 16
 
 ID_MARK = 0x544B
-ID_VERSION = 0x01
+ID_VERSION = 0x02
 CONFIG_DESC = 1 << 16
 
 STATE_RESET = 0b00
@@ -471,8 +471,6 @@
             return self.errors | (COUNT_VALID if state == STATE_DONE else 0) | state
         if addr == REG_COUNT:
             return self.count
-        if addr > REG_COUNT:
-            self.errors |= ERR_ADDR
         return 0
 
     def write(self, addr, data):
--- a/model/test_topk_model.py
+++ b/model/test_topk_model.py
@@ -144,9 +144,9 @@
 
 
 def test_ring_id_reads_mark_version_and_node():
-    assert model.RingStation(RING_ID).read(model.REG_ID) == 0x544B010A
+    assert model.RingStation(RING_ID).read(model.REG_ID) == 0x544B020A
     for ring_id in range(16):
-        assert model.RingStation(ring_id).read(model.REG_ID) & 0xFFFF == 0x0100 | ring_id
+        assert model.RingStation(ring_id).read(model.REG_ID) & 0xFFFF == 0x0200 | ring_id
 
 
 def test_ring_frames_for_other_nodes_pass_unchanged():
@@ -219,7 +219,7 @@
     station.write(model.REG_ID, 0xFFFFFFFF)
     station.write(model.REG_COUNT, 0xFFFFFFFF)
     assert station.errors == 0
-    assert station.read(model.REG_ID) == 0x544B010A
+    assert station.read(model.REG_ID) == 0x544B020A
     assert station.read(model.REG_COUNT) == 0
 
 
@@ -241,9 +241,10 @@
     station.write(model.REG_CONFIG, 0)
     for addr in range(model.REG_COUNT + 1, model.REGISTERS):
         assert serve(station, False, addr, 0xFFFFFFFF) == (True, False, RING_ID, addr, 0, True)
-        assert station.errors == model.ERR_K | model.ERR_ADDR
-        station.write(model.REG_STATUS, model.ERR_ADDR)
+        assert station.errors == model.ERR_K
         assert serve(station, True, addr, 0xFFFFFFFF).ack
         assert station.errors == model.ERR_K | model.ERR_ADDR
+        assert serve(station, False, addr, 0xFFFFFFFF).data == 0
+        assert station.errors == model.ERR_K | model.ERR_ADDR
         station.write(model.REG_STATUS, model.ERR_ADDR)
         assert station.errors == model.ERR_K
