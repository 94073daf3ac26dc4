# ============================================================================
# ccl_store1024.limits.toml : sign-off limits of the 1024-word store derivative
# ============================================================================
# Mackinac-CCL with its label store on three 1024-word macros, from the
# specification. Every limit of revision A holds, and the outline is the
# derivative's own.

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
period_ns = 10.0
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
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "lbl_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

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
