# Density fill of the streamed layout, as flat shapes on the kit's filler datatype (22) in the
# design's top cell: Activ, Metal1 to Metal5, TopMetal1 and TopMetal2.
#
#   klayout -b -r flow/fill.py -rd in_gds=IN.gds -rd out_gds=OUT.gds -rd top=notchback_ddt \
#     [-rd fill_report=FILL.txt] [-rd workers=8] [-rd probe=1]
#
# probe=1 fills one stripe across the middle of the die, prints each layer's drawn and fill
# density there, and writes nothing.
#
# Fill shapes come from fixed grids or meshes counted from the die's lower-left corner, and are
# kept only where they hold their distance to every drawn shape of their layer (the macros'
# included) and to the die edge, so the result depends on the layout alone: the die is cut into
# a fixed number of stripes, each solved with a margin, and the number of workers changes
# nothing. Widths and spaces follow the kit's filler rules (SG13G2 layout rules, the
# Activ:filler, Metal(n):filler, TopMetal1:filler and TopMetal2:filler tables):
# - Activ: squares of 5.0, 2.5 and 1.0 um in three passes at 0.5 um space, only outside every
#   cell instance (no device layer over a cell), 1.1 um from any cell, GatPoly and Cont,
#   0.42 um from Activ, 1.0 um from NWell, nBuLay and TRANS, 1.5 um from PWell:block.
# - Metal1 to Metal5: the free area (0.5 um from drawn metal, 0.45 um on Metal3) cut by a mesh
#   of 4.0 um squares at a 4.5 um pitch (Metal1 to Metal3) or 3.0 um squares at 4.0 and 4.5 um
#   (Metal4, Metal5), with every part under the 1.0 um minimum width taken off. Metal1 to
#   Metal4 are not filled over the SRAM macros, which draw their own; Metal5 is, since the
#   macros draw nothing on it. The mesh bounds each layer's fill below its maximum density.
# - TopMetal1 and TopMetal2: rectangles of 10 x 10, 5 x 10 and 5 x 5 um in three passes,
#   3.05 um from drawn metal and from each other (the rule's 3.0 um with a margin).
# GatPoly is not filled: it meets its minimum density without fill. The fill is not in the
# routed database, so the extraction that timing reads has no fill capacitance, and the LEF
# abstract obstructs every routing layer over the whole die.
# Errors raise: KLayout ends with a non-zero status on an exception, but with zero on sys.exit
import multiprocessing
import sys
import time

import pya

start = time.time()


def step(text):
    print(f"fill: {time.time() - start:7.1f} s  {text}", flush=True)


layout = pya.Layout()
layout.read(in_gds)  # noqa: F821 (set by -rd)
top = layout.cell(top)  # noqa: F821
if top is None:
    raise RuntimeError("fill: no top cell in the layout")
dbu = layout.dbu
workers = int(globals().get("workers", "8"))
probe = "probe" in globals()
step("read")


def um(value):
    return int(round(value / dbu))


def index(layer, datatype):
    return layout.find_layer(layer, datatype)


def shapes(layer, datatype, box=None, flat=True, macros_inside=True):
    """The layer's shapes, flattened (within `box` if given), or the top cell's own only.
    Without `macros_inside` the SRAM macros' own shapes are left out, for layers on which each
    macro's whole outline is kept clear anyway."""
    found = index(layer, datatype)
    region = pya.Region()
    if found is not None:
        if not flat:
            region = pya.Region(top.shapes(found))
        else:
            shapes_in = (top.begin_shapes_rec(found) if box is None
                         else top.begin_shapes_rec_touching(found, box))
            if not macros_inside:
                shapes_in.unselect_cells("RM_IHPSG13_*")
            region = pya.Region(shapes_in)
    region.merged_semantics = False
    return region


def sized(region, value):
    region.merged_semantics = False
    # Square corners (mode 5), so that every edge stays Manhattan and on the grid
    grown = region.sized(um(value), 5) if not region.is_empty() else pya.Region()
    grown.merged_semantics = False
    return grown


boundary = shapes(189, 0, flat=False)
die = boundary.bbox() if not boundary.is_empty() else top.bbox()
if die.empty():
    raise RuntimeError("fill: empty layout")

cells = pya.Region()
macros = pya.Region()
for inst in top.each_inst():
    cells.insert(inst.bbox())
    if inst.cell.name.startswith("RM_IHPSG13"):
        macros.insert(inst.bbox())
cells.merged_semantics = False
macros.merged_semantics = False
if macros.is_empty():
    raise RuntimeError("fill: no SRAM macro found")
step(f"{cells.count()} instances, {macros.count()} macros")


def grid(width, height, pitch_x, pitch_y, edge, y_from, y_to):
    """Candidates on the die's grid whose lower edge lies in [y_from, y_to), `edge` inside it."""
    boxes = pya.Region()
    w, h, px, py = um(width), um(height), um(pitch_x), um(pitch_y)
    x0 = die.left + um(edge)
    y0 = die.bottom + um(edge)
    xmax = die.right - um(edge) - w
    ymax = die.top - um(edge) - h
    row = max(0, -(-(y_from - y0) // py))
    y = y0 + row * py
    while y <= ymax and y < y_to:
        x = x0
        while x <= xmax:
            boxes.insert(pya.Box(x, y, x + w, y + h))
            x += px
        y += py
    boxes.merged_semantics = False
    return boxes


def keep(candidates, keepout):
    """The candidates that touch no keep-out shape (raw shapes: nothing is merged)."""
    keepout.merged_semantics = False
    kept = candidates.not_interacting(keepout)
    kept.merged_semantics = False
    return kept


# Metal(n) fill: name, layer, distance to drawn metal, tile size and tile pitch (um)
METALS = [("Metal1", 8, 0.5, 4.0, 4.5), ("Metal2", 10, 0.5, 4.0, 4.5), ("Metal3", 30, 0.45, 4.0, 4.5),
          ("Metal4", 50, 0.5, 3.0, 4.0), ("Metal5", 67, 0.5, 3.0, 4.5)]
MIN_WIDTH = 1.0  # Metal(n):filler minimum width
MIN_SPACE = 0.42  # Metal(n):filler minimum space
TOPS = [("TopMetal1", 126), ("TopMetal2", 134)]
HALO = um(60.0)  # beyond two pass margins, the largest shape and its distance: all a stripe needs


def passes(keepout, shapes_list, space, y_from, y_to, edge):
    """Fill in passes of falling size; each pass keeps `space` from the shapes of the passes
    before it. A pass is solved a margin beyond [y_from, y_to) so that the next one sees every
    earlier shape near the stripe's edges; only the candidates inside are returned."""
    margin = um(REACH)
    kept_all = []
    for number, (width, height, pitch_x, pitch_y) in enumerate(shapes_list):
        reach = margin * (len(shapes_list) - 1 - number)
        kept = keep(grid(width, height, pitch_x, pitch_y, edge, y_from - reach, y_to + reach),
                    keepout)
        keepout = keepout + sized(kept, space)
        kept_all.append(kept)
    boxes = []
    for kept in kept_all:
        for polygon in kept.each():
            box = polygon.bbox()
            if y_from <= box.bottom < y_to:
                boxes.append((box.left, box.bottom, box.right, box.top))
    return boxes


REACH = 20.0  # um: beyond the largest fill shape (10 um) and its space (3.05 um)
TOP_PASSES = [(10.0, 10.0, 13.05, 13.05), (5.0, 10.0, 8.05, 13.05), (5.0, 5.0, 8.05, 8.05)]
ACTIV_PASSES = [(5.0, 5.0, 5.5, 5.5), (2.5, 2.5, 3.0, 3.0), (1.0, 1.0, 1.5, 1.5)]


def mesh_fill(keepout, tile, pitch, edge, y_from, y_to):
    """The free area, cut by a fixed mesh of `tile` squares at `pitch` from the die corner,
    with every part narrower than the minimum width taken off: pieces of at most `tile` width,
    (pitch - tile) apart, each returned as (hull, holes) if its lowest point lies in
    [y_from, y_to)."""
    half = um(MIN_WIDTH) // 2
    area = pya.Box(die.left + um(edge), max(die.bottom + um(edge), y_from - um(REACH)),
                   die.right - um(edge), min(die.top - um(edge), y_to + um(REACH)))
    if area.empty():
        return []
    keepout.merged_semantics = True
    free = pya.Region(area) - keepout
    free = free.sized(-half, 5).sized(half, 5)
    mesh = pya.Region()
    step_size, size = um(pitch), um(tile)
    row = (area.bottom - die.bottom) // step_size
    y = die.bottom + row * step_size
    column = (area.left - die.left) // step_size
    while y < area.top:
        x = die.left + column * step_size
        while x < area.right:
            mesh.insert(pya.Box(x, y, x + size, y + size))
            x += step_size
        y += step_size
    pieces = (free & mesh).sized(-half, 5).sized(half, 5)
    pieces.merged_semantics = True
    # The opening keeps every part at least the minimum width along x and y, but a diagonal
    # neck or two corners that touch can still be narrower than the width or the space rule
    # (Metal(n):filler a1 and b, Euclidean): each piece that breaks either is dropped
    broken = (pieces.width_check(um(MIN_WIDTH)).polygons(1)
              + pieces.space_check(um(MIN_SPACE)).polygons(1))
    if not broken.is_empty():
        pieces = pieces.not_interacting(broken)
    result = []
    for polygon in pieces.each_merged():
        if y_from <= polygon.bbox().bottom < y_to:
            hull = [(point.x, point.y) for point in polygon.each_point_hull()]
            holes = [[(point.x, point.y) for point in polygon.each_point_hole(index)]
                     for index in range(polygon.holes())]
            result.append((hull, holes))
    return result


def stripe(bounds):
    """Metal fill of the candidates whose lower edge lies in [y_from, y_to)."""
    y_from, y_to = bounds
    search = pya.Box(die.left, y_from - HALO, die.right, y_to + HALO)
    trans = shapes(26, 0, search)
    no_fill = shapes(160, 0, search)
    result = {}
    for name, layer, distance, tile, pitch in METALS:
        # Metal1 to Metal4 keep clear of each macro's whole outline, so its inside is not read
        inside = layer == 67
        drawn = (shapes(layer, 0, search, macros_inside=inside)
                 + shapes(layer, 2, search, macros_inside=inside))
        keepout = (sized(drawn, distance) + sized(trans, 1.0) + no_fill
                   + shapes(layer, 23, search) + shapes(layer, 24, search))
        if not inside:
            keepout += sized(macros, distance)
        result[layer] = mesh_fill(keepout, tile, pitch, distance, y_from, y_to)
        if probe:
            window = pya.Region(pya.Box(die.left, y_from, die.right, y_to))
            filled = pya.Region()
            for hull, holes in result[layer]:
                polygon = pya.Polygon([pya.Point(*point) for point in hull])
                for hole in holes:
                    polygon.insert_hole([pya.Point(*point) for point in hole])
                filled.insert(polygon)
            area = window.area()
            dens = (drawn.merged() & window).area() / area
            step(f"stripe {y_from}: {name} drawn {100 * dens:.2f}% fill "
                 f"{100 * (filled & window).area() / area:.2f}%")
    for name, layer in TOPS:
        drawn = shapes(layer, 0, search) + shapes(layer, 2, search)
        keepout = (sized(drawn, 3.05) + sized(trans, 4.9) + no_fill
                   + shapes(layer, 23, search) + shapes(layer, 24, search))
        result[layer] = passes(keepout, TOP_PASSES, 3.05, y_from, y_to, 3.05)
        if probe:
            window = pya.Region(pya.Box(die.left, y_from, die.right, y_to))
            filled = pya.Region([pya.Box(*b) for b in result[layer]])
            area = window.area()
            dens = (drawn.merged() & window).area() / area
            step(f"stripe {y_from}: {name} drawn {100 * dens:.2f}% fill "
                 f"{100 * (filled & window).area() / area:.2f}%")
    return result


report = []
total = die.area() * dbu * dbu


def emit(name, layer, boxes):
    target = top.shapes(layout.layer(layer, 22))
    area = 0
    for box in boxes:
        target.insert(pya.Box(*box))
        area += (box[2] - box[0]) * (box[3] - box[1])
    report.append(f"{name:10s} fill {100 * area * dbu * dbu / total:6.2f}% of the die "
                  f"({len(boxes)} shapes)")
    print(report[-1], flush=True)


def emit_polygons(name, layer, pieces):
    target = top.shapes(layout.layer(layer, 22))
    area = 0
    for hull, holes in pieces:
        polygon = pya.Polygon([pya.Point(*point) for point in hull])
        for hole in holes:
            polygon.insert_hole([pya.Point(*point) for point in hole])
        target.insert(polygon)
        area += polygon.area()
    report.append(f"{name:10s} fill {100 * area * dbu * dbu / total:6.2f}% of the die "
                  f"({len(pieces)} shapes)")
    print(report[-1], flush=True)


# Activ: cells are left alone, so only the top cell's own shapes and the cells' outlines count
keepout = sized(cells, 1.1)
for layer, datatype, distance in [(1, 0, 0.42), (5, 0, 1.1), (6, 0, 1.1), (31, 0, 1.0),
                                  (32, 0, 1.0), (26, 0, 1.0), (46, 21, 1.5), (1, 23, 0.0)]:
    keepout += sized(shapes(layer, datatype, flat=False), distance)
if not probe:
    emit("Activ", 1, passes(keepout, ACTIV_PASSES, 0.5, die.bottom, die.top + 1, 1.1))

# Metals in a fixed number of horizontal stripes, one per task, so that the output is the same
# for any number of workers; workers fork from this process
STRIPES = 48
count = STRIPES
height = -(-die.height() // count)
bounds = [(die.bottom + i * height, min(die.bottom + (i + 1) * height, die.top + 1))
          for i in range(count)]
if probe:
    stripe(bounds[count // 2])
    sys.exit(0)
with multiprocessing.get_context("fork").Pool(workers) as pool:
    parts = pool.map(stripe, bounds)
step(f"metal fill in {count} stripes by {workers} workers")
for name, layer, *_ in METALS:
    emit_polygons(name, layer, [piece for part in parts for piece in part[layer]])
for name, layer in TOPS:
    emit(name, layer, [box for part in parts for box in part[layer]])

layout.write(out_gds)  # noqa: F821
report.append(f"fill: {time.time() - start:.0f} s, die {die.width() * dbu:.2f} x "
              f"{die.height() * dbu:.2f} um")
print(report[-1])
if "fill_report" in globals():
    with open(fill_report, "w") as handle:  # noqa: F821
        handle.write("# Written by flow/fill.py\n" + "\n".join(report) + "\n")
