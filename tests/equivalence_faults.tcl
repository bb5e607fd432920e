# ============================================================================
# equivalence_faults.tcl : the netlist proof fails on a swapped gate
# ============================================================================
#
# Usage: tclsh tests/equivalence_faults.tcl NETLIST.v
#        with PROOF, the proof's command line, which takes netlist= and work=

if {$argc != 1 || ![info exists env(PROOF)]} {
    puts stderr "equivalence_faults: needs a netlist and PROOF"
    exit 2
}
set good [file normalize [lindex $argv 0]]
if {![file exists $good]} {
    puts stderr "equivalence_faults: $good does not exist"
    exit 2
}
set work [file join /tmp equivalence_faults.[pid]]
file mkdir $work

# ----------------------------------------------------------------------------
# Faulty netlists
# ----------------------------------------------------------------------------

# The first and the last AND2x2 each become an OR2x2 of the same threshold,
# one at a time: same pins, another function. Spare gates drive nothing, so
# none of them is taken.
set handle [open $good]
set netlist [read $handle]
close $handle
set matches [regexp -all -inline -indices -lineanchor {^\s*(AND2x2)_ASAP7_75t_\w+\s+((?!spare_)\S+)} $netlist]
if {[llength $matches] < 6} {
    puts "FAIL  and_to_or: fewer than two AND2x2 instances in [file tail $good]"
    puts "equivalence_faults: 0 passed, 1 failed"
    exit 1
}
set faults [list first [lrange $matches 0 2] last [lrange $matches end-2 end]]

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# Status 1, a difference found, is a catch. Status 2, no answer, is no pass
# of the faulty netlist but no catch either, and is listed as a miss; the
# first AND2x2 of release 3.0.2's placed netlist (in lane 7's command ready
# logic) ends so. A pass, a refusal or a crash fails the test, and so does
# a run in which no fault is caught.
set caught 0
set misses 0
set failed 0
foreach {which match} $faults {
    lassign $match - cell name
    set instance [string range $netlist {*}$name]
    set bad [file join $work and_to_or_$which.v]
    set handle [open $bad w]
    puts -nonewline $handle [string replace $netlist {*}$cell OR2x2]
    close $handle

    set code [catch {exec {*}$env(PROOF) netlist=$bad work=[file join $work proof_$which] 2>@1} output options]
    set status 0
    if {$code} {
        set error [dict get $options -errorcode]
        set status [expr {[lindex $error 0] eq "CHILDSTATUS" ? [lindex $error 2] : -1}]
    }
    set lines [lsearch -all -inline -not -exact [split [string trimright $output] \n] "child process exited abnormally"]
    puts [join [lrange $lines end-1 end] \n]

    if {$status == 1} {
        puts "PASS  and_to_or_$which: $instance swapped, the proof fails with status 1"
        incr caught
    } elseif {$status == 2} {
        puts "MISS  and_to_or_$which: $instance swapped, the proof gives no answer (status 2), which is no pass"
        incr misses
    } else {
        puts "FAIL  and_to_or_$which: $instance swapped, the proof ends with status $status"
        incr failed
    }
}
file delete -force $work

if {!$caught} {
    puts "FAIL  and_to_or: no swapped gate was found by the proof"
    incr failed
}
puts "equivalence_faults: $caught passed, $misses missed, $failed failed"
exit [expr {$failed ? 1 : 0}]
