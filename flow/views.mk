# Hand-off views of both levels

VIEWS := $(BUILD)/views
# Views repeat exactly only at a fixed thread count.
VIEW_THREADS := 4

.PHONY: views

# Views of one level: level, folder of its final database, other levels' views that its
# sessions read
# A level's views are written again only when the content of its final database, netlist,
# GDS, parasitics, constraints or view scripts changes. flow/views.sh then keeps every view
# whose content is the same as before.
define view_rules
$(VIEWS)/$(1)/views.hash: FORCE | $(2)/final.odb $(2)/final.gds $(3)
	$$(call stamp,$(2)/final.odb $(2)/final.v $(2)/final.gds \
	  $(foreach corner,$(CORNERS),$(2)/final_$(corner).spef) \
	  constraints/$(1).sdc flow/setup.tcl flow/views.tcl flow/views.sh $(3),$(VIEW_THREADS))

$(VIEWS)/$(1)/views.done: $(VIEWS)/$(1)/views.hash
	@THREADS=$(VIEW_THREADS) TOP_DIR=$(BUILD)/cpr_top_eco LANE_DIR=$(BUILD)/cpr_lane flow/views.sh $(1)
	@touch $$@
endef

$(eval $(call view_rules,cpr_lane,$(BUILD)/cpr_lane,))
# The block's views come from the ECO database of release 1.1, and its sessions read the
# lane's timing views (flow/setup.tcl).
$(eval $(call view_rules,cpr_top,$(BUILD)/cpr_top_eco,$(LANE_VIEWS)))

# Manifest of every view and the database that it came from
$(VIEWS)/manifest.tsv: $(VIEWS)/cpr_lane/views.done $(VIEWS)/cpr_top/views.done
	@TOP_DIR=$(BUILD)/cpr_top_eco LANE_DIR=$(BUILD)/cpr_lane flow/views.sh manifest
	@touch $@

views: $(VIEWS)/manifest.tsv
