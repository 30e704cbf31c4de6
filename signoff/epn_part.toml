# ============================================================================
# epn_part.toml : sign-off configuration of the partition
# ============================================================================
include = "signoff/epn_part.limits.toml"
design  = "designs/epn_part.json"

[files]
synth = "build/syn/epn_part/synth.v"
def   = "build/part/final.def"
gds   = "build/part/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/epn_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/epn_part.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[sim]
models = ["tb/models/ICGx1_ASAP7_75t_R.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched in the layout flow"
