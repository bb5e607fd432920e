# ============================================================================
# txfa_common.sdc : clocks, interfaces and crossings of both modes
# ============================================================================
#
# The mode files source a grade file (grade_period and the interface
# budgets), then set core_period, ring_period and the case analysis.
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 29 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The flow sources this file again once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty is a typical view only, so its delays and its setup and
# hold times take 10%. An early derate above 1 is what lengthens a hold check.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Delays count from the mean clock arrival at the registers once the tree
# is built; before that, from the ideal clock.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Encoder lanes, west edge, clk
set_input_delay  {*}$core_clock -max $enc_budget [get_ports {enc_valid* enc_data* enc_last*}]
set_input_delay  {*}$core_clock -min 0   [get_ports {enc_valid* enc_data* enc_last*}]
set_output_delay {*}$core_clock -max $enc_budget [get_ports enc_ready*]
set_output_delay {*}$core_clock -min 0   [get_ports enc_ready*]

# Descriptor port, north edge, clk
set_input_delay  {*}$core_clock -max $desc_budget [get_ports {desc_valid desc_data* desc_last}]
set_input_delay  {*}$core_clock -min 0   [get_ports {desc_valid desc_data* desc_last}]
set_output_delay {*}$core_clock -max $desc_budget [get_ports desc_ready]
set_output_delay {*}$core_clock -min 0   [get_ports desc_ready]

# Spatial mapper, east edge, clk
set_input_delay  {*}$core_clock -max $map_budget [get_ports map_req_*]
set_input_delay  {*}$core_clock -min 0   [get_ports map_req_*]
set_output_delay {*}$core_clock -max $map_budget [get_ports {map_rsp_* map_sym_ready}]
set_output_delay {*}$core_clock -min 0   [get_ports {map_rsp_* map_sym_ready}]

# Register ring, north edge, ring_clk
set_input_delay  {*}$ring_clock -max 5000 [get_ports ring_in_*]
set_input_delay  {*}$ring_clock -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0    [get_ports ring_out_*]

# Scan chains, north edge. Each chain holds one clock domain, and the last
# one holds the ring node. Their ports take half the period of that clock.
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_clock -max [expr {$core_period / 2}] [get_ports $core_scan_in]
set_input_delay  {*}$core_clock -min 0                         [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max [expr {$core_period / 2}] [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0                         [get_ports $core_scan_out]
set_input_delay  {*}$ring_clock -max [expr {$ring_period / 2}] [get_ports "scan_in\[$ring_chain\]"]
set_input_delay  {*}$ring_clock -min 0                         [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring_clock -max [expr {$ring_period / 2}] [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring_clock -min 0                         [get_ports "scan_out\[$ring_chain\]"]

# ----------------------------------------------------------------------------
# Crossings and asynchronous resets
# ----------------------------------------------------------------------------

# Every crossing and reset is bounded by one functional core period of the
# grade, in both modes, and is never checked for hold.
set crossing_delay $grade_period

# Core to ring: acknowledge, response data and the core reset state. The
# control bits pass sync_2ff and the data is held stable while acknowledge is
# up, so only the wire delay is bounded, to settle within one core cycle.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Core to ring: no common edge with the asynchronous ring_clk to hold against
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core: request and its address and data. The request passes
# sync_2ff and the data is held stable while the request is up, so only the
# wire delay is bounded, to settle within one core cycle.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring to core: no common edge with the asynchronous clk to hold against
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Reset inputs take a clock only so that they count as constrained; the
# delay limits below replace their setup check.
set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# rst_n is asynchronous to clk and only enters its reset_sync. The bound
# makes an assertion reach the synchronizer within one core cycle.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock edge to hold against
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous to both clocks and enters only the ring's
# reset_sync and the bridge's two-flop synchronizer of it on clk. The bound
# makes an assertion reach both within one core cycle.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no clock edge to hold against
set_false_path -hold -from [get_ports ring_rst_n]
