#!/usr/bin/env python3
"""Cell account of a netlist from synthesis through layout, by class and by unit."""

import argparse
import collections
import csv
import re
import sys

# Classes in table order; the last ones are physical only and stay out of the totals
CLASSES = [
    ("register", "registers"),
    ("lockup", "scan lockup latches"),
    ("clock_gate", "clock gates"),
    ("logic", "logic"),
    ("inverter", "inverters"),
    ("synth_buffer", "buffers of synthesis"),
    ("tie", "tie cells"),
    ("tree", "clock-tree buffers and inverters"),
    ("rule_buffer", "slew, load and fan-out buffers"),
    ("setup_buffer", "setup-repair buffers"),
    ("setup_logic", "setup-repair logic"),
    ("hold", "hold cells"),
    ("scan_gate", "scan chain gates"),
    ("antenna", "antenna diodes"),
    ("sram", "SRAMs"),
    ("pad", "pads"),
    ("bond_pad", "bond pads"),
    ("pad_filler", "pad fillers and corners"),
    ("filler", "fillers"),
    ("tap", "taps"),
]
PHYSICAL = {"bond_pad", "pad_filler", "filler", "tap"}
OUTSIDE_CORE = {"sram", "pad"} | PHYSICAL

# Names the layout gives the cells it adds, as found in the placed and routed netlists
FLOW_NAMES = [
    (re.compile(r"clkbuf_\w+$"), "tree", {"buffer", "inverter"}),
    (re.compile(r"hold\d+$"), "hold", {"buffer", "delay"}),
    (re.compile(r"(load_slew|max_cap|fanout)\d+$"), "rule_buffer", {"buffer", "delay"}),
    (re.compile(r"rebuffer\d+$"), "setup_buffer", {"buffer", "inverter", "delay"}),
    (re.compile(r"remap\d+$"), "setup_logic", {"logic", "inverter", "buffer"}),
    (re.compile(r"ANTENNA_\w+$"), "antenna", {"antenna"}),
    (re.compile(r"FILLER_\w+$"), "filler", {"filler"}),
    (re.compile(r"TAP_\w+$"), "tap", {"tap"}),
    (re.compile(r"IO_FILL_\w+$"), "pad_filler", {"pad_filler"}),
    (re.compile(r"IO_CORNER_\w+$"), "pad_filler", {"pad_filler"}),
    (re.compile(r"IO_BOND_\w+$"), "bond_pad", {"bond_pad"}),
    (re.compile(r"scan_lockup_\d+_\d+$"), "lockup", {"latch"}),
    (re.compile(r"scan_lockup_\d+_\d+_tie$"), "tie", {"tie"}),
    (re.compile(r"scan_out_gate_\d+$"), "scan_gate", {"logic"}),
]

# A tie cell that the layout splits off is named after its load, and an inverter that the
# clock-tree step clones after the one it copies.
TIE_COPY = re.compile(r"(.+)_\d+$")
CLONE = re.compile(r"(_\d+_)_\d+$")


def fail(message):
    sys.exit("cell_account.py: " + message)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


# Libraries
def groups(text, keyword):
    """Yields (name, body) for every group of this keyword, braces matched."""
    for match in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?([\w$\[\]]*)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            fail(f"unclosed {keyword} group {match.group(1)}")
        yield match.group(1), text[match.end():index - 1]


def liberty_kinds(paths):
    kinds = {}
    for path in paths:
        text = read_text(path)
        cells = 0
        for cell, body in groups(text, "cell"):
            cells += 1
            # The pins of a scan flop's test cell repeat its own
            plain = body
            for _, test in groups(body, "test_cell"):
                plain = plain.replace(test, "")
            pins = {}
            for pin, pin_body in groups(plain, "pin"):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin] = (direction.group(1) if direction else None, function.group(1) if function else None)
            kinds[cell] = liberty_kind(cell, plain, pins)
        if not cells:
            fail(f"{path}: no cell groups")
    return kinds


def liberty_kind(cell, body, pins):
    if re.search(r"clock_gating_integrated_cell\s*:", body):
        return "clock_gate"
    if re.search(r"\bff(_bank)?\s*\(", body):
        return "register"
    if re.search(r"\blatch(_bank)?\s*\(", body):
        return "latch"
    inputs = [name for name, (direction, _) in pins.items() if direction == "input"]
    outputs = [(name, function) for name, (direction, function) in pins.items() if direction == "output"]
    if len(outputs) == 1 and not inputs and outputs[0][1] is not None and outputs[0][1].strip() in ("0", "1"):
        return "tie"
    if len(outputs) == 1 and len(inputs) == 1 and outputs[0][1] is not None:
        function = outputs[0][1].replace(" ", "").replace("(", "").replace(")", "")
        if function == inputs[0]:
            return "delay" if "dlygate" in cell else "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
    if outputs:
        return "logic"
    return None


def lef_classes(paths):
    classes = {}
    for path in paths:
        text = read_text(path)
        found = 0
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?\s*;", match.group(2), re.M)
            if kind:
                classes[match.group(1)] = (kind.group(1), kind.group(2) or "")
                found += 1
        if not found:
            fail(f"{path}: no MACRO with a CLASS")
    return classes


def cell_kind(master, kinds, classes):
    """Kind of a master: the LEF class decides physical cells, the Liberty the rest."""
    lef_class, lef_subclass = classes.get(master, (None, None))
    if lef_class == "COVER":
        return "bond_pad"
    if lef_class == "PAD":
        return "pad_filler" if lef_subclass == "SPACER" else "pad"
    if lef_class == "BLOCK":
        return "sram"
    if lef_class == "CORE" and lef_subclass == "SPACER":
        return "filler"
    if lef_class == "CORE" and lef_subclass == "WELLTAP":
        return "tap"
    if lef_class == "CORE" and lef_subclass == "ANTENNACELL":
        return "antenna"
    if lef_class == "CORE" and lef_subclass in ("TIEHIGH", "TIELOW"):
        return "tie"
    return kinds.get(master)


# Netlists
def plain_name(name):
    """One spelling for Verilog's escaped names and DEF's backslashes."""
    if name.startswith("\\"):
        return name[1:].strip()
    return name.replace("\\", "")


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [part.strip() for part in re.findall(r"\\\S+\s|[^,\s{}]+", expression[1:-1])]
    return [expression]


def read_verilog(path):
    """Instances as {name: (master, {pin: [nets]})}; any statement not understood fails."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} complete modules, where the flat netlist has exactly one")
    body = modules[0][2]
    instances = {}
    for statement in re.finditer(r"((?:\\\S+\s|[^;\\])*);", body):
        words = statement.group(1).strip()
        if not words:
            continue
        if re.match(r"(input|output|inout|wire|assign)\b", words):
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", words, re.S)
        if not match:
            fail(f"{path}: unparsed statement '{words[:80]}'")
        master, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            pins[pin.group(1)] = split_nets(pin.group(2)) if pin.group(2).strip() else []
        instances[plain_name(name)] = (master, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_def(path):
    """Instances of the COMPONENTS section as {name: (master, {})}."""
    text = read_text(path)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    instances = {}
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            fail(f"{path}: unparsed component '{entry[:80]}'")
        instances[plain_name(match.group(1))] = (match.group(2), {})
    if len(instances) != int(section.group(1)):
        fail(f"{path}: COMPONENTS {section.group(1)} declared, {len(instances)} read")
    return instances


def read_netlist(path):
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith(".v"):
        return read_verilog(path)
    fail(f"{path}: neither .v nor .def")


# Classification
def classify(name, master, kind, synthesized, stage_instances):
    """Class of one instance; None where neither its name nor its cell tells."""
    if name in synthesized:
        return {"register": "register", "latch": "lockup", "clock_gate": "clock_gate", "logic": "logic",
                "buffer": "synth_buffer", "inverter": "inverter", "delay": "synth_buffer", "tie": "tie",
                "sram": "sram", "pad": "pad"}.get(kind)
    for pattern, cell_class, allowed in FLOW_NAMES:
        if pattern.match(name):
            return cell_class if kind in allowed else None
    if kind == "tie":
        match = TIE_COPY.match(name)
        if match and (match.group(1) in stage_instances or match.group(1) in synthesized):
            return "tie"
    if kind == "inverter":
        match = CLONE.match(name)
        if match and synthesized.get(match.group(1), ("",))[0].startswith("sg13g2_inv"):
            return "tree"
    return None


def account(stage, path, instances, synthesized, kinds, classes):
    counts = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    resized = 0
    swapped = 0
    for name, (master, _) in instances.items():
        kind = cell_kind(master, kinds, classes)
        if kind is None:
            fail(f"{path}: {name} is a {master}, which no Liberty or LEF given describes")
        cell_class = classify(name, master, kind, synthesized, instances)
        if cell_class is None:
            fail(f"{path}: cannot classify {name} ({master}, {kind})")
        counts[cell_class] += 1
        if cell_class in PHYSICAL:
            continue
        owner = name
        if cell_class == "tie" and name not in synthesized:
            match = TIE_COPY.match(name)
            owner = match.group(1) if match else name
        unit = "(unnamed)"
        parts = owner.split(".")
        if parts[0] == "u_core" and not re.match(r"_\d+_", owner):
            unit = "u_core." + parts[1] if len(parts) > 2 else "u_core"
        elif owner.startswith(("u_pad_", "IO_")):
            unit = "pad ring"
        by_unit[unit][cell_class] += 1
        if name in synthesized and synthesized[name][0] != master:
            if cell_class == "register":
                swapped += 1
            else:
                resized += 1
    removed = collections.Counter()
    for name, (master, _) in synthesized.items():
        if name not in instances:
            kind = cell_kind(master, kinds, classes)
            removed[classify(name, master, kind, synthesized, synthesized)] += 1
    return {"stage": stage, "path": path, "counts": counts, "units": by_unit,
            "resized": resized, "swapped": swapped, "removed": removed}


# Output
def core_total(counts):
    return sum(count for cell_class, count in counts.items() if cell_class not in OUTSIDE_CORE)


def rst_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return lines


def number(value):
    return f"{value:,}" if value else "0"


def write_rst(path, stages, unit_counts, command):
    labels = dict(CLASSES)
    rows = []
    for cell_class, label in CLASSES:
        if cell_class in PHYSICAL:
            continue
        rows.append([label] + [number(stage["counts"][cell_class]) for stage in stages])
    rows.append(["standard cells in the core"] + [number(core_total(stage["counts"])) for stage in stages])
    rows.append(["all instances but physical cells"]
                + [number(sum(c for k, c in stage["counts"].items() if k not in PHYSICAL)) for stage in stages])
    for cell_class in sorted(PHYSICAL, key=[k for k, _ in CLASSES].index):
        rows.append([labels[cell_class] + " (physical)"] + [number(stage["counts"][cell_class]) for stage in stages])
    rows.append(["synthesized cells no longer present"] + [number(sum(stage["removed"].values())) for stage in stages])
    rows.append(["synthesized cells resized"] + [number(stage["resized"]) for stage in stages])
    rows.append(["registers swapped for scan flops"] + [number(stage["swapped"]) for stage in stages])

    lines = [
        "..",
        f"   Generated by ``{command}`` (scripts/cell_account.py); do not edit.",
        "   Inputs: " + ", ".join(f"{stage['stage']} {stage['path']}" for stage in stages) + ".",
        "",
    ]
    lines += rst_table("Cells by class", ["Class"] + [stage["stage"] for stage in stages], rows)
    lines.append("")
    for stage in stages:
        gone = ", ".join(f"{labels[k]} {number(v)}" for k, v in stage["removed"].most_common() if k)
        if gone:
            lines.append(f"Synthesized cells gone from the {stage['stage']} netlist: {gone}.")
            lines.append("")

    final = stages[-1]
    units = sorted(set(unit_counts) | set(final["units"]), key=lambda unit: (unit.startswith(("(", "pad")), unit))
    unit_rows = []
    for unit in units:
        routed = final["units"].get(unit, collections.Counter())
        first = stages[0]["units"].get(unit, collections.Counter())
        unit_rows.append([unit, number(unit_counts.get(unit, 0)), number(first["register"]), number(routed["register"]),
                          number(routed["clock_gate"]), number(routed["tie"]), number(sum(routed.values()))])
    lines += rst_table(f"Cells by unit, from the names ({stages[0]['stage']} and {final['stage']})",
                       ["Unit", "units netlist", f"registers, {stages[0]['stage']}", f"registers, {final['stage']}",
                        f"clock gates, {final['stage']}", f"tie cells, {final['stage']}", f"all cells, {final['stage']}"],
                       unit_rows)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_csv(path, stages, unit_counts, command):
    with open(path, "w", newline="") as stream:
        stream.write(f"# generated by {command} (scripts/cell_account.py); do not edit\n")
        stream.write("# inputs: " + ", ".join(f"{stage['stage']} {stage['path']}" for stage in stages) + "\n")
        table = csv.writer(stream)
        table.writerow(["stage", "unit", "class", "cells"])
        for stage in stages:
            for unit, counts in sorted(stage["units"].items()):
                for cell_class, _ in CLASSES:
                    if counts[cell_class]:
                        table.writerow([stage["stage"], unit, cell_class, counts[cell_class]])
        for unit, count in sorted(unit_counts.items()):
            table.writerow(["units netlist", unit, "all", count])


def main():
    parser = argparse.ArgumentParser(description="Cell account from synthesis through layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=NETLIST",
                        help="the first stage is the synthesized netlist; .v or .def")
    parser.add_argument("--units", help="netlist synthesized with the modules kept, cells named by their path")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--command", default="make cell-account")
    options = parser.parse_args()

    kinds = liberty_kinds(options.liberty)
    classes = lef_classes(options.lef)

    stages = []
    synthesized = None
    for entry in options.stage:
        if "=" not in entry:
            fail(f"--stage {entry}: NAME=NETLIST expected")
        stage, path = entry.split("=", 1)
        instances = read_netlist(path)
        if synthesized is None:
            synthesized = instances
        stages.append(account(stage, path, instances, synthesized, kinds, classes))

    unit_counts = collections.Counter()
    if options.units:
        for name, (master, _) in read_netlist(options.units).items():
            kind = cell_kind(master, kinds, classes)
            if kind is None:
                fail(f"{options.units}: {name} is a {master}, which no Liberty or LEF given describes")
            if kind in ("sram", "pad"):
                continue
            parts = name.split(".")
            unit_counts["u_core." + parts[1] if parts[0] == "u_core" and len(parts) > 2 else
                        "u_core" if parts[0] == "u_core" else "(top)"] += 1

    write_rst(options.rst, stages, unit_counts, options.command)
    write_csv(options.csv, stages, unit_counts, options.command)
    for stage in stages:
        print(f"{stage['stage']:12} {core_total(stage['counts']):7d} standard cells in the core, "
              f"{stage['counts']['register']} registers, {stage['counts']['tie']} ties")


if __name__ == "__main__":
    main()
