#!/usr/bin/env python3
"""Self-check of the reference model against the frame generator."""

import argparse
import math
import sys

import numpy as np

import detection
import frames
import fsync_model as model

START = 300
STREAM_LENGTH = START + model.OUTPUT_DELAY + 10
CODES = (19, 133, 73, 31, 97, 17, 49, 23)

# Threshold sent in a packet ahead of each frame, None to keep the reset value
THRESHOLD = None

# Frames send codes 128 to 255 turned, as DVB-S2X does (False to see the check fail)
SEND_TURNED = True

# pi/2-BPSK points by (position parity, scrambled bit), in units of 1/sqrt(2). The turned
# ones are those of GNU Radio's DVB-S2 framer (gr-dtv, dvbs2_physical_cc) for the PLS of
# codes 128 to 255.
S2_POINTS = {(0, 0): 1 + 1j, (0, 1): -1 - 1j, (1, 0): -1 + 1j, (1, 1): 1 - 1j}
TURNED_POINTS = {(0, 0): -1 + 1j, (0, 1): 1 - 1j, (1, 0): -1 - 1j, (1, 1): 1 + 1j}
HEADER_OFFSETS = ((0.0, 0.0), (0.05, 1.0), (-0.17, -2.2), (0.24, 2.9), (-7.5 / 32, 0.4))


def spec_offsets(centre_bin):
    """The offsets of the specification, around one bin centre."""
    centre = centre_bin / 32
    return [("centre", centre), ("+1/128", centre + 1 / 128), ("-1/128", centre - 1 / 128),
            ("+1/64", centre + 1 / 64), ("-1/64", centre - 1 / 64),
            ("+0.25", 0.25), ("-0.25", -0.25), ("+0.24", 0.24), ("-0.24", -0.24)]


def expected_bins(frequency):
    """Seed bins a correct detector may give for a frequency."""
    position = 32 * frequency
    if abs(position) >= 7.5:
        return {8 if position > 0 else -8}
    return {math.floor(position), math.ceil(position)}


def records_of(sym_i, sym_q, words=()):
    records = [("config", word) for word in words]
    records += [("symbol", int(i), int(q)) for i, q in zip(sym_i, sym_q)]
    return records


def run_frame(rng, code, frequency, phase, esn0_db=None, n=0, detector_n=None, unturned=0,
              turned=None):
    """One frame at START. unturned is bit 15 of a packet ahead of the frame, and turned
    says how the frame sends codes 128 to 255 (by default as the packet reads them)."""
    turned = SEND_TURNED and not unturned if turned is None else turned
    frame = frames.make_frame(code, rng, n=n, length=STREAM_LENGTH - START, turned=turned)
    placement = dict(frame=frame, start=START, frequency=frequency, phase=phase)
    sym_i, sym_q = frames.compose(STREAM_LENGTH, [placement], rng, esn0_db)
    words = []
    if detector_n is not None or THRESHOLD is not None or unturned:
        n_word = detector_n or 0
        threshold = model.RESET_THRESHOLD if THRESHOLD is None else THRESHOLD
        words = [unturned << 15 | (n_word >> 16) & 3, n_word & 0xFFFF, threshold >> 16,
                 threshold & 0xFFFF]
    result = model.simulate(records_of(sym_i, sym_q, words))
    result.header = (sym_i[START:START + model.HEADER_LENGTH],
                     sym_q[START:START + model.HEADER_LENGTH])
    return result


def phase_error(seed, phase):
    """Seed phase less the carrier phase at the first SOF symbol, in degrees."""
    angle = math.atan2(seed.corr_q, seed.corr_i)
    return math.degrees((angle - phase + math.pi) % (2 * math.pi) - math.pi)


def judge(result, code, frequency, phase, phase_limit=5.0):
    """Problems with the detection of one frame at START, or an empty list."""
    tags = [(tag.lag, tag.seed.pls) for tag in result.tags]
    if len(result.tags) != 1 or tags[0] != (START, code):
        return [f"tags {tags}, frame {code} at {START}"]
    seed = result.tags[0].seed
    problems = []
    if seed.bin not in expected_bins(frequency):
        problems.append(f"bin {seed.bin}, frequency {frequency:+.4f}")
    if abs(seed.frequency - frequency * 65536) > 300:
        problems.append(f"frequency {seed.frequency}, true {frequency * 65536:.0f}")
    error = phase_error(seed, phase)
    if phase_limit is not None and abs(error) > phase_limit:
        problems.append(f"seed phase off by {error:.1f} degrees")
    return problems


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, problems):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: " + "; ".join(problems[:4]))
        else:
            self.passed += 1
            print(f"PASS {name}")


# Self-checks
def check_scrambler(checker):
    problems = []
    for n in (0, 1, 77, 131071, 262141):
        generated = frames.pl_scrambler(n, 5904)
        expected = [int(generated[i]) for i in model.pilot_positions()]
        if list(model.pilot_rotations(n)) != expected:
            problems.append(f"pilot rotations differ for n = {n}")
    checker.report("pilot table against the generator's scrambler", problems)


def check_transform(checker, rng):
    xi = rng.integers(-512, 513, (2000, 16))
    xq = rng.integers(-512, 513, (2000, 16))
    zi, zq = model.transform(xi, xq)
    exact = np.fft.fft(xi + 1j * xq, axis=1)
    error = max(np.abs(zi - exact.real).max(), np.abs(zq - exact.imag).max())
    problems = [] if error < 8 else [f"largest error {error:.2f}"]
    checker.report(f"transform against the DFT (largest error {error:.2f})", problems)


def scrambled_pls(code):
    """The 64 sent PLS bits, from the specification's rows and the model's constants."""
    rows = (model.G7, 0x55555555, 0x33333333, 0x0F0F0F0F, 0x00FF00FF, 0x0000FFFF, 0xFFFFFFFF)
    word = 0
    for bit, row in zip(range(7, 0, -1), rows):
        if (code >> bit) & 1:
            word ^= row
    bits = []
    for i in range(32):
        g = (word >> (31 - i)) & 1
        bits += [g, g ^ (code & 1)]
    return [b ^ ((model.PLS_SCRAMBLING >> (63 - m)) & 1) for m, b in enumerate(bits)]


def check_header_points(checker):
    """Every header symbol of every code on its point, at several offsets and phases.

    The carrier is removed again before the comparison, and the 8-bit samples must lie
    nearest to the point they were made from.
    """
    problems = []
    sof = [(model.SOF >> (25 - k)) & 1 for k in range(model.SOF_LENGTH)]
    k = np.arange(model.HEADER_LENGTH)
    for code in range(256):
        points = TURNED_POINTS if code >= 128 else S2_POINTS
        expected = [S2_POINTS[(m % 2, b)] for m, b in enumerate(sof)]
        expected += [points[(m % 2, b)] for m, b in enumerate(scrambled_pls(code),
                                                                start=model.SOF_LENGTH)]
        expected = np.array(expected) / np.sqrt(2)
        header = frames.header_symbols(code, turned=SEND_TURNED)
        for frequency, phase in HEADER_OFFSETS:
            turn = np.exp(1j * (2 * np.pi * frequency * k + phase))
            back = frames.carrier(header, frequency, phase) / turn
            if np.abs(back - expected).max() > 1e-9:
                problems.append(f"code {code} at {frequency:+.4f}: header off its points")
                continue
            sym_i, sym_q = frames.quantize(frames.carrier(header, frequency, phase))
            samples = (sym_i + 1j * sym_q) / frames.AMPLITUDE / turn
            candidates = np.array(list(S2_POINTS.values())) / np.sqrt(2)
            nearest = candidates[np.abs(samples[:, None] - candidates[None, :]).argmin(axis=1)]
            if not np.allclose(nearest, expected):
                problems.append(f"code {code} at {frequency:+.4f}: 8-bit samples off their points")
    checker.report("header points of all 256 codes, turned as GNU Radio sends them",
                   problems)


def pls_peak(i, q, bin_, unturned):
    """Decoded code and its |T|, by the model's own steps."""
    u = model.header_removed(i, q)
    b, c1, c2 = model.coarse_pass(u, bin_)
    _, soft, quadrature = model.fine_pass(u, 2048 * b + model.residual_frequency(c1, c2))
    return model.best_hypothesis(soft, None if unturned else quadrature)


def check_pls_codes(checker):
    """Clean headers of all 256 codes at several offsets and phases, read both ways.

    The right reading must give the code. The wrong one must too for codes 0 to 127,
    whose symbols are the same either way. For codes 128 to 255 it sees only what the
    phase steps of the derotation leak into the other component. Without noise that
    leak often still carries the code, so it must give another code or a peak under a
    tenth of the right one.
    """
    problems = []
    decoded = leaks = 0
    largest = 0.0
    for code in range(256):
        for turned in (True, False):
            header = frames.header_symbols(code, turned=turned and SEND_TURNED)
            for frequency, phase in HEADER_OFFSETS:
                i, q = frames.quantize(frames.carrier(header, frequency, phase))
                bin_ = int(np.floor(32 * frequency + 0.5)) % 16
                right, right_peak = pls_peak(i, q, bin_, int(not turned))
                wrong, wrong_peak = pls_peak(i, q, bin_, int(turned))
                decoded += 2
                name = f"code {code} {'turned' if turned else 'unturned'} at {frequency:+.4f}"
                if right != code:
                    problems.append(f"{name} decoded as {right}")
                if code < 128 and wrong != code:
                    problems.append(f"{name} read the wrong way gives {wrong}")
                if code >= 128 and wrong == code:
                    largest = max(largest, wrong_peak / right_peak)
                    leaks += 1
                    if 10 * wrong_peak >= right_peak:
                        problems.append(f"{name} read the wrong way gives it with peak "
                                        f"{wrong_peak} against {right_peak}")
    checker.report(f"PLS decode of all 256 codes, turned and unturned, at "
                   f"{len(HEADER_OFFSETS)} offsets ({decoded} decodes; codes 128 to 255 read "
                   f"the wrong way: {leaks} of {128 * 2 * len(HEADER_OFFSETS)} still right, "
                   f"peak at most {largest:.3f} of the right one)", problems)


def check_pls_reading(checker, rng):
    """The packet's pls_unturned through the whole model, on frames sent both ways.

    The frames are at 10 dB Es/N0. A wrong reading of codes 128 to 255 sees what the
    frequency error leaks into the other component, which can still carry the code, so
    its tag must equal the decoder's own with the packet's bit, and most of these must
    miss the code.
    """
    problems = []
    runs = misses = wrong_runs = 0
    for code in (0, 127, 128, 129, 255):
        for frequency in (2 / 32, -6 / 32):
            for unturned, turned in ((0, True), (1, False), (1, True), (0, False)):
                phase = rng.uniform(-math.pi, math.pi)
                result = run_frame(rng, code, frequency, phase, 10, unturned=unturned,
                                   turned=turned and SEND_TURNED)
                runs += 1
                right = unturned != turned
                tags = [(tag.lag, tag.seed.pls) for tag in result.tags]
                if right or code < 128:
                    problems += judge(result, code, frequency, phase, 20.0)
                    continue
                wrong_runs += 1
                bin_ = result.tags[0].seed.bin % 16 if result.tags else 0
                own = pls_peak(*result.header, bin_, unturned)[0]
                misses += own != code
                if len(tags) != 1 or tags[0] != (START, own):
                    problems.append(f"code {code} {'turned' if turned else 'unturned'} with "
                                    f"pls_unturned {unturned}: tags {tags}, decoder {own}")
    if 2 * misses <= wrong_runs:
        problems.append(f"only {misses} of {wrong_runs} wrong readings miss the code")
    checker.report(f"pls_unturned of a packet against frames sent both ways ({runs} frames, "
                   f"{misses} of {wrong_runs} wrong readings miss the code)", problems)


def check_offsets(checker, rng, esn0_db):
    label = "clean" if esn0_db is None else f"{esn0_db} dB"
    for centre_bin in (3, -5):
        for k, (name, frequency) in enumerate(spec_offsets(centre_bin)):
            code = CODES[k % len(CODES)]
            phase = rng.uniform(-math.pi, math.pi)
            result = run_frame(rng, code, frequency, phase, esn0_db)
            limit = 5.0 if esn0_db is None else 20.0
            problems = judge(result, code, frequency, phase, limit)
            metric = result.tags[0].metric if result.tags else 0
            checker.report(f"{label} bin {centre_bin:+d} {name:7s} f {frequency:+.4f} "
                           f"metric {metric}", problems)


def check_wrong_code(checker, rng):
    result = run_frame(rng, 19, 0.02, 0.5, n=0, detector_n=262141)
    problems = [f"tagged at {tag.lag}" for tag in result.tags]
    checker.report("frame of code 0 not detected with code 262141", problems)
    result = run_frame(rng, 19, 0.02, 0.5, n=262141, detector_n=262141)
    checker.report("frame of code 262141 detected with code 262141",
                   judge(result, 19, 0.02, 0.5))


def check_range(checker):
    threshold = model.RESET_THRESHOLD if THRESHOLD is None else THRESHOLD
    lowest, frequency, phase, _ = detection.clean_minimum()
    tags = detection.stream_tags(frequency, phase, threshold)
    problems = []
    if lowest < threshold:
        problems.append(f"clean lowest {lowest} at {frequency:+.6f} is under {threshold}")
    if tags != [(0, lowest)]:
        problems.append(f"worst frame tagged {tags}")
    checker.report(f"clean frames over +-0.25 reach threshold {threshold} "
                   f"(lowest {lowest} at {frequency:+.6f})", problems)


def self_check(seed):
    rng = np.random.default_rng(seed)
    checker = Checker()
    check_scrambler(checker)
    check_transform(checker, rng)
    check_header_points(checker)
    check_pls_codes(checker)
    check_pls_reading(checker, rng)
    check_offsets(checker, rng, None)
    check_offsets(checker, rng, 10)
    check_wrong_code(checker, rng)
    check_range(checker)
    print(f"{checker.passed} passed, {checker.failed} failed")
    return checker.failed == 0


# Figures
def random_symbols(rng, count):
    points = np.array([64, -64])
    return points[rng.integers(0, 2, count)], points[rng.integers(0, 2, count)]


def figure_clean_metrics(rng):
    print("Clean frames, metric and seed by offset (bin +3 centre)")
    print("  offset    frequency  metric  bin     F  true F  phase error")
    for name, frequency in spec_offsets(3):
        phase = rng.uniform(-math.pi, math.pi)
        tag = run_frame(rng, 19, frequency, phase).tags[0]
        print(f"  {name:8s}  {frequency:+.5f}  {tag.metric:6d}  {tag.seed.bin:+3d}  "
              f"{tag.seed.frequency:+6d}  {frequency * 65536:+6.0f}  "
              f"{phase_error(tag.seed, phase):+6.2f}")


def figure_exact_frame():
    amplitude = 64
    sof = [((model.SOF >> (25 - k)) & 1) for k in range(26)]
    header = [amplitude * (1 + 1j) * 1j ** ((2 * b + k % 2) % 4) for k, b in enumerate(sof)]
    pilots = np.array(model.pilot_rotations(0)).reshape(4, 36)
    sym = np.zeros(model.LAG_SPAN, dtype=complex)
    sym[:26] = header
    for p in range(4):
        start = model.WINDOW_STARTS[p + 1]
        sym[start:start + 36] = amplitude * (1 + 1j) * 1j ** pilots[p]
    sym_i, sym_q = np.round(sym.real).astype(np.int64), np.round(sym.imag).astype(np.int64)
    windows = model.line_windows(sym_i, sym_q, 0, 1)
    rotations = model.window_rotations(0)
    pilot_x = model.transform(*model.fold(*model.pair_sums(
        *model.remove_rotation(*windows[1], rotations[1]))))
    magnitudes = [int(model.window_magnitudes(w, r)[0, 0]) for w, r in zip(windows, rotations)]
    metric, bin_ = model.lag_metrics(sym_i, sym_q, 0, 1, 0)
    print("Exact frame at 64 per component, no offset")
    print(f"  pilot bin 0 before rounding ({pilot_x[0][0, 0]}, {pilot_x[1][0, 0]}), "
          f"M per window {magnitudes}, metric {metric[0]} in bin {bin_[0]}")


def figure_noise_floor(rng, lags, gaussian=False):
    kind = "Gaussian noise" if gaussian else "Random QPSK data"
    print(f"{kind} at 64 per component rms, {lags} lags")
    if gaussian:
        sym_i, sym_q = frames.quantize(frames.add_noise(np.zeros(lags + model.LAG_SPAN - 1),
                                                        0.0, rng))
    else:
        sym_i, sym_q = random_symbols(rng, lags + model.LAG_SPAN - 1)
    rotations = model.window_rotations(0)
    sums = np.zeros(5)
    levels = (2500, 3000, 3500, 4000, 5000, 6000)
    above = np.zeros(len(levels), dtype=np.int64)
    largest = 0
    for first in range(0, lags, 10000):
        chunk = min(10000, lags - first)
        windows = model.line_windows(sym_i, sym_q, first, chunk)
        magnitudes = [model.window_magnitudes(w, r) for w, r in zip(windows, rotations)]
        sums += [m.mean() * chunk for m in magnitudes]
        metrics = model.accumulate(magnitudes).max(axis=1)
        above += [(metrics >= level).sum() for level in levels]
        largest = max(largest, int(metrics.max()))
    means = sums / lags
    print(f"  mean M a window and bin: SOF {means[0]:.0f}, pilots "
          f"{', '.join(f'{m:.0f}' for m in means[1:])}")
    print(f"  mean A a bin {means.sum():.0f}, largest metric {largest}")
    print("  lags at or above " + ", ".join(f"{level}: {count}"
                                            for level, count in zip(levels, above)))


def figure_noisy(rng, esn0_db, trials):
    print(f"Frames at {esn0_db} dB Es/N0, {trials} trials an offset (bin +3 centre)")
    print("  offset    detected  PLS errors  metric min/mean  phase error rms/max")
    for name, frequency in spec_offsets(3):
        detected, wrong, metrics, errors = 0, 0, [], []
        for trial in range(trials):
            code = CODES[trial % len(CODES)]
            phase = rng.uniform(-math.pi, math.pi)
            result = run_frame(rng, code, frequency, phase, esn0_db)
            hits = [tag for tag in result.tags if tag.lag == START]
            if not hits:
                continue
            detected += 1
            tag = hits[0]
            metrics.append(tag.metric)
            wrong += tag.seed.pls != code
            errors.append(phase_error(tag.seed, phase))
        errors = np.array(errors) if errors else np.zeros(1)
        low = min(metrics) if metrics else 0
        mean = np.mean(metrics) if metrics else 0
        print(f"  {name:8s}  {detected:4d}/{trials:<4d} {wrong:6d}      {low:6d} {mean:7.0f}"
              f"     {np.sqrt(np.mean(errors ** 2)):5.1f} {np.abs(errors).max():6.1f}")


def figure_phase(rng, trials):
    print(f"Clean frames, seed phase error in degrees, {trials} phases an offset")
    for name, frequency in spec_offsets(3):
        errors = []
        for _ in range(trials):
            phase = rng.uniform(-math.pi, math.pi)
            result = run_frame(rng, 19, frequency, phase)
            errors.append(phase_error(result.tags[0].seed, phase))
        errors = np.array(errors)
        print(f"  {name:8s}  mean {errors.mean():+5.2f}  max |error| {np.abs(errors).max():5.2f}")


def figure_pls(rng, esn0_db, trials):
    """Header decoder alone on the lag of the frame, with the bin that lag gives.

    The decode is repeated with the true frequency in place of the refined
    one, to show how much of the error the frequency estimate causes. Each
    trial draws one code and sends it unturned, as release 1.2 expected. The
    same noise then carries the code with p7 cleared and set, both turned, which
    are decoded with pls_unturned 0 and, for p7 set, also as release 1.2 did.
    """
    print(f"PLS decode and seed phase at {esn0_db} dB Es/N0, {trials} frames an offset")
    print("  offset    PLS errors  with true F  bins seen  phase error rms/max"
          "   turned: 0-127  128-255  true F  read as 1.2")
    totals = np.zeros(6, dtype=np.int64)
    for name, frequency in spec_offsets(3):
        counts = np.zeros(6, dtype=np.int64)
        bins, errors = set(), []
        for trial in range(trials):
            code = int(rng.integers(0, 256))
            phase = rng.uniform(-math.pi, math.pi)
            frame = frames.make_frame(19, rng, length=model.LAG_SPAN)
            placement = dict(frame=frame, start=0, frequency=frequency, phase=phase)
            noise = rng.bit_generator.state
            headers = {}
            for sent, turned in ((code, False), (code & 0x7F, True), (code | 0x80, True)):
                frame.symbols[:model.HEADER_LENGTH] = frames.header_symbols(sent, turned=turned)
                generator = np.random.default_rng()
                generator.bit_generator.state = noise
                sym_i, sym_q = frames.compose(model.LAG_SPAN, [placement], generator, esn0_db)
                headers[sent, turned] = (sym_i[:model.HEADER_LENGTH],
                                         sym_q[:model.HEADER_LENGTH])
            rng.bit_generator.state = generator.bit_generator.state
            _, bin_ = model.lag_metrics(sym_i, sym_q, 0, 1, 0)
            true_frequency = round(frequency * 65536)

            header = headers[code, False]
            seed = model.header_decoder(*header, int(bin_[0]), unturned=1)
            _, soft, _ = model.fine_pass(model.header_removed(*header), true_frequency)
            counts[0] += seed.pls != code
            counts[1] += model.decode_pls(soft) != code
            bins.add(seed.bin)
            errors.append(phase_error(seed, phase))

            low, high = headers[code & 0x7F, True], headers[code | 0x80, True]
            counts[2] += model.header_decoder(*low, int(bin_[0])).pls != code & 0x7F
            counts[3] += model.header_decoder(*high, int(bin_[0])).pls != code | 0x80
            _, soft, quadrature = model.fine_pass(model.header_removed(*high), true_frequency)
            counts[4] += model.decode_pls(soft, quadrature) != code | 0x80
            counts[5] += (model.header_decoder(*high, int(bin_[0]), unturned=1).pls
                          != code | 0x80)
        totals += counts
        errors = np.array(errors)
        print(f"  {name:8s}  {counts[0]:5d}       {counts[1]:5d}        "
              f"{' '.join(f'{b:+d}' for b in sorted(bins)):9s}"
              f"  {np.sqrt(np.mean(errors ** 2)):5.1f} {np.abs(errors).max():6.1f}"
              f"            {counts[2]:5d}  {counts[3]:7d}  {counts[4]:6d}  {counts[5]:11d}")
    frames_sent = trials * len(spec_offsets(3))
    print(f"  all {frames_sent} frames: unturned {totals[0]} (true F {totals[1]}), turned "
          f"codes 0-127 {totals[2]}, 128-255 {totals[3]} (true F {totals[4]}), 128-255 read "
          f"as release 1.2 {totals[5]}")


def figure_extremes(rng):
    model.RANGES.clear()
    count = model.LAG_SPAN + 63
    inputs = {
        "all -128": (np.full(count, -128), np.full(count, -128)),
        "all 127": (np.full(count, 127), np.full(count, 127)),
        "-128, 127": (np.full(count, -128), np.full(count, 127)),
        "random extremes": (rng.choice([-128, 127], count), rng.choice([-128, 127], count)),
    }
    for bin_ in range(-8, 8):
        frame = frames.make_frame(19, rng, length=count)
        samples = frames.carrier(frame.symbols, bin_ / 32, 0.2) * 4
        i, q = frames.quantize(samples)
        inputs[f"saturated frame bin {bin_:+d}"] = (i, q)
    largest = 0
    for name, (i, q) in inputs.items():
        metrics, bins = model.lag_metrics(i, q, 0, 64, 0)
        largest = max(largest, int(metrics.max()))
        for lag in (0, 1):
            header_i, header_q = i[lag:lag + 90], q[lag:lag + 90]
            for bin_ in range(16):
                model.header_decoder(header_i, header_q, bin_)
    print("Extremes at worst-case inputs (all -128, all 127, random extremes, saturated frames)")
    print("  signal         low       high   width")
    for name, (low, high, bits, signed) in model.RANGES.items():
        width = "open" if bits is None else f"{bits}{'' if signed else 'u'}"
        print(f"  {name:12s} {low:8d} {high:10d}   {width}")
    print(f"  largest metric {largest}")


def figures(seed, lags, trials):
    rng = np.random.default_rng(seed)
    figure_exact_frame()
    figure_clean_metrics(rng)
    figure_phase(rng, trials)
    figure_noise_floor(rng, lags)
    figure_noise_floor(rng, lags, gaussian=True)
    for esn0_db in (10, 6):
        figure_noisy(rng, esn0_db, trials)
    for esn0_db in (10, 6):
        figure_pls(rng, esn0_db, 10 * trials)
    figure_extremes(rng)


def main():
    global THRESHOLD, SEND_TURNED
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sof", type=lambda text: int(text, 0),
                        help="replace the detector's SOF constant (to see the check fail)")
    parser.add_argument("--threshold", type=int,
                        help="set the threshold by a configuration packet ahead of each frame")
    parser.add_argument("--send-unturned", action="store_true",
                        help="send codes 128 to 255 unturned (to see the check fail)")
    parser.add_argument("--figures", action="store_true",
                        help="print the detection margins and word extremes instead")
    parser.add_argument("--lags", type=int, default=100000)
    parser.add_argument("--trials", type=int, default=20)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    if args.sof is not None:
        model.SOF = args.sof
    if args.threshold is not None:
        THRESHOLD = args.threshold
    if args.send_unturned:
        SEND_TURNED = False
    if args.figures:
        figures(args.seed, args.lags, args.trials)
        return 0
    ok = self_check(args.seed)
    print("check_model: PASS" if ok else "check_model: FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
