#!/usr/bin/env python3
"""Holds a placed edgerton_rx DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import os
import re
import sys

TARGET_UTILIZATION = 52.0
UTILIZATION_MARGIN = 1.0
BAND_DENSITY_LIMIT = 0.85
CHAIN_COUNT = 3
COLUMN_INSET = 40.0
SIGNAL_LAYERS = ("Metal2", "Metal5")
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48

# Orientation and order of the memories; the west column from south to north
COLUMN = ["hist0", "hist1", "coef", "state", "proj1", "proj0"]
ORIENTATION = {"hist0": "MX", "hist1": "R0", "coef": "MX", "state": "R0",
               "proj1": "MX", "proj0": "R0", "surv1": "MX", "surv0": "R0"}
DEF_ORIENTATION = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY",
                   "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

# Pads on each side, by port or supply pad name
SIDES = {
    "west": ["adc_clk"] + [f"adc_data[{bit}]" for bit in range(12)]
            + ["u_pad_vdd_w0", "u_pad_vss_w0", "u_pad_iovdd_w0", "u_pad_iovss_w0"],
    "south": ["rst_n", "test_mode", "scan_en", "clk_core", "host_clk", "bist_start", "bist_done", "bist_fail"]
             + [f"scan_in[{bit}]" for bit in range(3)] + [f"scan_out[{bit}]" for bit in range(3)]
             + ["u_pad_vdd_s0", "u_pad_vss_s0", "u_pad_iovdd_s0", "u_pad_iovss_s0"],
    "east": ["host_rx_valid", "host_rx_ready", "host_tx_valid", "host_tx_ready"]
            + [f"host_rx_data[{bit}]" for bit in range(4)] + [f"host_tx_data[{bit}]" for bit in range(4)]
            + ["u_pad_vdd_e0", "u_pad_vss_e0", "u_pad_iovdd_e0", "u_pad_iovss_e0"],
    "north": ["u_pad_vdd_n0", "u_pad_vss_n0", "u_pad_vdd_n1", "u_pad_vss_n1", "u_pad_iovdd_n0", "u_pad_iovss_n0"],
}
# The stretch of the east and north rows beside the monitor square
MONITOR_STRETCH_ALLOWED = {"u_pad_iovdd_e0", "u_pad_iovss_e0"}


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    pins = collections.defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pins


def read_def(path):
    design = {"components": {}, "nets": {}, "special": [], "vias": {}, "units": 1000.0}
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Failure(f"{path}: no UNITS line")
    design["units"] = float(units.group(1))
    scale = design["units"]

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise Failure(f"{path}: no rows")
    design["core"] = (min(int(row[0]) for row in rows) / scale, min(int(row[1]) for row in rows) / scale,
                      max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows) / scale,
                      max(int(row[1]) for row in rows) / scale + ROW_HEIGHT)
    design["row_height"] = ROW_HEIGHT

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, status, int(x) / scale, int(y) / scale, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            raise Failure(f"{path}: component {unescape(name)} is not placed")

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no NETS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        pins = [(unescape(comp), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
        design["nets"][unescape(match.group(1))] = pins

    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            cut = re.search(r"\+\s+CUTSIZE\s+(\d+)\s+(\d+).*?\+\s+ROWCOL\s+(\d+)\s+(\d+).*?\+\s+CUTSPACING\s+(\d+)\s+(\d+)", entry, re.S)
            if cut:
                width, height, rows, columns, space_x, space_y = (int(value) for value in cut.groups())
                design["vias"][name.group(1)] = (columns * width + (columns - 1) * space_x, rows * height + (rows - 1) * space_y)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)([^+]*)", entry)
            if not name:
                continue
            pins = [(unescape(comp), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", name.group(2))]
            if pins and unescape(name.group(1)) not in design["nets"]:
                design["nets"][unescape(name.group(1))] = [pin for pin in pins if pin[0] != "*"]
            for segment in re.split(r"\bNEW\b|\+\s+ROUTED|\+\s+FIXED", entry):
                layer = re.match(r"\s*(\w+)\s+(\d+)", segment)
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
                if not layer or not points:
                    continue
                half = int(layer.group(2)) / 2
                xs, ys = [], []
                last_x, last_y = None, None
                for x, y in points:
                    last_x = last_x if x == "*" else int(x)
                    last_y = last_y if y == "*" else int(y)
                    xs.append(last_x)
                    ys.append(last_y)
                via = re.search(r"\)\s+(\w+)\s*$", segment.strip())
                if via and via.group(1) in design["vias"]:
                    dx, dy = design["vias"][via.group(1)]
                    half_x, half_y = dx / 2, dy / 2
                else:
                    half_x = half_y = half
                box = ((min(xs) - half_x) / scale, (min(ys) - half_y) / scale,
                       (max(xs) + half_x) / scale, (max(ys) + half_y) / scale)
                design["special"].append((name.group(1), layer.group(1), box))
    return design


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


class Checker:
    def __init__(self, design, settings, sizes, pin_directions):
        self.design = design
        self.settings = settings
        self.sizes = sizes
        self.pin_directions = pin_directions
        self.lines = []
        self.failures = []
        core = design["core"]
        self.core = core
        # A fifth of the core edge, the west edge out to a site boundary and the
        # south edge 0.6 um above a row boundary
        edge = (core[2] - core[0]) / 5.0
        row = design["row_height"]
        column = int(round(SITE_WIDTH * 1000))
        west = core[0] + int(round((core[2] - core[0]) * 1000) - round(edge * 1000)) // column * column / 1000.0
        south = core[1] + int(round((core[3] - edge - core[1]) * 1000)) // int(round(row * 1000)) * row + 0.6
        self.monitor = (west, south, core[2], core[3])
        self.drivers = {}
        for net, pins in design["nets"].items():
            for comp, pin in pins:
                if comp == "PIN":
                    continue
                master = design["components"].get(comp, (None,))[0]
                if pin_directions.get(master, {}).get(pin) == "OUTPUT":
                    self.drivers[net] = (comp, pin)
        self.net_of = {}
        self.port_net = {}
        for net, pins in design["nets"].items():
            for comp, pin in pins:
                self.net_of[(comp, pin)] = net
                if comp == "PIN":
                    self.port_net[unescape(pin)] = net

    def note(self, text):
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(text)
        self.lines.append("FAIL " + text)

    def box_of(self, name):
        master, status, x, y, orient = self.design["components"][name]
        width, height = self.sizes[master]
        if DEF_ORIENTATION[orient] in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def is_cell(self, master):
        return master.startswith("sg13g2_") and not master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler",
                                                                         "sg13g2_fill", "sg13g2_decap"))

    # Core against the settings
    def outline(self):
        wanted = [float(value) for value in self.settings["CORE_AREA"].split()]
        self.note("core " + " ".join(f"{value:.2f}" for value in self.core))
        if max(abs(have - want) for have, want in zip(self.core, wanted)) > 3.78:
            self.fail("the rows span " + " ".join(f"{value:.2f}" for value in self.core)
                      + ", not the CORE_AREA of the settings")

    # Utilization
    def utilization(self):
        cells = 0.0
        macros = 0.0
        for name, (master, status, x, y, orient) in self.design["components"].items():
            if master not in self.sizes:
                raise Failure(f"no LEF size for {master}")
            width, height = self.sizes[master]
            if master.startswith("RM_IHPSG13"):
                macros += width * height
            elif self.is_cell(master):
                cells += width * height
        core = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        monitor = (self.monitor[2] - self.monitor[0]) * (self.monitor[3] - self.monitor[1])
        value = 100.0 * (cells + macros) / (core - monitor)
        self.note(f"utilization {value:.1f}% (cells {cells / 1e6:.3f} mm2, macros {macros / 1e6:.3f} mm2, "
                  f"core less monitor {(core - monitor) / 1e6:.3f} mm2)")
        if abs(value - TARGET_UTILIZATION) > UTILIZATION_MARGIN:
            self.fail(f"utilization {value:.1f}% is more than {UTILIZATION_MARGIN} points from {TARGET_UTILIZATION}%")

    # Monitor keep-out
    def keepout(self):
        inside = [name for name, (master, *_rest) in self.design["components"].items()
                  if master in self.sizes and not master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad"))
                  and overlaps(self.box_of(name), self.monitor)]
        if inside:
            self.fail(f"{len(inside)} instances in the monitor square, such as {inside[0]}")
        metal = [(net, layer) for net, layer, box in self.design["special"] if overlaps(box, self.monitor)]
        if metal:
            self.fail(f"{len(metal)} supply shapes cross the monitor square, such as {metal[0][0]} on {metal[0][1]}")
        self.note(f"monitor square {self.monitor[0]:.1f} {self.monitor[1]:.1f} {self.monitor[2]:.1f} {self.monitor[3]:.1f}: "
                  f"{len(inside)} instances, {len(metal)} supply shapes")

    # Pads
    def pad_of(self, name):
        if name in self.design["components"]:
            return name
        for comp, pin in self.design["nets"].get(self.port_net.get(name), []):
            if pin == "pad" and self.design["components"].get(comp, ("",))[0].startswith("sg13g2_IOPad"):
                return comp
        raise Failure(f"no pad for {name}")

    def side_of(self, name):
        box = self.box_of(name)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if box[2] <= self.core[0]:
            return "west", centre[1]
        if box[0] >= self.core[2]:
            return "east", centre[1]
        if box[3] <= self.core[1]:
            return "south", centre[0]
        if box[1] >= self.core[3]:
            return "north", centre[0]
        raise Failure(f"pad {name} lies inside the core")

    def pads(self):
        placed = {}
        for side, names in SIDES.items():
            for name in names:
                pad = self.pad_of(name)
                where, along = self.side_of(pad)
                placed[name] = (where, along)
                if where != side:
                    self.fail(f"{name} is on the {where} side, not the {side}")
        counts = collections.Counter(
            self.side_of(name)[0] for name, (master, *_rest) in self.design["components"].items()
            if master.startswith("sg13g2_IOPad"))
        expected = {side: len(names) for side, names in SIDES.items()}
        self.note("pads per side: " + ", ".join(f"{side} {counts[side]}" for side in ("west", "south", "east", "north")))
        for side, count in expected.items():
            if counts[side] != count:
                self.fail(f"{counts[side]} pads on the {side} side, not {count}")

        # Order along the sides
        west = sorted((along, name) for name, (where, along) in placed.items() if where == "west")
        order = [name for along, name in west]
        if order.index("adc_clk") not in (len(order) // 2 - 1, len(order) // 2, len(order) // 2 + 1):
            self.fail("adc_clk is not in the middle of the west side")
        upper = [order.index(f"adc_data[{bit}]") for bit in range(6, 12)]
        lower = [order.index(f"adc_data[{bit}]") for bit in range(6)]
        if not (min(upper) > order.index("adc_clk") > max(lower) or max(upper) < order.index("adc_clk") < min(lower)):
            self.fail("adc_clk does not sit between adc_data[11:6] and adc_data[5:0]")
        middle = (self.core[1] + self.core[3]) / 2
        if placed["u_pad_vdd_w0"][1] > middle or placed["u_pad_vss_w0"][1] > middle:
            self.fail("the west VDD/VSS pair is not in the southern half")
        south = sorted((along, name) for name, (where, along) in placed.items() if where == "south")
        order = [name for along, name in south]
        if abs(order.index("clk_core") - (len(order) - 1) / 2) > 1:
            self.fail("clk_core is not in the middle of the south side")
        if order[-1] != "host_clk":
            self.fail("host_clk is not at the east end of the south side")

        # Nothing of ours beside the monitor square but the east IO supply pair
        for name, (master, *_rest) in self.design["components"].items():
            if not master.startswith("sg13g2_IOPad"):
                continue
            where, along = self.side_of(name)
            beside = (where == "east" and along > self.monitor[1]) or (where == "north" and along > self.monitor[0])
            if beside and name not in MONITOR_STRETCH_ALLOWED:
                self.fail(f"{name} faces the monitor square on the {where} side")

    # Memories
    def memories(self):
        found = {}
        for name, (master, status, x, y, orient) in self.design["components"].items():
            if not master.startswith("RM_IHPSG13"):
                continue
            role = re.search(r"u_(hist0|hist1|coef|state|proj0|proj1|surv0|surv1)(\.|$)", name)
            if not role:
                self.fail(f"macro {name} has no place in the floorplan")
                continue
            found[role.group(1)] = name
            actual = DEF_ORIENTATION[orient]
            if actual != ORIENTATION[role.group(1)]:
                self.fail(f"{role.group(1)} is {actual}, not {ORIENTATION[role.group(1)]}")
            box = self.box_of(name)
            if not (self.core[0] <= box[0] and box[2] <= self.core[2] and self.core[1] <= box[1] and box[3] <= self.core[3]):
                self.fail(f"{role.group(1)} lies outside the core")
        missing = sorted(set(ORIENTATION) - set(found))
        if missing:
            raise Failure("no macro for " + ", ".join(missing))
        boxes = {role: self.box_of(name) for role, name in found.items()}
        for first in boxes:
            for second in boxes:
                if first < second and overlaps(boxes[first], boxes[second]):
                    self.fail(f"{first} and {second} overlap")
        column = sorted(COLUMN, key=lambda role: boxes[role][1])
        if column != COLUMN:
            self.fail("west column order from the south is " + ", ".join(column))
        for role in COLUMN:
            if abs(boxes[role][0] - self.core[0] - COLUMN_INSET) > 1.0:
                self.fail(f"{role} is {boxes[role][0] - self.core[0]:.1f} um in from the west core edge, not {COLUMN_INSET}")
        if abs(boxes["hist0"][1] - self.core[1]) > 1.0 or abs(boxes["proj0"][3] - self.core[3]) > 1.0:
            self.fail("the column does not run from the south to the north core edge")
        for lower, upper in (("hist1", "coef"), ("state", "proj1")):
            gap = boxes[upper][1] - boxes[lower][3]
            self.note(f"{lower} and {upper} back to back, {gap:.2f} um apart")
            if gap < 2.0 or gap > 10.0:
                self.fail(f"{lower} and {upper} are {gap:.2f} um apart")
        if not boxes["surv1"][3] < boxes["surv0"][1]:
            self.fail("surv1 is not below surv0")
        if overlaps(boxes["surv0"], self.monitor):
            self.fail("surv0 reaches into the monitor square")
        for role in ("surv0", "surv1"):
            if boxes[role][0] < boxes["hist0"][2]:
                self.fail(f"{role} is not east of the column")
        self.boxes = boxes

    # Routing layers and supply layers
    def layers(self):
        low = self.settings.get("MIN_ROUTING_LAYER")
        high = self.settings.get("MAX_ROUTING_LAYER")
        self.note(f"signal routing {low} to {high}")
        if (low, high) != SIGNAL_LAYERS:
            self.fail(f"signal routing runs from {low} to {high}, not {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
        by_layer = collections.Counter(layer for net, layer, box in self.design["special"])
        for layer in ("TopMetal1", "TopMetal2", "Metal1", "Metal5"):
            if by_layer[layer] == 0:
                self.fail(f"the power grid has no shapes on {layer}")
        wide = [(net, layer) for net, layer, box in self.design["special"]
                if layer in ("Metal2", "Metal3", "Metal4") and min(box[2] - box[0], box[3] - box[1]) > 1.0]
        if wide:
            self.fail(f"{len(wide)} supply wires on {wide[0][1]}, where only vias belong")
        pads = [name for name, (master, *_rest) in self.design["components"].items()
                if master in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss")]
        self.note(f"{len(pads)} core supply pads")
        if len(pads) != 10:
            self.fail(f"{len(pads)} core supply pads, not 10")

    # Placement density per band
    def bands(self):
        boxes = self.boxes
        west = self.core[0]
        east = self.core[2]
        column_east = boxes["hist0"][2]
        regions = {
            "MAC band": (west, boxes["hist0"][3], column_east, boxes["hist1"][1]),
            "FFT band": (west, boxes["coef"][3], column_east, boxes["state"][1]),
            "timing band": (west, boxes["proj1"][3], column_east, boxes["proj0"][1]),
            "channel (south-east)": (column_east, self.core[1], east, boxes["surv1"][1]),
            "decoder band": (column_east, boxes["surv1"][3], east, boxes["surv0"][1]),
            "north-east": (column_east, boxes["surv0"][3], self.monitor[0], self.core[3]),
        }
        area = collections.Counter()
        for name, (master, *_rest) in self.design["components"].items():
            if not self.is_cell(master) or master not in self.sizes:
                continue
            box = self.box_of(name)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            for band, region in regions.items():
                if region[0] <= centre[0] < region[2] and region[1] <= centre[1] < region[3]:
                    area[band] += (box[2] - box[0]) * (box[3] - box[1])
                    break
        for band, region in regions.items():
            size = (region[2] - region[0]) * (region[3] - region[1])
            for other in boxes.values():
                x0, y0 = max(region[0], other[0]), max(region[1], other[1])
                x1, y1 = min(region[2], other[2]), min(region[3], other[3])
                if x1 > x0 and y1 > y0:
                    size -= (x1 - x0) * (y1 - y0)
            density = area[band] / size if size > 0 else 0.0
            self.note(f"{band}: {region[3] - region[1]:.0f} um high, cell density {100 * density:.0f}%")
            if density > BAND_DENSITY_LIMIT:
                self.fail(f"{band} is {100 * density:.0f}% full, over {100 * BAND_DENSITY_LIMIT:.0f}%")

    # Scan chains
    def trace_clock(self, comp):
        net = self.net_of.get((comp, "CLK"))
        inverted = False
        for _step in range(64):
            if net is None:
                return None
            for side_comp, pin in self.design["nets"].get(net, []):
                if pin == "p2c" and self.design["components"][side_comp][0] == "sg13g2_IOPadIn":
                    return (side_comp.replace("u_pad_", ""), "fall" if inverted else "rise")
            driver = self.drivers.get(net)
            if not driver:
                return None
            master = self.design["components"][driver[0]][0]
            if master.startswith("sg13g2_inv"):
                inverted = not inverted
                net = self.net_of.get((driver[0], "A"))
            elif master.startswith(("sg13g2_buf", "sg13g2_clkbuf")):
                net = self.net_of.get((driver[0], "A"))
            elif "lgcp" in master:
                net = self.net_of.get((driver[0], "CLK"))
            else:
                return None
        return None

    # Nets seen through the buffers and inverter pairs that repair puts on them
    def forward_loads(self, net):
        loads = []
        pending = [(net, False)]
        visited = set()
        while pending:
            current, inverted = pending.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            for comp, pin in self.design["nets"].get(current, []):
                if comp == "PIN":
                    continue
                master = self.design["components"][comp][0]
                if master.startswith("sg13g2_buf") and pin == "A":
                    pending.append((self.net_of.get((comp, "X")), inverted))
                elif master.startswith("sg13g2_inv") and pin == "A":
                    pending.append((self.net_of.get((comp, "Y")), not inverted))
                elif self.pin_directions.get(master, {}).get(pin) != "OUTPUT" and not inverted:
                    loads.append((comp, pin))
        return loads

    def source_of(self, net):
        for _step in range(32):
            driver = self.drivers.get(net)
            if not driver:
                for comp, pin in self.design["nets"].get(net, []):
                    if pin == "p2c":
                        return (comp, pin)
                return None
            master = self.design["components"][driver[0]][0]
            if master.startswith("sg13g2_inv"):
                inverter = self.drivers.get(self.net_of.get((driver[0], "A")))
                if not inverter or not self.design["components"][inverter[0]][0].startswith("sg13g2_inv"):
                    return driver
                net = self.net_of.get((inverter[0], "A"))
                continue
            if not master.startswith("sg13g2_buf"):
                return driver
            net = self.net_of.get((driver[0], "A"))
        return None

    def chains(self):
        flops = {name for name, (master, *_rest) in self.design["components"].items() if master.startswith("sg13g2_sdf")}
        plain = [name for name, (master, *_rest) in self.design["components"].items()
                 if re.match(r"sg13g2_dfrbp", master)]
        if plain:
            self.fail(f"{len(plain)} flops have no scan input, such as {plain[0]}")
        lengths = []
        seen = set()
        test_mode = (self.pad_of("test_mode"), "p2c")
        for index in range(CHAIN_COUNT):
            net = self.net_of.get((self.pad_of(f"scan_in[{index}]"), "p2c"))
            chain = []
            domains = []
            last = None
            while True:
                loads = [(comp, pin) for comp, pin in self.forward_loads(net)
                         if pin == "SCD" or (pin == "D" and self.design["components"][comp][0].startswith("sg13g2_dll"))]
                if len(loads) != 1:
                    if len(loads) > 1:
                        self.fail(f"chain {index} forks after {last}")
                    break
                comp, pin = loads[0]
                if comp in seen:
                    raise Failure(f"chain {index} runs into {comp} twice")
                seen.add(comp)
                if self.design["components"][comp][0].startswith("sg13g2_dll"):
                    domains.append(("lockup", comp))
                else:
                    chain.append(comp)
                    domains.append((self.trace_clock(comp), comp))
                last = comp
                net = self.net_of.get((comp, "Q"))

            # Tail through the gate that holds scan_out low outside test mode
            gate = self.source_of(self.net_of.get((self.pad_of(f"scan_out[{index}]"), "c2p")))
            sources = {self.source_of(self.net_of.get((gate[0], pin))) for pin in ("A", "B")} if gate else set()
            if last is None or (last, "Q") not in sources:
                self.fail(f"chain {index} does not end on scan_out[{index}] through its gate")
            if test_mode not in sources:
                self.fail(f"scan_out[{index}] is not gated by test_mode")
            tail = chain[-1] if chain else ""
            if re.search(r"(sync|_to_\w+)\.stage1", tail):
                self.fail(f"chain {index} ends on the synchronizer stage {tail}")

            # Clock changes only through a lockup latch, falling ADC flops ahead of rising ones
            previous = None
            latch = False
            for domain, comp in domains:
                if domain == "lockup":
                    latch = True
                    continue
                if domain is None:
                    self.fail(f"the clock of {comp} reaches no clock pad")
                    continue
                if previous and previous[0] != domain[0] and not latch:
                    self.fail(f"chain {index} passes from {previous[0]} to {domain[0]} at {comp} without a lockup latch")
                if previous and previous[0] == domain[0] and previous[1] == "rise" and domain[1] == "fall":
                    self.fail(f"chain {index} has a falling-edge flop {comp} behind rising ones of {domain[0]}")
                previous = domain
                latch = False
            segments = []
            for domain, comp in domains:
                if domain != "lockup" and domain is not None and (not segments or segments[-1] != domain):
                    segments.append(domain)
            self.note(f"chain {index}: {len(chain)} flops, " + " > ".join(f"{clock} {edge}" for clock, edge in segments))
            lengths.append(len(chain))
        if seen & flops != flops:
            self.fail(f"{len(flops - seen)} scan flops are on no chain")
        if max(lengths) - min(lengths) > max(2, max(lengths) // 100):
            self.fail("the chains are not balanced")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(kit, name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    lefs += [os.path.join(sram, f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in ("64x64", "256x64", "256x32")]
    for path in [arguments.def_file, arguments.config] + lefs:
        if not os.path.isfile(path):
            print(f"check_floorplan: missing input {path}")
            return 2
    try:
        settings = read_config(arguments.config)
        for key in ("CORE_AREA", "DIE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
            if key not in settings:
                raise Failure(f"{arguments.config} sets no {key}")
        sizes, pins = read_lef_sizes(lefs)
        design = read_def(arguments.def_file)
        checker = Checker(design, settings, sizes, pins)
        for step in (checker.outline, checker.utilization, checker.keepout, checker.pads, checker.memories,
                     checker.layers, checker.bands, checker.chains):
            step()
    except (Failure, KeyError, ValueError, ZeroDivisionError) as error:
        print(f"check_floorplan: cannot check: {error!r}")
        return 2
    text = "\n".join(checker.lines) + "\n"
    text += f"{len(checker.failures)} failed\n" if checker.failures else "floorplan and scan targets met\n"
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    print(text, end="")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
