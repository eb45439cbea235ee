# Release 1.4: valid bits beside their words in both delay lines, as an ECO on release 1.3's databases

MEND_LANE := $(BUILD)/cpr_lane_mend
MEND_TOP := $(BUILD)/cpr_top_mend
MEND_VIEWS := $(BUILD)/views_mend
MEND_SRC := $(MEND_TOP)/src
MEND_PATCHES := $(FIX_PATCHES) $(sort $(wildcard eco/1.4/*.patch))
MEND_LANE_VIEWS := $(MEND_LANE)/abstract/cpr_lane.lef \
	$(foreach corner,$(CORNERS),$(MEND_LANE)/abstract/cpr_lane_$(corner).lib)

# sha256 of release 1.3's databases (run fix-2)
FIX_LANE_SHA256 := ca323e10242413aa4bf5bd31333a5cfdef314276ecfc2156108db138b71ae2db
FIX_TOP_SHA256 := 604e72882a595043660083a82d7d0e9bfb0a34a3ae733a9c24ddd8ea7a84ccbd

.PHONY: mend-src mend-base mend-lane-synth mend-lane-cones mend-lane-patch mend-lane-route \
	mend-lane-timing mend-lane-final mend-lane-gds mend-lane-abstract mend-lane-image mend-top-synth \
	mend-top-cones mend-top-patch mend-top-place mend-top-route mend-top-timing mend-top-electrical mend-top-last mend-top-final \
	mend-top-gds mend-top-image mend-lane-views mend-top-views mend-views

mend-base:
	$(call check_released,$(FIX_LANE)/final.odb,$(FIX_LANE_SHA256))
	$(call check_released,$(FIX_TOP)/final.odb,$(FIX_TOP_SHA256))

# Patched copy of the sources
# The patches of releases 1.1 and 1.3 come first, then those of release 1.4 in name order.
$(MEND_TOP)/src.hash: FORCE
	$(call stamp,$(MEND_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),src)

$(MEND_SRC)/patched: $(MEND_TOP)/src.hash
	@rm -rf $(MEND_SRC)
	@mkdir -p $(MEND_SRC)
	@cp -r $(ECO_COPIED) $(MEND_SRC)/
	@for patch in $(MEND_PATCHES); do \
	  echo "mend: applying $$patch"; \
	  patch -d $(MEND_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "mend: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

mend-src: $(MEND_SRC)/patched

# Synthesis of one level from the patched copy: folder, level
# The stamp holds the patched RTL alone, so that a change of the bench leaves the layout as it is.
define mend_synth_rules
$(1)/synth.hash: $(MEND_SRC)/patched FORCE
	$$(call stamp,$(MEND_SRC)/rtl/*.v flow/synth.tcl $(FLOW_HOME)/scripts/abc_speed.script,$(2) $(CLOCK_PERIOD_PS))

$(1)/synth.v: $(1)/synth.hash | $(MEND_SRC)/patched
	@echo "$(notdir $(1)) synth: running flow/synth.tcl on the patched copy, log $(1)/synth.log"
	@start=$$$$(date +%s); \
	cd $(MEND_SRC) && LEVEL=$(2) BUILD_DIR=$(abspath $(1)) $(YOSYS) -c $(CURDIR)/flow/synth.tcl \
	  > $(abspath $(1))/synth.log 2>&1 || { tail -20 $(abspath $(1))/synth.log; echo "$(notdir $(1)) synth: FAILED"; exit 1; }; \
	echo "$(notdir $(1)) synth: done in $$$$(( $$$$(date +%s) - start )) s"
	@grep -e "cells$$$$" -e "Chip area" $(1)/synth_stat.txt | sed 's/^/$(notdir $(1)) synth: /'

# Registers of the routed level that the changed netlist no longer holds
$(1)/gone.txt: $(1)/synth.hash flow/mend_gone.py | $(1)/synth.v
	@python3 flow/mend_gone.py $(3)/final.v $(1)/synth.v --out $$@.new | sed 's/^/$(notdir $(1)) /'
	@mv $$@.new $$@
endef
$(eval $(call mend_synth_rules,$(MEND_LANE),cpr_lane,$(FIX_LANE)))
$(eval $(call mend_synth_rules,$(MEND_TOP),cpr_top,$(FIX_TOP)))

# Changed cones, against the routed netlist of release 1.3
# The new cells and nets take names of their own, since release 1.3's patch took the fix_ names.
$(eval $(call fix_cones_rules,$(MEND_LANE),$(FIX_LANE),$(FIX_LANE_SHA256),--prefix mend))
# The block's cones and every stage after them follow the content of the 1.4 lane's views.
$(eval $(call fix_cones_rules,$(MEND_TOP),$(FIX_TOP),$(FIX_TOP_SHA256),--liberty $(MEND_LANE)/abstract/cpr_lane_slow.lib --prefix mend,$(MEND_LANE)/abstract.hash))

# Sessions of the released ECO stages on the block, in a folder in which build/cpr_lane is the
# 1.4 lane
MEND_SESSION := $(MEND_TOP)/session
$(MEND_SESSION)/ready:
	@mkdir -p $(MEND_SESSION)/build
	@ln -sfn $(CURDIR)/flow $(MEND_SESSION)/flow
	@ln -sfn $(CURDIR)/constraints $(MEND_SESSION)/constraints
	@ln -sfn $(abspath $(MEND_LANE)) $(MEND_SESSION)/build/cpr_lane
	@touch $@

# Patch, route, timing and final database of one level: folder, level, start folder, start sum,
# settings, session folder, threads of the route and timing stages, the stage before the final one,
# the timing stage's scripts, the stage whose database the route takes
define mend_level_rules
$(1)/patch.hash: $(1)/patch.json $(1)/gone.txt FORCE
	$$(call stamp,$(1)/patch.json $(1)/gone.txt $(3)/final.odb $(3)/scan_chains.tsv flow/setup.tcl flow/spare_setup.tcl flow/mend_patch.tcl constraints/$(2).sdc,$(THREADS) $(5))

$(1)/patch.odb: $(1)/patch.hash
	$$(call check_released,$(3)/final.odb,$(4))
	$$(call fix_openroad,$(1),patch,flow/mend_patch.tcl,LEVEL=$(2) LANE_DIR=$(MEND_LANE) $(5) \
	  ECO_START=$(3)/final.odb ECO_PATCH=$(1)/patch.json ECO_CHAINS=$(3)/scan_chains.tsv MEND_GONE=$(1)/gone.txt)
	@grep -e "^mend_patch: [0-9]" -e "^mend_patch: chain" -e "^mend_patch: .* leaves" $(1)/patch.log | sed 's/^/$(notdir $(1)) /'

$(1)/route.hash: $(1)/$(10).hash FORCE
	$$(call stamp,$(1)/$(10).hash flow/setup.tcl flow/eco.tcl,$(7))

$(1)/route.odb: $(1)/route.hash | $(1)/$(10).odb $(6)
	@echo "$(notdir $(1)) route: running flow/eco.tcl (route step), log $(1)/route.log"
	@start=$$$$(date +%s); \
	cd $(if $(6),$(MEND_SESSION),$(CURDIR)) && THREADS=$(7) LEVEL=$(2) BUILD_DIR=$(abspath $(1)) \
	  ECO_STEP=route ECO_INPUT=$(abspath $(1))/$(10).odb $(OPENROAD) flow/eco.tcl > $(abspath $(1))/route.log 2>&1 \
	  || { tail -20 $(abspath $(1))/route.log; echo "$(notdir $(1)) route: FAILED"; exit 1; }; \
	echo "$(notdir $(1)) route: done in $$$$(( $$$$(date +%s) - start )) s"
	@mv $(1)/eco_routed.odb $$@
	@grep -e "^eco: route" $(1)/route.log | sed 's/^/$(notdir $(1)) /'

$(1)/eco.hash: $(1)/route.hash FORCE
	$$(call stamp,$(1)/route.hash flow/setup.tcl flow/eco.tcl $(9) flow/spef_without.py constraints/$(2).sdc,$(7) $(FLOW_MODE) $(REPAIR_PASSES))

$(1)/eco.odb: $(1)/eco.hash | $(1)/route.odb $(6)
	@cd $(if $(6),$(MEND_SESSION),$(CURDIR)) && THREADS=$(7) LEVEL=$(2) BUILD_DIR=$(abspath $(1)) \
	  OPENROAD="$(OPENROAD)" sh $(firstword $(9))
	@touch $$@

$(1)/final.hash: $(1)/$(8).hash FORCE
	$$(call stamp,$(1)/$(8).hash flow/spare_setup.tcl flow/spare_final.tcl constraints/$(2).sdc,$(THREADS) $(FLOW_MODE))

$(1)/final.odb: $(1)/final.hash | $(1)/$(8).odb
	$$(call fix_openroad,$(1),final,flow/spare_final.tcl,LEVEL=$(2) LANE_DIR=$(MEND_LANE) SPARE_INPUT=$(1)/$(8).odb)
	@grep -e "^final:" -e "^timing" $(1)/final.log | sed 's/^/$(notdir $(1)) /'

# The frozen table names the cells that the patch removed, with the gone registers and their
# cones, and the released cells that the timing repair resized and moved.
$(1)/frozen_final.toml: $(1)/final.hash flow/fix_frozen.py | $(1)/final.odb
	@python3 flow/fix_frozen.py --start $(3)/final.def --final $(1)/final.def \
	  --removed $(1)/mend_removed.txt --start-odb $(3)/final.odb --out $$@ | sed 's/^/$(notdir $(1)) /'
endef
# Both levels reuse released gates and put a root buffer ahead of a wide set of new loads
# (flow/mend_patch.tcl). The lane's route and timing take four threads, since they run beside
# the block's flow.
# The block's timing stage routes again the nets of any violations that its router leaves
# (flow/mend_eco.sh).
$(eval $(call mend_level_rules,$(MEND_LANE),cpr_lane,$(FIX_LANE),$(FIX_LANE_SHA256),FIX_CHAIN_CAP=1 FIX_REUSE=1 FIX_ROOT_BUFFER=1,,4,eco,flow/eco.sh,patch))
# Its route takes the new cells as placed again on their nets' bounding boxes (flow/mend_place.tcl),
# and its final stage starts from the last repair (flow/mend_last.sh), after the electrical stage.
$(eval $(call mend_level_rules,$(MEND_TOP),cpr_top,$(FIX_TOP),$(FIX_TOP_SHA256),FIX_CHAIN_CAP=13 FIX_REUSE=1 FIX_ROOT_BUFFER=1,$(MEND_SESSION)/ready,$(ROUTE_THREADS),last,flow/mend_eco.sh flow/mend_reroute.tcl,place))

# The block's new cells placed again, each where its nets' bounding boxes are least, the new
# flops within 5 um in each axis of their clock leaf's buffer (flow/mend_place.tcl): in run
# mend-1 the patch's placement pulled the coarse line's valid tap towards its select flops,
# away from its data
MEND_PLACE_ROUNDS := 40
MEND_LEAF_REACH := 5
$(MEND_TOP)/place.hash: $(MEND_TOP)/patch.hash FORCE
	$(call stamp,$(MEND_TOP)/patch.hash $(FIX_TOP)/final.def flow/setup.tcl flow/spare_setup.tcl flow/mend_place.tcl,$(THREADS) $(MEND_PLACE_ROUNDS) $(MEND_LEAF_REACH))

$(MEND_TOP)/place.odb: $(MEND_TOP)/place.hash | $(MEND_TOP)/patch.odb
	$(call fix_openroad,$(MEND_TOP),place,flow/mend_place.tcl,LEVEL=cpr_top LANE_DIR=$(MEND_LANE) \
	  MEND_INPUT=$(MEND_TOP)/patch.odb MEND_START_DEF=$(FIX_TOP)/final.def MEND_PLACE_ROUNDS=$(MEND_PLACE_ROUNDS) \
	  MEND_LEAF_REACH=$(MEND_LEAF_REACH))
	@grep "^mend_place: " $(MEND_TOP)/place.log | sed 's/^/cpr_top_mend /'

# Slew and capacitance repair of the block by splitting loads
$(MEND_TOP)/electrical.hash: $(MEND_TOP)/eco.hash FORCE
	$(call stamp,$(MEND_TOP)/eco.hash flow/setup.tcl flow/fix_electrical.tcl flow/eco.tcl constraints/cpr_top.sdc,$(ROUTE_THREADS) $(FLOW_MODE))

$(MEND_TOP)/electrical.odb: $(MEND_TOP)/electrical.hash | $(MEND_TOP)/eco.odb $(MEND_SESSION)/ready
	@echo "cpr_top_mend electrical: running flow/fix_electrical.tcl, log $(MEND_TOP)/electrical.log"
	@cd $(MEND_SESSION) && THREADS=$(ROUTE_THREADS) LEVEL=cpr_top BUILD_DIR=$(abspath $(MEND_TOP)) \
	  FIX_INPUT=$(abspath $(MEND_TOP))/eco.odb FIX_SPEF=$(abspath $(MEND_TOP))/eco.spef \
	  FIX_OUTPUT=$(abspath $(MEND_TOP))/electrical_placed.odb $(OPENROAD) flow/fix_electrical.tcl \
	  > $(abspath $(MEND_TOP))/electrical.log 2>&1 || { tail -20 $(abspath $(MEND_TOP))/electrical.log; echo "cpr_top_mend electrical: FAILED"; exit 1; }
	@grep "^fix_electrical:" $(MEND_TOP)/electrical.log | sed 's/^/cpr_top_mend /'
	@if grep -q "^fix_electrical: 0 buffers inserted" $(MEND_TOP)/electrical.log; then \
	  cp $(MEND_TOP)/eco.odb $@; cp $(MEND_TOP)/eco.spef $(MEND_TOP)/electrical.spef; \
	else \
	  cd $(MEND_SESSION) && THREADS=$(ROUTE_THREADS) LEVEL=cpr_top BUILD_DIR=$(abspath $(MEND_TOP)) ECO_STEP=route \
	    ECO_INPUT=$(abspath $(MEND_TOP))/electrical_placed.odb $(OPENROAD) flow/eco.tcl > $(abspath $(MEND_TOP))/electrical_route.log 2>&1 \
	    || { tail -20 $(abspath $(MEND_TOP))/electrical_route.log; echo "cpr_top_mend electrical route: FAILED"; exit 1; }; \
	  mv $(abspath $(MEND_TOP))/eco_routed.odb $(abspath $@); \
	  grep -e "^eco: route" $(abspath $(MEND_TOP))/electrical_route.log | sed 's/^/cpr_top_mend /'; \
	  THREADS=$(ROUTE_THREADS) LEVEL=cpr_top BUILD_DIR=$(abspath $(MEND_TOP)) ECO_STEP=extract ECO_INPUT=$(abspath $@) \
	    ECO_SPEF=$(abspath $(MEND_TOP))/electrical.spef $(OPENROAD) flow/eco.tcl > $(abspath $(MEND_TOP))/electrical_extract.log 2>&1 || exit 1; \
	  for mode in func capture mbist shift; do \
	    THREADS=4 LEVEL=cpr_top BUILD_DIR=$(abspath $(MEND_TOP)) ECO_STEP=report FLOW_MODE=$$mode ECO_INPUT=$(abspath $@) \
	      ECO_SPEF=$(abspath $(MEND_TOP))/electrical.spef $(OPENROAD) flow/eco.tcl > $(abspath $(MEND_TOP))/electrical_report_$$mode.log 2>&1 || exit 1; \
	    grep -e "^timing eco_routed" $(abspath $(MEND_TOP))/electrical_report_$$mode.log | sed "s/^/cpr_top_mend $$mode /"; \
	  done; \
	fi

# Last repair of the block: repeaters on single-load nets over the slew limit, which the
# electrical stage cannot split, and setup with the pin swaps that the timing stage's sessions
# drop where a repair changes no cell (flow/mend_last.sh, flow/mend_last.tcl)
$(MEND_TOP)/last.hash: $(MEND_TOP)/electrical.hash FORCE
	$(call stamp,$(MEND_TOP)/electrical.hash flow/setup.tcl flow/eco.tcl flow/mend_last.sh flow/mend_last.tcl flow/mend_reroute.tcl flow/spef_without.py constraints/cpr_top.sdc,$(ROUTE_THREADS) $(FLOW_MODE) $(REPAIR_PASSES))

$(MEND_TOP)/last.odb: $(MEND_TOP)/last.hash | $(MEND_TOP)/electrical.odb $(MEND_SESSION)/ready
	@cd $(MEND_SESSION) && THREADS=$(ROUTE_THREADS) LEVEL=cpr_top BUILD_DIR=$(abspath $(MEND_TOP)) \
	  OPENROAD="$(OPENROAD)" sh flow/mend_last.sh
	@touch $@

mend-top-last: $(MEND_TOP)/last.odb

$(MEND_TOP)/cones.hash: $(MEND_LANE)/abstract.hash
$(MEND_TOP)/patch.json $(MEND_TOP)/patch.odb: | $(MEND_LANE_VIEWS)

# The block keeps release 1.3's bump map.
$(MEND_TOP)/bumps.toml: $(MEND_TOP)/final.hash
	@cp $(FIX_TOP)/bumps.toml $(FIX_TOP)/bumps.tcl $(MEND_TOP)/

# Lane GDS and views
$(MEND_LANE)/gds.hash: $(MEND_LANE)/final.hash FORCE
	$(call stamp,$(MEND_LANE)/final.hash flow/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt,$(GDS_LEFS) $(GDS_LIBRARIES))

$(MEND_LANE)/final.gds: $(MEND_LANE)/gds.hash | $(MEND_LANE)/final.odb
	@echo "cpr_lane_mend gds: running flow/gds.py, log $(MEND_LANE)/gds.log"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py --def $(MEND_LANE)/final.def --top cpr_lane --out $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) \
	  --black-box fakeram7_64x256 > $(MEND_LANE)/gds.log 2>&1 \
	  || { tail -20 $(MEND_LANE)/gds.log; echo "cpr_lane_mend gds: FAILED"; exit 1; }; \
	echo "cpr_lane_mend gds: done in $$(( $$(date +%s) - start )) s"

# The 1.4 lane's own views for the 1.4 block, one corner a session
$(MEND_LANE)/abstract.hash: $(MEND_LANE)/final.hash FORCE
	$(call stamp,$(MEND_LANE)/final.hash flow/setup.tcl flow/abstract.tcl constraints/cpr_lane.sdc,$(THREADS) $(CORNERS))

$(MEND_LANE_VIEWS) &: $(MEND_LANE)/abstract.hash | $(MEND_LANE)/final.odb
	@mkdir -p $(MEND_LANE)/abstract
	@for corner in $(CORNERS); do \
	  echo "cpr_lane_mend abstract: $$corner view, log $(MEND_LANE)/abstract_$$corner.log"; \
	  LEVEL=cpr_lane BUILD_DIR=$(MEND_LANE) ABSTRACT_CORNER=$$corner \
	    $(OPENROAD) flow/abstract.tcl > $(MEND_LANE)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(MEND_LANE)/abstract_$$corner.log; echo "cpr_lane_mend abstract: FAILED"; exit 1; }; \
	done

# Block GDS, with the 1.4 lane's
$(MEND_TOP)/gds.hash: $(MEND_TOP)/final.hash $(MEND_LANE)/gds.hash $(MEND_LANE)/abstract.hash FORCE
	$(call stamp,$(MEND_TOP)/final.hash flow/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(MEND_LANE)/gds.hash $(MEND_LANE)/abstract.hash,$(GDS_LEFS) $(GDS_LIBRARIES))

$(MEND_TOP)/final.gds: $(MEND_TOP)/gds.hash | $(MEND_TOP)/final.odb $(MEND_TOP)/bumps.toml $(MEND_TOP)/frozen_final.toml $(MEND_LANE)/final.gds $(MEND_LANE_VIEWS)
	@echo "cpr_top_mend gds: running flow/gds.py, log $(MEND_TOP)/gds.log"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py --def $(MEND_TOP)/final.def --top cpr_top --out $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) \
	  --black-box fakeram7_64x256 --lef $(MEND_LANE)/abstract/cpr_lane.lef --block $(MEND_LANE)/final.gds \
	  > $(MEND_TOP)/gds.log 2>&1 || { tail -20 $(MEND_TOP)/gds.log; echo "cpr_top_mend gds: FAILED"; exit 1; }; \
	echo "cpr_top_mend gds: done in $$(( $$(date +%s) - start )) s"

mend-lane-synth: $(MEND_LANE)/synth.v
mend-lane-cones: $(MEND_LANE)/patch.json
mend-lane-patch: $(MEND_LANE)/patch.odb
mend-lane-route: $(MEND_LANE)/route.odb
mend-lane-timing: $(MEND_LANE)/eco.odb
mend-lane-final: $(MEND_LANE)/final.odb $(MEND_LANE)/frozen_final.toml
mend-lane-gds: $(MEND_LANE)/final.gds $(MEND_LANE)/frozen_final.toml
mend-lane-abstract: $(MEND_LANE_VIEWS)
mend-top-synth: $(MEND_TOP)/synth.v
mend-top-cones: $(MEND_TOP)/patch.json
mend-top-patch: $(MEND_TOP)/patch.odb
mend-top-place: $(MEND_TOP)/place.odb
mend-top-route: $(MEND_TOP)/route.odb
mend-top-timing: $(MEND_TOP)/eco.odb
mend-top-electrical: $(MEND_TOP)/electrical.odb
mend-top-final: $(MEND_TOP)/final.odb $(MEND_TOP)/frozen_final.toml
mend-top-gds: $(MEND_TOP)/final.gds

# Layout pictures of the routed 1.4 levels
$(MEND_LANE)/routed.png: $(MEND_LANE)/final.odb flow/image_routed.tcl
	@LEVEL=cpr_lane BUILD_DIR=$(MEND_LANE) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image_routed.tcl \
	  > $(MEND_LANE)/routed_image.log 2>&1 || { tail -20 $(MEND_LANE)/routed_image.log; exit 1; }
	@test -s $@

$(MEND_TOP)/routed.png: $(MEND_TOP)/final.odb flow/image_routed.tcl
	@LEVEL=cpr_top BUILD_DIR=$(MEND_TOP) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image_routed.tcl \
	  > $(MEND_TOP)/routed_image.log 2>&1 || { tail -20 $(MEND_TOP)/routed_image.log; exit 1; }
	@test -s $@

mend-lane-image: $(MEND_LANE)/routed.png
mend-top-image: $(MEND_TOP)/routed.png

# Hand-off views of release 1.4, from the 1.4 databases
$(MEND_VIEWS)/cpr_lane/views.hash: FORCE | $(MEND_LANE)/final.odb $(MEND_LANE)/final.gds
	$(call stamp,$(MEND_LANE)/final.odb $(MEND_LANE)/final.v $(MEND_LANE)/final.gds \
	  $(foreach corner,$(CORNERS),$(MEND_LANE)/final_$(corner).spef) \
	  constraints/cpr_lane.sdc flow/setup.tcl flow/spare_setup.tcl flow/views.tcl flow/views.sh,$(VIEW_THREADS))

$(MEND_VIEWS)/cpr_lane/views.done: $(MEND_VIEWS)/cpr_lane/views.hash
	@THREADS=$(VIEW_THREADS) VIEWS_DIR=$(MEND_VIEWS) LANE_DIR=$(MEND_LANE) TOP_DIR=$(MEND_TOP) flow/views.sh cpr_lane
	@touch $@

$(MEND_VIEWS)/cpr_top/views.hash: FORCE | $(MEND_TOP)/final.odb $(MEND_TOP)/final.gds $(MEND_LANE_VIEWS)
	$(call stamp,$(MEND_TOP)/final.odb $(MEND_TOP)/final.v $(MEND_TOP)/final.gds \
	  $(foreach corner,$(CORNERS),$(MEND_TOP)/final_$(corner).spef) \
	  constraints/cpr_top.sdc flow/setup.tcl flow/spare_setup.tcl flow/views.tcl flow/views.sh $(MEND_LANE_VIEWS),$(VIEW_THREADS))

$(MEND_VIEWS)/cpr_top/views.done: $(MEND_VIEWS)/cpr_top/views.hash
	@THREADS=$(VIEW_THREADS) VIEWS_DIR=$(MEND_VIEWS) LANE_DIR=$(MEND_LANE) TOP_DIR=$(MEND_TOP) flow/views.sh cpr_top
	@touch $@

$(MEND_VIEWS)/manifest.tsv: $(MEND_VIEWS)/cpr_lane/views.done $(MEND_VIEWS)/cpr_top/views.done
	@VIEWS_DIR=$(MEND_VIEWS) LANE_DIR=$(MEND_LANE) TOP_DIR=$(MEND_TOP) flow/views.sh manifest
	@touch $@

mend-lane-views: $(MEND_VIEWS)/cpr_lane/views.done
mend-top-views: $(MEND_VIEWS)/cpr_top/views.done
mend-views: $(MEND_VIEWS)/manifest.tsv

# Block model by use, and on its bad case, from the 1.4 block's views
.PHONY: block-model block-model-bad
block-model: $(MEND_VIEWS)/cpr_top/views.done
	THREADS=4 scripts/block_model_check.sh $(MEND_VIEWS)/cpr_top
block-model-bad: $(MEND_VIEWS)/cpr_top/views.done
	THREADS=4 scripts/block_model_check.sh --bad $(MEND_VIEWS)/cpr_top
