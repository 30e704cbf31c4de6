#!/usr/bin/env python3
# ============================================================================
# epn_model.py : bit-exact reference model of Coppermine-EPN
# ============================================================================

import argparse
import bisect
import sys
from dataclasses import dataclass, field
from pathlib import Path
from typing import List, NamedTuple


# ============================================================================
# Constants
# ============================================================================

PARTITIONS        = 4
CHANNELS          = 64
PART_CHANNELS     = 16
HEAD_OUTPUTS      = 32
CONTEXT_INPUTS    = 144
HIDDEN_INPUTS     = 128
HEAD_INPUTS       = 64
CDF_ROWS          = 64
CDF_ENTRIES       = 64
CDF_TOTAL         = 65536
MAX_WIDTH         = 128
MAX_HEIGHT        = 4095

ROUNDING_MODES    = ("half_up", "half_away")

# Weight memory words
CONTEXT_BASE      = 0
HIDDEN_BASE       = 144
HEAD_BASE         = 272
CONTEXT_RQ_BASE   = 400
HIDDEN_RQ_BASE    = 416
HEAD_RQ_BASE      = 432
OFFSET_BASE       = 464
USED_WORDS        = 468

# Register map
PART_WINDOW_BASE  = 0x0001_0000
WINDOW_SIZE       = 0x0001_0000
BROADCAST_BASE    = 0x0005_0000
CDF_REGION        = 0x2000
LATENT_REGION     = 0x4000
ERROR_REGION      = 0x6000


# ============================================================================
# Integer helpers
# ============================================================================

def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap32(value):
    return wrap(value, 32)


def saturate(value, low, high):
    return max(low, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def byte_of(word, index):
    return wrap((word >> (8 * index)) & 0xFF, 8)


# ============================================================================
# Requantization
# ============================================================================

def round_shift(product, shift, rounding="half_up"):
    # The product is below 2^47 in magnitude, so every shift of 48 or more
    # gives 0 in both modes.
    if shift == 0:
        return product
    half = 1 << (shift - 1)
    if rounding == "half_up":
        return (product + half) >> shift
    if rounding == "half_away":
        if product < 0:
            return -((half - product) >> shift)
        return (product + half) >> shift
    raise ValueError(f"unknown rounding mode {rounding!r}")


def requantize(accumulator, multiplier, shift, low, high, rounding="half_up"):
    if not 0 <= multiplier <= 0xFFFF:
        raise ValueError(f"multiplier {multiplier} out of 16 bits")
    if not 0 <= shift <= 63:
        raise ValueError(f"shift {shift} out of 0..63")
    product = wrap32(accumulator) * multiplier
    return saturate(round_shift(product, shift, rounding), low, high)


def requantize_relu(accumulator, multiplier, shift, rounding="half_up"):
    return requantize(accumulator, multiplier, shift, 0, 127, rounding)


def requantize_mean(accumulator, multiplier, shift, rounding="half_up"):
    return requantize(accumulator, multiplier, shift, -32768, 32767, rounding)


def requantize_scale(accumulator, multiplier, shift, rounding="half_up"):
    return requantize(accumulator, multiplier, shift, 0, 65535, rounding)


# ============================================================================
# Mean, index, lookup and latent
# ============================================================================

def round_mean(mean):
    return (mean + 8) >> 4


def scale_to_index(scale):
    if not 0 <= scale <= 0xFFFF:
        raise ValueError(f"scale {scale} out of 16 bits")
    if scale < 2:
        return 0
    leading = scale.bit_length() - 1
    padded = scale << 1
    mantissa = (padded >> (leading - 1)) & 3
    return 4 * leading + mantissa


def cdf_lookup(row, slot):
    if not 0 <= slot <= 0xFFFF:
        raise ValueError(f"slot {slot} out of 16 bits")
    symbol = bisect.bisect_right(row, slot) - 1
    start = row[symbol]
    end = row[symbol + 1] if symbol + 1 < CDF_ENTRIES else CDF_TOTAL
    return symbol, start, end - start


def form_latent(symbol, offset, mean_int):
    total = wrap(symbol - offset + mean_int, 14)
    return total, saturate(total, -128, 127)


def pack_result(symbol, start, frequency):
    return (symbol << 32) | (start << 16) | frequency


def check_cdf_row(row):
    if len(row) != CDF_ENTRIES:
        raise ValueError("CDF row must hold 64 entries")
    if row[0] != 0:
        raise ValueError("cdf[0] must be 0")
    for s in range(1, CDF_ENTRIES):
        if not row[s - 1] < row[s] <= 0xFFFF:
            raise ValueError(f"CDF row not strictly increasing at entry {s}")


# ============================================================================
# Decode order
# ============================================================================

def is_anchor(row, column):
    return (row + column) % 2 == 0


def row_pass(row, width, anchor):
    return [(row, c) for c in range(width) if is_anchor(row, c) == anchor]


def decode_passes(width, height):
    if not 1 <= width <= MAX_WIDTH or not 1 <= height <= MAX_HEIGHT:
        raise ValueError(f"illegal image size {width} x {height}")
    passes = [("A", 0)]
    for r in range(1, height):
        passes.append(("A", r))
        passes.append(("N", r - 1))
    passes.append(("N", height - 1))
    result = []
    for kind, r in passes:
        positions = row_pass(r, width, kind == "A")
        if positions:
            result.append((f"{kind}{r}", positions))
    return result


def decode_order(width, height):
    return [p for _, positions in decode_passes(width, height) for p in positions]


# ============================================================================
# Parameters of one partition
# ============================================================================

class Requant(NamedTuple):
    bias: int
    multiplier: int
    shift: int

    def word(self):
        return (to_unsigned(self.bias, 32)
                | (self.multiplier << 32)
                | (self.shift << 48))

    @classmethod
    def from_word(cls, word):
        return cls(wrap(word & 0xFFFF_FFFF, 32), (word >> 32) & 0xFFFF, (word >> 48) & 0x3F)


@dataclass
class PartitionParams:
    context_weights: List[List[int]]
    context_requant: List[Requant]
    hidden_weights: List[List[int]]
    hidden_requant: List[Requant]
    head_weights: List[List[int]]
    head_requant: List[Requant]
    offsets: List[int]
    cdf: List[List[int]]

    def validate(self):
        shapes = [
            (self.context_weights, PART_CHANNELS, CONTEXT_INPUTS),
            (self.hidden_weights, PART_CHANNELS, HIDDEN_INPUTS),
            (self.head_weights, HEAD_OUTPUTS, HEAD_INPUTS),
        ]
        for weights, outputs, inputs in shapes:
            if len(weights) != outputs or any(len(w) != inputs for w in weights):
                raise ValueError("weight matrix has the wrong shape")
            if any(not -128 <= v <= 127 for w in weights for v in w):
                raise ValueError("weight out of int8")
        counts = [(self.context_requant, PART_CHANNELS), (self.hidden_requant, PART_CHANNELS),
                  (self.head_requant, HEAD_OUTPUTS)]
        for requant, count in counts:
            if len(requant) != count:
                raise ValueError("requantization table has the wrong length")
            for rq in requant:
                if not (-2**31 <= rq.bias < 2**31 and 0 <= rq.multiplier <= 0xFFFF
                        and 0 <= rq.shift <= 63):
                    raise ValueError(f"requantization entry out of range: {rq}")
        if len(self.offsets) != CDF_ROWS or any(not -128 <= v <= 127 for v in self.offsets):
            raise ValueError("offsets must be 64 int8 values")
        if len(self.cdf) != CDF_ROWS:
            raise ValueError("CDF table must hold 64 rows")
        for row in self.cdf:
            if row is not None:
                check_cdf_row(row)

    # Weight memory image
    def weight_memory(self):
        words = {}

        def matrix_words(base, weights, passes, cycles):
            for p in range(passes):
                for k in range(cycles):
                    value = 0
                    for r in range(8):
                        for c in range(2):
                            byte = to_unsigned(weights[8 * p + r][2 * k + c], 8)
                            value |= byte << (8 * (2 * r + c))
                    words[base + cycles * p + k] = value

        matrix_words(CONTEXT_BASE, self.context_weights, 2, 72)
        matrix_words(HIDDEN_BASE, self.hidden_weights, 2, 64)
        matrix_words(HEAD_BASE, self.head_weights, 4, 32)
        for o in range(PART_CHANNELS):
            words[CONTEXT_RQ_BASE + o] = self.context_requant[o].word()
            words[HIDDEN_RQ_BASE + o] = self.hidden_requant[o].word()
        for j in range(HEAD_OUTPUTS):
            words[HEAD_RQ_BASE + j] = self.head_requant[j].word()
        for q in range(4):
            value = 0
            for b in range(16):
                value |= to_unsigned(self.offsets[16 * q + b], 8) << (8 * b)
            words[OFFSET_BASE + q] = value
        return words

    # CDF memory image, macro k address i
    def cdf_memory(self):
        words = {}
        for i in range(CDF_ROWS):
            for k in range(4):
                value = 0
                for j in range(16):
                    value |= self.cdf[i][16 * k + j] << (16 * j)
                words[(k, i)] = value
        return words

    @classmethod
    def from_memories(cls, weight_words, cdf_words):
        def matrix(base, passes, cycles):
            weights = [[0] * (2 * cycles) for _ in range(8 * passes)]
            for p in range(passes):
                for k in range(cycles):
                    word = weight_words[base + cycles * p + k]
                    for r in range(8):
                        for c in range(2):
                            weights[8 * p + r][2 * k + c] = byte_of(word, 2 * r + c)
            return weights

        def requant(base, count):
            return [Requant.from_word(weight_words[base + o]) for o in range(count)]

        offsets = [byte_of(weight_words[OFFSET_BASE + i // 16], i % 16) for i in range(CDF_ROWS)]
        cdf = []
        for i in range(CDF_ROWS):
            if all((k, i) in cdf_words for k in range(4)):
                cdf.append([(cdf_words[(s // 16, i)] >> (16 * (s % 16))) & 0xFFFF
                            for s in range(CDF_ENTRIES)])
            else:
                cdf.append(None)
        return cls(matrix(CONTEXT_BASE, 2, 72), requant(CONTEXT_RQ_BASE, PART_CHANNELS),
                   matrix(HIDDEN_BASE, 2, 64), requant(HIDDEN_RQ_BASE, PART_CHANNELS),
                   matrix(HEAD_BASE, 4, 32), requant(HEAD_RQ_BASE, HEAD_OUTPUTS),
                   offsets, cdf)


# ============================================================================
# Network
# ============================================================================

@dataclass
class Position:
    number: int
    row: int
    column: int
    anchor: bool
    hyperprior: List[int]
    context: List[int] = field(default_factory=list)
    hidden: List[int] = field(default_factory=list)
    means: List[int] = field(default_factory=list)
    scales: List[int] = field(default_factory=list)
    indices: List[int] = field(default_factory=list)
    mean_ints: List[int] = field(default_factory=list)
    offsets: List[int] = field(default_factory=list)
    slots: List[int] = field(default_factory=list)
    symbols: List[int] = field(default_factory=list)
    starts: List[int] = field(default_factory=list)
    frequencies: List[int] = field(default_factory=list)
    sums: List[int] = field(default_factory=list)
    latents: List[int] = field(default_factory=list)

    def result(self, channel):
        return pack_result(self.symbols[channel], self.starts[channel], self.frequencies[channel])


def dot(weights, inputs):
    return sum(w * x for w, x in zip(weights, inputs))


class EpnModel:
    def __init__(self, partitions, rounding="half_up"):
        if len(partitions) != PARTITIONS:
            raise ValueError("the model needs four partitions")
        if rounding not in ROUNDING_MODES:
            raise ValueError(f"unknown rounding mode {rounding!r}")
        for params in partitions:
            params.validate()
        self.partitions = partitions
        self.rounding = rounding

    # Context taps
    def context_taps(self, latents, row, column, width, height):
        taps = []
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                r = row + dy
                c = column + dx
                if 0 <= r < height and 0 <= c < width and is_anchor(r, c):
                    if (r, c) not in latents:
                        raise RuntimeError(f"anchor ({r}, {c}) read before it was decoded")
                    taps.append(latents[(r, c)])
                else:
                    taps.append([0] * CHANNELS)
        return taps

    # Layers
    def context_layer(self, g, taps):
        params = self.partitions[g]
        inputs = [taps[t][PART_CHANNELS * g + i] for t in range(9) for i in range(PART_CHANNELS)]
        outputs = []
        for o in range(PART_CHANNELS):
            rq = params.context_requant[o]
            acc = wrap32(rq.bias + dot(params.context_weights[o], inputs))
            outputs.append(requantize_relu(acc, rq.multiplier, rq.shift, self.rounding))
        return outputs

    def hidden_layer(self, g, hyperprior, context):
        params = self.partitions[g]
        inputs = list(hyperprior) + list(context)
        outputs = []
        for o in range(PART_CHANNELS):
            rq = params.hidden_requant[o]
            acc = wrap32(rq.bias + dot(params.hidden_weights[o], inputs))
            outputs.append(requantize_relu(acc, rq.multiplier, rq.shift, self.rounding))
        return outputs

    def head_layer(self, g, hidden):
        params = self.partitions[g]
        means = []
        scales = []
        for j in range(HEAD_OUTPUTS):
            rq = params.head_requant[j]
            acc = wrap32(rq.bias + dot(params.head_weights[j], hidden))
            if j < PART_CHANNELS:
                means.append(requantize_mean(acc, rq.multiplier, rq.shift, self.rounding))
            else:
                scales.append(requantize_scale(acc, rq.multiplier, rq.shift, self.rounding))
        return means, scales

    # Parameters of one position, before its slots
    def entropy_parameters(self, position, latents, width, height):
        if position.anchor:
            position.context = [0] * CHANNELS
        else:
            taps = self.context_taps(latents, position.row, position.column, width, height)
            position.context = [v for g in range(PARTITIONS) for v in self.context_layer(g, taps)]
        position.hidden = [v for g in range(PARTITIONS)
                           for v in self.hidden_layer(g, position.hyperprior, position.context)]
        for g in range(PARTITIONS):
            means, scales = self.head_layer(g, position.hidden)
            position.means += means
            position.scales += scales
        position.indices = [scale_to_index(s) for s in position.scales]
        position.mean_ints = [round_mean(m) for m in position.means]
        position.offsets = [self.partitions[ch // PART_CHANNELS].offsets[position.indices[ch]]
                            for ch in range(CHANNELS)]

    # Symbol lookup and latent of one channel
    def decode_channel(self, position, channel, slot):
        g = channel // PART_CHANNELS
        row = self.partitions[g].cdf[position.indices[channel]]
        if row is None:
            raise RuntimeError(f"partition {g} CDF row {position.indices[channel]} was never loaded")
        symbol, start, frequency = cdf_lookup(row, slot)
        total, latent = form_latent(symbol, position.offsets[channel], position.mean_ints[channel])
        position.slots.append(slot)
        position.symbols.append(symbol)
        position.starts.append(start)
        position.frequencies.append(frequency)
        position.sums.append(total)
        position.latents.append(latent)

    def decode(self, width, height, hyperprior, choose_slot):
        # choose_slot(position, channel) is called once the indices and
        # means of the position are known, so a slot can aim at a CDF entry.
        order = decode_order(width, height)
        if len(hyperprior) != len(order):
            raise ValueError("one hyperprior vector is needed per position")
        if any(len(v) != CHANNELS or not all(-128 <= x <= 127 for x in v) for v in hyperprior):
            raise ValueError("hyperprior vectors must hold 64 int8 values")
        latents = {}
        positions = []
        for n, (r, c) in enumerate(order):
            position = Position(n, r, c, is_anchor(r, c), list(hyperprior[n]))
            self.entropy_parameters(position, latents, width, height)
            for channel in range(CHANNELS):
                self.decode_channel(position, channel, choose_slot(position, channel))
            latents[(r, c)] = position.latents
            positions.append(position)
        return positions


# ============================================================================
# Host writes through the register map
# ============================================================================

# One staging register serves all three memories of a partition, as in the
# register target, so the parts of two words must never be interleaved.
class HostMemories:

    def __init__(self):
        self.staging = [[0] * 8 for _ in range(PARTITIONS)]
        self.weight_words = [dict() for _ in range(PARTITIONS)]
        self.cdf_words = [dict() for _ in range(PARTITIONS)]
        self.latent_words = [dict() for _ in range(PARTITIONS)]

    def write(self, address, data):
        if address & 3:
            raise ValueError(f"unaligned address {address:#x}")
        if BROADCAST_BASE <= address < BROADCAST_BASE + WINDOW_SIZE:
            targets = range(PARTITIONS)
        elif PART_WINDOW_BASE <= address < BROADCAST_BASE:
            targets = [(address - PART_WINDOW_BASE) // WINDOW_SIZE]
        else:
            raise ValueError(f"address {address:#x} is not a partition window")
        offset = address & 0xFFFF
        for g in targets:
            self.write_partition(g, offset, data & 0xFFFF_FFFF)

    def write_partition(self, g, offset, data):
        staging = self.staging[g]
        if offset < CDF_REGION or LATENT_REGION <= offset < ERROR_REGION:
            part = (offset >> 2) & 3
            word = (offset >> 4) & 0x1FF
            staging[part] = data
            if part == 3:
                value = sum(staging[p] << (32 * p) for p in range(4))
                memory = self.weight_words if offset < CDF_REGION else self.latent_words
                memory[g][word] = value
        elif offset < LATENT_REGION:
            row = (offset >> 7) & 0x3F
            part = (offset >> 2) & 0x1F
            staging[part & 7] = data
            if part & 7 == 7:
                value = sum(staging[p] << (32 * p) for p in range(8))
                self.cdf_words[g][(part >> 3, row)] = value
        else:
            raise ValueError(f"offset {offset:#x} is in the error region")

    def partition_params(self, g):
        missing = [w for w in range(USED_WORDS) if w not in self.weight_words[g]]
        if missing:
            raise ValueError(f"partition {g} weight words not written: {missing[:8]}")
        return PartitionParams.from_memories(self.weight_words[g], self.cdf_words[g])


# ============================================================================
# Test-case files
# ============================================================================

def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def load_case(folder):
    folder = Path(folder)
    info = read_hex(folder / "info.hex")
    width, height, count, load_count = info[:4]
    load = read_hex(folder / "load.hex")
    if len(load) != 2 * load_count:
        raise ValueError(f"{folder.name}: load.hex holds {len(load)} words, info gives {load_count} pairs")
    memories = HostMemories()
    for address, data in zip(load[0::2], load[1::2]):
        memories.write(address, data)
    beats = read_hex(folder / "hyp.hex")
    hyperprior = []
    for n in range(count):
        value = beats[2 * n] | (beats[2 * n + 1] << 256)
        hyperprior.append([byte_of(value, ch) for ch in range(CHANNELS)])
    slots = [read_hex(folder / f"slot{k}.hex") for k in range(PARTITIONS)]
    return {
        "info": info,
        "width": width,
        "height": height,
        "count": count,
        "memories": memories,
        "hyperprior": hyperprior,
        "slots": slots,
    }


def slot_from_lanes(slots):
    def choose(position, channel):
        return slots[channel // PART_CHANNELS][PART_CHANNELS * position.number + channel % PART_CHANNELS]
    return choose


def expected_files(positions):
    files = {"lat": []}
    for k in range(PARTITIONS):
        files[f"res{k}"] = []
        files[f"idx{k}"] = []
        files[f"mean{k}"] = []
    for position in positions:
        for k in range(PARTITIONS):
            for i in range(PART_CHANNELS):
                ch = PART_CHANNELS * k + i
                files[f"res{k}"].append(position.result(ch))
                files[f"idx{k}"].append(position.indices[ch])
                files[f"mean{k}"].append(to_unsigned(position.mean_ints[ch], 13))
        for beat in range(2):
            value = 0
            for i in range(32):
                value |= to_unsigned(position.latents[32 * beat + i], 8) << (8 * i)
            files["lat"].append(value)
    return files


# Decodes a case from its own load, hyperprior and slot files, so the
# register map and memory layouts are checked along with the numerics.
def check_case(folder, rounding="half_up"):
    case = load_case(folder)
    partitions = [case["memories"].partition_params(g) for g in range(PARTITIONS)]
    model = EpnModel(partitions, rounding)
    positions = model.decode(case["width"], case["height"], case["hyperprior"],
                             slot_from_lanes(case["slots"]))
    errors = []
    if len(positions) != case["count"]:
        errors.append(f"{len(positions)} positions decoded, info gives {case['count']}")
    for name, values in expected_files(positions).items():
        stored = read_hex(Path(folder) / f"{name}.hex")
        if stored != values:
            first = next((n for n, (a, b) in enumerate(zip(stored, values)) if a != b),
                         min(len(stored), len(values)))
            errors.append(f"{name}.hex differs from line {first + 1}")
    return errors


# ============================================================================
# Command line
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="Check test-case folders against the model.")
    parser.add_argument("folders", nargs="+", type=Path, help="case folders or their parent")
    parser.add_argument("--rounding", choices=ROUNDING_MODES, default="half_up")
    args = parser.parse_args(argv)
    folders = []
    for path in args.folders:
        if (path / "info.hex").is_file():
            folders.append(path)
        else:
            folders += sorted(p.parent for p in path.glob("*/info.hex"))
    if not folders:
        print("FAIL no case folder found")
        return 1
    failed = 0
    for folder in folders:
        errors = check_case(folder, args.rounding)
        status = "FAIL" if errors else "PASS"
        print(f"{status} {folder.name}")
        for message in errors:
            print(f"    {message}")
        failed += bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
