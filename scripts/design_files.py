#!/usr/bin/env python3
# ============================================================================
# design_files.py
# RTL file list of a level for make
# ============================================================================

import json
import pathlib
import sys


def main():
    record = pathlib.Path(sys.argv[1])
    if not record.is_file():
        # Packages come first, ahead of the modules that import them.
        files = sorted((not path.stem.endswith("_pkg"), str(path)) for path in pathlib.Path("rtl").glob("*.sv"))
        files = [name for _, name in files]
        print(f"{record} not found, reading every file in rtl/", file=sys.stderr)
    else:
        files = json.loads(record.read_text())["files"]
    missing = [name for name in files if not pathlib.Path(name).is_file()]
    if not files or missing:
        sys.exit(f"{record}: no RTL, or missing files: {' '.join(missing)}")
    print(" ".join(files))


if __name__ == "__main__":
    main()
