# ============================================================================
# handoff.mk : hand-off views of every level for the chip top
# ============================================================================

# The default goal stays the including file's own.
HANDOFF_GOAL := $(.DEFAULT_GOAL)
HANDOFF      := build/handoff
HANDOFF_WORK := $(HANDOFF)/work

.PHONY: handoff

# ----------------------------------------------------------------------------
# Levels and corners
# ----------------------------------------------------------------------------
HANDOFF_LEVELS  := ccl ccl_revb ccl_metal_eco ccl_revb_metal_eco \
                   ccl_125mhz ccl_revb_125mhz ccl_metal_eco_125mhz ccl_revb_metal_eco_125mhz \
                   ccl_square ccl_square_125mhz ccl_store1024 ccl_store1024_125mhz \
                   ccl_irq_eco ccl_revb_irq_eco ccl_irq_eco_125mhz ccl_revb_irq_eco_125mhz
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# The 125 MHz levels hand off the same layouts with the constraints and
# timing views of their grade.
layout_ccl                := $(BUILD)/final
layout_ccl_revb           := $(REVB)
layout_ccl_metal_eco      := build/metal_eco
layout_ccl_revb_metal_eco := build/revb_metal_eco
layout_ccl_square         := build/square/final
layout_ccl_store1024      := build/store1024/final
layout_ccl_irq_eco        := build/irq_eco
layout_ccl_revb_irq_eco   := build/revb_irq_eco
layout_ccl_125mhz                := $(layout_ccl)
layout_ccl_revb_125mhz           := $(layout_ccl_revb)
layout_ccl_metal_eco_125mhz      := $(layout_ccl_metal_eco)
layout_ccl_revb_metal_eco_125mhz := $(layout_ccl_revb_metal_eco)
layout_ccl_square_125mhz         := $(layout_ccl_square)
layout_ccl_store1024_125mhz      := $(layout_ccl_store1024)
layout_ccl_irq_eco_125mhz        := $(layout_ccl_irq_eco)
layout_ccl_revb_irq_eco_125mhz   := $(layout_ccl_revb_irq_eco)
func_sdc_ccl                := constraints/ccl_func.sdc
func_sdc_ccl_revb           := constraints/ccl_revb_func.sdc
func_sdc_ccl_metal_eco      := constraints/ccl_func.sdc
func_sdc_ccl_revb_metal_eco := constraints/ccl_revb_func.sdc
func_sdc_ccl_square         := constraints/ccl_revb_func.sdc
func_sdc_ccl_store1024      := constraints/ccl_store1024_func.sdc
func_sdc_ccl_125mhz                := constraints/ccl_func_125mhz.sdc
func_sdc_ccl_revb_125mhz           := constraints/ccl_revb_func_125mhz.sdc
func_sdc_ccl_metal_eco_125mhz      := constraints/ccl_func_125mhz.sdc
func_sdc_ccl_revb_metal_eco_125mhz := constraints/ccl_revb_func_125mhz.sdc
func_sdc_ccl_square_125mhz         := constraints/ccl_revb_func_125mhz.sdc
func_sdc_ccl_store1024_125mhz      := constraints/ccl_store1024_func_125mhz.sdc
$(foreach level,$(HANDOFF_LEVELS),$(eval shift_sdc_$(level) := constraints/ccl_shift.sdc))

# The interrupt ECO levels read irq's own constraints after those of their
# revision and grade, and their checks ask for irq on the south edge with
# an arc from hclk.
IRQ_LEVELS := ccl_irq_eco ccl_revb_irq_eco ccl_irq_eco_125mhz ccl_revb_irq_eco_125mhz
func_sdc_ccl_irq_eco               := constraints/ccl_func.sdc constraints/ccl_irq_func.sdc
func_sdc_ccl_revb_irq_eco          := constraints/ccl_revb_func.sdc constraints/ccl_irq_func.sdc
func_sdc_ccl_irq_eco_125mhz        := constraints/ccl_func_125mhz.sdc constraints/ccl_irq_func.sdc
func_sdc_ccl_revb_irq_eco_125mhz   := constraints/ccl_revb_func_125mhz.sdc constraints/ccl_irq_func.sdc
$(foreach level,$(IRQ_LEVELS),$(eval shift_sdc_$(level) := constraints/ccl_shift.sdc constraints/ccl_irq_shift.sdc))
$(foreach level,$(IRQ_LEVELS),$(eval view_checks_$(level) := --output-port irq:hclk:south))

# The derivative's layout settings name its macro set.
flow_layout_ccl_store1024        := store1024
flow_layout_ccl_store1024_125mhz := store1024
FUNC_SDC_COMMON := constraints/ccl_func_common.sdc

# Sign-off times the slow corner on 12 % more capacitance and the fast one
# on 12 % less than extracted, and the views follow it.
spef_scale_slow_1p08V_125C := 1.12
spef_scale_typ_1p20V_25C   := 1.0
spef_scale_fast_1p32V_m40C := 0.88

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------
# $(call handoff_level,LEVEL): the rules for build/handoff/LEVEL/
define handoff_level
$(1)_folder := $(HANDOFF)/$(1)
$(1)_work   := $(HANDOFF_WORK)/$(1)
$(1)_layout := $(layout_$(1))
$(1)_views  := $$(addprefix $$($(1)_folder)/$(1),.gds .v .lef _func.sdc _shift.sdc _pins.txt \
                   $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_CORNERS:%=_%.lib))

# Layout and netlist
$$($(1)_folder)/$(1).gds: $$($(1)_layout)/ccl.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_folder)/$(1).v: $$($(1)_layout)/ccl.gds
	@mkdir -p $$(@D)
	cp $$($(1)_layout)/ccl.v $$@

# Constraints, with the files that they source read in
$$($(1)_folder)/$(1)_func.sdc: $(func_sdc_$(1)) $(FUNC_SDC_COMMON) handoff/flatten_sdc.py
	@mkdir -p $$(@D)
	python3 handoff/flatten_sdc.py $(func_sdc_$(1)) $$@
$$($(1)_folder)/$(1)_shift.sdc: $(shift_sdc_$(1)) handoff/flatten_sdc.py
	@mkdir -p $$(@D)
	python3 handoff/flatten_sdc.py $(shift_sdc_$(1)) $$@
$$($(1)_work)/view.sdc: $(func_sdc_$(1)) $(FUNC_SDC_COMMON) handoff/flatten_sdc.py
	@mkdir -p $$(@D)
	python3 handoff/flatten_sdc.py $(func_sdc_$(1)) $$@ --drop set_driving_cell

# Pin order
$$($(1)_folder)/$(1)_pins.txt: $$($(1)_layout)/ccl.gds handoff/pin_order.py
	@mkdir -p $$(@D)
	python3 handoff/pin_order.py --def $$($(1)_layout)/ccl.def --level $(1) --out $$@

# Abstract and extraction, in one session on the routed database
$$($(1)_folder)/$(1).lef $$($(1)_work)/$(1).spef: private BUILD := $$($(1)_layout)
$$($(1)_folder)/$(1).lef $$($(1)_work)/$(1).spef &: $$($(1)_layout)/ccl.gds handoff/abstract.tcl flow/setup.tcl
	@mkdir -p $$($(1)_folder) $$($(1)_work)
	HANDOFF_LEF=$$($(1)_folder)/$(1).lef HANDOFF_SPEF=$$($(1)_work)/$(1).spef \
	    FLOW_LAYOUT=$(or $(flow_layout_$(1)),$(LAYOUT)) $$(call layout,handoff/abstract.tcl,$$($(1)_work)/abstract.log)

# Parasitics of each corner
$$($(1)_folder)/$(1)_%.spef: $$($(1)_work)/$(1).spef handoff/scale_spef.py
	python3 handoff/scale_spef.py $$(spef_scale_$$*) $$< $$@

# Timing view of each corner, in a session of its own
$$($(1)_folder)/$(1)_%.lib: $$($(1)_folder)/$(1)_%.spef $$($(1)_work)/view.sdc handoff/timing.tcl
	HANDOFF_DB=$$($(1)_layout)/ccl.odb HANDOFF_CORNER=$$* HANDOFF_SPEF=$$< \
	    HANDOFF_SDC=$$($(1)_work)/view.sdc HANDOFF_LIB=$$@ \
	    $$(call layout,handoff/timing.tcl,$$($(1)_work)/timing_$$*.log)

# Checks of the views against the DEF
$(HANDOFF)/$(1)_checks.txt: $$($(1)_views) handoff/check_views.py handoff/pin_order.py
	python3 handoff/check_views.py --level $(1) --folder $$($(1)_folder) \
	    --layout $$($(1)_layout) $(view_checks_$(1)) > $$@ || { cat $$@; exit 1; }
	@cat $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

handoff: $(HANDOFF_LEVELS:%=$(HANDOFF)/%_checks.txt)

.DEFAULT_GOAL := $(HANDOFF_GOAL)
