#------------------------------------------------------------------------------
# route.mk : clock tree, routing and routed picture commands of the flow
#------------------------------------------------------------------------------
# Kept apart from tools.mk, whose content rebuilds the whole flow from
# synthesis, so that a change here reruns the stages from the clock tree on.

# From the clock tree on, both corners are loaded. The FF RVT XNOR2 and XOR2
# cells carry one unconditional A to Y arc more than their SS twins, which the
# timer passes by (STA-1122); the conditional arcs of both corners remain. The
# run record's own checks name no scene, and take the first (STA-1556); the
# stages name their scenes in every report. The ASAP7 technology LEF has no
# antenna rules, which the antenna check reports as an error (ANT-9700). Its
# density rules on M5 and Pad are held by no step of the router (DRT-9890):
# the block gets no metal fill, and the decks judge density only on request.
ROUTE_ALLOW := STA-1122,STA-1556,ANT-9700,DRT-9890

define run_route
	$(call run_layout,$(1),$(ROUTE_DIR),$(ROUTE_ALLOW))
endef

define run_routed_picture
	@$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -exit flow/routed_picture.tcl > $(ROUTE_DIR)/routed_picture.log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/routed_picture.log; exit 1; }
endef
