#!/usr/bin/env python3
"""Hand-off constraints read on their own"""

import argparse
import glob
import os
import re
import subprocess
import sys

MODES = ("func", "shift", "capture")

# Commands that write_sdc gives; anything else in a hand-off file needs the project's Tcl
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_driving_cell", "set_input_transition", "set_load", "set_case_analysis", "set_false_path",
    "set_max_delay", "set_min_delay", "set_multicycle_path", "set_timing_derate", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_disable_timing", "set_operating_conditions",
    "set_wire_load_mode", "set_units",
}

# Lines of a log that fail a session
TROUBLE = re.compile(r"^(error|warning)\b|^\[(error|warning)|unknown (command|variable)|can't read|invalid command",
                     re.IGNORECASE)


def logical_lines(text):
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def split_name(path, levels):
    name = os.path.basename(path)[:-len(".sdc")]
    for level in levels:
        if name == level:
            return level, None
        for mode in MODES:
            if name == f"{level}_{mode}":
                return level, mode
    return None, None


# Plain SDC: known commands, literal values and no variables
def static_findings(text):
    findings = []
    for line in logical_lines(text):
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            findings.append(f"command '{command}'")
        if "$" in re.sub(r"\{[^{}]*\}", "", line):
            findings.append(f"variable in '{line[:60]}'")
    return sorted(set(findings))


def reference_pins(text):
    text = re.sub(r"\\\n\s*", " ", text)
    pairs = re.findall(r"-clock \[get_clocks \{([^{}]*)\}\][^\n]*?-reference_pin \[get_pins \{([^{}]*)\}\]", text)
    return sorted(set(pairs))


def run(command, log, environment, timeout):
    with open(log, "w") as channel:
        try:
            result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    return None if result.returncode == 0 else f"exit {result.returncode}"


def read_design(channel, libs, netlist, level):
    for lib in libs:
        channel.write(f"read_liberty {{{lib}}}\n")
    channel.write(f"read_verilog {{{netlist}}}\n")
    channel.write(f"link_design {level}\n")


# Fresh session: kit Liberty, netlist and the file, with no environment and no source
def fresh_session(args, path, level, tag):
    script = os.path.join(args.out, f"{tag}.fresh.tcl")
    written = os.path.join(args.out, f"{tag}.fresh.sdc")
    text = open(path).read()
    with open(script, "w") as channel:
        read_design(channel, args.lib[level], args.netlist[level], level)
        channel.write("proc source {args} { error \"the constraints source $args\" }\n")
        channel.write(f"read_sdc {{{os.path.abspath(path)}}}\n")
        channel.write("puts \"handoff_sdc: read, [llength [all_clocks]] clocks\"\n")
        for clock, pin in reference_pins(text):
            channel.write(f"set pin [get_pins {{{pin}}}]\n")
            channel.write(f"set sinks [lmap p [all_registers -clock_pins -clock {clock}] {{get_full_name $p}}]\n")
            channel.write(f"if {{[lsearch -exact $sinks [get_full_name $pin]] < 0}} {{ puts \"handoff_sdc: reference "
                          f"[get_full_name $pin] is no register clock pin of {clock}\" }}\n")
        channel.write(f"write_sdc -no_timestamp {{{written}}}\n")
        channel.write("puts \"handoff_sdc: done\"\n")
    log = os.path.join(args.out, f"{tag}.fresh.log")
    environment = {"PATH": os.environ.get("PATH", "/usr/bin:/bin")}
    failure = run(args.sta.split() + [script], log, environment, args.timeout)
    return log, written, failure


# Project session: the level's own constraints in the mode, as the flow reads them after the tree
def project_session(args, level, mode, tag):
    script = os.path.join(args.out, f"{tag}.project.tcl")
    written = os.path.join(args.out, f"{tag}.project.sdc")
    with open(script, "w") as channel:
        read_design(channel, args.lib[level], args.netlist[level], level)
        channel.write(f"set SIGNOFF_MODE {mode}\n")
        channel.write(f"read_sdc {{{os.path.abspath(args.constraints[level])}}}\n")
        channel.write("set_propagated_clock [all_clocks]\n")
        channel.write(f"write_sdc -no_timestamp {{{written}}}\n")
        channel.write("puts \"handoff_sdc: done\"\n")
    log = os.path.join(args.out, f"{tag}.project.log")
    failure = run(args.sta.split() + [script], log, dict(os.environ), args.timeout)
    return log, written, failure


# Constraints as a set of lines, without the reference pins that only a routed tree gives
def normalized(path):
    lines = set()
    for line in logical_lines(open(path).read()):
        line = re.sub(r" -reference_pin \[get_pins \{[^{}]*\}\]", "", line)
        lines.add(re.sub(r"\s+", " ", line))
    return lines


def counts(lines):
    words = [line.split()[0] for line in lines]
    return {name: words.count(name) for name in ("create_clock", "set_input_delay", "set_output_delay",
                                                 "set_case_analysis", "set_max_delay", "set_false_path")}


def check_file(args, path):
    name = os.path.relpath(path, args.handoff)
    level, mode = split_name(path, args.lib.keys())
    problems = []
    print(f"handoff_sdc: {name}")
    text = open(path).read()
    findings = static_findings(text)
    for finding in findings[:6]:
        problems.append(f"not plain SDC: {finding}")
    if len(findings) > 6:
        problems.append(f"not plain SDC: {len(findings)} findings in all")
    if level is None:
        problems.append("names no level")
        return name, problems
    if mode is None:
        problems.append("names no mode")
    tag = os.path.basename(path)[:-len(".sdc")]
    log, written, failure = fresh_session(args, path, level, tag)
    if failure:
        problems.append(f"fresh session failed ({failure}), see {log}")
    lines = open(log).read().splitlines()
    problems += [f"fresh session: {line.strip()}" for line in lines if TROUBLE.search(line.strip())]
    problems += [line for line in lines if "is no register clock pin" in line]
    if not any(line.startswith("handoff_sdc: done") for line in lines):
        problems.append("fresh session did not finish")
        return name, problems
    clocks = next((line for line in lines if line.startswith("handoff_sdc: read")), "")
    print(f"  fresh session {clocks.replace('handoff_sdc: ', '')}, {len(reference_pins(text))} reference pins")
    if mode is None:
        return name, problems
    project_log, project_written, failure = project_session(args, level, mode, tag)
    if failure or not os.path.isfile(project_written):
        problems.append(f"project session failed ({failure}), see {project_log}")
        return name, problems
    handoff_lines = normalized(written)
    project_lines = normalized(project_written)
    print("  " + ", ".join(f"{key} {value}" for key, value in counts(handoff_lines).items()))
    missing = sorted(project_lines - handoff_lines)
    extra = sorted(handoff_lines - project_lines)
    for line in missing[:5]:
        problems.append(f"missing: {line[:140]}")
    for line in extra[:5]:
        problems.append(f"extra: {line[:140]}")
    if len(missing) + len(extra) > 10:
        problems.append(f"{len(missing)} lines missing and {len(extra)} extra in all")
    print(f"  against constraints/{level}.sdc in {mode} mode: {len(missing)} missing, {len(extra)} extra")
    return name, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--level", action="append", required=True, nargs=4,
                        metavar=("LEVEL", "NETLIST", "CONSTRAINTS", "LIBS"),
                        help="level, its netlist, its own constraints and its Liberty files, comma-separated")
    parser.add_argument("--file", action="append", default=[], help="check this SDC alone")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    args.lib = {}
    args.netlist = {}
    args.constraints = {}
    for level, netlist, constraints, libs in args.level:
        args.netlist[level] = os.path.abspath(netlist)
        args.constraints[level] = constraints
        args.lib[level] = [os.path.abspath(lib) for lib in libs.split(",") if lib]
    inputs = [path for level in args.lib for path in [args.netlist[level], args.constraints[level], *args.lib[level]]]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"check_handoff: FAIL sdc, missing {', '.join(missing)}")
    os.makedirs(args.out, exist_ok=True)

    files = args.file or sorted(glob.glob(os.path.join(args.handoff, "**", "*.sdc"), recursive=True))
    if not files:
        sys.exit(f"check_handoff: FAIL sdc, no SDC in {args.handoff}")
    failed = []
    for path in files:
        name, problems = check_file(args, path)
        for problem in problems:
            print(f"  {problem}")
        if problems:
            failed.append(name)
    print(f"FIGURE handoff_sdc_files {len(files)}")
    print(f"FIGURE handoff_sdc_failed {len(failed)}")
    if failed:
        print(f"check_handoff: FAIL sdc, {len(failed)} of {len(files)} files are not self-contained or differ "
              f"from the project's constraints: {' '.join(failed)}")
        sys.exit(1)
    print(f"check_handoff: PASS sdc, {len(files)} files read alone and match the project's constraints")


if __name__ == "__main__":
    main()
