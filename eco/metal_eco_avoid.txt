# ============================================================================
# metal_eco_avoid.txt : spare gates that the metal ECO leaves out
# ============================================================================
# Each line names a gate, or a glob pattern of gates, with the reason. The
# list is empty. The faults that once put every cluster's first inverter
# here came from tie wire held beside a pin that had left the tie, and the
# ECO now lets the router move the wire of such a tie net.
