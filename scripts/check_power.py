#!/usr/bin/env python3
# Supply drop and current density at the margin load

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

MARGIN = 1.25
MAX_DROP_PCT = 2.0
DENSITY_SHARE = 0.70
PLANNED_NETS = ("VDD", "VSS")
TILE_UM = 20.0
TURNED = ("E", "W", "FE", "FW")


class Unusable(Exception):
    pass


def fail(message):
    print(f"fail: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise Unusable(f"cannot read {path}: {error.strerror}")


def words_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def is_number(word):
    return re.fullmatch(r"[-+]?[\d.]+(?:[eE][-+]?\d+)?", word) is not None


class Grid:
    """Boxes by layer and tile, to find those under a point."""

    def __init__(self, tile):
        self.tile = tile
        self.cells = defaultdict(list)

    def add(self, layer, box, item):
        for column in range(int(box[0] // self.tile), int(box[2] // self.tile) + 1):
            for row in range(int(box[1] // self.tile), int(box[3] // self.tile) + 1):
                self.cells[layer, column, row].append((box, item))

    def under(self, layer, x, y):
        for box, item in self.cells.get((layer, int(x // self.tile), int(y // self.tile)), ()):
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                yield box, item


# Read the technology's current limits, layer order and fixed vias
def read_technology(path):
    text = read_text(path)
    limits, kinds, order = {}, {}, []
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind[1] not in ("ROUTING", "CUT"):
            continue
        kinds[name] = kind[1]
        order.append(name)
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body)
        if density:
            limits[name] = float(density[1])
    if not limits:
        raise Unusable(f"{path} gives no DCCURRENTDENSITY")
    fixed_vias = dict(re.findall(r"^VIA\s+(\S+)[^\n]*$(.*?)^END\s+\1\s*$", text, re.M | re.S))
    return limits, kinds, order, fixed_vias


# Read the cell sizes from the kit's LEF files
def read_cell_sizes(folder):
    sizes = {}
    for path in sorted(Path(folder).glob("*.lef")):
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", read_text(path), re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
    if not sizes:
        raise Unusable(f"no cell LEF in {folder}")
    return sizes


def via_from_rectangles(body, kinds, scale):
    """A via drawn as rectangles: its cut layer, cut count and extent."""
    layer, cut_layer, cuts, box = None, None, 0, None
    for statement in body.split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        if words[:1] != ["RECT"] or len(words) < 5:
            continue
        if not is_number(words[1]):
            layer = words[1]
            words = words[1:]
        numbers = [float(value) * scale for value in words[1:5]]
        shape = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]), max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
        box = shape if box is None else (min(box[0], shape[0]), min(box[1], shape[1]), max(box[2], shape[2]), max(box[3], shape[3]))
        if kinds.get(layer) == "CUT":
            cut_layer = layer
            cuts += 1
    return {"cut": cut_layer, "cuts": cuts, "box": box}


def generated_via(words):
    """A via from a via rule: its cut layer, cut count and extent."""
    def numbers(key, count):
        start = words.index(key) + 1
        return [int(value) for value in words[start:start + count]]

    cut_size, spacing, enclosure = numbers("CUTSIZE", 2), numbers("CUTSPACING", 2), numbers("ENCLOSURE", 4)
    rows, columns = numbers("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
    width = columns * cut_size[0] + (columns - 1) * spacing[0] + 2 * max(enclosure[0], enclosure[2])
    height = rows * cut_size[1] + (rows - 1) * spacing[1] + 2 * max(enclosure[1], enclosure[3])
    cut_layer = words[words.index("LAYERS") + 2]
    return {"cut": cut_layer, "cuts": rows * columns, "box": (-width / 2, -height / 2, width / 2, height / 2)}


def section(text, name, path):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not found:
        raise Unusable(f"{path} has no {name} section")
    return found[1]


# Read the supply nets' wires and vias, and every placed cell
def read_layout(path, nets, kinds, fixed_vias, sizes):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unusable(f"{path} states no UNITS DISTANCE MICRONS")
    units = int(units[1])

    vias = {name: via_from_rectangles(body, kinds, units) for name, body in fixed_vias.items()}
    if re.search(r"^VIAS\s", text, re.M):
        for statement in section(text, "VIAS", path).split(";"):
            words = words_of(statement)
            if len(words) > 1 and words[0] == "-":
                rectangles = statement.replace("+ RECT", "; RECT").replace("+ POLYGON", "; POLYGON")
                vias[words[1]] = generated_via(words) if "CUTSIZE" in words else via_from_rectangles(rectangles, kinds, 1)

    shapes = {net: {"wires": [], "vias": []} for net in nets}
    for statement in section(text, "SPECIALNETS", path).split(";"):
        words = words_of(statement)
        if len(words) > 1 and words[0] == "-" and words[1] in nets:
            wires, placed = net_shapes(words, vias)
            shapes[words[1]]["wires"] += wires
            shapes[words[1]]["vias"] += placed

    cells = []
    for statement in section(text, "COMPONENTS", path).split(";"):
        words = words_of(statement)
        if len(words) < 2 or words[0] != "-":
            continue
        if words[2] not in sizes:
            raise Unusable(f"no LEF gives the size of {words[2]}")
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                width, height = (round(value * units) for value in sizes[words[2]])
                if orient in TURNED:
                    width, height = height, width
                cells.append(((x, y, x + width, y + height), f"{words[2]} {words[1]}"))
    return units, shapes, cells


def net_shapes(words, vias):
    """Wire rectangles (layer, box) and placed vias (cut layer, box, cuts) of one special net."""
    wires, placed = [], []
    i = 0
    while i < len(words):
        if words[i] in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            layer, width = words[i + 1], int(words[i + 2])
            i += 3
            while i + 1 < len(words) and words[i] == "+" and words[i + 1] in ("SHAPE", "STYLE", "MASK"):
                i += 3
            points = []
            while i < len(words) and words[i] not in ("NEW", "+"):
                if words[i] == "(":
                    end = words.index(")", i)
                    x = points[-1][0] if words[i + 1] == "*" else int(words[i + 1])
                    y = points[-1][1] if words[i + 2] == "*" else int(words[i + 2])
                    if points:
                        (x0, y0), half = points[-1], width / 2
                        wires.append((layer, (min(x0, x) - half, min(y0, y) - half, max(x0, x) + half, max(y0, y) + half)))
                    points.append((x, y))
                    i = end + 1
                elif words[i] in vias:
                    via = vias[words[i]]
                    if not via["cuts"] or via["box"] is None:
                        raise Unusable(f"via {words[i]} has no cut")
                    left, low, right, high = via["box"]
                    turned = i + 1 < len(words) and words[i + 1] in TURNED + ("R90", "R270")
                    if turned:
                        left, low, right, high = low, left, high, right
                    x, y = points[-1]
                    placed.append((via["cut"], (x + left, y + low, x + right, y + high), via["cuts"]))
                    i += 2 if turned or (i + 1 < len(words) and words[i + 1] in ("N", "S", "FN", "FS")) else 1
                else:
                    raise Unusable(f"via {words[i]} is defined neither in the layout nor in the technology LEF")
        elif words[i] == "RECT" and words[i - 1] == "+":
            values = [int(value) for value in words[i + 2:i + 10] if is_number(value)]
            wires.append((words[i + 1], (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))))
            i += 1
        else:
            i += 1
    return wires, placed


def segment_density(row, milliamps, grid, units, cut_between):
    """A segment's layer and current per um of width or per cut, with where it lies; no density when it is on no wire or via."""
    start = (round(float(row[1]) * units), round(float(row[2]) * units))
    end = (round(float(row[4]) * units), round(float(row[5]) * units))
    if row[0] == row[3]:
        layer = row[0]
        along_x = start[1] == end[1] and start[0] != end[0]
        along_y = start[0] == end[0] and start[1] != end[1]
        widths = [box[3] - box[1] if along_x else box[2] - box[0] if along_y else min(box[2] - box[0], box[3] - box[1])
                  for box, _ in grid.under(layer, *start) if box[0] <= end[0] <= box[2] and box[1] <= end[1] <= box[3]]
        if widths:
            where = f"({float(row[1]):g}, {float(row[2]):g}) to ({float(row[4]):g}, {float(row[5]):g}), {max(widths) / units:g} um wide"
            return layer, milliamps / (max(widths) / units), where
    else:
        layer = cut_between.get(frozenset((row[0], row[3])), f"{row[0]}-{row[3]}")
        cuts = [count for point in (start, end) for _, count in grid.under(layer, *point)]
        if cuts:
            return layer, milliamps / max(cuts), f"({float(row[1]):g}, {float(row[2]):g}), {max(cuts)} cuts"
    return layer, None, (start, end)


def main():
    parser = argparse.ArgumentParser(description="Supply drop and current density at the margin load")
    parser.add_argument("run", help="the sign-off run's output folder (signoff run --out)")
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
    parser.add_argument("--lef", default=str(platform / "sg13g2_tech.lef"), help="the technology LEF; the cell LEFs lie beside it")
    arguments = parser.parse_args()
    run = Path(arguments.run)
    faults = []

    # Find the supply nets that the run analysed
    nets = sorted(path.name[:-len(".current.csv")] for path in (run / "ir").glob("*.current.csv"))
    print(f"power: run {run}, supply nets {' '.join(nets) or 'none'}")
    missing = [net for net in PLANNED_NETS if net not in nets]
    if missing:
        fail(f"no current file for {' '.join(missing)} in {run / 'ir'}")

    # Read the voltage that the solver held each net at
    held = {}
    for net in nets:
        try:
            found = re.search(r"Supply voltage\s*:\s*([\d.eE+-]+)\s*V", read_text(run / "ir" / f"{net}.log"))
        except Unusable as error:
            fail(str(error))
        if not found:
            fail(f"{run / 'ir' / net}.log gives no supply voltage")
        held[net] = float(found[1])
    supply = max(held.values())
    if supply <= 0:
        fail("no supply net is held above 0 V")
    print(f"power: supply {supply:g} V; " + ", ".join(f"{net} held at {volts:g} V" for net, volts in held.items()))

    # Read the run's own drop figures
    drops = {}
    try:
        report = json.loads(read_text(run / "report.json"))
        items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    except (Unusable, ValueError, KeyError, TypeError) as error:
        faults.append(f"report.json has no ir check ({error})")
        items = None
    for net in nets if items is not None else []:
        item = items.get(f"drop/{net}")
        found = item and re.search(r"([\d.eE+-]+) mV at (\S+)", item["text"])
        if item and item["status"] != "error" and found:
            drops[net] = (float(found[1]) / 1e3, found[2])
        else:
            faults.append(f"report.json has no drop figure for {net}")

    # Take the worst drop on each net, from the solver's voltages and the run's figure
    worst_drop = 0.0
    for net in nets:
        worst, where = 0.0, ""
        try:
            with open(run / "ir" / f"{net}.voltage.csv", newline="") as stream:
                for row in csv.DictReader(stream):
                    drop = abs(float(row["Voltage"]) - held[net])
                    if drop > worst:
                        worst, where = drop, row["Instance"].replace("\\", "")
        except (OSError, KeyError, ValueError, TypeError) as error:
            fail(f"cannot read {net}.voltage.csv: {error}")
        if not where:
            fail(f"{net}.voltage.csv holds no voltage")
        if net in drops and drops[net][0] > worst:
            worst, where = drops[net]
        scaled = 100 * MARGIN * worst / supply
        worst_drop = max(worst_drop, scaled)
        print(f"power: {net} worst drop {1e3 * worst:.2f} mV at {where}; x{MARGIN} {1e3 * MARGIN * worst:.2f} mV, {scaled:.3f}% of {supply:g} V")
        if scaled > MAX_DROP_PCT:
            faults.append(f"{net} drops {scaled:.3f}% at x{MARGIN}")

    # Read the current limits, the supply wiring and the cells
    try:
        limits, kinds, order, fixed_vias = read_technology(arguments.lef)
        sizes = read_cell_sizes(Path(arguments.lef).parent)
        units, shapes, cells = read_layout(run / "layout" / "final.def", nets, kinds, fixed_vias, sizes)
    except Unusable as error:
        fail(str(error))
    print("power: limits in mA per um of wire or per via cut: " + ", ".join(f"{layer} {value:g}" for layer, value in limits.items()))
    cut_between = {frozenset((order[i - 1], order[i + 1])): layer
                   for i, layer in enumerate(order) if kinds[layer] == "CUT" and 0 < i < len(order) - 1}
    metals_beside = {layer: pair for pair, layer in cut_between.items()}
    cell_grid = Grid(TILE_UM * units)
    for box, name in cells:
        cell_grid.add("cell", box, name)

    # Judge each segment of the supply wiring
    # Segments inside a kit cell (pad, filler, SRAM pin or cell pin) run on the cell's own metal, which the
    # layout's wiring does not describe, so they are counted but not judged.
    worst = {}
    over = defaultdict(int)
    inside_cells = [0, 0.0, ""]
    stray = defaultdict(int)
    for net in nets:
        grid = Grid(TILE_UM * units)
        for layer, box in shapes[net]["wires"]:
            grid.add(layer, box, None)
        # A via's landing metal counts as wire on the layers above and below its cuts. The solver may put a via's
        # nodes up to a micron beside it, so the via is looked for that much further out.
        for cut, box, cuts in shapes[net]["vias"]:
            grid.add(cut, (box[0] - units, box[1] - units, box[2] + units, box[3] + units), cuts)
            for metal in metals_beside.get(cut, ()):
                grid.add(metal, box, None)
        print(f"power: {net}: {len(shapes[net]['wires'])} wires and {len(shapes[net]['vias'])} vias in the layout")
        if not shapes[net]["wires"]:
            fail(f"the layout has no supply wiring on {net}")
        segments = 0
        try:
            with open(run / "ir" / f"{net}.current.csv", newline="") as stream:
                rows = csv.reader(stream)
                head = next(rows)
                if len(head) < 7 or not head[6].strip().startswith("Current"):
                    fail(f"{net}.current.csv has the columns {head}, not two nodes and a current")
                for row in rows:
                    segments += 1
                    milliamps = MARGIN * abs(float(row[6])) * 1e3
                    layer, density, where = segment_density(row, milliamps, grid, units, cut_between)
                    if density is None:
                        holder = next((name for point in where for _, name in cell_grid.under("cell", *point)), None)
                        if holder is None:
                            stray[layer] += 1
                        elif milliamps > inside_cells[1]:
                            inside_cells[1:] = milliamps, f"{layer} in {holder}"
                        inside_cells[0] += holder is not None
                        continue
                    if layer not in limits:
                        fail(f"the technology LEF gives {layer} no current limit")
                    share = density / (DENSITY_SHARE * limits[layer])
                    over[layer] += share > 1
                    if share > worst.get(layer, (-1,))[0]:
                        worst[layer] = (share, density, net, where)
        except (OSError, IndexError, ValueError, StopIteration) as error:
            fail(f"cannot read {net}.current.csv: {error}")
        print(f"power: {net}: {segments} segments")
        if not segments:
            fail(f"{net}.current.csv holds no segment")

    # Report the worst segment of each layer
    print(f"power: worst segment of each layer at x{MARGIN}, against {100 * DENSITY_SHARE:.0f}% of the LEF limit")
    for layer in [layer for layer in order if layer in worst]:
        share, density, net, where = worst[layer]
        unit = "mA/um" if kinds[layer] == "ROUTING" else "mA/cut"
        print(f"  {layer:10} {density:9.4f} {unit:6} of {DENSITY_SHARE * limits[layer]:7.3f}  {100 * share:6.1f}%  "
              f"{over[layer]:5d} over  {net} at {where}")
    print(f"power: {inside_cells[0]} segments inside kit cells are not judged, the largest carrying {inside_cells[1]:.3f} mA ({inside_cells[2]})")
    if stray:
        faults.append(f"{sum(stray.values())} segments lie on no wire, via or cell of the layout ("
                      + ", ".join(f"{layer} {count}" for layer, count in sorted(stray.items())) + ")")
    if sum(over.values()):
        faults.append(f"{sum(over.values())} segments over {100 * DENSITY_SHARE:.0f}% of the current limit")

    # Judge
    if not worst:
        fail("no segment of the current files lies on the layout's supply wiring")
    top_layer = max(worst, key=lambda layer: worst[layer][0])
    figure = (f"worst drop {worst_drop:.3f}% of {supply:g} V at x{MARGIN} (at most {MAX_DROP_PCT:g}%), "
              f"worst current density {100 * worst[top_layer][0]:.1f}% of {100 * DENSITY_SHARE:.0f}% of the limit on {top_layer}")
    if faults:
        fail(f"{'; '.join(faults)}: {figure}")
    print(f"pass: {figure}")


if __name__ == "__main__":
    main()
