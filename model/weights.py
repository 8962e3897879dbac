# ===========================================================================
# weights.py  Weight words, tile layout and layer matrices
# ===========================================================================

from dataclasses import dataclass

import numpy as np

WORDS = 1536
TILES = 8
COLUMNS = 1024
BLOCKS_PER_WORD = 3
END_OF_RUN = 1 << 126
END_OF_LAYER = 1 << 127

COND, GRU, COARSE, FINE = range(4)
LAYER_NAMES = ("cond", "gru", "coarse", "fine")
ROW_GROUPS = (8, 16, 8, 8)
RUNS = (8, 64, 8, 8)
GATES = ("r", "z", "n_in", "n_hid")

# column map
HIDDEN_A = 0
HIDDEN_B = 256
S1 = 512
S0 = 768
CONTEXT_COLUMN = S0
FEATURE_COLUMN = S0 + 64
CONSTANT_COLUMN = S0 + 144
COARSE_COLUMN = S0 + 145


@dataclass(frozen=True)
class Block:
    weights: tuple
    column: int

    @property
    def is_zero(self):
        return not any(self.weights)


ZERO_BLOCK = Block((0, 0, 0, 0), 0)


@dataclass(frozen=True)
class Word:
    blocks: tuple
    end_run: bool = False
    end_layer: bool = False


class LayoutError(ValueError):
    pass


# ---------------------------------------------------------------------------
# word encoding
# ---------------------------------------------------------------------------

def encode_block(block):
    value = 0
    for row, weight in enumerate(block.weights):
        if not -128 <= weight <= 127:
            raise ValueError(f"weight {weight} out of range")
        value |= (weight & 0xFF) << (8 * row)
    if not 0 <= block.column < COLUMNS:
        raise ValueError(f"column {block.column} out of range")
    return value | (block.column << 32)


def decode_block(value):
    weights = []
    for row in range(4):
        byte = (value >> (8 * row)) & 0xFF
        weights.append(byte - 256 if byte & 0x80 else byte)
    return Block(tuple(weights), (value >> 32) & 0x3FF)


def encode_word(word):
    if len(word.blocks) != BLOCKS_PER_WORD:
        raise ValueError("a weight word holds three blocks")
    if word.end_layer and not word.end_run:
        raise ValueError("end of layer is set only with end of run")
    value = 0
    for slot, block in enumerate(word.blocks):
        value |= encode_block(block) << (42 * slot)
    if word.end_run:
        value |= END_OF_RUN
    if word.end_layer:
        value |= END_OF_LAYER
    return value


def decode_word(value):
    blocks = tuple(decode_block((value >> (42 * slot)) & ((1 << 42) - 1)) for slot in range(3))
    return Word(blocks, bool(value & END_OF_RUN), bool(value & END_OF_LAYER))


# ---------------------------------------------------------------------------
# tile layout
# ---------------------------------------------------------------------------

def pack_tile(layers):
    """Words of one tile from its runs: layers[layer][run] is a list of
    words, each a tuple of three blocks."""
    words = []
    for layer, runs in enumerate(layers):
        if len(runs) != RUNS[layer]:
            raise LayoutError(f"{LAYER_NAMES[layer]} needs {RUNS[layer]} runs")
        for run_index, run in enumerate(runs):
            if not run:
                raise LayoutError("a run needs at least one word")
            for position, blocks in enumerate(run):
                last = position == len(run) - 1
                end_layer = last and run_index == len(runs) - 1
                words.append(encode_word(Word(tuple(blocks), last, end_layer)))
    if len(words) > WORDS:
        raise LayoutError(f"{len(words)} words do not fit in {WORDS}")
    return words + [0] * (WORDS - len(words))


def unpack_tile(words):
    """Runs of one tile as the weight sequencer walks them: a list of four
    layers, each a list of runs, each a list of blocks in order."""
    layers = []
    runs = []
    blocks = []
    address = 0
    while len(layers) < 4:
        if address >= len(words):
            raise LayoutError("the fine layer has no end-of-layer word")
        word = decode_word(words[address])
        address += 1
        blocks.extend(word.blocks)
        if word.end_layer and not word.end_run:
            raise LayoutError(f"word {address - 1}: end of layer without end of run")
        if word.end_run:
            runs.append(blocks)
            blocks = []
        if word.end_layer:
            layer = len(layers)
            if len(runs) != RUNS[layer]:
                raise LayoutError(
                    f"word {address - 1}: {LAYER_NAMES[layer]} ends after {len(runs)} runs")
            layers.append(runs)
            runs = []
    return layers, address


def words_used(words):
    return unpack_tile(words)[1]


# ---------------------------------------------------------------------------
# layer matrices
# ---------------------------------------------------------------------------

def output_row(layer, tile, group, row):
    if layer == GRU:
        return 64 * tile + 4 * group + row
    return 32 * tile + 4 * group + row


class LayerMatrices:
    """Dense weights of the four layers, indexed [row, column]; the GRU is
    indexed [gate, unit, column]. Blocks that name one column twice add up."""

    def __init__(self, tiles):
        self.cond = np.zeros((256, COLUMNS), dtype=np.int64)
        self.gru = np.zeros((4, 512, COLUMNS), dtype=np.int64)
        self.coarse = np.zeros((256, COLUMNS), dtype=np.int64)
        self.fine = np.zeros((256, COLUMNS), dtype=np.int64)
        self.words_used = []
        for tile, words in enumerate(tiles):
            layers, used = unpack_tile(words)
            self.words_used.append(used)
            for layer, runs in enumerate(layers):
                for run_index, blocks in enumerate(runs):
                    self._add_run(layer, tile, run_index, blocks)
        if np.any(self.cond[:, S1:S0]):
            # s1 is written by the conditioning layer itself, so the value
            # that a read returns depends on timing.
            raise LayoutError("the conditioning layer names a column of s1")

    def _add_run(self, layer, tile, run_index, blocks):
        if layer == GRU:
            group, gate = divmod(run_index, 4)
            target = self.gru[gate]
        else:
            group = run_index
            target = (self.cond, None, self.coarse, self.fine)[layer]
        for block in blocks:
            for row, weight in enumerate(block.weights):
                target[output_row(layer, tile, group, row), block.column] += weight
