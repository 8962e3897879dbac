# ===========================================================================
# test_weights.py  Weight word fields and tile layout
# ===========================================================================

import pytest

from model.generate import Random, random_tile
from model.weights import (
    END_OF_LAYER, WORDS, Block, LayerMatrices, LayoutError, Word,
    decode_word, encode_word, pack_tile, unpack_tile,
)

ZERO = Block((0, 0, 0, 0), 0)


def test_field_positions():
    word = Word((Block((1, 2, 3, -1), 5), Block((-128, 0, 0, 127), 0x3FF), Block((0, 0, 0, 0x11), 0x201)),
                end_run=True, end_layer=True)
    value = encode_word(word)
    assert value & 0xFFFFFFFF == 0xFF030201
    assert (value >> 32) & 0x3FF == 5
    assert (value >> 42) & 0xFFFFFFFF == 0x7F000080
    assert (value >> 74) & 0x3FF == 0x3FF
    assert (value >> 84) & 0xFFFFFFFF == 0x11000000
    assert (value >> 116) & 0x3FF == 0x201
    assert value >> 126 == 3
    assert decode_word(value) == word


def test_end_of_layer_needs_end_of_run():
    with pytest.raises(ValueError):
        encode_word(Word((ZERO, ZERO, ZERO), end_run=False, end_layer=True))
    with pytest.raises(LayoutError):
        unpack_tile([END_OF_LAYER] + [0] * (WORDS - 1))


def minimal_layers():
    return [[[(ZERO, ZERO, ZERO)] for _ in range(runs)] for runs in (8, 64, 8, 8)]


def test_minimal_tile():
    words = pack_tile(minimal_layers())
    assert len(words) == WORDS
    flags = [w >> 126 for w in words[:88]]
    assert flags.count(3) == 4
    assert [i for i, f in enumerate(flags) if f == 3] == [7, 71, 79, 87]
    assert all(f in (1, 3) for f in flags)
    assert all(w == 0 for w in words[88:])
    layers, used = unpack_tile(words)
    assert used == 88
    assert [len(runs) for runs in layers] == [8, 64, 8, 8]


def test_wrong_run_count_is_rejected():
    words = pack_tile(minimal_layers())
    words[6] |= END_OF_LAYER
    with pytest.raises(LayoutError):
        unpack_tile(words)
    words = pack_tile(minimal_layers())
    words[87] &= ~END_OF_LAYER
    with pytest.raises(LayoutError):
        unpack_tile(words)


def test_generated_tiles_use_the_asked_words():
    random = Random(5)
    for total in (88, 200, WORDS):
        words = random_tile(random, total)
        layers, used = unpack_tile(words)
        assert used == total
        assert [len(runs) for runs in layers] == [8, 64, 8, 8]
        blocks = [b for runs in layers for run in runs for b in run]
        assert any(b.is_zero for b in blocks)
        assert any(b.weights.count(-128) or b.weights.count(127) for b in blocks) or total == 88


def test_rows_land_where_the_layout_says():
    layers = minimal_layers()
    # tile 2: conditioning group 3 and GRU group 5, gate z
    layers[0][3] = [(Block((1, 2, 3, 4), 800), ZERO, ZERO)]
    layers[1][4 * 5 + 1] = [(Block((5, 0, 0, -6), 520), ZERO, ZERO)]
    layers[3][7] = [(Block((9, 0, 0, 0), 913), ZERO, ZERO)]
    tiles = [pack_tile(minimal_layers()) for _ in range(8)]
    tiles[2] = pack_tile(layers)
    matrices = LayerMatrices(tiles)
    assert [matrices.cond[64 + 12 + i, 800] for i in range(4)] == [1, 2, 3, 4]
    assert matrices.gru[1, 128 + 20, 520] == 5
    assert matrices.gru[1, 128 + 23, 520] == -6
    assert matrices.fine[64 + 28, 913] == 9
    assert matrices.cond.sum() == 10


def test_conditioning_may_not_read_s1():
    layers = minimal_layers()
    layers[0][0] = [(Block((1, 0, 0, 0), 600), ZERO, ZERO)]
    tiles = [pack_tile(minimal_layers()) for _ in range(8)]
    tiles[0] = pack_tile(layers)
    with pytest.raises(LayoutError):
        LayerMatrices(tiles)
