# Coppermine-EPN top, 1.2 GHz grade: spine and four partition instances.
# The function is that of release 1.1. The main clock is 833 ps, and the
# input and output delays of the clk ports keep the share of the period
# that they have in the 943 ps grade (45%, 40% and 35%).
kind = "block"
kit = "asap7"
cells = 30000                      # twice the spine estimate of 15,000 cells

[limits]
ir_drop_pct = 2.0                  # top share of the 3% budget; each partition holds 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "hyp_*"
modes = ["func"]
input_ns = [0.0, 0.374]            # 423 ps x 833/943
output_ns = [0.0, 0.374]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lat_*"
modes = ["func"]
input_ns = [0.0, 0.332]            # 376 ps x 833/943
output_ns = [0.0, 0.332]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rans_*"
modes = ["func"]
input_ns = [0.0, 0.291]            # 329 ps x 833/943
output_ns = [0.0, 0.291]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Cycle counts and latency as in the 943 ps grade, at LANES = 8.
[[goal]]
figure = "bench_nonanchor_cycles"  # steady-state cycles per non-anchor position
max = 800

[[goal]]
figure = "bench_anchor_cycles"     # steady-state cycles per anchor position
max = 512

[[goal]]
figure = "bench_slot_latency_cycles"   # rANS slot to result, pin to pin
max = 7

# Outline: 3:2, at most two partition height steps (2 x 2.16 um) over the
# 943 ps grade's 468.18 x 312.12 um (146,128 um2): 481.14 x 320.76 um.
[[goal]]
figure = "die_area_um2"
max = 154400
