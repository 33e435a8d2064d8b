#!/usr/bin/env python3
# ============================================================================
# sweep_probe.py
# Crossing combinations hit by the reset sweeps
# ============================================================================

import argparse
import bisect
import json
import re
import sys

SWEEPS = ("mode", "reload", "status")
KINDS = (("core", 1), ("mgmt", 2))

GROUP = re.compile(r"^PROBE GROUP (\w+)((?: +\S+)+) *$")
EFFECT = re.compile(r"^PROBE (core|mgmt) record=(-?\d+) time_ps=(\d+(?:\.\d+)?)"
                    r" mode=([01xz]+) reload=([01xz]+) status=([01xz]+) *$")
FLOP = re.compile(r"^[A-Za-z_][\w.]*(?:\[(\d+):(\d+)\])?$")


SHOWN_PROBLEMS = 20


class ProbeError(Exception):
    pass


def problem_list(problems):
    shown = problems[:SHOWN_PROBLEMS]
    if len(problems) > SHOWN_PROBLEMS:
        shown.append("and %d more" % (len(problems) - SHOWN_PROBLEMS))
    return ProbeError("\n".join(shown))


# ============================================================================
# Probe log
# ============================================================================

def flop_width(name):
    match = FLOP.match(name)
    if not match:
        return None
    if match.group(1) is None:
        return 1
    return abs(int(match.group(1)) - int(match.group(2))) + 1


def read_log(path):
    groups = {}
    effects = []
    problems = []
    passed = False
    failed = False
    with open(path) as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                passed = True
            if line.startswith("BENCH FAIL"):
                failed = True
            if not line.startswith("PROBE"):
                continue

            match = GROUP.match(line)
            if match:
                flops = match.group(2).split()
                widths = [flop_width(flop) for flop in flops]
                if None in widths or match.group(1) in groups:
                    problems.append("%s:%d: unparsed group line: %s" % (path, number, line))
                    continue
                groups[match.group(1)] = list(zip(flops, widths))
                continue

            match = EFFECT.match(line)
            if not match:
                problems.append("%s:%d: unparsed line: %s" % (path, number, line))
                continue
            effects.append({
                "line": number,
                "kind": match.group(1),
                "record": int(match.group(2)),
                "time_ps": float(match.group(3)),
                "bits": dict(zip(SWEEPS, match.group(4, 5, 6))),
            })

    for sweep in SWEEPS:
        if sweep not in groups:
            problems.append("%s: no PROBE GROUP line for %s" % (path, sweep))
    for effect in effects:
        for sweep in SWEEPS:
            if sweep in groups and len(effect["bits"][sweep]) != sum(width for _, width in groups[sweep]):
                problems.append("%s:%d: %s holds %d bits where its group has %d" %
                                (path, effect["line"], sweep, len(effect["bits"][sweep]),
                                 sum(width for _, width in groups[sweep])))
    if not passed or failed:
        problems.append("%s: the bench did not print BENCH PASS without a BENCH FAIL" % path)
    if problems:
        raise problem_list(problems)
    return groups, effects


# ============================================================================
# Placements
# ============================================================================

# One line a reset record: run, record index, resets (1 core, 2 mgmt, 3 both),
# sweep or '-', offset or '-'
def read_placements(path, run):
    placements = []
    problems = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            where = "%s:%d" % (path, number)
            if len(fields) != 5:
                problems.append("%s: %d fields, not 5: %s" % (where, len(fields), line.strip()))
                continue
            name, record, resets, sweep, offset = fields
            if name != run:
                continue
            if not record.isdigit() or resets not in ("1", "2", "3") or sweep not in SWEEPS + ("-",):
                problems.append("%s: unparsed placement: %s" % (where, line.strip()))
                continue
            if sweep != "-" and not re.match(r"^-?\d+$", offset):
                problems.append("%s: the %s sweep needs a whole offset: %s" % (where, sweep, line.strip()))
                continue
            if placements and int(record) <= placements[-1]["record"]:
                problems.append("%s: record %s does not follow record %d" % (where, record, placements[-1]["record"]))
                continue
            placements.append({
                "record": int(record),
                "resets": int(resets),
                "sweep": sweep,
                "offset": int(offset) if sweep != "-" else offset,
                "effects": {kind: [] for kind, mask in KINDS if int(resets) & mask},
            })
    if not placements and not problems:
        problems.append("%s: no placement of run %s" % (path, run))
    if problems:
        raise problem_list(problems)
    return placements


# A line belongs to the last placement at or before its record. Lines of
# the other reset kind are left out.
def assign(placements, effects):
    records = [placement["record"] for placement in placements]
    for effect in effects:
        position = bisect.bisect_right(records, effect["record"]) - 1
        if position < 0:
            continue
        kinds = placements[position]["effects"]
        if effect["kind"] in kinds:
            kinds[effect["kind"]].append(effect)

    problems = []
    for placement in placements:
        for kind, found in placement["effects"].items():
            if len(found) != 1:
                problems.append("placement at record %d (%s, offset %s): %d PROBE lines of the %s reset, not 1" %
                                (placement["record"], placement["sweep"], placement["offset"], len(found), kind))
    if problems:
        raise problem_list(problems)


# ============================================================================
# Sweeps
# ============================================================================

def tabulate(groups, placements):
    result = {}
    for sweep in SWEEPS:
        for kind, _ in KINDS:
            hits = []
            for placement in placements:
                if placement["sweep"] != sweep or kind not in placement["effects"]:
                    continue
                effect = placement["effects"][kind][0]
                hits.append({
                    "record": placement["record"],
                    "offset": placement["offset"],
                    "time_ps": effect["time_ps"],
                    "combination": effect["bits"][sweep],
                })
            if not hits:
                continue
            combinations = {}
            for hit in hits:
                combinations.setdefault(hit["combination"], []).append(hit["offset"])
            result.setdefault(sweep, {})[kind] = {
                "flops": [flop for flop, _ in groups[sweep]],
                "placements": hits,
                "combinations": combinations,
                "count": len(combinations),
            }
    if not result:
        raise ProbeError("no placement of any sweep")
    return result


def missing_from(result, reference):
    missing = []
    for sweep, kinds in sorted(reference.items()):
        for kind, entry in sorted(kinds.items()):
            current = result.get(sweep, {}).get(kind)
            if current is not None and current["flops"] != entry["flops"]:
                missing.append("%s %s: the flop list differs from the reference's" % (sweep, kind))
                continue
            for combination in sorted(entry["combinations"]):
                if current is None or combination not in current["combinations"]:
                    missing.append("%s %s: %s" % (sweep, kind, combination))
    return missing


def show(result):
    for sweep, kinds in result.items():
        for kind, entry in kinds.items():
            print("%s %s: %d placements, %d combinations" %
                  (sweep, kind, len(entry["placements"]), entry["count"]))
            print("  flops: %s" % " ".join(entry["flops"]))
            print("  %8s %8s %16s  %s" % ("offset", "record", "time_ps", "combination"))
            for hit in entry["placements"]:
                print("  %8s %8d %16.3f  %s" % (hit["offset"], hit["record"], hit["time_ps"], hit["combination"]))
            print("  %-24s %s" % ("combination", "offsets"))
            for combination, offsets in entry["combinations"].items():
                print("  %-24s %s" % (combination, " ".join(str(offset) for offset in offsets)))
            print()


def main():
    parser = argparse.ArgumentParser(description="Offsets and crossing combinations of each reset sweep.")
    parser.add_argument("log", help="log of the probe build's run")
    parser.add_argument("placements", help="reset records of the run, from the generator")
    parser.add_argument("--run", default="reset_sweep")
    parser.add_argument("--json", metavar="OUT", help="write the result as JSON")
    parser.add_argument("--require", metavar="REF", help="fail unless every combination of REF is hit again")
    arguments = parser.parse_args()

    try:
        groups, effects = read_log(arguments.log)
        placements = read_placements(arguments.placements, arguments.run)
        assign(placements, effects)
        result = tabulate(groups, placements)
        reference = None
        if arguments.require:
            with open(arguments.require) as source:
                reference = json.load(source)
    except (OSError, ValueError, ProbeError) as error:
        print("FAIL sweep_probe: %s" % error, file=sys.stderr)
        return 1

    show(result)
    if arguments.json:
        with open(arguments.json, "w") as out:
            json.dump(result, out, indent=2)
            out.write("\n")

    if reference is not None:
        try:
            missing = missing_from(result, reference)
        except (AttributeError, KeyError, TypeError) as error:
            print("FAIL sweep_probe: %s is not a result of this script (%r)" % (arguments.require, error),
                  file=sys.stderr)
            return 1
        if missing:
            print("FAIL %d combinations of %s not hit:" % (len(missing), arguments.require))
            for item in missing:
                print("  %s" % item)
            return 1
        print("PASS every combination of %s is hit" % arguments.require)
    return 0


if __name__ == "__main__":
    sys.exit(main())
