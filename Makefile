# ============================================================================
# Makefile : synthesis, floorplan and placement of txfa
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
NUM_CORES   ?= 4
SYNTH_THREADS := $(NUM_CORES)
export TMPDIR := /tmp

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on a stamp that holds the sums of its inputs and is
# rewritten only when one of them changes, so a stage is redone for new
# content and never for a new date alone.
%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | cmp -s - $@ || sha256sum $(filter-out FORCE,$^) > $@

include tools/tools.mk
include tools/pnr.mk

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

PNR_DIR := build/pnr
LOG_DIR := $(PNR_DIR)/logs

export TECH_LEF    := $(abspath $(STACK_LEF))
export NETLIST     := $(abspath $(SYNTH_DIR)/txfa.v)
export SDC_FILE    := $(abspath constraints/txfa_fast_func.sdc)
export RESULTS_DIR := $(abspath $(PNR_DIR)/results)
export REPORTS_DIR := $(abspath $(PNR_DIR)/reports)

FLOORPLAN    := $(RESULTS_DIR)/2_floorplan
GLOBAL_PLACE := $(RESULTS_DIR)/3_1_global_place
PLACE        := $(RESULTS_DIR)/3_place

STAGE_SCRIPTS := flow/config.tcl flow/libraries.tcl flow/timing.tcl flow/checks.tcl \
                 constraints/txfa_fast_func.sdc constraints/txfa_grade_893.sdc constraints/txfa_common.sdc

# Runs one stage in the layout tool: script, then log name
define layout_stage
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@SECONDS=0; \
	$(PNR) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -30 $(LOG_DIR)/$(2).log; exit 1; }; \
	grep -E '^(checks|floorplan|fences|scan_swap|spares|scan_stitch):' $(LOG_DIR)/$(2).log; \
	echo "$(2): $$SECONDS s, log in $(LOG_DIR)/$(2).log" | tee -a $(LOG_DIR)/$(2).log
endef

STAMP_DIR := $(PNR_DIR)/stamps

$(STAMP_DIR)/2_floorplan.sha256: $(SYNTH_DIR)/txfa.v $(STACK_LEF) $(STAGE_SCRIPTS) flow/floorplan.tcl \
        flow/tracks.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
$(STAMP_DIR)/3_1_global_place.sha256: $(FLOORPLAN).odb $(STAGE_SCRIPTS) flow/global_place.tcl \
        flow/fences.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_common.tcl
$(STAMP_DIR)/3_place.sha256: $(GLOBAL_PLACE).odb $(STAGE_SCRIPTS) flow/place.tcl

$(FLOORPLAN).odb $(FLOORPLAN).def &: $(STAMP_DIR)/2_floorplan.sha256
	$(call layout_stage,flow/floorplan.tcl,2_floorplan)

$(GLOBAL_PLACE).odb $(GLOBAL_PLACE).def $(GLOBAL_PLACE).v &: $(STAMP_DIR)/3_1_global_place.sha256
	$(call layout_stage,flow/global_place.tcl,3_1_global_place)

$(PLACE).odb $(PLACE).def &: $(STAMP_DIR)/3_place.sha256
	$(call layout_stage,flow/place.tcl,3_place)

stack: $(STACK_LEF)
floorplan: $(FLOORPLAN).odb
global-place: $(GLOBAL_PLACE).odb $(GLOBAL_PLACE).v
place: $(PLACE).odb

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

CHECK_DEF ?= $(PLACE).def

check-floorplan: $(CHECK_DEF) $(STACK_LEF)
	LAYOUT_DEF=$(abspath $(CHECK_DEF)) $(PNR) scripts/check_floorplan.tcl

test-floorplan-check: $(CHECK_DEF) $(STACK_LEF)
	PNR="$(PNR)" tclsh tests/check_floorplan_faults.tcl $(CHECK_DEF)

# The flow's spare check stops on each broken cluster of the placed layout
test-spare-check: $(PLACE).odb
	$(PNR) tests/spare_check_faults.tcl 2>&1 | grep -E '^(PASS|FAIL|spare_check_faults)'

# Synthesis through global placement, then the floorplan check on that
# legalized placement and the check's own fault test
ci-flow:
	$(MAKE) synth
	$(MAKE) global-place
	$(MAKE) check-floorplan test-floorplan-check CHECK_DEF=$(GLOBAL_PLACE).def

# ----------------------------------------------------------------------------
# Ends by class and unit
# ----------------------------------------------------------------------------

# Setup ends under CLASS_SLACK ps at SS of one stage's database, counted by
# class and RTL unit, with the worst paths (scripts/path_classes.tcl), under
# the 1.12 GHz grade unless CLASS_SDC names another mode file
CLASS_STAGE ?= 3_place
CLASS_SDC   ?= constraints/txfa_fast_func.sdc
CLASS_SLACK ?= 0
CLASS_PARASITICS = $(if $(filter 2_% 3_%,$(CLASS_STAGE)),placement,global_routing)

path-classes: $(RESULTS_DIR)/$(CLASS_STAGE).odb
	@mkdir -p $(REPORTS_DIR)
	LAYOUT_ODB=$< SDC=$(CLASS_SDC) PARASITICS=$(CLASS_PARASITICS) SLACK_MAX=$(CLASS_SLACK) \
	    REPORT=$(REPORTS_DIR)/classes_$(CLASS_STAGE)_$(basename $(notdir $(CLASS_SDC))).txt \
	    $(PNR) scripts/path_classes.tcl > $(LOG_DIR)/path_classes_$(CLASS_STAGE).log 2>&1 \
	    || { tail -20 $(LOG_DIR)/path_classes_$(CLASS_STAGE).log; exit 1; }
	@cat $(REPORTS_DIR)/classes_$(CLASS_STAGE)_$(basename $(notdir $(CLASS_SDC))).txt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

doc/layout_placed.png: $(PLACE).def scripts/layout_image.tcl
	LAYOUT_DEF=$(abspath $<) IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(LOG_DIR)/layout_image.log 2>&1
	@test $$(stat -c %s $@) -lt 307200 || { echo "layout image over 300 kB"; exit 1; }

layout-image: doc/layout_placed.png

# Spare clusters marked and numbered on the placed layout
doc/spare_cells.png: $(PLACE).def scripts/spare_image.tcl flow/config.tcl
	LAYOUT_DEF=$(abspath $<) IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit scripts/spare_image.tcl > $(LOG_DIR)/spare_image.log 2>&1
	@test $$(stat -c %s $@) -lt 307200 || { echo "spare image over 300 kB"; exit 1; }

spare-image: doc/spare_cells.png

clean-pnr:
	rm -rf $(PNR_DIR)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Function: lock, design, bench, coverage and mutants, in a folder of its
# own so that a whole sign-off run's reports stay
ci-function:
	signoff run -j $(NUM_CORES) signoff/txfa.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/txfa.function

# Constraints and taps on the placed layout, with the chains stitched
ci-early:
	signoff run -j $(NUM_CORES) signoff/txfa.toml --early $(PNR_DIR)/results/3_1_global_place.def

# Proof of the placed netlist against the RTL, and its fault test
ci-equivalence:
	$(MAKE) -k $(EQUIVALENCE_PLACED)

# Each piece runs even when one before it failed, and the last line counts them
CI_PIECES := function flow early equivalence

ci:
	@passed=0; failed=0; summary=""; \
	for piece in $(CI_PIECES); do \
	    echo "ci: $$piece"; \
	    SECONDS=0; \
	    if $(MAKE) --no-print-directory ci-$$piece; then result=passed; passed=$$((passed + 1)); \
	    else result=failed; failed=$$((failed + 1)); fi; \
	    echo "ci: $$piece $$result in $$SECONDS s"; \
	    summary+="ci: $$piece $$result in $$SECONDS s"$$'\n'; \
	done; \
	printf '%s' "$$summary"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: stack floorplan global-place place check-floorplan test-floorplan-check test-spare-check ci-flow \
        layout-image spare-image path-classes clean-pnr ci ci-function ci-early ci-equivalence FORCE

FORCE:

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing; own checks
# ----------------------------------------------------------------------------

-include flow/backend.mk
-include scripts/checks.mk
-include flow/handoff.mk
