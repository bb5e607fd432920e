# ============================================================================
# check_timing_model.tcl : block timing model against flat port timing
# ============================================================================
#
# Usage: MODEL_SIDE=model or flat in the static timer, then MODEL_SIDE=compare
#        in the timer or tclsh; MODEL_CORNER, MODEL_WORK and HANDOFF_DIR set,
#        MODEL_LIBERTY and MODEL_SDC (a functional mode file) optional

set root    [file dirname [file dirname [file normalize [info script]]]]
set side    $::env(MODEL_SIDE)
set corner  $::env(MODEL_CORNER)
set work    $::env(MODEL_WORK)
set handoff $::env(HANDOFF_DIR)
set design  txfa
set model_sdc [expr {[info exists ::env(MODEL_SDC)] && $::env(MODEL_SDC) ne "" ? $::env(MODEL_SDC) : "txfa_func.sdc"}]

if {[info exists ::env(MODEL_LIBERTY)] && $::env(MODEL_LIBERTY) ne ""} {
    set model_liberty $::env(MODEL_LIBERTY)
} else {
    set model_liberty [file join $handoff ${design}_$corner.lib]
}

# Largest difference in ps allowed on any port path, as model slack less
# flat slack. A model may err on the safe side by more, since that only
# costs the parent margin, and its hold arcs at some inputs do.
set optimism  5.0
set pessimism 20.0

proc fail {message} {
    puts "FAIL  timing_model: $message"
    exit 1
}

proc figures_file {name} {
    global work corner
    file join $work ${name}_$corner.txt
}

if {$side ni {model flat compare}} { fail "unknown side $side, expected model, flat or compare" }
file mkdir $work

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# One line a port path: port, direction, max or min, worst slack or none
proc read_figures {file} {
    if {![file isfile $file]} { fail "no figures $file" }
    set handle [open $file]
    set figures {}
    foreach line [split [read $handle] \n] {
        if {$line eq ""} continue
        if {[llength $line] != 4 || [lindex $line 1] ni {input output} || [lindex $line 2] ni {max min}
                || ![string is double [lindex $line 3]] && [lindex $line 3] ne "none"} {
            fail "cannot read the line '$line' of [file tail $file]"
        }
        dict set figures [lrange $line 0 2] [lindex $line 3]
    }
    close $handle
    if {![dict size $figures]} { fail "[file tail $file] holds no figures" }
    return $figures
}

if {$side eq "compare"} {
    set model [read_figures [figures_file model]]
    set flat  [read_figures [figures_file flat]]

    set differences {}
    set misses {}
    dict for {key flat_slack} $flat {
        lassign $key port direction delay
        if {![dict exists $model $key]} {
            lappend misses "$port $delay: no figure from the model"
            continue
        }
        set model_slack [dict get $model $key]
        if {"none" in [list $model_slack $flat_slack]} {
            if {$model_slack ne $flat_slack} {
                lappend misses "$port $delay: model $model_slack, flat $flat_slack"
            }
            continue
        }
        set difference [expr {$model_slack - $flat_slack}]
        dict lappend differences "$direction $delay" $difference
        if {$difference > $optimism || $difference < -$pessimism} {
            lappend misses [format "%s %s: model %.1f, flat %.1f ps" $port $delay $model_slack $flat_slack]
        }
    }
    dict for {key slack} $model {
        if {![dict exists $flat $key]} {
            lappend misses "[lindex $key 0] [lindex $key 2]: no figure from flat timing"
        }
    }

    # Range of model less flat slack for each kind of port path
    foreach kind {{input max} {input min} {output max} {output min}} {
        if {![dict exists $differences $kind]} {
            lappend misses "no $kind path compared"
            continue
        }
        set values [dict get $differences $kind]
        puts [format "timing_model: %s %-10s %4d paths, model less flat %+6.1f to %+6.1f ps" $corner $kind \
            [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    foreach miss [lrange $misses 0 9] { puts "timing_model: $miss" }

    set label "[file tail $model_liberty] at $corner under $model_sdc"
    set bounds [format "%.0f ps above and %.0f ps below flat slack" $optimism $pessimism]
    if {[llength $misses]} {
        set count "[llength $misses] of [dict size $flat]"
        puts "FAIL  timing_model: $label, $count port paths missing or beyond $bounds"
        exit 1
    }
    puts "PASS  timing_model: $label, [dict size $flat] port paths within $bounds"
    exit 0
}

# ----------------------------------------------------------------------------
# Parent
# ----------------------------------------------------------------------------

file delete [figures_file $side]

# The parent has the block's ports and one instance of it, wired straight
# through, so that each port path is the block's own
set netlist [file join $handoff $design.v]
if {![file isfile $netlist]} { fail "no netlist $netlist" }
set handle [open $netlist]
set ports {}
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
        lappend ports [list $direction [string trim $range] $name]
    } elseif {[llength $ports]} {
        break
    }
}
close $handle
if {![llength $ports]} { fail "no port declarations in [file tail $netlist]" }

set parent_file [file join $work parent_${side}_$corner.v]
set handle [open $parent_file w]
puts $handle "module parent ([join [lmap port $ports { lindex $port 2 }] {, }]);"
foreach port $ports {
    lassign $port direction range name
    puts $handle "  $direction [string trim "$range $name"];"
}
set connections [lmap port $ports { format ".%s(%s)" [lindex $port 2] [lindex $port 2] }]
puts $handle "  $design u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

source [file join $root flow config.tcl]
set ::env(TECH_LEF) ""
source [file join $root flow libraries.tcl]

foreach file $liberty_files {
    set file [string map [list _SS_ _${corner}_] $file]
    if {![file exists $file]} { fail "no Liberty $file for corner $corner" }
    read_liberty $file
}

if {$side eq "model"} {
    if {![file isfile $model_liberty]} { fail "no timing model $model_liberty" }
    read_liberty $model_liberty
    read_verilog $parent_file
    link_design parent
} else {
    read_verilog $netlist
    read_verilog $parent_file
    link_design parent

    # Parasitics read under the instance path leave every net that a port
    # drives or loads unannotated, since its driver or load lies in the
    # parent. The parent's nets carry the port names, so the block's name
    # map is prefixed with the instance path for every name but a port's.
    set port_names {}
    foreach port $ports {
        lassign $port direction range name
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set port_names "$name\[$bit\]" 1
            }
        } else {
            dict set port_names $name 1
        }
    }
    set source [open [file join $handoff $design.spef]]
    set parent_spef [file join $work parent_$corner.spef]
    set target [open $parent_spef w]
    set section header
    set prefixed 0
    while {[gets $source line] >= 0} {
        regexp {^(\*[A-Z_]+)} $line -> section
        if {$section eq "*DESIGN"} {
            set line "*DESIGN \"parent\""
        } elseif {$section eq "*NAME_MAP" && [regexp {^(\*\d+) (\S+)$} $line -> index name]
                  && ![dict exists $port_names $name]} {
            set line "$index u_block/$name"
            incr prefixed
        } elseif {$section eq "*D_NET"} {
            puts $target $line
            fcopy $source $target
            break
        }
        puts $target $line
    }
    close $source
    close $target
    if {!$prefixed} { fail "no name map in [file tail $parent_spef]" }
    read_spef $parent_spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Lines of the block's constraints that match a pattern
proc constraint_lines {file pattern} {
    global root
    set handle [open [file join $root constraints $file]]
    set lines [lsearch -all -inline -regexp [split [read $handle] \n] $pattern]
    close $handle
    if {![llength $lines]} { fail "no line of $file matches $pattern" }
    return $lines
}

# Functional periods of the grade: MODEL_SDC names the grade's functional
# mode file (txfa_func.sdc at 1.04 GHz by default, txfa_fast_func.sdc at
# 1.12 GHz), which sources its grade file first
set grade_line [lindex [constraint_lines $model_sdc {txfa_grade_\d+\.sdc}] 0]
if {![regexp {(txfa_grade_\d+\.sdc)} $grade_line -> grade_file]} { fail "no grade file named in $model_sdc" }
foreach line [constraint_lines $grade_file {^set grade_period }] { eval $line }
foreach line [constraint_lines $model_sdc {^set (core|ring)_period }] {
    eval $line
}
puts "timing_model: clk at $core_period ps from $model_sdc"
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Both sides take the block's port driver, load and derates. The derates
# reach the model's clock-to-output arcs, which are written without them,
# and leave its setup and hold arcs, which hold them already, as they are.
foreach line [constraint_lines txfa_common.sdc {^\s*(set_driving_cell|set_load|set_timing_derate)\s}] {
    eval $line
}

# The last chain holds the ring node
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set ring_inputs  [get_ports [list ring_in_* ring_rst_n "scan_in\[$ring_chain\]"]]
set ring_outputs [get_ports [list ring_out_* "scan_out\[$ring_chain\]"]]
set skipped [get_ports {clk ring_clk scan_en test_mode}]

set core_inputs {}
foreach port [all_inputs] {
    if {$port ni $ring_inputs && $port ni $skipped} { lappend core_inputs $port }
}
set core_outputs {}
foreach port [all_outputs] {
    if {$port ni $ring_outputs} { lappend core_outputs $port }
}

# The resets are asynchronous and pass a synchronizer inside the block,
# whose views carry no hold arc for them
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Every port path starts or ends at the parent's port, with no delay
# outside the block
set_input_delay  0 -clock clk      $core_inputs
set_input_delay  0 -clock ring_clk $ring_inputs
set_output_delay 0 -clock clk      $core_outputs
set_output_delay 0 -clock ring_clk $ring_outputs

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------

set handle [open [figures_file $side] w]
set groups [list input $core_inputs input $ring_inputs output $core_outputs output $ring_outputs]
foreach {direction group} $groups {
    foreach port $group {
        set name [get_full_name $port]
        foreach delay {max min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
            } else {
                set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
            }
            set slacks [lmap path $paths { get_property $path slack }]
            set slack [expr {[llength $slacks] ? [format %.2f [tcl::mathfunc::min {*}$slacks]] : "none"}]
            puts $handle [list $name $direction $delay $slack]
        }
    }
}
close $handle
puts "timing_model: $side $corner figures of [llength [concat $core_inputs $ring_inputs]] inputs and\
      [llength [concat $core_outputs $ring_outputs]] outputs in [figures_file $side]"
