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

eco-src: $(ECO_DIR)/design.json

.PHONY: eco-src

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The same synthesis as release 1.0's, on the patched copy. Its netlist is
# the reference of the ECO's equivalence checks, not the ECO's source.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RTL_FILES  = $(ECO_SRC)/rtl/txfa_pkg.sv \
                 $(filter-out $(ECO_SRC)/rtl/txfa_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*_pkg.sv))) \
                 $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

eco-synth: eco-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-synth

# ----------------------------------------------------------------------------
# Layout stages on the routed 1.0 database
# ----------------------------------------------------------------------------

ECO_RESULTS := $(ECO_DIR)/results
ECO_REPORTS := $(ECO_DIR)/reports
ECO_LOGS    := $(ECO_DIR)/logs

export ECO_START        := $(abspath $(FINAL).odb)
export ECO_START_CHAINS := $(abspath $(REPORTS_DIR)/scan_chains.txt)

ECO_STAGE_SCRIPTS := flow/config.tcl flow/libraries.tcl eco/common.tcl

# Runs one ECO stage in the layout tool: script, then log name
define eco_stage
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@SECONDS=0; \
	ECO_RESULTS=$(abspath $(ECO_RESULTS)) ECO_REPORTS=$(abspath $(ECO_REPORTS)) \
	    $(PNR) $(1) > $(ECO_LOGS)/$(2).log 2>&1 || { tail -30 $(ECO_LOGS)/$(2).log; exit 1; }; \
	grep -E '^eco:' $(ECO_LOGS)/$(2).log; \
	echo "$(2): $$SECONDS s, log in $(ECO_LOGS)/$(2).log" | tee -a $(ECO_LOGS)/$(2).log
endef

$(ECO_STAMPS)/1_cells.sha256: $(FINAL).odb $(ECO_STAGE_SCRIPTS) eco/cells.tcl
$(ECO_STAMPS)/2_global_route.sha256: $(ECO_RESULTS)/1_cells.odb $(ECO_STAGE_SCRIPTS) eco/global_route.tcl
$(ECO_STAMPS)/3_route.sha256: $(ECO_RESULTS)/2_global_route.odb $(ECO_STAGE_SCRIPTS) eco/route.tcl
$(ECO_STAMPS)/4_repair.sha256: $(ECO_RESULTS)/3_route.odb $(ECO_STAGE_SCRIPTS) eco/repair.tcl flow/corners.tcl \
        flow/timing.tcl constraints/txfa_func.sdc constraints/txfa_common.sdc
$(ECO_STAMPS)/6_final.sha256: $(ECO_RESULTS)/4_repair.odb $(ECO_STAGE_SCRIPTS) eco/finish.tcl flow/merge_gds.py

$(ECO_RESULTS)/1_cells.odb: $(ECO_STAMPS)/1_cells.sha256
	$(call eco_stage,eco/cells.tcl,1_cells)

$(ECO_RESULTS)/2_global_route.odb: $(ECO_STAMPS)/2_global_route.sha256
	$(call eco_stage,eco/global_route.tcl,2_global_route)

$(ECO_RESULTS)/3_route.odb: $(ECO_STAMPS)/3_route.sha256
	$(call eco_stage,eco/route.tcl,3_route)

$(ECO_RESULTS)/4_repair.odb: $(ECO_STAMPS)/4_repair.sha256
	$(call eco_stage,eco/repair.tcl,4_repair)

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef \
$(ECO_RESULTS)/6_final.gds &: $(ECO_STAMPS)/6_final.sha256
	$(call eco_stage,eco/finish.tcl,6_final)

eco-layout: $(ECO_RESULTS)/6_final.gds

.PHONY: eco-layout

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------------

# The ECO's final files carry 1.0's names in a results folder of their own,
# so that the hand-off rules serve both releases. The -o options keep the
# sub-make from rebuilding them by the 1.0 rules.
ECO_HANDOFF_DIR := build/eco/handoff
ECO_FINAL       := $(abspath $(ECO_RESULTS))/6_final
ECO_VIEWS_DIR   := views/release_1_1
ECO_AS_FINAL    := RESULTS_DIR=$(abspath $(ECO_RESULTS)) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
                   $(foreach suffix,odb def v spef gds,-o $(ECO_FINAL).$(suffix))

eco-handoff: eco-layout
	$(MAKE) --no-print-directory handoff $(ECO_AS_FINAL)

eco-views: eco-handoff
	@mkdir -p $(ECO_VIEWS_DIR)
	cp $(ECO_HANDOFF_DIR)/txfa.lef $(ECO_HANDOFF_DIR)/txfa_SS.lib $(ECO_HANDOFF_DIR)/txfa_TT.lib \
	    $(ECO_HANDOFF_DIR)/txfa_FF.lib $(ECO_VIEWS_DIR)/

# ----------------------------------------------------------------------------
# Own checks on release 1.1
# ----------------------------------------------------------------------------

# The same checks as release 1.0's, on the ECO's layout, chains, bench run,
# patched RTL and views, and the floorplan and scan check on its DEF. The
# checks read copies of the final files in a folder that no rule builds, and
# no view is a prerequisite, so that a check cannot start a rule of release
# 1.0 on the ECO's files, or the other way round.
ECO_CHECKED    := $(ECO_DIR)/checked
ECO_OWN_CHECKS ?= $(OWN_CHECKS) check-floorplan
ECO_OWN_INPUTS  = OWN_DIR=$(ECO_DIR)/own_checks OWN_LAYOUT=$(ECO_CHECKED)/6_final.odb \
                  OWN_GDS=$(ECO_CHECKED)/6_final.gds STITCH_REPORT=$(ECO_CHECKED)/scan_chains.txt \
                  BENCH_DIR=build/signoff/txfa_eco/bench HANDOFF_DIR=$(ECO_HANDOFF_DIR) MODEL_VIEWS= \
                  RESET_X_FILES="$(ECO_RTL_FILES)" CHECK_DEF=$(ECO_CHECKED)/6_final.def \
                  OWN_CHECKS="$(ECO_OWN_CHECKS)"

eco-own-checks: eco-handoff
	rm -rf $(ECO_CHECKED)
	mkdir -p $(ECO_CHECKED)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds \
	    $(ECO_REPORTS)/scan_chains.txt $(ECO_CHECKED)/
	$(MAKE) --no-print-directory own-checks $(ECO_OWN_INPUTS)

.PHONY: eco-handoff eco-views eco-own-checks

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

doc/eco_cells.png: $(ECO_RESULTS)/6_final.def eco/eco_image.tcl
	LAYOUT_DEF=$(abspath $<) IMAGE=$(abspath $@) IMAGE_WIDTH=520 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit eco/eco_image.tcl > $(ECO_LOGS)/eco_image.log 2>&1
	@test $$(stat -c %s $@) -lt 307200 || { echo "ECO image over 300 kB"; exit 1; }

eco-image: doc/eco_cells.png

.PHONY: eco-image

# ----------------------------------------------------------------------------
# Supply landings
# ----------------------------------------------------------------------------

# The chip's landings on the M7 straps as the IR check's sources, kept in
# signoff/ and written again from the ECO's DEF by this target
ECO_LANDINGS := 6

eco-supply: $(ECO_RESULTS)/6_final.def scripts/supply_sources.py
	$(PYTHON_EXE) scripts/supply_sources.py $< --landings $(ECO_LANDINGS) --out signoff/txfa_eco_supply.toml

.PHONY: eco-supply
