#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : changed register cones between two gate netlists
# ============================================================================

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CELL_FUNCTION = re.compile(r"^([A-Za-z0-9]+?)(x\d+(p\d+)?|xp\d+)?_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#])",
    re.S,
)


# Random patterns a signature holds; two cones that agree on all of them are
# taken as unchanged, and the equivalence proof of the result settles it.
PATTERN_BITS = 2048
PATTERN_MASK = (1 << PATTERN_BITS) - 1


class ConeError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------
def read_directions(lef_files):
    directions = {}
    macro = pin = None
    for path in lef_files:
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    if not directions:
        raise ConeError("no cell views read from the LEF files")
    return directions


def read_functions(liberty_files):
    """Output functions of each cell, keyed by the name without its Vt suffix."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            cell = chunk[:chunk.index(")")].strip().strip('"')
            pins = {}
            for pin_chunk in re.split(r"\n\s*pin\s*\(", chunk)[1:]:
                pin = pin_chunk[:pin_chunk.index(")")].strip().strip('"')
                direction = re.search(r"direction\s*:\s*(\w+)", pin_chunk)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_chunk)
                if direction and direction.group(1) == "output" and function:
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if expression.strip() == "1":
                        expression = "-1"
                    pins[pin] = compile(expression, f"{cell}.{pin}", "eval")
            functions[strip_vt(cell)] = pins
    if not functions:
        raise ConeError("no cell functions read from the Liberty files")
    return functions


def strip_vt(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, directions):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise ConeError(f"no netlist {path}: {error}")
    tokens = [m.group(1) for m in TOKEN.finditer(text) if m.group(1)]
    instances = {}
    inputs = set()
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word in ("input", "output"):
            end = tokens.index(";", position)
            names = [t for t in tokens[position + 1:end] if t not in (",", "[", "]", ":") and not t.isdigit()]
            if word == "input":
                inputs.update(unescape(n) for n in names)
            position = end + 1
            continue
        if word in directions and position + 2 < len(tokens) and tokens[position + 2] == "(":
            name = unescape(tokens[position + 1])
            pins = {}
            cursor = position + 3
            while tokens[cursor] != ")":
                if tokens[cursor] == ".":
                    pin = tokens[cursor + 1]
                    close = tokens.index(")", cursor + 3)
                    net = "".join(tokens[cursor + 3:close])
                    if net:
                        pins[pin] = unescape(net)
                    cursor = close + 1
                else:
                    cursor += 1
            instances[name] = {"master": word, "pins": pins}
            position = cursor + 1
            continue
        position += 1
    if not instances:
        raise ConeError(f"no cell instances read from {path}")

    drivers = {}
    for name, instance in instances.items():
        pin_directions = directions[instance["master"]]
        for pin, net in instance["pins"].items():
            direction = pin_directions.get(pin, pin_directions.get(pin + "[0]"))
            if direction is None:
                raise ConeError(f"{path}: {name} has pin {pin}, which {instance['master']} lacks")
            if direction != "OUTPUT":
                continue
            # A bus pin of a macro drives each net of its concatenation,
            # which lists the most significant bit first.
            bits = net.strip("{}").split(",")
            for index, bit in enumerate(bits):
                key = pin if len(bits) == 1 and not net.startswith("{") else f"{pin}[{len(bits) - 1 - index}]"
                drivers[unescape(bit)] = (name, key)
    return instances, drivers, inputs


def is_boundary(master, directions):
    return SEQUENTIAL.match(master) or master not in directions or not CELL_FUNCTION.match(master)


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, directions, functions):
        self.path = path
        self.directions = directions
        self.functions = functions
        self.instances, self.drivers, self.inputs = read_netlist(path, directions)
        self.values = {}

    def registers(self):
        return sorted(n for n, i in self.instances.items() if SEQUENTIAL.match(i["master"]) and "D" in i["pins"])

    def leaf(self, net):
        """Boundary signal of a net as a key that both netlists share, or None for logic."""
        if re.fullmatch(r"\d*'[bB][01]", net):
            return ("constant", net[-1])
        if net in self.inputs or re.sub(r"\[\d+\]$", "", net) in self.inputs:
            return ("port", net)
        if net not in self.drivers:
            raise ConeError(f"{self.path}: net {net} has no driver")
        name, pin = self.drivers[net]
        master = self.instances[name]["master"]
        if is_boundary(master, self.directions):
            return ("cell", name, pin)
        return None

    def signature(self, net):
        """Values of a net over the random patterns, with every leaf drawn from its own name."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf:
                if leaf[0] == "constant":
                    value = PATTERN_MASK if leaf[1] == "1" else 0
                else:
                    seed = int(hashlib.sha1(repr(leaf).encode()).hexdigest(), 16)
                    value = random.Random(seed).getrandbits(PATTERN_BITS)
                self.values[current] = value
                stack.pop()
                continue
            name, pin = self.drivers[current]
            instance = self.instances[name]
            inputs = {p: n for p, n in instance["pins"].items()
                      if self.directions[instance["master"]][p] == "INPUT"}
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.functions[strip_vt(instance["master"])][pin]
            self.values[current] = eval(function, {}, {p: self.values[n] for p, n in inputs.items()}) & PATTERN_MASK
            stack.pop()
        return self.values[net]

    def cone(self, roots):
        """Gates and leaves behind the given nets, stopping at registers, macros and ports."""
        gates, leaves, seen = set(), {}, set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf:
                leaves[net] = leaf
                continue
            name, _ = self.drivers[net]
            gates.add(name)
            instance = self.instances[name]
            for pin, input_net in instance["pins"].items():
                if self.directions[instance["master"]][pin] == "INPUT":
                    stack.append(input_net)
        return gates, leaves


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise ConeError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def write_tcl(path, registers, leaves, gates, instances):
    with open(path, "w") as sink:
        sink.write("# Generated by scripts/eco_cones.py: new cones of the changed registers\n")
        sink.write("set eco_registers {\n")
        for name, net in registers.items():
            sink.write(f"    {{{tcl_word(name)} D {tcl_word(net)}}}\n")
        sink.write("}\nset eco_leaves {\n")
        for net, leaf in sorted(leaves.items()):
            sink.write("    {" + " ".join(tcl_word(word) for word in (net, *leaf)) + "}\n")
        sink.write("}\nset eco_gates {\n")
        for name in sorted(gates):
            instance = instances[name]
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(instance["pins"].items()))
            sink.write(f"    {{{tcl_word(name)} {instance['master']} {{{pins}}}}}\n")
        sink.write("}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the new fan-in cones of the registers that a change reaches.")
    parser.add_argument("--frozen", required=True, help="netlist of the frozen synthesis")
    parser.add_argument("--new", required=True, help="netlist of the new synthesis")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, once a file")
    parser.add_argument("--liberty", action="append", required=True, help="cell Liberty, once a file")
    parser.add_argument("--registers", action="append", required=True,
                        help="name pattern of the registers whose next state the change reaches")
    parser.add_argument("--out", required=True, help="cone description for the layout (Tcl)")
    arguments = parser.parse_args()

    try:
        directions = read_directions(arguments.lef)
        functions = read_functions(arguments.liberty)
        frozen = Netlist(arguments.frozen, directions, functions)
        new = Netlist(arguments.new, directions, functions)

        frozen_registers = set(frozen.registers())
        new_registers = set(new.registers())
        if frozen_registers != new_registers:
            gone = sorted(frozen_registers - new_registers)[:5]
            came = sorted(new_registers - frozen_registers)[:5]
            raise ConeError(f"the register sets differ (only frozen: {gone}, only new: {came})")

        # Only * and ? are wildcards, since register names hold brackets.
        patterns = [re.sub(r"([\[\]])", r"[\1]", pattern) for pattern in arguments.registers]
        listed = sorted(n for n in new_registers
                        if any(fnmatch.fnmatchcase(n, pattern) for pattern in patterns))
        if not listed:
            raise ConeError(f"no register matches {arguments.registers}")

        # Random patterns show a change where one is likely, never that a cone
        # is unchanged, so a differing register off the list is an error and
        # a listed one that agrees is still taken.
        differing = [n for n in sorted(new_registers)
                     if frozen.signature(frozen.instances[n]["pins"]["D"])
                     != new.signature(new.instances[n]["pins"]["D"])]
        unlisted = [n for n in differing if n not in listed]
        if unlisted:
            raise ConeError(f"{len(unlisted)} registers off the list change their next state, "
                            f"such as {unlisted[0]}")

        roots = {name: new.instances[name]["pins"]["D"] for name in listed}
        gates, leaves = new.cone(roots.values())
        old_gates, _ = frozen.cone(frozen.instances[name]["pins"]["D"] for name in listed)
        write_tcl(arguments.out, roots, leaves, gates, new.instances)
    except ConeError as error:
        print(f"eco_cones: FAIL {error}")
        return 1

    print(f"eco_cones: {len(listed)} registers taken, {len(differing)} of them differ on "
          f"{PATTERN_BITS} random patterns, none off the list")
    print(f"eco_cones: new cone {len(gates)} gates on {len(leaves)} leaf signals, "
          f"frozen synthesis cone {len(old_gates)} gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
