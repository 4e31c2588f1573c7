#!/usr/bin/env python3
"""Error of the lane's lifetime code against double precision."""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flim_model.lifetime import COUNT_MAX, LOG2E_Q15, LOG2_TABLE, scale_factor  # noqa: E402

GATE_SPACINGS = (50, 200, 500, 1000, 2000, 2500, 5000, 10000, 20000, 65535)
EXHAUSTIVE_SPACINGS = tuple(sorted({52, 100, *GATE_SPACINGS}))
LATE_MIN = 16
CODE_MIN = 100
CHECK_COUNT_MAX = 4096
SWEEP_BLOCK = 64


def count_grid():
    dense = np.arange(1, 1025)
    sparse = np.unique(np.round(np.geomspace(1025, COUNT_MAX - 1, 600)).astype(np.int64))
    return np.concatenate([dense, sparse])


def log2_q4_12(counts):
    table = np.array(LOG2_TABLE, dtype=np.int64)
    exponent = np.floor(np.log2(counts)).astype(np.int64)

    # Guard the exponent against rounding of log2 at powers of two.
    exponent = np.where((1 << (exponent + 1)) <= counts, exponent + 1, exponent)
    exponent = np.where((1 << exponent) > counts, exponent - 1, exponent)

    mantissa = (counts << (15 - exponent)) & 0x7FFF
    return exponent * 4096 + table[mantissa >> 8]


def codes(early, late, scale):
    difference = log2_q4_12(early) - log2_q4_12(late)
    saturated = scale >= difference * 65536
    quotient = np.where(saturated, 65535, scale // np.maximum(difference, 1))
    invalid = (early <= late) | (late == 0) | (early == COUNT_MAX) | (late == COUNT_MAX)
    return np.where(invalid, 0, quotient)


def usual_range(truth, spacing, late, code):
    return ((truth >= spacing / 10) & (truth <= 2 * spacing) & (late >= LATE_MIN)
            & (code >= CODE_MIN) & (code < 65535))


def summarize(errors):
    if errors.size == 0:
        return "no points"
    return (f"{errors.size} points, max {errors.max():.4%}, "
            f"median {np.median(errors):.4%}, 99th percentile {np.percentile(errors, 99):.4%}")


def main():
    grid = count_grid()
    early, late = np.meshgrid(grid, grid, indexing="ij")
    keep = early > late
    early = early[keep]
    late = late[keep]
    ratio = np.log(early / late)

    whole = []
    usual = []
    worst_points = []
    for spacing in GATE_SPACINGS:
        code = codes(early, late, scale_factor(spacing))
        truth = spacing / ratio
        estimate = (code > 0) & (code < 65535)
        error = np.abs(code - truth) / truth
        whole.append(error[estimate])
        worst = np.argmax(np.where(estimate, error, 0))
        worst_points.append((error[worst], early[worst], late[worst], spacing, code[worst], truth[worst]))

        # Usual operating range: tau from dt/10 to 2 dt and some counts in each gate.
        operating = estimate & usual_range(truth, spacing, late, code)
        usual.append(error[operating])
        print(f"dt {spacing:5d} ps: whole range {summarize(error[estimate])}")

    print(f"all gate spacings, whole range: {summarize(np.concatenate(whole))}")
    print(f"all gate spacings, usual range: {summarize(np.concatenate(usual))}")
    error, worst_early, worst_late, spacing, code, truth = max(worst_points)
    print(f"worst point: E {worst_early}, L {worst_late}, dt {spacing} ps, code {code}, true {truth:.1f} ps")


# Every pair of counts in the usual range
#
# The code depends on E and L only through lg(E) and lg(L), and each lg value
# is taken by one run of consecutive counts. For one pair of runs the code is
# fixed, and the relative error |code ln(E/L) / dt - 1| grows both ways from
# its zero in ln(E/L). Its largest value over the pair is therefore at the
# smallest or the largest ratio E/L that the two runs give inside the usual
# range, and only tau <= 2 dt, ln(E/L) >= 1/2, can cut a pair of runs short.

def count_runs(low, high):
    counts = np.arange(low, high + 1)
    values = log2_q4_12(counts)
    starts = np.flatnonzero(np.diff(values, prepend=-1))
    ends = np.append(starts[1:], counts.size) - 1
    return counts[starts], counts[ends], values[starts]


def least_early(late):
    early = np.ceil(late * np.exp(0.5)).astype(np.int64)
    early = np.where(np.log((early - 1) / late) >= 0.5, early - 1, early)
    return np.where(np.log(early / late) < 0.5, early + 1, early)


def ratio_ends(count_max):
    """(E, L) at the smallest and the largest usual ratio of every pair of runs."""
    early_first, early_last, early_value = count_runs(1, count_max)
    late_first, late_last, late_value = count_runs(LATE_MIN, count_max)
    early_run, late_run = np.meshgrid(np.arange(early_value.size), np.arange(late_value.size),
                                      indexing="ij")
    keep = early_value[early_run] > late_value[late_run]
    early_run = early_run[keep]
    late_run = late_run[keep]

    # Largest ratio
    high_early = early_last[early_run]
    high_late = late_first[late_run]
    usual = np.log(high_early / high_late) >= 0.5
    assert np.all(np.log(high_early / high_late) <= 10), "a pair of runs reaches tau < dt/10"
    early_run = early_run[usual]
    late_run = late_run[usual]
    high_early = high_early[usual]
    high_late = high_late[usual]

    # Smallest ratio, searched over L where tau = 2 dt falls inside the pair
    low_early = early_first[early_run]
    low_late = late_last[late_run]
    cut = np.flatnonzero(np.log(low_early / low_late) < 0.5)
    best_early = high_early[cut]
    best_late = high_late[cut]
    first = late_first[late_run[cut]]
    last = late_last[late_run[cut]]
    floor = early_first[early_run[cut]]
    ceiling = early_last[early_run[cut]]
    for offset in range(int((last - first).max()) + 1):
        late = first + offset
        early = np.maximum(floor, least_early(late))
        better = (late <= last) & (early <= ceiling) & (early * best_late < best_early * late)
        best_early = np.where(better, early, best_early)
        best_late = np.where(better, late, best_late)
    low_early[cut] = best_early
    low_late[cut] = best_late

    return np.concatenate([low_early, high_early]), np.concatenate([low_late, high_late])


def usual_errors(early, late, spacing):
    code = codes(early, late, scale_factor(spacing))
    truth = spacing / np.log(early / late)
    error = np.where(usual_range(truth, spacing, late, code), np.abs(code - truth) / truth, -1.0)
    return error, code, truth


def worst_usual(early, late, spacing):
    error, code, truth = usual_errors(early, late, spacing)
    worst = np.argmax(error)
    return error[worst], early[worst], late[worst], code[worst], truth[worst]


def worst_per_run_pair(early, late, spacing):
    """Largest usual error of each pair of lg values, -1 where none is usual."""
    key = log2_q4_12(early) * 65536 + log2_q4_12(late)
    order = np.argsort(key, kind="stable")
    key = key[order]
    starts = np.flatnonzero(np.diff(key, prepend=-1))
    error = usual_errors(early[order], late[order], spacing)[0]
    return key[starts], np.maximum.reduceat(error, starts)


def check_against_brute_force():
    early = np.arange(1, CHECK_COUNT_MAX + 1)[:, None]
    late = np.arange(LATE_MIN, CHECK_COUNT_MAX + 1)[None, :]
    keep = early > late
    every_early = np.broadcast_to(early, keep.shape)[keep]
    every_late = np.broadcast_to(late, keep.shape)[keep]
    ends = ratio_ends(CHECK_COUNT_MAX)

    for spacing in EXHAUSTIVE_SPACINGS:
        every_key, every_worst = worst_per_run_pair(every_early, every_late, spacing)
        end_key, end_worst = worst_per_run_pair(*ends, spacing)
        found = np.full(every_key.size, -1.0)
        found[np.searchsorted(every_key, end_key)] = end_worst
        wrong = np.flatnonzero(found != every_worst)
        if wrong.size:
            key = every_key[wrong[0]]
            raise SystemExit(f"dt {spacing} ps, counts to {CHECK_COUNT_MAX}: lg(E) {key >> 16}, "
                             f"lg(L) {key & 0xFFFF}: ends give {found[wrong[0]]:.6%}, "
                             f"every pair gives {every_worst[wrong[0]]:.6%}")
    print(f"ends of the runs give the largest error of every pair of lg values, "
          f"counts up to {CHECK_COUNT_MAX}, {len(EXHAUSTIVE_SPACINGS)} gate spacings")


def describe(worst):
    error, early, late, code, truth = worst
    return f"max {error:.4%} at E {early}, L {late}, code {code} against {truth:.2f} ps"


def sweep_every_spacing(early, late):
    """Worst point at each gate spacing from 1 to 65535 ps."""
    # Points with one D share the code, so only the ends of ln(E/L) per D count.
    difference = log2_q4_12(early) - log2_q4_12(late)
    ratio = np.log(early / late)
    order = np.lexsort((ratio, difference))
    difference = difference[order]
    starts = np.flatnonzero(np.diff(difference, prepend=-1))
    ends = np.append(starts[1:], difference.size) - 1
    chosen = np.concatenate([order[starts], order[ends]])
    step = difference[np.concatenate([starts, ends])]
    ratio = np.log(early[chosen] / late[chosen])

    worst = []
    for block in range(1, 65536, SWEEP_BLOCK):
        spacing = np.arange(block, min(block + SWEEP_BLOCK, 65536))[:, None]
        scale = (spacing * LOG2E_Q15) >> 3
        code = np.where(scale >= step * 65536, 65535, scale // step)
        truth = spacing / ratio
        error = np.where(usual_range(truth, spacing, late[chosen], code), np.abs(code - truth) / truth, -1.0)
        column = np.argmax(error, axis=1)
        for row, index in enumerate(column):
            worst.append((error[row, index], int(spacing[row, 0]), chosen[index], code[row, index]))
    return worst


def exhaustive():
    check_against_brute_force()
    early, late = ratio_ends(COUNT_MAX - 1)
    print(f"every pair of counts, L >= {LATE_MIN}, E <= {COUNT_MAX - 1}, tau from dt/10 to 2 dt, "
          f"code >= {CODE_MIN}: {early.size // 2} pairs of lg values")
    worst = sweep_every_spacing(early, late)
    for spacing in EXHAUSTIVE_SPACINGS:
        listed = worst_usual(early, late, spacing)
        if listed[0] != worst[spacing - 1][0]:
            raise SystemExit(f"dt {spacing} ps: the sweep gives {worst[spacing - 1][0]:.6%}, "
                             f"the ends give {listed[0]:.6%}")
        print(f"dt {spacing:5d} ps: {describe(listed)}")

    for low in (1, 1000):
        error, spacing, index, code = max(entry for entry in worst if entry[1] >= low)
        truth = spacing / np.log(early[index] / late[index])
        print(f"every dt from {low} to 65535 ps: max {error:.4%} at dt {spacing} ps, "
              f"E {early[index]}, L {late[index]}, code {code} against {truth:.2f} ps")


if __name__ == "__main__":
    main()
    exhaustive()
