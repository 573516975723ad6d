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

# Whole block: four top chains and five a partition
BLOCK_CHAINS = 24
LOAD_MARGIN = 128
MATCH_BITS = 64
SEEDS = (7, 11, 13)


# Pseudo-random scan pattern, one bit a chain and cycle
PATTERN = [
    "  function automatic bit pattern(input int chain, input int cycle);",
    "    int unsigned value;",
    "    value = (cycle + 1) * 32'h9E3779B1 + (chain + 7) * 32'h85EBCA6B;",
    "    value ^= value >> 15;",
    "    value *= 32'h2C1B3C6D;",
    "    value ^= value >> 13;",
    "    return value[3];",
    "  endfunction",
]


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
    lines.extend(PATTERN)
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


# Block chain description
def read_block_chains(path):
    if not os.path.isfile(path):
        fail(f"chain description {path} is missing")
    chains = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            match = re.match(r"^chain (\d+) (\S+) (\S+) region (\S+) test_clock (\S+) phase_ns (\S+) "
                             r"length (\d+)$", text)
            if match:
                chains.append({"index": int(match.group(1)), "input": match.group(2), "output": match.group(3),
                               "region": match.group(4), "clock": match.group(5), "phase": float(match.group(6)),
                               "length": int(match.group(7)), "flops": []})
            elif text.startswith("  ") and chains:
                chains[-1]["flops"].append(text.strip())
            else:
                fail(f"{path}:{number}: unparsed line: {text}")
    return chains


def check_block_description(path, chains):
    if len(chains) != BLOCK_CHAINS:
        fail(f"{path} lists {len(chains)} chains, the block has {BLOCK_CHAINS}")
    for position, chain in enumerate(chains):
        index = chain["index"]
        if index != position:
            fail(f"{path}: chain {index} stands in place {position}")
        if chain["input"] != f"scan_in[{index}]" or chain["output"] != f"scan_out[{index}]":
            fail(f"{path}: chain {index} runs from {chain['input']} to {chain['output']}")
        if chain["region"] == "top":
            clock = "clk_scan_top"
        elif re.match(r"^u_part[0-3]$", chain["region"]):
            clock = "clk_scan_p" + chain["region"][-1]
        else:
            fail(f"{path}: chain {index} is in an unknown region {chain['region']}")
        if chain["clock"] != clock or chain["phase"] != TOP_OFFSETS[clock]:
            fail(f"{path}: chain {index} of {chain['region']} on {chain['clock']} at {chain['phase']} ns, "
                 f"the test set-up gives {clock} at {TOP_OFFSETS[clock]} ns")
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} lists {len(chain['flops'])} flops, length {chain['length']}")
        if chain["region"] != "top":
            prefix = chain["region"] + "/"
            for flop in chain["flops"]:
                if not flop.startswith(prefix):
                    fail(f"{path}: chain {index} of {chain['region']} lists {flop}")
            chain["flops"] = [flop[len(prefix):] for flop in chain["flops"]]


def scan_flop_names(body):
    return set(re.findall(r"^\s*sg13g2_sdf\w+\s+\\?(\S+)\s*\(", body, re.M))


# Cell and macro outputs
def model_outputs(paths):
    output = r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)"
    outputs = {}
    for path in paths:
        with open(path) as channel:
            text = channel.read()
        for name, ports, body in re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            outputs[name] = set(re.findall(output, ports)) | set(re.findall(output, body))
    return outputs


def net_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


# Instances and their pin nets, most significant bit first
def read_instances(body):
    vectors = {}
    for high, low, names in re.findall(r"^\s*(?:input|output|wire)\s*\[(\d+):(\d+)\]\s*([^;]+);", body, re.M):
        for name in names.split(","):
            vectors[name.strip()] = (int(high), int(low))
    instances = []
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            tokens = nets.strip()[1:-1].split(",") if nets.strip().startswith("{") else [nets]
            bits = []
            for token in tokens:
                token = net_name(token)
                if token in vectors:
                    high, low = vectors[token]
                    step = -1 if high >= low else 1
                    bits.extend(f"{token}[{bit}]" for bit in range(high, low + step, step))
                else:
                    bits.append(token)
            connections[pin] = bits
        instances.append((net_name(name), cell, connections))
    assigns = [(net_name(left), net_name(right))
               for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M)]
    return instances, assigns


# Scan flops fed by SRAM read data
def sram_shadow(top_body, part_body, part_ports, outputs):
    modules = {}
    for scope, body in (("top", top_body), ("part", part_body)):
        instances, assigns = read_instances(body)
        loads = {}
        drivers = {}
        for name, cell, connections in instances:
            for pin, bits in connections.items():
                if pin in outputs.get(cell, ()):
                    for bit in bits:
                        drivers.setdefault(name, []).append(bit)
                else:
                    for position, bit in enumerate(bits):
                        loads.setdefault(bit, []).append((name, cell, pin, len(bits) - 1 - position))
        for left, right in assigns:
            loads.setdefault(right, []).append((left, "assign", "", 0))
        modules[scope] = {"instances": instances, "loads": loads, "drivers": drivers}

    # Partition ports as bits, and each instance's nets on them
    part_vectors = {name for _, width, name in part_ports if width}
    part_outputs = {}
    for direction, width, name in part_ports:
        if direction != "output":
            continue
        high, low = (int(value) for value in width[1:-1].split(":")) if width else (0, 0)
        for bit in range(low, high + 1):
            part_outputs[f"{name}[{bit}]" if width else name] = (name, bit - low)
    instance_pins = {}
    for name, cell, connections in modules["top"]["instances"]:
        if cell == "fit_partition":
            for pin, bits in connections.items():
                for position, bit in enumerate(bits):
                    instance_pins[(name, pin, len(bits) - 1 - position)] = bit

    # Walk forward from every SRAM output
    pending = []
    for name, cell, connections in modules["top"]["instances"]:
        if cell.startswith("RM_IHPSG13"):
            pending.extend(("top", bit) for bit in connections.get("A_DOUT", []))
    for name, cell, connections in modules["part"]["instances"]:
        if cell.startswith("RM_IHPSG13"):
            pending.extend((f"u_part{part}", bit) for part in range(4) for bit in connections.get("A_DOUT", []))
    seen = set(pending)
    shadow = set()
    while pending:
        scope, net = pending.pop()
        module = modules["top" if scope == "top" else "part"]
        reached = []
        if scope != "top" and net in part_outputs:
            port, bit = part_outputs[net]
            outside = instance_pins.get((scope, port, bit))
            if outside:
                reached.append(("top", outside))
        for name, cell, pin, bit in module["loads"].get(net, []):
            if cell == "assign":
                reached.append((scope, name))
            elif cell.startswith("sg13g2_sdf"):
                shadow.add((scope, name))
            elif cell.startswith("RM_IHPSG13"):
                continue
            elif cell == "fit_partition":
                reached.append((name, f"{pin}[{bit}]" if pin in part_vectors else pin))
            else:
                reached.extend((scope, output) for output in module["drivers"].get(name, []))
        for item in reached:
            if item not in seen:
                seen.add(item)
                pending.append(item)
    return shadow


# Block harness
def write_block_harness(path, ports, chains, load, unload):
    period = PERIOD_NS
    capture_edge = START_NS + load * period
    lines = ["// Block scan harness", "", "`timescale 1ns / 1ps", "", "module scan_harness;", ""]
    for direction, width, name in ports:
        kind = "wire" if direction == "output" else "logic"
        lines.append(f"  {kind} {width} {name};".replace("  ", " "))
    lines.append("")
    lines.append("  gafftopsail dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("")
    lines.append(f"  localparam int LOAD = {load};")
    lines.append(f"  localparam int UNLOAD = {unload};")
    lines.append("")
    lines.extend(PATTERN)
    lines.append("")

    # Hold the functional inputs
    clocks = list(TOP_OFFSETS)
    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction != "input" or name in clocks or name in ("scan_in", "scan_en"):
            continue
        value = "1'b1" if name == "test_mode" or name.startswith("rst") else "'0"
        lines.append(f"    {name} = {value};")
    lines.append("    scan_in = '0;")
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    lines.append("  end")
    lines.append("")

    # Test clocks at their phases
    for clock, offset in TOP_OFFSETS.items():
        lines.append("  initial begin")
        lines.append(f"    #({START_NS + offset});")
        lines.append(f"    repeat (LOAD + 1 + UNLOAD) begin {clock} = 1'b1; #{HIGH_NS}; {clock} = 1'b0; "
                     f"#{period - HIGH_NS}; end")
        lines.append("  end")
        lines.append("")

    # Scan enable low around the five capture edges
    lines.append("  initial begin")
    lines.append("    scan_en = 1'b1;")
    lines.append(f"    #({capture_edge - 4.0});")
    lines.append("    scan_en = 1'b0;")
    lines.append(f"    #({period});")
    lines.append("    scan_en = 1'b1;")
    lines.append("  end")
    lines.append("")

    # Flop outputs in chain order, and what each chain saw
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        prefix = "dut" if chain["region"] == "top" else f"dut.{chain['region']}"
        lines.append(f"  wire [{length - 1}:0] q_{index};")
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"  assign q_{index}[{position}] = {prefix}.{escaped(flop)}.Q;")
        for name in ("loaded", "before", "captured", "settled"):
            lines.append(f"  logic [{length - 1}:0] {name}_{index};")
        lines.append(f"  logic [LOAD - 1:0] load_in_{index}, load_out_{index};")
        lines.append(f"  logic [UNLOAD - 1:0] unload_out_{index};")
        lines.append("")

    # Drive and sample each region on its own edges
    regions = {}
    for chain in chains:
        regions.setdefault(chain["clock"], []).append(chain)
    for clock, members in regions.items():
        offset = TOP_OFFSETS[clock]
        lines.append("  initial begin")
        lines.append(f"    #({START_NS + offset - (period - HIGH_NS)});")
        lines.append("    for (int cycle = 0; cycle < LOAD + 1 + UNLOAD; cycle++) begin")
        for chain in members:
            lines.append(f"      scan_in[{chain['index']}] = pattern({chain['index']}, cycle);")
        lines.append(f"      #({period - HIGH_NS - 2.0});")
        lines.append("      if (cycle < LOAD) begin")
        for chain in members:
            index = chain["index"]
            lines.append(f"        load_in_{index}[cycle] = scan_in[{index}];")
            lines.append(f"        load_out_{index}[cycle] = scan_out[{index}];")
        lines.append("      end else if (cycle == LOAD) begin")
        for chain in members:
            lines.append(f"        before_{chain['index']} = q_{chain['index']};")
        lines.append("      end else begin")
        for chain in members:
            index = chain["index"]
            lines.append(f"        unload_out_{index}[cycle - LOAD - 1] = scan_out[{index}];")
        lines.append("      end")
        lines.append("      #4.0;")
        lines.append("      if (cycle == LOAD) begin")
        for chain in members:
            lines.append(f"        captured_{chain['index']} = q_{chain['index']};")
        lines.append("      end")
        lines.append(f"      #({HIGH_NS - 2.0});")
        lines.append("    end")
        lines.append("  end")
        lines.append("")

    # Loaded state before the first capture edge, settled state after the last
    lines.append(f"  logic [{BLOCK_CHAINS - 1}:0] held_out;")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    #({capture_edge - 5.0});")
    for chain in chains:
        lines.append(f"    loaded_{chain['index']} = q_{chain['index']};")
    lines.append(f"    #({period});")
    for chain in chains:
        lines.append(f"    settled_{chain['index']} = q_{chain['index']};")
    lines.append("    held_out = scan_out;")
    lines.append("  end")
    lines.append("")

    # Report every record once the unload is done
    lines.append("  initial begin")
    lines.append(f"    #({START_NS + (load + 1 + unload + 1) * period});")
    lines.append("    $display(\"HELD %b\", held_out);")
    for chain in chains:
        index = chain["index"]
        for name in ("loaded", "before", "captured", "settled", "load_in", "load_out", "unload_out"):
            lines.append(f"    $display(\"CHAIN {index} {name} %b\", {name}_{index});")
    lines.append("    $display(\"SCAN DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def read_records(text):
    records = {}
    for index, name, bits in re.findall(r"^CHAIN (\d+) (\w+) ([01xXzZ]+)$", text, re.M):
        records[(int(index), name)] = bits[::-1]
    held = re.search(r"^HELD ([01xXzZ]+)$", text, re.M)
    if held:
        records["held"] = held.group(1)[::-1]
    return records


# Shift count from scan_in to scan_out
def measured_length(stream_in, stream_out):
    total = len(stream_in)
    for delay in range(1, total - MATCH_BITS + 1):
        if stream_out[delay:] == stream_in[:total - delay]:
            return delay
    return None


def differing(first, second):
    return [position for position, (one, other) in enumerate(zip(first, second)) if one != other]


def judge_block(chains, runs, load, shadow):
    records = runs[0][1]
    faults = []
    changes = 0

    def fault(text):
        faults.append(text)
        if len(faults) <= 20:
            print(f"check_scan:   {text}")

    # Lengths as seen at the ports
    delays = [measured_length(records[(chain["index"], "load_in")], records[(chain["index"], "load_out")])
              for chain in chains]
    print("check_scan: shifts from each scan_in to its scan_out, chain 0 first: "
          + " ".join(str(delay) if delay else "none" for delay in delays))
    for chain, delay in zip(chains, delays):
        index = chain["index"]
        length = chain["length"]
        stream_out = records[(index, "load_out")]
        if delay == length:
            continue
        if delay is not None:
            fault(f"chain {index}: scan_in[{index}] reaches scan_out[{index}] after {delay} shifts, "
                  f"the description gives length {length}")
            continue
        sources = []
        for other in chains:
            if other is chain:
                continue
            found = measured_length(records[(other["index"], "load_in")], stream_out)
            if found is not None:
                sources.append(f"scan_in[{other['index']}] after {found} shifts")
        fault(f"chain {index}: scan_out[{index}] never repeats scan_in[{index}]"
              + (f", it carries {', '.join(sources)}" if sources else ""))

    # Every flop holds its bit of the pattern after the load
    for chain in chains:
        index = chain["index"]
        stream_in = records[(index, "load_in")]
        expected = "".join(stream_in[load - 1 - position] for position in range(chain["length"]))
        wrong = differing(records[(index, "loaded")], expected)
        if wrong:
            fault(f"chain {index}: {len(wrong)} flops hold a wrong bit after the load, first "
                  f"{chain['flops'][wrong[0]]} (position {wrong[0]})")

    # Capture on the region's own edge, and nowhere else
    for chain in chains:
        index = chain["index"]
        loaded = records[(index, "loaded")]
        captured = records[(index, "captured")]
        early = differing(loaded, records[(index, "before")])
        late = differing(captured, records[(index, "settled")])
        changed = differing(loaded, captured)
        changes += len(changed)
        if early:
            fault(f"chain {index}: {len(early)} flops changed before the {chain['clock']} capture edge, "
                  f"first {chain['flops'][early[0]]}")
        if late:
            fault(f"chain {index}: {len(late)} flops changed after the {chain['clock']} capture edge, "
                  f"first {chain['flops'][late[0]]}")
        if not changed:
            fault(f"chain {index}: the capture edge of {chain['clock']} changed no flop")

    # Unload of the captured values, last flop first
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        captured = records[(index, "captured")]
        unloaded = records[(index, "unload_out")][:length]
        wrong = differing(unloaded, captured[::-1])
        if wrong:
            fault(f"chain {index}: {len(wrong)} of {length} bits unloaded wrong, first at shift {wrong[0]}")

    # Scan outputs low while scan_en is low
    held = records.get("held", "")
    if len(held) != BLOCK_CHAINS or set(held) != {"0"}:
        fault(f"scan_out reads {held[::-1]} with scan_en low, not all low")

    # Compare the runs from other initial states
    # The test set-up never writes the SRAMs' read registers, so the flops that they feed capture an unknown.
    # Every other captured bit must come out the same from every initial state.
    undefined = 0
    for chain in chains:
        index = chain["index"]
        scope = chain["region"]
        spread = {}
        for _, other in runs[1:]:
            for name in ("loaded", "captured", "unload_out"):
                for position in differing(records[(index, name)], other[(index, name)]):
                    spread.setdefault(name, set()).add(position)
        captured = spread.get("captured", set())
        undefined += len(captured)
        outside = sorted(position for position in captured if (scope, chain["flops"][position]) not in shadow)
        if outside:
            fault(f"chain {index}: {len(outside)} flops outside the SRAMs' read paths capture a value that changes "
                  f"with the initial state, first {chain['flops'][outside[0]]}")
        if spread.get("loaded"):
            fault(f"chain {index}: {len(spread['loaded'])} loaded bits change with the initial state")
        unloaded = {chain["length"] - 1 - shift for shift in spread.get("unload_out", ()) if shift < chain["length"]}
        if unloaded != captured:
            fault(f"chain {index}: the bits unloaded differ between initial states where the captured ones do not")
    return faults, changes, undefined


# Simulation build and run
def build_simulation(args, sources, harness):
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
    print("check_scan: building the simulation", flush=True)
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
    print(f"check_scan: built in {time.time() - start:.0f} s", flush=True)
    return os.path.join(objects, "scan")


def run_simulation(args, binary, seed, run_log):
    start = time.time()
    try:
        with open(run_log, "w") as log:
            result = subprocess.run([binary, "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"run went past {args.timeout} s, see {run_log}")
    with open(run_log) as log:
        text = log.read()
    print(f"check_scan: ran in {time.time() - start:.0f} s, seed {seed}", flush=True)
    if result.returncode != 0 or "SCAN DONE" not in text:
        fail(f"the run did not finish (exit {result.returncode}), see {run_log}")
    return text


# Whole block run
def run_block(args):
    if not args.partition_netlist:
        fail("the block run needs the partition netlist")
    for path in [args.partition_netlist]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    chains = read_block_chains(args.chains)
    check_block_description(args.chains, chains)
    listed = sum(chain["length"] for chain in chains)
    print(f"check_scan: full, {len(chains)} chains of {listed} flops in {args.chains}")

    # Match the description with the scan flops of both netlists
    ports, body = module_ports(args.netlist, "gafftopsail")
    part_ports, part_body = module_ports(args.partition_netlist, "fit_partition")
    in_netlist = {"top": scan_flop_names(body)}
    part_flops = scan_flop_names(part_body)
    for part in range(4):
        in_netlist[f"u_part{part}"] = part_flops
    for region, flops in in_netlist.items():
        described = [flop for chain in chains if chain["region"] == region for flop in chain["flops"]]
        missing = sorted(set(described) - flops)
        unlisted = sorted(flops - set(described))
        if missing or unlisted or len(described) != len(set(described)):
            fail(f"{region}: {len(missing)} described flops not in the netlist{f' ({missing[0]})' if missing else ''}, "
                 f"{len(unlisted)} scan flops in no chain{f' ({unlisted[0]})' if unlisted else ''}, "
                 f"{len(described) - len(set(described))} listed twice")
    print(f"check_scan: {len(in_netlist['top'])} scan flops at the top and {len(part_flops)} a partition, "
          f"each in one chain")

    # Find the flops that capture an SRAM's read data
    sram_models = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", body + part_body, re.M)))
    outputs = model_outputs(args.cells + [os.path.join(sram_models, macro + ".v") for macro in macros])
    outputs["fit_partition"] = {name for direction, _, name in part_ports if direction == "output"}
    shadow = sram_shadow(body, part_body, part_ports, outputs)
    shadow_top = sum(1 for scope, _ in shadow if scope == "top")
    print(f"check_scan: {len(shadow)} scan flops take an SRAM's read data within a cycle, {shadow_top} of them "
          f"at the top")

    # Build once, run from several initial states
    load = max(chain["length"] for chain in chains) + LOAD_MARGIN
    unload = max(chain["length"] for chain in chains)
    harness = os.path.join(args.out, "scan_harness.sv")
    write_block_harness(harness, ports, chains, load, unload)
    print(f"check_scan: harness of {len(chains)} chains, {load} load shifts, 1 capture, {unload} unload shifts, "
          f"in {harness}")
    start = time.time()
    binary = build_simulation(args, [args.netlist, args.partition_netlist], harness)
    runs = []
    for seed in SEEDS:
        text = run_simulation(args, binary, seed, os.path.join(args.out, f"run_{seed}.log"))
        records = read_records(text)
        for chain in chains:
            for name in ("loaded", "before", "captured", "settled", "load_in", "load_out", "unload_out"):
                bits = records.get((chain["index"], name))
                size = {"load_in": load, "load_out": load, "unload_out": unload}.get(name, chain["length"])
                if bits is None or len(bits) != size or not set(bits) <= {"0", "1"}:
                    fail(f"seed {seed}: record {name} of chain {chain['index']} is missing or not 0 and 1")
        runs.append((seed, records))

    # Judge
    faults, changes, undefined = judge_block(chains, runs, load, shadow)
    print(f"check_scan: build and {len(SEEDS)} runs took {time.time() - start:.0f} s")
    print(f"FIGURE scan_full_chains {len(chains)}")
    print(f"FIGURE scan_full_flops {listed}")
    print(f"FIGURE scan_full_capture_changes {changes}")
    print(f"FIGURE scan_full_sram_read_flops {len(shadow)}")
    print(f"FIGURE scan_full_undefined_captures {undefined}")
    print(f"FIGURE scan_full_faults {len(faults)}")
    if faults:
        fail(f"full: {len(faults)} faults on the block's chains, limit 0")
    print(f"check_scan: PASS full: {len(chains)} chains, {listed} flops, lengths as described, loaded, captured on "
          f"their own edges and unloaded, and outside the SRAMs' read paths the same from {len(SEEDS)} initial states, "
          f"0 faults, limit 0")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True, nargs="+")
    parser.add_argument("--partition-netlist")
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
    if args.level == "full":
        run_block(args)
        return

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

    # Stand the partitions in, since the full level takes their chains
    if args.level == "gafftopsail":
        if not args.partition_netlist:
            fail("the top needs the partition netlist")
        part_ports, _ = module_ports(args.partition_netlist, "fit_partition")
        stub = os.path.join(args.out, "fit_partition_stub.sv")
        stub_partition(stub, part_ports)
        sources.append(stub)
        print("check_scan: partitions stood in by a stub, their chains are checked at their own level and in full")

    # Build the harness and the simulation
    harness = os.path.join(args.out, "scan_harness.sv")
    shift = write_harness(harness, args.level, ports, regions, clocks)
    chain_count = sum(len(region["chains"]) for region in regions)
    print(f"check_scan: harness of {chain_count} chains, {shift} shift cycles, in {harness}")
    binary = build_simulation(args, sources, harness)

    # Run
    text = run_simulation(args, binary, SEEDS[0], os.path.join(args.out, "run.log"))
    for line in text.splitlines():
        if line.startswith("shift "):
            print("check_scan:   " + line)
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", text, re.M))
    if len(figures) < 4:
        fail(f"the run gave {len(figures)} of its 4 figures, see {os.path.join(args.out, 'run.log')}")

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
