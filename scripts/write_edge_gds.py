#!/usr/bin/env python3
"""Write the top's GDS with each partition cut down to its edges, for the kit's full deck.

The kit's full deck did not finish on the top's whole GDS within a session, while it ran
to its end on the partition's own GDS and on the top with each partition as a black box.
What neither of those runs sees is the top's shapes beside and over a partition's own
shapes. This writes a GDS in which each partition instance keeps, in its own orientation:

- every instance and shape of the partition that touches a band of --band um inside its
  outline, whole and uncut, on every layer;
- every shape of the partition on the layers of --full-layers, over its whole area, since
  the top's own wires and straps lie over the partitions on those layers (TopMetal1, the
  TopVia1 under it and Metal5 under that, in this design; the top adds TopVia2 and
  TopMetal2, which the partition does not use).

The top's own shapes and its other instances are left as they are. Shapes are copied and
never cut, so the deck sees no edge that the design does not have; the partition's inside,
away from the band and below those layers, is empty, and the partition's own run of the
deck judges it.

--verify compares a written GDS with the whole GDS: within every band, on every layer, and
over each partition on the full layers, the two must hold the same geometry, and the top's
own shapes must be the same everywhere. It fails on any difference, on a missing cell or
layer and on an empty band.
"""

import argparse
import sys

import klayout.db as db


def parse_layers(text):
    layers = set()
    for item in text.split(','):
        item = item.strip()
        if not item:
            continue
        if not item.isdigit():
            raise SystemExit(f'write_edge_gds: bad layer number {item!r}')
        layers.add(int(item))
    return layers


def band_boxes(box, band):
    """The four boxes of the band inside box, in the box's own coordinates."""
    inner = box.enlarged(-band, -band)
    if inner.empty():
        return [box]
    return [db.Box(box.left, box.bottom, box.right, inner.bottom),
            db.Box(box.left, inner.top, box.right, box.top),
            db.Box(box.left, inner.bottom, inner.left, inner.top),
            db.Box(inner.right, inner.bottom, box.right, inner.top)]


def partition_instances(top, partition):
    found = [inst for inst in top.each_inst() if inst.cell.name == partition]
    if not found:
        raise SystemExit(f'write_edge_gds: {top.name} holds no instance of {partition}')
    for inst in found:
        if inst.is_regular_array():
            raise SystemExit(f'write_edge_gds: {partition} is placed as an array, which this does not handle')
    return found


def write(args):
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    part = layout.cell(args.partition)
    if top is None or part is None:
        raise SystemExit(f'write_edge_gds: {args.gds} lacks cell {args.top} or {args.partition}')
    band = int(round(args.band / layout.dbu))
    full = parse_layers(args.full_layers)
    outline = part.bbox()
    # an instance or shape touches the band unless its box lies wholly inside the inner box
    inner = outline.enlarged(-band - 1, -band - 1)

    def in_band(box):
        return inner.empty() or not box.inside(inner)

    edge = layout.create_cell(args.partition + '_edges')
    kept_instances = 0
    for inst in part.each_inst():
        if inst.is_regular_array():
            raise SystemExit(f'write_edge_gds: {part.name} holds an array instance, which this does not handle')
        if in_band(inst.bbox()):
            edge.insert(inst.cell_inst)
            kept_instances += 1
    kept_shapes = 0
    flat_shapes = 0
    for li in layout.layer_indexes():
        info = layout.get_info(li)
        if info.layer in full:
            # every shape of the layer, child cells included, flat
            iterator = db.RecursiveShapeIterator(layout, part, li)
            while not iterator.at_end():
                edge.shapes(li).insert(iterator.shape(), iterator.trans())
                flat_shapes += 1
                iterator.next()
            continue
        for shape in part.shapes(li).each():
            if in_band(shape.bbox()):
                edge.shapes(li).insert(shape)
                kept_shapes += 1
    places = partition_instances(top, args.partition)
    for inst in places:
        inst.cell_index = edge.cell_index()
    # write only the top's own tree, so that the partition's whole cell is left out
    options = db.SaveLayoutOptions()
    options.format = 'GDS2'
    options.select_cell(top.cell_index())
    layout.write(args.out, options)
    print(f'write_edge_gds: {len(places)} instances of {args.partition} cut to a band of {args.band} um '
          f'({kept_instances} instances and {kept_shapes} shapes kept whole) and to every shape on layers '
          f'{",".join(str(n) for n in sorted(full))} ({flat_shapes} shapes); wrote {args.out}')


def layer_map(layout):
    return {(layout.get_info(li).layer, layout.get_info(li).datatype): li for li in layout.layer_indexes()}


def region_of(layout, cell, li, box=None):
    if li is None:
        return db.Region()
    if box is None:
        return db.Region(db.RecursiveShapeIterator(layout, cell, li))
    return db.Region(db.RecursiveShapeIterator(layout, cell, li, box, False)) & db.Region(box)


def own_region(layout, cell, li, skip):
    """The cell's shapes on a layer, with the instances of the cells named in skip left out."""
    if li is None:
        return db.Region()
    iterator = db.RecursiveShapeIterator(layout, cell, li)
    for name in skip:
        iterator.unselect_cells(name)
    return db.Region(iterator)


def verify(args):
    whole = db.Layout()
    whole.read(args.gds)
    edge = db.Layout()
    edge.read(args.verify)
    failures = []
    wtop, etop = whole.cell(args.top), edge.cell(args.top)
    wpart = whole.cell(args.partition)
    if wtop is None or wpart is None or etop is None:
        raise SystemExit(f'write_edge_gds: FAIL: a GDS lacks cell {args.top} or {args.partition}')
    if abs(whole.dbu - edge.dbu) > 1e-12:
        raise SystemExit('write_edge_gds: FAIL: the two GDS have different database units')
    band = int(round(args.band / whole.dbu))
    full = parse_layers(args.full_layers)
    places = partition_instances(wtop, args.partition)
    outline = wpart.bbox()
    wmap, emap = layer_map(whole), layer_map(edge)
    missing = sorted(set(wmap) - set(emap))
    if missing:
        failures.append(f'layers missing from {args.verify}: {missing}')
    edge_names = {cell.name for cell in edge.each_cell()}
    skip_edge = [name for name in (args.partition, args.partition + '_edges') if name in edge_names]
    compared = 0
    for key in sorted(wmap):
        wli, eli = wmap[key], emap.get(key)
        # the top's own shapes, partitions left out
        diff = own_region(whole, wtop, wli, [args.partition]) ^ own_region(edge, etop, eli, skip_edge)
        if not diff.is_empty():
            failures.append(f'layer {key[0]}/{key[1]}: the top\'s own shapes differ over {diff.area() * whole.dbu ** 2:.3f} um2')
        for inst in places:
            trans = inst.trans
            if key[0] in full:
                areas = [outline.transformed(trans)]
            else:
                areas = [box.transformed(trans) for box in band_boxes(outline, band)]
            for area in areas:
                a = region_of(whole, wtop, wli, area)
                b = region_of(edge, etop, eli, area)
                diff = a ^ b
                compared += 1
                if not diff.is_empty():
                    failures.append(f'layer {key[0]}/{key[1]}: {diff.area() * whole.dbu ** 2:.3f} um2 differ in '
                                    f'{area} of the partition at {trans}')
    band_area = sum(box.area() for box in band_boxes(outline, band)) * whole.dbu ** 2
    if band_area <= 0:
        failures.append('the band is empty')
    for line in failures[:40]:
        print(f'write_edge_gds: {line}')
    if len(failures) > 40:
        print(f'write_edge_gds: ... and {len(failures) - 40} more')
    print(f'FIGURE edge_gds_areas_compared {compared}')
    if failures:
        print('FAIL')
        return 1
    print(f'PASS: {compared} areas equal to the whole GDS (a band of {args.band} um in {len(places)} partitions, '
          f'and layers {",".join(str(n) for n in sorted(full))} over each), and the top\'s own shapes')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--gds', required=True, help="the top's whole GDS")
    parser.add_argument('--top', required=True)
    parser.add_argument('--partition', required=True)
    parser.add_argument('--band', type=float, required=True, help='width of the band kept inside each outline, um')
    parser.add_argument('--full-layers', required=True, help='GDS layer numbers kept over the whole partition')
    parser.add_argument('--out', help='GDS to write')
    parser.add_argument('--verify', help='a written GDS to compare with the whole GDS')
    args = parser.parse_args()
    if bool(args.out) == bool(args.verify):
        raise SystemExit('write_edge_gds: give one of --out and --verify')
    if args.out:
        write(args)
        return 0
    return verify(args)


if __name__ == '__main__':
    sys.exit(main())
