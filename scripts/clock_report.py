#!/usr/bin/env python3
"""Insertion delay and skew of each clock at the slow and fast corners of a routed layout.

Each corner is timed in an OpenROAD session of its own (scripts/clock_report.tcl),
on the DEF with the corner's Liberty and either extracted parasitics or a SPEF
given for that corner. The report lists, for every clock and corner, the sinks
and the least, mean and largest latency at them.

Exit 0 when every clock has a section at every corner with sinks that the clock
reaches, 1 when a clock has no sinks, an unreached sink or no section, and 2 when
the report cannot be made (a missing input or tool, a failed session or a line
that does not parse).
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SESSION = HERE / "clock_report.tcl"

KIT = "$FLOW_HOME/platforms/ihp-sg13g2"
IO = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib"
SRAM = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
RULES = "$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"

# Corner name as sign-off writes its parasitics, cell, pad and macro views
CORNERS = {
    "slow": ("slow_1p08V_125C", "sg13g2_stdcell_slow_1p08V_125C", "sg13g2_io_slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "sg13g2_stdcell_fast_1p32V_m40C", "sg13g2_io_fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}

CLOCK_LINE = re.compile(
    r"CLOCK (\w+) (\S+) sinks (\d+) unreached (\d+) bare (\d+) "
    r"min (-?[\d.]+) mean (-?[\d.]+) max (-?[\d.]+) skew (-?[\d.]+)$")
EMPTY_LINE = re.compile(r"CLOCK (\w+) (\S+) (missing|sinks 0 unreached \d+ bare \d+)$")
NAME_LINE = re.compile(r"(EARLIEST|LATEST|UNREACHED|BARE) (\w+) (\S+) (\S+)$")


class Fault(Exception):
    pass


def expand(path):
    text = os.path.expandvars(path)
    if "$" in text:
        raise Fault(f"{path}: an environment variable is not set")
    return text


def libraries(corner):
    _, cells, pads, macro_corner = CORNERS[corner]
    files = [f"{KIT}/lib/{cells}.lib", f"{IO}/{pads}.lib"]
    files += [f"{SRAM}/{macro}_{macro_corner}.lib" for macro in MACROS]
    files = [expand(name) for name in files]
    for name in files:
        if not os.path.isfile(name):
            raise Fault(f"{name}: missing")
    return files


def run_session(corner, args, log, extracted):
    spef = ""
    if args.parasitics:
        spef = str(Path(args.parasitics) / f"{CORNERS[corner][0]}.spef")
        if not os.path.isfile(spef):
            raise Fault(f"{spef}: missing")
    env = dict(os.environ)
    env.update({
        "PLATFORM_DIR": expand(KIT),
        "CLOCK_CORNER": corner,
        "CLOCK_LIBS": " ".join(libraries(corner)),
        "CLOCK_SPEF": spef,
        "CLOCK_RULES": expand(RULES),
        "CLOCK_EXTRACTED": str(extracted),
        "CLOCK_SDC": str(Path(args.sdc).resolve()),
        "CLOCK_NAMES": " ".join(args.clocks),
        "LAYOUT_DEF": str(Path(args.def_file).resolve()),
    })
    command = [args.openroad, "-no_init", "-threads", "1", "-exit", str(SESSION)]
    try:
        result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Fault(f"{corner}: the session took longer than {args.timeout} s")
    log.write_text(result.stdout)
    if result.returncode != 0 or f"CORNER DONE {corner}" not in result.stdout:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise Fault(f"{corner}: the session failed (exit {result.returncode}), see {log}\n{tail}")
    return result.stdout


def parse(corner, text, sections, names, misses):
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("CLOCK "):
            full = CLOCK_LINE.match(line)
            empty = EMPTY_LINE.match(line)
            if full:
                _, clock, sinks, unreached, bare, least, mean, most, skew = full.groups()
                sections[(corner, clock)] = (int(sinks), float(least), float(mean), float(most), float(skew))
                if int(unreached):
                    misses.append(f"{corner}: {clock}: {unreached} sinks that the clock does not reach")
                if int(bare):
                    misses.append(f"{corner}: {clock}: {bare} sink nets without parasitics")
            elif empty:
                clock = empty.group(2)
                if empty.group(3) == "missing":
                    misses.append(f"{corner}: {clock}: no such clock in the constraints")
                else:
                    misses.append(f"{corner}: {clock}: no sinks")
                bare = re.search(r"bare (\d+)", line)
                if bare and int(bare.group(1)):
                    misses.append(f"{corner}: {clock}: {bare.group(1)} sink nets without parasitics")
                sections[(corner, clock)] = None
            else:
                raise Fault(f"{corner}: unparsed line: {line}")
        elif line.startswith(("EARLIEST ", "LATEST ", "UNREACHED ", "BARE ")):
            match = NAME_LINE.match(line)
            if not match:
                raise Fault(f"{corner}: unparsed line: {line}")
            kind, _, clock, pin = match.groups()
            if kind in ("EARLIEST", "LATEST"):
                names[(corner, clock, kind)] = pin


def write_report(path, args, sections, names, misses):
    lines = [f"Clock latency at the sinks of {args.def_file}",
             "Latency in ns of the rising clock edge from the clock port to each register or macro clock pin,",
             "without the constraints' derates. Skew is the largest less the least latency.",
             f"Parasitics: {args.parasitics or 'extracted in each session with the kit rules'}",
             ""]
    for corner in args.corners:
        lines.append(f"Corner {corner}")
        lines.append(f"  {'clock':<10} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}")
        for clock in args.clocks:
            section = sections.get((corner, clock))
            if section is None:
                lines.append(f"  {clock:<10} {'none':>6}")
                continue
            sinks, least, mean, most, skew = section
            lines.append(f"  {clock:<10} {sinks:>6} {least:>7.3f} {mean:>7.3f} {most:>7.3f} {skew:>7.3f}")
        for clock in args.clocks:
            for kind in ("EARLIEST", "LATEST"):
                pin = names.get((corner, clock, kind))
                if pin:
                    lines.append(f"  {clock} {kind.lower()}: {pin}")
        lines.append("")
    if misses:
        lines += ["Misses"] + [f"  {miss}" for miss in misses] + [""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--sdc", required=True, help="constraints that create the clocks")
    parser.add_argument("--parasitics", help="folder with slow_1p08V_125C.spef and fast_1p32V_m40C.spef")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "adc_clk", "host_clk"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--report", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    args = parser.parse_args()

    try:
        for name in (args.def_file, args.sdc):
            if not os.path.isfile(name):
                raise Fault(f"{name}: missing")
        if shutil.which(args.openroad) is None:
            raise Fault(f"{args.openroad}: not found")
        report = Path(args.report)
        report.parent.mkdir(parents=True, exist_ok=True)
        sections, names, misses = {}, {}, []
        for corner in args.corners:
            log = report.with_name(f"{report.stem}.{corner}.log")
            extracted = report.with_name(f"{report.stem}.{corner}.spef")
            parse(corner, run_session(corner, args, log, extracted), sections, names, misses)
        for corner in args.corners:
            for clock in args.clocks:
                if (corner, clock) not in sections:
                    misses.append(f"{corner}: {clock}: no section in the session's output")
        write_report(report, args, sections, names, misses)
    except Fault as fault:
        print(f"clock_report: cannot run: {fault}")
        return 2

    print(report.read_text())
    if misses:
        print(f"clock_report: FAIL: {len(misses)} misses")
        return 1
    print(f"clock_report: PASS: {len(args.clocks)} clocks at {len(args.corners)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
