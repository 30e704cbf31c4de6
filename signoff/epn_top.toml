# ============================================================================
# epn_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/epn_top.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/syn/epn_top/synth.v"
def   = "build/top/final.def"
gds   = "build/top/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/epn_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/epn_top.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name   = "epn_part"
lef    = "build/top_views/epn_part.lef"
gds    = "build/part/final.gds"
lib    = { slow = "build/top_views/epn_part_SS.lib", typical = "build/top_views/epn_part_TT.lib", fast = "build/top_views/epn_part_FF.lib" }
report = "build/signoff/epn_part/report.json"

# Scan ports carry no functional data, so in func mode they get a small
# external delay only to keep every path constrained.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.0943]
output_ns = [0.0, 0.0943]

[sim]
models = ["tb/models/ICGx1_ASAP7_75t_R.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched in the layout flow"
