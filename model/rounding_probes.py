#!/usr/bin/env python3
"""Rounding probes of the top testbench"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import case_files
import gtf_model as gm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "gafftopsail_tb.sv")
CASES = os.path.join(ROOT, "tests", "cases", "missing")
ENTRY = re.compile(r"\{128'h([0-9a-f]{32}), 128'h([0-9a-f]{32})\}")


def main():
    parser = argparse.ArgumentParser(description="Refit the bench's rounding probes with the "
                                     "missing set's constants and write their expected tracks")
    parser.add_argument("--check", action="store_true", help="only report probes that differ")
    args = parser.parse_args()

    # Read the probes and the set they belong to
    with open(BENCH) as handle:
        text = handle.read()
    start = text.index("ROUNDING_PROBES [PROBE_COUNT] = '{")
    end = text.index("};", start)
    table = text[start:end]
    probes = ENTRY.findall(table)
    if not probes:
        print("rounding_probes: no probe table in %s" % BENCH)
        return 1
    constants, _, _, _, t2, guard = case_files.read_set(CASES)
    print("rounding_probes: %d probes, THRESH %d, GUARD %d" % (len(probes), t2, guard))

    # Fit each probe and compare with the bench's track
    changed = 0
    for index, (candidate_hex, track_hex) in enumerate(probes):
        candidate = gm.unpack_candidate(int(candidate_hex, 16))
        if candidate.sector not in constants:
            print("rounding_probes: probe %d is for sector %d, which the set does not load"
                  % (index, candidate.sector))
            return 1
        track = "%032x" % gm.pack_track(gm.fit_candidate(candidate, constants[candidate.sector], t2, guard))
        if track != track_hex:
            changed += 1
            print("rounding_probes: probe %d expects %s, model %s" % (index, track_hex, track))
            table = table.replace("128'h%s, 128'h%s" % (candidate_hex, track_hex),
                                  "128'h%s, 128'h%s" % (candidate_hex, track))
    print("rounding_probes: %d of %d probes differ from the model" % (changed, len(probes)))
    if args.check:
        return 1 if changed else 0

    # Write the model's tracks into the table
    if changed:
        with open(BENCH, "w", newline="\n") as handle:
            handle.write(text[:start] + table + text[end:])
        print("rounding_probes: wrote %s" % BENCH)
    return 0


if __name__ == "__main__":
    sys.exit(main())
