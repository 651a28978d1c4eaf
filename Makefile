#------------------------------------------------------------------------------
# Makefile : nwl block from RTL through placement
#------------------------------------------------------------------------------

SHELL       := /bin/bash
BUILD       := build
SYNTH_DIR   := $(BUILD)/synth
PLACE_DIR   := $(BUILD)/place
STAMP_DIR   := $(BUILD)/flow/stamps
SIGNOFF     := signoff

include tools/tools.mk

RTL_FILES ?= $(sort $(filter %_pkg.sv,$(wildcard rtl/*.sv))) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

.PHONY: all synth floorplan macros pins taps pdn scan_swap global_place scan_stitch spares place picture \
        check-floorplan check-floorplan-bad ci-flow early bench signoff clean FORCE
all: place picture check-floorplan

#------------------------------------------------------------------------------
# Content sums
#------------------------------------------------------------------------------
# A stage reruns when the content of its own inputs, or the sum of the stage
# before it, changes. Dates play no part, so a fresh checkout rebuilds nothing
# that is already built from the same files.
sum = $(firstword $(shell (echo "$(1)"; cat $(2) /dev/null) | sha256sum))

COMMON      := flow/settings.tcl flow/common.tcl constraints/nwl_func.sdc
SUM_synth        := $(call sum,$(TOOL_VERSIONS) $(RTL_FILES),$(RTL_FILES) tools/synth.tcl tools/tools.mk tools/run_stage.tcl $(COMMON))
SUM_floorplan    := $(call sum,$(SUM_synth),flow/floorplan.tcl)
SUM_macros       := $(call sum,$(SUM_floorplan),flow/macros.tcl)
SUM_pins         := $(call sum,$(SUM_macros),flow/pins.tcl)
SUM_taps         := $(call sum,$(SUM_pins),flow/taps.tcl)
SUM_pdn          := $(call sum,$(SUM_taps),flow/pdn.tcl)
SUM_scan_swap    := $(call sum,$(SUM_pdn),flow/scan_swap.tcl)
SUM_global_place := $(call sum,$(SUM_scan_swap),flow/global_place.tcl)
SUM_scan_stitch  := $(call sum,$(SUM_global_place),flow/scan_stitch.tcl)
SUM_spares       := $(call sum,$(SUM_scan_stitch),flow/spares.tcl)
SUM_detail_place := $(call sum,$(SUM_spares),flow/detail_place.tcl tools/hooks/detail_place.tcl)

$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@echo "$(SUM_$*)" | cmp -s - $@ || echo "$(SUM_$*)" > $@

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------
synth: $(SYNTH_DIR)/nwl.v
$(SYNTH_DIR)/nwl.v: $(STAMP_DIR)/synth.sum
	@test -n "$(strip $(RTL_FILES))" || { echo "no RTL in rtl/"; exit 1; }
	$(run_synthesis)

#------------------------------------------------------------------------------
# Layout stages
#------------------------------------------------------------------------------
floorplan:    $(PLACE_DIR)/1_floorplan.odb
macros:       $(PLACE_DIR)/2_macros.odb
pins:         $(PLACE_DIR)/3_pins.odb
taps:         $(PLACE_DIR)/4_taps.odb
pdn:          $(PLACE_DIR)/5_pdn.odb
scan_swap:    $(PLACE_DIR)/6_scan_swap.odb
global_place: $(PLACE_DIR)/7_global.odb
scan_stitch:  $(PLACE_DIR)/8_scan_stitch.odb
spares:       $(PLACE_DIR)/9_spares.odb
place:        $(PLACE_DIR)/10_place.odb

$(PLACE_DIR)/1_floorplan.odb: $(STAMP_DIR)/floorplan.sum | $(SYNTH_DIR)/nwl.v
	$(call run_layout,floorplan)
$(PLACE_DIR)/2_macros.odb: $(STAMP_DIR)/macros.sum | $(PLACE_DIR)/1_floorplan.odb
	$(call run_layout,macros)
$(PLACE_DIR)/3_pins.odb: $(STAMP_DIR)/pins.sum | $(PLACE_DIR)/2_macros.odb
	$(call run_layout,pins)
$(PLACE_DIR)/4_taps.odb: $(STAMP_DIR)/taps.sum | $(PLACE_DIR)/3_pins.odb
	$(call run_layout,taps)
$(PLACE_DIR)/5_pdn.odb: $(STAMP_DIR)/pdn.sum | $(PLACE_DIR)/4_taps.odb
	$(call run_layout,pdn)
$(PLACE_DIR)/6_scan_swap.odb: $(STAMP_DIR)/scan_swap.sum | $(PLACE_DIR)/5_pdn.odb
	$(call run_layout,scan_swap)
$(PLACE_DIR)/7_global.odb: $(STAMP_DIR)/global_place.sum | $(PLACE_DIR)/6_scan_swap.odb
	$(call run_layout,global_place)
$(PLACE_DIR)/8_scan_stitch.odb: $(STAMP_DIR)/scan_stitch.sum | $(PLACE_DIR)/7_global.odb
	$(call run_layout,scan_stitch)
$(PLACE_DIR)/9_spares.odb: $(STAMP_DIR)/spares.sum | $(PLACE_DIR)/8_scan_stitch.odb
	$(call run_layout,spares)
$(PLACE_DIR)/10_place.odb: $(STAMP_DIR)/detail_place.sum | $(PLACE_DIR)/9_spares.odb
	$(call run_layout,detail_place)
	@cat $(PLACE_DIR)/timing.rpt

picture: $(PLACE_DIR)/placed.png
$(PLACE_DIR)/placed.png: $(PLACE_DIR)/10_place.odb flow/picture.tcl
	$(run_picture)

#------------------------------------------------------------------------------
# Floorplan and scan check
#------------------------------------------------------------------------------
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --floorplan $(PLACE_DIR)/1_floorplan.def \
    --placed $(PLACE_DIR)/10_place.def --settings flow/settings.tcl --limits signoff/nwl.limits.toml

check-floorplan: $(PLACE_DIR)/10_place.odb
	@$(CHECK_FLOORPLAN) > $(PLACE_DIR)/check_floorplan.rpt; status=$$?; \
	    grep -E "^MISS|misses" $(PLACE_DIR)/check_floorplan.rpt; exit $$status

# The check must fail on the placed layout with the edits of the bad case
check-floorplan-bad: $(PLACE_DIR)/10_place.odb
	@if $(CHECK_FLOORPLAN) --edits tests/cases/floorplan_bad/edits.txt > $(PLACE_DIR)/check_floorplan_bad.rpt; then \
	    echo "check_floorplan passed a bad layout"; exit 1; fi
	@grep -E "^MISS|misses" $(PLACE_DIR)/check_floorplan_bad.rpt

#------------------------------------------------------------------------------
# CI and sign-off
#------------------------------------------------------------------------------
ci-flow: place check-floorplan check-floorplan-bad

early: $(PLACE_DIR)/10_place.odb
	$(SIGNOFF) run signoff/nwl.toml --early $(PLACE_DIR)/10_place.def

bench:
	$(SIGNOFF) run signoff/nwl.toml --only lock,design,bench

signoff: place
	$(SIGNOFF) run signoff/nwl.toml

clean:
	rm -rf $(SYNTH_DIR) $(PLACE_DIR) $(STAMP_DIR)
