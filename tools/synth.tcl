# ============================================================================
# synth.tcl : gatesyn synthesis of txfa at the ASAP7 slow corner
# ============================================================================
#
# Usage: gatesyn tools/synth.tcl [out=DIR] [files=LIST] [threads=N] [lanes=N] [words=FILE] [like=NETLIST]

set tools_dir [file dirname [file normalize [info script]]]
set root      [file dirname $tools_dir]

set option(out)     [file join $root build synth]
set option(files)   [file join $root build synth txfa.f]
set option(stack)   [file join $root build stack asap7_tech_7m.lef]
set option(sdc)     [file join $root constraints txfa_fast_func.sdc]
set option(threads) 4
set option(lanes)   ""
set option(words)   ""
set option(like)    ""
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> name value] || ![info exists option($name)]} {
        error "synth.tcl: unknown word '$word'"
    }
    set option($name) $value
}
file mkdir $option(out)
set_thread_count $option(threads)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

source [file join $tools_dir asap7_libraries.tcl]
read_liberty $liberty_files

# The platform's list: fractional drive strengths, scan flops and clock gates
# are never inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
# Flip-flops without a scan twin: every register is swapped to SDFHx1 after
# the floorplan, which has QN only and a rising clock and no reset.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*}

set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef $option(stack)
foreach vt {L SL R} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $lef_dir fakeram7_2048x39.lef]
read_lef [file join $lef_dir fakeram7_128x64.lef]
flow_source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names, their polarity and their equal or constant
# twins, so that the netlist pairs register by register with the RTL. Every
# SRAM stays, also one that nothing reads yet.
set_design_rules -same_polarity -keep_macros
if {$option(like) eq ""} {
    set_register_policy keep
} else {
    # Registers take the names of another netlist, also where the source
    # moved them into a generate block behind a wire of the old name.
    set_register_policy keep -like $option(like)
}
set_keep_registers

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set sources {}
set handle [open $option(files)]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources [file normalize $line] }
}
close $handle

if {$option(lanes) eq ""} {
    read_rtl -top txfa $sources
} else {
    read_rtl -top txfa -parameter LANES=$option(lanes) $sources
}

read_sdc -read_dir /opt/signoff $option(sdc)

# The wrappers' clock gates stay as instantiated
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# ----------------------------------------------------------------------------
# Synthesis and reports
# ----------------------------------------------------------------------------

if {$option(words) eq ""} {
    synthesize -stages [file join $option(out) stages]
} else {
    synthesize -stages [file join $option(out) stages] -words $option(words)
}

report_results                 > [file join $option(out) results.txt]
report_cell_usage              > [file join $option(out) cells.txt]
report_checks -path_count 20   > [file join $option(out) paths.txt]
report_estimate                > [file join $option(out) estimate.txt]
write_register_record            [file join $option(out) registers.tsv]
write_netlist                    [file join $option(out) txfa.v]
