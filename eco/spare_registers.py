"""Copy a routed netlist with each spare flop that an ECO put to use named after its RTL register.

The ECO's summary lists each such flop as 'register RTL_NAME SPARE_NAME'. The
equivalence checker pairs registers by name, and a spare keeps its own name in
the layout, so only the copy that the checker reads is renamed.

Usage: spare_registers.py NETLIST SUMMARY --expect N -o OUT
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("summary")
    parser.add_argument("--expect", type=int, required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    names = []
    with open(args.summary) as summary:
        for line in summary:
            fields = line.split()
            if fields[:1] == ["register"]:
                if len(fields) != 3:
                    sys.exit(f"spare_registers: cannot read '{line.strip()}'")
                names.append((fields[1], fields[2]))
    if len(names) != args.expect:
        sys.exit(f"spare_registers: {len(names)} registers in {args.summary}, {args.expect} expected")

    text = open(args.netlist).read()
    for register, spare in names:
        new_name = f"\\{register}$_DFF_P_ "
        if new_name.strip() in text:
            sys.exit(f"spare_registers: {register} is in the netlist already")
        pattern = rf"^(\s*SDFH\w+\s+){re.escape(spare)}(\s*\()"
        text, count = re.subn(pattern, lambda m: m.group(1) + new_name + m.group(2), text, flags=re.M)
        if count != 1:
            sys.exit(f"spare_registers: spare flop {spare} found {count} times")
        print(f"spare_registers: {spare} as {register}")

    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
