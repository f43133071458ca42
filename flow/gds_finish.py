# ----------------------------------------------------------------------
# gds_finish.py  Seal ring and density fill of the final GDS
# ----------------------------------------------------------------------
import os
import pickle
import sys
import time

import pya


def fail(message):
    # klayout exits 0 on sys.exit with a message, so print it and exit 1
    print("gds_finish: " + message, file=sys.stderr, flush=True)
    sys.exit(1)


def argument(name, default=None):
    value = globals().get(name)
    if isinstance(value, str) and value != "":
        return value
    return default


input_path = argument("input")
if input_path is None:
    fail("give -rd input=GDS")
stem, extension = os.path.splitext(input_path)
output_path = argument("output", stem + "_sealed" + extension)
seal_enabled = argument("seal", "1") != "0"
fill_enabled = argument("fill", "1") != "0"
tile_um = float(argument("tile", "200"))
threads = max(1, int(argument("threads", "1")))
keepout_text = argument("keepout")

started = time.time()


def log(message):
    print("gds_finish %7.1f s  %s" % (time.time() - started, message), flush=True)


# ----------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------
# Spacings are the deck's minimum or larger: fill to drawn metal on the
# same layer (MFil.c, TM1Fil.c), to TRANS (MFil.d, TM1Fil.d) and between
# fill boxes (MFil.b, TM1Fil.b). Boxes are tried largest first, within the
# deck's widths (MFil.a1/a2, TM1Fil.a/a1). The large boxes keep the flow's
# 1.2 um between them, so that open areas come to about 50 %, and the
# small ones take the gaps between wires and rails at 0.5 um.
FILL_DATATYPE = 22

METAL_LARGE = [(2.0, 5.0, 1.2), (5.0, 2.0, 1.2)]
METAL_SMALL = [(1.0, 2.0, 0.5), (2.0, 1.0, 0.5), (1.0, 1.0, 0.5)]
# Metal2 and Metal3 carry little routing in the open areas, so their boxes
# stand at the deck's filler space (M2Fil.b, M3Fil.b: 0.42 um), and 0.42 um
# from drawn metal, the kit's own fill distance for these layers: run 13's
# whole sign-off run counted 800 um windows over the central logic area at
# 22.4% (Metal2) and 24.8% (Metal3); this fill gave 23.7% and 25.8% on the
# same layout (estimate from 200 um tiles).
METAL_DENSE = [(2.0, 5.0, 0.42), (5.0, 2.0, 0.42)]
# Bars of 1 x 5 um go first among the tight boxes: in the channels between
# wires they cover what a row of 1 x 2 um boxes leaves in its gaps (run
# 25vs's density deck found one 800 um Metal3 window over the central logic
# at 24.998% against 25%, where this script estimated 25.09%).
METAL_TIGHT = [(1.0, 5.0, 0.42), (5.0, 1.0, 0.42),
               (1.0, 2.0, 0.42), (2.0, 1.0, 0.42), (1.0, 1.0, 0.42)]
TOP_METAL   = [(10.0, 5.0, 3.0), (5.0, 10.0, 3.0), (5.0, 5.0, 3.0)]

# In open areas the dense boxes alone reach about 76%, and an empty die came
# to 62.7% on Metal2 and Metal3, over the global limit of 60% (the
# self-test). A tile whose Metal2 or Metal3 would pass OPEN_TILE_LIMIT with
# them is filled again with the large boxes at 1.2 um and the tight ones
# after them.
OPEN_TILE_LIMIT = 0.55
OPEN_METAL = {
    "Metal2": METAL_LARGE[::-1] + METAL_TIGHT,
    "Metal3": METAL_LARGE + METAL_TIGHT,
}

METALS = [
    # name        layer  drawn  trans  boxes (width, height, spacing in um)
    ("Metal1",        8,  0.50,  1.00, METAL_LARGE + METAL_SMALL),
    ("Metal2",       10,  0.42,  1.00, METAL_DENSE[::-1] + METAL_TIGHT),
    ("Metal3",       30,  0.42,  1.00, METAL_DENSE + METAL_TIGHT),
    ("Metal4",       50,  0.50,  1.00, METAL_LARGE[::-1] + METAL_SMALL),
    ("Metal5",       67,  0.50,  1.00, METAL_LARGE + METAL_SMALL),
    ("TopMetal1",   126,  3.00,  4.90, TOP_METAL),
    ("TopMetal2",   134,  3.00,  4.90, [TOP_METAL[1], TOP_METAL[0], TOP_METAL[2]]),
]

# Activ fill lies under a GatPoly fill square that encloses it by 0.2 um
# (GFil.j). Both keep 1.5 um to every placed cell (AFil.c, AFil.d, AFil.i,
# GFil.d, GFil.e) and 0.8 um between poly squares (GFil.c).
ACTIV_LAYER    = 1
GATPOLY_LAYER  = 5
ACTIV_SIZE     = 3.4
GATPOLY_SIZE   = 3.8
DEVICE_PITCH   = 4.6
DEVICE_MARGIN  = 1.5
DEVICE_TRANS   = 1.1

# The seal ring's inner edge stays 5 um from any fill (Seal.b asks 4.9 um
# of Activ).
SEAL_CLEARANCE   = 5.0
BLOCK_MARGIN     = 2.0
BLOCK_SIDE       = 40.0
TRANS_LAYER      = 26
NO_FILL_DATATYPE = 23
SLIT_DATATYPE    = 24
NO_METAL_FILL    = (160, 0)
DIE_BOUNDARY     = (189, 4)
EDGE_SEAL        = (39, 0)

# Layers that make an instance a placed cell: Activ, GatPoly, Cont, nSD,
# pSD, NWell, nBuLay, TRANS, PWell:block and Passiv (bond pads)
DEVICE_LAYERS = {1, 5, 6, 7, 14, 31, 32, 26, 46, 9}

# Density limits of the kit's deck in %: global minimum and maximum, and
# the same for every 800 um window (AFil.g/g1/g2/g3, GFil.g, Mn.j/k,
# MFil.h/k, TM1.c/d, TM2.c/d)
DENSITY = [
    # name        layer  min   max   window min  window max
    ("Activ",         1,  35,   55,          25,         65),
    ("GatPoly",       5,  15,  100,        None,       None),
    ("Metal1",        8,  35,   60,          25,         75),
    ("Metal2",       10,  35,   60,          25,         75),
    ("Metal3",       30,  35,   60,          25,         75),
    ("Metal4",       50,  35,   60,          25,         75),
    ("Metal5",       67,  35,   60,          25,         75),
    ("TopMetal1",   126,  25,   70,        None,       None),
    ("TopMetal2",   134,  25,   70,        None,       None),
]
WINDOW = 800.0

# ----------------------------------------------------------------------
# Input
# ----------------------------------------------------------------------
layout = pya.Layout()
layout.read(input_path)
tops = layout.top_cells()
if len(tops) != 1:
    fail("%s has %d top cells" % (input_path, len(tops)))
top = tops[0]
dbu = layout.dbu
log("read %s, top cell %s" % (input_path, top.name))


def um(value):
    return int(round(value / dbu))


def layer_indexes(number, datatypes=None):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and (datatypes is None or info.datatype in datatypes):
            found.append(index)
    return found


def top_region(number, datatype):
    region = pya.Region()
    index = layout.find_layer(number, datatype)
    if index is not None:
        region.insert(top.shapes(index))
    return region


def recursive(indexes, box, skipped=()):
    region = pya.Region()
    for index in indexes:
        shapes = top.begin_shapes_rec_touching(index, box)
        shapes.shape_flags = pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths
        if skipped:
            shapes.unselect_cells(list(skipped))
        region.insert(shapes)
    return region


die_outline = top_region(*DIE_BOUNDARY)
die = die_outline.bbox() if not die_outline.is_empty() else top.bbox()
log("die %.3f x %.3f um at (%.3f, %.3f)" % (die.width() * dbu, die.height() * dbu, die.left * dbu, die.bottom * dbu))

# ----------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------
# The kit's sealring PCell is sized so that its EdgeSeal boundary is the
# die outline. Its shapes are copied flat into the top cell, because
# sign-off holds the GDS's cells to the database.
if seal_enabled:
    if not recursive(layer_indexes(*EDGE_SEAL), die).is_empty():
        fail("%s already holds EdgeSeal shapes; run with -rd seal=0" % input_path)
    library = pya.Library.library_by_name("SG13_dev")
    if library is None:
        fail("no SG13_dev library; run klayout -n sg13g2 with PDK and KLAYOUT_PATH set")
    declaration = library.layout().pcell_declaration("sealring")
    defaults = {parameter.name: parameter.default for parameter in declaration.get_parameters()}
    edge_box = float(str(defaults["edgeBox"]).rstrip("u"))

    seal_layout = pya.Layout()
    seal_layout.dbu = dbu
    seal_top = seal_layout.create_cell("seal")
    variant = seal_layout.add_pcell_variant(library, declaration.id(), {
        "l": "%.3fu" % (die.width() * dbu - 2 * edge_box),
        "w": "%.3fu" % (die.height() * dbu - 2 * edge_box),
    })
    seal_top.insert(pya.CellInstArray(variant, pya.Trans(die.left, die.bottom)))
    seal_top.flatten(True)
    for seal_index in seal_layout.layer_indexes():
        info = seal_layout.get_info(seal_index)
        top.shapes(layout.layer(info.layer, info.datatype)).insert(seal_top.shapes(seal_index))
    log("seal ring placed on the die outline, edge box %.1f um" % edge_box)

# Fill stays inside the seal ring's inner edge
die_region = pya.Region(die)
if seal_enabled:
    ring = top_region(*EDGE_SEAL).merged()
    centre = pya.Region(pya.Box(die.center(), die.center()).enlarged(1, 1))
    die_inner = (die_region - ring).interacting(centre).sized(-um(SEAL_CLEARANCE))
else:
    die_inner = die_region.sized(-um(1.0))
seal_keepout = top_region(*EDGE_SEAL).sized(um(SEAL_CLEARANCE))

# The south-west keep-out gets no fill on any layer, so that the process
# monitor and ESD clamp can be placed there without taking fill out
if keepout_text is not None:
    try:
        keepout_box = pya.Box(*[um(float(value)) for value in keepout_text.split(",")])
    except (TypeError, ValueError):
        fail("keep-out %r is not x0,y0,x1,y1 in um" % keepout_text)
    if keepout_box.empty() or not die.contains(keepout_box.p1) or not die.contains(keepout_box.p2):
        fail("keep-out %r does not lie inside the die" % keepout_text)
    die_inner -= pya.Region(keepout_box)
    log("no fill in the keep-out %.3f x %.3f um at (%.3f, %.3f)"
        % (keepout_box.width() * dbu, keepout_box.height() * dbu, keepout_box.left * dbu, keepout_box.bottom * dbu))

# ----------------------------------------------------------------------
# Placed cells and blocks
# ----------------------------------------------------------------------
# A placed cell is any instance whose cell holds device layers or Passiv.
# Routing vias and the flow's own fill do not. Placed cells with a side
# over 40 um (macros, pads, pad fillers, bond pads) are blocks, which get
# no fill at all.
device_cells = {}


def holds_devices(cell):
    index = cell.cell_index()
    if index not in device_cells:
        found = any(layout.get_info(layer_index).layer in DEVICE_LAYERS and not cell.shapes(layer_index).is_empty()
                    for layer_index in layout.layer_indexes())
        if not found:
            found = any(holds_devices(layout.cell(child)) for child in cell.each_child_cell())
        device_cells[index] = found
    return device_cells[index]


# The pad cells, I/O fillers and corners carry no metal-fill marker and
# little Metal2, and they cover about a fifth of the die, so metal fill
# enters them at the drawn spacings (Metal2 stayed at 33% of the die
# without them, run 13). Activ and poly fill still keep out.
PAD_RING_PREFIXES = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")


def is_block(instance):
    if instance.cell.name.startswith(PAD_RING_PREFIXES):
        return False
    outline = instance.bbox()
    return max(outline.width(), outline.height()) > um(BLOCK_SIDE)


def placed_cells(box):
    placed = pya.Region()
    blocks = pya.Region()
    for instance in top.each_overlapping_inst(box):
        if holds_devices(instance.cell):
            placed.insert(instance.bbox())
            if is_block(instance):
                blocks.insert(instance.bbox())
    return placed, blocks


# Shapes inside blocks are read once for each block cell, since flattening
# an SRAM for every tile would cost most of the run.
block_cells = set()
for instance in top.each_inst():
    if holds_devices(instance.cell) and is_block(instance):
        block_cells.add(instance.cell_index)
log("%d blocks (macros, pads, bond pads) of %d cells"
    % (placed_cells(die)[1].merged().count(), len(block_cells)))

# ----------------------------------------------------------------------
# Fill patterns
# ----------------------------------------------------------------------
# A pattern is a list of (layer, box) at its origin. Tiles are filled
# with instances of pattern cells in a scratch layout, and only the
# placements are kept.
work = pya.Layout()
work.dbu = dbu
patterns = {}


def pattern(shapes):
    cell = work.create_cell("fill_%d" % len(patterns))
    for number, box in shapes:
        cell.shapes(work.layer(number, FILL_DATATYPE)).insert(box)
    patterns[cell.cell_index()] = [(layout.layer(number, FILL_DATATYPE), number, box) for number, box in shapes]
    return cell


device_box = pya.Box(0, 0, um(GATPOLY_SIZE), um(GATPOLY_SIZE))
device_cell = pattern([
    (ACTIV_LAYER, pya.Box(um(0.2), um(0.2), um(0.2 + ACTIV_SIZE), um(0.2 + ACTIV_SIZE))),
    (GATPOLY_LAYER, device_box),
])
device_space = DEVICE_PITCH - GATPOLY_SIZE

# Boxes 1 um across stand on a grid of 1.42 um from the die's corner, so a
# channel between two wires takes one only where a grid line falls inside
# it: in run 26's central logic Metal3 carried 18 to 23% drawn and the fill
# added 4 to 6%, and the lowest 800 um window came to 24.83%. Those boxes are
# tried again on the grid moved by a quarter, a half and three quarters of
# its pitch across their narrow side, on the 5 nm grid.
PHASES = 4


def metal_passes(number, boxes):
    passes = []
    for width, height, space in boxes:
        box = pya.Box(0, 0, um(width), um(height))
        cell = pattern([(number, box)])
        passes.append((cell, box, space, (0, 0)))
        if min(width, height) <= 1.0:
            for phase in range(1, PHASES):
                dx = 0 if width > height else um(0.005 * round((width + space) * phase / PHASES / 0.005))
                dy = 0 if height > width else um(0.005 * round((height + space) * phase / PHASES / 0.005))
                passes.append((cell, box, space, (dx, dy)))
    return passes


metal_fills = []
for name, number, drawn_space, trans_space, boxes in METALS:
    open_passes = metal_passes(number, OPEN_METAL[name]) if name in OPEN_METAL else None
    metal_fills.append((name, number, drawn_space, trans_space, metal_passes(number, boxes), open_passes))


def fill_margin(passes):
    # How far a missing box at a tile's outer edge can move the boxes of
    # later passes, one box and spacing for each pass
    return um(1.0) + sum(max(box.width(), box.height()) + um(space) for _, box, space, _ in passes)


def fill(placements, owner, region, cell, box, space, spacing, shift=(0, 0)):
    # One origin for every pass keeps the boxes on the 5 nm grid. Polygons
    # that take no box at all are returned apart from the remaining parts.
    remaining = pya.Region()
    untouched = pya.Region()
    scratch = work.create_cell("scratch")
    scratch.fill_region(region, cell.cell_index(), box,
                        pya.Vector(box.width() + um(space), 0),
                        pya.Vector(0, box.height() + um(space)),
                        pya.Point(die.left + shift[0], die.bottom + shift[1]),
                        remaining, pya.Vector(um(spacing), um(spacing)), untouched)
    count = 0
    for instance in scratch.each_inst():
        for trans in instance.cell_inst.each_trans():
            x, y = trans.disp.x, trans.disp.y
            if owner.left <= x < owner.right and owner.bottom <= y < owner.top:
                placements.append((cell.cell_index(), x, y))
                count += 1
    scratch.delete()
    return remaining + untouched, count * box.area()


# ----------------------------------------------------------------------
# Fill and density by tiles
# ----------------------------------------------------------------------
# Each tile is filled with a margin around it and keeps the boxes whose
# corner lies in the tile. Every pass places a box wherever it fits, on one
# grid, and the margin covers the reach of all passes, so neighbouring
# tiles agree on the boxes near their edge and the fill is the same for any
# tile size. Fill touches neither drawn shapes
# nor other fill, so a layer's area after fill is its area before plus that
# of the boxes placed.
def counted(number, cell, box=None, skipped=()):
    # As the deck counts a layer: drawing, mask and filler, less slits
    region = pya.Region()
    slits = pya.Region()
    for index in layer_indexes(number):
        datatype = layout.get_info(index).datatype
        if datatype in (0, 20, FILL_DATATYPE, SLIT_DATATYPE):
            shapes = cell.begin_shapes_rec(index) if box is None else cell.begin_shapes_rec_touching(index, box)
            shapes.shape_flags = pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths
            if skipped:
                shapes.unselect_cells(list(skipped))
            (slits if datatype == SLIT_DATATYPE else region).insert(shapes)
    return region - slits if not slits.is_empty() else region


block_shapes = {(index, number): counted(number, layout.cell(index)).merged()
                for index in block_cells for _, number, _, _, _, _ in DENSITY}


def counted_area(number, box):
    region = counted(number, top, box, block_cells)
    for instance in top.each_overlapping_inst(box):
        if instance.cell_index in block_cells:
            for trans in instance.cell_inst.each_trans():
                local = pya.Region(box.transformed(trans.inverted()))
                region += (block_shapes[(instance.cell_index, number)] & local).transformed(trans)
    return (region & pya.Region(box)).area()


step = um(tile_um)
columns = (die.width() + step - 1) // step
rows = (die.height() + step - 1) // step
trans_indexes = layer_indexes(TRANS_LAYER)
no_metal_indexes = layer_indexes(*NO_METAL_FILL)
no_device_indexes = layer_indexes(ACTIV_LAYER, (NO_FILL_DATATYPE,)) + layer_indexes(GATPOLY_LAYER, (NO_FILL_DATATYPE,))
device_overlap = fill_margin([(device_cell, device_box, device_space, (0, 0))])
overlap = max([device_overlap] + [fill_margin(entry[4]) for entry in metal_fills])
obstacle_reach = um(10.0)


def tile_box(row, column):
    return pya.Box(die.left + column * step, die.bottom + row * step,
                   min(die.left + (column + 1) * step, die.right), min(die.bottom + (row + 1) * step, die.top))


def finish_tile(row, column):
    tile = tile_box(row, column)
    before = {name: counted_area(number, tile) for name, number, _, _, _, _ in DENSITY}
    added = {name: 0 for name, _, _, _, _, _ in DENSITY}
    placements = []
    if not fill_enabled or (pya.Region(tile.enlarged(overlap, overlap)) & die_inner).is_empty():
        return before, added, placements
    query = tile.enlarged(overlap + obstacle_reach, overlap + obstacle_reach)
    trans = recursive(trans_indexes, query, block_cells).merged()
    placed, blocks = placed_cells(query)

    # Activ and GatPoly
    area = pya.Region(tile.enlarged(device_overlap, device_overlap)) & die_inner
    free = area - placed.sized(um(DEVICE_MARGIN)) - blocks.sized(um(BLOCK_MARGIN)) - seal_keepout
    free -= trans.sized(um(DEVICE_TRANS)) + recursive(no_device_indexes, query, block_cells)
    _, filled = fill(placements, tile, free, device_cell, device_box, device_space, device_space)
    added["Activ"] += filled * ACTIV_SIZE ** 2 / GATPOLY_SIZE ** 2
    added["GatPoly"] += filled

    # Metals
    for name, number, drawn_space, trans_space, passes, open_passes in metal_fills:
        tile_fill, filled = fill_metal(tile, blocks, trans, query, number, drawn_space, trans_space, passes)
        if open_passes and (before[name] + filled) > OPEN_TILE_LIMIT * tile.area():
            tile_fill, filled = fill_metal(tile, blocks, trans, query, number, drawn_space, trans_space,
                                           open_passes)
        placements += tile_fill
        added[name] += filled
    return before, added, placements


def fill_metal(tile, blocks, trans, query, number, drawn_space, trans_space, passes):
    placements = []
    total = 0
    margin = fill_margin(passes)
    area = pya.Region(tile.enlarged(margin, margin)) & die_inner
    nearby = tile.enlarged(margin + obstacle_reach, margin + obstacle_reach)
    drawn = recursive(layer_indexes(number), nearby, block_cells)
    free = area - drawn.merged().sized(um(drawn_space)) - blocks.sized(um(max(drawn_space, BLOCK_MARGIN)))
    free -= trans.sized(um(trans_space)) + recursive(no_metal_indexes, query, block_cells)
    spacing = min(space for _, _, space, _ in passes)
    for cell, box, space, shift in passes:
        if free.is_empty():
            break
        free, filled = fill(placements, tile, free, cell, box, space, spacing, shift)
        total += filled
    return placements, total


def finish_tiles(tiles):
    results = []
    for count, (row, column) in enumerate(tiles):
        results.append((row, column) + finish_tile(row, column))
        if (count + 1) % columns == 0:
            log("%d of %d tiles" % (count + 1, len(tiles)))
    return results


# Workers are forked copies of this process, each with its own share of
# the tiles, and send their results back through a pipe.
tiles = [(row, column) for row in range(rows) for column in range(columns)]
workers = []
for worker in range(1, threads):
    reader, writer = os.pipe()
    pid = os.fork()
    if pid == 0:
        os.close(reader)
        try:
            data = pickle.dumps(finish_tiles(tiles[worker::threads]))
            with os.fdopen(writer, "wb") as stream:
                stream.write(data)
        finally:
            os._exit(0)
    os.close(writer)
    workers.append((pid, reader))

results = finish_tiles(tiles[0::threads])
for pid, reader in workers:
    with os.fdopen(reader, "rb") as stream:
        data = stream.read()
    _, status = os.waitpid(pid, 0)
    if status != 0 or not data:
        fail("a fill worker ended with status %d" % status)
    results += pickle.loads(data)
if len(results) != len(tiles):
    fail("%d of %d tiles came back" % (len(results), len(tiles)))

before = {entry[0]: [[0] * columns for _ in range(rows)] for entry in DENSITY}
added = {entry[0]: [[0] * columns for _ in range(rows)] for entry in DENSITY}
results.sort(key=lambda result: (result[0], result[1]))
for row, column, tile_before, tile_added, placements in results:
    for name in tile_before:
        before[name][row][column] = tile_before[name]
        added[name][row][column] = tile_added[name]

# ----------------------------------------------------------------------
# Seams between tiles
# ----------------------------------------------------------------------
# Neighbouring tiles agree on the boxes along their common edge only when
# both fill with the same passes. A tile filled with the open passes
# (OPEN_TILE_LIMIT) beside one filled densely places other boxes there, and
# the two sets overlap or come closer than the filler space: run 25vs's back
# deck found boxes of two tiles merged into polygons wider than 5 um along
# the seams at x = 1600 um (M3Fil.a2, 340) and x = 2800 um (M2Fil.a2, 321).
# A box that comes closer than its layer's filler space to a box of a tile
# that precedes it (west, south-west, south or south-east) is dropped.
NAME_OF = {number: name for name, number, _, _, _, _ in DENSITY}
SPACE_OF = {}
for name, number, drawn_space, trans_space, passes, open_passes in metal_fills:
    SPACE_OF[number] = min(space for _, _, space, _ in passes + (open_passes or []))
kept = {}
for row, column, _, _, placements in results:
    boxes = {}
    for cell_index, x, y in placements:
        shapes = patterns[cell_index]
        if len(shapes) == 1 and shapes[0][1] in SPACE_OF:
            _, number, box = shapes[0]
            boxes.setdefault(number, []).append(box.moved(x, y))
    kept[(row, column)] = (placements, boxes)

dropped = {}
for row, column, _, _, _ in results:
    placements, boxes = kept[(row, column)]
    earlier = [(row, column - 1), (row - 1, column - 1), (row - 1, column), (row - 1, column + 1)]
    earlier = [tile for tile in earlier if tile in kept]
    for number, own in boxes.items():
        reach = pya.Region()
        for tile in earlier:
            for box in kept[tile][1].get(number, []):
                reach.insert(box)
        if reach.is_empty():
            continue
        grown = pya.Region()
        grown.merged_semantics = False
        clearance = um(SPACE_OF[number]) - 1
        for box in own:
            grown.insert(box.enlarged(clearance, clearance))
        close = set()
        for polygon in grown.interacting(reach).each():
            corner = polygon.bbox().enlarged(-clearance, -clearance)
            close.add((corner.left, corner.bottom, corner.right, corner.top))
        if not close:
            continue
        keep = [box for box in own if (box.left, box.bottom, box.right, box.top) not in close]
        area = sum(box.area() for box in own) - sum(box.area() for box in keep)
        added[NAME_OF[number]][row][column] -= area
        dropped[number] = dropped.get(number, 0) + len(own) - len(keep)
        boxes[number] = keep

counts = {}
for row, column, _, _, _ in results:
    placements, boxes = kept[(row, column)]
    for cell_index, x, y in placements:
        shapes = patterns[cell_index]
        if len(shapes) == 1 and shapes[0][1] in SPACE_OF:
            continue
        for index, number, box in shapes:
            top.shapes(index).insert(box.moved(x, y))
            counts[number] = counts.get(number, 0) + 1
    for number, own in boxes.items():
        index = layout.layer(number, FILL_DATATYPE)
        for box in own:
            top.shapes(index).insert(box)
        counts[number] = counts.get(number, 0) + len(own)
for number in sorted(counts):
    log("%d fill boxes on %d/%d, %d dropped at tile seams"
        % (counts[number], number, FILL_DATATYPE, dropped.get(number, 0)))

# ----------------------------------------------------------------------
# Density report
# ----------------------------------------------------------------------
# Windows of 800 um step by 400 um from the die's corner, and the last one
# of a row or column ends on the die's edge, as in the deck. They are
# summed from tiles, so the edge windows are estimates unless the die is a
# multiple of the tile.
span = max(1, int(round(WINDOW / tile_um)))


def starts(count):
    if count <= span:
        return [0]
    found = list(range(0, count - span + 1, span // 2 or 1))
    if found[-1] != count - span:
        found.append(count - span)
    return found


def window_density(areas, row, column):
    area = 0
    total = 0
    for r in range(row, min(row + span, rows)):
        for c in range(column, min(column + span, columns)):
            tile = pya.Box(die.left + c * step, die.bottom + r * step,
                           min(die.left + (c + 1) * step, die.right), min(die.bottom + (r + 1) * step, die.top))
            area += areas[r][c]
            total += tile.area()
    return 100.0 * area / total


failures = []
print("gds_finish density in %% of %.3f mm2 (windows of %g um, estimated from %g um tiles)"
      % (die.area() * dbu * dbu * 1e-6, WINDOW, tile_um))
print("    %-10s %7s %7s %7s  %13s  %13s" % ("layer", "input", "output", "limits", "window low", "window high"))
for name, number, low, high, window_low, window_high in DENSITY:
    total = [[before[name][r][c] + added[name][r][c] for c in range(columns)] for r in range(rows)]
    density_in = 100.0 * sum(map(sum, before[name])) / die.area()
    density_out = 100.0 * sum(map(sum, total)) / die.area()
    windows = [window_density(total, r, c) for r in starts(rows) for c in starts(columns)]
    flag = ""
    if not low <= density_out <= high:
        failures.append(name)
        flag = "  out of limits"
    elif window_low is not None and not window_low <= min(windows) <= max(windows) <= window_high:
        flag = "  window out of %d..%d %%" % (window_low, window_high)
    print("    %-10s %6.2f%% %6.2f%% %3d..%-3d  %12.2f%%  %12.2f%%%s"
          % (name, density_in, density_out, low, high, min(windows), max(windows), flag), flush=True)

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------
# A layout that misses a global limit is not written, so that make does
# not take it as done.
if failures:
    fail("global density out of limits on %s; %s not written" % (", ".join(failures), output_path))
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_path, options)
log("wrote %s, top cell %s" % (output_path, top.name))
