#!/usr/bin/env python3
"""Power at the workload by group, from a sign-off run's report.json."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import current_density  # noqa: E402

GROUPS = [("clock", "clock_power_mw"), ("registers", "sequential_power_mw"), ("logic", "combinational_power_mw"),
          ("SRAMs", "macro_power_mw"), ("pads", "pad_power_mw")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="the sign-off run's report.json")
    parser.add_argument("--run", required=True, help="name of the sign-off run that wrote the report")
    parser.add_argument("--commit", required=True, help="commit that the run was made on")
    arguments = parser.parse_args()

    try:
        window = current_density.read_window(arguments.report)
        label = current_density.run_label(arguments.run, arguments.commit, window)
        figures = current_density.read_figures(arguments.report, [name for _, name in GROUPS] + ["power_mw"])
    except current_density.Fault as fault:
        print(f"power groups: FAIL: {fault}", file=sys.stderr)
        return 2

    # The groups must cover the whole, or a group has been left out or renamed.
    total = figures["power_mw"]
    added = sum(figures[name] for _, name in GROUPS)
    if abs(added - total) > 0.01:
        print(f"power groups: FAIL: the groups add up to {added:.2f} mW, the total is {total:.2f} mW", file=sys.stderr)
        return 2

    print(label[0].upper() + label[1:] + f" ({window[1] - window[0]:,.0f} ns)")
    print()
    print(f"{'group':<12} {'mW':>7} {'share':>7}")
    for group, name in GROUPS:
        note = "  estimate, from the kit's Liberty model of the macros" if group == "SRAMs" else ""
        print(f"{group:<12} {figures[name]:7.2f} {figures[name] / total:7.1%}{note}")
    print(f"{'total':<12} {total:7.2f} {1:7.1%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
