# ============================================================================
# txfa_fast_func.sdc : functional mode constraints of txfa, 1.12 GHz grade
# ============================================================================

source [file join [file dirname [info script]] txfa_grade_893.sdc]
set core_period $grade_period
set ring_period 10000

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# SRAMs are enabled in functional operation
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] txfa_common.sdc]
