#!/usr/bin/env python3
"""Worst setup and hold slack of each path class of a level."""

import argparse
import re
import sys

# Classes in report order: name, level, test on (start clock, end clock,
# startpoint, launch pin, endpoint). The first class that matches takes the
# path. A path into the partition's pins at the top is judged by its pin.
PORT = re.compile(r"^[^/.]+$")


def port(name, pattern):
    return bool(PORT.match(name)) and re.match(pattern, name) is not None


def bank_loop(bank):
    return lambda p: re.match(rf"g_bank\[{bank}\]\.u_bank\.rm_", p["end"]) is not None


PARTITION = [
    ("lane inputs into the pins", lambda p: port(p["start"], r"evt_(valid|data)")),
    ("evt_ready", lambda p: port(p["end"], r"evt_ready")),
    ("partition to strip (swp_rdata, swp_rvalid, swp_merge, init_done)",
     lambda p: port(p["end"], r"(swp_rdata|swp_rvalid|swp_merge|init_done)")),
    ("strip to partition (swp_valid, swp_addr)", lambda p: port(p["start"], r"(swp_valid|swp_addr)")),
    ("other ports (reset, scan)", lambda p: PORT.match(p["start"]) or PORT.match(p["end"])),
    ("lane head to queue entry",
     lambda p: p["start"].startswith("g_lane[") and re.search(r"\.u_queue\.entry", p["end"]) is not None),
] + [(f"bank {bank} loop to RM", bank_loop(bank)) for bank in range(8)] + [
    ("other internal", lambda p: True),
]

# The register-file derivative's partition: its bank loops split at the
# read-data select, and the grant's copies of the queues' counts
SELECT_START = re.compile(r"\.u_sram\.(g_half\[\d\]\.u_macro/|read_high)")
PARTITION_RF64 = PARTITION[:5] + [
    ("lane head to queue entry",
     lambda p: p["start"].startswith("g_lane[") and re.search(r"\.u_queue\.entry", p["end"]) is not None),
    ("into the count copies (pushes and pops)", lambda p: p["end"].startswith("g_copy[")),
    ("SRAM data through the select to RM",
     lambda p: SELECT_START.search(p["start"]) is not None and re.search(r"\.u_bank\.rm_", p["end"]) is not None),
    ("RM loop", lambda p: re.search(r"\.u_bank\.rm_", p["end"]) is not None),
    ("other internal", lambda p: True),
]

STRIP_UNITS = [
    ("strip internal: output buffer", r"^u_out_buffer\."),
    ("strip internal: divider", r"\.u_divider\."),
    ("strip internal: log units", r"\.u_log_"),
    ("strip internal: lifetime lanes, other", r"^g_lane\["),
    ("strip internal: gather", r"^u_gather\."),
    ("strip internal: sweep bus", r"^u_sweep_bus\."),
]

TOP = [
    ("crossings", lambda p: p["start_clock"] != p["end_clock"]
     and "none" not in (p["start_clock"], p["end_clock"])),
    ("AHB-Lite", lambda p: p["end_clock"] == "ahb_hclk" or port(p["start"], r"ahb_")),
    ("axis_tready into the output buffer", lambda p: port(p["start"], r"axis_tready")),
    ("stream outputs", lambda p: port(p["end"], r"axis_")),
    ("lane inputs into the partition pins", lambda p: port(p["start"], r"evt_(valid|data)")),
    ("evt_ready", lambda p: port(p["end"], r"evt_ready")),
    ("partition to strip (swp_rdata, swp_rvalid, swp_merge, init_done)",
     lambda p: re.match(r"u_part\d/(swp_rdata|swp_rvalid|swp_merge|init_done)", p["start"]) is not None),
    ("strip to partition (swp_valid, swp_addr)",
     lambda p: re.match(r"u_part\d/(swp_valid|swp_addr)", p["end"]) is not None),
    ("other ports (frame controls, reset, scan)", lambda p: PORT.match(p["start"]) or PORT.match(p["end"])),
] + [(name, (lambda pattern: lambda p: re.search(pattern, p["end"]) is not None)(pattern))
     for name, pattern in STRIP_UNITS] + [
    ("other internal", lambda p: True),
]

# The constraints cut hold between the two clocks, which are asynchronous.
UNTIMED_HOLD = {"crossings"}

FIELDS = ["slack", "start_clock", "end_clock", "start", "launch", "end"]


def read_paths(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["slack_ps", "start_clock", "end_clock", "startpoint", "launch", "endpoint"]:
            sys.exit(f"path classes: {path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != len(FIELDS):
                sys.exit(f"path classes: {path}:{number}: cannot read '{line.strip()}'")
            row = dict(zip(FIELDS, parts))
            try:
                row["slack"] = float(row["slack"])
            except ValueError:
                sys.exit(f"path classes: {path}:{number}: slack '{row['slack']}' is no number")
            rows.append(row)
    if not rows:
        sys.exit(f"path classes: {path}: no paths")
    return rows


def classify(rows, classes):
    worst = {}
    for row in rows:
        for name, test in classes:
            if test(row):
                if name not in worst or row["slack"] < worst[name][0]:
                    worst[name] = (row["slack"], row, worst.get(name, (0, 0, 0))[2] + 1)
                else:
                    worst[name] = (worst[name][0], worst[name][1], worst[name][2] + 1)
                break
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["partition", "partition_rf64", "top"], required=True)
    parser.add_argument("--setup", required=True, help="paths at the slow corner")
    parser.add_argument("--hold", required=True, help="paths at the fast corner")
    parser.add_argument("--optional", nargs="*", default=["other internal", "other ports (reset, scan)",
                                                            "other ports (frame controls, reset, scan)"],
                        help="classes that may hold no path")
    args = parser.parse_args()

    classes = {"partition": PARTITION, "partition_rf64": PARTITION_RF64, "top": TOP}[args.level]
    setup = classify(read_paths(args.setup), classes)
    hold = classify(read_paths(args.hold), classes)

    print("class\tsetup_SS_ps\thold_FF_ps\tendpoints\tworst setup path")
    missing = []
    for name, _ in classes:
        if name not in setup or (name not in hold and name not in UNTIMED_HOLD):
            if name not in args.optional:
                missing.append(name)
            continue
        slack, row, count = setup[name]
        hold_text = f"{hold[name][0]:+.1f}" if name in hold else "untimed"
        print(f"{name}\t{slack:+.1f}\t{hold_text}\t{count}\t{row['start']} -> {row['end']}")
    if missing:
        print("path classes: no path in " + ", ".join(missing))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
