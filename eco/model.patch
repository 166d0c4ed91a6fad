--- a/model/mvm_model.py
+++ b/model/mvm_model.py
@@ -81,6 +81,11 @@
     return min(max(x, -32768), 32767)
 
 
+def clipped(x):
+    """Commands that sat16 changes: a value exactly on a rail is not clipped."""
+    return int(np.count_nonzero((np.asarray(x) > 32767) | (np.asarray(x) < -32768)))
+
+
 def first_sums(d, a):
     return d.astype(np.int64) @ np.asarray(a, dtype=np.int64)
 
@@ -100,9 +105,10 @@
     d_a = sat16(rnd(pol_sums, pol_shift))
     s_pol = sat16(s + d_a)
     cmd_sums = second_sums(r, s_pol, two_sensor)
-    c = sat16(rnd(cmd_sums, cmd_shift))
+    rounded = rnd(cmd_sums, cmd_shift)
+    c = sat16(rounded)
     return {"pol_sums": pol_sums, "dA": d_a, "s_pol": s_pol,
-            "cmd_sums": cmd_sums, "c": c}
+            "cmd_sums": cmd_sums, "c": c, "clipped": clipped(rounded)}
 
 
 # stream layout
@@ -200,6 +206,10 @@
 
 # registers and boundary copies
 
+OKAY = 0
+SLVERR = 2
+
+
 class Block:
     """CTRL, the boundary copies and the frame counts as seen through the registers."""
 
@@ -209,6 +219,7 @@
         self.active = 0
         self.frames = 0
         self.cmd_beats = 0
+        self.sat_commands = 0
 
     def write_ctrl(self, data, strobe=0xF):
         for byte in range(4):
@@ -224,6 +235,7 @@
         self.active = 0
         self.frames = 0
         self.cmd_beats = 0
+        self.sat_commands = 0
 
     def boundary(self):
         """Take the boundary if run is set: returns (two_sensor, pol_shift, cmd_shift) or None."""
@@ -232,10 +244,40 @@
         self.active = (self.ctrl & 0x003F3F02) | 1
         return ((self.ctrl >> 1) & 1, (self.ctrl >> 8) & 0x3F, (self.ctrl >> 16) & 0x3F)
 
-    def complete(self):
+    def complete(self, clipped=0):
         self.active &= ~1
         self.frames = (self.frames + 1) & 0xFFFFFFFF
         self.cmd_beats = (self.cmd_beats + CMD_BEATS) & 0xFFFFFFFF
+        self.sat_commands = clipped
+
+    def abandon(self):
+        """A frame that a BIST hold ends is not counted and changes no count."""
+        self.active &= ~1
+
+    def read(self, address, status=0, stream_beats=0, vector_beats=0):
+        """Data and response of a register read; the beat counts and STATUS come from the caller."""
+        index = (address & 0xFF) >> 2
+        values = {
+            0: self.ctrl,
+            1: self.active,
+            2: status,
+            3: self.frames,
+            4: stream_beats & 0xFFFF,
+            5: vector_beats,
+            6: self.cmd_beats,
+            7: self.config(),
+            8: self.sat_commands,
+        }
+        if index not in values:
+            return 0, SLVERR
+        return values[index], OKAY
+
+    def write(self, address, data, strobe=0xF):
+        """Response of a register write: only CTRL takes one."""
+        if (address & 0xFF) >> 2 == 0:
+            self.write_ctrl(data, strobe)
+            return OKAY
+        return SLVERR
 
     def config(self):
         return (row_groups(self.lanes) << 8) | self.lanes
@@ -275,6 +317,7 @@
             "cmd_shift": int(record[4]),
             "d_scale": int(record[5]),
             "r_scale": int(record[6]),
+            "clipped": int(record[7]),
             "a": signed[HEADER_WORDS:HEADER_WORDS + ROWS],
             "s": signed[HEADER_WORDS + ROWS:HEADER_WORDS + ROWS + SLOPES],
             "c": signed[HEADER_WORDS + ROWS + SLOPES:],
@@ -328,8 +371,14 @@
     for number, case in enumerate(cases):
         result = frame_of_case(case)
         wrong = int(np.count_nonzero(result["c"] != case["c"]))
-        failures += wrong
-        print(f"frame {number}: {'ok' if not wrong else f'{wrong} commands differ'}")
+        miscounted = result["clipped"] != case["clipped"]
+        failures += wrong + miscounted
+        if wrong:
+            print(f"frame {number}: {wrong} commands differ")
+        elif miscounted:
+            print(f"frame {number}: {case['clipped']} clipped commands in the record, {result['clipped']} in the model")
+        else:
+            print(f"frame {number}: ok")
     return 1 if failures else 0
 
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -36,8 +36,17 @@
     ("unrounded_cmd", 0xC00C, 0, 15, 15, 3, 12, 0, 0, True),
     ("pol_shift_45", 0xD00D, 0, 0, 0, 32767, 12000, 45, ("fit", 0), False),
     ("cmd_shift_50", 0xE00E, 0, 0, 0, 32767, 12000, ("fit", 0), 50, False),
+    ("saturate_all", 0xF00F, 0, 0, 0, 32767, 12000, ("fit", 0), 0, False),
+    ("rails", 0x1111, 0, 15, 15, 3, 12, 0, 0, True),
 ]
 
+# Commands pinned to a value by moving slopes that only their own row of R weighs. The
+# rails frame puts two commands exactly on the rails, which are not clipped, and two one
+# step beyond them.
+PINNED = {
+    "rails": {100: 32767, 201: -32768, 302: 32768, 403: -32769},
+}
+
 TARGET = 1 << 14
 
 
@@ -65,6 +74,25 @@
     return int(np.count_nonzero((sums & ((1 << shift) - 1)) == (1 << (shift - 1))))
 
 
+def pin_commands(r, s_pol, pinned):
+    """Slopes moved so that the unshifted sums of the pinned rows take their values."""
+    rows = list(pinned)
+    weights = r[rows].astype(np.int64)
+    s_pol = s_pol.copy()
+    for k, row in enumerate(rows):
+        own = weights[k] != 0
+        for other in range(len(rows)):
+            if other != k:
+                own &= weights[other] == 0
+        columns = np.flatnonzero(own)[:2]
+        missing = pinned[row] - int(weights[k] @ s_pol)
+        step = int(weights[k, columns[0]])
+        first = missing // step // 2
+        s_pol[columns[0]] += first
+        s_pol[columns[1]] += (missing - first * step) // int(weights[k, columns[1]])
+    return s_pol
+
+
 def build(spec):
     name, seed, two_sensor, d_scale, r_scale, a_limit, s_limit, pol_setting, cmd_setting, cancel = spec
     rng = np.random.default_rng(seed)
@@ -77,6 +105,8 @@
     if cancel:
         noise = rng.integers(-s_limit, s_limit + 1, model.SLOPES)
         noise[model.SENSOR_SLOPES:] = -noise[:model.SENSOR_SLOPES]
+        if name in PINNED:
+            noise = pin_commands(model.matrix_r(seed, r_scale), noise, PINNED[name])
         s = model.sat16(noise - d_a)
     s_pol = model.sat16(s + d_a)
     cmd_sums = model.second_sums(model.matrix_r(seed, r_scale), s_pol, two_sensor)
@@ -97,9 +127,13 @@
         "c zero": int(np.count_nonzero(c == 0)),
         "c sat": int(np.count_nonzero((c == 32767) | (c == -32768))),
         "c ties": ties(result["cmd_sums"], cmd_shift),
+        "c clipped": result["clipped"],
     }
+    for row, value in PINNED.get(name, {}).items():
+        if model.rnd(int(result["cmd_sums"][row]), cmd_shift) != value:
+            raise ValueError(f"{name}: command {row} is not pinned at {value}")
     header = np.zeros(model.HEADER_WORDS, dtype=np.int64)
-    header[:7] = [seed & 0xFFFF, seed >> 16, two_sensor, pol_shift, cmd_shift, d_scale, r_scale]
+    header[:8] = [seed & 0xFFFF, seed >> 16, two_sensor, pol_shift, cmd_shift, d_scale, r_scale, result["clipped"]]
     header[15] = model.RECORD_MAGIC
     record = np.concatenate([header, a, s, c]) & 0xFFFF
     return record, stats
