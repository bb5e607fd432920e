# ============================================================================
# new_paths.tcl : slack of the paths through the ECO's nets
# ============================================================================

set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]

# One corner a session: setup at SS, hold at FF
set corner $::env(PATHS_CORNER)
set side   [dict get {SS max FF min} $corner]
foreach file $liberty_files { read_liberty [string map [list _SS_ _${corner}_] $file] }
read_db $::env(PATHS_LAYOUT)
read_spef $::env(PATHS_SPEF)

set ::clock_tree_built 1
read_sdc [file join [file dirname $eco_dir] constraints txfa_func.sdc]

set handle [open $::env(CHANGED_NETS)]
set changed [split [string trim [read $handle]] \n]
close $handle

# ----------------------------------------------------------------------------
# Worst path through each net
# ----------------------------------------------------------------------------

set lines [list [format "%-24s %9s  %-44s %s" net "slack ps" startpoint endpoint]]
foreach name $changed {
    if {[regexp {_tie(lo|hi)$} $name]} continue
    set paths [find_timing_paths -through [get_nets $name] -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        lappend lines [format "%-24s %9s" $name "no path"]
        continue
    }
    set path [lindex $paths 0]
    lappend lines [format "%-24s %9.1f  %-44s %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set report [file join $::env(ECO_REPORTS) new_paths_$corner.rpt]
set handle [open $report w]
puts $handle "[dict get {max setup min hold} $side] at $corner, func mode, worst path through each changed net"
puts $handle [join $lines \n]
close $handle
foreach line $lines { puts "eco: $line" }
