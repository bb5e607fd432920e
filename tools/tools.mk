# ============================================================================
# tools.mk : synthesis and equivalence steps of txfa
# ============================================================================

SYNTH_DIR     ?= build/synth
SYNTH_THREADS ?= 4
STACK_LEF     ?= build/stack/asap7_tech_7m.lef

# Packages first, txfa_pkg ahead of the others
RTL_PACKAGES := rtl/txfa_pkg.sv $(filter-out rtl/txfa_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_MODULES  := $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_FILES    := $(RTL_PACKAGES) $(RTL_MODULES)

# ----------------------------------------------------------------------------
# Stack
# ----------------------------------------------------------------------------

$(STACK_LEF): scripts/make_stack_lef.tcl
	tclsh scripts/make_stack_lef.tcl $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SYNTH_DIR)/txfa.f: $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $@

$(SYNTH_DIR)/txfa.v: $(SYNTH_DIR)/txfa.f $(RTL_FILES) $(STACK_LEF) $(wildcard constraints/*.sdc) \
                     tools/synth.tcl tools/asap7_libraries.tcl
	TMPDIR=/tmp gatesyn tools/synth.tcl out=$(SYNTH_DIR) files=$(SYNTH_DIR)/txfa.f \
	    stack=$(STACK_LEF) threads=$(SYNTH_THREADS) 2> $(SYNTH_DIR)/synth.log \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-046|PROOF-001' $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/txfa.v

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

eqcheck: $(SYNTH_DIR)/txfa.v
	TMPDIR=/tmp tclsh tools/eqcheck.tcl synth=$(SYNTH_DIR) files=$(SYNTH_DIR)/txfa.f \
	    threads=$(SYNTH_THREADS)

.PHONY: synth eqcheck
