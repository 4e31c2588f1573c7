"""Compares two GDS files of one level on the layers below a given one, as masks."""

import argparse
import sys

import klayout.db as db

# GDS layers of the kit's routing, from M2 and V1 up
UPPER_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--also", type=int, nargs="*", default=[], help="upper GDS layers to compare too")
    args = parser.parse_args()

    layouts = []
    for path in (args.start, args.final):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    if layouts[0].top_cell().name != layouts[1].top_cell().name:
        sys.exit(f"base layers: top cells {layouts[0].top_cell().name} and {layouts[1].top_cell().name}")

    pairs = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in UPPER_LAYERS or info.layer in args.also:
                pairs.add((info.layer, info.datatype))
    if not pairs:
        sys.exit("base layers: no layer to compare")

    # Hierarchical XOR of the merged masks, so that a via pad inside a pin is no change
    store = db.DeepShapeStore()
    changed = 0
    for layer, datatype in sorted(pairs):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        if count:
            changed += 1
            box = difference.bbox()
            print(f"base layers: {layer}/{datatype} differs in {count} shapes within {box}")
    print(f"base layers: {len(pairs)} layers compared, {changed} differ")
    return 1 if changed else 0


if __name__ == "__main__":
    sys.exit(main())
