#!/usr/bin/env python3
# ============================================================================
# gds_xor.py
# XOR of two GDS files below the routing layers
# ============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb


# Layer names of the platform's layer properties, such as "19/0" to "M1 drawing"
def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source", ""))
        if source:
            words = entry.findtext("name", "").split()
            names[tuple(int(number) for number in source.groups())] = " ".join(words[3:])
    return names


def read(path, skipped):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {path}: {len(tops)} top cells, one expected")
    for index in list(layout.layer_indexes()):
        if layout.get_info(index).layer in skipped:
            layout.delete_layer(index)

    # Vias above V1 hold nothing once the routing layers are gone. Pruning
    # them cuts the XOR from about 35 to 20 s on the top.
    top = tops[0].cell_index()
    for index in [cell.cell_index() for cell in layout.each_cell() if cell.bbox().empty() and cell.cell_index() != top]:
        if layout.is_valid_cell_index(index):
            layout.prune_cell(index, -1)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--layer-properties", required=True, help="the platform's .lyp file")
    parser.add_argument("--skip", nargs="+", required=True, metavar="LAYER",
                        help="names of the layers left out, every datatype of each")
    args = parser.parse_args()

    names = layer_names(args.layer_properties)
    skipped = set()
    for name in args.skip:
        numbers = {layer for (layer, _), text in names.items() if text.split()[:1] == [name]}
        if not numbers:
            sys.exit(f"FAIL no layer {name} in {args.layer_properties}")
        skipped |= numbers

    start, final = read(args.start, skipped), read(args.final, skipped)
    if start.dbu != final.dbu:
        sys.exit(f"FAIL database units {start.dbu} and {final.dbu}")
    layers = sorted({(info.layer, info.datatype) for layout in (start, final)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    if not layers:
        sys.exit("FAIL no layer left to compare")

    # Hierarchical XOR, so that each cell is compared once
    store = kdb.DeepShapeStore()
    differing = []
    print(f"{'Layer':8s} {'Name':18s} {'Start':>10s} {'Final':>10s} {'XOR':>6s}")
    for layer, datatype in layers:
        regions = [kdb.Region(layout.top_cell().begin_shapes_rec(layout.layer(layer, datatype)), store)
                   for layout in (start, final)]
        difference = regions[0] ^ regions[1]
        count = difference.count()
        name = names.get((layer, datatype)) or "unnamed"
        print(f"{layer:>3d}/{datatype:<4d} {name:18s} {regions[0].count():10d} {regions[1].count():10d} {count:6d}")
        if count:
            box = difference.bbox()
            differing.append(f"{layer}/{datatype} {name}, {count} polygons in "
                             f"({box.left * start.dbu:.3f}, {box.bottom * start.dbu:.3f}) to "
                             f"({box.right * start.dbu:.3f}, {box.top * start.dbu:.3f}) um")

    for text in differing:
        print(f"FAIL XOR {text}")
    if differing:
        sys.exit(1)
    print(f"PASS XOR empty on {len(layers)} layers, {' '.join(args.skip)} left out")


if __name__ == "__main__":
    main()
