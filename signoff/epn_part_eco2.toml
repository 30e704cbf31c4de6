# ============================================================================
# epn_part_eco2.toml : sign-off of the partition after the metal-only ECO
# ============================================================================
include = "signoff/epn_part.limits.toml"
design  = "build/eco2/design_part.json"

# The metal-only database against the netlist synthesized from the RTL
# with both patch sets.
[files]
synth = "build/eco2/syn/epn_part/synth.v"
def   = "build/eco2/part/final.def"
gds   = "build/eco2/part/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/epn_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/epn_part.sdc"]

# Port budgets as for the frozen partition (Coppermine-EPN Interface
# Specification, section 6).
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.5658]
output_ns = [0.0, 0.5658]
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
models = ["tb/models/ICGx1_ASAP7_75t_R.v"]

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode has no user inside the partition, which has no reset synchronizer"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched in the layout flow"

# ----------------------------------------------------------------------------
# Against release 1.0
# ----------------------------------------------------------------------------
# Base layers, ports, pins, outline and the clock tree stay exactly as in
# the partition of release 1.0. Only metal and via layers change: spare
# cells are wired in and the nets around them rerouted.
[frozen]
start  = "build/eco/part/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change: spare cells that were placed in release 1.0 are wired into the mean rounding cone"

# ----------------------------------------------------------------------------
# ECO size
# ----------------------------------------------------------------------------
# No cell is added, removed, resized or moved.
[[goal]]
figure = "eco_metal_cells_changed"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 0
