#!/usr/bin/env python3
"""Signal routing layers of a routed DEF."""

import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--top", default="Metal5")
    args = parser.parse_args()
    allowed = LAYERS[: LAYERS.index(args.top) + 1]

    # Read the regular nets' wiring, leaving out SPECIALNETS, pins and the cells' own shapes
    print(f"signal layers: reading {args.def_file}")
    try:
        text = open(args.def_file).read()
    except OSError as error:
        print(f"fail: cannot read {args.def_file}: {error}")
        return 1
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        print("fail: no NETS section")
        return 1

    # Count each net's wire segments by layer
    nets = 0
    segments = 0
    above = {}
    for statement in match.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        nets += 1
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
            segments += 1
            if layer not in allowed:
                above.setdefault(head.group(1), set()).add(layer)
    if segments == 0:
        print("fail: no routed segment found")
        return 1
    print(f"signal layers: {nets} nets, {segments} routed segments, top layer allowed {args.top}")
    if above:
        names = ", ".join(f"{name} on {'/'.join(sorted(layers))}" for name, layers in sorted(above.items())[:5])
        print(f"fail: {len(above)} nets routed above {args.top}: {names}")
        return 1
    print(f"pass: no signal net routed above {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
