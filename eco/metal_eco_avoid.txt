# ============================================================================
# metal_eco_avoid.txt : spare gates that the metal ECO leaves out
# ============================================================================
# Release 1.2 base: the inverter's input tie shares its Metal1 wire with
# spare_25_nor2_1/B, and the router left a Metal1 short between the rejoined
# tie and the new net at the inverter's A pin.
spare_25_inv_0
