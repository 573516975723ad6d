#!/usr/bin/env python3
"""Write a copy of a GDS whose top cell has lost every instance of one cell.

The bad input of the strict antenna run's self-test: the top's GDS without the antenna
diodes that the layout placed in the top cell (beside the partitions' pins and by antenna
repair). The partitions' own diodes stay. Needs the klayout module ($PYTHON_EXE).

usage: strip_diodes.py IN.gds OUT.gds [--cell sg13g2_antennanp]
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('gds_in')
    parser.add_argument('gds_out')
    parser.add_argument('--cell', default='sg13g2_antennanp')
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds_in)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f'strip_diodes: {len(tops)} top cells in {args.gds_in}, not 1')
        return 1
    top = tops[0]
    diode = layout.cell_by_name(args.cell)
    if diode is None:
        print(f'strip_diodes: no cell {args.cell} in {args.gds_in}')
        return 1
    doomed = [inst for inst in top.each_inst() if inst.cell_index == diode]
    if not doomed:
        print(f'strip_diodes: the top cell {top.name} holds no {args.cell}')
        return 1
    for inst in doomed:
        inst.delete()
    layout.write(args.gds_out)
    print(f'strip_diodes: removed {len(doomed)} instances of {args.cell} from {top.name}, wrote {args.gds_out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
