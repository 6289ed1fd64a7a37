#!/usr/bin/env python3
"""Copy of a flat netlist for the equivalence job: named ports become wires, pads become wires
through, and physical cells go."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--drop-cell", action="append", default=[])
    parser.add_argument("--drop-instance", action="append", default=[])
    parser.add_argument("--pad-wires", action="store_true")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    header = re.search(r"module\s+edgerton_rx\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("netlist_copy.py: no module edgerton_rx in " + arguments.netlist)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = set(arguments.drop_port) - set(names)
    if missing:
        sys.exit("netlist_copy.py: no port " + ", ".join(sorted(missing)))
    kept = [name for name in names if name not in arguments.drop_port]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in arguments.drop_port:
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        wire = re.compile(r"^\s*wire(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        if wire.search(text):
            text, count = declaration.subn("", text, count=1)
        else:
            text, count = declaration.subn(lambda match: match.group(1) + "wire" + (match.group(2) or "") + " " + port + ";", text, count=1)
        if count != 1:
            sys.exit("netlist_copy.py: no output declaration of " + port)

    dropped = 0
    for cell in arguments.drop_cell:
        instance = re.compile(r"^\s*" + cell + r"\s+\S+\s*\(.*?\);\s*$", re.M | re.S)
        text, count = instance.subn("", text)
        dropped += count
    for name in arguments.drop_instance:
        instance = re.compile(r"^\s*\w+\s+\\?" + name + r"\s*\(.*?\);\s*$", re.M | re.S)
        text, count = instance.subn("", text)
        if count == 0:
            sys.exit("netlist_copy.py: no instance " + name)
        dropped += count
    wired = 0
    if arguments.pad_wires:
        pad = re.compile(r"^\s*sg13g2_IOPad(In|Out\d+mA)\s+\S+\s*\((.*?)\);\s*$", re.M | re.S)

        def through(match):
            pins = dict(re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", match.group(2).strip(), re.S))
            inside = pins.get("p2c" if match.group(1) == "In" else "c2p")
            outside = pins.get("pad")
            if inside is None or outside is None:
                return match.group(0)
            if not inside.strip() or not outside.strip():
                return ""
            if match.group(1) == "In":
                return f"  assign {inside.strip()} = {outside.strip()} ;\n"
            return f"  assign {outside.strip()} = {inside.strip()} ;\n"

        text, wired = pad.subn(through, text)
    open(arguments.copy, "w").write(text)
    print(f"netlist_copy.py: {len(arguments.drop_port)} ports and {dropped} cells left out, {wired} pads wired through")


if __name__ == "__main__":
    main()
