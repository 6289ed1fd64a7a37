#!/usr/bin/env python3
"""Puts the timing groups of each pin of a Liberty view in a fixed order.

OpenROAD's timing model writer gives the arcs of a pin that several clocks check (the
reset's recovery against clk_core, adc_clk and host_clk) in an order that changes from
one session to the next, so two builds of the same layout gave Liberty files that differ
only in that order. This script sorts the timing groups of every pin by related pin,
timing type and timing sense, keeps every other line where it was, and rewrites the file
in place. Two groups of one pin with the same key keep their order.

It reads the writer's layout of one statement or group opening or closing per line, and
fails on a line that opens and closes a group, on a line with two braces and on
unbalanced braces.

    liberty_order.py FILE
"""

import re
import sys

KEYS = ("related_pin", "timing_type", "timing_sense")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')


class Failure(Exception):
    pass


class Group:
    def __init__(self, opening):
        self.opening = opening
        self.items = []
        self.closing = None

    def name(self):
        return self.opening.strip().split("(", 1)[0].strip()

    def key(self):
        values = {}
        for item in self.items:
            if isinstance(item, str):
                match = ATTRIBUTE.match(item)
                if match and match.group(1) in KEYS:
                    values[match.group(1)] = match.group(2)
        # A clock tree path has no related pin, and a group without a timing type is a
        # combinational arc
        values.setdefault("timing_type", "combinational")
        return tuple(values.get(key, "") for key in KEYS)

    def lines(self):
        out = [self.opening]
        for item in self.items:
            out += item.lines() if isinstance(item, Group) else [item]
        out.append(self.closing)
        return out


def parse(lines):
    root = Group("")
    stack = [root]
    for number, line in enumerate(lines, 1):
        opens = line.count("{")
        closes = line.count("}")
        if opens and closes:
            raise Failure(f"line {number} opens and closes a group")
        if opens > 1 or closes > 1:
            raise Failure(f"line {number} holds more than one brace")
        if opens:
            group = Group(line)
            stack[-1].items.append(group)
            stack.append(group)
        elif closes:
            if len(stack) == 1:
                raise Failure(f"line {number} closes a group that was never opened")
            stack.pop().closing = line
        else:
            stack[-1].items.append(line)
    if len(stack) != 1:
        raise Failure(f"{len(stack) - 1} groups are not closed at the end")
    return root


def order(group):
    """Sorts the timing groups among a pin's items; returns the count of pins changed."""
    changed = 0
    for item in group.items:
        if isinstance(item, Group):
            changed += order(item)
    if group.name() == "pin":
        slots = [index for index, item in enumerate(group.items) if isinstance(item, Group) and item.name() == "timing"]
        timings = [group.items[index] for index in slots]
        ordered = sorted(timings, key=Group.key)
        if ordered != timings:
            changed += 1
        for index, timing in zip(slots, ordered):
            group.items[index] = timing
    return changed


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[-1].strip(), file=sys.stderr)
        return 2
    path = sys.argv[1]
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
        root = parse(lines)
        changed = order(root)
    except (OSError, Failure) as failure:
        print(f"liberty_order: FAIL {path}: {failure}", file=sys.stderr)
        return 1
    out = []
    for item in root.items:
        out += item.lines() if isinstance(item, Group) else [item]
    with open(path, "w") as handle:
        handle.write("\n".join(out))
    print(f"liberty_order: {path}: timing groups reordered in {changed} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
