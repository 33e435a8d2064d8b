#!/usr/bin/env python3
# ============================================================================
# check_bench_figures.py
# Bench figures of a set of run logs against bounds
# ============================================================================

import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE\b")
VALUE = re.compile(r"^FIGURE (\w+) (-?\d+(?:\.\d+)?)\s*$")


def bound(text):
    name, _, value = text.partition("=")
    if not name or not value:
        raise argparse.ArgumentTypeError("%s is not NAME=VALUE" % text)
    return name, float(value)


def read_figures(paths):
    figures = {}
    problems = []
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            problems.append("%s: %s" % (path, error.strerror))
            continue
        for number, line in enumerate(lines, 1):
            if not FIGURE.match(line):
                continue
            match = VALUE.match(line)
            if not match:
                problems.append("%s:%d: unparsed line: %s" % (path, number, line.strip()))
                continue
            figures.setdefault(match.group(1), []).append((path, float(match.group(2))))
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description="Check bench figures against bounds")
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--min", type=bound, action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--equal", type=bound, action="append", default=[], metavar="NAME=VALUE")
    arguments = parser.parse_args()
    if not arguments.min and not arguments.equal:
        parser.error("no bound given")

    figures, problems = read_figures(arguments.logs)
    failed = bool(problems)
    for problem in problems:
        print("FAIL %s" % problem)

    checks = [(name, value, "min") for name, value in arguments.min]
    checks += [(name, value, "equal") for name, value in arguments.equal]
    for name, limit, kind in checks:
        if name not in figures:
            print("FAIL %s: no run printed it" % name)
            failed = True
            continue
        for path, value in figures[name]:
            good = value >= limit if kind == "min" else value == limit
            print("%s %s %g (%s %g) in %s" % ("PASS" if good else "FAIL", name, value,
                                               ">=" if kind == "min" else "==", limit, path))
            failed |= not good
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
