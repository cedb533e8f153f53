kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 cells as placed

[timing]
max_delay_ns = 1.0                 # crossings between clk_core and clk_ring, and the reset pins

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# WEST EDGE, DETECTOR INPUT
[[timing.port]]
name = "det_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]

# EAST EDGE, OUTPUT TO THE LDPC FRONT END
[[timing.port]]
name = "out_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.5]

# SOUTH EDGE, REGISTER RING
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# SOUTH EDGE, SCAN
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[power]
macro_mw.fakeregfile_64x64 = 2.0

[limits]
ir_drop_pct = 1                    # the block's share of the 2% per rail; the SoC grid takes the rest
clock_slew_ps = 50                 # specification, Clock tree: every register clock pin at TT after extraction

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_bits_per_cycle"
min = 4.0

[[goal]]
figure = "throughput_gbps"
value = "bench_bits_per_cycle / period_ns"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 88

# OUTLINE
# Fixed at RTL freeze: 48% starting utilization at 2:1 gives a die of 182.142 x 93.420 um.
[[goal]]
figure = "die_area_um2"
max = 17016

# HOLD MARGIN
# Specification, Timing budgets: the block keeps 5 ps of hold slack in hand for the SoC's flat timing.
[[goal]]
figure = "hold_slack_ns"
min = 0.005
