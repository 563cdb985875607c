#!/usr/bin/env python3
# Routing patches from a DEF

import re
import sys

PATCH = re.compile(r"(?:NEW|ROUTED)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+|\s+STYLE\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                   r"\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
PATCH_POINT = re.compile(r"\(([^()]*)\)\s+RECT")


def main():
    if len(sys.argv) != 3:
        print("usage: def_patches.py DEF OUTPUT", file=sys.stderr)
        return 2
    source, output = sys.argv[1:]

    # Collect each net's statement in the NETS section
    nets = 0
    patches = 0
    in_nets = False
    name = None
    text = []
    with open(source) as lines, open(output, "w") as out:
        for line in lines:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- ") and name is None:
                name = stripped.split()[1]
                text = []
            if name is None:
                continue
            text.append(stripped)
            if not stripped.endswith(";"):
                continue

            # Write the net's patches in absolute coordinates
            statement = " ".join(text)
            for point in PATCH_POINT.findall(statement):
                if "*" in point:
                    print(f"fail: net {name} has a patch at a relative point, which this reader does not resolve")
                    return 1
            for layer, x, y, x0, y0, x1, y1 in PATCH.findall(statement):
                x, y = int(x), int(y)
                out.write(f"{name}\t{layer}\t{x + int(x0)}\t{y + int(y0)}\t{x + int(x1)}\t{y + int(y1)}\n")
                patches += 1
            nets += 1
            name = None
    if not in_nets or nets == 0:
        print(f"fail: no NETS section in {source}")
        return 1
    print(f"def patches: {patches} patches on {nets} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
