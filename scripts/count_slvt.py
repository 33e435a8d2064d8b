#!/usr/bin/env python3
# ============================================================================
# count_slvt.py
# SLVT share of each level and of the module
# ============================================================================

import argparse
import collections
import sys

import netlist

LIMIT_PERCENT = 25.0
TILE_COPIES = 8


def count(path):
    """Standard cells by Vt in a flat netlist"""
    module = netlist.single_top(netlist.read(path), path)
    counts = collections.Counter()
    for instance in module.instances:
        match = netlist.VT_SUFFIX.search(instance.master)
        if match:
            counts[match.group(1)] += 1
    if not sum(counts.values()):
        raise netlist.NetlistError("%s holds no kit cells" % path)
    return counts


def share(counts):
    return 100.0 * counts["SL"] / sum(counts.values())


def main():
    parser = argparse.ArgumentParser(description="Fail when SLVT passes 25% of the cells of a level or of the module")
    parser.add_argument("--top", required=True, help="flat netlist of the top")
    parser.add_argument("--tile", required=True, help="flat netlist of the tile")
    parser.add_argument("--copies", type=int, default=TILE_COPIES, help="tile instances in the module")
    arguments = parser.parse_args()

    try:
        top = count(arguments.top)
        tile = count(arguments.tile)
    except (OSError, netlist.NetlistError) as error:
        print("FAIL SLVT count could not run: %s" % error)
        return 1
    module = top + collections.Counter({vt: arguments.copies * number for vt, number in tile.items()})

    rows = [("txs_tile", tile), ("txs_top", top), ("module (%d tiles)" % arguments.copies, module)]
    print("%-18s %9s %9s %9s %9s %7s" % ("Level", "Cells", "RVT", "LVT", "SLVT", "SLVT %"))
    failed = False
    for name, counts in rows:
        percent = share(counts)
        print("%-18s %9d %9d %9d %9d %7.2f" % (name, sum(counts.values()), counts["R"], counts["L"], counts["SL"], percent))
        failed |= percent > LIMIT_PERCENT
    if failed:
        print("FAIL SLVT above %.0f%% of the cells" % LIMIT_PERCENT)
        return 1
    print("PASS SLVT at most %.0f%% of the cells in each level and in the module" % LIMIT_PERCENT)
    return 0


if __name__ == "__main__":
    sys.exit(main())
