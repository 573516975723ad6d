#!/usr/bin/env python3
"""Measure the metal polygons under a DRC run's minimum-area markers in another GDS.

The top's GDS as the sign-off command checks it holds each partition as a black box, so a
top wire that ends on a partition's pin can stand there as a short stub, and the kit's
minimum-area rules (M1.d to M5.d, TM1.d, TM2.d here as Mn.d) mark it. In the whole GDS the
stub and the pin are one polygon. This script reads every marker of the given marker
database, which must all be minimum-area markers, merges the marked layer's shapes of the
whole GDS (every level of the hierarchy) that touch a window 20 um wider than the marker on
each side, and measures the polygon that covers the marker against the rule's minimum, read
from the rule's description ("... = 0.144"). Shapes outside the window can only add to that
polygon, so the area measured is a lower bound.

A marker that the deck reports inside a placed cell (its deep mode names the cell and, for
a cell placed in several orientations, a variant) is carried to the top cell through the
placements that the marker database lists for that cell, and measured at each placement.

It prints one line a marker and a last line PASS or FAIL. It fails on a polygon below the
minimum, on a marker of any other rule, on a marker with no polygon under it, on a marker in
a cell that the database does not place in the top cell, and on a file it cannot read.
Needs the klayout module ($PYTHON_EXE).
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Rule prefix of the kit's minimum-area rules and the drawing layer (GDS layer, datatype)
AREA_LAYERS = {
    'M1': (8, 0), 'M2': (10, 0), 'M3': (30, 0), 'M4': (50, 0), 'M5': (67, 0),
    'TM1': (126, 0), 'TM2': (134, 0),
}


def read_database(path):
    """Return ({rule: description}, [(rule, cell, value text)], {cell: [(parent, trans)]})."""
    root = ElementTree.parse(path).getroot()
    descriptions = {}
    for category in root.iter('category'):
        name = (category.findtext('name') or '').strip()
        if name:
            descriptions[name] = category.findtext('description') or ''
    placements = {}
    cells = root.find('cells')
    for cell in (cells.findall('cell') if cells is not None else []):
        name = (cell.findtext('name') or '').strip()
        variant = (cell.findtext('variant') or '').strip()
        key = f'{name}:{variant}' if variant else name
        placements[key] = [((ref.findtext('parent') or '').strip(), (ref.findtext('trans') or '').strip())
                           for ref in cell.iter('ref')]
    markers = []
    items = root.find('items')
    if items is None:
        raise ValueError(f'{path} holds no items section')
    for item in items.findall('item'):
        rule = (item.findtext('category') or '').strip().strip("'")
        values = item.find('values')
        texts = [value.text or '' for value in values.findall('value')] if values is not None else []
        markers.append((rule, (item.findtext('cell') or '').strip(), texts))
    return descriptions, markers, placements


def to_top(cell, top, placements, depth=0):
    """Every transformation (um) from a marker database's cell to the top cell, or None."""
    if cell == top:
        return [db.DCplxTrans()]
    refs = placements.get(cell)
    if not refs or depth > 32:
        return None
    found = []
    for parent, trans in refs:
        above = to_top(parent, top, placements, depth + 1)
        if above is None:
            return None
        found.extend(outer * db.DCplxTrans.from_s(trans) for outer in above)
    return found


def marker_box(texts):
    """The bounding box (um) of a marker's polygon or box value."""
    for text in texts:
        match = re.match(r'\s*(polygon|box):\s*\((.*)\)\s*$', text)
        if match:
            points = [tuple(float(v) for v in pair.split(',')) for pair in re.split(r';', match.group(2))]
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            return min(xs), min(ys), max(xs), max(ys)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--report', required=True, help='marker database of a run of the kit deck')
    parser.add_argument('--gds', required=True, help='the whole GDS to measure in')
    parser.add_argument('--top', required=True, help='top cell of the GDS')
    args = parser.parse_args()

    failures = []
    try:
        descriptions, markers, placements = read_database(args.report)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        print(f'check_area_markers: marker database not read: {error}')
        print('FAIL')
        return 1
    if not markers:
        print('check_area_markers: the marker database holds no marker to measure')
        print('FAIL')
        return 1
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f'check_area_markers: GDS not read: {error}')
        print('FAIL')
        return 1
    top = layout.cell(args.top)
    if top is None:
        print(f'check_area_markers: no cell {args.top} in {args.gds}')
        print('FAIL')
        return 1
    measured = 0
    for rule, cell, texts in markers:
        match = re.match(r'^(M[1-5]|TM[12])\.d$', rule)
        if not match:
            failures.append(f'{rule}: not a minimum-area rule')
            continue
        limit = re.search(r'=\s*([0-9.]+)\s*$', descriptions.get(rule, '').strip())
        if not limit:
            failures.append(f'{rule}: no minimum in its description {descriptions.get(rule)!r}')
            continue
        minimum = float(limit.group(1))
        box = marker_box(texts)
        transforms = to_top(cell, args.top, placements)
        if box is None or transforms is None:
            failures.append(f'{rule}: marker in cell {cell!r} without a polygon placed in the top cell')
            continue
        layer = layout.find_layer(*AREA_LAYERS[match.group(1)])
        if layer is None:
            failures.append(f'{rule}: the GDS has no layer {AREA_LAYERS[match.group(1)]}')
            continue
        for trans in transforms:
            placed = db.DBox(*box).transformed(trans)
            measure(layout, top, layer, rule, match.group(1), minimum, placed, failures)
        measured += len(transforms)
    print(f'FIGURE area_markers {len(markers)}')
    print(f'FIGURE area_markers_measured {measured}')
    print(f'FIGURE area_markers_below_minimum {sum(1 for f in failures if "below" in f)}')
    for failure in failures:
        print(f'check_area_markers: {failure}')
    print('FAIL' if failures else f'PASS: all {measured} placed markers lie on polygons at or above the minimum')
    return 1 if failures else 0


def measure(layout, top, layer, rule, name, minimum, placed, failures):
    """Measure the merged polygon under one marker (a box in um, in the top cell)."""
    dbu = layout.dbu
    x1, y1, x2, y2 = placed.left, placed.bottom, placed.right, placed.top
    mark = db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
    near = db.Box(mark.left - 20000, mark.bottom - 20000, mark.right + 20000, mark.top + 20000)
    shapes = db.Region(top.begin_shapes_rec_touching(layer, near)).merged()
    covering = [polygon for polygon in shapes.each() if not (db.Region(polygon) & db.Region(mark)).is_empty()]
    if not covering:
        failures.append(f'{rule} at ({x1:.3f}, {y1:.3f}): no {name} shape under the marker')
        return
    area = max(polygon.area() for polygon in covering) * dbu * dbu
    verdict = 'ok' if area >= minimum else 'BELOW'
    print(f'check_area_markers: {rule} at ({x1:.3f}, {y1:.3f}): polygon of {area:.4f} um2 in the whole GDS, '
          f'minimum {minimum} ({verdict})')
    if area < minimum:
        failures.append(f'{rule} at ({x1:.3f}, {y1:.3f}): {area:.4f} um2 below {minimum}')


if __name__ == '__main__':
    sys.exit(main())
