# Coppermine-EPN partition master, 1.2 GHz grade (four placed copies).
# The function is that of release 1.1; only the clock period and the SRAM
# power estimates differ from the 943 ps grade.
kind = "block"
kit = "asap7"
cells = 48000                      # twice the estimate of 24,000 cells

[limits]
ir_drop_pct = 1.0                  # partition share of the 3% budget; the top holds 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# SRAM estimates of the 943 ps grade (2.0 and 3.0 mW) scaled by 943/833
macro_mw = { fakeram_256x128 = 2.26, fakeram7_64x256 = 3.40 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Outline: at most 5% over the 943 ps grade's 214.152 x 125.280 um
# (26,829 um2), so that utilization stays at 53%: two height steps of
# 2.16 um, or a width of 224.856 um at the same height.
[[goal]]
figure = "die_area_um2"
max = 28170
