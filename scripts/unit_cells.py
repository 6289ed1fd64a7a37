#!/usr/bin/env python3
"""Cell count of each unit in a flat netlist whose cell names start with their module's path."""

import collections
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py NETLIST")
    counts = collections.Counter()
    cell = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\\?(\S+)\s*\(")
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = cell.match(line)
            if not match:
                continue
            kind, name = match.groups()
            if kind.startswith(("sg13g2_IOPad", "RM_IHPSG13")):
                continue
            parts = name.split(".")
            if len(parts) > 2 and parts[0] == "u_core":
                counts["u_core." + parts[1]] += 1
            elif parts[0] == "u_core":
                counts["u_core"] += 1
            else:
                counts["(top)"] += 1
    if not counts:
        sys.exit("unit_cells.py: no cells in " + sys.argv[1])
    total = sum(counts.values())
    print(f"{'unit':32} {'cells':>8} {'share':>6}")
    for unit, count in counts.most_common():
        print(f"{unit:32} {count:8d} {100.0 * count / total:5.1f}%")
    print(f"{'total':32} {total:8d}")


if __name__ == "__main__":
    main()
