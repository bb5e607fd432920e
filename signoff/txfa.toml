# ============================================================================
# txfa.toml : sign-off configuration of the txfa level
# ============================================================================

include = ["signoff/txfa.limits.toml", "signoff/txfa_supply.toml"]
design  = "design.json"

[files]
synth = "build/synth/txfa.v"
def   = "build/pnr/results/6_final.def"
gds   = "build/pnr/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/txfa_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txfa_shift.sdc"]

# Memories, with the project's own simulation models
[[macro]]
name  = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Hand-off abstract and timing models, kept in views/ as make views copies
# them from the hand-off build
[[rebuilt]]
committed = "views/txfa.lef"
built     = "build/handoff/txfa.lef"

[[rebuilt]]
committed = "views/txfa_*.lib"
built     = "build/handoff/txfa_*.lib"

# Scan is stitched after placement, and again after the clock tree
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Clock and reset ports in func, and every port in shift, take the
# specification's driver and load
[[timing.port]]
name     = ["clk", "ring_clk", "rst_n", "ring_rst_n"]
modes    = ["func"]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 0.385]
output_ns = [0.0, 0.385]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Scan ports in func: half a core period, as in shift
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.481]
output_ns = [0.0, 0.481]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk, and the asynchronous resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset_sync.meta_stage"]
reason = "core reset pin, asynchronous to clk, enters only its two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.meta_stage"]
reason = "ring reset pin, asynchronous to ring_clk, enters only its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request", "u_reg_bridge.acknowledge"]
reason = "four-phase register access handshake, each direction through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.sync_stage"]
reason = "the core's reset state tells the ring node to refuse accesses"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_wdata"]
reason = "held stable while the request is up; the bridge loads them only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.response_rdata", "u_reg_bridge.response_error"]
reason = "held stable while the acknowledge is up; the ring node loads them only after its acknowledge synchronizer"

# ----------------------------------------------------------------------------
# Goals of release 2.0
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

# Each rail at the chip's six landings, so that the chip keeps 1.5%
[[goal]]
figure = "ir_drop_pct"
max    = 1.5

[[goal]]
figure = "port_skew_ns"
max    = 0.0481

# Cell area less the 80.0 um2 of the spare cells (598 cells, flow/spares.tcl)
# at most release 1.1's 8,548.6 um2
[[goal]]
figure = "cell_area_less_spares_um2"
value  = "cell_area_um2 - 80.0"
max    = 8548.6
