# ===========================================================================
# generate.py  Random sparse models, frames and requantizer settings
# ===========================================================================

import math

import numpy as np

from model.arith import req_value
from model.voc import Registers, Vocoder
from model.weights import (
    COARSE_COLUMN, CONSTANT_COLUMN, COLUMNS, GRU, HIDDEN_A, RUNS, S0, S1, WORDS,
    Block, pack_tile,
)

MIN_WORDS = sum(RUNS)
MASK64 = (1 << 64) - 1


class Random:
    """Splitmix64 on plain integers, so that every case comes out the same
    whatever the Python and numpy versions."""

    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        return z ^ (z >> 31)

    def below(self, count):
        return self.next() % count

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, numerator, denominator):
        return self.below(denominator) < numerator

    def shuffle(self, items):
        items = list(items)
        for i in range(len(items) - 1, 0, -1):
            j = self.below(i + 1)
            items[i], items[j] = items[j], items[i]
        return items

    def sample(self, pool, count):
        pool = list(pool)
        if count > len(pool):
            return [pool[self.below(len(pool))] for _ in range(count)]
        for i in range(count):
            j = i + self.below(len(pool) - i)
            pool[i], pool[j] = pool[j], pool[i]
        return pool[:count]

    def bell(self, spread):
        # Sum of three uniform integers: bell shaped, deviation about spread.
        return sum(self.between(-spread, spread) for _ in range(3))


# ---------------------------------------------------------------------------
# columns
# ---------------------------------------------------------------------------

HIDDEN = list(range(HIDDEN_A, S1))
COND_OUT = list(range(S1, S0))
S0_WORDS = list(range(S0, COLUMNS))
INPUTS = list(range(S0, CONSTANT_COLUMN))


def column_pools(layer, gate=None):
    """Columns of a run: the inputs of its layer, and the other columns that
    the layer can read with a defined value. The conditioning layer never
    reads s1, which it writes itself."""
    if layer == 0:
        main = INPUTS + [CONSTANT_COLUMN]
        legal = HIDDEN + S0_WORDS
    elif layer == GRU:
        main = (COND_OUT + HIDDEN, COND_OUT + HIDDEN, COND_OUT, HIDDEN)[gate]
        legal = list(range(COLUMNS))
    elif layer == 2:
        main = HIDDEN + [CONSTANT_COLUMN]
        legal = list(range(COLUMNS))
    else:
        main = HIDDEN + [CONSTANT_COLUMN, COARSE_COLUMN]
        legal = list(range(COLUMNS))
    chosen = set(main)
    extra = [c for c in legal if c not in chosen]
    return main, extra, legal


def required_columns(layer):
    if layer == 0 or layer == 2:
        return [CONSTANT_COLUMN]
    if layer == 3:
        return [CONSTANT_COLUMN, COARSE_COLUMN]
    return []


# ---------------------------------------------------------------------------
# weight words
# ---------------------------------------------------------------------------

def split_words(random, total):
    """Words of each of the 88 runs, at least one each."""
    if not MIN_WORDS <= total <= WORDS:
        raise ValueError(f"a tile needs {MIN_WORDS} to {WORDS} words, not {total}")
    counts = [1] * MIN_WORDS
    for _ in range(total - MIN_WORDS):
        counts[random.below(MIN_WORDS)] += 1
    return counts


def random_run(random, layer, gate, words, extra_percent):
    slots = 3 * words
    real = max(1, slots - random.below(3))
    main, extra, legal = column_pools(layer, gate)

    # columns
    columns = required_columns(layer)[:real]
    remaining = real - len(columns)
    from_extra = sum(1 for _ in range(remaining) if random.chance(extra_percent, 100))
    pool = [c for c in main if c not in columns]
    columns += random.sample(pool, remaining - from_extra)
    columns += random.sample(extra, from_extra)

    # weights, smaller for long runs so that rows of any length stay in range
    spread = min(64, max(6, round(400 / math.sqrt(real))))
    blocks = []
    for column in columns:
        weights = [max(-128, min(127, random.bell(spread))) for _ in range(4)]
        if not any(weights):
            weights[random.below(4)] = 1
        blocks.append(Block(tuple(weights), column))

    # filler blocks in random slots
    for _ in range(slots - real):
        blocks.append(Block((0, 0, 0, 0), legal[random.below(len(legal))]))
    blocks = random.shuffle(blocks)
    return [tuple(blocks[3 * w:3 * w + 3]) for w in range(words)]


def random_tile(random, total_words, extra_percent=8):
    counts = iter(split_words(random, total_words))
    layers = []
    for layer, runs in enumerate(RUNS):
        layer_runs = []
        for run in range(runs):
            gate = run % 4 if layer == GRU else None
            layer_runs.append(random_run(random, layer, gate, next(counts), extra_percent))
        layers.append(layer_runs)
    return pack_tile(layers)


def random_model(random, words_per_tile, extra_percent=8):
    return [random_tile(random, words, extra_percent) for words in words_per_tile]


def random_frames(random, count):
    return np.array([[random.between(-128, 127) for _ in range(80)] for _ in range(count)],
                    dtype=np.int64)


# ---------------------------------------------------------------------------
# requantizer settings
# ---------------------------------------------------------------------------

TARGET_RMS = (80, 40, 40, 40)
LAYER_KEYS = ("cond", "gru", "coarse", "fine")


def scale_and_shift(multiplier):
    """Closest scale / 2^shift to the multiplier, with scale kept in 8 to 15
    where the shift allows it."""
    for shift in range(32):
        scale = int(round(multiplier * (1 << shift)))
        if scale >= 8:
            return min(scale, 15), shift
    return 15, 31


def calibrate(tiles, utterances, seed, targets=TARGET_RMS):
    """Sets each layer's scale and shift in turn, so that the RMS of its
    requantized outputs over active lanes comes near the target."""
    req = [req_value(8, 8)] * 4
    for layer in range(4):
        model = Vocoder(tiles, Registers(seed, tuple(req)))
        total = [0, 0]

        def observe(record, layer=layer):
            acc = record.acc[LAYER_KEYS[layer]][..., record.active]
            total[0] += int(np.square(acc).sum())
            total[1] += acc.size

        model.run(utterances, observe)
        rms = math.sqrt(total[0] / total[1]) if total[0] else 0.0
        multiplier = targets[layer] / rms if rms > 0 else 1.0
        req[layer] = req_value(*scale_and_shift(multiplier))
    return tuple(req)
