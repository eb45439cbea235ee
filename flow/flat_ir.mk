# Flat drop of the block at its bumps

.PHONY: flat-ir flat-ir-bad

# The check reads the final layouts and the last sign-off runs, and names no stage, so make
# never rebuilds the flow for it.
FLAT_IR_RUNS = LANE_SIGNOFF=$(BUILD)/signoff/$(notdir $(LANE_DIR)) TOP_SIGNOFF=$(BUILD)/signoff/$(notdir $(TOP_DIR))
flat-ir:
	$(FLAT_IR_RUNS) THREADS=4 scripts/flat_ir.sh
flat-ir-bad:
	$(FLAT_IR_RUNS) THREADS=4 scripts/flat_ir.sh --bad
