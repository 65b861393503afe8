# Temagami-LAG four-member derivative top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 56000                  # twice the planned 28,000 for the spine at four members

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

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

[[timing.port]]
name = "in0_*"                 # ingress from the adjacent switch core
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "in1_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "mac_*"                 # member MACs at the die edge
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ring_in_*"             # configuration ring, against ring_clk
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_tx_bits_per_cycle"          # four members x 128 bits; 511 bits at 900 ps is 568 Gb/s
min = 511

[[goal]]
figure = "bench_max_respray_latency_cycles"
max = 10

[[goal]]
figure = "bench_max_respray_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_max_credit_latency_cycles"
max = 7

[[goal]]
figure = "die_area_um2"        # outline fixed at the first placed trial that met timing: 354.24 x 276.48 um
min = 97934
max = 97946
