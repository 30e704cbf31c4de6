#!/usr/bin/env python3
# ============================================================================
# spare_reach.py : distance from each cell to its nearest spare cluster
# ============================================================================

import argparse
import glob
import math
import os
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_")
TIE = re.compile(r"^spare_tie_")
CLUSTER_NET = re.compile(r"^spare_low_\w+$")
ID_TIE = re.compile(r"^(.*u_id\w*\..*)\.u_(high|low)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*?);\s*$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROTATED = {"E", "W", "FE", "FW"}


class ReachError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================
def read_text(path, what):
    if not os.path.isfile(path):
        raise ReachError(f"no {what} at {path}")
    try:
        with open(path) as source:
            return source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ReachError(f"{what} {path} cannot be read: {error}")


def read_lef_masters(paths):
    """Size and class of every macro in the LEFs."""
    masters = {}
    for path in paths:
        macro = None
        for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"class": "", "size": None}
            elif macro and words[:1] == ["CLASS"]:
                masters[macro]["class"] = " ".join(words[1:])
            elif macro and words[:1] == ["SIZE"]:
                try:
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise ReachError(f"LEF {path} line {number}: unreadable SIZE of {macro}")
            elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return {name: master for name, master in masters.items() if master["size"]}


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        raise ReachError(f"DEF {path} has no {name} section")
    return [entry.strip() for entry in re.split(r"\n\s*(?=- )", match.group(1)) if entry.strip()]


def read_def(path, masters):
    text = read_text(path, "DEF")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ReachError(f"DEF {path} has no UNITS line")
    scale = float(units.group(1))

    cells = {}
    for entry in section(text, "COMPONENTS", path):
        match = COMPONENT.match(entry)
        if not match:
            raise ReachError(f"DEF {path}: unparsed component '{entry[:60]}'")
        name, master, rest = match.groups()
        if master not in masters:
            raise ReachError(f"no LEF size for {master} of {name}")
        placement = PLACEMENT.search(rest)
        if not placement:
            raise ReachError(f"DEF {path}: component {name} is not placed")
        width, height = masters[master]["size"]
        if placement.group(4) in ROTATED:
            width, height = height, width
        x = int(placement.group(2)) / scale
        y = int(placement.group(3)) / scale
        cells[name] = {"master": master, "class": masters[master]["class"], "box": (x, y, x + width, y + height)}
    if not cells:
        raise ReachError(f"DEF {path} holds no placed component")

    clusters = {}
    for entry in section(text, "NETS", path):
        words = entry.split()
        if len(words) < 2 or not CLUSTER_NET.match(words[1]):
            continue
        clusters[words[1]] = sorted({instance for instance, _ in CONNECTION.findall(entry) if instance != "PIN"})
    return cells, clusters


# ============================================================================
# Geometry
# ============================================================================
def union(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def point_distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def box_gap(a, b):
    dx = max(0.0, b[0] - a[2], a[0] - b[2])
    dy = max(0.0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


# ============================================================================
# Report
# ============================================================================
def measure(arguments):
    masters = read_lef_masters(arguments.lef + arguments.extra_lef)
    if not masters:
        raise ReachError("the LEFs hold no macro size")
    cells, cluster_nets = read_def(arguments.def_path, masters)
    failures = []

    spares = {name: cell for name, cell in cells.items() if SPARE.match(name)}
    if not spares:
        raise ReachError(f"no spare_* instance in {arguments.def_path}")

    # A cluster is a tie cell with the spares on its net.
    clusters = []
    clustered = set()
    for net, members in sorted(cluster_nets.items()):
        members = [name for name in members if name in spares]
        ties = [name for name in members if TIE.match(name)]
        if len(ties) != 1:
            failures.append(f"cluster net {net} has {len(ties)} tie cells")
            continue
        clustered.update(members)
        boxes = [spares[name]["box"] for name in members]
        clusters.append({"net": net, "box": union(boxes), "spares": len(members) - 1})
    loose = sorted(name for name in spares if name not in clustered)
    if loose:
        failures.append(f"{len(loose)} spare cells on no cluster tie, first {loose[0]}")
    if not clusters:
        raise ReachError(f"no spare cluster in {arguments.def_path}")

    level_cells = {name: cell for name, cell in cells.items()
                   if cell["class"].startswith("CORE") and cell["class"] not in ("CORE WELLTAP", "CORE SPACER")
                   and not PHYSICAL_ONLY.match(cell["master"]) and name not in spares}
    if not level_cells:
        raise ReachError(f"DEF {arguments.def_path} holds no standard cell besides the spares")

    worst_name, worst = None, -1.0
    for name, cell in level_cells.items():
        point = centre(cell["box"])
        distance = min(point_distance(point, cluster["box"]) for cluster in clusters)
        if distance > worst:
            worst_name, worst = name, distance

    kinds = {}
    for name, cell in spares.items():
        if not TIE.match(name):
            kinds[cell["master"]] = kinds.get(cell["master"], 0) + 1
    sizes = [cluster["spares"] for cluster in clusters]
    extents = [(max(cluster["box"][2] - cluster["box"][0], cluster["box"][3] - cluster["box"][1]), cluster["net"])
               for cluster in clusters]
    widest, widest_net = max(extents)

    print(f"spare_reach: {arguments.def_path}")
    print(f"spare_reach: {len(level_cells)} standard cells, {len(clusters)} clusters of {min(sizes)} to "
          f"{max(sizes)} spares, {sum(kinds.values())} spares and {len(clusters)} ties")
    for master, number in sorted(kinds.items()):
        print(f"spare_reach:   {master:<24} {number:>5}")
    print(f"spare_reach: widest cluster {widest:.2f} um ({widest_net}), limit {arguments.cluster_size:.1f} um")
    print(f"spare_reach: farthest cell {worst_name} at {worst:.2f} um from a cluster, limit {arguments.limit:.1f} um")
    if worst > arguments.limit:
        failures.append(f"cell {worst_name} is {worst:.2f} um from the nearest spare cluster, over {arguments.limit:.1f} um")
    if widest > arguments.cluster_size:
        failures.append(f"cluster {widest_net} spreads over {widest:.2f} um, over {arguments.cluster_size:.1f} um")

    # Both cells of an identification bit must stay side by side.
    pairs = {}
    for name, cell in cells.items():
        match = ID_TIE.match(name)
        if match and cell["master"].startswith(("TIEHI", "TIELO")):
            pairs.setdefault(match.group(1), {})[match.group(2)] = cell["box"]
    if arguments.id_pairs is not None:
        whole = {bit: boxes for bit, boxes in pairs.items() if len(boxes) == 2}
        for bit in sorted(set(pairs) - set(whole)):
            failures.append(f"ID bit {bit} has only its {next(iter(pairs[bit]))} cell")
        if len(pairs) != arguments.id_pairs:
            failures.append(f"{len(pairs)} ID tie pairs, not {arguments.id_pairs}")
        if whole:
            gap, bit = max((box_gap(boxes["high"], boxes["low"]), bit) for bit, boxes in whole.items())
            print(f"spare_reach: {len(whole)} ID tie pairs, widest gap {gap:.2f} um ({bit}), "
                  f"limit {arguments.pair_gap:.2f} um")
            if gap > arguments.pair_gap:
                failures.append(f"the ID tie cells of {bit} are {gap:.2f} um apart, over {arguments.pair_gap:.2f} um")
    return failures


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Largest distance from a standard cell to a spare cluster.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of one level")
    parser.add_argument("--limit", type=float, required=True, help="largest distance allowed, um")
    parser.add_argument("--lef", nargs="+", default=sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))),
                        help="kit LEFs")
    parser.add_argument("--extra-lef", nargs="*", default=[], help="further LEFs, such as a partition abstract")
    parser.add_argument("--cluster-size", type=float, default=10.0, help="widest cluster allowed, um")
    parser.add_argument("--id-pairs", type=int, help="number of ID tie pairs the level must hold")
    parser.add_argument("--pair-gap", type=float, default=0.5, help="widest gap within an ID tie pair, um")
    arguments = parser.parse_args()

    try:
        if not arguments.lef:
            raise ReachError(f"no LEF in {platform}/lef")
        failures = measure(arguments)
    except ReachError as error:
        print(f"spare_reach: FAIL {error}")
        return 1
    for failure in failures:
        print(f"spare_reach: FAIL {failure}")
    if failures:
        return 1
    print("spare_reach: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
