# ============================================================================
# ccl_irq.limits.toml : frame interrupt output budget
# ============================================================================
# Included after a revision's limits by every interrupt ECO level. irq is an
# hclk output and takes the bus budget in the functional mode at both
# grades. In shift the revision's "*" row already binds it.

kind = "block"
kit = "ihp-sg13g2"

# Port budgets by interface and mode
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 9.0]
