# ============================================================================
# txfa_fast.toml : sign-off of txfa at the 1.12 GHz grade (893 ps)
# ============================================================================

include = ["signoff/txfa_fast.limits.toml", "signoff/txfa_supply.toml", "signoff/txfa_design.toml"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/txfa_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txfa_fast_shift.sdc"]

# The workload's power is read at the grade's period, so its run takes it
[power]
workload = "test=workload +period_ns=0.893"

# Every port in shift takes the specification's driver and load, and at
# least the grade's shortest interface budget
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Scan ports in func: half the grade's core period of 893 ps (in shift they
# take half of the 10 ns shift period)
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.4465]
output_ns = [0.0, 0.4465]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Goals of release 3.0 at this grade (Yarra-TXFA specification, section 7)
# ----------------------------------------------------------------------------

# Timing margins in both modes, setup at SS and hold at FF
[[goal]]
figure = "setup_slack_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_ns"
min    = 0.005

# Workload at TT: release 2.0's 77.98 mW scaled by 962/893, plus 5%
[[goal]]
figure = "power_mw"
max    = 88.2

# Each rail at the chip's landings, so that the chip keeps 1.5%
[[goal]]
figure = "ir_drop_pct"
max    = 1.5

# 5% of 893 ps
[[goal]]
figure = "port_skew_ns"
max    = 0.0446
