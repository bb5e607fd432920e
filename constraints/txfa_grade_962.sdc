# ============================================================================
# txfa_grade_962.sdc : the 1.04 GHz grade, clk at 962 ps
# ============================================================================
#
# The specification's interface budgets of the grade (section 5), in ps.
# The mode files source one grade file ahead of txfa_common.sdc.

set grade_period 962
set enc_budget   433
set desc_budget  385
set map_budget   625
