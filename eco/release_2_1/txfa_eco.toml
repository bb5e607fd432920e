# ============================================================================
# txfa_eco.toml : sign-off configuration of release 2.1
# ============================================================================

# The same limits as release 2.0, and the chip's supply landings on the M7
# straps, which the ECO leaves as they are
include = ["signoff/txfa.limits.toml", "signoff/txfa_supply.toml"]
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

# Hand-off abstract and timing models of release 2.1, kept in
# views/release_2_1 as make eco-views copies them from its hand-off build
[[rebuilt]]
committed = "views/release_2_1/txfa.lef"
built     = "build/eco/handoff/txfa.lef"

[[rebuilt]]
committed = "views/release_2_1/txfa_*.lib"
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
# Metal-only ECO on the routed 2.0 layout
# ----------------------------------------------------------------------------

# Base layers, ports, pins and outline are 2.0's. V5 to M7 carry the straps,
# the long buses, the clock trunks and the abstract's pins, and stay as
# they are, as does every layer that the change leaves untouched.
[frozen]
start  = "build/pnr/results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V5", "M6", "V6", "M7"]
reason = "CONTROL.late_stop is wired onto spare cells of 2.0 in M1 to M5 and V1 to V4 alone"

# Own targets of the ECO, derived in runs/release_2_1.rst: no cell added,
# removed, moved or resized, exactly the nets that the stage lists
# rerouted, and slack at most 5 ps below release 2.0's +38.9 ps setup
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
min    = 20
max    = 20

[[goal]]
figure = "setup_slack_ns"
min    = 0.0339

[[goal]]
figure = "hold_slack_ns"
min    = 0.005

[[goal]]
figure = "power_mw"
max    = 82.6

[[goal]]
figure = "ir_drop_pct"
max    = 1.5

[[goal]]
figure = "port_skew_ns"
max    = 0.0481
