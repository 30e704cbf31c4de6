# ============================================================================
# def_to_gds.py : routed DEF merged with the kit's cell GDS
# ============================================================================
# Run as: klayout -zz -r scripts/def_to_gds.py -rd def=DEF -rd out=GDS
#         -rd platform=PLATFORM_DIR [-rd block_lef=LEF -rd block_gds=GDS]

import glob
import os
import sys

import pya

platform = os.path.abspath(platform)
lef_dir = os.path.join(platform, "lef")

# ----------------------------------------------------------------------------
# DEF with the kit's LEF views
# ----------------------------------------------------------------------------
# The LEF paths are given whole, because the .lyt counts its own from the
# DEF's folder and a missing LEF only warns.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
] + [os.path.join(lef_dir, f"{sram}.lef") for sram in ("fakeram_256x128", "fakeram7_64x256")]
block_lef = globals().get("block_lef")
block_gds = globals().get("block_gds")
if (block_lef is None) != (block_gds is None):
    sys.exit("gds: block_lef and block_gds go together")
if block_lef:
    config.lef_files = config.lef_files + [os.path.abspath(block_lef)]
for path in config.lef_files:
    if not os.path.exists(path):
        sys.exit(f"gds: no LEF {path}")

layout = pya.Layout()
layout.read(os.path.abspath(globals()["def"]), options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Each cell that the kit draws takes its GDS in place of the LEF abstract.
# The SRAMs have none, so they keep their LEF pins as black boxes.
kit = pya.Layout()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    kit.read(path)

replaced = 0
abstract = set()
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or "_via" in cell.name.lower():
        continue
    if kit.has_cell(cell.name):
        cell.clear()
        cell.copy_tree(kit.cell(cell.name))
        replaced += 1
    elif cell.child_cells() == 0 and layout.cell(cell.cell_index()).parent_cells() > 0:
        abstract.add(cell.name)

# ----------------------------------------------------------------------------
# Hardened block
# ----------------------------------------------------------------------------
# The block's own GDS replaces its abstract. Cells of the same name in both
# files come from the same kit, so the block's copy overwrites the top's.
if block_gds:
    if not os.path.exists(block_gds):
        sys.exit(f"gds: no block GDS {block_gds}")
    block = pya.Layout()
    block.read(os.path.abspath(block_gds))
    name = block.top_cell().name
    if not layout.has_cell(name):
        sys.exit(f"gds: the DEF holds no instance of {name}")
    layout.cell(name).clear()
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(os.path.abspath(block_gds), merge)
    abstract.discard(name)
    if layout.cell(name).bbox().empty():
        sys.exit(f"gds: {name} is empty after the merge")
    print(f"gds: {name} merged from {block_gds}")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
# No time stamps, so that the same DEF always gives the same GDS, and a GDS
# made again still matches the runs that judged it.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.path.abspath(out), save)
print(f"gds: {top.name} written to {out}, {replaced} cells from the kit's GDS")
print(f"gds: cells left as LEF abstracts: {' '.join(sorted(abstract)) or 'none'}")
