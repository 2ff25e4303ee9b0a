#!/usr/bin/env python3
"""Usage: spef_scale.py IN OUT all FACTOR | spef_scale.py IN OUT alternate SHARE

Writes a copy of a SPEF with its capacitance changed, as a bad input of the project's own
checks. 'all' scales the capacitance unit, so every net and every timer reading the file sees
FACTOR times the capacitance. 'alternate' raises the total capacitance of every other net by SHARE
and lowers the rest by as much, which leaves the sum about where it was.
"""

import re
import sys


def main():
    if len(sys.argv) != 5 or sys.argv[3] not in ("all", "alternate"):
        sys.exit(__doc__)
    source, target, mode, value = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    units = nets = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if mode == "all" and line.startswith("*C_UNIT"):
                found = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", line)
                line = f"*C_UNIT {float(found.group(1)) * value:g} {found.group(2)}\n"
                units += 1
            elif mode == "alternate" and line.startswith("*D_NET"):
                words = line.split()
                factor = 1.0 + value if nets % 2 == 0 else 1.0 - value
                line = f"*D_NET {words[1]} {float(words[2]) * factor:g}\n"
                nets += 1
            writer.write(line)
    if mode == "all" and units != 1:
        sys.exit(f"spef_scale: {source} has {units} *C_UNIT lines, not one")
    if mode == "alternate" and not nets:
        sys.exit(f"spef_scale: {source} has no *D_NET line")


if __name__ == "__main__":
    main()
