#!/usr/bin/env python3
"""Worst timing paths of a sign-off run, as short excerpts for the hand-off.

Reads the setup and hold reports that a sign-off run writes for each mode and corner
(timing/MODE/CORNER/setup.rpt and hold.rpt under the run's folder), takes the path with
the least slack from each report asked for, and writes it as an reStructuredText page:
the start and end points, the path group, the launch and capture clock arrivals, the
data path cell by cell, and the required time and slack. The clock tree's own stages
are left out; their total stands in the clock arrival at the register.

Every report asked for must exist and every path in it must parse, or the script
fails: a missing or unparsed report is never taken as a path with no slack.

    worst_paths.py --signoff DIR --run NAME --commit HASH --out FILE
"""

import argparse
import os
import re
import sys

# Reports to read: (mode, corner, kind). Each gives a row of the summary table.
MODES = ["func", "shift", "bist"]
TABLE = [(mode, "slow_1p08V_125C", "setup") for mode in MODES] + [(mode, "fast_1p32V_m40C", "hold") for mode in MODES]
TITLES = {"setup": "Setup, {mode} mode, slow corner", "hold": "Hold, {mode} mode, fast corner"}

ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
CLOCK_EDGE = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+clock (\S+) \((rise|fall) edge\)\s*$")
SLACK = re.compile(r"^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)\s*$")
SUMMARY = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+(?:[v^]\s+)?(clock uncertainty|clock reconvergence pessimism|"
                     r"library (?:setup|hold|recovery|removal) time|output external delay|input external delay|"
                     r"clock source latency|clock network delay \((?:propagated|ideal)\)|max_delay|min_delay|"
                     r"time borrowed from endpoint)\s*$")
REQUIRED = re.compile(r"^\s*([-\d.]+)\s+data required time\s*$")
ARRIVAL = re.compile(r"^\s*([-\d.]+)\s+data arrival time\s*$")
PIN_ONLY = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
BORROW = re.compile(r"^([A-Za-z_][\w ]*?)\s{2,}([-\d.]+)\s*$")
PORT = re.compile(r"^\s*(?:(\d+)\s+)?(?:([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((in|out)\)\s*$")


class Failure(Exception):
    pass


def split_paths(text, name):
    """Cuts a report into paths, each starting at a Startpoint line."""
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    paths = [block for block in blocks if block.startswith("Startpoint: ")]
    leftover = "".join(block for block in blocks if not block.startswith("Startpoint: ")).strip()
    if leftover:
        raise Failure(f"{name}: text before the first path: {leftover.splitlines()[0][:80]}")
    if not paths:
        raise Failure(f"{name}: no path")
    return paths


def parse_path(block, name):
    """Reads one path: its header, the launch half and the capture half."""
    lines = block.splitlines()
    header = {}
    index = 0
    while index < len(lines) and not lines[index].startswith("Fanout"):
        line = lines[index]
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if line.startswith(key + ":"):
                header[key] = line.split(":", 1)[1].strip()
                header[key + " note"] = ""
        if line.startswith(" ") and line.strip().startswith("(") and header:
            last = [key for key in ("Startpoint", "Endpoint") if key in header][-1]
            header[last + " note"] = line.strip()
        index += 1
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in header:
            raise Failure(f"{name}: a path has no {key} line")
    halves = [[], []]
    half = 0
    clocks = []
    summary = []
    required = arrival = slack = None
    borrowing = None
    for line in lines[index:]:
        if not line.strip() or line.startswith("Fanout") or set(line.strip()) == {"-"}:
            continue
        if slack is not None:
            # A latch's time borrowing block follows the slack line
            if line.strip() == "Time Borrowing Information":
                borrowing = {}
                continue
            match = BORROW.match(line)
            if borrowing is not None and match:
                borrowing[match.group(1)] = float(match.group(2))
                continue
            raise Failure(f"{name}: unparsed line after the slack: {line.strip()[:100]}")
        match = CLOCK_EDGE.match(line)
        if match:
            clocks.append((half, match.group(3), match.group(4), float(match.group(2))))
            continue
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
            continue
        match = REQUIRED.match(line)
        if match:
            # The required and arrival times are repeated under the path: the first stands
            if required is None:
                required = float(match.group(1))
            continue
        match = ARRIVAL.match(line)
        if match:
            if arrival is None:
                arrival = float(match.group(1))
            half = 1
            continue
        match = SUMMARY.match(line)
        if match:
            if half == 1:
                summary.append((match.group(3), float(match.group(2)), float(match.group(1))))
            continue
        match = PORT.match(line) or ROW.match(line)
        if match:
            halves[half].append((float(match.group(5)), float(match.group(4)), match.group(6), match.group(7), match.group(8)))
            continue
        match = PIN_ONLY.match(line)
        if match:
            halves[half].append((float(match.group(3)), float(match.group(2)), match.group(4), match.group(5), match.group(6)))
            continue
        raise Failure(f"{name}: unparsed line: {line.strip()[:100]}")
    if slack is None or required is None or arrival is None:
        raise Failure(f"{name}: a path lacks its slack, required or arrival time")
    if [half for half, *_rest in clocks] not in ([0, 1], [1], [0], []):
        raise Failure(f"{name}: a path has clock edges out of order")
    launch = [clock[1:] for clock in clocks if clock[0] == 0]
    capture = [clock[1:] for clock in clocks if clock[0] == 1]
    clocks = [launch[0] if launch else None, capture[0] if capture else None]
    return {"header": header, "launch": halves[0], "capture": halves[1], "clocks": clocks,
            "summary": summary, "required": required, "arrival": arrival, "slack": slack,
            "borrowing": borrowing}


def is_clock_cell(row):
    """A stage of the clock tree or the clock pad, up to the register's clock pin."""
    _time, _delay, _edge, pin, cell = row
    return pin.startswith("clkbuf_") or pin.startswith("clkload") or "clock_gate" in pin or cell in ("in", "sg13g2_IOPadIn") \
        and ("clk" in pin)


def data_rows(launch):
    """The data path: from the launching register's clock pin (or the input port) on."""
    start = 0
    for position, row in enumerate(launch):
        pin = row[3]
        if pin.endswith("/CLK") or pin.endswith("/A_CLK") or pin.endswith("/GATE"):
            start = position
    return launch[start:]


def capture_arrival(capture):
    """The capture clock's arrival at the end register, if the end is a register."""
    if not capture:
        return None
    return capture[-1]


def render(title, mode, corner, kind, path):
    header = path["header"]
    launch_clock = path["clocks"][0]
    capture_clock = path["clocks"][1]
    rows = data_rows(path["launch"])
    lines = [title, "~" * len(title), ""]
    lines.append(f"From ``timing/{mode}/{corner}/{kind}.rpt``.")
    lines.append("")
    lines.append("::")
    lines.append("")
    lines.append(f"    Startpoint: {header['Startpoint']} {header['Startpoint note']}".rstrip())
    lines.append(f"    Endpoint:   {header['Endpoint']} {header['Endpoint note']}".rstrip())
    lines.append(f"    Path group: {header['Path Group']}, {header['Path Type']}")
    if launch_clock is not None:
        lines.append(f"    Launch: clock {launch_clock[0]} ({launch_clock[1]} edge) at {launch_clock[2]:.3f} ns")
    else:
        lines.append("    Launch: no clock edge (a path delay from the start's clock pin)")
    lines.append("")
    lines.append(f"    {'Time':>8} {'Delay':>8}    Pin (cell)")
    for time, delay, edge, pin, cell in rows:
        lines.append(f"    {time:8.3f} {delay:8.3f} {edge}  {pin} ({cell})")
    lines.append(f"    {path['arrival']:8.3f}          data arrival time")
    lines.append("")
    end = capture_arrival(path["capture"])
    if capture_clock is not None:
        lines.append(f"    Capture: clock {capture_clock[0]} ({capture_clock[1]} edge) at {capture_clock[2]:.3f} ns")
    else:
        lines.append("    Capture: no clock edge")
    early = [item for item in path["summary"] if item[0].startswith(("clock source latency", "clock network delay"))]
    late = [item for item in path["summary"] if item not in early]
    for label, time, delay in early:
        lines.append(f"    {time:8.3f} {delay:8.3f}    {label}")
    if end is not None:
        lines.append(f"    {end[0]:8.3f} {end[1]:8.3f} {end[2]}  {end[3]} ({end[4]})")
    for label, time, delay in late:
        lines.append(f"    {time:8.3f} {delay:8.3f}    {label}")
    lines.append(f"    {path['required']:8.3f}          data required time")
    lines.append(f"    {path['slack']:8.3f}          slack ({'MET' if path['slack'] >= 0 else 'VIOLATED'})")
    if path["borrowing"] is not None:
        for label, value in path["borrowing"].items():
            lines.append(f"    {value:8.3f}          {label} (latch)")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--run", required=True, help="the run's name in runs/runs.csv")
    parser.add_argument("--commit", required=True, help="the commit whose layout the run read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    page = ["Worst timing paths", "==================", "",
            f"Generated by ``scripts/worst_paths.py`` from the timing reports of sign-off run {args.run}",
            f"(commit {args.commit}); do not edit. For each report it gives the path with the least",
            "slack. Times are in ns; the clock tree's stages are left out, and the clock's arrival",
            "at the launching register's clock pin stands for them.", ""]
    worst = {}
    try:
        for mode, corner, kind in TABLE:
            name = os.path.join("timing", mode, corner, f"{kind}.rpt")
            report = os.path.join(args.signoff, name)
            if not os.path.isfile(report):
                raise Failure(f"{name}: missing")
            with open(report) as handle:
                text = handle.read()
            paths = [parse_path(block, name) for block in split_paths(text, name)]
            worst[(mode, corner, kind)] = min(paths, key=lambda path: path["slack"])
    except Failure as failure:
        print(f"worst_paths: FAIL {failure}", file=sys.stderr)
        return 1
    page += [".. list-table:: Least slack in each mode", "   :header-rows: 1", "",
             "   * - Mode and corner", "     - Check", "     - Slack (ns)", "     - Start", "     - End"]
    for (mode, corner, kind), path in worst.items():
        print(f"{mode} {corner} {kind}: {path['slack']:+.3f} ns, {path['header']['Startpoint']} to {path['header']['Endpoint']}")
        page += [f"   * - {mode}, {corner}", f"     - {kind}", f"     - {path['slack']:+.3f}",
                 f"     - ``{path['header']['Startpoint']}``", f"     - ``{path['header']['Endpoint']}``"]
    page.append("")
    # Excerpts: the setup path of each mode at the slow corner, and the hold path with the
    # least slack over the modes at the fast corner
    for mode in MODES:
        key = (mode, "slow_1p08V_125C", "setup")
        page += render(TITLES["setup"].format(mode=mode), *key, worst[key])
    hold = min((key for key in worst if key[2] == "hold"), key=lambda key: (worst[key]["slack"], MODES.index(key[0])))
    page += render(TITLES["hold"].format(mode=hold[0]), *hold, worst[hold])
    with open(args.out, "w") as handle:
        handle.write("\n".join(page))
    return 0


if __name__ == "__main__":
    sys.exit(main())
