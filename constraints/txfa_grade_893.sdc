# ============================================================================
# txfa_grade_893.sdc : the 1.12 GHz grade, clk at 893 ps
# ============================================================================
#
# The chip gives each interface the same share of the period as at 962 ps,
# so every budget is the 1.04 GHz grade's scaled by 893/962 and rounded
# to the nearest ps. The mode files source one grade file ahead of
# txfa_common.sdc.

set grade_period 893
set enc_budget   402
set desc_budget  357
set map_budget   580
