#!/usr/bin/env python3
# ============================================================================
# ir_drop_sum.py : static IR drop of both levels added per rail
# ============================================================================

import argparse
import json
import os
import re
import sys

LIMIT_PCT = 3.0
DROP_ITEM = re.compile(r"^drop/(\S+)$")
DROP_TEXT = re.compile(r"^\s*([0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?) %")


class CheckError(Exception):
    pass


# ============================================================================
# Report
# ============================================================================
def worst_drops(path, level):
    """Worst static drop of each rail in percent, as {rail: pct}."""
    if not os.path.isfile(path):
        raise CheckError(f"no {level} report at {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise CheckError(f"{level} report {path} cannot be read: {error}")

    ir = report.get("checks", {}).get("ir") if isinstance(report, dict) else None
    if not isinstance(ir, dict) or not isinstance(ir.get("items"), list):
        raise CheckError(f"{level} report {path} has no IR section")

    drops = {}
    for item in ir["items"]:
        match = DROP_ITEM.match(str(item.get("name", "")))
        if not match:
            continue
        rail = match.group(1)
        figure = DROP_TEXT.match(str(item.get("text", "")))
        if not figure:
            raise CheckError(f"{level} report {path}: no drop figure for {rail} in {item.get('text')!r}")
        drops[rail] = float(figure.group(1))
    if not drops:
        raise CheckError(f"{level} report {path}: the IR section holds no rail drop")
    return drops


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="static IR drop of both levels added per rail")
    parser.add_argument("--part", required=True, help="partition sign-off report (report.json)")
    parser.add_argument("--top", required=True, help="top sign-off report (report.json)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="limit of the sum in percent")
    arguments = parser.parse_args()

    try:
        part = worst_drops(arguments.part, "partition")
        top = worst_drops(arguments.top, "top")
        if set(part) != set(top):
            raise CheckError(f"the rails differ: partition {', '.join(sorted(part))}, "
                             f"top {', '.join(sorted(top))}")
    except CheckError as error:
        print(f"ir_drop_sum: FAIL {error}")
        return 1

    passed = True
    for rail in sorted(part):
        total = part[rail] + top[rail]
        verdict = "ok" if total <= arguments.limit else "over the limit"
        passed &= total <= arguments.limit
        print(f"ir_drop_sum: {rail:<4} partition {part[rail]:.3f}% + top {top[rail]:.3f}% "
              f"= {total:.3f}%  {verdict}")
    if passed:
        print(f"ir_drop_sum: PASS, at most {arguments.limit:g}% on every rail")
        return 0
    print(f"ir_drop_sum: FAIL, above {arguments.limit:g}% on some rail")
    return 1


if __name__ == "__main__":
    sys.exit(main())
