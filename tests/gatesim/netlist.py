#!/usr/bin/env python3
# Netlist names for simulation and activity files

import argparse
import json
import re
import sys
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_$]*)(\s+)(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s*\()")
EMPTY = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_$]*\s+\S+\s*\(\s*\);\s*$\n?", re.M)
HEADER = re.compile(r"^module\s+(\S+)\s*\((.*?)\);", re.S | re.M)


def plain(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name.lstrip("\\"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the renamed netlists")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Drop the physical cells with no connection (fill), which only slow the build
    texts = {}
    dropped = 0
    for name in args.netlists:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"netlist: {path} not found")
        texts[path], count = EMPTY.subn("", path.read_text())
        dropped += count

    # Collect instance names and every other identifier
    instances = set()
    identifiers = set()
    for text in texts.values():
        for line in text.splitlines():
            match = INSTANCE.match(line)
            if match and match.group(2) not in KEYWORDS:
                instances.add(match.group(4))
        identifiers.update(TOKEN.findall(text))

    # Rename instances to plain names that a trace keeps, and escaped nets to names that it leaves out.
    # A '/' or '.' in a name would read as a level of hierarchy in the activity file, and Verilator
    # traces nothing whose name starts with an underscore.
    taken = {name for name in identifiers if not name.startswith("\\")}
    renames = {}

    def claim(old, new):
        base = new
        count = 1
        while new in taken:
            new = f"{base}_r{count}"
            count += 1
        taken.add(new)
        renames[old] = new

    for name in sorted(instances):
        if name.startswith("\\"):
            claim(name, "i_" + plain(name) if plain(name)[0].isdigit() else plain(name))
        elif name.startswith("_"):
            claim(name, "cell" + name)
    for name in sorted(identifiers - instances):
        if name.startswith("\\"):
            claim(name, "_" + plain(name))

    def rename(match):
        return renames.get(match.group(0), match.group(0))

    # Write the copies and check that no module's ports changed
    cells = 0
    for path, text in texts.items():
        before = {module: ports for module, ports in HEADER.findall(text)}
        renamed = TOKEN.sub(rename, text)
        after = {module: ports for module, ports in HEADER.findall(renamed)}
        if before != after:
            sys.exit(f"netlist: renaming changed a module or its ports in {path}")
        cells += sum(1 for line in renamed.splitlines()
                     if (match := INSTANCE.match(line)) and match.group(2) not in KEYWORDS)
        if not after:
            sys.exit(f"netlist: no module in {path}")
        target = out / f"{next(iter(after))}.v"
        target.write_text(f"// Renamed by tests/gatesim/netlist.py from {path}\n" + renamed)
        print(f"netlist: {path} -> {target}")
    # Keep the instance names, so that activity can be written back in the netlists' own names
    originals = {renames[name]: name.lstrip("\\") for name in instances if name in renames}
    (out / "instances.json").write_text(json.dumps(originals, indent=0, sort_keys=True) + "\n")
    print(f"netlist: {len(renames)} names changed, {cells} instances kept, {dropped} without connections left out")


if __name__ == "__main__":
    main()
