# ============================================================================
# ccl.coverage.toml : branches that the clock gates leave unreachable
# ============================================================================
# A gated register keeps its load condition, but its gate opens only under
# that condition (or in reset), so the arm that holds the register never runs.
# An exclusion matches the text of an if's line, and both arms of that if:
# the hold arm that the gate makes unreachable and the load arm beside it.
# Where the same text stood on another line as well, whose arms are reached,
# the gated register's if carries a block name (load_holding, load_data) so
# that its exclusion matches that one line alone: 18 points in all, two for
# each gate.

# Bus side
[[coverage.exclude]]
module = "ccl_config_cdc"
text   = ["end else if (apply) begin"]
reason = "u_applied_gate opens only on apply or in reset, so the applied set never holds on a clock edge"

[[coverage.exclude]]
module = "ccl_config_cdc"
text   = ["if (start) begin : load_holding"]
reason = "u_holding_gate opens only on start, so the holding register never holds on a clock edge"

[[coverage.exclude]]
module = "ccl_config_cdc"
text   = ["end else if (copy) begin"]
reason = "u_cfg_gate opens only on copy, so the core copy never holds on a clock edge"

[[coverage.exclude]]
module = "ccl_status_cdc"
text   = ["if (status_valid) begin"]
reason = "u_waiting_gate opens only on status_valid, so the waiting status never holds on a clock edge"

[[coverage.exclude]]
module = "ccl_status_cdc"
text   = ["if (start) begin : load_holding"]
reason = "u_holding_gate opens only on start, so the holding register never holds on a clock edge"

[[coverage.exclude]]
module = "ccl_status_cdc"
text   = ["end else if (copy) begin"]
reason = "u_snapshot_gate opens only on copy or in reset, so the snapshot never holds on a clock edge"

# Label store
[[coverage.exclude]]
module = "ccl_label_store"
text   = ["end else if (fetch) begin"]
reason = "u_address_gate opens only for a word write or a fetch, so bank, address and last never hold on a clock edge"

[[coverage.exclude]]
module = "ccl_label_store"
text   = ["if (store_valid && word_full) begin : load_data"]
reason = "u_data_gate opens only for a word write, so the write data never hold on a clock edge"

[[coverage.exclude]]
module = "ccl_label_store"
text   = ["if (capture_pending && capture_bank == 3'(b)) begin"]
reason = "each bank's u_capture_gate opens only when that bank's read is captured, so its capture register never holds on a clock edge"
