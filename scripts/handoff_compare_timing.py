#!/usr/bin/env python3
# ============================================================================
# handoff_compare_timing.py
# Read-back slacks against sign-off's, within 1 ps
# ============================================================================

import argparse
import hashlib
import json
import os
import pathlib
import sys

LIMIT_PS = 1.0


def digest(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()


def signoff_report(candidates, level, def_path, config):
    """The first sign-off report that was made from this DEF"""
    wanted = digest(def_path)
    name = os.path.relpath(def_path)
    for candidate in candidates:
        path = pathlib.Path(candidate)
        if not path.is_file():
            continue
        report = json.loads(path.read_text())
        if report.get("inputs", {}).get(name) == wanted:
            return path, report
    sys.exit(f"compare: no sign-off report of the {level} layout {name} among {', '.join(candidates)}; "
             f"run: signoff run {config} --only timing --out {pathlib.Path(candidates[-1]).parent} -j 4")


def explained(path):
    found = {}
    if path and pathlib.Path(path).is_file():
        for line in pathlib.Path(path).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                level, mode, corner, side, reason = line.split(None, 4)
                found[(level, mode, corner, side)] = reason
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", nargs="+")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--signoff", nargs="+", required=True)
    parser.add_argument("--config")
    parser.add_argument("--explained")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    source, report = signoff_report(args.signoff, args.level, args.def_path,
                                    args.config or f"signoff/{args.level}.toml")
    reasons = explained(args.explained)
    rows = []
    failed = 0
    for result in args.results:
        words = pathlib.Path(result).read_text().split()
        if len(words) != 11 or words[3] != "setup" or words[5] != "hold":
            sys.exit(f"compare: cannot read {result}")
        level, mode, corner = words[0:3]
        timer = {"setup": float(words[4]), "hold": float(words[6])}
        if int(words[8]) or int(words[10]):
            print(f"{result}: {words[8]} unannotated drivers, {words[10]} ports not in the model")
        if int(words[10]):
            failed += 1
        for side in ("setup", "hold"):
            key = f"{side}_slack_{mode}_{corner}_ns"
            if key not in report["figures"]:
                sys.exit(f"compare: {source} has no {key}")
            signoff = report["figures"][key] * 1000
            difference = timer[side] - signoff
            verdict = "ok"
            if abs(difference) > LIMIT_PS:
                reason = reasons.get((level, mode, corner, side))
                verdict = f"explained: {reason}" if reason else "FAIL"
                failed += verdict == "FAIL"
            rows.append((level, mode, corner, side, signoff, timer[side], difference, verdict))

    lines = [f"Sign-off report: {source}", "",
             f"{'level':<9} {'mode':<12} {'corner':<6} {'check':<6} {'sign-off':>10} {'read back':>10} {'diff':>8}  verdict",
             f"{'':<9} {'':<12} {'':<6} {'':<6} {'ps':>10} {'ps':>10} {'ps':>8}"]
    for level, mode, corner, side, signoff, timer, difference, verdict in rows:
        lines.append(f"{level:<9} {mode:<12} {corner:<6} {side:<6} {signoff:>10.3f} {timer:>10.3f} {difference:>8.3f}  {verdict}")
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.output).write_text(text)
    print(text, end="")
    if failed:
        sys.exit(f"compare: {failed} read-back figures differ from sign-off by more than {LIMIT_PS} ps")


if __name__ == "__main__":
    main()
