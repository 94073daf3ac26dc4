# ============================================================================
# store1024_checks.mk : floorplan checks of the 1024-word store derivative
# ============================================================================

.PHONY: check-floorplan-store1024 floorplan-faults-store1024

# Floorplan of the placed design, without the clock trunk
check-floorplan-store1024: store1024-place
	python3 scripts/check_floorplan.py --layout store1024 --def $(STORE1024)/5_place.def \
	    --netlist $(STORE1024_NETLIST) --stage placed

# Each rule of the derivative's floorplan check on an edited copy of its final DEF
floorplan-faults-store1024: store1024
	python3 scripts/floorplan_faults.py --layout store1024 --def $(STORE1024_FINAL)/ccl.def \
	    --netlist $(STORE1024_NETLIST) --out build/checks/floorplan_faults_store1024 --check
