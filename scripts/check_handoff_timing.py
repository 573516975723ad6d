#!/usr/bin/env python3
"""Hand-off timing views against the routed top"""

import argparse
import math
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

# The model folds each register's clock latency into its arcs at the corner, and the
# timer derates that latency by the constraints' 5% on-chip variation in the routed
# design only, so a view can differ by 5% of the longest latency. The arcs' tables
# over input and clock slew add up to 20 ps, and the sum is rounded up to 0.1 ns.
DERATE = 0.05
SLEW_MARGIN = 0.020
STEP = 0.1


def logical_lines(text):
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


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


def longest_latency(log):
    values = [float(match.group(1)) for match in re.finditer(r"^\s*[-\d.]+\s+([-\d.]+) latency$",
                                                            open(log).read(), re.M)]
    if not values:
        sys.exit(f"check_handoff: FAIL timing, no clock latency in {log}")
    return max(values)


def compare(args, mode, corner, bounded):
    model = read_slacks(os.path.join(args.out, f"{mode}_{corner}.model.txt"))
    routed = read_slacks(os.path.join(args.out, f"{mode}_{corner}.routed.txt"))
    latency = longest_latency(os.path.join(args.out, f"{mode}_{corner}.routed.log"))
    tolerance = math.ceil((DERATE * latency + SLEW_MARGIN) / STEP) * STEP
    problems = []
    if set(model) != set(routed):
        problems.append(f"ports differ: {sorted(set(model) ^ set(routed))[:5]}")
    print(f"handoff_timing: {mode} at {corner}, longest clock latency {latency:.3f} ns, tolerance {tolerance:.3f} ns")
    results = []
    for arc, direction, side in ARCS:
        worst = None
        count = 0
        for port in sorted(set(model) & set(routed)):
            if model[port][0] != direction or port in bounded:
                continue
            ours, theirs = model[port][1][side], routed[port][1][side]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                problems.append(f"{arc} of {port}: {'no arc in the view' if ours is None else 'not timed in the routed top'}")
                continue
            count += 1
            difference = ours - theirs
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, port, ours, theirs)
        if worst is None:
            print(f"  {arc:24s}    0 ports")
            continue
        difference, port, ours, theirs = worst
        state = "FAIL" if abs(difference) > tolerance else "ok"
        side_word = "optimistic" if difference > 0 else "pessimistic"
        print(f"  {arc:24s} {count:4d} ports, worst {difference:+.3f} ns at {port} "
              f"(view {ours:.3f}, routed {theirs:.3f}, view {side_word}) {state}")
        print(f"FIGURE handoff_timing_{mode}_{corner}_{arc.replace(' ', '_').replace(',', '')}_ns {difference:+.3f}")
        results.append((arc, difference, port))
        if state == "FAIL":
            problems.append(f"{arc} of {port} differs by {difference:+.3f} ns, tolerance {tolerance:.3f} ns")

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
    parser.add_argument("--block", default="fit_partition")
    parser.add_argument("--kit", required=True, help="the kit's libs.ref folder")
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
    checks = [check.split("_") for check in args.check or ["func_slow", "func_fast", "shift_slow", "shift_fast"]]
    views = dict(view.split("=", 1) for view in args.view)
    cell_lib = lambda corner: f"{args.kit}/sg13g2_stdcell/lib/sg13g2_stdcell_{CELL_CORNERS[corner]}.lib"
    macro_libs = lambda corner: [f"{args.kit}/sg13g2_sram/lib/{macro}_{MACRO_CORNERS[corner]}.lib" for macro in args.macro]
    netlist = os.path.join(args.handoff, f"{args.cell}.v")
    inputs = [netlist]
    for mode, corner in checks:
        inputs += [cell_lib(corner), *macro_libs(corner), os.path.join(args.handoff, f"{args.cell}_{mode}.sdc"),
                   os.path.join(args.handoff, f"{args.cell}_{corner}.spef"),
                   os.path.join(args.handoff, f"{args.block}_func_{corner}.lib"),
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
        jobs.append((f"{mode}_{corner}.routed", [cell_lib(corner), *macro_libs(corner),
                                                 os.path.join(args.handoff, f"{args.block}_func_{corner}.lib")],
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
        problems += [f"{mode} {corner}: {problem}" for problem in compare(args, mode, corner, bounded[mode])]
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"check_handoff: FAIL timing, {len(problems)} differences beyond the tolerance or unmatched")
        sys.exit(1)
    print(f"check_handoff: PASS timing, every arc of the views within the tolerance of the routed top")


if __name__ == "__main__":
    main()
