# Routing, final views and GDS

PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CORNERS := slow typical fast

.PHONY: lane-route lane-eco top-eco lane-final lane-gds lane-abstract top-route top-final top-gds check-gds-bad \
	lane-routed-image top-routed-image

# Stream inputs of every level: the technology LEF first, then the cells and the SRAM
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef
GDS_LIBRARIES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# One GDS merge: level, extra arguments
# The kit has no layout of fakeram7_64x256, so it stays an empty cell, which sign-off takes
# as a black box with the LEF's pins.
define run_gds
	@echo "$(1) gds: running flow/gds.py, log $(BUILD)/$(1)/gds.log"
	@start=$$(date +%s); \
	if $(PYTHON_EXE) flow/gds.py --def $(BUILD)/$(1)/final.def --top $(1) \
	  --out $(BUILD)/$(1)/final.gds --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) \
	  --black-box fakeram7_64x256 $(2) > $(BUILD)/$(1)/gds.log 2>&1; then \
	  echo "$(1) gds: done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -20 $(BUILD)/$(1)/gds.log; echo "$(1) gds: FAILED, see $(BUILD)/$(1)/gds.log"; exit 1; \
	fi
	@grep -e "cells, .* instances" -e "vias of" $(BUILD)/$(1)/gds.log | sed 's/^/$(1) /'
endef

# Threads of the routing and ECO stages by level
# The lane routes beside the top's synthesis at the common count. The top routes when the
# lane's sign-off has ended.
cpr_lane_ROUTE_THREADS := $(THREADS)
cpr_top_ROUTE_THREADS := $(ROUTE_THREADS)

# Stages of one level from its clock tree: level, short name, GDS stamps, GDS arguments,
# GDS prerequisites
define backend_rules
$(BUILD)/$(1)/route.hash: $(BUILD)/$(1)/cts.hash FORCE
	$$(call stamp,$(BUILD)/$(1)/cts.hash flow/setup.tcl flow/route.tcl constraints/$(1).sdc,$($(1)_ROUTE_THREADS) $(FLOW_MODE) $(REPAIR_PASSES))

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.hash | $(BUILD)/$(1)/cts.odb
	$$(call run_openroad,$(1),route,flow/route.tcl,THREADS=$($(1)_ROUTE_THREADS))
	@grep -e "^route:" -e "^timing" $(BUILD)/$(1)/route.log | sed 's/^/$(1) /'

$(BUILD)/$(1)/eco.hash: $(BUILD)/$(1)/route.hash FORCE
	$$(call stamp,$(BUILD)/$(1)/route.hash flow/setup.tcl flow/eco.tcl flow/eco.sh flow/spef_without.py constraints/$(1).sdc,$($(1)_ROUTE_THREADS) $(FLOW_MODE) $(REPAIR_PASSES))

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.hash | $(BUILD)/$(1)/route.odb
	@THREADS=$($(1)_ROUTE_THREADS) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) OPENROAD="$(OPENROAD)" sh flow/eco.sh
	@touch $$@

$(BUILD)/$(1)/final.hash: $(BUILD)/$(1)/eco.hash FORCE
	$$(call stamp,$(BUILD)/$(1)/eco.hash flow/setup.tcl flow/final.tcl constraints/$(1).sdc,$(THREADS) $(FLOW_MODE))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.hash | $(BUILD)/$(1)/eco.odb
	$$(call run_openroad,$(1),final,flow/final.tcl)
	@grep -e "^final:" -e "^timing" $(BUILD)/$(1)/final.log | sed 's/^/$(1) /'

$(BUILD)/$(1)/gds.hash: $(BUILD)/$(1)/final.hash $(3) FORCE
	$$(call stamp,$(BUILD)/$(1)/final.hash flow/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(3),$(GDS_LEFS) $(GDS_LIBRARIES))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.hash | $(BUILD)/$(1)/final.odb $(5)
	$$(call run_gds,$(1),$(4))

$(BUILD)/$(1)/routed.png: $(BUILD)/$(1)/final.odb flow/image_routed.tcl
	@echo "$(1) routed image: writing $$@"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image_routed.tcl \
	  > $(BUILD)/$(1)/routed_image.log 2>&1 || { tail -20 $(BUILD)/$(1)/routed_image.log; exit 1; }
	@test -s $$@

$(2)-routed-image: $(BUILD)/$(1)/routed.png
$(2)-route: $(BUILD)/$(1)/route.odb
$(2)-eco: $(BUILD)/$(1)/eco.odb
$(2)-final: $(BUILD)/$(1)/final.odb
$(2)-gds: $(BUILD)/$(1)/final.gds
endef

# The top places the routed lane by its abstract and streams the lane's own GDS.
$(eval $(call backend_rules,cpr_lane,lane,,,))
$(eval $(call backend_rules,cpr_top,top,$(BUILD)/cpr_lane/gds.hash $(BUILD)/cpr_lane/abstract.hash,\
  --lef $(BUILD)/cpr_lane/abstract/cpr_lane.lef --block $(BUILD)/cpr_lane/final.gds,\
  $(BUILD)/cpr_lane/final.gds $(BUILD)/cpr_lane/abstract/cpr_lane.lef))

# Lane views for the top, from the routed lane
# Each timing view is written in a session with its corner alone, because with several
# loaded the fast view gets the slow clock to output and hides hold misses at the top.
LANE_VIEWS := $(BUILD)/cpr_lane/abstract/cpr_lane.lef \
	$(foreach corner,$(CORNERS),$(BUILD)/cpr_lane/abstract/cpr_lane_$(corner).lib)

$(BUILD)/cpr_lane/abstract.hash: $(BUILD)/cpr_lane/final.hash FORCE
	$(call stamp,$(BUILD)/cpr_lane/final.hash flow/setup.tcl flow/abstract.tcl constraints/cpr_lane.sdc,$(THREADS) $(CORNERS))

$(LANE_VIEWS) &: $(BUILD)/cpr_lane/abstract.hash | $(BUILD)/cpr_lane/final.odb
	@mkdir -p $(BUILD)/cpr_lane/abstract
	@for corner in $(CORNERS); do \
	  echo "cpr_lane abstract: $$corner view, log $(BUILD)/cpr_lane/abstract_$$corner.log"; \
	  LEVEL=cpr_lane BUILD_DIR=$(BUILD)/cpr_lane ABSTRACT_CORNER=$$corner \
	    $(OPENROAD) flow/abstract.tcl > $(BUILD)/cpr_lane/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/cpr_lane/abstract_$$corner.log; echo "cpr_lane abstract: FAILED"; exit 1; }; \
	done
	@ls -l $(LANE_VIEWS)

lane-abstract: $(LANE_VIEWS)

# The GDS check must be seen to fail: each case leaves out the inputs that it lists, and
# every message that it expects must appear with no GDS written.
GDS_CASE := tests/cases/gds_missing_views
check-gds-bad: $(BUILD)/cpr_lane/final.odb
	@mkdir -p $(BUILD)/cases
	@dropped=$$(sed '/^#/d' $(GDS_CASE).drop | xargs); \
	echo "check-gds-bad: streaming the lane without $$dropped"; \
	keep() { for path in "$$@"; do [[ " $$dropped " == *" $$(basename $$path) "* ]] || echo "$$path"; done; }; \
	rm -f $(BUILD)/cases/gds_bad.gds; \
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/cpr_lane/final.def --top cpr_lane \
	  --out $(BUILD)/cases/gds_bad.gds --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $$(keep $(GDS_LEFS) | sed 's/^/--lef /') $$(keep $(GDS_LIBRARIES) | sed 's/^/--gds /') \
	  --black-box fakeram7_64x256 > $(BUILD)/cases/gds_bad.log 2>&1 && status=0 || status=$$?; \
	grep -e "^gds: [0-9]* errors" $(BUILD)/cases/gds_bad.log || true; \
	missing=""; \
	while read -r expected; do \
	  grep -q -F -- "$$expected" $(BUILD)/cases/gds_bad.log || missing="$$missing '$$expected'"; \
	done < <(sed '/^#/d' $(GDS_CASE).expect); \
	if [ $$status -eq 0 ] || [ -e $(BUILD)/cases/gds_bad.gds ] || [ -n "$$missing" ]; then \
	  echo "check-gds-bad: FAILED (exit $$status), the check missed:$$missing"; exit 1; \
	else \
	  echo "check-gds-bad: passed, the merge stopped on every missing input (exit $$status)"; \
	fi
