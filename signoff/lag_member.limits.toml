# Temagami-LAG member partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 28400                  # twice the corrected estimate of 14,200 (first synthesis)

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per rail

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"                     # scan shift on both clock ports
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_256x32 = 1.5 }

[[goal]]
figure = "die_area_um2"        # outline fixed at RTL freeze, reopened once for 62%: 123.12 x 129.60 um
min = 15950
max = 15962
