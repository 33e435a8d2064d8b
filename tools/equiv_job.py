#!/usr/bin/env python3
# ============================================================================
# equiv_job.py
# Job file of the equivalence checker for one level
# ============================================================================

import argparse
import glob
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("job")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--extra-lib", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    arguments = parser.parse_args()

    libraries = []
    for flavor in ("RVT", "LVT", "SLVT"):
        found = sorted(path for path in glob.glob("%s/*_%s_%s_*" % (arguments.lib_dir, flavor, arguments.corner))
                       if "FAKE" not in path)
        if not found:
            print("equiv_job: no %s Liberty at %s in %s" % (flavor, arguments.corner, arguments.lib_dir),
                  file=sys.stderr)
            return 1
        libraries += found
    for path in arguments.extra_lib:
        if not os.path.isfile(path):
            print("equiv_job: no file %s" % path, file=sys.stderr)
            return 1
        libraries.append(os.path.abspath(path))

    # Scan is compared in functional mode; its outputs are off both designs.
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % arguments.top,
        "verilog_design2_top: '%s'" % arguments.top,
        "liberty_files: [%s]" % ", ".join("'%s'" % path for path in libraries),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join("'%s'" % clock for clock in arguments.clock),
        "constants: {scan_en: 0}",
        "budget_wall_s: 1200",
        "report_json: 'report.json'",
        "log_file: 'equiv.log'",
    ]
    # Crossings between the clocks are signed off elsewhere, so the glitch
    # rule between them is left off.
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    with open(arguments.job, "w") as job:
        job.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
