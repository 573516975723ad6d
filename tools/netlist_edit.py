#!/usr/bin/env python3
"""Netlist edits between gatesyn, laypnr and eqcheck."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+\s|[\w$]+)(\s*)\((.*?)\);", re.S | re.M)
MODULE = re.compile(r"^module\s+([\w$]+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)


def split_modules(text):
    return list(MODULE.finditer(text))


def pin_net(connections, pin):
    found = re.search(r"\.%s\(\s*([^)]*?)\s*\)" % pin, connections)
    return found.group(1) if found else None


def tie_low_nets(body):
    """Constant-low nets: tie cell outputs and the buffers behind them."""
    nets = {"1'b0", "1'h0"}
    buffers = []
    for match in INSTANCE.finditer(body):
        if match.group(2).startswith("sg13g2_tielo"):
            nets.add(pin_net(match.group(5), "L_LO"))
        elif match.group(2).startswith("sg13g2_buf_"):
            buffers.append((pin_net(match.group(5), "A"), pin_net(match.group(5), "X")))
    grown = True
    while grown:
        grown = False
        for source, sink in buffers:
            if source in nets and sink not in nets:
                nets.add(sink)
                grown = True
    return nets


def connect_test_enable(body, cell, pin, net):
    """Move the test enable of inferred clock gates from a tie cell to the scan enable."""
    lows = tie_low_nets(body)
    moved = 0

    def rewrite(match):
        nonlocal moved
        if match.group(2) != cell:
            return match.group(0)
        connections = match.group(5)
        found = re.search(r"\.%s\(\s*([^)]*?)\s*\)" % pin, connections)
        if not found or found.group(1) not in lows:
            return match.group(0)
        moved += 1
        connections = connections[:found.start()] + ".%s(%s)" % (pin, net) + connections[found.end():]
        return "%s%s %s%s(%s);" % (match.group(1), match.group(2), match.group(3), match.group(4), connections)

    body = INSTANCE.sub(rewrite, body)

    # Every gate that synthesis inferred must now take the scan enable
    stray = [match.group(3).strip() for match in INSTANCE.finditer(body)
             if match.group(2) == cell and match.group(3).lstrip("\\").startswith("clockgate$")
             and pin_net(match.group(5), pin) != net]
    if stray:
        raise SystemExit("netlist_edit: %d inferred clock gates keep another %s, such as %s" % (len(stray), pin, stray[0]))
    return body, moved


def remove_port(header, body, port):
    """Make an output port an inner wire."""
    names = [name.strip() for name in header.split(",")]
    if port not in names:
        raise SystemExit("netlist_edit: no port %s" % port)
    header = ", ".join(name for name in names if name != port)
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
    body, count = declaration.subn(r"\1wire\2%s;" % port, body)
    if count != 1:
        raise SystemExit("netlist_edit: %s is no output of the top" % port)
    return header, body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--test-enable", metavar="NET", help="scan enable for the inferred clock gates")
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    parser.add_argument("--gate-pin", default="SCE")
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    top = [match for match in split_modules(text) if match.group(1) == arguments.top]
    if len(top) != 1:
        raise SystemExit("netlist_edit: module %s not found once in %s" % (arguments.top, arguments.netlist))
    top = top[0]
    header, body = top.group(2), top.group(3)

    if arguments.test_enable:
        ports = [name.strip() for name in header.split(",")]
        if arguments.test_enable not in ports:
            raise SystemExit("netlist_edit: %s has no port %s" % (arguments.top, arguments.test_enable))
        body, moved = connect_test_enable(body, arguments.gate_cell, arguments.gate_pin, arguments.test_enable)
        print("netlist_edit: %d %s test enables on %s" % (moved, arguments.gate_cell, arguments.test_enable))

    for port in arguments.remove_port:
        header, body = remove_port(header, body, port)
        print("netlist_edit: port %s removed" % port)

    module = "module %s(%s);%sendmodule" % (arguments.top, header, body)
    text = text[:top.start()] + module + text[top.end():]
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())
