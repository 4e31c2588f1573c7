#!/usr/bin/env python3
"""Print revision B's bench runs, one a line, as the design files give them.

The runs are the sign-off bench's: the same list in the design file of each
revision B level. Each must select revision B, and the directed cases of
revision B (+then=merge, +then=low_counts, +then=status_reset) must each ride
on exactly one run, since the bench holds no more than twelve runs and a case
left out of them is not signed off. A run is printed with its plusargs joined by commas, the form
that the project's bench targets take. Any other finding stops with status 1.
"""

import argparse
import json
import sys

CASES = ("merge", "low_counts", "status_reset")


def runs_of(path):
    with open(path) as handle:
        design = json.load(handle)
    try:
        runs = design["bench"]["plusargs"]
    except (KeyError, TypeError):
        raise SystemExit(f"{path}: no bench plusargs")
    if not isinstance(runs, list) or not all(isinstance(run, str) and run.strip() for run in runs):
        raise SystemExit(f"{path}: bench plusargs are not a list of runs")
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("designs", nargs="+", help="design files of revision B")
    args = parser.parse_args()

    problems = []
    lists = [runs_of(path) for path in args.designs]
    for path, runs in zip(args.designs[1:], lists[1:]):
        if runs != lists[0]:
            problems.append(f"{path}: bench runs differ from {args.designs[0]}")
    runs = lists[0]
    for run in runs:
        words = run.split()
        if not all(word.startswith("+") for word in words):
            problems.append(f"run '{run}': a plusarg without '+'")
        if "+rev=B" not in words:
            problems.append(f"run '{run}': does not select revision B")
    for case in CASES:
        carriers = [run for run in runs if f"+then={case}" in run.split()]
        if len(carriers) != 1:
            problems.append(f"directed case {case}: on {len(carriers)} runs, expected 1")
    if problems:
        for problem in problems:
            print(f"bench runs: {problem}", file=sys.stderr)
        return 1
    for run in runs:
        print(",".join(word[1:] for word in run.split()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
