# ============================================================================
# epn_top_fast_id.toml : ID change in metal on the 833 ps top
# ============================================================================
include = "signoff/epn_top_fast.limits.toml"
design  = "build/fast/design_top.json"
patience = 3

# The change is a trial, judged by the frozen and equiv checks alone
# (--only). Its netlist is compared with a synthesis of the RTL that holds
# the new value.
[vars]
id_dir = "build/fast/id_metal"
start  = "build/fast/top/final.def"
synth  = "build/fast/id_metal/syn/epn_top/synth.v"

[files]
synth = "$synth"
def   = "$id_dir/final.def"
gds   = "$id_dir/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/fast.sdc", "constraints/epn_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fast.sdc", "constraints/epn_top.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name   = "epn_part"
lef    = "build/fast/part_views/epn_part.lef"
gds    = "build/fast/part/final.gds"
lib    = { slow = "build/fast/part_views/epn_part_SS.lib", typical = "build/fast/part_views/epn_part_TT.lib", fast = "build/fast/part_views/epn_part_FF.lib" }
report = "build/fast/signoff/epn_part/report.json"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched in the layout flow"

# ----------------------------------------------------------------------------
# Against the routed top
# ----------------------------------------------------------------------------
# Cells, fill, taps, ports, pins, outline and clock tree stay exactly as in
# the routed top. Only the ID bit nets that change move to the other tie
# cell of their pair and are routed again.
[frozen]
start  = "$start"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change of the ID register: each changed bit is driven by the other, already placed, tie cell of its pair"
