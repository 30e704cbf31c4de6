# ============================================================================
# epn_part_fast.toml : sign-off of the partition, 833 ps grade
# ============================================================================
include = "signoff/epn_part_fast.limits.toml"
design  = "build/fast/design_part.json"

[files]
synth = "build/fast/syn/epn_part/synth.v"
def   = "build/fast/part/final.def"
gds   = "build/fast/part/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/fast.sdc", "constraints/epn_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fast.sdc", "constraints/epn_part.sdc"]

# Port budgets: 60% of each period outside the partition and 40% inside, one
# set for all four placed orientations (Coppermine-EPN Interface
# Specification, section 6).
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.4998]
output_ns = [0.0, 0.4998]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[sim]
models = ["tb/models/ICGx1_ASAP7_75t_R.v", "tb/fast/models/*.v"]

# The partition keeps test_mode in its interface (Coppermine-EPN Interface
# Specification, section 6), but has no reset synchronizer for it to bypass.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode has no user inside the partition, which has no reset synchronizer"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched in the layout flow"
