#!/usr/bin/env python3
"""Lowest metal fill windows of a GDS, from the kit's density deck.

The kit's density rules report an 800 um window of Metal1 to Metal5 only when its
coverage lies under the minimum (MFil.h, 25%), so a clean run says nothing of the margin.
This script runs the same deck with run-time copies of the kit's rule values in which
only that minimum is raised (to 40% by default), so that every window under it is
reported with its coverage, and lists the lowest windows of each layer.

Any marker of another rule is a density fault at the kit's own limits and fails the
script, as does a missing or unreadable report or a window without its coverage.

    fill_windows.py --gds GDS --top TOP --out DIR [--threshold 40]
    fill_windows.py --lyrdb REPORT [--threshold 40]       (reads an existing report)
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

RULES = ("tech/drc/rule_decks/sg13g2_tech_default.json", "python/sg13g2_pycell_lib/sg13g2_tech_mod.json")
DECK = "tech/drc/rule_decks/density.drc"
WINDOW_RULE = re.compile(r"^M([1-5])Fil\.h$")
BOX = re.compile(r"window_bbox_um\s*:\s*\(([-\d.]+),([-\d.]+)\)\s*-\s*\(([-\d.]+),([-\d.]+)\)")
RATIO = re.compile(r"ratio_percent\s*:\s*([-\d.]+)")
SHOWN = 3


class Failure(Exception):
    pass


def rule_copies(kit, out, threshold):
    """Copies of the kit's two rule files with MFil_h set to the threshold."""
    paths = []
    for number, relative in enumerate(RULES):
        source = os.path.join(kit, relative)
        with open(source) as handle:
            text = handle.read()
        changed, count = re.subn(r'("MFil_h"\s*:\s*)[0-9.]+', lambda match: match.group(1) + f"{threshold / 100.0:.2f}", text)
        if count != 1:
            raise Failure(f"{source}: {count} MFil_h entries, not one")
        path = os.path.abspath(os.path.join(out, f"rules{number}.json"))
        with open(path, "w") as handle:
            handle.write(changed)
        paths.append(path)
    return paths


def run_deck(kit, gds, top, out, threshold):
    default, modified = rule_copies(kit, out, threshold)
    # The deck takes a relative report path from the input's folder, so every path is absolute
    report = os.path.abspath(os.path.join(out, "density.lyrdb"))
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", os.path.join(kit, DECK), "-rd", f"input={os.path.abspath(gds)}",
               "-rd", f"report={report}", "-rd", f"top_cell={top}", "-rd", f"topcell={top}", "-rd", "thr=1",
               "-rd", "threads=1", "-rd", "run_mode=deep", "-rd", "log=/dev/null",
               "-rd", f"drc_json={modified}", "-rd", f"drc_json_default={default}"]
    with open(os.path.join(out, "density.log"), "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        raise Failure(f"the density deck exited with {status} (see {out}/density.log)")
    return report


def read_report(path):
    """Windows of each layer and markers of other rules from a report database."""
    if not os.path.isfile(path):
        raise Failure(f"{path}: missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"{path}: unreadable ({error})")
    items = root.find("items")
    if items is None:
        raise Failure(f"{path}: no items section")
    windows = {layer: [] for layer in range(1, 6)}
    others = {}
    # A window rule's description states the minimum it was run with, so that a deck
    # that fell back to the kit's own values is seen
    minima = {}
    categories = root.find("categories")
    for category in (categories.findall("category") if categories is not None else []):
        name = (category.findtext("name") or "").strip()
        found = re.search(r"\[%\]\s*:\s*([\d.]+)", category.findtext("description") or "")
        if WINDOW_RULE.match(name) and found:
            minima[name] = float(found.group(1))
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        match = WINDOW_RULE.match(category)
        if not match:
            others[category] = others.get(category, 0) + 1
            continue
        texts = " ".join(value.text or "" for value in item.iter("value"))
        box = BOX.search(texts)
        ratio = RATIO.search(texts)
        if not box or not ratio:
            raise Failure(f"{path}: a {category} window without its box or coverage")
        windows[int(match.group(1))].append((float(ratio.group(1)), tuple(float(value) for value in box.groups())))
    return windows, others, minima


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--out")
    parser.add_argument("--lyrdb", help="read this report instead of running the deck")
    parser.add_argument("--threshold", type=float, default=40.0, help="window minimum in percent")
    args = parser.parse_args()
    try:
        if args.lyrdb:
            report = args.lyrdb
        else:
            if not (args.gds and args.top and args.out):
                raise Failure("--gds, --top and --out are needed unless --lyrdb is given")
            kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout")
            os.makedirs(args.out, exist_ok=True)
            report = run_deck(kit, args.gds, args.top, args.out, args.threshold)
        windows, others, minima = read_report(report)
        wrong = {name: value for name, value in minima.items() if abs(value - args.threshold) > 0.01}
        if wrong:
            raise Failure(f"window rules ran with minima other than {args.threshold:.0f}%: {wrong}")
    except Failure as failure:
        print(f"fill_windows: FAIL {failure}", file=sys.stderr)
        return 1
    lines = [f"800 um windows of Metal1 to Metal5 under {args.threshold:.0f}% (report {report})"]
    for layer, found in windows.items():
        found.sort()
        if not found:
            lines.append(f"Metal{layer}: no window under {args.threshold:.0f}%")
            continue
        lowest = ", ".join(f"{ratio:.2f}% at ({box[0]:.0f}, {box[1]:.0f})" for ratio, box in found[:SHOWN])
        lines.append(f"Metal{layer}: {len(found)} windows under {args.threshold:.0f}%; lowest {lowest}")
    failed = False
    for category, count in sorted(others.items()):
        lines.append(f"FAIL {category}: {count} markers of a rule at the kit's own limit")
        failed = True
    below = [(ratio, layer) for layer, found in windows.items() for ratio, _box in found if ratio < 25.0]
    if below:
        lines.append(f"FAIL {len(below)} windows under the kit's minimum of 25%")
        failed = True
    print("\n".join(lines))
    if args.out:
        with open(os.path.join(args.out, "fill_windows.rpt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
