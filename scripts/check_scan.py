#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

PERIOD_NS = 40.0
HIGH_NS = 20.0
START_NS = 80.0

# Tester edges within the 40 ns period, by test clock
TOP_OFFSETS = {"clk_scan_top": 0.0, "clk_scan_p0": 8.0, "clk_scan_p1": 16.0,
               "clk_scan_p2": 24.0, "clk_scan_p3": 32.0}


def fail(text):
    print(f"check_scan: FAIL {text}")
    sys.exit(1)


def read_chains(path):
    if not os.path.isfile(path):
        fail(f"chain description {path} is missing")
    chains = []
    with open(path) as channel:
        for line in channel:
            match = re.match(r"^chain (\d+) (\S+) (\S+) length (\d+)", line)
            if match:
                chains.append({"index": int(match.group(1)), "input": match.group(2),
                               "output": match.group(3), "length": int(match.group(4)), "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip())
    if not chains:
        fail(f"no chains in {path}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['index']} of {path} lists {len(chain['flops'])} flops, length {chain['length']}")
    return chains


def port_bit(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    if not match:
        fail(f"cannot read the port bit {name}")
    return match.group(1), int(match.group(2))


def module_ports(netlist, module):
    with open(netlist) as channel:
        text = channel.read()
    match = re.search(r"\bmodule\s+" + module + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"module {module} not found in {netlist}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return ports, match.group(2)


def scan_flop_count(body):
    return len(re.findall(r"\.SCD\(", body))


def escaped(name):
    return "\\" + name + " "


# Harness
def write_harness(path, top, ports, regions, clocks):
    total_shift = max(len(chain["flops"]) for region in regions for chain in region["chains"])
    lines = ["// Scan shift harness", "", "`timescale 1ns / 1ps", "", "module scan_harness;", ""]
    for direction, width, name in ports:
        kind = "wire" if direction == "output" else "logic"
        lines.append(f"  {kind} {width} {name};".replace("  ", " ").replace("\n", ""))
    lines.append("")
    lines.append(f"  {top} dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("")
    lines.append(f"  localparam int SHIFT = {total_shift};")
    lines.append("  int shift_in_errors = 0;")
    lines.append("  int shift_out_errors = 0;")
    lines.append("  int captured_changes = 0;")
    lines.append("  int checked = 0;")
    lines.append("")
    lines.append("  function automatic bit pattern(input int chain, input int cycle);")
    lines.append("    int unsigned value;")
    lines.append("    value = (cycle + 1) * 32'h9E3779B1 + (chain + 7) * 32'h85EBCA6B;")
    lines.append("    value ^= value >> 15;")
    lines.append("    value *= 32'h2C1B3C6D;")
    lines.append("    value ^= value >> 13;")
    lines.append("    return value[3];")
    lines.append("  endfunction")
    lines.append("")

    # Hold every input that is not a clock or scan input
    held = []
    for direction, width, name in ports:
        if direction != "input" or name in clocks or name in ("scan_in", "scan_en"):
            continue
        value = "1'b1" if name in ("test_mode",) or name.startswith("rst") else "'0"
        held.append(f"    {name} = {value};")
    lines.append("  initial begin")
    lines.extend(held)
    lines.append("    scan_in = '0;")
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    lines.append("  end")
    lines.append("")

    # Clocks, one region each, and the scan enable
    for clock, offset in clocks.items():
        lines.append("  initial begin")
        lines.append(f"    #({START_NS + offset});")
        lines.append(f"    repeat (2 * SHIFT + 1) begin {clock} = 1'b1; #{HIGH_NS}; {clock} = 1'b0; #{PERIOD_NS - HIGH_NS}; end")
        lines.append("  end")
        lines.append("")
    lines.append("  initial begin")
    lines.append("    scan_en = 1'b1;")
    lines.append(f"    #({START_NS} + SHIFT * {PERIOD_NS} - 4.0);")
    lines.append("    scan_en = 1'b0;")
    lines.append(f"    #({PERIOD_NS});")
    lines.append("    scan_en = 1'b1;")
    lines.append("  end")
    lines.append("")

    # Flop outputs in chain order
    for region in regions:
        for chain in region["chains"]:
            name = f"q_{chain['bit']}"
            length = len(chain["flops"])
            lines.append(f"  wire [{length - 1}:0] {name};")
            for position, flop in enumerate(chain["flops"]):
                lines.append(f"  assign {name}[{position}] = {region['prefix']}.{escaped(flop)}.Q;")
            lines.append(f"  logic [{length - 1}:0] loaded_{chain['bit']};")
            lines.append(f"  logic [{length - 1}:0] captured_{chain['bit']};")
            lines.append("")

    # Shift in, capture and shift out, each region on its own edges
    for region in regions:
        offset = clocks[region["clock"]]
        lines.append("  initial begin")
        lines.append(f"    #({START_NS + offset} - {PERIOD_NS - HIGH_NS});")
        lines.append("    for (int cycle = 0; cycle < SHIFT; cycle++) begin")
        for chain in region["chains"]:
            lines.append(f"      scan_in[{chain['in_bit']}] = pattern({chain['bit']}, cycle);")
        lines.append(f"      #({PERIOD_NS});")
        lines.append("    end")
        lines.append("  end")
        lines.append("")
        lines.append("  initial begin")
        lines.append(f"    #({START_NS} + SHIFT * {PERIOD_NS} - 5.0);")
        for chain in region["chains"]:
            length = len(chain["flops"])
            bit = chain["bit"]
            lines.append(f"    loaded_{bit} = q_{bit};")
            lines.append(f"    for (int position = 0; position < {length}; position++)")
            lines.append(f"      if (q_{bit}[position] !== pattern({bit}, SHIFT - 1 - position)) begin")
            lines.append(f"        if (shift_in_errors < 10) $display(\"shift in: chain {bit} position %0d holds %b\", position, q_{bit}[position]);")
            lines.append("        shift_in_errors++;")
            lines.append("      end")
        lines.append(f"    #({PERIOD_NS});")
        for chain in region["chains"]:
            bit = chain["bit"]
            lines.append(f"    captured_{bit} = q_{bit};")
            lines.append(f"    captured_changes += $countones(captured_{bit} ^ loaded_{bit});")
        lines.append(f"    #({offset} + 1.0);")
        lines.append("    for (int cycle = 0; cycle < SHIFT; cycle++) begin")
        for chain in region["chains"]:
            length = len(chain["flops"])
            bit = chain["bit"]
            lines.append(f"      if (cycle < {length}) begin")
            lines.append("        checked++;")
            lines.append(f"        if (scan_out[{chain['out_bit']}] !== captured_{bit}[{length - 1} - cycle]) begin")
            lines.append(f"          if (shift_out_errors < 10) $display(\"shift out: chain {bit} cycle %0d gave %b\", cycle, scan_out[{chain['out_bit']}]);")
            lines.append("          shift_out_errors++;")
            lines.append("        end")
            lines.append("      end")
        lines.append(f"      #({PERIOD_NS});")
        lines.append("    end")
        lines.append("  end")
        lines.append("")

    lines.append("  initial begin")
    lines.append(f"    #({START_NS} + (2 * SHIFT + 2) * {PERIOD_NS});")
    lines.append("    $display(\"FIGURE scan_shift_in_errors %0d\", shift_in_errors);")
    lines.append("    $display(\"FIGURE scan_shift_out_errors %0d\", shift_out_errors);")
    lines.append("    $display(\"FIGURE scan_capture_changes %0d\", captured_changes);")
    lines.append("    $display(\"FIGURE scan_bits_checked %0d\", checked);")
    lines.append("    $display(\"SCAN DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    return total_shift


def stub_partition(path, ports):
    lines = ["// Partition stand-in for a top-level scan run", "", "module fit_partition ("]
    lines.append(",\n".join(f"  {direction} {'wire' if direction == 'input' else 'logic'} {width} {name}"
                            for direction, width, name in ports))
    lines.append(");")
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"  assign {name} = '0;")
    lines.append("endmodule")
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True, nargs="+")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for path in [args.netlist] + args.cells:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if shutil.which("verilator") is None:
        fail("the simulator is not installed")
    os.makedirs(args.out, exist_ok=True)

    # Read the chains and the netlist
    chains = read_chains(args.chains)
    ports, body = module_ports(args.netlist, args.level)
    listed = sum(len(chain["flops"]) for chain in chains)
    found = scan_flop_count(body)
    print(f"check_scan: {args.level}, {len(chains)} chains of {listed} flops, {found} scan flops in {args.netlist}")
    if found != listed:
        fail(f"{found} scan flops in the netlist, {listed} in {args.chains}")

    sources = [args.netlist]
    if args.level == "fit_partition":
        clocks = {"clk": 0.0}
        region_clock = "clk"
    else:
        clocks = dict(TOP_OFFSETS)
        region_clock = "clk_scan_top"
    regions = [{"clock": region_clock, "prefix": "dut", "chains": []}]
    for chain in chains:
        _, in_bit = port_bit(chain["input"])
        _, out_bit = port_bit(chain["output"])
        regions[0]["chains"].append(dict(chain, bit=in_bit, in_bit=in_bit, out_bit=out_bit))

    # Take the partitions' chains through the top's scan ports, or stand them in
    if args.level == "gafftopsail":
        if not args.partition_netlist:
            fail("the top needs the partition netlist")
        part_ports, part_body = module_ports(args.partition_netlist, "fit_partition")
        if args.partition_chains:
            part_chains = read_chains(args.partition_chains)
            part_found = scan_flop_count(part_body)
            part_listed = sum(len(chain["flops"]) for chain in part_chains)
            if part_found != part_listed:
                fail(f"{part_found} scan flops in {args.partition_netlist}, {part_listed} in {args.partition_chains}")
            for part in range(4):
                region = {"clock": f"clk_scan_p{part}", "prefix": f"dut.u_part{part}", "chains": []}
                for chain in part_chains:
                    _, local = port_bit(chain["input"])
                    _, local_out = port_bit(chain["output"])
                    bit = 4 + 5 * part + local
                    region["chains"].append(dict(chain, bit=bit, in_bit=bit, out_bit=4 + 5 * part + local_out))
                regions.append(region)
            sources.append(args.partition_netlist)
            print(f"check_scan: with 4 partitions of {len(part_chains)} chains from {args.partition_netlist}")
        else:
            stub = os.path.join(args.out, "fit_partition_stub.sv")
            stub_partition(stub, part_ports)
            sources.append(stub)
            print("check_scan: partitions stood in by a stub, their chains are checked at their own level")

    # Build the harness and the simulation
    harness = os.path.join(args.out, "scan_harness.sv")
    shift = write_harness(harness, args.level, ports, regions, clocks)
    chain_count = sum(len(region["chains"]) for region in regions)
    print(f"check_scan: harness of {chain_count} chains, {shift} shift cycles, in {harness}")
    sram_models = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    objects = os.path.join(args.out, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "scan_harness", "-j", str(args.threads), "--Mdir", objects, "-o", "scan",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "-y", sram_models, os.path.join(sram_models, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    command += args.cells + sources + [harness]
    build_log = os.path.join(args.out, "build.log")
    start = time.time()
    print("check_scan: building the simulation")
    try:
        with open(build_log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"build ran past {args.timeout} s, see {build_log}")
    if result.returncode != 0:
        with open(build_log) as log:
            errors = [line.rstrip() for line in log if "%Error" in line][:5]
        print("\n".join(errors))
        fail(f"build failed, see {build_log}")
    print(f"check_scan: built in {time.time() - start:.0f} s")

    # Run
    run_log = os.path.join(args.out, "run.log")
    start = time.time()
    try:
        with open(run_log, "w") as log:
            result = subprocess.run([os.path.join(objects, "scan"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"run went past {args.timeout} s, see {run_log}")
    with open(run_log) as log:
        text = log.read()
    print(f"check_scan: ran in {time.time() - start:.0f} s")
    for line in text.splitlines():
        if line.startswith("shift "):
            print("check_scan:   " + line)
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", text, re.M))
    if result.returncode != 0 or "SCAN DONE" not in text or len(figures) < 4:
        fail(f"the run did not finish (exit {result.returncode}), see {run_log}")

    errors = int(figures["scan_shift_in_errors"]) + int(figures["scan_shift_out_errors"])
    expected_bits = sum(len(chain["flops"]) for region in regions for chain in region["chains"])
    print(f"FIGURE scan_{args.level}_chains {chain_count}")
    print(f"FIGURE scan_{args.level}_flops {expected_bits}")
    print(f"FIGURE scan_{args.level}_errors {errors}")
    print(f"FIGURE scan_{args.level}_capture_changes {figures['scan_capture_changes']}")
    if int(figures["scan_bits_checked"]) != expected_bits:
        fail(f"{figures['scan_bits_checked']} bits shifted out, {expected_bits} expected")
    if int(figures["scan_capture_changes"]) == 0:
        fail("the capture cycle changed no flop")
    if errors:
        fail(f"{args.level}: {errors} scan bits wrong (shift in {figures['scan_shift_in_errors']}, "
             f"shift out {figures['scan_shift_out_errors']}), limit 0")
    print(f"check_scan: PASS {args.level}: {chain_count} chains, {expected_bits} flops shifted in, "
          f"captured and shifted out, 0 errors, limit 0")


if __name__ == "__main__":
    main()
