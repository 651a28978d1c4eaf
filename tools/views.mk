#------------------------------------------------------------------------------
# views.mk : hand-off views of each revision and their checks
#------------------------------------------------------------------------------

BUILD     ?= build

VIEWS_DIR     := $(BUILD)/views
VIEWS_WORK    := $(BUILD)/h_views
VIEWS_STAMPS  := $(VIEWS_WORK)/stamps
VIEWS_THREADS := 4

VIEWS_DB_nwl      := $(BUILD)/route/14_hold.odb
VIEWS_GDS_nwl     := $(BUILD)/route/nwl.gds
VIEWS_DEF_nwl     := $(BUILD)/route/14_hold.def
VIEWS_DB_nwl_eco  := $(BUILD)/eco/14_eco.odb
VIEWS_GDS_nwl_eco ?= $(BUILD)/eco/nwl_eco.gds
VIEWS_DEF_nwl_eco := $(BUILD)/eco/14_eco.def

VIEWS_DB_nwl_1100  := $(BUILD)/grade_1100/route/14_hold.odb
VIEWS_GDS_nwl_1100 := $(BUILD)/grade_1100/route/nwl.gds
VIEWS_DEF_nwl_1100 := $(BUILD)/grade_1100/route/14_hold.def

# Each revision's speed grade, which gives its SDC the core clock period
VIEWS_GRADE_nwl      := 1000
VIEWS_GRADE_nwl_eco  := 1000
VIEWS_GRADE_nwl_1100 := 1100

VIEWS_REVISIONS := nwl nwl_eco nwl_1100
VIEWS_CORNERS   := ss ff
VIEWS_MODES     := func shift
SDC_HELPER      := /opt/signoff/sdc.tcl

views_files = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef .v .pg.v _ss.spef _ff.spef _ss.lib _ff.lib _func.sdc _shift.sdc)

.PHONY: views $(addprefix views-,$(VIEWS_REVISIONS)) views-check views-check-bad views-force

# make -j 8 views runs the sessions of both revisions side by side
views: $(addprefix views-,$(VIEWS_REVISIONS))

#------------------------------------------------------------------------------
# Content sums
#------------------------------------------------------------------------------
# As in the Makefile: a view is made again when the content of its inputs
# changes. A sum names the stamp it follows, whose file is up to date by then.
views_sum = $(firstword $(shell (echo "$(1)"; cat $(2) /dev/null) | sha256sum))

$(VIEWS_STAMPS)/%.sum: views-force
	@mkdir -p $(@D)
	@echo "$(VIEWS_SUM_$*)" | cmp -s - $@ || echo "$(VIEWS_SUM_$*)" > $@

#------------------------------------------------------------------------------
# Constraints of the views
#------------------------------------------------------------------------------
# The block's SDC with its driving cell kept off the clock ports, because a
# timing model would count that cell into every arc, and the top has its own
$(VIEWS_WORK)/nwl_%_views.sdc: constraints/nwl_%.sdc tools/views.mk
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell /s/\[all_inputs\]/[all_inputs -no_clocks]/' $< > $@
	@test "$$(grep -c '^set_driving_cell .*\[all_inputs -no_clocks\]' $@)" = 1 \
	    && ! grep -q '^set_driving_cell .*\[all_inputs\]' $@ \
	    || { echo "$<: no single set_driving_cell on all inputs to restrict"; rm -f $@; exit 1; }

#------------------------------------------------------------------------------
# Sessions of the layout tool
#------------------------------------------------------------------------------
# $(1) revision, $(2) script, $(3) log name, $(4) more environment
define views_session
	@mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_WORK)/$(1)
	@echo "views $(1): $(3)"
	@$(FLOW_ENV) NWL_GRADE=$(VIEWS_GRADE_$(1)) NWL_PLACE_DIR=$(CURDIR)/$(VIEWS_WORK)/$(1) NWL_ROUTE_DIR=$(CURDIR)/$(VIEWS_WORK)/$(1) \
	    NWL_THREADS=$(VIEWS_THREADS) NWL_VIEWS_REVISION=$(1) NWL_VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR)/$(1) \
	    NWL_VIEWS_DB=$(CURDIR)/$(VIEWS_DB_$(1)) $(4) $(call MEASURE,$(VIEWS_WORK)/$(1)/$(3)) \
	    $(LAYOUT_SCRIPT) $(2) > $(VIEWS_WORK)/$(1)/$(3).log 2>&1 \
	    || { grep -E "ERROR|Error" $(VIEWS_WORK)/$(1)/$(3).log | head -20; exit 1; }
	@cat $(VIEWS_WORK)/$(1)/$(3).time
endef

# $(1) revision
define views_rules
views-$(1): $(call views_files,$(1))

VIEWS_SUM_gds_$(1)    = $$(call views_sum,gds,$(VIEWS_GDS_$(1)))
VIEWS_SUM_layout_$(1) = $$(call views_sum,$$(TOOL_VERSIONS),$(VIEWS_DB_$(1)) flow/views.tcl flow/common.tcl \
                            flow/settings.tcl flow/grade_$(VIEWS_GRADE_$(1)).tcl tools/views.mk)

$(VIEWS_DIR)/$(1)/$(1).gds: $(VIEWS_STAMPS)/gds_$(1).sum
	@mkdir -p $$(@D)
	cp $(VIEWS_GDS_$(1)) $$@

$(addprefix $(VIEWS_DIR)/$(1)/$(1),.lef .v .pg.v _ss.spef _ff.spef) &: $(VIEWS_STAMPS)/layout_$(1).sum
	$$(call views_session,$(1),flow/views.tcl,layout)

$(foreach corner,$(VIEWS_CORNERS),
$(VIEWS_STAMPS)/lib_$(1)_$(corner).sum: $(VIEWS_STAMPS)/layout_$(1).sum
VIEWS_SUM_lib_$(1)_$(corner) = $$(call views_sum,$(corner),$(VIEWS_STAMPS)/layout_$(1).sum flow/views_timing.tcl \
                                   constraints/nwl_func.sdc flow/grade_$(VIEWS_GRADE_$(1)).tcl $(SDC_HELPER))
$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib: $(VIEWS_STAMPS)/lib_$(1)_$(corner).sum $(VIEWS_WORK)/nwl_func_views.sdc \
        | $(VIEWS_DIR)/$(1)/$(1)_$(corner).spef
	$$(call views_session,$(1),flow/views_timing.tcl,lib_$(corner),NWL_VIEWS_CORNER=$(corner) \
	    NWL_VIEWS_SDC=$(CURDIR)/$(VIEWS_WORK)/nwl_func_views.sdc NWL_VIEWS_OUT=$(CURDIR)/$$@)
)

$(foreach mode,$(VIEWS_MODES),
$(VIEWS_STAMPS)/sdc_$(1)_$(mode).sum: $(VIEWS_STAMPS)/layout_$(1).sum
VIEWS_SUM_sdc_$(1)_$(mode) = $$(call views_sum,$(mode),$(VIEWS_STAMPS)/layout_$(1).sum flow/views_timing.tcl \
                                 constraints/nwl_$(mode).sdc flow/grade_$(VIEWS_GRADE_$(1)).tcl $(SDC_HELPER))
$(VIEWS_DIR)/$(1)/$(1)_$(mode).sdc: $(VIEWS_STAMPS)/sdc_$(1)_$(mode).sum $(VIEWS_WORK)/nwl_$(mode)_views.sdc \
        | $(VIEWS_DIR)/$(1)/$(1)_ss.spef
	$$(call views_session,$(1),flow/views_timing.tcl,sdc_$(mode),NWL_VIEWS_CORNER=both \
	    NWL_VIEWS_SDC=$(CURDIR)/$(VIEWS_WORK)/nwl_$(mode)_views.sdc NWL_VIEWS_OUT=$(CURDIR)/$$@)
	@! grep -n "^source\|/opt/signoff" $$@ || { echo "$$@ still depends on the sign-off install"; rm -f $$@; exit 1; }
)
endef

$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call views_rules,$(revision))))

#------------------------------------------------------------------------------
# Checks of the views
#------------------------------------------------------------------------------
# Abstract against the interface and the GDS labels; each Liberty against
# sign-off's port timing at its corner, in a wrapper that drives it as
# sign-off drove the block; each SDC read back, with the router's guard that
# stops at any object it matches nothing to, on the delivered netlist and
# SPEF, its worst slack within 2% of the block's own SDC on the same files
VIEWS_CHECKS   := $(foreach revision,$(VIEWS_REVISIONS),views-check-$(revision)-lef \
                      $(foreach corner,$(VIEWS_CORNERS),views-check-$(revision)-lib-$(corner)) \
                      $(foreach mode,$(VIEWS_MODES),views-check-$(revision)-sdc-$(mode)))
VIEWS_CHECK    := $(VIEWS_WORK)/checks
VIEWS_BAD      := tests/cases/views_bad/edits.txt
VIEWS_LYT       = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
VIEWS_SIGNOFF_nwl     := $(BUILD)/signoff/nwl
VIEWS_SIGNOFF_nwl_eco ?= $(BUILD)/signoff/nwl_eco
VIEWS_SIGNOFF_nwl_1100 ?= $(BUILD)/signoff/nwl_1100

.PHONY: $(VIEWS_CHECKS) views-check-bad-lef views-check-bad-lib views-check-bad-sdc

views-check:
	@status=0; for check in $(VIEWS_CHECKS); do \
	    echo "== $$check"; $(MAKE) --no-print-directory $$check || { echo "FAIL  $$check"; status=1; }; \
	done; exit $$status

# $(1) revision, $(2) LEF, $(3) edits
define views_check_lef
	python3 scripts/check_views_lef.py --lef $(2) --def $(VIEWS_DEF_$(1)) --gds $(VIEWS_DIR)/$(1)/$(1).gds \
	    --lyt $(VIEWS_LYT) $(if $(3),--edits $(3))
endef

# $(1) revision, $(2) corner, $(3) Liberty, $(4) work folder
define views_check_lib
	@mkdir -p $(4)
	python3 scripts/check_views_lib.py prepare --liberty $(3) --signoff $(VIEWS_SIGNOFF_$(1))/timing/func/$(2) --work $(4)
	@$(FLOW_ENV) NWL_GRADE=$(VIEWS_GRADE_$(1)) NWL_PLACE_DIR=$(CURDIR)/$(4) NWL_ROUTE_DIR=$(CURDIR)/$(4) NWL_VIEWS_CORNER=$(2) \
	    NWL_VIEWS_CHECK_WORK=$(CURDIR)/$(4) NWL_VIEWS_CHECK_LEF=$(CURDIR)/$(VIEWS_DIR)/$(1)/$(1).lef \
	    NWL_VIEWS_CHECK_LIB=$(abspath $(3)) $(LAYOUT_SCRIPT) flow/views_lib_check.tcl > $(4)/wrapper.log 2>&1 \
	    || { grep -E "ERROR|Error" $(4)/wrapper.log | head -20; exit 1; }
	python3 scripts/check_views_lib.py compare --liberty $(3) --signoff $(VIEWS_SIGNOFF_$(1))/timing/func/$(2) \
	    --slacks $(4)/slacks.txt
endef

# $(1) revision, $(2) SDC, $(3) work folder, $(4) reference figures, if any
define views_check_sdc
	@mkdir -p $(3)
	@$(FLOW_ENV) NWL_GRADE=$(VIEWS_GRADE_$(1)) NWL_PLACE_DIR=$(CURDIR)/$(3) NWL_ROUTE_DIR=$(CURDIR)/$(3) NWL_THREADS=$(VIEWS_THREADS) \
	    NWL_VIEWS_REVISION=$(1) NWL_VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR) NWL_VIEWS_CHECK_SDC=$(abspath $(2)) \
	    NWL_VIEWS_CHECK_OUT=$(CURDIR)/$(3)/$(if $(4),figures,reference).txt $(if $(4),NWL_VIEWS_CHECK_REFERENCE=$(CURDIR)/$(4)) \
	    $(LAYOUT_TOOL) --no-guess --allow $(ROUTE_ALLOW) -exit flow/views_sdc_check.tcl \
	    > $(3)/$(if $(4),read_back,reference).log 2>&1; status=$$?; \
	    grep -E "^(ok|MISS|reference) |read back with|ERROR|no-guess stops" $(3)/$(if $(4),read_back,reference).log; exit $$status
endef

define views_check_rules
views-check-$(1)-lef: $(VIEWS_DIR)/$(1)/$(1).lef $(VIEWS_DIR)/$(1)/$(1).gds
	$$(call views_check_lef,$(1),$(VIEWS_DIR)/$(1)/$(1).lef)

$(foreach corner,$(VIEWS_CORNERS),
views-check-$(1)-lib-$(corner): $(VIEWS_DIR)/$(1)/$(1)_$(corner).lib $(VIEWS_DIR)/$(1)/$(1).lef
	$$(call views_check_lib,$(1),$(shell echo $(corner) | tr a-z A-Z),$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib,$(VIEWS_CHECK)/$(1)_lib_$(corner))
)

$(foreach mode,$(VIEWS_MODES),
views-check-$(1)-sdc-$(mode): $(VIEWS_DIR)/$(1)/$(1)_$(mode).sdc $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1)_ss.spef
	$$(call views_check_sdc,$(1),constraints/nwl_$(mode).sdc,$(VIEWS_CHECK)/$(1)_sdc_$(mode))
	$$(call views_check_sdc,$(1),$(VIEWS_DIR)/$(1)/$(1)_$(mode).sdc,$(VIEWS_CHECK)/$(1)_sdc_$(mode),$(VIEWS_CHECK)/$(1)_sdc_$(mode)/reference.txt)
)
endef

$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call views_check_rules,$(revision))))

#------------------------------------------------------------------------------
# Bad cases: each check must fail on the views of nwl with the edits of
# tests/cases/views_bad, and for the reason that the edit gives
#------------------------------------------------------------------------------
views-check-bad: views-check-bad-lef views-check-bad-lib views-check-bad-sdc

views-check-bad-lef: $(VIEWS_DIR)/nwl/nwl.lef $(VIEWS_DIR)/nwl/nwl.gds
	@mkdir -p $(VIEWS_CHECK)
	@if $(call views_check_lef,nwl,$(VIEWS_DIR)/nwl/nwl.lef,$(VIEWS_BAD)) > $(VIEWS_CHECK)/bad_lef.rpt; then \
	    echo "abstract check passed two swapped pins"; exit 1; fi
	@grep -E "^MISS  north edge order" $(VIEWS_CHECK)/bad_lef.rpt

views-check-bad-lib: $(VIEWS_DIR)/nwl/nwl_ss.lib $(VIEWS_DIR)/nwl/nwl.lef
	@mkdir -p $(VIEWS_CHECK)/nwl_lib_bad
	python3 scripts/check_views_lib.py edit --liberty $(VIEWS_DIR)/nwl/nwl_ss.lib --signoff $(VIEWS_SIGNOFF_nwl) \
	    --edits $(VIEWS_BAD) --out $(VIEWS_CHECK)/nwl_lib_bad/nwl_ss.lib
	@if $(MAKE) --no-print-directory views-check-bad-lib-run > $(VIEWS_CHECK)/bad_lib.rpt 2>&1; then \
	    echo "Liberty check passed a changed arc"; exit 1; fi
	@grep -E "^MISS  s_axis_fe_tvalid +setup" $(VIEWS_CHECK)/bad_lib.rpt

views-check-bad-lib-run:
	$(call views_check_lib,nwl,SS,$(VIEWS_CHECK)/nwl_lib_bad/nwl_ss.lib,$(VIEWS_CHECK)/nwl_lib_bad)

views-check-bad-sdc: $(VIEWS_DIR)/nwl/nwl_func.sdc $(VIEWS_DIR)/nwl/nwl.v
	@mkdir -p $(VIEWS_CHECK)/nwl_sdc_bad
	@set -- $$(awk '$$1 == "rename_port" { print $$2, $$3 }' $(VIEWS_BAD)); \
	    sed "s/get_ports {$$1}/get_ports {$$2}/" $(VIEWS_DIR)/nwl/nwl_func.sdc > $(VIEWS_CHECK)/nwl_sdc_bad/nwl_func.sdc; \
	    grep -q "{$$2}" $(VIEWS_CHECK)/nwl_sdc_bad/nwl_func.sdc || { echo "no port $$1 to rename"; exit 1; }
	@if $(MAKE) --no-print-directory views-check-bad-sdc-run > $(VIEWS_CHECK)/bad_sdc.rpt 2>&1; then \
	    echo "SDC check passed a misspelt port"; exit 1; fi
	@grep -E "not found|no-guess stops" $(VIEWS_CHECK)/bad_sdc.rpt

views-check-bad-sdc-run:
	$(call views_check_sdc,nwl,$(VIEWS_CHECK)/nwl_sdc_bad/nwl_func.sdc,$(VIEWS_CHECK)/nwl_sdc_bad,$(VIEWS_CHECK)/nwl_sdc_func/reference.txt)
