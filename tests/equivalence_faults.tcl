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
# Faulty netlist
# ----------------------------------------------------------------------------

# The first AND2x2 becomes an OR2x2 of the same threshold: same pins,
# another function. Spare gates drive nothing, so none of them is taken.
set handle [open $good]
set netlist [read $handle]
close $handle
if {![regexp -indices -lineanchor {^\s*(AND2x2)_ASAP7_75t_\w+\s+((?!spare_)\S+)} $netlist -> cell name]} {
    puts "FAIL  and_to_or: no AND2x2 instance in [file tail $good]"
    puts "equivalence_faults: 0 passed, 1 failed"
    exit 1
}
set instance [string range $netlist {*}$name]
set bad [file join $work and_to_or.v]
set handle [open $bad w]
puts -nonewline $handle [string replace $netlist {*}$cell OR2x2]
close $handle

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Only status 1, a difference found, counts: no answer or a refusal is no
# catch.
set code [catch {exec {*}$env(PROOF) netlist=$bad work=[file join $work proof] 2>@1} output options]
set status 0
if {$code} {
    set error [dict get $options -errorcode]
    set status [expr {[lindex $error 0] eq "CHILDSTATUS" ? [lindex $error 2] : -1}]
}
set lines [lsearch -all -inline -not -exact [split [string trimright $output] \n] "child process exited abnormally"]
puts [join [lrange $lines end-1 end] \n]
file delete -force $work

if {$status == 1} {
    puts "PASS  and_to_or: $instance swapped, the proof fails with status 1"
    puts "equivalence_faults: 1 passed, 0 failed"
    exit 0
}
puts "FAIL  and_to_or: $instance swapped, the proof ends with status $status"
puts "equivalence_faults: 0 passed, 1 failed"
exit 1
