#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain tracing and shift bench inputs
# ============================================================================

import argparse
import json
import os
import re
import sys

KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
RESET_PORT = re.compile(r"(rst_n|resetn)$")

# Flop outputs settle 10 ps after the edge. In a zero-delay run a flop
# behind a clock gate sees its edge a step late, and could otherwise take
# its neighbour's new value.
FLOP_OUTPUT_DELAY = "#(0.01)"


class NetlistError(Exception):
    pass


# ============================================================================
# Netlist reader
# ============================================================================
TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(\\\S+)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)"
    r"|(\d+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|([()\[\]{},;.:=#])",
    re.S,
)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unreadable text at line {line}: {text[position:position + 20]!r}")
        position = match.end()
        if match.lastindex:
            tokens.append(match.group(match.lastindex))
    return tokens


def constant_bits(token):
    width, value = token.lower().split("'")
    base, digits = value[0], value[1:].replace("_", "")
    if base == "s":
        base, digits = digits[0], digits[1:]
    if base != "b" or not width:
        number = int(digits, {"o": 8, "d": 10, "h": 16, "b": 2}[base])
        digits = format(number, "b")
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def number(self):
        return int(self.take())

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take()
            high = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits_of(token)

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.peek() != ",":
                break
            self.take()
        self.take(";")

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            name = self.take()
            if name != ",":
                module.port_order.append(name)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append((token, name, pins))


def read_netlist(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise NetlistError(f"no netlist at {path}")
    with open(path) as handle:
        parser = Parser(tokenize(handle.read()))
    modules = {}
    while parser.peek() is not None:
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


# ============================================================================
# Cell models and pin directions
# ============================================================================
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)
DIRECTION = re.compile(r"\b(input|output|inout)\b((?:\s*(?:wire|reg|logic))?\s*(?:\[[^\]]*\])?)((?:(?!\b(?:input|output|inout)\b)[^;()])*)")


def model_blocks(paths):
    blocks = {}
    for path in paths:
        with open(path) as handle:
            for match in BLOCK.finditer(handle.read()):
                blocks.setdefault(match.group(2), (match.group(1), match.group(0)))
    return blocks


def directions(text):
    pins = {}
    for kind, _, names in DIRECTION.findall(text):
        for name in re.findall(r"[A-Za-z_]\w*", names):
            if name not in ("wire", "reg", "logic", "input", "output", "inout"):
                pins[name] = kind
    return pins


def cell_library(masters, kit_dir, model_paths):
    # The kit ships models of its RVT cells only. The L and SL cells share
    # their function, so they take the RVT text under their own names.
    kit = model_blocks([os.path.join(kit_dir, name) for name in KIT_FILES])
    local = model_blocks(model_paths)
    pins = {name: directions(text) for name, (kind, text) in local.items() if kind == "module"}
    modules = []
    primitives = set()
    missing = []
    for master in sorted(masters):
        if master in local:
            continue
        match = CELL_NAME.match(master)
        source = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if source not in kit:
            missing.append(master)
            continue
        text = re.sub(rf"\b{source}\b", master, kit[source][1], count=1)
        if "altos_dff" in text:
            text = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", rf"buf {FLOP_OUTPUT_DELAY} (\1,", text)
        primitives.update(re.findall(r"^\s*(altos_\w+)\s", text, re.M))
        modules.append(text)
        pins[master] = directions(text.split("// Timing")[0])
    if missing:
        raise NetlistError(f"no model for {', '.join(missing)}")
    header = "`timescale 1ns/10ps\n"
    text = header + "".join(f"{kit[name][1]}\n" for name in sorted(primitives))
    text += "".join(f"{header}{module}\n" for module in modules)
    return text, pins


# ============================================================================
# Chain tracing
# ============================================================================
class Design:
    def __init__(self, module, pins, blocks):
        self.module = module
        self.pins = pins
        self.blocks = blocks
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.driver = {}
        for index, (master, name, connections) in enumerate(module.instances):
            kinds = pins.get(master)
            if kinds is None:
                raise NetlistError(f"no pin directions for {master} ({name})")
            for pin, bits in connections.items():
                kind = kinds.get(pin)
                if kind is None:
                    raise NetlistError(f"{master} has no pin {pin} ({name})")
                for position, bit in enumerate(bits):
                    entry = (index, pin, len(bits) - 1 - position)
                    net = self.find(bit)
                    if kind == "output":
                        self.driver[net] = entry
                    else:
                        self.loads.setdefault(net, []).append(entry)
        self.port_of = {}
        for port, kind in module.ports.items():
            for bit in module.bits_of(port):
                self.port_of.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if right.startswith("1'b"):
                left, right = right, left
            self.parent[right] = left

    def net(self, index, pin, bit=0):
        bits = self.module.instances[index][2].get(pin, [])
        return self.find(bits[len(bits) - 1 - bit]) if bits else None

    def master(self, index):
        return self.module.instances[index][0]

    def name(self, index):
        return self.module.instances[index][1]

    def is_flop(self, index):
        return self.master(index).startswith("SDFH")

    def terminals(self, net):
        """Scan inputs, block chain inputs and ports behind a net."""
        found = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            net, inverted = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.port_of.get(net, []):
                if self.module.ports[bit.split("[")[0]] == "output":
                    found.append(("port", bit, inverted))
            for index, pin, bit in self.loads.get(net, []):
                master = self.master(index)
                if self.is_flop(index) and pin == "SI":
                    found.append(("flop", index, inverted))
                elif master in self.blocks and pin == "scan_in":
                    found.append(("block", (index, bit), inverted))
                elif PASS_CELL.match(master) and pin == "A":
                    output = self.net(index, "Y")
                    if output:
                        todo.append((output, inverted ^ master.startswith(("INV", "CKINV"))))
        return found

    def root(self, net, through=("A", "CLK")):
        """The input port behind a net, through buffers, inverters and gates."""
        inverted = 0
        for _ in range(64):
            for bit in self.port_of.get(net, []):
                if self.module.ports[bit.split("[")[0]] == "input":
                    return bit, inverted
            if net not in self.driver:
                return None, inverted
            index, _, _ = self.driver[net]
            master = self.master(index)
            pin = "CLK" if master.startswith("ICG") else "A"
            if pin not in through or not (PASS_CELL.match(master) or master.startswith("ICG")):
                return None, inverted
            inverted ^= master.startswith(("INV", "CKINV"))
            net = self.net(index, pin)
        return None, inverted

    def trace(self, chain, limit):
        net = self.find(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        flops = []
        inverted = 0
        clocks = set()
        length = 0
        while length <= limit:
            found = self.terminals(net)
            steps = [entry for entry in found if entry[0] in ("flop", "block")]
            ends = [entry for entry in found if entry[0] == "port" and entry[1] == end]
            if ends and not steps:
                return {"chain": chain, "length": length, "inverted": inverted ^ ends[0][2],
                        "clocks": sorted(clocks), "flops": flops}
            if len(steps) != 1 or ends:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                raise NetlistError(f"chain {chain} branches or stops after {length} flops, behind {where}")
            kind, target, step_inverted = steps[0]
            inverted ^= step_inverted
            if kind == "flop":
                flops.append(self.name(target))
                clocks.add(self.root(self.net(target, "CLK"))[0])
                enable, enable_inverted = self.root(self.net(target, "SE"), through=("A",))
                if enable != "scan_en" or enable_inverted:
                    raise NetlistError(f"SE of {self.name(target)} comes from {enable}, not scan_en")
                inverted ^= 1
                length += 1
                net = self.net(target, "QN")
            else:
                index, bit = target
                inner = self.blocks[self.master(index)][bit]
                flops.append(f"{self.name(index)}/scan_in[{bit}]")
                for clock in inner["clocks"]:
                    clocks.add(self.root(self.net(index, clock))[0])
                inverted ^= inner["inverted"]
                length += inner["length"]
                net = self.net(index, "scan_out", bit)
            if net is None:
                raise NetlistError(f"chain {chain} ends open after {length} flops, at {flops[-1]}")
        raise NetlistError(f"chain {chain} loops")


# ============================================================================
# Bench inputs
# ============================================================================
# Every clock port takes the one shift clock, which is safe because each
# chain stays in one domain. Resets are held inactive, other inputs low.
def wrapper(module, clocks, chains):
    lines = [
        "`timescale 1ns/1ps",
        "package scan_dut_pkg;",
        f"    localparam int CHAINS = {chains};",
        "endpackage",
        "",
        "module scan_dut (",
        "    input  logic                shift_clock,",
        "    input  logic                scan_en,",
        "    input  logic                test_mode,",
        f"    input  logic [{chains - 1}:0] scan_in,",
        f"    output logic [{chains - 1}:0] scan_out",
        ");",
        "",
        f"    {module.name} netlist (",
    ]
    connections = []
    for port in module.port_order:
        kind = module.ports[port]
        width = len(module.bits_of(port))
        if port in ("scan_en", "test_mode", "scan_in", "scan_out"):
            value = port
        elif port in clocks:
            value = "shift_clock"
        elif kind == "output":
            value = ""
        elif RESET_PORT.search(port):
            value = f"{width}'b" + "1" * width
        else:
            value = f"{width}'b0"
        connections.append(f"        .{port}({value})")
    lines.append(",\n".join(connections))
    lines += ["    );", "", "endmodule", ""]
    return "\n".join(lines)


def prepare(arguments):
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        raise NetlistError(f"{arguments.netlist} has no module {arguments.top}")
    module = modules[arguments.top]
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in module.ports:
            raise NetlistError(f"{arguments.top} has no port {port}")

    blocks = {}
    block_pins = {}
    block_masters = set()
    block_netlists = []
    for entry in arguments.block:
        name, path = entry.split("=", 1)
        with open(path) as handle:
            description = json.load(handle)
        blocks[name] = {chain["chain"]: chain for chain in description["chains"]}
        block_pins[name] = description["pins"]
        block_masters.update(description["masters"])
        block_netlists.append(description["netlist"])

    masters = ({master for master, _, _ in module.instances} | block_masters) - set(blocks)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cells, pins = cell_library(masters, os.path.join(flow_home, KIT_MODELS), arguments.model)
    pins.update(block_pins)

    design = Design(module, pins, blocks)
    chain_count = len(module.bits_of("scan_in"))
    if len(module.bits_of("scan_out")) != chain_count:
        raise NetlistError("scan_in and scan_out differ in width")
    flop_total = sum(1 for index in range(len(module.instances)) if design.is_flop(index))
    limit = flop_total + sum(chain["length"] for chains in blocks.values() for chain in chains.values())
    chains = [design.trace(chain, limit) for chain in range(chain_count)]

    on_chains = [flop for chain in chains for flop in chain["flops"] if "/" not in flop]
    if len(set(on_chains)) != len(on_chains):
        raise NetlistError("a scan flop sits on two chains")
    if len(on_chains) != flop_total:
        raise NetlistError(f"{flop_total - len(on_chains)} of {flop_total} scan flops are on no chain")
    clocks = sorted({clock for chain in chains for clock in chain["clocks"]})
    if None in clocks:
        raise NetlistError("a scan flop has a clock that reaches no input port")

    os.makedirs(arguments.out, exist_ok=True)
    top_pins = {port: kind for port, kind in module.ports.items()}
    with open(os.path.join(arguments.out, "chains.json"), "w") as handle:
        json.dump({"module": module.name, "netlist": arguments.netlist, "pins": top_pins, "masters": sorted(masters),
                   "clocks": clocks, "chains": chains}, handle, indent=1)
    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        for chain in chains:
            handle.write(f"{chain['chain']} {chain['length']} {chain['inverted']}\n")
    with open(os.path.join(arguments.out, "chains.rpt"), "w") as handle:
        handle.write(f"{module.name}: {chain_count} chains, {flop_total} scan flops of its own, clocks {' '.join(clocks)}\n\n")
        handle.write(f"{'Chain':>5}  {'Length':>6}  {'Output':<9}  {'Clock':<6}  First and last element\n")
        for chain in chains:
            output = "inverted" if chain["inverted"] else "true"
            handle.write(f"{chain['chain']:>5}  {chain['length']:>6}  {output:<9}  {','.join(chain['clocks']):<6}"
                         f"  {chain['flops'][0] if chain['flops'] else '-'} .. {chain['flops'][-1] if chain['flops'] else '-'}\n")
    with open(os.path.join(arguments.out, "scan_dut.sv"), "w") as handle:
        handle.write(wrapper(module, clocks, chain_count))
    with open(os.path.join(arguments.out, "cells.v"), "w") as handle:
        handle.write(cells)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write(f"{os.path.join(arguments.out, 'cells.v')}\n")
        handle.write(f"{os.path.join(arguments.out, 'scan_dut.sv')}\n")
        handle.writelines(f"{netlist}\n" for netlist in block_netlists)

    lengths = [chain["length"] for chain in chains]
    inverted = sum(chain["inverted"] for chain in chains)
    print(f"scan_shift: {module.name} has {chain_count} chains of {min(lengths)} to {max(lengths)} flops"
          f" on {' '.join(clocks)}, {inverted} of them inverted")


def main():
    parser = argparse.ArgumentParser(description="Scan chain tracing for the shift bench")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--block", action="append", default=[])
    command.add_argument("--model", action="append", default=[])
    arguments = parser.parse_args()
    try:
        prepare(arguments)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"scan_shift: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
