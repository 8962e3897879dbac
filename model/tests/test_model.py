# ===========================================================================
# test_model.py  Step model against the literal model and the rules
# ===========================================================================

from pathlib import Path

import numpy as np
import pytest

from model import voc
from model.casefiles import read_case
from model.generate import Random, calibrate, random_frames, random_model
from model.tests import literal
from model.voc import Registers, Vocoder, context_element
from model.weights import ZERO_BLOCK, pack_tile

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"


@pytest.fixture(scope="module")
def tiny():
    random = Random(77)
    tiles = random_model(random, [88, 90, 88, 95, 88, 89, 92, 88])
    utterances = [random_frames(random, 1)]
    registers = Registers(0xC0FFEE11, calibrate(tiles, utterances, 0xC0FFEE11))
    expected = literal.run(tiles, registers.seed, registers.req, [u.tolist() for u in utterances])
    return tiles, registers, utterances, expected


# ---------------------------------------------------------------------------
# context rule
# ---------------------------------------------------------------------------

def test_context_own_ring_is_the_last_eight():
    for lane in range(8):
        n = 40
        step = n + 8 * lane
        assert [context_element(step, lane, d, lane) for d in range(1, 9)] == list(range(n - 1, n - 9, -1))


def test_context_lane_7_reads_ring_0_ahead():
    step = 100
    n = step - 56
    assert [context_element(step, 0, d, 7) for d in range(1, 9)] == list(range(n + 7, n - 1, -1))


def test_context_rings_behind_give_their_newest():
    step = 100
    for ring in range(3, 8):
        newest = step - 8 * ring - 1
        assert context_element(step, ring, 1, 2) == newest


def context_after_end(element_rule):
    model = Vocoder([empty_tile() for _ in range(8)], Registers())
    model._clear(30)
    model.rings[:] = np.arange(30) << 8
    original = voc.context_element
    voc.context_element = element_rule
    try:
        # step 81: lane 7 at element 25 reads ring 0 elements 32 down to 25
        return model._context(81, 30, voc.active_lanes(81, 30))
    finally:
        voc.context_element = original


def empty_tile():
    zero = (ZERO_BLOCK,) * 3
    return pack_tile([[[zero] for _ in range(runs)] for runs in (8, 64, 8, 8)])


def test_context_of_an_ended_ring_is_zero():
    context = context_after_end(voc.context_element)
    assert context[0:8, 7].tolist() == [0, 0, 0, 29, 28, 27, 26, 25]
    assert not context[:, :7].any()


def test_context_check_catches_a_wrong_rule():
    def own_lane_rule(step, ring, delay, lane):
        return step - delay - 8 * max(ring, lane)

    assert context_after_end(own_lane_rule)[0:8, 7].tolist() != [0, 0, 0, 29, 28, 27, 26, 25]


# ---------------------------------------------------------------------------
# whole model
# ---------------------------------------------------------------------------

def test_step_model_matches_literal_model(tiny):
    tiles, registers, utterances, expected = tiny
    pcm = Vocoder(tiles, registers).run(utterances)
    assert [p.tolist() for p in pcm] == expected
    assert len(set(expected[0])) > 8


def truncating_update(qr, qz, qi, qh, h_prev):
    r = np.clip(128 + 4 * qr, 0, 255)
    z = np.clip(128 + 4 * qz, 0, 255)
    n = np.clip(8 * np.clip(qi + ((r * qh) >> 8), -128, 127), -127, 127)
    return np.clip(n + ((z * (h_prev - n)) >> 8), -128, 127)


MUTATIONS = {
    "context lane": ("context_element", lambda s, j, d, k: s - d - 8 * max(j, k)),
    "gru rounding": ("gru_update", truncating_update),
    "sample byte": ("sample_of", lambda c, f: (c << 8) | f),
}


@pytest.mark.parametrize("name", MUTATIONS)
def test_comparison_catches_a_mutated_model(tiny, monkeypatch, name):
    tiles, registers, utterances, expected = tiny
    attribute, replacement = MUTATIONS[name]
    monkeypatch.setattr(voc, attribute, replacement)
    pcm = Vocoder(tiles, registers).run(utterances)
    assert [p.tolist() for p in pcm] != expected


def test_lane_mask_and_wavefront(tiny):
    tiles, registers, utterances, _ = tiny
    records = []
    Vocoder(tiles, registers).run(utterances, records.append)
    assert len(records) == 86
    assert records[0].active.tolist() == [True] + [False] * 7
    assert records[85].active.tolist() == [False] * 7 + [True]
    for record in records:
        idle = ~record.active
        for values in (record.cond, record.hidden, record.logits_coarse, record.logits_fine,
                       record.context, record.features):
            assert not values[:, idle].any()
        assert not record.samples[idle].any()
        assert not record.coarse[idle].any() and not record.fine[idle].any()


def test_every_utterance_starts_cleared(tiny):
    tiles, registers, utterances, _ = tiny
    second = random_frames(Random(3), 1)
    together = Vocoder(tiles, registers).run([utterances[0], second])
    alone = Vocoder(tiles, registers).run([second])
    assert together[1].tolist() == alone[0].tolist()


def test_tiny_case_file_matches_the_model():
    tiles, registers, utterances, expected = read_case(CASES / "tiny")
    pcm = Vocoder(tiles, registers).run(utterances)
    assert [p.tolist() for p in pcm] == [e.tolist() for e in expected]
