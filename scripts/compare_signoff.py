#!/usr/bin/env python3
# ============================================================================
# compare_signoff.py
# Sign-off figures of two runs side by side
# ============================================================================

import argparse
import json
import re
import sys

SLACK = re.compile(r"^(setup|hold)_slack_(.+)_(SS|TT|FF)_ns$")
KINDS = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
         "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
AREAS = ["die_area_um2", "core_area_um2", "cell_area_um2", "wire_length_um", "synth_cells"]
CLOCKS = ["clock_latency_ns", "clock_skew_ns", "port_skew_ns"]
ITEMS = [("ir", re.compile(r"^drop/"), "%", 1.0, 3),
         ("slack", re.compile(r"^min_period/func/(SS|FF)$"), "ps", 1000.0, 1)]
LEADING = re.compile(r"^\s*([-+0-9.eE]+)")


def read_report(path):
    try:
        with open(path) as report:
            content = json.load(report)
        figures = content["figures"]
        checks = content["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL cannot read the figures of {path}: {error}")
    if not figures:
        sys.exit(f"FAIL {path} holds no figures")
    return figures, checks


def item_values(checks, check, pattern):
    values = {}
    for item in (checks.get(check) or {}).get("items", []):
        if pattern.match(item["name"]):
            number = LEADING.match(item["text"])
            if not number:
                sys.exit(f"FAIL item {item['name']} of {check} gives no figure: {item['text']}")
            values[item["name"]] = float(number.group(1))
    return values


def row(name, before, after, scale=1.0, digits=1):
    if before is None or after is None:
        missing = "before" if before is None else "after"
        sys.exit(f"FAIL {name} missing in the {missing} run")
    change = (after - before) * scale
    return f"{name:<34} {before * scale:>12.{digits}f} {after * scale:>12.{digits}f} {change:>+10.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Print two sign-off runs' figures side by side")
    parser.add_argument("before", help="report.json of the earlier run")
    parser.add_argument("after", help="report.json of the later run")
    parser.add_argument("--loss", type=float, default=5.0, help="slack loss in ps that is marked")
    args = parser.parse_args()

    before, before_checks = read_report(args.before)
    after, after_checks = read_report(args.after)

    slacks = sorted(key for key in after if SLACK.match(key))
    if not slacks:
        sys.exit(f"FAIL no slack by mode and corner in {args.after}")
    header = f"{'Figure':<34} {'Before':>12} {'After':>12} {'Change':>10}"
    print("Worst slack by mode and corner (ps)")
    print(header)
    for key in slacks:
        line = row(key[:-3], before.get(key), after.get(key), 1000.0)
        if (after[key] - before[key]) * 1000.0 < -args.loss:
            line += f"  loss over {args.loss:g} ps"
        print(line)

    print("\nPower (mW)")
    print(header)
    for key in KINDS:
        if key in after or key in before:
            print(row(key[:-3], before.get(key), after.get(key), 1.0, 3))

    print("\nDrop and size")
    print(header)
    for key in sorted(k for k in after if k.startswith("ir_drop_pct")):
        print(row(key, before.get(key), after.get(key), 1.0, 3))
    for key in AREAS:
        if key in after or key in before:
            print(row(key, before.get(key), after.get(key), 1.0, 1))

    print("\nClock (ps) and items")
    print(header)
    for key in CLOCKS:
        print(row(key[:-3], before.get(key), after.get(key), 1000.0, 1))
    for check, pattern, unit, scale, digits in ITEMS:
        old = item_values(before_checks, check, pattern)
        new = item_values(after_checks, check, pattern)
        if old and not new:
            sys.exit(f"FAIL no {check} items like {pattern.pattern} in {args.after}")
        for name in sorted(new):
            factor = 1.0 if unit == "%" else scale
            print(row(f"{name} ({unit})", old.get(name), new[name], factor, digits))


if __name__ == "__main__":
    main()
