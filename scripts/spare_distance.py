#!/usr/bin/env python3
# ============================================================================
# spare_distance.py : distance from the spare block to each unit
# ============================================================================

import argparse
import glob
import os
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*?);\s*$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROTATED = {"E", "W", "FE", "FW"}
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)

# Spares closer than this belong to one cluster. Legalization can split the
# block around macros, which its bounding box alone would hide.
CLUSTER_GAP_UM = 2.0


class DistanceError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================
def read_text(path, what):
    if not os.path.isfile(path):
        raise DistanceError(f"no {what} at {path}")
    try:
        with open(path) as source:
            return source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise DistanceError(f"{what} {path} cannot be read: {error}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise DistanceError(f"LEF {path} line {number}: unreadable SIZE of {macro}")
                if sizes.get(macro, size) != size:
                    raise DistanceError(f"LEF {path} gives {macro} a size other than an earlier LEF")
                sizes[macro] = size
            elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    if not sizes:
        raise DistanceError("the LEFs hold no macro size")
    return sizes


def split_name(name, divider):
    """Hierarchy levels of a DEF name, with escaped characters kept."""
    levels, current, escaped = [], [], False
    for character in name:
        if escaped:
            current.append(character)
            escaped = False
        elif character == "\\":
            escaped = True
        elif character in (".", divider):
            levels.append("".join(current))
            current = []
        else:
            current.append(character)
    levels.append("".join(current))
    return levels


def read_def(path, sizes):
    text = read_text(path, "DEF")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise DistanceError(f"DEF {path} has no UNITS line")
    scale = float(units.group(1))
    divider = re.search(r'^\s*DIVIDERCHAR\s+"(.)"\s*;', text, re.M)
    divider = divider.group(1) if divider else "/"

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise DistanceError(f"DEF {path} has no COMPONENTS section")
    cells = []
    for entry in re.split(r"\n\s*(?=- )", section.group(2)):
        entry = entry.strip()
        if not entry:
            continue
        match = COMPONENT.match(entry)
        if not match:
            raise DistanceError(f"DEF {path}: unparsed component '{entry[:60]}'")
        name, master, rest = match.groups()
        if PHYSICAL_ONLY.match(master):
            continue
        placement = PLACEMENT.search(rest)
        if not placement:
            raise DistanceError(f"DEF {path}: component {name} is not placed")
        if master not in sizes:
            raise DistanceError(f"no LEF size for {master} of {name}")
        width, height = sizes[master]
        if placement.group(4) in ROTATED:
            width, height = height, width
        x = int(placement.group(2)) / scale
        y = int(placement.group(3)) / scale
        cells.append({"levels": split_name(name, divider), "name": name, "master": master,
                      "box": (x, y, x + width, y + height)})
    if len(cells) == 0:
        raise DistanceError(f"DEF {path} holds no placed cell")
    return cells


def read_units(paths, top, expanded):
    """Unit instance paths from the RTL: the top's instances, and one level
    further down in each expanded instance."""
    modules = {}
    for path in paths:
        for match in MODULE.finditer(read_text(path, "RTL")):
            modules[match.group(1)] = match.group(2)
    if top not in modules:
        raise DistanceError(f"no module {top} in the RTL")

    def children(module):
        return [(name, kind) for kind, name in INSTANCE.findall(modules[module]) if kind in modules]

    units = []
    for name, kind in children(top):
        units.append(name)
        if name in expanded:
            units.extend(f"{name}.{child}" for child, _ in children(kind))
    missing = [name for name in expanded if name not in units]
    if missing:
        raise DistanceError(f"no instance {' '.join(missing)} in {top}")
    return units


# ============================================================================
# Geometry
# ============================================================================
def union(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def gap(a, b):
    return max(0.0, b[0] - a[2], a[0] - b[2]) + max(0.0, b[1] - a[3], a[1] - b[3])


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def clusters(boxes):
    parent = list(range(len(boxes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            if gap(boxes[first], boxes[second]) <= CLUSTER_GAP_UM:
                parent[root(first)] = root(second)
    groups = {}
    for index, box in enumerate(boxes):
        groups.setdefault(root(index), []).append(box)
    return sorted((union(group), len(group)) for group in groups.values())


# ============================================================================
# Report
# ============================================================================
def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Distance from the spare cells to each unit of a partition.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed partition DEF")
    parser.add_argument("--lef", nargs="+", default=sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))),
                        help="LEFs that give the cell sizes")
    parser.add_argument("--rtl", nargs="+", default=sorted(glob.glob("rtl/part/*.v")), help="partition RTL")
    parser.add_argument("--top", default="epn_part")
    parser.add_argument("--expand", nargs="*", default=["u_compute"],
                        help="instances whose own instances are units too")
    parser.add_argument("--unit", nargs="*", default=[], help="further instance paths listed as units")
    arguments = parser.parse_args()

    try:
        if not arguments.lef:
            raise DistanceError(f"no LEF in {platform}/lef")
        if not arguments.rtl:
            raise DistanceError("no RTL given")
        units = read_units(arguments.rtl, arguments.top, arguments.expand) + arguments.unit
        cells = read_def(arguments.def_path, read_lef_sizes(arguments.lef))
    except DistanceError as error:
        print(f"spare_distance: FAIL {error}")
        return 1

    spares = [cell for cell in cells if SPARE.match(cell["name"])]
    if not spares:
        print(f"spare_distance: FAIL no spare_* instance in {arguments.def_path}")
        return 1
    ties = sum(1 for cell in spares if cell["name"].startswith("spare_tie_"))
    block = union([cell["box"] for cell in spares])
    groups = clusters([cell["box"] for cell in spares])

    # A cell counts in every unit whose path its name starts with, and an
    # expanded unit's own registers get a row too. SRAM macros are rows of
    # their own, named by their wrapper.
    rows = {unit: {"kind": "unit", "boxes": []} for unit in units}
    for unit in arguments.expand:
        rows[f"{unit} (own)"] = {"kind": "own", "boxes": []}
    paths = {unit: unit.split(".") for unit in units}
    unnamed = 0
    for cell in cells:
        levels = cell["levels"]
        if SPARE.match(cell["name"]):
            continue
        if len(levels) < 2:
            unnamed += 1
            continue
        if cell["master"].startswith("fakeram"):
            rows[".".join(levels[:-1])] = {"kind": "macro", "boxes": [cell["box"]]}
            continue
        owners = [unit for unit, path in paths.items() if levels[:len(path)] == path and len(levels) > len(path)]
        if not owners:
            print(f"spare_distance: FAIL {cell['name']} belongs to no unit of the RTL")
            return 1
        for owner in owners:
            rows[owner]["boxes"].append(cell["box"])
        for unit in arguments.expand:
            if owners == [unit]:
                rows[f"{unit} (own)"]["boxes"].append(cell["box"])

    empty = [unit for unit in arguments.unit if not rows[unit]["boxes"]]
    if empty:
        print(f"spare_distance: FAIL no placed cell in {' '.join(empty)}")
        return 1

    table = []
    for name, row in rows.items():
        if not row["boxes"]:
            table.append((float("inf"), float("inf"), float("inf"), name, row["kind"], 0))
            continue
        nearest = min(gap(block, box) for box in row["boxes"])
        points = [centre(box) for box in row["boxes"]]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        cluster = min(gap(box, group) for box in row["boxes"] for group, _ in groups)
        table.append((nearest, gap(block, (x, y, x, y)), cluster, name, row["kind"], len(row["boxes"])))
    table.sort()

    print(f"spare_distance: {arguments.def_path}")
    print(f"spare_distance: spare block of {len(spares) - ties} cells and {ties} ties, "
          f"({block[0]:.3f}, {block[1]:.3f}) to ({block[2]:.3f}, {block[3]:.3f}) um, "
          f"{block[2] - block[0]:.2f} x {block[3] - block[1]:.2f} um")
    for number, (box, count) in enumerate(groups, 1):
        print(f"spare_distance: cluster {number} of {count} spares, ({box[0]:.3f}, {box[1]:.3f}) to "
              f"({box[2]:.3f}, {box[3]:.3f}) um")
    print(f"spare_distance: {'unit':<42} {'kind':<5} {'cells':>6} {'nearest um':>11} {'centroid um':>12} "
          f"{'cluster um':>11}")
    for nearest, middle, cluster, name, kind, count in table:
        if count == 0:
            print(f"spare_distance: {name:<42} {kind:<5} {count:>6d} {'-':>11} {'-':>12} {'-':>11}")
        else:
            print(f"spare_distance: {name:<42} {kind:<5} {count:>6d} {nearest:>11.2f} {middle:>12.2f} "
                  f"{cluster:>11.2f}")
    print(f"spare_distance: {unnamed} placed cells carry no hierarchical name and belong to no unit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
