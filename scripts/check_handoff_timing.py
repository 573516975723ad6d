#!/usr/bin/env python3
"""Hand-off timing views against the routed top"""

import argparse
import bisect
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ARCS = (
    ("input setup", "input", 0),
    ("input hold", "input", 1),
    ("clock to output, late", "output", 0),
    ("clock to output, early", "output", 1),
    ("input to output, late", "input", 2),
    ("input to output, early", "input", 3),
)

CELL_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MACRO_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}

# A view stands for each input by one pin capacitance, the whole load of the port's net,
# where the routed level has that net's resistance and capacitance. The port's driving cell
# then sees the lumped load in the view and a shielded one in the routed level, so an input
# arc of the view can differ by up to the driving cell's delay into the view's pin
# capacitance less its delay into no load. The arcs' tables over input and clock slew add
# up to 20 ps. An arc may be optimistic by no more than the sum.
TABLE_MARGIN = 0.020


def logical_lines(text):
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]

def liberty_table(text, cell, pin, kind):
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"check_handoff: FAIL timing, no cell {cell} in the cells' Liberty")
    body = text[start:text.find("cell (", start + 10)]
    body = body[body.find(f"pin ({pin})"):]
    group = body[body.find(kind):]
    group = group[:group.find("}")]
    first = [float(value) for value in re.search(r'index_1\s*\("([^"]+)"\)', group).group(1).split(",")]
    second = [float(value) for value in re.search(r'index_2\s*\("([^"]+)"\)', group).group(1).split(",")]
    rows = [[float(value) for value in row.split(",")]
            for row in re.findall(r'"([^"]+)"', re.search(r"values\s*\((.*?)\);", group, re.S).group(1))]
    return first, second, rows


def interpolate(x, points, values):
    index = max(1, min(len(points) - 1, bisect.bisect_left(points, x)))
    x0, x1 = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (x - x0) / (x1 - x0)


def driver_delay(table, slew, load):
    first, second, rows = table
    column = [interpolate(load, second, row) for row in rows]
    return interpolate(slew, first, column)


# Optimism allowed at each input: the driving cell's delay into the view's pin capacitance
# less its delay into no load, the larger of rise and fall, plus the tables' margin
def input_tolerances(sdc, view, cell_lib):
    capacitance = {}
    pin = None
    for line in open(view):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*capacitance : ([\d.]+);", line)
        if match and pin and pin not in capacitance:
            capacitance[pin] = float(match.group(1))
    text = open(cell_lib).read()
    tables = {}
    tolerances = {}
    for line in logical_lines(open(sdc).read()):
        match = re.match(r"set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}? -input_transition_rise ([\d.]+) "
                         r"-input_transition_fall ([\d.]+) \[get_ports \{([^{}]+)\}\]", line)
        if not match:
            if line.startswith("set_driving_cell"):
                sys.exit(f"check_handoff: FAIL timing, unparsed driving cell in {sdc}: {line}")
            continue
        cell, pin_name, rise, fall, port = match.groups()
        if port not in capacitance:
            continue
        for kind in ("cell_rise", "cell_fall"):
            if (cell, kind) not in tables:
                tables[(cell, kind)] = liberty_table(text, cell, pin_name, kind)
        increments = [driver_delay(tables[(cell, kind)], float(slew), capacitance[port])
                      - driver_delay(tables[(cell, kind)], float(slew), 0.0)
                      for kind, slew in (("cell_rise", rise), ("cell_fall", fall))]
        tolerances[port] = max(increments) + TABLE_MARGIN
    return tolerances


# Constraints that both designs can read: the reference pins lie inside the block, which
# the model lacks, so every port delay counts from the clock pin's edge on both sides.
# scan_en is left free, as it was when the views were written.
def comparison_constraints(source, out):
    lines = []
    bounded = set()
    for line in logical_lines(open(source).read()):
        command = line.split()[0]
        if command == "current_design":
            continue
        if command == "set_case_analysis" and "scan_en" in line:
            continue
        if command in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            bounded.update(re.findall(r"get_ports \{([^{}]*)\}", line))
        lines.append(re.sub(r" -reference_pin \[get_pins \{[^{}]*\}\]", "", line))
    with open(out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    return bounded


def wrapper_netlist(netlist, cell, out):
    with open(netlist) as channel:
        head = channel.read(1 << 20)
    header = head[:head.find(";", head.find(f"module {cell}"))]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", head, re.M)
    if not header or not declarations:
        sys.exit(f"check_handoff: FAIL timing, no ports of {cell} in {netlist}")
    ports = [name for direction, width, name in declarations]
    lines = [f"module handoff_wrapper ({', '.join(ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {cell} u_block ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    with open(out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    return len(ports)


def session(args, name, libs, netlist, top, spef, sdc):
    script = os.path.join(args.out, f"{name}.tcl")
    result = os.path.join(args.out, f"{name}.txt")
    log = os.path.join(args.out, f"{name}.log")
    with open(script, "w") as channel:
        for lib in libs:
            channel.write(f"read_liberty {{{os.path.abspath(lib)}}}\n")
        channel.write(f"read_verilog {{{os.path.abspath(netlist)}}}\n")
        channel.write(f"link_design {top}\n")
        if spef:
            channel.write(f"read_spef {{{os.path.abspath(spef)}}}\n")
        channel.write(f"read_sdc {{{os.path.abspath(sdc)}}}\n")
        channel.write(f"set out_file {{{os.path.abspath(result)}}}\n")
        channel.write(f"source {{{os.path.join(os.path.dirname(os.path.abspath(__file__)), 'handoff_timing.tcl')}}}\n")
    if os.path.exists(result):
        os.remove(result)
    with open(log, "w") as channel:
        try:
            status = subprocess.run(args.sta.split() + [script], stdout=channel, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return name, f"timed out after {args.timeout} s", log
    text = open(log).read()
    if status != 0 or "handoff_timing: done" not in text or not os.path.isfile(result):
        return name, f"failed with exit {status}", log
    trouble = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if trouble:
        return name, trouble[0], log
    return name, None, log


def read_slacks(path):
    slacks = {}
    for line in open(path):
        words = line.split()
        if len(words) != 6:
            sys.exit(f"check_handoff: FAIL timing, unparsed line in {path}: {line.strip()}")
        slacks[words[0]] = (words[1], [None if value == "-" else float(value) for value in words[2:]])
    return slacks


def compare(args, mode, corner, bounded, tolerances):
    model = read_slacks(os.path.join(args.out, f"{mode}_{corner}.model.txt"))
    routed = read_slacks(os.path.join(args.out, f"{mode}_{corner}.routed.txt"))
    problems = []
    if set(model) != set(routed):
        problems.append(f"ports differ: {sorted(set(model) ^ set(routed))[:5]}")
    print(f"handoff_timing: {mode} at {corner}, optimism allowed {TABLE_MARGIN:.3f} ns at outputs and up to "
          f"{max(tolerances.values(), default=TABLE_MARGIN):.3f} ns at inputs")
    for arc, direction, side in ARCS:
        optimistic = pessimistic = None
        count = failed = 0
        for port in sorted(set(model) & set(routed)):
            if model[port][0] != direction or port in bounded:
                continue
            ours, theirs = model[port][1][side], routed[port][1][side]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                problems.append(f"{arc} of {port}: {'no arc in the view' if ours is None else 'not timed in the routed level'}")
                continue
            if direction == "input" and port not in tolerances:
                problems.append(f"{arc} of {port}: no driving cell in the constraints")
                continue
            count += 1
            difference = ours - theirs
            tolerance = tolerances[port] if direction == "input" else TABLE_MARGIN
            if difference > tolerance:
                failed += 1
                problems.append(f"{arc} of {port} is optimistic by {difference:+.3f} ns, tolerance {tolerance:.3f} ns")
            if optimistic is None or difference > optimistic[0]:
                optimistic = (difference, port, ours, theirs, tolerance)
            if pessimistic is None or difference < pessimistic[0]:
                pessimistic = (difference, port, ours, theirs)
        if not count:
            print(f"  {arc:24s}    0 ports")
            continue
        difference, port, ours, theirs, tolerance = optimistic
        state = f"FAIL at {failed} ports" if failed else "ok"
        print(f"  {arc:24s} {count:4d} ports, most optimistic {port}: {difference:+.3f} ns "
              f"(view {ours:.3f}, routed {theirs:.3f}, tolerance {tolerance:.3f}) {state}")
        worst = max(difference, 0.0)
        print(f"FIGURE handoff_timing_{args.cell}_{mode}_{corner}_{arc.replace(' ', '_').replace(',', '')}_optimism_ns "
              f"{worst:.3f}")
        difference, port, ours, theirs = pessimistic
        if difference < 0:
            print(f"  {'':24s}            most pessimistic {port}: {difference:+.3f} ns (view {ours:.3f}, routed {theirs:.3f})")

    # Ports under a path exception, which an arc to the clock pin cannot carry
    for port in sorted(bounded & set(model) & set(routed)):
        pairs = [f"{'max' if side == 0 else 'min'} {model[port][1][side] - routed[port][1][side]:+.3f}"
                 for side in (0, 1, 2, 3) if model[port][1][side] is not None and routed[port][1][side] is not None]
        if pairs and port in args.show_bounded:
            print(f"  bounded port {port}: view against routed {', '.join(pairs)} ns")
    worst_bounded = [abs(model[port][1][0] - routed[port][1][0]) for port in bounded & set(model) & set(routed)
                     if model[port][1][0] is not None and routed[port][1][0] is not None]
    if worst_bounded:
        print(f"  {len(worst_bounded)} ports under a path exception, up to {max(worst_bounded):.3f} ns apart, not held "
              f"to the tolerance")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--cell", default="gafftopsail")
    parser.add_argument("--block", default="fit_partition", help="hardened block inside the cell, or none")
    parser.add_argument("--kit", required=True, help="the kit's libs.ref folder, for the SRAMs' views")
    parser.add_argument("--cell-libs", required=True,
                        help="folder of the cells' Liberty that the layout and the views were timed with")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--check", action="append", default=[], metavar="MODE_CORNER",
                        help="mode and corner such as func_slow")
    parser.add_argument("--view", action="append", default=[], metavar="MODE_CORNER=LIB",
                        help="time this Liberty file in place of the hand-off's view")
    parser.add_argument("--show-bounded", nargs="*", default=["rst_fit_n", "scan_in[0]", "scan_out[0]"])
    parser.add_argument("--sta", required=True, help="command line that runs a Tcl script in the timer")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    checks = [check.split("_") for check in args.check or [f"{mode}_{corner}" for mode in ("func", "shift")
                                                           for corner in ("slow", "typ", "fast")]]
    views = dict(view.split("=", 1) for view in args.view)
    cell_lib = lambda corner: f"{args.cell_libs}/sg13g2_stdcell_{CELL_CORNERS[corner]}.lib"
    macro_libs = lambda corner: [f"{args.kit}/sg13g2_sram/lib/{macro}_{MACRO_CORNERS[corner]}.lib" for macro in args.macro]
    netlist = os.path.join(args.handoff, f"{args.cell}.v")
    block_libs = lambda corner: [] if args.block == "none" else [os.path.join(args.handoff, f"{args.block}_func_{corner}.lib")]
    inputs = [netlist]
    for mode, corner in checks:
        inputs += [cell_lib(corner), *macro_libs(corner), *block_libs(corner),
                   os.path.join(args.handoff, f"{args.cell}_{mode}.sdc"),
                   os.path.join(args.handoff, f"{args.cell}_{corner}.spef"),
                   views.get(f"{mode}_{corner}", os.path.join(args.handoff, f"{args.cell}_{mode}_{corner}.lib"))]
    missing = sorted({path for path in inputs if not os.path.isfile(path)})
    if missing:
        sys.exit(f"check_handoff: FAIL timing, missing {', '.join(missing)}")

    # The wrapper holds one instance of the view's cell
    wrapper = os.path.join(args.out, "wrapper.v")
    ports = wrapper_netlist(netlist, args.cell, wrapper)
    print(f"handoff_timing: wrapper around one {args.cell}, {ports} port declarations")
    bounded = {}
    for mode in sorted({mode for mode, corner in checks}):
        bounded[mode] = comparison_constraints(os.path.join(args.handoff, f"{args.cell}_{mode}.sdc"),
                                               os.path.join(args.out, f"{mode}.sdc"))

    # The view in the wrapper, and the routed top with its parasitics, in the same constraints
    jobs = []
    for mode, corner in checks:
        sdc = os.path.join(args.out, f"{mode}.sdc")
        view = views.get(f"{mode}_{corner}", os.path.join(args.handoff, f"{args.cell}_{mode}_{corner}.lib"))
        print(f"handoff_timing: {mode} at {corner}, view {view}")
        jobs.append((f"{mode}_{corner}.model", [cell_lib(corner), view], wrapper, "handoff_wrapper", None, sdc))
        jobs.append((f"{mode}_{corner}.routed", [cell_lib(corner), *macro_libs(corner), *block_libs(corner)],
                     netlist, args.cell, os.path.join(args.handoff, f"{args.cell}_{corner}.spef"), sdc))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda job: session(args, *job), jobs))
    failed = [f"{name}: {failure}, see {log}" for name, failure, log in outcomes if failure]
    if failed:
        for line in failed:
            print(f"  {line}")
        sys.exit(f"check_handoff: FAIL timing, {len(failed)} sessions failed")

    problems = []
    for mode, corner in checks:
        view = views.get(f"{mode}_{corner}", os.path.join(args.handoff, f"{args.cell}_{mode}_{corner}.lib"))
        tolerances = input_tolerances(os.path.join(args.out, f"{mode}.sdc"), view, cell_lib(corner))
        problems += [f"{mode} {corner}: {problem}" for problem in compare(args, mode, corner, bounded[mode], tolerances)]
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"check_handoff: FAIL timing of {args.cell}, {len(problems)} arcs optimistic beyond their tolerance or unmatched")
        sys.exit(1)
    print(f"check_handoff: PASS timing of {args.cell}, no arc of the views optimistic beyond its tolerance against the routed level")


if __name__ == "__main__":
    main()
