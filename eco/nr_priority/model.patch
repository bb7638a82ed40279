diff --git a/model/gridasm_model.py b/model/gridasm_model.py
index 0d0f243..9b70cac 100644
--- a/model/gridasm_model.py
+++ b/model/gridasm_model.py
@@ -45,6 +45,7 @@ class Context:
     crs_port: int = 0
     crs_ports: int = 0
     mute: int = 0
+    nr_priority: int = 0
     config_reserved: int = 0
     mbsfn_mask: int = 0
     pmch_mask: int = 0
@@ -61,7 +62,8 @@ class Context:
         word |= (self.crs_port & 0x3) << 44
         word |= (self.crs_ports & 0x3) << 46
         word |= (self.mute & 0x1) << 48
-        word |= (self.config_reserved & 0x7FFF) << 49
+        word |= (self.nr_priority & 0x1) << 49
+        word |= (self.config_reserved & 0x3FFF) << 50
         return word
 
     def timing_word(self):
@@ -83,7 +85,8 @@ class Context:
             crs_port=(config >> 44) & 0x3,
             crs_ports=(config >> 46) & 0x3,
             mute=(config >> 48) & 0x1,
-            config_reserved=(config >> 49) & 0x7FFF,
+            nr_priority=(config >> 49) & 0x1,
+            config_reserved=(config >> 50) & 0x3FFF,
             mbsfn_mask=timing & 0x3FF,
             pmch_mask=(timing >> 10) & 0x3FF,
             control_symbols=(timing >> 20) & 0x3,
@@ -313,11 +316,12 @@ def assemble(context, lte, nr):
         nr_owned = nr.owned[6 * prb]
         if lte_owned and nr_owned:
             conflicts += 1
+        nr_wins = nr_owned and (not lte_owned or context.nr_priority)
         for w in range(6 * prb, 6 * prb + 6):
-            if lte_owned:
-                merged.extend(scale_beat(lte.data[w], context.lte_gain))
-            elif nr_owned:
+            if nr_wins:
                 merged.extend(scale_beat(nr.data[w], context.nr_gain))
+            elif lte_owned:
+                merged.extend(scale_beat(lte.data[w], context.lte_gain))
             else:
                 merged.extend([(0, 0), (0, 0)])
     for k, value in crs_symbol(context, lte.subframe, lte.symbol).items():
diff --git a/model/test_gridasm_model.py b/model/test_gridasm_model.py
index ed79518..2083db3 100644
--- a/model/test_gridasm_model.py
+++ b/model/test_gridasm_model.py
@@ -176,6 +176,69 @@ class Assembly(unittest.TestCase):
                 self.assertEqual(data, 0)
 
 
+    def test_nr_priority(self):
+        lte_first = [1 if p % 4 in (0, 1) else 0 for p in range(100)]
+        nr_first = [1 if p % 4 in (0, 2) else 0 for p in range(100)]
+        lte = self.symbol(lte_first, 3)
+        nr = self.symbol(nr_first, 4)
+        for priority in (0, 1):
+            with self.subTest(nr_priority=priority):
+                context = model.Context(lte_gain=0x1800, nr_gain=-0x1555, crs_ports=0, crs_port=3,
+                                        nr_priority=priority)
+                beats, conflicts = model.assemble(context, lte, nr)
+                self.assertEqual(conflicts, 25)
+                by_word = dict(zip(model.feed_order(), beats))
+                for w in range(600):
+                    prb = w // 6
+                    if lte_first[prb] and nr_first[prb]:
+                        source, gain = (nr, -0x1555) if priority else (lte, 0x1800)
+                    elif lte_first[prb]:
+                        source, gain = lte, 0x1800
+                    elif nr_first[prb]:
+                        source, gain = nr, -0x1555
+                    else:
+                        source = None
+                    data = by_word[w][1]
+                    if source is None:
+                        self.assertEqual(data, 0, w)
+                    else:
+                        self.assertEqual(model.unpack_beat(data), model.scale_beat(source.data[w], gain), w)
+
+    def test_symbol_takes_bit_at_merge(self):
+        block = model.Block()
+        block.time_base_valid = True
+        lte = self.symbol([1] * 100, 5)
+        nr = self.symbol([1] * 100, 6)
+        block.write_context(3, model.Context(nr_priority=1, crs_ports=0, crs_port=3))
+        first = block.merge(lte, nr)
+        block.write_context(3, model.Context(nr_priority=0, crs_ports=0, crs_port=3))
+        second = block.merge(lte, nr)
+        for w in (1, 300, 599):
+            position = model.feed_order().index(w)
+            self.assertEqual(first["beats"][position][1], nr.data[w])
+            self.assertEqual(second["beats"][position][1], lte.data[w])
+        self.assertEqual(block.counters.values["CONFLICT_COUNT"], 200)
+
+
+class ConfigurationWord(unittest.TestCase):
+    def test_fields(self):
+        context = model.Context(lte_gain=-1, nr_gain=0x1234, cell_id=503, crs_shift=7, crs_port=2, crs_ports=3,
+                                mute=1, nr_priority=1, config_reserved=0x2AAA)
+        word = context.config_word()
+        self.assertEqual((word >> 48) & 1, 1)
+        self.assertEqual((word >> 49) & 1, 1)
+        self.assertEqual(word >> 50, 0x2AAA)
+        self.assertEqual(model.Context.from_words(word, 0).config_word(), word)
+
+    def test_bit_49_alone(self):
+        self.assertEqual(model.Context(nr_priority=1, lte_gain=0, nr_gain=0).config_word(), 1 << 49)
+        self.assertEqual(model.Context(config_reserved=0x3FFF, lte_gain=0, nr_gain=0).config_word(), 0x3FFF << 50)
+        every = (1 << 64) - 1
+        back = model.Context.from_words(every, 0)
+        self.assertEqual((back.nr_priority, back.config_reserved), (1, 0x3FFF))
+        self.assertEqual(back.config_word(), every)
+
+
 class Alignment(unittest.TestCase):
     def test_earlier_stream_is_dropped(self):
         block = model.Block()
