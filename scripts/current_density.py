#!/usr/bin/env python3
"""Supply current density from pad to cell rail against the technology LEF's DC limits."""

import argparse
import collections
import csv
import json
import math
import os
import re
import sys
from pathlib import Path

DEFAULT_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
PLATFORM_LEFS = "$FLOW_HOME/platforms/ihp-sg13g2/lef"
SRAM_LEFS = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
DEFAULT_CELL_LEFS = [f"{PLATFORM_LEFS}/{name}.lef" for name in ("sg13g2_stdcell", "sg13g2_io", "bondpad_70x70")] + [
    f"{SRAM_LEFS}/RM_IHPSG13_1P_{size}_c2_bm_bist.lef" for size in ("64x64", "256x64", "256x32")]
# Sign-off's ir folder holds the currents at 1.0 times the power window's power, so
# the specification's 1.25 times is applied here.
LOAD_SCALE = 1.25
LIMIT_SHARE = 0.70
BIN = 20.0
VIA_REACH = 5.0
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class Fault(Exception):
    pass


Item = collections.namedtuple("Item", "ratio net layer x0 y0 x1 y1 current allowed what")


# Sign-off run

def read_figures(path, names):
    """Named figures of a sign-off report.json."""
    if not path.is_file():
        raise Fault(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Fault(f"{path}: unreadable ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Fault(f"{path}: no figures section")
    found = {}
    for name in names:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Fault(f"{path}: no figure {name}")
        found[name] = float(value)
    return found


def read_window(path):
    """Start and end of the workload's power window in ns."""
    figures = read_figures(path, ("bench_power_from_ns", "bench_power_to_ns"))
    start, end = figures["bench_power_from_ns"], figures["bench_power_to_ns"]
    if end <= start:
        raise Fault(f"{path}: the power window ends at {end:g} ns, before it starts at {start:g} ns")
    return start, end


def run_label(run, commit, window):
    if not run or not run.strip():
        raise Fault("no sign-off run named")
    if not re.fullmatch(r"[0-9a-f]{7,40}", commit or ""):
        raise Fault(f"commit '{commit}' is not an abbreviated or full commit hash")
    return f"sign-off run {run}, commit {commit}, power window {window[0] / 1e3:.3f} to {window[1] / 1e3:.3f} us"


def add_run_arguments(parser):
    parser.add_argument("--run", required=True, help="name of the sign-off run that wrote the folder")
    parser.add_argument("--commit", required=True, help="commit that the run was made on")
    parser.add_argument("--signoff-report", type=Path, help="the run's report.json (default: ../report.json)")


# Technology LEF

def read_limits(path):
    """Layer order, kinds and DC limits (mA per um of width, or mA per cut)."""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    order, kinds, limits = [], {}, {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind[1] not in ("ROUTING", "CUT"):
            continue
        order.append(name)
        kinds[name] = kind[1]
        statement = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if statement is None:
            continue
        value = statement[1].split()
        if len(value) != 1 or not re.fullmatch(r"[0-9.eE+-]+", value[0]):
            raise Fault(f"{path}: DCCURRENTDENSITY of {name} is a table ({statement[1].strip()}), which is not read")
        limits[name] = float(value[0])
    if not limits:
        raise Fault(f"{path}: no DCCURRENTDENSITY found")
    return order, kinds, limits


def cut_between(order, kinds, lower, upper):
    """The cut layer that joins two adjacent routing layers."""
    if lower not in order or upper not in order:
        return None
    first, last = sorted((order.index(lower), order.index(upper)))
    between = [name for name in order[first + 1:last] if kinds[name] == "CUT"]
    routing = [name for name in order[first + 1:last] if kinds[name] == "ROUTING"]
    return between[0] if len(between) == 1 and not routing else None


# Supply wiring in the DEF

class Shapes:
    """Rectangles of one net on one layer, binned for lookup by point."""

    def __init__(self):
        self.boxes = []
        self.bins = collections.defaultdict(list)

    def add(self, box):
        index = len(self.boxes)
        self.boxes.append(box)
        for column in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for row in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                self.bins[column, row].append(index)

    def nearest(self, x, y, reach):
        """The box closest to a point, within reach, and its distance."""
        best, distance = None, math.inf
        for column in range(int((x - reach) // BIN), int((x + reach) // BIN) + 1):
            for row in range(int((y - reach) // BIN), int((y + reach) // BIN) + 1):
                for index in self.bins.get((column, row), ()):
                    box = self.boxes[index]
                    gap = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                    if gap < distance:
                        best, distance = box, gap
        return (best, distance) if distance <= reach else (None, distance)

    def under(self, x, y, slack=1e-3):
        for index in self.bins.get((int(x // BIN), int(y // BIN)), ()):
            box = self.boxes[index]
            if box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack:
                yield box


def read_def(path, nets):
    """Wire rectangles by (net, layer), via placements by (net, lower, upper), and each net's pins.

    A net's pins are the pin names it takes on every instance and the
    (instance, pin) pairs it names one by one."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Fault(f"{path}: no UNITS DISTANCE MICRONS")
    scale = 1.0 / int(units[1])

    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for entry in re.findall(r"^\s*-\s+(.*?);\s*$", section[1] if section else "", re.M):
        name = entry.split()[0]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", entry)
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", entry)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
        if not (layers and cut and spacing):
            raise Fault(f"{path}: via {name} is not a generated via array, which is not read")
        enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry)
        rows, columns = (int(rowcol[1]), int(rowcol[2])) if rowcol else (1, 1)
        width = (columns * int(cut[1]) + (columns - 1) * int(spacing[1])) * scale
        height = (rows * int(cut[2]) + (rows - 1) * int(spacing[2])) * scale
        margins = [int(value) * scale for value in enclosure.groups()] if enclosure else [0.0] * 4
        vias[name] = (layers[1], layers[3], rows * columns, width, height, margins)

    wires = collections.defaultdict(Shapes)
    placed = collections.defaultdict(Shapes)
    connections = {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise Fault(f"{path}: no SPECIALNETS")
    for block in re.split(r"^\s*-\s+", section[1], flags=re.M):
        net = block.split(None, 1)[0] if block.strip() else ""
        if net not in nets:
            continue
        header = re.split(r"\+ ", block, maxsplit=1)[0]
        every, named = set(), set()
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header):
            if instance == "*":
                every.add(pin)
            elif instance != "PIN":
                named.add((instance, pin))
        connections[net] = (every, named)
        body = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b", block, maxsplit=1)
        if len(body) < 2:
            continue
        wiring = re.split(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY|ORIGINAL|PATTERN|ESTCAP|VOLTAGE|FIXEDBUMP)\b", body[1])[0]
        for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER)\b|\bNEW\b", wiring):
            statement = re.sub(r"\+ (SHAPE|STYLE) \S+", "", statement).strip().rstrip(";").strip()
            if not statement:
                continue
            match = re.fullmatch(r"(\S+) (\d+)\s+(.*)", statement, re.S)
            if not match:
                raise Fault(f"{path}: unread wiring of {net}: {statement[:80]}")
            layer, width, rest = match[1], int(match[2]) * scale, match[3].strip()
            via = re.fullmatch(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if via:
                if via[3] not in vias:
                    raise Fault(f"{path}: via {via[3]} of {net} is not in the VIAS section")
                lower, upper, cuts, across, along, margins = vias[via[3]]
                x, y = int(via[1]) * scale, int(via[2]) * scale
                placed[net, lower, upper].add((x - across / 2, y - along / 2, x + across / 2, y + along / 2, cuts))
                # The via's own metal on both layers carries current between stacked cuts.
                for layer_name, (margin_x, margin_y) in ((lower, margins[0:2]), (upper, margins[2:4])):
                    wires[net, layer_name].add((x - across / 2 - margin_x, y - along / 2 - margin_y,
                                                x + across / 2 + margin_x, y + along / 2 + margin_y))
                continue
            points, last = [], None
            for token in re.findall(r"\(([^)]*)\)", rest):
                values = token.split()
                if len(values) != 2:
                    raise Fault(f"{path}: unread point ({token}) in wiring of {net}")
                x = last[0] if values[0] == "*" else int(values[0]) * scale
                y = last[1] if values[1] == "*" else int(values[1]) * scale
                last = (x, y)
                points.append(last)
            if len(points) < 2 or re.sub(r"\([^)]*\)", "", rest).strip():
                raise Fault(f"{path}: unread wiring of {net}: {statement[:80]}")
            half = width / 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                wires[net, layer].add((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return wires, placed, connections


def place(orient, width, height, x, y):
    """A point of a master in its placed orientation, from the placed outline's lower left corner."""
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}.get(orient)


def read_pins(def_path, lef_paths, connections):
    """Pin shapes on the supply nets of placed cells, pads and macros, as a flat list of (net, layer, box)."""
    wanted = {pin for every, named in connections.values() for pin in every | {pin for _, pin in named}}
    masters = {}
    for path in lef_paths:
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1(?=\s)", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = []
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
                if pin not in wanted:
                    continue
                for port in re.findall(r"PORT(.*?)END", pin_body, re.S):
                    layer = None
                    for line in port.splitlines():
                        words = line.replace(";", " ").split()
                        if words[:1] == ["LAYER"]:
                            layer = words[1]
                        elif words[:1] == ["RECT"] and layer:
                            pins.append((pin, layer, tuple(float(value) for value in words[1:5])))
            masters[name] = (float(size[1]), float(size[2]), pins)
    text = Path(def_path).read_text()
    scale = 1.0 / int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    shapes = []
    if not masters or not section:
        return shapes
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section[1], re.M):
        if master not in masters:
            continue
        width, height, pins = masters[master]
        x, y = int(x) * scale, int(y) * scale
        for pin, layer, (x0, y0, x1, y1) in pins:
            net = next((net for net, (every, named) in connections.items() if pin in every or (name, pin) in named), None)
            if net is None:
                continue
            corners = [place(orient, width, height, px, py) for px, py in ((x0, y0), (x1, y1))]
            if None in corners:
                raise Fault(f"{def_path}: instance {name} has orientation {orient}, which is not read")
            (ax, ay), (bx, by) = corners
            box = (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))
            shapes.append((net, layer, box))
    return shapes


# Segments of the IR analysis

def read_segments(path):
    if not path.is_file():
        raise Fault(f"{path}: missing")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise Fault(f"{path}: empty")
        if [field.strip() for field in header] != HEADER:
            raise Fault(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                values = (row[0].strip(), float(row[1]), float(row[2]),
                          row[3].strip(), float(row[4]), float(row[5]), float(row[6]))
                if not all(math.isfinite(value) for value in values[1:3] + values[4:]):
                    raise ValueError
            except ValueError:
                raise Fault(f"{path}:{number}: unparsed line: {','.join(row)[:100]}")
            rows.append(values)
    if not rows:
        raise Fault(f"{path}: no segments")
    return rows


def wire_width(wires, pins, x0, y0, x1, y1):
    """Narrowest width across the segment over its ends and middle, from the widest shape at each point.

    Pins count only where no wire of the net lies, and the second value says
    whether one was used."""
    horizontal = abs(y1 - y0) < 1e-6
    vertical = abs(x1 - x0) < 1e-6
    narrowest, on_pin = math.inf, False
    for x, y in ((x0, y0), ((x0 + x1) / 2, (y0 + y1) / 2), (x1, y1)):
        boxes = list(wires.under(x, y))
        if not boxes:
            boxes = list(pins.under(x, y))
            on_pin = on_pin or bool(boxes)
        if not boxes:
            return None, on_pin
        # The solver joins nodes on a wide shape or inside a cell's pin on the
        # slant too. Such a segment takes the shape's smaller side.
        narrowest = min(narrowest, max((box[3] - box[1]) if horizontal else (box[2] - box[0]) if vertical else
                                       min(box[2] - box[0], box[3] - box[1]) for box in boxes))
    return narrowest, on_pin


def judge(net, rows, order, kinds, limits, wires, pins, placed):
    """One item per wire segment or via row, with its current and allowed current in mA."""
    items, problems, points = [], [], 0
    via_rows = collections.defaultdict(list)
    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        current = abs(amperes) * 1e3 * LOAD_SCALE
        if layer0 == layer1:
            if layer0 not in limits:
                problems.append(f"{net}: layer {layer0} has no DCCURRENTDENSITY")
                continue
            if (x0, y0) == (x1, y1):
                points += 1
                continue
            width, on_pin = wire_width(wires[net, layer0], pins[net, layer0], x0, y0, x1, y1)
            if width is None:
                problems.append(f"{net}: no {layer0} shape under the segment ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                continue
            allowed = LIMIT_SHARE * limits[layer0] * width
            what = f"{width:g} um wide" + (", in a pin" if on_pin else "")
            items.append(Item(current / allowed, net, layer0, x0, y0, x1, y1, current, allowed, what))
            continue
        lower, upper = sorted((layer0, layer1), key=lambda name: order.index(name) if name in order else -1)
        cut = cut_between(order, kinds, lower, upper)
        if cut is None:
            problems.append(f"{net}: no single cut layer between {layer0} and {layer1}")
            continue
        if cut not in limits:
            problems.append(f"{net}: layer {cut} has no DCCURRENTDENSITY")
            continue
        # The solver puts the two ends of a via row on its own mesh of each
        # layer, which can lie a few um off the cuts, so the nearest via is taken.
        found = [placed[net, lower, upper].nearest(x, y, VIA_REACH) for x, y in ((x0, y0), (x1, y1))]
        via = min(found, key=lambda entry: entry[1])[0]
        if via is None:
            problems.append(f"{net}: no {lower} to {upper} via within {VIA_REACH:g} um of ({x0:g}, {y0:g}) or ({x1:g}, {y1:g})")
            continue
        via_rows[net, via].append((cut, (via[0] + via[2]) / 2, (via[1] + via[3]) / 2, current))

    # The solver may model a via array as one resistor or as several, so the
    # cuts of an array are shared out among the rows that land in it.
    for (net_name, via), entries in via_rows.items():
        share = via[4] / len(entries)
        for cut, x, y, current in entries:
            allowed = LIMIT_SHARE * limits[cut] * share
            items.append(Item(current / allowed, net_name, cut, x, y, x, y, current, allowed, f"{share:g} cuts"))
    return items, problems, points


def measure(folder, def_file, lef, cell_lefs, nets):
    """Items and problems of every net, the LEF's layers, and a line a net on what was read."""
    lef = os.path.expandvars(lef)
    if "$" in lef or not Path(lef).is_file():
        raise Fault(f"{lef}: missing")
    order, kinds, limits = read_limits(lef)
    def_file = def_file or folder.parent / "layout" / "final.def"
    if not def_file.is_file():
        raise Fault(f"{def_file}: missing")
    wires, placed, connections = read_def(def_file, set(nets))
    pins = collections.defaultdict(Shapes)
    cell_lefs = [os.path.expandvars(path) for path in cell_lefs]
    for path in cell_lefs:
        if "$" in path or not Path(path).is_file():
            raise Fault(f"{path}: missing")
    for net, layer, box in read_pins(def_file, cell_lefs, connections):
        pins[net, layer].add(box)

    items, problems, lines = [], [], []
    for net in nets:
        rows = read_segments(folder / f"{net}.current.csv")
        found, missed, points = judge(net, rows, order, kinds, limits, wires, pins, placed)
        items += found
        problems += missed
        lines.append(f"{net}: {len(rows)} segments read, {len(found)} judged, {points} of no length left out")
    return items, problems, (order, kinds, limits), lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", type=Path, help="the sign-off run's ir folder, with NET.current.csv for each supply")
    parser.add_argument("--def", dest="def_file", type=Path, help="the layout the analysis read (default: ../layout/final.def)")
    parser.add_argument("--lef", default=DEFAULT_LEF, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--cell-lef", nargs="*", default=DEFAULT_CELL_LEFS,
                        help="LEFs of the cells, pads and macros whose supply pins carry current")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--report", type=Path, help="write the report here as well")
    parser.add_argument("--worst", type=int, default=5, help="items listed for each layer")
    add_run_arguments(parser)
    arguments = parser.parse_args()

    try:
        window = read_window(arguments.signoff_report or arguments.ir.parent / "report.json")
        label = run_label(arguments.run, arguments.commit, window)
        items, problems, (order, kinds, limits), lines = measure(
            arguments.ir, arguments.def_file, arguments.lef, arguments.cell_lef, arguments.nets)
    except Fault as fault:
        print(f"current density: FAIL: {fault}", file=sys.stderr)
        return 2

    by_layer = collections.defaultdict(list)
    for item in items:
        by_layer[item.layer].append(item)
    over = [item for item in items if item.ratio > 1.0]
    lines.insert(0, f"Current density at {LOAD_SCALE} times the workload's current against {LIMIT_SHARE:.0%} of DCCURRENTDENSITY")
    lines.insert(1, label[0].upper() + label[1:])
    lines.insert(2, "Shares are of that allowed current, so an item above 100% is over.")
    lines.append("")
    lines.append(f"{'layer':<10} {'limit':>12} {'items':>8} {'over':>6} {'worst':>7}")
    for layer in sorted(by_layer, key=lambda name: order.index(name)):
        group = by_layer[layer]
        unit = "mA/um" if kinds[layer] == "ROUTING" else "mA/cut"
        lines.append(f"{layer:<10} {limits[layer]:>6g} {unit:<6}{len(group):>7} {sum(item.ratio > 1.0 for item in group):>6} "
                     f"{max(item.ratio for item in group):>6.1%}")
    for layer in sorted(by_layer, key=lambda name: order.index(name)):
        lines.append("")
        lines.append(f"Worst on {layer}")
        for item in sorted(by_layer[layer], reverse=True)[:arguments.worst]:
            place = f"({(item.x0 + item.x1) / 2:8.2f}, {(item.y0 + item.y1) / 2:8.2f})"
            figures = f"{item.current:9.4f} mA of {item.allowed:9.4f} mA  {item.ratio:7.1%}"
            lines.append(f"  {item.net:<4} {place}  {figures}  {item.what}")
    lines.append("")
    for problem in problems[:20]:
        lines.append(f"not judged: {problem}")
    if len(problems) > 20:
        lines.append(f"not judged: {len(problems) - 20} more")
    verdict = "FAIL" if over or problems or not items else "PASS"
    lines.append(f"current density: {verdict}: {len(over)} of {len(items)} items over, {len(problems)} not judged")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(text)
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
