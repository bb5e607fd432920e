# ============================================================================
# path_classes.tcl : failing and near ends of a layout, by class and unit
# ============================================================================
#
# Usage, in the layout tool from the project's root:
#   LAYOUT_ODB=build/pnr/results/3_place.odb SDC=constraints/txfa_fast_func.sdc \
#   PARASITICS=placement|global_routing REPORT=FILE [SLACK_MAX=ps] [WORST=N] laypnr ... scripts/path_classes.tcl
#
# Times every setup end at the slow corner with the given constraints (ideal
# clocks before the tree, propagated after it), takes the worst path of each
# end whose slack is under SLACK_MAX (default 0), and counts the ends by
# class (what starts and what ends the path) and by unit (the RTL instance
# of the end, or of the start where the end is a port). The WORST paths
# (default 20) follow, one line each.

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow config.tcl]
source [file join $root flow libraries.tcl]

foreach name {LAYOUT_ODB SDC PARASITICS REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "path_classes: $name is not set" }
}
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]
set worst     [expr {[info exists ::env(WORST)] ? $::env(WORST) : 20}]
if {$::env(PARASITICS) ni {placement global_routing}} {
    error "path_classes: PARASITICS is $::env(PARASITICS), expected placement or global_routing"
}

foreach file $liberty_files { read_liberty $file }
read_db [file normalize $::env(LAYOUT_ODB)]
set block [ord::get_db_block]

# A layout with a clock tree is timed with propagated clocks, as the flow
# does from the clock stage on
set has_tree 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match *clkload* [$inst getName]]} { set has_tree 1; break }
}
set ::clock_tree_built $has_tree
set ::env(SDC_FILE) [file normalize $::env(SDC)]
source [file join $root flow timing.tcl]
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
if {$::env(PARASITICS) eq "global_routing"} { global_route }
estimate_parasitics -$::env(PARASITICS)

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Kind of a path's end point: port, register, clock gate or SRAM
proc point_kind {name} {
    if {[string first / $name] < 0} { return port }
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst in {NULL ""}} { return other }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return "clock gate" }
    if {[string match fakeram7_* $master]} { return SRAM }
    if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} { return register }
    return other
}

# RTL unit of an instance name: the first two levels of hierarchy with the
# generate indices taken off (g_lane[3].u_lane.u_command.x -> lane.command)
proc unit_of {name} {
    if {[string first / $name] < 0} { return "ports" }
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    regsub -all {\\} $inst_name {} inst_name
    set parts [split $inst_name .]
    if {[llength $parts] < 2} { return "top" }
    set levels {}
    foreach part [lrange $parts 0 end-1] {
        regsub {\[\d+\]$} $part {} part
        regsub {^(g|u)_} $part {} part
        # g_lane[3].u_lane names one level twice
        if {$part eq [lindex $levels end]} continue
        lappend levels $part
        if {[llength $levels] == 2 || $part ni {lane bank}} break
    }
    join $levels .
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max [expr {$slack_max}] -sort_by_slack]

set classes [dict create]
set units   [dict create]
set lines   {}
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class "[point_kind $start] to [point_kind $end]"
    set unit  [unit_of [expr {[point_kind $end] eq "port" ? $start : $end}]]
    dict incr classes $class
    dict incr units $unit
    if {[llength $lines] < $worst} {
        lappend lines [format "%8.1f  %-20s  %s -> %s" $slack $unit $start $end]
    }
}

set handle [open $::env(REPORT) w]
puts $handle "path_classes: [file tail $::env(LAYOUT_ODB)] under [file tail $::env(SDC)] at SS,\
    [expr {$has_tree ? "propagated" : "ideal"}] clocks, $::env(PARASITICS) parasitics"
puts $handle "worst setup slack [format %.1f [worst_slack -max]] ps, [llength $paths] ends under $slack_max ps"
puts $handle "\nby class"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
    puts $handle [format "  %6d  %s" $count $class]
}
puts $handle "\nby unit"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts $handle [format "  %6d  %s" $count $unit]
}
# Clock gate enables by what drives them: the worst path from a port and
# from a register into the enable of each gate, as the gates' own budget
set gate_pins {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gate_pins "[$inst getName]/ENA" }
}
puts $handle "\nclock gate enables ([llength $gate_pins] gates), worst setup slack by start"
foreach start_kind {port register} {
    set from [expr {$start_kind eq "port" ? [all_inputs] : [all_registers -clock_pins]}]
    set gate_paths [find_timing_paths -from $from -to [get_pins $gate_pins] -path_delay max -sort_by_slack]
    if {![llength $gate_paths]} {
        puts $handle [format "  %-8s  none" $start_kind]
        continue
    }
    set path [lindex $gate_paths 0]
    puts $handle [format "  %-8s  %8.1f ps  %s -> %s" $start_kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $handle "\nworst $worst ends (slack ps, unit, start -> end)"
foreach line $lines { puts $handle "  $line" }
close $handle
puts "path_classes: [llength $paths] ends under $slack_max ps, written to $::env(REPORT)"
