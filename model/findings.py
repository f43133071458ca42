#!/usr/bin/env python3
# ----------------------------------------------------------------------
# findings.py  Design review findings shown on the model
# ----------------------------------------------------------------------
import os
import sys
import time

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np  # noqa: E402

from channel import BLOCK, DATA_BINS, FREQUENCY, Channel, Packet, nearest_candidate, packet_span  # noqa: E402
from comb import RATIO_GAIN, RATIO_LOW, RATIO_ONE, SLOPE_BAND, SPACING, candidate_ratio  # noqa: E402
from gen_cases import matched_doppler  # noqa: E402
from receiver import Receiver, llr_values, settings_word  # noqa: E402

FS = 96000.0


def run(packet, channel, settings, samples=None, **options):
    length = samples or packet_span(packet, channel.doppler, 64)
    words = channel.receive_words(packet, length)
    receiver = Receiver(settings, **options)
    receiver.feed_words(words, [0])
    return receiver


def block_llrs(receiver, packet):
    blocks = len(receiver.blocks)
    llr = np.array(llr_values(receiver.words)).reshape(blocks, len(DATA_BINS), 2)
    errors = (llr < 0).astype(int) != packet.bits[:blocks]
    return llr, errors


def search_only(seed, doppler, carrier_ratio, preamble_data=False, count=16):
    packet = Packet(1, seed, preamble_data=preamble_data)
    channel = Channel(seed, doppler=doppler, snr_db=25.0)
    settings = settings_word(count_m1=count - 1, carrier_ratio=carrier_ratio, data_blocks=1)
    receiver = run(packet, channel, settings, samples=BLOCK + 20)
    return receiver.packets[0]


# ----------------------------------------------------------------------
# R1 carrier Doppler in the search candidates
# ----------------------------------------------------------------------
def finding_r1(seeds):
    doppler = 0.0043
    near, _ = nearest_candidate(doppler, 16)
    print("R1  Nearest candidate chosen, a = +0.43 %, fc/fs = 0.5 (48 kHz at 96 kHz), 16 candidates, SNR 25 dB")
    print(f"    nearest candidate {near}; {len(seeds)} seeds x 4 elements")
    print(f"    {'derotation':<22}{'nearest chosen':>16}{'chosen (all elements)':>28}")
    for label, carrier in (("with (ratio 2048)", 2048), ("without (ratio 0)", 0)):
        hits = 0
        chosen = []
        for seed in seeds:
            best = search_only(seed, doppler, carrier)["best"]
            hits += sum(b == near for b in best)
            chosen.extend(best)
        histogram = " ".join(f"{c}:{chosen.count(c)}" for c in sorted(set(chosen)))
        print(f"    {label:<22}{hits:>10} / {4 * len(seeds):<5}{histogram:>28}")
    print()


# ----------------------------------------------------------------------
# R2 pilot energy contrast across candidates
# ----------------------------------------------------------------------
def finding_r2(seeds):
    doppler = 0.0043
    near, _ = nearest_candidate(doppler, 16)
    print("R2  Pilot energy across 16 candidates, a = +0.43 %, with derotation, SNR 25 dB")
    print(f"    {'preamble':<16}{'E max / E min':>16}{'E max / E median':>20}{'nearest chosen':>18}")
    for label, data in (("pilots only", False), ("data-bearing", True)):
        ratios = []
        medians = []
        hits = 0
        for seed in seeds:
            packet = search_only(seed, doppler, 2048, preamble_data=data)
            for e in range(4):
                energy = np.array(packet["energy"][e], dtype=float)
                ratios.append(energy.max() / energy.min())
                medians.append(energy.max() / np.median(energy))
            hits += sum(b == near for b in packet["best"])
        print(f"    {label:<16}{min(ratios):>7.2f} to {max(ratios):<5.2f}{min(medians):>9.2f} to {max(medians):<6.2f}"
              f"{hits:>10} / {4 * len(seeds)}")
    print()


# ----------------------------------------------------------------------
# R3 residual CFO tracking
# ----------------------------------------------------------------------
def finding_r3(seeds, residuals):
    print("R3  Residual CFO, ratio 1.0 (one candidate), forget_shift 3 (lambda 0.875), ten blocks, SNR 30 dB")
    print("    CFO estimate in Hz (mean of elements and seeds) after block b; worst error over all elements")
    print(f"    {'residual':>9}{'b=1':>8}{'b=2':>8}{'b=4':>8}{'b=10':>8}{'worst b=10':>12}"
          f"{'within 2 Hz from b':>20}{'sign errors':>14}")
    for residual in residuals:
        estimates = []
        errors = 0
        bits = 0
        for seed in seeds:
            packet = Packet(10, 300 + seed)
            channel = Channel(seed, cfo_hz=residual, snr_db=30.0)
            receiver = run(packet, channel, settings_word(count_m1=0, llr_gain=1, forget_shift=3, data_blocks=10))
            estimates.append(np.array(receiver.packets[0]["cfo"]) * FS / 2 ** 32)
            _, wrong = block_llrs(receiver, packet)
            errors += int(wrong.sum())
            bits += wrong.size
        estimates = np.concatenate(estimates, axis=1)
        error = np.abs(estimates - residual).max(axis=1)
        settled = next((b + 1 for b in range(10) if (error[b:] <= 2.0).all()), None)
        mean = estimates.mean(axis=1)
        print(f"    {residual:>6.0f} Hz{mean[0]:>8.2f}{mean[1]:>8.2f}{mean[3]:>8.2f}{mean[9]:>8.2f}{error[9]:>12.2f}"
              f"{str(settled):>20}{errors:>8} / {bits}")
    print()


# ----------------------------------------------------------------------
# R5 LLR scale against level and SNR
# ----------------------------------------------------------------------
def finding_r5(seeds):
    print("R5  LLRs against level and SNR, one candidate, one block, llr_gain 1 (1/16), forget_shift 2")
    print(f"    {'SNR':>6}{'level':>8}{'saturated':>11}{'mean |LLR|':>12}{'bit errors':>13}")
    for snr in (10.0, 20.0):
        for level in (0.0, -20.0):
            saturated = []
            magnitude = []
            errors = 0
            bits = 0
            for seed in seeds:
                packet = Packet(1, 500 + seed)
                channel = Channel(seed, snr_db=snr, level_db=level)
                receiver = run(packet, channel, settings_word(count_m1=0, llr_gain=1, data_blocks=1))
                llr, wrong = block_llrs(receiver, packet)
                saturated.append(np.mean((llr == 127) | (llr == -128)))
                magnitude.append(np.abs(llr).mean())
                errors += int(wrong.sum())
                bits += wrong.size
            print(f"    {snr:>3.0f} dB{level:>5.0f} dB{100 * np.mean(saturated):>9.1f} %{np.mean(magnitude):>12.1f}"
                  f"{errors:>7} / {bits}")
    print()


# ----------------------------------------------------------------------
# Ratio never refined: Doppler halfway between candidates
# ----------------------------------------------------------------------
def ratio_not_refined(seeds, blocks=12):
    print(f"Ratio never refined: a = 0 with 16 candidates (ratio 1.0 halfway between 7 and 8, 0.067 % off), "
          f"{blocks} blocks, SNR 25 dB, forget_shift 2")
    print("    CFO error is the estimate less the residual that the chosen candidate leaves (about +-32 Hz)")
    print(f"    {'block':>6}{'bit errors':>14}{'edge |f|>=192':>15}{'centre |f|<64':>15}{'CFO error Hz':>15}")
    errors = np.zeros((blocks, 2), dtype=np.int64)
    total = np.zeros(blocks, dtype=np.int64)
    cfo_error = np.zeros(blocks)
    chosen = []
    frequency = np.abs(FREQUENCY[DATA_BINS])
    for seed in seeds:
        packet = Packet(blocks, 700 + seed)
        channel = Channel(seed, snr_db=25.0)
        receiver = run(packet, channel, settings_word(count_m1=15, llr_gain=1, data_blocks=blocks))
        _, wrong = block_llrs(receiver, packet)
        per_bin = wrong.sum(axis=2)
        total += per_bin.sum(axis=1)
        errors[:, 0] += per_bin[:, frequency >= 192].sum(axis=1)
        errors[:, 1] += per_bin[:, frequency < 64].sum(axis=1)
        result = receiver.packets[0]
        residual = np.array([-0.5 * (1 - candidate_ratio(15, c) / 2 ** 22) * FS for c in result["best"]])
        estimate = np.array(result["cfo"]) * FS / 2 ** 32
        cfo_error = np.maximum(cfo_error, np.abs(estimate - residual).max(axis=1))
        chosen.extend(result["best"])
    bits = 768 * len(seeds)
    for b in range(blocks):
        print(f"    {b + 1:>6}{total[b]:>8} / {bits}{errors[b, 0]:>15}{errors[b, 1]:>15}{cfo_error[b]:>15.1f}")
    print(f"    candidates chosen {sorted(set(chosen))} (worst CFO error over elements and seeds)")
    print()


# ----------------------------------------------------------------------
# Cubic resampler near fs/2
# ----------------------------------------------------------------------
def resampler_edge(seeds):
    print("Resampler near fs/2: Doppler matched exactly to a candidate, no CFO, SNR 30 dB, two blocks")
    print(f"    {'ratio':>10}{'errors |f|<192':>17}{'errors |f|>=192':>18}")
    frequency = np.abs(FREQUENCY[DATA_BINS])
    for count, c in ((1, 0), (16, 4), (2, 1)):
        doppler = 0.0 if count == 1 else matched_doppler(count - 1, c)
        inner = outer = 0
        for seed in seeds:
            packet = Packet(2, 800 + seed)
            channel = Channel(seed, doppler=doppler, snr_db=30.0)
            receiver = run(packet, channel, settings_word(count_m1=count - 1, llr_gain=1, data_blocks=2))
            _, wrong = block_llrs(receiver, packet)
            per_bin = wrong.sum(axis=(0, 2))
            inner += int(per_bin[frequency < 192].sum())
            outer += int(per_bin[frequency >= 192].sum())
        ratio = 1 / (1 + doppler)
        print(f"    {ratio:>10.5f}{inner:>17}{outer:>18}   (of {768 * 2 * len(seeds)} bits)")
    print()


# ----------------------------------------------------------------------
# Ratio refinement from the pilot phase slope
# ----------------------------------------------------------------------
def refined_run(blocks, seed, data_seed, doppler, count=16, refine=True, snr=25.0, level=0.0, cfo=0.0,
                forget=2, band=SLOPE_BAND, gain=RATIO_GAIN):
    # per block: bit errors, worst CFO error (Hz), worst ratio error (Q10.22 LSB), worst window slip (samples)
    packet = Packet(blocks, data_seed)
    channel = Channel(seed, doppler=doppler, snr_db=snr, level_db=level, cfo_hz=cfo)
    settings = settings_word(count_m1=count - 1, llr_gain=1, forget_shift=forget, data_blocks=blocks)
    receiver = run(packet, channel, settings, refine=refine, band=band, gain=gain)
    _, wrong = block_llrs(receiver, packet)
    result = receiver.packets[0]
    true_ratio = RATIO_ONE / (1 + doppler)
    residual = np.array([0.5 * FS * (candidate_ratio(count - 1, c) - true_ratio) / RATIO_ONE + cfo
                         for c in result["best"]])
    cfo_error = np.abs(np.array(result["cfo"]) * FS / 2 ** 32 - residual).max(axis=1)
    ideal = (643 * np.arange(1, blocks + 1) + 123) * true_ratio
    if refine:
        ratios = np.array(result["ratios"], dtype=float)
        starts = np.array(result["starts"], dtype=float)
    else:
        ratios = np.tile(np.array(result["ratio"], dtype=float), (blocks, 1))
        starts = (643 * np.arange(1, blocks + 1)[:, None] + 123) * ratios
    ratio_error = np.abs(ratios - true_ratio).max(axis=1)
    slip = np.abs(starts - ideal[:, None]).max(axis=1) / RATIO_ONE
    return wrong.sum(axis=(1, 2)), cfo_error, ratio_error, slip


def refined_collect(seeds, blocks, doppler, data_base=700, per_seed=None, **options):
    errors = np.zeros(blocks, dtype=np.int64)
    cfo = np.zeros(blocks)
    ratio = np.zeros(blocks)
    slip = np.zeros(blocks)
    for seed in seeds:
        e, c, r, s = refined_run(blocks, seed, data_base + seed, doppler, **options)
        errors += e
        cfo = np.maximum(cfo, c)
        ratio = np.maximum(ratio, r)
        slip = np.maximum(slip, s)
        if per_seed is not None:
            per_seed.append(e)
    return errors, cfo, ratio, slip


def refine_halfway(seeds, blocks=12):
    print(f"Ratio refinement, Doppler halfway: a = 0 with 16 candidates (ratio 1.0 between 7 and 8), {blocks} blocks, "
          f"SNR 25 dB, forget_shift 2")
    print(f"    band {SLOPE_BAND} pilots, loop gain 2^-{RATIO_GAIN}; {len(seeds)} seeds x 768 bits per block; "
          "ratio error in Q10.22 LSB (2^-22), |slip| = window start less ideal, samples, worst element")
    print(f"    {'block':>6}{'errors off':>12}{'errors on':>11}{'CFO err off':>13}{'CFO err on':>12}"
          f"{'ratio err off':>15}{'ratio err on':>14}{'|slip| off':>12}{'|slip| on':>11}")
    off = refined_collect(seeds, blocks, 0.0, refine=False)
    on = refined_collect(seeds, blocks, 0.0, refine=True)
    for b in range(blocks):
        print(f"    {b + 1:>6}{off[0][b]:>12}{on[0][b]:>11}{off[1][b]:>13.1f}{on[1][b]:>12.1f}"
              f"{off[2][b]:>15.0f}{on[2][b]:>14.0f}{off[3][b]:>12.2f}{on[3][b]:>11.2f}")
    print(f"    total {int(off[0].sum())} / {int(on[0].sum())} of {768 * len(seeds) * blocks} bits (off / on)")
    print()


def refine_cases(seeds, blocks=12):
    print(f"Ratio refinement against the unrefined receiver, {blocks} blocks ({768 * len(seeds) * blocks} bits per "
          f"row), {len(seeds)} seeds, 16 candidates unless noted")
    print("    CFO error at the last block, ratio error worst over the second half of the packet")
    print(f"    {'case':<40}{'errors off':>11}{'errors on':>10}{'CFO err off':>13}{'CFO err on':>12}"
          f"{'ratio err on':>14}{'|slip| on':>11}")
    halfway_three = RATIO_ONE / (RATIO_LOW + 3.5 * SPACING[15]) - 1
    cases = [
        ("one candidate, a = 0, CFO 20 Hz, f = 3", 0.0, dict(count=1, cfo=20.0, forget=3, snr=30.0)),
        ("on candidate 7 (ratio 0.99933)", matched_doppler(15, 7), {}),
        ("on candidate 4 (ratio 0.99533)", matched_doppler(15, 4), {}),
        ("a = +0.43 % (0.039 % from candidate 4)", 0.0043, {}),
        ("halfway between 3 and 4 (a = +0.536 %)", halfway_three, {}),
        ("halfway, a = 0, SNR 10 dB", 0.0, dict(snr=10.0)),
        ("halfway, a = 0, level -20 dB", 0.0, dict(level=-20.0)),
        ("on candidate 7, level -20 dB", matched_doppler(15, 7), dict(level=-20.0)),
    ]
    for label, doppler, options in cases:
        off = refined_collect(seeds, blocks, doppler, refine=False, **options)
        on = refined_collect(seeds, blocks, doppler, refine=True, **options)
        half = blocks // 2
        print(f"    {label:<40}{int(off[0].sum()):>11}{int(on[0].sum()):>10}{off[1][-1]:>13.1f}{on[1][-1]:>12.1f}"
              f"{on[2][half:].max():>14.0f}{on[3].max():>11.2f}")
    print()


def refine_counts(seeds, blocks=12):
    print(f"Ratio refinement against the candidate count: a = 0 halfway between the two middle candidates, {blocks} "
          f"blocks ({768 * len(seeds) * blocks} bits per row), {len(seeds)} seeds, SNR 25 dB, forget_shift 2")
    print(f"    {'candidates':>10}{'errors off':>12}{'errors on':>11}{'ratio err on':>14}{'|slip| on':>11}")
    for count in (8, 10, 12, 16):
        off = refined_collect(seeds, blocks, 0.0, refine=False, count=count)
        on = refined_collect(seeds, blocks, 0.0, refine=True, count=count)
        half = blocks // 2
        print(f"    {count:>10}{int(off[0].sum()):>12}{int(on[0].sum()):>11}{on[2][half:].max():>14.0f}"
              f"{on[3].max():>11.2f}")
    print()


def refine_long(seeds, blocks=40, group=5):
    print(f"Ratio refinement, long packet: {blocks} blocks, a = 0 with 16 candidates (halfway), SNR 25 dB, "
          f"forget_shift 2, {len(seeds)} seeds")
    print(f"    bit errors per {group} blocks ({768 * len(seeds) * group} bits), worst ratio error and slip at the "
          "group's last block")
    print(f"    {'blocks':>8}{'errors off':>12}{'errors on':>11}{'ratio err on':>14}{'|slip| off':>12}"
          f"{'|slip| on':>11}{'CFO err on':>12}")
    off = refined_collect(seeds, blocks, 0.0, data_base=900, refine=False)
    per_seed = []
    on = refined_collect(seeds, blocks, 0.0, data_base=900, per_seed=per_seed, refine=True)
    for start in range(0, blocks, group):
        end = start + group
        print(f"    {start + 1:>3}-{end:<4}{int(off[0][start:end].sum()):>12}{int(on[0][start:end].sum()):>11}"
              f"{on[2][end - 1]:>14.0f}{off[3][end - 1]:>12.2f}{on[3][end - 1]:>11.2f}{on[1][end - 1]:>12.1f}")
    print(f"    total {int(off[0].sum())} / {int(on[0].sum())} of {768 * len(seeds) * blocks} bits (off / on)")
    print("    refined, errors per seed in blocks 1 / 2-" + str(blocks) + ": "
          + ", ".join(f"{int(e[0])} / {int(e[1:].sum())}" for e in per_seed))
    print()


def refine_variants(seeds, blocks=12):
    print(f"Ratio refinement variants: band size and loop gain, {blocks} blocks, SNR 25 dB, {len(seeds)} seeds "
          f"({768 * len(seeds)} bits per block)")
    print("    band 1 correlates neighbouring pilots; ratio error worst over the second half, Q10.22 LSB")
    print(f"    {'band':>6}{'gain':>7}{'halfway b1':>12}{'b2-' + str(blocks):>8}{'ratio err':>11}"
          f"{'cand. 7 b1':>12}{'b2-' + str(blocks):>8}{'ratio err':>11}")
    for band, gain in ((1, 1), (4, 1), (16, 1), (32, 1), (16, 0), (16, 2)):
        row = f"    {band:>6}{'2^-' + str(gain):>7}"
        for doppler in (0.0, matched_doppler(15, 7)):
            errors, _, ratio, _ = refined_collect(seeds, blocks, doppler, band=band, gain=gain)
            row += f"{int(errors[0]):>12}{int(errors[1:].sum()):>8}{ratio[blocks // 2:].max():>11.0f}"
        print(row)
    print()


def refine_doppler(seeds, blocks=6):
    print(f"Ratio refinement under Doppler: 16 candidates, {blocks} blocks, forget_shift 2, {len(seeds)} seeds; "
          "bit errors per block of 768, blocks 2 to " + str(blocks) + ", worst and mean over seeds")
    print(f"    {'a':>7}{'SNR':>7}{'block 1':>9}{'worst':>7}{'mean':>7}{'at |ks|>=224':>14}")
    outer = np.abs(FREQUENCY[DATA_BINS]) >= 224
    for snr in (25.0, 60.0):
        for doppler in (-0.009, -0.006, -0.003, -0.001, 0.0, 0.001, 0.003, 0.006, 0.009):
            first = []
            later = []
            edge = 0
            for seed in seeds:
                packet = Packet(blocks, 1000 + seed)
                channel = Channel(seed, doppler=doppler, snr_db=snr)
                settings = settings_word(count_m1=15, llr_gain=1, data_blocks=blocks)
                _, wrong = block_llrs(run(packet, channel, settings, refine=True), packet)
                per_bin = wrong.sum(axis=2)
                first.append(int(per_bin[0].sum()))
                later.extend(per_bin[1:].sum(axis=1).tolist())
                edge += int(per_bin[1:, outer].sum())
            share = edge / max(1, sum(later))
            print(f"    {100 * doppler:>+6.1f}%{snr:>4.0f} dB{max(first):>9}{max(later):>7}{np.mean(later):>7.1f}"
                  f"{100 * share:>13.0f}%")
    print()


def main():
    sections = {
        "r1": lambda: finding_r1(range(1, 11)),
        "r2": lambda: finding_r2(range(1, 6)),
        "r3": lambda: finding_r3(range(1, 3), (5.0, 10.0, 20.0, 30.0)),
        "r5": lambda: finding_r5(range(1, 4)),
        "ratio": lambda: ratio_not_refined(range(1, 4)),
        "edge": lambda: resampler_edge(range(1, 3)),
    }
    refined = {
        "halfway": lambda: refine_halfway(range(1, 4)),
        "cases": lambda: refine_cases(range(1, 4)),
        "long": lambda: refine_long(range(1, 4)),
        "counts": lambda: refine_counts(range(1, 4)),
        "variants": lambda: refine_variants(range(1, 4)),
        "doppler": lambda: refine_doppler(range(1, 4)),
    }
    arguments = sys.argv[1:]
    command = "python3 model/findings.py " + " ".join(arguments)

    # --refine selects the refinement sections, which never run by default
    if "--refine" in arguments:
        arguments = [a for a in arguments if a != "--refine"]
        sections = refined
    for option, mode in (("--record", "w"), ("--append", "a")):
        if option in arguments:
            target = arguments[arguments.index(option) + 1]
            arguments = [a for a in arguments if a not in (option, target)]
            sys.stdout = open(target, mode)
            print(("\n" if mode == "a" else "") + "// generated by model/findings.py: " + command + "\n")
    for name in arguments or list(sections):
        start = time.time()
        sections[name]()
        print(f"    ({name}: {time.time() - start:.0f} s)", file=sys.stderr)


if __name__ == "__main__":
    main()
