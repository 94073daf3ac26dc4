# ============================================================================
# metal_eco_avoid.txt : spare gates that the metal ECO leaves out
# ============================================================================
# Each line names a gate, or a glob pattern of gates, with the reason.
#
# A cluster's first inverter sits beside nor2_1, whose B pin shares the
# tie-low net lo_1 and its Metal1 wire with the inverter's A pin. When the
# inverter leaves the tie, the router joins nor2_1/B to the tie again, and
# on the release 1.2 base (spare_25_inv_0) and on the first release 1.3
# trial base (spare_26_inv_0, run 014) it left a Metal1 short between the
# rejoined tie and the new net at the inverter's A pin. Every cluster has a
# second inverter, inv_1, which the ECO takes instead.
spare_*_inv_0


