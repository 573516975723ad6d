#!/usr/bin/env python3
"""Hold cells of the top by path class."""

import argparse
import collections
import csv
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("fast", "slow")
STAGES = ("6_cts", "6_test", "7_route", "7_eco", "7_eco_test")
PORT = re.compile(r"^[A-Za-z_]\w*(\[\d+\])?$")


def components(path):
    names = {}
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                fields = line.split()
                if len(fields) > 2 and fields[0] == "-":
                    names[fields[1]] = fields[2]
    if not names:
        sys.exit(f"hold_classes: no components in {path}")
    return names


def side(point):
    if point.startswith("u_part") and "." not in point.split("/")[0]:
        return "partition"
    if PORT.match(point) and "$" not in point:
        return "port"
    return "top"


def path_class(start, end, start_clock, end_clock, end_pin, mode):
    if start_clock != end_clock:
        return "test-clock phase boundary" if mode != "func" else "clock domain crossing"
    launch, capture = side(start), side(end)
    if launch == "partition" and capture == "partition":
        return "partition to partition"
    if launch == "partition":
        return "partition to top"
    if capture == "partition":
        return "top or port to partition"
    if launch == "port":
        return "input port to top"
    if capture == "port":
        return "top to output port"
    if end_pin.endswith("/SCD"):
        return "scan hop"
    return "top internal" if mode == "func" else "top internal, test modes only"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True, help="folder of final_MODE_CORNER.csv")
    parser.add_argument("--layouts", required=True, help="folder of the stages' DEF files")
    parser.add_argument("--areas", required=True, help="cell LEF for the masters' areas")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read each cell's worst hold path in every mode and corner
    paths = collections.defaultdict(dict)
    for mode in MODES:
        for corner in CORNERS:
            name = f"{args.paths}/final_{mode}_{corner}.csv"
            with open(name) as stream:
                rows = list(csv.reader(stream))
            if not rows:
                sys.exit(f"hold_classes: {name} is empty")
            for row in rows:
                if len(row) != 10:
                    sys.exit(f"hold_classes: unparsed line in {name}: {row}")
                paths[row[0]][(mode, corner)] = row
    print(f"hold_classes: {len(paths)} hold cells")

    # Find the stage that inserted each cell
    inserted = {}
    for stage in STAGES:
        for name in components(f"{args.layouts}/{stage}.def"):
            if name in paths and name not in inserted:
                inserted[name] = stage

    # Take the master areas from the cell LEF
    areas = {}
    master = None
    with open(args.areas) as stream:
        for line in stream:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                master = fields[1]
            elif fields[:1] == ["SIZE"] and master:
                areas[master] = float(fields[1]) * float(fields[3])

    # Bind each cell to its worst mode and corner
    table = collections.defaultdict(lambda: {"cells": 0, "area": 0.0, "launch": [], "capture": [],
                                              "modes": collections.Counter(), "stages": collections.Counter()})
    unbound = 0
    for name, found in paths.items():
        timed = {key: row for key, row in found.items() if row[2] != "-"}
        stage = inserted.get(name, "final")
        if not timed:
            kind, key, row = "no hold path", None, next(iter(found.values()))
            unbound += 1
        else:
            key = min(timed, key=lambda item: float(timed[item][8]))
            row = timed[key]
            kind = path_class(row[2], row[4], row[3], row[5], row[9], key[0])
        entry = table[kind]
        entry["cells"] += 1
        entry["area"] += areas.get(row[1], 0.0)
        entry["stages"][stage] += 1
        if key:
            entry["modes"][f"{key[0]} {key[1]}"] += 1
            entry["launch"].append(float(row[6]))
            entry["capture"].append(float(row[7]))
        if row[1] not in areas:
            sys.exit(f"hold_classes: no area for {row[1]}")

    # Write the table
    with open(args.out, "w") as stream:
        writer = csv.writer(stream)
        writer.writerow(["class", "cells", "area_um2", "launch_latency_ns", "capture_latency_ns",
                         "binding_mode_corner", "inserted_by"])
        for kind, entry in sorted(table.items(), key=lambda item: -item[1]["area"]):
            mean = lambda values: f"{sum(values) / len(values):.3f}" if values else "-"
            writer.writerow([kind, entry["cells"], f"{entry['area']:.0f}", mean(entry["launch"]), mean(entry["capture"]),
                             " ".join(f"{key}:{count}" for key, count in entry["modes"].most_common()),
                             " ".join(f"{key}:{count}" for key, count in entry["stages"].most_common())])
    print(f"hold_classes: {unbound} cells on no hold path, table in {args.out}")
    with open(args.out) as stream:
        print(stream.read())


if __name__ == "__main__":
    main()
