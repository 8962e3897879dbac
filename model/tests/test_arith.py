# ===========================================================================
# test_arith.py  Hand-computed datapath arithmetic
# ===========================================================================

from model import arith
from model.arith import gru_update, relu, requant, rsr, sat8, sig, tanh8, wrap_acc


def test_sat8():
    assert sat8(127) == 127
    assert sat8(128) == 127
    assert sat8(-128) == -128
    assert sat8(-129) == -128
    assert sat8(-5) == -5


def test_rsr_rounds_half_up():
    assert rsr(3, 1) == 2
    assert rsr(-3, 1) == -1
    assert rsr(-1, 1) == 0
    assert rsr(5, 2) == 1
    assert rsr(6, 2) == 2
    assert rsr(-6, 2) == -1
    assert rsr(-7, 2) == -2
    assert rsr(-5, 0) == -5


def test_requant():
    assert requant(1000, 3, 5) == 94
    assert requant(10000, 3, 5) == 127
    assert requant(-10000, 3, 5) == -128
    assert requant(-48, 1, 5) == -1
    assert requant(-49, 1, 5) == -2
    assert requant(12345, 0, 3) == 0
    assert requant(-(1 << 24), 15, 31) == 0


def test_accumulator_wraps_at_25_bits():
    assert wrap_acc((1 << 24) - 1) == (1 << 24) - 1
    assert wrap_acc(1 << 24) == -(1 << 24)
    assert wrap_acc(-(1 << 24) - 1) == (1 << 24) - 1


def test_activations():
    assert relu(-3) == 0 and relu(9) == 9
    assert sig(0) == 128
    assert sig(31) == 252
    assert sig(32) == 255
    assert sig(-31) == 4
    assert sig(-32) == 0
    assert tanh8(15) == 120
    assert tanh8(16) == 127
    assert tanh8(-15) == -120
    assert tanh8(-16) == -127
    assert tanh8(-128) == -127


# (qr, qz, qi, qh, h_prev, h), each worked through the formula by hand
GRU_CASES = [
    # r 160, z 64, rn 25, n 127, blend -44
    (8, -16, 3, 40, -50, 83),
    # r 128, z 255, rn -5, n -32, blend 131
    (0, 32, 1, -10, 100, 99),
    # z 0: the state is n alone; r 0: rn 0, n tanh8(5) = 40
    (-32, -32, 5, 127, -128, 40),
    # rn -127, n -127, blend rsr(255 * 254, 8) = 253
    (127, 127, -128, -128, 127, 126),
]


def gru_failures(update):
    return [case for case in GRU_CASES if update(*case[:5]) != case[5]]


def test_gru_update():
    assert gru_failures(gru_update) == []


def test_gru_check_catches_a_wrong_update():
    # The blend without rounding must fail the same check.
    def truncating(qr, qz, qi, qh, h_prev):
        r = sig(qr)
        z = sig(qz)
        rn = sat8(rsr(r * qh, 8))
        n = tanh8(sat8(qi + rn))
        return sat8(n + ((z * (h_prev - n)) >> 8))

    assert gru_failures(truncating) != []


def test_req_fields():
    assert arith.req_fields(0x0B0C) == (11, 12)
    assert arith.req_value(11, 12) == 0x0B0C
