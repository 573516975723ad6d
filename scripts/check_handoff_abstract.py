#!/usr/bin/env python3
"""Hand-off abstract against the GDS"""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

import klayout.db as db

EDGE_NAMES = ("west", "east", "south", "north")


# GDS layer and datatypes of each layer name, from the flow's map file
def read_map(path):
    drawing, pins, labels = {}, {}, {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, kinds, number, datatype = words
        spec = (int(number), int(datatype))
        if name == "NAME" and kinds.endswith("/PIN"):
            labels[kinds[:-len("/PIN")]] = spec
        elif kinds == "PIN,LEFPIN":
            pins[name] = spec
        elif kinds.startswith("NET,"):
            drawing[name] = spec
    return drawing, pins, labels


def read_abstract(path):
    abstract = {"routing": [], "pins": [], "obs": []}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "size":
            abstract["size"] = (int(words[1]), int(words[2]))
        elif words[0] == "units":
            abstract["units"] = int(words[1])
        elif words[0] == "routing":
            abstract["routing"].append(words[1])
        elif words[0] == "pin":
            name, use, direction, layer = words[1:5]
            abstract["pins"].append((name, use, direction, layer, db.Box(*map(int, words[5:9]))))
        elif words[0] == "obs":
            abstract["obs"].append((words[1], db.Box(*map(int, words[2:6]))))
        else:
            sys.exit(f"check_handoff: FAIL abstract, unparsed line in {path}: {line.strip()}")
    if "size" not in abstract or "units" not in abstract:
        sys.exit(f"check_handoff: FAIL abstract, {path} has no size or units")
    return abstract


def edge_of(box, width, height):
    gaps = (box.left, width - box.right, box.bottom, height - box.top)
    return EDGE_NAMES[gaps.index(min(gaps))], min(gaps)


def micron(value, units):
    return f"{value / units:,.2f}"


def check(args):
    problems = []
    drawing, pin_spec, label_spec = read_map(args.map)
    abstract = read_abstract(args.abstract)
    units = abstract["units"]
    width, height = abstract["size"]

    # Read the GDS
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.cell)
    if top is None:
        sys.exit(f"check_handoff: FAIL abstract, no cell {args.cell} in {args.gds}")
    if round(layout.dbu * units) != 1:
        sys.exit(f"check_handoff: FAIL abstract, GDS unit {layout.dbu} um against {units} a micron in the LEF")
    print(f"handoff_abstract: {args.cell}, LEF {micron(width, units)} x {micron(height, units)} um, "
          f"GDS extent {top.dbbox()}")
    die = db.Box(0, 0, width, height)
    if (die + top.bbox()) != die:
        problems.append(f"GDS extent {top.dbbox()} lies outside the LEF size")

    def layer_index(spec):
        return layout.find_layer(*spec)

    # Pin shapes and labels of the top cell, by layer
    lef_shapes = defaultdict(db.Region)
    lef_pins = defaultdict(list)
    for name, use, direction, layer, box in abstract["pins"]:
        lef_shapes[layer].insert(box)
        lef_pins[name].append((layer, box, use))
    for layer in abstract["routing"] + sorted(set(lef_shapes) - set(abstract["routing"])):
        if layer not in pin_spec or layer not in label_spec:
            problems.append(f"layer {layer} has no pin or label datatype in the map")
            continue
        index = layer_index(pin_spec[layer])
        gds_region = db.Region(top.shapes(index)) if index is not None else db.Region()
        gds_region.merge()
        lef_region = lef_shapes[layer].merged()
        difference = gds_region ^ lef_region
        if not difference.is_empty():
            problems.append(f"{layer}: pin shapes differ between LEF and GDS over {difference.area() / units ** 2:.3f} um2, "
                            f"first at {difference.bbox().to_dtype(layout.dbu)}")
        if lef_region.count() or gds_region.count():
            print(f"  {layer}: {lef_region.count()} LEF pin shapes, {gds_region.count()} GDS pin shapes")

    # Every label names a LEF pin and lies on its shape, and every LEF pin has a label
    labelled = defaultdict(int)
    for layer, spec in label_spec.items():
        index = layer_index(spec)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if not shape.is_text():
                continue
            text = shape.text
            point = db.Point(text.x, text.y)
            shapes = [box for pin_layer, box, use in lef_pins.get(text.string, []) if pin_layer == layer]
            if not shapes:
                problems.append(f"GDS label {text.string} on {layer} names no LEF pin on that layer")
            elif not any(box.contains(point) for box in shapes):
                problems.append(f"GDS label {text.string} on {layer} at {point.to_dtype(layout.dbu)} lies off its LEF pin")
            else:
                labelled[text.string] += 1
    unlabelled = sorted(name for name in lef_pins if not labelled[name])
    if unlabelled:
        problems.append(f"{len(unlabelled)} LEF pins have no GDS label, such as {', '.join(unlabelled[:5])}")
    signals = [name for name in lef_pins if lef_pins[name][0][2] == "SIGNAL"]
    print(f"  {len(signals)} signal pins, {len(lef_pins) - len(signals)} supply pins, "
          f"{sum(labelled.values())} GDS labels on them")

    # Supply pins
    for name in sorted(name for name in lef_pins if lef_pins[name][0][2] in ("POWER", "GROUND")):
        layers = sorted({layer for layer, box, use in lef_pins[name]})
        taps = db.Region([box for layer, box, use in lef_pins[name]]).merged()
        sides = defaultdict(int)
        for polygon in taps.each():
            side, gap = edge_of(polygon.bbox(), width, height)
            sides[side if gap == 0 else "inside"] += 1
        summary = ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
        print(f"  {name}: {taps.count()} pins on {', '.join(layers)} ({summary})")
        if layers != [args.supply_layer]:
            problems.append(f"{name} has pins on {', '.join(layers)}, not on {args.supply_layer} alone")
        if args.taps is not None:
            expected = {"north": args.taps // 2, "south": args.taps - args.taps // 2}
            if dict(sides) != expected:
                problems.append(f"{name} has {summary or 'no pins'}, expected {args.taps // 2} north and "
                                f"{args.taps - args.taps // 2} south")

    # Signal pins by group, for the integration notes
    groups = defaultdict(list)
    for name in signals:
        groups[re.sub(r"\[\d+\]$", "", name)].extend(lef_pins[name])
    for group, shapes in sorted(groups.items()):
        boxes = [box for layer, box, use in shapes]
        side = {edge_of(box, width, height)[0] for box in boxes}
        layers = sorted({layer for layer, box, use in shapes})
        span = (min(box.bottom for box in boxes), max(box.top for box in boxes)) if side <= {"west", "east"} \
            else (min(box.left for box in boxes), max(box.right for box in boxes))
        axis = "y" if side <= {"west", "east"} else "x"
        print(f"  pins {group}: {'/'.join(sorted(side))}, {', '.join(layers)}, "
              f"{axis} = {micron(span[0], units)} to {micron(span[1], units)}")

    # Every routing layer drawn anywhere in the GDS is blocked over the whole die
    obstructed = defaultdict(db.Region)
    for layer, box in abstract["obs"]:
        obstructed[layer].insert(box)
    used = []
    for layer in abstract["routing"]:
        index = layer_index(drawing[layer]) if layer in drawing else None
        if index is not None and not top.bbox_per_layer(index).empty():
            used.append(layer)
    for layer in used:
        open_area = db.Region(die) - obstructed[layer].merged()
        if not open_area.is_empty():
            problems.append(f"{layer} is drawn in the GDS but its obstruction leaves "
                            f"{open_area.area() / units ** 2:,.1f} um2 of the die open")
    spare = sorted(set(obstructed) - set(used))
    print(f"  routing layers in the GDS: {', '.join(used)}; obstructed in the LEF: {', '.join(sorted(obstructed))}"
          + (f"; obstructed but not drawn: {', '.join(spare)}" if spare else ""))
    print(f"FIGURE handoff_abstract_{args.cell}_pins {len(lef_pins)}")
    print(f"FIGURE handoff_abstract_{args.cell}_problems {len(problems)}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--taps", type=int, help="supply pins a rail, half on the north edge and half on the south")
    parser.add_argument("--reader", required=True, help="command line that runs a Tcl script")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    missing = [path for path in (args.lef, args.gds, args.tech_lef, args.map) if not os.path.isfile(path)]
    if missing:
        sys.exit(f"check_handoff: FAIL abstract {args.cell}, missing {', '.join(missing)}")
    os.makedirs(args.out, exist_ok=True)

    # Read the LEF in a fresh session of the reader
    args.abstract = os.path.join(args.out, f"{args.cell}.lef.txt")
    log = os.path.join(args.out, f"{args.cell}.lef.log")
    if os.path.exists(args.abstract):
        os.remove(args.abstract)
    environment = dict(os.environ, TECH_LEF=args.tech_lef, BLOCK_LEF=args.lef, CELL=args.cell, OUT=args.abstract)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_lef.tcl")
    with open(log, "w") as channel:
        try:
            result = subprocess.run(args.reader.split() + [script], stdout=channel, stderr=subprocess.STDOUT,
                                    env=environment, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            sys.exit(f"check_handoff: FAIL abstract {args.cell}, the LEF reader timed out")
    trouble = [line.strip() for line in open(log) if re.search(r"\[(ERROR|WARNING)|^Error", line)]
    if result.returncode != 0 or not os.path.isfile(args.abstract):
        sys.exit(f"check_handoff: FAIL abstract {args.cell}, the LEF reader failed (exit {result.returncode}), see {log}")

    problems = check(args)
    problems += [f"LEF reader: {line}" for line in trouble]
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"check_handoff: FAIL abstract {args.cell}, {len(problems)} differences between {args.lef} and {args.gds}")
        sys.exit(1)
    print(f"check_handoff: PASS abstract {args.cell}, pins, supply pins and obstructions of the LEF match the GDS")


if __name__ == "__main__":
    main()
