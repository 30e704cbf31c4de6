#!/usr/bin/env python3
# ============================================================================
# repair_census.py : clock tree and repair cells of a partition
# ============================================================================

import argparse
import collections
import glob
import os
import re
import sys

from scan_shift import NetlistError, read_netlist

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Instance names that each step of the layout flow gives the cells it adds.
KINDS = [
    ("tree",      "clkbuf_*",                re.compile(r"^clkbuf_")),
    ("tree load", "clkload*",                re.compile(r"^clkload\d+$")),
    ("hold",      "hold*",                   re.compile(r"^hold\d+$")),
    ("setup",     "rebuffer*",               re.compile(r"^rebuffer\d+$")),
    ("split",     "split*",                  re.compile(r"^split\d+$")),
    ("clone",     "clone*",                  re.compile(r"^clone\d+$")),
    ("slew",      "load_slew*, wire*",       re.compile(r"^(load_slew|max_cap|max_length|wire)\d+$")),
    ("rebuilt",   "remap*",                  re.compile(r"^remap\d+$")),
    ("port",      "input*, output*, scan_*", re.compile(r"^(input|output)\d+$|^scan_out_(port_)?buffer")),
    ("spare",     "spare_*",                 re.compile(r"^spare_")),
    ("eco",       "eco_*",                   re.compile(r"^eco_")),
    ("synthesis", "_N_, u_*, *$_DFF*",       re.compile(r"^_\d+_$|^u_|\$_")),
]
TREE_KINDS = ("tree", "tree load")
REPAIR_KINDS = ("hold", "setup", "split", "clone", "slew", "rebuilt")

PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF)")
FLOP_OUTPUTS = ("Q", "QN")
CTS_LINE = re.compile(r"^cts: (\d+) cells added by the tree, (\d+) by repair\s*$", re.M)
SCAN_ENABLE = "scan_en"


class CensusError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================
def read_text(path, what):
    if not os.path.isfile(path):
        raise CensusError(f"no {what} at {path}")
    try:
        with open(path) as source:
            return source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CensusError(f"{what} {path} cannot be read: {error}")


def read_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        for line in read_text(path, "LEF").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
                directions[macro] = {}
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = pin = None
    if not directions:
        raise CensusError("no pin directions in the LEFs")
    return directions


def unescape_def(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_components(path):
    """Cells of a DEF without fill and taps, as {name: master}."""
    text = read_text(path, "DEF")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise CensusError(f"DEF {path} has no COMPONENTS section")
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(entries) != int(section.group(1)):
        raise CensusError(f"DEF {path} lists {len(entries)} components, its header {section.group(1)}")
    return {unescape_def(name): master for name, master in entries if not PHYSICAL_ONLY.match(master)}


def kind_of(name):
    for kind, _, pattern in KINDS:
        if pattern.search(name):
            return kind
    return None


def census(cells, path):
    counts = collections.Counter()
    unknown = []
    for name in cells:
        kind = kind_of(name)
        if kind is None:
            unknown.append(name)
        counts[kind] += 1
    if unknown:
        raise CensusError(f"{len(unknown)} cells of {path} have a name of no known kind, such as {unknown[0]}")
    return counts


def change(before, after):
    added = collections.Counter(kind_of(name) for name in set(after) - set(before))
    removed = collections.Counter(kind_of(name) for name in set(before) - set(after))
    return added, removed


# ============================================================================
# Connectivity
# ============================================================================
class Design:
    def __init__(self, netlist_path, def_path, directions):
        modules = read_netlist(netlist_path)
        if len(modules) != 1:
            raise CensusError(f"netlist {netlist_path} holds {len(modules)} modules, expected one flat module")
        module = next(iter(modules.values()))

        self.masters = {}
        self.inputs = collections.defaultdict(list)
        self.output = {}
        alias = {}

        def net(bit):
            while bit in alias:
                bit = alias[bit]
            return bit

        for left, right in module.assigns:
            if not right.startswith("1'b"):
                alias[left] = right

        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        for port, direction in module.ports.items():
            for bit in module.bits_of(port):
                if direction == "input":
                    self.drivers[net(bit)] = ("port", bit)
                else:
                    self.sinks[net(bit)].append(("port", bit))

        for master, raw_name, pins in module.instances:
            name = raw_name[1:] if raw_name.startswith("\\") else raw_name
            if master not in directions:
                raise CensusError(f"no LEF view of {master}, the cell of {name}")
            self.masters[name] = master
            for pin, bits in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise CensusError(f"{name} has pin {pin}, which {master} lacks")
                for index, bit in enumerate(bits):
                    if bit.startswith("1'b"):
                        continue
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if direction == "OUTPUT":
                        self.drivers[net(bit)] = (name, key)
                        self.output[name] = net(bit)
                    else:
                        self.sinks[net(bit)].append((name, key))
                        self.inputs[name].append((key, net(bit)))

        # The netlist and the DEF must describe the same cells.
        placed = read_components(def_path)
        only_netlist = sorted(set(self.masters) - set(placed))
        only_def = sorted(set(placed) - set(self.masters))
        if only_netlist or only_def:
            example = (only_netlist or only_def)[0]
            raise CensusError(f"netlist and DEF differ: {len(only_netlist)} cells only in the netlist, "
                              f"{len(only_def)} only in the DEF, such as {example}")
        swapped = [name for name, master in placed.items() if self.masters[name] != master]
        if swapped:
            raise CensusError(f"{len(swapped)} cells have another master in the DEF, such as {swapped[0]}")

    def is_link(self, name):
        """A repair buffer or inverter, which passes its input on."""
        return (name in self.masters and kind_of(name) in REPAIR_KINDS
                and PASS_CELL.match(self.masters[name]) is not None and len(self.inputs[name]) == 1)

    def source(self, net):
        """What drives a net from behind any repair buffers: flop, port or logic."""
        links = 0
        while links <= len(self.masters):
            driver = self.drivers.get(net)
            if driver is None:
                return "undriven", links
            name, pin = driver
            if name == "port":
                return f"port {pin}", links
            if self.is_link(name):
                net = self.inputs[name][0][1]
                links += 1
                continue
            if FLOP.match(self.masters[name]) and pin in FLOP_OUTPUTS:
                return "flop", links
            if kind_of(name) == "port" and PASS_CELL.match(self.masters[name]):
                upstream = self.drivers.get(self.inputs[name][0][1])
                if upstream and upstream[0] == "port":
                    return f"port {upstream[1]}", links
            return "logic", links
        raise CensusError(f"a loop of repair buffers drives {net}")

    def scan_inputs(self, net, memo):
        """The SI pins that a net reaches through repair buffers alone, or
        None where it reaches anything else."""
        if net in memo:
            return memo[net]
        memo[net] = None
        endpoints = set()
        for name, pin in self.sinks.get(net, []):
            if name != "port" and pin == "SI" and SCAN_FLOP.match(self.masters[name]):
                endpoints.add(name)
            elif name != "port" and self.is_link(name) and name in self.output:
                reached = self.scan_inputs(self.output[name], memo)
                if reached is None:
                    return None
                endpoints |= reached
            else:
                return None
        if not endpoints:
            return None
        memo[net] = frozenset(endpoints)
        return memo[net]

    def enable_source(self, name):
        net = dict(self.inputs[name]).get("SE")
        for _ in range(len(self.masters)):
            if net is None:
                return None
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            if not PASS_CELL.match(self.masters[driver[0]]):
                return driver[0]
            net = self.inputs[driver[0]][0][1]
        return None


def scan_only_paths(design):
    memo = {}
    cells = {"flop": collections.Counter(), "port": collections.Counter()}
    endpoints = {"flop": set(), "port": set()}
    longest = 0
    for name in design.masters:
        if not design.is_link(name) or name not in design.output:
            continue
        reached = design.scan_inputs(design.output[name], memo)
        if reached is None:
            continue
        origin, links = design.source(design.inputs[name][0][1])
        group = "flop" if origin == "flop" else "port" if origin.startswith("port scan_in") else None
        if group is None:
            continue
        cells[group][kind_of(name)] += 1
        endpoints[group] |= reached
        longest = max(longest, links + 1)
    enables = collections.Counter(design.enable_source(name) for name in endpoints["flop"] | endpoints["port"])
    return cells, endpoints, longest, enables


# ============================================================================
# Report
# ============================================================================
def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Count the clock tree and repair cells of a partition.")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same layout")
    parser.add_argument("--lef", nargs="+", default=sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))),
                        help="LEFs that give the pin directions")
    parser.add_argument("--placed-def", help="DEF before the clock tree")
    parser.add_argument("--cts-def", help="DEF after the clock tree and its repair")
    parser.add_argument("--cts-log", help="log of the clock tree stage, whose count line is checked")
    parser.add_argument("--frozen-def", help="DEF of the frozen layout that an ECO started from")
    arguments = parser.parse_args()

    stages = [arguments.placed_def, arguments.cts_def, arguments.cts_log]
    if any(stages) and not all(stages):
        print("repair_census: FAIL --placed-def, --cts-def and --cts-log go together")
        return 1

    try:
        if not arguments.lef:
            raise CensusError(f"no LEF in {platform}/lef")
        design = Design(arguments.netlist, arguments.def_path, read_directions(arguments.lef))
        cells = design.masters
        counts = census(cells, arguments.netlist)
        columns = []
        if arguments.cts_def:
            placed = read_components(arguments.placed_def)
            built = read_components(arguments.cts_def)
            census(placed, arguments.placed_def)
            census(built, arguments.cts_def)
            columns += [("cts +", "cts -") + change(placed, built), ("route +", "route -") + change(built, cells)]
            match = CTS_LINE.search(read_text(arguments.cts_log, "log"))
            if not match:
                raise CensusError(f"no cell count line in {arguments.cts_log}")
        if arguments.frozen_def:
            frozen = read_components(arguments.frozen_def)
            census(frozen, arguments.frozen_def)
            columns.append(("eco +", "eco -") + change(frozen, cells))
        scan_cells, endpoints, longest, enables = scan_only_paths(design)
    except (CensusError, NetlistError) as error:
        print(f"repair_census: FAIL {error}")
        return 1

    # ------------------------------------------------------------------------
    # Cells by kind
    # ------------------------------------------------------------------------
    print(f"repair_census: {arguments.netlist} with {arguments.def_path}, {len(cells)} cells without fill and taps")
    heads = "".join(f" {name:>7}" for column in columns for name in column[:2])
    print(f"repair_census: {'kind':<10} {'names':<24} {'cells':>6}{heads} {'scan-only':>9}")
    for kind, names, _ in KINDS:
        figures = "".join(f" {column[2][kind]:>7d} {column[3][kind]:>7d}" for column in columns)
        scan = scan_cells["flop"][kind] if kind in REPAIR_KINDS else 0
        print(f"repair_census: {kind:<10} {names:<24} {counts[kind]:>6d}{figures} {scan:>9d}")
    tree = sum(counts[kind] for kind in TREE_KINDS)
    repair = sum(counts[kind] for kind in REPAIR_KINDS)
    print(f"repair_census: {tree} clock tree cells and {repair} repair cells in the layout")

    # ------------------------------------------------------------------------
    # Clock tree stage against its log
    # ------------------------------------------------------------------------
    status = 0
    if arguments.cts_def:
        tree_added = sum(columns[0][2][kind] - columns[0][3][kind] for kind in TREE_KINDS)
        repair_added = len(built) - len(placed) - tree_added
        logged_tree, logged_repair = int(match.group(1)), int(match.group(2))
        print(f"repair_census: clock tree stage: {tree_added} cells added by the tree, {repair_added} by repair "
              f"({len(placed)} to {len(built)} cells)")
        verdict = "agrees" if (tree_added, repair_added) == (logged_tree, logged_repair) else "disagrees"
        print(f"repair_census: the log reads {logged_tree} by the tree and {logged_repair} by repair, "
              f"which {verdict}")
        if verdict != "agrees":
            print(f"repair_census: FAIL the DEFs give {tree_added} and {repair_added}, "
                  f"{arguments.cts_log} {logged_tree} and {logged_repair}")
            status = 1
        added, removed = columns[1][2], columns[1][3]
        print(f"repair_census: route stage: {sum(added.values())} cells added and {sum(removed.values())} "
              f"removed, {len(cells) - len(built):+d} net")

    # ------------------------------------------------------------------------
    # Repair on scan-only paths
    # ------------------------------------------------------------------------
    scan_flops = sum(1 for master in cells.values() if SCAN_FLOP.match(master))
    for group, label in (("flop", "a flop output"), ("port", "a scan_in port")):
        shares = ", ".join(f"{kind} {count}" for kind, count in sorted(scan_cells[group].items()))
        print(f"repair_census: scan-only paths from {label}: {len(endpoints[group])} of {scan_flops} SI pins "
              f"behind {sum(scan_cells[group].values())} repair cells ({shares or 'none'})")
    print(f"repair_census: longest scan-only chain {longest} repair cells")
    others = {source: count for source, count in enables.items() if source != SCAN_ENABLE}
    if others:
        listed = ", ".join(f"{source} {count}" for source, count in sorted(others.items(), key=str))
        print(f"repair_census: FAIL endpoints whose SE pin is not driven from {SCAN_ENABLE}: {listed}")
        status = 1
    else:
        print(f"repair_census: every such endpoint takes its SE pin from {SCAN_ENABLE}")
    return status


if __name__ == "__main__":
    sys.exit(main())
