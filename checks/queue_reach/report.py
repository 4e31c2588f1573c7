#!/usr/bin/env python3
"""Judge the queue reach run from the property statuses of its sby tasks."""

import argparse
import json
import re
import sys

BANKS = 8
LANES = 4
RANKS = 4

TASK = re.compile(r"(cover|prove)_bank([0-7])$")
PROPERTY = re.compile(
    r"queue_reach\.\\?g_lane\[(\d)\]\.g_rank\[(\d)\]\.g_slot\[(\d+)\]\."
    r"(?:g_reachable\.reached|g_unreachable\.never)$")
KIND = {"cover": "COVER", "prove": "ASSERT"}


def ranges(values):
    """Write sorted integers as runs, e.g. 0-3, 5."""
    runs = []
    for value in sorted(values):
        if runs and value == runs[-1][1] + 1:
            runs[-1][1] = value
        else:
            runs.append([value, value])
    return ", ".join(f"{low}-{high}" if high > low else f"{low}" for low, high in runs) or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("status", help="sby --statusfmt jsonl output of the run")
    parser.add_argument("--slots", type=int, default=16, help="QUEUE_DEPTH")
    parser.add_argument("--seconds", type=int, help="run time to note in the report")
    parser.add_argument("--report", required=True)
    parser.add_argument("--list", required=True)
    args = parser.parse_args()

    errors = []
    results = {}

    # Property statuses
    with open(args.status) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            try:
                row = json.loads(line)
                task = TASK.match(row["task_name"])
                prop = PROPERTY.match(row["name"])
                kind = row["kind"]
                status = row["status"]
            except (ValueError, KeyError):
                task = prop = None
            if not task or not prop or kind != KIND[task[1]]:
                errors.append(f"unparsed status line {number}: {line.strip()}")
                continue
            bank = int(task[2])
            key = (bank, int(prop[1]), int(prop[2]), int(prop[3]))
            if key[1] >= LANES or key[2] >= RANKS or key[3] >= args.slots:
                errors.append(f"status line {number} names no combination: {row['name']}")
                continue
            if key in results:
                errors.append(f"bank {bank} lane {key[1]} rank {key[2]} slot {key[3]}: two statuses")
                continue
            results[key] = (kind, status, row.get("depth"), row.get("trace") or "")

    # Claims against outcomes
    summary = []
    reached = []
    for bank in range(BANKS):
        covered = proved = 0
        found = {}
        if not any(key[0] == bank for key in results):
            errors.append(f"bank {bank}: no status for any combination")
            summary.append(f"bank {bank}: no status")
            continue
        for lane in range(LANES):
            for rank in range(RANKS):
                for slot in range(args.slots):
                    key = (bank, lane, rank, slot)
                    name = f"bank {bank} lane {lane} rank {rank} slot {slot}"
                    if key not in results:
                        errors.append(f"{name}: no status")
                        continue
                    kind, status, depth, trace = results[key]
                    if kind == "COVER" and status == "PASS":
                        covered += 1
                    elif kind == "ASSERT" and status == "PASS":
                        proved += 1
                    elif kind == "ASSERT" and status == "FAIL":
                        at = f" at step {depth}" if depth is not None else ""
                        errors.append(f"{name}: claimed unreachable, reached{at} ({trace})")
                    elif kind == "COVER":
                        errors.append(f"{name}: claimed reachable, not covered ({status})")
                    else:
                        errors.append(f"{name}: claimed unreachable, undecided ({status})")
                    if status == ("PASS" if kind == "COVER" else "FAIL"):
                        found.setdefault(rank, {}).setdefault(lane, set()).add(slot)
                        reached.append((bank, lane, rank, slot, depth, trace))
        summary.append(f"bank {bank}: {covered} reachable (covered), {proved} unreachable (proved)")
        for rank in range(RANKS):
            slots = found.get(rank, {})
            per_lane = [ranges(slots.get(lane, ())) for lane in range(LANES)]
            if len(set(per_lane)) == 1:
                summary.append(f"  rank {rank}: slots {per_lane[0]} on every lane")
            else:
                for lane in range(LANES):
                    summary.append(f"  rank {rank} lane {lane}: slots {per_lane[lane]}")

    # Report and list
    with open(args.report, "w") as report:
        report.write(f"Pushes during a pop, QUEUE_DEPTH {args.slots}\n")
        report.write("Steps count from the reset cycle, which is step 0.\n")
        for line in summary:
            report.write(line + "\n")
        for line in errors:
            report.write(f"FAIL {line}\n")
        if args.seconds is not None:
            report.write(f"run time {args.seconds} s\n")
        report.write("QUEUE REACH FAIL\n" if errors else "QUEUE REACH PASS\n")

    with open(args.list, "w") as listing:
        listing.write("bank\tlane\trank\tslot\tstep\ttrace\n")
        for bank, lane, rank, slot, depth, trace in reached:
            listing.write(f"{bank}\t{lane}\t{rank}\t{slot}\t{'' if depth is None else depth}\t{trace}\n")

    with open(args.report) as report:
        sys.stdout.write(report.read())
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
