#!/usr/bin/env python3
"""Traces the scan chains of a flat gate netlist from each scan_in pad to its scan_out pad."""

import argparse
import os
import re
import sys

CHAIN_COUNT = 3

# Cells that pass a scan bit along between two links
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*|clkbuf)_\d+$")
INVERTER = re.compile(r"sg13g2_(inv|clkinv)_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LATCH = re.compile(r"sg13g2_dl[lh]\w*$")
TAIL_GATE = re.compile(r"sg13g2_and2_\d+$")
FLOP_OUTPUTS = {"Q": False, "Q_N": True}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}:;,.=\#])
  | (?P<other>.)
""", re.S | re.X)


class Failure(Exception):
    pass


def tokens(text, source):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise Failure(f"{source}:{line}: cannot read {value!r}")
        if kind != "space":
            yield kind, value, line
        line += value.count("\n")


class Reader:
    def __init__(self, text, source):
        self.items = list(tokens(text, source))
        self.position = 0
        self.source = source

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.items[index] if index < len(self.items) else (None, None, None)

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind is None:
            raise Failure(f"{self.source}: ends inside a statement")
        if expected is not None and value != expected:
            raise Failure(f"{self.source}:{line}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def fail(self, message):
        line = self.peek()[2]
        if line is None:
            raise Failure(f"{self.source}: ends inside a statement")
        raise Failure(f"{self.source}:{line}: {message}")

    def skip_statement(self):
        while self.take() != ";":
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return


def identifier(value):
    return value[1:] if value.startswith("\\") else value


def read_models(paths):
    """Port directions of every module in the cell models, by name."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"`\w+[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
            ports = {}
            body = (match.group(2) or "") + ";" + match.group(3)
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[[^\]]*\])?\s*([^;()]*?)(?=[;)]|\b(?:input|output|inout)\b)", body):
                for name in declaration.group(3).split(","):
                    name = name.strip()
                    if re.fullmatch(r"\w+", name):
                        ports[name] = declaration.group(1)
            directions[match.group(1)] = ports
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.widths = {}
        self.ports = {}
        self.top = None
        self.ended = False
        with open(path, errors="strict") as handle:
            text = handle.read()
        reader = Reader(text, path)
        while reader.peek()[0] is not None:
            self.statement(reader, directions)
        if self.top is None or not self.ended:
            raise Failure(f"{path}: no complete module")

    def bits(self, name):
        high, low = self.widths.get(name, (None, None))
        if high is None:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, reader):
        kind, value, _line = reader.peek()
        if value == "{":
            reader.take()
            nets = []
            while True:
                nets += self.expression(reader)
                if reader.take() == "}":
                    return nets
        if kind == "number":
            reader.take()
            match = re.fullmatch(r"(\d*)'[sS]?[bB]([01xXzZ_]+)", value)
            if not match:
                reader.fail(f"constant {value} is not binary")
            digits = match.group(2).replace("_", "")
            width = int(match.group(1) or len(digits))
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit.lower()}" for digit in digits]
        if kind not in ("name", "escaped"):
            reader.fail(f"cannot read the connection {value!r}")
        name = identifier(reader.take())
        if reader.peek()[1] == "[":
            reader.take()
            high = int(reader.take())
            low = high
            if reader.peek()[1] == ":":
                reader.take()
                low = int(reader.take())
            reader.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return self.bits(name)

    def declare(self, reader, kind):
        high = low = None
        if reader.peek()[1] == "[":
            reader.take()
            high = int(reader.take())
            reader.take(":")
            low = int(reader.take())
            reader.take("]")
        while True:
            name = identifier(reader.take())
            self.widths[name] = (high, low)
            if kind != "wire":
                self.ports[name] = kind
            if reader.take() == ";":
                return

    def connect(self, instance, pin, net, direction):
        if net.startswith("1'b"):
            return
        if direction == "output":
            if net in self.drivers:
                raise Failure(f"net {net} has two drivers, {self.drivers[net][0]} and {instance}")
            self.drivers[net] = (instance, pin)
        else:
            self.loads.setdefault(net, []).append((instance, pin))

    def statement(self, reader, directions):
        kind, value, line = reader.peek()
        if value == "module":
            if self.top is not None:
                reader.fail("a second module: the netlist must be flat")
            reader.take()
            self.top = identifier(reader.take())
            reader.skip_statement()
        elif value in ("input", "output", "inout", "wire"):
            reader.take()
            self.declare(reader, value)
        elif value == "endmodule":
            reader.take()
            self.ended = True
        elif value == "assign":
            reader.take()
            targets = self.expression(reader)
            reader.take("=")
            sources = self.expression(reader)
            reader.take(";")
            if len(targets) != len(sources):
                reader.fail("an assignment of unequal widths")
            for target, source in zip(targets, sources):
                name = f"assign:{target}"
                self.instances[name] = ("assign", {"A": source, "X": target})
                self.connect(name, "A", source, "input")
                self.connect(name, "X", target, "output")
        elif kind in ("name", "escaped"):
            cell = reader.take()
            if reader.peek()[0] is None:
                reader.fail("")
            if cell not in directions:
                reader.fail(f"no model for the cell {cell}")
            if reader.peek()[1] == "#":
                reader.take()
                reader.skip_group("(", ")")
            name = identifier(reader.take())
            reader.take("(")
            pins = {}
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                nets = self.expression(reader) if reader.peek()[1] != ")" else []
                reader.take(")")
                if pin not in directions[cell]:
                    reader.fail(f"{cell} has no pin {pin}")
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    pins[bit] = net
                    self.connect(name, bit, net, directions[cell][pin])
                if reader.peek()[1] == ",":
                    reader.take()
            reader.take(")")
            reader.take(";")
            self.instances[name] = (cell, pins)
        else:
            reader.fail(f"cannot read a statement starting {value!r}")

    def cell(self, instance):
        return self.instances[instance][0]

    def pin(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def pad_net(self, port, pin):
        for instance, pad_pin in self.loads.get(port, []) + ([self.drivers[port]] if port in self.drivers else []):
            if pad_pin == "pad" and self.pin(instance, pin) is not None:
                return self.pin(instance, pin)
        raise Failure(f"no pad with {pin} on the port {port}")

    def forward(self, net):
        """Loads of a net seen through buffers and inverters, with their inversion."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                cell = self.cell(instance)
                if cell == "assign" or BUFFER.match(cell):
                    pending.append((self.pin(instance, "X"), inverted))
                elif INVERTER.match(cell):
                    pending.append((self.pin(instance, "Y"), not inverted))
                else:
                    found.append((instance, pin, inverted))
        return found

    def source(self, net):
        """Driver of a net seen back through buffers and inverters, with the inversion."""
        inverted = False
        for _step in range(256):
            if net is None or net.startswith("1'b"):
                return net, None, inverted
            if net not in self.drivers:
                return None, None, inverted
            instance, pin = self.drivers[net]
            cell = self.cell(instance)
            if cell == "assign" or BUFFER.match(cell):
                net = self.pin(instance, "A")
            elif INVERTER.match(cell):
                net = self.pin(instance, "A")
                inverted = not inverted
            else:
                return instance, pin, inverted
        raise Failure(f"a loop of buffers behind {net}")


def trace(netlist, index, scan_enable, test_mode, taken):
    scan_in = f"scan_in[{index}]"
    scan_out = f"scan_out[{index}]"
    net = netlist.pad_net(scan_in, "p2c")
    inverted = False
    links = []
    last = scan_in
    while True:
        loads = netlist.forward(net)
        steps = []
        tails = []
        for instance, pin, polarity in loads:
            cell = netlist.cell(instance)
            if SCAN_FLOP.match(cell) and pin == "SCD":
                steps.append((instance, polarity))
            elif LATCH.match(cell) and pin == "D":
                steps.append((instance, polarity))
            elif TAIL_GATE.match(cell):
                other = netlist.pin(instance, "B" if pin == "A" else "A")
                if netlist.source(other) == test_mode:
                    tails.append((instance, polarity))
        if len(steps) + len(tails) > 1:
            names = ", ".join(name for name, _polarity in steps + tails)
            raise Failure(f"chain {index} forks after {last} into {names}")
        if tails:
            gate, polarity = tails[0]
            inverted ^= polarity
            ends = [(instance, pin, extra) for instance, pin, extra in netlist.forward(netlist.pin(gate, "X"))
                    if pin == "c2p"]
            if len(ends) != 1 or netlist.pin(ends[0][0], "pad") != scan_out:
                raise Failure(f"chain {index} leaves {last} through {gate} but does not reach {scan_out}")
            inverted ^= ends[0][2]
            if not any(kind == "flop" for _name, kind, _polarity in links):
                raise Failure(f"chain {index} runs from {scan_in} to {scan_out} through no scan flop")
            return links, inverted
        if not steps:
            raise Failure(f"chain {index} stops after {last}: its output reaches no scan input and not {scan_out}")
        instance, polarity = steps[0]
        if instance in taken:
            raise Failure(f"chain {index} reaches {instance} a second time")
        taken.add(instance)
        inverted ^= polarity
        cell = netlist.cell(instance)
        if SCAN_FLOP.match(cell):
            if netlist.source(netlist.pin(instance, "SCE")) != scan_enable:
                raise Failure(f"the scan enable of {instance} does not come from scan_en")
            outputs = [(pin, flip) for pin, flip in FLOP_OUTPUTS.items() if netlist.pin(instance, pin)]
            if len(outputs) != 1:
                raise Failure(f"{instance} drives the chain from {len(outputs)} outputs")
            pin, flip = outputs[0]
            links.append((instance, "flop", inverted))
            net = netlist.pin(instance, pin)
            inverted ^= flip
        else:
            links.append((instance, "latch", inverted))
            net = netlist.pin(instance, "Q")
        last = instance


def default_models():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    models = [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
              os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v")]
    models += [os.path.join(kit, "sg13g2_sram", "verilog", f"RM_IHPSG13_1P_{size}_c2_bm_bist.v")
               for size in ("64x64", "256x64", "256x32")]
    models.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "gate", "bondpad_70x70.v"))
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--model", action="append", help="cell model file (default: the kit's cells, pads, SRAMs)")
    parser.add_argument("--arguments", help="write the chain lengths as simulator plusargs to this file")
    parser.add_argument("--report", help="write every chain in order to this file")
    options = parser.parse_args()

    for path in (options.arguments, options.report):
        if path and os.path.exists(path):
            os.remove(path)
    try:
        models = options.model or default_models()
        for path in [options.netlist] + models:
            if not os.path.isfile(path):
                raise Failure(f"missing input {path}")
        netlist = Netlist(options.netlist, read_models(models))
        scan_enable = netlist.source(netlist.pad_net("scan_en", "p2c"))
        test_mode = netlist.source(netlist.pad_net("test_mode", "p2c"))
        taken = set()
        chains = [trace(netlist, index, scan_enable, test_mode, taken) for index in range(CHAIN_COUNT)]
        flops = {name for name, (cell, _pins) in netlist.instances.items() if SCAN_FLOP.match(cell)}
        missing = sorted(flops - taken)
        if missing:
            raise Failure(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    except (Failure, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"scan_chains: FAIL: {error}")
        return 1

    lines = []
    report = []
    for index, (links, inverted) in enumerate(chains):
        length = sum(1 for _name, kind, _polarity in links if kind == "flop")
        latches = [name for name, kind, _polarity in links if kind == "latch"]
        lines.append(f"+chain{index}_length={length} +chain{index}_invert={int(inverted)}")
        print(f"scan_chains: chain {index}: {length} flops, {len(latches)} lockup latches"
              f"{' (' + ', '.join(latches) + ')' if latches else ''}, {'inverting' if inverted else 'not inverting'}")
        report.append(f"chain {index} length {length} invert {int(inverted)}")
        report += [f"  {kind} {int(polarity)} {name}" for name, kind, polarity in links]
    print(f"scan_chains: PASS: every one of {len(flops)} scan flops on {CHAIN_COUNT} chains")
    if options.arguments:
        with open(options.arguments, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if options.report:
        with open(options.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
