#!/usr/bin/env python3
"""Add the kit's seal ring to the chip's GDS and check its clearance to the pad ring."""

import argparse
import os
import pathlib
import subprocess
import sys
import tempfile

import klayout.db as db

KIT = "ihp-sg13g2"
EDGE_SEAL = (39, 0)
EDGE_SEAL_BOUNDARY = (39, 4)
TEXT = (63, 0)
BOND_PAD = (41, 0)
ACTIV = (1, 0)

# Kit rules on the ring's neighbours (um)
PAD_TO_SEAL = 7.5
PAD_TO_SEAL_RECOMMENDED = 25.0
ACTIV_TO_SEAL = 4.9


def fail(message):
    print(f"seal ring: {message}", file=sys.stderr)
    sys.exit(1)


def def_header(path):
    design = None
    units = None
    die = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = numbers
            elif words[0] in ("ROW", "COMPONENTS"):
                break
    if design is None or units is None or die is None or len(die) != 4:
        fail(f"{path} has no DESIGN, UNITS or rectangular DIEAREA")
    return design, db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)


def make_ring(die, folder):
    pdk_root = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    klayout_path = pdk_root / KIT / "libs.tech" / "klayout"
    generator = klayout_path / "tech" / "scripts" / "sealring.py"
    if not generator.is_file():
        fail(f"no seal ring generator at {generator}")
    ring_gds = pathlib.Path(folder) / "sealring.gds"
    env = dict(os.environ, PDK=KIT, KLAYOUT_PATH=str(klayout_path))
    command = [
        "klayout", "-n", "sg13g2", "-zz", "-r", str(generator),
        "-rd", f"width={die.width():.3f}", "-rd", f"height={die.height():.3f}",
        "-rd", f"offset_x={die.left:.3f}", "-rd", f"offset_y={die.bottom:.3f}",
        "-rd", f"output={ring_gds}",
    ]
    result = subprocess.run(command, env=env, capture_output=True, text=True)
    if result.returncode != 0 or not ring_gds.is_file():
        print(result.stdout + result.stderr, file=sys.stderr)
        fail("the kit's generator failed")
    return ring_gds


def layer_region(layout, cell, layer, near=None):
    """A copy of the shapes on one layer, so that later edits of the layout don't reach it."""
    region = db.Region()
    index = layout.find_layer(*layer)
    if index is None:
        return region
    if near is None:
        region.insert(cell.begin_shapes_rec(index))
    else:
        region.insert(db.RecursiveShapeIterator(layout, cell, index, near, True))
    return region


def clearance(ring, other, limit):
    """Smallest distance from ring to other in dbu, or None beyond limit."""
    if other.is_empty():
        return None
    if not (ring & other).is_empty():
        return 0
    pairs = ring.separation_check(other, limit)
    if pairs.is_empty():
        return None
    return min(pair.distance() for pair in pairs.each())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="chip GDS without a ring")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout, for the die")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--top", help="top cell (default: the DEF's design)")
    parser.add_argument("--work", help="folder for the ring alone (default: a temporary one)")
    args = parser.parse_args()

    for path in (args.gds, args.def_file):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    design, die = def_header(args.def_file)
    top_name = args.top or design

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {args.gds}")
    if not layer_region(layout, top, EDGE_SEAL).is_empty():
        fail(f"{args.gds} already has a seal ring")

    # Ring from the kit
    ring_layout = db.Layout()
    with tempfile.TemporaryDirectory(prefix="seal_ring_") as scratch:
        work = args.work or scratch
        os.makedirs(work, exist_ok=True)
        ring_layout.read(str(make_ring(die, work)))
    ring_top = ring_layout.top_cell()
    if abs(ring_layout.dbu - layout.dbu) > 1e-9:
        fail("the ring and the chip have different database units")
    ring = db.Region()
    for ring_index in ring_layout.layer_indexes():
        info = ring_layout.get_info(ring_index)
        if (info.layer, info.datatype) not in (TEXT, EDGE_SEAL_BOUNDARY):
            ring.insert(ring_top.begin_shapes_rec(ring_index))
    ring.merge()
    holes = list(ring.holes().each())
    if not holes:
        fail("the ring has no inner edge")
    inner = min(holes, key=lambda hole: hole.area())

    # Chip shapes near the ring
    dbu = layout.dbu
    limit = int(round(100.0 / dbu))
    band = ring.sized(limit)
    design_shapes = db.Region()
    for instance in top.each_inst():
        design_shapes.insert(instance.bbox())
    design_shapes = design_shapes.interacting(band)
    bond_pads = layer_region(layout, top, BOND_PAD, band)
    activ = layer_region(layout, top, ACTIV, band)

    # Ring shapes straight into the top cell
    # The generator's two text labels are left out, because layout-versus-schematic
    # would read them as stray port names.
    for ring_index in ring_layout.layer_indexes():
        info = ring_layout.get_info(ring_index)
        if (info.layer, info.datatype) == TEXT:
            continue
        shapes = db.Region(ring_top.begin_shapes_rec(ring_index))
        if not shapes.is_empty():
            top.shapes(layout.layer(info.layer, info.datatype)).insert(shapes)

    # Clearance to the chip
    checks = [
        ("bond pad (Pad.d)", bond_pads, PAD_TO_SEAL, PAD_TO_SEAL_RECOMMENDED),
        ("Activ (Seal.b)", activ, ACTIV_TO_SEAL, None),
        ("any cell outline", design_shapes, 0.0, None),
    ]
    ring_box = ring.bbox().to_dtype(dbu)
    hole_box = inner.bbox().to_dtype(dbu)
    print(f"seal ring: die {die}, ring {ring_box}, inner edge {hole_box}")
    failed = False
    for name, shapes, rule, recommended in checks:
        distance = clearance(ring, shapes, limit)
        if distance is None:
            text = f"over {limit * dbu:.1f} um"
            margin = None
        else:
            text = f"{distance * dbu:.2f} um"
            margin = distance * dbu - rule
        line = f"seal ring: clearance to {name} {text}, rule {rule:.1f} um"
        if margin is not None:
            line += f", margin {margin:.2f} um"
            if recommended is not None:
                line += f", {distance * dbu - recommended:.2f} um against the recommended {recommended:.1f} um"
            if distance <= 0 or margin < 0:
                line += " FAIL"
                failed = True
        print(line)
    if failed:
        fail("the ring is too close to the chip")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)
    print(f"seal ring: wrote {args.out}")


if __name__ == "__main__":
    main()
