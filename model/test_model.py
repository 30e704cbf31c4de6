#!/usr/bin/env python3
# ============================================================================
# test_model.py : directed checks of the reference model
# ============================================================================

import filecmp
import random
import sys
import tempfile
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import epn_model as em
import gen_cases


CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

MAX_INT32 = 2**31 - 1
MIN_INT32 = -2**31


def exact_round(value, rounding):
    if rounding == "half_up":
        return (value + Fraction(1, 2)).__floor__()
    magnitude = (abs(value) + Fraction(1, 2)).__floor__()
    return magnitude if value >= 0 else -magnitude


def test_row():
    rng = random.Random(11)
    row = [0]
    for _ in range(63):
        row.append(row[-1] + rng.randint(1, 1500))
    return row


def random_params(rng):
    def matrix(outputs, inputs):
        return [[rng.randint(-128, 127) for _ in range(inputs)] for _ in range(outputs)]

    def requant(count):
        return [em.Requant(rng.randint(MIN_INT32, MAX_INT32), rng.randint(0, 0xFFFF),
                           rng.randint(0, 63)) for _ in range(count)]

    cdf = []
    for _ in range(em.CDF_ROWS):
        cuts = sorted(rng.sample(range(1, 65536), 63))
        cdf.append([0] + cuts)
    return em.PartitionParams(matrix(16, 144), requant(16), matrix(16, 128), requant(16),
                              matrix(32, 64), requant(32),
                              [rng.randint(-128, 127) for _ in range(64)], cdf)


# ============================================================================
# Requantization
# ============================================================================

class RequantizeTest(unittest.TestCase):

    def test_shift_zero_passes_product(self):
        for rounding in em.ROUNDING_MODES:
            self.assertEqual(em.round_shift(-12345, 0, rounding), -12345)
            self.assertEqual(em.requantize_mean(2400, 1, 0, rounding), 2400)
            self.assertEqual(em.requantize_mean(600, 4, 0, rounding), 2400)

    def test_ties(self):
        self.assertEqual(em.round_shift(3, 1, "half_up"), 2)
        self.assertEqual(em.round_shift(-3, 1, "half_up"), -1)
        self.assertEqual(em.round_shift(3, 1, "half_away"), 2)
        self.assertEqual(em.round_shift(-3, 1, "half_away"), -2)
        self.assertEqual(em.round_shift(-17, 1, "half_up"), -8)
        self.assertEqual(em.round_shift(-17, 1, "half_away"), -9)
        self.assertEqual(em.round_shift(-24, 4, "half_up"), -1)
        self.assertEqual(em.round_shift(-24, 4, "half_away"), -2)

    def test_against_exact_fraction(self):
        rng = random.Random(3)
        for _ in range(20000):
            acc = rng.randint(MIN_INT32, MAX_INT32)
            if rng.random() < 0.5:
                acc = rng.randint(-4096, 4096)
            multiplier = rng.randint(0, 0xFFFF)
            shift = rng.randint(0, 63) if rng.random() < 0.5 else rng.randint(0, 8)
            product = acc * multiplier
            for rounding in em.ROUNDING_MODES:
                expected = exact_round(Fraction(product, 1 << shift), rounding)
                self.assertEqual(em.round_shift(product, shift, rounding), expected,
                                 (acc, multiplier, shift, rounding))

    def test_wide_shifts(self):
        for rounding in em.ROUNDING_MODES:
            self.assertEqual(em.requantize_mean(MAX_INT32, 65535, 47, rounding), 1)
            self.assertEqual(em.requantize_mean(MIN_INT32, 65535, 47, rounding), -1)
            self.assertEqual(em.requantize_mean(MAX_INT32, 65535, 48, rounding), 0)
            self.assertEqual(em.requantize_mean(MIN_INT32, 65535, 48, rounding), 0)
            self.assertEqual(em.requantize_mean(MIN_INT32, 65535, 63, rounding), 0)

    def test_product_fits_48_bits(self):
        for acc in (MIN_INT32, MAX_INT32):
            product = acc * 0xFFFF
            self.assertTrue(-2**47 <= product < 2**47)

    def test_clamps(self):
        self.assertEqual(em.requantize_relu(-1, 1, 0), 0)
        self.assertEqual(em.requantize_relu(127, 1, 0), 127)
        self.assertEqual(em.requantize_relu(128, 1, 0), 127)
        self.assertEqual(em.requantize_relu(255, 1, 1), 127)
        self.assertEqual(em.requantize_relu(253, 1, 1), 127)
        self.assertEqual(em.requantize_relu(251, 1, 1), 126)
        self.assertEqual(em.requantize_mean(40000, 1, 0), 32767)
        self.assertEqual(em.requantize_mean(MIN_INT32, 65535, 0), -32768)
        self.assertEqual(em.requantize_mean(-32768, 1, 0), -32768)
        self.assertEqual(em.requantize_scale(-5, 1, 0), 0)
        self.assertEqual(em.requantize_scale(65535, 1, 0), 65535)
        self.assertEqual(em.requantize_scale(70000, 65535, 16), 65535)
        self.assertEqual(em.requantize_scale(MAX_INT32, 65535, 0), 65535)

    def test_accumulator_wraps(self):
        self.assertEqual(em.wrap32(2**31), MIN_INT32)
        self.assertEqual(em.wrap32(-2**31 - 1), MAX_INT32)
        self.assertEqual(em.requantize_mean(em.wrap32(MAX_INT32 - 63 + 64), 1, 0), -32768)
        self.assertEqual(em.requantize_mean(em.wrap32(MAX_INT32 - 63 + 63), 1, 0), 32767)

    def test_illegal_fields(self):
        with self.assertRaises(ValueError):
            em.requantize_mean(0, 0x10000, 0)
        with self.assertRaises(ValueError):
            em.requantize_mean(0, 1, 64)
        with self.assertRaises(ValueError):
            em.round_shift(1, 1, "nearest_even")


# ============================================================================
# Mean rounding, scale index, lookup, latent
# ============================================================================

class MeanRoundTest(unittest.TestCase):

    def test_directed(self):
        cases = {32759: 2047, 32760: 2048, 32767: 2048, -32768: -2048,
                 2400: 150, -2400: -150, 8: 1, 7: 0, -8: 0, -9: -1, 24: 2, -24: -1}
        for mean, expected in cases.items():
            self.assertEqual(em.round_mean(mean), expected, mean)

    def test_range_fits_13_bits(self):
        values = [em.round_mean(m) for m in range(-32768, 32768)]
        self.assertEqual(min(values), -2048)
        self.assertEqual(max(values), 2048)
        for value in (-2048, 2048):
            self.assertEqual(em.wrap(em.to_unsigned(value, 13), 13), value)


class ScaleIndexTest(unittest.TestCase):

    def test_small_scales(self):
        self.assertEqual([em.scale_to_index(s) for s in range(8)], [0, 0, 4, 6, 8, 9, 10, 11])

    def test_powers_of_two(self):
        self.assertEqual(em.scale_to_index(1), 0)
        for e in range(1, 16):
            self.assertEqual(em.scale_to_index(1 << e), 4 * e, e)

    def test_full_scale(self):
        self.assertEqual(em.scale_to_index(65535), 63)

    def test_against_bit_string(self):
        for s in range(65536):
            bits = format(s, "b") + "00"
            if s < 2:
                expected = 0
            else:
                expected = 4 * (len(bits) - 3) + int(bits[1:3], 2)
            self.assertEqual(em.scale_to_index(s), expected, s)

    def test_reachable_rows(self):
        indices = [em.scale_to_index(s) for s in range(65536)]
        self.assertEqual(sorted(set(indices)), [0, 4, 6] + list(range(8, 64)))
        self.assertEqual(indices, sorted(indices))


class LookupTest(unittest.TestCase):

    def test_directed_slots(self):
        row = test_row()
        for s in (1, 2, 17, 40, 63):
            symbol, start, frequency = em.cdf_lookup(row, row[s])
            self.assertEqual((symbol, start), (s, row[s]))
            self.assertEqual(frequency, (row[s + 1] if s < 63 else 65536) - row[s])
            symbol, start, frequency = em.cdf_lookup(row, row[s] - 1)
            self.assertEqual((symbol, start, frequency), (s - 1, row[s - 1], row[s] - row[s - 1]))
        self.assertEqual(em.cdf_lookup(row, 0), (0, 0, row[1]))
        self.assertEqual(em.cdf_lookup(row, 65535), (63, row[63], 65536 - row[63]))

    def test_every_slot(self):
        row = test_row()
        symbol = 0
        for slot in range(65536):
            while symbol < 63 and row[symbol + 1] <= slot:
                symbol += 1
            self.assertEqual(em.cdf_lookup(row, slot)[0], symbol, slot)

    def test_result_packing(self):
        self.assertEqual(em.pack_result(63, 0xFFFF, 0x1234), (63 << 32) | 0xFFFF_1234)
        self.assertLess(em.pack_result(63, 0xFFFF, 0xFFFF), 1 << 38)


class LatentTest(unittest.TestCase):

    def test_mean_beyond_int8(self):
        mean_int = em.round_mean(2400)
        total, latent = em.form_latent(8, 31, mean_int)
        self.assertEqual(mean_int, 150)
        self.assertEqual(total, 127)
        self.assertEqual(latent, 127)
        saturated_first = em.form_latent(8, 31, em.saturate(mean_int, -128, 127))[1]
        self.assertEqual(saturated_first, 104)

    def test_saturation(self):
        self.assertEqual(em.form_latent(63, -128, 2048), (2239, 127))
        self.assertEqual(em.form_latent(0, 127, -2048), (-2175, -128))
        self.assertEqual(em.form_latent(0, 31, -97), (-128, -128))
        self.assertEqual(em.form_latent(0, 31, -98), (-129, -128))
        self.assertEqual(em.form_latent(40, 20, 108), (128, 127))


# ============================================================================
# Decode order and context
# ============================================================================

class DecodeOrderTest(unittest.TestCase):

    def test_width_one(self):
        passes = em.decode_passes(1, 5)
        self.assertEqual([name for name, _ in passes], ["A0", "A2", "N1", "A4", "N3"])
        self.assertEqual(em.decode_order(1, 5), [(0, 0), (2, 0), (1, 0), (4, 0), (3, 0)])

    def test_small_image(self):
        self.assertEqual(em.decode_order(4, 2),
                         [(0, 0), (0, 2), (1, 1), (1, 3), (0, 1), (0, 3), (1, 0), (1, 2)])
        self.assertEqual(em.decode_order(1, 1), [(0, 0)])
        self.assertEqual(em.decode_order(3, 1), [(0, 0), (0, 2), (0, 1)])

    def test_every_position_once_and_taps_ready(self):
        for width in range(1, 10):
            for height in range(1, 7):
                order = em.decode_order(width, height)
                self.assertEqual(sorted(order), [(r, c) for r in range(height) for c in range(width)])
                done = set()
                for r, c in order:
                    if not em.is_anchor(r, c):
                        for dr, dc in ((-1, 0), (1, 0), (0, -1), (0, 1)):
                            if 0 <= r + dr < height and 0 <= c + dc < width:
                                self.assertIn((r + dr, c + dc), done)
                    done.add((r, c))

    def test_illegal_sizes(self):
        for width, height in ((0, 1), (129, 1), (1, 0), (1, 4096)):
            with self.assertRaises(ValueError):
                em.decode_order(width, height)


class ContextTest(unittest.TestCase):

    def setUp(self):
        params = random_params(random.Random(5))
        self.model = em.EpnModel([params] * 4)

    def test_only_anchor_neighbours(self):
        latents = {(r, c): [100 * r + c + 1] * 64 for r in range(3) for c in range(3)
                   if em.is_anchor(r, c)}
        taps = self.model.context_taps(latents, 1, 2, 3, 3)
        values = [tap[0] for tap in taps]
        self.assertEqual(values, [0, 3, 0, 102, 0, 0, 0, 203, 0])
        taps = self.model.context_taps(latents, 0, 1, 3, 3)
        self.assertEqual([tap[0] for tap in taps], [0, 0, 0, 1, 0, 3, 0, 102, 0])

    def test_undecoded_anchor_is_an_error(self):
        with self.assertRaises(RuntimeError):
            self.model.context_taps({}, 0, 1, 3, 3)

    def test_context_layer_sums_own_channels(self):
        params = random_params(random.Random(6))
        params.context_weights = [[1 if n // 16 == 1 else 0 for n in range(144)]
                                  for _ in range(16)]
        params.context_requant = [em.Requant(0, 1, 0)] * 16
        model = em.EpnModel([params] * 4)
        taps = [[0] * 64 for _ in range(9)]
        taps[1] = list(range(64))
        outputs = model.context_layer(2, taps)
        self.assertEqual(outputs, [min(127, sum(range(32, 48)))] * 16)
        taps[1] = [-1] * 64
        self.assertEqual(model.context_layer(0, taps), [0] * 16)


# ============================================================================
# Memory layout and host writes
# ============================================================================

def mac_array_layer(words, base, passes, cycles, inputs):
    # Sweeps the weight words in the order of the 8 x 2 MAC array.
    outputs = [0] * (8 * passes)
    for p in range(passes):
        for k in range(cycles):
            word = words[base + cycles * p + k]
            for r in range(8):
                for c in range(2):
                    outputs[8 * p + r] += em.byte_of(word, 2 * r + c) * inputs[2 * k + c]
    return outputs


class MemoryLayoutTest(unittest.TestCase):

    def test_round_trip(self):
        params = random_params(random.Random(9))
        rebuilt = em.PartitionParams.from_memories(params.weight_memory(), params.cdf_memory())
        self.assertEqual(rebuilt, params)

    def test_single_weights(self):
        params = random_params(random.Random(10))
        params.context_weights = [[0] * 144 for _ in range(16)]
        params.context_weights[13][77] = -2
        words = params.weight_memory()
        self.assertEqual(words[72 * 1 + 38], 0xFE << (8 * (2 * 5 + 1)))
        params.head_weights = [[0] * 64 for _ in range(32)]
        params.head_weights[26][9] = 5
        words = params.weight_memory()
        self.assertEqual(words[272 + 32 * 3 + 4], 5 << (8 * (2 * 2 + 1)))

    def test_requant_and_offset_words(self):
        self.assertEqual(em.Requant(-1, 0xABCD, 63).word(), 0x3F_ABCD_FFFF_FFFF)
        self.assertEqual(em.Requant.from_word(0x3F_ABCD_FFFF_FFFF), em.Requant(-1, 0xABCD, 63))
        params = random_params(random.Random(12))
        words = params.weight_memory()
        for i in range(64):
            self.assertEqual(em.byte_of(words[464 + i // 16], i % 16), params.offsets[i])
        self.assertEqual(words[432 + 20], params.head_requant[20].word())

    def test_mac_array_order(self):
        rng = random.Random(13)
        params = random_params(rng)
        words = params.weight_memory()
        inputs = [rng.randint(-128, 127) for _ in range(144)]
        self.assertEqual(mac_array_layer(words, 0, 2, 72, inputs),
                         [em.dot(w, inputs) for w in params.context_weights])
        self.assertEqual(mac_array_layer(words, 144, 2, 64, inputs[:128]),
                         [em.dot(w, inputs[:128]) for w in params.hidden_weights])
        self.assertEqual(mac_array_layer(words, 272, 4, 32, inputs[:64]),
                         [em.dot(w, inputs[:64]) for w in params.head_weights])

    def test_staging_commits_on_last_part(self):
        host = em.HostMemories()
        for part in range(3):
            host.write(0x2_0000 + 16 * 7 + 4 * part, 0x1111_1111 * (part + 1))
        self.assertNotIn(7, host.weight_words[1])
        host.write(0x2_0000 + 16 * 7 + 12, 0x4444_4444)
        self.assertEqual(host.weight_words[1][7], 0x4444_4444_3333_3333_2222_2222_1111_1111)
        self.assertEqual(host.weight_words[0], {})

        for part in range(8, 15):
            host.write(0x5_2000 + 128 * 9 + 4 * part, part)
        self.assertEqual(host.cdf_words[3], {})
        host.write(0x5_2000 + 128 * 9 + 4 * 15, 15)
        for g in range(4):
            self.assertEqual(host.cdf_words[g][(1, 9)],
                             sum(part << (32 * (part - 8)) for part in range(8, 16)))

        for address in (0x1_6000, 0x0_0004, 0x6_0000, 0x1_0002):
            with self.assertRaises(ValueError):
                host.write(address, 0)


# ============================================================================
# Committed cases
# ============================================================================

class CaseFilesTest(unittest.TestCase):

    def test_cases_decode_from_their_files(self):
        for case in gen_cases.CASES:
            folder = CASES_DIR / case.name
            self.assertTrue(folder.is_dir(), f"missing case {case.name}")
            self.assertEqual(em.check_case(folder), [], case.name)

    def test_info_words(self):
        for case in gen_cases.CASES:
            info = em.read_hex(CASES_DIR / case.name / "info.hex")
            shared = gen_cases.WEIGHT_SETS[case.weights]["shared"]
            extremes = gen_cases.WEIGHT_SETS[case.weights]["extremes"]
            self.assertEqual(info[:3], [case.width, case.height, case.width * case.height])
            self.assertEqual(info[3], 3760 if shared else 9328, case.name)
            self.assertEqual(info[4], (2 if shared else 0) | (1 if extremes else 0), case.name)

    def test_shared_cases_share_one_load(self):
        loads = {(CASES_DIR / c.name / "load.hex").read_bytes()
                 for c in gen_cases.CASES if c.weights == "shared"}
        self.assertEqual(len(loads), 1)

    def test_cases_are_current(self):
        names = ["info", "load", "hyp", "lat"] + [f"{kind}{k}" for kind in ("slot", "res", "idx", "mean")
                                                 for k in range(4)]
        with tempfile.TemporaryDirectory() as scratch:
            failures = gen_cases.generate(Path(scratch), gen_cases.DEFAULT_SEED, quiet=True)
            self.assertEqual(failures, [])
            for case in gen_cases.CASES:
                for name in names:
                    fresh = Path(scratch) / case.name / f"{name}.hex"
                    committed = CASES_DIR / case.name / f"{name}.hex"
                    self.assertTrue(filecmp.cmp(fresh, committed, shallow=False),
                                    f"{case.name}/{name}.hex is stale")


if __name__ == "__main__":
    unittest.main()
