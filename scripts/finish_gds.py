# Seal ring and fill for the final GDS

import os
import runpy
import time

import pya

started = time.time()
threads = int(globals().get("threads", 1))
kit = os.path.join(os.environ["KLAYOUT_PATH"], "tech")


def report(message):
    print("finish_gds %4.0f s: %s" % (time.time() - started, message), flush=True)


def um(value):
    return int(round(value * 1000))


# Set the fill sites, in um: lattice pitch and the boxes drawn at each lattice point
# A second site fills what the first leaves, at the margin from it. Activ:filler and GatPoly:filler cross like a
# dummy gate, with the poly's end cap over the Activ (0.22 um) above the kit's 0.18 um.
FILLS = [
    ("Activ and GatPoly", (1, 0.50), 1.5, 0.9, [
        ((5.0, 5.0), [((1, 22), (0.0, 0.22, 4.2, 3.92)), ((5, 22), (0.4, 0.0, 3.8, 4.14))]),
        ((3.0, 3.0), [((1, 22), (0.0, 0.22, 2.0, 1.92)), ((5, 22), (0.3, 0.0, 1.7, 2.14))]),
    ]),
]
for name, number in [("Metal1", 8), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]:
    FILLS.append((name, (number, 0.45), 1.0, 1.0, [
        ((5.0, 5.0), [((number, 22), (0.0, 0.0, 4.0, 4.0))]),
        ((2.2, 2.2), [((number, 22), (0.0, 0.0, 1.2, 1.2))]),
    ]))

# Metal2 needs 35 % but the SRAM column blocks it, so its fill packs the routed area at the kit's 0.42 um spacing.
# Tall 1 and 2 um strips follow the free tracks between the vertical wires, and flat 1 um strips take the short
# gaps; 0.45 um leaves margin for rounding.
FILLS.append(("Metal2", (10, 0.55), 0.45, 0.45, [
    ((4.45, 4.45), [((10, 22), (0.0, 0.0, 4.0, 4.0))]),
    ((2.45, 5.45), [((10, 22), (0.0, 0.0, 2.0, 5.0))]),
    ((1.45, 5.45), [((10, 22), (0.0, 0.0, 1.0, 5.0))]),
    ((1.45, 2.45), [((10, 22), (0.0, 0.0, 1.0, 2.0))]),
    ((5.45, 1.45), [((10, 22), (0.0, 0.0, 5.0, 1.0))]),
    ((2.45, 1.45), [((10, 22), (0.0, 0.0, 2.0, 1.0))]),
    ((1.45, 1.45), [((10, 22), (0.0, 0.0, 1.0, 1.0))]),
]))
for name, number in [("TopMetal1", 126), ("TopMetal2", 134)]:
    FILLS.append((name, (number, 0.45), 3.1, 3.1, [
        ((11.1, 11.1), [((number, 22), (0.0, 0.0, 8.0, 8.0))]),
        ((8.1, 8.1), [((number, 22), (0.0, 0.0, 5.0, 5.0))]),
    ]))
DENSITY_LAYERS = [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
                  ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]
FEOL_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]
METAL_LAYERS = [8, 10, 30, 50, 67, 126, 134]
BAYER = [[0, 8, 2, 10], [12, 4, 14, 6], [3, 11, 1, 9], [15, 7, 13, 5]]
FLOATING_LATTICE = [10]

# Read the die outline
design = pya.Layout()
design.read(input)
top_name = design.top_cell().name
outline = pya.Region(design.top_cell().shapes(design.layer(189, 4)))
die = outline.bbox() if not outline.is_empty() else design.top_cell().bbox()
design = None
report("read %s, top cell %s, die %.2f x %.2f um" % (input, top_name, die.width() / 1000, die.height() / 1000))

# Add the kit's seal ring
# The kit's script hands its width to the PCell's Y size and its height to X, so the two are passed swapped.
sealed = output + ".sealring.gds"
runpy.run_path(os.path.join(kit, "scripts", "sealring.py"), init_globals={
    "input": input,
    "output": sealed,
    "width": die.height() / 1000,
    "height": die.width() / 1000,
    "offset_x": die.left / 1000,
    "offset_y": die.bottom / 1000,
})
layout = pya.Layout()
layout.read(sealed)
os.remove(sealed)
top = layout.cell(top_name)
rings = [inst for inst in top.each_inst() if inst.cell.name.startswith("sealring")]
if len(rings) != 1 or rings[0].bbox() != die:
    raise RuntimeError("expected one seal ring on the die outline in %s" % top_name)
ring = rings[0]
report("seal ring %s placed in %s" % (ring.cell.name, top_name))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def shapes(number, datatype=0, recursive=True):
    if recursive:
        return pya.Region(top.begin_shapes_rec(layer(number, datatype)))
    return pya.Region(top.shapes(layer(number, datatype)))


# Collect cell outlines, and per metal those of the cells that draw it
drawn = {}
cell_outlines = pya.Region()
metal_outlines = {number: pya.Region() for number in METAL_LAYERS}
for inst in top.each_inst():
    cell = inst.cell
    if cell.cell_index() == ring.cell.cell_index():
        continue
    if cell.cell_index() not in drawn:
        drawn[cell.cell_index()] = [number for number in METAL_LAYERS
                                    if not cell.bbox(layer(number)).empty() or not cell.bbox(layer(number, 2)).empty()]
    box = inst.bbox()
    cell_outlines.insert(box)
    for number in drawn[cell.cell_index()]:
        metal_outlines[number].insert(box)
report("%d cell outlines" % cell_outlines.count())

# Check that the seal ring touches nothing
edge_seal = pya.Region(ring.cell.begin_shapes_rec(layer(39))).transformed(ring.cplx_trans)
inner = edge_seal.holes()
design_extent = cell_outlines.dup()
for index in layout.layer_indexes():
    if layout.get_info(index).layer != 189:
        design_extent += pya.Region(top.shapes(index))
if not (design_extent - inner).is_empty():
    raise RuntimeError("the design reaches into the seal ring")
band = pya.Region(die) - inner.sized(-um(100.0))
gaps = inner.enclosing_check(design_extent & band, um(100.0))
clearance = min([pair.distance() for pair in gaps.each()] + [um(100.0)]) / 1000
if clearance < 5.0:
    raise RuntimeError("the design comes within %.2f um of the seal ring" % clearance)
report("seal ring clears the design by %.2f um" % clearance)

# Lay out the density tiles
tile = um(100.0)
tile_area = {}
for ix in range((die.width() + tile - 1) // tile):
    for iy in range((die.height() + tile - 1) // tile):
        box = pya.Box(die.left + ix * tile, die.bottom + iy * tile, die.left + (ix + 1) * tile, die.bottom + (iy + 1) * tile)
        tile_area[(ix, iy)] = (box & die).area()


def tile_of(point):
    return ((point.x - die.left) // tile, (point.y - die.bottom) // tile)


class TileArea(pya.TileOutputReceiver):
    def __init__(self):
        self.area = {}

    def put(self, ix, iy, tile_box, value, dbu, clip):
        self.area[(ix, iy)] = value


# Measure each layer's density per tile before fill
density = {}
for name, number in DENSITY_LAYERS:
    processor = pya.TilingProcessor()
    processor.input("layer", layout, top.cell_index(), layer(number))
    processor.frame = die.to_dtype(layout.dbu)
    processor.tile_size(tile / 1000, tile / 1000)
    processor.tile_origin(die.left / 1000, die.bottom / 1000)
    processor.threads = threads
    receiver = TileArea()
    processor.output("area", receiver)
    processor.queue("_output(area, to_f((layer & _tile).area))")
    processor.execute("density of %s" % name)
    density[number] = {key: receiver.area.get(key, 0.0) / tile_area[key] for key in tile_area}
report("tile densities measured")

# Build the keep-out of each fill
# Front-end fill stays out of every cell, since a cell's devices and wells reach its outline. Metal fill stays out
# of the cells that draw that metal and keeps its spacing from the wires of the top cell.
transistor_marker = shapes(26)
keepouts = {}
for name, (number, target), spacing, margin, sites in FILLS:
    if number == 1:
        keepout = cell_outlines + transistor_marker
        for feol_number, datatype in FEOL_LAYERS:
            keepout += shapes(feol_number, datatype, recursive=False)
        keepouts[number] = keepout.sized(um(spacing)) + shapes(1, 23) + shapes(5, 23)
    else:
        wires = metal_outlines[number] + shapes(number, 0, recursive=False) + shapes(number, 2, recursive=False)
        keepouts[number] = wires.sized(um(spacing)) + shapes(number, 23) + shapes(number, 24) + shapes(160)
        keepouts[number] += transistor_marker.sized(um(4.9 if number > 100 else 1.0))
frame = inner.sized(-um(5.0))
report("keep-outs built")

# Index drawn fill boxes by 10 um bucket
BUCKET = um(10.0)
FILL_SPACE = um(0.42)


def bucket_of(box):
    return (box.left // BUCKET, box.bottom // BUCKET)


def conflicts(box, buckets):
    bx, by = bucket_of(box)
    for ix in range(bx - 1, bx + 2):
        for iy in range(by - 1, by + 2):
            for other in buckets.get((ix, iy), []):
                dx = max(other.left - box.right, box.left - other.right, 0)
                dy = max(other.bottom - box.top, box.bottom - other.top, 0)
                if dx * dx + dy * dy < FILL_SPACE * FILL_SPACE:
                    return True
    return False


# Fill each layer
scratch = pya.Layout()
scratch.dbu = layout.dbu
added = {}
for name, (number, target), spacing, margin, sites in FILLS:

    # Find every lattice point where a site fits
    free = frame - keepouts[number]
    origin = None if number in FLOATING_LATTICE else die.p1
    placed = []
    for stage, (pitch, boxes) in enumerate(sites):
        footprint = pya.Box()
        for _, (x1, y1, x2, y2) in boxes:
            footprint += pya.Box(um(x1), um(y1), um(x2), um(y2))
        step = pya.Vector(um(pitch[0]), um(pitch[1]))
        holder = scratch.create_cell("holder")
        site = scratch.create_cell("site")
        # Collect the polygons that take no site too, since fill_region returns them only through remaining_polygons
        # and the smaller sites would never see an area too narrow for the first.
        remaining = pya.Region()
        holder.fill_region(free, site.cell_index(), footprint, pya.Vector(step.x, 0), pya.Vector(0, step.y),
                           origin, remaining, pya.Vector(um(margin), um(margin)), remaining, pya.Box())
        for inst in holder.each_inst():
            for trans in inst.cell_inst.each_trans():
                offset = trans.disp
                placed.append((stage, (offset.x - die.left) // step.x, (offset.y - die.bottom) // step.y, offset))
        holder.delete()
        site.delete()
        free = remaining

    # Keep the share of sites that brings each tile to the target
    site_area = [sum(um(x2 - x1) * um(y2 - y1) for (kind, (x1, y1, x2, y2)) in boxes if kind[0] == number)
                 for _, boxes in sites]
    offered = {key: 0.0 for key in tile_area}
    for stage, i, j, offset in placed:
        offered[tile_of(offset)] += site_area[stage] / tile_area[tile_of(offset)]
    share = {}
    for key in tile_area:
        share[key] = 1.0 if offered[key] <= 0 else max(0.0, min(1.0, (target - density[number][key]) / offered[key]))

    # Draw the kept sites in an ordered dither
    count = 0
    buckets = {}
    for stage, i, j, offset in placed:
        if (BAYER[i % 4][j % 4] + 0.5) / 16 > share[tile_of(offset)]:
            continue
        boxes = [pya.Box(um(x1), um(y1), um(x2), um(y2)).moved(offset) for _, (x1, y1, x2, y2) in sites[stage][1]]

        # Drop a site that comes closer than the fill spacing to one already drawn
        # A per-polygon lattice can split a free polygon and place neighbouring parts off step with each other.
        if number in FLOATING_LATTICE:
            if any(conflicts(box, buckets) for box in boxes):
                continue
            for box in boxes:
                buckets.setdefault(bucket_of(box), []).append(box)
        count += 1
        for (shape_number, datatype), box in zip([kind for kind, _ in sites[stage][1]], boxes):
            top.shapes(layer(shape_number, datatype)).insert(box)
            added[shape_number] = added.get(shape_number, 0) + box.area()
    report("%s: %d of %d sites drawn" % (name, count, len(placed)))

# Report the global densities
for name, number in DENSITY_LAYERS:
    existing = sum(density[number][key] * tile_area[key] for key in tile_area)
    filled = existing + added.get(number, 0)
    report("%-9s %5.1f %% without fill, %5.1f %% with fill" % (name, 100 * existing / die.area(), 100 * filled / die.area()))

# Write the finished layout
layout.write(output)
report("wrote %s" % output)
