#!/usr/bin/env python3
"""Table of a level's spare cells and their use in revision B."""

import argparse
import re
import sys
from pathlib import Path

SPARE_NAME = re.compile(r"^spare_(?:(band\d+)_)?r(\d+)c(\d+)_(\w+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


class DefError(Exception):
    pass


def read_spare_types(path):
    text = Path(path).read_text()
    block = re.search(r"set spare_types \{(.*?)\n\}", text, re.S)
    if not block:
        raise DefError(f"{path}: no spare_types list")
    types = []
    for line in block.group(1).splitlines():
        entry = re.match(r"\s*(\w+)\s+(\w+)\s+\{([^}]*)\}", line)
        if entry:
            types.append((entry.group(1), entry.group(2), entry.group(3).split()))
    if not types:
        raise DefError(f"{path}: spare_types is empty")
    return types


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end:
        raise DefError(f"{path}: no {name} section")
    return text[start.end():end.start()]


def read_def(path):
    """Spare placements and the nets on every spare pin."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))

    cells = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not head or not head.group(1).startswith("spare_"):
            continue
        placed = PLACEMENT.search(statement)
        if not placed:
            raise DefError(f"{path}: spare {head.group(1)} is not placed")
        cells[head.group(1)] = {
            "cell": head.group(2),
            "x": int(placed.group(1)),
            "y": int(placed.group(2)),
            "orient": placed.group(3),
        }

    # Only the part of a net before its first option lists its pins.
    pins = {}
    for statement in section(text, "NETS", path).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        net = head.group(1)
        connections = re.split(r"\s\+\s", statement[head.end():], maxsplit=1)[0]
        for inst, pin in CONNECTION.findall(connections):
            if inst.startswith("spare_"):
                pins[(inst, pin)] = net
    return dbu, cells, pins


def cluster_key(name):
    band, row, column, _ = SPARE_NAME.match(name).groups()
    return (band or "", int(row), int(column))


def cluster_label(band, row, column):
    return f"{band}_r{row}c{column}" if band else f"r{row}c{column}"


def spares_of(path, cells, types):
    """Spares of a level grouped by cluster, with each cluster's cells checked."""
    tags = {tag: (cell, tie_pins) for tag, cell, tie_pins in types}
    clusters = {}
    for name in cells:
        match = SPARE_NAME.match(name)
        if not match:
            raise DefError(f"{path}: {name} does not follow the spare naming")
        tag = match.group(4)
        if tag != "tie" and tag not in tags:
            raise DefError(f"{path}: {name} has an unknown spare type {tag}")
        clusters.setdefault(cluster_key(name), {})[tag] = name

    # The clusters of each band fill a grid of rows and columns.
    for band in sorted({band for band, _, _ in clusters}):
        grid = [(row, column) for key_band, row, column in clusters if key_band == band]
        rows = max(row for row, _ in grid) + 1
        columns = max(column for _, column in grid) + 1
        for row in range(rows):
            for column in range(columns):
                if (band, row, column) not in clusters:
                    raise DefError(f"{path}: cluster {cluster_label(band, row, column)} is missing "
                                   f"from the {rows} x {columns} grid")

    for key, members in clusters.items():
        missing = [tag for tag in ["tie", *tags] if tag not in members]
        if missing:
            raise DefError(f"{path}: cluster {cluster_label(*key)} lacks {', '.join(missing)}")
        for tag, name in members.items():
            expected = "TIELO" if tag == "tie" else tags[tag][0] + "_"
            if not cells[name]["cell"].startswith(expected):
                raise DefError(f"{path}: {name} is a {cells[name]['cell']}, not a {expected.rstrip('_')}")
    return clusters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def-a", required=True, help="revision A's final DEF")
    parser.add_argument("--def-b", required=True, help="revision B's final DEF")
    parser.add_argument("--change", required=True, help="revision B change made at this level")
    parser.add_argument("--change-of", action="append", default=[], metavar="SPARE=CHANGE",
                        help="another change that uses this spare; a spare named here must be used")
    parser.add_argument("--spares", default="flow/spares.tcl", help="script that defines the spare types")
    parser.add_argument("--names", nargs=2, default=["revision A", "revision B"], metavar=("A", "B"),
                        help="names of the two layouts in messages and the header")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    name_a, name_b = args.names

    try:
        types = read_spare_types(args.spares)
        dbu, cells_a, pins_a = read_def(args.def_a)
        _, cells_b, pins_b = read_def(args.def_b)
        clusters = spares_of(args.def_a, cells_a, types)
    except (DefError, OSError) as error:
        sys.exit(f"spare map: {error}")

    errors = []
    other_change = {}
    for entry in args.change_of:
        name, _, change = entry.partition("=")
        if not name or not change:
            sys.exit(f"spare map: cannot read --change-of {entry}")
        other_change[name] = change

    # Revision A: every spare input on its cluster's tie net
    for key, members in clusters.items():
        tie_net = f"{members['tie'][:-len('_tie')]}_low"
        if pins_a.get((members["tie"], "L")) != tie_net:
            errors.append(f"{members['tie']}/L is not on {tie_net} in {name_a}")
        for tag, _, tie_pins in types:
            for pin in tie_pins:
                net = pins_a.get((members[tag], pin))
                if net != tie_net:
                    errors.append(f"{members[tag]}/{pin} is on {net or 'no net'} in {name_a}, not {tie_net}")

    # Revision B: the same cells in the same places
    for name, placement in cells_a.items():
        if name not in cells_b:
            errors.append(f"{name} is missing from {name_b}")
        elif cells_b[name] != placement:
            errors.append(f"{name} differs in {name_b}: {cells_b[name]} against {placement}")
    for name in sorted(set(cells_b) - set(cells_a)):
        errors.append(f"{name} is new in {name_b}")

    if errors:
        for error in errors[:20]:
            print(f"spare map: {error}", file=sys.stderr)
        sys.exit(f"spare map: {len(errors)} {'problem' if len(errors) == 1 else 'problems'}")

    rows = []
    used = {}
    changes = {}
    for key in sorted(clusters):
        members = clusters[key]
        tie_net = f"{members['tie'][:-len('_tie')]}_low"
        for tag, _, tie_pins in types:
            name = members[tag]
            cell = cells_a[name]
            moved = [pin for pin in tie_pins if pins_b.get((name, pin)) != tie_net]
            change = other_change.pop(name, args.change)
            if moved:
                connected = sorted((pin, net) for (inst, pin), net in pins_b.items() if inst == name)
                nets = " ".join(f"{pin}={net}" for pin, net in connected)
                used[cell["cell"]] = used.get(cell["cell"], 0) + 1
                changes[change] = changes.get(change, 0) + 1
            elif change != args.change:
                errors.append(f"{name} is given change {change} but is not used in {name_b}")
            rows.append([
                name, cell["cell"], tag,
                f"{cell['x'] / dbu:.3f}", f"{cell['y'] / dbu:.3f}",
                cluster_label(*key),
                "yes" if moved else "no",
                change if moved else "-",
                nets if moved else "-",
            ])
    errors.extend(f"{name} is given a change but is no spare" for name in sorted(other_change))
    if errors:
        for error in errors:
            print(f"spare map: {error}", file=sys.stderr)
        sys.exit(f"spare map: {len(errors)} {'problem' if len(errors) == 1 else 'problems'}")

    with open(args.output, "w") as table:
        if args.def_a == args.def_b:
            table.write(f"# Generated by scripts/spare_map.py from {args.def_a} ({name_a}). Do not edit.\n")
        else:
            table.write(f"# Generated by scripts/spare_map.py from {args.def_a} ({name_a}) "
                        f"and {args.def_b} ({name_b}). Do not edit.\n")
        table.write("\t".join(["instance", "cell", "type", "x_um", "y_um", "cluster",
                               "used_in_b", "change", "nets_in_b"]) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")

    summary = ", ".join(f"{count} {cell}" for cell, count in sorted(used.items())) or "none"
    by_change = ", ".join(f"{count} by change {change}" for change, count in sorted(changes.items())) or "none"
    print(f"spare map: {len(rows)} spares in {len(clusters)} clusters, "
          f"{sum(used.values())} used in {name_b}, {by_change} ({summary})")


if __name__ == "__main__":
    main()
