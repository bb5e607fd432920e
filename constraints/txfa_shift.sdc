# ============================================================================
# txfa_shift.sdc : scan shift mode constraints of txfa, 1.04 GHz grade
# ============================================================================
#
# Shift runs at 100 MHz in both grades; the grade sets the crossing bound
# and the interface budgets.

source [file join [file dirname [info script]] txfa_grade_962.sdc]
set core_period 10000
set ring_period 10000

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift, every clock gate open and every scan flop on its SI input
set_case_analysis 1 [get_ports scan_en]
# Scan test holds every SRAM disabled, so shifting writes no memory
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] txfa_common.sdc]
