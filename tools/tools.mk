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

# Rewritten only when the list changes, as for the stamps
$(SYNTH_DIR)/txfa.f: FORCE
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_FILES) | cmp -s - $@ || printf '%s\n' $(RTL_FILES) > $@

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_DIR)/txfa.f $(RTL_FILES) $(STACK_LEF) $(wildcard constraints/*.sdc) \
                            tools/synth.tcl tools/asap7_libraries.tcl

$(SYNTH_DIR)/txfa.v: $(SYNTH_DIR)/inputs.sha256
	TMPDIR=/tmp gatesyn tools/synth.tcl out=$(SYNTH_DIR) files=$(SYNTH_DIR)/txfa.f \
	    stack=$(STACK_LEF) threads=$(SYNTH_THREADS) 2> $(SYNTH_DIR)/synth.log \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-046|PROOF-001' $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/txfa.v

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQCHECK := tclsh tools/eqcheck.tcl synth=$(SYNTH_DIR) files=$(SYNTH_DIR)/txfa.f \
           threads=$(SYNTH_THREADS)

eqcheck: $(SYNTH_DIR)/txfa.v
	$(EQCHECK)

# The last layout netlist, scan flops swapped and chains stitched. Taps
# and the scan outputs are taken off, and scan_en is held at 0.
eqcheck-placed: global-place
	$(EQCHECK) netlist=$(GLOBAL_PLACE).v work=$(PNR_DIR)/eqcheck

# The same proof on a copy with one gate swapped must fail
test-eqcheck-placed: global-place
	PROOF="$(EQCHECK)" tclsh tests/equivalence_faults.tcl $(GLOBAL_PLACE).v

EQUIVALENCE_PLACED := eqcheck-placed test-eqcheck-placed

# The final netlist, whose chains the clock stage stitched again
eqcheck-final: finish
	$(EQCHECK) netlist=$(FINAL).v work=$(PNR_DIR)/eqcheck_final

# ----------------------------------------------------------------------------
# Clock gates against the base
# ----------------------------------------------------------------------------

# The RTL register by register against the last RTL without its
# group gates, which is taken from git
GATING_BASE := fd2ca2e
GATING_RTL  ?= rtl
GATING_DIR  ?= build/gating
# Function added after the base, as patches on the base's RTL
GATING_PATCHES := $(sort $(wildcard tests/gating/*.patch))

EQCHECK_GATING := tclsh tools/eqcheck_gating.tcl base=$(GATING_BASE) patches="$(GATING_PATCHES)" \
                  stack=$(STACK_LEF) threads=$(SYNTH_THREADS)

eqcheck-gating: $(STACK_LEF)
	$(EQCHECK_GATING) rtl=$(GATING_RTL) work=$(GATING_DIR)

# The same proof on a copy with one term taken off a gate's enable must fail
test-eqcheck-gating: $(STACK_LEF)
	PROOF="$(EQCHECK_GATING)" tclsh tools/gating_faults.tcl $(GATING_RTL)

.PHONY: synth eqcheck eqcheck-placed test-eqcheck-placed eqcheck-final eqcheck-gating test-eqcheck-gating

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

# The reset check runs the RTL in four states
FOUR_STATE_SIM ?= poppy sim
