# ----------------------------------------------------------------------
# channel.py  OFDM transmitter and four-element acoustic channel
# ----------------------------------------------------------------------
import numpy as np

from fixed import PILOTS

N = 512
CP = 131
BLOCK = 643
FS = 96000.0
RMS = 5000.0
SCALE = RMS / 32.0
PILOT_BINS = np.arange(0, N, 4)
DATA_BINS = np.array([k for k in range(N) if k % 4], dtype=np.int64)
PILOT_VALUES = np.array([complex(p, q) for p, q in PILOTS])
FREQUENCY = np.where(np.arange(N) < 256, np.arange(N), np.arange(N) - N).astype(float)


class Packet:
    # preamble carries the pilots alone, then data blocks of QPSK and pilots
    def __init__(self, data_blocks, seed, preamble_data=False):
        rng = np.random.default_rng(seed)
        self.data_blocks = data_blocks
        self.bits = rng.integers(0, 2, size=(data_blocks, len(DATA_BINS), 2))
        self.symbols = np.zeros((data_blocks + 1, N), dtype=complex)
        self.symbols[:, PILOT_BINS] = PILOT_VALUES
        self.symbols[1:, DATA_BINS] = (1 - 2 * self.bits[:, :, 0]) + 1j * (1 - 2 * self.bits[:, :, 1])

        # data-bearing preamble, outside the interface specification
        if preamble_data:
            extra = rng.integers(0, 2, size=(len(DATA_BINS), 2))
            self.symbols[0, DATA_BINS] = (1 - 2 * extra[:, 0]) + 1j * (1 - 2 * extra[:, 1])

    @property
    def length(self):
        return BLOCK * (self.data_blocks + 1)

    def waveform(self, t):
        # each block's trigonometric polynomial evaluated at real times t (samples)
        t = np.asarray(t, dtype=float)
        out = np.zeros(t.shape, dtype=complex)
        block = np.floor(t / BLOCK).astype(np.int64)
        for b in np.unique(block):
            if b < 0 or b > self.data_blocks:
                continue
            sel = block == b
            u = t[sel] - BLOCK * b - CP
            out[sel] = SCALE * (np.exp(2j * np.pi * np.outer(u, FREQUENCY) / N) @ self.symbols[b])
        return out

    def transmit_words(self):
        # clipped 16-bit words of the transmitter, for reference
        x = self.waveform(np.arange(self.length))
        return quantize(x)


def quantize(x):
    return np.stack([np.clip(np.round(x.real), -32768, 32767),
                     np.clip(np.round(x.imag), -32768, 32767)], axis=-1).astype(np.int64)


class Channel:
    # per element: taps inside the CP, common Doppler a, carrier term, CFO, noise, level
    def __init__(self, seed, doppler=0.0, carrier_ratio=0.5, cfo_hz=0.0, snr_db=30.0, level_db=0.0,
                 taps=4, max_delay=12.0, elements=4):
        rng = np.random.default_rng(seed)
        self.seed = seed
        self.doppler = doppler
        self.carrier_ratio = carrier_ratio
        self.cfo_hz = cfo_hz
        self.snr_db = snr_db
        self.level_db = level_db
        self.elements = elements
        self.delays = []
        self.gains = []
        for _ in range(elements):
            # integer delays keep the response continuous across fs/2, where subcarriers 255 and 256 meet
            delay = np.sort(np.concatenate([[0], rng.choice(np.arange(1, int(max_delay) + 1), taps - 1,
                                                            replace=False)])).astype(float)
            power = np.exp(-delay / (max_delay / 2 + 1e-9))
            gain = np.sqrt(power / 2) * (rng.standard_normal(taps) + 1j * rng.standard_normal(taps))
            gain /= np.sqrt(np.sum(np.abs(gain) ** 2))
            self.delays.append(delay)
            self.gains.append(gain)
        self.noise_rng = np.random.default_rng(seed + 1_000_003)

    def describe(self):
        lines = [f"doppler a {self.doppler * 100:+.4f} %, fc/fs {self.carrier_ratio}, "
                 f"residual CFO {self.cfo_hz} Hz, SNR {self.snr_db} dB, level {self.level_db} dB, seed {self.seed}"]
        for e in range(self.elements):
            taps = ", ".join(f"{d:.0f}:{abs(g):.2f}" for d, g in zip(self.delays[e], self.gains[e]))
            lines.append(f"element {e} taps (delay samples:gain) {taps}")
        return lines

    def receive(self, packet, length):
        # complex samples (elements, length) at the receiver, before quantization
        n = np.arange(length, dtype=float)
        level = RMS * 10 ** (self.level_db / 20) / RMS
        sigma = RMS * 10 ** (self.level_db / 20) * 10 ** (-self.snr_db / 20)
        carrier = np.exp(2j * np.pi * (self.carrier_ratio * self.doppler + self.cfo_hz / FS) * n)
        out = np.zeros((self.elements, length), dtype=complex)
        for e in range(self.elements):
            for delay, gain in zip(self.delays[e], self.gains[e]):
                out[e] += gain * packet.waveform((1 + self.doppler) * n - delay)
            out[e] *= level * carrier
            noise = self.noise_rng.standard_normal((2, length))
            out[e] += sigma / np.sqrt(2) * (noise[0] + 1j * noise[1])
        return out

    def receive_words(self, packet, length):
        return quantize(self.receive(packet, length))


def packet_span(packet, doppler, guard):
    # received samples of one packet including its guard
    return int(np.ceil(packet.length / (1 + doppler))) + guard


def nearest_candidate(doppler, count):
    ratio = 1 / (1 + doppler)
    if count == 1:
        return 0, 1.0
    candidates = 0.99 + np.arange(count) * 0.02 / (count - 1)
    best = int(np.argmin(np.abs(candidates - ratio)))
    return best, candidates[best]
