# ============================================================================
# ccl_revb.limits.toml : sign-off limits of revision B
# ============================================================================
# Mackinac-CCL revision B, from the specification. Every limit of revision A
# holds, with the tighter stream budgets and the ECO's disturbance bound.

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
input_ns = [0.0, 5.0]              # revision B
output_ns = [0.0, 5.0]

[[timing.port]]
name = "lbl_*"
modes = ["func"]
input_ns = [0.0, 5.5]              # revision B
output_ns = [0.0, 5.5]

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
figure = "bench_frame_cycles"      # workload, first pixel in to last label out
max = 52000

[[goal]]
figure = "bench_max_drain_cycles"  # last pixel in to last label out, 1 ms at 100 MHz
max = 100000

# ECO disturbance of the routed revision A database
[[goal]]
figure = "eco_cells_touched"       # cells added, resized and moved, counted together
value = "cells_added + cells_resized + cells_moved"
max = 400
