#!/usr/bin/env python3
# ============================================================================
# stamp.py
# Content hash of the inputs of one flow stage
# ============================================================================

import argparse
import hashlib
import pathlib
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Rewrite STAMP only when the content of its inputs changes.")
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("files", nargs="*", type=pathlib.Path)
    parser.add_argument("--var", action="append", default=[], metavar="NAME=VALUE")
    args = parser.parse_intermixed_args()

    lines = []
    for setting in args.var:
        name, _, value = setting.partition("=")
        lines.append(f"setting  {name} = {' '.join(value.split())}")
    missing = [str(path) for path in args.files if not path.is_file()]
    if missing:
        sys.exit(f"stamp: {args.stamp.name}: missing input {' '.join(missing)}")
    for path in args.files:
        lines.append(f"file     {file_digest(path)}  {path}")
    text = "\n".join(lines) + "\n"

    old = args.stamp.read_text() if args.stamp.is_file() else ""
    if text == old:
        return
    changed = [line.split()[-1] if line.startswith("file") else line.split()[1]
               for line in text.splitlines() if line not in old.splitlines()]
    more = f" and {len(changed) - 4} more" if len(changed) > 4 else ""
    print(f"{args.stamp.stem}: new {', '.join(changed[:4])}{more}")
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(text)


if __name__ == "__main__":
    main()
