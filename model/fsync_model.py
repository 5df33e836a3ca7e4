#!/usr/bin/env python3
"""Bit-accurate reference model of the Skarn-FSYNC frame synchronizer."""

import argparse
import functools
import math
from dataclasses import dataclass, field

import numpy as np

# Frame and line geometry
SOF = 0x18D2E82
SOF_LENGTH = 26
HEADER_LENGTH = 90
WINDOW_STARTS = (0, 1530, 3006, 4482, 5958)
WINDOW_LENGTHS = (26, 36, 36, 36, 36)
LAG_SPAN = 5994
OUTPUT_DELAY = 6121
CLOSE_DISTANCE = 120

# Configuration
RESET_CODE_INDEX = 0
RESET_THRESHOLD = 4000
RESET_UNTURNED = 0
SCRAMBLER_PERIOD = 262143
SCRAMBLER_HALF = 131072
PILOT_BLOCKS = 4
PILOT_LENGTH = 36

# Transform
TWIDDLES = {1: (946, 392), 2: (724, 724), 3: (392, 946), 6: (-724, 724), 9: (-946, -392)}

# Header decoder
PLS_SCRAMBLING = 0x719D83C953422DFA
G7 = 0x90AC2DDD
ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
RESIDUAL_SCALE = 5041
HYPOTHESES = ((0, 0), (0, 1), (1, 0), (1, 1))


# Word widths
RANGES = {}


def check_width(name, values, bits, signed=True):
    """Record the extremes of a signal and stop on an overflow of its width.

    Signals whose width the specification leaves open pass bits=None, and
    only their extremes are recorded.
    """
    values = np.asarray(values)
    if values.size == 0:
        return
    low, high = int(values.min()), int(values.max())
    seen = RANGES.get(name)
    if seen is None:
        RANGES[name] = [low, high, bits, signed]
    else:
        seen[0], seen[1] = min(seen[0], low), max(seen[1], high)
    if bits is None:
        return
    if signed:
        limit_low, limit_high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    else:
        limit_low, limit_high = 0, (1 << bits) - 1
    if low < limit_low or high > limit_high:
        raise OverflowError(f"{name} [{low}, {high}] exceeds {bits} bits")


# Configuration parser and pilot table
def x_step(state):
    feedback = (state ^ (state >> 7)) & 1
    return (state >> 1) | (feedback << 17)


def y_step(state):
    feedback = (state ^ (state >> 5) ^ (state >> 7) ^ (state >> 10)) & 1
    return (state >> 1) | (feedback << 17)


def advance(step, state, count):
    for _ in range(count):
        state = step(state)
    return state


def pilot_positions():
    """Scrambler index of every pilot symbol, block by block."""
    return [1440 * p + 36 * (p - 1) + k for p in range(1, PILOT_BLOCKS + 1)
            for k in range(PILOT_LENGTH)]


@functools.lru_cache(maxsize=None)
def pilot_rotations(n):
    """R_n of the four pilot blocks, as the generator fills the shadow table."""
    x_n = advance(x_step, 1, n % SCRAMBLER_PERIOD)
    x_far = advance(x_step, x_n, SCRAMBLER_HALF)
    y_near = 0x3FFFF
    y_far = advance(y_step, y_near, SCRAMBLER_HALF)

    wanted = set(pilot_positions())
    table = []
    for i in range(max(wanted) + 1):
        if i in wanted:
            z_near = (x_n ^ y_near) & 1
            z_far = (x_far ^ y_far) & 1
            table.append(2 * z_far + z_near)
        x_n, x_far = x_step(x_n), x_step(x_far)
        y_near, y_far = y_step(y_near), y_step(y_far)
    return tuple(table)


class ConfigParser:
    """Collects tagged words into packets."""

    def __init__(self):
        self.words = []

    def symbol(self):
        """An untagged beat. True when it discards a partial packet."""
        dropped = bool(self.words)
        self.words = []
        return dropped

    def word(self, value):
        """A tagged beat. Returns (n, threshold, pls_unturned) when a packet completes."""
        self.words.append(value & 0xFFFF)
        if len(self.words) < 4:
            return None
        w0, w1, w2, w3 = self.words
        self.words = []
        return ((w0 & 0x3) << 16) | w1, ((w2 & 0xF) << 16) | w3, (w0 >> 15) & 1


# Window rotations
def sof_rotations():
    bits = [(SOF >> (SOF_LENGTH - 1 - k)) & 1 for k in range(SOF_LENGTH)]
    return np.array([(2 * b + k % 2) % 4 for k, b in enumerate(bits)])


def header_rotations():
    """SOF symbols by their bits, PLS symbols by parity only."""
    pls = [k % 2 for k in range(SOF_LENGTH, HEADER_LENGTH)]
    return np.concatenate([sof_rotations(), np.array(pls)])


def window_rotations(n):
    pilots = np.array(pilot_rotations(n)).reshape(PILOT_BLOCKS, PILOT_LENGTH)
    return [sof_rotations()] + [pilots[p] for p in range(PILOT_BLOCKS)]


# Detector
def minus_j_power(i, q, a):
    """(I, Q) times (-j)^a, for a scalar or per-element a."""
    if np.isscalar(a):
        a %= 4
        return ((i, q), (q, -i), (-i, -q), (-q, i))[a]
    a = a % 4
    ui = np.select([a == 0, a == 1, a == 2], [i, q, -i], -q)
    uq = np.select([a == 0, a == 1, a == 2], [q, -i, -q], i)
    return ui, uq


def line_windows(sym_i, sym_q, lag_first, lag_count):
    """The five windows of each lag, as the delay line presents them."""
    lags = np.arange(lag_first, lag_first + lag_count)
    windows = []
    for start, length in zip(WINDOW_STARTS, WINDOW_LENGTHS):
        index = lags[:, None] + start + np.arange(length)
        windows.append((sym_i[index], sym_q[index]))
    return windows


def remove_rotation(i, q, a):
    ui, uq = minus_j_power(i, q, a)
    check_width("u", ui, 9)
    check_width("u", uq, 9)
    return ui, uq


def pair_sums(ui, uq):
    si = ui[:, 0::2] + ui[:, 1::2]
    sq = uq[:, 0::2] + uq[:, 1::2]
    check_width("pair sum", si, 10)
    check_width("pair sum", sq, 10)
    return si, sq


def fold(si, sq):
    """Transform input: SOF padded with zeros, pilots folded onto themselves."""
    count = si.shape[0]
    if si.shape[1] == 13:
        pad = np.zeros((count, 3), dtype=np.int64)
        xi, xq = np.hstack([si, pad]), np.hstack([sq, pad])
    else:
        xi, xq = si[:, :16].copy(), sq[:, :16].copy()
        xi[:, :2] += si[:, 16:18]
        xq[:, :2] += sq[:, 16:18]
    check_width("x", xi, 11)
    check_width("x", xq, 11)
    return xi, xq


def radix4_first(xi, xq):
    """Y(m2, b1), flattened at 4 m2 + b1."""
    yi = np.zeros_like(xi)
    yq = np.zeros_like(xq)
    for m2 in range(4):
        for b1 in range(4):
            for m1 in range(4):
                ti, tq = minus_j_power(xi[:, 4 * m1 + m2], xq[:, 4 * m1 + m2], m1 * b1)
                yi[:, 4 * m2 + b1] += ti
                yq[:, 4 * m2 + b1] += tq
    check_width("Y", yi, 13)
    check_width("Y", yq, 13)
    return yi, yq


def twiddle(yi, yq):
    zi = yi.copy()
    zq = yq.copy()
    for m2 in range(4):
        for b1 in range(4):
            e = m2 * b1
            k = 4 * m2 + b1
            if e == 4:
                zi[:, k], zq[:, k] = yq[:, k], -yi[:, k]
            elif e in TWIDDLES:
                c, s = TWIDDLES[e]
                zi[:, k] = (yi[:, k] * c + yq[:, k] * s) >> 10
                zq[:, k] = (yq[:, k] * c - yi[:, k] * s) >> 10
    check_width("Z", zi, None)
    check_width("Z", zq, None)
    return zi, zq


def radix4_second(zi, zq):
    """X(b1 + 4 b2)."""
    xi = np.zeros_like(zi)
    xq = np.zeros_like(zq)
    for b1 in range(4):
        for b2 in range(4):
            for m2 in range(4):
                ti, tq = minus_j_power(zi[:, 4 * m2 + b1], zq[:, 4 * m2 + b1], m2 * b2)
                xi[:, b1 + 4 * b2] += ti
                xq[:, b1 + 4 * b2] += tq
    check_width("X", xi, 15)
    check_width("X", xq, 15)
    return xi, xq


def transform(xi, xq):
    return radix4_second(*twiddle(*radix4_first(xi, xq)))


def squared_magnitudes(xi, xq):
    si, sq = xi >> 3, xq >> 3
    check_width("XS", si, 12)
    check_width("XS", sq, 12)
    magnitude = (si * si + sq * sq) >> 5
    check_width("M", magnitude, 17, signed=False)
    return magnitude


def accumulate(magnitudes):
    total = sum(magnitudes)
    check_width("A", total, 20, signed=False)
    return total


def bin_maximum(total):
    """Largest A(b) and the lowest bin that reaches it."""
    return total.max(axis=1), total.argmax(axis=1)


def window_magnitudes(window, rotation):
    i, q = window
    xi, xq = fold(*pair_sums(*remove_rotation(i, q, rotation)))
    return squared_magnitudes(*transform(xi, xq))


def lag_bins(sym_i, sym_q, lag_first, lag_count, n):
    """A(b) of lags lag_first on."""
    sym_i = np.asarray(sym_i, dtype=np.int64)
    sym_q = np.asarray(sym_q, dtype=np.int64)
    rotations = window_rotations(n)
    parts = []
    for first in range(lag_first, lag_first + lag_count, 8192):
        count = min(8192, lag_first + lag_count - first)
        windows = line_windows(sym_i, sym_q, first, count)
        parts.append(accumulate([window_magnitudes(w, r) for w, r in zip(windows, rotations)]))
    if not parts:
        return np.zeros((0, 16), dtype=np.int64)
    return np.vstack(parts)


def lag_metrics(sym_i, sym_q, lag_first, lag_count, n):
    return bin_maximum(lag_bins(sym_i, sym_q, lag_first, lag_count, n))


# Peak search
@dataclass
class Candidate:
    lag: int
    metric: int
    bin: int
    unturned: int = RESET_UNTURNED


def peak_search(metrics, bins, thresholds, unturned=None):
    """Closed candidates in order, and the open, replace and close events.

    Each candidate takes the pls_unturned bit of its own lag.
    """
    closed = []
    events = []
    candidate = None
    if unturned is None:
        unturned = np.full(len(metrics), RESET_UNTURNED)
    for lag, (metric, bin_, threshold, bit) in enumerate(zip(metrics, bins, thresholds,
                                                             unturned)):
        metric, bin_, bit = int(metric), int(bin_), int(bit)
        if candidate is None:
            if metric >= threshold:
                candidate = Candidate(lag, metric, bin_, bit)
                events.append(("open", lag, metric))
        elif metric > candidate.metric:
            candidate = Candidate(lag, metric, bin_, bit)
            events.append(("replace", lag, metric))
        if candidate is not None and lag == candidate.lag + CLOSE_DISTANCE:
            closed.append(candidate)
            events.append(("close", candidate.lag, candidate.metric))
            candidate = None
    return closed, events


# Header decoder
def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


COS = tuple(round_half_away(127 * math.cos(2 * math.pi * t / 256)) for t in range(256))
SIN = tuple(round_half_away(127 * math.sin(2 * math.pi * t / 256)) for t in range(256))


def derotate(ui, uq, t):
    vi = (ui * COS[t] + uq * SIN[t]) >> 7
    vq = (uq * COS[t] - ui * SIN[t]) >> 7
    check_width("v", [vi, vq], 10)
    return vi, vq


def header_removed(header_i, header_q):
    rotations = header_rotations()
    return [minus_j_power(int(i), int(q), int(a))
            for i, q, a in zip(header_i, header_q, rotations)]


def coarse_halves(u, b):
    c1 = [0, 0]
    c2 = [0, 0]
    for k in range(SOF_LENGTH):
        vi, vq = derotate(*u[k], (8 * b * k) % 256)
        half = c1 if k < 13 else c2
        half[0] += vi
        half[1] += vq
    return c1, c2


def coarse_pass(u, bin_):
    """Seed bin B and the SOF halves C1, C2 at B."""
    b = bin_ - 16 if bin_ >= 8 else bin_
    c1, c2 = coarse_halves(u, b)
    if b == -8:
        up1, up2 = coarse_halves(u, 8)
        energy_down = (c1[0] + c2[0]) ** 2 + (c1[1] + c2[1]) ** 2
        energy_up = (up1[0] + up2[0]) ** 2 + (up1[1] + up2[1]) ** 2
        if energy_up > energy_down:
            return 8, up1, up2
    return b, c1, c2


def wrap16(value):
    return ((value + 32768) & 0xFFFF) - 32768


def cordic_angle(x0, y0):
    """Angle of (x0, y0) in 1/65536 turn, 14 steps in vectoring mode."""
    if x0 < 0:
        x, y, z = -x0, -y0, -32768
    else:
        x, y, z = x0, y0, 0
    for i in range(14):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        z = wrap16(z)
        check_width("cordic x y", [x, y], None)
    return z


def residual_frequency(c1, c2):
    di = c2[0] * c1[0] + c2[1] * c1[1]
    dq = c2[1] * c1[0] - c2[0] * c1[1]
    x0, y0 = di >> 8, dq >> 8
    check_width("cordic x0 y0", [x0, y0], None)
    z = cordic_angle(x0, y0)
    return (z * RESIDUAL_SCALE) >> 16


def fine_pass(u, frequency):
    """Derotated header, the SOF correlation C, and the PLS soft values in phase with C
    and in quadrature to it. The turn pass derotates the PLS symbols a quarter turn further,
    at t(k) + 64, so its soft values are those of j v(k) against C, that is Im(v conj C) but
    for the rounding of the derotation."""
    v = [derotate(ui, uq, ((frequency * k) % 65536) >> 8) for k, (ui, uq) in enumerate(u)]
    ci = sum(vi for vi, _ in v[:SOF_LENGTH])
    cq = sum(vq for _, vq in v[:SOF_LENGTH])
    soft = [(vi * ci + vq * cq) >> 10 for vi, vq in v[SOF_LENGTH:]]
    check_width("soft", soft, 13)
    turned = [derotate(ui, uq, ((((frequency * k) % 65536) >> 8) + 64) % 256)
              for k, (ui, uq) in enumerate(u) if k >= SOF_LENGTH]
    quadrature = [(vi * ci + vq * cq) >> 10 for vi, vq in turned]
    check_width("soft", quadrature, 13)
    return (ci, cq), soft, quadrature


def seed_correlation(c):
    ci, cq = c
    corr = (ci + cq, cq - ci)
    check_width("seed corr", corr, 16)
    return corr


def descramble(soft):
    return [-value if (PLS_SCRAMBLING >> (63 - m)) & 1 else value
            for m, value in enumerate(soft)]


def fht(w):
    t = list(w)
    h = 1
    while h < len(t):
        for start in range(0, len(t), 2 * h):
            for j in range(start, start + h):
                t[j], t[j + h] = t[j] + t[j + h], t[j] - t[j + h]
        h *= 2
    return t


def decode_pls(soft, turned=None):
    """Code of the best hypothesis. Those with p7 = 1 take the turned soft values when
    given, else the same as p7 = 0."""
    return best_hypothesis(soft, turned)[0]


def best_hypothesis(soft, turned=None):
    """Decoded code and its |T|."""
    descrambled = (descramble(soft), descramble(soft if turned is None else turned))
    best, code = -1, 0
    for p7, p0 in HYPOTHESES:
        q = descrambled[p7]
        w = []
        for i in range(32):
            value = q[2 * i] - q[2 * i + 1] if p0 else q[2 * i] + q[2 * i + 1]
            if p7 and (G7 >> (31 - i)) & 1:
                value = -value
            w.append(value)
        check_width("fht w", w, None)
        t = fht(w)
        check_width("fht T", t, None)
        for a in range(32):
            if abs(t[a]) > best:
                best = abs(t[a])
                p1 = 1 if t[a] < 0 else 0
                code = (p7 << 7) | p0 | (p1 << 1)
                for bit in range(5):
                    code |= ((a >> bit) & 1) << (6 - bit)
    return code, best


@dataclass
class Seed:
    bin: int
    corr_i: int
    corr_q: int
    pls: int
    frequency: int


def header_decoder(header_i, header_q, bin_, unturned=RESET_UNTURNED):
    """Seed of one lag. unturned=1 reads codes 128 to 255 in phase with the SOF, as
    release 1.2 did for every code."""
    u = header_removed(header_i, header_q)
    b, c1, c2 = coarse_pass(u, bin_)
    frequency = 2048 * b + residual_frequency(c1, c2)
    c, soft, quadrature = fine_pass(u, frequency)
    corr_i, corr_q = seed_correlation(c)
    pls = decode_pls(soft, None if unturned else quadrature)
    return Seed(b, corr_i, corr_q, pls, frequency)


# Stream
@dataclass
class Tag:
    lag: int
    metric: int
    seed: Seed
    segment: int


@dataclass
class Result:
    out: list = field(default_factory=list)
    sof: list = field(default_factory=list)
    rpt: list = field(default_factory=list)
    tags: list = field(default_factory=list)
    events: list = field(default_factory=list)
    metrics: list = field(default_factory=list)
    drops: list = field(default_factory=list)
    unturned: list = field(default_factory=list)

    def reset(self):
        for stream in (self.out, self.sof, self.rpt):
            stream.append(("reset",))


def report_word(dropped, seed, metric):
    return ((1 if dropped else 0) << 30 | (seed.bin & 0x1F) << 25
            | (seed.pls & 0xFF) << 17 | (metric >> 3) & 0x1FFFF)


def run_segment(segment, result, number, turn=True):
    sym_i, sym_q, symbol_record = [], [], []
    parser = ConfigParser()
    packets = [(0, RESET_CODE_INDEX, RESET_THRESHOLD, RESET_UNTURNED)]
    last_swap = None
    drops = []

    # Input beats
    for index, record in segment:
        if record[0] == "symbol":
            if parser.symbol():
                drops.append(index)
            sym_i.append(record[1])
            sym_q.append(record[2])
            symbol_record.append(index)
            continue
        packet = parser.word(record[1])
        if packet is None:
            continue
        count = len(sym_i)
        if last_swap is not None and last_swap + LAG_SPAN > count:
            drops.append(index)
        else:
            packets.append((count, *packet))
            last_swap = count

    # Lags, one configuration at a time
    sym_i = np.array(sym_i, dtype=np.int64)
    sym_q = np.array(sym_q, dtype=np.int64)
    lag_count = max(0, len(sym_i) - LAG_SPAN + 1)
    metrics = np.zeros(lag_count, dtype=np.int64)
    bins = np.zeros(lag_count, dtype=np.int64)
    thresholds = np.zeros(lag_count, dtype=np.int64)
    unturned = np.zeros(lag_count, dtype=np.int64)
    for k, (first, n, threshold, bit) in enumerate(packets):
        last = packets[k + 1][0] if k + 1 < len(packets) else lag_count
        first, last = min(first, lag_count), min(last, lag_count)
        if last > first:
            metrics[first:last], bins[first:last] = lag_metrics(sym_i, sym_q, first, last - first, n)
            thresholds[first:last] = threshold
            unturned[first:last] = bit

    # Release 1.2 reads every code in phase with the SOF
    if not turn:
        unturned[:] = 1

    closed, events = peak_search(metrics, bins, thresholds, unturned)
    tags = {}
    for candidate in closed:
        lag = candidate.lag
        seed = header_decoder(sym_i[lag:lag + HEADER_LENGTH], sym_q[lag:lag + HEADER_LENGTH],
                              candidate.bin, candidate.unturned)
        tags[lag] = Tag(lag, candidate.metric, seed, number)

    # Output tap, seeds and reports
    previous = -1
    for s in range(max(0, len(sym_i) - OUTPUT_DELAY)):
        tag = tags.get(s)
        result.out.append(("beat", tag is not None, int(sym_i[s]), int(sym_q[s])))
        if tag is None:
            continue
        made = symbol_record[s + OUTPUT_DELAY]
        dropped = any(previous < d <= made for d in drops)
        previous = made
        seed = tag.seed
        result.sof.append(("seed", tag.metric, seed.bin, seed.corr_i, seed.corr_q, seed.pls))
        result.rpt.append(("word", report_word(dropped, seed, tag.metric)))
        result.tags.append(tag)

    result.events.append(events)
    result.metrics.append((metrics, bins))
    result.drops.append(drops)
    result.unturned.append(unturned)


def simulate(records, turn=True):
    """Run a record stream: ("symbol", I, Q), ("config", word) or ("reset",).

    turn=False gives release 1.2, which ignores pls_unturned and reads every code
    in phase with the SOF.
    """
    result = Result()
    segment = []
    number = 0
    for index, record in enumerate(records):
        if record[0] == "reset":
            run_segment(segment, result, number, turn)
            result.reset()
            segment = []
            number += 1
        else:
            segment.append((index, record))
    run_segment(segment, result, number, turn)
    return result


def print_table():
    print("  t   COS   SIN")
    for t in range(256):
        print(f"{t:3d}  {COS[t]:4d}  {SIN[t]:4d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", action="store_true", help="print the COS and SIN table")
    parser.add_argument("--pilots", type=int, metavar="N",
                        help="print the pilot rotations R_N of the four blocks")
    args = parser.parse_args()
    if args.table:
        print_table()
    if args.pilots is not None:
        table = pilot_rotations(args.pilots)
        for p in range(PILOT_BLOCKS):
            print(f"P{p + 1}", "".join(str(a) for a in table[36 * p:36 * p + 36]))
    if not args.table and args.pilots is None:
        parser.print_help()


if __name__ == "__main__":
    main()
