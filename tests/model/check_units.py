#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_units.py  Scalar cross-check of the vectorized model units
# ----------------------------------------------------------------------
import random
import sys

sys.path.insert(0, "model")

from comb import ATAN, init_estimate, llr_scale, ls, mrc_block, pilot_pass  # noqa: E402
from fixed import PILOTS, bitlen, bitrev9, sat16, sat8, sincos9  # noqa: E402
from lane import farrow_pass, fft512  # noqa: E402

MASK32 = 0xFFFFFFFF


def fft_scalar(mem):
    x = [list(v) for v in mem]
    for stage in range(9):
        h = 1 << stage
        for g in range(0, 512, 2 * h):
            for j in range(h):
                a = x[g + j]
                b = x[g + j + h]
                c, s = sincos9(j * (256 // h))
                tr = (b[0] * c + b[1] * s) >> 15
                ti = (b[1] * c - b[0] * s) >> 15
                x[g + j] = [sat16((a[0] + tr) >> 1), sat16((a[1] + ti) >> 1)]
                x[g + j + h] = [sat16((a[0] - tr) >> 1), sat16((a[1] - ti) >> 1)]
    return [tuple(v) for v in x]


def farrow_scalar(w, pos, ratio, th, step, n=512):
    out = []
    for _ in range(n):
        i = (pos >> 22) & 1023
        mu = (pos >> 6) & 0xFFFF
        y = []
        for part in range(2):
            xm1, x0, x1, x2 = [w[(i + d) % 1024][part] for d in (-1, 0, 1, 2)]
            a3 = (x2 - xm1) + 3 * (x0 - x1)
            a2 = 2 * xm1 - 5 * x0 + 4 * x1 - x2
            t2 = ((a3 * mu) >> 16) + a2
            t1 = ((t2 * mu) >> 16) + x1 - xm1
            t0 = ((t1 * mu) >> 16) + 2 * x0
            y.append(sat16(t0 >> 1))
        c, s = sincos9(((th + (1 << 22)) >> 23) % 512)
        out.append((sat16((y[0] * c + y[1] * s) >> 15), sat16((y[1] * c - y[0] * s) >> 15)))
        pos = (pos + ratio) & MASK32
        th = (th + step) & MASK32
    return out, pos, th


def mrc_scalar(spectra, h, phi, gain, f, noise):
    words = []
    h_next = [[None] * 512 for _ in range(4)]
    noise_next = 0
    e_r = max(0, bitlen(noise) - 16)
    q = (1 << 31) // max(noise >> e_r, 1)
    g = gain * q
    e_g = max(0, bitlen(g) - 16)
    gm = g >> e_g
    sh = 25 + e_r - e_g

    def llr(v):
        return sat8((v * gm) >> sh) if sh >= 0 else sat8(v * gm * 2 ** -sh)

    for k in range(512):
        hp = []
        zr = zi = 0
        for e in range(4):
            c, s = sincos9((((phi[e] & 0xFFFF) + 64) >> 7) % 512)
            hr, hi = h[e][k]
            yr, yi = spectra[e][k]
            hp.append((sat16((hr * c - hi * s) >> 15), sat16((hi * c + hr * s) >> 15)))
            zr += hp[e][0] * yr + hp[e][1] * yi
            zi += hp[e][0] * yi - hp[e][1] * yr
        d = PILOTS[k // 4] if k % 4 == 0 else (1 if zr >= 0 else -1, 1 if zi >= 0 else -1)
        for e in range(4):
            nw = ls(spectra[e][k], d)
            if f == 0:
                h_next[e][k] = nw
            else:
                h_next[e][k] = tuple(sat16(hp[e][i] + ((nw[i] - hp[e][i]) >> f)) for i in range(2))
            if k % 4 == 0:
                noise_next += (nw[0] - hp[e][0]) ** 2 + (nw[1] - hp[e][1]) ** 2
        if k % 4:
            words.append(((llr(zr) & 0xFF) << 8) | (llr(zi) & 0xFF))
    return words, h_next, noise_next


def random_pairs(rng, n, span):
    return [(rng.randint(-span, span - 1), rng.randint(-span, span - 1)) for _ in range(n)]


def main():
    rng = random.Random(7)
    corrupt = "--corrupt" in sys.argv
    failures = 0

    def check(name, got, want):
        nonlocal failures
        if corrupt and name == "fft512":
            got = [(got[0][0] + 1, got[0][1])] + got[1:]
        ok = got == want
        failures += not ok
        print(f"{name:14s} {'pass' if ok else 'FAIL'}")

    check("bitrev9", [bitrev9(bitrev9(n)) for n in range(512)], list(range(512)))
    check("atan table", ATAN[0], 8192)
    mem = random_pairs(rng, 512, 32768)
    check("fft512", fft512(mem), fft_scalar(mem))
    window = random_pairs(rng, 1024, 32768)
    for args in [(1000 << 22 | 12345, 0x3F5C29, 0xFFFF0000, -123456 & MASK32),
                 ((1020 << 22) + 5, 0x40A3D7, 7, 0x7FFFFFFF)]:
        check("farrow_pass", farrow_pass(window, *args), farrow_scalar(window, *args))

    spectra = [random_pairs(rng, 512, 3000) for _ in range(4)]
    h = [random_pairs(rng, 512, 3000) for _ in range(4)]
    phi = [rng.randint(-32768, 32767) for _ in range(4)]
    for gain, f, noise in [(16, 2, 123456789), (255, 0, 3), (1, 7, 1 << 43)]:
        words, h_next, noise_next = mrc_block(spectra, h, phi, gain, f, noise)
        check("mrc_block", (words, h_next, noise_next), mrc_scalar(spectra, h, phi, gain, f, noise))
    check("llr_scale", llr_scale(16, 1 << 20)[1] >= 0, True)

    energy, noise, l_list = pilot_pass(spectra[0])
    want = [ls(spectra[0][4 * m], PILOTS[m]) for m in range(128)]
    check("pilot_pass", (l_list, energy), (want, sum(a * a + b * b for a, b in want)))
    hl = init_estimate(l_list)
    check("init_estimate", hl[4 * 127 + 3], tuple(l_list[127][i] + (((l_list[0][i] - l_list[127][i]) * 3) >> 2)
                                                 for i in range(2)))
    print("RESULT", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
