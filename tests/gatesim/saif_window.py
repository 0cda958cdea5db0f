#!/usr/bin/env python3
# Opening toggles out of a windowed SAIF

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^(\s*\(INSTANCE )(\S+)(\s*)$")
NET = re.compile(r"^(\s*\((\S+) \(T0 \d+\) \(T1 \d+\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC )(\d+)(\)\)\s*)$")


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--names", help="instance names to restore, as tests/gatesim/netlist.py writes them")
    parser.add_argument("window_path")
    parser.add_argument("first_path")
    parser.add_argument("output_path")
    args = parser.parse_args()
    window_path, first_path, output_path = args.window_path, args.first_path, args.output_path
    names = json.loads(open(args.names).read()) if args.names else {}
    restored = 0

    # Walk both files together, because they come from the same trace declarations in the same order.
    # The first file was closed at the window's opening, so its count is 1 exactly where a bit opened at 1.
    nets = 0
    opened_high = 0
    with open(window_path) as window, open(first_path) as first, open(output_path, "w") as output:
        output.write(f"// Opening toggles removed by tests/gatesim/saif_window.py from {window_path}\n")
        for number, (line, first_line) in enumerate(zip(window, first), start=1):
            match = NET.match(line)
            if not match:
                if "(T0 " in line or "(TC " in line:
                    sys.exit(f"saif_window: line {number} of {window_path} does not parse: {line.strip()}")
                if not line.startswith("(DURATION") and line != first_line:
                    sys.exit(f"saif_window: line {number} differs between the files: {line.strip()}")
                instance = INSTANCE.match(line)
                if instance and instance.group(2) in names:
                    line = f"{instance.group(1)}{saif_name(names[instance.group(2)])}{instance.group(3)}"
                    restored += 1
                output.write(line)
                continue
            first_match = NET.match(first_line)
            if not first_match or first_match.group(2) != match.group(2):
                sys.exit(f"saif_window: line {number} names {match.group(2)} in the window only")
            opening = int(first_match.group(3))
            toggles = int(match.group(3)) - opening
            if toggles < 0 or opening > 1:
                sys.exit(f"saif_window: line {number} has an opening count of {opening}")
            opened_high += opening
            nets += 1
            output.write(f"{match.group(1)}{toggles}{match.group(4)}")
        if window.readline() or first.readline():
            sys.exit("saif_window: the files differ in length")
    if nets == 0:
        sys.exit(f"saif_window: no net in {window_path}")
    print(f"saif_window: {nets} nets, {opened_high} opened at 1 and lost their opening toggle, "
          f"{restored} instance names restored")


if __name__ == "__main__":
    main()
