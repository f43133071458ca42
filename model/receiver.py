# ----------------------------------------------------------------------
# receiver.py  Packet-level receiver built from the model units
# ----------------------------------------------------------------------
import numpy as np

from comb import (MASK32, RATIO_GAIN, SLOPE_BAND, candidate_params, candidate_ratio, cfo_update, correlate_pilots,
                  correlate_slope, angle16, block_start, init_estimate, mrc_block, noise_first,
                  normalize_shift, pilot_pass, ratio_update, signed32)
from lane import lane_pass

ELEMENTS = 4


def settings_word(count_m1=15, carrier_ratio=2048, llr_gain=16, forget_shift=2, data_blocks=4):
    return ((count_m1 & 0xF) | (carrier_ratio & 0x1FFF) << 4 | (llr_gain & 0xFF) << 17
            | (forget_shift & 7) << 25 | (data_blocks & 0xFF) << 32)


def decode_settings(word):
    blocks = (word >> 32) & 0xFF
    return {
        "count_m1": word & 0xF,
        "carrier_ratio": (word >> 4) & 0x1FFF,
        "llr_gain": (word >> 17) & 0xFF,
        "forget_shift": (word >> 25) & 7,
        "data_blocks": blocks if blocks else 256,
    }


class Receiver:
    # refine = True adds the per-element pilot phase slope and ratio refinement
    def __init__(self, settings=settings_word(), refine=False, band=SLOPE_BAND, gain=RATIO_GAIN):
        self.pending = settings
        self.refine = refine
        self.band = band
        self.gain = gain
        self.window = np.zeros((ELEMENTS, 1024, 2), dtype=np.int64)
        self.wr_idx = [0] * ELEMENTS
        self.count = [0] * ELEMENTS
        self.packet = None
        self.words = []
        self.blocks = []
        self.packets = []
        self.sop_abort = False

    def update(self, settings):
        self.pending = settings

    def feed(self, element, i, q, sop=False):
        if sop and element == 0:
            self._start_packet()
        self.window[element, self.wr_idx[element]] = (i, q)
        self.wr_idx[element] = (self.wr_idx[element] + 1) & 1023
        self.count[element] += 1
        if self.packet is not None and element == ELEMENTS - 1:
            self._advance()

    def feed_words(self, samples, sop_lines=()):
        # samples (elements, length, 2) in sample order, sop at the listed lines
        sops = set(sop_lines)
        for n in range(samples.shape[1]):
            for e in range(ELEMENTS):
                self.feed(e, int(samples[e, n, 0]), int(samples[e, n, 1]), n in sops and e == 0)

    # Packet start and sequencing

    def _start_packet(self):
        if self.packet is not None:
            self.sop_abort = True
            self.packet["aborted"] = True
        settings = decode_settings(self.pending)
        s0 = self.wr_idx[0]
        for e in range(ELEMENTS):
            self.wr_idx[e] = s0
            self.count[e] = self.count[0]
        self.packet = {
            "settings": settings, "s0": s0, "base": self.count[0], "step": 0,
            "best": [0] * ELEMENTS, "energy": [[] for _ in range(ELEMENTS)], "aborted": False,
            "cfo": [], "phi": [], "noise": [], "blocks": 0,
        }
        self.packets.append(self.packet)

    def _needed(self, offset, ratio):
        # samples after s0 that a pass starting at offset must find written
        return ((offset + 511 * ratio) >> 22) + 3

    def _ready(self, need):
        packet = self.packet
        return all(self.count[e] - packet["base"] >= need for e in range(ELEMENTS))

    def _advance(self):
        packet = self.packet
        settings = packet["settings"]
        candidates = settings["count_m1"] + 1
        while self.packet is not None:
            step = packet["step"]
            if step < candidates:
                ratio = candidate_ratio(settings["count_m1"], step)
                if not self._ready(self._needed(123 * ratio, ratio)):
                    return
                self._candidate(step)
                if step == candidates - 1:
                    self._init()
            else:
                block = step - candidates + 1
                if self.refine:
                    ratios = self._block_ratios()
                    offsets = self._block_offsets(block, ratios)
                else:
                    ratios = packet["ratio"]
                    offsets = [766 * r + 643 * r * (block - 1) for r in ratios]
                if not all(self._ready(self._needed(o, r)) for o, r in zip(offsets, ratios)):
                    return
                self._data_block(block)
                if block == settings["data_blocks"]:
                    self.packet = None
            packet["step"] += 1

    # Search

    def _candidate(self, c):
        packet = self.packet
        settings = packet["settings"]
        if c == 0:
            packet["est"] = [np.zeros((512, 2), dtype=np.int64) for _ in range(ELEMENTS)]
            packet["sel"] = [0] * ELEMENTS
            packet["best_energy"] = [0] * ELEMENTS
            packet["best_noise"] = [0] * ELEMENTS
            packet["ratio"] = [0] * ELEMENTS
            packet["cstep"] = [0] * ELEMENTS
        for e in range(ELEMENTS):
            pos, th, ratio, step = candidate_params(settings["count_m1"], settings["carrier_ratio"],
                                                   packet["s0"], c)
            spectrum, _, _ = lane_pass(self.window[e], pos, ratio, th, step)
            energy, noise, l_list = pilot_pass(spectrum)
            packet["energy"][e].append(energy)
            slot = 0 if c == 0 else 1 - packet["sel"][e]
            packet["est"][e][np.arange(128) * 4 + 1 + 2 * slot] = l_list
            if c == 0 or energy > packet["best_energy"][e]:
                packet["best"][e] = c
                packet["best_energy"][e] = energy
                packet["best_noise"][e] = noise
                packet["sel"][e] = slot
                packet["ratio"][e] = ratio
                packet["cstep"][e] = step

    def _init(self):
        packet = self.packet
        packet["noise_next"] = noise_first(packet["best_noise"])
        packet["noise"].append(packet["noise_next"])
        packet["h"] = []
        for e in range(ELEMENTS):
            l_list = packet["est"][e][np.arange(128) * 4 + 1 + 2 * packet["sel"][e]]
            packet["h"].append(init_estimate(l_list))
        packet["cfo_word"] = [0] * ELEMENTS
        packet["pos_end"] = [0] * ELEMENTS
        packet["th_end"] = [0] * ELEMENTS
        if self.refine:
            packet["ratio_word"] = [0] * ELEMENTS
            packet["shift"] = [normalize_shift(v, self.band) for v in packet["best_energy"]]
            packet["slope"] = []
            packet["ratios"] = []
            packet["starts"] = []

    def _block_ratios(self):
        packet = self.packet
        return [(r + packet["ratio_word"][e]) & MASK32 for e, r in enumerate(packet["ratio"])]

    def _block_offsets(self, block, ratios):
        # unwrapped start position after s0; the previous pass ran 512 outputs at its own ratio
        packet = self.packet
        offsets = []
        for e, r in enumerate(ratios):
            if block == 1:
                offsets.append(766 * r)
            else:
                offsets.append(packet["starts"][-1][e] + 512 * packet["ratios"][-1][e] + 131 * r)
        return offsets

    # Data block

    def _data_block(self, block):
        if self.refine:
            self._refined_block(block)
            return
        packet = self.packet
        settings = packet["settings"]
        first = block == 1
        spectra = []
        phis = []
        for e in range(ELEMENTS):
            step = (packet["cstep"][e] + packet["cfo_word"][e]) & MASK32
            pos, th = block_start(packet["s0"], packet["ratio"][e], step, first,
                                  packet["pos_end"][e], packet["th_end"][e])
            spectrum, packet["pos_end"][e], packet["th_end"][e] = lane_pass(
                self.window[e], pos, packet["ratio"][e], th, step)
            spectra.append(spectrum)

        for e in range(ELEMENTS):
            c0r, c0i = correlate_pilots(spectra[e], packet["h"][e])
            phi = angle16(c0r, c0i)
            phis.append(phi)
            packet["cfo_word"][e] = cfo_update(packet["cfo_word"][e], phi, first)

        words, packet["h"], packet["noise_next"] = mrc_block(
            spectra, packet["h"], phis, settings["llr_gain"], settings["forget_shift"], packet["noise_next"])
        packet["phi"].append(phis)
        packet["cfo"].append([signed32(w) for w in packet["cfo_word"]])
        packet["noise"].append(packet["noise_next"])
        packet["blocks"] = block
        self.words.extend(words)
        self.blocks.append(words)

    def _refined_block(self, block):
        # as _data_block, with the ratio corrected from the slope and the estimate de-sloped
        packet = self.packet
        settings = packet["settings"]
        first = block == 1
        ratios = self._block_ratios()
        offsets = self._block_offsets(block, ratios)
        spectra = []
        for e in range(ELEMENTS):
            step = (packet["cstep"][e] + packet["cfo_word"][e]) & MASK32
            pos, th = block_start(packet["s0"], ratios[e], step, first, packet["pos_end"][e], packet["th_end"][e])
            spectrum, packet["pos_end"][e], packet["th_end"][e] = lane_pass(self.window[e], pos, ratios[e], th, step)
            spectra.append(spectrum)

        phis = []
        slopes = []
        for e in range(ELEMENTS):
            c0r, c0i = correlate_pilots(spectra[e], packet["h"][e])
            c1r, c1i = correlate_slope(spectra[e], packet["h"][e], packet["shift"][e], self.band)
            phi = angle16(c0r, c0i)
            slope = angle16(c1r, c1i)
            phis.append(phi)
            slopes.append(slope)
            packet["shift"][e] = normalize_shift(max(abs(c0r), abs(c0i)), self.band)
            packet["cfo_word"][e] = cfo_update(packet["cfo_word"][e], phi, first)
            packet["ratio_word"][e] = ratio_update(packet["ratio_word"][e], slope, first, self.band, self.gain)

        words, packet["h"], packet["noise_next"] = mrc_block(
            spectra, packet["h"], phis, settings["llr_gain"], settings["forget_shift"], packet["noise_next"],
            slopes, self.band)
        packet["phi"].append(phis)
        packet["slope"].append(slopes)
        packet["ratios"].append(ratios)
        packet["starts"].append(offsets)
        packet["cfo"].append([signed32(w) for w in packet["cfo_word"]])
        packet["noise"].append(packet["noise_next"])
        packet["blocks"] = block
        self.words.extend(words)
        self.blocks.append(words)


def cfo_hz(cfo_word, fs=96000.0):
    # per-sample step word (2^32 per cycle) in Hz
    return signed32(cfo_word) * fs / 2 ** 32


def llr_values(words):
    # (llr_i, llr_q) pairs as signed integers
    out = []
    for w in words:
        i = (w >> 8) & 0xFF
        q = w & 0xFF
        out.append((i - 256 if i & 0x80 else i, q - 256 if q & 0x80 else q))
    return out
