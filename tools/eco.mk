#------------------------------------------------------------------------------
# eco.mk : poppy, gatesyn, laypnr and eqcheck runs of the ECO revision
#------------------------------------------------------------------------------

ECO_THREADS := 4

#------------------------------------------------------------------------------
# Benches of the patched RTL
#------------------------------------------------------------------------------
# Each run must end as listed: the unit bench passes on the ECO cases and
# fails on the base cases, the top bench passes the ECO workload and fails the
# base one. A run that ends otherwise stops make.
ECO_UNIT_FILES = $(ECO_DIR)/rtl/nwl_clock_gate.sv $(ECO_DIR)/rtl/nwl_peak_match.sv $(ECO_DIR)/rtl/nwl_peak_list.sv \
                 $(ECO_DIR)/tb/cells/ICGx1_ASAP7_75t_L.v $(ECO_DIR)/tb/nwl_peak_list_tb.sv
ECO_TOP_FILES  = $(ECO_RTL) $(wildcard rtl/macros/*.v) $(patsubst tb/%,$(ECO_DIR)/tb/%,$(wildcard tb/cells/*.v)) \
                 $(ECO_DIR)/tb/nwl_tb.sv

# $(1) run name, $(2) pass or fail, $(3) top, $(4) files, $(5) plusargs
define eco_bench_run
	@status=0; poppy sim $(4) --top $(3) --threads 1 $(5) > $(ECO_DIR)/bench/$(1).log 2>&1 || status=$$?; \
	    verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(ECO_DIR)/bench/$(1).log | tail -1); \
	    if [ "$(2)" = pass ] && [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then echo "$(1): passes as it must"; \
	    elif [ "$(2)" = fail ] && [ $$status -ne 0 ] && [ -n "$$verdict" ] && [ "$$verdict" != "BENCH PASS" ]; then \
	        echo "$(1): fails as it must ($$(grep -m1 "BENCH FAIL" $(ECO_DIR)/bench/$(1).log))"; \
	    else echo "$(1): exit $$status, '$$verdict', where it must $(2)"; exit 1; fi
endef

define run_eco_bench
	@mkdir -p $(ECO_DIR)/bench
	$(call eco_bench_run,unit_eco_cases,pass,nwl_peak_list_tb,$(ECO_UNIT_FILES),+folder=tests/cases/peak_list_eco)
	$(call eco_bench_run,unit_base_cases,fail,nwl_peak_list_tb,$(ECO_UNIT_FILES),+folder=tests/cases/peak_list)
	$(call eco_bench_run,top_workload_eco,pass,nwl_tb,$(ECO_TOP_FILES),+test=workload_eco)
	$(call eco_bench_run,top_workload,fail,nwl_tb,$(ECO_TOP_FILES),+test=workload)
endef

#------------------------------------------------------------------------------
# Synthesis of the patched RTL, with the flow's own script
#------------------------------------------------------------------------------
define run_eco_synthesis
	@mkdir -p $(ECO_DIR)/synth
	@echo "synthesis of the ECO revision: $(words $(ECO_RTL)) files"
	@$(FLOW_ENV) NWL_SYNTH_DIR=$(CURDIR)/$(ECO_DIR)/synth NWL_THREADS=$(ECO_THREADS) NWL_RTL_FILES="$(abspath $(ECO_RTL))" \
	    $(call MEASURE,$(ECO_DIR)/synth/synth) $(SYNTH_TOOL) tools/eco_synth.tcl > $(ECO_DIR)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040|cell count" $(ECO_DIR)/synth/synth.log; cat $(ECO_DIR)/synth/synth.time
endef

#------------------------------------------------------------------------------
# ECO stage on the copy of the routed database
#------------------------------------------------------------------------------
# The stage lets the same four messages pass as the route stages (route.mk),
# and STA-3192: the base figures come from parasitics extracted before the
# edits, so each edited net is estimated until the routed design is
# extracted again for the final figures
ECO_ALLOW := $(ROUTE_ALLOW),STA-3192

define run_eco_stage
	@echo "layout: eco"
	@rm -f $(ECO_DIR)/eco.run.json
	@$(FLOW_ENV) NWL_SYNTH_DIR=$(CURDIR)/$(ECO_DIR)/synth NWL_PLACE_DIR=$(CURDIR)/$(ECO_DIR) \
	    NWL_ROUTE_DIR=$(CURDIR)/$(ECO_DIR) NWL_ECO_BASE=$(CURDIR)/$(ECO_DIR)/base NWL_ECO_EDITS=$(CURDIR)/$(ECO_DIR)/edits.tcl \
	    NWL_THREADS=$(ECO_THREADS) $(call MEASURE,$(ECO_DIR)/eco) \
	    $(LAYOUT_TOOL) --no-guess --allow $(ECO_ALLOW) --run-record $(ECO_DIR)/eco.run.json -exit eco/eco.tcl \
	    > $(ECO_DIR)/eco.log 2>&1 || { grep -E "ERROR|Error" $(ECO_DIR)/eco.log | head -20; exit 1; }
	@cat $(ECO_DIR)/eco.time; grep "^stage" $(ECO_DIR)/stages.log | tail -2
endef

#------------------------------------------------------------------------------
# Equivalence of the ECO netlist with the patched RTL
#------------------------------------------------------------------------------
define run_eco_equiv
	NWL_EQUIV_RTL="$(abspath $(ECO_RTL))" tools/equiv.sh $(ECO_DIR)/14_eco.v $(ECO_DIR)/synth/stages $(ECO_DIR)/equiv
endef

#------------------------------------------------------------------------------
# Directed window case on the RTL and the ECO netlist
#------------------------------------------------------------------------------
# The bench reads tests/cases/NAME/ from its working folder, so each run gets a
# folder of its own in which the directed case is linked under that name.
# Netlists run with the cell models of their simulation copy, without specify
# blocks. $(1) run folder, $(2) case folder, $(3) pass or fail, $(4) files
define eco_window_run
	@rm -rf $(1) && mkdir -p $(1)/tests/cases && ln -s $(CURDIR)/$(2) $(1)/tests/cases/$(notdir $(2))
	@status=0; cd $(1) && $(call MEASURE,run) poppy sim $(4) --top nwl_tb --seed 1 -nospecify --threads $(ECO_THREADS) \
	    +test=$(notdir $(2)) > run.log 2>&1 || status=$$?; \
	    verdict=$$(grep -E "^BENCH (PASS|FAIL)" run.log | tail -1); \
	    if [ "$(3)" = pass ] && [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	        echo "$(1): passes as it must ($$(tail -1 run.time | cut -d, -f1))"; \
	    elif [ "$(3)" = fail ] && [ $$status -ne 0 ] && [ -n "$$verdict" ] && [ "$$verdict" != "BENCH PASS" ]; then \
	        echo "$(1): fails as it must ($$(tail -1 run.time | cut -d, -f1))"; grep -m1 "^BENCH FAIL" run.log; \
	    else echo "$(1): exit $$status, '$$verdict', where it must $(3)"; tail -5 run.log; exit 1; fi
endef
