# ============================================================================
# ccl_revb_irq_eco_125mhz.toml : sign-off of the revision B interrupt ECO, 125 MHz grade
# ============================================================================
# The same layout as ccl_revb_irq_eco.toml, judged at 125 MHz.
include = ["signoff/ccl_revb_125mhz.limits.toml", "signoff/ccl_irq.limits.toml", "signoff/ccl.power.toml",
           "signoff/ccl.coverage.toml"]
design  = "build/irq/design.json"
patience = 4

# Where the start layout and the ECO's results lie
[vars]
base = "build/revb_metal_eco"
eco  = "build/revb_irq_eco"

# The release 1.7 RTL is the release 1.1 RTL with the interrupt patch.
[files]
synth = "build/irq/synth/ccl.v"
def   = "$eco/ccl.def"
gds   = "$eco/ccl.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ccl_revb_func_125mhz.sdc", "constraints/ccl_irq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ccl_shift.sdc", "constraints/ccl_irq_shift.sdc"]

# All-layer functional ECO on the revision B metal ECO layout
# Ports, pins, their order, the outline and the clock tree stay as they
# were. irq is the one new port and pin, and the new flops' clock pins are
# the only sinks that the hclk tree gains.
[frozen]
start  = "$base/ccl.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["irq",
          "u_bus.u_ahb_regs.frame_done$_DFF_PN0_", "u_bus.u_ahb_regs.irq_enable[0]$_DFFE_PN0P_",
          "u_bus.u_ahb_regs.irq_enable[1]$_DFFE_PN0P_", "u_bus.u_ahb_regs.irq$_DFF_PN0_"]
reason = "release 1.7 adds the irq port and four hclk flops, which join leaves of the ungated hclk root"

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_resized"
max = 200

[[goal]]
figure = "cells_moved"
max = 200

[[goal]]
figure = "cells_removed"             # only the replaced cones' cells, never spares or diodes
max = 200

# Power at the workload (typical corner, functional mode), with the
# workload's clock at this grade's period
[power]
workload = "test=workload +period_ns=8.0"

[[goal]]
figure = "power_mw"
max = 16.0

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in scan shift test_mode holds the synchronized reset inactive, and rst_n still reaches only the synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bus.u_config_cdc.request", "u_bus.u_config_cdc.acknowledge", "u_bus.u_config_cdc.cfg_valid",
          "u_bus.u_status_cdc.request", "u_bus.u_status_cdc.acknowledge", "u_bus.u_status_cdc.busy_core"]
reason = "requests and acknowledges of the two four-phase handshakes, and the CONFIGURED and BUSY levels"

[[crossing]]
scheme = "qualified"
from   = ["u_bus.u_config_cdc.holding", "u_bus.u_status_cdc.holding"]
reason = "holding registers, sampled only while the synchronized request of the same transfer is high"

# Structure
[[allow]]
what   = "unread_input"
names  = ["rng_data[31]", "rng_data[30]", "rng_data[29]", "rng_data[28]", "rng_data[27]", "rng_data[26]", "rng_data[25]",
          "rng_data[24]", "rng_data[23]", "rng_data[22]", "rng_data[21]", "rng_data[20]", "rng_data[19]", "htrans[0]"]
reason = "reserved bits of the range word, and the NONSEQ/SEQ bit, which a zero-wait slave does not need"

