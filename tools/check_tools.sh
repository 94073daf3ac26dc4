#!/usr/bin/env bash
# ============================================================================
# check_tools.sh : stops when a tool of the build is missing
# ============================================================================
status=0
for tool in signoff gatesyn laypnr eqcheck poppy verilator klayout openroad; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
