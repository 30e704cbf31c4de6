Rounding ECO: the reference model rounds the requantization shift half away
from zero by default, and case extremes gains directed half-point ties.

--- a/model/README.rst
+++ b/model/README.rst
@@ -26,8 +26,8 @@
 ============  ===================================================  ==============
 Mode          Result for product p and shift s > 0                 Use
 ============  ===================================================  ==============
-half_up       (p + 2^(s-1)) >> s                                   default
-half_away     sign(p) x ((abs(p) + 2^(s-1)) >> s)                  rounding ECO
+half_up       (p + 2^(s-1)) >> s                                   frozen design
+half_away     sign(p) x ((abs(p) + 2^(s-1)) >> s)                  default, rounding ECO
 ============  ===================================================  ==============
 
 The model also decodes host writes through the register map (partition and
@@ -58,8 +58,8 @@
     python3 model/epn_model.py tests/cases       # decode cases from their files
 
 ``python3 -m pytest -q model`` runs the same checks where pytest is installed.
-``gen_cases.py --rounding half_away --out DIR`` writes the cases for the
-rounding ECO into another folder. The case files are described in
+``gen_cases.py --rounding half_up --out DIR`` writes the cases of the frozen
+design into another folder. The case files are described in
 ``tests/cases/README.rst``.
 
 4. Directed checks
@@ -84,6 +84,9 @@
 Requantization         ties in both modes, shifts 47, 48 and 63, every clamp,
                        32-bit wrap, and 20,000 random values against exact
                        fractions
+Half-point ties        every crafted tie of case extremes against its exact
+                       value, rounded half away from zero, and the rounded
+                       means that change from the frozen design
 Decode order           passes at width 1, every position once, and every
                        context anchor decoded before it is read
 Memory layout          weight, requantization and offset words, MAC array
--- a/model/epn_model.py
+++ b/model/epn_model.py
@@ -29,6 +29,7 @@
 MAX_HEIGHT        = 4095
 
 ROUNDING_MODES    = ("half_up", "half_away")
+ROUNDING          = "half_away"
 
 # Weight memory words
 CONTEXT_BASE      = 0
@@ -81,7 +82,7 @@
 # Requantization
 # ============================================================================
 
-def round_shift(product, shift, rounding="half_up"):
+def round_shift(product, shift, rounding=ROUNDING):
     # The product is below 2^47 in magnitude, so every shift of 48 or more
     # gives 0 in both modes.
     if shift == 0:
@@ -96,7 +97,7 @@
     raise ValueError(f"unknown rounding mode {rounding!r}")
 
 
-def requantize(accumulator, multiplier, shift, low, high, rounding="half_up"):
+def requantize(accumulator, multiplier, shift, low, high, rounding=ROUNDING):
     if not 0 <= multiplier <= 0xFFFF:
         raise ValueError(f"multiplier {multiplier} out of 16 bits")
     if not 0 <= shift <= 63:
@@ -105,15 +106,15 @@
     return saturate(round_shift(product, shift, rounding), low, high)
 
 
-def requantize_relu(accumulator, multiplier, shift, rounding="half_up"):
+def requantize_relu(accumulator, multiplier, shift, rounding=ROUNDING):
     return requantize(accumulator, multiplier, shift, 0, 127, rounding)
 
 
-def requantize_mean(accumulator, multiplier, shift, rounding="half_up"):
+def requantize_mean(accumulator, multiplier, shift, rounding=ROUNDING):
     return requantize(accumulator, multiplier, shift, -32768, 32767, rounding)
 
 
-def requantize_scale(accumulator, multiplier, shift, rounding="half_up"):
+def requantize_scale(accumulator, multiplier, shift, rounding=ROUNDING):
     return requantize(accumulator, multiplier, shift, 0, 65535, rounding)
 
 
@@ -357,7 +358,7 @@
 
 
 class EpnModel:
-    def __init__(self, partitions, rounding="half_up"):
+    def __init__(self, partitions, rounding=ROUNDING):
         if len(partitions) != PARTITIONS:
             raise ValueError("the model needs four partitions")
         if rounding not in ROUNDING_MODES:
@@ -588,7 +589,7 @@
 
 # Decodes a case from its own load, hyperprior and slot files, so the
 # register map and memory layouts are checked along with the numerics.
-def check_case(folder, rounding="half_up"):
+def check_case(folder, rounding=ROUNDING):
     case = load_case(folder)
     partitions = [case["memories"].partition_params(g) for g in range(PARTITIONS)]
     model = EpnModel(partitions, rounding)
@@ -613,7 +614,7 @@
 def main(argv=None):
     parser = argparse.ArgumentParser(description="Check test-case folders against the model.")
     parser.add_argument("folders", nargs="+", type=Path, help="case folders or their parent")
-    parser.add_argument("--rounding", choices=ROUNDING_MODES, default="half_up")
+    parser.add_argument("--rounding", choices=ROUNDING_MODES, default=ROUNDING)
     args = parser.parse_args(argv)
     folders = []
     for path in args.folders:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -259,7 +259,9 @@
 def calibration_latents(rng, partitions):
     width = 16
     height = 6
-    model = em.EpnModel(partitions)
+    # Calibration keeps the rounding of the frozen cases, so that the
+    # rounding ECO changes the expected values and not the weights.
+    model = em.EpnModel(partitions, "half_up")
     count = width * height
     hyperprior = [[rng.randint(-128, 127) for _ in range(em.CHANNELS)] for _ in range(count)]
     positions = model.decode(width, height, hyperprior, lambda p, ch: rng.getrandbits(16))
@@ -283,6 +285,44 @@
 MAX_INT32 = 2**31 - 1
 MIN_INT32 = -2**31
 
+# Head means at and next to half-point ties of the requantization shift, as
+# (bias, multiplier, shift, mean, mean_int). The ties sit half a step from
+# means of 16k + 8, where the mean rounding passes a tie on to mean_int. The
+# last six are two neighbours of a tie and such means at shift 0.
+HALF_POINT_MEANS = [
+    (MIN_INT32,        17,      32, -8.5,  -1),
+    (MIN_INT32,        34816,   43, -8.5,  -1),
+    (-(17 << 9),       1,       10, -8.5,  -1),
+    (-98,              1,       2,  -24.5, -2),
+    (-(49 << 19),      1,       20, -24.5, -2),
+    (-49,              1 << 14, 15, -24.5, -2),
+    (-81,              1,       1,  -40.5, -3),
+    (-81,              256,     9,  -40.5, -3),
+    (-(1 << 28),       41472,   38, -40.5, -3),
+    (15,               1,       1,  7.5,   1),
+    (47,               2048,    12, 23.5,  2),
+    (1 << 25,          79,      26, 39.5,  3),
+    (-33,              1,       2,  -8.25, 0),
+    (-35,              1,       2,  -8.75, -1),
+    (-24,              1,       0,  -24,   -1),
+    (-5,               8,       0,  -40,   -2),
+    (24,               1,       0,  24,    2),
+    (5,                8,       0,  40,    3),
+]
+
+# Half-point ties on head scales, as (bias, multiplier, shift, value). The
+# clamp takes the negative ones to 0.
+HALF_POINT_SCALES = [
+    (1,                1,       1,  0.5),
+    (3,                1,       1,  1.5),
+    (5,                1,       1,  2.5),
+    (3 << 13,          2,       15, 1.5),
+    (5,                1 << 12, 13, 2.5),
+    (-1,               1,       1,  -0.5),
+    (-3,               1 << 15, 16, -1.5),
+    (-(5 << 20),       1,       21, -2.5),
+]
+
 # (bias, multiplier, shift, weights kept) for head means
 CRAFTED_MEANS = [
     (32759,     1,     0,  False),
@@ -304,13 +344,14 @@
     (MIN_INT32, 65535, 63, False),
     # Keeps its weights, so the accumulator wraps at some positions.
     (MAX_INT32 - 63, 1, 0, True),
-]
+] + [(bias, multiplier, shift, False) for bias, multiplier, shift, _, _ in HALF_POINT_MEANS]
 
 # (bias, multiplier, shift) for head scales with zero weights
 CRAFTED_SCALES = (
     [(value, 1, 0) for value in range(8)]
     + [(1 << e, 1, 0) for e in range(3, 16)]
     + [(65535, 1, 0), (MAX_INT32, 65535, 0), (-5, 1, 0), (70000, 65535, 16)]
+    + [(bias, multiplier, shift) for bias, multiplier, shift, _ in HALF_POINT_SCALES]
 )
 
 SATURATION_MEAN = 2400
@@ -515,7 +556,7 @@
 # Main
 # ============================================================================
 
-def generate(out_dir, seed, rounding="half_up", quiet=False):
+def generate(out_dir, seed, rounding=em.ROUNDING, quiet=False):
     tables = make_tables(random.Random(f"{seed}/tables"))
     weight_sets = {}
     saturation_channel = None
@@ -575,7 +616,7 @@
     parser = argparse.ArgumentParser(description="Generate the testbench cases from the model.")
     parser.add_argument("--out", type=Path, default=DEFAULT_OUT)
     parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
-    parser.add_argument("--rounding", choices=em.ROUNDING_MODES, default="half_up")
+    parser.add_argument("--rounding", choices=em.ROUNDING_MODES, default=em.ROUNDING)
     parser.add_argument("--quiet", action="store_true")
     args = parser.parse_args(argv)
     failures = generate(args.out, args.seed, args.rounding, args.quiet)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -77,6 +77,26 @@
         self.assertEqual(em.round_shift(-24, 4, "half_up"), -1)
         self.assertEqual(em.round_shift(-24, 4, "half_away"), -2)
 
+    def test_default_rounds_half_away(self):
+        cases = {(5, 1): 3, (-5, 1): -3, (1, 1): 1, (-1, 1): -1, (-3, 1): -2, (-12, 3): -2,
+                 (-5, 0): -5, (5, 0): 5}
+        for (product, shift), expected in cases.items():
+            self.assertEqual(em.round_shift(product, shift), expected, (product, shift))
+
+    def test_half_points(self):
+        for bias, multiplier, shift, value, mean_int in gen_cases.HALF_POINT_MEANS:
+            self.assertEqual(Fraction(bias * multiplier, 1 << shift), Fraction(value))
+            mean = em.requantize_mean(bias, multiplier, shift)
+            self.assertEqual(mean, exact_round(Fraction(value), "half_away"), value)
+            self.assertEqual(em.round_mean(mean), mean_int, value)
+            frozen = em.round_mean(em.requantize_mean(bias, multiplier, shift, "half_up"))
+            changed = value < 0 and Fraction(value).denominator == 2
+            self.assertEqual(frozen, mean_int + 1 if changed else mean_int, value)
+        for bias, multiplier, shift, value in gen_cases.HALF_POINT_SCALES:
+            self.assertEqual(Fraction(bias * multiplier, 1 << shift), Fraction(value))
+            self.assertEqual(em.requantize_scale(bias, multiplier, shift),
+                             max(0, exact_round(Fraction(value), "half_away")), value)
+
     def test_against_exact_fraction(self):
         rng = random.Random(3)
         for _ in range(20000):
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -27,7 +27,7 @@
 w4             4 x 4     16         3760        2      shared    width 4
 pause          8 x 3     24         3760        2      shared    lane paused mid-row
 onedeep        5 x 2     10         3760        2      shared    one-deep hyperprior source
-extremes       4 x 2     8          9328        1      distinct  crafted numeric extremes
+extremes       4 x 2     8          9328        1      distinct  crafted extremes and ties
 backpressure   8 x 3     24         3760        2      shared    output backpressure
 small          4 x 2     8          3760        2      shared    host access and resets
 single         1 x 1     1          3760        2      shared    image that ends on an anchor
@@ -119,7 +119,7 @@
 w4             0.19 / 0.19     0.25 / 0.09     -182..176    3.9%       57
 pause          0.25 / 0.14     0.22 / 0.08     -143..156    2.3%       58
 backpressure   0.18 / 0.13     0.22 / 0.08     -208..221    4.2%       59
-extremes       0.27 / 0.22     0.24 / 0.12     -2048..2048  18.9%      58
+extremes       0.21 / 0.18     0.24 / 0.11     -2048..2048  18.6%      56
 =============  ==============  ==============  ===========  =========  =======
 
 In extremes, some head outputs have zero weights, so the mean or scale is
@@ -127,7 +127,12 @@
 (exact and clamped), ±2400, the rounding boundaries ±8, -9 and the tie -17
 at shift 1, shifts of 47, 48 and 63, and a mean whose accumulator wraps at
 32 bits. The crafted scales cover 0 to 7, every power of two, 65535 and both
-clamps. The 150.0 mean is paired with a scale whose row has offset 31, and
+clamps. Half-point ties of the shift, at shifts 1 to 43 and with several
+multipliers, give the means -8.5, -24.5 and -40.5, which round half away
+from zero to -9, -25 and -41 and so to a mean_int of -1, -2 and -3 (the
+frozen design gives 0, -1 and -2), the means 7.5, 23.5 and 39.5, and the
+scales ±0.5, ±1.5 and ±2.5. The means ±8, ±24 and ±40, next to these
+ties, are also given exactly at shift 0. The 150.0 mean is paired with a scale whose row has offset 31, and
 at every other position its slot selects symbol 8, so its sum is exactly 127.
 Slots of extremes hit 0, 65535, cdf[s], cdf[s] - 1 and cdf[63].
 
