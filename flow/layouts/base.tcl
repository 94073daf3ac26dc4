# ============================================================================
# base.tcl : layout settings of the base, 3:2 core
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Fixed at the first synthesis with scan flops for 53 % utilization.
set core_size {2199.84 1466.64}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Label store in two columns of three along the north edge
set store_plan columns
set pin_column_guards 0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set label_side east

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set clock_regions {range edge store_west store_east core pass bus reset spare}
set store_regions {store_west {0 1 2} store_east {3 4 5}}
set spine_regions {edge store_west store_east core pass bus}
set label_region  ""
set bank_lines    {}
set trunk_spacing 650.0
set eco_port_reference start
set gate_centre_registers 0

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
set spare_pin_clusters {range {24.0 -28.0}}
