# ----------------------------------------------------------------------
# lane.py  Farrow resampler, derotator and 512-point FFT
# ----------------------------------------------------------------------
import numpy as np

from fixed import COS9, SIN9, as_pairs, bitrev9, sat16_np, to_pairs

MASK32 = 0xFFFFFFFF
BITREV = np.array([bitrev9(n) for n in range(512)], dtype=np.int64)


def _farrow(window, pos, ratio, th, step, n):
    # Q10.22 position, Catmull-Rom on each component, Q1.15 derotation
    w = as_pairs(window)
    steps = np.arange(n, dtype=np.int64)
    positions = (pos + steps * (ratio & MASK32)) & MASK32
    phases = (th + steps * (step & MASK32)) & MASK32

    index = positions >> 22
    mu = ((positions >> 6) & 0xFFFF)[:, None]
    xm1 = w[(index - 1) & 1023]
    x0 = w[index & 1023]
    x1 = w[(index + 1) & 1023]
    x2 = w[(index + 2) & 1023]

    a3 = (x2 - xm1) + 3 * (x0 - x1)
    a2 = 2 * xm1 - 5 * x0 + 4 * x1 - x2
    a1 = x1 - xm1
    a0 = 2 * x0
    t2 = ((a3 * mu) >> 16) + a2
    t1 = ((t2 * mu) >> 16) + a1
    t0 = ((t1 * mu) >> 16) + a0
    y = sat16_np(t0 >> 1)

    p = ((phases + (1 << 22)) >> 23) & 511
    c = COS9[p]
    s = SIN9[p]
    yr = y[:, 0]
    yi = y[:, 1]
    z = np.stack([sat16_np((yr * c + yi * s) >> 15), sat16_np((yi * c - yr * s) >> 15)], axis=1)

    pos_end = (pos + n * ratio) & MASK32
    th_end = (th + n * step) & MASK32
    return z, pos_end, th_end


def farrow_pass(window, pos, ratio, th, step, n=512):
    z, pos_end, th_end = _farrow(window, pos, ratio, th, step, n)
    return to_pairs(z), pos_end, th_end


def _fft(mem):
    # radix-2 DIT in place, halved every stage, Q1.15 twiddles
    x = as_pairs(mem).copy()
    for stage in range(9):
        h = 1 << stage
        top = np.array([g + j for g in range(0, 512, 2 * h) for j in range(h)], dtype=np.int64)
        k = (top % h) * (256 // h)
        c = COS9[k]
        s = SIN9[k]
        a = x[top]
        b = x[top + h]
        tr = (b[:, 0] * c + b[:, 1] * s) >> 15
        ti = (b[:, 1] * c - b[:, 0] * s) >> 15
        x[top, 0] = sat16_np((a[:, 0] + tr) >> 1)
        x[top, 1] = sat16_np((a[:, 1] + ti) >> 1)
        x[top + h, 0] = sat16_np((a[:, 0] - tr) >> 1)
        x[top + h, 1] = sat16_np((a[:, 1] - ti) >> 1)
    return x


def fft512(mem):
    return to_pairs(_fft(mem))


def _lane(window, pos, ratio, th, step):
    z, pos_end, th_end = _farrow(window, pos, ratio, th, step, 512)
    mem = np.zeros((512, 2), dtype=np.int64)
    mem[BITREV] = z
    return _fft(mem), pos_end, th_end


def lane_pass(window, pos, ratio, th, step):
    spectrum, pos_end, th_end = _lane(window, pos, ratio, th, step)
    return to_pairs(spectrum), pos_end, th_end
