# ============================================================================
# cts.tcl : clock trees, repair at both corners and legalization
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]
source [file join $flow_dir checks.tcl]

source [file join $flow_dir corners.tcl]
source [file join [file dirname $flow_dir] tools layout_options.tcl]
read_db [file join $::env(RESULTS_DIR) 3_place.odb]
source [file join $flow_dir timing.tcl]
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Placement regions end here. Kept, they push the tree's buffers out of the
# bank channels, away from the capture registers, and the whole tree is
# then built later to match them.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port meets a buffer of its own, which later repairs keep.
# Clock ports and ports under case analysis are left out here.
set_opt_config {*}$port_buffer_options
buffer_ports

# The scan and test enables sit under case analysis, which buffer_ports
# leaves out, so they get one by hand
foreach port {scan_en test_mode} {
    insert_buffer -net [get_nets [[[$block findBTerm $port] getNet] getName]] \
        -buffer_cell $port_buffer -buffer_name ${port}_port_buffer -net_name ${port}_port
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers, so their clock pins wait outside until the
# register tree stands.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $sram_clock_pin]
    lappend sram_pins $pin
    $pin disconnect
}

# A non-default rule made on the seven-layer stack has no entry for M8 and
# M9, and the DEF then fails to load on the kit's full technology LEF
hold_spare_flops 0
clock_tree_synthesis {*}$clock_tree_options -apply_ndr none

# ----------------------------------------------------------------------------
# Clock nets without a buffer
# ----------------------------------------------------------------------------

# The tree builder may leave a clock of a few registers as it is. Any net
# that reaches register clock pins straight from a port or a clock gate
# gets one buffer.
proc is_clock_buffer {inst} {
    regexp {^(BUF|INV)x} [[$inst getMaster] getName]
}

set bare_nets {}
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net in {NULL ""} || [$net getName] in $bare_nets} continue
    set driver [$net getFirstOutput]
    if {$driver in {NULL ""} || ![is_clock_buffer [$driver getInst]]} {
        lappend bare_nets [$net getName]
    }
}
set index 0
foreach name $bare_nets {
    insert_buffer -net [get_nets $name] -buffer_cell $clock_fix_buffer \
        -buffer_name clock_fix_buffer_$index -net_name clock_fix_net_$index
    incr index
}
puts "cts: [llength $bare_nets] clock nets without a buffer got one"

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# Nets from the clock port down to the given net through tree buffers only;
# empty behind a clock gate.
proc tree_path {net} {
    set chain [list $net]
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver in {NULL ""} || ![is_clock_buffer [$driver getInst]]} { return {} }
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal]} { set net [$input getNet] }
        }
        set chain [linsert $chain 0 $net]
    }
    return $chain
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Connects the buffer's input to each net of the chain in turn and keeps the
# one whose arrival at the SRAM pin comes closest to the target
proc choose_tap {buffer sram_pin chain target} {
    set best ""
    foreach net $chain {
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set miss [expr {abs([get_property $sram_pin arrival_min_rise] - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net] }
        [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect [lindex $best 1]
}

proc mean_arrival {pins} {
    set arrivals [lmap pin $pins { get_property $pin arrival_min_rise }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

estimate_parasitics -placement
set register_pins [all_registers -clock clk -clock_pins]
set registers [lmap pin $register_pins { sta::sta_to_db_pin $pin }]

# Each SRAM gets a buffer beside its clock pin, whose input may take any
# net on the way from the port to the nearest ungated register.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set taps {}
set index 0
foreach pin $sram_pins {
    set inst [$pin getInst]
    lassign [pin_centre $pin] pin_x pin_y
    set box [$inst getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set buffer_x [expr {[$box xMin] - 3 * $dbu}]
    } else {
        set buffer_x [expr {[$box xMax] + 2 * $dbu}]
    }

    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set output [odb::dbNet_create $block sram_clock_$index]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $output
    $pin connect $output

    set nearest {}
    foreach register $registers {
        lassign [[$register getInst] getLocation] x y
        lappend nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $register]
    }
    set chain {}
    foreach entry [lsort -integer -index 0 $nearest] {
        set chain [tree_path [[lindex $entry 1] getNet]]
        if {[llength $chain]} break
    }
    if {![llength $chain]} { error "cts: no ungated register path for [$inst getName]" }

    lappend taps [list $buffer [get_pins "[$inst getName]/$sram_clock_pin"] $chain]
    incr index
}

# The taps load the tree, so the choice is made twice: first with the taps
# before it in place, then with all the others in place and the registers'
# mean read again.
foreach round {1 2} {
    set tap_target [expr {[mean_arrival $register_pins] - $sram_clock_lead}]
    foreach tap $taps {
        lassign $tap buffer sram_pin chain
        if {$round == 2} { [$buffer findITerm A] disconnect }
        choose_tap $buffer $sram_pin $chain $tap_target
    }
}

puts [format "cts: SRAM clock taps aimed at %.1f ps at FF" $tap_target]

# ----------------------------------------------------------------------------
# Tree evened out around the taps
# ----------------------------------------------------------------------------

# The taps hang on the nets that lead to the registers behind no clock gate,
# and leave those registers about 30 ps behind the mean. Among them are the
# descriptor and mapper port registers, whose inputs then need hold buffers
# against a minimum delay of 0 at the mean, and those buffers lay on the
# worst setup paths.
rebalance_clock_tree $clock_rebalance_skew

estimate_parasitics -placement
set mean [mean_arrival $register_pins]
set tap_report [list [format "%-24s %-22s %8s" SRAM "tap net" arrival]]
foreach tap $taps {
    lassign $tap buffer sram_pin chain
    lappend tap_report [format "%-24s %-22s %8.1f" [get_full_name [get_cells -of_objects $sram_pin]] \
        [[[$buffer findITerm A] getNet] getName] [get_property $sram_pin arrival_min_rise]]
}
puts [format "cts: after rebalancing, registers at %.1f ps on average at FF" $mean]

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port delays now count from the mean register arrival
set ::clock_tree_built 1
source [file join $flow_dir timing.tcl]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains in tree order
# ----------------------------------------------------------------------------

source [file join $flow_dir scan_order.tcl]
hold_spare_flops 1

# Taking the chains apart also took away the scan inputs' port buffers, and
# each input would then drive the whole way to its first flop. A timing
# model of such a long port wire came out up to 5.7 ps optimistic in hold.
# Each scan input gets its port buffer again, at its pin.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $port_buffer -location [list $x $y] \
        -buffer_name scan_in_port_buffer_$index -net_name scan_in_port_$index
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_enable_trees

# A port register on the mean arrival needs 20 to 40 ps at FF, which one
# delay cell gives where two to four buffers did. Each input port that
# misses hold gets its own cell here. The cells are barred again at once,
# so that no later repair sizes logic into them.
#
# Other ends are left to global routing. Repaired here on placement
# estimates, they took 419 hold buffers and 136 input buffers resized into
# delay cells, of which the routed layout showed about 250 as not needed.
unset_dont_use [get_lib_cells $hold_delay_cells]
source [file join $flow_dir port_delays.tcl]
set port_delay_parasitics -placement
insert_port_delays $hold_margin $cts_setup_margin
set_dont_use [get_lib_cells $hold_delay_cells]

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

check_constraints
check_macros
check_supplies
check_spares

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Every load of the scan_en port is a buffer of its tree
set enable_loads 0
set enable_buffers 0
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    incr enable_loads
    if {[is_clock_buffer [$iterm getInst]]} { incr enable_buffers }
}
if {$enable_loads != $enable_buffers} {
    error "cts: scan_en drives [expr {$enable_loads - $enable_buffers}] cells outside its buffer tree"
}
puts "cts: scan_en drives $enable_buffers buffers"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
set handle [open [file join $reports 4_cts_timing.txt] w]
puts $handle [corner_slacks]
close $handle
report_clock_latency                                             > [file join $reports 4_cts_clock.txt]
report_clock_skew                                               >> [file join $reports 4_cts_clock.txt]
report_clock_skew -hold                                         >> [file join $reports 4_cts_clock.txt]
set handle [open [file join $reports 4_cts_sram_taps.txt] w]
puts $handle [join $tap_report \n]
close $handle
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 -corner slow  > [file join $reports 4_cts_paths.txt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 -corner fast >> [file join $reports 4_cts_paths.txt]
report_design_area                                               > [file join $reports 4_cts_area.txt]
report_cell_usage                                               >> [file join $reports 4_cts_area.txt]
puts "cts: [join [split [corner_slacks] \n] {; }]"

write_db  [file join $::env(RESULTS_DIR) 4_cts.odb]
write_def [file join $::env(RESULTS_DIR) 4_cts.def]
