--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -9,8 +9,9 @@
 
 sys.dont_write_bytecode = True
 
-from turmeric_model import (ACC_BASE, CLIPPED_SAMPLES, CONTROL, ECHO_DELAY1, ECHO_DELAY2, ECHO_WEIGHT1, LANES, MU,
-                            SUBDECODERS, WORDS_PER_BLOCK, Turmeric, level, sat8, slice_sample, unpack_decisions)
+from turmeric_model import (ACC_BASE, CLIPPED_SAMPLES, CONTROL, ECHO_DELAY1, ECHO_DELAY2, ECHO_WEIGHT1, ECHO_WEIGHT2,
+                            LANES, MU, SUBDECODERS, WORDS_PER_BLOCK, Turmeric, level, round_shift, sat8, slice_sample,
+                            unpack_decisions)
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases"
@@ -327,6 +328,188 @@
     return settings, entries
 
 
+# A sample is clipped when v = 16 x - W1 e1 - W2 e2 is at least 2,040 or at
+# most -2,056. The clipping cases build their words against a model of their
+# own, so that a word can be steered onto either side of a limit from the
+# decisions that its echo terms will use.
+CLIP_HIGH = 2040
+CLIP_LOW = -2056
+
+
+def clipped(v):
+    return v >= CLIP_HIGH or v <= CLIP_LOW
+
+
+def echo_term(model, lane):
+    n = LANES * len(model.history.samples) + lane
+    term = 0
+    for weight, delay in zip(model.weights, model.delays):
+        if n >= delay:
+            term -= weight * level(model.history.decisions[n - delay])
+    return term
+
+
+# v of every lane that entered the canceller, from the weights that each word used
+def canceller_sums(model, entries, delays):
+    history = model.history
+    words = []
+    for w, tag in enumerate(history.tags):
+        sums = []
+        for lane, x in enumerate(entries[tag]["samples"]):
+            n = LANES * w + lane
+            v = 16 * x
+            for weight, delay in zip(history.weights_used[w], delays):
+                if n >= delay:
+                    v -= weight * level(history.decisions[n - delay])
+            if sat8(round_shift(v, 4)) != history.samples[w][lane]:
+                sys.exit(f"word {w} lane {lane}: v = {v} does not give the model's output")
+            sums.append(v)
+        words.append(sums)
+    return words
+
+
+class ClipStream:
+
+    def __init__(self, settings, seed):
+        self.settings = settings
+        self.random = random.Random(seed)
+        self.model = Turmeric()
+        for address, data in settings:
+            self.model.write(address, data)
+        self.entries = []
+
+    def add(self, samples, sof=False, gap=False):
+        entry = dict(sof=sof, gap=gap, codes=None, samples=samples)
+        self.model.accept(samples, sof, gap, tag=len(self.entries))
+        self.entries.append(entry)
+
+    def finish(self):
+        self.model.end_stream()
+        return self.model
+
+
+CLIP_SETTINGS = [(CONTROL, 0x5), (ECHO_DELAY1, 96), (ECHO_DELAY2, 1000), (ECHO_WEIGHT1, -496), (ECHO_WEIGHT2, 368)]
+CLIP_DELAYS = (96, 1000)
+# the weight of tap 2 may still take one step before the word uses it
+CLIP_MARGIN = 4
+SATURATED_EVERY = 8
+
+
+def clip_frame(stream, words):
+    for index in range(words):
+        samples = [stream.random.randint(-128, 127) for _ in range(LANES)]
+        if index == words - 1 or index % SATURATED_EVERY == SATURATED_EVERY - 1:
+            for lane in range(LANES):
+                term = echo_term(stream.model, lane)
+                if term >= CLIP_HIGH - 16 * 127 + CLIP_MARGIN:
+                    samples[lane] = 127
+                elif term <= CLIP_LOW + 16 * 128 - CLIP_MARGIN:
+                    samples[lane] = -128
+        stream.add(samples, sof=index == 0)
+
+
+def clip():
+    stream = ClipStream(CLIP_SETTINGS, seed=20)
+    clip_frame(stream, FRAME)
+    clip_frame(stream, FRAME)
+
+    # a partial frame abandoned by the next sof, whose words still count
+    clip_frame(stream, 40)
+    clip_frame(stream, FRAME)
+
+    # full-scale words discarded while a frame start is due, after a flush
+    for index in range(3):
+        stream.add([127 if lane % 2 else -128 for lane in range(LANES)], gap=index == 0)
+
+    clip_frame(stream, FRAME)
+    clip_frame(stream, FRAME)
+    model = stream.finish()
+
+    sums = canceller_sums(model, stream.entries, CLIP_DELAYS)
+    lanes = [v for word in sums for v in word]
+    counts = [sum(clipped(v) for v in word) for word in sums]
+    position = {tag: index for index, tag in enumerate(model.history.tags)}
+    flushed_ends = [counts[position[frame.tags[-1]]] for frame in model.frames if frame.flushed]
+    figures = dict(full_words=counts.count(LANES), high=sum(v >= CLIP_HIGH for v in lanes),
+                   low=sum(v <= CLIP_LOW for v in lanes), above_4096=sum(v >= 4096 for v in lanes),
+                   below_4096=sum(v < -4096 for v in lanes))
+    if min(figures.values()) < 20 or len(flushed_ends) != 2 or min(flushed_ends) != LANES:
+        sys.exit(f"clip: too few clipped lanes of a kind ({figures}, flushed frame ends {flushed_ends})")
+    return clip_checked(stream, sum(counts))
+
+
+# Weights of 7 and 1 put v on the limits with full-scale samples. The first 125
+# words have no tap 2 term (D2 = 2,000), which gives the odd sums 2,039 and
+# -2,055, and later words give the even sums 2,040 and -2,056.
+EDGE_SETTINGS = [(CONTROL, 0x1), (ECHO_DELAY1, 64), (ECHO_DELAY2, 2000), (ECHO_WEIGHT1, 7), (ECHO_WEIGHT2, 1)]
+EDGE_DELAYS = (64, 2000)
+EDGE_TARGETS = (2038, 2039, 2040, 2042, -2048, -2052, -2054, -2055, -2056, -2058)
+EDGE_SHARE = 0.5
+EDGE_FRAMES = 3
+
+
+def edge_sample(stream, lane):
+    term = echo_term(stream.model, lane)
+    targets = list(EDGE_TARGETS)
+    stream.random.shuffle(targets)
+    for target in targets:
+        if (target - term) % 16 == 0 and -128 <= (target - term) // 16 <= 127:
+            return (target - term) // 16
+    return stream.random.choice((127, -128))
+
+
+def clip_edges():
+    stream = ClipStream(EDGE_SETTINGS, seed=21)
+    for _ in range(EDGE_FRAMES):
+        for index in range(FRAME):
+            samples = []
+            for lane in range(LANES):
+                if stream.random.random() < EDGE_SHARE:
+                    samples.append(edge_sample(stream, lane))
+                else:
+                    samples.append(stream.random.randint(-60, 60))
+            stream.add(samples, sof=index == 0)
+    model = stream.finish()
+
+    lanes = [v for word in canceller_sums(model, stream.entries, EDGE_DELAYS) for v in word]
+    hits = {target: lanes.count(target) for target in (2039, 2040, -2048, -2055, -2056)}
+    if min(hits.values()) < 4:
+        sys.exit(f"clip_edges: too few samples on the limits ({hits})")
+    return clip_checked(stream, sum(clipped(v) for v in lanes))
+
+
+# Every lane is steered to clip, so the count passes 2^16. With both taps fixed
+# the echo term is at least |496 - 368| once the lane has both terms, and only
+# the lanes without a tap 1 term (the first 6 words) cannot clip.
+LONG_SETTINGS = [(CONTROL, 0x1), (ECHO_DELAY1, 96), (ECHO_DELAY2, 1000), (ECHO_WEIGHT1, -496), (ECHO_WEIGHT2, 368)]
+LONG_FRAMES = 19
+
+
+def clip_long():
+    stream = ClipStream(LONG_SETTINGS, seed=22)
+    for _ in range(LONG_FRAMES):
+        for index in range(FRAME):
+            samples = []
+            for lane in range(LANES):
+                term = echo_term(stream.model, lane)
+                samples.append(127 if term > 0 else -128)
+            stream.add(samples, sof=index == 0)
+    model = stream.finish()
+
+    lanes = [v for word in canceller_sums(model, stream.entries, CLIP_DELAYS) for v in word]
+    count = sum(clipped(v) for v in lanes)
+    if count < 1 << 16:
+        sys.exit(f"clip_long: {count} clipped samples do not pass 2^16")
+    return clip_checked(stream, count)
+
+
+def clip_checked(stream, count):
+    counted = stream.model.read(CLIPPED_SAMPLES)
+    if counted != count:
+        sys.exit(f"the model counts {counted} clipped samples, the sums give {count}")
+    return stream.settings, stream.entries
+
+
 def adapted_frame(model):
     pattern = 21 * ADAPTED_CODE
     patterns = model.history.patterns[-FRAME:]
@@ -355,8 +538,14 @@
     "delay_change": (delay_change, None),
     "end_state": (end_state, single_symbol_blocks),
     "reference_ties": (reference_ties, None),
+    "clip": (clip, None),
+    "clip_edges": (clip_edges, None),
+    "clip_long": (clip_long, None),
 }
 
+# cases whose final count of clipped samples must be 0
+UNCLIPPED_CASES = ("framing", "end_state", "reference_ties")
+
 TRAFFIC_BUILDERS = {
     "delay_traffic": delay_traffic,
 }
@@ -364,7 +553,7 @@
 
 # model run and files
 
-def run(settings, entries, traffic_word=None, masked=True):
+def run(settings, entries, traffic_word=None, masked=True, counts=None):
     model = Turmeric()
     for address, data in settings:
         model.write(address, data)
@@ -379,6 +568,8 @@
             if not masked:
                 model.delays_used = list(model.delays)
         model.accept(entry["samples"], entry["sof"], entry["gap"], tag=index)
+        if counts is not None:
+            counts.append(model.read(CLIPPED_SAMPLES))
     model.end_stream()
     return model
 
@@ -395,7 +586,16 @@
     return f"{address:03x}{data & 0xFFFFFFFF:08x}"
 
 
-def write_case(folder, settings, entries, model, final=None):
+def frame_tails(model):
+    position = {tag: index for index, tag in enumerate(model.history.tags)}
+    tails = []
+    for frame in model.frames:
+        last = frame.tags[-1]
+        tails.append(last if frame.flushed else model.history.tags[position[last] + 1])
+    return tails
+
+
+def write_case(folder, settings, entries, model, final=None, counts=None):
     folder.mkdir(parents=True, exist_ok=True)
 
     lines = [hex_word(address, data) for address, data in settings]
@@ -431,6 +631,13 @@
     lines.append(hex_word(END, 0))
     (folder / "final.hex").write_text("\n".join(lines) + "\n")
 
+    # count after each input line, and the input line that is each frame's tail
+    if counts is not None:
+        lines = [f"0{count:08x}" for count in counts]
+        lines.append("8" + "0" * 8)
+        (folder / "clipped.hex").write_text("\n".join(lines) + "\n")
+        (folder / "tails.hex").write_text("\n".join(f"{tail:04x}" for tail in frame_tails(model)) + "\n")
+
 
 # one expected output per first word of the new delay, all of one length and with
 # the same final registers. A first word whose lanes kept their echo term would
@@ -453,6 +660,9 @@
         if unmasked in candidates:
             sys.exit(f"{folder.name}: word {TRAFFIC_START + offset} decides the same with and without its echo term")
     write_case(folder, settings, entries, models[0], fixed_registers(models[0]))
+    lines = [f"0{model.read(CLIPPED_SAMPLES):08x}" for model in models]
+    lines.append("8" + "0" * 8)
+    (folder / "candidate_clipped.hex").write_text("\n".join(lines) + "\n")
 
     lines = [f"{TRAFFIC_START:03x}{TRAFFIC_WINDOW:08x}"]
     lines += [hex_word(address, data) for address, data in TRAFFIC_CHANGE]
@@ -492,13 +702,17 @@
         "These files are generated by python3 model/generate_cases.py from the reference model.\n"
         "Do not edit them by hand.\n")
 
-    print(f"{'case':<12} {'words':>6} {'frames':>6} {'symbols':>8} {'detector SER':>13} {'slicer SER':>11} {'weights':>9}")
+    print(f"{'case':<12} {'words':>6} {'frames':>6} {'symbols':>8} {'detector SER':>13} {'slicer SER':>11} {'weights':>9}"
+          f" {'clipped':>8}")
     for name, (builder, check) in CASE_BUILDERS.items():
         settings, entries = builder()
-        model = run(settings, entries)
+        counts = []
+        model = run(settings, entries, counts=counts)
         if check:
             check(model)
-        write_case(arguments.out / name, settings, entries, model)
+        if name in UNCLIPPED_CASES and model.read(CLIPPED_SAMPLES):
+            sys.exit(f"{name}: {model.read(CLIPPED_SAMPLES)} clipped samples, expected none")
+        write_case(arguments.out / name, settings, entries, model, counts=counts)
 
         symbols, detector_errors, slicer_errors = error_rates(entries, model)
         weights = "/".join(str(weight) for weight in model.weights)
@@ -506,7 +720,8 @@
             rates = f"{detector_errors / symbols:>13.2e} {slicer_errors / symbols:>11.2e}"
         else:
             rates = f"{'-':>13} {'-':>11}"
-        print(f"{name:<12} {len(entries):>6} {len(model.frames):>6} {symbols:>8} {rates} {weights:>9}")
+        print(f"{name:<12} {len(entries):>6} {len(model.frames):>6} {symbols:>8} {rates} {weights:>9}"
+              f" {model.read(CLIPPED_SAMPLES):>8}")
     for name, builder in TRAFFIC_BUILDERS.items():
         settings, entries = builder()
         model = write_traffic_case(arguments.out / name, settings, entries)
