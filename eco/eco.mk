# ============================================================================
# eco.mk : release 1.1, the fill_late ECO on the routed 1.0 layout
# ============================================================================

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_STAMPS  := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# ----------------------------------------------------------------------------
# Patched copy of the RTL, testbench and model
# ----------------------------------------------------------------------------

# The frozen sources stay as they are. The patches apply to a copy, which
# gets its own design file for synthesis and sign-off.
$(ECO_STAMPS)/src.sha256: design.json $(RTL_FILES) $(wildcard tb/*.sv model/*.sv) $(ECO_PATCHES) \
        eco/design_json.py

$(ECO_DIR)/design.json: $(ECO_STAMPS)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON_EXE) eco/design_json.py design.json $(ECO_SRC) $@

ECO_RTL_PACKAGES = $(ECO_SRC)/rtl/txfa_pkg.sv $(filter-out $(ECO_SRC)/rtl/txfa_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*_pkg.sv)))
ECO_RTL_MODULES  = $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

eco-src: $(ECO_DIR)/design.json

.PHONY: eco-src
