#!/usr/bin/env python3
# ----------------------------------------------------------------------
# comb_case.py  Stimulus and check of the combining unit testbench
# ----------------------------------------------------------------------
import json
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import comb  # noqa: E402
import numpy as np  # noqa: E402
from fixed import PILOTS  # noqa: E402

MASK32 = 0xFFFFFFFF
FULL_SEARCH_SEEDS = (18,)


def word32(pair):
    return ((pair[0] & 0xFFFF) << 16) | (pair[1] & 0xFFFF)


def pair_of(word):
    r = (word >> 16) & 0xFFFF
    i = word & 0xFFFF
    return (r - 65536 if r & 0x8000 else r, i - 65536 if i & 0x8000 else i)


def random_spectrum(rng, level):
    # Gaussian bins with a few full-scale values for the saturation paths
    values = np.clip(np.round(rng.normal(0, level, (512, 2))), -32768, 32767).astype(np.int64)
    for _ in range(rng.integers(0, 6)):
        values[rng.integers(0, 512), rng.integers(0, 2)] = rng.choice([-32768, 32767])
    return [tuple(v) for v in values.tolist()]


def channel_spectrum(rng, level, angle):
    # QPSK through a smooth channel, pilots in place, plus noise
    k = np.arange(512)
    gain = level * np.exp(1j * (angle + 0.004 * k * rng.normal()))
    symbols = (1 - 2 * rng.integers(0, 2, 512)) + 1j * (1 - 2 * rng.integers(0, 2, 512))
    for m, (pr, pi) in enumerate(PILOTS):
        symbols[4 * m] = pr + 1j * pi
    y = gain * symbols + rng.normal(0, level * 0.2, 512) + 1j * rng.normal(0, level * 0.2, 512)
    re = np.clip(np.round(y.real), -32768, 32767).astype(np.int64)
    im = np.clip(np.round(y.imag), -32768, 32767).astype(np.int64)
    return list(zip(re.tolist(), im.tolist()))


def generate(out, seed, lanes):
    os.makedirs(out, exist_ok=True)
    rng = np.random.default_rng(seed)
    pyrng = random.Random(seed)
    count_m1 = pyrng.choice([0, 2, 3, 5])
    gain = pyrng.choice([1, 16, 77, 255, pyrng.randrange(1, 256)])
    # Fixed corners: all sixteen candidates with a zero gain
    if seed in FULL_SEARCH_SEEDS:
        count_m1 = 15
        gain = 0
    candidates = count_m1 + 1
    blocks = 3
    config = {
        "seed": seed,
        "lanes": lanes,
        "count_m1": count_m1,
        "carrier_ratio": pyrng.randrange(0, 8192),
        "s0": pyrng.randrange(0, 1024),
        "gain": gain,
        "forget": pyrng.randrange(0, 8),
        "blocks": blocks,
        "gap_lo": 200,
        "gap_hi": 1600,
    }

    # Search spectra, candidate-dependent level so that the best moves around
    search = []
    for c in range(candidates):
        search.append([random_spectrum(rng, float(rng.uniform(300, 14000))) for e in range(4)])

    # Data blocks: first two follow a channel, the last is random
    data = []
    for b in range(blocks):
        if b < blocks - 1:
            data.append([channel_spectrum(rng, float(rng.uniform(1500, 16000)), float(rng.uniform(-3, 3)))
                         for e in range(4)])
        else:
            data.append([random_spectrum(rng, float(rng.uniform(500, 20000))) for e in range(4)])

    est_fill = [[int(rng.integers(0, 1 << 63)) | (int(rng.integers(0, 2)) << 63) for k in range(512)]
                for i in range(2)]
    spec_fill = [int(rng.integers(0, 1 << 32)) for k in range(512)]

    # Memory images: search spectra, block spectra, fills
    with open(os.path.join(out, "search.hex"), "w") as f:
        for c in range(candidates):
            for e in range(4):
                for k in range(512):
                    f.write("%08x\n" % word32(search[c][e][k]))
    with open(os.path.join(out, "data.hex"), "w") as f:
        for b in range(blocks):
            for e in range(4):
                for k in range(512):
                    f.write("%08x\n" % word32(data[b][e][k]))
    with open(os.path.join(out, "est_fill.hex"), "w") as f:
        for i in range(2):
            for k in range(512):
                f.write("%016x\n" % est_fill[i][k])
    with open(os.path.join(out, "spec_fill.hex"), "w") as f:
        for k in range(512):
            f.write("%08x\n" % spec_fill[k])
    with open(os.path.join(out, "args.txt"), "w") as f:
        f.write(" ".join("+%s=%d" % (key, config[key]) for key in
                         ["seed", "count_m1", "carrier_ratio", "s0", "gain", "forget", "blocks",
                          "gap_lo", "gap_hi"]) + "\n")

    expected = model(config, search, data, est_fill)
    with open(os.path.join(out, "expected.json"), "w") as f:
        json.dump({"config": config, "expected": expected}, f)


def est_dump(est):
    return [["%016x" % est[i][k] for k in range(512)] for i in range(2)]


def model(config, search, data, est_fill):
    exp = {}
    count_m1 = config["count_m1"]
    est = [list(x) for x in est_fill]

    # Search
    best = [None] * 4
    sel = [0] * 4
    exp["cand"] = []
    exp["energy"] = []
    for c in range(count_m1 + 1):
        pos, th, ratio, step = comb.candidate_params(count_m1, config["carrier_ratio"], config["s0"], c)
        exp["cand"].append([pos, th, ratio, step])
        for e in range(4):
            energy, noise, l_list = comb.pilot_pass(search[c][e])
            exp["energy"].append([c, e, energy, noise])
            offset = 1 if c == 0 else 1 + 2 * (1 - sel[e])
            for m in range(128):
                word = 4 * m + offset
                shift = 32 * (e & 1)
                est[e >> 1][word] = (est[e >> 1][word] & ~(MASK32 << shift)) | (word32(l_list[m]) << shift)
            if c == 0:
                best[e] = (0, energy, noise, ratio, step)
                sel[e] = 0
            elif energy > best[e][1]:
                best[e] = (c, energy, noise, ratio, step)
                sel[e] = 1 - sel[e]
    exp["best_idx"] = [b[0] for b in best]
    exp["best_ratio"] = [b[3] for b in best]
    exp["best_step"] = [b[4] for b in best]
    exp["best_sel"] = sel
    exp["noise_first"] = comb.noise_first([b[2] for b in best])
    exp["est_search"] = est_dump(est)

    # Initial estimate
    h = []
    for e in range(4):
        shift = 32 * (e & 1)
        l_list = [pair_of(est[e >> 1][4 * m + 1 + 2 * sel[e]] >> shift) for m in range(128)]
        h.append(comb.init_estimate(l_list))
    for i in range(2):
        for k in range(512):
            est[i][k] = word32(h[2 * i][k]) | (word32(h[2 * i + 1][k]) << 32)
    exp["est_init"] = est_dump(est)

    # Data blocks
    cfo = [0] * 4
    noise = exp["noise_first"]
    exp["blocks"] = []
    for b in range(config["blocks"]):
        first = b == 0
        phi = []
        for e in range(4):
            c0r, c0i = comb.correlate_pilots(data[b][e], h[e])
            phi.append(comb.angle16(c0r, c0i))
            cfo[e] = comb.cfo_update(cfo[e], phi[e], first)
        words, h, noise = comb.mrc_block(data[b], h, phi, config["gain"], config["forget"], noise)
        for i in range(2):
            for k in range(512):
                est[i][k] = word32(h[2 * i][k]) | (word32(h[2 * i + 1][k]) << 32)
        exp["blocks"].append({
            "phi": [p & 0xFFFF for p in phi],
            "cfo": list(cfo),
            "words": words,
            "noise": noise,
            "est": est_dump(est),
        })
    return exp


def parse_dump(path):
    got = {"cand": [], "energy": [], "blocks": [], "est": {}}
    block = None
    for line in open(path):
        f = line.split()
        if not f:
            continue
        key = f[0]
        if key == "cand":
            got["cand"].append([int(x, 16) for x in f[2:6]])
        elif key == "energy":
            got["energy"].append([int(f[1]), int(f[2]), int(f[3], 16), int(f[4], 16)])
        elif key in ("best_idx", "best_ratio", "best_step", "best_sel"):
            got[key] = [int(x, 16) for x in f[1:5]]
        elif key == "noise_first":
            got[key] = int(f[1], 16)
        elif key == "est":
            got["est"].setdefault(f[1], [[None] * 512, [None] * 512])
            got["est"][f[1]][int(f[2])][int(f[3])] = f[4]
        elif key == "block":
            block = {"words": [], "index": int(f[1])}
            got["blocks"].append(block)
        elif key == "phi":
            block["phi"] = [int(x, 16) for x in f[1:5]]
        elif key == "cfo":
            block["cfo"] = [int(x, 16) for x in f[1:5]]
        elif key == "word":
            block["words"].append((int(f[1]), int(f[2], 16)))
        elif key == "noise":
            block["noise"] = int(f[1], 16)
        elif key == "cycles":
            got.setdefault("cycles", []).append(" ".join(f[1:]))
    return got


def check(out):
    ref = json.load(open(os.path.join(out, "expected.json")))
    exp = ref["expected"]
    dump = os.path.join(out, "dump.txt")
    if not os.path.exists(dump):
        return ["no dump from the simulation"]
    got = parse_dump(dump)
    errors = []

    def same(name, a, b):
        if a != b:
            errors.append("%s: got %s expected %s" % (name, str(a)[:200], str(b)[:200]))

    same("candidate count", len(got["cand"]), len(exp["cand"]))
    for c, (g, x) in enumerate(zip(got["cand"], exp["cand"])):
        same("candidate %d (pos, phase, ratio, step)" % c, g, x)
    same("energy records", sorted(got["energy"]), sorted(exp["energy"]))
    for key in ("best_idx", "best_ratio", "best_step", "best_sel", "noise_first"):
        same(key, got.get(key), exp[key])
    for name, want in (("search", exp["est_search"]), ("init", exp["est_init"])):
        have = got["est"].get(name)
        if have is None:
            errors.append("est %s: not dumped" % name)
            continue
        for i in range(2):
            bad = [k for k in range(512) if have[i][k] != want[i][k]]
            if bad:
                k = bad[0]
                errors.append("est %s bank %d: %d words differ, first k=%d got %s expected %s"
                              % (name, i, len(bad), k, have[i][k], want[i][k]))
    same("block count", len(got["blocks"]), len(exp["blocks"]))
    data_bins = [k for k in range(512) if k % 4]
    for b, (g, x) in enumerate(zip(got["blocks"], exp["blocks"])):
        same("block %d phi" % b, g.get("phi"), x["phi"])
        same("block %d cfo" % b, g.get("cfo"), x["cfo"])
        same("block %d noise" % b, g.get("noise"), x["noise"])
        want_words = list(zip([1 if k == 1 else 0 for k in data_bins], x["words"]))
        if g["words"] != want_words:
            n = len(g["words"])
            bad = [j for j in range(min(n, 384)) if g["words"][j] != want_words[j]]
            errors.append("block %d words: %d received, %d differ, first %s"
                          % (b, n, len(bad), (bad[0], g["words"][bad[0]], want_words[bad[0]]) if bad else "-"))
        have = got["est"].get("block%d" % b)
        if have is None:
            errors.append("est block%d: not dumped" % b)
            continue
        for i in range(2):
            bad = [k for k in range(512) if have[i][k] != x["est"][i][k]]
            if bad:
                k = bad[0]
                errors.append("est block%d bank %d: %d words differ, first k=%d got %s expected %s"
                              % (b, i, len(bad), k, have[i][k], x["est"][i][k]))
    for line in got.get("cycles", []):
        print("  cycles " + line)
    return errors


def cordic_vectors(out, seed):
    # powers of two at every normalization step, both signs, plus random values
    rng = random.Random(seed)
    edges = [0, 1, -1]
    for k in range(17, 40):
        edges += [1 << k, -(1 << k), (1 << k) - 1, -(1 << k) + 1, -(1 << k) - 1]
    edges = [v for v in edges if -(1 << 39) <= v < (1 << 39)]
    pairs = [(a, b) for a in edges for b in (0, 1, -1, 1 << 20, -(1 << 20), -(1 << 38), (1 << 39) - 1)]
    pairs += [(b, a) for a, b in pairs]
    for _ in range(600):
        scale = 1 << rng.randrange(0, 39)
        pairs.append((rng.randrange(-scale, scale), rng.randrange(-scale, scale)))
    pairs = pairs[:4096]
    with open(os.path.join(out, "cordic_in.hex"), "w") as f:
        for a, b in pairs:
            f.write("%010x%010x\n" % (a & ((1 << 40) - 1), b & ((1 << 40) - 1)))
    with open(os.path.join(out, "cordic_expected.txt"), "w") as f:
        for a, b in pairs:
            f.write("%04x\n" % (comb.angle16(a, b) & 0xFFFF))
    return len(pairs)


def cordic_check(out):
    want = open(os.path.join(out, "cordic_expected.txt")).read().split()
    path = os.path.join(out, "cordic_out.txt")
    have = open(path).read().split() if os.path.exists(path) else []
    bad = [n for n in range(len(want)) if n >= len(have) or have[n] != want[n]]
    return len(want), bad


if __name__ == "__main__":
    mode = sys.argv[1]
    out = sys.argv[2]
    if mode == "gen":
        generate(out, int(sys.argv[3]), int(sys.argv[4]))
    elif mode == "cordic_gen":
        os.makedirs(out, exist_ok=True)
        print(cordic_vectors(out, int(sys.argv[3])))
    elif mode == "cordic_check":
        total, bad = cordic_check(out)
        print("CORDIC %d vectors, %d differ%s" % (total, len(bad), (", first %d" % bad[0]) if bad else ""))
        sys.exit(1 if bad or total == 0 else 0)
    else:
        errors = check(out)
        for e in errors[:20]:
            print("  " + e)
        print("CASE %s %s" % (out, "PASS" if not errors else "FAIL (%d errors)" % len(errors)))
        sys.exit(1 if errors else 0)
