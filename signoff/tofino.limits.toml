kind = "block"
kit = "ihp-sg13g2"

# a ceiling at twice the planned 32,000 instances, since synthesis settings alone move the count by half
cells = 64000

[limits]
# 2% per rail at 1.25 times the workload's power is 1.6% at its own power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

# both test modes run the core clock pad at 50 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_out"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# sample port
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

# output port, 10 pF board load
[[timing.port]]
name = ["out_data*", "out_valid", "out_sop"]
modes = ["func"]
output_ns = [0.0, 8.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [2.0, 9.0]
against = "pin"

# scan ports
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
against = "pin"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 8.0]
load_ff = 10000
against = "pin"

# any other timed port keeps the tester's 8 ns and the board load
[[timing.port]]
name = ["*"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
load_ff = 10000
against = "pin"

# throughput
[[goal]]
figure = "bench_cycles_per_burst"
max = 1600

# outline at RTL freeze: the core side comes from 53% utilization of the cells and
# macros, and the die is pad limited at 27 slots of 80 um on the south side
# (27 x 80 + 2 x 180 corners + 2 x 140 bond pads and seal ring = 2,800 um)
[[goal]]
figure = "die_area_um2"
max = 7840000
