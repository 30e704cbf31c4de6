#!/usr/bin/env python3
# ============================================================================
# gather_latency.py : all-gather register stages traced in netlists
# ============================================================================

import argparse
import os
import re
import sys
import time
from collections import defaultdict, deque

LIMIT_CYCLES = 5
CELL_BASE = re.compile(r"^(\w+?)_ASAP7_75t_\w+$")
STAGE_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)")
DATA_PIN = "D"
SCAN_PIN = "SI"
TEST_PORTS = ("scan_en", "test_mode")


class CheckError(Exception):
    pass


# ============================================================================
# Cell library
# ============================================================================
class Cell:
    def __init__(self, name, kind, pins):
        self.name = name
        self.kind = kind
        self.pins = pins


def cell_kind(name, lef_class):
    if lef_class.startswith("BLOCK"):
        return "macro"
    base = CELL_BASE.match(name)
    base = base.group(1) if base else name
    if STAGE_CELL.match(base):
        return "stage"
    if CLOCK_GATE.match(base):
        return "gate"
    if PASS_CELL.match(base):
        return "pass"
    return "logic"


def read_lef(path, library):
    if not os.path.isfile(path):
        raise CheckError(f"no LEF at {path}")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"LEF {path} cannot be read: {error}")

    macro = None
    pin = None
    lef_class = ""
    pins = {}
    found = 0
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) >= 2:
            macro, pin, lef_class, pins = words[1], None, "", {}
            found += 1
        elif macro is None:
            continue
        elif words[0] == "PIN" and len(words) >= 2:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin is not None and len(words) >= 2:
            pins[pin] = words[1]
        elif words[0] == "CLASS" and pin is None and not lef_class:
            lef_class = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "END" and len(words) >= 2:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                library[macro] = Cell(macro, cell_kind(macro, lef_class), bus_pins(pins))
                macro = None
    if not found:
        raise CheckError(f"LEF {path} holds no MACRO")


def bus_pins(pins):
    """LEF pins as {base: (direction, [bit names, left to right])}."""
    buses = defaultdict(list)
    directions = {}
    for name, direction in pins.items():
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base = match.group(1) if match else name
        buses[base].append((int(match.group(2)) if match else -1, name))
        directions[base] = direction
    return {base: (directions[base], [name for _, name in sorted(bits, reverse=True)])
            for base, bits in buses.items()}


# ============================================================================
# Netlist reader
# ============================================================================
TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#])",
    re.S,
)
CONSTANT = re.compile(r"^(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$")
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$")


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        left, right = self.ranges[name]
        step = -1 if left >= right else 1
        return [f"{name}[{index}]" for index in range(left, right + step, step)]


class Reader:
    def __init__(self, path):
        self.path = path
        if not os.path.isfile(path):
            raise CheckError(f"no netlist at {path}")
        try:
            with open(path) as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise CheckError(f"netlist {path} cannot be read: {error}")
        self.tokens = []
        self.lines = []
        position = 0
        line = 1
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise CheckError(f"netlist {path} line {line} cannot be parsed: {text[position:position + 20]!r}")
            if match.group(1):
                self.tokens.append(match.group(1))
                self.lines.append(line)
            line += text.count("\n", position, match.end())
            position = match.end()
        self.index = 0

    def error(self, message):
        line = self.lines[min(self.index, len(self.lines) - 1)] if self.lines else 0
        return CheckError(f"netlist {self.path} line {line} cannot be parsed: {message}")

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise self.error("unexpected end of file")
        if expected is not None and token != expected:
            raise self.error(f"expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if not IDENTIFIER.match(token):
            raise self.error(f"expected a name, found {token!r}")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise self.error(f"expected a number, found {token!r}")
        return int(token)

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.name())
            modules[module.name] = module
            self.header()
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
        if not modules:
            raise CheckError(f"netlist {self.path} holds no module")
        return modules

    def header(self):
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    raise self.error("port declarations in the module header are not supported")
                self.take()
            self.take(")")
        self.take(";")

    def range(self):
        self.take("[")
        left = self.number()
        self.take(":")
        right = self.number()
        self.take("]")
        return left, right

    def statement(self, module):
        word = self.peek()
        if word in ("input", "output", "inout", "wire"):
            self.take()
            if self.peek() == "wire":
                self.take()
            span = self.range() if self.peek() == "[" else None
            while True:
                name = self.name()
                if span:
                    module.ranges[name] = span
                if word != "wire":
                    module.directions[name] = word
                if self.take() == ";":
                    break
        elif word == "assign":
            self.take()
            while True:
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                if len(left) != len(right):
                    raise self.error(f"assignment of {len(right)} bits to {len(left)}")
                module.assigns.append((left, right))
                if self.take() == ";":
                    break
        else:
            self.instance(module)

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(self.take(), 0)
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((name, cell, pins))

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            if self.peek(1) == "{" and self.peek().isdigit():
                count = self.number()
                self.take("{")
                bits = []
                while True:
                    bits.extend(self.expression(module))
                    if self.take() == "}":
                        break
                self.take("}")
                return bits * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                closing = self.take()
                if closing == "}":
                    return bits
                if closing != ",":
                    raise self.error(f"expected ',' or '}}' in a concatenation, found {closing!r}")
        if token is not None and CONSTANT.match(token):
            self.take()
            return constant_bits(token)
        name = self.name()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        left = self.number()
        if self.peek() == ":":
            self.take()
            right = self.number()
            self.take("]")
            step = -1 if left >= right else 1
            return [f"{name}[{index}]" for index in range(left, right + step, step)]
        self.take("]")
        return [f"{name}[{left}]"]


def constant_bits(token):
    width, base, digits = CONSTANT.match(token).groups()
    digits = digits.replace("_", "").lower()
    base = base.lower()
    if base == "b":
        bits = digits
    elif "x" in digits or "z" in digits or "?" in digits:
        bits = "x" * (len(digits) * {"o": 3, "h": 4}.get(base, 1))
    else:
        bits = format(int(digits, {"o": 8, "d": 10, "h": 16}[base]), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


# ============================================================================
# Connectivity
# ============================================================================
class Instance:
    def __init__(self, name, cell, kind):
        self.name = name
        self.cell = cell
        self.kind = kind
        self.inputs = []
        self.outputs = []


class Graph:
    """Nets of one module, with the drivers and loads of each."""

    def __init__(self, module, library, blocks, path):
        self.module = module
        self.parent = {}

        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(target, source)

        self.instances = []
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, cell, pins in module.instances:
            if cell in blocks:
                block = blocks[cell]
                ports = {port: (block.directions[port], block.bits(port)) for port in block.directions}
                kind = "block"
            elif cell in library:
                ports = library[cell].pins
                kind = library[cell].kind
            else:
                raise CheckError(f"netlist {path}: cell {cell} of {name} is in no LEF")
            instance = Instance(name, cell, kind)
            number = len(self.instances)
            self.instances.append(instance)
            for pin, bits in pins.items():
                if pin not in ports:
                    raise CheckError(f"netlist {path}: {cell} has no pin {pin} ({name})")
                direction, pin_bits = ports[pin]
                if not bits:
                    continue
                if len(bits) != len(pin_bits):
                    raise CheckError(f"netlist {path}: {name}.{pin} takes {len(pin_bits)} bits, "
                                     f"{len(bits)} are connected")
                for pin_bit, bit in zip(pin_bits, bits):
                    if bit.startswith("1'b"):
                        continue
                    net = self.find(bit)
                    if direction.upper() == "INPUT":
                        instance.inputs.append((pin_bit, net))
                        self.loads[net].append((number, pin_bit))
                    elif direction.upper() == "OUTPUT":
                        instance.outputs.append((pin_bit, net))
                        self.drivers[net].append((number, pin_bit))

        self.ports = {}
        for port, direction in module.directions.items():
            for bit in module.bits(port):
                self.ports[bit] = (direction, self.find(bit))
        self.input_nets = {net for direction, net in self.ports.values() if direction == "input"}
        self.output_nets = defaultdict(list)
        for bit, (direction, net) in self.ports.items():
            if direction == "output":
                self.output_nets[net].append(bit)
        self.constant_nets = {self.find(bit) for left, right in module.assigns
                              for bit in left + right if bit.startswith("1'b")}
        self.test_cells = self.test_cone()

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Constants stay roots, so a tied net reads as a constant.
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def test_cone(self):
        """Combinational cells whose inputs lie in the fanout of scan_en or test_mode."""
        cells = set()
        queue = deque(self.find(bit) for port in TEST_PORTS if port in self.module.directions
                      for bit in self.module.bits(port))
        seen = set(queue)
        while queue:
            net = queue.popleft()
            for number, _ in self.loads.get(net, ()):
                instance = self.instances[number]
                if instance.kind not in ("logic", "pass") or number in cells:
                    continue
                cells.add(number)
                for _, output in instance.outputs:
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
        return cells


# ============================================================================
# Partition checks
# ============================================================================
def gather_ports(module, prefix, direction):
    ports = sorted(port for port, way in module.directions.items()
                   if port.startswith(prefix) and way == direction)
    if not ports:
        raise CheckError(f"module {module.name} has no {direction} port named {prefix}*")
    return ports


def check_gout(graph, ports):
    """Each gout bit must be driven by a register through buffers or inverters."""
    failures = []
    longest = 0
    registers = set()
    for port in ports:
        for bit in graph.module.bits(port):
            net = graph.ports[bit][1]
            passed = 0
            seen = set()
            while True:
                if net in seen:
                    failures.append(f"{bit} sits on a loop of buffers")
                    break
                seen.add(net)
                if net in graph.constant_nets:
                    failures.append(f"{bit} is tied to a constant")
                    break
                if net in graph.input_nets:
                    failures.append(f"{bit} is driven straight from an input port")
                    break
                drivers = graph.drivers.get(net, [])
                if len(drivers) != 1:
                    failures.append(f"{bit} has {len(drivers)} drivers")
                    break
                instance = graph.instances[drivers[0][0]]
                if instance.kind == "stage":
                    registers.add(instance.name)
                    longest = max(longest, passed)
                    break
                if instance.kind != "pass" or len(instance.inputs) != 1:
                    failures.append(f"{bit} is driven through {instance.cell} {instance.name}, "
                                    f"which is neither a buffer nor a register")
                    break
                passed += 1
                net = instance.inputs[0][1]
    return failures, longest, registers


def check_gin(graph, ports):
    """Each gin bit must reach register D inputs through combinational cells only."""
    failures = []
    deepest = 0
    registers = set()
    scan_only = 0
    test_cells = set()
    for port in ports:
        for bit in graph.module.bits(port):
            start = graph.ports[bit][1]
            captured = 0
            others = []
            depth = {start: 0}
            queue = deque([start])
            while queue:
                net = queue.popleft()
                if net in graph.output_nets:
                    others.append(f"output port {graph.output_nets[net][0]}")
                for number, pin in graph.loads.get(net, ()):
                    instance = graph.instances[number]
                    if instance.kind == "stage" and pin == DATA_PIN:
                        captured += 1
                        registers.add(instance.name)
                        deepest = max(deepest, depth[net])
                    elif instance.kind == "stage" and pin == SCAN_PIN:
                        scan_only += 1
                    elif instance.kind in ("logic", "pass"):
                        if number in graph.test_cells:
                            test_cells.add(number)
                        for _, output in instance.outputs:
                            if output not in depth:
                                depth[output] = depth[net] + 1
                                queue.append(output)
                    else:
                        others.append(f"{instance.cell} {instance.name} pin {pin}")
            if not captured:
                failures.append(f"{bit} reaches no register D input")
            for other in others[:3]:
                failures.append(f"{bit} reaches {other}, not a register D input")
    return failures, deepest, registers, scan_only, test_cells


# ============================================================================
# Top trace
# ============================================================================
def trace_top(graph, part, blocks, gout_ports, gin_ports, cap):
    """Fewest top register stages from each gout bit to each gin pin it reaches."""
    gin_pins = {(number, pin) for number in blocks for pin, _ in graph.instances[number].inputs
                if port_of(pin) in gin_ports}
    results = []
    stray = defaultdict(int)
    scan_stops = 0
    test_cells = set()
    for source in blocks:
        instance = graph.instances[source]
        outputs = dict(instance.outputs)
        for port in gout_ports:
            for pin in part.bits(port):
                if pin not in outputs:
                    results.append((instance.name, pin, {}, {}))
                    continue
                start = outputs[pin]
                stages = {start: 0}
                back = {start: None}
                hits = {}
                queue = deque([start])
                while queue:
                    net = queue.popleft()
                    level = stages[net]
                    for number, load_pin in graph.loads.get(net, ()):
                        load = graph.instances[number]
                        if (number, load_pin) in gin_pins:
                            if (number, load_pin) not in hits or hits[(number, load_pin)][0] > level:
                                hits[(number, load_pin)] = (level, net)
                            continue
                        if load.kind == "stage" and load_pin == DATA_PIN:
                            step = 1
                        elif load.kind in ("logic", "pass"):
                            step = 0
                            if number in graph.test_cells:
                                test_cells.add(number)
                        else:
                            if load.kind == "stage" and load_pin == SCAN_PIN:
                                scan_stops += 1
                            else:
                                stray[f"{load.cell if load.kind == 'block' else load.kind} pin {port_of(load_pin)}"] += 1
                            continue
                        if level + step > cap:
                            continue
                        for _, output in load.outputs:
                            if output not in stages or stages[output] > level + step:
                                stages[output] = level + step
                                back[output] = (net, number, step)
                                if step:
                                    queue.append(output)
                                else:
                                    queue.appendleft(output)
                for net, bits in graph.output_nets.items():
                    if net in stages:
                        stray[f"top output {port_of(bits[0])}"] += 1
                results.append((instance.name, pin, hits, back))
    return results, stray, scan_stops, test_cells


def port_of(pin_bit):
    return pin_bit.split("[", 1)[0]


def path_registers(graph, back, net):
    names = []
    while back.get(net):
        net, number, step = back[net]
        if step:
            names.append(graph.instances[number].name)
    return list(reversed(names))


# ============================================================================
# Main
# ============================================================================
def load_module(path, name, library, blocks=None):
    modules = Reader(path).modules()
    if name not in modules:
        raise CheckError(f"netlist {path} has no module {name}")
    return modules[name], Graph(modules[name], library, blocks or {}, path)


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description="all-gather register stages traced in netlists")
    parser.add_argument("--part", required=True, help="partition netlist")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--part-module", default="epn_part")
    parser.add_argument("--top-module", default="epn_top")
    parser.add_argument("--lef", action="append", help="cell or macro LEF, repeated")
    parser.add_argument("--limit", type=int, default=LIMIT_CYCLES, help="latency limit in cycles")
    arguments = parser.parse_args()
    lefs = arguments.lef or [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")] \
        + [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram7_64x256")]

    begin = time.time()
    try:
        library = {}
        for lef in lefs:
            read_lef(lef, library)
        part, part_graph = load_module(arguments.part, arguments.part_module, library)
        gout_ports = gather_ports(part, "gout_", "output")
        gin_ports = gather_ports(part, "gin_", "input")
        top, top_graph = load_module(arguments.top, arguments.top_module, library, {part.name: part})
    except CheckError as error:
        print(f"gather_latency: FAIL {error}")
        return 1
    failures = []

    # Partition
    gout_bits = sum(len(part.bits(port)) for port in gout_ports)
    gin_bits = sum(len(part.bits(port)) for port in gin_ports)
    print(f"gather_latency: partition {part.name}: gout ports {', '.join(gout_ports)} ({gout_bits} bits), "
          f"gin ports {', '.join(gin_ports)} ({gin_bits} bits)")
    problems, longest, launch = check_gout(part_graph, gout_ports)
    failures += [f"partition {problem}" for problem in problems]
    print(f"gather_latency: partition: {gout_bits - len(problems)} of {gout_bits} gout bits driven by a register "
          f"through at most {longest} buffers or inverters ({len(launch)} registers)")
    problems, deepest, capture, scan_only, test_cells = check_gin(part_graph, gin_ports)
    failures += [f"partition {problem}" for problem in problems]
    print(f"gather_latency: partition: gin bits captured by {len(capture)} register D inputs through at most "
          f"{deepest} cells, {len(problems)} problems, {scan_only} scan inputs not counted, "
          f"{len(test_cells)} cells fed by scan_en or test_mode crossed")

    # Top
    blocks = [number for number, instance in enumerate(top_graph.instances) if instance.kind == "block"]
    if not blocks:
        print(f"gather_latency: FAIL netlist {arguments.top} has no {part.name} instance")
        return 1
    names = [top_graph.instances[number].name for number in blocks]
    results, stray, scan_stops, test_cells = trace_top(top_graph, part, blocks, gout_ports, gin_ports, arguments.limit)

    pairs = defaultdict(list)
    reached = set()
    worst = None
    for source, pin, hits, back in results:
        targets = {top_graph.instances[number].name for number, _ in hits}
        if not hits:
            failures.append(f"{source} {pin} reaches no gin pin within {arguments.limit} top register stages")
            continue
        missing = [name for name in names if name not in targets]
        if missing:
            failures.append(f"{source} {pin} reaches no gin pin of {', '.join(missing)}")
        for (number, gin_pin), (stages, net) in hits.items():
            target = top_graph.instances[number].name
            pairs[(source, target)].append(stages)
            reached.add((number, gin_pin))
            if worst is None or stages > worst[0]:
                worst = (stages, source, pin, target, gin_pin, path_registers(top_graph, back, net))

    print(f"gather_latency: top {top.name}: {len(names)} partitions ({', '.join(names)}), "
          f"{len(results)} gout bits traced")
    for (source, target), stages in sorted(pairs.items()):
        bits = len(stages)
        print(f"gather_latency: {source} -> {target}  {bits:4d} paths  top register stages "
              f"{min(stages)} to {max(stages)}  cycles {min(stages) + 1} to {max(stages) + 1}")
    all_gin = len(blocks) * gin_bits
    if len(reached) != all_gin:
        failures.append(f"{all_gin - len(reached)} of {all_gin} gin pins are reached by no gout bit")
    print(f"gather_latency: {len(reached)} of {all_gin} gin pins reached, {scan_stops} scan inputs met and "
          f"not counted, {len(test_cells)} cells fed by scan_en or test_mode crossed")
    if stray:
        print("gather_latency: other endpoints of gout paths: "
              + ", ".join(f"{what} {count}" for what, count in sorted(stray.items())))

    if worst:
        stages, source, pin, target, gin_pin, registers = worst
        cycles = stages + 1
        plural = "" if stages == 1 else "s"
        print(f"gather_latency: worst {cycles} cycles ({stages} top register stage{plural}, {stages + 2} registers "
              f"with the gout and gin registers): {source} {pin} -> {target} {gin_pin} "
              f"via {', '.join(registers) or 'no register'}")
        if cycles > arguments.limit:
            failures.append(f"{source} {pin} -> {target} {gin_pin} takes {cycles} cycles, "
                            f"above the limit of {arguments.limit}")

    print(f"gather_latency: {time.time() - begin:.1f} s")
    for failure in failures[:20]:
        print(f"gather_latency: FAIL {failure}")
    if len(failures) > 20:
        print(f"gather_latency: FAIL and {len(failures) - 20} more")
    if failures:
        return 1
    print(f"gather_latency: PASS, all-gather at most {worst[0] + 1} cycles against a limit of {arguments.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
