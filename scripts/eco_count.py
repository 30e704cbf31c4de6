#!/usr/bin/env python3
# ============================================================================
# eco_count.py : instances an ECO changed, added and removed
# ============================================================================

import argparse
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class CountError(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        raise CountError(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise CountError(f"no DEF {path}: {error}")

    instances = {}
    for entry in re.split(r"\n\s*(?=- )", section(text, "COMPONENTS", path)):
        entry = entry.strip()
        if not entry:
            continue
        match = COMPONENT.match(entry)
        if not match:
            raise CountError(f"{path}: unparsed component '{entry[:60]}'")
        name, master, rest = match.groups()
        if PHYSICAL_ONLY.match(master):
            continue
        placement = PLACEMENT.search(rest)
        if not placement:
            raise CountError(f"{path}: component {name} has no placement")
        instances[name] = {"master": master, "place": placement.groups(), "pins": {}}
    if not instances:
        raise CountError(f"{path} has no components")

    for entry in re.split(r"\n\s*- ", section(text, "NETS", path)):
        entry = entry.strip()
        if entry.startswith("- "):
            entry = entry[2:]
        if not entry:
            continue
        head = re.split(r"\s\+\s|;", entry, maxsplit=1)[0]
        words = head.split(None, 1)
        net = words[0]
        for owner, pin in CONNECTION.findall(words[1] if len(words) > 1 else ""):
            if owner in instances:
                instances[owner]["pins"][pin] = net
    return instances


def main():
    parser = argparse.ArgumentParser(description="Count the instances that differ between two DEFs.")
    parser.add_argument("--frozen", required=True, help="DEF before the ECO")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--limit-pct", type=float, required=True,
                        help="the ECO fails at this share of the frozen instances or more")
    parser.add_argument("--list", help="file that receives every counted instance")
    arguments = parser.parse_args()

    try:
        frozen = read_def(arguments.frozen)
        eco = read_def(arguments.eco)
    except CountError as error:
        print(f"eco_count: FAIL {error}")
        return 1

    added = sorted(set(eco) - set(frozen))
    removed = sorted(set(frozen) - set(eco))
    changed, moved, rewired = [], 0, 0
    for name in sorted(set(frozen) & set(eco)):
        before, after = frozen[name], eco[name]
        reasons = []
        if before["master"] != after["master"]:
            reasons.append(f"{before['master']}->{after['master']}")
        if before["place"] != after["place"]:
            reasons.append("moved")
            moved += 1
        if before["pins"] != after["pins"]:
            reasons.append("rewired")
            rewired += 1
        if reasons:
            changed.append((name, reasons))

    total = len(added) + len(removed) + len(changed)
    share = 100.0 * total / len(frozen)
    if arguments.list:
        with open(arguments.list, "w") as sink:
            for name in added:
                sink.write(f"added   {name} {eco[name]['master']}\n")
            for name in removed:
                sink.write(f"removed {name} {frozen[name]['master']}\n")
            for name, reasons in changed:
                sink.write(f"changed {name} {' '.join(reasons)}\n")

    print(f"eco_count: {len(frozen)} frozen instances without fill and taps")
    print(f"eco_count: {len(changed)} changed ({moved} moved, {rewired} rewired), "
          f"{len(added)} added, {len(removed)} removed")
    verdict = "PASS" if share < arguments.limit_pct else "FAIL"
    print(f"eco_count: {verdict} {total} instances, {share:.2f} % of the partition, "
          f"limit under {arguments.limit_pct:g} %")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
