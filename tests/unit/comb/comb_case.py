#!/usr/bin/env python3
# ----------------------------------------------------------------------
# comb_case.py  Stimulus and check of the combining unit testbench
# ----------------------------------------------------------------------
import json
import os
import random
import sys

# two threads at most on the shared machine
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import comb  # noqa: E402
import numpy as np  # noqa: E402
import receiver  # noqa: E402
from channel import Channel, Packet, packet_span, quantize  # noqa: E402
from fixed import PILOTS  # noqa: E402

MASK32 = 0xFFFFFFFF
FULL_SEARCH_SEEDS = (18,)
MAX_BLOCKS = 16


def matched_doppler(count_m1, c):
    # Doppler factor whose ratio is exactly candidate c
    return (1 << 22) / comb.candidate_ratio(count_m1, c) - 1


def halfway_doppler(count_m1, c):
    # Doppler factor halfway between candidates c and c + 1
    ratio = (comb.candidate_ratio(count_m1, c) + comb.candidate_ratio(count_m1, c + 1)) / 2
    return (1 << 22) / ratio - 1


# Cases from the refined receiver: settings, channel and element faults per seed
RECEIVER_CASES = {
    11: dict(text="16 candidates, Doppler halfway between 7 and 8",
             count_m1=15, gain=16, forget=2, blocks=10, channel=dict(doppler=halfway_doppler(15, 7))),
    12: dict(text="12 candidates, Doppler halfway between 5 and 6, SNR 15 dB, level -20 dB",
             count_m1=11, gain=77, forget=1, blocks=6,
             channel=dict(doppler=halfway_doppler(11, 5), snr_db=15.0, level_db=-20.0)),
    13: dict(text="4 candidates, Doppler -0.6 %, residual CFO 20 Hz",
             count_m1=3, gain=4, forget=3, blocks=5, channel=dict(doppler=-0.006, cfo_hz=20.0)),
    14: dict(text="One candidate, ratio 1.0005, element 2 silent",
             count_m1=0, gain=16, forget=0, blocks=4, silent=2, channel=dict(doppler=1 / 1.0005 - 1)),
    15: dict(text="16 candidates on candidate 3, element 3 noise alone",
             count_m1=15, gain=1, forget=7, blocks=12, noise=3, channel=dict(doppler=matched_doppler(15, 3))),
    16: dict(text="16 candidates, Doppler +0.43 %, SNR 8 dB",
             count_m1=15, gain=255, forget=2, blocks=3, channel=dict(doppler=0.0043, snr_db=8.0)),
}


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


def receiver_case(seed, lanes):
    # spectra of every lane pass of one packet through Receiver(refine=True)
    case = RECEIVER_CASES[seed]
    rng = np.random.default_rng(seed)
    blocks = case["blocks"]
    lead = int(rng.integers(1, 1000))
    settings = receiver.settings_word(count_m1=case["count_m1"], carrier_ratio=2048, llr_gain=case["gain"],
                                      forget_shift=case["forget"], data_blocks=blocks)
    packet = Packet(blocks, 700 + seed)
    channel = Channel(seed=seed, **dict(dict(snr_db=25.0), **case["channel"]))
    samples = channel.receive_words(packet, packet_span(packet, channel.doppler, 64))
    if "silent" in case:
        samples[case["silent"]] = 0
    if "noise" in case:
        sigma = 5000.0 * 10 ** (-channel.snr_db / 20) / np.sqrt(2)
        samples[case["noise"]] = quantize(sigma * (rng.standard_normal(samples.shape[1])
                                                   + 1j * rng.standard_normal(samples.shape[1])))
    # an element on another candidate's ratio runs past the packet's end
    samples = np.concatenate([np.zeros((4, lead, 2), dtype=np.int64), samples,
                              np.zeros((4, 256, 2), dtype=np.int64)], axis=1)

    spectra = []
    lane_pass = receiver.lane_pass

    def recorded(*args):
        result = lane_pass(*args)
        spectra.append(result[0])
        return result

    receiver.lane_pass = recorded
    try:
        model_rx = receiver.Receiver(settings, refine=True)
        model_rx.feed_words(samples, [lead])
    finally:
        receiver.lane_pass = lane_pass
    result = model_rx.packets[0]
    candidates = case["count_m1"] + 1
    if result["blocks"] != blocks or len(spectra) != 4 * (candidates + blocks):
        raise RuntimeError("receiver case %d did not finish its packet" % seed)

    config = {
        "seed": seed,
        "lanes": lanes,
        "count_m1": case["count_m1"],
        "carrier_ratio": 2048,
        "s0": lead,
        "gain": case["gain"],
        "forget": case["forget"],
        "blocks": blocks,
        "gap_lo": 200,
        "gap_hi": 1600,
        "text": case["text"],
    }
    search = [spectra[4 * c:4 * c + 4] for c in range(candidates)]
    data = [spectra[4 * (candidates + b):4 * (candidates + b) + 4] for b in range(blocks)]
    return config, search, data, model_rx


def synthetic_case(seed, lanes, rng):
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
    return config, search, data


def generate(out, seed, lanes):
    os.makedirs(out, exist_ok=True)
    rng = np.random.default_rng(seed)
    model_rx = None
    if seed in RECEIVER_CASES:
        config, search, data, model_rx = receiver_case(seed, lanes)
    else:
        config, search, data = synthetic_case(seed, lanes, rng)
    candidates = config["count_m1"] + 1
    blocks = config["blocks"]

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
    if model_rx is not None:
        agree(expected, model_rx)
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
    exp["best_shift"] = [comb.normalize_shift(b[1]) for b in best]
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

    # Data blocks with the ratio refinement
    cfo = [0] * 4
    corr = [0] * 4
    shift = list(exp["best_shift"])
    noise = exp["noise_first"]
    exp["blocks"] = []
    for b in range(config["blocks"]):
        first = b == 0
        phi = []
        slope = []
        for e in range(4):
            c0r, c0i = comb.correlate_pilots(data[b][e], h[e])
            c1r, c1i = comb.correlate_slope(data[b][e], h[e], shift[e])
            phi.append(comb.angle16(c0r, c0i))
            slope.append(comb.angle16(c1r, c1i))
            shift[e] = comb.normalize_shift(max(abs(c0r), abs(c0i)))
            cfo[e] = comb.cfo_update(cfo[e], phi[e], first)
            corr[e] = comb.ratio_update(corr[e], slope[e], first)
        words, h, noise = comb.mrc_block(data[b], h, phi, config["gain"], config["forget"], noise, slope)
        for i in range(2):
            for k in range(512):
                est[i][k] = word32(h[2 * i][k]) | (word32(h[2 * i + 1][k]) << 32)
        exp["blocks"].append({
            "phi": [p & 0xFFFF for p in phi],
            "slope": [p & 0xFFFF for p in slope],
            "shift": list(shift),
            "cfo": list(cfo),
            "corr": [c & 0x3FFF for c in corr],
            "ratio": [(r + comb.signed32(c)) & MASK32 for r, c in zip(exp["best_ratio"], corr)],
            "words": words,
            "noise": noise,
            "est": est_dump(est),
        })
    return exp


def agree(exp, model_rx):
    # the case arithmetic must be the refined receiver's own
    packet = model_rx.packets[0]
    blocks = exp["blocks"]
    problems = []
    if exp["best_idx"] != packet["best"]:
        problems.append("best candidates %s against %s" % (exp["best_idx"], packet["best"]))
    for b, block in enumerate(blocks):
        if block["phi"] != [p & 0xFFFF for p in packet["phi"][b]]:
            problems.append("block %d phi" % b)
        if block["slope"] != [p & 0xFFFF for p in packet["slope"][b]]:
            problems.append("block %d slope" % b)
        if block["cfo"] != [c & MASK32 for c in packet["cfo"][b]]:
            problems.append("block %d cfo" % b)
        if block["words"] != model_rx.blocks[b]:
            problems.append("block %d words" % b)
        if b + 1 < len(blocks) and block["ratio"] != packet["ratios"][b + 1]:
            problems.append("block %d ratio" % b)
    if problems:
        raise RuntimeError("case model and receiver differ: " + ", ".join(problems))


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
        elif key in ("best_idx", "best_ratio", "best_step", "best_sel", "best_shift", "init_shift"):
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
        elif key in ("cfo", "slope", "corr", "shift"):
            block[key] = [int(x, 16) for x in f[1:5]]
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
    for key in ("best_idx", "best_ratio", "best_step", "best_sel", "best_shift", "noise_first"):
        same(key, got.get(key), exp[key])
    same("band shift at the initial estimate", got.get("init_shift"), exp["best_shift"])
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
        same("block %d slope" % b, g.get("slope"), x["slope"])
        same("block %d band shift" % b, g.get("shift"), x["shift"])
        same("block %d cfo" % b, g.get("cfo"), x["cfo"])
        same("block %d corr" % b, g.get("corr"), x["corr"])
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
    # powers of two at every normalization step and band shift, both signs, plus random values
    rng = random.Random(seed)
    edges = [0, 1, -1]
    for k in range(13, 40):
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
            f.write("%04x:%02x\n" % (comb.angle16(a, b) & 0xFFFF, comb.normalize_shift(max(abs(a), abs(b)))))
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
