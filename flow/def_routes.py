#!/usr/bin/env python3
# Routing statements of named nets from a DEF
#
# Writes one line per statement of the ROUTED part of each named net: the net's name, then the statement's layer,
# points, vias and patch as tab-separated items. A point is "x y", with the DEF's '*' resolved against the point
# before it; a via is "via NAME"; a patch is "rect dx0 dy0 dx1 dy1". A net whose routing uses any other form (an
# extension value, a mask, a taper, a virtual or special wire) gets a single line "name<TAB>unsupported ITEM", and
# the reader then routes that net again rather than trim it.

import re
import sys

from def_nets import net_statements

TOKEN = re.compile(r"\(\s*([^()]*?)\s*\)|(\S+)")


def unescape(name):
    return name.replace("\\", "")


def statements(routing):
    """Split the text after + ROUTED into statements, each a list of tokens."""
    result = []
    current = None
    for match in TOKEN.finditer(routing):
        point, word = match.groups()
        if word == "NEW":
            current = []
            result.append(current)
            continue
        if current is None:
            current = []
            result.append(current)
        current.append(("point", point) if point is not None else ("word", word))
    return result


def convert(tokens):
    """Return the items of one statement, or raise ValueError naming what this reader does not take."""
    if not tokens or tokens[0][0] != "word":
        raise ValueError("statement without a layer")
    items = [tokens[0][1]]
    last = None
    index = 1
    while index < len(tokens):
        kind, value = tokens[index]
        if kind == "point":
            fields = value.split()
            if len(fields) != 2:
                raise ValueError(f"point ({value})")
            coordinates = []
            for axis, field in enumerate(fields):
                if field == "*":
                    if last is None:
                        raise ValueError(f"relative point ({value}) first")
                    coordinates.append(last[axis])
                else:
                    coordinates.append(int(field))
            last = coordinates
            items.append(f"{coordinates[0]} {coordinates[1]}")
        elif value == "RECT":
            if index + 1 >= len(tokens) or tokens[index + 1][0] != "point" or len(tokens[index + 1][1].split()) != 4:
                raise ValueError("RECT without four offsets")
            items.append("rect " + " ".join(str(int(v)) for v in tokens[index + 1][1].split()))
            index += 1
        elif value in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE", ";") or value.startswith("+"):
            raise ValueError(value)
        else:
            items.append("via " + value)
        index += 1
    return items


def main():
    if len(sys.argv) != 4:
        print("usage: def_routes.py DEF NAMES OUTPUT", file=sys.stderr)
        return 2
    source, names_file, output = sys.argv[1:]
    with open(names_file) as handle:
        wanted = {line.strip() for line in handle if line.strip()}

    found = 0
    nets = 0
    with open(source) as lines, open(output, "w") as out:
        for written, statement in net_statements(lines):
            nets += 1
            name = unescape(written)
            if name not in wanted:
                continue
            found += 1
            parts = re.split(r"\+\s*ROUTED\s+", statement[:-1], maxsplit=1)
            if len(parts) != 2:
                out.write(f"{name}\tunsupported no ROUTED part\n")
                continue
            routing = parts[1]
            extra = re.search(r"\+\s*\w+", routing)
            try:
                if extra:
                    raise ValueError(extra.group(0))
                lines_out = [convert(tokens) for tokens in statements(routing)]
            except ValueError as error:
                out.write(f"{name}\tunsupported {error}\n")
            else:
                for items in lines_out:
                    out.write(name + "\t" + "\t".join(items) + "\n")
    if nets == 0:
        print(f"fail: no nets in a NETS section of {source}")
        return 1
    if found != len(wanted):
        print(f"fail: {len(wanted) - found} of {len(wanted)} named nets are not in {source}")
        return 1
    print(f"def routes: {found} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
