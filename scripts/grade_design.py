#!/usr/bin/env python3
# ============================================================================
# grade_design.py : design description of a speed grade
# ============================================================================
"""Write the design description of a grade from that of release 1.1.

The grade keeps release 1.1's bench, cases and model and takes its own RTL
units, clk period and constraints.
"""

import argparse
import json
import os
import sys


def fail(message):
    print(f"grade_design: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", required=True, help="the level's RTL files")
    parser.add_argument("--bench-rtl", default="", help="RTL that the bench adds around the level")
    parser.add_argument("--models", default="", help="cell models the bench needs")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--sdc", required=True)
    args = parser.parse_args()

    if not os.path.exists(args.base):
        fail(f"no design description at {args.base}")
    design = json.load(open(args.base))

    rtl = args.rtl.split()
    bench_rtl = args.bench_rtl.split()
    models = args.models.split()
    for path in rtl + bench_rtl + models + args.sdc.split():
        if not os.path.exists(path):
            fail(f"no file {path}")

    # Bench RTL
    # The base bench lists the top's units before its own files. They are
    # replaced by the grade's units, and the cell models come last.
    bench = design["bench"]
    kept = [path for path in bench["files"] if not path.endswith(".v")]
    if not kept:
        fail(f"{args.base} names no bench file")
    bench["files"] = bench_rtl + kept + models

    design["files"] = rtl

    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        fail(f"{args.base} has no single clk entry")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period

    design["flow"]["sdc"] = args.sdc.split()

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade_design: wrote {args.out}, {len(rtl)} RTL files, clk {args.period} ns")


if __name__ == "__main__":
    main()
