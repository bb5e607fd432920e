# ============================================================================
# checks.mk : project checks beyond sign-off, and their fault tests
# ============================================================================

OWN_DIR      := build/own_checks
ASAP7_DIR    := $(FLOW_HOME)/platforms/asap7
KLAYOUT_TECH := $(ASAP7_DIR)/KLayout/asap7.lyt
PYTHON_EXE   ?= python3

# The four-state simulator's command line, taking -f FILE and --top NAME.
# It is set with the other tool settings under tools/.
FOUR_STATE_SIM ?=

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Newest layout from placement on, in either results folder, and its GDS
LAYOUT_CANDIDATES := $(wildcard build/pnr/results/3_place.odb build/pnr/results/[4-6]_*.odb \
                                build/flow/results/3_place.odb build/flow/results/[4-6]_*.odb \
                                build/flow/results/6_final.def)
OWN_LAYOUT ?= $(firstword $(shell ls -t $(LAYOUT_CANDIDATES) /dev/null 2> /dev/null | grep -v '^/dev/null$$'))
OWN_GDS    ?= $(firstword $(shell ls -t $(wildcard build/pnr/results/*.gds build/flow/results/*.gds) \
                                  /dev/null 2> /dev/null | grep -v '^/dev/null$$'))

# Stitch report beside the layout, else the placement's
STITCH_REPORT ?= $(firstword $(wildcard $(dir $(OWN_LAYOUT))../reports/scan_chains.txt) \
                             build/pnr/reports/scan_chains.txt)

# Sign-off bench folder, and its runs as the logs name them (+test=random
# +seed=1 writes run.test=random,seed=1.log)
BENCH_DIR    ?= build/signoff/txfa/bench
BENCH_DESIGN ?= design.json
BENCH_RUNS   ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(",".join(word.lstrip("+") \
                    for word in run.split()) for run in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))')

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-scan-shift:
	@test -n "$(OWN_LAYOUT)" || { echo "FAIL  scan_shift: no layout from placement on"; exit 1; }
	PNR="$(PNR)" bash scripts/check_scan_shift.sh --layout $(OWN_LAYOUT) --report $(STITCH_REPORT) \
	    --work $(OWN_DIR)/scan

# RTL of the reset check
RESET_X_FILES ?= $(RTL_FILES)

check-reset-x:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" bash scripts/check_reset_x.sh --work $(OWN_DIR)/reset $(RESET_X_FILES)

# Floorplan report beside the layout, with the cell area after the scan swap
CORE_SIZE_REPORT ?= $(dir $(OWN_LAYOUT))../reports/core_size.txt

check-layout:
	@test -n "$(OWN_LAYOUT)" || { echo "FAIL  layout: no layout from placement on"; exit 1; }
	LAYOUT=$(abspath $(OWN_LAYOUT)) CORE_SIZE_REPORT=$(abspath $(CORE_SIZE_REPORT)) $(PNR) scripts/check_layout.tcl 2>&1 \
	    | grep -v '^\[INFO'

check-gds-layers:
	@test -n "$(OWN_GDS)" || { echo "FAIL  gds_layers: no GDS in the results folders"; exit 1; }
	$(PYTHON_EXE) scripts/check_gds_layers.py --technology $(KLAYOUT_TECH) $(OWN_GDS)

check-bench-figures:
	tclsh scripts/check_bench_figures.tcl $(BENCH_DIR) $(BENCH_RUNS)

# Hand-off timing models against the flat netlist, one corner and one side
# a session, under each grade's functional constraints
MODEL_CORNERS := SS TT FF
MODEL_GRADES  := txfa_fast txfa
MODEL_VIEWS   := $(foreach corner,$(MODEL_CORNERS),build/handoff/txfa_$(corner).lib) \
                 build/handoff/txfa.v build/handoff/txfa.spef
MODEL_DIR     := $(OWN_DIR)/timing_model

check-timing-model: $(MODEL_VIEWS)
	@mkdir -p $(MODEL_DIR)
	@failed=0; \
	for grade in $(MODEL_GRADES); do \
	    work=$(MODEL_DIR)/$$grade; mkdir -p $$work; \
	    for corner in $(MODEL_CORNERS); do \
	        for side in model flat; do \
	            MODEL_SIDE=$$side MODEL_CORNER=$$corner MODEL_WORK=$$work MODEL_SDC=$${grade}_func.sdc \
	                HANDOFF_DIR=$(HANDOFF_DIR) $(STA) scripts/check_timing_model.tcl > $$work/$${side}_$$corner.log 2>&1 \
	                || tail -5 $$work/$${side}_$$corner.log; \
	        done; \
	        echo "timing_model: $$grade"; \
	        MODEL_SIDE=compare MODEL_CORNER=$$corner MODEL_WORK=$$work MODEL_SDC=$${grade}_func.sdc \
	            HANDOFF_DIR=$(HANDOFF_DIR) tclsh scripts/check_timing_model.tcl || failed=$$((failed + 1)); \
	    done; \
	done; \
	test $$failed -eq 0

# Hold buffers (hold*) and delay cells (HB*) of the final layout together
HOLD_CELL_LIMIT := 1000
HOLD_CELL_DEF   ?= build/pnr/results/6_final.def

check-hold-cells:
	$(PYTHON_EXE) scripts/check_hold_cells.py --limit $(HOLD_CELL_LIMIT) $(HOLD_CELL_DEF)

OWN_CHECKS := check-scan-shift check-reset-x check-layout check-gds-layers check-bench-figures \
              check-timing-model check-hold-cells

# Inputs chosen once for every check of a run
OWN_INPUTS = OWN_LAYOUT="$(OWN_LAYOUT)" OWN_GDS="$(OWN_GDS)" STITCH_REPORT="$(STITCH_REPORT)" \
             BENCH_DIR="$(BENCH_DIR)" BENCH_RUNS="$(BENCH_RUNS)"

# Every check runs, and the target fails if any of them failed
own-checks:
	@echo "own-checks: layout $(or $(OWN_LAYOUT),none), GDS $(or $(OWN_GDS),none), bench folder $(BENCH_DIR)"
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(OWN_INPUTS) || { failed=$$((failed + 1)); echo "own-checks: $$check failed"; }; \
	done; \
	echo "own-checks: $$(( $(words $(OWN_CHECKS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Fault tests of the checks
# ----------------------------------------------------------------------------

test-scan-shift-check: check-scan-shift
	bash tests/own_checks/scan_shift_faults.sh $(OWN_DIR)/scan/netlist.v $(STITCH_REPORT) $(OWN_DIR)/scan_faults

test-reset-x-check:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" bash tests/own_checks/reset_x_faults.sh $(OWN_DIR)/reset_faults \
	    $(RTL_FILES)

test-layout-check:
	@test -n "$(OWN_LAYOUT)" || { echo "FAIL  layout_faults: no layout from placement on"; exit 1; }
	PNR="$(PNR)" PYTHON_EXE=$(PYTHON_EXE) CORE_SIZE_REPORT=$(abspath $(CORE_SIZE_REPORT)) \
	    bash tests/own_checks/layout_faults.sh $(OWN_LAYOUT) $(OWN_DIR)/layout_faults

test-bench-figures-check:
	bash tests/own_checks/bench_figures_faults.sh

test-timing-model-check: $(MODEL_VIEWS)
	PNR="$(PNR)" STA="$(STA)" bash tests/own_checks/timing_model_faults.sh $(HANDOFF_DIR) $(FINAL).odb \
	    $(FINAL).spef $(OWN_DIR)/timing_model_faults

test-hold-cells-check:
	PYTHON_EXE=$(PYTHON_EXE) bash tests/own_checks/hold_cells_faults.sh $(HOLD_CELL_DEF) $(OWN_DIR)/hold_cells_faults

OWN_CHECK_TESTS := test-scan-shift-check test-reset-x-check test-layout-check test-bench-figures-check \
                   test-timing-model-check test-hold-cells-check

test-own-checks:
	@failed=0; \
	for test in $(OWN_CHECK_TESTS); do \
	    $(MAKE) --no-print-directory $$test $(OWN_INPUTS) || { failed=$$((failed + 1)); echo "test-own-checks: $$test failed"; }; \
	done; \
	echo "test-own-checks: $$(( $(words $(OWN_CHECK_TESTS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: check-scan-shift check-reset-x check-layout check-gds-layers check-bench-figures check-timing-model \
        check-hold-cells own-checks test-scan-shift-check test-reset-x-check test-layout-check \
        test-bench-figures-check test-timing-model-check test-hold-cells-check test-own-checks

# ----------------------------------------------------------------------------
# Power by cell group
# ----------------------------------------------------------------------------

# Sums sign-off's per-instance power report of the workload at TT by group
POWER_REPORT ?= build/signoff/txfa/power/instances.tsv

power-groups:
	$(PYTHON_EXE) scripts/power_groups.py $(POWER_REPORT)

.PHONY: power-groups
