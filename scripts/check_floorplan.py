#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan and scan targets of the placed levels
# ============================================================================

import argparse
import os
import re
import sys

# Targets of the specification
TILE_UTILIZATION = 72.0
UTILIZATION_TOLERANCE = 1.0
UTILIZATION_KEY = "tile-utilization"
TOP_ASPECT = 2.0
CHANNEL_LIMIT_UM = 12.0
TILE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
TOP_CHAINS = 12
TILE_CHAINS = 4
SOUTH_ROW = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]
NORTH_ROW = ["u_tile4", "u_tile5", "u_tile6", "u_tile7"]

# Half a database unit, for comparing sums of coordinates
GRID = 0.0005

# Edge of each port group, first match wins
TOP_SIDES = [("sym_", "west"), ("smp_", "east"), ("mgmt_", "south"), ("scan_", "south"),
             ("clk", "south"), ("rst_n", "south")]
TILE_SIDES = [("sym_", "north"), ("tap_", "north"), ("clk", "north"), ("rst_n", "north"),
              ("scan_en", "north"), ("smp_", "south"), ("scan_in", "west"), ("scan_out", "east")]


def read_lef(paths):
    """Size and pin directions of every macro, and the site height."""
    masters = {}
    site_height = None
    for path in paths:
        name = pin = site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}}
            elif words[0] == "SIZE" and site:
                site_height = float(words[3])
            elif words[0] == "SIZE" and name:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and name:
                pin = words[1]
            elif words[0] == "DIRECTION" and name and pin:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] in (name, site):
                name = pin = site = None
    return masters, site_height


def read_def(path):
    """Die, rows, pins, components and nets of a DEF."""
    text = open(path).read()
    design = {"path": path}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = [v / units for v in die]
    design["rows"] = [(int(count), int(step)) for count, step in
                      re.findall(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    design["units"] = units

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip()] if match else []

    design["pins"] = {}
    for entry in section("PINS"):
        name = entry.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if layer and place:
            design["pins"][name] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)

    design["components"] = {}
    for entry in section("COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        location = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None
        design["components"][words[1]] = (words[2], location)

    design["nets"] = {}
    design["wire_layers"] = set()
    for entry in section("NETS"):
        name = entry.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
    return design


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def layer_number(name):
    return int(name.lstrip("M"))


def side_of(design, x, y):
    x0, y0, x1, y1 = design["die"]
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_sides(design, table, faults):
    for name, (layer, x, y) in design["pins"].items():
        for prefix, side in table:
            if name.startswith(prefix):
                found = side_of(design, x, y)
                if found != side:
                    faults.append(f"{design['path']}: pin {name} on the {found} edge, not {side}")
                break


def check_order(design, bus, faults):
    """Bits of a bus run south to north in ascending order."""
    bits = sorted((int(re.search(r"\[(\d+)\]", name).group(1)), y)
                  for name, (layer, x, y) in design["pins"].items() if re.fullmatch(rf"{bus}\[\d+\]", name))
    heights = [y for bit, y in bits]
    if heights != sorted(heights):
        faults.append(f"{design['path']}: {bus} is not in bit order from south to north")


def check_layers(design, settings, top_layer, faults):
    if layer_number(settings.get("MAX_ROUTING_LAYER", "M99")) > layer_number(top_layer):
        faults.append(f"{design['path']}: MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} above {top_layer}")
    used = design["wire_layers"] | {layer for layer, x, y in design["pins"].values() if layer.startswith("M")}
    for layer in sorted(used):
        if layer_number(layer) > layer_number(top_layer):
            faults.append(f"{design['path']}: signal pins or wires on {layer}, above {top_layer}")


def trace_chains(design, masters):
    """Flops and macros passed from each scan_in[k] to scan_out[k], or None where it ends elsewhere."""
    pin_net = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net

    def master(instance):
        return masters.get(design["components"].get(instance, ("",))[0], {"pins": {}, "size": (0, 0)})

    def outputs(instance):
        return [pin for pin, direction in master(instance)["pins"].items() if direction == "OUTPUT"]

    chains = {}
    for port in design["pins"]:
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not match:
            continue
        chain = int(match.group(1))
        end = ("PIN", f"scan_out[{chain}]")
        start = pin_net.get(("PIN", port))
        stack = [(start, 0, 0)] if start else []
        seen = set()
        chains[chain] = None
        while stack:
            net, flops, blocks = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if end in design["nets"][net]:
                chains[chain] = (flops, blocks)
                break
            for instance, pin in design["nets"][net]:
                if instance == "PIN":
                    continue
                pins = master(instance)["pins"]
                inputs = [name for name, direction in pins.items() if direction == "INPUT"]
                if pin == "SI":
                    step = [pin_net.get((instance, out)) for out in outputs(instance)]
                    stack += [(net_out, flops + 1, blocks) for net_out in step if net_out]
                elif pin.startswith("scan_in[") and f"scan_out{pin[7:]}" in pins:
                    net_out = pin_net.get((instance, f"scan_out{pin[7:]}"))
                    if net_out:
                        stack.append((net_out, flops, blocks + 1))
                elif pins.get(pin) == "INPUT" and len(outputs(instance)) == 1 and len(inputs) <= 2 \
                        and "CLK" not in pins:
                    net_out = pin_net.get((instance, outputs(instance)[0]))
                    if net_out:
                        stack.append((net_out, flops, blocks))
    return chains


def check_chains(design, masters, expected, faults):
    chains = trace_chains(design, masters)
    scan_flops = sum(1 for name, (cell, place) in design["components"].items()
                     if "SI" in masters.get(cell, {"pins": {}})["pins"])
    on_chains = sum(found[0] for found in chains.values() if found)
    for chain, found in sorted(chains.items()):
        if found is None:
            faults.append(f"{design['path']}: scan_in[{chain}] does not reach scan_out[{chain}]")
        else:
            print(f"  chain {chain:2d}: {found[0]:5d} flops, {found[1]} macros")
    if len(chains) != expected:
        faults.append(f"{design['path']}: {len(chains)} scan chains, not {expected}")
    if on_chains != scan_flops:
        faults.append(f"{design['path']}: {on_chains} of {scan_flops} scan flops on the chains")


# A row of the pending list whose key is the figure's name holds its fault open
def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#"):
                keys.add(fields[0])
    return keys


def check_tile(path, settings, masters, site_height, faults, pending):
    design = read_def(path)
    print(f"{path}")
    units = design["units"]
    core = sum(count * step / units * site_height for count, step in design["rows"])
    cells = sum(masters[cell]["size"][0] * masters[cell]["size"][1]
                for cell, place in design["components"].values() if cell in masters)
    utilization = 100.0 * cells / core
    print(f"  utilization {utilization:.1f} % (target {TILE_UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f})")
    missed = abs(utilization - TILE_UTILIZATION) > UTILIZATION_TOLERANCE
    if missed and UTILIZATION_KEY in pending:
        print(f"  utilization {utilization:.1f} %, pending as {UTILIZATION_KEY}")
    elif missed:
        faults.append(f"{path}: utilization {utilization:.1f} %, not {TILE_UTILIZATION:.0f} % within a point")
    elif UTILIZATION_KEY in pending:
        faults.append(f"{path}: utilization {utilization:.1f} % is met, so the pending row {UTILIZATION_KEY} must go")
    check_sides(design, TILE_SIDES, faults)
    check_layers(design, settings, TILE_TOP_LAYER, faults)
    check_chains(design, masters, TILE_CHAINS, faults)


def check_top(path, settings, masters, faults):
    design = read_def(path)
    print(f"{path}")
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    print(f"  die {width:.3f} x {height:.3f} um")
    if abs(width - TOP_ASPECT * height) > 0.001 * width:
        faults.append(f"{path}: die {width:.3f} x {height:.3f} um is not 2:1")

    # Tile array
    tiles = {}
    for name in SOUTH_ROW + NORTH_ROW:
        cell, place = design["components"].get(name, (None, None))
        if place is None:
            faults.append(f"{path}: {name} missing or not placed")
            return
        width_um, height_um = masters[cell]["size"]
        tiles[name] = (place[0], place[1], place[0] + width_um, place[1] + height_um, place[2])
    for row, orientation in ((SOUTH_ROW, "N"), (NORTH_ROW, "FS")):
        for name in row:
            if tiles[name][4] != orientation:
                faults.append(f"{path}: {name} in {tiles[name][4]}, not {orientation}")
        for west, east in zip(row, row[1:]):
            channel = tiles[east][0] - tiles[west][2]
            print(f"  channel {west} to {east}: {channel:.3f} um")
            if not 0 < channel <= CHANNEL_LIMIT_UM + GRID:
                faults.append(f"{path}: channel of {channel:.3f} um between {west} and {east}")
            if abs(tiles[east][1] - tiles[west][1]) > 0.001:
                faults.append(f"{path}: {west} and {east} are not in one row")
    for south, north in zip(SOUTH_ROW, NORTH_ROW):
        channel = tiles[north][1] - tiles[south][3]
        if abs(tiles[north][0] - tiles[south][0]) > 0.001:
            faults.append(f"{path}: {north} is not above {south}")
        if not 0 < channel <= CHANNEL_LIMIT_UM + GRID:
            faults.append(f"{path}: channel of {channel:.3f} um between {south} and {north}")
    print(f"  middle channel: {tiles[NORTH_ROW[0]][1] - tiles[SOUTH_ROW[0]][3]:.3f} um")

    # SRAMs
    for suffix, half in (("u_sram_a", "south"), ("u_sram_b", "north")):
        found = [(name, place) for name, (cell, place) in design["components"].items() if suffix in name and place]
        if len(found) != 1:
            faults.append(f"{path}: {len(found)} placed instances under {suffix}")
            continue
        name, (x, y, orientation) = found[0]
        size = masters[design["components"][name][0]]["size"]
        centre = y + size[1] / 2
        if orientation != "FN":
            faults.append(f"{path}: {name} in {orientation}, not FN (MY)")
        if (centre < y0 + height / 2) != (half == "south"):
            faults.append(f"{path}: {name} is not in the {half} half")

    # Keep-outs: no cell but the taps over a tile's halo or a column channel
    halo_x = float(settings.get("MACRO_HALO_X", 0))
    halo_y = float(settings.get("MACRO_HALO_Y", 0))
    intruders = []
    for name, (cell, place) in design["components"].items():
        if place is None or name in tiles or cell not in masters or cell.startswith("TAPCELL"):
            continue
        cell_width, cell_height = masters[cell]["size"]
        for left, bottom, right, top, orientation in tiles.values():
            if place[0] < right + halo_x - GRID and place[0] + cell_width > left - halo_x + GRID \
                    and place[1] < top + halo_y - GRID and place[1] + cell_height > bottom - halo_y + GRID:
                intruders.append(name)
    if intruders:
        faults.append(f"{path}: {len(intruders)} cells in a tile's keep-out, such as {intruders[0]}")

    # Pins
    check_sides(design, TOP_SIDES, faults)
    check_order(design, "sym_data", faults)
    check_order(design, "smp_data", faults)
    clock = design["pins"].get("clk")
    if clock and abs(clock[1] - (x0 + width / 2)) > 0.05 * width:
        faults.append(f"{path}: clk at x = {clock[1]:.1f} um, away from the centre of the south edge")
    check_layers(design, settings, TOP_TOP_LAYER, faults)
    check_chains(design, masters, TOP_CHAINS, faults)


def main():
    parser = argparse.ArgumentParser(description="Hold the placed top and tile to the floorplan and scan targets.")
    parser.add_argument("--top", required=True, help="placed DEF of txs_top")
    parser.add_argument("--tile", required=True, help="placed DEF of txs_tile")
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--tile-settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    missing = [path for path in [args.top, args.tile, args.top_settings, args.tile_settings, args.pending] + args.lef
               if not os.path.isfile(path)]
    if missing:
        print(f"floorplan check: FAIL, cannot read {' '.join(missing)}")
        return 1

    masters, site_height = read_lef(args.lef)
    faults = []
    check_tile(args.tile, read_settings(args.tile_settings), masters, site_height, faults, read_pending(args.pending))
    check_top(args.top, read_settings(args.top_settings), masters, faults)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"floorplan check: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
