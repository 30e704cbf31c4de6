# Coppermine-EPN partition master (four placed copies)
kind = "block"
kit = "asap7"
cells = 48000                      # twice the estimate of 24,000 cells

[limits]
ir_drop_pct = 1.0                  # partition share of the 3% budget; the top holds 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram7_64x256 = 3.0 }   # SRAM estimates

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: 214.152 x 125.280 um, which holds the cells at 53%
# utilization (cells over the core less SRAMs and keep-outs).
[[goal]]
figure = "die_area_um2"
max = 26830
