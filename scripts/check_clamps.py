#!/usr/bin/env python3
# ============================================================================
# check_clamps.py
# Clamps on every output net of the switched tiles
# ============================================================================

import argparse
import re
import sys

import netlist

SWITCHED_TILES = ["u_tile4", "u_tile5", "u_tile6", "u_tile7"]
CLAMP_FAMILY = "AND2x2"
CLAMP_PIN = "A"

# The kit cell inside the txs_clamp wrapper (rtl/txs_clamp.sv), whose
# instances are named u_clamp. The netlist is flat, so the path tells the wrapper.
CLAMP_PATH = re.compile(r"(^|\.)u_clamp\.g_bit\[\d+\]\.u_and$")


def is_clamp_input(entry):
    instance, pin, _ = entry
    return (instance is not None and pin == CLAMP_PIN and instance.family() == CLAMP_FAMILY
            and CLAMP_PATH.search(instance.name) is not None)


def check(top, tile, directions, switched):
    """Failures, and counts by tile"""
    connectivity = netlist.Connectivity(top, directions)
    outputs = [port for port in tile.port_order if tile.ports[port] == "output"]
    failures = []
    counts = {}

    tiles = {instance.name: instance for instance in top.instances if instance.master == tile.name}
    for name in switched:
        if name not in tiles:
            failures.append("no instance %s of %s in %s" % (name, tile.name, top.name))
    for name in switched:
        instance = tiles.get(name)
        if instance is None:
            continue
        count = counts.setdefault(name, {"clamped": 0, "open": 0, "switched": 0})
        for port in outputs:
            width = len(tile.port_bits(port))
            bits = instance.pins.get(port, [])
            if not bits:
                count["open"] += width
                continue
            if len(bits) != width:
                failures.append("%s/%s connects %d bits, the tile has %d" % (name, port, len(bits), width))
                continue
            for index, bit in enumerate(bits):
                source = "%s/%s%s" % (name, port, "[%d]" % (width - 1 - index) if width > 1 else "")
                if netlist.is_constant(bit):
                    failures.append("%s is tied to a constant" % source)
                    continue
                net = top.net(bit)
                drivers = connectivity.drivers(net)
                loads = connectivity.loads(net)
                if len(drivers) != 1:
                    failures.append("net %s from %s has %d drivers: %s"
                                    % (net, source, len(drivers), ", ".join(map(netlist.describe, drivers))))
                    continue
                if not loads:
                    count["open"] += 1
                elif all(entry[0] is not None and entry[0].name in switched for entry in loads):
                    count["switched"] += 1
                elif len(loads) == 1 and is_clamp_input(loads[0]):
                    count["clamped"] += 1
                else:
                    failures.append("net %s from %s reaches %s" % (net, source, ", ".join(map(netlist.describe, loads))))
    return failures, counts


def main():
    parser = argparse.ArgumentParser(description="Fail unless every output net of the switched tiles passes a clamp alone")
    parser.add_argument("--top", required=True, help="flat netlist of the top")
    parser.add_argument("--tile", required=True, help="flat netlist of the tile")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells and macros, for pin directions")
    parser.add_argument("--switched", nargs="+", default=SWITCHED_TILES, help="instances of the tile on VDD_SW")
    arguments = parser.parse_args()

    try:
        top = netlist.single_top(netlist.read(arguments.top), arguments.top)
        tile = netlist.single_top(netlist.read(arguments.tile), arguments.tile)
        directions = netlist.read_lef_pins(arguments.lef)
        directions[tile.name] = dict(tile.ports)
        failures, counts = check(top, tile, directions, arguments.switched)
    except (OSError, netlist.NetlistError) as error:
        print("FAIL clamp check could not run: %s" % error)
        return 1

    print("Clamp check of %s with %s" % (arguments.top, arguments.tile))
    print("%-10s %8s %8s %9s" % ("Tile", "Clamped", "Open", "Switched"))
    for name, count in counts.items():
        print("%-10s %8d %8d %9d" % (name, count["clamped"], count["open"], count["switched"]))
    for failure in failures:
        print("FAIL %s" % failure)
    clamped = sum(count["clamped"] for count in counts.values())
    if failures or not clamped:
        print("FAIL nets from VDD_SW without a clamp of their own: %d, clamped: %d" % (len(failures), clamped))
        return 1
    print("PASS %d nets from VDD_SW, each into one clamp and nothing else" % clamped)
    return 0


if __name__ == "__main__":
    sys.exit(main())
