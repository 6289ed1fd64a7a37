#!/usr/bin/env python3
"""IR drop and current density maps of the supply nets, as PNG files."""

import argparse
import csv
import math
import os
import re
import struct
import sys
import tomllib
import warnings
import zlib
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import current_density  # noqa: E402

IMAGE_WIDTH = 760
MARGIN = 40
BAR_WIDTH = 150
HEADER = 40
SCALE_TEXT = 2
BACKGROUND = (255, 255, 255)
EMPTY = (215, 215, 215)
INK = (0, 0, 0)
UNITS = {"mV", "um", "mA", "us"}

# Colour scale, low to high
ANCHORS = [(0.0, (48, 18, 59)), (0.2, (62, 110, 230)), (0.4, (30, 190, 200)), (0.6, (100, 220, 80)),
           (0.8, (250, 185, 40)), (1.0, (190, 20, 10))]

# Light to dark for current density, where most of the die carries little
HEAT = [(0.0, (248, 248, 248)), (0.25, (255, 232, 150)), (0.5, (250, 170, 60)), (0.75, (215, 60, 30)),
        (1.0, (100, 0, 20))]

# 5 x 7 glyphs, one 5-bit row each from the top
GLYPHS = {
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12), "A": (14, 17, 17, 31, 17, 17, 17), "B": (30, 17, 17, 30, 17, 17, 30),
    "C": (14, 17, 16, 16, 16, 17, 14), "D": (28, 18, 17, 17, 17, 18, 28), "E": (31, 16, 16, 30, 16, 16, 31),
    "F": (31, 16, 16, 30, 16, 16, 16), "G": (14, 17, 16, 23, 17, 17, 15), "H": (17, 17, 17, 31, 17, 17, 17),
    "I": (14, 4, 4, 4, 4, 4, 14), "J": (7, 2, 2, 2, 2, 18, 12), "K": (17, 18, 20, 24, 20, 18, 17),
    "L": (16, 16, 16, 16, 16, 16, 31), "M": (17, 27, 21, 21, 17, 17, 17), "N": (17, 17, 25, 21, 19, 17, 17),
    "O": (14, 17, 17, 17, 17, 17, 14), "P": (30, 17, 17, 30, 16, 16, 16), "Q": (14, 17, 17, 17, 21, 18, 13),
    "R": (30, 17, 17, 30, 20, 18, 17), "S": (15, 16, 16, 14, 1, 1, 30), "T": (31, 4, 4, 4, 4, 4, 4),
    "U": (17, 17, 17, 17, 17, 17, 14), "V": (17, 17, 17, 17, 17, 10, 4), "W": (17, 17, 17, 21, 21, 21, 10),
    "X": (17, 17, 10, 4, 10, 17, 17), "Y": (17, 17, 17, 10, 4, 4, 4), "Z": (31, 1, 2, 4, 8, 16, 31),
    ".": (0, 0, 0, 0, 0, 12, 12), "%": (24, 25, 2, 4, 8, 19, 3), "-": (0, 0, 0, 31, 0, 0, 0),
    ":": (0, 12, 12, 0, 12, 12, 0), ",": (0, 0, 0, 0, 12, 4, 8), "(": (2, 4, 8, 8, 8, 4, 2),
    ")": (8, 4, 2, 2, 2, 4, 8), "/": (0, 1, 2, 4, 8, 16, 0), "=": (0, 0, 31, 0, 31, 0, 0),
    " ": (0,) * 7, "m": (0, 0, 26, 21, 21, 17, 17), "u": (0, 0, 17, 17, 17, 19, 13),
    "'": (4, 4, 8, 0, 0, 0, 0), "a": (0, 0, 14, 1, 15, 17, 15), "b": (16, 16, 22, 25, 17, 17, 30),
    "c": (0, 0, 14, 16, 16, 17, 14), "d": (1, 1, 13, 19, 17, 17, 15), "e": (0, 0, 14, 17, 31, 16, 14),
    "f": (6, 9, 8, 28, 8, 8, 8), "s": (0, 0, 14, 16, 14, 1, 30),
}


def colour(values, anchors=ANCHORS):
    """Colours of values in 0..1, as an array of shape (..., 3)."""
    values = numpy.clip(values, 0.0, 1.0)
    positions = [anchor[0] for anchor in anchors]
    return numpy.stack([numpy.interp(values, positions, [anchor[1][channel] for anchor in anchors])
                        for channel in range(3)], axis=-1).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    note = chunk(b"tEXt", b"Software\x00scripts/power_maps.py")
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + note + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def text(image, x, y, string, ink=INK, size=SCALE_TEXT, keep=()):
    string = "".join(word if word in UNITS or word in keep else word.upper() for word in re.split(r"(\W)", string))
    for character in string:
        rows = GLYPHS.get(character) or GLYPHS.get(character.upper(), GLYPHS[" "])
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits >> (4 - column) & 1:
                    top, left = y + row * size, x + column * size
                    image[top:top + size, left:left + size] = ink
        x += 6 * size


def rectangle(image, box, ink, fill=False):
    left, top, right, bottom = (int(round(value)) for value in box)
    left, right = max(left, 0), min(right, image.shape[1] - 1)
    top, bottom = max(top, 0), min(bottom, image.shape[0] - 1)
    if right < left or bottom < top:
        return
    if fill:
        image[top:bottom + 1, left:right + 1] = ink
        return
    image[top, left:right + 1] = ink
    image[bottom, left:right + 1] = ink
    image[top:bottom + 1, left] = ink
    image[top:bottom + 1, right] = ink


# Layout facts: die, macros and core supply pads

def read_layout(def_file, lef_files):
    sizes = {}
    for path in lef_files:
        body = Path(path).read_text()
        for name, size_x, size_y in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M | re.S):
            sizes[name] = (float(size_x), float(size_y))
    if not Path(def_file).is_file():
        raise current_density.Fault(f"{def_file}: missing")
    layout = Path(def_file).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", layout, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", layout, re.M)
    if not units or not area:
        raise current_density.Fault(f"{def_file}: no UNITS DISTANCE MICRONS or DIEAREA")
    scale = 1.0 / int(units[1])
    die = [int(value) * scale for value in area.groups()]
    macros, pads = [], []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", layout, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) * scale, int(y) * scale, int(x) * scale + width, int(y) * scale + height)
        if master.startswith("RM_IHPSG13"):
            macros.append(box)
        elif master == "sg13g2_IOPadVdd":
            pads.append(("VDD", name, box))
        elif master == "sg13g2_IOPadVss":
            pads.append(("VSS", name, box))
    return die, macros, pads


class Canvas:
    """A die-sized map with its colour bar and title."""

    def __init__(self, die):
        self.die = die
        self.pitch = (die[2] - die[0]) / IMAGE_WIDTH
        self.columns = IMAGE_WIDTH
        self.rows = int(math.ceil((die[3] - die[1]) / self.pitch))
        self.values = numpy.full((self.rows, self.columns), numpy.nan)

    def cells(self, x, y):
        column = numpy.clip(((numpy.asarray(x) - self.die[0]) / self.pitch).astype(int), 0, self.columns - 1)
        row = numpy.clip(((self.die[3] - numpy.asarray(y)) / self.pitch).astype(int), 0, self.rows - 1)
        return row, column

    def put(self, x, y, value):
        row, column = self.cells(x, y)
        current = self.values[row, column]
        order = numpy.argsort(value)
        # Later writes win, so sorting makes each cell keep its highest value.
        self.values[row[order], column[order]] = numpy.fmax(current[order], numpy.asarray(value)[order])

    def grow(self):
        """Each cell takes the highest value around it, so thin hot wires stay visible."""
        padded = numpy.pad(self.values, 1, constant_values=numpy.nan)
        neighbours = numpy.stack([padded[1 + dy:1 + dy + self.rows, 1 + dx:1 + dx + self.columns]
                                  for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        with warnings.catch_warnings():
            warnings.simplefilter("ignore", RuntimeWarning)
            self.values = numpy.nanmax(neighbours, axis=0)

    def fill_gaps(self, passes=3):
        for _ in range(passes):
            empty = numpy.isnan(self.values)
            if not empty.any():
                return
            padded = numpy.pad(self.values, 1, constant_values=numpy.nan)
            neighbours = numpy.stack([padded[1 + dy:1 + dy + self.rows, 1 + dx:1 + dx + self.columns]
                                      for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
            grown = numpy.max(numpy.where(numpy.isnan(neighbours), -numpy.inf, neighbours), axis=0)
            grown[numpy.isinf(grown)] = numpy.nan
            self.values = numpy.where(empty, grown, self.values)

    def render(self, path, title, lines, top, ticks, macros, pads, net, marker=None, anchors=ANCHORS, keep=()):
        height = self.rows + 2 * MARGIN + HEADER
        image = numpy.full((height, self.columns + 2 * MARGIN + BAR_WIDTH, 3), BACKGROUND, numpy.uint8)
        area = image[MARGIN + HEADER:MARGIN + HEADER + self.rows, MARGIN:MARGIN + self.columns]
        known = ~numpy.isnan(self.values)
        area[:] = EMPTY
        area[known] = colour(self.values[known] / top, anchors)

        def box_to_pixels(box):
            return (MARGIN + (box[0] - self.die[0]) / self.pitch, MARGIN + HEADER + (self.die[3] - box[3]) / self.pitch,
                    MARGIN + (box[2] - self.die[0]) / self.pitch, MARGIN + HEADER + (self.die[3] - box[1]) / self.pitch)

        rectangle(image, box_to_pixels(self.die), INK)
        for box in macros:
            rectangle(image, box_to_pixels(box), (110, 110, 110))
        for owner, _, box in pads:
            rectangle(image, box_to_pixels(box), (255, 255, 255) if owner == net else (90, 90, 90), fill=True)
            rectangle(image, box_to_pixels(box), INK)
        text(image, MARGIN, 8, title)
        for number, line in enumerate(lines):
            text(image, MARGIN, 8 + 9 * SCALE_TEXT + 10 * number, line, size=1, keep=keep)

        # Colour bar
        left = MARGIN + self.columns + 25
        bar_top, bar_bottom = MARGIN + HEADER, MARGIN + HEADER + self.rows
        shades = numpy.linspace(1.0, 0.0, bar_bottom - bar_top)
        image[bar_top:bar_bottom, left:left + 24] = colour(shades, anchors)[:, None, :]
        rectangle(image, (left, bar_top, left + 23, bar_bottom - 1), INK)
        for value, label in ticks:
            row = int(round(bar_bottom - 1 - (bar_bottom - bar_top - 1) * value / top))
            image[row, left + 24:left + 30] = INK
            text(image, left + 33, row - 3, label, size=1)
        if marker is not None:
            row = int(round(bar_bottom - 1 - (bar_bottom - bar_top - 1) * marker[0] / top))
            image[row - 1:row + 1, left - 4:left + 28] = INK
            text(image, left + 33, row + 6, marker[1], size=1)
        text(image, MARGIN, bar_bottom + 8,
             "WHITE SQUARES: " + net + " PADS, DARK GREY: THE OTHER SUPPLY PADS, GREY OUTLINES: SRAMS", size=1)
        write_png(path, image)


def read_voltages(path):
    if not path.is_file():
        raise current_density.Fault(f"{path}: missing")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if not reader.fieldnames or not {"X location", "Y location", "Voltage"} <= {name.strip() for name in reader.fieldnames}:
            raise current_density.Fault(f"{path}: unexpected header {reader.fieldnames}")
        points = []
        for number, row in enumerate(reader, start=2):
            row = {key.strip(): value for key, value in row.items()}
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                raise current_density.Fault(f"{path}:{number}: unparsed line")
    if not points:
        raise current_density.Fault(f"{path}: empty")
    return numpy.array(points)


def read_drop_limit(path):
    """The specification's static drop limit in percent at the workload's power."""
    if not path.is_file():
        raise current_density.Fault(f"{path}: missing")
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise current_density.Fault(f"{path}: unreadable ({error})")
    value = limits.get("limits", {}).get("ir_drop_pct")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or value <= 0:
        raise current_density.Fault(f"{path}: no [limits] ir_drop_pct")
    return float(value)


def ticks_for(top, unit, steps=5):
    return [(top * step / steps, f"{top * step / steps:.3g} {unit}") for step in range(steps + 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", type=Path, help="the sign-off run's ir folder")
    parser.add_argument("--def", dest="def_file", type=Path, help="default: ../layout/final.def")
    parser.add_argument("--lef", default=current_density.DEFAULT_LEF)
    parser.add_argument("--cell-lef", nargs="*", default=current_density.DEFAULT_CELL_LEFS,
                        help="LEFs of the cells, pads and macros, for their supply pins and outlines")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2, help="supply in volts, for the drop in percent")
    parser.add_argument("--limits", type=Path, default=Path("signoff/edgerton_rx.limits.toml"),
                        help="limits file with the drop limit in [limits] ir_drop_pct")
    parser.add_argument("--out", type=Path, required=True, help="folder for the PNG files")
    current_density.add_run_arguments(parser)
    arguments = parser.parse_args()

    def_file = arguments.def_file or arguments.ir.parent / "layout" / "final.def"
    arguments.out.mkdir(parents=True, exist_ok=True)
    keep = {arguments.commit}
    try:
        window = current_density.read_window(arguments.signoff_report or arguments.ir.parent / "report.json")
        label = current_density.run_label(arguments.run, arguments.commit, window)
        limit_pct = read_drop_limit(arguments.limits)
        lefs = [os.path.expandvars(path) for path in arguments.cell_lef]
        items, problems, _, _ = current_density.measure(arguments.ir, def_file, arguments.lef, lefs, arguments.nets)
        die, macros, pads = read_layout(def_file, lefs)

        # The SRAMs' power comes from the kit's typical Liberty and enters the grid at
        # their LEF pins, so every figure that includes them is an estimate.
        caveat = ["estimate: the SRAMs draw their typical Liberty power at their LEF pins"] if macros else []
        written = []
        for net in arguments.nets:
            points = read_voltages(arguments.ir / f"{net}.voltage.csv")
            ground = points[:, 2].mean() < arguments.supply / 2
            drop_mv = 1e3 * (points[:, 2] if ground else arguments.supply - points[:, 2])
            canvas = Canvas(die)
            canvas.put(points[:, 0], points[:, 1], drop_mv)
            canvas.fill_gaps()
            worst = float(drop_mv.max())
            limit_mv = arguments.supply * limit_pct * 10
            top = max(worst, limit_mv) * 1.05
            path = arguments.out / f"{net.lower()}_ir_drop.png"
            lines = [label + ", at 1.0 times its power",
                     f"worst {worst:.2f} mV ({worst / arguments.supply / 10:.2f}%) of {arguments.supply:g} V, "
                     f"limit {limit_pct:g}% = {limit_mv:.1f} mV"] + caveat
            canvas.render(path, f"{net} static IR drop", lines, top, ticks_for(top, "mV"), macros, pads, net,
                          marker=(limit_mv, "LIMIT"), keep=keep)
            written.append(path)

            share = [item for item in items if item.net == net]
            if not share:
                raise current_density.Fault(f"no current density items for {net}")
            # Each wire segment is sampled about once a pixel along its length.
            start_x = numpy.array([item.x0 for item in share])
            start_y = numpy.array([item.y0 for item in share])
            end_x = numpy.array([item.x1 for item in share])
            end_y = numpy.array([item.y1 for item in share])
            of_limit = numpy.array([item.ratio * current_density.LIMIT_SHARE for item in share])
            counts = (numpy.hypot(end_x - start_x, end_y - start_y) / canvas.pitch).astype(int) + 2
            steps = numpy.concatenate([numpy.linspace(0.0, 1.0, count) for count in counts])
            index = numpy.repeat(numpy.arange(len(share)), counts)
            canvas = Canvas(die)
            canvas.put(start_x[index] + (end_x - start_x)[index] * steps, start_y[index] + (end_y - start_y)[index] * steps,
                       100 * of_limit[index])
            canvas.grow()
            worst = float(100 * of_limit.max())
            allowed = 100 * current_density.LIMIT_SHARE
            # The scale ends a little above the allowed share or the worst item, so
            # that the few hot segments stand out from the many cool rails.
            top = max(1.1 * allowed, 1.2 * worst)
            path = arguments.out / f"{net.lower()}_current_density.png"
            lines = [label + f", at {current_density.LOAD_SCALE:g} times its current",
                     f"worst {worst:.1f}% of the DC limit ({worst / allowed:.1%} of the allowed current), "
                     f"limit {allowed:.0f}% of the DC limit"] + caveat
            canvas.render(path, f"{net} current density", lines, top, ticks_for(top, "%"), macros, pads, net,
                          marker=(allowed, "LIMIT"), anchors=HEAT, keep=keep)
            written.append(path)
    except current_density.Fault as fault:
        print(f"power maps: FAIL: {fault}", file=sys.stderr)
        return 2
    for path in written:
        print(path)
    if problems:
        print(f"power maps: {len(problems)} segments not judged, left off the current density maps", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
