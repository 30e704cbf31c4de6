#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench case generator
# ============================================================================

import argparse
import math
import random
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import epn_model as em


REPO_ROOT     = Path(__file__).resolve().parent.parent
DEFAULT_OUT   = REPO_ROOT / "tests" / "cases"
DEFAULT_SEED  = 7

FLAG_EXTREMES = 1 << 0
FLAG_SHARED   = 1 << 1

REACHABLE_ROWS = sorted({em.scale_to_index(s) for s in range(65536)})


# ============================================================================
# Cases
# ============================================================================

@dataclass
class Case:
    name: str
    width: int
    height: int
    weights: str


CASES = [
    Case("workload",     32, 4, "workload"),
    Case("w1",            1, 5, "shared"),
    Case("w2",            2, 3, "shared"),
    Case("w3",            3, 3, "shared"),
    Case("w4",            4, 4, "shared"),
    Case("pause",         8, 3, "shared"),
    Case("onedeep",       5, 2, "shared"),
    Case("extremes",      4, 2, "extremes"),
    Case("backpressure",  8, 3, "shared"),
    Case("small",         4, 2, "shared"),
    Case("single",        1, 1, "shared"),
]

WEIGHT_SETS = {
    "workload": {"shared": False, "extremes": False},
    "shared":   {"shared": True,  "extremes": False},
    "extremes": {"shared": False, "extremes": True},
}


# ============================================================================
# CDF tables and offsets
# ============================================================================

def make_cdf_row(rng, index, offset):
    # Rows widen with the index, as a real table does. The jitter and the
    # random floor keep the steps irregular, so a wrong row or an off-by-one
    # symbol changes the start or the frequency.
    width = max(0.4, 2.0 ** ((index - 16) / 4.0))
    weights = []
    for s in range(em.CDF_ENTRIES):
        peak = math.exp(-0.5 * ((s - offset) / width) ** 2)
        weights.append(peak * rng.uniform(0.6, 1.4) + rng.uniform(0.0005, 0.03))
    spare = em.CDF_TOTAL - em.CDF_ENTRIES
    total = sum(weights)
    frequencies = [1 + int(w / total * spare) for w in weights]
    for _ in range(em.CDF_TOTAL - sum(frequencies)):
        frequencies[rng.randrange(em.CDF_ENTRIES)] += 1
    row = [0]
    for f in frequencies[:-1]:
        row.append(row[-1] + f)
    em.check_cdf_row(row)
    return row


def make_tables(rng):
    offsets = []
    for _ in range(em.CDF_ROWS):
        value = rng.randint(20, 40)
        while offsets and value == offsets[-1]:
            value = rng.randint(20, 40)
        offsets.append(value)

    # The saturation case in extremes needs a reachable row with offset 31.
    # Row 37 can take it, because no reachable neighbour holds 31 then.
    if not any(offsets[i] == 31 for i in REACHABLE_ROWS):
        offsets[37] = 31

    cdf = [make_cdf_row(rng, i, offsets[i]) for i in range(em.CDF_ROWS)]
    rows = [tuple(cdf[i]) for i in REACHABLE_ROWS]
    if len(set(rows)) != len(rows):
        raise RuntimeError("CDF rows are not distinct")
    return offsets, cdf


def scale_for_index(index):
    if index == 0:
        return 0
    leading = index // 4
    mantissa = index % 4
    if leading == 1:
        return 2 | (mantissa >> 1)
    return (4 | mantissa) << (leading - 2)


# ============================================================================
# Requantization calibration
# ============================================================================

def percentile(values, fraction):
    ordered = sorted(values)
    position = min(len(ordered) - 1, max(0, int(round(fraction * (len(ordered) - 1)))))
    return ordered[position]


def choose_requant(rng, accumulators, low_fraction, low_target, high_fraction, high_target,
                   min_bits):
    # Two percentiles of the accumulator are mapped onto two output targets.
    # The multiplier gets a random number of bits, so that multipliers and
    # shifts cover a wide range.
    low = percentile(accumulators, low_fraction)
    high = percentile(accumulators, high_fraction)
    if high <= low:
        high = low + 1
    gain = (high_target - low_target) / (high - low)
    bias = int(round(low_target / gain - low))

    bits = rng.randint(min_bits, 16)
    shift = int(math.floor(math.log2(((1 << bits) - 1) / gain)))
    shift = max(0, min(63, shift))
    multiplier = max(1, min(0xFFFF, int(round(gain * (1 << shift)))))
    return em.Requant(bias, multiplier, shift)


def surrogate_latents(rng):
    return [max(-128, min(127, int(round(rng.gauss(0, 85))))) for _ in range(em.CHANNELS)]


def calibration_samples(rng, latent_pool, count=384):
    samples = []
    edge_taps = (1, 3, 5, 7)
    for n in range(count):
        hyperprior = [rng.randint(-128, 127) for _ in range(em.CHANNELS)]
        anchor = n % 2 == 0
        taps = [[0] * em.CHANNELS for _ in range(9)]
        if not anchor:
            for t in edge_taps:
                if rng.random() < 0.9:
                    source = rng.choice(latent_pool) if latent_pool else surrogate_latents(rng)
                    taps[t] = list(source)
        samples.append((hyperprior, anchor, taps))
    return samples


def calibration_units(shared, outputs):
    if shared:
        return [(o, list(range(em.PARTITIONS))) for o in range(outputs)]
    return [(o, [g]) for g in range(em.PARTITIONS) for o in range(outputs)]


def calibrate(rng, partitions, shared, latent_pool):
    samples = calibration_samples(rng, latent_pool)
    units = calibration_units(shared, em.PART_CHANNELS)

    # Context layer
    context_inputs = []
    for hyperprior, anchor, taps in samples:
        context_inputs.append([[taps[t][16 * g + i] for t in range(9) for i in range(16)]
                               for g in range(em.PARTITIONS)])
    for o, group in units:
        accs = [em.dot(partitions[g].context_weights[o], inputs[g])
                for g in group
                for inputs, (_, anchor, _) in zip(context_inputs, samples) if not anchor]
        rq = choose_requant(rng, accs, rng.uniform(0.08, 0.25), rng.uniform(-20, 0),
                            rng.uniform(0.88, 0.97), rng.uniform(115, 150), 2)
        for g in group:
            partitions[g].context_requant[o] = rq

    contexts = []
    for inputs, (_, anchor, _) in zip(context_inputs, samples):
        vector = [0] * em.CHANNELS
        if not anchor:
            for g in range(em.PARTITIONS):
                for o in range(16):
                    rq = partitions[g].context_requant[o]
                    acc = em.wrap32(rq.bias + em.dot(partitions[g].context_weights[o], inputs[g]))
                    vector[16 * g + o] = em.requantize_relu(acc, rq.multiplier, rq.shift)
        contexts.append(vector)

    # Hidden layer
    hidden_inputs = [hyperprior + context for (hyperprior, _, _), context in zip(samples, contexts)]
    for o, group in units:
        accs = [em.dot(partitions[g].hidden_weights[o], inputs)
                for g in group for inputs in hidden_inputs]
        rq = choose_requant(rng, accs, rng.uniform(0.08, 0.25), rng.uniform(-20, 0),
                            rng.uniform(0.88, 0.97), rng.uniform(115, 150), 2)
        for g in group:
            partitions[g].hidden_requant[o] = rq

    hiddens = []
    for inputs in hidden_inputs:
        vector = []
        for g in range(em.PARTITIONS):
            for o in range(16):
                rq = partitions[g].hidden_requant[o]
                acc = em.wrap32(rq.bias + em.dot(partitions[g].hidden_weights[o], inputs))
                vector.append(em.requantize_relu(acc, rq.multiplier, rq.shift))
        hiddens.append(vector)

    # Head means
    for o, group in units:
        accs = [em.dot(partitions[g].head_weights[o], h) for g in group for h in hiddens]
        centre = rng.uniform(-50, 50)
        spread = rng.uniform(40, 120)
        rq = choose_requant(rng, accs, 0.05, 16 * (centre - spread), 0.95, 16 * (centre + spread), 1)
        for g in group:
            partitions[g].head_requant[o] = rq

    # Head scales, one level per channel spread over the whole index range
    levels = [2.0 ** (1 + 14.5 * n / (len(units) - 1)) for n in range(len(units))]
    rng.shuffle(levels)
    for (o, group), level in zip(units, levels):
        accs = [em.dot(partitions[g].head_weights[16 + o], h) for g in group for h in hiddens]
        rq = choose_requant(rng, accs, 0.1, -0.15 * level, 0.9, 2.5 * level, 1)
        for g in group:
            partitions[g].head_requant[16 + o] = rq


def random_matrix(rng, outputs, inputs):
    return [[rng.randint(-128, 127) for _ in range(inputs)] for _ in range(outputs)]


def make_partitions(rng, tables, shared):
    offsets, cdf = tables
    placeholder = em.Requant(0, 1, 0)
    count = 1 if shared else em.PARTITIONS
    partitions = []
    for _ in range(count):
        partitions.append(em.PartitionParams(
            random_matrix(rng, 16, em.CONTEXT_INPUTS), [placeholder] * 16,
            random_matrix(rng, 16, em.HIDDEN_INPUTS), [placeholder] * 16,
            random_matrix(rng, 32, em.HEAD_INPUTS), [placeholder] * 32,
            list(offsets), [list(row) for row in cdf]))
    if shared:
        partitions = partitions * em.PARTITIONS
    return partitions


def calibration_latents(rng, partitions):
    width = 16
    height = 6
    model = em.EpnModel(partitions)
    count = width * height
    hyperprior = [[rng.randint(-128, 127) for _ in range(em.CHANNELS)] for _ in range(count)]
    positions = model.decode(width, height, hyperprior, lambda p, ch: rng.getrandbits(16))
    return [p.latents for p in positions]


def make_weight_set(rng, tables, shared):
    partitions = make_partitions(rng, tables, shared)
    calibrate(rng, partitions, shared, None)

    # Recalibrate on latents that the first calibration really decodes.
    pool = calibration_latents(rng, partitions)
    calibrate(rng, partitions, shared, pool)
    return partitions


# ============================================================================
# Crafted extremes
# ============================================================================

MAX_INT32 = 2**31 - 1
MIN_INT32 = -2**31

# (bias, multiplier, shift, weights kept) for head means
CRAFTED_MEANS = [
    (32759,     1,     0,  False),
    (32760,     1,     0,  False),
    (32767,     1,     0,  False),
    (40000,     1,     0,  False),
    (-32768,    1,     0,  False),
    (MIN_INT32, 65535, 0,  False),
    (2400,      1,     0,  False),
    (4800,      1,     1,  False),
    (-2400,     1,     0,  False),
    (8,         1,     0,  False),
    (-8,        1,     0,  False),
    (-9,        1,     0,  False),
    (-17,       1,     1,  False),
    (MAX_INT32, 65535, 47, False),
    (MIN_INT32, 65535, 47, False),
    (MAX_INT32, 65535, 48, False),
    (MIN_INT32, 65535, 63, False),
    # Keeps its weights, so the accumulator wraps at some positions.
    (MAX_INT32 - 63, 1, 0, True),
]

# (bias, multiplier, shift) for head scales with zero weights
CRAFTED_SCALES = (
    [(value, 1, 0) for value in range(8)]
    + [(1 << e, 1, 0) for e in range(3, 16)]
    + [(65535, 1, 0), (MAX_INT32, 65535, 0), (-5, 1, 0), (70000, 65535, 16)]
)

SATURATION_MEAN = 2400


def craft_extremes(partitions, offsets):
    # Channel n of the crafted lists goes to partition n % 4, so every
    # partition carries a share of the extremes.
    places = {}
    for n, (bias, multiplier, shift, keep) in enumerate(CRAFTED_MEANS):
        g = n % em.PARTITIONS
        j = n // em.PARTITIONS
        if not keep:
            partitions[g].head_weights[j] = [0] * em.HEAD_INPUTS
        partitions[g].head_requant[j] = em.Requant(bias, multiplier, shift)
        places[n] = (g, j)

    for n, (bias, multiplier, shift) in enumerate(CRAFTED_SCALES):
        g = n % em.PARTITIONS
        j = 16 + (n // em.PARTITIONS + 6) % 16
        partitions[g].head_weights[j] = [0] * em.HEAD_INPUTS
        partitions[g].head_requant[j] = em.Requant(bias, multiplier, shift)

    # The 150.0 mean gets a scale whose row has offset 31, so symbol 8 gives a
    # sum of exactly 127. Saturating the mean first would give 104.
    g, j = places[CRAFTED_MEANS.index((SATURATION_MEAN, 1, 0, False))]
    index = next(i for i in REACHABLE_ROWS if offsets[i] == 31)
    partitions[g].head_weights[16 + j] = [0] * em.HEAD_INPUTS
    partitions[g].head_requant[16 + j] = em.Requant(scale_for_index(index), 1, 0)
    return em.PART_CHANNELS * g + j


def extreme_slot_chooser(rng, model, saturation_channel):
    def choose(position, channel):
        g = channel // em.PART_CHANNELS
        row = model.partitions[g].cdf[position.indices[channel]]
        if channel == saturation_channel and position.number % 2 == 0:
            return row[8]
        pick = rng.random()
        if pick < 0.12:
            return 0
        if pick < 0.24:
            return 0xFFFF
        if pick < 0.46:
            return row[rng.randrange(em.CDF_ENTRIES)]
        if pick < 0.66:
            return row[rng.randrange(1, em.CDF_ENTRIES)] - 1
        if pick < 0.72:
            return row[em.CDF_ENTRIES - 1]
        return rng.getrandbits(16)
    return choose


# ============================================================================
# Load words
# ============================================================================

def load_pairs(partitions, shared):
    pairs = []
    images = [p.weight_memory() for p in partitions]
    if shared:
        if any(image != images[0] for image in images):
            raise RuntimeError("shared load needs identical partitions")
        windows = [(em.BROADCAST_BASE, images[0])]
    else:
        windows = [(em.PART_WINDOW_BASE + em.WINDOW_SIZE * g, images[g])
                   for g in range(em.PARTITIONS)]

    # Weights and requantization, per window
    for base, image in windows:
        for word in range(em.OFFSET_BASE):
            for part in range(4):
                pairs.append((base + 16 * word + 4 * part, (image[word] >> (32 * part)) & 0xFFFF_FFFF))

    # Offsets and CDF rows are common to every partition, so they are
    # broadcast. Unreachable CDF rows are never read and are not written.
    for p in partitions[1:]:
        if p.offsets != partitions[0].offsets or p.cdf != partitions[0].cdf:
            raise RuntimeError("offsets and CDF tables must match in every partition")
    image = images[0]
    for word in range(em.OFFSET_BASE, em.USED_WORDS):
        for part in range(4):
            pairs.append((em.BROADCAST_BASE + 16 * word + 4 * part,
                          (image[word] >> (32 * part)) & 0xFFFF_FFFF))
    cdf = partitions[0].cdf
    for row in REACHABLE_ROWS:
        for part in range(32):
            data = cdf[row][2 * part] | (cdf[row][2 * part + 1] << 16)
            pairs.append((em.BROADCAST_BASE + em.CDF_REGION + 128 * row + 4 * part, data))
    return pairs


# ============================================================================
# Files
# ============================================================================

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(folder, case, flags, pairs, positions):
    folder.mkdir(parents=True, exist_ok=True)
    info = [case.width, case.height, len(positions), len(pairs), flags]
    write_hex(folder / "info.hex", info, 8)
    write_hex(folder / "load.hex", [v for pair in pairs for v in pair], 8)

    beats = []
    for position in positions:
        for beat in range(2):
            value = 0
            for i in range(32):
                value |= em.to_unsigned(position.hyperprior[32 * beat + i], 8) << (8 * i)
            beats.append(value)
    write_hex(folder / "hyp.hex", beats, 64)

    for k in range(em.PARTITIONS):
        channels = range(em.PART_CHANNELS * k, em.PART_CHANNELS * (k + 1))
        write_hex(folder / f"slot{k}.hex", [p.slots[ch] for p in positions for ch in channels], 4)

    digits = {"res": 10, "idx": 2, "mean": 4, "lat": 64}
    for name, values in em.expected_files(positions).items():
        write_hex(folder / f"{name}.hex", values, digits[name.rstrip("0123")])


# ============================================================================
# Coverage
# ============================================================================

def spread(positions):
    nonanchors = [p for p in positions if not p.anchor]
    context = [v for p in nonanchors for v in p.context]
    hidden = [v for p in positions for v in p.hidden]
    mean_ints = [v for p in positions for v in p.mean_ints]
    sums = [v for p in positions for v in p.sums]

    def fractions(values):
        if not values:
            return (0.0, 0.0, 0.0)
        zeros = sum(v == 0 for v in values) / len(values)
        tops = sum(v == 127 for v in values) / len(values)
        return (zeros, tops, 1.0 - zeros - tops)

    return {
        "context": fractions(context),
        "hidden": fractions(hidden),
        "mean_min": min(mean_ints),
        "mean_max": max(mean_ints),
        "beyond_int8": sum(not -128 <= s <= 127 for s in sums) / len(sums),
        "indices": len({v for p in positions for v in p.indices}),
        "symbols": len({v for p in positions for v in p.symbols}),
    }


def check_spread(case, stats):
    problems = []
    for layer in ("context", "hidden"):
        zeros, tops, middle = stats[layer]
        if not (0.02 < zeros < 0.45 and 0.005 < tops < 0.3 and middle > 0.4):
            problems.append(f"{layer} outputs poorly spread {stats[layer]}")
    if stats["mean_min"] > -120 or stats["mean_max"] < 120:
        problems.append(f"means span only {stats['mean_min']}..{stats['mean_max']}")
    if stats["beyond_int8"] <= 0.0:
        problems.append("no latent sum leaves int8")
    if case.name == "workload" and stats["indices"] < 45:
        problems.append(f"only {stats['indices']} indices used")
    return problems


def check_extremes(positions):
    means = {v for p in positions for v in p.means}
    scales = {v for p in positions for v in p.scales}
    slots_hit = set()
    for p in positions:
        for ch in range(em.CHANNELS):
            slot = p.slots[ch]
            if slot in (0, 0xFFFF):
                slots_hit.add(slot)
            if slot == p.starts[ch] and p.symbols[ch] > 0:
                slots_hit.add("cdf")
            if slot == p.starts[ch] + p.frequencies[ch] - 1 and p.symbols[ch] < 63:
                slots_hit.add("cdf-1")
    wanted_means = {32759, 32760, 32767, -32768, 2400, -2400}
    wanted_scales = set(range(8)) | {1 << e for e in range(16)} | {65535}
    problems = []
    if not wanted_means <= means:
        problems.append(f"means missing {sorted(wanted_means - means)}")
    if not wanted_scales <= scales:
        problems.append(f"scales missing {sorted(wanted_scales - scales)}")
    if slots_hit != {0, 0xFFFF, "cdf", "cdf-1"}:
        problems.append(f"slot kinds hit {slots_hit}")
    saturation = [(p.number, ch) for p in positions for ch in range(em.CHANNELS)
                  if p.means[ch] == 2400 and p.offsets[ch] == 31 and p.symbols[ch] == 8]
    if not saturation or any(positions[n].sums[ch] != 127 or positions[n].latents[ch] != 127
                             for n, ch in saturation):
        problems.append("mean 150.0, offset 31, symbol 8 not decoded to 127")
    return problems


# ============================================================================
# Main
# ============================================================================

def generate(out_dir, seed, rounding="half_up", quiet=False):
    tables = make_tables(random.Random(f"{seed}/tables"))
    weight_sets = {}
    saturation_channel = None
    for name, options in WEIGHT_SETS.items():
        rng = random.Random(f"{seed}/weights/{name}")
        partitions = make_weight_set(rng, tables, options["shared"])
        if options["extremes"]:
            saturation_channel = craft_extremes(partitions, tables[0])
        weight_sets[name] = partitions

    out_dir.mkdir(parents=True, exist_ok=True)
    rows = []
    failures = []
    for case in CASES:
        options = WEIGHT_SETS[case.weights]
        partitions = weight_sets[case.weights]
        model = em.EpnModel(partitions, rounding)
        rng = random.Random(f"{seed}/case/{case.name}")
        count = case.width * case.height
        hyperprior = [[rng.randint(-128, 127) for _ in range(em.CHANNELS)] for _ in range(count)]
        if options["extremes"]:
            hyperprior[0] = [-128] * 32 + [127] * 32
            choose = extreme_slot_chooser(rng, model, saturation_channel)
        else:
            choose = lambda position, channel: rng.getrandbits(16)
        positions = model.decode(case.width, case.height, hyperprior, choose)

        flags = (FLAG_EXTREMES if options["extremes"] else 0) | (FLAG_SHARED if options["shared"] else 0)
        pairs = load_pairs(partitions, options["shared"])
        write_case(out_dir / case.name, case, flags, pairs, positions)

        stats = spread(positions)
        if options["extremes"]:
            problems = check_extremes(positions)
        elif case.name == "workload" or case.name == "backpressure":
            problems = check_spread(case, stats)
        else:
            problems = []
        failures += [f"{case.name}: {message}" for message in problems]
        last = positions[-1]
        rows.append((case, count, len(pairs), flags, stats, (last.row, last.column)))

    if not quiet:
        print(f"{'case':<13} {'size':>6} {'pos':>4} {'load':>5} {'flags':>5} "
              f"{'ctx 0/127':>10} {'hid 0/127':>10} {'mean':>11} {'>int8':>6} {'idx':>4} {'sym':>4} last")
        for case, count, load, flags, s, last in rows:
            context = f"{s['context'][0]:.2f}/{s['context'][1]:.2f}"
            hidden = f"{s['hidden'][0]:.2f}/{s['hidden'][1]:.2f}"
            means = f"{s['mean_min']}..{s['mean_max']}"
            print(f"{case.name:<13} {case.width:>2} x {case.height:<2} {count:>4} {load:>5} {flags:>5} "
                  f"{context:>10} {hidden:>10} {means:>11} {s['beyond_int8']:>6.3f} "
                  f"{s['indices']:>4} {s['symbols']:>4} {last}")
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the testbench cases from the model.")
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT)
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--rounding", choices=em.ROUNDING_MODES, default="half_up")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args(argv)
    failures = generate(args.out, args.seed, args.rounding, args.quiet)
    for message in failures:
        print(f"ERROR {message}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
