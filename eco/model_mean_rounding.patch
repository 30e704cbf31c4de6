Mean-rounding ECO: the reference model rounds the head means half away from
zero by default, the mean files flag every tie, and case extremes gains the
crafted means -7, -7.5 at shift 1, -32759 and -32760.

--- a/model/README.rst
+++ b/model/README.rst
@@ -30,6 +30,11 @@
 half_away     sign(p) x ((abs(p) + 2^(s-1)) >> s)                  default, rounding ECO
 ============  ===================================================  ==============
 
+The mean rounding is done in ``round_mean()`` with the same two modes, taken
+as a parameter of its own. half_up gives (mean + 8) >> 4, as in release 1.0.
+half_away, the default since the mean-rounding ECO, takes a bias of 7 in
+place of 8 for a negative mean, so that its tie rounds away from zero.
+
 The model also decodes host writes through the register map (partition and
 broadcast windows, the shared staging register and the commit on the last
 part), so a case can be rebuilt from its own ``load.hex``.
@@ -58,8 +63,9 @@
     python3 model/epn_model.py tests/cases       # decode cases from their files
 
 ``python3 -m pytest -q model`` runs the same checks where pytest is installed.
-``gen_cases.py --rounding half_up --out DIR`` writes the cases of the frozen
-design into another folder. The case files are described in
+``gen_cases.py --rounding half_up --mean-rounding half_up --out DIR`` writes
+the cases of the frozen design into another folder, and ``--mean-rounding
+half_up`` alone those of release 1.0. The case files are described in
 ``tests/cases/README.rst``.
 
 4. Directed checks
@@ -74,8 +80,11 @@
 Scale to index         s = 0 to 7 give 0, 0, 4, 6, 8, 9, 10, 11, every 2^e gives
                        4e, 65535 gives 63, and the reachable set is 0, 4, 6
                        and 8 to 63 (all 65536 scales against a bit-string form)
-Mean rounding          32759, 32760, 32767 and -32768 give 2047, 2048, 2048
-                       and -2048, and the 13-bit result never wraps
+Mean rounding          32759, 32760, 32767, -32759, -32760 and -32768 give
+                       2047, 2048, 2048, -2047, -2048 and -2048, the ties -8,
+                       -24 and -40 give -1, -2 and -3 (0, -1 and -2 in
+                       half_up), every mean in both modes against exact
+                       fractions, and the 13-bit result never wraps
 Latent                 mean 2400 (150.0), offset 31 and symbol 8 give a sum of
                        127 and latent 127, where saturating the mean first
                        would give 104
@@ -85,8 +94,10 @@
                        32-bit wrap, and 20,000 random values against exact
                        fractions
 Half-point ties        every crafted tie of case extremes against its exact
-                       value, rounded half away from zero, and the rounded
-                       means that change from the frozen design
+                       value, rounded half away from zero, the rounded means
+                       that change from the frozen design and from release
+                       1.0, and the tie -7.5 at shift 1, whose mean_int moves
+                       from 0 to -1 only with both ECOs
 Decode order           passes at width 1, every position once, and every
                        context anchor decoded before it is read
 Memory layout          weight, requantization and offset words, MAC array
--- a/model/epn_model.py
+++ b/model/epn_model.py
@@ -30,6 +30,7 @@
 
 ROUNDING_MODES    = ("half_up", "half_away")
 ROUNDING          = "half_away"
+MEAN_ROUNDING     = "half_away"
 
 # Weight memory words
 CONTEXT_BASE      = 0
@@ -49,6 +50,9 @@
 LATENT_REGION     = 0x4000
 ERROR_REGION      = 0x6000
 
+# Expected mean files
+MEAN_TIE_FLAG     = 1 << 15
+
 
 # ============================================================================
 # Integer helpers
@@ -122,8 +126,16 @@
 # Mean, index, lookup and latent
 # ============================================================================
 
-def round_mean(mean):
-    return (mean + 8) >> 4
+def round_mean(mean, rounding=MEAN_ROUNDING):
+    if rounding == "half_up":
+        return (mean + 8) >> 4
+    if rounding == "half_away":
+        return (mean + (7 if mean < 0 else 8)) >> 4
+    raise ValueError(f"unknown rounding mode {rounding!r}")
+
+
+def is_mean_tie(mean):
+    return (mean & 15) == 8
 
 
 def scale_to_index(scale):
@@ -358,15 +370,17 @@
 
 
 class EpnModel:
-    def __init__(self, partitions, rounding=ROUNDING):
+    def __init__(self, partitions, rounding=ROUNDING, mean_rounding=MEAN_ROUNDING):
         if len(partitions) != PARTITIONS:
             raise ValueError("the model needs four partitions")
-        if rounding not in ROUNDING_MODES:
-            raise ValueError(f"unknown rounding mode {rounding!r}")
+        for mode in (rounding, mean_rounding):
+            if mode not in ROUNDING_MODES:
+                raise ValueError(f"unknown rounding mode {mode!r}")
         for params in partitions:
             params.validate()
         self.partitions = partitions
         self.rounding = rounding
+        self.mean_rounding = mean_rounding
 
     # Context taps
     def context_taps(self, latents, row, column, width, height):
@@ -431,7 +445,7 @@
             position.means += means
             position.scales += scales
         position.indices = [scale_to_index(s) for s in position.scales]
-        position.mean_ints = [round_mean(m) for m in position.means]
+        position.mean_ints = [round_mean(m, self.mean_rounding) for m in position.means]
         position.offsets = [self.partitions[ch // PART_CHANNELS].offsets[position.indices[ch]]
                             for ch in range(CHANNELS)]
 
@@ -578,7 +592,8 @@
                 ch = PART_CHANNELS * k + i
                 files[f"res{k}"].append(position.result(ch))
                 files[f"idx{k}"].append(position.indices[ch])
-                files[f"mean{k}"].append(to_unsigned(position.mean_ints[ch], 13))
+                tie = MEAN_TIE_FLAG if is_mean_tie(position.means[ch]) else 0
+                files[f"mean{k}"].append(tie | to_unsigned(position.mean_ints[ch], 13))
         for beat in range(2):
             value = 0
             for i in range(32):
@@ -589,10 +604,10 @@
 
 # Decodes a case from its own load, hyperprior and slot files, so the
 # register map and memory layouts are checked along with the numerics.
-def check_case(folder, rounding=ROUNDING):
+def check_case(folder, rounding=ROUNDING, mean_rounding=MEAN_ROUNDING):
     case = load_case(folder)
     partitions = [case["memories"].partition_params(g) for g in range(PARTITIONS)]
-    model = EpnModel(partitions, rounding)
+    model = EpnModel(partitions, rounding, mean_rounding)
     positions = model.decode(case["width"], case["height"], case["hyperprior"],
                              slot_from_lanes(case["slots"]))
     errors = []
@@ -615,6 +630,7 @@
     parser = argparse.ArgumentParser(description="Check test-case folders against the model.")
     parser.add_argument("folders", nargs="+", type=Path, help="case folders or their parent")
     parser.add_argument("--rounding", choices=ROUNDING_MODES, default=ROUNDING)
+    parser.add_argument("--mean-rounding", choices=ROUNDING_MODES, default=MEAN_ROUNDING)
     args = parser.parse_args(argv)
     folders = []
     for path in args.folders:
@@ -627,7 +643,7 @@
         return 1
     failed = 0
     for folder in folders:
-        errors = check_case(folder, args.rounding)
+        errors = check_case(folder, args.rounding, args.mean_rounding)
         status = "FAIL" if errors else "PASS"
         print(f"{status} {folder.name}")
         for message in errors:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -259,9 +259,9 @@
 def calibration_latents(rng, partitions):
     width = 16
     height = 6
-    # Calibration keeps the rounding of the frozen cases, so that the
-    # rounding ECO changes the expected values and not the weights.
-    model = em.EpnModel(partitions, "half_up")
+    # Calibration keeps both roundings of the frozen cases, so that the
+    # rounding ECOs change the expected values and not the weights.
+    model = em.EpnModel(partitions, "half_up", "half_up")
     count = width * height
     hyperprior = [[rng.randint(-128, 127) for _ in range(em.CHANNELS)] for _ in range(count)]
     positions = model.decode(width, height, hyperprior, lambda p, ch: rng.getrandbits(16))
@@ -288,7 +288,8 @@
 # Head means at and next to half-point ties of the requantization shift, as
 # (bias, multiplier, shift, mean, mean_int). The ties sit half a step from
 # means of 16k + 8, where the mean rounding passes a tie on to mean_int. The
-# last six are two neighbours of a tie and such means at shift 0.
+# last six are two neighbours of a tie and such means at shift 0. mean_int
+# is given after both rounding ECOs.
 HALF_POINT_MEANS = [
     (MIN_INT32,        17,      32, -8.5,  -1),
     (MIN_INT32,        34816,   43, -8.5,  -1),
@@ -302,14 +303,25 @@
     (15,               1,       1,  7.5,   1),
     (47,               2048,    12, 23.5,  2),
     (1 << 25,          79,      26, 39.5,  3),
-    (-33,              1,       2,  -8.25, 0),
+    (-33,              1,       2,  -8.25, -1),
     (-35,              1,       2,  -8.75, -1),
-    (-24,              1,       0,  -24,   -1),
-    (-5,               8,       0,  -40,   -2),
+    (-24,              1,       0,  -24,   -2),
+    (-5,               8,       0,  -40,   -3),
     (24,               1,       0,  24,    2),
     (5,                8,       0,  40,    3),
 ]
 
+# Head means at and next to ties of the mean rounding that the lists above
+# and below miss, as (bias, multiplier, shift, mean, mean_int). The tie -7.5
+# at shift 1 gives the mean -8 only after the rounding ECO, and so a mean_int
+# of -1 only with both ECOs.
+MEAN_TIES = [
+    (-7,               1,       0,  -7,     0),
+    (-15,              1,       1,  -7.5,   -1),
+    (-32760,           1,       0,  -32760, -2048),
+    (-32759,           1,       0,  -32759, -2047),
+]
+
 # Half-point ties on head scales, as (bias, multiplier, shift, value). The
 # clamp takes the negative ones to 0.
 HALF_POINT_SCALES = [
@@ -344,7 +356,7 @@
     (MIN_INT32, 65535, 63, False),
     # Keeps its weights, so the accumulator wraps at some positions.
     (MAX_INT32 - 63, 1, 0, True),
-] + [(bias, multiplier, shift, False) for bias, multiplier, shift, _, _ in HALF_POINT_MEANS]
+] + [(bias, multiplier, shift, False) for bias, multiplier, shift, _, _ in HALF_POINT_MEANS + MEAN_TIES]
 
 # (bias, multiplier, shift) for head scales with zero weights
 CRAFTED_SCALES = (
@@ -535,7 +547,7 @@
                 slots_hit.add("cdf")
             if slot == p.starts[ch] + p.frequencies[ch] - 1 and p.symbols[ch] < 63:
                 slots_hit.add("cdf-1")
-    wanted_means = {32759, 32760, 32767, -32768, 2400, -2400}
+    wanted_means = {32759, 32760, 32767, -32759, -32760, -32768, 2400, -2400, 8, -7, -8, -24}
     wanted_scales = set(range(8)) | {1 << e for e in range(16)} | {65535}
     problems = []
     if not wanted_means <= means:
@@ -556,7 +568,7 @@
 # Main
 # ============================================================================
 
-def generate(out_dir, seed, rounding=em.ROUNDING, quiet=False):
+def generate(out_dir, seed, rounding=em.ROUNDING, mean_rounding=em.MEAN_ROUNDING, quiet=False):
     tables = make_tables(random.Random(f"{seed}/tables"))
     weight_sets = {}
     saturation_channel = None
@@ -573,7 +585,7 @@
     for case in CASES:
         options = WEIGHT_SETS[case.weights]
         partitions = weight_sets[case.weights]
-        model = em.EpnModel(partitions, rounding)
+        model = em.EpnModel(partitions, rounding, mean_rounding)
         rng = random.Random(f"{seed}/case/{case.name}")
         count = case.width * case.height
         hyperprior = [[rng.randint(-128, 127) for _ in range(em.CHANNELS)] for _ in range(count)]
@@ -617,9 +629,10 @@
     parser.add_argument("--out", type=Path, default=DEFAULT_OUT)
     parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
     parser.add_argument("--rounding", choices=em.ROUNDING_MODES, default=em.ROUNDING)
+    parser.add_argument("--mean-rounding", choices=em.ROUNDING_MODES, default=em.MEAN_ROUNDING)
     parser.add_argument("--quiet", action="store_true")
     args = parser.parse_args(argv)
-    failures = generate(args.out, args.seed, args.rounding, args.quiet)
+    failures = generate(args.out, args.seed, args.rounding, args.mean_rounding, args.quiet)
     for message in failures:
         print(f"ERROR {message}")
     return 1 if failures else 0
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -89,9 +89,12 @@
             mean = em.requantize_mean(bias, multiplier, shift)
             self.assertEqual(mean, exact_round(Fraction(value), "half_away"), value)
             self.assertEqual(em.round_mean(mean), mean_int, value)
-            frozen = em.round_mean(em.requantize_mean(bias, multiplier, shift, "half_up"))
+            frozen = em.round_mean(em.requantize_mean(bias, multiplier, shift, "half_up"), "half_up")
+            release = em.round_mean(mean, "half_up")
             changed = value < 0 and Fraction(value).denominator == 2
-            self.assertEqual(frozen, mean_int + 1 if changed else mean_int, value)
+            self.assertEqual(frozen, release + 1 if changed else release, value)
+            moved = mean < 0 and em.is_mean_tie(mean)
+            self.assertEqual(release, mean_int + 1 if moved else mean_int, value)
         for bias, multiplier, shift, value in gen_cases.HALF_POINT_SCALES:
             self.assertEqual(Fraction(bias * multiplier, 1 << shift), Fraction(value))
             self.assertEqual(em.requantize_scale(bias, multiplier, shift),
@@ -161,18 +164,52 @@
 class MeanRoundTest(unittest.TestCase):
 
     def test_directed(self):
-        cases = {32759: 2047, 32760: 2048, 32767: 2048, -32768: -2048,
-                 2400: 150, -2400: -150, 8: 1, 7: 0, -8: 0, -9: -1, 24: 2, -24: -1}
+        cases = {32759: 2047, 32760: 2048, 32767: 2048, -32759: -2047, -32760: -2048, -32768: -2048,
+                 2400: 150, -2400: -150, 8: 1, 7: 0, -7: 0, -8: -1, -9: -1, 24: 2, -23: -1, -24: -2,
+                 -25: -2, -40: -3}
         for mean, expected in cases.items():
             self.assertEqual(em.round_mean(mean), expected, mean)
 
+    def test_frozen_rounds_half_up(self):
+        cases = {32760: 2048, -32760: -2047, -32768: -2048, 8: 1, -7: 0, -8: 0, -24: -1, -40: -2}
+        for mean, expected in cases.items():
+            self.assertEqual(em.round_mean(mean, "half_up"), expected, mean)
+
+    def test_against_exact_fraction(self):
+        for mean in range(-32768, 32768):
+            for rounding in em.ROUNDING_MODES:
+                self.assertEqual(em.round_mean(mean, rounding), exact_round(Fraction(mean, 16), rounding),
+                                 (mean, rounding))
+            moved = em.round_mean(mean, "half_up") != em.round_mean(mean, "half_away")
+            self.assertEqual(moved, mean < 0 and em.is_mean_tie(mean), mean)
+
+    def test_tie_that_both_ecos_move(self):
+        # -7.5 at shift 1 is a tie of the shift whose result -8 is a tie of
+        # the mean rounding.
+        results = {(shift_mode, mean_mode): em.round_mean(em.requantize_mean(-15, 1, 1, shift_mode), mean_mode)
+                   for shift_mode in em.ROUNDING_MODES for mean_mode in em.ROUNDING_MODES}
+        self.assertEqual(results, {("half_up", "half_up"): 0, ("half_away", "half_up"): 0,
+                                   ("half_up", "half_away"): 0, ("half_away", "half_away"): -1})
+
+    def test_mean_ties(self):
+        for bias, multiplier, shift, value, mean_int in gen_cases.MEAN_TIES:
+            self.assertEqual(Fraction(bias * multiplier, 1 << shift), Fraction(value))
+            mean = em.requantize_mean(bias, multiplier, shift)
+            self.assertEqual(mean, exact_round(Fraction(value), "half_away"), value)
+            self.assertEqual(em.round_mean(mean), mean_int, value)
+
     def test_range_fits_13_bits(self):
-        values = [em.round_mean(m) for m in range(-32768, 32768)]
-        self.assertEqual(min(values), -2048)
-        self.assertEqual(max(values), 2048)
+        for rounding in em.ROUNDING_MODES:
+            values = [em.round_mean(m, rounding) for m in range(-32768, 32768)]
+            self.assertEqual(min(values), -2048)
+            self.assertEqual(max(values), 2048)
         for value in (-2048, 2048):
             self.assertEqual(em.wrap(em.to_unsigned(value, 13), 13), value)
 
+    def test_illegal_mode(self):
+        with self.assertRaises(ValueError):
+            em.round_mean(8, "nearest_even")
+
 
 class ScaleIndexTest(unittest.TestCase):
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -58,8 +58,9 @@
                           frequency [15:0] for each slot of lane k
 lat.hex            256    expected latent beats, 2 per position
 idx0..3.hex        6      expected CDF index for each slot of lane k
-mean0..3.hex       13     expected rounded mean for each slot of lane k, two's
-                          complement
+mean0..3.hex       16     expected rounded mean for each slot of lane k, two's
+                          complement in bits 12:0, and bit 15 set where the
+                          head mean is a tie (half way between two integers)
 =================  =====  ======================================================
 
 The flags word of ``info.hex`` holds these bits.
@@ -115,11 +116,11 @@
 Case           Context 0/127   Hidden 0/127    Means        Sums       Indices
                                                              > int8     used
 =============  ==============  ==============  ===========  =========  =======
-workload       0.31 / 0.14     0.22 / 0.09     -242..253    4.0%       59
-w4             0.19 / 0.19     0.25 / 0.09     -182..176    3.9%       57
+workload       0.31 / 0.14     0.22 / 0.09     -243..253    4.0%       59
+w4             0.20 / 0.19     0.25 / 0.09     -182..176    3.9%       57
 pause          0.25 / 0.14     0.22 / 0.08     -143..156    2.3%       58
 backpressure   0.18 / 0.13     0.22 / 0.08     -208..221    4.2%       59
-extremes       0.21 / 0.18     0.24 / 0.11     -2048..2048  18.6%      56
+extremes       0.25 / 0.20     0.23 / 0.11     -2048..2048  20.5%      57
 =============  ==============  ==============  ===========  =========  =======
 
 In extremes, some head outputs have zero weights, so the mean or scale is
@@ -132,8 +133,14 @@
 from zero to -9, -25 and -41 and so to a mean_int of -1, -2 and -3 (the
 frozen design gives 0, -1 and -2), the means 7.5, 23.5 and 39.5, and the
 scales ±0.5, ±1.5 and ±2.5. The means ±8, ±24 and ±40, next to these
-ties, are also given exactly at shift 0. The 150.0 mean is paired with a scale whose row has offset 31, and
-at every other position its slot selects symbol 8, so its sum is exactly 127.
+ties, are also given exactly at shift 0. The negative ones are ties of the
+mean rounding, which the mean-rounding ECO takes to a mean_int of -1, -2
+and -3 (release 1.0 gives 0, -1 and -2), as it does with -8.25 at shift 2,
+which rounds to -8. The means -7, -32759 and -32760 are given at shift 0,
+and the tie -7.5 at shift 1 gives the mean -8 after the rounding ECO and so
+a mean_int of -1 only with both ECOs. The 150.0 mean is paired with a scale
+whose row has offset 31, and at every other position its slot selects
+symbol 8, so its sum is exactly 127.
 Slots of extremes hit 0, 65535, cdf[s], cdf[s] - 1 and cdf[63].
 
 Note that with shared weights all four partitions compute the same hidden
