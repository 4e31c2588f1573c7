#!/usr/bin/env python3
"""Hold a placed level to the floorplan and scan targets."""

import argparse
import json
import os
import re
import sys
import tomllib

UTILIZATION_PCT = 52.0
PIN_CLEARANCE = 1.5
EDGE_CLEARANCE = 0.5
MAX_CHANNEL = 12.0
SITE = 0.054
M4_PITCH = 0.048
ROW = 0.270
SPARE_MASTERS = ["INVx1", "NAND2xp5", "NOR2xp33", "NAND4xp25", "NOR4xp25",
                 "AOI21xp5", "OAI21xp5", "AO22x1", "SDFHx1"]
SPARE_SHARE = 0.03
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SIDE_PIN_PITCH = 0.192
SIDE_PIN_MARGIN = 2.0
PARTITION_PIN_LAYER = "M5"
SCAN_BUFFER_DEPTH = 24
ASPECT_TOLERANCE = 0.05
EDGES = ("north", "west", "east", "south")

# SRAM columns
# An outer column stands within three sites of its core edge and an inner one
# within five of the centre line, which it may cross by a site because the
# floorplan rounds the centre to the site grid. A pin edge must face at least
# LOGIC_WIDTH um of open core before the next column or the core edge.
COLUMN_EDGES = ("west", "centre-west", "centre-east", "east")
OUTER_REACH = 3 * SITE
CENTRE_REACH = 5 * SITE
LOGIC_WIDTH = 10.0
COLUMN_ORIENTS = {"R0": "N", "MY": "FN"}

# Level plans
# A partition plan gives its SRAM columns or leaves them to the flow's
# settings. A top plan gives the partition rows, the edge of the stream and
# control pins, the edges whose pins must lie beside the strip and, where
# set, the bounds of the die's width over its height. Everything else is
# read off the DEF.
PARTITION_PLANS = {
    "flim_partition": {"columns": "west:MY:3,2,1,0 east:R0:7,6,5,4", "checks": ()},
    "flim_partition_rf64": {"columns": None, "checks": ("die_aspect", "pin_capacity", "row_parity")},
}
TOP_PLANS = {
    "flim_top": {"rows": 1, "stream_edge": "south", "beside_strip": (), "bands": False, "checks": ()},
    "flim_top_dual": {"rows": 2, "stream_edge": "east", "beside_strip": ("west", "east"), "bands": True,
                      "checks": ("die_size", "lane_pins", "pin_capacity", "row_parity", "row_alignment")},
    # Eight partitions of 83 x 155.5 um with seven channels of 10 um, above
    # a strip of 24 um, make 739 x 180 um, 4.1 to 1. A partition within its
    # own 5% of aspect and channels of up to 12 um keep the top within 3.9
    # to 4.4, so the bounds leave room for that and fail a second partition
    # row or a strip some 30 um taller.
    "flim_top_rf64": {"rows": 1, "stream_edge": "south", "beside_strip": ("west",), "bands": False,
                      "aspect": (3.5, 4.5),
                      "checks": ("die_aspect", "lane_pins", "pin_capacity", "row_parity", "row_alignment")},
}
CHECKS = ["utilization", "die_size", "die_aspect", "keepouts", "pin_sides", "lane_pins", "pin_capacity",
          "macro_orientation", "row_parity", "row_alignment", "scan_chains", "routing_layers", "spares"]
COMMON_CHECKS = ["utilization", "keepouts", "pin_sides", "macro_orientation", "scan_chains",
                 "routing_layers", "spares"]


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    lef = {"sizes": {}, "classes": {}, "pins": {}, "pitches": {}}
    for path in paths:
        macro = layer = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro is None and words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif layer and words[0] == "PITCH":
                    lef["pitches"][layer] = float(words[1])
                elif layer and words[0] == "END" and words[1:] == [layer]:
                    layer = None
                elif macro and words[0] == "SIZE":
                    lef["sizes"][macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    lef["classes"][macro] = words[1]
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "RECT":
                    rect = [float(value) for value in words[1:5]]
                    box = lef["pins"].setdefault(macro, {}).get(pin, rect)
                    lef["pins"][macro][pin] = [min(box[0], rect[0]), min(box[1], rect[1]),
                                               max(box[2], rect[2]), max(box[3], rect[3])]
                elif macro and pin and words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return lef


def statements(text):
    """Split a DEF section into statements that start with '-' and end with ';'."""
    for chunk in text.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].split()


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        raise DefError(f"no {name} section")
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise DefError("no UNITS or DIEAREA")
    dbu = float(units.group(1))
    design = {"dbu": dbu, "die": [int(v) / dbu for v in die.groups()]}

    rows, row_orients = [], []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, count, step = (int(match.group(k)) for k in (1, 2, 4, 5))
        rows.append((x / dbu, y / dbu, (x + count * step) / dbu, (y / dbu) + ROW))
        row_orients.append((y / dbu, match.group(3)))
    if not rows:
        raise DefError("no rows")
    if len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise DefError("a ROW statement that this reader cannot parse")
    design["rows"] = rows
    design["row_orients"] = row_orients

    components = {}
    for words in statements(section(text, "COMPONENTS")):
        name, master = unescape(words[0]), words[1]
        placed = None
        for status in ("PLACED", "FIXED", "FIRM"):
            if status in words:
                at = words.index(status)
                placed = (int(words[at + 2]) / dbu, int(words[at + 3]) / dbu, words[at + 5])
        components[name] = {"master": master, "place": placed}
    design["components"] = components

    pins = {}
    for words in statements(section(text, "PINS")):
        name = unescape(words[0])
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
        place = shape = orient = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]) / dbu, int(words[at + 3]) / dbu)
                orient = words[at + 5]
        if "LAYER" in words:
            at = words.index("LAYER")
            shape = [int(words[at + k]) / dbu for k in (3, 4, 7, 8)]
        pins[name] = {"use": use, "layers": layers, "place": place, "orient": orient, "shape": shape}
    design["pins"] = pins

    blockages = []
    if re.search(r"^BLOCKAGES \d+ ;", text, re.M):
        for words in statements(section(text, "BLOCKAGES")):
            if words[0] == "PLACEMENT" and "RECT" in words:
                at = words.index("RECT")
                values = [int(words[at + k]) / dbu for k in (2, 3, 6, 7)]
                blockages.append(values)
    design["blockages"] = blockages

    nets = {}
    signal_layers = set()
    for words in statements(section(text, "NETS")):
        name = unescape(words[0])
        terms = []
        index = 1
        while index < len(words) and words[index] == "(":
            terms.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        nets[name] = terms
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW") and i + 1 < len(words):
                signal_layers.add(words[i + 1])
    design["nets"] = nets
    design["signal_layers"] = signal_layers

    supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d) \d+ \+ SHAPE",
                                   section(text, "SPECIALNETS")))
    design["supply_layers"] = supply_layers
    return design


def apply_case(design, case):
    """Move, turn or swap components, or move die edges ("die": offsets of x1 y1 x2 y2)."""
    for edit in case.get("edits", [case.get("edit")]):
        if edit is None:
            raise DefError("case has no edit")
        if "swap" in edit:
            first, second = (design["components"].get(name) for name in edit["swap"])
            if first is None or second is None or first["place"] is None or second["place"] is None:
                raise DefError(f"case names no placed components {edit['swap']}")
            first["place"], second["place"] = second["place"], first["place"]
            continue
        if "die" in edit:
            design["die"] = [value + offset for value, offset in zip(design["die"], edit["die"])]
            continue
        component = design["components"].get(edit["component"])
        if component is None or component["place"] is None:
            raise DefError(f"case names no placed component {edit['component']}")
        x, y, _ = component["place"]
        component["place"] = (x + edit.get("dx", 0.0), y + edit.get("dy", 0.0),
                              edit.get("orient", component["place"][2]))


class Checker:
    def __init__(self, design, lef, args):
        self.design = design
        self.lef = lef
        self.sizes = lef["sizes"]
        self.classes = lef["classes"]
        self.args = args
        self.plan = TOP_PLANS.get(args.design)
        self.partition_plan = PARTITION_PLANS.get(args.design)
        self.lane_map = None
        self.results = []
        self.die = design["die"]
        # Rows are cut around macros, and the macros touch the core edges, so
        # the core is the box around both.
        boxes = list(design["rows"]) + [self.box(name) for name in self.macros()]
        self.core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                     max(box[2] for box in boxes), max(box[3] for box in boxes))

    def report(self, name, ok, detail):
        self.results.append((name, ok, detail))

    def box(self, name):
        component = self.design["components"][name]
        x, y, orient = component["place"]
        width, height = self.sizes[component["master"]]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def macros(self):
        return sorted(name for name, component in self.design["components"].items()
                      if self.classes.get(component["master"]) == "BLOCK")

    def cells(self):
        for name, component in self.design["components"].items():
            kind = self.classes.get(component["master"])
            if kind in ("CORE", None) and component["place"] is not None:
                yield name, component

    def is_tap(self, master):
        return master.startswith("TAPCELL")

    # Partition rows, strip and port bands of a top
    def partition_rows(self):
        """Group the partitions by their lower edge, northernmost row first."""
        by_y = {}
        for name in self.macros():
            box = self.box(name)
            by_y.setdefault(round(box[1], 3), []).append((box, name))
        middle = (self.die[1] + self.die[3]) / 2
        rows = []
        for _, members in sorted(by_y.items(), reverse=True):
            members.sort()
            box = (min(item[0][0] for item in members), min(item[0][1] for item in members),
                   max(item[0][2] for item in members), max(item[0][3] for item in members))
            faces = "north" if box[1] + box[3] > 2 * middle else "south"
            rows.append({"members": members, "box": box, "faces": faces})
        return rows

    def strip(self):
        rows = self.partition_rows()
        low = max((row["box"][3] for row in rows if row["faces"] == "south"), default=self.core[1])
        high = min((row["box"][1] for row in rows if row["faces"] == "north"), default=self.core[3])
        spans = [(y1, y2) for _, y1, _, y2 in self.design["rows"] if y1 >= low - 1e-6 and y2 <= high + 1e-6]
        if not spans:
            raise DefError("no rows between the partition rows")
        return min(span[0] for span in spans), max(span[1] for span in spans)

    def band(self, row):
        """Rows between a partition row and the die edge that it faces."""
        _, y1, _, y2 = row["box"]
        if row["faces"] == "north":
            spans = [(low, high) for _, low, _, high in self.design["rows"] if low >= y2 - 1e-6]
        else:
            spans = [(low, high) for _, low, _, high in self.design["rows"] if high <= y1 + 1e-6]
        if not spans:
            return None
        return min(span[0] for span in spans), max(span[1] for span in spans)

    def pin_box(self, instance, pin):
        """A partition pin's box in die coordinates."""
        component = self.design["components"][instance]
        x, y, orient = component["place"]
        width, height = self.sizes[component["master"]]
        if orient not in ("N", "S", "FN", "FS"):
            raise DefError(f"{instance} in {orient}, which this check does not follow")
        x1, y1, x2, y2 = self.lef["pins"][component["master"]][pin]
        if orient in ("S", "FN"):
            x1, x2 = width - x2, width - x1
        if orient in ("S", "FS"):
            y1, y2 = height - y2, height - y1
        return (x + x1, y + y1, x + x2, y + y2)

    # Utilization
    def utilization(self):
        if self.partition_plan is None:
            return
        area = 0.0
        for name, component in self.design["components"].items():
            if component["master"] not in self.sizes:
                self.report("utilization", False, f"no LEF size for {component['master']}")
                return
            width, height = self.sizes[component["master"]]
            area += width * height
        llx, lly, urx, ury = self.core
        percent = 100.0 * area / ((urx - llx) * (ury - lly))
        ok = abs(percent - UTILIZATION_PCT) <= self.args.utilization_tolerance
        self.report("utilization", ok, f"{percent:.2f}% against {UTILIZATION_PCT}% "
                    f"+-{self.args.utilization_tolerance}")

    # Keep-outs
    def covered(self, region):
        x1, y1, x2, y2 = region
        for bx1, by1, bx2, by2 in self.design["blockages"]:
            if bx1 <= x1 + 1e-3 and by1 <= y1 + 1e-3 and bx2 >= x2 - 1e-3 and by2 >= y2 - 1e-3:
                return True
        return False

    def cells_inside(self, regions):
        intruders = []
        for name, component in self.cells():
            if self.is_tap(component["master"]):
                continue
            cx1, cy1, cx2, cy2 = self.box(name)
            for x1, y1, x2, y2 in regions:
                if cx1 < x2 - 1e-3 and cx2 > x1 + 1e-3 and cy1 < y2 - 1e-3 and cy2 > y1 + 1e-3:
                    intruders.append(name)
                    break
        return intruders

    def keepouts(self):
        llx, lly, urx, ury = self.core
        regions = []
        missing = []
        if self.partition_plan:
            # The back edge of an outer column meets the core edge, where
            # the clearance ends.
            for name in self.macros():
                x1, y1, x2, y2 = self.box(name)
                orient = self.design["components"][name]["place"][2]
                if orient == "FN":
                    x1 = max(x1 - EDGE_CLEARANCE, llx)
                    x2 += PIN_CLEARANCE
                else:
                    x1 -= PIN_CLEARANCE
                    x2 = min(x2 + EDGE_CLEARANCE, urx)
                region = (x1, max(y1 - EDGE_CLEARANCE, lly), x2, min(y2 + EDGE_CLEARANCE, ury))
                regions.append(region)
                if not self.covered(region):
                    missing.append(name)
        else:
            # Each keep-out also covers the four rows between its partition
            # row and the strip.
            rows = self.partition_rows()
            for row in rows:
                _, y1, _, y2 = row["box"]
                if row["faces"] == "north":
                    region = (llx, y1 - 4 * ROW + 1e-3, urx, y2)
                else:
                    region = (llx, y1, urx, y2 + 4 * ROW - 1e-3)
                regions.append(region)
                if not self.covered(region):
                    missing.append("partition row" if len(rows) == 1 else f"{row['faces']} partition row")
        intruders = self.cells_inside(regions)
        detail = f"{len(regions)} keep-outs"
        if missing:
            detail += f", no blockage over {', '.join(missing[:4])}"
        if intruders:
            detail += f", {len(intruders)} cells inside (first {intruders[0]})"
        self.report("keepouts", not missing and not intruders, detail)

    # Pins
    def edge_of(self, place):
        x, y = place
        x1, y1, x2, y2 = self.die
        distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        return min(distances, key=distances.get)

    def lane_number(self, name):
        match = re.fullmatch(r"evt_(valid|ready|data)\[(\d+)\]", name)
        if not match:
            return None
        bit = int(match.group(2))
        return bit // 12 if match.group(1) == "data" else bit

    def lane_targets(self):
        """The partition pin that each lane port meets, through its port buffer."""
        if self.lane_map is not None:
            return self.lane_map
        net_of = {}
        for net, terms in self.design["nets"].items():
            for term in terms:
                net_of[term] = net
        partitions = set(self.macros())
        components = self.design["components"]
        targets = {}
        for name in self.design["pins"]:
            if self.lane_number(name) is None:
                continue
            frontier, seen, found = [net_of.get(("PIN", name))], set(), []
            for _ in range(4):
                following = []
                for net in frontier:
                    for inst, pin in self.design["nets"].get(net, []):
                        master = components.get(inst, {}).get("master", "")
                        if inst in partitions:
                            found.append((inst, pin))
                        elif re.match(r"(BUF|HB)", master) and pin in ("A", "Y") and inst not in seen:
                            seen.add(inst)
                            following.append(net_of.get((inst, "Y" if pin == "A" else "A")))
                if found:
                    break
                frontier = following
            targets[name] = found[0] if len(found) == 1 else None
        self.lane_map = targets
        return targets

    def row_of(self, instance):
        for row in self.partition_rows():
            if any(name == instance for _, name in row["members"]):
                return row
        raise DefError(f"{instance} is in no partition row")

    def lane_edge_order(self):
        if self.plan is None:
            return ["north"]
        edges = []
        for row in self.partition_rows():
            if row["faces"] not in edges:
                edges.append(row["faces"])
        return edges

    def pin_sides(self):
        wrong, unplaced, outside, off_layer = [], [], [], []
        groups = {}
        strip = self.strip() if self.plan and self.plan["beside_strip"] else None
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["place"] is None:
                unplaced.append(name)
                continue
            side = self.edge_of(pin["place"])
            if self.partition_plan and pin["layers"] != [PARTITION_PIN_LAYER]:
                off_layer.append(name)
            if name.startswith("evt_"):
                want = "north"
                if self.plan is not None:
                    target = self.lane_targets().get(name)
                    if target is None:
                        wrong.append(f"{name} reaches no partition pin")
                        continue
                    want = self.row_of(target[0])["faces"]
            elif name.startswith("ahb_"):
                want = "west"
            else:
                want = self.plan["stream_edge"] if self.plan else "south"
            groups.setdefault(want, []).append(name)
            if side != want:
                wrong.append(f"{name} on {side}")
            elif strip and side in self.plan["beside_strip"] and \
                    not strip[0] - 1e-6 <= pin["place"][1] <= strip[1] + 1e-6:
                outside.append(name)
        if self.plan:
            for edge in ("west", self.plan["stream_edge"]):
                if edge not in groups:
                    wrong.append(f"no pin for the {edge} edge")
        # With the stream on the south edge, the clock and reset enter at
        # its east end.
        if self.plan and self.plan["stream_edge"] == "south":
            width = self.die[2] - self.die[0]
            for name in ("core_clk", "core_rst_n"):
                place = self.design["pins"].get(name, {}).get("place")
                if place is None or place[0] < self.die[0] + 0.9 * width:
                    wrong.append(f"{name} not at the east end")
        order = self.lane_order()
        ok = not wrong and not unplaced and not outside and not off_layer and order is None
        detail = f"{len(self.design['pins'])} pins"
        if strip:
            detail += f", strip {strip[0]:.3f} to {strip[1]:.3f} um"
        if wrong:
            detail += f", wrong side: {', '.join(wrong[:4])}"
        if unplaced:
            detail += f", unplaced: {', '.join(unplaced[:4])}"
        if outside:
            detail += f", {len(outside)} beyond the strip (first {outside[0]})"
        if off_layer:
            detail += f", {len(off_layer)} off {PARTITION_PIN_LAYER} (first {off_layer[0]})"
        if order:
            detail += f", {order}"
        self.report("pin_sides", ok, detail)

    def lane_order(self):
        by_edge = {}
        for name, pin in self.design["pins"].items():
            lane = self.lane_number(name)
            if lane is None or pin["place"] is None:
                continue
            by_edge.setdefault(self.edge_of(pin["place"]), {}).setdefault(lane, []).append(pin["place"][0])
        edges = self.lane_edge_order()
        first = 0
        for edge in edges:
            lanes = by_edge.pop(edge, {})
            if not lanes or sorted(lanes) != list(range(first, first + len(lanes))):
                return "lane pins missing" + (f" on the {edge} edge" if len(edges) > 1 else "")
            previous = None
            for lane in sorted(lanes):
                if len(lanes[lane]) != 14:
                    return f"lane {lane} has {len(lanes[lane])} pins"
                if previous is not None and min(lanes[lane]) <= previous:
                    return f"lane {lane} is not east of lane {lane - 1}"
                previous = max(lanes[lane])
            first += len(lanes)
        if by_edge:
            return f"lane pins on the {sorted(by_edge)[0]} edge"
        return None

    # Macros
    def on_grid(self, value, origin, step):
        units = (value - origin) / step
        return abs(units - round(units)) < 1e-6

    def sram_slots(self):
        """Each SRAM's column, orientation and slot from the south, by bank or bank.half."""
        plan = self.partition_plan["columns"] or self.args.sram_columns
        if not plan:
            raise DefError(f"no SRAM columns for {self.args.design}: give --sram-columns or set SRAM_COLUMNS")
        slots = {}
        for column in plan.split():
            fields = column.split(":")
            if len(fields) != 3 or fields[0] not in COLUMN_EDGES or fields[1] not in COLUMN_ORIENTS:
                raise DefError(f"cannot read the SRAM column {column}")
            for slot, bank in enumerate(fields[2].split(",")):
                if bank in slots:
                    raise DefError(f"SRAM {bank} in two slots")
                slots[bank] = (fields[0], COLUMN_ORIENTS[fields[1]], slot)
        return slots

    def sram_label(self, name):
        bank = re.search(r"g_bank\[(\d+)\]", name)
        half = re.search(r"g_half\[(\d+)\]", name)
        if not bank:
            return None
        return f"{bank.group(1)}.{half.group(1)}" if half else bank.group(1)

    def pin_face(self, name):
        """The edge of a placed macro that its signal pins lie along."""
        component = self.design["components"][name]
        orient = component["place"][2]
        width, _ = self.sizes[component["master"]]
        faces = set()
        # Supply stripes run across the macro and tell no side.
        for x1, _, x2, _ in self.lef["pins"].get(component["master"], {}).values():
            if x2 - x1 < width / 2:
                faces.add("west" if x1 + x2 < width else "east")
        if len(faces) != 1 or orient not in ("N", "S", "FN", "FS"):
            raise DefError(f"cannot tell the pin edge of {name} ({sorted(faces)}, {orient})")
        face = faces.pop()
        if orient in ("S", "FN"):
            face = "east" if face == "west" else "west"
        return face

    def logic_reach(self, name):
        """Open core in front of a macro's pin edge, up to the next macro or the core edge."""
        x1, _, x2, _ = self.box(name)
        others = [self.box(other) for other in self.macros() if other != name]
        if self.pin_face(name) == "east":
            return min([box[0] for box in others if box[0] >= x2 - 1e-6] + [self.core[2]]) - x2
        return x1 - max([box[2] for box in others if box[2] <= x1 + 1e-6] + [self.core[0]])

    def macro_orientation(self):
        llx, lly, urx, ury = self.core
        faults = []
        macros = self.macros()
        if self.partition_plan:
            slots = self.sram_slots()
            count = max(slot for _, _, slot in slots.values()) + 1
            # The floorplan insets the core from the die by the same margin
            # on every side, which the first row shows. The box around rows
            # and macros would move with a misplaced outer column.
            margin = min(y for y, _ in self.design["row_orients"]) - self.die[1]
            west_edge, east_edge = self.die[0] + margin, self.die[2] - margin
            centre = (self.die[0] + self.die[2]) / 2
            if len(macros) != len(slots):
                faults.append(f"{len(macros)} SRAMs")
            for name in macros:
                bank = self.sram_label(name)
                if bank is None:
                    faults.append(f"{name} has no bank")
                    continue
                if bank not in slots:
                    faults.append(f"bank {bank} in no SRAM column")
                    continue
                edge, want, slot = slots[bank]
                x1, y1, x2, y2 = self.box(name)
                orient = self.design["components"][name]["place"][2]
                off = {"west": not -1e-6 <= x1 - west_edge <= OUTER_REACH + 1e-6,
                       "east": not -1e-6 <= east_edge - x2 <= OUTER_REACH + 1e-6,
                       "centre-west": not -SITE - 1e-6 <= centre - x2 <= CENTRE_REACH + 1e-6,
                       "centre-east": not -SITE - 1e-6 <= x1 - centre <= CENTRE_REACH + 1e-6}[edge]
                if orient != want or off:
                    where = f"at the {edge} edge" if edge in ("west", "east") else f"in the {edge} column"
                    faults.append(f"bank {bank} {orient} at x {x1:.3f}, "
                                  f"not {'mirrored' if want == 'FN' else 'unmirrored'} {where}")
                else:
                    reach = self.logic_reach(name)
                    if reach < LOGIC_WIDTH:
                        faults.append(f"bank {bank} pins face {reach:.3f} um of core")

                # Slots spread evenly from the core's bottom to its top, each
                # rounded down to a row.
                step = (ury - lly - (y2 - y1)) / (count - 1) if count > 1 else 0.0
                shift = y1 - (lly + slot * step)
                if not -ROW - 1e-6 < shift <= M4_PITCH + 1e-6:
                    faults.append(f"bank {bank} at y {y1:.3f}, not in slot {slot} of the {edge} column")
                # The SRAMs sit up to one M4 pitch above a row, which puts
                # their pins on M4 tracks.
                lifted = (y1 - lly) % ROW < M4_PITCH + 1e-6
                if not (self.on_grid(x1, llx, SITE) and (self.on_grid(y1, lly, ROW) or lifted)):
                    faults.append(f"bank {bank} off the placement grid")
                if not (self.on_grid(x1, 0, 0.001) and self.on_grid(y1, 0, 0.001)):
                    faults.append(f"bank {bank} off the manufacturing grid")
        else:
            if len(macros) != 8:
                faults.append(f"{len(macros)} partitions")
            rows = self.partition_rows()
            if len(rows) != self.plan["rows"]:
                faults.append("partitions not in one row" if self.plan["rows"] == 1
                              else f"partitions in {len(rows)} rows, not {self.plan['rows']}")
            # A row that faces south is mirrored about x.
            index = 0
            for row in rows:
                want = "N" if row["faces"] == "north" else "FS"
                boxes = row["members"]
                for column, (box, name) in enumerate(boxes):
                    orient = self.design["components"][name]["place"][2]
                    if orient != want or not name.endswith(f"u_part{index}"):
                        faults.append(f"{name} {orient} in column {column}")
                    if not (self.on_grid(box[0], llx, SITE) and self.on_grid(box[1], lly, ROW)):
                        faults.append(f"{name} off the placement grid")
                    if column:
                        channel = box[0] - boxes[column - 1][0][2]
                        if channel > MAX_CHANNEL or channel < 0:
                            faults.append(f"channel of {channel:.3f} um west of {name}")
                    index += 1
        self.report("macro_orientation", not faults,
                    "; ".join(faults[:4]) if faults else f"{len(macros)} macros as planned")

    # Scan
    def scan_chains(self):
        flops = {}
        with open(self.args.flops) as handle:
            for line in handle:
                name, _, _, clock, first_stage = line.rstrip("\n").split("\t")
                flops[unescape(name)] = (clock, first_stage == "1")
        drives = {}
        for net, terms in self.design["nets"].items():
            for inst, pin in terms:
                if pin in ("QN", "Y"):
                    drives[inst] = terms
        components = self.design["components"]

        # Repair may have buffered a flop's output, so the next SI can lie
        # behind buffers and inverters: eleven of them on the derivative's
        # hop from a port band's spare flop down to the strip.
        def scan_loads(terms, depth=0):
            loads = [(inst, pin) for inst, pin in terms
                     if pin == "SI" or (inst == "PIN" and pin.startswith("scan_out"))]
            if loads or depth > SCAN_BUFFER_DEPTH:
                return loads
            for inst, pin in terms:
                master = components.get(inst, {}).get("master", "")
                if pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", master):
                    loads += scan_loads(drives.get(inst, []), depth + 1)
            return loads
        first_chain = 0 if self.partition_plan else 8
        lengths, faults, seen = {}, [], set()
        for chain in range(first_chain, first_chain + 8):
            terms = self.design["nets"].get(f"scan_in[{chain}]")
            if terms is None:
                faults.append(f"no scan_in[{chain}] net")
                continue
            chain_flops = []
            while True:
                found = scan_loads(terms)
                if ("PIN", f"scan_out[{chain}]") in found:
                    break
                loads = [inst for inst, pin in found if pin == "SI"]
                if len(loads) != 1 or loads[0] in seen:
                    faults.append(f"chain {chain} breaks after {len(chain_flops)} flops")
                    break
                seen.add(loads[0])
                chain_flops.append(loads[0])
                terms = drives.get(loads[0], [])
            lengths[chain] = chain_flops
            if chain_flops and flops.get(chain_flops[-1], ("", False))[1]:
                faults.append(f"chain {chain} ends on a synchronizer's first stage")
            unlisted = [name for name in chain_flops if name not in flops]
            if unlisted:
                faults.append(f"chain {chain} holds {len(unlisted)} flops missing from the flops table")
            clocks = {flops.get(name, ("unknown",))[0] for name in chain_flops}
            if len(clocks) != 1:
                faults.append(f"chain {chain} mixes clocks {sorted(clocks)}")
        scan_cells = {name for name, component in self.design["components"].items()
                      if component["master"].startswith("SDFH")}
        loose = scan_cells - seen
        if loose:
            faults.append(f"{len(loose)} scan flops in no chain (first {sorted(loose)[0]})")
        by_clock = {}
        for chain, names in lengths.items():
            if names:
                by_clock.setdefault(flops.get(names[0], ("unknown",))[0], []).append(len(names))
        for clock, counts in by_clock.items():
            if max(counts) - min(counts) > 1:
                faults.append(f"{clock} chains from {min(counts)} to {max(counts)} flops")
        summary = ", ".join(f"{chain}:{len(names)}" for chain, names in sorted(lengths.items()))
        self.report("scan_chains", not faults and len(lengths) == 8,
                    "; ".join(faults[:4]) if faults else f"8 chains ({summary})")

    # Routing layers
    def routing_layers(self):
        with open(self.args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        routing = limits.get("routing", {})
        top = routing.get("top_layer")
        supply = routing.get("top_supply_layer", top)
        faults = []
        if top != self.args.top_layer:
            faults.append(f"flow routes to {self.args.top_layer}, limits say {top}")
        ceiling = LAYERS.index(top) if top in LAYERS else -1
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                highest = max(pin["layers"], key=LAYERS.index, default=None)
                if highest != supply:
                    faults.append(f"supply pin {name} tops out on {highest}, not {supply}")
                continue
            for layer in pin["layers"]:
                if layer not in LAYERS or LAYERS.index(layer) > ceiling:
                    faults.append(f"pin {name} on {layer}")
        for layer in self.design["signal_layers"]:
            if layer not in LAYERS or LAYERS.index(layer) > ceiling:
                faults.append(f"signal wire on {layer}")
        highest = max(self.design["supply_layers"], key=LAYERS.index, default=None)
        if highest != supply:
            faults.append(f"grid tops out at {highest}, not {supply}")
        self.report("routing_layers", not faults,
                    "; ".join(sorted(set(faults))[:4]) if faults else f"signals to {top}, supplies to {supply}")

    # Spares
    def spares(self):
        placed = {master: [] for master in SPARE_MASTERS}
        spare_area = other_area = 0.0
        centres = []
        for name, component in self.cells():
            master = component["master"]
            x1, y1, x2, y2 = self.box(name)
            area = (x2 - x1) * (y2 - y1)
            if name.startswith("spare_"):
                base = re.sub(r"_ASAP7_75t_\w+$", "", master)
                if base in placed:
                    placed[base].append(((x1 + x2) / 2, (y1 + y2) / 2))
                spare_area += area
            elif not self.is_tap(master):
                other_area += area
                centres.append(((x1 + x2) / 2, (y1 + y2) / 2))
        faults = [f"no {master}" for master, points in placed.items() if not points]
        share = spare_area / other_area if other_area else 0.0
        if share < SPARE_SHARE:
            faults.append(f"spares {100 * share:.2f}% of cell area")

        # Port bands
        # A port band lies 140 um from the strip and needs spare clusters of
        # its own.
        bands = []
        if self.plan and self.plan["bands"]:
            for row in self.partition_rows():
                span = self.band(row)
                clusters = [point for point in placed["SDFHx1"]
                            if span and span[0] <= point[1] <= span[1]]
                if not clusters:
                    faults.append(f"no spare cluster in the {row['faces']} port band")
                bands.append((row["faces"], span, len(clusters)))
        band_worst = {}
        worst = 0.0
        if not faults:
            for master, points in placed.items():
                for x, y in centres:
                    reach = min(abs(x - px) + abs(y - py) for px, py in points)
                    worst = max(worst, reach)
                    for faces, span, _ in bands:
                        if span[0] <= y <= span[1]:
                            band_worst[faces] = max(band_worst.get(faces, 0.0), reach)
            if worst > self.args.spare_reach:
                faults.append(f"a cell {worst:.1f} um from its nearest spare")
        detail = (f"{len(placed['SDFHx1'])} clusters, {100 * share:.2f}% of cell area, "
                  f"farthest cell {worst:.1f} um")
        for faces, _, count in bands:
            detail += f"; {faces} band {count} clusters, farthest cell {band_worst.get(faces, 0.0):.1f} um"
        self.report("spares", not faults, "; ".join(faults) if faults else detail)

    # Die
    def die_size(self):
        with open(self.args.limits, "rb") as handle:
            goals = tomllib.load(handle).get("goal", [])
        size = {"die_width_um": self.die[2] - self.die[0], "die_height_um": self.die[3] - self.die[1]}
        faults, found = [], []
        for goal in goals:
            figure = goal.get("figure")
            if figure in size:
                found.append(figure)
                if "max" not in goal:
                    faults.append(f"{figure} goal has no max")
                elif size[figure] > goal["max"] + 1e-6:
                    faults.append(f"{figure} {size[figure]:.3f} over {goal['max']}")
        for figure in size:
            if figure not in found:
                faults.append(f"no {figure} goal in the limits")
        self.report("die_size", not faults, "; ".join(faults) if faults else
                    f"{size['die_width_um']:.3f} x {size['die_height_um']:.3f} um within the limits' goals")

    # Aspect
    # A partition keeps the shape of the plan's outline, which the floorplan
    # scales to the cell area. Rounding to rows and sites moves its aspect by
    # well under 1%, so 5% catches another shape or a height set by the SRAM
    # columns instead.
    def die_aspect(self):
        width, height = self.die[2] - self.die[0], self.die[3] - self.die[1]
        if self.plan:
            low, high = self.plan["aspect"]
            target = "the plan's bounds"
        else:
            if not self.args.shape:
                raise DefError(f"no outline shape for {self.args.design}: give --shape or set PARTITION_SHAPE")
            shape_width, shape_height = self.args.shape
            low = shape_width / shape_height * (1 - ASPECT_TOLERANCE)
            high = shape_width / shape_height * (1 + ASPECT_TOLERANCE)
            target = f"{shape_width:g} x {shape_height:g} um +-{100 * ASPECT_TOLERANCE:g}%"
        aspect = width / height
        self.report("die_aspect", low <= aspect <= high,
                    f"{width:.3f} x {height:.3f} um, width over height {aspect:.3f}, "
                    f"{low:.3f} to {high:.3f} for {target}")

    # Row parity
    # The top's N rows are its even rows counted from the die origin, and the
    # partition's first row is an N row, so a partition in N starts on an
    # even row and a mirrored one on an odd row.
    def row_index(self, y):
        units = (y - self.die[1]) / ROW
        return round(units) if abs(units - round(units)) < 1e-6 else None

    def row_parity(self):
        parity = {"N": 0, "FS": 1}
        faults = []
        odd_rows = [y for y, orient in self.design["row_orients"]
                    if self.row_index(y) is None or parity.get(orient) != self.row_index(y) % 2]
        level = "top rows" if self.plan else "rows"
        if odd_rows:
            faults.append(f"{len(odd_rows)} {level} off the N-even pattern (first at y {odd_rows[0]:.3f})")

        # Partition rows
        # Rows run unbroken from the first, which must be an N row for the
        # top's parity to hold.
        if self.partition_plan:
            indices = sorted({self.row_index(y) for y, _ in self.design["row_orients"]} - {None})
            if indices and indices != list(range(indices[0], indices[-1] + 1)):
                faults.append(f"{indices[-1] - indices[0] + 1 - len(indices)} rows missing "
                              f"between rows {indices[0]} and {indices[-1]}")
            first = min(self.design["row_orients"])
            if first[1] != "N":
                faults.append(f"first row {first[1]} at y {first[0]:.3f}")
            self.report("row_parity", not faults, "; ".join(faults[:4]) if faults else
                        f"{len(indices)} rows N even, FS odd, rows {indices[0]} to {indices[-1]}")
            return
        starts = []
        for row in self.partition_rows():
            for box, name in row["members"]:
                orient = self.design["components"][name]["place"][2]
                index = self.row_index(box[1])
                if index is None:
                    faults.append(f"{name} at y {box[1]:.3f}, off the rows")
                elif orient not in parity or index % 2 != parity[orient]:
                    faults.append(f"{name} {orient} on row {index}")
                elif f"{row['faces']} row from row {index}" not in starts:
                    starts.append(f"{row['faces']} row from row {index}")
        self.report("row_parity", not faults, "; ".join(faults[:4]) if faults else
                    f"{len(self.design['row_orients'])} top rows N even, FS odd; " + ", ".join(starts))

    # Row alignment
    def row_alignment(self):
        rows = self.partition_rows()
        faults, channels, gaps = [], set(), []
        if len(rows) != self.plan["rows"]:
            faults.append(f"{len(rows)} partition rows")
        reference = rows[0]["members"]
        for row in rows:
            members = row["members"]
            if len(members) != len(reference):
                faults.append(f"{len(members)} partitions in the {row['faces']} row")
            for (box, name), (above, above_name) in zip(members, reference):
                if abs(box[0] - above[0]) > 1e-3 or abs(box[2] - above[2]) > 1e-3:
                    faults.append(f"{name} at x {box[0]:.3f}, not under {above_name} at x {above[0]:.3f}")
            for (west, _), (east, name) in zip(members, members[1:]):
                channel = east[0] - west[2]
                channels.add(round(channel, 3))
                if channel > MAX_CHANNEL or channel < 0:
                    faults.append(f"channel of {channel:.3f} um west of {name}")
            # The row sits next to its port band, past the four rows of the
            # tap cells' halo.
            band = self.band(row)
            if band is None:
                faults.append(f"no port band beside the {row['faces']} row")
                continue
            gap = band[0] - row["box"][3] if row["faces"] == "north" else row["box"][1] - band[1]
            gaps.append(gap)
            if gap < -1e-6 or gap > 4 * ROW + 1e-6:
                faults.append(f"{row['faces']} row {gap:.3f} um from its port band")
        # The channels are lined up, all of them within a site of each other.
        if channels and max(channels) - min(channels) > SITE + 1e-6:
            faults.append(f"channels from {min(channels):.3f} to {max(channels):.3f} um")
        widths = ", ".join(f"{value:.3f}" for value in sorted(channels))
        if faults:
            detail = "; ".join(faults[:4])
        elif len(rows) == 1:
            detail = (f"1 row of {len(reference)}, channels {widths} um, "
                      f"row {gaps[0]:.3f} um from its port band")
        else:
            detail = (f"{len(rows)} rows of {len(reference)} in the same columns, channels {widths} um, "
                      f"rows {max(gaps):.3f} um from their port bands")
        self.report("row_alignment", not faults, detail)

    # Pin capacity
    def pin_shape(self, pin):
        x, y = pin["place"]
        x1, y1, x2, y2 = pin["shape"]
        turn = {"N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v), "E": lambda u, v: (-v, u),
                "W": lambda u, v: (v, -u), "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
                "FE": lambda u, v: (v, u), "FW": lambda u, v: (-v, -u)}[pin["orient"]]
        corners = [turn(x1, y1), turn(x2, y2)]
        return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                x + max(c[0] for c in corners), y + max(c[1] for c in corners))

    def pin_edges(self):
        """The edges that the plan gives pins."""
        if self.plan is None:
            return {"north", "south"}
        return {row["faces"] for row in self.partition_rows()} | {"west", self.plan["stream_edge"]}

    def pin_capacity(self):
        edges = self.pin_edges()
        capacity = {edge: 0 for edge in EDGES}

        # North and south edges hold a lane pin over each partition lane pin
        # that faces them.
        for name in self.macros():
            master = self.design["components"][name]["master"]
            x1, y1, x2, y2 = self.box(name)
            for pin in self.lef["pins"].get(master, {}):
                if self.lane_number(pin) is None:
                    continue
                box = self.pin_box(name, pin)
                capacity["north" if box[1] + box[3] > y1 + y2 else "south"] += 1

        # Any other edge with pins holds one a side pitch apart, beside the
        # strip on a top's west and east edges and along the core elsewhere.
        for edge in edges:
            if capacity[edge]:
                continue
            if edge in ("west", "east"):
                low, high = self.strip() if self.plan else (self.core[1], self.core[3])
            else:
                low, high = self.core[0], self.core[2]
            capacity[edge] = int((high - low - SIDE_PIN_MARGIN) / SIDE_PIN_PITCH + 1e-6) + 1

        placed = {edge: [] for edge in capacity}
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND") or pin["place"] is None:
                continue
            placed[self.edge_of(pin["place"])].append(name)
        faults, counts, closest = [], [], None
        for edge in EDGES:
            names = placed[edge]
            if edge not in edges and not names:
                continue
            counts.append(f"{edge} {len(names)} of {capacity[edge]}")
            if not names:
                faults.append(f"no pins on the {edge} edge")
                continue
            if len(names) > capacity[edge]:
                faults.append(f"{edge} edge holds {len(names)} pins, room for {capacity[edge]}")
            along = 0 if edge in ("north", "south") else 1
            spans = []
            for name in names:
                pin = self.design["pins"][name]
                layer = pin["layers"][0] if pin["layers"] else None
                if pin["shape"] is None or layer not in self.lef["pitches"]:
                    faults.append(f"{name} has no shape or its layer no pitch")
                    continue
                shape = self.pin_shape(pin)
                spans.append((pin["place"][along], shape[along], shape[along + 2], layer, name))
            spans.sort()
            for first, second in zip(spans, spans[1:]):
                distance = second[0] - first[0]
                pitch = self.lef["pitches"][first[3]] if first[3] == second[3] else 0.0
                if second[1] < first[2] - 1e-6 or distance < pitch - 1e-6:
                    faults.append(f"{first[4]} and {second[4]} {distance:.3f} um apart")
                if closest is None or distance < closest[0]:
                    closest = (distance, edge)
        detail = ", ".join(counts)
        if closest:
            detail += f", closest pair {closest[0]:.3f} um on the {closest[1]} edge"
        self.report("pin_capacity", not faults, "; ".join(faults[:4]) if faults else detail)

    # Lane pins
    def lane_pins(self):
        faults, columns, count = [], {}, 0
        targets = self.lane_targets()
        for name, pin in sorted(self.design["pins"].items()):
            if self.lane_number(name) is None:
                continue
            target = targets.get(name)
            if pin["place"] is None or target is None:
                faults.append(f"{name} unplaced or reaching no partition pin")
                continue
            instance, partition_pin = target
            master = self.design["components"][instance]["master"]
            match = re.search(r"u_part(\d+)$", instance)
            if partition_pin not in self.lef["pins"].get(master, {}) or not match:
                faults.append(f"no shape for {instance} {partition_pin}")
                continue
            box = self.pin_box(instance, partition_pin)
            x1, y1, x2, y2 = self.box(instance)
            faces = "north" if box[1] + box[3] > y1 + y2 else "south"
            edge = self.edge_of(pin["place"])
            if edge != faces:
                faults.append(f"{name} on the {edge} edge, its pin on {instance} faces {faces}")
            offset = pin["place"][0] - (box[0] + box[2]) / 2
            if abs(offset) > 1e-3:
                faults.append(f"{name} {offset:+.3f} um off its pin on {instance}")
            columns.setdefault(edge, []).append((pin["place"][0], int(match.group(1))))
            count += 1
        if not count:
            faults.append("no lane pin reaches a partition")
        order = []
        for edge, items in sorted(columns.items()):
            indices = [index for _, index in sorted(items)]
            if indices != sorted(indices):
                faults.append(f"partitions out of order along the {edge} edge")
            order.append(f"{edge} edge partitions {'-'.join(str(i) for i in sorted(set(indices)))}")
        more = f" and {len(faults) - 3} more" if len(faults) > 3 else ""
        self.report("lane_pins", not faults, "; ".join(faults[:3]) + more if faults else
                    f"{count} lane pins over their partition pins, " + ", ".join(order))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, choices=[*PARTITION_PLANS, *TOP_PLANS])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--utilization-tolerance", type=float, required=True)
    parser.add_argument("--spare-reach", type=float, required=True)
    parser.add_argument("--case", help="a bad input that must fail the named checks")
    # A derivative's make sets its layout settings on its command line,
    # which puts them in the check's environment.
    parser.add_argument("--sram-columns", default=os.environ.get("SRAM_COLUMNS"),
                        help="SRAM columns as edge:orientation:SRAMs from the south (default $SRAM_COLUMNS)")
    parser.add_argument("--shape", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        default=[float(value) for value in os.environ.get("PARTITION_SHAPE", "").split()] or None,
                        help="the partition outline's shape in um (default $PARTITION_SHAPE)")
    args = parser.parse_args()

    # Any error, a crash included, fails the whole run rather than a single
    # check, so that a case can never pass on a check that did not run.
    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_path)
        case = None
        if args.case:
            with open(args.case) as handle:
                case = json.load(handle)
            apply_case(design, case)
        checker = Checker(design, lef, args)
        extra = {**PARTITION_PLANS, **TOP_PLANS}[args.design]["checks"]
        for name in CHECKS:
            if name in COMMON_CHECKS or name in extra:
                getattr(checker, name)()
    except Exception as error:
        print(f"FAIL {args.design}: cannot check: {type(error).__name__}: {error}")
        return 1

    failed = {name for name, ok, _ in checker.results if not ok}
    for name, ok, detail in checker.results:
        print(f"{'PASS' if ok else 'FAIL'} {args.design} {name}: {detail}")
    if case is None:
        print(f"{args.design}: {len(checker.results) - len(failed)} passed, {len(failed)} failed")
        return 1 if failed else 0
    expected = set(case["fails"])
    if failed == expected:
        print(f"{args.design}: case {args.case} fails {', '.join(sorted(failed))} as it must")
        return 0
    print(f"{args.design}: case {args.case} should fail {sorted(expected)}, failed {sorted(failed)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
