# ===========================================================================
# voc.py  Bit-exact step model of the vocoder block
# ===========================================================================

from dataclasses import dataclass, field

import numpy as np

from model.arith import gru_update, relu, req_fields, requant, wrap_acc
from model.sampler import draw_bytes
from model.weights import COND, GRU, COARSE, FINE, LayerMatrices

LANES = 8
LAG = 8
FRAME_ELEMENTS = 30
FEATURES = 80
CONSTANT = 127

# words of s0
S0_CONTEXT = 0
S0_FEATURES = 64
S0_CONSTANT = 144
S0_COARSE = 145


def elements(frames):
    return FRAME_ELEMENTS * frames


def steps(frames):
    return elements(frames) + 7 * LAG


def lane_elements(step):
    return step - LAG * np.arange(LANES)


def active_lanes(step, length):
    n = lane_elements(step)
    return (n >= 0) & (n < length)


def context_element(step, ring, delay, lane):
    return step - delay - LAG * max(ring, lane - 1)


def coarse_of(sample):
    high = (sample >> 8) & 0xFF
    return high - 256 if high & 0x80 else high


def sample_of(coarse, fine):
    return ((coarse ^ 0x80) << 8) | fine


def signed_byte(value):
    return value - 256 if value & 0x80 else value


@dataclass
class Registers:
    seed: int = 0
    req: tuple = (0, 0, 0, 0)


@dataclass
class StepRecord:
    utterance: int
    step: int
    active: np.ndarray
    context: np.ndarray = None
    features: np.ndarray = None
    acc: dict = field(default_factory=dict)
    cond: np.ndarray = None
    gates: np.ndarray = None
    hidden: np.ndarray = None
    logits_coarse: np.ndarray = None
    logits_fine: np.ndarray = None
    coarse: np.ndarray = None
    fine: np.ndarray = None
    samples: np.ndarray = None


class Vocoder:
    """Observable behaviour of the block: weight memories and registers in,
    PCM samples out, one utterance after another."""

    def __init__(self, tiles, registers):
        self.matrices = LayerMatrices(tiles)
        self.registers = registers

        # Every dot product stays below 2^53, so double precision is exact
        # and lets the product run through BLAS.
        self.weights = [m.astype(np.float64) for m in (
            self.matrices.cond, self.matrices.gru, self.matrices.coarse, self.matrices.fine)]

    # -----------------------------------------------------------------------
    # utterances
    # -----------------------------------------------------------------------

    def run(self, utterances, observer=None):
        return [self.run_utterance(frames, index, observer) for index, frames in enumerate(utterances)]

    def run_utterance(self, frames, index=0, observer=None):
        frames = np.asarray(frames, dtype=np.int64).reshape(-1, FEATURES)
        length = elements(len(frames))
        self._clear(length)
        for step in range(steps(len(frames))):
            record = self._step(step, frames, length, index)
            if observer is not None:
                observer(record)
        pcm = np.empty(LANES * length, dtype=np.int64)
        for lane in range(LANES):
            pcm[lane::LANES] = self.rings[lane]
        return pcm

    def _clear(self, length):
        self.hidden = np.zeros((2, 512, LANES), dtype=np.int64)
        self.s0 = np.zeros((256, LANES), dtype=np.int64)
        self.s1 = np.zeros((256, LANES), dtype=np.int64)
        self.s0[S0_CONSTANT] = CONSTANT
        self.rings = np.full((LANES, length), -1, dtype=np.int64)

    # -----------------------------------------------------------------------
    # one step
    # -----------------------------------------------------------------------

    def _step(self, step, frames, length, utterance):
        active = active_lanes(step, length)
        record = StepRecord(utterance, step, active)
        seed = self.registers.seed

        # context and features
        record.context = self._context(step, length, active)
        record.features = self._features(step, frames, active)
        self.s0[S0_CONTEXT:S0_CONTEXT + 64] = record.context
        self.s0[S0_FEATURES:S0_FEATURES + FEATURES] = record.features

        # conditioning
        acc = self._accumulate(self.weights[COND], step % 2)
        cond = relu(self._requant(acc, COND))
        cond[:, ~active] = 0
        self.s1[:] = cond
        record.acc["cond"] = acc
        record.cond = cond

        # GRU
        acc = self._accumulate(self.weights[GRU], step % 2)
        gates = self._requant(acc, GRU)
        h_prev = self.hidden[step % 2]
        hidden = gru_update(gates[0], gates[1], gates[2], gates[3], h_prev)
        hidden[:, ~active] = 0
        self.hidden[(step + 1) % 2] = hidden
        record.acc["gru"] = acc
        record.gates = gates
        record.hidden = hidden

        # coarse draw
        acc = self._accumulate(self.weights[COARSE], (step + 1) % 2)
        logits = self._requant(acc, COARSE)
        logits[:, ~active] = 0
        coarse = draw_bytes(logits, seed, step, 0, active)
        self.s0[S0_COARSE] = np.where(active, [signed_byte(c ^ 0x80) for c in coarse], 0)
        record.acc["coarse"] = acc
        record.logits_coarse = logits
        record.coarse = coarse

        # fine draw
        acc = self._accumulate(self.weights[FINE], (step + 1) % 2)
        logits = self._requant(acc, FINE)
        logits[:, ~active] = 0
        fine = draw_bytes(logits, seed, step, 1, active)
        record.acc["fine"] = acc
        record.logits_fine = logits
        record.fine = fine

        # ring writes
        samples = np.zeros(LANES, dtype=np.int64)
        for lane in range(LANES):
            if active[lane]:
                samples[lane] = sample_of(int(coarse[lane]), int(fine[lane]))
                self.rings[lane, step - LAG * lane] = samples[lane]
        record.samples = samples
        return record

    def _context(self, step, length, active):
        context = np.zeros((64, LANES), dtype=np.int64)
        for ring in range(LANES):
            for delay in range(1, 9):
                for lane in range(LANES):
                    if not active[lane]:
                        continue
                    m = context_element(step, ring, delay, lane)
                    if m < 0 or m >= length:
                        continue
                    sample = self.rings[ring, m]
                    assert sample >= 0, f"ring {ring} element {m} read before written"
                    context[8 * ring + delay - 1, lane] = coarse_of(int(sample))
        return context

    def _features(self, step, frames, active):
        features = np.zeros((FEATURES, LANES), dtype=np.int64)
        for lane in range(LANES):
            if active[lane]:
                features[:, lane] = frames[(step - LAG * lane) // FRAME_ELEMENTS]
        return features

    def _columns(self, buffer):
        return np.concatenate([self.hidden[buffer], self.s1, self.s0])

    def _accumulate(self, matrix, buffer):
        product = matrix @ self._columns(buffer).astype(np.float64)
        return wrap_acc(product.astype(np.int64))

    def _requant(self, acc, layer):
        scale, shift = req_fields(self.registers.req[layer])
        return requant(acc, scale, shift)
