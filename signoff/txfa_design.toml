# ============================================================================
# txfa_design.toml : what both grades' sign-off configurations share
# ============================================================================
#
# One layout is signed off at 1.12 GHz (txfa_fast.toml) and at 1.04 GHz
# (txfa.toml): files, memories, views, scan and crossings are the same.

design = "design.json"

[files]
synth = "build/synth/txfa.v"
def   = "build/pnr/results/6_final.def"
gds   = "build/pnr/results/6_final.gds"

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

# Clock and reset ports in func take the specification's driver and load
[[timing.port]]
name     = ["clk", "ring_clk", "rst_n", "ring_rst_n"]
modes    = ["func"]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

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
to     = ["u_ring_reset_sync.meta_stage", "u_reg_bridge.u_ring_release_sync.meta_stage"]
reason = "ring reset pin, asynchronous to ring_clk and to clk, enters only its two-flop synchronizers: the ring's reset and the bridge's wait while the ring is in reset"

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

