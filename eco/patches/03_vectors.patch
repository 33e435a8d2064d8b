diff --git a/tests/gen_vectors.py b/tests/gen_vectors.py
index 3cb21b9..b3e5a12 100644
--- a/tests/gen_vectors.py
+++ b/tests/gen_vectors.py
@@ -21,7 +21,8 @@ from model.txs_model import (  # noqa: E402
     REASON_OPCODE, REASON_PROTECTED, REASON_RESUME, REASON_SEQ_BUSY,
     REGULATOR_NORMAL, REGULATOR_STUCK_HIGH, REGULATOR_STUCK_LOW, RELOAD,
     REQ_OFF, REQ_ON, RESET, RESUME, RETURN_WAIT, SEQ_BUSY, SEQ_STATE, SEQUENCER_BITS,
-    SETS, STATUS, STOP, SW_OFF_ACK, SW_OFF_REQ, SWAP, UNRESET, VALID, WAKE, WRITE,
+    SETS, STATUS, STOP, SW_OFF_ACK, SW_OFF_REQ, SWAP, UNRESET, VALID, WAKE, WAKE_CYCLES, WRITE,
+    CLK_PERIOD, CORE_RESET_DELAY, MGMT_RESET_DELAY,
     TapSet, TilePorts, TxsModel, encode_packet, pack_samples)
 
 CASES = ROOT / 'tests' / 'cases'
@@ -32,7 +33,7 @@ SEED = 20260
 # Record opcodes
 END, WORD, WAIT_STATUS, CHECK_STATUS, RESET_ON, RESET_OFF = range(6)
 REGULATOR, MGMT_WAIT, DRAIN, MEASURE, MGMT_READ_FIRST = range(6, 11)
-STATE_LENGTHS, CLOCK_RATIO = 13, 14
+STATE_LENGTHS, CLOCK_RATIO, WAKE_LENGTH = 13, 14, 15
 
 # Root-raised-cosine pulses sampled at 0.9 and 0.85 of the symbol period
 # (roll-off 0.2 and 0.15), peak scaled to 96
@@ -44,12 +45,23 @@ DROPS_FULL = 0xFFFF
 UNLISTED_ADDRESSES = (0x05, 0x0D, 0x15, 0x3F)
 CORE_REGISTERS = (DROPS, SETS, VALID)
 STATE_SHIFT = 8
+STATE_NAMES = ('ON', 'CLAMP', 'RESET', 'STOP', 'REQ_OFF', 'OFF', 'REQ_ON', 'WAKE', 'UNRESET', 'RELOAD')
+
+# Anchor of the management sweep of the reload crossing: UNRESET, or WAKE as
+# up to release 1.2, kept to show that the aim check stops a sweep that a
+# longer WAKE has moved
+SWEEP_ANCHORS = ('unreset', 'wake')
+sweep_anchor = 'unreset'
 
 
 def state_code(state):
     return state << STATE_SHIFT
 
 
+def state_names(states):
+    return ', '.join(STATE_NAMES[state] for state in sorted(states))
+
+
 def random_taps(rng):
     """Taps and shifts drawn over their whole range"""
     return TapSet(tuple(rng.randint(-128, 127) for _ in range(12)),
@@ -65,6 +77,7 @@ class Scenario:
         self.stimulus = []
         self.faults = []
         self.junk = False
+        self.landings = []
         self.prologue()
 
     # Records
@@ -169,10 +182,30 @@ class Scenario:
         value = self.model.mgmt_read_first(address, mask)
         self.record(MGMT_READ_FIRST, arg0=address, arg1=mask, arg2=value)
 
-    def reset_on(self, resets):
+    def reset_on(self, resets, aim=None):
         self.record(RESET_ON, arg0=resets)
+        self.landing(resets, aim)
         self.model.reset_on(resets)
 
+    def landing(self, resets, aim=None):
+        """Sequencer states that a reset recorded now may meet when it takes effect.
+
+        A sweep names the states that it aims at, and the generator stops
+        where the model lets the reset land in any other.
+        """
+        delays = [delay for bit, delay in ((1, CORE_RESET_DELAY), (2, MGMT_RESET_DELAY)) if resets & bit]
+        earliest = min(low for low, _ in delays)
+        latest = max(high for _, high in delays)
+        sequencer = self.model.sequencer
+        spans = sequencer.timeline()
+        indices = sequencer.possible(self.model.clock.now.after(latest), latest - earliest, spans)
+        states = {spans[index].phase.state for index in indices}
+        record = len(self.stimulus) - 1
+        self.landings.append((record, resets, states, aim))
+        if aim is not None and not states <= set(aim):
+            raise AssertionError('%s: the reset of stimulus record %d aims at %s and may land in %s'
+                                 % (self.name, record, state_names(aim), state_names(states - set(aim))))
+
     def reset_off(self, resets):
         self.record(RESET_OFF, arg0=resets)
         self.model.reset_off(resets)
@@ -480,6 +513,7 @@ def power(scenario):
     scenario.symbols(4)
     scenario.resume(expect=REASON_RESUME)
     scenario.symbols(4)
+    wake_length(scenario)
     scenario.wait_until_ready()
     scenario.resume()
     scenario.symbols(200)
@@ -526,6 +560,17 @@ def power(scenario):
     scenario.status_settled()
 
 
+def wake_length(scenario, timeout=4000):
+    """WAKE measured at the ports, from the acknowledge falling to UNRESET in STATUS"""
+    model = scenario.model
+    spans = model.sequencer.timeline()
+    phases = [spans[index].phase for index in model.sequencer.possible(model.clock.now, 0, spans)]
+    if not all(phase.state == OFF or phase.state == REQ_ON and phase.ack == 1 for phase in phases):
+        raise AssertionError('%s: the WAKE trace must start before the acknowledge falls' % scenario.name)
+    scenario.record(WAKE_LENGTH, arg0=WAKE_CYCLES, arg1=timeout)
+    model.wait_status(STATUS, SEQ_STATE, state_code(UNRESET), timeout)
+
+
 def handshake(scenario):
     scenario.setup(1, scenario.narrow_sets())
     scenario.symbols(100)
@@ -800,23 +845,38 @@ FAST_REGULATOR = 1
 
 # Offsets of the reset record in clk cycles. Mode sweeps count from the MODE
 # packet (negative: the reset record comes first), reload sweeps from the
-# exact wait that saw UNRESET (core) or WAKE (management), status sweeps from
-# the release of an anchoring core reset. Each range spans its crossing with
-# a little margin on both sides. A management reset takes effect 21 to 30
-# clk cycles after its record, and acts only on mgmt_clk edges, so its
-# sweeps step by more than one cycle. A core reset lands within one clk cycle
-# of its point, so the core sweeps repeat the offsets near one-cycle states.
-MODE_CORE_OFFSETS = range(-2, 22)
-MODE_MGMT_OFFSETS = range(-24, 8, 2)
-RELOAD_CORE_OFFSETS = range(16, 64)
-RELOAD_MGMT_OFFSETS = range(134, 198, 4)
+# exact wait that saw UNRESET, status sweeps from the release of an anchoring
+# core reset. Each range spans its crossing with a little margin on both
+# sides. A management reset takes effect 21 to 30 clk cycles after its
+# record, and acts only on mgmt_clk edges, so its sweeps step by more than
+# one cycle. A core reset lands within one clk cycle of its point, so the
+# core sweeps repeat the offsets near one-cycle states.
+#
+# Every mode and reload placement returns through WAKE, 1.6 us from release
+# 1.3 on, so those sweeps keep only the offsets that land on a combination of
+# the crossing flops of their own. A probe build traced the flops where each
+# reset of the dense sweeps of release 1.2 took effect. Offsets that landed
+# on the same combination as their neighbours were dropped, and each
+# one-cycle state keeps the offsets on both sides of it.
+MODE_CORE_OFFSETS = (-2, 0, 1, 2, 8, 9, 10, 17, 18, 19, 20, 21)
+MODE_MGMT_OFFSETS = (-24, -18, -12, -6, -3, 0, 3)
+RELOAD_CORE_OFFSETS = (16, 18, 19, 20, 21, 22, 23, 27, 28, 29, 36, 37, 44, 45, 46, 47, 48, 53, 54, 63)
+RELOAD_MGMT_OFFSETS = range(0, 52, 4)
 STATUS_CORE_OFFSETS = list(range(0, 50)) + list(range(13, 19)) + list(range(39, 45))
 STATUS_MGMT_OFFSETS = range(0, 66, 3)
 
+# Management sweep of release 1.2, counted from the read that saw WAKE
+RELOAD_MGMT_WAKE_OFFSETS = range(134, 198, 4)
+
+# States that each sweep aims at
+MODE_AIM = (ON, CLAMP, RESET)
+RELOAD_AIM = (UNRESET, RELOAD, ON)
+STATUS_AIM = (REQ_OFF,)
+
 
-def short_reset(scenario, resets, words=None):
+def short_reset(scenario, resets, words=None, aim=None):
     """Both or the core reset alone for 8 mgmt_clk cycles, rounded up to clk cycles"""
-    scenario.reset_on(resets)
+    scenario.reset_on(resets, aim)
     (words or scenario.idle)(SHORT_RESET_WORDS)
     scenario.reset_off(resets)
 
@@ -826,6 +886,7 @@ def mgmt_pulse(scenario, address, mask=None):
     first accepted cycle"""
     index = len(scenario.stimulus)
     scenario.record(MGMT_PULSE, arg0=RESET_MGMT_CYCLES)
+    scenario.landing(2)
     scenario.model.reset_on(2)
     scenario.symbols(SHORT_RESET_WORDS)
     scenario.model.reset_off(2)
@@ -1063,7 +1124,7 @@ def sweep_mode(scenario):
     for resets, offsets in ((2, MODE_MGMT_OFFSETS), (1, MODE_CORE_OFFSETS)):
         for offset in offsets:
             if offset < 0:
-                scenario.reset_on(resets)
+                scenario.reset_on(resets, MODE_AIM)
                 pause(scenario, -offset - 1)
                 scenario.mode(True)
                 scenario.idle(SHORT_RESET_WORDS + offset)
@@ -1071,7 +1132,7 @@ def sweep_mode(scenario):
             else:
                 scenario.mode(True)
                 pause(scenario, offset)
-                short_reset(scenario, resets)
+                short_reset(scenario, resets, aim=MODE_AIM)
             if resets == 2:
                 scenario.wait_until_off()
                 scenario.mode(False)
@@ -1089,11 +1150,14 @@ def sweep_reload(scenario):
     for offset in RELOAD_CORE_OFFSETS:
         wait_exact(scenario, SEQ_STATE, state_code(UNRESET))
         scenario.idle(offset)
-        short_reset(scenario, 1)
-    for offset in RELOAD_MGMT_OFFSETS:
-        wait_exact(scenario, SEQ_STATE, state_code(WAKE))
-        scenario.idle(offset)
-        short_reset(scenario, 2)
+        short_reset(scenario, 1, aim=RELOAD_AIM)
+    anchor, offsets = UNRESET, RELOAD_MGMT_OFFSETS
+    if sweep_anchor == 'wake':
+        anchor, offsets = WAKE, RELOAD_MGMT_WAKE_OFFSETS
+    for offset in offsets:
+        wait_exact(scenario, SEQ_STATE, state_code(anchor))
+        pause(scenario, offset)
+        short_reset(scenario, 2, aim=RELOAD_AIM)
     scenario.wait_until_ready()
     scenario.check(STATUS)
 
@@ -1107,7 +1171,7 @@ def sweep_status(scenario):
             scenario.idle(2)
             reserved_packet(scenario)
             scenario.idle(offset)
-            short_reset(scenario, resets)
+            short_reset(scenario, resets, aim=STATUS_AIM)
             scenario.idle(2)
             reserved_packet(scenario)
             scenario.mgmt_wait(26)
@@ -1301,7 +1365,7 @@ def corners(scenario):
     state_lengths(scenario, OFF, {CLAMP: 4, RESET: 4, STOP: 4})
     scenario.symbols(20)
     scenario.mode(False)
-    state_lengths(scenario, ON, {WAKE: 16, UNRESET: 4})
+    state_lengths(scenario, ON, {WAKE: WAKE_CYCLES, UNRESET: 4})
     scenario.idle(24)
     scenario.resume()
     scenario.symbols(40)
@@ -1546,22 +1610,45 @@ TILE_RUNS = {
 }
 
 
-def generate(folder):
+def summary(scenario):
+    """Length of a run as the model bounds it, and where its resets land"""
+    clock = scenario.model.clock
+    elapsed = sum(clock.lengths) + clock.now.offset
+    shortest = elapsed + sum(low for low, _ in clock.waits)
+    longest = elapsed + sum(high for _, high in clock.waits)
+    landed = {}
+    for _, _, states, _ in scenario.landings:
+        key = state_names(states)
+        landed[key] = landed.get(key, 0) + 1
+    print('%-18s %6d records, %7d to %7d clk cycles (%5.1f to %5.1f us), %3d resets'
+          % (scenario.name, len(scenario.stimulus), shortest // CLK_PERIOD, longest // CLK_PERIOD,
+             shortest / 1e7, longest / 1e7, len(scenario.landings)))
+    for states, count in sorted(landed.items()):
+        print('    %3d resets may land in %s' % (count, states))
+
+
+def generate(folder, names=None, report=False):
     folder.mkdir(parents=True, exist_ok=True)
     # Each group of runs draws from a seed of its own, so that adding a run
     # to one group leaves the vectors of the others as they are.
     groups = (({**RUNS, **NETLIST_RUNS}, SEED), (RESET_RUNS, RESET_SEED), (CORNER_RUNS, CORNER_SEED))
     for runs, seed in groups:
         for index, (name, run) in enumerate(runs.items()):
+            if names and name not in names:
+                continue
             scenario = Scenario(name, seed + index)
             run(scenario)
             scenario.finish()
+            if report:
+                summary(scenario)
             stimulus, expected = scenario.files()
             (folder / (name + '.stim.hex')).write_text(stimulus)
             (folder / (name + '.exp.hex')).write_text(expected)
             if scenario.faults:
                 (folder / (name + '.faults.hex')).write_text(scenario.fault_file())
     for index, (name, run) in enumerate(TILE_RUNS.items()):
+        if names and name not in names:
+            continue
         scenario = TileScenario(name, TILE_SEED + index)
         run(scenario)
         stimulus, expected = scenario.files()
@@ -1587,15 +1674,30 @@ def check():
 
 
 def main():
+    global sweep_anchor
     parser = argparse.ArgumentParser(description='Write the vector files of the bench runs')
     parser.add_argument('--check', action='store_true',
                         help='fail if tests/cases differs from a fresh generation')
+    parser.add_argument('--folder', type=pathlib.Path, default=CASES,
+                        help='folder of the files written (default tests/cases)')
+    parser.add_argument('--runs', default='',
+                        help='comma-separated runs to write (default every run)')
+    parser.add_argument('--summary', action='store_true',
+                        help='print the length of each run and where its resets land')
+    parser.add_argument('--sweep-anchor', choices=SWEEP_ANCHORS, default=sweep_anchor,
+                        help='state that the management sweep of the reload crossing counts from')
     arguments = parser.parse_args()
+    sweep_anchor = arguments.sweep_anchor
     if arguments.check:
         status = check()
         print('vectors %s' % ('differ' if status else 'match'))
         return status
-    generate(CASES)
+    names = [name for name in arguments.runs.split(',') if name]
+    known = {**RUNS, **NETLIST_RUNS, **RESET_RUNS, **CORNER_RUNS, **TILE_RUNS}
+    unknown = [name for name in names if name not in known]
+    if unknown:
+        parser.error('no run named %s' % ', '.join(unknown))
+    generate(arguments.folder, names, arguments.summary)
     return 0
 
 
