#!/usr/bin/env python3
"""Pinout of the pad ring of a final edgerton_rx DEF, as a CSV and a reStructuredText table."""

import argparse
import csv
import io
import os
import re
import sys
import textwrap

SIDES = ("west", "south", "east", "north")
SUPPLY_CELLS = {"sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"}
BOND_PREFIX = "IO_BOND_"
FIELDS = ["number", "side", "order", "x_um", "y_um", "cell", "net", "direction", "function", "note"]


class Failure(Exception):
    pass


def read_core(path):
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+CORE_AREA\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values = [float(value) for value in match.group(1).split()]
                if len(values) == 4:
                    return values
    raise Failure(f"{path} sets no CORE_AREA of four numbers")


def read_functions(path):
    functions = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if not row.get("pin") or not row.get("function"):
                raise Failure(f"{path}: row without pin or function: {row}")
            functions[row["pin"]] = row["function"]
    return functions


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        raise Failure(f"{path}: no {name} section")
    return found.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "pads": {}, "bonds": {}, "ports": {}, "nets": {}}

    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             section(text, "COMPONENTS", path), re.M):
        name, master, x, y, orient = match.groups()
        name = name.replace("\\", "")
        if master.startswith("sg13g2_IOPad"):
            design["pads"][name] = master
        elif name.startswith(BOND_PREFIX):
            design["bonds"][name] = (master, int(x) / scale, int(y) / scale)

    for entry in section(text, "PINS", path).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+DIRECTION\s+(\w+)(?:.*?\+\s+USE\s+(\w+))?", entry, re.S)
        if match:
            port, net, direction, use = match.groups()
            design["ports"][net.replace("\\", "")] = (port.replace("\\", ""), direction, use or "SIGNAL")

    # Each bond pad's net, from the connections that open a net's statement
    for name in ("SPECIALNETS", "NETS"):
        for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*[^()\s]+\s+[^()\s]+\s*\))+)", section(text, name, path), re.M):
            net = match.group(1).replace("\\", "")
            for instance, pin in re.findall(r"\(\s*([^()\s]+)\s+([^()\s]+)\s*\)", match.group(2)):
                if instance.startswith(BOND_PREFIX) and pin == "pad":
                    design["nets"][instance.replace("\\", "")] = net
    return design


def read_bond_size(path):
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    raise Failure(f"{path}: no SIZE")


def pinout(design, core, functions, bond_size):
    left, bottom, right, top = design["die"]
    edge = (core[2] - core[0]) / 5.0
    monitor_x = core[2] - edge
    monitor_y = core[3] - edge
    rows = {side: [] for side in SIDES}
    for pad, cell in sorted(design["pads"].items()):
        bond = BOND_PREFIX + pad
        if bond not in design["bonds"]:
            raise Failure(f"pad {pad} has no bond pad {bond}")
        if bond not in design["nets"]:
            raise Failure(f"bond pad {bond} is on no net")
        _master, x, y = design["bonds"][bond]
        x += bond_size[0] / 2
        y += bond_size[1] / 2
        distances = {"west": x - left, "south": y - bottom, "east": right - x, "north": top - y}
        side = min(distances, key=distances.get)
        net = design["nets"][bond]
        if cell in SUPPLY_CELLS:
            port = design["ports"].get(net)
            if port is None or port[2] not in ("POWER", "GROUND"):
                raise Failure(f"supply pad {pad} is on {net}, which is no supply port")
            direction = port[2].lower()
            key, bit = net, None
        else:
            if net not in design["ports"]:
                raise Failure(f"signal pad {pad} is on {net}, which is no port")
            port, port_direction, _use = design["ports"][net]
            direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[port_direction]
            bus = re.fullmatch(r"(\w+)\[(\d+)\]", port)
            key, bit = (bus.group(1), bus.group(2)) if bus else (port, None)
        if key not in functions:
            raise Failure(f"no function for {key}")
        note = "supply" if cell in SUPPLY_CELLS else ""
        beside = (side == "east" and y > monitor_y) or (side == "north" and x > monitor_x)
        if beside:
            note = (note + ", " if note else "") + "monitor stretch"
        rows[side].append({"side": side, "x_um": x, "y_um": y, "cell": cell, "net": net, "direction": direction,
                           "function": functions[key].format(bit=bit), "note": note})

    # Order on each side as the pad ring lists it, number counter-clockwise from the
    # north end of the west side
    for side in SIDES:
        rows[side].sort(key=lambda row: row["y_um"] if side in ("west", "east") else row["x_um"])
        for order, row in enumerate(rows[side], 1):
            row["order"] = order
    ring = (list(reversed(rows["west"])) + rows["south"] + rows["east"] + list(reversed(rows["north"])))
    for number, row in enumerate(ring, 1):
        row["number"] = number
    return ring, (monitor_x, monitor_y)


def write_csv(ring, path):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        for row in ring:
            writer.writerow({**row, "x_um": f"{row['x_um']:.1f}", "y_um": f"{row['y_um']:.1f}"})


def write_rst(ring, monitor, die, path, source):
    counts = {side: sum(1 for row in ring if row["side"] == side) for side in SIDES}
    supplies = sum(1 for row in ring if "supply" in row["note"])
    text = io.StringIO()
    text.write("Pinout\n======\n\n")
    text.write(
        f"Edgerton-RX has {len(ring)} pads on a {die[2] - die[0]:,.0f} um die: {counts['west']} on the west side, "
        f"{counts['south']} on the south, {counts['east']} on the east and {counts['north']} on the north. "
        f"{len(ring) - supplies} of them carry signals and {supplies} are supply pads. Pads are numbered "
        "counter-clockwise from the north end of the west side, so pad 1 is the northernmost pad of the west "
        "side and the last pad sits at the west end of the north side. The order column counts along each side "
        "from south to north on the west and east sides and from west to east on the south and north sides. "
        "Coordinates are the centres of the bond pads in um, with the origin at the south-west corner of the "
        "die.\n\n")
    beside = []
    for side in ("north", "east"):
        nets = [f"``{row['net']}``" for row in ring if row["side"] == side and "monitor stretch" in row["note"]]
        if nets:
            beside.append(" and ".join(nets) + f" on the {side} side")
    text.write(
        "The process monitor keeps the northeast corner of the core, and its own pads go on the stretches of "
        f"the ring beside it: the north side east of x = {monitor[0]:,.1f} um and the east side north of "
        f"y = {monitor[1]:,.1f} um. No core supply pad sits in these stretches. The only pads there "
        f"({', '.join(beside) or 'none'}) are marked in the note column.\n\n")
    text.write(f"This page and ``doc/pinout.csv`` are generated from ``{source}`` by ``make pinout``, and the "
               "function texts come from ``doc/pin_functions.csv``.\n\n")
    text.write(".. list-table::\n   :header-rows: 1\n   :widths: 6 8 6 9 9 20 16 7 45 14\n\n")
    headings = ["Pad", "Side", "Order", "x (um)", "y (um)", "Cell", "Net", "Dir", "Function", "Note"]
    for index, heading in enumerate(headings):
        text.write(("   * - " if index == 0 else "     - ") + heading + "\n")
    for row in ring:
        cells = [str(row["number"]), row["side"], str(row["order"]), f"{row['x_um']:,.1f}", f"{row['y_um']:,.1f}",
                 f"``{row['cell']}``", f"``{row['net']}``", row["direction"], row["function"], row["note"]]
        for index, cell in enumerate(cells):
            text.write(("   * - " if index == 0 else "     - ") + cell + "\n")
    paragraphs = text.getvalue().split("\n\n")
    wrapped = [textwrap.fill(paragraph, 88, break_on_hyphens=False, break_long_words=False) if not paragraph.startswith((".. ", "   ", "Pinout")) else paragraph
               for paragraph in paragraphs]
    with open(path, "w") as handle:
        handle.write("\n\n".join(wrapped))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--functions", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    arguments = parser.parse_args()

    bond_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef",
                            "bondpad_70x70.lef")
    for path in (arguments.def_file, arguments.config, arguments.functions, bond_lef):
        if not os.path.isfile(path):
            print(f"pinout: missing input {path}")
            return 2
    try:
        core = read_core(arguments.config)
        functions = read_functions(arguments.functions)
        design = read_def(arguments.def_file)
        ring, monitor = pinout(design, core, functions, read_bond_size(bond_lef))
    except (Failure, KeyError, ValueError) as error:
        print(f"pinout: cannot write: {error}")
        return 2
    write_csv(ring, arguments.csv)
    write_rst(ring, monitor, design["die"], arguments.rst, arguments.def_file)
    print(f"pinout: {len(ring)} pads to {arguments.csv} and {arguments.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
