# ============================================================================
# check_floorplan_faults.tcl : the floorplan check fails on bad layouts
# ============================================================================
#
# Usage: tclsh tests/check_floorplan_faults.tcl PLACED.def
#        with PNR (the layout tool's command line) and TECH_LEF set

set root [file dirname [file dirname [file normalize [info script]]]]
if {$argc != 1 || ![info exists env(PNR)] || ![info exists env(TECH_LEF)]} {
    puts stderr "check_floorplan_faults: needs a placed DEF, PNR and TECH_LEF"
    exit 2
}
set good [file normalize [lindex $argv 0]]
if {![file exists $good]} {
    puts stderr "check_floorplan_faults: $good does not exist"
    exit 2
}
set work [file join /tmp check_floorplan_faults.[pid]]
file mkdir $work

set passed 0
set failed 0

# Runs the check on a DEF and returns its exit code and output
proc run_check {def} {
    global root env
    set env(LAYOUT_DEF) $def
    set code [catch {exec {*}$env(PNR) [file join $root scripts check_floorplan.tcl] 2>@1} output options]
    if {$code} {
        set status [lindex [dict get $options -errorcode] 0]
        if {$status ne "CHILDSTATUS"} { return [list -1 $output] }
        return [list [lindex [dict get $options -errorcode] 2] $output]
    }
    return [list 0 $output]
}

proc expect {name ok detail} {
    global passed failed
    if {$ok} { incr passed; puts "PASS  $name: $detail" } else { incr failed; puts "FAIL  $name: $detail" }
}

# ----------------------------------------------------------------------------
# The placed layout passes
# ----------------------------------------------------------------------------

lassign [run_check $good] status output
expect clean_layout [expr {$status == 0 && [string match "*check_floorplan: * passed, 0 failed*" $output]}] \
    "exit $status on [file tail $good]"

# ----------------------------------------------------------------------------
# Each fault fails its own check and no other
# ----------------------------------------------------------------------------

set faults {
    macro_r0   bank_row
    chain_401  scan_chains
    pin_side   pin_sides
    spare_open spares
}
foreach {fault item} $faults {
    set bad [file join $work $fault.def]
    set env(FAULT) $fault
    set env(FAULT_DEF) $bad
    set env(LAYOUT_DEF) $good
    if {[catch {exec {*}$env(PNR) [file join $root tests floorplan_faults.tcl] 2>@1} made]} {
        expect $fault 0 "the faulty DEF could not be made: [lindex [split $made \n] end]"
        continue
    }
    lassign [run_check $bad] status output
    set lines [lsearch -all -inline -regexp [split $output \n] {^FAIL }]
    set named [expr {[llength $lines] == 1 && [string match "FAIL  $item:*" [lindex $lines 0]]}]
    expect $fault [expr {$status == 1 && $named}] \
        "exit $status, [expr {[llength $lines] ? [join $lines { | }] : {no FAIL line}}]"
}

file delete -force $work
puts "check_floorplan_faults: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
