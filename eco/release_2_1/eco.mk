# ============================================================================
# eco.mk : release 2.1, CONTROL.late_stop on the spares of 2.0
# ============================================================================

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_STAMPS  := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# ----------------------------------------------------------------------------
# Patched copy of the RTL, testbench and model
# ----------------------------------------------------------------------------

# The released sources stay as they are. The patches apply to a copy,
# which gets its own design file for synthesis and sign-off.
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

# The same synthesis as release 2.0's, on the patched copy. Its netlist is
# the reference of the ECO's equivalence check, not the ECO's source.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RTL_FILES  = $(ECO_SRC)/rtl/txfa_pkg.sv \
                 $(filter-out $(ECO_SRC)/rtl/txfa_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*_pkg.sv))) \
                 $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

eco-synth: eco-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-synth

# ----------------------------------------------------------------------------
# Metal-only stages on the routed 2.0 layout
# ----------------------------------------------------------------------------

ECO_RESULTS := $(ECO_DIR)/results
ECO_REPORTS := $(ECO_DIR)/reports
ECO_LOGS    := $(ECO_DIR)/logs

export ECO_START_DEF := $(abspath $(FINAL).def)

ECO_STAGE_SCRIPTS := flow/config.tcl flow/libraries.tcl eco/common.tcl

# Runs one ECO stage: command, then log name
define eco_stage
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@SECONDS=0; \
	ECO_RESULTS=$(abspath $(ECO_RESULTS)) ECO_REPORTS=$(abspath $(ECO_REPORTS)) \
	    $(1) > $(ECO_LOGS)/$(2).log 2>&1 || { tail -30 $(ECO_LOGS)/$(2).log; exit 1; }; \
	grep -E '^eco:' $(ECO_LOGS)/$(2).log; \
	echo "$(2): $$SECONDS s, log in $(ECO_LOGS)/$(2).log" | tee -a $(ECO_LOGS)/$(2).log
endef

$(ECO_STAMPS)/1_connect.sha256: $(FINAL).def $(STACK_LEF) $(ECO_STAGE_SCRIPTS) eco/connect.tcl
$(ECO_STAMPS)/2_route.sha256: $(ECO_RESULTS)/1_connect.def $(ECO_STAGE_SCRIPTS) eco/route.tcl
$(ECO_STAMPS)/3_splice.sha256: $(FINAL).def $(ECO_RESULTS)/2_route.def $(ECO_REPORTS)/changed_nets.txt eco/splice.py
$(ECO_STAMPS)/6_final.sha256: $(ECO_RESULTS)/3_splice.def $(ECO_STAGE_SCRIPTS) eco/finish.tcl flow/merge_gds.py \
        $(REPORTS_DIR)/scan_chains.txt

$(ECO_RESULTS)/1_connect.def $(ECO_REPORTS)/changed_nets.txt &: $(ECO_STAMPS)/1_connect.sha256
	$(call eco_stage,$(PNR) eco/connect.tcl,1_connect)

$(ECO_RESULTS)/2_route.def: $(ECO_STAMPS)/2_route.sha256
	$(call eco_stage,$(PNR) eco/route.tcl,2_route)

$(ECO_RESULTS)/3_splice.def: $(ECO_STAMPS)/3_splice.sha256
	$(call eco_stage,$(PYTHON_EXE) eco/splice.py $(FINAL).def $(ECO_RESULTS)/2_route.def \
	    $(ECO_REPORTS)/changed_nets.txt $@,3_splice)

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef \
$(ECO_RESULTS)/6_final.gds &: $(ECO_STAMPS)/6_final.sha256
	cp $(REPORTS_DIR)/scan_chains.txt $(ECO_REPORTS)/scan_chains.txt
	$(call eco_stage,$(PNR) eco/finish.tcl,6_final)

eco-layout: $(ECO_RESULTS)/6_final.gds

# The stage must stop when a net whose pins change has wiring on a held
# layer: the control register's own reset leaf, routed on M6, is forced
# as the tap
test-eco-held-layers: $(ECO_RESULTS)/1_connect.def
	@mkdir -p $(ECO_DIR)/held_layers_test
	@if ECO_RESET_TAP=$$(grep -m1 -oE '^eco: point core reset, control register +[^ ]+' \
	        $(ECO_LOGS)/1_connect.log | awk '{print $$NF}') \
	    ECO_RESULTS=$(abspath $(ECO_DIR)/held_layers_test) ECO_REPORTS=$(abspath $(ECO_DIR)/held_layers_test) \
	    $(PNR) eco/connect.tcl > $(ECO_DIR)/held_layers_test/connect.log 2>&1; then \
	    echo "FAIL  the stage wired a tap with held-layer wiring"; exit 1; \
	fi
	@grep -E 'eco: net .* has wiring on (V5|M6|V6|M7), a held layer' $(ECO_DIR)/held_layers_test/connect.log \
	    || { echo "FAIL  the stage stopped for another reason"; tail -5 $(ECO_DIR)/held_layers_test/connect.log; exit 1; }
	@echo "PASS  the stage stops on a tap with held-layer wiring"

.PHONY: eco-layout test-eco-held-layers

# ----------------------------------------------------------------------------
# Hand-off views of release 2.1
# ----------------------------------------------------------------------------

# The ECO's final files carry 2.0's names in a results folder of their own,
# so that the hand-off rules serve both releases. The -o options keep the
# sub-make from rebuilding them by the 2.0 rules.
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_FINAL       := $(abspath $(ECO_RESULTS))/6_final
ECO_VIEWS_DIR   := views/release_2_1
ECO_AS_FINAL    := RESULTS_DIR=$(abspath $(ECO_RESULTS)) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
                   $(foreach suffix,odb def v spef gds,-o $(ECO_FINAL).$(suffix))

eco-handoff: eco-layout
	$(MAKE) --no-print-directory handoff $(ECO_AS_FINAL)

# The abstract differs from release 2.0's in the order of its pins alone:
# the DEF that the ECO's database is read from lists VDD and VSS first
eco-views: eco-handoff
	@mkdir -p $(ECO_VIEWS_DIR)
	cp $(ECO_HANDOFF_DIR)/txfa.lef $(ECO_HANDOFF_DIR)/txfa_SS.lib $(ECO_HANDOFF_DIR)/txfa_TT.lib \
	    $(ECO_HANDOFF_DIR)/txfa_FF.lib $(ECO_VIEWS_DIR)/

.PHONY: eco-handoff eco-views

# ----------------------------------------------------------------------------
# Own checks on release 2.1
# ----------------------------------------------------------------------------

# The same checks as release 2.0's, on the ECO's layout, chains, bench run,
# patched RTL and views. The checks read copies of the final files in a
# folder that no rule builds, so that a check cannot start a rule of
# release 2.0 on the ECO's files, or the other way round.
ECO_CHECKED    := $(ECO_DIR)/checked
ECO_OWN_INPUTS  = OWN_DIR=$(ECO_DIR)/own_checks OWN_LAYOUT=$(ECO_CHECKED)/6_final.odb \
                  OWN_GDS=$(ECO_CHECKED)/6_final.gds STITCH_REPORT=$(ECO_CHECKED)/scan_chains.txt \
                  BENCH_DIR=build/signoff/txfa_eco/bench BENCH_DESIGN=$(ECO_DIR)/design.json \
                  HANDOFF_DIR=$(ECO_HANDOFF_DIR) MODEL_VIEWS= RESET_X_FILES="$(ECO_RTL_FILES)" \
                  HOLD_CELL_DEF=$(ECO_CHECKED)/6_final.def

eco-own-checks: eco-handoff
	rm -rf $(ECO_CHECKED)
	mkdir -p $(ECO_CHECKED)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds \
	    $(ECO_REPORTS)/scan_chains.txt $(ECO_CHECKED)/
	$(MAKE) --no-print-directory own-checks $(ECO_OWN_INPUTS)

.PHONY: eco-own-checks

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

doc/eco_late_stop.png: $(ECO_RESULTS)/6_final.def $(ECO_REPORTS)/changed_nets.txt eco/eco_image.tcl
	LAYOUT_DEF=$(abspath $<) CHANGED_NETS=$(abspath $(ECO_REPORTS)/changed_nets.txt) IMAGE=$(abspath $@) \
	    IMAGE_WIDTH=520 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit eco/eco_image.tcl > $(ECO_LOGS)/eco_image.log 2>&1
	@test $$(stat -c %s $@) -lt 307200 || { echo "ECO image over 300 kB"; exit 1; }

eco-image: doc/eco_late_stop.png

.PHONY: eco-image

# ----------------------------------------------------------------------------
# Slack of the new paths
# ----------------------------------------------------------------------------

# Setup at SS and hold at FF through each changed net, on the parasitics
# of the ECO's sign-off run
ECO_SIGNOFF_SPEF := build/signoff/txfa_eco/parasitics

eco-paths: $(ECO_RESULTS)/6_final.odb
	@for corner in SS FF; do \
	    test -f $(ECO_SIGNOFF_SPEF)/$$corner.spef || { echo "FAIL  no $(ECO_SIGNOFF_SPEF)/$$corner.spef"; exit 1; }; \
	    PATHS_CORNER=$$corner PATHS_LAYOUT=$(ECO_RESULTS)/6_final.odb PATHS_SPEF=$(ECO_SIGNOFF_SPEF)/$$corner.spef \
	        CHANGED_NETS=$(ECO_REPORTS)/changed_nets.txt ECO_REPORTS=$(abspath $(ECO_REPORTS)) \
	        $(PNR) eco/new_paths.tcl > $(ECO_LOGS)/new_paths_$$corner.log 2>&1 \
	        || { tail -5 $(ECO_LOGS)/new_paths_$$corner.log; exit 1; }; \
	    cat $(ECO_REPORTS)/new_paths_$$corner.rpt; \
	done

.PHONY: eco-paths
