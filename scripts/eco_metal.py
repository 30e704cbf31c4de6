#!/usr/bin/env python3
# ============================================================================
# eco_metal.py : metal-only patch from placed spare cells
# ============================================================================

import argparse
import fnmatch
import random
import re
import sys

from eco_cones import ConeError, Netlist, is_boundary, read_directions, read_functions, strip_vt

SPARE = re.compile(r"^spare_(?!tie_)")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
KINDS = {"nand2": "NAND2", "nor2": "NOR2", "inv": "INV", "mux2": "AO22"}


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_form(path, name):
    """Signals, cut points and gates of one logic form of the patch file."""
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise ConeError(f"no form file {path}: {error}")
    register = bits = None
    forms = {}
    current = None
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "register" and len(words) == 3:
            register = (words[1], words[2])
        elif words[0] == "bits" and len(words) == 3:
            bits = range(int(words[1]), int(words[2]) + 1)
        elif words[0] == "form" and len(words) == 2:
            current = forms.setdefault(words[1], {"cuts": [], "gates": []})
        elif words[0] == "cut" and len(words) == 3 and current is not None:
            current["cuts"].append((words[1], words[2]))
        elif words[0] == "gate" and len(words) >= 4 and current is not None:
            if words[1] not in KINDS:
                raise ConeError(f"{where}: no spare kind {words[1]}")
            pins = dict(word.split("=", 1) for word in words[3:])
            current["gates"].append((words[1], words[2], pins))
        else:
            raise ConeError(f"{where}: cannot read '{line.strip()}'")
    if register is None or bits is None:
        raise ConeError(f"{path}: no register or bits line")
    if name not in forms:
        raise ConeError(f"{path}: no form {name}, only {sorted(forms)}")
    return register, bits, forms[name]


def read_placement(path):
    """Master and lower-left corner of each component of a DEF, in um."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise ConeError(f"no DEF {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not section:
        raise ConeError(f"{path} has no units or no components")
    scale = float(units.group(1))
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section.group(1)):
        name = match.group(1).replace("\\", "")
        places[name] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
    return places


# ----------------------------------------------------------------------------
# Netlist views
# ----------------------------------------------------------------------------
def loads_of(netlist):
    loads = {}
    for name, instance in netlist.instances.items():
        directions = netlist.directions[instance["master"]]
        for pin, net in instance["pins"].items():
            if directions.get(pin) == "INPUT":
                loads.setdefault(net, []).append((name, pin))
    return loads


def output_nets(netlist, name):
    instance = netlist.instances[name]
    directions = netlist.directions[instance["master"]]
    return [net for pin, net in instance["pins"].items() if directions.get(pin) == "OUTPUT"]


def exclusive_gates(netlist, gates, roots, loads):
    """Gates of a cone whose every load lies in the cone or at one of its roots."""
    exclusive = set(gates)
    changed = True
    while changed:
        changed = False
        for name in sorted(exclusive):
            for net in output_nets(netlist, name):
                for load, pin in loads.get(net, []):
                    if (load, pin) in roots or load in exclusive:
                        continue
                    exclusive.discard(name)
                    changed = True
                    break
                if name not in exclusive:
                    break
    return exclusive


def repeater_tree(netlist, net, loads):
    """Nets that carry a register output through buffers and inverters, with their inversion."""
    tree = [(net, 0, 0)]
    position = 0
    while position < len(tree):
        current, inverted, depth = tree[position]
        position += 1
        for load, pin in loads.get(current, []):
            master = netlist.instances[load]["master"]
            if REPEATER.match(master) and not is_boundary(master, netlist.directions):
                step = 1 if "INV" in master else 0
                for output in output_nets(netlist, load):
                    tree.append((output, inverted ^ step, depth + 1))
    return tree


# ----------------------------------------------------------------------------
# Evaluation
# ----------------------------------------------------------------------------
def evaluate(netlist, roots, width, leaf_values, extra=None):
    """Values of the root nets over `width` patterns; leaves not given are drawn from their names."""
    mask = (1 << width) - 1
    values = {}
    extra = extra or {}

    def driver(net):
        if net in extra:
            return extra[net]
        return netlist.drivers.get(net)

    stack = list(roots)
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        source = driver(current)
        leaf = None if (source and current in extra) else netlist.leaf(current)
        if leaf:
            if leaf[0] == "constant":
                value = mask if leaf[1] == "1" else 0
            elif leaf in leaf_values:
                value = leaf_values[leaf]
            else:
                value = random.Random(repr(leaf)).getrandbits(width)
            values[current] = value
            stack.pop()
            continue
        name, pin = source
        instance = netlist.instances[name]
        directions = netlist.directions[instance["master"]]
        inputs = {p: n for p, n in instance["pins"].items() if directions.get(p) == "INPUT"}
        waiting = [n for n in inputs.values() if n not in values]
        if waiting:
            stack.extend(waiting)
            continue
        function = netlist.functions[strip_vt(instance["master"])][pin]
        values[current] = eval(function, {}, {p: values[n] for p, n in inputs.items()}) & mask
        stack.pop()
    return {net: values[net] for net in roots}


def exhaustive_leaves(register, bits, width_bits):
    """Every combination of the register's bits over 2**width_bits patterns."""
    width = 1 << width_bits
    values = {}
    for index, bit in enumerate(bits):
        value = 0
        for pattern in range(width):
            if (pattern >> index) & 1:
                value |= 1 << pattern
        values[bit] = value
    return width, values


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Derive a metal-only patch from the placed spare cells.")
    parser.add_argument("--netlist", required=True, help="routed netlist of the start database")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the start database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--registers", required=True, help="name pattern of the registers that change")
    parser.add_argument("--forms", required=True, help="file of logic forms")
    parser.add_argument("--form", required=True, help="the form to apply")
    parser.add_argument("--exclude", action="append", default=[], help="spare not to take, once a name")
    parser.add_argument("--out", required=True, help="patch for the layout (Tcl)")
    arguments = parser.parse_args()

    try:
        directions = read_directions(arguments.lef)
        functions = read_functions(arguments.liberty)
        register_pattern, bits, form = read_form(arguments.forms, arguments.form)
        start = Netlist(arguments.netlist, directions, functions)
        new = Netlist(arguments.new, directions, functions)
        places = read_placement(arguments.def_file)
        loads = loads_of(start)

        # Changed registers
        start_registers = {n for n in start.registers() if not SPARE.match(n)}
        new_registers = set(new.registers())
        if start_registers != new_registers:
            raise ConeError(f"the register sets differ (only start: {sorted(start_registers - new_registers)[:3]}, "
                            f"only new: {sorted(new_registers - start_registers)[:3]})")
        pattern = re.sub(r"([\[\]])", r"[\1]", arguments.registers)
        listed = sorted(n for n in new_registers if fnmatch.fnmatchcase(n, pattern))
        if not listed:
            raise ConeError(f"no register matches {arguments.registers}")
        width = 2048
        roots_start = [start.instances[n]["pins"]["D"] for n in sorted(new_registers)]
        roots_new = [new.instances[n]["pins"]["D"] for n in sorted(new_registers)]
        before = evaluate(start, roots_start, width, {})
        after = evaluate(new, roots_new, width, {})
        differing = [n for n, a, b in zip(sorted(new_registers), roots_start, roots_new) if before[a] != after[b]]
        unlisted = [n for n in differing if n not in listed]
        if unlisted:
            raise ConeError(f"{len(unlisted)} registers off the list change their next state, such as {unlisted[0]}")
        if not differing:
            raise ConeError("no register changes its next state on random patterns")
        print(f"eco_metal: {len(differing)} of {len(listed)} listed registers change their next state, "
              f"none off the list")

        # Cone and its own gates
        roots = {(n, "D") for n in listed}
        gates, leaves = start.cone(start.instances[n]["pins"]["D"] for n in listed)
        exclusive = exclusive_gates(start, gates, roots, loads)
        print(f"eco_metal: cone of {len(gates)} gates on {len(leaves)} leaf signals, {len(exclusive)} of them "
              f"serve no other register")

        # Signals of the form
        def signal_leaf(signal):
            match = re.fullmatch(r"(~?)v(\d+)", signal)
            if not match or int(match.group(2)) not in bits:
                return None
            register = register_pattern[0].replace("{bit}", match.group(2))
            if register not in start.instances:
                raise ConeError(f"no register {register}")
            net = start.instances[register]["pins"].get(register_pattern[1])
            if net is None:
                raise ConeError(f"{register} drives nothing from {register_pattern[1]}")
            return register, net, 1 if match.group(1) else 0

        # Cut points: pins of the cone's own gates that read a signal of a
        # cut line through repeaters. A shared gate of the cone that reads it
        # would need a copy, which no spare here can give.
        cuts = []
        for signal, new_signal in form["cuts"]:
            register, net, wanted = signal_leaf(signal)
            for tree_net, inverted, _ in repeater_tree(start, net, loads):
                polarity = (1 if register_pattern[1].endswith("N") else 0) ^ inverted
                for load, pin in loads.get(tree_net, []):
                    master = start.instances[load]["master"]
                    if load in exclusive:
                        if polarity == wanted:
                            cuts.append((load, pin, tree_net, new_signal))
                    elif load in gates and not REPEATER.match(master):
                        raise ConeError(f"{load} ({master}) reads {signal} and also serves other registers")
        if not cuts:
            raise ConeError("no cut point found")

        # Nets of each input signal: the one whose driver lies nearest the
        # spare block.
        spares = {}
        for name, instance in start.instances.items():
            if not SPARE.match(name):
                continue
            if any(start.directions[instance["master"]].get(p) == "OUTPUT" for p in instance["pins"]):
                continue
            kind = name.split("_")[1]
            if name in arguments.exclude:
                continue
            spares.setdefault(kind, []).append(name)
        if not spares:
            raise ConeError("no free spare cell")
        def place_of(name):
            if name not in places:
                raise ConeError(f"{name} is not placed in {arguments.def_file}")
            return places[name][1:]

        def distance(a, b):
            return abs(a[0] - b[0]) + abs(a[1] - b[1])

        # Nets that carry each input signal, with the places of their drivers
        carriers = {}
        base = 1 if register_pattern[1].endswith("N") else 0
        for _, _, pins in form["gates"]:
            for signal in pins.values():
                found = signal_leaf(signal)
                if not found or signal in carriers:
                    continue
                register, net, wanted = found
                carriers[signal] = [(tree_net, place_of(start.drivers[tree_net][0]), depth)
                                    for tree_net, inverted, depth in repeater_tree(start, net, loads)
                                    if base ^ inverted == wanted]
                if not carriers[signal]:
                    raise ConeError(f"no net carries {signal}")

        # Spare of each gate: the one that makes the least wire to the nets
        # that it reads, the cut cells that it feeds and the other spares,
        # taken gate by gate and then improved over a few passes. Each
        # repeater between a register and the net that a gate reads counts
        # as much wire as an x1 gate drives in about the same time.
        stage_um = 40.0
        cut_points = {}
        for load, _, _, new_signal in cuts:
            cut_points.setdefault(new_signal, []).append(place_of(load))
        outputs = [output for _, output, _ in form["gates"]]
        taken = {}

        def wire(output, point):
            kind, _, pins = next(g for g in form["gates"] if g[1] == output)
            length = sum(distance(point, p) for p in cut_points.get(output, []))
            for signal in pins.values():
                if signal in carriers:
                    length += min(distance(point, p) + stage_um * depth for _, p, depth in carriers[signal])
                elif signal in taken:
                    length += distance(point, place_of(taken[signal]))
            for _, other, other_pins in form["gates"]:
                if output in other_pins.values() and other in taken:
                    length += distance(point, place_of(taken[other]))
            return length

        for sweep in range(4):
            for kind, output, _ in reversed(form["gates"]):
                others = {n for o, n in taken.items() if o != output}
                free = [n for n in spares.get(kind, []) if n not in others]
                if not free:
                    raise ConeError(f"no free {kind} spare left")
                taken[output] = min(free, key=lambda n: (wire(output, place_of(n)), n))
        gate_places = {output: place_of(taken[output]) for output in outputs}

        def carrier_net(signal, point):
            return min(carriers[signal], key=lambda c: (distance(point, c[1]) + stage_um * c[2], c[0]))[0]

        # Patched copy of the netlist
        patched = Netlist.__new__(Netlist)
        patched.__dict__.update(start.__dict__)
        patched.instances = {n: {"master": i["master"], "pins": dict(i["pins"])} for n, i in start.instances.items()}
        patched.drivers = dict(start.drivers)
        patched.values = {}
        net_of = {output: f"eco_mean_{output}" for output in outputs}
        gate_lines = []
        for kind, output, pins in form["gates"]:
            spare = taken[output]
            master = start.instances[spare]["master"]
            if not master.startswith(KINDS[kind]):
                raise ConeError(f"{spare} is a {master}, not a {kind}")
            connections = {}
            for pin, signal in pins.items():
                if signal in carriers:
                    connections[pin] = carrier_net(signal, gate_places[output])
                elif signal in net_of:
                    connections[pin] = net_of[signal]
                else:
                    raise ConeError(f"gate {output} reads {signal}, which nothing gives")
            if set(connections) != {p for p, d in directions[master].items() if d == "INPUT"}:
                raise ConeError(f"gate {output} does not name every input of {master}")
            out_pin = [p for p, d in directions[master].items() if d == "OUTPUT"][0]
            connections[out_pin] = net_of[output]
            patched.instances[spare]["pins"] = connections
            patched.drivers[net_of[output]] = (spare, out_pin)
            gate_lines.append((spare, master, connections))
        for load, pin, _, new_signal in cuts:
            patched.instances[load]["pins"][pin] = net_of[new_signal]

        # Check on random patterns and on every value of the register's bits
        exhaustive_width, bit_values = exhaustive_leaves(register_pattern, bits, len(bits))
        leaf_values = {}
        for bit, value in bit_values.items():
            register = register_pattern[0].replace("{bit}", str(bit))
            pin = register_pattern[1]
            leaf_values[("cell", register, pin)] = value ^ ((1 << exhaustive_width) - 1) if pin.endswith("N") else value
        listed_roots = [start.instances[n]["pins"]["D"] for n in listed]
        new_roots = [new.instances[n]["pins"]["D"] for n in listed]
        for label, width, values in (("random", 2048, {}), ("exhaustive", exhaustive_width, leaf_values)):
            want = evaluate(new, new_roots, width, values)
            got = evaluate(patched, listed_roots, width, values)
            old = evaluate(start, listed_roots, width, values)
            wrong = sum(1 for a, b in zip(listed_roots, new_roots) if got[a] != want[b])
            stale = sum(1 for a, b in zip(listed_roots, new_roots) if old[a] != want[b])
            mismatches = 0
            for a, b in zip(listed_roots, new_roots):
                mismatches |= got[a] ^ want[b]
            print(f"eco_metal: {label} {width} patterns, start differs at {stale} registers, patched at {wrong}, "
                  f"{bin(mismatches).count('1')} patterns wrong")
            if wrong:
                raise ConeError(f"the patched cone differs from the new synthesis at {wrong} registers ({label})")

        # Report and patch
        for spare, master, connections in gate_lines:
            x, y = place_of(spare)
            reach = min(distance((x, y), place_of(load)) for load, _, _, _ in cuts)
            print(f"eco_metal: {spare} {master} at ({x:.3f}, {y:.3f}) um, {reach:.1f} um from the nearest cut cell, "
                  + " ".join(f"{p}={n}" for p, n in sorted(connections.items())))
        for load, pin, old_net, new_signal in cuts:
            print(f"eco_metal: cut {load}/{pin} from {old_net} to {net_of[new_signal]}")
        with open(arguments.out, "w") as sink:
            sink.write("# Generated by scripts/eco_metal.py: spare cells and cut pins of the metal-only patch\n")
            sink.write("set eco_metal_gates {\n")
            for spare, master, connections in gate_lines:
                pins = " ".join(f"{p} {{{n}}}" for p, n in sorted(connections.items()))
                sink.write(f"    {{{spare} {master} {{{pins}}}}}\n")
            sink.write("}\nset eco_metal_cuts {\n")
            for load, pin, old_net, new_signal in cuts:
                sink.write(f"    {{{{{load}}} {pin} {{{old_net}}} {{{net_of[new_signal]}}}}}\n")
            sink.write("}\n")
    except ConeError as error:
        print(f"eco_metal: FAIL {error}")
        return 1

    print(f"eco_metal: {len(gate_lines)} spare cells and {len(cuts)} cut pins written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
