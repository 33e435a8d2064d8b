#!/usr/bin/env python3
# ============================================================================
# path_summary.py
# Logic depth and wire share of the worst setup paths
# ============================================================================

import collections
import json
import re
import sys

PS = 1e12
UM = 1e6


def register(pin):
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"(\\?\[\d+\\?\])+$", "", name)


def path_figures(check):
    points = check["source_path"]
    clock_path = check.get("source_clock_path")
    launch = clock_path[-1]["arrival"] if clock_path else 0.0
    cell = wire = length = 0.0
    levels = 0
    previous = None
    for point in points:
        if previous is not None:
            step = point["arrival"] - previous["arrival"]
            if "capacitance" in point:
                cell += step
                levels += 1
            else:
                wire += step
                length += abs(point["x"] - previous["x"]) + abs(point["y"] - previous["y"])
        previous = point
    launch_delay = points[0]["arrival"] - launch
    return {
        "slack": check["slack"] * PS,
        "levels": levels,
        "launch": launch_delay * PS,
        "cell": cell * PS,
        "wire": wire * PS,
        "length": length * UM,
        "start": check["startpoint"],
        "end": check["endpoint"],
    }


def main():
    with open(sys.argv[1]) as stream:
        checks = [check for check in json.load(stream)["checks"] if check.get("source_path")]
    if not checks:
        sys.exit(f"{sys.argv[1]}: no timed paths")
    paths = [path_figures(check) for check in checks]

    print("Worst setup path of each endpoint (ps, um). Launch is the clock-to-output of the first")
    print("register or the delay of the input port, levels count every cell after it, buffers")
    print("included, and wire is the delay from drivers to load pins.")
    print()
    print(f"{'Slack':>7} {'Levels':>6} {'Launch':>6} {'Cells':>6} {'Wire':>6} {'Wire%':>6} {'Length':>7}  Start -> End")
    for path in paths[:40]:
        data = path["launch"] + path["cell"] + path["wire"]
        share = 100.0 * path["wire"] / data if data else 0.0
        print(f"{path['slack']:7.1f} {path['levels']:6d} {path['launch']:6.1f} {path['cell']:6.1f} "
              f"{path['wire']:6.1f} {share:6.1f} {path['length']:7.1f}  {path['start']} -> {path['end']}")

    groups = collections.OrderedDict()
    for path in paths:
        if path["slack"] >= 0:
            continue
        key = (register(path["start"]), register(path["end"]))
        groups.setdefault(key, []).append(path)
    print()
    print(f"Failing endpoints among these {len(paths)}, by start and end register")
    print()
    print(f"{'Ends':>5} {'Worst':>7} {'Levels':>6} {'Wire%':>6}  Start register -> End register")
    for (start, end), members in groups.items():
        worst = members[0]
        data = worst["launch"] + worst["cell"] + worst["wire"]
        share = 100.0 * worst["wire"] / data if data else 0.0
        print(f"{len(members):5d} {worst['slack']:7.1f} {worst['levels']:6d} {share:6.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()
