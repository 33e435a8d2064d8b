#!/usr/bin/env python3
# ============================================================================
# eco_changes.py
# Cells and nets changed between two layouts
# ============================================================================

import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")


def statements(text, section, required=True):
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}$", text, re.S | re.M)
    if not match:
        if not required:
            return []
        sys.exit(f"no {section} section")
    items = [item.strip() for item in match.group(2).split(";") if item.strip()]
    if len(items) != int(match.group(1)):
        sys.exit(f"{section}: {len(items)} statements, the header says {match.group(1)}")
    return items


def components(text):
    cells = {}
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)$", item, re.S)
        if not match:
            sys.exit(f"unread component: {item[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        cells[name] = (master, place.groups() if place else None)
    return cells


def nets(text):
    found = {}
    for item in statements(text, "NETS"):
        match = re.match(r"- (\S+)(.*)$", item, re.S)
        if not match:
            sys.exit(f"unread net: {item[:80]}")
        name, rest = match.groups()
        head, _, route = rest.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0]))
        found[name] = (pins, " ".join(route.split()))
    return found


# Each supply net with the definitions of the vias that it names
def special_nets(text):
    vias = {}
    for item in statements(text, "VIAS", required=False):
        match = re.match(r"- (\S+)(.*)$", item, re.S)
        if not match:
            sys.exit(f"unread via: {item[:80]}")
        vias[match.group(1)] = " ".join(match.group(2).split())
    found = {}
    for item in statements(text, "SPECIALNETS"):
        match = re.match(r"- (\S+)(.*)$", item, re.S)
        if not match:
            sys.exit(f"unread special net: {item[:80]}")
        name, rest = match.groups()
        words = rest.split()
        found[name] = (" ".join(words), sorted((via, vias[via]) for via in set(words) & set(vias)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--list", action="store_true", help="name every changed cell and net")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail unless every cell, fill included, keeps its master and place, every net "
                        "stays and every supply net keeps its wires and vias")
    parser.add_argument("--repinned", nargs="+", metavar="NET",
                        help="with --metal-only, the nets whose pins must have changed, and no others; a new "
                        "net given here is the wire of a spare's open output")
    args = parser.parse_args()

    start_text = open(args.start).read()
    final_text = open(args.final).read()
    start_cells, final_cells = components(start_text), components(final_text)
    start_nets, final_nets = nets(start_text), nets(final_text)
    start_special, final_special = special_nets(start_text), special_nets(final_text)

    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    common = set(start_cells) & set(final_cells)
    resized = sorted(name for name in common if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in common if start_cells[name][1] != final_cells[name][1])
    new_nets = sorted(set(final_nets) - set(start_nets))
    lost_nets = sorted(set(start_nets) - set(final_nets))
    both = set(start_nets) & set(final_nets)
    repinned = sorted(name for name in both if start_nets[name][0] != final_nets[name][0])
    rerouted = sorted(name for name in both if start_nets[name][1] != final_nets[name][1])

    def logic(names, cells):
        return [name for name in names if not FILL.match(cells[name][0])]

    added_logic, removed_logic = logic(added, final_cells), logic(removed, start_cells)
    moved_logic = logic(moved, final_cells)
    neighbours = sorted(set(rerouted) - set(repinned))
    supply = sorted(name for name in set(start_special) | set(final_special)
                    if start_special.get(name) != final_special.get(name))

    # Fill is counted apart, as sign-off's frozen check leaves it out
    rows = [
        ("cells_added", len(added_logic), "fill cells put in: %d" % (len(added) - len(added_logic))),
        ("cells_removed", len(removed_logic), "fill cells taken out: %d" % (len(removed) - len(removed_logic))),
        ("cells_resized", len(resized), ""),
        ("cells_moved", len(moved_logic), "fill cells moved: %d" % (len(moved) - len(moved_logic))),
        ("nets_rerouted", len(rerouted) + len(new_nets) + len(lost_nets),
         "%d with changed pins, %d moved by the router, %d new, %d removed"
         % (len(set(rerouted) & set(repinned)), len(neighbours), len(new_nets), len(lost_nets))),
        ("supply_nets_changed", len(supply), "of %d, wires and vias" % len(start_special)),
    ]
    if set(repinned) - set(rerouted):
        sys.exit("nets with changed pins but the same wires: " + " ".join(sorted(set(repinned) - set(rerouted))))
    for name, value, note in rows:
        print(f"{name:30s} {value:6d}  {note}")
    if args.list:
        for label, names in [("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                             ("new net", new_nets), ("lost net", lost_nets), ("repinned", repinned),
                             ("rerouted", rerouted), ("supply", supply)]:
            for name in names:
                print(f"{label:10s} {name}")

    # Metal-only verdict
    # Spare outputs are left without a net, so a fix that uses one adds the
    # net from its output. Such a net passes only when it is given.
    if args.metal_only:
        given = set(args.repinned or [])
        wired = sorted(set(new_nets) & given)
        faults = [("cells added", added), ("cells removed", removed), ("cells resized", resized),
                  ("cells moved", moved), ("nets new", sorted(set(new_nets) - given)), ("nets removed", lost_nets),
                  ("supply nets changed", supply)]
        if args.repinned:
            faults += [("nets with changed pins not given", sorted(set(repinned) - given)),
                       ("nets given without changed pins", sorted(given - set(repinned) - set(new_nets)))]
        faults = [(label, names) for label, names in faults if names]
        for label, names in faults:
            print(f"FAIL metal only: {len(names)} {label}, first {names[0]}")
        if faults:
            sys.exit(1)
        print(f"PASS metal only: no cell changed, fill included, no supply net changed, "
              f"{len(repinned)} nets with changed pins, {len(wired)} new nets given")


if __name__ == "__main__":
    main()
