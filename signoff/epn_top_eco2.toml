# ============================================================================
# epn_top_eco2.toml : sign-off of the top after the metal-only ECO
# ============================================================================
include = "signoff/epn_top.limits.toml"
design  = "build/eco2/design_top.json"
patience = 3

# The spine's RTL is unchanged by either ECO, so its synthesized netlist
# stays.
[files]
synth = "build/syn/epn_top/synth.v"
def   = "build/eco2/top/final.def"
gds   = "build/eco2/top/final.gds"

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

# The partition after the metal-only ECO, with views written from its own
# database and its own sign-off.
[[macro]]
name   = "epn_part"
lef    = "build/eco2/part_views/epn_part.lef"
gds    = "build/eco2/part/final.gds"
lib    = { slow = "build/eco2/part_views/epn_part_SS.lib", typical = "build/eco2/part_views/epn_part_TT.lib", fast = "build/eco2/part_views/epn_part_FF.lib" }
report = "build/eco2/signoff_part/report.json"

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
input_ns  = [0.0, 0.0943]
output_ns = [0.0, 0.0943]

# The static drop is fed over the top's supply pins, which are the M9 straps
# of each bump landing: a 16 um square at every bump site, 40 um apart for
# each rail (Coppermine-EPN Specification, section 8.5).

[sim]
models = ["tb/models/ICGx1_ASAP7_75t_R.v", "tb/models/ICGx3_ASAP7_75t_SL.v"]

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

# ----------------------------------------------------------------------------
# Against release 1.0
# ----------------------------------------------------------------------------
# The new partition views left the top's timing where it was, so the
# reassembly changed no cell and no wire, and its DEF equals that of release
# 1.0 byte for byte. As for release 1.0, the command refuses a start DEF
# that is the final layout itself, so the start is the netlist that the
# reassembly of release 1.0 wrote with that DEF, and the kinds that a
# netlist can show are kept. Pins, pin order, outline, placement and wiring
# rest on the equal DEF, which the project checks itself.
[frozen]
start  = "build/eco/top/final.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]
reason = "the top is reassembled on the metal-only partition's views without a change of its own"

# ----------------------------------------------------------------------------
# ECO size
# ----------------------------------------------------------------------------
# No cell of the top is added, removed or resized.
[[goal]]
figure = "eco_top_cells_changed"
value  = "cells_added + cells_removed + cells_resized"
max    = 0
