# Coppermine-EPN top: spine and four partition instances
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
period_ns = 0.943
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
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lat_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rans_*"
modes = ["func"]
input_ns = [0.0, 0.329]
output_ns = [0.0, 0.329]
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

# Throughput at LANES = 8, the lane count nearest the cell estimate: 400 and
# 256 cycles at 16 lanes, scaled inversely with the lane count.
[[goal]]
figure = "bench_nonanchor_cycles"  # steady-state cycles per non-anchor position
max = 800

[[goal]]
figure = "bench_anchor_cycles"     # steady-state cycles per anchor position
max = 512

[[goal]]
figure = "bench_slot_latency_cycles"   # rANS slot to result, pin to pin
max = 7

# Outline at RTL freeze: a 3:2 die around four 214.152 x 125.280 um partitions
# (53% utilization) and the 45.36 um spine band, 468.18 x 312.12 um at most.
[[goal]]
figure = "die_area_um2"
max = 146200
