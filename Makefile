# ============================================================================
# Makefile : synthesis, floorplan and placement of txfa
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
NUM_CORES   ?= 4
SYNTH_THREADS := $(NUM_CORES)
export TMPDIR := /tmp

include tools/tools.mk
include tools/pnr.mk

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

PNR_DIR := build/pnr
LOG_DIR := $(PNR_DIR)/logs

export TECH_LEF    := $(abspath $(STACK_LEF))
export NETLIST     := $(abspath $(SYNTH_DIR)/txfa.v)
export SDC_FILE    := $(abspath constraints/txfa_func.sdc)
export RESULTS_DIR := $(abspath $(PNR_DIR)/results)
export REPORTS_DIR := $(abspath $(PNR_DIR)/reports)

FLOORPLAN    := $(RESULTS_DIR)/2_floorplan
GLOBAL_PLACE := $(RESULTS_DIR)/3_1_global_place
PLACE        := $(RESULTS_DIR)/3_place

STAGE_SCRIPTS := flow/config.tcl flow/libraries.tcl flow/timing.tcl flow/checks.tcl \
                 constraints/txfa_func.sdc constraints/txfa_common.sdc

# Runs one stage in the layout tool: script, then log name
define layout_stage
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@SECONDS=0; \
	$(PNR) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -30 $(LOG_DIR)/$(2).log; exit 1; }; \
	grep -E '^(checks|floorplan|scan_swap|scan_stitch):' $(LOG_DIR)/$(2).log; \
	echo "$(2): $$SECONDS s, log in $(LOG_DIR)/$(2).log" | tee -a $(LOG_DIR)/$(2).log
endef

$(FLOORPLAN).odb $(FLOORPLAN).def &: $(NETLIST) $(STACK_LEF) $(STAGE_SCRIPTS) flow/floorplan.tcl \
        flow/tracks.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
	$(call layout_stage,flow/floorplan.tcl,2_floorplan)

$(GLOBAL_PLACE).odb $(GLOBAL_PLACE).def &: $(FLOORPLAN).odb $(STAGE_SCRIPTS) flow/global_place.tcl \
        flow/scan_stitch.tcl
	$(call layout_stage,flow/global_place.tcl,3_1_global_place)

$(PLACE).odb $(PLACE).def &: $(GLOBAL_PLACE).odb $(STAGE_SCRIPTS) flow/place.tcl
	$(call layout_stage,flow/place.tcl,3_place)

stack: $(STACK_LEF)
floorplan: $(FLOORPLAN).odb
global-place: $(GLOBAL_PLACE).odb
place: $(PLACE).odb

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

CHECK_DEF ?= $(PLACE).def

check-floorplan: $(CHECK_DEF) $(STACK_LEF)
	LAYOUT_DEF=$(abspath $(CHECK_DEF)) $(PNR) scripts/check_floorplan.tcl

test-floorplan-check: $(CHECK_DEF) $(STACK_LEF)
	PNR="$(PNR)" tclsh tests/check_floorplan_faults.tcl $(CHECK_DEF)

# Synthesis through global placement, then the floorplan check on that
# legalized placement and the check's own fault test
ci-flow:
	$(MAKE) synth
	$(MAKE) global-place
	$(MAKE) check-floorplan test-floorplan-check CHECK_DEF=$(GLOBAL_PLACE).def

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

doc/layout_placed.png: $(PLACE).def scripts/layout_image.tcl
	LAYOUT_DEF=$(abspath $<) IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(LOG_DIR)/layout_image.log 2>&1
	@test $$(stat -c %s $@) -lt 307200 || { echo "layout image over 300 kB"; exit 1; }

layout-image: doc/layout_placed.png

clean-pnr:
	rm -rf $(PNR_DIR)

.PHONY: stack floorplan global-place place check-floorplan test-floorplan-check ci-flow \
        layout-image clean-pnr
