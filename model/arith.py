# ===========================================================================
# arith.py  Integer arithmetic of the datapath
# ===========================================================================

import numpy as np

ACC_BITS = 25


def sat8(x):
    return np.clip(x, -128, 127)


def rsr(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def wrap_acc(x):
    # The accumulators are 25 bits wide and wrap like the hardware.
    half = 1 << (ACC_BITS - 1)
    return ((x + half) & ((1 << ACC_BITS) - 1)) - half


def requant(acc, scale, shift):
    return sat8(rsr(acc * scale, shift))


def relu(q):
    return np.maximum(q, 0)


def sig(q):
    return np.clip(128 + 4 * q, 0, 255)


def tanh8(q):
    return np.clip(8 * q, -127, 127)


def gru_update(qr, qz, qi, qh, h_prev):
    r = sig(qr)
    z = sig(qz)
    rn = sat8(rsr(r * qh, 8))
    n = tanh8(sat8(qi + rn))
    return sat8(n + rsr(z * (h_prev - n), 8))


def req_fields(value):
    return (value >> 8) & 0xF, value & 0x1F


def req_value(scale, shift):
    return ((scale & 0xF) << 8) | (shift & 0x1F)
