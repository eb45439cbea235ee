# Release 1.2: spare cells on both levels and the block's clock margin

SPARE_LANE := $(BUILD)/cpr_lane_spare
SPARE_TOP := $(BUILD)/cpr_top_spare
SPARE_VIEWS := $(BUILD)/views_spare

# sha256 of the released start databases (run clean-4)
RELEASED_LANE_SHA256 := 9908bc8a3eaa410fd5e647cf129a08115f082168334917b4a59bfcf409944c4c
RELEASED_TOP_SHA256 := c4ad4477f26a1b2e73d1117c116a99102f3adcb686fd714b4ba8fa7a10defa2a

.PHONY: spare-base spare-lane-place spare-lane-ties spare-lane-final spare-lane-gds spare-lane-abstract \
	spare-lane-views spare-lane-image spare-top-place spare-top-clock spare-top-ties spare-top-final \
	spare-top-gds spare-top-views spare-top-image spare-views spare-trial

# One OpenROAD session of a 1.2 stage: folder, stage, script, settings of its own
define spare_openroad
	@echo "$(notdir $(1)) $(2): running $(3), log $(1)/$(2).log"
	@start=$$(date +%s); \
	if $(4) BUILD_DIR=$(1) $(OPENROAD) $(3) > $(1)/$(2).log 2>&1; then \
	  echo "$(notdir $(1)) $(2): done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -20 $(1)/$(2).log; echo "$(notdir $(1)) $(2): FAILED, see $(1)/$(2).log"; exit 1; \
	fi
endef

# Check a start database against its released sum: database, sum
# A fix in metal only is valid only on the base that went to masks, so a start that differs
# stops the build.
define check_released
	@sum=$$(sha256sum $(1) | cut -d' ' -f1); \
	if [ "$$sum" != "$(2)" ]; then \
	  echo "spare: FAILED, $(1) has sha256 $$sum, not the released $(2)"; exit 1; \
	fi; \
	echo "spare: $(1) is the released database (sha256 $$sum)"
endef

spare-base: $(BUILD)/cpr_lane/final.odb $(ECO)/final.odb
	$(call check_released,$(BUILD)/cpr_lane/final.odb,$(RELEASED_LANE_SHA256))
	$(call check_released,$(ECO)/final.odb,$(RELEASED_TOP_SHA256))

# Lane: spares on release 1.0's routed lane
# The 1.2 stages stamp the start databases' content and name no release 1.0 target, so that
# the 1.2 lane can be built beside the top's flow without both makes stamping the same stages.
$(SPARE_LANE)/place.hash: FORCE
	$(call stamp,$(BUILD)/cpr_lane/final.odb flow/setup.tcl flow/spare_setup.tcl flow/spare_place.tcl flow/spare_plan.py,$(THREADS))

$(SPARE_LANE)/place.odb: $(SPARE_LANE)/place.hash
	$(call check_released,$(BUILD)/cpr_lane/final.odb,$(RELEASED_LANE_SHA256))
	$(call spare_openroad,$(SPARE_LANE),place,flow/spare_place.tcl,LEVEL=cpr_lane \
	  SPARE_START=$(BUILD)/cpr_lane/final.odb SPARE_OUT=$@)
	@grep -e "^spare_place:" $(SPARE_LANE)/place.log | sed 's/^/cpr_lane_spare /'

$(SPARE_LANE)/ties.hash: $(SPARE_LANE)/place.hash FORCE
	$(call stamp,$(SPARE_LANE)/place.hash flow/spare_ties.tcl,$(THREADS))

$(SPARE_LANE)/ties.odb: $(SPARE_LANE)/ties.hash | $(SPARE_LANE)/place.odb
	$(call spare_openroad,$(SPARE_LANE),ties,flow/spare_ties.tcl,LEVEL=cpr_lane \
	  SPARE_INPUT=$(SPARE_LANE)/place.odb SPARE_OUT=$@)
	@grep -e "^spare_ties:" $(SPARE_LANE)/ties.log | sed 's/^/cpr_lane_spare /'

$(SPARE_LANE)/final.hash: $(SPARE_LANE)/ties.hash FORCE
	$(call stamp,$(SPARE_LANE)/ties.hash flow/spare_final.tcl constraints/cpr_lane.sdc,$(THREADS) $(FLOW_MODE))

$(SPARE_LANE)/final.odb: $(SPARE_LANE)/final.hash | $(SPARE_LANE)/ties.odb
	$(call spare_openroad,$(SPARE_LANE),final,flow/spare_final.tcl,LEVEL=cpr_lane SPARE_INPUT=$(SPARE_LANE)/ties.odb)
	@grep -e "^final:" -e "^timing" $(SPARE_LANE)/final.log | sed 's/^/cpr_lane_spare /'
	@cp $(BUILD)/cpr_lane/scan_chains.tsv $(SPARE_LANE)/scan_chains.tsv

$(SPARE_LANE)/gds.hash: $(SPARE_LANE)/final.hash FORCE
	$(call stamp,$(SPARE_LANE)/final.hash flow/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt,$(GDS_LEFS) $(GDS_LIBRARIES))

$(SPARE_LANE)/final.gds: $(SPARE_LANE)/gds.hash | $(SPARE_LANE)/final.odb
	@echo "cpr_lane_spare gds: running flow/gds.py, log $(SPARE_LANE)/gds.log"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py --def $(SPARE_LANE)/final.def --top cpr_lane --out $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) \
	  --black-box fakeram7_64x256 > $(SPARE_LANE)/gds.log 2>&1 \
	  || { tail -20 $(SPARE_LANE)/gds.log; echo "cpr_lane_spare gds: FAILED"; exit 1; }; \
	echo "cpr_lane_spare gds: done in $$(( $$(date +%s) - start )) s"

# The 1.2 lane's own views for the 1.2 block, one corner a session
SPARE_LANE_VIEWS := $(SPARE_LANE)/abstract/cpr_lane.lef \
	$(foreach corner,$(CORNERS),$(SPARE_LANE)/abstract/cpr_lane_$(corner).lib)

$(SPARE_LANE)/abstract.hash: $(SPARE_LANE)/final.hash FORCE
	$(call stamp,$(SPARE_LANE)/final.hash flow/setup.tcl flow/abstract.tcl constraints/cpr_lane.sdc,$(THREADS) $(CORNERS))

$(SPARE_LANE_VIEWS) &: $(SPARE_LANE)/abstract.hash | $(SPARE_LANE)/final.odb
	@mkdir -p $(SPARE_LANE)/abstract
	@for corner in $(CORNERS); do \
	  echo "cpr_lane_spare abstract: $$corner view, log $(SPARE_LANE)/abstract_$$corner.log"; \
	  LEVEL=cpr_lane BUILD_DIR=$(SPARE_LANE) ABSTRACT_CORNER=$$corner \
	    $(OPENROAD) flow/abstract.tcl > $(SPARE_LANE)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(SPARE_LANE)/abstract_$$corner.log; echo "cpr_lane_spare abstract: FAILED"; exit 1; }; \
	done

spare-lane-place: $(SPARE_LANE)/place.odb
spare-lane-ties: $(SPARE_LANE)/ties.odb
spare-lane-final: $(SPARE_LANE)/final.odb
spare-lane-gds: $(SPARE_LANE)/final.gds
spare-lane-abstract: $(SPARE_LANE_VIEWS)

# Block: spares on release 1.1's ECO database, with the 1.2 lane's views
$(SPARE_TOP)/place.hash: $(SPARE_LANE)/abstract.hash FORCE
	$(call stamp,$(ECO)/final.odb $(SPARE_LANE)/abstract.hash flow/setup.tcl flow/spare_setup.tcl flow/spare_place.tcl flow/spare_plan.py,$(THREADS))

$(SPARE_TOP)/place.odb: $(SPARE_TOP)/place.hash | $(SPARE_LANE_VIEWS)
	$(call check_released,$(ECO)/final.odb,$(RELEASED_TOP_SHA256))
	$(call spare_openroad,$(SPARE_TOP),place,flow/spare_place.tcl,LEVEL=cpr_top LANE_DIR=$(SPARE_LANE) \
	  SPARE_START=$(ECO)/final.odb SPARE_OUT=$@)
	@grep -e "^spare_place:" $(SPARE_TOP)/place.log | sed 's/^/cpr_top_spare /'

# Clock change at the block, its nets routed with every other wire held
$(SPARE_TOP)/clock.hash: $(SPARE_TOP)/place.hash FORCE
	$(call stamp,$(SPARE_TOP)/place.hash flow/spare_clock.tcl flow/spare_clock_extract.tcl flow/spare_ties.tcl constraints/cpr_top.sdc,$(THREADS) $(FLOW_MODE))

$(SPARE_TOP)/clock.odb: $(SPARE_TOP)/clock.hash | $(SPARE_TOP)/place.odb
	$(call spare_openroad,$(SPARE_TOP),clock,flow/spare_clock.tcl,LEVEL=cpr_top LANE_DIR=$(SPARE_LANE) \
	  CLOCK_INPUT=$(SPARE_TOP)/place.odb CLOCK_OUT=$(SPARE_TOP)/clock_placed.odb)
	@grep -e "^spare_clock:" $(SPARE_TOP)/clock.log | sed 's/^/cpr_top_spare /'
	@if [ -s $(SPARE_TOP)/clock_nets.txt ]; then \
	  $(MAKE) -s spare-top-clock-route; \
	else \
	  echo "cpr_top_spare clock: no net changed, nothing to route"; cp $(SPARE_TOP)/clock_placed.odb $@; \
	fi

.PHONY: spare-top-clock-route
spare-top-clock-route:
	$(call spare_openroad,$(SPARE_TOP),clock_route,flow/spare_ties.tcl,LEVEL=cpr_top LANE_DIR=$(SPARE_LANE) \
	  SPARE_INPUT=$(SPARE_TOP)/clock_placed.odb SPARE_OUT=$(SPARE_TOP)/clock.odb \
	  ROUTE_NETS=$(SPARE_TOP)/clock_nets.txt ROUTE_LAYERS=M4-M7)
	@grep -e "^spare_ties:" $(SPARE_TOP)/clock_route.log | sed 's/^/cpr_top_spare clock /'

$(SPARE_TOP)/ties.hash: $(SPARE_TOP)/clock.hash FORCE
	$(call stamp,$(SPARE_TOP)/clock.hash flow/spare_ties.tcl,$(THREADS))

$(SPARE_TOP)/ties.odb: $(SPARE_TOP)/ties.hash | $(SPARE_TOP)/clock.odb
	$(call spare_openroad,$(SPARE_TOP),ties,flow/spare_ties.tcl,LEVEL=cpr_top LANE_DIR=$(SPARE_LANE) \
	  SPARE_INPUT=$(SPARE_TOP)/clock.odb SPARE_OUT=$@)
	@grep -e "^spare_ties:" $(SPARE_TOP)/ties.log | sed 's/^/cpr_top_spare /'

$(SPARE_TOP)/final.hash: $(SPARE_TOP)/ties.hash FORCE
	$(call stamp,$(SPARE_TOP)/ties.hash flow/spare_final.tcl flow/spare_frozen.py constraints/cpr_top.sdc,$(THREADS) $(FLOW_MODE))

$(SPARE_TOP)/final.odb: $(SPARE_TOP)/final.hash | $(SPARE_TOP)/ties.odb
	$(call spare_openroad,$(SPARE_TOP),final,flow/spare_final.tcl,LEVEL=cpr_top LANE_DIR=$(SPARE_LANE) \
	  SPARE_INPUT=$(SPARE_TOP)/ties.odb)
	@grep -e "^final:" -e "^timing" $(SPARE_TOP)/final.log | sed 's/^/cpr_top_spare /'
	@cp $(ECO)/bumps.toml $(ECO)/bumps.tcl $(SPARE_TOP)/
	@cp $(ECO)/scan_chains.tsv $(SPARE_TOP)/scan_chains.tsv
	@rm -rf $(SPARE_TOP)/src && cp -r $(ECO)/src $(SPARE_TOP)/src && cp tests/cases/*spare* $(SPARE_TOP)/src/tests/cases/
	@$(PYTHON_EXE) flow/spare_frozen.py --changes $(SPARE_TOP)/clock_change.tsv --start $(ECO)/final.odb \
	  --out $(SPARE_TOP)/frozen.toml

$(SPARE_TOP)/gds.hash: $(SPARE_TOP)/final.hash $(SPARE_LANE)/gds.hash $(SPARE_LANE)/abstract.hash FORCE
	$(call stamp,$(SPARE_TOP)/final.hash flow/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(SPARE_LANE)/gds.hash $(SPARE_LANE)/abstract.hash,$(GDS_LEFS) $(GDS_LIBRARIES))

$(SPARE_TOP)/final.gds: $(SPARE_TOP)/gds.hash | $(SPARE_TOP)/final.odb $(SPARE_LANE)/final.gds $(SPARE_LANE_VIEWS)
	@echo "cpr_top_spare gds: running flow/gds.py, log $(SPARE_TOP)/gds.log"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py --def $(SPARE_TOP)/final.def --top cpr_top --out $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) \
	  --black-box fakeram7_64x256 --lef $(SPARE_LANE)/abstract/cpr_lane.lef --block $(SPARE_LANE)/final.gds \
	  > $(SPARE_TOP)/gds.log 2>&1 || { tail -20 $(SPARE_TOP)/gds.log; echo "cpr_top_spare gds: FAILED"; exit 1; }; \
	echo "cpr_top_spare gds: done in $$(( $$(date +%s) - start )) s"

spare-top-place: $(SPARE_TOP)/place.odb
spare-top-clock: $(SPARE_TOP)/clock.odb
spare-top-ties: $(SPARE_TOP)/ties.odb
spare-top-final: $(SPARE_TOP)/final.odb
spare-top-gds: $(SPARE_TOP)/final.gds

# Pictures of the spare maps
$(SPARE_LANE)/spares.png: $(SPARE_LANE)/final.odb flow/spare_image.tcl
	@LEVEL=cpr_lane BUILD_DIR=$(SPARE_LANE) SPARE_DB=$(SPARE_LANE)/final.odb SPARE_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/spare_image.tcl > $(SPARE_LANE)/spare_image.log 2>&1 \
	  || { tail -20 $(SPARE_LANE)/spare_image.log; exit 1; }
	@test -s $@

$(SPARE_TOP)/spares.png: $(SPARE_TOP)/final.odb flow/spare_image.tcl
	@LEVEL=cpr_top BUILD_DIR=$(SPARE_TOP) LANE_DIR=$(SPARE_LANE) SPARE_DB=$(SPARE_TOP)/final.odb SPARE_IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/spare_image.tcl > $(SPARE_TOP)/spare_image.log 2>&1 \
	  || { tail -20 $(SPARE_TOP)/spare_image.log; exit 1; }
	@test -s $@

spare-lane-image: $(SPARE_LANE)/spares.png
spare-top-image: $(SPARE_TOP)/spares.png

# Hand-off views of release 1.2, from the 1.2 databases
$(SPARE_VIEWS)/cpr_lane/views.hash: FORCE | $(SPARE_LANE)/final.odb $(SPARE_LANE)/final.gds
	$(call stamp,$(SPARE_LANE)/final.odb $(SPARE_LANE)/final.v $(SPARE_LANE)/final.gds \
	  $(foreach corner,$(CORNERS),$(SPARE_LANE)/final_$(corner).spef) \
	  constraints/cpr_lane.sdc flow/setup.tcl flow/spare_setup.tcl flow/views.tcl flow/views.sh,$(VIEW_THREADS))

$(SPARE_VIEWS)/cpr_lane/views.done: $(SPARE_VIEWS)/cpr_lane/views.hash
	@THREADS=$(VIEW_THREADS) VIEWS_DIR=$(SPARE_VIEWS) LANE_DIR=$(SPARE_LANE) TOP_DIR=$(SPARE_TOP) flow/views.sh cpr_lane
	@touch $@

$(SPARE_VIEWS)/cpr_top/views.hash: FORCE | $(SPARE_TOP)/final.odb $(SPARE_TOP)/final.gds $(SPARE_LANE_VIEWS)
	$(call stamp,$(SPARE_TOP)/final.odb $(SPARE_TOP)/final.v $(SPARE_TOP)/final.gds \
	  $(foreach corner,$(CORNERS),$(SPARE_TOP)/final_$(corner).spef) \
	  constraints/cpr_top.sdc flow/setup.tcl flow/spare_setup.tcl flow/views.tcl flow/views.sh $(SPARE_LANE_VIEWS),$(VIEW_THREADS))

$(SPARE_VIEWS)/cpr_top/views.done: $(SPARE_VIEWS)/cpr_top/views.hash
	@THREADS=$(VIEW_THREADS) VIEWS_DIR=$(SPARE_VIEWS) LANE_DIR=$(SPARE_LANE) TOP_DIR=$(SPARE_TOP) flow/views.sh cpr_top
	@touch $@

$(SPARE_VIEWS)/manifest.tsv: $(SPARE_VIEWS)/cpr_lane/views.done $(SPARE_VIEWS)/cpr_top/views.done
	@VIEWS_DIR=$(SPARE_VIEWS) LANE_DIR=$(SPARE_LANE) TOP_DIR=$(SPARE_TOP) flow/views.sh manifest
	@touch $@

spare-lane-views: $(SPARE_VIEWS)/cpr_lane/views.done
spare-top-views: $(SPARE_VIEWS)/cpr_top/views.done
spare-views: $(SPARE_VIEWS)/manifest.tsv


# Trial of a metal-only change on a scratch copy of the 1.2 block
# One spare flop becomes a toggle through a spare XOR, clocked from the nearest clk_core
# leaf, and its nets are routed with every other wire held. Nothing of it ships: sign-off's
# frozen check then judges it against the 1.2 block with the base layers kept.
SPARE_TRIAL := $(BUILD)/spare_trial

spare-trial: $(SPARE_TOP)/final.odb
	@rm -rf $(SPARE_TRIAL) && mkdir -p $(SPARE_TRIAL)
	$(call spare_openroad,$(SPARE_TRIAL),edit,flow/spare_trial.tcl,LEVEL=cpr_top LANE_DIR=$(SPARE_LANE) \
	  TRIAL_INPUT=$(SPARE_TOP)/final.odb TRIAL_OUT=$(SPARE_TRIAL)/edit.odb)
	@grep -e "^spare_trial:" $(SPARE_TRIAL)/edit.log
	$(call spare_openroad,$(SPARE_TRIAL),route,flow/spare_ties.tcl,LEVEL=cpr_top LANE_DIR=$(SPARE_LANE) \
	  SPARE_INPUT=$(SPARE_TRIAL)/edit.odb SPARE_OUT=$(SPARE_TRIAL)/trial.odb ROUTE_NETS=$(SPARE_TRIAL)/trial_nets.txt \
	  ROUTE_LAYERS=M2-M4)
	@grep -e "^spare_ties:" $(SPARE_TRIAL)/route.log
	@{ echo "# generated by make spare-trial from signoff/cpr_top_spare.toml"; \
	  sed -e 's|, "signoff/cpr_top_spare_frozen.toml"||' \
	    -e 's|^odb = .*|odb = "$(SPARE_TRIAL)/trial.odb"|' signoff/cpr_top_spare.toml; \
	  printf '\n[frozen]\nstart = "$(SPARE_TOP)/final.odb"\nkeep = ["base_layers", "pins", "pin_order", "outline"]\n'; \
	} > $(SPARE_TRIAL)/trial.toml
	signoff run $(SPARE_TRIAL)/trial.toml --only frozen --out $(SPARE_TRIAL)/signoff -v
