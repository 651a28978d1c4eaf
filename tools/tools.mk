#------------------------------------------------------------------------------
# tools.mk : synthesis, layout and picture commands of the flow
#------------------------------------------------------------------------------

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
VIEW_TOOL   := openroad

TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null; $(LAYOUT_TOOL) -version 2>/dev/null)

#------------------------------------------------------------------------------
# Environment of every stage
#------------------------------------------------------------------------------
FLOW_ENV = NWL_ROOT=$(CURDIR) NWL_GRADE=$(GRADE) NWL_SYNTH_DIR=$(CURDIR)/$(SYNTH_DIR) NWL_PLACE_DIR=$(CURDIR)/$(PLACE_DIR) \
           NWL_ROUTE_DIR=$(CURDIR)/$(ROUTE_DIR)
MEASURE  = /usr/bin/time -f "%e s wall, %M kB peak" -o $(1).time

#------------------------------------------------------------------------------
# Synthesis: tools/synth.tcl reads the RTL list from NWL_RTL_FILES
#------------------------------------------------------------------------------
define run_synthesis
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(words $(RTL_FILES)) files"
	@$(FLOW_ENV) NWL_RTL_FILES="$(abspath $(RTL_FILES))" $(call MEASURE,$(SYNTH_DIR)/synth) \
	    $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|cell count" $(SYNTH_DIR)/synth.log; cat $(SYNTH_DIR)/synth.time
endef

#------------------------------------------------------------------------------
# Layout stages: a stage stops at a name that matches nothing, an
# unconstrained endpoint or anything else the tool would guess at. The second
# argument is the stage's folder, the placement folder by default.
#------------------------------------------------------------------------------
define run_layout
	@mkdir -p $(or $(2),$(PLACE_DIR))
	@echo "layout: $(1)"
	@rm -f $(or $(2),$(PLACE_DIR))/$(1).run.json
	@$(FLOW_ENV) NWL_STAGE=$(1) $(call MEASURE,$(or $(2),$(PLACE_DIR))/$(1)) \
	    $(LAYOUT_TOOL) --no-guess $(if $(3),--allow $(3)) --run-record $(or $(2),$(PLACE_DIR))/$(1).run.json -exit tools/run_stage.tcl \
	    > $(or $(2),$(PLACE_DIR))/$(1).log 2>&1 \
	    || { grep -E "ERROR|Error" $(or $(2),$(PLACE_DIR))/$(1).log | head -20; exit 1; }
	@cat $(or $(2),$(PLACE_DIR))/$(1).time
endef

#------------------------------------------------------------------------------
# Picture of the placed layout
#------------------------------------------------------------------------------
define run_picture
	@$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
endef
