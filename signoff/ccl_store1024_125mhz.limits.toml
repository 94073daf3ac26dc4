# ============================================================================
# ccl_store1024_125mhz.limits.toml : 1024-word store derivative, 125 MHz
# ============================================================================
# The 1024-word store derivative in the chip grade that runs its core clock
# at 125 MHz. The same final layout is signed off at 100 MHz under
# ccl_store1024.limits.toml. Every limit of that file holds here but the
# core period and the core streams' budgets, which the top sets as a share
# of the cycle (40 % each way).

kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # ceiling: twice the planned 30,000 placed cells

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip top

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0                    # 125 MHz grade
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Port budgets by interface and mode
[[timing.port]]
name = "rng_*"
modes = ["func"]
input_ns = [0.0, 3.2]              # 40 % of 8.0 ns
output_ns = [0.0, 3.2]

[[timing.port]]
name = "lbl_*"
modes = ["func"]
input_ns = [0.0, 3.2]              # 40 % of 8.0 ns
output_ns = [0.0, 3.2]

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Frame time
[[goal]]
figure = "bench_frame_cycles"      # workload, first pixel in to last label out, 12 multipliers
max = 36000

[[goal]]
figure = "bench_max_drain_cycles"  # last pixel in to last label out, 1 ms at 100 MHz
max = 100000

# Outline of the derivative: a 3:2 core of 2109.12 x 1406.16 um, sized for
# 53 % utilization with every flop as its scan twin, and a 30.24 um ring
# margin, so a 2169.60 x 1466.64 um die
[[goal]]
figure = "die_area_um2"
max = 3183000
