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
lef    = "build/part_views/epn_part.lef"
gds    = "build/part/final.gds"
lib    = { slow = "build/part_views/epn_part_SS.lib", typical = "build/part_views/epn_part_TT.lib", fast = "build/part_views/epn_part_FF.lib" }
report = "build/signoff/epn_part/report.json"

# Scan ports carry no functional data, so in func mode they get a small
# external delay only to keep every path constrained.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.0943]
output_ns = [0.0, 0.0943]

[sim]
models = ["tb/models/ICGx1_ASAP7_75t_R.v", "tb/models/ICGx3_ASAP7_75t_SL.v"]

# AHB-Lite signals that the slave does not need: it serves single transfers
# of any burst type, ignores the protection attributes and treats SEQ as
# NONSEQ (Coppermine-EPN Interface Specification, section 3.1).
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave ignores HBURST and HPROT and decodes HTRANS[1] alone"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched in the layout flow"
