# ============================================================================
# handoff.tcl : abstract, timing models and mode constraints of txfa
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]
source [file join [file dirname $flow_dir] tools timing_options.tcl]

set view        $::env(HANDOFF_VIEW)
set handoff_dir $::env(HANDOFF_DIR)
set final       [file join $::env(RESULTS_DIR) 6_final]
set sdc_dir     [file join [file dirname $flow_dir] constraints]

file mkdir $handoff_dir

# Reads an SDC and stops on any message, as the layout stages do. The
# static timer runs the body of with_output_to_variable in a scope of its
# own and turns an error into its result, so the body names the file
# outright, a result counts as a message and the clocks are counted.
proc read_constraints {file} {
    set result [uplevel #0 [list with_output_to_variable ::sdc_messages [list read_sdc $file]]]
    if {$::sdc_messages ne "" || $result ne ""} {
        puts $::sdc_messages
        error "handoff: [file tail $file] left messages: $result"
    }
    if {[llength [all_clocks]] != 2} {
        error "handoff: [file tail $file] made [llength [all_clocks]] clocks, expected clk and ring_clk"
    }
}

# Stops unless a written view is there and holds something
proc check_written {file} {
    if {![file exists $file] || [file size $file] == 0} {
        error "handoff: $file was not written"
    }
    puts "handoff: [file tail $file] [file size $file] bytes"
}

# Opens a view with a comment line that names the command behind it, so
# that views/ holds exactly the built file. A first line that the writer
# stamps with its own name and build is moved to the log, since it would
# make the view differ between tool builds.
proc label_view {file opening closing command} {
    set handle [open $file]
    fconfigure $handle -translation binary
    set text [read $handle]
    close $handle

    set first [string range $text 0 [string first \n $text]]
    if {[regexp {^(/\*|#|//)\s*generated-by:} $first]} {
        puts "handoff: [file tail $file] written by [string trim $first]"
        set text [string range $text [string length $first] end]
    }
    set label "$opening [file tail $file] : written by $command in flow/handoff.tcl, make handoff"
    if {$closing ne ""} { append label " $closing" }

    set handle [open $file w]
    fconfigure $handle -translation binary
    puts -nonewline $handle "$label\n$text"
    close $handle
}

# Liberty of the three flavours and the SRAMs at one corner. The SRAM
# views are typical only and serve every corner.
proc corner_liberty {corner} {
    global liberty_files
    set files [lmap file $liberty_files { string map [list _SS_ _${corner}_] $file }]
    foreach file $files {
        if {![file exists $file]} { error "handoff: no Liberty $file for corner $corner" }
    }
    return $files
}

# The fast views of XNOR2 and XOR2 lack an arc group of the slow ones
# (STA-1122), which the timer reports when it first builds its graph. That
# is done ahead of the constraints so that their check sees only their own.
proc build_graph {} {
    with_output_to_variable graph_messages { report_worst_slack }
}

if {$view ni {abstract liberty sdc}} {
    error "handoff: unknown view $view, expected abstract, liberty or sdc"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
    read_db $final.odb
    set lef [file join $handoff_dir $design.lef]
    write_abstract_lef -bloat_occupied_layers $lef
    check_written $lef
    label_view $lef # "" write_abstract_lef
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# One corner a session, since with several loaded every model takes the slow
# clock-to-output. The model is written from the functional constraints less
# the input driving cell, which a timer may count into every input arc, the
# clock's included, on top of the parent's own driver. This layout tool's
# models came out the same with and without it. The gate inputs that carry
# one signal are timed one by one, as the sign-off timer does: timed as
# switching together they made the hold arcs of the descriptor inputs up to
# 21 ps longer than flat timing at SS (tools/timing_options.tcl).
# The models come from the 1.12 GHz grade's functional constraints, at which
# the layout closes; an arc of a model does not depend on the period or the
# port budgets, and the model check times them under both grades.
set model_sdc txfa_fast_func.sdc
if {$view eq "liberty"} {
    set corner $::env(HANDOFF_CORNER)
    foreach file [corner_liberty $corner] { read_liberty $file }
    read_db $final.odb
    build_graph
    read_spef $final.spef

    set work [file join $handoff_dir work $corner]
    file mkdir $work
    set handle [open [file join $sdc_dir txfa_common.sdc]]
    set lines [split [read $handle] \n]
    close $handle
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    set dropped [expr {[llength $lines] - [llength $kept]}]
    if {$dropped != 1} {
        error "handoff: expected one set_driving_cell line in txfa_common.sdc, found $dropped"
    }
    set handle [open [file join $work txfa_common.sdc] w]
    puts -nonewline $handle [join $kept \n]
    close $handle
    foreach file [glob -directory $sdc_dir txfa_grade_*.sdc] { file copy -force $file $work }
    file copy -force [file join $sdc_dir $model_sdc] $work

    set ::clock_tree_built 1
    read_constraints [file join $work $model_sdc]
    model_timing_readings

    set model [file join $handoff_dir ${design}_$corner.lib]
    write_timing_model -library_name ${design}_$corner -cell_name $design $model
    check_written $model
    label_view $model /* */ write_timing_model
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# Runs in the static timer on the final netlist and parasitics, so that each
# port budget names the register that the timer itself finds nearest the
# mean clock arrival. The layout tool picks one behind a clock gate in shift
# mode, where the timer passes no clock through a gate whose scan enable is
# held high, and every port delay on that register then times nothing.
if {$view eq "sdc"} {
    set mode $::env(HANDOFF_MODE)
    foreach file $liberty_files { read_liberty $file }
    read_verilog $final.v
    link_design $design
    read_spef $final.spef

    set ::clock_tree_built 1
    read_constraints [file join $sdc_dir txfa_$mode.sdc]

    set constraints [file join $handoff_dir ${design}_$mode.sdc]
    write_sdc -digits 3 -no_timestamp $constraints
    check_written $constraints
    set handle [open $constraints]
    set clocks [regexp -all -line {^create_clock } [read $handle]]
    close $handle
    if {$clocks != 2} { error "handoff: [file tail $constraints] holds $clocks clocks, expected 2" }
}
