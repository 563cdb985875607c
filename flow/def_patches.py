#!/usr/bin/env python3
# Routing patches from a DEF

import re
import sys

from def_nets import net_statements

PATCH = re.compile(r"(?:NEW|ROUTED)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+|\s+STYLE\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                   r"\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
PATCH_POINT = re.compile(r"\(([^()]*)\)\s+RECT")


def main():
    if len(sys.argv) != 3:
        print("usage: def_patches.py DEF OUTPUT", file=sys.stderr)
        return 2
    source, output = sys.argv[1:]

    # Write each net's patches in absolute coordinates
    nets = 0
    patches = 0
    with open(source) as lines, open(output, "w") as out:
        for name, statement in net_statements(lines):
            for point in PATCH_POINT.findall(statement):
                if "*" in point:
                    print(f"fail: net {name} has a patch at a relative point, which this reader does not resolve")
                    return 1
            for layer, x, y, x0, y0, x1, y1 in PATCH.findall(statement):
                x, y = int(x), int(y)
                out.write(f"{name}\t{layer}\t{x + int(x0)}\t{y + int(y0)}\t{x + int(x1)}\t{y + int(y1)}\n")
                patches += 1
            nets += 1
    if nets == 0:
        print(f"fail: no NETS section in {source}")
        return 1
    print(f"def patches: {patches} patches on {nets} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
