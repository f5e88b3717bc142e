diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -9,8 +9,8 @@
 
 sys.dont_write_bytecode = True
 
-from turmeric_model import (ACC_BASE, CONTROL, ECHO_DELAY1, ECHO_DELAY2, ECHO_WEIGHT1, LANES, MU, SUBDECODERS,
-                            WORDS_PER_BLOCK, Turmeric, level, sat8, slice_sample, unpack_decisions)
+from turmeric_model import (ACC_BASE, CLIPPED_SAMPLES, CONTROL, ECHO_DELAY1, ECHO_DELAY2, ECHO_WEIGHT1, LANES, MU,
+                            SUBDECODERS, WORDS_PER_BLOCK, Turmeric, level, sat8, slice_sample, unpack_decisions)
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases"
@@ -395,7 +395,7 @@
     return f"{address:03x}{data & 0xFFFFFFFF:08x}"
 
 
-def write_case(folder, settings, entries, model):
+def write_case(folder, settings, entries, model, final=None):
     folder.mkdir(parents=True, exist_ok=True)
 
     lines = [hex_word(address, data) for address, data in settings]
@@ -426,7 +426,8 @@
     lines = ["".join(f"{entry & 0xFF:02x}" for entry in reversed(frame.table)) for frame in model.frames]
     (folder / "tables.hex").write_text("\n".join(lines) + "\n")
 
-    lines = [hex_word(address, data) for address, data in model.final_registers()]
+    final = model.final_registers() if final is None else final
+    lines = [hex_word(address, data) for address, data in final]
     lines.append(hex_word(END, 0))
     (folder / "final.hex").write_text("\n".join(lines) + "\n")
 
@@ -434,10 +435,16 @@
 # one expected output per first word of the new delay, all of one length and with
 # the same final registers. A first word whose lanes kept their echo term would
 # have to give an output that no candidate has.
+# CLIPPED_SAMPLES is left out of this case's final registers because the lanes
+# that clip change with the first word of the new delay.
+def fixed_registers(model):
+    return [(address, data) for address, data in model.final_registers() if address != CLIPPED_SAMPLES]
+
+
 def write_traffic_case(folder, settings, entries):
     models = [run(settings, entries, TRAFFIC_START + offset) for offset in range(TRAFFIC_WINDOW)]
     candidates = [output_lines(model) for model in models]
-    if any(model.final_registers() != models[0].final_registers() for model in models):
+    if any(fixed_registers(model) != fixed_registers(models[0]) for model in models):
         sys.exit(f"{folder.name}: the final registers depend on the first word of the new delay")
     if len(set(len(lines) for lines in candidates)) != 1:
         sys.exit(f"{folder.name}: the candidates differ in length")
@@ -445,7 +452,7 @@
         unmasked = output_lines(run(settings, entries, TRAFFIC_START + offset, masked=False))
         if unmasked in candidates:
             sys.exit(f"{folder.name}: word {TRAFFIC_START + offset} decides the same with and without its echo term")
-    write_case(folder, settings, entries, models[0])
+    write_case(folder, settings, entries, models[0], fixed_registers(models[0]))
 
     lines = [f"{TRAFFIC_START:03x}{TRAFFIC_WINDOW:08x}"]
     lines += [hex_word(address, data) for address, data in TRAFFIC_CHANGE]
diff -ruN a/model/turmeric_model.py b/model/turmeric_model.py
--- a/model/turmeric_model.py
+++ b/model/turmeric_model.py
@@ -29,6 +29,7 @@
 DROPPED_WORDS = 0x02C
 ABANDONED_FRAMES = 0x030
 FLUSHES = 0x034
+CLIPPED_SAMPLES = 0x038
 ACC_BASE = 0x100
 TABLE_BASE = 0x200
 COUNTERS = (FRAMES_IN, FRAMES_OUT, DROPPED_WORDS, ABANDONED_FRAMES, FLUSHES)
@@ -168,6 +169,7 @@
         self.weights = [0, 0]
         self.step_queue = []
         self.counters = {address: 0 for address in COUNTERS}
+        self.clipped_samples = 0
 
         self.accumulators = [NOMINAL_LEVELS[p % 4] << 16 for p in range(64)]
         self.shadow = [NOMINAL_LEVELS[p % 4] for p in range(64)]
@@ -203,7 +205,7 @@
 
     def read(self, address):
         if address == ID:
-            value = 0x544D0100 | self.subdecoders
+            value = 0x544D0200 | self.subdecoders
         elif address == CONTROL:
             value = self.control
         elif address == THRESHOLDS:
@@ -218,6 +220,8 @@
             value = self.weights[(address - ECHO_WEIGHT1) // 4]
         elif address in self.counters:
             value = self.counters[address]
+        elif address == CLIPPED_SAMPLES:
+            value = self.clipped_samples
         elif ACC_BASE <= address < ACC_BASE + 256:
             value = self.accumulators[(address - ACC_BASE) // 4]
         elif TABLE_BASE <= address < TABLE_BASE + 256:
@@ -227,7 +231,7 @@
         return value & 0xFFFFFFFF
 
     def final_registers(self):
-        addresses = [ECHO_WEIGHT1, ECHO_WEIGHT2, *COUNTERS]
+        addresses = [ECHO_WEIGHT1, ECHO_WEIGHT2, *COUNTERS, CLIPPED_SAMPLES]
         addresses += [ACC_BASE + 4 * p for p in range(64)]
         addresses += [TABLE_BASE + 4 * p for p in range(64)]
         return [(address, self.read(address)) for address in addresses]
@@ -294,6 +298,7 @@
         samples = []
         codes = []
         sums = [0, 0]
+        clipped = 0
         for i in range(LANES):
             n = base + i
             value = 16 * signed(x[i], 8)
@@ -303,7 +308,9 @@
                 echo = level(history.decisions[source]) if source >= 0 and i >= first_lane[k] else 0
                 value -= self.weights[k] * echo
                 echoes.append(echo)
-            y = sat8(round_shift(value, 4))
+            rounded = round_shift(value, 4)
+            y = sat8(rounded)
+            clipped += y != rounded
             code = slice_sample(y, self.thresholds)
             error = sign(y - self.levels[code])
             for k in range(2):
@@ -313,6 +320,7 @@
         history.samples.append(samples)
         history.decisions.extend(codes)
         history.tags.append(tag)
+        self.clipped_samples = (self.clipped_samples + clipped) & 0xFFFFFFFF
 
         steps = []
         for k in range(2):
@@ -412,6 +420,27 @@
     model.accept([10, -10] + [0] * 14, sof=True)
     check("canceller ties", model.history.samples[4][:2], [9, -12])
 
+    # clipped samples at both saturation bounds
+    def clipped_after(weight, sample, start=0):
+        model = Turmeric()
+        model.write(CONTROL, 0)
+        model.write(ECHO_WEIGHT1, weight)
+        model.clipped_samples = start
+        for _ in range(4):
+            model.accept([32] * LANES, sof=True)
+        model.accept([sample] * 10 + [0] * 6, sof=True)
+        return model
+
+    check("clipped at 2040", clipped_after(-8, 127).read(CLIPPED_SAMPLES), 10)
+    check("not clipped at 2039", clipped_after(-7, 127).read(CLIPPED_SAMPLES), 0)
+    check("clipped at -2056", clipped_after(8, -128).read(CLIPPED_SAMPLES), 10)
+    check("not clipped at -2055", clipped_after(7, -128).read(CLIPPED_SAMPLES), 0)
+    check("clipped count wraps", clipped_after(-8, 127, 0xFFFFFFFA).read(CLIPPED_SAMPLES), 4)
+    model = clipped_after(-8, 127)
+    model.reset()
+    check("clipped count after reset", model.read(CLIPPED_SAMPLES), 0)
+    check("ID", model.read(ID), 0x544D0210)
+
     # modulo compare
     check("at_most(1020, 3)", at_most(1020, 3), True)
     check("at_most(3, 1020)", at_most(3, 1020), False)
@@ -486,6 +515,7 @@
     tables.append(list(model.shadow))
     counters = [model.read(address) for address in COUNTERS]
     check("framing counters", counters, [3, 3, 3, 1, 2])
+    check("framing without clipping", model.read(CLIPPED_SAMPLES), 0)
     check("frame tags", [frame.tags[0] for frame in model.frames], [2, 21, 36])
     check("frame flushed", [frame.flushed for frame in model.frames], [False, True, True])
     check("frame tables", [frame.table for frame in model.frames], tables)
