#!/usr/bin/env python3
"""Holds the pinout CSV to the pad sides and the monitor stretch that the floorplan check enforces."""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import MONITOR_STRETCH_ALLOWED, SIDES  # noqa: E402

PAD_COUNT = 57
SUPPLY_NETS = {"VDD", "VSS", "IOVDD", "IOVSS"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.csv):
        print(f"check_pinout: missing input {arguments.csv}")
        return 2

    # The floorplan check names signal pads by port and supply pads by instance
    wanted = {}
    for side, names in SIDES.items():
        for name in names:
            wanted[name] = side

    failures = []
    seen = set()
    try:
        with open(arguments.csv, newline="") as handle:
            rows = list(csv.DictReader(handle))
        for row in rows:
            number = int(row["number"])
            side = row["side"]
            net = row["net"]
            note = row["note"]
            if net in SUPPLY_NETS:
                # Supply pads of one net on one side are interchangeable
                name = None
                if "supply" not in note:
                    failures.append(f"pad {number} on {net} is not marked as a supply pad")
                matches = [pad for pad, pad_side in wanted.items()
                           if pad_side == side and pad.startswith(f"u_pad_{net.lower()}_") and pad not in seen]
                if not matches:
                    failures.append(f"pad {number}: no {net} pad is expected on the {side} side")
                else:
                    name = sorted(matches)[0]
            else:
                name = net
                if "supply" in note:
                    failures.append(f"signal pad {number} ({net}) is marked as a supply pad")
                if name not in wanted:
                    failures.append(f"pad {number}: {net} is not in the floorplan check")
                elif wanted[name] != side:
                    failures.append(f"{net} is on the {side} side in the pinout and the {wanted[name]} side in the floorplan check")
            if name is None:
                continue
            if name in seen:
                failures.append(f"{name} appears twice")
            seen.add(name)
            if "monitor stretch" in note and name not in MONITOR_STRETCH_ALLOWED:
                failures.append(f"pad {number} ({name}) sits in the monitor stretch")
    except (KeyError, ValueError, csv.Error) as error:
        print(f"check_pinout: cannot check {arguments.csv}: {error!r}")
        return 2

    if len(rows) != PAD_COUNT:
        failures.append(f"{len(rows)} pads, not {PAD_COUNT}")
    missing = sorted(set(wanted) - seen)
    if missing:
        failures.append("not in the pinout: " + ", ".join(missing))
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print(f"check_pinout: {len(failures)} failed")
        return 1
    print(f"check_pinout: {len(rows)} pads agree with the floorplan check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
