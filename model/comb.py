# ----------------------------------------------------------------------
# comb.py  Search, channel estimation, CFO and MRC arithmetic
# ----------------------------------------------------------------------
import math

import numpy as np

from fixed import COS9, PILOTS, PILOTS_NP, SIN9, as_pairs, bitlen, sat16, sat16_np, sat8_np, to_pairs

MASK32 = 0xFFFFFFFF
RATIO_ONE = 0x0040_0000
RATIO_LOW = 0x003F_5C29
SPACING = [0] + [int(math.floor(0.02 * (1 << 22) / n + 0.5)) for n in range(1, 16)]
ATAN = [int(math.floor(math.atan(2.0 ** -i) * 65536 / (2 * math.pi) + 0.5)) for i in range(14)]
SLOPE_BAND = 16
SLOPE_BITS = 15
RATIO_GAIN = 1
CORRECTION_LIMIT = 8192
PILOT_BINS = np.arange(0, 512, 4)
SIGNED_BINS = np.where(np.arange(512) < 256, np.arange(512), np.arange(512) - 512).astype(np.int64)
DATA_BINS = np.array([k for k in range(512) if k % 4], dtype=np.int64)


def signed32(v):
    v &= MASK32
    return v - (1 << 32) if v & 0x80000000 else v


def ls(y, p):
    # Y * conj(P) / 2, P in {+-1 +-j}
    yr, yi = y
    pr, pi = p
    return sat16((yr * pr + yi * pi) >> 1), sat16((yi * pr - yr * pi) >> 1)


def _ls_np(y, p):
    return np.stack([sat16_np((y[:, 0] * p[:, 0] + y[:, 1] * p[:, 1]) >> 1),
                     sat16_np((y[:, 1] * p[:, 0] - y[:, 0] * p[:, 1]) >> 1)], axis=1)


def candidate_ratio(count_m1, c):
    if count_m1 == 0:
        return RATIO_ONE
    return RATIO_LOW + c * SPACING[count_m1]


def candidate_params(count_m1, carrier_ratio, s0, c):
    # ratio Q10.22; step 2^32 per cycle, returned like pos and th as a 32-bit word
    ratio = candidate_ratio(count_m1, c)
    step = ((carrier_ratio * (RATIO_ONE - ratio)) >> 2) & MASK32
    pos = ((s0 << 22) + 123 * ratio) & MASK32
    th = (123 * step) & MASK32
    return pos, th, ratio, step


def pilot_pass(spectrum):
    # E over pilot LS values (40 bits), Nz over the other 384 bins (42 bits)
    y = as_pairs(spectrum)
    l = _ls_np(y[PILOT_BINS], PILOTS_NP)
    energy = int((l * l).sum())
    noise = int((y[DATA_BINS] * y[DATA_BINS]).sum())
    return energy, noise, to_pairs(l)


def noise_first(noise_best_list):
    # sum of Nz times 1/6 (43691 / 2^18), 44 bits
    return (sum(noise_best_list) * 43691) >> 18


def _init(l_list):
    l = as_pairs(l_list)
    nxt = np.roll(l, -1, axis=0)
    h = np.zeros((512, 2), dtype=np.int64)
    for j in range(4):
        h[j::4] = l + (((nxt - l) * j) >> 2)
    return h


def init_estimate(l_list):
    return to_pairs(_init(l_list))


def block_start(s0, ratio, step, first, pos_end, th_end):
    # first block 766 samples past s0, later ones 131 past the previous pass end
    if first:
        return ((s0 << 22) + 766 * ratio) & MASK32, (766 * step) & MASK32
    return (pos_end + 131 * ratio) & MASK32, (th_end + 131 * step) & MASK32


def correlate_pilots(spectrum, h_list):
    # sum of L * conj(H) over the pilots, 40-bit signed
    y = as_pairs(spectrum)[PILOT_BINS]
    h = as_pairs(h_list)[PILOT_BINS]
    l = _ls_np(y, PILOTS_NP)
    c0r = int((l[:, 0] * h[:, 0] + l[:, 1] * h[:, 1]).sum())
    c0i = int((l[:, 1] * h[:, 0] - l[:, 0] * h[:, 1]).sum())
    return c0r, c0i


def angle16(x, y):
    # 14-step vectoring CORDIC, 2^16 per cycle, signed result
    if x == 0 and y == 0:
        return 0
    s = max(0, bitlen(max(abs(x), abs(y))) - 20)
    x >>= s
    y >>= s
    a = 0
    if x < 0:
        x, y, a = -x, -y, 32768
    for i in range(14):
        if y >= 0:
            x, y, a = x + (y >> i), y - (x >> i), a + ATAN[i]
        else:
            x, y, a = x - (y >> i), y + (x >> i), a - ATAN[i]
    a &= 0xFFFF
    return a - 65536 if a & 0x8000 else a


def normalize_shift(value, band=SLOPE_BAND):
    # next block's band sums scaled by 2^-shift; |C0| is about 128/band band sums
    return max(0, bitlen(value) - SLOPE_BITS - 4 + band.bit_length() - 1)


def correlate_slope(spectrum, h_list, shift, band=SLOPE_BAND):
    # Q = L * conj(H) summed over bands of `band` pilots, S[j] scaled by 2^-shift and saturated to 16 bits,
    # C1 = sum of S[j] * conj(S[j-1]) over neighbouring bands on the same side of k = 256;
    # band = 1 is the plain neighbouring-pilot correlator
    y = as_pairs(spectrum)[PILOT_BINS]
    h = as_pairs(h_list)[PILOT_BINS]
    l = _ls_np(y, PILOTS_NP)
    qr = l[:, 0] * h[:, 0] + l[:, 1] * h[:, 1]
    qi = l[:, 1] * h[:, 0] - l[:, 0] * h[:, 1]
    bands = 128 // band
    sr = sat16_np(qr.reshape(bands, band).sum(axis=1) >> shift)
    si = sat16_np(qi.reshape(bands, band).sum(axis=1) >> shift)

    # band bands/2 starts at k = 256 (signed -256) and has no neighbour before it
    late = np.array([j for j in range(1, bands) if j != bands // 2], dtype=np.int64)
    ar, ai = sr[late], si[late]
    br, bi = sr[late - 1], si[late - 1]
    c1r = int((ar * br + ai * bi).sum())
    c1i = int((ai * br - ar * bi).sum())
    return c1r, c1i


def ratio_update(correction, slope, first, band=SLOPE_BAND, gain=RATIO_GAIN):
    # 6523/512 = 2^22/(512*643) turns one block's slip into a Q10.22 ratio change; slope is the
    # phase across 4*band subcarriers, loop gain 2^-gain
    shift = 9 + band.bit_length() - 1 + gain
    change = (slope * 6523 + (1 << (shift - 1))) >> shift
    if first:
        return min(max(-change, -CORRECTION_LIMIT), CORRECTION_LIMIT - 1) & MASK32
    return min(max(signed32(correction) - change, -CORRECTION_LIMIT), CORRECTION_LIMIT - 1) & MASK32


def cfo_update(cfo, phi, first):
    # 6523/64 = 2^16/643; returned as a 32-bit word
    if first:
        return ((phi * 6523) >> 6) & MASK32
    return (signed32(cfo) + ((phi * 6523) >> 8)) & MASK32


def llr_scale(gain, noise):
    # (Gm, sh) with llr = sat8((v * Gm) >>> sh), about 64 * g / R
    e_r = max(0, bitlen(noise) - 16)
    rm = max(noise >> e_r, 1)
    q = (1 << 31) // rm
    g = gain * q
    e_g = max(0, bitlen(g) - 16)
    return g >> e_g, 25 + e_r - e_g


def _llr(v, gm, sh):
    if sh >= 0:
        return sat8_np((v * gm) >> sh)
    return sat8_np(v * gm * (1 << -sh))


def rotation_index(phi, slope, band=SLOPE_BAND):
    # per element accumulator phi * 4 band + slope * k_signed (2^(18+b) per cycle, band = 2^b),
    # rounded to the 9-bit sincos index
    b = band.bit_length() - 1
    base = (np.array([v & 0xFFFF for v in phi], dtype=np.int64) << (2 + b))[:, None]
    step = np.array(slope, dtype=np.int64)[:, None]
    acc = (base + step * SIGNED_BINS[None, :]) & ((1 << (18 + b)) - 1)
    return ((acc + (1 << (8 + b))) >> (9 + b)) & 511


def _mrc(spectra, h, phi, gain, forget_shift, noise, slope=None, band=SLOPE_BAND):
    y = np.stack([as_pairs(s) for s in spectra])
    hh = np.stack([as_pairs(x) for x in h])
    if slope is None:
        p = ((np.array([v & 0xFFFF for v in phi], dtype=np.int64) + 64) >> 7) & 511
        c = COS9[p][:, None]
        s = SIN9[p][:, None]
    else:
        p = rotation_index(phi, slope, band)
        c = COS9[p]
        s = SIN9[p]

    # derotated estimate, rounded
    hr = sat16_np((hh[:, :, 0] * c - hh[:, :, 1] * s + (1 << 14)) >> 15)
    hi = sat16_np((hh[:, :, 1] * c + hh[:, :, 0] * s + (1 << 14)) >> 15)

    # combine
    zr = (hr * y[:, :, 0] + hi * y[:, :, 1]).sum(axis=0)
    zi = (hr * y[:, :, 1] - hi * y[:, :, 0]).sum(axis=0)

    # decisions, pilots known
    dr = np.where(zr >= 0, 1, -1)
    di = np.where(zi >= 0, 1, -1)
    dr[PILOT_BINS] = PILOTS_NP[:, 0]
    di[PILOT_BINS] = PILOTS_NP[:, 1]

    # refresh
    nr = sat16_np((y[:, :, 0] * dr + y[:, :, 1] * di) >> 1)
    ni = sat16_np((y[:, :, 1] * dr - y[:, :, 0] * di) >> 1)
    if forget_shift == 0:
        gr, gi = nr, ni
    else:
        half = 1 << (forget_shift - 1)
        gr = sat16_np(hr + ((nr - hr + half) >> forget_shift))
        gi = sat16_np(hi + ((ni - hi + half) >> forget_shift))
    h_next = np.stack([gr, gi], axis=2)

    # noise from pilot residuals
    er = nr[:, PILOT_BINS] - hr[:, PILOT_BINS]
    ei = ni[:, PILOT_BINS] - hi[:, PILOT_BINS]
    noise_next = int((er * er + ei * ei).sum())

    # LLRs
    gm, sh = llr_scale(gain, noise)
    li = _llr(zr[DATA_BINS], gm, sh)
    lq = _llr(zi[DATA_BINS], gm, sh)
    words = ((li & 0xFF) << 8) | (lq & 0xFF)
    return words, h_next, noise_next


def mrc_block(spectra, h, phi, gain, forget_shift, noise, slope=None, band=SLOPE_BAND):
    # words {llr_i, llr_q}, k = 1, 2, 3, 5, ...; slope None keeps the common phase alone
    words, h_next, noise_next = _mrc(spectra, h, phi, gain, forget_shift, noise, slope, band)
    return [int(w) for w in words], [to_pairs(x) for x in h_next], noise_next
