# Functional ECO of release 1.1 on the routed 1.0 top

ECO := $(BUILD)/cpr_top_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model sim tests designs

.PHONY: eco-src

# Patched copy of the sources
# The frozen sources stay as they are, so that make still rebuilds release 1.0. Each patch
# in eco/ is applied in name order to a copy.
$(ECO)/src.hash: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),src)

$(ECO)/src/patched: $(ECO)/src.hash
	@rm -rf $(ECO)/src
	@mkdir -p $(ECO)/src
	@cp -r $(ECO_COPIED) $(ECO)/src/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO)/src -p1 --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco-src: $(ECO)/src/patched
