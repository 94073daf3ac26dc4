# ============================================================================
# ccl_store1024_125mhz.toml : 1024-word label store derivative, 125 MHz
# ============================================================================
# The same layout as ccl_store1024.toml, judged at 125 MHz.
include = ["signoff/ccl_store1024_125mhz.limits.toml", "signoff/ccl_store1024.power.toml", "signoff/ccl.coverage.toml"]
design  = "build/store1024/design.json"
patience = 4

# Where the derivative's flow leaves its results; -D layout=FOLDER judges a saved copy
[vars]
layout = "build/store1024"

# The release 1.1 RTL with the label store on three 1024-word banks, from
# the patches in eco/allones and eco/store1024

[files]
synth = "$layout/synth/ccl.v"
def   = "$layout/final/ccl.def"
gds   = "$layout/final/ccl.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ccl_store1024_func_125mhz.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ccl_shift.sdc"]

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
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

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
