# ============================================================================
# txfa.toml : sign-off of txfa at the 1.04 GHz grade (962 ps)
# ============================================================================

include = ["signoff/txfa.limits.toml", "signoff/txfa_supply.toml", "signoff/txfa_design.toml"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/txfa_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txfa_shift.sdc"]

# Every port in shift takes the specification's driver and load, and at
# least the grade's shortest interface budget
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 0.385]
output_ns = [0.0, 0.385]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Scan ports in func: half the grade's core period of 962 ps (in shift they
# take half of the 10 ns shift period)
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.481]
output_ns = [0.0, 0.481]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Goals of release 3.0 at this grade (Yarra-TXFA specification, section 7)
# ----------------------------------------------------------------------------

# Timing margins in both modes, setup at SS and hold at FF
[[goal]]
figure = "setup_slack_ns"
min    = 0.020

[[goal]]
figure = "hold_slack_ns"
min    = 0.005

# Workload at TT: release 1.1's 85.9 mW less a fifth of its registers' and
# clock tree's 16.4 mW
[[goal]]
figure = "power_mw"
max    = 82.6

# Each rail at the chip's landings, so that the chip keeps 1.5%
[[goal]]
figure = "ir_drop_pct"
max    = 1.5

# 5% of 962 ps
[[goal]]
figure = "port_skew_ns"
max    = 0.0481
