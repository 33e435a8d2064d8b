#!/usr/bin/env python3
# ============================================================================
# check_slack.py
# Worst slack of each level against the pending list
# ============================================================================

import argparse
import fnmatch
import re
import sys

FIGURE = re.compile(r"^(Setup|Hold) WNS\b")
VALUE = re.compile(r"^(Setup|Hold) WNS(?:, TNS)? at (\w+) \(ps\)\s+(-?\d+(?:\.\d+)?)(?:,|\s*$)")


def read_summary(path, corners):
    figures = []
    problems = []
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            line = line.rstrip("\n")
            if not FIGURE.match(line):
                continue
            match = VALUE.match(line)
            if not match:
                problems.append("%s:%d: unparsed line: %s" % (path, number, line.strip()))
                continue
            figures.append((match.group(1).lower(), match.group(2), float(match.group(3))))
    for kind in ("setup", "hold"):
        if not any(figure[0] == kind for figure in figures):
            problems.append("%s: no %s WNS" % (path, kind))
        for corner in corners:
            if not any(figure[:2] == (kind, corner) for figure in figures):
                problems.append("%s: no %s WNS at %s" % (path, kind, corner))
    return figures, problems


# Rows "level:slack:item", with * allowed in the level and the item
def read_pending(path):
    rows = []
    with open(path) as pending:
        for line in pending:
            fields = line.split(None, 1)
            if not fields or fields[0].startswith("#"):
                continue
            parts = fields[0].split(":", 2)
            if len(parts) == 3 and parts[1] == "slack":
                rows.append((parts[0], parts[2], fields[0]))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Fail on negative setup or hold WNS that the pending list lacks.")
    parser.add_argument("summaries", nargs="+", metavar="LEVEL=SUMMARY")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--corner", action="append", default=[], help="a corner that every summary must give")
    arguments = parser.parse_args()

    try:
        rows = read_pending(arguments.pending)
    except OSError as error:
        print("FAIL pending list: %s" % error)
        return 1

    failed = False
    used = set()
    levels = []
    for entry in arguments.summaries:
        level, _, path = entry.partition("=")
        if not level or not path:
            print("FAIL argument %s is not LEVEL=SUMMARY" % entry)
            failed = True
            continue
        levels.append(level)
        try:
            figures, problems = read_summary(path, arguments.corner)
        except OSError as error:
            print("FAIL %s: %s" % (level, error))
            failed = True
            continue
        for problem in problems:
            print("FAIL %s: %s" % (level, problem))
            failed = True

        for kind, corner, slack in figures:
            item = "%s/%s" % (kind, corner)
            if slack >= 0:
                print("%-10s %-10s %8.1f ps" % (level, item, slack))
                continue
            listed = [key for row_level, row_item, key in rows
                      if fnmatch.fnmatchcase(level, row_level) and fnmatch.fnmatchcase(item, row_item)]
            if listed:
                used.update(listed)
                print("%-10s %-10s %8.1f ps, pending as %s" % (level, item, slack, listed[0]))
            else:
                print("FAIL %s %s WNS %.1f ps, and no row %s:slack:%s in %s"
                      % (level, item, slack, level, item, arguments.pending))
                failed = True

    # A row that covers no negative figure of a checked level must go.
    for row_level, row_item, key in rows:
        if key not in used and any(fnmatch.fnmatchcase(level, row_level) for level in levels):
            print("FAIL row %s in %s covers no negative slack; remove it" % (key, arguments.pending))
            failed = True

    print("FAIL slack" if failed else "PASS slack")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
