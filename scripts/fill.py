#!/usr/bin/env python3
"""Add the kit's fill layers to the sealed chip GDS, tile by tile."""

import argparse
import fnmatch
import multiprocessing
import os
import sys
import time

import klayout.db as db

FILL = 22
NOFILL = 23
EDGE_SEAL = (39, 0)

# Cells that keep every fill layer out of their outline
# Metal fill may go over the pad ring's pads, corner and filler cells, keeping
# its space to their own metal. Without it the 800 um windows at the monitor
# square fall below the minimum Metal2 density, and the die as a whole below
# the global one, since the pads take an eighth of it.
HARD_CELLS = ["RM_IHPSG13_*", "bondpad_*"]

# The SRAMs hold no metal above Metal4, so Metal5 and the TopMetal layers are
# filled over them too, clear of the grid's straps and the wires that cross.
MACRO_CELLS = ["RM_IHPSG13_*"]
OVER_MACROS = ["Metal5", "TopMetal1", "TopMetal2"]
VIA_CELLS = ["VIA_*", "via*"]

DEVICE_LAYERS = {"Activ": 1, "GatPoly": 5}
METAL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

# Device fill
# Activ and GatPoly squares alternate on one grid like a checkerboard, so each
# layer covers 40% of the free area and they never overlap, which extraction
# could read as a gate. Squares of one layer meet only at their corners, 0.85 um
# apart, above the deck's 0.42 um (AFil.b) and 0.8 um (GFil.c). The global
# GatPoly minimum of 15% needs this density, because fill can't go over cells.
DEVICE_PASSES = [
    {"size": 5.0, "pitch": 5.6},
    {"size": 1.4, "pitch": 2.6},
]
# Every obstacle inside a cell is covered by the outline's margin, so only the
# top cell's own shapes are read for these layers.
DEVICE_OUTLINE_SPACE = 1.5
DEVICE_OBSTACLES = {
    "Activ": [((1, 0), 0.42), ((1, NOFILL), 0.0), ((5, 0), 1.1), ((6, 0), 1.1), ((31, 0), 1.0),
              ((32, 0), 1.0), ((26, 0), 1.0), ((46, 21), 1.5)],
    "GatPoly": [((1, 0), 1.1), ((5, 0), 1.1), ((5, NOFILL), 0.0), ((6, 0), 1.1), ((14, 0), 1.1),
                ((7, 21), 1.1), ((28, 0), 1.1), ((31, 0), 1.1), ((32, 0), 1.1), ((26, 0), 1.1)],
}
DEVICE_FILL_SPACE = 1.2

# Activ fill inside the monitor square
# The square that a hard placement blockage keeps for the process monitor is a
# fifth of the core edge on a side, and the deck's 800 um windows step by 400 um,
# so one window always holds the whole square: a quarter of it with no cell. On
# the 2,681 um die that window reached 22.9% of Activ against the minimum of 25%,
# since the pad ring lies almost wholly outside it. Activ fill alone therefore
# goes into the square, on the fill datatype, so that it can be taken out with
# the monitor's placement; GatPoly and every metal keep out of it, as before.
DEVICE_IN_BLOCKAGES = ["Activ"]

# Metal fill
# Squares keep 0.45 um from every wire, via cover and pin, just above the
# kit's 0.42 um, and 0.5 um from each other. The smallest squares fit between
# the Metal1 rails of filler cells. Between routed wires the free room is long
# and narrow, and squares alone left the routed core under the 35% global and
# 25% local minimum on Metal2 to Metal5. There a last pass lays strips 1 um
# wide, the kit's least fill width, along each layer's routing direction, 1.44
# um apart on vertical layers (every third track) and 1.5 um on horizontal ones,
# cut into pieces of at most 4.5 um, since no fill shape may be wider than 5 um.
# A strip is kept only where its centre line lies wholly in the free room, and
# only as a rectangle on the manufacturing grid.
# Metal2 had the thinnest margin over the 25% window minimum in the routed core,
# so its room is combed twice more, upright on lines half a pitch over and then
# across. That takes the channels that the first comb's lines miss.
STRIP_PASSES = {
    "Metal2": [(True, 0.0), (True, 0.72), (False, 0.0)],
    "Metal3": [(False, 0.0)],
    "Metal4": [(True, 0.0)],
    "Metal5": [(False, 0.0)],
}
STRIP_WIDTH = 1.0
STRIP_PITCH = {True: 1.44, False: 1.5}
STRIP_SHORTEST = 1.0
STRIP_PIECE = 4.5
MANUFACTURING_GRID = 0.005
METAL_PASSES = {
    "Metal": [{"size": 4.0, "pitch": 5.6}, {"size": 2.0, "pitch": 3.2}, {"size": 1.2, "pitch": 2.0}],
    "TopMetal": [{"size": 10.0, "pitch": 13.5}, {"size": 5.0, "pitch": 8.5}],
}
METAL_SPACE = {"Metal": 0.45, "TopMetal": 3.5}
TRANS_SPACE = {"Metal": 1.0, "TopMetal": 4.9}
METAL_OUTLINE_SPACE = {"Metal": 1.0, "TopMetal": 5.0}
METAL_FILL_SPACE = {"Metal": 0.5, "TopMetal": 3.5}

# Fill stays this far inside the seal ring's inner edge
SEAL_MARGIN = 6.0

# Tiles
# Each tile also places the squares of a 30 um halo, so that the next pass
# keeps its space to the neighbouring tiles' squares. Shapes are read 6 um
# further out, beyond the largest keep-out distance.
TILE = 250.0
HALO = 30.0
READ_MARGIN = 6.0

layout = None
top = None
plan = None


def fail(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """Design name, die and blockages of a DEF, in um."""
    design = None
    units = None
    die = None
    layer_blockages = {}
    hard_blockages = []
    in_blockages = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_blockages:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(word) for word in words if word.lstrip("-").isdigit()]
                elif words[0] == "BLOCKAGES":
                    in_blockages = True
                continue
            if words[:2] == ["END", "BLOCKAGES"]:
                break
            statement += words
            if statement[-1] != ";":
                continue
            numbers = [int(word) for word in statement if word.lstrip("-").isdigit()]
            if "RECT" in statement and len(numbers) == 4:
                box = db.DBox(*[number / units for number in numbers])
                if statement[1] == "LAYER":
                    layer_blockages.setdefault(statement[2], []).append(box)
                elif statement[1] == "PLACEMENT" and not {"+", "SOFT", "PARTIAL"} & set(statement):
                    hard_blockages.append(box)
            statement = []
    if design is None or units is None or die is None or len(die) != 4:
        fail(f"{path} has no DESIGN, UNITS or rectangular DIEAREA")
    return design, db.DBox(*[number / units for number in die]), layer_blockages, hard_blockages


def layer_indexes(target, datatypes=None, skip=()):
    """Layer indexes of one GDS layer number, all datatypes but those skipped."""
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != target or info.datatype in skip:
            continue
        if datatypes is None or info.datatype in datatypes:
            found.append(index)
    return found


def shapes_near(indexes, box, inside_cells=True):
    """Shapes on the given layers near box, leaving out the macros, pads and bond pads."""
    region = db.Region()
    for index in indexes:
        iterator = top.begin_shapes_rec_overlapping(index, box)
        if inside_cells:
            iterator.unselect_cells(plan["hard_cells"])
        else:
            iterator.max_depth = 0
        region.insert(iterator)
    return region


def grid_range(box, pitch):
    return (range(-(-box.left // pitch), -(-box.right // pitch)),
            range(-(-box.bottom // pitch), -(-box.top // pitch)))


def grid(box, size, pitch, parity=None, leave=None):
    """Squares on the die-wide grid whose lower left corner lies in box but not in leave (dbu)."""
    size = int(round(size / layout.dbu))
    pitch = int(round(pitch / layout.dbu))
    columns, rows = grid_range(box, pitch)
    left_columns, left_rows = grid_range(leave, pitch) if leave is not None else (range(0), range(0))
    squares = db.Region()
    for i in columns:
        for j in rows:
            if parity is not None and (i + j) % 2 != parity:
                continue
            if i in left_columns and j in left_rows:
                continue
            squares.insert(db.Box(i * pitch, j * pitch, i * pitch + size, j * pitch + size))
    return squares


def place(allowed, passes, tile, ext, parities, fill_space):
    """Fill one tile in passes of shrinking squares; returns the squares owned by the tile."""
    space = int(round(fill_space / layout.dbu))
    owned = {name: db.Region() for name in allowed}
    nearby = db.Region()
    for step in passes:
        placed = db.Region()
        for name, parity in parities.items():
            free = allowed[name] - nearby.sized(space)
            own = grid(tile, step["size"], step["pitch"], parity).inside(free)
            halo = grid(ext, step["size"], step["pitch"], parity, leave=tile)
            owned[name] += own
            placed += own + halo.inside(free)
        nearby += placed
    return owned, nearby


def snap(rectangles):
    """Rectangles shrunk onto the manufacturing grid, those still long enough on both sides (dbu)."""
    grid_step = int(round(MANUFACTURING_GRID / layout.dbu))
    shortest = int(round(STRIP_SHORTEST / layout.dbu))
    snapped = db.Region()
    for polygon in rectangles.each():
        box = polygon.bbox()
        left = -(-box.left // grid_step) * grid_step
        bottom = -(-box.bottom // grid_step) * grid_step
        right = box.right // grid_step * grid_step
        top = box.top // grid_step * grid_step
        if right - left >= shortest and top - bottom >= shortest:
            snapped.insert(db.Box(left, bottom, right, top))
    return snapped


def strips(free, nearby, tile, ext, vertical, offset, fill_space):
    """Strips 1 um wide along one direction in what the squares and earlier strips left (dbu).

    Each strip runs on a centre line of a die-wide comb, shifted by offset, and covers
    exactly the stretch of that line whose full width lies in the free room. Returns
    the tile's own strips and all strips of the halo, which later passes keep clear of."""
    dbu = layout.dbu
    half = int(round(STRIP_WIDTH / 2 / dbu))
    room = free - nearby.sized(int(round(fill_space / dbu)))
    room = room.sized(-half, 0, 2) if vertical else room.sized(0, -half, 2)
    pitch = int(round(STRIP_PITCH[vertical] / dbu))
    shift = int(round(offset / dbu))
    lines = db.Region()
    if vertical:
        for i in range(-(-(ext.left - shift) // pitch), (ext.right - shift) // pitch + 1):
            lines.insert(db.Box(i * pitch + shift - 1, ext.bottom, i * pitch + shift + 1, ext.top))
    else:
        for j in range(-(-(ext.bottom - shift) // pitch), (ext.top - shift) // pitch + 1):
            lines.insert(db.Box(ext.left, j * pitch + shift - 1, ext.right, j * pitch + shift + 1))
    found = (lines & room).merged()
    if vertical:
        found = found.with_bbox_width(2, None, False).sized(half - 1, 0, 2)
    else:
        found = found.with_bbox_height(2, None, False).sized(0, half - 1, 2)

    # Pieces no longer than the kit's largest fill width, apart by the fill space
    piece = int(round(STRIP_PIECE / dbu))
    gap = int(round(fill_space / dbu))
    cuts = db.Region()
    if vertical:
        for j in range(-(-ext.bottom // (piece + gap)), ext.top // (piece + gap) + 1):
            cuts.insert(db.Box(ext.left, j * (piece + gap), ext.right, j * (piece + gap) + piece))
    else:
        for i in range(-(-ext.left // (piece + gap)), ext.right // (piece + gap) + 1):
            cuts.insert(db.Box(i * (piece + gap), ext.bottom, i * (piece + gap) + piece, ext.top))
    pieces = found & cuts

    # Only rectangles, since a strip can end on the seal ring's slanted corners or
    # other slanted room
    return snap((pieces & db.Region(tile)).rectangles()), snap(pieces.rectangles())


def fill_tile(tile):
    dbu = layout.dbu
    ext = tile.enlarged(int(round(HALO / dbu)), int(round(HALO / dbu)))
    read = ext.enlarged(int(round(READ_MARGIN / dbu)), int(round(READ_MARGIN / dbu)))
    ext_region = db.Region(ext)
    area = plan["area"] & ext_region
    result = {}
    if area.is_empty():
        return tile, result

    # Device layers
    outlines = db.Region()
    hard = db.Region()
    macros = db.Region()
    for instance in top.each_overlapping_inst(read):
        kind = plan["kinds"].get(instance.cell_index)
        if kind is None:
            continue
        outlines.insert(instance.bbox())
        if kind == "hard":
            hard.insert(instance.bbox())
        elif kind == "macro":
            macros.insert(instance.bbox())
    allowed = {}
    for name, layer in DEVICE_LAYERS.items():
        blocked = outlines.sized(int(round(DEVICE_OUTLINE_SPACE / dbu)))
        for (number, datatype), space in DEVICE_OBSTACLES[name]:
            shapes = shapes_near(layer_indexes(number, [datatype]), read, inside_cells=False)
            if not shapes.is_empty():
                blocked += shapes.sized(int(round(space / dbu)))
        if name not in DEVICE_IN_BLOCKAGES:
            blocked += plan["blocked"].sized(int(round(DEVICE_OUTLINE_SPACE / dbu)))
        allowed[name] = area - blocked
    owned, _ = place(allowed, DEVICE_PASSES, tile, ext, {"Activ": 0, "GatPoly": 1}, DEVICE_FILL_SPACE)
    for name, layer in DEVICE_LAYERS.items():
        result[(layer, FILL)] = owned[name]

    # Metal layers
    trans = shapes_near(layer_indexes(26, [0]), read, inside_cells=False)
    for name, layer in METAL_LAYERS.items():
        kind = "TopMetal" if name.startswith("TopMetal") else "Metal"
        blocked = hard.sized(int(round(METAL_OUTLINE_SPACE[kind] / dbu)))
        if name not in OVER_MACROS:
            blocked += macros.sized(int(round(METAL_OUTLINE_SPACE[kind] / dbu)))
        blocked += shapes_near(layer_indexes(layer, skip=(FILL,)), read).sized(int(round(METAL_SPACE[kind] / dbu)))
        blocked += shapes_near(layer_indexes(160, [0]), read)
        if not trans.is_empty():
            blocked += trans.sized(int(round(TRANS_SPACE[kind] / dbu)))
        keep_out = plan["blocked"] + plan["layer_blocked"].get(name, db.Region())
        blocked += keep_out.sized(int(round(METAL_OUTLINE_SPACE[kind] / dbu)))
        free = area - blocked
        owned, nearby = place({name: free}, METAL_PASSES[kind], tile, ext, {name: None}, METAL_FILL_SPACE[kind])
        for vertical, offset in STRIP_PASSES.get(name, []):
            own, placed = strips(free, nearby, tile, ext, vertical, offset, METAL_FILL_SPACE[kind])
            owned[name] += own
            nearby += own + placed
        result[(layer, FILL)] = owned[name]
    return tile, result


def pack(result):
    return {key: [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in region.each())]
            for key, region in result.items()}


def work(tile):
    tile, result = fill_tile(db.Box(*tile))
    return pack(result)


def main():
    global layout, top, plan
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="sealed chip GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--top", help="top cell (default: the DEF's design)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    for path in (args.gds, args.def_file):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    design, die, layer_boxes, hard_boxes = read_def(args.def_file)
    top_name = args.top or design

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {args.gds}")
    dbu = layout.dbu
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == FILL and not top.begin_shapes_rec(index).at_end():
            fail(f"{args.gds} already holds fill on {info.layer}/{info.datatype}")

    # Area inside the seal ring
    seal_indexes = layer_indexes(EDGE_SEAL[0], [EDGE_SEAL[1]])
    ring = db.Region()
    for index in seal_indexes:
        ring.insert(top.begin_shapes_rec(index))
    ring.merge()
    holes = list(ring.holes().each())
    if not holes:
        fail(f"{args.gds} has no seal ring (EdgeSeal {EDGE_SEAL[0]}/{EDGE_SEAL[1]}); add it first")
    area = db.Region(min(holes, key=lambda hole: hole.area())).sized(-int(round(SEAL_MARGIN / dbu)))

    # Cell outlines
    kinds = {}
    for cell in top.each_child_cell():
        name = layout.cell(cell).name
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in VIA_CELLS):
            continue
        is_hard = any(fnmatch.fnmatchcase(name, pattern) for pattern in HARD_CELLS)
        is_macro = any(fnmatch.fnmatchcase(name, pattern) for pattern in MACRO_CELLS)
        kinds[cell] = "macro" if is_macro else "hard" if is_hard else "cell"
    counts = {"hard": 0, "macro": 0, "cell": 0}
    for instance in top.each_inst():
        kind = kinds.get(instance.cell_index)
        if kind is not None:
            counts[kind] += 1
    print(f"fill: {sum(counts.values())} cells, {counts['macro']} macros and {counts['hard']} bond pads")

    # Blockages in the DEF
    # A hard placement blockage is space kept for other layout (the process
    # monitor), so it gets no fill on any layer but Activ (see above), and fill
    # keeps the same distance from its edge as from a macro.
    blocked = db.Region()
    for box in hard_boxes:
        blocked.insert(box.to_itype(dbu))
    layer_blocked = {}
    for name, boxes in layer_boxes.items():
        region = db.Region()
        for box in boxes:
            region.insert(box.to_itype(dbu))
        layer_blocked[name] = region
    print(f"fill: {len(hard_boxes)} hard placement blockages, layer blockages on {', '.join(sorted(layer_blocked)) or 'none'}")
    hard_cells = [cell for cell, kind in kinds.items() if kind in ("hard", "macro")]
    plan = {"area": area, "kinds": kinds, "hard_cells": hard_cells, "blocked": blocked, "layer_blocked": layer_blocked}

    # Tiles
    die_box = die.to_itype(dbu)
    step = int(round(TILE / dbu))
    tiles = []
    for x in range(die_box.left, die_box.right, step):
        for y in range(die_box.bottom, die_box.top, step):
            tiles.append((x, y, min(x + step, die_box.right), min(y + step, die_box.top)))
    context = multiprocessing.get_context("fork")
    totals = {}
    with context.Pool(args.threads) as pool:
        for result in pool.imap_unordered(work, tiles):
            for (number, datatype), boxes in result.items():
                shapes = top.shapes(layout.layer(number, datatype))
                for box in boxes:
                    shapes.insert(db.Box(*box))
                count, covered = totals.get(number, (0, 0))
                totals[number] = (count + len(boxes), covered + sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes))

    die_area = die.area()
    print(f"fill: {len(tiles)} tiles of {TILE:.0f} um on {args.threads} processes")
    print(f"{'layer':10} {'squares':>9} {'area mm2':>9} {'of die':>7}")
    for name, layer in {**DEVICE_LAYERS, **METAL_LAYERS}.items():
        count, covered = totals.get(layer, (0, 0))
        covered *= dbu * dbu
        print(f"{name:10} {count:9d} {covered / 1e6:9.3f} {100.0 * covered / die_area:6.2f}%")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)
    print(f"fill: wrote {args.out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
