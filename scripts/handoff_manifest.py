#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py
# File list of a level's handoff with commit and run
# ============================================================================

import argparse
import hashlib
import pathlib
import subprocess


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    if git("status", "--porcelain", "--untracked-files=no"):
        commit += "-dirty"
    manifest = args.folder / "MANIFEST.txt"
    files = sorted(path for path in args.folder.rglob("*") if path.is_file() and path != manifest)
    lines = [f"Handoff of {args.folder.name}", "",
             f"commit    {commit}", f"make run  {args.run}", "",
             f"{'bytes':>12}  {'sha256':<64}  file"]
    for path in files:
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{path.stat().st_size:>12}  {digest}  {path.relative_to(args.folder)}")
    manifest.write_text("\n".join(lines) + "\n")
    print(f"{manifest}: {len(files)} files, commit {commit}")


if __name__ == "__main__":
    main()
