#!/usr/bin/env python3
"""Order of a level's signal pins along the die edges, from its final DEF."""

import argparse
import re
import sys
from pathlib import Path

RECT = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


class DefError(Exception):
    pass


def read_pins(path):
    """Die area, units and every signal pin's shape in die coordinates."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    start = re.search(r"^PINS \d+ ;", text, re.M)
    end = re.search(r"^END PINS\b", text, re.M)
    if not (units and die and start and end):
        raise DefError(f"{path}: no units, die area or PINS section")

    pins = {}
    for statement in text[start.end():end.start()].split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        name = head.group(1)
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        rects = RECT.findall(statement)
        placements = PLACEMENT.findall(statement)
        if len(rects) != 1 or len(placements) != 1:
            raise DefError(f"{name}: {len(rects)} shapes and {len(placements)} placements, one of each expected")
        layer, *box = rects[0]
        status, x, y, orient = placements[0]
        # Every pin the flow places is upright; other orientations would need the shape turned.
        if orient != "N":
            raise DefError(f"{name}: orientation {orient}, only N is read")
        x, y = int(x), int(y)
        x1, y1, x2, y2 = (int(value) for value in box)
        pins[name] = {
            "direction": direction.group(1) if direction else "-",
            "layer": layer,
            "status": status,
            "box": (x + x1, y + y1, x + x2, y + y2),
        }
    if not pins:
        raise DefError(f"{path}: no signal pins")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


def side_of(name, box, die):
    x1, y1, x2, y2 = box
    left, bottom, right, top = die
    touching = [side for side, edge in (("W", x1 == left), ("E", x2 == right),
                                        ("S", y1 == bottom), ("N", y2 == top)) if edge]
    if len(touching) != 1:
        raise DefError(f"{name}: shape {box} touches {len(touching)} die edges")
    return touching[0]


def pin_table(dbu, die, pins):
    rows = []
    for name, pin in pins.items():
        side = side_of(name, pin["box"], die)
        x1, y1, x2, y2 = pin["box"]
        if side in ("N", "S"):
            offset = (x1 + x2) / 2 - die[0]
        else:
            offset = (y1 + y2) / 2 - die[1]
        rows.append({"pin": name, "direction": pin["direction"], "side": side,
                     "layer": pin["layer"], "offset": offset / dbu})
    order = {}
    for row in sorted(rows, key=lambda row: (row["side"], row["offset"], row["layer"], row["pin"])):
        order[row["side"]] = order.get(row["side"], 0) + 1
        row["order"] = order[row["side"]]
    return sorted(rows, key=lambda row: ("NESW".index(row["side"]), row["order"]))


def describe(pin, dbu):
    x1, y1, x2, y2 = (value / dbu for value in pin["box"])
    return f"{pin['direction']} {pin['status']} {pin['layer']} ({x1:.3f} {y1:.3f}) ({x2:.3f} {y2:.3f}) um"


def differences(path_a, read_a, path_b, read_b):
    dbu_a, die_a, pins_a = read_a
    dbu_b, die_b, pins_b = read_b
    found = []
    if (dbu_a, die_a) != (dbu_b, die_b):
        found.append(f"units or die area: {dbu_a} {die_a} in {path_a}, {dbu_b} {die_b} in {path_b}")
    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_b:
            found.append(f"{name}: missing from {path_b}")
        elif name not in pins_a:
            found.append(f"{name}: missing from {path_a}")
        elif pins_a[name] != pins_b[name]:
            found.append(f"{name}: {describe(pins_a[name], dbu_a)} in {path_a}, "
                         f"{describe(pins_b[name], dbu_b)} in {path_b}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_a", help="revision A's final DEF")
    parser.add_argument("--compare", metavar="DEF", help="revision B's final DEF, which must have the same pins")
    parser.add_argument("--names", nargs=2, default=["revision A", "revision B"], metavar=("A", "B"),
                        help="names of the two layouts in messages and the header")
    parser.add_argument("-o", "--output", help="table to write")
    args = parser.parse_args()
    name_a, name_b = args.names
    if not (args.compare or args.output):
        parser.error("nothing to do: give --compare, --output or both")

    try:
        read_a = read_pins(args.def_a)
        if args.compare:
            found = differences(args.def_a, read_a, args.compare, read_pins(args.compare))
            for line in found[:20]:
                print(f"pin order: {line}", file=sys.stderr)
            if found:
                sys.exit(f"pin order: {len(found)} {'pin differs' if len(found) == 1 else 'pins differ'} between {name_a} and {name_b}")
            print(f"pin order: {len(read_a[2])} pins identical in {args.def_a} and {args.compare}")
        rows = pin_table(*read_a)
    except (DefError, OSError) as error:
        sys.exit(f"pin order: {error}")

    if args.output:
        with open(args.output, "w") as table:
            source = args.def_a + (f" ({name_b}'s {args.compare} has the same pins)" if args.compare else "")
            table.write(f"# Generated by scripts/pin_order.py from {source}. Do not edit.\n")
            table.write("pin\tdirection\tside\torder\tlayer\toffset_um\n")
            for row in rows:
                table.write(f"{row['pin']}\t{row['direction']}\t{row['side']}\t{row['order']}\t"
                            f"{row['layer']}\t{row['offset']:.3f}\n")
        counts = ", ".join(f"{side} {sum(row['side'] == side for row in rows)}" for side in "NESW")
        print(f"pin order: {len(rows)} pins ({counts}) written to {args.output}")


if __name__ == "__main__":
    main()
