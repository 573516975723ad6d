#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file by one factor, leaving resistances alone.

The kit's extraction rules are nominal. The slow corner takes the extracted
capacitance times 1.12 and the fast corner times 0.88, so the layout stages scale
the nominal file to time each corner as sign-off does.
"""

import argparse
import sys


def fail(text):
    print(f"scale_spef: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not 0.5 <= args.factor <= 2.0:
        fail(f"factor {args.factor} is out of range")

    nets = 0
    caps = 0
    in_cap = False
    with open(args.spef) as source, open(args.out, "w") as out:
        for number, line in enumerate(source, 1):
            words = line.split()
            if words and words[0] == "*D_NET":
                if len(words) != 3:
                    fail(f"{args.spef}:{number}: unparsed *D_NET line")
                line = f"*D_NET {words[1]} {float(words[2]) * args.factor:.6g}\n"
                nets += 1
                in_cap = False
            elif words and words[0].startswith("*"):
                in_cap = words[0] == "*CAP"
            elif in_cap and words:
                if len(words) not in (3, 4):
                    fail(f"{args.spef}:{number}: unparsed capacitance line")
                words[-1] = f"{float(words[-1]) * args.factor:.6g}"
                line = " ".join(words) + "\n"
                caps += 1
            out.write(line)
    if nets == 0 or caps == 0:
        fail(f"{args.spef} holds no net with a capacitance")
    print(f"scale_spef: {nets} nets, {caps} capacitances times {args.factor} into {args.out}")


if __name__ == "__main__":
    main()
