# ===========================================================================
# sampler.py  Gumbel-max draw with the hashed noise table
# ===========================================================================

import numpy as np

GUMBEL = np.array([
    -25, -21, -19, -17, -16, -14, -13, -12, -11, -10,  -9,  -9,  -8,  -7,  -6,  -6,
     -5,  -4,  -3,  -3,  -2,  -1,  -1,   0,   1,   1,   2,   3,   3,   4,   5,   6,
      6,   7,   8,   8,   9,  10,  11,  12,  13,  13,  14,  15,  16,  17,  18,  19,
     21,  22,  23,  24,  26,  28,  29,  31,  33,  36,  39,  42,  46,  52,  60,  78,
], dtype=np.int64)

MASK32 = 0xFFFFFFFF


def xorshift(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def noise_index(seed, step, draw, lane, index):
    x = seed ^ ((step & 0xFFFF) << 16) ^ ((index & 0xFF) << 8) ^ ((draw & 1) << 3) ^ (lane & 7)
    return xorshift(xorshift(x & MASK32)) >> 26


def noise_table(seed, step, draw):
    # Noise for every logit index (rows) and lane (columns) of one draw.
    index = np.arange(256, dtype=np.uint64)[:, None]
    lane = np.arange(8, dtype=np.uint64)[None, :]
    x = np.uint64(seed & MASK32) ^ np.uint64((step & 0xFFFF) << 16) ^ (index << np.uint64(8))
    x = x ^ np.uint64((draw & 1) << 3) ^ lane
    x = _xorshift_array(_xorshift_array(x))
    return GUMBEL[(x >> np.uint64(26)).astype(np.int64)]


def _xorshift_array(x):
    mask = np.uint64(MASK32)
    x = x ^ ((x << np.uint64(13)) & mask)
    x = x ^ (x >> np.uint64(17))
    x = x ^ ((x << np.uint64(5)) & mask)
    return x


def draw_bytes(logits, seed, step, draw, active):
    # Ties go to the lower index because argmax returns the first maximum.
    score = logits + noise_table(seed, step, draw)
    drawn = np.argmax(score, axis=0)
    return np.where(active, drawn, 0).astype(np.int64)
