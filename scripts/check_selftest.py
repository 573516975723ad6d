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


# Give every partition a shift load it could never draw
def heavy_power(args):
    with open(args.out, "w") as channel:
        for part in range(4):
            channel.write(f"shift u_part{part} {args.watts} 0.0\n")
    print(f"check_selftest: {args.watts} W for each partition")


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
    command = commands.add_parser("heavy-power")
    command.add_argument("--watts", type=float, default=20.0)
    command.add_argument("--out", required=True)
    command.set_defaults(run=heavy_power)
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
