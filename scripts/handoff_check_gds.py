#!/usr/bin/env python3
# ============================================================================
# handoff_check_gds.py
# Merged GDS of a level read back in KLayout
# ============================================================================

import argparse
import re
import sys

import klayout.db as kdb


def die_of(def_path):
    with open(def_path) as stream:
        head = stream.read(1 << 20)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", head, re.M).group(1))
    box = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head, re.M)
    return [int(value) / units for value in box.groups()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--allow-empty", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.design]:
        faults.append(f"top cells {tops}, expected {args.design}")
    top = layout.cell(args.design)

    # The stream carries the die's outline, so its shapes span the die exactly
    die = die_of(args.def_path)
    box = top.dbbox() if top else kdb.DBox()
    edges = (box.left, box.bottom, box.right, box.top)
    if any(abs(edge - bound) > 1e-3 for edge, bound in zip(edges, die)):
        faults.append(f"shapes span {box}, the die {die}")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in args.allow_empty)
    if empty:
        faults.append(f"{len(empty)} empty cells, first {empty[0]}")

    lines = [
        f"{'GDS top cell':<22} {', '.join(tops)}",
        f"{'GDS extent':<22} {box.width():.3f} x {box.height():.3f} um, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um",
        f"{'GDS cells':<22} {layout.cells()}",
        f"{'GDS layers':<22} {len(layout.layer_indexes())}",
        f"{'GDS empty cells':<22} {', '.join(args.allow_empty) or 'none'} allowed",
        f"{'Faults':<22} {len(faults)}",
    ] + [f"  {fault}" for fault in faults]
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
