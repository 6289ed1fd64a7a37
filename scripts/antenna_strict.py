#!/usr/bin/env python3
"""Antenna rules of the kit's deck on a GDS, crediting a diode only where it is joined.

The kit's antenna deck lets a whole net pass when a diode lies anywhere on it, even
one that only a higher metal joins, which is not yet joined while the lower layers are
etched. This check derives a stricter deck from it at run time, in which a diode
counts for a layer's ratio only where it lies on the net as built up to that layer.
The derived deck goes into the output folder; the kit's file is read and never
changed.

Exit 0 with no marker, 1 with markers, 2 when the check cannot run (a missing input,
a substitution that matches nothing, a failed run or an unreadable report).
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

KIT_DECK = "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# Each rewrite of the kit's deck: what it does, the pattern, the replacement
REWRITES = [
    ("no net counts as protected by a diode found anywhere on it",
     r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    ("the diode layer is handed to each ratio's evaluation",
     r"\{ var =>", '{ "d" => diode, var =>'),
    ("a ratio is zero only where the net being judged holds a diode",
     r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
    ("the deck's own folder is the kit's, so that it finds its layer definitions",
     r"^ *script_dir = .*$", None),
]


class Fault(Exception):
    pass


def derive_deck(kit_deck, out_deck):
    text = kit_deck.read_text()
    for what, pattern, replacement in REWRITES:
        if replacement is None:
            replacement = "script_dir = '" + str(kit_deck.parent).replace("\\", "\\\\") + "'"
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count == 0:
            raise Fault(f"{kit_deck}: no match for the rewrite where {what} ({pattern})")
        print(f"deck: {count} match(es): {what}")
    out_deck.write_text(text)


def read_report(path):
    """Marker count of each category in a KLayout report database."""
    if not path.is_file():
        raise Fault(f"{path}: missing, the deck wrote no report")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Fault(f"{path}: unreadable ({error})")
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name.strip("'")] = 0
    if not categories:
        raise Fault(f"{path}: no rule category, so the deck ran no rule")
    items = root.find("items")
    for item in (items if items is not None else []):
        name = (item.findtext("category") or "").strip("'")
        if name not in categories:
            raise Fault(f"{path}: a marker of unknown category {name!r}")
        categories[name] += 1
    return categories


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="folder for the derived deck, the report and the log")
    parser.add_argument("--deck", default=KIT_DECK, help="the kit's antenna deck")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    args = parser.parse_args()
    try:
        gds = Path(args.gds)
        if not gds.is_file():
            raise Fault(f"{gds}: missing")
        kit_deck = Path(os.path.expandvars(args.deck))
        if not kit_deck.is_file():
            raise Fault(f"{kit_deck}: missing")
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        deck = out / "antenna_strict.drc"
        report = out / "antenna_strict.lyrdb"
        log = out / "antenna_strict.log"
        report.unlink(missing_ok=True)
        derive_deck(kit_deck, deck)
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds.resolve()}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={report.resolve()}"]
        try:
            with open(log, "w") as stream:
                status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Fault(f"the deck did not finish in {args.timeout} s, see {log}")
        except FileNotFoundError:
            raise Fault("klayout is not on PATH")
        if status != 0:
            raise Fault(f"the deck exited with {status}, see {log}")
        categories = read_report(report)
    except Fault as fault:
        print(f"antenna_strict: ERROR: {fault}")
        return 2
    markers = {name: count for name, count in categories.items() if count}
    for name, count in sorted(markers.items()):
        print(f"{name} {count}")
    total = sum(markers.values())
    if total:
        print(f"antenna_strict: FAIL: {total} markers in {len(markers)} of {len(categories)} rules")
        return 1
    print(f"antenna_strict: PASS: 0 markers in {len(categories)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
