# ----------------------------------------------------------------------
# fixed.py  Fixed-point primitives and tables of the receiver
# ----------------------------------------------------------------------
import math

import numpy as np


def sat16(v):
    return -32768 if v < -32768 else 32767 if v > 32767 else v


def sat8(v):
    return -128 if v < -128 else 127 if v > 127 else v


def bitlen(v):
    return int(v).bit_length()


def bitrev9(n):
    return int(format(n & 511, "09b")[::-1], 2)


# Quarter-wave table, 128 entries
QUARTER = [int(math.floor(32767 * math.cos(2 * math.pi * k / 512) + 0.5)) for k in range(128)]


def _cos9(p):
    p %= 512
    if p < 128:
        return QUARTER[p]
    if p == 128 or p == 384:
        return 0
    if p <= 256:
        return -QUARTER[256 - p]
    if p < 384:
        return -QUARTER[p - 256]
    return QUARTER[512 - p]


def sincos9(p):
    # (c, s) of 2*pi*p/512 in Q1.15 with 32767 as one
    return _cos9(p), _cos9((p - 128) % 512)


COS9 = np.array([sincos9(p)[0] for p in range(512)], dtype=np.int64)
SIN9 = np.array([sincos9(p)[1] for p in range(512)], dtype=np.int64)


def pilot_sequence():
    # P[m] from the 9-bit LFSR, two bits per pilot
    state = 0x1FF
    pilots = []

    def next_bit():
        nonlocal state
        out = ((state >> 8) ^ (state >> 4)) & 1
        state = ((state << 1) | out) & 0x1FF
        return out

    for _ in range(128):
        b0 = next_bit()
        b1 = next_bit()
        pilots.append((1 - 2 * b0, 1 - 2 * b1))
    return pilots


PILOTS = pilot_sequence()
PILOTS_NP = np.array(PILOTS, dtype=np.int64)


def sat16_np(a):
    return np.clip(a, -32768, 32767)


def sat8_np(a):
    return np.clip(a, -128, 127)


def as_pairs(values):
    # list of (re, im) or (n, 2) array -> int64 array (n, 2)
    return np.asarray(values, dtype=np.int64).reshape(-1, 2)


def to_pairs(array):
    return [tuple(pair) for pair in np.asarray(array, dtype=np.int64).tolist()]
