# ----------------------------------------------------------------------
# gen_vectors.py  Lane unit test vectors from the reference model
# ----------------------------------------------------------------------
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from fixed import sincos9  # noqa: E402
from lane import lane_pass  # noqa: E402

MASK32 = 0xFFFFFFFF
ONE = 0x0040_0000


def word(pair):
    return ((pair[0] & 0xFFFF) << 16) | (pair[1] & 0xFFFF)


def window_samples(rng, style):
    if style == "full":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(1024)]
    if style == "small":
        return [(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for _ in range(1024)]
    tones = [(rng.uniform(3000, 9000), rng.uniform(0, 2 * math.pi), rng.randint(0, 511)) for _ in range(3)]
    samples = []
    for n in range(1024):
        re = rng.gauss(0, 300)
        im = rng.gauss(0, 300)
        for amplitude, offset, bin_index in tones:
            angle = 2 * math.pi * bin_index * n / 512 + offset
            re += amplitude * math.cos(angle)
            im += amplitude * math.sin(angle)
        samples.append((max(-32768, min(32767, int(re))), max(-32768, min(32767, int(im)))))
    return samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--passes", type=int, default=10)
    parser.add_argument("--lo", type=int, default=0)
    parser.add_argument("--hi", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    elements = range(args.lo, args.hi + 1)
    previous = None

    with open(args.out, "w") as out:
        out.write("// written by tests/unit/lane/gen_vectors.py\n")
        out.write("%x\n" % args.passes)
        for index in range(args.passes):
            if index == 0 or previous is None:
                mode = 0
            else:
                mode = rng.choice([0, 1, 1, 2])
            slot = rng.randint(0, 1)
            write_rate = rng.choice([1000, 200, 30, 5])
            raw_refuse = rng.choice([0, 100, 300])
            spec_refuse = rng.choice([0, 0, 20, 250])
            # First pass runs with every sample written and no refusal, for the cycle figures
            clean = index == 0
            if clean:
                write_rate = raw_refuse = spec_refuse = 0
            abort_cycle = rng.randint(1, 25000) if mode == 2 else 0
            out.write("%x %x %x %x %x %x\n" % (mode, slot, write_rate, raw_refuse, spec_refuse, abort_cycle))
            current = {}
            for e in elements:
                ratio = int(ONE * (1 + rng.uniform(-0.01, 0.01))) if rng.random() < 0.9 else ONE
                if rng.random() < 0.5:
                    step = rng.getrandbits(32)
                else:
                    step = rng.randint(-(1 << 24), 1 << 24) & MASK32
                if mode == 1:
                    pos = (previous[e][0] + 131 * ratio) & MASK32
                    th = (previous[e][1] + 131 * step) & MASK32
                    pos_load = rng.getrandbits(32)
                    phase_load = rng.getrandbits(32)
                else:
                    pos = rng.getrandbits(32)
                    th = rng.getrandbits(32)
                    pos_load = pos
                    phase_load = th
                keep = ((pos >> 22) - 1) & 1023
                first_written = 1000 if clean else rng.choice([0, 3, 100, 600, 1000])
                window = window_samples(rng, rng.choice(["full", "small", "tone", "tone"]))
                garbage = [rng.getrandbits(32) for _ in range(1024)]
                spectrum, pos_end, th_end = lane_pass(window, pos, ratio, th, step)
                current[e] = (pos_end, th_end)
                keep_end = ((pos_end >> 22) - 1) & 1023
                out.write("%x %x %x %x %x %x %x\n" % (pos_load, phase_load, ratio, step, keep, first_written, keep_end))
                out.write(" ".join("%x" % word(s) for s in window) + "\n")
                out.write(" ".join("%x" % g for g in garbage) + "\n")
                out.write(" ".join("%x" % word(s) for s in spectrum) + "\n")
            previous = None if mode == 2 else current

    # Table check for orx_sincos
    with open(os.path.join(os.path.dirname(args.out), "sincos.hex"), "w") as out:
        out.write("// written by tests/unit/lane/gen_vectors.py\n")
        for p in range(512):
            c, s = sincos9(p)
            out.write("%04x%04x\n" % (c & 0xFFFF, s & 0xFFFF))


if __name__ == "__main__":
    main()
