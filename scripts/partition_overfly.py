#!/usr/bin/env python3
# ============================================================================
# partition_overfly.py : top wires over the partition copies
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys

PART_MASTER = "epn_part"
LAYERS = {"M6": "H", "M7": "V"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGIONS = ["south margin", "spine band", "north margin", "west margin", "east margin", "channel"]

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
NET_START = re.compile(r"^\s*- (\S+)(.*)$")
CONNECTION = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")
POINT = r"\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)"
ROUTE_START = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ")
ROUTE = re.compile(
    r"^\s*(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) (\w+)(?: (\d+))?"
    r"(?: TAPER| TAPERRULE \w+)?(?: \+ SHAPE \w+)?(?: \+ MASK \d+)?"
    r"((?: " + POINT + r")+)"
    r"(?: RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)| \w+)?\s*(;?)\s*$"
)
POINT_VALUES = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
STRIPE = re.compile(
    r"^\s*(?:\+ (?:ROUTED|FIXED)|NEW) (M\d) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
)
TRACKS = re.compile(r"^make_tracks (\w+) -x_offset ([\d.]+) -x_pitch ([\d.]+) -y_offset ([\d.]+) -y_pitch ([\d.]+)")
DEF_TRACKS = re.compile(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+) ;")
REGISTER_SUFFIX = re.compile(r"\$[^/]*$")
INDEX = re.compile(r"\[\d+\]")


class CheckError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================
def read_text(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"no {what} {path}")
    with open(path) as source:
        return source.read()


def read_tracks(path):
    tracks = {}
    for line in read_text(path, "track script").splitlines():
        match = TRACKS.match(line.strip())
        if match and match.group(1) in LAYERS:
            layer = match.group(1)
            x_offset, x_pitch, y_offset, y_pitch = (float(value) for value in match.groups()[1:])
            if LAYERS[layer] == "H":
                tracks[layer] = (y_offset, y_pitch)
            else:
                tracks[layer] = (x_offset, x_pitch)
    for layer in LAYERS:
        if layer not in tracks:
            raise CheckError(f"no make_tracks line for {layer} in {path}")
    return tracks


def read_part_size(path):
    text = read_text(path, "partition LEF")
    match = re.search(r"MACRO " + PART_MASTER + r"\b.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S)
    if not match:
        raise CheckError(f"no SIZE of {PART_MASTER} in {path}")
    return float(match.group(1)), float(match.group(2))


# Signal width and the spacing table of each layer, for the tracks that a
# supply strap takes.
def read_layer_rules(path):
    text = read_text(path, "technology LEF")
    rules = {}
    for layer in LAYERS:
        match = re.search(r"^LAYER " + layer + r"\s*$(.*?)^END " + layer, text, re.S | re.M)
        if not match:
            raise CheckError(f"no layer {layer} in {path}")
        body = match.group(1)
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH [\d.]+\s+(.*?);", body, re.S)
        if not width or not table:
            raise CheckError(f"no WIDTH or SPACINGTABLE for {layer} in {path}")
        rows = [(float(w), float(s)) for w, s in re.findall(r"WIDTH ([\d.]+) ([\d.]+)", table.group(1))]
        if not rows:
            raise CheckError(f"empty SPACINGTABLE for {layer} in {path}")
        rules[layer] = (float(width.group(1)), sorted(rows))
    return rules


def strap_spacing(rows, width):
    spacing = rows[0][1]
    for row_width, row_spacing in rows:
        if width >= row_width:
            spacing = row_spacing
    return spacing


# ============================================================================
# DEF
# ============================================================================
def def_sections(path):
    if not os.path.isfile(path):
        raise CheckError(f"no top DEF {path}")
    section = None
    with open(path) as source:
        for line in source:
            head = line.lstrip()
            if section is None:
                for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    if head.startswith(name + " "):
                        section = name
                        break
                yield ("HEAD" if section is None else section + "+"), line
                continue
            if head.startswith("END " + section):
                yield section + "-", line
                section = None
                continue
            yield section, line


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.def_tracks = {}
        self.cells = {}
        self.parts = {}
        self.straps = {layer: [] for layer in LAYERS}
        self.nets = {}
        self.seen = set()


def parse_def(path):
    layout = Layout()
    net = None
    for section, line in def_sections(path):
        if section == "HEAD":
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout.units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                layout.die = tuple(values[:4])
            else:
                match = DEF_TRACKS.match(line)
                if match:
                    axis, start, count, step, layer = match.groups()
                    layout.def_tracks[(layer, axis)] = (int(start), int(step), int(count))
        elif section.endswith("+") or section.endswith("-"):
            layout.seen.add(section)
        elif section == "COMPONENTS":
            match = COMPONENT.match(line)
            if not match:
                if line.strip().startswith("-"):
                    raise CheckError(f"unparsed component line: {line.strip()[:100]}")
                continue
            name, master, x, y, orient = match.groups()
            if master == PART_MASTER:
                layout.parts[name] = (int(x), int(y), orient)
            elif not PHYSICAL_ONLY.match(master):
                layout.cells[name] = (int(x), int(y))
        elif section == "SPECIALNETS":
            match = STRIPE.match(line)
            if match and match.group(1) in LAYERS:
                layer, width, shape, x0, y0, x1, y1 = match.groups()
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                layout.straps[layer].append((int(width), x0, y0, x1, y1))
        elif section == "NETS":
            net = parse_net_line(layout, net, line)
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if section + "-" not in layout.seen:
            raise CheckError(f"DEF section {section} missing or not closed in {path}")
    if layout.units is None or layout.die is None:
        raise CheckError(f"no UNITS or DIEAREA in {path}")
    if len(layout.parts) != 4:
        raise CheckError(f"{len(layout.parts)} {PART_MASTER} copies in {path}, not 4")
    if not layout.nets:
        raise CheckError(f"no nets in {path}")
    return layout


def parse_net_line(layout, net, line):
    text = line.strip()
    if not text:
        return net
    if net is None:
        match = NET_START.match(line)
        if not match:
            raise CheckError(f"unparsed net line: {text[:100]}")
        net = {"name": match.group(1), "pins": [], "wires": [], "routing": False}
        layout.nets[net["name"]] = net
        rest = match.group(2)
    else:
        rest = line
    if not net["routing"]:
        if rest.lstrip().startswith("NEW "):
            raise CheckError(f"route of net {net['name']} before its ROUTED statement: {text[:100]}")
        start = ROUTE_START.search(rest)
        net["pins"].extend(CONNECTION.findall(rest if start is None else rest[:start.start()]))
        if start is None:
            return None if rest.strip().endswith(";") else net
        net["routing"] = True
        rest = rest[start.start():]
    match = ROUTE.match(rest)
    if not match:
        raise CheckError(f"unparsed route of net {net['name']}: {rest.strip()[:120]}")
    layer, width, points, end = match.groups()
    if layer in LAYERS:
        path = []
        for x, y in POINT_VALUES.findall(points):
            last = path[-1] if path else None
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            path.append((x, y))
        for (x0, y0), (x1, y1) in zip(path, path[1:]):
            net["wires"].append((layer, x0, y0, x1, y1))
    return None if end else net


# ============================================================================
# Geometry
# ============================================================================
def part_boxes(layout, part_size):
    width = round(part_size[0] * layout.units)
    height = round(part_size[1] * layout.units)
    return {name: (x, y, x + width, y + height) for name, (x, y, orient) in sorted(layout.parts.items())}


def track_positions(offset, pitch, low, high, units):
    step = round(pitch * units)
    first = round(offset * units)
    k = max(0, -(-(low - first) // step))
    positions = []
    position = first + k * step
    while position < high:
        if position > low:
            positions.append(position)
        position += step
    return positions


def copy_tracks(layout, boxes, tracks, rules):
    result = {}
    for name, (x0, y0, x1, y1) in boxes.items():
        result[name] = {}
        for layer, direction in LAYERS.items():
            offset, pitch = tracks[layer]
            low, high = (y0, y1) if direction == "H" else (x0, x1)
            positions = track_positions(offset, pitch, low, high, layout.units)
            signal_width, table = rules[layer]
            taken = set()
            for width, sx0, sy0, sx1, sy1 in layout.straps[layer]:
                if direction == "H":
                    if sy0 != sy1 or max(sx0, sx1) <= x0 or min(sx0, sx1) >= x1:
                        continue
                    centre = sy0
                else:
                    if sx0 != sx1 or max(sy0, sy1) <= y0 or min(sy0, sy1) >= y1:
                        continue
                    centre = sx0
                reach = width / 2 + (strap_spacing(table, width / layout.units) + signal_width / 2) * layout.units
                for position in positions:
                    if abs(position - centre) < reach:
                        taken.add(position)
            result[name][layer] = {"tracks": len(positions), "supply": len(taken), "positions": positions}
    return result


def region_of(point, boxes):
    x, y = point
    west = min(box[0] for box in boxes.values())
    east = max(box[2] for box in boxes.values())
    south = min(box[1] for box in boxes.values())
    north = max(box[3] for box in boxes.values())
    for name, (x0, y0, x1, y1) in boxes.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    if x < west:
        return "west margin"
    if x > east:
        return "east margin"
    if y < south:
        return "south margin"
    if y > north:
        return "north margin"
    south_top = max(box[3] for box in boxes.values() if box[1] == south)
    north_bottom = min(box[1] for box in boxes.values() if box[3] == north)
    if south_top <= y <= north_bottom:
        return "spine band"
    return "channel"


def terminal_region(layout, boxes, instance, pin):
    if instance == "PIN":
        return "port"
    if instance in layout.parts:
        return instance
    if instance in layout.cells:
        return region_of(layout.cells[instance], boxes)
    raise CheckError(f"net terminal {instance} {pin} is not a placed cell")


# ============================================================================
# Wires over the copies
# ============================================================================
def overfly(layout, boxes, tracks):
    found = {}
    wrong_way = 0
    off_track = 0
    for name, net in layout.nets.items():
        over = {}
        for layer, x0, y0, x1, y1 in net["wires"]:
            direction = LAYERS[layer]
            horizontal = y0 == y1
            for part, (bx0, by0, bx1, by1) in boxes.items():
                if horizontal:
                    inside = by0 < y0 < by1
                    length = min(max(x0, x1), bx1) - max(min(x0, x1), bx0)
                    track = y0
                else:
                    inside = bx0 < x0 < bx1
                    length = min(max(y0, y1), by1) - max(min(y0, y1), by0)
                    track = x0
                if not inside or length <= 0:
                    continue
                entry = over.setdefault(part, {}).setdefault(layer, {"length": 0, "tracks": set(), "wrong_way": 0})
                if horizontal != (direction == "H"):
                    entry["wrong_way"] += length
                    wrong_way += length
                    continue
                offset, pitch = tracks[layer]
                if (track - round(offset * layout.units)) % round(pitch * layout.units):
                    off_track += 1
                entry["length"] += length
                entry["tracks"].add(track)
        if over:
            found[name] = over
    return found, wrong_way, off_track


def region_census(layout, boxes):
    census = collections.Counter()
    for point in layout.cells.values():
        census[region_of(point, boxes)] += 1
    return census


def run_wires(args):
    tracks = read_tracks(args.tracks)
    rules = read_layer_rules(args.tech_lef)
    part_size = read_part_size(args.part_lef)
    layout = parse_def(args.def_file)
    units = layout.units
    for layer, direction in LAYERS.items():
        key = (layer, "Y" if direction == "H" else "X")
        offset, pitch = tracks[layer]
        if key not in layout.def_tracks:
            raise CheckError(f"no TRACKS {key[1]} for {layer} in the DEF")
        start, step, count = layout.def_tracks[key]
        if step != round(pitch * units) or (start - round(offset * units)) % step:
            raise CheckError(f"DEF tracks of {layer} ({start} step {step}) differ from make_tracks "
                             f"({offset} um step {pitch} um)")
    boxes = part_boxes(layout, part_size)
    available = copy_tracks(layout, boxes, tracks, rules)
    found, wrong_way, off_track = overfly(layout, boxes, tracks)

    nets = {}
    for name, over in sorted(found.items()):
        terminals = collections.Counter(terminal_region(layout, boxes, instance, pin)
                                        for instance, pin in layout.nets[name]["pins"])
        nets[name] = {
            "over": {part: {layer: {"length": entry["length"], "wrong_way": entry["wrong_way"],
                                    "tracks": sorted(entry["tracks"])}
                            for layer, entry in layers.items()}
                      for part, layers in over.items()},
            "terminals": dict(terminals),
        }
    data = {
        "def": args.def_file,
        "units": units,
        "die": layout.die,
        "parts": {name: {"box": box, "orient": layout.parts[name][2]} for name, box in boxes.items()},
        "tracks": {layer: {"offset": tracks[layer][0], "pitch": tracks[layer][1]} for layer in LAYERS},
        "available": {part: {layer: {key: value for key, value in entry.items() if key != "positions"}
                             for layer, entry in layers.items()} for part, layers in available.items()},
        "census": dict(region_census(layout, boxes)),
        "cells": {name: region_of(point, boxes) for name, point in layout.cells.items()},
        "net_count": len(layout.nets),
        "wrong_way": wrong_way,
        "off_track": off_track,
        "nets": nets,
    }
    os.makedirs(os.path.dirname(os.path.abspath(args.wires)), exist_ok=True)
    with open(args.wires, "w") as sink:
        json.dump(data, sink)
    with open(args.net_list, "w") as sink:
        for name in sorted(nets):
            sink.write(name.replace("\\", "") + "\n")
    outside = sorted(name for name, region in data["cells"].items() if region != "spine band")
    with open(args.cell_list, "w") as sink:
        for name in outside:
            sink.write(name.replace("\\", "") + "\n")
    print(f"partition_overfly: {len(nets)} of {len(layout.nets)} nets have M6 or M7 wire over a copy, "
          f"{len(outside)} cells lie outside the spine band")


# ============================================================================
# Groups and report
# ============================================================================
# A path that ends on a scan input or scan enable pin is scan stitching or
# the scan enable tree, whatever register it reaches.
def endpoint_group(name):
    if name in ("-", ""):
        return "clock"
    if "/" not in name:
        return "port " + INDEX.sub("", name)
    instance, pin = name.rsplit("/", 1)
    instance = instance.replace("\\", "")
    if re.fullmatch(r"u_part\d", instance):
        return "u_partN/" + INDEX.sub("", pin)
    instance = INDEX.sub("", REGISTER_SUFFIX.sub("", instance))
    if not instance.startswith("u_"):
        instance = "cell " + instance
    instance = instance.replace("u_lat.g_part.g_slot.entry", "u_lat.entry")
    if pin in ("SI", "SE"):
        return f"{instance} ({pin})"
    return instance


# Families by the logic that a path serves, tried in order: a path between
# two families counts with the first, so scan stitching between any two
# registers counts as scan.
FAMILIES = [
    ("clock", lambda text: text == "clock -> clock"),
    ("scan", lambda text: re.search(r"scan_in|scan_out|\((SI|SE)\)|port scan_en|port test_mode", text)),
    ("gather broadcast", lambda text: re.search(r"u_gather|/gin_|/gout_", text)),
    ("hyperprior broadcast", lambda text: re.search(r"u_hyp|/hyp_|port hyp_", text)),
    ("latent output", lambda text: re.search(r"u_lat\.|/lat_|port lat_", text)),
    ("register file and bridge", lambda text: re.search(r"u_regs|u_bridge|u_ahb|/reg_|port ahb_", text)),
    ("lanes", lambda text: re.search(r"u_lane|/slot_|/res_|port rans_", text)),
    ("reset", lambda text: re.search(r"u_reset|port rst_n|port hresetn", text)),
]


def family_of(start, end):
    text = f"{start} -> {end}"
    for name, test in FAMILIES:
        if test(text):
            return name
    return "other"


def read_paths(path):
    paths = {"net": {}, "cell": {}}
    header = ["kind", "name", "start", "end", "slack_ps", "driver"]
    for number, line in enumerate(read_text(path, "path table").splitlines()):
        fields = line.split("\t")
        if number == 0:
            if fields != header:
                raise CheckError(f"path table {path} has no header")
            continue
        if len(fields) != len(header) or fields[0] not in paths:
            raise CheckError(f"unparsed path line {number + 1} of {path}: {line[:100]}")
        kind, name, start, end, slack, driver = fields
        if slack in ("inf", "none"):
            value = None
        else:
            try:
                value = float(slack)
            except ValueError:
                raise CheckError(f"unparsed slack on line {number + 1} of {path}: {slack}")
        paths[kind][name] = (start, end, value, driver)
    return paths


def um(value, units):
    return value / units


def share(used, free):
    return f"{100.0 * used / free:.1f}%" if free else "-"


def new_group(parts):
    return {"nets": 0, "off_band": 0, "length": {layer: 0 for layer in LAYERS},
            "tracks": {part: {layer: set() for layer in LAYERS} for part in parts},
            "slack": None, "routes": collections.Counter()}


def add_net(group, net, slack, route):
    group["nets"] += 1
    if any(region != "spine band" and not region.startswith("u_part") for region in net["terminals"]):
        group["off_band"] += 1
    if slack is not None and (group["slack"] is None or slack < group["slack"]):
        group["slack"] = slack
    for part, layers in net["over"].items():
        for layer, entry in layers.items():
            group["length"][layer] += entry["length"] + entry["wrong_way"]
            group["tracks"][part][layer].update(entry["tracks"])
    group["routes"][route] += 1


def group_table(title, groups, parts, units, width):
    lines = []
    columns = " ".join(f"{part + ' M6/M7':>15}" for part in parts)
    header = f"{title:<{width}} {'Nets':>5} {'Off band':>8} {'M6 um':>8} {'M7 um':>8} {columns} {'WNS ps':>8}"
    lines.append(header)
    lines.append("-" * len(header))
    for label, group in groups:
        counts = " ".join(f"{len(group['tracks'][part]['M6']):>7}/{len(group['tracks'][part]['M7']):<7}"
                          for part in parts)
        slack = "untimed" if group["slack"] is None else f"{group['slack']:.1f}"
        lines.append(f"{label:<{width}} {group['nets']:>5} {group['off_band']:>8} {um(group['length']['M6'], units):>8.0f} "
                     f"{um(group['length']['M7'], units):>8.0f} {counts} {slack:>8}")
    return lines, len(header)


def run_report(args):
    with open(args.wires) as source:
        data = json.load(source)
    paths = read_paths(args.paths)
    units = data["units"]
    parts = sorted(data["parts"])
    cells = data["cells"]
    nets = data["nets"]
    missing = [name for name in nets if name.replace("\\", "") not in paths["net"]]
    if missing:
        raise CheckError(f"{len(missing)} nets over the copies have no path line, first {missing[0]}")
    outside = [name for name, region in cells.items() if region != "spine band"]
    missing = [name for name in outside if name.replace("\\", "") not in paths["cell"]]
    if missing:
        raise CheckError(f"{len(missing)} cells outside the spine band have no path line, first {missing[0]}")

    groups = {}
    families = {}
    everything = new_group(parts)
    for name, net in nets.items():
        start, end, slack, driver = paths["net"][name.replace("\\", "")]
        key = (endpoint_group(start), endpoint_group(end))
        route = net_route(net, driver, cells, parts)
        add_net(groups.setdefault(key, new_group(parts)), net, slack, route)
        add_net(families.setdefault(family_of(*key), new_group(parts)), net, slack, route)
        add_net(everything, net, slack, route)

    census = collections.defaultdict(collections.Counter)
    for name in outside:
        start, end, slack, driver = paths["cell"][name.replace("\\", "")]
        census[cells[name]][family_of(endpoint_group(start), endpoint_group(end))] += 1

    def length(group):
        return -sum(group["length"].values())

    lines = []
    lines.append("partition_overfly: top wires on M6 and M7 over the partition copies")
    lines.append(f"DEF           {data['def']}")
    lines.append(f"Paths         {args.paths}")
    lines.append(f"Die           {um(data['die'][2], units):.3f} x {um(data['die'][3], units):.3f} um")
    for part in parts:
        x0, y0, x1, y1 = data["parts"][part]["box"]
        lines.append(f"{part:<13} {data['parts'][part]['orient']:<3} ({um(x0, units):.3f} {um(y0, units):.3f}) "
                     f"to ({um(x1, units):.3f} {um(y1, units):.3f}) um")
    for layer in LAYERS:
        lines.append(f"{layer} tracks     offset {data['tracks'][layer]['offset']:.3f} um, "
                     f"pitch {data['tracks'][layer]['pitch']:.3f} um "
                     f"({'horizontal' if LAYERS[layer] == 'H' else 'vertical'})")
    lines.append(f"Nets          {len(nets)} of {data['net_count']} with M6 or M7 wire over a copy")
    lines.append(f"Wire          M6 {um(everything['length']['M6'], units):,.0f} um, "
                 f"M7 {um(everything['length']['M7'], units):,.0f} um over the copies "
                 f"({um(data['wrong_way'], units):,.1f} um of it wrong-way)")
    lines.append(f"Off-track     {data['off_track']} segments")
    lines.append("")

    lines.append("1. Tracks over each copy")
    lines.append("")
    header = f"{'Copy':<8} {'Layer':<5} {'Tracks':>7} {'Supply':>7} {'Free':>7} {'Used':>6} {'Share of free':>14}"
    lines.append(header)
    lines.append("-" * len(header))
    for part in parts:
        for layer in LAYERS:
            entry = data["available"][part][layer]
            free = entry["tracks"] - entry["supply"]
            used = len(everything["tracks"][part][layer])
            lines.append(f"{part:<8} {layer:<5} {entry['tracks']:>7} {entry['supply']:>7} {free:>7} {used:>6} "
                         f"{share(used, free):>14}")
    lines.append("")

    lines.append("2. Families")
    lines.append("")
    lines.append("Off band counts the nets with a pin in a margin, in a channel or on a port. Tracks are the")
    lines.append("distinct M6 and M7 track positions that the group's wires take over each copy.")
    lines.append("")
    order = sorted(families.items(), key=lambda item: length(item[1]))
    table, rule = group_table("Family", order, parts, units, 26)
    lines.extend(table)
    lines.append("-" * rule)
    table, rule = group_table("All", [("All", everything)], parts, units, 26)
    lines.append(table[2])
    lines.append("")

    lines.append("3. Groups by worst-path start and end")
    lines.append("")
    order = sorted(groups.items(), key=lambda item: length(item[1]))
    table, rule = group_table("Group (start -> end)", [(f"{start} -> {end}", group) for (start, end), group in order],
                              parts, units, 58)
    lines.extend(table)
    lines.append("")

    lines.append("4. Where each group's nets run, driver region -> far load regions (nets)")
    lines.append("")
    for (start, end), group in order:
        common = ", ".join(f"{route} ({count})" for route, count in group["routes"].most_common(3))
        lines.append(f"{start} -> {end}: {common}")
    lines.append("")

    lines.append("5. Spine cells outside the spine band by family of their worst path")
    lines.append("")
    names = [name for name, test in FAMILIES] + ["other"]
    header = f"{'Region':<14} {'Cells':>6} " + " ".join(f"{name[:12]:>12}" for name in names)
    lines.append(header)
    lines.append("-" * len(header))
    for region in REGIONS:
        if region == "spine band":
            continue
        counts = census.get(region, collections.Counter())
        lines.append(f"{region:<14} {sum(counts.values()):>6} " + " ".join(f"{counts.get(name, 0):>12}" for name in names))
    lines.append(f"{'spine band':<14} {data['census'].get('spine band', 0):>6}")
    lines.append("")
    lines.append("partition_overfly: done")

    with open(args.report, "w") as sink:
        sink.write("\n".join(lines) + "\n")
    print(f"partition_overfly: {len(groups)} groups in {len(families)} families of {len(nets)} nets "
          f"written to {args.report}")


def net_route(net, driver, cells, parts):
    driver = driver.replace("\\", "")
    if driver in parts:
        source = driver
    elif driver in cells:
        source = cells[driver]
    elif driver == "-":
        source = "?"
    else:
        source = "port"
    far = sorted(region for region in net["terminals"] if region != source)
    return f"{source} -> {'+'.join(far) if far else source}"


# ============================================================================
# Command line
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Top wires on M6 and M7 over the partition copies.")
    commands = parser.add_subparsers(dest="command", required=True)
    wires = commands.add_parser("wires", help="list the nets over the copies")
    wires.add_argument("--def", dest="def_file", required=True)
    wires.add_argument("--part-lef", required=True)
    wires.add_argument("--tech-lef", required=True)
    wires.add_argument("--tracks", required=True)
    wires.add_argument("--wires", required=True)
    wires.add_argument("--net-list", required=True)
    wires.add_argument("--cell-list", required=True)
    report = commands.add_parser("report", help="group the nets by their worst paths")
    report.add_argument("--wires", required=True)
    report.add_argument("--paths", required=True)
    report.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        if args.command == "wires":
            run_wires(args)
        else:
            run_report(args)
    except CheckError as error:
        print(f"partition_overfly: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
