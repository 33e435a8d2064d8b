#!/usr/bin/env python3
# ============================================================================
# drop_regions.py
# Static drop of the top by floorplan region
# ============================================================================

import argparse
import csv
import os
import re
import sys

SUPPLY_V = 0.7
RAILS = {"VDD": "power", "VDD_SW": "power", "VSS": "ground"}


def fail(message):
    sys.exit(f"FAIL {message}")


def read_def(path, tile_height):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not units or not die:
        fail(f"{path} gives no units or die area")
    scale = float(units.group(1))
    rows = {}
    for name in ("u_tile0", "u_tile4"):
        found = re.search(rf"- {name} \S+ \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)", text)
        if not found:
            fail(f"{path} does not place {name}")
        rows[name] = int(found.group(2)) / scale
    top = int(die.group(4)) / scale
    width = int(die.group(3)) / scale
    south, north = rows["u_tile0"], rows["u_tile4"]
    return width, [("south strip", 0.0, south),
                   ("south row", south, south + tile_height),
                   ("middle channel", south + tile_height, north),
                   ("north row", north, north + tile_height),
                   ("north strip", north + tile_height, top)]


def read_tile_height(path):
    try:
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read())
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not found:
        fail(f"{path} gives no SIZE")
    return float(found.group(2))


def read_drops(folder, rail):
    path = os.path.join(folder, f"{rail}.voltage.csv")
    drops = []
    try:
        with open(path) as table:
            for row in csv.DictReader(table):
                volts = float(row["Voltage"])
                drop = SUPPLY_V - volts if RAILS[rail] == "power" else volts
                drops.append((100.0 * drop / SUPPLY_V, float(row["X location"]), float(row["Y location"])))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not drops:
        fail(f"{path} holds no node")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Worst static drop of each rail by region of the top")
    parser.add_argument("--ir", required=True, help="ir folder of a sign-off run of the top")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the top")
    parser.add_argument("--tile-lef", required=True, help="abstract of the tile")
    parser.add_argument("--bins", type=int, default=10, help="columns of the map of the middle channel")
    args = parser.parse_args()

    width, regions = read_def(args.def_path, read_tile_height(args.tile_lef))
    print(f"{'Rail':<8} {'Region':<16} {'From (um)':>9} {'To (um)':>8} {'Nodes':>7} {'Worst (%)':>9}  At (um)")
    channel = [region for region in regions if region[0] == "middle channel"][0]
    maps = {}
    for rail in RAILS:
        drops = read_drops(args.ir, rail)
        for name, low, high in regions:
            inside = [drop for drop in drops if low <= drop[2] < high]
            if not inside:
                print(f"{rail:<8} {name:<16} {low:>9.2f} {high:>8.2f} {0:>7} {'none':>9}")
                continue
            worst = max(inside)
            print(f"{rail:<8} {name:<16} {low:>9.2f} {high:>8.2f} {len(inside):>7} {worst[0]:>9.3f}"
                  f"  ({worst[1]:.1f}, {worst[2]:.1f})")
        step = width / args.bins
        maps[rail] = []
        for column in range(args.bins):
            inside = [drop[0] for drop in drops
                      if channel[1] <= drop[2] < channel[2] and column * step <= drop[1] < (column + 1) * step]
            maps[rail].append(max(inside) if inside else None)

    print(f"\nWorst drop (%) in the middle channel, {args.bins} columns from the west")
    print(f"{'Rail':<8} " + " ".join(f"{column * width / args.bins:>6.0f}" for column in range(args.bins)))
    for rail, values in maps.items():
        print(f"{rail:<8} " + " ".join(f"{value:>6.3f}" if value is not None else f"{'-':>6}" for value in values))


if __name__ == "__main__":
    main()
