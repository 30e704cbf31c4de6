#!/usr/bin/env python3
# ============================================================================
# gds_layer_diff.py : layer-by-layer XOR of two layouts
# ============================================================================

import argparse
import collections
import glob
import os
import re
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL = re.compile(r"^(M\d+|V[1-9]\d*|Pad)$", re.I)
LYP_SOURCE = re.compile(r"^\s*(\d+)\s*/\s*(\d+)")
LYP_NUMBERS = re.compile(r"^\s*\d+\s*/\s*\d+\s*")
MAP_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'")
TILE_UM = 20.0

# A placement blockage and a region, so that the LEF/DEF reader shows the
# numbers that it gives its own layers, which no kit file lists.
PROBE_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN probe ;
UNITS DISTANCE MICRONS {units} ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
REGIONS 1 ;
  - probe_region ( 0 0 ) ( 1000 1000 ) ;
END REGIONS
BLOCKAGES 1 ;
  - PLACEMENT RECT ( 0 0 ) ( 1000 1000 ) ;
END BLOCKAGES
END DESIGN
"""


class DiffError(Exception):
    pass


# ============================================================================
# Layer names
# ============================================================================
def read_lyp(path, names):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise DiffError(f"layer properties {path} cannot be read: {error}")
    for entry in root.iter("properties"):
        name = LYP_NUMBERS.sub("", entry.findtext("name") or "").strip()
        match = LYP_SOURCE.match(entry.findtext("source") or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)


def read_lyt_map(path, names):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise DiffError(f"technology {path} cannot be read: {error}")
    for element in root.iter("layer-map"):
        for name, layer, datatype in MAP_ENTRY.findall(element.text or ""):
            names.setdefault((int(layer), int(datatype)), name)


def read_reader_layers(lyt_path, tech_lef, names):
    technology = db.Technology()
    technology.load(lyt_path)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [tech_lef]
    layout = db.Layout()
    with tempfile.TemporaryDirectory() as folder:
        probe = os.path.join(folder, "probe.def")
        with open(probe, "w") as sink:
            sink.write(PROBE_DEF.format(units=round(1.0 / technology.dbu)))
        try:
            layout.read(probe, options)
        except RuntimeError as error:
            raise DiffError(f"the LEF/DEF reader failed on its probe: {error}")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name and info.layer >= 0:
            names.setdefault((info.layer, info.datatype), info.name)


def layer_names(platform):
    folder = os.path.join(platform, "KLayout")
    lyps = sorted(glob.glob(os.path.join(folder, "*.lyp")))
    lyts = sorted(glob.glob(os.path.join(folder, "*.lyt")))
    tech_lefs = sorted(glob.glob(os.path.join(platform, "lef", "*_tech_*.lef")))
    if not lyps or not lyts:
        raise DiffError(f"no layer properties or technology file in {folder}")
    if len(tech_lefs) != 1:
        raise DiffError(f"{len(tech_lefs)} technology LEFs in {platform}/lef, expected one")

    # The properties file names every drawn layer with its purpose, the
    # technology's map fills in the LEF/DEF layers, then the reader's own.
    names = {}
    for path in lyps:
        read_lyp(path, names)
    for path in lyts:
        read_lyt_map(path, names)
    read_reader_layers(lyts[0], tech_lefs[0], names)
    return names


def layer_class(name):
    stem = re.split(r"[\s.]", name, maxsplit=1)[0]
    return "metal" if METAL.match(stem) else "base"


# ============================================================================
# Layouts
# ============================================================================
def read_layout(path):
    if not os.path.isfile(path):
        raise DiffError(f"no GDS at {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DiffError(f"GDS {path} cannot be read: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise DiffError(f"GDS {path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def used_layers(layout, top):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            layers[(info.layer, info.datatype)] = index
    return layers


def flat_texts(top, index):
    texts = collections.Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


# ============================================================================
# XOR
# ============================================================================
def xor_deep(store, before, after):
    (top_a, index_a), (top_b, index_b) = before, after
    result = db.Region(top_a.begin_shapes_rec(index_a), store) ^ db.Region(top_b.begin_shapes_rec(index_b), store)
    result.flatten()
    return result.merged()


def xor_tiled(threads, dbu, before, after):
    (top_a, index_a), (top_b, index_b) = before, after
    result = db.Region()
    processor = db.TilingProcessor()
    processor.input("a", top_a.begin_shapes_rec(index_a))
    processor.input("b", top_b.begin_shapes_rec(index_b))
    processor.output("x", result)
    processor.dbu = dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    processor.queue("_output(x, a ^ b)")
    processor.execute("layer XOR")
    return result.merged()


def compare(arguments):
    names = layer_names(arguments.platform)
    layout_a, top_a = read_layout(arguments.before)
    layout_b, top_b = read_layout(arguments.after)
    if top_a.name != top_b.name:
        raise DiffError(f"top cells differ: {top_a.name} in {arguments.before}, {top_b.name} in {arguments.after}")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise DiffError(f"database units differ: {layout_a.dbu} and {layout_b.dbu} um")
    dbu = layout_a.dbu

    layers_a = used_layers(layout_a, top_a)
    layers_b = used_layers(layout_b, top_b)
    pairs = sorted(set(layers_a) | set(layers_b))
    unnamed = [f"{layer}/{datatype}" for layer, datatype in pairs if (layer, datatype) not in names]
    if unnamed:
        raise DiffError(f"no name in the kit's layer files for {' '.join(unnamed)}")

    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    for pair in pairs:
        name = names[pair]
        row = {"pair": pair, "name": name, "class": layer_class(name), "area": 0.0, "shapes": 0, "texts": 0}
        if pair not in layers_a or pair not in layers_b:
            row["status"] = "after only" if pair not in layers_a else "before only"
            top, index = (top_b, layers_b[pair]) if pair not in layers_a else (top_a, layers_a[pair])
            region = db.Region(top.begin_shapes_rec(index), store)
            row["area"] = region.area() * dbu * dbu
            row["shapes"] = region.count()
            row["texts"] = sum(flat_texts(top, index).values())
            rows.append(row)
            continue

        before = (top_a, layers_a[pair])
        after = (top_b, layers_b[pair])
        if arguments.mode == "deep":
            xor = xor_deep(store, before, after)
        else:
            xor = xor_tiled(arguments.threads, dbu, before, after)
        row["area"] = xor.area() * dbu * dbu
        row["shapes"] = xor.count()
        texts_a = flat_texts(top_a, layers_a[pair])
        texts_b = flat_texts(top_b, layers_b[pair])
        row["texts"] = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
        row["status"] = "differs" if row["shapes"] or row["texts"] else "same"
        rows.append(row)
    return top_a.name, rows


# ============================================================================
# Report
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="XOR two GDS files of one top cell, layer by layer.")
    parser.add_argument("before", help="GDS before the change")
    parser.add_argument("after", help="GDS after the change")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"),
                        help="platform folder with KLayout/*.lyp, *.lyt and lef/")
    parser.add_argument("--base-must-match", action="store_true",
                        help="fail when any front-end or contact layer differs")
    parser.add_argument("--mode", choices=("deep", "tiled"), default="deep",
                        help="hierarchical regions, or flat tiles on threads")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    start = time.time()
    try:
        top, rows = compare(arguments)
    except DiffError as error:
        print(f"gds_layer_diff: FAIL {error}")
        return 2

    print(f"gds_layer_diff: {top}, {arguments.before} against {arguments.after}, {arguments.mode} mode")
    print(f"gds_layer_diff: {'layer':<18} {'gds':>7}  {'class':<6} {'status':<11} "
          f"{'xor um2':>10} {'shapes':>7} {'texts':>7}")
    for row in rows:
        pair = f"{row['pair'][0]}/{row['pair'][1]}"
        print(f"gds_layer_diff: {row['name']:<18} {pair:>7}  {row['class']:<6} {row['status']:<11} "
              f"{row['area']:>10.3f} {row['shapes']:>7d} {row['texts']:>7d}")

    changed = [row for row in rows if row["status"] != "same"]
    listed = ", ".join(f"{row['name']} ({row['pair'][0]}/{row['pair'][1]})" for row in changed) or "none"
    print(f"gds_layer_diff: {len(changed)} of {len(rows)} layers changed: {listed}")
    print(f"gds_layer_diff: {time.time() - start:.1f} s on {arguments.threads} threads")

    if arguments.base_must_match:
        base = [f"{row['name']} ({row['pair'][0]}/{row['pair'][1]})" for row in changed if row["class"] == "base"]
        if base:
            print(f"gds_layer_diff: FAIL {len(base)} base layers differ: {', '.join(base)}")
            return 1
        print("gds_layer_diff: PASS every base layer matches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
