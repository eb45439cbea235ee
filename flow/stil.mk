# Scan and test protocol

.PHONY: stil

# STIL files of both levels from their final netlists, checked against the stitch's chain
# descriptions, the block's from the ECO database of release 1.1. The target names no
# stage, so make never rebuilds the flow for it.
stil:
	python3 scripts/stil.py --out $(BUILD)/stil --top-netlist $(TOP_DIR)/final.v \
	  --top-chains $(TOP_DIR)/scan_chains.tsv --tap-source $(TOP_DIR)/src/rtl/jtag_tap.v cpr_lane cpr_top
