#!/usr/bin/env python3
# Windowed SAIF traces merged into one

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^(\s*\(INSTANCE )(\S+)(\s*)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)\s*$")
NET = re.compile(r"^(\s*\()(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)\s*$")


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--names", help="instance names to restore, as tests/gatesim/netlist.py writes them")
    parser.add_argument("--out", required=True)
    parser.add_argument("traces", nargs="+", help="pairs of a window's trace and its opening trace")
    args = parser.parse_args()
    if len(args.traces) % 2:
        sys.exit("saif_window: give each window's trace with its opening trace")
    names = json.loads(open(args.names).read()) if args.names else {}
    files = [open(path) for path in args.traces]
    windows = files[0::2]
    openings = files[1::2]

    # Walk all files together, because they come from the same trace declarations in the same order.
    # An opening trace was closed as its window opened, so its count is 1 exactly where a bit opened at 1.
    nets = 0
    opened_high = 0
    restored = 0
    with open(args.out, "w") as output:
        output.write(f"// Merged by tests/gatesim/saif_window.py from {' '.join(args.traces[0::2])}\n")
        for number, lines in enumerate(zip(*files), start=1):
            line = lines[0]
            match = NET.match(line)
            if not match:
                if "(T0 " in line or "(TC " in line:
                    sys.exit(f"saif_window: line {number} of {args.traces[0]} does not parse: {line.strip()}")
                durations = [DURATION.match(window_line) for window_line in lines[0::2]]
                if durations[0]:
                    if not all(durations):
                        sys.exit(f"saif_window: line {number} is a duration in {args.traces[0]} only")
                    output.write(f"(DURATION {sum(int(duration.group(1)) for duration in durations)})\n")
                    continue
                if any(other != line for other in lines[1:] if not other.startswith("(DURATION")):
                    sys.exit(f"saif_window: line {number} differs between the files: {line.strip()}")
                instance = INSTANCE.match(line)
                if instance and instance.group(2) in names:
                    line = f"{instance.group(1)}{saif_name(names[instance.group(2)])}{instance.group(3)}"
                    restored += 1
                output.write(line)
                continue

            # Sum the windows, each less its opening count
            low = 0
            high = 0
            toggles = 0
            for window_line, opening_line in zip(lines[0::2], lines[1::2]):
                window_match = NET.match(window_line)
                opening_match = NET.match(opening_line)
                if not window_match or not opening_match \
                        or window_match.group(2) != match.group(2) or opening_match.group(2) != match.group(2):
                    sys.exit(f"saif_window: line {number} does not name {match.group(2)} in every file")
                opening = int(opening_match.group(5))
                if opening > 1 or int(window_match.group(5)) < opening:
                    sys.exit(f"saif_window: line {number} has an opening count of {opening}")
                low += int(window_match.group(3))
                high += int(window_match.group(4))
                toggles += int(window_match.group(5)) - opening
                opened_high += opening
            nets += 1
            output.write(f"{match.group(1)}{match.group(2)} (T0 {low}) (T1 {high}) (TZ 0) (TX 0) (TB 0) "
                         f"(TC {toggles}))\n")
        if any(handle.readline() for handle in files):
            sys.exit("saif_window: the files differ in length")
    if nets == 0:
        sys.exit(f"saif_window: no net in {args.traces[0]}")
    print(f"saif_window: {len(windows)} windows, {nets} nets, {opened_high} opening toggles removed, "
          f"{restored} instance names restored")


if __name__ == "__main__":
    main()
