diff --git a/model/txs_model.py b/model/txs_model.py
index b9018f8..ac4b179 100644
--- a/model/txs_model.py
+++ b/model/txs_model.py
@@ -41,7 +41,7 @@ VALID = 0x04
 BIST_A = 0x08
 BIST_B = 0x10
 ID_NAME = 0x545853
-REVISION = 0x12
+REVISION = 0x13
 ID_VALUE = ID_NAME << 8 | REVISION
 
 # STATUS bits
@@ -74,6 +74,9 @@ CORE_BITS = (UPPER_RUNNING | DROP_ERROR | ENGINE_BUSY | BIST_A_RUNNING
 # Sequencer states
 ON, CLAMP, RESET, STOP, REQ_OFF, OFF, REQ_ON, WAKE, UNRESET, RELOAD = range(10)
 
+# Length of WAKE in mgmt_clk cycles, from release 1.3 on
+WAKE_CYCLES = 256
+
 REGULATOR_NORMAL, REGULATOR_STUCK_LOW, REGULATOR_STUCK_HIGH = range(3)
 
 # Bench clocks in units of 0.1 ps
@@ -574,7 +577,7 @@ class Sequencer:
             shortest, longest = self.handshake_time()
             return 'timed', phase.with_(ack=0), shortest, longest
         if state == WAKE:
-            return 'timed', phase.with_(state=UNRESET), 16 * mgmt, 17 * mgmt
+            return 'timed', phase.with_(state=UNRESET), WAKE_CYCLES * mgmt, (WAKE_CYCLES + 1) * mgmt
         if state == UNRESET:
             waits = not model.return_words_valid() or self.release is not None
             return 'timed', phase.with_(state=RELOAD, return_wait=int(waits)), 4 * mgmt, 5 * mgmt
diff --git a/tests/test_model.py b/tests/test_model.py
index b240cba..8bbd0af 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -638,6 +638,23 @@ def test_held_100g_runs_a_full_cycle():
     assert m.OFF in states and states[-1] == m.ON
 
 
+def test_wake_holds_tiles_4_to_7_in_reset_for_256_cycles():
+    model = configured_model()
+    assert send(model, MODE_100G) == 0
+    settle_off(model)
+    assert send(model, MODE_200G) == 0
+    wake = [span for span in model.sequencer.timeline() if span.phase.state == m.WAKE]
+    assert len(wake) == 1
+    assert wake[0].shortest == 256 * m.MGMT_PERIOD
+    assert wake[0].exit[1] - wake[0].entry[1] == 257 * m.MGMT_PERIOD
+
+    # Still in WAKE 240 cycles after it was seen
+    model.wait_status(m.STATUS, m.SEQ_STATE, m.WAKE << 8, 4000)
+    model.mgmt_wait(240)
+    assert model.read_status(m.STATUS, m.SEQ_STATE | m.READY) == m.WAKE << 8
+    settle_ready(model)
+
+
 # ============================================================================
 # Timing at the ports
 # ============================================================================
@@ -761,7 +778,7 @@ def test_status_after_setup():
     model = configured_model()
     assert send(model, m.encode_packet(9)) == m.REASON_OPCODE
     model.mgmt_wait(24)
-    assert model.read_status(0x00, 0xFFFFFFFF) == 0x54585312
+    assert model.read_status(0x00, 0xFFFFFFFF) == 0x54585313
     assert model.read_status(0x01, 0xFFFFFFFF) == 1 << 0 | 1 << 12 | 1 << 13
     assert model.read_status(0x02, 0xFFFFFFFF) == 1 | 6 << 16
     assert model.read_status(0x03, 0xFFFFFFFF) == 1 | 1 << 6 | 1 << 8 | 1 << 14
@@ -1092,6 +1109,9 @@ def test_vectors_replay(run):
             model.wait_status(m.STATUS, m.SEQ_STATE, (arg0 & 0xF) << 8, arg1)
         elif op == 0x0E:
             assert arg0 > 0
+        elif op == 0x0F:
+            assert arg0 == m.WAKE_CYCLES
+            model.wait_status(m.STATUS, m.SEQ_STATE, m.UNRESET << 8, arg1)
         else:
             assert op == 0x09
     expected = records(cases / (run + '.exp.hex'))
@@ -1132,4 +1152,5 @@ def test_revision_code():
     model = configured_model()
     value = model.read_status(m.ID, 0xFFFFFFFF)
     assert value >> 8 == 0x545853
-    assert value & 0xFF == 0x12
+    assert value & 0xFF == 0x13
+    assert value == 0x54585313
