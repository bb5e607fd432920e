# ============================================================================
# handoff.mk : hand-off views, default goal and sign-off run
# ============================================================================

.DEFAULT_GOAL := all

HANDOFF_DIR     := build/handoff
HANDOFF_LOG_DIR := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift fast_func fast_shift

HANDOFF_COPIES  := $(HANDOFF_DIR)/txfa.gds $(HANDOFF_DIR)/txfa.v $(HANDOFF_DIR)/txfa.spef
HANDOFF_LEF     := $(HANDOFF_DIR)/txfa.lef
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/txfa_$(corner).lib)
HANDOFF_SDC     := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/txfa_$(mode).sdc)
HANDOFF_VIEWS   := $(HANDOFF_COPIES) $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_SDC)

# The mode constraints are written by the static timer, the rest by the
# layout tool
STA ?= sta -no_init -no_splash -threads $(NUM_CORES) -exit

# Runs flow/handoff.tcl for one view in a session of its own: tool,
# settings, then log name
define handoff_session
	@mkdir -p $(HANDOFF_LOG_DIR)
	@SECONDS=0; \
	$(2) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) $(1) flow/handoff.tcl > $(HANDOFF_LOG_DIR)/$(3).log 2>&1 \
	    || { tail -30 $(HANDOFF_LOG_DIR)/$(3).log; exit 1; }; \
	grep -E '^handoff:' $(HANDOFF_LOG_DIR)/$(3).log; \
	echo "$(3): $$SECONDS s, log in $(HANDOFF_LOG_DIR)/$(3).log" | tee -a $(HANDOFF_LOG_DIR)/$(3).log
endef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/stamps/inputs.sha256: $(FINAL).odb $(FINAL).v $(FINAL).spef flow/config.tcl flow/libraries.tcl \
        flow/handoff.tcl tools/timing_options.tcl $(wildcard constraints/*.sdc)

$(HANDOFF_DIR)/txfa.gds: $(FINAL).gds
$(HANDOFF_DIR)/txfa.v: $(FINAL).v
$(HANDOFF_DIR)/txfa.spef: $(FINAL).spef

$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LEF): $(HANDOFF_DIR)/stamps/inputs.sha256
	$(call handoff_session,$(PNR),HANDOFF_VIEW=abstract,abstract)

$(HANDOFF_DIR)/txfa_%.lib: $(HANDOFF_DIR)/stamps/inputs.sha256
	$(call handoff_session,$(PNR),HANDOFF_VIEW=liberty HANDOFF_CORNER=$*,liberty_$*)

$(HANDOFF_DIR)/txfa_%.sdc: $(HANDOFF_DIR)/stamps/inputs.sha256
	$(call handoff_session,$(STA),HANDOFF_VIEW=sdc HANDOFF_MODE=$*,sdc_$*)

# Sums of every view, written last
$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > SHA256SUMS
	@ls -l $(HANDOFF_VIEWS)

handoff: $(HANDOFF_DIR)/SHA256SUMS

all: handoff

clean-handoff:
	rm -rf $(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The abstract and the timing models are kept in views/ exactly as built,
# and sign-off compares them with the next build
VIEWS_DIR       := views
COMMITTED_VIEWS := $(HANDOFF_LEF) $(HANDOFF_LIBERTY)

views: $(COMMITTED_VIEWS)
	@mkdir -p $(VIEWS_DIR)
	cp $(COMMITTED_VIEWS) $(VIEWS_DIR)/
	@for view in $(notdir $(COMMITTED_VIEWS)); do \
	    cmp $(HANDOFF_DIR)/$$view $(VIEWS_DIR)/$$view && head -1 $(VIEWS_DIR)/$$view; \
	done

# ----------------------------------------------------------------------------
# Supply landings
# ----------------------------------------------------------------------------

# The chip's landings on the M7 straps as the IR check's sources, kept in
# signoff/ and written again from the final DEF by this target
SUPPLY_LANDINGS := 6

supply: $(RESULTS_DIR)/6_final.def scripts/supply_sources.py
	$(PYTHON_EXE) scripts/supply_sources.py $< --landings $(SUPPLY_LANDINGS) --out signoff/txfa_supply.toml

.PHONY: supply

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# One layout, signed off at both grades: 1.12 GHz (signoff/txfa_fast.toml)
# and 1.04 GHz (signoff/txfa.toml). SIGNOFF_ARGS=--record renews
# runs/signoff.csv after a change that moves the figures.
SIGNOFF_JOBS    := 8
SIGNOFF_ARGS    ?=
SIGNOFF_CONFIGS := txfa_fast txfa
OWN_EXIT        := build/signoff/own_checks.exit

# The own checks name the layout, so that none takes the newest file by date
RELEASE_OWN_INPUTS := OWN_LAYOUT=$(PNR_DIR)/results/6_final.odb OWN_GDS=$(PNR_DIR)/results/6_final.gds \
                      STITCH_REPORT=$(PNR_DIR)/reports/scan_chains.txt

# The hand-off views are built first, since sign-off compares the committed
# ones with them. The sign-off command exits 0 with SIGNOFF OPEN when
# every failure stands on the pending list, so its exit code decides and
# its verdict is printed.
# The own checks run after it even when it failed, since they read its bench
# run, and a missing verdict line counts as a failure. Exit codes pass
# through files because make runs every line that names $(MAKE) even under
# -n, and each sign-off run must stay on a line of its own.
signoff:
	$(MAKE) --no-print-directory handoff
	@mkdir -p build/signoff && rm -f build/signoff/*.exit
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) signoff/txfa_fast.toml 2>&1 | tee build/signoff/txfa_fast.log; \
	    echo $$? > build/signoff/txfa_fast.exit
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) signoff/txfa.toml 2>&1 | tee build/signoff/txfa.log; \
	    echo $$? > build/signoff/txfa.exit
	$(MAKE) --no-print-directory own-checks $(RELEASE_OWN_INPUTS); echo $$? > $(OWN_EXIT)
	@passed=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	    judged=$$(cat build/signoff/$$config.exit 2> /dev/null || echo none); \
	    verdict=$$(grep -E '^SIGNOFF [A-Z]+' build/signoff/$$config.log | tail -1); \
	    echo "signoff: $${verdict:-no verdict line in build/signoff/$$config.log}; exit $$judged"; \
	    test -n "$$verdict" && test "$$judged" = 0 || passed=0; \
	done; \
	checked=$$(cat $(OWN_EXIT) 2> /dev/null || echo none); \
	echo "signoff: own_checks exit $$checked"; \
	test "$$checked" = 0 || passed=0; \
	test $$passed = 1

.PHONY: all handoff clean-handoff views signoff
