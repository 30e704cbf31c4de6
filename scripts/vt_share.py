#!/usr/bin/env python3
# ============================================================================
# vt_share.py : SLVT share of standard cells by level
# ============================================================================

import argparse
import os
import re
import sys

LIMIT_PCT = 35.0
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
            "assign", "parameter", "localparam", "specify"}

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#])",
    re.S,
)


class CheckError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================
def read_text(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"no {what} at {path}")
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"{what} {path} cannot be read: {error}")


def read_lef(path, sizes, classes):
    text = read_text(path, "LEF")
    macro = None
    pin = None
    found = 0
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) >= 2:
            macro, pin = words[1], None
            found += 1
        elif macro is None:
            continue
        elif words[0] == "PIN" and len(words) >= 2:
            pin = words[1]
        elif words[0] == "END" and len(words) >= 2:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = None
        elif pin is None and words[0] == "CLASS" and macro not in classes:
            classes[macro] = " ".join(words[1:]).rstrip(" ;")
        elif pin is None and words[0] == "SIZE":
            try:
                sizes[macro] = float(words[1]) * float(words[3])
            except (IndexError, ValueError):
                raise CheckError(f"LEF {path} line {number}: unreadable SIZE of {macro}")
    if not found:
        raise CheckError(f"LEF {path} holds no MACRO")


def read_instances(path):
    """Instance cells of each module, as {module: [(cell, instance)]}."""
    text = read_text(path, "netlist")
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"netlist {path} line {line} cannot be parsed: {text[position:position + 20]!r}")
        position = match.end()
        if match.group(1):
            tokens.append(match.group(1))

    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            raise CheckError(f"netlist {path} cannot be parsed: expected module, found {tokens[index]!r}")
        name = tokens[index + 1] if index + 1 < len(tokens) else ""
        cells = modules.setdefault(name, [])
        index += 2
        closed = False
        while index < len(tokens):
            word = tokens[index]
            if word == "endmodule":
                index += 1
                closed = True
                break
            end = index
            depth = 0
            while end < len(tokens) and not (tokens[end] == ";" and depth == 0):
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            if end == len(tokens) or depth != 0:
                raise CheckError(f"netlist {path} cannot be parsed: statement in {name} is not closed")
            statement = tokens[index:end]
            index = end + 1
            if not statement or word in KEYWORDS or word == "(" or word == "#":
                continue
            cursor = 1
            if statement[cursor:cursor + 2] == ["#", "("]:
                depth = 0
                while True:
                    depth += {"(": 1, ")": -1}.get(statement[cursor], 0)
                    cursor += 1
                    if depth == 0 and statement[cursor - 1] == ")":
                        break
            if len(statement) <= cursor + 1 or statement[cursor + 1] not in ("(", "["):
                raise CheckError(f"netlist {path} cannot be parsed: statement in {name} is not an instance: "
                                 f"{' '.join(statement[:4])}")
            cells.append((word, statement[cursor]))
        if not closed:
            raise CheckError(f"netlist {path} cannot be parsed: module {name} has no endmodule")
    if not modules:
        raise CheckError(f"netlist {path} holds no module")
    return modules


# ============================================================================
# Counting
# ============================================================================
class Tally:
    def __init__(self):
        self.cells = 0
        self.area = {vt: 0.0 for vt in VT_NAMES}
        self.count = {vt: 0 for vt in VT_NAMES}
        self.macros = 0
        self.physical = 0
        self.blocks = 0

    def total(self):
        return sum(self.area.values())

    def add(self, other, copies=1):
        self.cells += copies * other.cells
        for vt in self.area:
            self.area[vt] += copies * other.area[vt]
            self.count[vt] += copies * other.count[vt]
        self.macros += copies * other.macros
        self.physical += copies * other.physical


def count_cells(instances, sizes, classes, blocks, path):
    tally = Tally()
    unknown = {}
    for cell, name in instances:
        if cell in blocks:
            tally.blocks += 1
        elif PHYSICAL_ONLY.match(cell):
            tally.physical += 1
        elif classes.get(cell, "").startswith("BLOCK"):
            tally.macros += 1
        elif cell in sizes and CELL_NAME.match(cell):
            vt = CELL_NAME.match(cell).group(1)
            tally.cells += 1
            tally.area[vt] += sizes[cell]
            tally.count[vt] += 1
        else:
            unknown.setdefault(cell, name)
    if unknown:
        listed = ", ".join(f"{cell} ({name})" for cell, name in sorted(unknown.items())[:5])
        more = f" and {len(unknown) - 5} more" if len(unknown) > 5 else ""
        raise CheckError(f"netlist {path}: no LEF size for {listed}{more}")
    if tally.cells == 0:
        raise CheckError(f"netlist {path} holds no standard cell")
    return tally


def count_share(tally, vt):
    return 100.0 * tally.count[vt] / tally.cells


def area_share(tally, vt):
    return 100.0 * tally.area[vt] / tally.total()


# The limit is a share of the cells, so the count judges. The area share is
# printed beside it for comparison with earlier runs.
def report(level, tally, limit):
    slvt = count_share(tally, "SL")
    verdict = "over the limit" if slvt > limit else "ok"
    print(f"vt_share: {level:<26} cells {tally.cells:>8,}  SLVT {tally.count['SL']:>7,}  {slvt:6.2f}% of cells  "
          f"{verdict}  (area {tally.area['SL']:,.3f} of {tally.total():,.3f} um2, {area_share(tally, 'SL'):.2f}%)")
    others = ", ".join(f"{VT_NAMES[vt]} {count_share(tally, vt):.2f}% of cells, {area_share(tally, vt):.2f}% of area"
                       for vt in ("R", "L", "SRAM") if vt != "SRAM" or tally.count[vt])
    print(f"vt_share: {'':<26} {others}, left out {tally.macros:,} macros and {tally.physical:,} physical-only cells")
    return slvt <= limit


# ============================================================================
# Main
# ============================================================================
def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description="SLVT share of standard cells by level")
    parser.add_argument("--part", required=True, help="partition netlist")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--part-module", default="epn_part")
    parser.add_argument("--top-module", default="epn_top")
    parser.add_argument("--lef", action="append", help="cell or macro LEF, repeated")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="SLVT share limit in percent")
    arguments = parser.parse_args()
    lefs = arguments.lef or [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")] \
        + [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram7_64x256")]

    print("vt_share: SLVT share of the standard cells by count, judged, and by LEF SIZE area, with "
          "physical-only cells (TAPCELL, FILLER, DECAP), SRAM macros and partition instances left out")
    try:
        sizes = {}
        classes = {}
        for lef in lefs:
            read_lef(lef, sizes, classes)

        part_modules = read_instances(arguments.part)
        if arguments.part_module not in part_modules:
            raise CheckError(f"netlist {arguments.part} has no module {arguments.part_module}")
        part = count_cells(part_modules[arguments.part_module], sizes, classes, set(), arguments.part)

        top_modules = read_instances(arguments.top)
        if arguments.top_module not in top_modules:
            raise CheckError(f"netlist {arguments.top} has no module {arguments.top_module}")
        top = count_cells(top_modules[arguments.top_module], sizes, classes,
                          {arguments.part_module}, arguments.top)
        if top.blocks == 0:
            raise CheckError(f"netlist {arguments.top} has no {arguments.part_module} instance")
    except CheckError as error:
        print(f"vt_share: FAIL {error}")
        return 1

    flat = Tally()
    flat.add(part, top.blocks)
    flat.add(top)

    passed = report(f"partition {arguments.part_module}", part, arguments.limit)
    passed &= report(f"top {arguments.top_module} own cells", top, arguments.limit)
    passed &= report(f"flat {top.blocks} x partition + top", flat, arguments.limit)
    if passed:
        print(f"vt_share: PASS, SLVT at most {arguments.limit:g}% of the cells at every level")
        return 0
    print(f"vt_share: FAIL, SLVT above {arguments.limit:g}% of the cells at some level")
    return 1


if __name__ == "__main__":
    sys.exit(main())
