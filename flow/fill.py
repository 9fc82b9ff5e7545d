import fnmatch
import os
import sys
import time

import klayout.db as db

design = os.environ["FILL_DESIGN"]
input_gds = os.environ["FILL_INPUT"]
output = os.environ["FILL_OUTPUT"]
report = os.environ.get("FILL_REPORT", "")
# the fill as boxes in database units, one a line, for extraction from a copy of the DEF
shapes_file = os.environ.get("FILL_SHAPES", "")
# cells that bring their own fill: the level leaves their outlines to them
blocks = os.environ.get("FILL_BLOCKS", "").split()
# cells whose own wiring stays as drawn on the layers they use
macros = os.environ.get("FILL_MACROS", "RM_IHPSG13_*").split()
tile_um = float(os.environ.get("FILL_TILE_UM", "100"))
# the layers to fill, by name; all of LAYERS when not given
fill_layers = os.environ.get("FILL_LAYERS", "").split()
# more room from drawn metal than the rules ask, where the level's wires are long
wire_space_um = float(os.environ.get("FILL_WIRE_SPACE_UM", "0"))
# wires of the nets on paths with little setup slack, as boxes in database units, and the space
# that fill keeps from them on their own layer and the layers next to it
keepaway_files = os.environ.get("FILL_KEEPAWAY", "").split()
keepaway_um = float(os.environ.get("FILL_KEEPAWAY_UM", "0"))
# over and under a kept wire, the space beyond its edges
keepaway_adjacent_um = float(os.environ.get("FILL_KEEPAWAY_ADJACENT_UM", os.environ.get("FILL_KEEPAWAY_UM", "0")))
# the level's routed DEF and the cell LEF, whose rows and site the base-layer fill keeps off
rows_def = os.environ.get("FILL_DEF", "")
site_lef = os.environ.get("FILL_SITE_LEF", "")

# Rules, as the kit's rule decks and the Layout Rules table give them (main and extra rules):
#   MFil.a1 min. Metal(n):filler width 1.0 um; MFil.a2 max. width 5.0 um
#   MFil.b min. Metal(n):filler space 0.42 um; MFil.c min. space to Metal(n) 0.42 um
#   MFil.d min. space to TRANS 1.0 um
#   M1.j (5.16), Mn.j (5.17) min. global density 35%; M1.k, Mn.k max. global density 60%
#   MFil.h (5.18) min. 25% and MFil.k max. 75% of Metal(n) and filler in any 800 x 800 um window,
#   stepped by 400 um
#   TM1Fil.a min. TopMetal1:filler width 5.0 um; TM1Fil.a1 max. width 10.0 um
#   TM1Fil.b min. filler space 3.0 um; TM1Fil.c min. space to TopMetal1 3.0 um; TM1Fil.d to TRANS 4.9 um
#   TM1.c (5.22) min. global TopMetal1 density 25%; TM1.d max. 70%; TopMetal1 has no window rule
# TopMetal2 is the chip's, so TM2.c (5.25, min. 25%) is left to it.
#   AFil.a max. Activ:filler width 5.0 um; AFil.a1 min. width 1.0 um; AFil.b min. filler space
#   0.42 um (1.0 um in the kit's rule values); AFil.c min. space to Cont and GatPoly 1.1 um; AFil.c1
#   to Activ 0.42 um; AFil.d to NWell and nBuLay 1.0 um; AFil.e to TRANS 1.0 um; AFil.i to the
#   edges of PWell:block 1.5 um; AFil.g (5.6) min. global Activ density 35%, AFil.g1 max. 55%;
#   AFil.g2 min. 25% and AFil.g3 max. 65% in any 800 x 800 um window
#   GFil.a max. GatPoly:filler width 5.0 um; GFil.b min. width 0.7 um; GFil.c min. filler space
#   0.8 um; GFil.d min. space to Activ, GatPoly, Cont, pSD, nSD:block and SalBlock 1.1 um; GFil.e
#   to NWell and nBuLay 1.1 um; GFil.f to TRANS 1.1 um; GFil.g (5.9) min. global GatPoly density 15%;
#   GFil.j min. GatPoly:filler end cap over Activ:filler 0.18 um
# Fill goes on datatype 22, and datatype 23 (nofill), 24 (slit), TRANS (26/0) and NoMetFiller
# (160/0) keep it out, as in the kit's filler script.
FILLER = 22
NOFILL = 23
SLIT = 24
PIN = 2
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)

# Each pass fills what the one before left, largest shapes first, and strips along the layer's
# routing direction fill the channels between its wires. The ceiling is a tile's share of drawn
# metal and fill together; a tile that would pass it keeps an even subset of its fill, which
# holds each metal five points under its maximum global density and Activ at AFil.g1's 55%.
horizontal = [(4.0, 4.0, 1.0), (2.0, 2.0, 0.6), (5.0, 1.0, 0.42), (2.0, 1.0, 0.42), (1.0, 1.0, 0.42)]
vertical = [(4.0, 4.0, 1.0), (2.0, 2.0, 0.6), (1.0, 5.0, 0.42), (1.0, 2.0, 0.42), (1.0, 1.0, 0.42)]
# Boxes reached 32.5% on Metal2 and 33.8% on Metal3 of the partition, whose routing leaves only
# narrow channels there. Those layers take the free area itself, cut into cells of 5 um with the
# filler space between them and cleared of anything narrower than the filler width.
cut = [(5.0, 5.0, 0.42)]
FILLER_RULES = {
    # layer: least filler width, least filler space
    1: (1.0, 1.0), 5: (0.7, 0.8),
    8: (1.0, 0.42), 10: (1.0, 0.42), 30: (1.0, 0.42), 50: (1.0, 0.42), 67: (1.0, 0.42),
    126: (5.0, 3.0),
}
# Activ fill takes the kit's 3.4 um squares 1.6 um apart, then smaller squares where those do not
# fit; GatPoly fill takes the kit's 5 x 1.4 um bars.
activ = [(3.4, 3.4, 1.6), (2.0, 2.0, 1.0), (1.0, 1.0, 1.0)]
gatpoly = [(5.0, 1.4, 0.8), (1.4, 5.0, 0.8), (2.0, 0.7, 0.8), (0.7, 2.0, 0.8)]
# Spaces of the base-layer fill to drawn layers. GatPoly fill keeps the GFil.d space from Activ
# fill as well, so that the two never overlap and no dummy gate or GFil.j end cap arises.
BASE_SPACES = {
    1: {(1, 0): 0.42, (5, 0): 1.1, (6, 0): 1.1, (31, 0): 1.0, (32, 0): 1.0, (26, 0): 1.0, (46, 21): 1.5},
    5: {(1, 0): 1.1, (1, FILLER): 1.1, (5, 0): 1.1, (6, 0): 1.1, (14, 0): 1.1, (7, 21): 1.1, (28, 0): 1.1,
        (31, 0): 1.1, (32, 0): 1.1, (26, 0): 1.1},
}
# The base-layer fill keeps the largest of these spaces from the die edge, from the blocks and
# from the memories, whose shapes reach their outlines. From the rows it keeps 1.5 um: a cell's
# NWell reaches 0.39 um past its outline, and spare cells may yet go anywhere in the rows.
BASE_EDGE_UM = 1.1
ROW_SPACE_UM = 1.5
LAYERS = [
    # name, layer, space to drawn, space to TRANS, passes (width, height, gap) or cells, ceiling
    ("Activ", 1, 0.42, 1.0, activ, 0.55),
    ("GatPoly", 5, 1.1, 1.1, gatpoly, 0.55),
    ("Metal1", 8, 0.42, 1.0, horizontal, 0.55),
    ("Metal2", 10, 0.42, 1.0, cut, 0.55),
    ("Metal3", 30, 0.42, 1.0, cut, 0.55),
    ("Metal4", 50, 0.42, 1.0, vertical, 0.55),
    ("Metal5", 67, 0.42, 1.0, horizontal, 0.55),
    # The kit's own TopMetal1 fill steps 3.05 um apart: at 3.0 exactly it saw random TM1Fil.b markers.
    ("TopMetal1", 126, 3.0, 4.9, [(5.0, 10.0, 3.05), (5.0, 5.0, 3.05)], 0.65),
]
# the macros' own metal is 37 to 48% dense on these, so they need none
MACRO_LAYERS = {8, 10, 30, 50}
# The top's wires land on a block's pins from outside its outline, so fill keeps this much more
# room around every pin than the rule asks.
pin_extra_um = 0.5

if fill_layers:
    unknown = set(fill_layers) - {entry[0] for entry in LAYERS}
    if unknown:
        sys.exit(f"no fill rules for {' '.join(sorted(unknown))}")
    LAYERS = [entry for entry in LAYERS if entry[0] in fill_layers]

layout = db.Layout()
layout.read(input_gds)
top = layout.cell(design)
if top is None:
    sys.exit(f"{input_gds} has no cell {design}")
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


def layer(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        index = layout.layer(number, datatype)
    return index


def shapes(index, box, exclude):
    iterator = top.begin_shapes_rec_overlapping(index, box)
    if exclude:
        iterator.unselect_cells(exclude)
    return db.Region(iterator)


die = top.bbox()
block_cells = [cell.cell_index() for cell in layout.each_cell() if any(cell.name == name for name in blocks)]
block_boxes = [inst.bbox() for inst in top.each_inst() if inst.cell_index in block_cells]
if blocks and not block_boxes:
    sys.exit(f"no instance of {' '.join(blocks)} in {design}")
block_region = db.Region()
for box in block_boxes:
    block_region.insert(box)
macro_region = db.Region()
for inst in top.each_inst():
    if any(fnmatch.fnmatchcase(inst.cell.name, pattern) for pattern in macros):
        macro_region.insert(inst.bbox())

# TopMetal1 bars that run along the die's north and south edges
bars = db.Region()
top_metal = layout.find_layer(126, 0)
if top_metal is not None and block_boxes:
    for shape in top.shapes(top_metal).each():
        box = shape.bbox()
        if box.width() > die.width() / 2:
            bars.insert(box)


# rows of standard cells, from the DEF and the site's height in the LEF
cell_rows = db.Region()
if rows_def:
    site_height = None
    with open(site_lef) as source:
        in_site = False
        for line in source:
            words = line.split()
            if words[:2] == ["SITE", "CoreSite"]:
                in_site = True
            elif in_site and words[:1] == ["SIZE"]:
                site_height = float(words[3])
                break
    if site_height is None:
        sys.exit(f"{site_lef} gives no height of CoreSite")
    with open(rows_def) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["ROW"]:
                x, y = int(words[3]), int(words[4])
                count_x, count_y, step_x = int(words[7]), int(words[9]), int(words[11])
                cell_rows.insert(db.Box(x, y, x + count_x * step_x, y + count_y * units(site_height)))
    if cell_rows.is_empty():
        sys.exit(f"{rows_def} has no rows")
    cell_rows.merge()

# kept nets' wires by layer name
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
keepaway = {}
for path in keepaway_files:
    with open(path) as source:
        for line in source:
            name, *corners = line.split()
            keepaway.setdefault(name, db.Region()).insert(db.Box(*(int(value) for value in corners)))


# keep-outs that hold over a whole layer
def static_keepout(name, number, space):
    keepout = db.Region()

    # Fill over and under a kept wire costs it as much as fill beside it: with the space on
    # the wire's own layer alone, the partition's reset path still lost 50 ps.
    if name in METALS:
        position = METALS.index(name)
        for other in METALS[max(0, position - 1):position + 2]:
            if other in keepaway:
                reach = keepaway_um if other == name else keepaway_adjacent_um
                keepout += keepaway[other].sized(units(max(space, reach)))

    # blocks, with the rule's space from their edge, since their own shapes reach it
    for box in block_boxes:
        keepout.insert(box.enlarged(units(space), units(space)))

    if number in MACRO_LAYERS:
        keepout += macro_region

    if number in BASE_SPACES:
        for box in block_boxes:
            keepout.insert(box.enlarged(units(BASE_EDGE_UM), units(BASE_EDGE_UM)))
        keepout += macro_region.sized(units(BASE_EDGE_UM))
        keepout += cell_rows.sized(units(ROW_SPACE_UM))

    # The chip's TopMetal2 ring and taps come down onto the supply bars along the north and
    # south edges. TopMetal1 fill stays out of the whole band from the die edge to the inner bar,
    # so that the taps can go anywhere along them.
    if number == 126 and not bars.is_empty():
        for bar in bars.each():
            box = bar.bbox()
            if box.center().y < die.center().y:
                band = db.Box(die.left, die.bottom, die.right, box.top + units(space))
            else:
                band = db.Box(die.left, box.bottom - units(space), die.right, die.top)
            keepout.insert(band)
    return keepout.merged()


# fill cells, one box each
fill_cells = {}


def fill_cell(number, width, height):
    key = (number, width, height)
    if key not in fill_cells:
        cell = layout.create_cell(f"FILL_{number}_{width:g}x{height:g}")
        cell.shapes(layer(number, FILLER)).insert(db.Box(0, 0, units(width), units(height)))
        fill_cells[key] = cell
    return fill_cells[key]


scratch = layout.create_cell("FILL_SCRATCH")


# Largest first, each pass into what the last left over. A pass moves its pattern's origin until
# nothing more fits, which reaches the narrow channels between wires.
def box_fill(allowed, number, passes, target):
    scratch.clear_insts()
    for width, height, gap in passes:
        cell = fill_cell(number, width, height)
        footprint = db.Box(0, 0, units(width), units(height))
        scratch.fill_region_multi(allowed, cell.cell_index(), footprint,
                                  db.Vector(units(width + gap), 0), db.Vector(0, units(height + gap)),
                                  db.Vector(units(gap), units(gap)), None)
        allowed -= db.Region(scratch.begin_shapes_rec(target)).sized(units(gap))
        if allowed.is_empty():
            break

    # fill_region places arrays; each member becomes a box of its own
    boxes = [item.shape().bbox().transformed(item.trans()) for item in scratch.begin_shapes_rec(target).each()]
    scratch.clear_insts()
    return [db.Polygon(fill_box) for fill_box in sorted(boxes, key=lambda fill_box: (fill_box.bottom, fill_box.left))]


# Cells on the die's grid, with half the gap on each side of a cell, so that tiles of a whole
# number of cells keep the gap across their edges. Opening by half the filler width takes out
# every part that is narrower.
def cut_fill(allowed, box, cell, number):
    width, height, gap = cell
    step_x, step_y = units(width), units(height)
    half_gap = units(gap / 2)
    cells = db.Region()
    for x in range(box.left - (box.left - die.left) % step_x, box.right, step_x):
        for y in range(box.bottom - (box.bottom - die.bottom) % step_y, box.top, step_y):
            cells.insert(db.Box(x + half_gap, y + half_gap, x + step_x - half_gap, y + step_y - half_gap))
    half_width = units(FILLER_RULES[number][0] / 2)
    pieces = (allowed.sized(-half_width).sized(half_width) & cells).sized(-half_width).sized(half_width)
    return list(pieces.merged().each())


# The opening leaves diagonal necks and notches, and fill_region_multi now and then sets two
# boxes of different origins closer than its margin. Every shape that takes part in a width or
# space marker of the filler rules is dropped.
def clean(placed, number):
    width, space = FILLER_RULES[number]
    fill = db.Region(placed)
    fill.merge()
    markers = fill.width_check(units(width)).polygons(1) + fill.space_check(units(space)).polygons(1)
    if not markers.is_empty():
        fill -= fill.interacting(markers)
    return sorted(fill.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left))


tile = units(tile_um)
columns = (die.width() + tile - 1) // tile
rows = (die.height() + tile - 1) // tile
die_area = die.area() * dbu * dbu

results = []
started = time.time()
for name, number, space, trans_space, passes, ceiling in LAYERS:
    layer_started = time.time()
    drawn_index = layout.find_layer(number, 0)
    pin_index = layout.find_layer(number, PIN)
    avoid = [layout.find_layer(number, NOFILL), layout.find_layer(number, SLIT)]
    if number not in BASE_SPACES:
        avoid.append(layout.find_layer(*NO_METAL_FILLER))
    trans_index = layout.find_layer(*TRANS)
    keepout = static_keepout(name, number, space)
    target = layer(number, FILLER)
    base_spaces = BASE_SPACES.get(number, {})
    edge = BASE_EDGE_UM if base_spaces else space
    wire_space = 0 if base_spaces else wire_space_um
    reach = units(max([space + pin_extra_um, trans_space, wire_space, edge] + list(base_spaces.values()))) + 1
    drawn_area = 0.0
    fill_area = 0.0
    fill_count = 0
    thinned = 0

    for column in range(columns):
        for row in range(rows):
            box = db.Box(die.left + column * tile, die.bottom + row * tile,
                         min(die.left + (column + 1) * tile, die.right), min(die.bottom + (row + 1) * tile, die.top))
            # the blocks' share is their own, counted from their cells below
            tile_region = db.Region(box) - block_region
            if tile_region.is_empty():
                continue
            search = box.enlarged(reach, reach)
            # Most of a base layer lies in the rows, which its fill keeps off: only the free part
            # of a tile is searched, and the layer's drawn share is counted once below.
            if base_spaces:
                free = tile_region - keepout
                if free.is_empty():
                    continue
                search = free.bbox().enlarged(reach, reach)
            drawn = shapes(drawn_index, search, block_cells) if drawn_index is not None else db.Region()
            drawn.merge()
            drawn_here = (drawn & tile_region).area()
            if not base_spaces:
                drawn_area += drawn_here * dbu * dbu

            # Tiles give up half a fill gap on each side, so that fill from neighbouring tiles
            # keeps the filler space. The die edge keeps the full space to drawn metal, for the
            # wires that the level above runs along it.
            gap = passes[-1][2]
            inner = box.enlarged(-units(gap / 2), -units(gap / 2))
            allowed = db.Region(inner) & db.Region(die.enlarged(-units(edge), -units(edge)))
            allowed -= keepout
            if allowed.is_empty():
                continue
            allowed -= drawn.sized(units(max(space, wire_space)))
            for (other, datatype), other_space in base_spaces.items():
                index = layout.find_layer(other, datatype)
                if index is not None:
                    allowed -= shapes(index, search, block_cells).sized(units(other_space))
            if pin_index is not None:
                allowed -= shapes(pin_index, search, block_cells).sized(units(space + pin_extra_um))
            for index in avoid:
                if index is not None:
                    allowed -= shapes(index, search, block_cells)
            if trans_index is not None:
                allowed -= shapes(trans_index, search, block_cells).sized(units(trans_space))
            allowed.merge()
            if allowed.is_empty():
                continue

            if passes is cut:
                placed = cut_fill(allowed, box, passes[0], number)
            else:
                placed = box_fill(allowed, number, passes, target)
            placed = clean(placed, number)
            if not placed:
                continue

            # an even subset by area where the tile would pass its ceiling
            area = sum(polygon.area() for polygon in placed)
            limit = ceiling * tile_region.area() - drawn_here
            keep = 1.0 if area <= limit else max(0.0, limit) / area
            if keep < 1.0:
                thinned += 1
            credit = 0.0
            for polygon in placed:
                credit += keep * polygon.area()
                if credit >= polygon.area():
                    credit -= polygon.area()
                    top.shapes(target).insert(polygon)
                    fill_area += polygon.area() * dbu * dbu
                    fill_count += 1

    if base_spaces and drawn_index is not None:
        drawn_area = (shapes(drawn_index, die, block_cells).merged() - block_region).area() * dbu * dbu
    results.append((name, drawn_area / die_area, fill_area / die_area, fill_count, thinned,
                    time.time() - layer_started))
    print(f"{name}: {fill_count} shapes, {time.time() - layer_started:.0f} s", flush=True)

scratch.clear_insts()
layout.delete_cell(scratch.cell_index())
for cell in fill_cells.values():
    layout.delete_cell(cell.cell_index())

# inside the blocks, each block's own metal and fill
for position, (name, drawn_share, fill_share, count, thinned, seconds) in enumerate(results):
    number = LAYERS[position][1]
    inside = 0.0
    for index in block_cells:
        cell = layout.cell(index)
        region = db.Region(cell.begin_shapes_rec(layer(number, 0)))
        region += db.Region(cell.begin_shapes_rec(layer(number, FILLER)))
        instances = sum(1 for inst in top.each_inst() if inst.cell_index == index)
        inside += region.merged().area() * dbu * dbu * instances
    results[position] = (name, drawn_share, fill_share, count, thinned, seconds, inside / die_area)

layout.write(output)

if shapes_file:
    with open(shapes_file, "w") as target_file:
        for name, number, *_ in LAYERS:
            # the base layers are not part of the routed database
            if number in BASE_SPACES:
                continue
            fill = db.Region(top.shapes(layer(number, FILLER)))
            for trapezoid in fill.decompose_trapezoids_to_region().each():
                box = trapezoid.bbox()
                target_file.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")

lines = [f"fill of {design}: die {die.width() * dbu:.1f} x {die.height() * dbu:.1f} um, tiles of {tile_um:g} um, "
         f"{time.time() - started:.0f} s",
         f"{'layer':<10} {'drawn':>7} {'fill':>7} {'blocks':>7} {'total':>7} {'shapes':>8} {'thinned':>8} {'time':>6}"]
for name, drawn_share, fill_share, count, thinned, seconds, inside in results:
    total = drawn_share + fill_share + inside
    lines.append(f"{name:<10} {drawn_share:7.1%} {fill_share:7.1%} {inside:7.1%} {total:7.1%} {count:8d} {thinned:8d} {seconds:5.0f}s")
print("\n".join(lines))
if report:
    with open(report, "w") as target_file:
        target_file.write("\n".join(lines) + "\n")
print(f"wrote {output}")
