# Deliberate test fault: replaces every clock gate of a netlist with a buffer from CLK to GCLK.
# Run python3 tests/faults/power_bypass_gates.py NETLIST OUTPUT for each level, then tests/power/faults.sh
# shows that the gating count and the gate-level bench fail on the copies.

import re
import sys

GATE = re.compile(r"^( *)sg13g2_s?lgcp_1 +(\S+) +\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def bypass(match):
    pins = dict(PIN.findall(match.group(3)))
    if "CLK" not in pins or "GCLK" not in pins:
        sys.exit(f"power_bypass_gates: clock gate {match.group(2)} lacks CLK or GCLK")
    return f"{match.group(1)}sg13g2_buf_1 {match.group(2)} (.A({pins['CLK']}),\n    .X({pins['GCLK']}));"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_bypass_gates.py NETLIST OUTPUT")
    text = open(sys.argv[1]).read()
    text, count = GATE.subn(bypass, text)
    if count == 0:
        sys.exit(f"power_bypass_gates: no clock gate in {sys.argv[1]}")
    open(sys.argv[2], "w").write(text)
    print(f"power_bypass_gates: {count} clock gates bypassed in {sys.argv[2]}")


if __name__ == "__main__":
    main()
