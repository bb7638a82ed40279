--- a/model/gridasm_model.py
+++ b/model/gridasm_model.py
@@ -336,7 +336,7 @@
 # REGISTER MAP
 
 BLOCK_ID = 0x47524431
-REVISION = 0x12
+REVISION = 0x13
 
 ADDRESS_ID = 0x0000
 ADDRESS_CONTROL = 0x0001
@@ -350,6 +350,9 @@
 STATUS_CORE_RESET = 1
 STATUS_BAD_ADDRESS = 2
 
+CONTROL_MODE = 0x1
+CONTROL_COUNT_HOLD = 0x2
+
 
 def register_name(address):
     """The register at a ring address, or None for a bad address."""
@@ -369,8 +372,11 @@
 @dataclass
 class Counters:
     values: dict = field(default_factory=lambda: {name: 0 for name in COUNTER_NAMES})
+    held: bool = False
 
     def add(self, name, amount=1):
+        if self.held:
+            return
         self.values[name] = min(self.values[name] + amount, 0xFFFFFFFF)
 
     def clear(self, name=None):
@@ -429,7 +435,8 @@
             return STATUS_BAD_ADDRESS
         value &= 0xFFFFFFFF
         if name == "CONTROL":
-            self.control = value & 1
+            self.control = value & (CONTROL_MODE | CONTROL_COUNT_HOLD)
+            self.counters.held = bool(self.control & CONTROL_COUNT_HOLD)
         elif name in COUNTER_NAMES:
             self.counters.clear(name)
         elif name == "CONTEXT":
@@ -448,6 +455,7 @@
     def core_reset(self):
         self.mode = 0
         self.control = 0
+        self.counters.held = False
         self.staging = 0
         self.time_base_valid = False
         self.counters.clear()
@@ -517,3 +525,54 @@
         for _ in self.waiting:
             self.counters.add("TB_DROP_COUNT")
         self.waiting = []
+
+
+# COUNT HOLD IN CORE CYCLES
+# E is the execute cycle of a CONTROL write: the register block takes the written value at its end.
+# Events pass one event register before they reach a counter, so a counter shows the events of cycle
+# c from cycle c + 2.
+
+def first_held_cycle(set_execute):
+    """First cycle whose events a write that sets COUNT_HOLD in cycle set_execute drops."""
+    return set_execute + 1
+
+
+def last_held_cycle(clear_execute):
+    """Last cycle whose events a write that clears COUNT_HOLD in cycle clear_execute drops."""
+    return clear_execute
+
+
+class CycleCounter:
+    """One counter cycle by cycle: events, clearing writes and CONTROL writes by execute cycle.
+
+    events maps a cycle to the amount of its event (0 to 2), clears is a set of execute cycles of
+    clearing writes to the counter, and control maps execute cycles to written CONTROL values.
+    """
+
+    def __init__(self, events=None, clears=(), control=None, start=0):
+        self.events = dict(events or {})
+        self.clears = set(clears)
+        self.control = dict(control or {})
+        self.start = start
+
+    def held(self, cycle):
+        """True when the events of this cycle are dropped."""
+        hold = False
+        for execute in sorted(self.control):
+            if execute < cycle:
+                hold = bool(self.control[execute] & CONTROL_COUNT_HOLD)
+        return hold
+
+    def values(self, cycles):
+        """The value the counter shows in each cycle 0 .. cycles - 1."""
+        value = self.start
+        amount = 0
+        shown = []
+        for cycle in range(cycles):
+            shown.append(value)
+            if cycle in self.clears:
+                value = amount
+            else:
+                value = min(value + amount, 0xFFFFFFFF)
+            amount = 0 if self.held(cycle) else self.events.get(cycle, 0)
+        return shown
--- a/model/test_gridasm_model.py
+++ b/model/test_gridasm_model.py
@@ -243,13 +243,13 @@
     def test_identification(self):
         block = model.Block()
         self.assertEqual(block.read_register(0x0000), (model.STATUS_OK, 0x47524431))
-        self.assertEqual(block.read_register(0x0004), (model.STATUS_OK, 0x00000012))
+        self.assertEqual(block.read_register(0x0004), (model.STATUS_OK, 0x00000013))
 
     def test_read_only_writes_answer_ok(self):
         block = model.Block()
         for address, value in ((0x0004, 0xFFFFFFFF), (0x0004, 0x0), (0x0000, 0x12345678)):
             self.assertEqual(block.write_register(address, value), model.STATUS_OK)
-        self.assertEqual(block.read_register(0x0004), (model.STATUS_OK, 0x12))
+        self.assertEqual(block.read_register(0x0004), (model.STATUS_OK, 0x13))
         self.assertEqual(block.read_register(0x0000), (model.STATUS_OK, 0x47524431))
 
     def test_bad_addresses(self):
@@ -261,7 +261,7 @@
 
     def test_control_and_counters(self):
         block = model.Block()
-        block.write_register(0x0001, 0xFFFFFFFF)
+        block.write_register(0x0001, 0xFFFFFFFD)
         self.assertEqual(block.read_register(0x0001), (model.STATUS_OK, 1))
         block.counters.add("LATE_COUNT", 3)
         block.counters.add("SYMBOL_COUNT", 2)
@@ -270,7 +270,7 @@
         self.assertEqual(block.read_register(0x0016), (model.STATUS_OK, 2))
         block.core_reset()
         self.assertEqual(block.read_register(0x0001), (model.STATUS_OK, 0))
-        self.assertEqual(block.read_register(0x0004), (model.STATUS_OK, 0x12))
+        self.assertEqual(block.read_register(0x0004), (model.STATUS_OK, 0x13))
 
     def test_context_window(self):
         block = model.Block()
@@ -288,6 +288,93 @@
         self.assertEqual(block.table[44].config_word(), 0x3C3CC3C35555AAAA)
 
 
+class CountHold(unittest.TestCase):
+    def test_control_bits(self):
+        block = model.Block()
+        for written, read in ((0x2, 0x2), (0x3, 0x3), (0x1, 0x1), (0xFFFFFFFE, 0x2), (0xFFFFFFFF, 0x3), (0x0, 0x0)):
+            with self.subTest(written=hex(written)):
+                block.write_register(model.ADDRESS_CONTROL, written)
+                self.assertEqual(block.read_register(model.ADDRESS_CONTROL), (model.STATUS_OK, read))
+                self.assertEqual(block.counters.held, bool(read & 2))
+
+    def test_held_events_are_lost(self):
+        block = model.Block()
+        for name in model.COUNTER_NAMES:
+            block.counters.add(name, 4)
+        block.write_register(model.ADDRESS_CONTROL, 0x2)
+        for name in model.COUNTER_NAMES:
+            block.counters.add(name, 7)
+        self.assertEqual(block.counters.values, {name: 4 for name in model.COUNTER_NAMES})
+        block.write_register(model.ADDRESS_CONTROL, 0x0)
+        block.counters.add("SYMBOL_COUNT")
+        self.assertEqual(block.read_register(0x0016), (model.STATUS_OK, 5))
+
+    def test_clear_while_held(self):
+        block = model.Block()
+        block.counters.add("CONFLICT_COUNT", 9)
+        block.counters.add("LATE_COUNT", 2)
+        block.write_register(model.ADDRESS_CONTROL, 0x3)
+        block.write_register(0x0010, 0x0)
+        block.counters.add("CONFLICT_COUNT", 5)
+        self.assertEqual(block.read_register(0x0010), (model.STATUS_OK, 0))
+        self.assertEqual(block.read_register(0x0011), (model.STATUS_OK, 2))
+        block.write_register(model.ADDRESS_CONTROL, 0x1)
+        block.counters.add("CONFLICT_COUNT", 5)
+        self.assertEqual(block.read_register(0x0010), (model.STATUS_OK, 5))
+
+    def test_core_reset_clears_hold(self):
+        block = model.Block()
+        block.write_register(model.ADDRESS_CONTROL, 0x2)
+        block.core_reset()
+        self.assertEqual(block.read_register(model.ADDRESS_CONTROL), (model.STATUS_OK, 0))
+        block.counters.add("DROP_COUNT")
+        self.assertEqual(block.read_register(0x0012), (model.STATUS_OK, 1))
+
+    def test_cycle_rule(self):
+        self.assertEqual(model.first_held_cycle(40), 41)
+        self.assertEqual(model.last_held_cycle(90), 90)
+        # one event in every cycle, hold set in cycle 40 and cleared in cycle 90
+        counter = model.CycleCounter(events={cycle: 1 for cycle in range(200)}, control={40: 0x2, 90: 0x0})
+        held = [cycle for cycle in range(200) if counter.held(cycle)]
+        self.assertEqual(held, list(range(41, 91)))
+        shown = counter.values(200)
+        # events of cycles 0 to 40 are counted, the last of them shown from cycle 42
+        self.assertEqual(shown[41], 40)
+        self.assertEqual(shown[42], 41)
+        self.assertEqual(set(shown[42:93]), {41})
+        # events from cycle 91 on are counted again
+        self.assertEqual(shown[93], 42)
+        self.assertEqual(shown[199], 41 + len(range(91, 198)))
+
+    def test_single_events_at_the_edges(self):
+        for cycle, counted in ((39, True), (40, True), (41, False), (60, False), (90, False), (91, True)):
+            with self.subTest(cycle=cycle):
+                counter = model.CycleCounter(events={cycle: 1}, control={40: 0x2, 90: 0x0})
+                self.assertEqual(counter.values(120)[-1], 1 if counted else 0)
+
+    def test_counter_changes_in_the_cycle_after_the_setting_write(self):
+        counter = model.CycleCounter(events={40: 2}, control={40: 0x2}, start=7)
+        shown = counter.values(50)
+        self.assertEqual(shown[41], 7)
+        self.assertEqual(shown[42], 9)
+        self.assertEqual(set(shown[42:]), {9})
+
+    def test_clearing_write_while_held(self):
+        counter = model.CycleCounter(events={cycle: 1 for cycle in range(100)}, clears={60},
+                                     control={30: 0x2, 80: 0x0}, start=100)
+        shown = counter.values(100)
+        self.assertEqual(shown[40], 131)
+        self.assertEqual(shown[61], 0)
+        self.assertEqual(set(shown[61:82]), {0})
+        self.assertEqual(shown[82], 0)
+        self.assertEqual(shown[83], 1)
+
+    def test_saturation_is_kept_while_held(self):
+        counter = model.CycleCounter(events={cycle: 2 for cycle in range(20)}, control={10: 0x2},
+                                     start=0xFFFFFFF0)
+        self.assertEqual(counter.values(30)[-1], 0xFFFFFFFF)
+
+
 class Alignment(unittest.TestCase):
     def test_earlier_stream_is_dropped(self):
         block = model.Block()
