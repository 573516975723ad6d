#!/usr/bin/env python3
"""Bad inputs for the self-tests of the own checks"""

import argparse
import re
import sys


def read_chain(path, index):
    flops = []
    inside = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("chain "):
                inside = line.split()[1] == str(index)
            elif inside and line.startswith("  "):
                flops.append(line.strip())
    if not flops:
        sys.exit(f"check_selftest: no chain {index} in {path}")
    return flops


# Tie the scan input of one flop low
def break_chain(args):
    flop = read_chain(args.chains, args.chain)[args.position]
    with open(args.netlist) as channel:
        text = channel.read()
    start = text.find("\\" + flop + " ")
    if start < 0:
        sys.exit(f"check_selftest: {flop} not in {args.netlist}")
    end = text.find(");", start)
    cell = text[start:end]
    broken, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", cell)
    if count != 1:
        sys.exit(f"check_selftest: {flop} has no scan input")
    with open(args.out, "w") as channel:
        channel.write(text[:start] + broken + text[end:])
    print(f"check_selftest: chain {args.chain} cut ahead of {flop}, position {args.position}")


# Leave the candidate port's ready register without its reset
def drop_reset(args):
    with open(args.source) as channel:
        text = channel.read()
    changed, count = re.subn(r"(if \(!rst_n\) begin.*?)cand_ready <= 1'b0;", r"\1cand_ready <= cand_ready;", text,
                             count=1, flags=re.S)
    if count != 1:
        sys.exit(f"check_selftest: no reset of cand_ready in {args.source}")
    with open(args.out, "w") as channel:
        channel.write(changed)
    with open(args.files) as channel:
        listing = channel.read()
    if args.source not in listing:
        sys.exit(f"check_selftest: {args.source} not in {args.files}")
    with open(args.out_files, "w") as channel:
        channel.write(listing.replace(args.source, args.out))
    print(f"check_selftest: {args.out} holds cand_ready without its reset")


# Scale every capacitance of a parasitics file
def scale_spef(args):
    section = ""
    count = 0
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*D_NET"):
                section = ""
            elif section == "cap" and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * args.factor:g}"
                line = " ".join(fields) + "\n"
                count += 1
            target.write(line)
    if count == 0:
        sys.exit(f"check_selftest: no capacitance in {args.spef}")
    print(f"check_selftest: {count} capacitances scaled by {args.factor}")


# Give the buffers of a layout the delay cell's master
def delay_cells(args):
    count = 0
    inside = False
    with open(args.defin) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                line, found = re.subn(r"^(\s*- \S+ )" + args.master + r"\b", r"\1" + args.delay, line)
                count += found
            target.write(line)
    if count == 0:
        sys.exit(f"check_selftest: no {args.master} in {args.defin}")
    print(f"check_selftest: {count} {args.master} made {args.delay}")


# Swap the first two flops of a chain description
def swap_ends(args):
    with open(args.chains) as channel:
        lines = channel.readlines()
    inside = False
    for number, line in enumerate(lines):
        if line.startswith("chain "):
            inside = line.split()[1] == str(args.chain)
        elif inside and line.startswith("  "):
            lines[number], lines[number + 1] = lines[number + 1], lines[number]
            break
    else:
        sys.exit(f"check_selftest: no chain {args.chain} in {args.chains}")
    with open(args.out, "w") as channel:
        channel.writelines(lines)
    print(f"check_selftest: first two flops of chain {args.chain} swapped")


# Swap two scan inputs of a partition instance
def swap_scan_inputs(args):
    with open(args.netlist) as channel:
        text = channel.read()
    start = text.find(f"fit_partition {args.instance} (")
    if start < 0:
        sys.exit(f"check_selftest: no {args.instance} in {args.netlist}")
    match = re.compile(r"\.scan_in\(\{([^}]*)\}\)").search(text, start)
    if not match:
        sys.exit(f"check_selftest: {args.instance} has no scan_in bus")
    nets = [net.strip() for net in match.group(1).split(",")]
    width = len(nets)
    first, second = width - 1 - args.bits[0], width - 1 - args.bits[1]
    nets[first], nets[second] = nets[second], nets[first]
    swapped = ".scan_in({" + ",\n    ".join(nets) + "})"
    with open(args.out, "w") as channel:
        channel.write(text[:match.start()] + swapped + text[match.end():])
    print(f"check_selftest: scan_in[{args.bits[0]}] and scan_in[{args.bits[1]}] of {args.instance} swapped")


# Move the last flop of a chain to the end of the chain before it, in a block description
def move_flop(args):
    with open(args.chains) as channel:
        lines = channel.readlines()
    headers = {}
    last = {}
    current = None
    for number, line in enumerate(lines):
        if line.startswith("chain "):
            current = int(line.split()[1])
            headers[current] = number
        elif current is not None and line.startswith("  "):
            last[current] = number
    source, target = args.chain, args.chain - 1
    if source not in last or target not in last:
        sys.exit(f"check_selftest: no chains {target} and {source} in {args.chains}")
    for chain, change in ((source, -1), (target, 1)):
        length = int(re.search(r"length (\d+)", lines[headers[chain]]).group(1))
        lines[headers[chain]] = re.sub(r"length \d+", f"length {length + change}", lines[headers[chain]])
    flop = lines.pop(last[source])
    lines.insert(last[target] + 1, flop)
    with open(args.out, "w") as channel:
        channel.writelines(lines)
    print(f"check_selftest: {flop.strip()} moved from the end of chain {source} to the end of chain {target}")


# Give every partition a shift load it could never draw
def heavy_power(args):
    with open(args.out, "w") as channel:
        for part in range(4):
            channel.write(f"shift u_part{part} {args.watts} 0.0\n")
    print(f"check_selftest: {args.watts} W for each partition")


# Move one pin of an abstract
def move_pin(args):
    text = open(args.lef).read()
    block = re.search(r"^  PIN " + re.escape(args.pin) + r"\n.*?^  END " + re.escape(args.pin) + r"\n", text, re.M | re.S)
    if not block:
        sys.exit(f"check_selftest: no pin {args.pin} in {args.lef}")
    shift = args.dx

    def moved(match):
        left, bottom, right, top = (float(value) for value in match.group(1).split())
        return f"RECT  {left + shift:.2f} {bottom:g} {right + shift:.2f} {top:g} ;"

    changed, count = re.subn(r"RECT\s+([-\d. ]+?)\s*;", moved, block.group(0), count=1)
    if count != 1:
        sys.exit(f"check_selftest: pin {args.pin} has no shape")
    with open(args.out, "w") as channel:
        channel.write(text[:block.start()] + changed + text[block.end():])
    print(f"check_selftest: {args.pin} moved by {shift} um in {args.out}")


# Remove one supply pin of an abstract
def drop_supply_pin(args):
    text = open(args.lef).read()
    block = re.search(r"^  PIN " + args.net + r"\n.*?^  END " + args.net + r"\n", text, re.M | re.S)
    if not block:
        sys.exit(f"check_selftest: no pin {args.net} in {args.lef}")
    ports = list(re.finditer(r"^    PORT\n.*?^    END\n", block.group(0), re.M | re.S))
    if len(ports) <= args.index:
        sys.exit(f"check_selftest: {args.net} has {len(ports)} ports")
    port = ports[args.index]
    changed = block.group(0)[:port.start()] + block.group(0)[port.end():]
    with open(args.out, "w") as channel:
        channel.write(text[:block.start()] + changed + text[block.end():])
    print(f"check_selftest: {args.net} port {args.index} removed in {args.out}, {len(ports) - 1} left")


# Shift every value of one check arc of a Liberty view
def alter_arc(args):
    text = open(args.lib).read()

    def group_end(start):
        depth = 0
        for index in range(text.index("{", start), len(text)):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                return index + 1
        sys.exit(f"check_selftest: unbalanced group in {args.lib}")

    pin = text.find(f'pin("{args.pin}")')
    if pin < 0:
        sys.exit(f"check_selftest: no pin {args.pin} in {args.lib}")
    pin_end = group_end(pin)
    kind = text.find(f"timing_type : {args.timing_type};", pin, pin_end)
    if kind < 0:
        sys.exit(f"check_selftest: pin {args.pin} has no {args.timing_type} arc")
    start = text.rfind("timing()", pin, kind)
    end = group_end(start)

    def shifted(match):
        numbers = [float(value) + args.delta for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:g}" for value in numbers) + '"'

    arc, count = re.subn(r'"([-\d.e,]+)"', shifted, text[start:end])
    if count == 0:
        sys.exit(f"check_selftest: the {args.timing_type} arc of {args.pin} has no values")
    with open(args.out, "w") as channel:
        channel.write(text[:start] + arc + text[end:])
    print(f"check_selftest: {args.timing_type} of {args.pin} moved by {args.delta:+} ns in {count} rows of {args.out}")


# Take the read state off the clock pin of an SRAM view
def drop_energy(args):
    with open(args.liberty) as channel:
        text = channel.read()
    text, count = re.subn(r'when\s*:\s*"A_MEN\s*&\s*!A_WEN\s*&\s*A_REN"\s*;', "", text)
    if count != 1:
        sys.exit(f"check_selftest: {count} read states in {args.liberty}, expected 1")
    with open(args.out, "w") as channel:
        channel.write(text)
    print(f"check_selftest: {args.out} has no read state on A_CLK")


# Hide from a partition's dump the cells that drive one SRAM pin
def drop_driver(args):
    target = f"( {args.instance} {args.pin} )"
    statement = ""
    inside = False
    cells = []
    with open(args.layout) as channel:
        for line in channel:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            if target in statement:
                cells = [name for name, _ in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
                         if name != args.instance]
                break
            statement = ""
    if not cells:
        sys.exit(f"check_selftest: no net with {target} in {args.layout}")
    names = {name.replace("\\", "") for name in cells}
    renamed = 0
    depth = None
    with open(args.saif) as source, open(args.out, "w") as channel:
        for line in source:
            match = re.match(r"(\s*)\(INSTANCE (\S+)\s*$", line)
            if match:
                indent = len(match.group(1))
                if match.group(2) == args.scope:
                    depth = indent
                elif depth is not None and indent <= depth:
                    depth = None
                elif depth is not None and match.group(2) in names:
                    line = line.rstrip("\n") + "_hidden\n"
                    renamed += 1
            channel.write(line)
    if renamed == 0:
        sys.exit(f"check_selftest: none of {sorted(names)} in scope {args.scope} of {args.saif}")
    print(f"check_selftest: {', '.join(sorted(names))} hidden in {args.scope}, the drivers of {args.instance}/{args.pin}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("break-chain")
    command.add_argument("netlist")
    command.add_argument("chains")
    command.add_argument("--chain", type=int, default=1)
    command.add_argument("--position", type=int, default=12)
    command.add_argument("--out", required=True)
    command.set_defaults(run=break_chain)
    command = commands.add_parser("drop-reset")
    command.add_argument("source")
    command.add_argument("files")
    command.add_argument("--out", required=True)
    command.add_argument("--out-files", required=True)
    command.set_defaults(run=drop_reset)
    command = commands.add_parser("scale-spef")
    command.add_argument("spef")
    command.add_argument("--factor", type=float, default=200.0)
    command.add_argument("--out", required=True)
    command.set_defaults(run=scale_spef)
    command = commands.add_parser("delay-cells")
    command.add_argument("defin")
    command.add_argument("--master", default="sg13g2_buf_1")
    command.add_argument("--delay", default="sg13g2_dlygate4sd3_1")
    command.add_argument("--out", required=True)
    command.set_defaults(run=delay_cells)
    command = commands.add_parser("swap-ends")
    command.add_argument("chains")
    command.add_argument("--chain", type=int, default=0)
    command.add_argument("--out", required=True)
    command.set_defaults(run=swap_ends)
    command = commands.add_parser("swap-scan-inputs")
    command.add_argument("netlist")
    command.add_argument("--instance", default="u_part1")
    command.add_argument("--bits", type=int, nargs=2, default=[1, 2])
    command.add_argument("--out", required=True)
    command.set_defaults(run=swap_scan_inputs)
    command = commands.add_parser("move-flop")
    command.add_argument("chains")
    command.add_argument("--chain", type=int, default=10)
    command.add_argument("--out", required=True)
    command.set_defaults(run=move_flop)
    command = commands.add_parser("heavy-power")
    command.add_argument("--watts", type=float, default=20.0)
    command.add_argument("--out", required=True)
    command.set_defaults(run=heavy_power)
    command = commands.add_parser("move-pin")
    command.add_argument("lef")
    command.add_argument("--pin", default="cand_valid")
    command.add_argument("--dx", type=float, default=0.96)
    command.add_argument("--out", required=True)
    command.set_defaults(run=move_pin)
    command = commands.add_parser("drop-supply-pin")
    command.add_argument("lef")
    command.add_argument("--net", default="VDD")
    command.add_argument("--index", type=int, default=0)
    command.add_argument("--out", required=True)
    command.set_defaults(run=drop_supply_pin)
    command = commands.add_parser("alter-arc")
    command.add_argument("lib")
    command.add_argument("--pin", default="cand_valid")
    command.add_argument("--timing-type", default="setup_rising")
    command.add_argument("--delta", type=float, default=1.0)
    command.add_argument("--out", required=True)
    command.set_defaults(run=alter_arc)
    command = commands.add_parser("drop-energy")
    command.add_argument("liberty")
    command.add_argument("--out", required=True)
    command.set_defaults(run=drop_energy)
    command = commands.add_parser("drop-driver")
    command.add_argument("layout")
    command.add_argument("saif")
    command.add_argument("--instance", required=True)
    command.add_argument("--pin", required=True)
    command.add_argument("--scope", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=drop_driver)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
