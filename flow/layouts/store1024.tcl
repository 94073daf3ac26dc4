# ============================================================================
# store1024.tcl : layout settings of the 1024-word label store derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# 3:2 wide, sized at the scan swap for this utilization
set core_utilization 0.53
set core_aspect      1.5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros       {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
                  RM_IHPSG13_2P_1024x32_c2_bm_bist}
set store_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set store_banks  3

# Two banks as a pair in the north-west corner around one channel, the
# third on the north edge east of them
set store_plan north_pair

# Metal2 blocked in the gap that the SRAM abstracts leave in each pin column
set pin_column_guards 1

# No cells between the line buffers, out of the spare clusters' reach
set line_gap_blocked 1

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set label_side        east
set range_below_store 1

# Registers held by their pins: the label port registers beside the label
# pins, and the bus interface's hclk side (the AHB-Lite registers, the
# configuration's holding register and the status snapshot) above the bus
# pins. The handshakes' clk side stays with the logic that it feeds.
set anchor_label_registers 1
set bus_anchor_patterns    {u_bus.u_ahb_regs.* u_bus.u_config_cdc.holding* u_bus.u_status_cdc.snapshot*}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The label port registers beside their pins in the north-east corner form
# a region of their own: in the pass region they drew its root 1.3 mm from
# the spine, and pass two's registers arrived 0.4 ns after the base's.
set clock_regions {range edge store_west store_east core pass label bus reset spare}
set store_regions {store_west {0 1} store_east {2}}
set spine_regions {edge store_west store_east core pass label bus}
set label_region  label
set bank_lines    {}
set trunk_outside_channel 1

# The hub stands at the register-weighted centre of the spine's region
# roots. At their plain centre, drawn north-east by the small store, pass
# and label regions, the spine ran 2,170 um with four repeaters and the
# registers' mean arrival at slow was 0.28 ns over the base's (trial 9).
set hub_by_registers 1
set trunk_spacing 1000.0

# Port delays in the ECO stage count from the tree as it stands, since the
# registers by their pins left the final hold 0.017 ns short of the ECO's
# own figure with the stage start's reference (trial 7).
set eco_port_reference current

# Clock gates of 100 registers or more stand at their registers' centroid.
set gate_centre_registers 100

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
set spare_pin_clusters {range {24.0 -28.0} label {-40.0}}
