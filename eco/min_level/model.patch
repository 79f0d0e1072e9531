diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -5,9 +5,10 @@
 import sys
 
 import gen_vectors
-from foc_model import (Allocation, Foc, SUBCARRIERS, REG_EST_SHIFT, REG_LOOP_GAIN, REG_OFFSET,
-                       cancel, descriptor_word, reorder, unpack_iq)
-from gen_vectors import Channel, Update
+from foc_model import (Allocation, Foc, SUBCARRIERS, LEVEL_SHIFT, REG_EST_SHIFT, REG_LOOP_GAIN,
+                       REG_MIN_LEVEL, REG_OFFSET, cancel, descriptor_word, reorder, unpack_iq, vector)
+from gen_vectors import (CANCEL, ZERO, Channel, Target, Update, WRITE_PASS, designed_update,
+                         ls_user)
 
 TRUE = {3: 3277, 7: -5243, 9: 1311, 12: 9830, 20: -1966, 33: 6554, 60: 700}
 ALLOCATIONS = [Allocation(3, 0, 30), Allocation(7, 30, 30), Allocation(9, 60, 20),
@@ -147,6 +148,74 @@
               "%s: the rejected slot leaves no trace (status %02x)" % (name, tested.status))
 
 
+# LEVEL GATE
+
+def gate_slot(model, targets, spacing=4, drop=0, seed=1):
+    update = Update(spacing, drop=drop, targets=targets)
+    for data, user, last in designed_update(random.Random(seed), update, model.est_shift):
+        model.ls_beat(data, user, last)
+
+
+def check_level_range():
+    corners = [(x, y) for x in (-1 << 23, (1 << 23) - 1, 0) for y in (-1 << 23, (1 << 23) - 1, 0)
+               if (x, y) != (0, 0)]
+    finals = [vector(x, y)[1] for x, y in corners]
+    check(all(0 < x < 1 << 25 for x in finals),
+          "CORDIC x stays within 1 to 2^25 - 1 at the corners of the 24-bit sums; largest level %d"
+          % (max(finals) >> LEVEL_SHIFT))
+
+
+def check_threshold():
+    for threshold in (1, 1000, 32768):
+        model = Foc(1)
+        model.write_register(REG_EST_SHIFT, 4)
+        model.write_register(REG_LOOP_GAIN, 128)
+        model.write_register(REG_MIN_LEVEL, threshold)
+        gate_slot(model, [Target(20, threshold - 1), Target(21, threshold), Target(22, threshold + 1)])
+        moved = [model.tracked[ue] != 0 for ue in (20, 21, 22)]
+        check(model.weak_count == 1 and moved == [False, True, True],
+              "MIN_LEVEL %d: level %d is skipped and counted, %d and %d update" % (
+                  threshold, threshold - 1, threshold, threshold + 1))
+
+
+def check_zero_sums():
+    model = Foc(1)
+    model.write_register(REG_EST_SHIFT, 4)
+    model.write_register(REG_MIN_LEVEL, 50)
+    gate_slot(model, [Target(1, 5000), Target(2, ZERO), Target(3, 10), Target(4, CANCEL), Target(5, ZERO)])
+    check(model.weak_count == 4, "zero sums after a strong UE and after a weak one are both counted")
+    model.write_register(REG_MIN_LEVEL, 0)
+    gate_slot(model, [Target(1, 5000), Target(2, ZERO), Target(4, CANCEL)])
+    check(model.weak_count == 4, "with MIN_LEVEL 0 nothing is counted, zero sums included")
+
+
+def check_rejected_gate():
+    clean, tested = Foc(1), Foc(1)
+    for model in (clean, tested):
+        model.write_register(REG_EST_SHIFT, 4)
+        model.write_register(REG_MIN_LEVEL, 100)
+        model.write_register(REG_OFFSET + 7, 500)
+    gate_slot(tested, [Target(6, 99), Target(7, 4000), Target(8, ZERO)], drop=1)
+    untouched = (tested.weak_count == 0 and tested.tracked == clean.tracked
+                 and all(acc == (0, 0) for acc in tested.acc))
+    for model in (clean, tested):
+        gate_slot(model, [Target(6, 150), Target(7, 99)], seed=2)
+    check(untouched and tested.tracked == clean.tracked and tested.weak_count == clean.weak_count == 1,
+          "a rejected slot counts no UE, moves no offset and leaves no sum behind")
+
+
+def check_weak_saturation():
+    model = Foc(1)
+    model.write_register(REG_MIN_LEVEL, 1)
+    beats = [(0, ls_user(ue, 0, 1), int(ue == 127)) for ue in range(128)]
+    beats += [(0, ls_user(ue, 1, 1), int(ue == 127)) for ue in range(128)]
+    for _ in range(513):
+        for data, user, last in beats:
+            model.ls_beat(data, user, last)
+    check(model.weak_count == 0xFFFF and model.update_count == 513,
+          "WEAK_COUNT stops at FFFF after %d zero-sum UEs" % (513 * 128))
+
+
 # VECTOR REPLAY
 
 def read_hex(folder, name):
@@ -161,6 +230,7 @@
     desc = read_hex(folder, "desc.hex")
     ls = read_hex(folder, "ls.hex")
     updates = read_hex(folder, "updates.hex")
+    levels = read_hex(folder, "levels.hex") if len(config) > 8 and config[8] else []
     model = Foc(config[4])
     model.write_register(REG_EST_SHIFT, config[5])
     model.write_register(REG_LOOP_GAIN, config[6])
@@ -179,16 +249,26 @@
         for beat in model.antenna_symbol(user, [unpack_iq(word) for word in beats]):
             out.append((beat.last << 40) | (beat.user << 32) | ((beat.data[0] & 0xFFFF) << 16)
                        | (beat.data[1] & 0xFFFF))
-        for word in updates:
+        for k, word in enumerate(updates):
             if (word >> 16) & 0xFFFF == symbol:
+                for entry in levels:
+                    if entry >> 32 == k and (entry >> 16) & 0xFFFF != WRITE_PASS:
+                        model.write_register(REG_MIN_LEVEL, entry & 0xFFFF)
                 first, count = word >> 48, (word >> 32) & 0xFFFF
                 for beat in ls[first:first + count]:
                     model.ls_beat(beat & 0xFFFFFFFF, (beat >> 32) & 0xFFF, beat >> 44)
+                for entry in levels:
+                    if entry >> 32 == k and (entry >> 16) & 0xFFFF == WRITE_PASS:
+                        model.write_register(REG_MIN_LEVEL, entry & 0xFFFF)
 
+    # A case without level writes must end with MIN_LEVEL and WEAK_COUNT at 0.
     state = model.final_state()
-    status = [state["status"], state["reject_count"], state["update_count"]]
+    status = [state["status"], state["reject_count"], state["update_count"], state["min_level"],
+              state["weak_count"]]
+    expected_status = read_hex(folder, "final_status.hex")
+    expected_status += [0] * (len(status) - len(expected_status))
     return (out == read_hex(folder, "expected.hex") and state["offsets"] == read_hex(folder, "final_offsets.hex")
-            and status == read_hex(folder, "final_status.hex"))
+            and status == expected_status)
 
 
 def check_vectors():
@@ -203,6 +283,11 @@
     check_bypass()
     check_loop()
     check_rejection()
+    check_level_range()
+    check_threshold()
+    check_zero_sums()
+    check_rejected_gate()
+    check_weak_saturation()
     check_vectors()
     failed = results.count(False)
     print("%d passed, %d failed" % (len(results) - failed, failed))
diff -ruN a/model/foc_model.py b/model/foc_model.py
--- a/model/foc_model.py
+++ b/model/foc_model.py
@@ -16,6 +16,8 @@
 SMALL_OFFSET = 2048
 RECIP = [0, 61231, 30615, 20410, 15308, 12246, 10205, 8747, 7654,
          6803, 6123, 5566, 5103, 4710, 4374, 4082]
+LEVEL_SHIFT = 9
+COUNTER_LIMIT = 0xFFFF
 
 REG_ID = 0x00
 REG_EST_SHIFT = 0x01
@@ -23,6 +25,8 @@
 REG_STATUS = 0x03
 REG_REJECT_COUNT = 0x04
 REG_UPDATE_COUNT = 0x05
+REG_MIN_LEVEL = 0x08
+REG_WEAK_COUNT = 0x09
 REG_OFFSET = 0x80
 ID_VALUE = 0xF0C1
 
@@ -84,7 +88,7 @@
 
 
 def vector(x, y):
-    """Angle of (x, y) in 2^-16 turn."""
+    """Angle of (x, y) in 2^-16 turn, and the final x, which is K |(x, y)| as truncated."""
     if x < 0:
         if y >= 0:
             x, y, z = y, -x, QUARTER
@@ -97,7 +101,7 @@
             x, y, z = x - (y >> i), y + (x >> i), z - step
         else:
             x, y, z = x + (y >> i), y - (x >> i), z + step
-    return wrap(rnd(z, 4), 16)
+    return wrap(rnd(z, 4), 16), x
 
 
 # COEFFICIENT GENERATOR
@@ -268,9 +272,11 @@
         self.iterations = iterations
         self.est_shift = 8
         self.loop_gain = 64
+        self.min_level = 0
         self.status = 0
         self.reject_count = 0
         self.update_count = 0
+        self.weak_count = 0
 
         self.tracked = [0] * UES
         self.acc = [(0, 0)] * UES
@@ -295,6 +301,8 @@
             self.est_shift = data & 0xF
         elif address == REG_LOOP_GAIN:
             self.loop_gain = data & 0xFF
+        elif address == REG_MIN_LEVEL:
+            self.min_level = data
         elif address == REG_STATUS:
             self.status &= ~data
             self.intake.status &= ~data
@@ -311,6 +319,8 @@
             REG_STATUS: self.status | self.intake.status,
             REG_REJECT_COUNT: self.reject_count,
             REG_UPDATE_COUNT: self.update_count,
+            REG_MIN_LEVEL: self.min_level,
+            REG_WEAK_COUNT: self.weak_count,
         }.get(address, 0)
 
     # DESCRIPTORS
@@ -384,9 +394,15 @@
         mismatch = count2 != (self.count1 or 0)
         accepted = not (mismatch or self.overflow or spacing == 0)
 
+        # The whole pass is one event of the model, so it sees one MIN_LEVEL as the block's
+        # registered copy does. A ring write lands before or after it, never inside.
         for ue in sorted(self.touched):
             if accepted:
-                self.tracked[ue] = sat(self.tracked[ue] + rnd(self.loop_gain * self.measure(ue, spacing), 8), 16)
+                meas, level = self.measure(ue, spacing)
+                if level >= self.min_level:
+                    self.tracked[ue] = sat(self.tracked[ue] + rnd(self.loop_gain * meas, 8), 16)
+                else:
+                    self.weak_count = min(COUNTER_LIMIT, self.weak_count + 1)
             self.acc[ue] = (0, 0)
 
         if not accepted:
@@ -396,7 +412,7 @@
                 self.status |= STATUS_LS_OVERFLOW
             if spacing == 0:
                 self.status |= STATUS_LS_SPACING
-            self.reject_count = min(0xFFFF, self.reject_count + 1)
+            self.reject_count = min(COUNTER_LIMIT, self.reject_count + 1)
 
         self.touched = set()
         self.count1 = None
@@ -404,10 +420,12 @@
         self.update_count = (self.update_count + 1) & 0xFFFF
 
     def measure(self, ue, spacing):
+        """Residual and level of one UE's accumulated vector."""
         acc_re, acc_im = self.acc[ue]
         if (acc_re, acc_im) == (0, 0):
-            return 0
-        return rnd(vector(acc_re, acc_im) * RECIP[spacing], 16)
+            return 0, 0
+        angle, x = vector(acc_re, acc_im)
+        return rnd(angle * RECIP[spacing], 16), x >> LEVEL_SHIFT
 
     # EVENTS
 
@@ -436,5 +454,7 @@
             "status": self.read_register(REG_STATUS),
             "reject_count": self.reject_count,
             "update_count": self.update_count,
+            "min_level": self.min_level,
+            "weak_count": self.weak_count,
             "offsets": [value & 0xFFFF for value in self.tracked],
         }
diff -ruN a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -7,9 +7,10 @@
 import zlib
 from collections import namedtuple
 
-from foc_model import (Foc, SUBCARRIERS, STORE_DEPTH, REG_EST_SHIFT, REG_LOOP_GAIN,
-                       REG_OFFSET, REG_REJECT_COUNT, REG_STATUS, REG_UPDATE_COUNT,
-                       descriptor_word, frequency_index, pack_iq, sat, table_entry)
+from foc_model import (Foc, SUBCARRIERS, STORE_DEPTH, LEVEL_SHIFT, REG_EST_SHIFT, REG_LOOP_GAIN,
+                       REG_MIN_LEVEL, REG_OFFSET, REG_REJECT_COUNT, REG_STATUS, REG_UPDATE_COUNT,
+                       REG_WEAK_COUNT, descriptor_word, frequency_index, pack_iq, sat, table_entry,
+                       vector)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 FFT_SIZE = 4096
@@ -18,8 +19,14 @@
 BIN_NOISE = 3.0
 
 Slot = namedtuple("Slot", "symbols updates start", defaults=((), True))
-Update = namedtuple("Update", "spacing sent_spacing drop extra first hot surplus",
-                    defaults=(None, 0, 0, True, None, 0))
+Update = namedtuple("Update", "spacing sent_spacing drop extra first hot surplus targets min_level",
+                    defaults=(None, 0, 0, True, None, 0, None, ()))
+
+# MIN_LEVEL writes of an update: before its LS stream, once its second DMRS symbol has started,
+# or after its last estimate, while the slot-end pass runs
+WRITE_BEFORE = 0
+WRITE_SECOND = 1
+WRITE_PASS = 2
 
 
 # STIMULUS
@@ -134,6 +141,95 @@
     return ue | (second << 7) | (spacing << 8)
 
 
+# DESIGNED LEVELS
+# A target names a UE and the level that its accumulated vector must reach exactly. ZERO sends
+# zero estimates, CANCEL nonzero ones whose products sum to zero, FULL saturates both sums.
+Target = namedtuple("Target", "ue level count", defaults=(1,))
+ZERO = "zero"
+CANCEL = "cancel"
+FULL = "full"
+CORDIC_GAIN = 1.646760
+
+
+def quarter_turns(pair, turns):
+    for _ in range(turns % 4):
+        pair = (-pair[1], pair[0])
+    return pair
+
+
+def accumulate(pairs, est_shift):
+    acc_re = acc_im = 0
+    for (e1r, e1i), (e2r, e2i) in pairs:
+        acc_re = sat(acc_re + ((e2r * e1r + e2i * e1i) >> est_shift), 24)
+        acc_im = sat(acc_im + ((e2i * e1r - e2r * e1i) >> est_shift), 24)
+    return acc_re, acc_im
+
+
+def level_of(acc):
+    return 0 if acc == (0, 0) else vector(*acc)[1] >> LEVEL_SHIFT
+
+
+def target_pairs(rng, target, est_shift):
+    """(first, second) estimate pairs of one target, in sending order."""
+    turns = rng.randrange(4)
+    if target.level == ZERO:
+        first = quarter_turns((rng.randint(1, 9000), rng.randint(-9000, 9000)), turns)
+        return [(first, (0, 0))] * target.count
+    if target.level == FULL:
+        first = quarter_turns((32767, 0), turns)
+        return [(first, quarter_turns((32767, 32767), turns))] * target.count
+    if target.level == CANCEL:
+        first = quarter_turns((5 << est_shift, 0), turns)
+        second = (rng.randint(100, 6000), rng.randint(-6000, 6000))
+        return [(first, quarter_turns(second, turns)),
+                (first, quarter_turns((-second[0], -second[1]), turns))] * target.count
+
+    # The first estimate is a multiple of 2^EST_SHIFT on an axis, so every product shifts
+    # exactly. The scale keeps the level within about one per unit of radius, so a scan in
+    # eighths of a unit finds the target.
+    count = target.count
+    scale = max(1, min(311 // count, math.ceil(target.level * 512 / (CORDIC_GAIN * count * 30000))))
+    first = quarter_turns((scale << est_shift, 0), turns)
+    if target.level < 30000:
+        angle = 2 * math.pi * rng.uniform(-0.45, 0.45)
+    else:
+        # Only a vector near a diagonal keeps both sums inside 24 bits at these levels.
+        angle = 2 * math.pi * (rng.choice((1, 3, 5, 7)) / 8 + rng.uniform(-0.0005, 0.0005))
+    centre = target.level * 512 / (CORDIC_GAIN * count * scale)
+    for step in range(-64, 65):
+        radius = centre + step / 8
+        second = (round(radius * math.cos(angle)), round(radius * math.sin(angle)))
+        if second == (0, 0) or max(abs(second[0]), abs(second[1])) > 32767:
+            continue
+        pairs = [(first, quarter_turns(second, turns))] * count
+        if level_of(accumulate(pairs, est_shift)) == target.level:
+            return pairs
+    raise ValueError("no estimates reach level %d for UE %d" % (target.level, target.ue))
+
+
+def designed_update(rng, update, est_shift):
+    """LS beats of both DMRS symbols for an update made of targets."""
+    runs = [target_pairs(rng, target, est_shift) for target in update.targets]
+    order = list(range(len(runs)))
+    rng.shuffle(order)
+    entries = []
+    for round_index in range(max(len(pairs) for pairs in runs)):
+        for index in order:
+            if round_index < len(runs[index]):
+                entries.append((update.targets[index].ue, runs[index][round_index]))
+
+    spacing = update.spacing if update.sent_spacing is None else update.sent_spacing
+    first = [(pack_iq(pair[0]), ls_user(ue, 0, spacing)) for ue, pair in entries]
+    second = [(pack_iq(pair[1]), ls_user(ue, 1, spacing)) for ue, pair in entries]
+    if update.drop:
+        second = second[:-update.drop]
+    beats = []
+    for stream in (first, second):
+        for i, (data, user) in enumerate(stream):
+            beats.append((data, user, int(i == len(stream) - 1)))
+    return beats
+
+
 def descriptor(*allocations):
     """Beats (data, last) from (ue, first, count[, valid]) tuples or raw words."""
     words = [item if isinstance(item, int) else descriptor_word(*item) for item in allocations]
@@ -285,15 +381,76 @@
     return Case(8, 64, init, true, [allocations] * 4, slots)
 
 
+def min_level():
+    rng = random.Random(13)
+
+    # threshold, zero sums in each neighbourhood, a rejected slot, then fresh accumulators
+    first = [Target(2, ZERO), Target(3, 999), Target(4, 1000), Target(5, 1001, 2), Target(6, 5),
+             Target(7, CANCEL), Target(8, 20000, 3), Target(9, ZERO), Target(10, 1000, 4),
+             Target(11, CANCEL), Target(12, FULL, 2), Target(13, 0)]
+    rejected = [Target(3, 30000), Target(6, 1), Target(9, ZERO), Target(14, 2000, 2), Target(15, CANCEL)]
+    fresh = [Target(3, 2), Target(6, 3), Target(9, 4), Target(14, ZERO), Target(15, 3, 2), Target(16, CANCEL)]
+
+    # A long pass is judged at 60 throughout, although 120 is written while it runs.
+    long_pass = [Target(20, 59), Target(21, 60)]
+    for ue in range(22, 120):
+        if ue % 17 == 0:
+            long_pass.append(Target(ue, ZERO))
+        elif ue % 7 == 0:
+            long_pass.append(Target(ue, rng.randint(40, 59)))
+        else:
+            long_pass.append(Target(ue, rng.randint(60, 119), 1 + ue % 2))
+    following = [Target(20, 119), Target(21, 120), Target(22, 121), Target(23, ZERO), Target(24, 60),
+                 Target(25, 500, 2), Target(26, CANCEL), Target(27, 3000)]
+
+    # the top of the 16-bit compare and of the level range
+    top = [Target(2, ZERO), Target(8, 32767), Target(12, FULL)]
+    high = [Target(3, ZERO), Target(4, 32767), Target(5, 32768), Target(12, FULL, 3)]
+    peak = [Target(8, 38000), Target(12, FULL)]
+
+    # MIN_LEVEL 0 passes everything again, zero sums included
+    last = []
+    for ue in range(40, 72):
+        level = [ZERO, CANCEL, 0, 1, rng.randint(2, 30000)][ue % 5]
+        last.append(Target(ue, level, 1 + ue % 3 if level not in (CANCEL, 0) else 1))
+
+    updates = [
+        Update(4, targets=first, min_level=((WRITE_BEFORE, 1000),)),
+        Update(4, drop=1, targets=rejected),
+        Update(2, targets=fresh, min_level=((WRITE_BEFORE, 3),)),
+        Update(6, targets=long_pass, min_level=((WRITE_BEFORE, 40), (WRITE_SECOND, 60), (WRITE_PASS, 120))),
+        Update(9, targets=following),
+        Update(3, targets=top, min_level=((WRITE_BEFORE, 0xFFFF),)),
+        Update(5, targets=high, min_level=((WRITE_BEFORE, 0x8000),)),
+        Update(7, targets=peak, min_level=((WRITE_BEFORE, 38156),)),
+        Update(1, targets=last, min_level=((WRITE_BEFORE, 0), (WRITE_PASS, 0x5AA5))),
+    ]
+
+    # Each slot carries the UEs of the update before it, so that its output shows their offsets.
+    carried = [[t.ue for t in first]] + [[t.ue for t in update.targets] for update in updates[:-1]]
+    descriptors = []
+    for ues in carried:
+        ues = sorted(set(ues))[:16]
+        descriptors.append(descriptor(*[(ue, 16 * i + rng.randint(0, 3), rng.randint(4, 12))
+                                        for i, ue in enumerate(ues)]))
+    named = sorted({t.ue for update in updates for t in update.targets})
+    true = {ue: rng.randint(-3000, 3000) for ue in named}
+    init = [(ue, true[ue] + rng.randint(-400, 400)) for ue in named if ue < 30 or ue % 9 == 0]
+    slots = [Slot([((2 * i) % 14, (3 * i) % 8)], [update]) for i, update in enumerate(updates)]
+    return Case(4, 96, init, true, descriptors, slots)
+
+
 CASES = {"workload": workload, "stalls": stalls, "desc_limits": desc_limits,
-         "estimator": estimator, "ring": ring, "reset": reset, "count_limit": count_limit}
+         "estimator": estimator, "ring": ring, "reset": reset, "count_limit": count_limit,
+         "min_level": min_level}
 
 
 # CASE RUN
 
 class Vectors:
     def __init__(self):
-        for field in ("config", "bins", "expected", "desc", "ls", "updates", "init", "offsets", "status"):
+        for field in ("config", "bins", "expected", "desc", "ls", "updates", "levels", "init", "offsets",
+                      "status"):
             setattr(self, field, [])
 
 
@@ -342,13 +499,30 @@
                 vectors.expected.append((beat.last << 40) | (beat.user << 32) | pack_iq(beat.data))
 
         for update in slot.updates:
-            beats = channel.ls_update(model.allocations, model.latched, ALL_ANTENNAS, update, model.est_shift)
+            index = len(vectors.updates)
+            writes = sorted(update.min_level)
+            for when, value in writes:
+                if when != WRITE_PASS:
+                    model.write_register(REG_MIN_LEVEL, value)
+                    vectors.levels.append((index, when, value))
+            if update.targets is None:
+                beats = channel.ls_update(model.allocations, model.latched, ALL_ANTENNAS, update, model.est_shift)
+            else:
+                beats = designed_update(rng, update, model.est_shift)
             record = [len(vectors.ls), len(beats), slot_first, 0xFFFF]
+            weak = model.weak_count
             for data, user, last in beats:
                 model.ls_beat(data, user, last)
                 vectors.ls.append((last << 44) | (user << 32) | data)
             vectors.updates.append(record)
             pending.append(record)
+            if update.targets is not None:
+                print("%s: update %d at MIN_LEVEL %d, %d UEs, %d weak" % (
+                    name, index, model.min_level, len(update.targets), model.weak_count - weak))
+            for when, value in writes:
+                if when == WRITE_PASS:
+                    model.write_register(REG_MIN_LEVEL, value)
+                    vectors.levels.append((index, when, value))
         for ue in case.watch:
             history[ue].append(model.tracked[ue])
 
@@ -361,7 +535,11 @@
                       len(vectors.updates), iterations, case.est_shift, case.loop_gain, len(vectors.init)]
     vectors.offsets = state["offsets"]
     vectors.status = [state["status"], state["reject_count"], state["update_count"]]
+    if vectors.levels:
+        vectors.config.append(len(vectors.levels))
+        vectors.status += [state["min_level"], state["weak_count"]]
     assert state["status"] == model.read_register(REG_STATUS)
+    assert state["weak_count"] == model.read_register(REG_WEAK_COUNT)
     assert state["update_count"] == model.read_register(REG_UPDATE_COUNT)
     assert state["reject_count"] == model.read_register(REG_REJECT_COUNT)
     return vectors
@@ -376,20 +554,25 @@
     ("desc.hex", "desc", 65),
     ("ls.hex", "ls", 45),
     ("updates.hex", "updates", 64),
+    ("levels.hex", "levels", 48),
     ("init_offsets.hex", "init", 32),
     ("final_offsets.hex", "offsets", 16),
     ("final_status.hex", "status", 16),
 ]
 
 
-def write_case(name, iterations, vectors):
-    folder = os.path.join(ROOT, "tests", "cases", name)
+def write_case(name, iterations, vectors, cases):
+    folder = os.path.join(cases, name)
     os.makedirs(folder, exist_ok=True)
     header = "// generated by python3 model/gen_vectors.py --case %s --iterations %d\n" % (name, iterations)
     for filename, field, bits in FILES:
         values = getattr(vectors, field)
+        if field == "levels" and not values:
+            continue
         if field == "updates":
             values = [(a << 48) | (b << 32) | (c << 16) | d for a, b, c, d in values]
+        if field == "levels":
+            values = [(a << 32) | (b << 16) | c for a, b, c in values]
         digits = (bits + 3) // 4
         with open(os.path.join(folder, filename), "w") as handle:
             handle.write(header)
@@ -402,10 +585,12 @@
     parser.add_argument("--iterations", type=int, choices=(1, 2), default=1)
     parser.add_argument("--coefficients", action="store_true",
                         help="print the coefficient table entries of every antenna-symbol")
+    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"),
+                        help="folder that receives the case folders (default tests/cases)")
     args = parser.parse_args()
     for name in [args.case] if args.case else CASES:
         vectors = run_case(name, args.iterations, args.coefficients)
-        write_case(name, args.iterations, vectors)
+        write_case(name, args.iterations, vectors, args.out)
         print("%s: %d antenna-symbols, %d descriptor beats, %d LS beats, %d updates, status %s" % (
             name, vectors.config[0], vectors.config[1], vectors.config[2], vectors.config[3],
             " ".join("%04x" % value for value in vectors.status)))
