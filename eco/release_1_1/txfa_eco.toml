# ============================================================================
# txfa_eco.toml : sign-off configuration of release 1.1, the fill_late ECO
# ============================================================================

# The same limits as release 1.0, and the chip's supply landings on the M7
# straps as the IR drop check's sources (integration notes, section 2.4)
include = ["signoff/txfa.limits.toml", "signoff/txfa_eco_supply.toml"]
design  = "build/eco/design.json"

# The patched RTL resynthesized, and the ECO layout
[files]
synth = "build/eco/synth/txfa.v"
def   = "build/eco/results/6_final.def"
gds   = "build/eco/results/6_final.gds"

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

# Hand-off abstract and timing models of release 1.1, kept in
# views/release_1_1 as make eco-views copies them from the hand-off build
[[rebuilt]]
committed = "views/release_1_1/txfa.lef"
built     = "build/eco/handoff/txfa.lef"

[[rebuilt]]
committed = "views/release_1_1/txfa_*.lib"
built     = "build/eco/handoff/txfa_*.lib"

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
# ECO on the routed 1.0 layout
# ----------------------------------------------------------------------------

[frozen]
start = "build/pnr/results/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO adds cells in free sites of the 1.0 layout and moves none"

# Own targets of the ECO, derived in runs/eco_fill_late.rst: the cells of
# the change with a hold buffer for each new register input, no cell moved,
# the nets whose pins change with room for neighbours that the router moves,
# and slack at most 5 ps below release 1.0's (+38.6 ps setup, +11.3 ps hold)
[[goal]]
figure = "cells_added"
max    = 12

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 40

[[goal]]
figure = "setup_slack_ns"
min    = 0.0336

[[goal]]
figure = "hold_slack_ns"
min    = 0.0063
