# ============================================================================
# epn_top_fast.toml : sign-off of the top level, 833 ps grade
# ============================================================================
include = "signoff/epn_top_fast.limits.toml"
design  = "build/fast/design_top.json"
patience = 3

[files]
synth = "build/fast/syn/epn_top/synth.v"
def   = "build/fast/top/final.def"
gds   = "build/fast/top/final.gds"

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

# hresetn belongs to the AHB-Lite port, whose budget of 1.0 ns it takes: the
# response registers use it as a synchronous reset (Coppermine-EPN
# Specification, section 10).
[[timing.port]]
name      = "hresetn"
modes     = ["func"]
input_ns  = [0.0, 1.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Scan ports carry no functional data, so in func mode they get a small
# external delay only to keep every path constrained.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.0833]
output_ns = [0.0, 0.0833]

# The static drop is fed over the top's supply pins, which are the M9 straps
# of each bump landing: a 16 um square at every bump site, 40 um apart for
# each rail (Coppermine-EPN Specification, section 8.5).

[sim]
models = ["tb/models/ICGx1_ASAP7_75t_R.v", "tb/models/ICGx3_ASAP7_75t_SL.v", "tb/fast/models/*.v"]

# AHB-Lite signals that the slave does not need: it serves single transfers
# of any burst type, ignores the protection attributes and treats SEQ as
# NONSEQ (Coppermine-EPN Interface Specification, section 3.1).
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave ignores HBURST and HPROT and decodes HTRANS[1] alone"

# Clock-domain crossings of the AHB slave and the reset scheme
# (Coppermine-EPN Specification, section 10, and Coppermine-EPN Interface
# Specification, section 3.1).
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.cross_req", "u_bridge.cross_ack"]
reason = "four-phase request and acknowledge of the AHB crossing, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_reset.u_fabric_sync.stage1", "u_reset.u_fabric_sync.stage2", "u_reset.u_main_fabric_sync.stage1", "u_reset.u_main_fabric_sync.stage2"]
reason = "hresetn into the hclk domain's synchronizer and the clk domain's copy"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_fabric_main_sync.stage1", "u_reset.u_fabric_main_sync.stage2", "u_reset.u_main_sync.stage1", "u_reset.u_main_sync.stage2"]
reason = "rst_n into the clk domain's synchronizer and the hclk domain's copy"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.cross_write", "u_ahb.cross_wdata", "u_ahb.cross_addr"]
to     = ["u_bridge.cmd_write", "u_bridge.cmd_wdata", "u_bridge.cmd_addr"]
reason = "held by the hclk half from before cross_req rises until the acknowledge returns, and taken by the clk half only on its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.cross_error", "u_bridge.cross_rdata"]
to     = ["u_ahb.ahb_hrdata", "u_ahb.ahb_hreadyout", "u_ahb.ahb_hresp", "u_ahb.state"]
reason = "held by the clk half from before cross_ack rises, and taken by the hclk half only on its synchronized acknowledge"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_ahb.ahb_hrdata", "u_ahb.ahb_hreadyout", "u_ahb.ahb_hresp", "u_ahb.state"]
reason = "the AHB response logic takes hresetn from the pin as a synchronous reset, so that the first transfer after reset is served; the SoC releases hresetn synchronously to hclk (Coppermine-EPN Integration Notes, section 3), and the constraints time it to these registers as an hclk input for setup and hold"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched in the layout flow"
