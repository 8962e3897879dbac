# ===========================================================================
# test_sampler.py  Noise hash, table and Gumbel-max draw
# ===========================================================================

import math

import numpy as np

from model.sampler import GUMBEL, draw_bytes, noise_index, noise_table, xorshift


def test_table_follows_its_formula():
    formula = [round(16 * math.log(1 / math.log(64 / (u + 0.5)))) for u in range(64)]
    assert GUMBEL.tolist() == formula
    assert GUMBEL[0] == -25 and GUMBEL[23] == 0 and GUMBEL[48] == 21 and GUMBEL[63] == 78


def test_xorshift_known_sequence():
    assert xorshift(1) == 270369
    assert xorshift(270369) == 67634689
    assert xorshift(67634689) == 2647435461
    assert xorshift(0) == 0


def test_noise_index_fields():
    x0 = 0xFFFFFFFF ^ 0x1234AB0D
    assert noise_index(0xFFFFFFFF, 0x1234, 1, 5, 0xAB) == xorshift(xorshift(x0)) >> 26
    # only s[15:0] enters the hash
    assert noise_index(7, 0x11234, 0, 3, 9) == noise_index(7, 0x1234, 0, 3, 9)
    assert noise_index(0, 0, 0, 0, 0) == 0


def test_noise_table_matches_scalar_hash():
    for seed, step, draw in ((0, 0, 0), (0x5EED0001, 85, 1), (0xDEADBEEF, 65535, 0)):
        table = noise_table(seed, step, draw)
        for index in (0, 1, 127, 255):
            for lane in range(8):
                u = noise_index(seed, step, draw, lane, index)
                assert table[index, lane] == GUMBEL[u]


def test_ties_go_to_the_lower_index():
    seed, step = 0x1234, 17
    noise = noise_table(seed, step, 0)
    logits = np.full((256, 8), -128, dtype=np.int64)
    for lane in range(8):
        for index in (200, 10, 20):
            logits[index, lane] = 100 - noise[index, lane]
    drawn = draw_bytes(logits, seed, step, 0, np.ones(8, dtype=bool))
    assert drawn.tolist() == [10] * 8


def test_inactive_lanes_draw_zero():
    logits = np.zeros((256, 8), dtype=np.int64)
    logits[77] = 127
    active = np.array([False, True] * 4)
    drawn = draw_bytes(logits, 0, 0, 1, active)
    assert drawn.tolist() == [0, 77] * 4
