# ============================================================================
# square.tcl : layout settings of the square derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Square, sized at the scan swap for this utilization
set core_utilization 0.60

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Label store in one column of three pairs on the west edge, each pair's
# channel opening east. The label line stands on the east edge above the
# table, facing it across the labeler.
set store_plan    west_column
set labeler_depth 200.0

# Metal2 blocked in the gap that the SRAM abstracts leave in each pin column
set pin_column_guards 1

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set label_side north

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The label port registers form a region of their own under their pins, at
# the far end of the core from clk.
set clock_regions {range edge store core pass label bus reset spare}
set store_regions {store {0 1 2 3 4 5}}
set spine_regions {edge store core pass label bus}
set label_region  label

# The banks' gate drives a line to each pair of the column: one line for
# all six left the bottom pair's clock buffer at 0.246 ns of slew at slow.
set bank_lines    {north {0 1} middle {2 3} south {4 5}}

# The spine from the clk pin to the hub runs 1,973 um, just over three
# repeaters at the base's 650 um. Its buffers switch in about 0.1 ns at
# slow over that length, well inside the tree's 0.25 ns, so the spacing
# is widened to drop a fourth repeater (0.15 ns of insertion).
set trunk_spacing 700.0

# Port delays in the ECO stage count from the tree as it stands, since the
# label port registers under their pins left output hold 0.027 ns short
# of the ECO's own figure with the stage start's reference.
set eco_port_reference current

# Clock gates of 100 registers or more stand at their registers' centroid.
set gate_centre_registers 100

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
set spare_pin_clusters {range {24.0} label {-12.0}}
