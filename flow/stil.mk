# Scan and test protocol

.PHONY: stil

# STIL files of both levels from their final netlists, checked against the stitch's chain
# descriptions, from the databases in LANE_DIR and TOP_DIR (release 1.2). The target names no
# stage, so make never rebuilds the flow for it.
stil:
	python3 scripts/stil.py --out $(BUILD)/stil --lane-netlist $(LANE_DIR)/final.v \
	  --lane-chains $(LANE_DIR)/scan_chains.tsv --top-netlist $(TOP_DIR)/final.v \
	  --top-chains $(TOP_DIR)/scan_chains.tsv --tap-source $(TOP_DIR)/src/rtl/jtag_tap.v cpr_lane cpr_top
