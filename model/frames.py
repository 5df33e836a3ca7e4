"""DVB-S2X pilot-on frame generator for the detector's tests."""

import functools
from dataclasses import dataclass

import numpy as np

# Standard constants, kept apart from the detector model on purpose
SOF_BITS = 0x18D2E82
HEADER_SCRAMBLING = 0x719D83C953422DFA
PLS_ROWS = (0x90AC2DDD, 0x55555555, 0x33333333, 0x0F0F0F0F,
            0x00FF00FF, 0x0000FFFF, 0xFFFFFFFF)
SCRAMBLER_PERIOD = 262143

HEADER_LENGTH = 90
SLOT_LENGTH = 90
PILOT_LENGTH = 36
SLOTS_PER_PILOT = 16

# Amplitude of a unit-power symbol, 64 per component for QPSK
AMPLITUDE = 64 * np.sqrt(2)

# PLS code: name, modulation, slots
MODCODS = {
    17: ("QPSK 1/2", "qpsk", 360),
    19: ("QPSK 1/2 short", "qpsk", 90),
    23: ("QPSK 3/5 short", "qpsk", 90),
    31: ("QPSK 3/4 short", "qpsk", 90),
    49: ("8PSK 3/5", "8psk", 240),
    73: ("16APSK 2/3", "16apsk", 180),
    97: ("32APSK 3/4", "32apsk", 144),
    133: ("QPSK 13/45", "qpsk", 360),
}
# Codes not listed go out as QPSK normal frames
OTHER_MODCOD = ("other", "qpsk", 360)

# DVB-S2X turns the PLS symbols of codes 128 to 255 by +90 degrees against the SOF
TURNED_CODES = 128


# Constellations at unit mean power
def _rings(radii_and_points):
    points = []
    for radius, count, phase in radii_and_points:
        angles = phase + 2 * np.pi * np.arange(count) / count
        points.append(radius * np.exp(1j * angles))
    points = np.concatenate(points)
    return points / np.sqrt(np.mean(np.abs(points) ** 2))


CONSTELLATIONS = {
    "qpsk": _rings([(1.0, 4, np.pi / 4)]),
    "8psk": _rings([(1.0, 8, 0.0)]),
    "16apsk": _rings([(1.0, 4, np.pi / 4), (3.15, 12, np.pi / 12)]),
    "32apsk": _rings([(1.0, 4, np.pi / 4), (2.84, 12, np.pi / 12),
                      (5.27, 16, 0.0)]),
}


# PL scrambler
@functools.lru_cache(maxsize=None)
def _gold_sequences():
    length = SCRAMBLER_PERIOD + 18
    x = bytearray(length)
    y = bytearray(length)
    x[0] = 1
    for i in range(18):
        y[i] = 1
    for i in range(length - 18):
        x[i + 18] = x[i + 7] ^ x[i]
        y[i + 18] = y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i]
    x = np.frombuffer(bytes(x[:SCRAMBLER_PERIOD]), dtype=np.uint8)
    y = np.frombuffer(bytes(y[:SCRAMBLER_PERIOD]), dtype=np.uint8)
    return x, y


def pl_scrambler(n, count):
    """R_n(i) for i = 0 to count - 1."""
    x, y = _gold_sequences()
    i = np.arange(count)
    z1 = x[(i + n) % SCRAMBLER_PERIOD] ^ y[i % SCRAMBLER_PERIOD]
    shifted = (i + 131072) % SCRAMBLER_PERIOD
    z2 = x[(shifted + n) % SCRAMBLER_PERIOD] ^ y[shifted]
    return 2 * z2.astype(np.int64) + z1


# PL header
def pls_bits(code):
    """The 64 scrambled PLS bits, in the order they are sent."""
    p = [(code >> k) & 1 for k in range(8)]
    word = 0
    for row, bit in zip(PLS_ROWS, (p[7], p[6], p[5], p[4], p[3], p[2], p[1])):
        if bit:
            word ^= row
    bits = []
    for i in range(32):
        g = (word >> (31 - i)) & 1
        bits += [g, g ^ p[0]]
    return [bit ^ ((HEADER_SCRAMBLING >> (63 - m)) & 1) for m, bit in enumerate(bits)]


def pi2_bpsk(bits):
    """pi/2-BPSK of EN 302 307-1, symbol 0 being the first of the header."""
    symbols = []
    for k, bit in enumerate(bits):
        sign = 1 - 2 * bit
        base = (1 + 1j) if k % 2 == 0 else (-1 + 1j)
        symbols.append(sign * base / np.sqrt(2))
    return np.array(symbols)


def header_symbols(code, sof=SOF_BITS, turned=True):
    """SOF and PLS symbols. turned=False sends every code as DVB-S2 does."""
    sof_bits = [(sof >> (25 - k)) & 1 for k in range(26)]
    symbols = pi2_bpsk(sof_bits + pls_bits(code))
    if turned and code >= TURNED_CODES:
        symbols[26:] *= 1j
    return symbols


# Frames
@dataclass
class Frame:
    code: int
    n: int
    symbols: np.ndarray
    header: np.ndarray
    pilots: np.ndarray

    @property
    def known(self):
        return self.header | self.pilots

    @property
    def sof_and_pilots(self):
        mask = self.pilots.copy()
        mask[:26] = True
        return mask


def frame_length(slots):
    return HEADER_LENGTH + SLOT_LENGTH * slots + PILOT_LENGTH * ((slots - 1) // SLOTS_PER_PILOT)


def make_frame(code, rng, n=0, length=None, turned=True):
    """One frame of unit-power symbols, cut to length if given."""
    _, modulation, slots = MODCODS.get(code, OTHER_MODCOD)
    total = frame_length(slots)

    pilot = np.zeros(total, dtype=bool)
    for block in range(1, (slots - 1) // SLOTS_PER_PILOT + 1):
        start = HEADER_LENGTH + 1440 * block + PILOT_LENGTH * (block - 1)
        pilot[start:start + PILOT_LENGTH] = True
    header = np.zeros(total, dtype=bool)
    header[:HEADER_LENGTH] = True

    points = CONSTELLATIONS[modulation]
    symbols = points[rng.integers(0, len(points), total)]
    symbols[pilot] = (1 + 1j) / np.sqrt(2)
    rotation = pl_scrambler(n, total - HEADER_LENGTH)
    symbols[HEADER_LENGTH:] *= 1j ** rotation
    symbols[:HEADER_LENGTH] = header_symbols(code, turned=turned)

    if length is not None:
        symbols, header, pilot = symbols[:length], header[:length], pilot[:length]
    return Frame(code, n, symbols, header, pilot)


# Channel
def carrier(symbols, frequency, phase):
    """Turn symbols by a carrier of frequency cycles per symbol, phase at symbol 0."""
    k = np.arange(len(symbols))
    return symbols * np.exp(1j * (2 * np.pi * frequency * k + phase))


def add_noise(samples, esn0_db, rng):
    """Complex Gaussian noise at Es/N0 against a unit-power symbol."""
    sigma = np.sqrt(0.5 * 10 ** (-esn0_db / 10))
    return samples + sigma * (rng.standard_normal(len(samples))
                              + 1j * rng.standard_normal(len(samples)))


def quantize(samples, amplitude=AMPLITUDE):
    """8-bit I and Q, rounded and saturated."""
    scaled = samples * amplitude
    i = np.clip(np.floor(scaled.real + 0.5), -128, 127).astype(np.int64)
    q = np.clip(np.floor(scaled.imag + 0.5), -128, 127).astype(np.int64)
    return i, q


def background(length, rng):
    """Random QPSK payload, as the tail of a frame before the ones placed."""
    points = CONSTELLATIONS["qpsk"]
    return points[rng.integers(0, 4, length)]


def compose(length, placements, rng, esn0_db=None):
    """Build a stream of 8-bit symbols from placed frames.

    Each placement is a dict with the frame, its start, its frequency and
    phase, an optional gain, and a part: "all" writes the whole frame,
    "known" writes only its header and pilots over what is there, "pls"
    writes only its 64 PLS symbols, and "add" adds its SOF and pilots onto
    the stream.
    """
    samples = background(length, rng)
    for place in placements:
        frame = place["frame"]
        turned = carrier(frame.symbols, place.get("frequency", 0.0),
                         place.get("phase", 0.0)) * place.get("gain", 1.0)
        part = place.get("part", "all")
        if part == "all":
            mask = np.ones(len(turned), dtype=bool)
        elif part == "known":
            mask = frame.known
        elif part == "pls":
            mask = np.zeros(len(turned), dtype=bool)
            mask[26:90] = True
        else:
            mask = frame.sof_and_pilots
        positions = place["start"] + np.flatnonzero(mask)
        inside = positions < length
        values = turned[mask][inside]
        if part == "add":
            samples[positions[inside]] += values
        else:
            samples[positions[inside]] = values
    if esn0_db is not None:
        samples = add_noise(samples, esn0_db, rng)
    return quantize(samples)
