# ============================================================================
# fast.sdc : clock period and port delays of the 833 ps grade
# ============================================================================
# Read before epn_part.sdc or epn_top.sdc, which take these values in place
# of the 943 ps grade's. The clk port delays keep their share of the period
# (45%, 40% and 35%).

set ::grade_clk_period 833
set ::grade_port_delay {hyp 374 lat 332 rans 291}
