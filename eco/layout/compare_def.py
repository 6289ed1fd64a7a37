#!/usr/bin/env python3
"""Compares the final DEF of an ECO with its start and counts what changed."""

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")
FILLER = re.compile(r"sg13g2_fill_\d+$")


def statements(path, section):
    """Yields the statements of one section of a DEF, each joined into one string."""
    inside = False
    parts = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " ") and stripped.endswith(";"):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            parts.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(parts)
                parts = []
    if inside:
        raise SystemExit(f"{path}: {section} has no end")
    raise SystemExit(f"{path}: no {section} section")


def components(path):
    cells = {}
    for text in statements(path, "COMPONENTS"):
        match = COMPONENT.match(text)
        if not match:
            raise SystemExit(f"{path}: cannot read component {text[:80]}")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        cells[name] = (master, place.groups() if place else None)
    return cells


def nets(path):
    """Each net's pins and a digest of its wiring."""
    result = {}
    for text in statements(path, "NETS"):
        head, _, wiring = text.partition("+ ROUTED")
        name = head.split()[1]
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        result[name] = (pins, hashlib.sha1(wiring.encode()).hexdigest())
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--report", help="file for the report as well as standard output")
    parser.add_argument("--keep-placement", action="store_true",
                        help="fail if a start cell other than a filler moved or went")
    arguments = parser.parse_args()

    start_cells = components(arguments.start)
    final_cells = components(arguments.final)
    start_nets = nets(arguments.start)
    final_nets = nets(arguments.final)

    def is_filler(name, cells):
        return bool(FILLER.match(cells[name][0]))

    added = sorted(name for name in final_cells if name not in start_cells)
    removed = sorted(name for name in start_cells if name not in final_cells)
    common = [name for name in start_cells if name in final_cells]
    resized = sorted(name for name in common if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in common
                   if start_cells[name][0] == final_cells[name][0] and start_cells[name][1] != final_cells[name][1])
    nets_added = sorted(name for name in final_nets if name not in start_nets)
    nets_removed = sorted(name for name in start_nets if name not in final_nets)
    common_nets = [name for name in start_nets if name in final_nets]
    reconnected = sorted(name for name in common_nets if start_nets[name][0] != final_nets[name][0])
    rerouted = sorted(name for name in common_nets if start_nets[name][1] != final_nets[name][1])

    rows = [
        ("cells added", [n for n in added if not is_filler(n, final_cells)]),
        ("cells removed", [n for n in removed if not is_filler(n, start_cells)]),
        ("cells resized", [n for n in resized if not is_filler(n, start_cells)]),
        ("cells moved", [n for n in moved if not is_filler(n, start_cells)]),
        ("fillers added", [n for n in added if is_filler(n, final_cells)]),
        ("fillers removed", [n for n in removed if is_filler(n, start_cells)]),
        ("fillers resized", [n for n in resized if is_filler(n, start_cells)]),
        ("fillers moved", [n for n in moved if is_filler(n, start_cells)]),
        ("nets added", nets_added),
        ("nets removed", nets_removed),
        ("nets with other pins", reconnected),
        ("nets rerouted", rerouted),
    ]
    lines = [f"DEF comparison: {arguments.start} -> {arguments.final}",
             f"cells {len(start_cells)} -> {len(final_cells)}, nets {len(start_nets)} -> {len(final_nets)}", ""]
    for label, names in rows:
        lines.append(f"{label:22} {len(names):7}")
    for label, names in rows:
        if names:
            lines.append("")
            lines.append(f"{label}:")
            lines.extend(f"  {name}" for name in names[:200])
            if len(names) > 200:
                lines.append(f"  ... and {len(names) - 200} more")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)

    if arguments.keep_placement:
        broken = rows[1][1] + rows[3][1]
        if broken:
            print(f"placement: FAIL: {len(broken)} start cells moved or removed, such as {broken[0]}")
            return 1
        print("placement: PASS: no start cell other than a filler moved or went")
    return 0


if __name__ == "__main__":
    sys.exit(main())
