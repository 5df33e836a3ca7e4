#!/usr/bin/env python3
"""Clean-frame metric over the carrier-offset range, and the false tags of a threshold."""

import argparse
import multiprocessing
import sys

import numpy as np

import frames
import fsync_model as model

# Offset sweep, -0.25 to +0.25 cycle per symbol
OFFSET_STEP = 0.001
OFFSET_STEPS = 250
PHASES = 8
WORST_PHASES = 1024

# Noise runs: name, random QPSK data under it, Es/N0 of the noise against a symbol at
# 64 per component
NOISE_KINDS = (
    ("QPSK data", True, None),
    ("noise at 0 dB", False, 0.0),
    ("noise at 6 dB", False, 6.0),
    ("QPSK data, 6 dB", True, 6.0),
)
LEVELS = (3000, 3500, 4000, 4500, 5000)
FLOOR = 2500
CHUNK = 8192
WORKERS = 4
NOISY_FRAMES = (10.0, 6.0)


def sweep_offsets():
    """The 0.001 grid, and the half-bin offsets, which are the local minima and fall off it."""
    grid = np.round(np.arange(-OFFSET_STEPS, OFFSET_STEPS + 1) * OFFSET_STEP, 3)
    half_bins = (np.arange(-8, 8) + 0.5) / 32
    return grid, half_bins


def window_positions():
    return np.concatenate([start + np.arange(length)
                           for start, length in zip(model.WINDOW_STARTS, model.WINDOW_LENGTHS)])


def known_symbols():
    """SOF and pilots of a frame of code index 0, at unit power."""
    frame = frames.make_frame(19, np.random.default_rng(0), length=model.LAG_SPAN)
    return frame.symbols[window_positions()]


def row_windows(sym_i, sym_q):
    first = 0
    for length in model.WINDOW_LENGTHS:
        yield sym_i[:, first:first + length], sym_q[:, first:first + length]
        first += length


def row_metrics(sym_i, sym_q, n=0):
    """Metric and bin of the lag whose windows are the columns of each row."""
    magnitudes = [model.window_magnitudes(window, rotation)
                  for window, rotation in zip(row_windows(sym_i, sym_q),
                                              model.window_rotations(n))]
    return model.bin_maximum(model.accumulate(magnitudes))


def framed(frequencies, phases, esn0_db=None, rng=None, gain=1.0):
    """8-bit windows of frames at every pair of frequency and phase."""
    k = window_positions()[None, :]
    turn = 2 * np.pi * np.asarray(frequencies)[:, None] * k + np.asarray(phases)[:, None]
    samples = known_symbols()[None, :] * np.exp(1j * turn)
    if esn0_db is not None:
        sigma = np.sqrt(0.5 * 10 ** (-esn0_db / 10))
        samples = samples + sigma * (rng.standard_normal(samples.shape)
                                     + 1j * rng.standard_normal(samples.shape))
    return frames.quantize(gain * samples)


def clean_metrics(frequencies, phase_count, metric=row_metrics):
    """Clean-frame metric, one row a frequency and one column a phase."""
    frequencies = np.asarray(frequencies)
    phases = 2 * np.pi * np.arange(phase_count) / phase_count
    rows = framed(np.repeat(frequencies, phase_count), np.tile(phases, len(frequencies)))
    return metric(*rows)[0].reshape(len(frequencies), phase_count)


def clean_minimum(metric=row_metrics):
    """Lowest clean metric: the sweep, then every phase at the two lowest half bins."""
    grid, half_bins = sweep_offsets()
    offsets = np.concatenate([grid, half_bins])
    lowest = clean_metrics(offsets, PHASES, metric).min(axis=1)
    worst = offsets[np.argsort(lowest)[:2]]
    fine = clean_metrics(worst, WORST_PHASES, metric)
    row, column = np.unravel_index(np.argmin(fine), fine.shape)
    return int(fine[row, column]), float(worst[row]), int(column), lowest


# Half-bin grid (not built): differences of neighbouring bins, half-way between them
def half_bin_metrics(sym_i, sym_q, n=0):
    whole, half = 0, 0
    for window, rotation in zip(row_windows(sym_i, sym_q), model.window_rotations(n)):
        xi, xq = model.transform(*model.fold(*model.pair_sums(
            *model.remove_rotation(*window, rotation))))
        xi, xq = xi >> 3, xq >> 3
        di, dq = xi - np.roll(xi, -1, axis=1), xq - np.roll(xq, -1, axis=1)
        whole = whole + ((xi * xi + xq * xq) >> 5)
        half = half + ((di * di + dq * dq) >> 6)
    both = np.hstack([whole, half])
    return both.max(axis=1), both.argmax(axis=1)


# Noise runs
def noise_stream(kind, rng, length):
    _, data, esn0_db = kind
    samples = frames.background(length, rng) if data else np.zeros(length, dtype=complex)
    if esn0_db is not None:
        samples = frames.add_noise(samples, esn0_db, rng)
    return frames.quantize(samples)


def noise_chunk(task):
    """Largest metric of one stream, and its lags at or above FLOOR."""
    kind_index, seed, lags, half_bins = task
    rng = np.random.default_rng(seed)
    sym_i, sym_q = noise_stream(NOISE_KINDS[kind_index], rng, lags + model.LAG_SPAN - 1)
    if half_bins:
        windows = model.line_windows(sym_i, sym_q, 0, lags)
        columns = [np.hstack(part) for part in zip(*windows)]
        metrics, _ = half_bin_metrics(*columns)
    else:
        metrics, _ = model.lag_metrics(sym_i, sym_q, 0, lags, 0)
    above = np.flatnonzero(metrics >= FLOOR)
    return int(metrics.max()), above, metrics[above]


def tag_count(lags, metrics, threshold):
    """Candidates that the peak search opens, from the lags at or above the threshold.

    Lags under the threshold can neither open nor replace a candidate, so these
    lags alone give the count.
    """
    count, open_lag, open_metric = 0, None, 0
    for lag, metric in zip(lags, metrics):
        if metric < threshold:
            continue
        if open_lag is not None and lag > open_lag + model.CLOSE_DISTANCE:
            open_lag = None
        if open_lag is None:
            count += 1
            open_lag, open_metric = lag, metric
        elif metric > open_metric:
            open_lag, open_metric = lag, metric
    return count


def noise_run(pool, kind_index, lags, seed, levels, half_bins=False):
    tasks = [(kind_index, seed * 1000003 + first, min(CHUNK, lags - first), half_bins)
             for first in range(0, lags, CHUNK)]
    largest = 0
    above = np.zeros(len(levels), dtype=np.int64)
    tags = np.zeros(len(levels), dtype=np.int64)
    for chunk_largest, chunk_lags, chunk_metrics in pool.imap(noise_chunk, tasks):
        largest = max(largest, chunk_largest)
        for k, level in enumerate(levels):
            above[k] += int((chunk_metrics >= level).sum())
            tags[k] += tag_count(chunk_lags, chunk_metrics, level)
    return largest, above, tags


def rate(count, lags):
    return f"{count / lags:.1e}" if count else f"<{1 / lags:.0e}"


# Figures
def figure_clean(threshold, per_offset_table):
    grid, half_bins = sweep_offsets()
    lowest, frequency, phase, per_offset = clean_minimum()
    on_grid, on_half = per_offset[:len(grid)], per_offset[len(grid):]
    print(f"FIGURE clean frames at 64 per component, metric of the true lag, {len(grid)} "
          f"offsets {OFFSET_STEP} apart and the 16 half bins, worst of {PHASES} phases")
    if per_offset_table:
        print(f"  offset     lowest of {PHASES} phases")
        for offset, metric in zip(np.concatenate([grid, half_bins]), per_offset):
            print(f"  {offset:+.6f}  {metric}")
    print(f"  grid: lowest {on_grid.min()} at {grid[np.argmin(on_grid)]:+.3f}, "
          f"largest {on_grid.max()}")
    print("  half bins +0.5 to +7.5: " + " ".join(str(m) for m in on_half[8:]))
    print("  half bins -0.5 to -7.5: " + " ".join(str(m) for m in on_half[7::-1]))
    print(f"  lowest over {WORST_PHASES} phases: {lowest} at {frequency:+.6f}, "
          f"phase {phase}/{WORST_PHASES} turn")
    for level in sorted(set(LEVELS) | {threshold}):
        missed = grid[on_grid < level]
        print(f"  threshold {level}: {len(grid) - len(missed)} of {len(grid)} grid offsets"
              f" and {int((on_half >= level).sum())} of 16 half bins reach it"
              + (f", missed at {' '.join(f'{f:+.3f}' for f in missed)}" if len(missed) else ""))
    return lowest, frequency, phase


def figure_noisy_frames(frequency, trials, seed):
    """Frames with symbols at 64 per component, and with the total power held there instead."""
    rng = np.random.default_rng(seed)
    print(f"FIGURE frames at {frequency:+.6f} in noise, {trials} trials, "
          "true lags at or above each level")
    for esn0_db in NOISY_FRAMES:
        for held in (False, True):
            gain = 1 / np.sqrt(1 + 10 ** (-esn0_db / 10)) if held else 1.0
            phases = rng.uniform(-np.pi, np.pi, trials)
            metrics, _ = row_metrics(*framed(np.full(trials, frequency), phases, esn0_db, rng,
                                             gain))
            shares = "  ".join(f"{level} {100 * (metrics >= level).mean():5.1f}%"
                               for level in LEVELS)
            print(f"  {esn0_db:4.1f} dB {'total held' if held else 'symbols 64'}"
                  f"  mean {metrics.mean():5.0f}  {shares}")


def figure_noise(pool, lags, seed, threshold):
    levels = tuple(sorted(set(LEVELS) | {threshold}))
    print(f"FIGURE streams without frames, {lags} lags a kind, lags at or above each level "
          "and the tags they open")
    print("  kind              largest" + "".join(f"{level:>12d}" for level in levels)
          + f"  tags a lag at {threshold}")
    for kind_index, (name, _, _) in enumerate(NOISE_KINDS):
        largest, above, tags = noise_run(pool, kind_index, lags, seed + kind_index, levels)
        counts = "".join(f"{f'{a}/{t}':>12s}" for a, t in zip(above, tags))
        print(f"  {name:16s}  {largest:7d}{counts}  {rate(tags[levels.index(threshold)], lags)}")


def figure_half_bins(pool, lags, seed):
    lowest, frequency, _, _ = clean_minimum(half_bin_metrics)
    print("FIGURE half-bin grid (not built): clean lowest "
          f"{lowest} at {frequency:+.6f}")
    for half_bins in (False, True):
        largest, above, _ = noise_run(pool, 0, lags, seed, (FLOOR,) + LEVELS, half_bins)
        print(f"  {'with' if half_bins else 'without'} half bins, QPSK data, {lags} lags: "
              f"largest {largest}, lags at or above {FLOOR} {above[0]}, 3000 {above[1]}")


def stream_tags(frequency, phase, threshold):
    """The frame run through the whole model, as a stream after a threshold packet."""
    start = 200
    frame = frames.make_frame(19, np.random.default_rng(1), length=model.LAG_SPAN)
    placement = dict(frame=frame, start=start, frequency=frequency,
                     phase=2 * np.pi * phase / WORST_PHASES)
    sym_i, sym_q = frames.compose(start + model.OUTPUT_DELAY + 10, [placement],
                                  np.random.default_rng(2))
    records = [("config", word) for word in (0, 0, threshold >> 16, threshold & 0xFFFF)]
    records += [("symbol", int(i), int(q)) for i, q in zip(sym_i, sym_q)]
    return [(tag.lag - start, tag.metric) for tag in model.simulate(records).tags]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--threshold", type=int, default=model.RESET_THRESHOLD,
                        help="threshold that the clean minimum must reach")
    parser.add_argument("--lags", type=int, default=1000000)
    parser.add_argument("--trials", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--quick", action="store_true", help="the clean sweep and its check only")
    parser.add_argument("--half-bins", action="store_true",
                        help="also the half-bin grid, which is not built")
    parser.add_argument("--per-offset", action="store_true",
                        help="print the clean metric of every offset")
    args = parser.parse_args()

    lowest, frequency, phase = figure_clean(args.threshold, args.per_offset)
    if not args.quick:
        figure_noisy_frames(frequency, args.trials, args.seed)
        with multiprocessing.Pool(WORKERS) as pool:
            figure_noise(pool, args.lags, args.seed, args.threshold)
            if args.half_bins:
                figure_half_bins(pool, args.lags // 5, args.seed)

    tags = stream_tags(frequency, phase, args.threshold)
    ok = lowest >= args.threshold and tags == [(0, lowest)]
    print(f"detection: clean lowest {lowest}, threshold {args.threshold}, worst frame as a "
          f"stream tagged {tags}: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
