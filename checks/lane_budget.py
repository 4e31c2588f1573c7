#!/usr/bin/env python3
"""Lane input budget of the partition, derived from the top that drives it.

Reads the lane sessions of checks/lane_budget.tcl: the top with the
partition's timing view and the partition alone under its own constraints,
each at SS and FF. For every partition instance and lane input it takes the
arrival at the pin against the clock arrival at the partition's reference
register as the top sees it, adds the extra early-late spread of the top's
longer clock path, and takes off the delay of the partition's own driver
model. The worst over every pin, plus the margin, is the budget. With
--check it fails when the partition's constraints are kinder.
"""

import argparse
import csv
import math
import re
import sys


def fail(message):
    print(f"lane budget: {message}")
    sys.exit(2)


def load(path, view, corner):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"can't read {path}: {error}")
    rows = [row for row in rows if row["direction"] == "input"]
    if not rows:
        fail(f"{path} holds no lane input")
    for row in rows:
        if row["view"] != view or row["corner"] != corner:
            fail(f"{path} holds a {row['view']} {row['corner']} row, expected {view} {corner}")
    return rows


def number(row, key):
    try:
        value = float(row[key])
    except (KeyError, TypeError, ValueError):
        fail(f"{row.get('instance')} {row.get('port')}: no {key}")
    if math.isinf(value) or math.isnan(value):
        fail(f"{row['instance']} {row['port']}: {key} is {value}")
    return value


def lane_budgets(path):
    """The -max and -min input delays of the lane inputs in the constraints."""
    found = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    for match in re.finditer(r"^set_input_delay\s+\S+\s+-(max|min)\s+(-?[0-9.]+)\s+\$lane_inputs\s*$", text, re.M):
        if match.group(1) in found:
            fail(f"{path} sets the lane -{match.group(1)} twice")
        found[match.group(1)] = float(match.group(2))
    if set(found) != {"max", "min"}:
        fail(f"{path} has no lane -max and -min input delay")
    return found


def derive(top_rows, alone_rows, budget, side):
    """One corner: the need of every instance and pin, worst first."""
    alone = {row["port"]: row for row in alone_rows}
    first = alone_rows[0]
    if side == "max":
        # Setup at SS: late arrivals, late reference
        internal = number(first, "reference_late") - number(first, "clock_late")
    else:
        internal = number(first, "reference_early") - number(first, "clock_early")
    alone_spread = number(first, "clock_late") - number(first, "clock_early")

    needs = []
    for row in top_rows:
        port = row["port"]
        if port not in alone:
            fail(f"no partition row for {port}")
        mine = alone[port]
        spread = number(row, "clock_late") - number(row, "clock_early") - alone_spread
        if side == "max":
            reference = number(row, "clock_late") + internal
            arrival = number(row, "arrival_max")
            source = number(row, "source_max")
            driver = number(mine, "arrival_max") - number(mine, "reference_late") - budget
            need = arrival - reference + spread - driver
        else:
            reference = number(row, "clock_early") + internal
            arrival = number(row, "arrival_min")
            source = number(row, "source_min")
            driver = number(mine, "arrival_min") - number(mine, "reference_early") - budget
            need = arrival - reference - spread - driver
        needs.append({
            "instance": row["instance"], "port": port, "need": need,
            "source": source - reference, "buffer": arrival - source, "spread": spread, "driver": driver,
            "slew_top": number(row, "slew_max" if side == "max" else "slew_min"),
            "slew_alone": number(mine, "slew_max" if side == "max" else "slew_min"),
            "slack_top": number(row, "slack_setup" if side == "max" else "slack_hold"),
            "slack_alone": number(mine, "slack_setup" if side == "max" else "slack_hold"),
        })
    needs.sort(key=lambda item: -item["need"] if side == "max" else item["need"])
    return needs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-ss", required=True)
    parser.add_argument("--top-ff", required=True)
    parser.add_argument("--alone-ss", required=True)
    parser.add_argument("--alone-ff", required=True)
    parser.add_argument("--sdc", required=True, help="the partition's sign-off constraints that the alone sessions read")
    parser.add_argument("--top-sdc", required=True, help="the top's constraints that the top sessions read")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--report")
    args = parser.parse_args()

    budgets = lane_budgets(args.sdc)
    top_budgets = lane_budgets(args.top_sdc)
    setup = derive(load(args.top_ss, "view", "SS"), load(args.alone_ss, "partition", "SS"), budgets["max"], "max")
    hold = derive(load(args.top_ff, "view", "FF"), load(args.alone_ff, "partition", "FF"), budgets["min"], "min")
    if len(setup) != len(hold):
        fail("the SS and FF sessions hold different pins")

    derived_max = math.ceil(setup[0]["need"] + args.margin)
    derived_min = math.floor(hold[0]["need"] - args.margin)

    lines = [
        f"constraints: {args.sdc} (lane -max {budgets['max']:g}, -min {budgets['min']:g} ps)",
        f"pins: {len(setup)} lane inputs, margin {args.margin:g} ps",
        "",
        "term (ps)                                           setup SS   hold FF",
    ]
    worst_setup = setup[0]
    worst_hold = hold[0]
    lines.append(f"{'top port budget':<50}  {top_budgets['max']:+8.1f}  {top_budgets['min']:+8.1f}")
    worst_setup["reference"] = worst_setup["source"] - top_budgets["max"]
    worst_hold["reference"] = worst_hold["source"] - top_budgets["min"]
    rows = [
        ("top's reference and port driver, against ours", "reference"),
        ("lane buffer and wire to the pin", "buffer"),
        ("extra early-late spread of the top's clock path", "spread"),
        ("partition's driver model, taken off", "driver"),
    ]
    for label, key in rows:
        hold_value = worst_hold[key]
        if key == "spread":
            hold_value = -hold_value
        if key == "driver":
            lines.append(f"{label:<50}  {-worst_setup[key]:+8.1f}  {-hold_value:+8.1f}")
        else:
            lines.append(f"{label:<50}  {worst_setup[key]:+8.1f}  {hold_value:+8.1f}")
    lines.append(f"{'need':<50}  {worst_setup['need']:+8.1f}  {worst_hold['need']:+8.1f}")
    lines.append(f"{'derived budget with the margin':<50}  {derived_max:+8d}  {derived_min:+8d}")
    lines.append("")
    lines.append(f"worst setup pin: {worst_setup['instance']}/{worst_setup['port']}, "
                 f"slew {worst_setup['slew_top']:.1f} ps at the top, {worst_setup['slew_alone']:.1f} ps alone")
    lines.append(f"worst hold pin: {worst_hold['instance']}/{worst_hold['port']}, "
                 f"slew {worst_hold['slew_top']:.1f} ps at the top, {worst_hold['slew_alone']:.1f} ps alone")
    top_setup = min(item["slack_top"] for item in setup)
    top_hold = min(item["slack_top"] for item in hold)
    alone_setup = min(item["slack_alone"] for item in setup)
    alone_hold = min(item["slack_alone"] for item in hold)
    lines.append(f"worst lane slack, setup SS / hold FF: top {top_setup:+.1f} / {top_hold:+.1f}, "
                 f"partition alone {alone_setup:+.1f} / {alone_hold:+.1f}")

    # The partition alone at the derived budget, pin by pin
    predicted_setup = min(item["slack_alone"] - (derived_max - budgets["max"]) for item in setup)
    predicted_hold = min(item["slack_alone"] + (derived_min - budgets["min"]) for item in hold)
    lines.append(f"partition alone at the derived budget, estimated: {predicted_setup:+.1f} / {predicted_hold:+.1f}")

    verdict = 0
    if args.check:
        kinder = []
        if budgets["max"] < derived_max:
            kinder.append(f"-max {budgets['max']:g} below the derived {derived_max}")
        if budgets["min"] > derived_min:
            kinder.append(f"-min {budgets['min']:g} above the derived {derived_min}")
        if kinder:
            lines.append("FAIL lane budget kinder than the top: " + ", ".join(kinder))
            verdict = 1
        else:
            lines.append("PASS lane budget at least as strict as derived from the top")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return verdict


if __name__ == "__main__":
    sys.exit(main())
