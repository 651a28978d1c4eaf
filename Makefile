#------------------------------------------------------------------------------
# Makefile : nwl block from RTL to GDS
#------------------------------------------------------------------------------

SHELL       := /bin/bash
BUILD       := build
SIGNOFF     := signoff

# Speed grade: the base grade 1000 builds under build/, another grade under
# build/grade_NAME/ with the settings of flow/grade_NAME.tcl; REV=nwl_1100
# picks grade 1100
REV   ?= nwl
GRADE ?= $(if $(filter nwl_1100,$(REV)),1100,1000)
GRADE_FILE := flow/grade_$(GRADE).tcl
GRADE_DIR  := $(if $(filter 1000,$(GRADE)),$(BUILD),$(BUILD)/grade_$(GRADE))
ifeq ($(wildcard $(GRADE_FILE)),)
$(error no grade file $(GRADE_FILE))
endif

SYNTH_DIR   := $(GRADE_DIR)/synth
PLACE_DIR   := $(GRADE_DIR)/place
ROUTE_DIR   := $(GRADE_DIR)/route
STAMP_DIR   := $(GRADE_DIR)/flow/stamps

include tools/tools.mk
include tools/route.mk
include tools/eco.mk
include tools/checks.mk
include tools/views.mk

comma := ,

RTL_FILES ?= $(sort $(filter %_pkg.sv,$(wildcard rtl/*.sv))) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

.PHONY: all synth floorplan macros pins taps pdn scan_swap global_place scan_stitch spares place picture \
        cts global_route route hold gds layout check-floorplan check-floorplan-bad ci-flow early bench signoff clean FORCE
all: layout check-floorplan

#------------------------------------------------------------------------------
# Content sums
#------------------------------------------------------------------------------
# A stage reruns when the content of its own inputs, or the sum of the stage
# before it, changes. Dates play no part, so a fresh checkout rebuilds nothing
# that is already built from the same files.
sum = $(firstword $(shell (echo "$(1)"; cat $(2) /dev/null) | sha256sum))

# Settings from the clock tree on rebuild only the stages from there, and
# those of the hold repair only that stage. The grade file's sections count
# with those of the same name.
stage_settings = $(firstword $(shell (sed '/^\# $(1)$$/,$$d' flow/settings.tcl; sed '/^\# $(1)$$/,$$d' $(GRADE_FILE)) | sha256sum))
PLACE_SETTINGS := $(call stage_settings,Clock tree)
ROUTE_SETTINGS := $(call stage_settings,Hold repair on routed wires)

COMMON      := flow/common.tcl constraints/nwl_func.sdc
SUM_synth        := $(call sum,$(TOOL_VERSIONS) $(PLACE_SETTINGS) $(RTL_FILES),$(RTL_FILES) tools/synth.tcl tools/tools.mk tools/run_stage.tcl $(COMMON))
SUM_floorplan    := $(call sum,$(SUM_synth),flow/floorplan.tcl)
SUM_macros       := $(call sum,$(SUM_floorplan),flow/macros.tcl)
SUM_pins         := $(call sum,$(SUM_macros),flow/pins.tcl)
SUM_taps         := $(call sum,$(SUM_pins),flow/taps.tcl)
SUM_pdn          := $(call sum,$(SUM_taps),flow/pdn.tcl)
SUM_scan_swap    := $(call sum,$(SUM_pdn),flow/scan_swap.tcl)
SUM_global_place := $(call sum,$(SUM_scan_swap),flow/global_place.tcl)
SUM_scan_stitch  := $(call sum,$(SUM_global_place),flow/scan_stitch.tcl flow/scan_rules.tcl)
SUM_spares       := $(call sum,$(SUM_scan_stitch),flow/spares.tcl)
SUM_detail_place := $(call sum,$(SUM_spares),flow/detail_place.tcl tools/hooks/detail_place.tcl)
SUM_cts          := $(call sum,$(SUM_detail_place) $(ROUTE_SETTINGS),flow/cts.tcl flow/clock_nets.tcl flow/scan_rules.tcl tools/route.mk tools/hooks/cts.tcl)
SUM_global_route := $(call sum,$(SUM_cts),flow/global_route.tcl tools/hooks/global_route.tcl)
SUM_detail_route := $(call sum,$(SUM_global_route),flow/detail_route.tcl tools/hooks/detail_route.tcl)
SUM_hold         := $(call sum,$(SUM_detail_route),flow/settings.tcl $(GRADE_FILE) flow/hold.tcl tools/hooks/hold.tcl)
SUM_gds          := $(call sum,$(SUM_hold),flow/gds.py flow/routed_picture.tcl)

$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@echo "$(SUM_$*)" | cmp -s - $@ || echo "$(SUM_$*)" > $@

#------------------------------------------------------------------------------
# Design description of a speed grade
#------------------------------------------------------------------------------
# That of nwl with the grade's core clock period
.PHONY: grade-design
grade-design: $(BUILD)/grade_1100/nwl_1100.json
$(BUILD)/grade_1100/nwl_1100.json: FORCE
	@mkdir -p $(@D)
	@python3 scripts/grade_design.py designs/nwl.json $@ --grade flow/grade_1100.tcl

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

#------------------------------------------------------------------------------
# Clock tree and routing
#------------------------------------------------------------------------------
cts:          $(ROUTE_DIR)/11_cts.odb
global_route: $(ROUTE_DIR)/12_global_route.odb
route:        $(ROUTE_DIR)/13_route.odb
hold:         $(ROUTE_DIR)/14_hold.odb

$(ROUTE_DIR)/11_cts.odb: $(STAMP_DIR)/cts.sum | $(PLACE_DIR)/10_place.odb
	$(call run_route,cts)
	@tail -1 $(ROUTE_DIR)/stages.log
$(ROUTE_DIR)/12_global_route.odb: $(STAMP_DIR)/global_route.sum | $(ROUTE_DIR)/11_cts.odb
	$(call run_route,global_route)
	@tail -1 $(ROUTE_DIR)/stages.log
$(ROUTE_DIR)/13_route.odb: $(STAMP_DIR)/detail_route.sum | $(ROUTE_DIR)/12_global_route.odb
	$(call run_route,detail_route)
	@tail -1 $(ROUTE_DIR)/stages.log

# Hold repair on the routed wires gives the base's final database
$(ROUTE_DIR)/14_hold.odb: $(STAMP_DIR)/hold.sum | $(ROUTE_DIR)/13_route.odb
	$(call run_route,hold)
	@tail -2 $(ROUTE_DIR)/stages.log

#------------------------------------------------------------------------------
# GDS and the routed picture
#------------------------------------------------------------------------------
gds: $(ROUTE_DIR)/nwl.gds $(ROUTE_DIR)/routed.png
$(ROUTE_DIR)/nwl.gds: $(STAMP_DIR)/gds.sum | $(ROUTE_DIR)/14_hold.odb
	$(run_gds)
$(ROUTE_DIR)/routed.png: $(ROUTE_DIR)/nwl.gds
	$(run_routed_picture)

layout: gds picture

# The memories have LEF and Liberty views only, so their cells stay empty
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
CELL_GDS      := $(foreach flavour,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
LEF_FILES     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                 $(foreach master,fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(master).lef)
GDS_EMPTY     := fake.*

# $(1) routed DEF, $(2) GDS, $(3) log
define gds_merge
	klayout -zz -rd top_name=nwl -rd def_file=$(1) -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(LEF_FILES)" -rd cell_gds="$(CELL_GDS)" -rd allow_empty='$(GDS_EMPTY)' -rd out=$(2) \
	    -r flow/gds.py > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@tail -1 $(3)
endef

define run_gds
	$(call gds_merge,$(ROUTE_DIR)/14_hold.def,$(ROUTE_DIR)/nwl.gds,$(ROUTE_DIR)/gds.log)
endef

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
# ECO revision
#------------------------------------------------------------------------------
# The patch applies to copies of rtl/ and tb/, so the base revision's files
# stay as they are and make still rebuilds its database. The ECO stage works
# on copies of a routed database and of the synthesized netlist it came from,
# by default those of this build (ECO_BASE=DIR takes DIR/synth and DIR/route).
ECO_DIR    := $(BUILD)/eco
ECO_BASE   ?= $(BUILD)
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_RTL    := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))
ECO_LIBS   := $(sort $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_*VT_SS_*.lib*)))
ECO_COPIED := $(RTL_FILES) $(sort $(wildcard rtl/macros/*.v tb/*.sv tb/cells/*.v))

# Content sums, as for the base stages: the copies follow the benches too,
# synthesis only the RTL, and the edits the routed base
SUM_eco_rtl   := $(call sum,eco_rtl $(ECO_COPIED),eco/nwl_eco.patch $(ECO_COPIED))
SUM_eco_synth := $(call sum,eco_synth $(RTL_FILES) $(TOOL_VERSIONS),eco/nwl_eco.patch $(RTL_FILES) tools/synth.tcl tools/eco_synth.tcl tools/tools.mk flow/settings.tcl $(COMMON))
SUM_eco_edits := $(call sum,$(SUM_eco_synth) $(SUM_hold) $(ECO_LIBS),eco/eco_cone.py)
SUM_eco_stage := $(call sum,$(SUM_eco_edits),eco/eco.tcl tools/hooks/eco.tcl tools/eco.mk flow/settings.tcl flow/common.tcl)
SUM_eco_gds   := $(call sum,$(SUM_eco_stage),flow/gds.py)

$(ECO_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@echo "$(SUM_$*)" | cmp -s - $@ || echo "$(SUM_$*)" > $@

.PHONY: eco-rtl eco-bench eco-synth eco eco-gds eco-layout eco-equiv eco-design

eco-rtl: $(ECO_DIR)/rtl/nwl_peak_list.sv
$(ECO_DIR)/rtl/nwl_peak_list.sv: $(ECO_STAMPS)/eco_rtl.sum
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	patch -p1 -s -d $(ECO_DIR) < eco/nwl_eco.patch

# Design description of the revision for sign-off, from designs/nwl.json
eco-design: $(ECO_DIR)/rtl/nwl_peak_list.sv
	@python3 eco/eco_design.py --folder $(ECO_DIR) --out $(ECO_DIR)/nwl_eco.json.new
	@cmp -s $(ECO_DIR)/nwl_eco.json.new $(ECO_DIR)/nwl_eco.json && rm $(ECO_DIR)/nwl_eco.json.new \
	    || mv $(ECO_DIR)/nwl_eco.json.new $(ECO_DIR)/nwl_eco.json

eco-bench: $(ECO_DIR)/rtl/nwl_peak_list.sv
	$(run_eco_bench)

eco-synth: $(ECO_DIR)/synth/nwl.v
$(ECO_DIR)/synth/nwl.v: $(ECO_STAMPS)/eco_synth.sum | $(ECO_DIR)/rtl/nwl_peak_list.sv
	$(run_eco_synthesis)

# Edits of the routed netlist, from the two syntheses and the routed netlist
$(ECO_DIR)/edits.tcl: $(ECO_STAMPS)/eco_edits.sum | $(ECO_DIR)/synth/nwl.v $(ECO_BASE)/route/14_hold.odb
	@mkdir -p $(ECO_DIR)/base
	cp $(ECO_BASE)/synth/nwl.v $(ECO_BASE)/route/14_hold.odb $(ECO_BASE)/route/14_hold.v $(ECO_DIR)/base/
	python3 eco/eco_cone.py --base $(ECO_DIR)/base/nwl.v --eco $(ECO_DIR)/synth/nwl.v \
	    --routed $(ECO_DIR)/base/14_hold.v --lef $(LEF_FILES) --lib $(ECO_LIBS) --out $@

eco: $(ECO_DIR)/14_eco.odb
$(ECO_DIR)/14_eco.odb: $(ECO_STAMPS)/eco_stage.sum | $(ECO_DIR)/edits.tcl
	$(run_eco_stage)

eco-gds: $(ECO_DIR)/nwl_eco.gds
$(ECO_DIR)/nwl_eco.gds: $(ECO_STAMPS)/eco_gds.sum | $(ECO_DIR)/14_eco.odb
	$(call gds_merge,$(ECO_DIR)/14_eco.def,$@,$(ECO_DIR)/gds.log)

eco-layout: eco-gds eco-design

# REV=nwl_eco checks the ECO's copy of the routed database; the chains are
# the base's, which the ECO does not touch
ifeq ($(REV),nwl_eco)
REV_DIR   := $(ECO_DIR)
REV_STAGE := 14_eco
else
REV_DIR   := $(ROUTE_DIR)
REV_STAGE := 14_hold
endif
REV_DB        := $(REV_DIR)/$(REV_STAGE)
CHECK_DIR     := $(BUILD)/checks/$(REV)
CHECK_THREADS := 4

eco-equiv: $(ECO_DIR)/14_eco.odb
	$(run_eco_equiv)

# Directed window case (tests/cases/window_eco, written by model/window_case.py). It
# must pass on the patched RTL and fail on the base RTL, where its base twin
# passes, then pass in gate simulation of the ECO netlist. The bad case ties one
# input of a window test low in a copy of the netlist and must fail. Both run on
# the ECO netlist as it stands (make eco builds it).
ECO_WINDOW_DIR   := $(BUILD)/eco_window
ECO_WINDOW_CASE  := tests/cases/window_eco
BASE_WINDOW_CASE := tests/cases/window
BASE_TOP_FILES   := $(RTL_FILES) $(wildcard rtl/macros/*.v tb/cells/*.v) tb/nwl_tb.sv
GATE_NETLIST      = python3 scripts/gate_netlist.py --netlist $(ECO_DIR)/14_eco.v --work $(ECO_WINDOW_DIR)/$(1) \
                    $(if $(2),--edits $(2)) > $(ECO_WINDOW_DIR)/$(1).log || { cat $(ECO_WINDOW_DIR)/$(1).log; exit 1; }
GATE_FILES        = -f $(CURDIR)/$(ECO_WINDOW_DIR)/$(1)/files.f $(CURDIR)/tb/nwl_tb.sv

.PHONY: eco-window-rtl eco-window-gatesim eco-window-gatesim-bad eco-netlist-present

eco-netlist-present:
	@test -f $(ECO_DIR)/14_eco.v || { echo "no ECO netlist $(ECO_DIR)/14_eco.v: make eco"; exit 1; }
	@mkdir -p $(ECO_WINDOW_DIR)

eco-window-rtl: $(ECO_DIR)/rtl/nwl_peak_list.sv
	$(call eco_window_run,$(ECO_WINDOW_DIR)/eco_rtl,$(ECO_WINDOW_CASE),pass,$(abspath $(ECO_TOP_FILES)))
	$(call eco_window_run,$(ECO_WINDOW_DIR)/base_rtl,$(ECO_WINDOW_CASE),fail,$(abspath $(BASE_TOP_FILES)))
	$(call eco_window_run,$(ECO_WINDOW_DIR)/base_rtl_twin,$(BASE_WINDOW_CASE),pass,$(abspath $(BASE_TOP_FILES)))

eco-window-gatesim: eco-window-rtl eco-netlist-present
	@$(call GATE_NETLIST,netlist)
	$(call eco_window_run,$(ECO_WINDOW_DIR)/eco_netlist,$(ECO_WINDOW_CASE),pass,$(call GATE_FILES,netlist))

eco-window-gatesim-bad: eco-netlist-present
	@$(call GATE_NETLIST,netlist_bad,tests/cases/window_eco_bad/edits.txt)
	@grep "^edit:" $(ECO_WINDOW_DIR)/netlist_bad.log
	$(call eco_window_run,$(ECO_WINDOW_DIR)/eco_netlist_bad,$(ECO_WINDOW_CASE),fail,$(call GATE_FILES,netlist_bad))

#------------------------------------------------------------------------------
# CI and sign-off
#------------------------------------------------------------------------------
ci-flow: place check-floorplan check-floorplan-bad

early: $(PLACE_DIR)/10_place.odb
	$(SIGNOFF) run signoff/nwl.toml --early $(PLACE_DIR)/10_place.def

bench:
	$(SIGNOFF) run signoff/nwl.toml --only lock,design,bench

# The 1.1 GHz grade's layout and design description, from a make of its own
.PHONY: grade-layout
grade-layout:
	@$(MAKE) --no-print-directory GRADE=1100 layout grade-design

# The project's own checks of each routed revision, for what sign-off does
# not judge; each has a bad case that must fail (the *-bad targets). The ECO
# revision adds its frozen macros and grid, and its benches; the speed grade
# nwl_1100 takes the checks of nwl.
OWN_CHECKS := feed-points-check check-port-buffers scan-flush xcheck check-targets
ECO_CHECKS := frozen-check eco-equiv eco-bench eco-window-gatesim
REVISIONS  := nwl nwl_eco nwl_1100

own-checks: layout eco-layout grade-layout
	@$(MAKE) --no-print-directory -j3 $(addprefix own-checks-,$(REVISIONS))

own-checks-%:
	@status=0; for check in $(OWN_CHECKS) $(if $(filter nwl_eco,$*),$(ECO_CHECKS)); do \
	    echo "== $* $$check"; $(MAKE) --no-print-directory REV=$* $$check || { echo "FAIL  $* $$check"; status=1; }; \
	done > $(BUILD)/own_checks_$*.log 2>&1; \
	grep -E "^== |^FAIL|^MISS|passed|misses|port buffers|feed_points|frozen:" $(BUILD)/own_checks_$*.log; exit $$status

# Everything from the committed files to GDS for every revision, the views,
# the own checks, then the sign-off runs of SIGNOFF_STEPS one after the other.
# By default each revision gets a release run (--release), which compares its
# figures with the record committed in runs/signoff.csv. A record
# (make signoff-record-REV, --record) writes that file again, and is made
# only after a change that moves the figures. Each run is followed by the
# checks that read its reports, and the views are checked last. Every step
# runs even when one before it fails, and make then fails.
#
# Each sign-off run holds up to 23 GB in its own process, so two side by side
# overran 47 GB (run 010); each takes 75 minutes to three hours, by machine.
SIGNOFF_CORES ?= 14
SIGNOFF_STEPS ?= $(addprefix release-,$(REVISIONS))
SIGNOFF_ARGS  ?=

# The views are made by a make of their own once the layouts exist: their
# content sums are read when make starts, and as a prerequisite here their
# copies of the GDS raced the layouts under make -j2 (run 018).
signoff: layout eco-layout grade-layout
	@status=0; $(MAKE) --no-print-directory views || { echo "FAIL  views"; status=1; }; \
	    $(MAKE) --no-print-directory own-checks || status=1; \
	    for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory signoff-$$step || status=1; done; \
	    $(MAKE) --no-print-directory views-check > $(BUILD)/views_check.log 2>&1 || { echo "FAIL  views-check"; status=1; }; \
	    grep -E "^(MISS|FAIL|pass|views)" $(BUILD)/views_check.log | tail -20; exit $$status

# One sign-off run of a revision into build/signoff/REV, then the checks that
# read its reports; $(1) revision, $(2) arguments
define signoff_revision
	@mkdir -p $(BUILD)/signoff
	@echo "sign-off $(1) $(strip $(2)): $$(date +%H:%M)"
	@status=0; $(SIGNOFF) run signoff/$(1).toml --out $(BUILD)/signoff/$(1) -j $(SIGNOFF_CORES) $(2) \
	    > $(BUILD)/signoff_$(1).log 2>&1 || status=1; \
	    grep -E "^(FAIL|SIGNOFF)" $(BUILD)/signoff_$(1).log || { echo "$(1): no verdict"; status=1; }; \
	    $(MAKE) --no-print-directory after-signoff-$(1) || status=1; exit $$status
endef

# What each revision's sign-off reads: nwl_1100 is held to the routed base
# of nwl by its frozen check
.SECONDEXPANSION:
SIGNOFF_NEEDS_nwl      := layout
SIGNOFF_NEEDS_nwl_eco  := layout eco-layout
SIGNOFF_NEEDS_nwl_1100 := layout grade-layout

signoff-record-%: $$(SIGNOFF_NEEDS_$$*)
	$(call signoff_revision,$*,--record)

signoff-release-%: $$(SIGNOFF_NEEDS_$$*)
	$(call signoff_revision,$*,--release)

signoff-run-%: $$(SIGNOFF_NEEDS_$$*)
	$(call signoff_revision,$*,$(SIGNOFF_ARGS))

# Checks that read a revision's sign-off reports
after-signoff-%:
	@status=0; for check in loop-slack hold-margin; do \
	    $(MAKE) --no-print-directory REV=$* $$check > $(BUILD)/after_signoff_$*.$$check.log 2>&1 \
	        || { tail -5 $(BUILD)/after_signoff_$*.$$check.log; echo "FAIL  $* $$check"; status=1; }; \
	done; grep -hE "peak list|^hold margin" $(BUILD)/after_signoff_$*.*.log | sed "s/^/$* /"; exit $$status

# Every hold endpoint at FF, in both modes, against the block's own margin
# (specification 20.3), from sign-off's timing of the revision
HOLD_MARGIN_PS := 10
HOLD_MARGIN     = python3 scripts/hold_margin.py --limit $(HOLD_MARGIN_PS)

hold-margin:
	@$(HOLD_MARGIN) $(BUILD)/signoff/$(REV)

# The check must fail on sign-off's timing facts with one endpoint's slack
# cut under the margin, and on facts cut short
hold-margin-bad:
	@rm -rf $(CHECK_DIR)/hold_margin_bad && mkdir -p $(CHECK_DIR)/hold_margin_bad
	@for mode in func shift; do mkdir -p $(CHECK_DIR)/hold_margin_bad/under/timing/$$mode/FF $(CHECK_DIR)/hold_margin_bad/cut/timing/$$mode/FF; \
	    cp $(BUILD)/signoff/$(REV)/timing/$$mode/FF/sta.tsv $(CHECK_DIR)/hold_margin_bad/cut/timing/$$mode/FF/; \
	    python3 tests/cases/hold_margin_bad/under.py $(BUILD)/signoff/$(REV)/timing/$$mode/FF/sta.tsv \
	        > $(CHECK_DIR)/hold_margin_bad/under/timing/$$mode/FF/sta.tsv || exit 1; done
	@sed -i '/^worst\tmin/d' $(CHECK_DIR)/hold_margin_bad/cut/timing/shift/FF/sta.tsv
	@if $(HOLD_MARGIN) $(CHECK_DIR)/hold_margin_bad/under > $(CHECK_DIR)/hold_margin_bad/under.rpt; then \
	    echo "hold margin check passed an endpoint under the margin"; exit 1; fi
	@grep -E "^MISS" $(CHECK_DIR)/hold_margin_bad/under.rpt
	@if $(HOLD_MARGIN) $(CHECK_DIR)/hold_margin_bad/cut > $(CHECK_DIR)/hold_margin_bad/cut.rpt 2>&1; then \
	    echo "hold margin check passed timing facts cut short"; exit 1; fi
	@grep -E "^FAIL" $(CHECK_DIR)/hold_margin_bad/cut.rpt

# Worst endpoints by path group, from sign-off's reports of the revision and a
# timing session on sign-off's parasitics, one corner a session; the peak
# list's setup slack at SS from them against the specification's 60 ps
WORST_PATHS = $(FLOW_ENV) NWL_CORNER=$(2) NWL_SIGNOFF_DIR=$(CURDIR)/$(BUILD)/signoff/$(REV) \
    NWL_NETLIST=$(CURDIR)/$(REV_DB).v NWL_OUT_DIR=$(CURDIR)/$(1) NWL_THREADS=$(CHECK_THREADS) \
    $(VIEW_TOOL) -no_init -no_splash -exit scripts/worst_paths.tcl > $(1)/$(2).log 2>&1

worst-paths: $(REV_DB).odb
	@mkdir -p $(CHECK_DIR)/worst_paths
	@$(call WORST_PATHS,$(CHECK_DIR)/worst_paths,SS) || { tail -5 $(CHECK_DIR)/worst_paths/SS.log; exit 1; }
	@$(call WORST_PATHS,$(CHECK_DIR)/worst_paths,FF) || { tail -5 $(CHECK_DIR)/worst_paths/FF.log; exit 1; }
	python3 scripts/worst_paths.py $(BUILD)/signoff/$(REV) --session $(CHECK_DIR)/worst_paths > $(CHECK_DIR)/worst_paths.txt
	@grep -E "^(Setup|Hold) at|endpoints, worst|list register" $(CHECK_DIR)/worst_paths.txt

# The reader must fail on a sign-off report cut short
worst-paths-bad:
	@rm -rf $(CHECK_DIR)/worst_paths_bad && mkdir -p $(CHECK_DIR)/worst_paths_bad/timing/func/SS $(CHECK_DIR)/worst_paths_bad/timing/func/FF
	@cp $(BUILD)/signoff/$(REV)/report.json $(CHECK_DIR)/worst_paths_bad/
	@cp $(BUILD)/signoff/$(REV)/timing/func/FF/hold.rpt $(CHECK_DIR)/worst_paths_bad/timing/func/FF/
	@head -n 40 $(BUILD)/signoff/$(REV)/timing/func/SS/setup.rpt > $(CHECK_DIR)/worst_paths_bad/timing/func/SS/setup.rpt
	@if python3 scripts/worst_paths.py $(CHECK_DIR)/worst_paths_bad --session $(CHECK_DIR)/worst_paths \
	    2> $(CHECK_DIR)/worst_paths_bad.rpt; then echo "worst paths read a cut report"; exit 1; fi
	@grep "report cut short" $(CHECK_DIR)/worst_paths_bad.rpt

loop-slack: worst-paths
	@python3 scripts/loop_slack.py $(CHECK_DIR)/worst_paths.txt

loop-slack-bad:
	@if python3 scripts/loop_slack.py tests/cases/loop_slack_bad/worst_paths.txt; then echo "loop slack check passed a miss"; exit 1; fi

# Macros and supply grid of the ECO revision against the routed base
FROZEN_CHECK = python3 scripts/check_frozen.py --start $(ROUTE_DIR)/14_hold.def --final $(ECO_DIR)/14_eco.def

frozen-check: $(ECO_DIR)/14_eco.odb
	@$(FROZEN_CHECK)

# The check must fail with one memory moved and one supply wire gone
frozen-check-bad: $(ECO_DIR)/14_eco.odb
	@mkdir -p $(CHECK_DIR)
	@if $(FROZEN_CHECK) --edits tests/cases/frozen_bad/edits.txt > $(CHECK_DIR)/frozen_bad.rpt; then \
	    echo "frozen check passed a moved memory"; exit 1; fi
	@grep -E "^MISS|misses" $(CHECK_DIR)/frozen_bad.rpt

# The feed points of the sign-off configurations against the routed DEF's straps
FEED_TOML := signoff/nwl.common.toml
feed-points: $(ROUTE_DIR)/14_hold.odb
	python3 scripts/feed_points.py $(ROUTE_DIR)/14_hold.def --toml $(FEED_TOML) --write

feed-points-check: $(REV_DB).odb
	python3 scripts/feed_points.py $(REV_DB).def --toml $(FEED_TOML)

# The check must fail on a copy of the configuration with one VDD point moved 1 um
feed-points-check-bad: $(REV_DB).odb
	@mkdir -p $(CHECK_DIR)
	@python3 -c "import re,sys; t=open('$(FEED_TOML)').read(); \
	    m=re.search(r'sources.VDD = \[\n    \[\"M9\", ([0-9.]+),', t); \
	    sys.exit('no VDD point') if m is None else None; \
	    open('$(CHECK_DIR)/feed_points_bad.toml','w').write(t[:m.start(1)] + '%.3f' % (float(m.group(1)) + 1) + t[m.end(1):])"
	@if python3 scripts/feed_points.py $(REV_DB).def --toml $(CHECK_DIR)/feed_points_bad.toml; then \
	    echo "feed point check passed a moved point"; exit 1; fi

clean:
	rm -rf $(SYNTH_DIR) $(PLACE_DIR) $(ROUTE_DIR) $(STAMP_DIR)

#------------------------------------------------------------------------------
# Peak list unit bench, equivalence and CI
#------------------------------------------------------------------------------
PEAK_BENCH_DIR := $(BUILD)/peak_list_bench
PEAK_BENCH_SRC := tb/nwl_peak_list_tb.sv rtl/nwl_peak_match.sv rtl/nwl_peak_list.sv \
                  rtl/nwl_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_L.v

.PHONY: peak-list-bench equiv-place model ci

# Every cycle of every base case against the model's trace; the ECO rule's
# cases must fail on the base list
peak-list-bench:
	@mkdir -p $(PEAK_BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module nwl_peak_list_tb \
	    -Mdir $(PEAK_BENCH_DIR)/obj -o nwl_peak_list_tb $(PEAK_BENCH_SRC) > $(PEAK_BENCH_DIR)/build.log 2>&1
	$(PEAK_BENCH_DIR)/obj/nwl_peak_list_tb > $(PEAK_BENCH_DIR)/base.log 2>&1 || true
	@grep -qx "BENCH PASS" $(PEAK_BENCH_DIR)/base.log && ! grep -q "BENCH FAIL" $(PEAK_BENCH_DIR)/base.log \
	    || { grep -m5 "BENCH FAIL" $(PEAK_BENCH_DIR)/base.log; exit 1; }
	$(PEAK_BENCH_DIR)/obj/nwl_peak_list_tb +folder=tests/cases/peak_list_eco > $(PEAK_BENCH_DIR)/eco.log 2>&1 || true
	@grep -q "BENCH FAIL" $(PEAK_BENCH_DIR)/eco.log || { echo "the base list passed the ECO rule's cases"; exit 1; }
	@echo "peak list bench: base cases pass, ECO cases fail as they must"

equiv-place: $(PLACE_DIR)/10_place.odb
	tools/equiv.sh $(PLACE_DIR)/10_place.v $(SYNTH_DIR)/stages $(BUILD)/equiv/place

model:
	python3 model/cases.py --quiet
	python3 model/test_model.py

ci:
	bash scripts/ci.sh

#------------------------------------------------------------------------------
# Proofs of the surviving mutants on one unit each
#------------------------------------------------------------------------------
# Each proof exits 0 only on a pass, 2 without an answer (40 minutes each);
# the bad cases must end not equivalent. Verification description, 3.3.
MUTANT_DIR   := $(BUILD)/mutant_proofs
MUTANT_PROOF  = python3 scripts/mutant_unit_proof.py tests/cases/mutants/$(1).patch $(MUTANT_DIR)/$(1) --unit $(2) \
                $(3) > $(MUTANT_DIR)/$(1).log 2>&1

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs:
	@mkdir -p $(MUTANT_DIR)
	@status=0; \
	    $(call MUTANT_PROOF,symbol_inverse_reset,u_fft$(comma)u_sss$(comma)u_crs) & \
	    $(call MUTANT_PROOF,delay_64_write_enable,u_fft$(comma)u_sss$(comma)u_crs) & \
	    $(call MUTANT_PROOF,halfband_valid,u_halfband); wait; \
	    grep -h "VERDICT" $(MUTANT_DIR)/symbol_inverse_reset.log $(MUTANT_DIR)/delay_64_write_enable.log $(MUTANT_DIR)/halfband_valid.log; \
	    for name in symbol_inverse_reset delay_64_write_enable halfband_valid; do \
	        grep -q "VERDICT: equivalent" $(MUTANT_DIR)/$$name.log || { echo "no proof: $$name"; status=1; }; done; exit $$status

mutant-proofs-bad:
	@mkdir -p $(MUTANT_DIR)
	@if $(call MUTANT_PROOF,ring_update_bad,u_ring,--reset rst=1$(comma)ring_rst_n=0); then echo "the proof passed ring_update_bad"; exit 1; fi
	@if $(call MUTANT_PROOF,symbol_tag_reset_bad,u_fft$(comma)u_sss$(comma)u_crs); then echo "the proof passed symbol_tag_reset_bad"; exit 1; fi
	@grep -h "VERDICT" $(MUTANT_DIR)/ring_update_bad.log $(MUTANT_DIR)/symbol_tag_reset_bad.log


#------------------------------------------------------------------------------
# Lockstep runs of a mutant beside the unchanged RTL
#------------------------------------------------------------------------------
# Mutant 18 must pass every bench run with no difference; mutant 107 must fail
# with port differences. Verification description, 3.3.
LOCKSTEP_DIR    := $(BUILD)/mutant_lockstep
MUTANT_LOCKSTEP  = python3 scripts/mutant_lockstep.py tests/cases/mutants/$(1).patch $(LOCKSTEP_DIR)/$(1)

.PHONY: mutant-lockstep mutant-lockstep-bad

mutant-lockstep:
	@mkdir -p $(LOCKSTEP_DIR)
	@$(call MUTANT_LOCKSTEP,halfband_valid)

mutant-lockstep-bad:
	@mkdir -p $(LOCKSTEP_DIR)
	@if $(call MUTANT_LOCKSTEP,flush_valid) > $(LOCKSTEP_DIR)/flush_valid.log 2>&1; then \
	    cat $(LOCKSTEP_DIR)/flush_valid.log; echo "the lockstep check passed flush_valid"; exit 1; fi
	@grep -q "port differences" $(LOCKSTEP_DIR)/flush_valid.log || \
	    { cat $(LOCKSTEP_DIR)/flush_valid.log; echo "no port difference reported for flush_valid"; exit 1; }
	@grep -E "port differences|^mutant lockstep" $(LOCKSTEP_DIR)/flush_valid.log

#------------------------------------------------------------------------------
# Own checks of the routed block: scan shift, four-state reset, targets
#------------------------------------------------------------------------------

SCAN_FLUSH = python3 scripts/scan_flush.py --netlist $(REV_DB).v --chains $(ROUTE_DIR)/scan_chains.rpt \
    --threads $(CHECK_THREADS)

scan-flush: $(REV_DB).odb
	@$(SCAN_FLUSH) --work $(CHECK_DIR)/scan_flush

# The flush must fail on the routed netlist with one flop bypassed
scan-flush-bad: $(REV_DB).odb
	@if $(SCAN_FLUSH) --work $(CHECK_DIR)/scan_flush_bad --edits tests/cases/scan_flush_bad/edits.txt \
	    > $(CHECK_DIR)/scan_flush_bad.rpt; then echo "scan flush passed a bad netlist"; exit 1; fi
	@grep -E "^FAIL|passed, .* failed" $(CHECK_DIR)/scan_flush_bad.rpt

# The flush must fail when scan_en changes next to a cycle of one core period
scan-flush-enable-bad: $(REV_DB).odb
	@if $(SCAN_FLUSH) --work $(CHECK_DIR)/scan_flush_enable_bad --enable-fault short \
	    > $(CHECK_DIR)/scan_flush_enable_bad.rpt; then echo "scan flush passed a bad scan enable"; exit 1; fi
	@grep -E "^FAIL  scan_en|passed, .* failed" $(CHECK_DIR)/scan_flush_enable_bad.rpt

# Four-state runs of the RTL and of the routed netlist from an unknown start
xcheck: $(REV_DB).odb
	@status=0; tools/xcheck.sh rtl $(CHECK_DIR)/xcheck_rtl || status=1; \
	    $(SCAN_FLUSH) --work $(CHECK_DIR)/xcheck_netlist --prepare-only && \
	    tools/xcheck.sh netlist $(CHECK_DIR)/xcheck_netlist $(CHECK_DIR)/xcheck_netlist/nwl_sim.v \
	        $(CHECK_DIR)/xcheck_netlist/models.f || status=1; \
	    exit $$status

xcheck-bad: $(REV_DB).odb
	@$(SCAN_FLUSH) --work $(CHECK_DIR)/xcheck_bad --edits tests/cases/xcheck_bad/edits.txt --prepare-only
	@if tools/xcheck.sh netlist $(CHECK_DIR)/xcheck_bad $(CHECK_DIR)/xcheck_bad/nwl_sim.v $(CHECK_DIR)/xcheck_bad/models.f \
	    > $(CHECK_DIR)/xcheck_bad.rpt; then echo "four-state check passed a bad netlist"; exit 1; fi
	@grep -E "^FAIL  m_axis_host_tvalid" $(CHECK_DIR)/xcheck_bad.rpt

# Targets that sign-off does not measure; clock figures from a timing session on the routed DEF
define check_targets
	@mkdir -p $(1)
	@$(FLOW_ENV) NWL_PLACE_DIR=$(CURDIR)/$(1) NWL_ROUTE_DIR=$(CURDIR)/$(1) NWL_THREADS=$(CHECK_THREADS) \
	    NWL_CHECK_DEF=$(REV_DB).def NWL_CHECK_EDITS=$(2) \
	    $(VIEW_TOOL) -no_init -no_splash -exit scripts/check_targets.tcl > $(1)/clock_tree.log 2>&1 \
	    || { tail -20 $(1)/clock_tree.log; exit 1; }
	python3 scripts/check_targets.py --floorplan $(PLACE_DIR)/1_floorplan.def --swapped $(PLACE_DIR)/6_scan_swap.def \
	    --routed $(REV_DB).def --netlist $(REV_DB).v --clock-report $(1)/clock_tree.rpt \
	    --settings flow/settings.tcl --work $(1) $(if $(2),--edits $(2))
endef

check-targets: $(REV_DB).odb
	$(call check_targets,$(CHECK_DIR)/targets)

# Every target must miss on the routed block with the edits of the bad case
check-targets-bad: $(REV_DB).odb
	@if $(MAKE) --no-print-directory check-targets-bad-run > $(CHECK_DIR)/check_targets_bad.rpt 2>&1; then \
	    echo "target check passed a bad layout"; exit 1; fi
	@status=0; while read -r target; do \
	    grep -q "^MISS  $$target" $(CHECK_DIR)/check_targets_bad.rpt || { echo "no miss for: $$target"; status=1; }; \
	done < tests/cases/targets_bad/misses.txt; grep -E "^MISS|misses" $(CHECK_DIR)/check_targets_bad.rpt; exit $$status

check-targets-bad-run:
	$(call check_targets,$(CHECK_DIR)/targets_bad,$(CURDIR)/tests/cases/targets_bad/edits.txt)

# Every switching port meets a buffer of its own (the routed stage's hook
# makes the same check); the bad case takes one buffer away and must fail
CHECK_PORT_BUFFERS = mkdir -p $(1) && $(FLOW_ENV) NWL_PLACE_DIR=$(CURDIR)/$(1) NWL_ROUTE_DIR=$(CURDIR)/$(1) \
    NWL_CHECK_ROUTE=$(CURDIR)/$(REV_DIR) NWL_CHECK_STAGE=$(REV_STAGE) NWL_CHECK_BAD=$(2) $(LAYOUT_SCRIPT) flow/check_port_buffers.tcl \
    > $(1)/check_port_buffers.log 2>&1

check-port-buffers: $(REV_DB).odb
	@$(call CHECK_PORT_BUFFERS,$(CHECK_DIR)/port_buffers,0) || { grep -E "port buffers" $(CHECK_DIR)/port_buffers/check_port_buffers.log; exit 1; }
	@grep -E "^port buffers" $(CHECK_DIR)/port_buffers/check_port_buffers.log

check-port-buffers-bad: $(REV_DB).odb
	@if $(call CHECK_PORT_BUFFERS,$(CHECK_DIR)/port_buffers_bad,1); then echo "port buffer check passed a bad layout"; exit 1; fi
	@grep -E "port buffers: 1 ports .*s_axis_host_tvalid" $(CHECK_DIR)/port_buffers_bad/check_port_buffers.log

# The layout tool's own static drop estimate, a design aid for the grid: powers
# from the instance table of a sign-off power run (IR_POWERS), sources from the
# feed points of the routed DEF. Sign-off's ir check is the figure that counts.
IR_POWERS ?= $(BUILD)/signoff/nwl/power/instances.tsv

ir-estimate: $(ROUTE_DIR)/14_hold.odb
	@test -f $(IR_POWERS) || { echo "no power table $(IR_POWERS): run the sign-off power check first"; exit 1; }
	@mkdir -p $(CHECK_DIR)/ir_estimate
	python3 scripts/feed_points.py $(ROUTE_DIR)/14_hold.def --vsrc VDD 0.7 $(CHECK_DIR)/ir_estimate/VDD.loc > /dev/null
	python3 scripts/feed_points.py $(ROUTE_DIR)/14_hold.def --vsrc VSS 0 $(CHECK_DIR)/ir_estimate/VSS.loc > /dev/null
	@$(FLOW_ENV) NWL_PLACE_DIR=$(CURDIR)/$(CHECK_DIR)/ir_estimate NWL_ROUTE_DIR=$(CURDIR)/$(CHECK_DIR)/ir_estimate \
	    NWL_IR_DB=$(CURDIR)/$(ROUTE_DIR)/14_hold.odb NWL_IR_POWERS=$(abspath $(IR_POWERS)) \
	    NWL_IR_VSRC_VDD=$(CURDIR)/$(CHECK_DIR)/ir_estimate/VDD.loc NWL_IR_VSRC_VSS=$(CURDIR)/$(CHECK_DIR)/ir_estimate/VSS.loc \
	    $(LAYOUT_SCRIPT) tools/ir_estimate.tcl > $(CHECK_DIR)/ir_estimate/ir_estimate.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/ir_estimate/ir_estimate.log; exit 1; }
	@cat $(CHECK_DIR)/ir_estimate/ir_estimate.rpt

.PHONY: hold-margin hold-margin-bad scan-flush-enable-bad own-checks frozen-check frozen-check-bad worst-paths worst-paths-bad loop-slack loop-slack-bad feed-points feed-points-check feed-points-check-bad ir-estimate check-port-buffers check-port-buffers-bad scan-flush scan-flush-bad xcheck xcheck-bad check-targets check-targets-bad check-targets-bad-run

#------------------------------------------------------------------------------
# Cells by unit
#------------------------------------------------------------------------------
# A second synthesis of the same RTL with every module boundary kept, for the
# count of section 24.1 of the specification only. Its netlist is never used.
SIZE_DIR := $(BUILD)/size

.PHONY: unit-cells unit-cells-bad

unit-cells:
	@mkdir -p $(SIZE_DIR)
	@$(FLOW_ENV) NWL_SYNTH_DIR=$(CURDIR)/$(SIZE_DIR) NWL_RTL_FILES="$(abspath $(RTL_FILES))" \
	    $(call MEASURE,$(SIZE_DIR)/synth) $(SYNTH_TOOL) tools/unit_cells.tcl > $(SIZE_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SIZE_DIR)/synth.log; exit 1; }
	@cat $(SIZE_DIR)/synth.time
	@python3 scripts/unit_cells.py $(SIZE_DIR)/usage.rpt | tee $(SIZE_DIR)/unit_cells.txt

# Each edit of tests/cases/unit_cells_bad makes a report that the count must
# refuse with the message named on the edit's first line
unit-cells-bad:
	@test -f $(SIZE_DIR)/usage.rpt || { echo "no $(SIZE_DIR)/usage.rpt: run make unit-cells first"; exit 1; }
	@mkdir -p $(SIZE_DIR)/bad
	@status=0; for edit in tests/cases/unit_cells_bad/*.sed; do \
	    name=$$(basename $$edit .sed); expected=$$(sed -n 's/^# expect: //p' $$edit); \
	    sed -f $$edit $(SIZE_DIR)/usage.rpt > $(SIZE_DIR)/bad/$$name.rpt; \
	    if python3 scripts/unit_cells.py $(SIZE_DIR)/bad/$$name.rpt > /dev/null 2> $(SIZE_DIR)/bad/$$name.err; then \
	        echo "FAIL  $$name: the count passed a bad report"; status=1; \
	    elif grep -qF "$$expected" $(SIZE_DIR)/bad/$$name.err; then \
	        echo "fails as it must  $$name: $$(cat $(SIZE_DIR)/bad/$$name.err)"; \
	    else \
	        echo "FAIL  $$name: refused for another reason: $$(cat $(SIZE_DIR)/bad/$$name.err)"; status=1; \
	    fi; \
	done; exit $$status
