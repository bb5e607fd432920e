# ============================================================================
# gating_faults.tcl : the gating proof fails on a short gate enable
# ============================================================================
#
# Usage: tclsh tools/gating_faults.tcl RTL_DIR
#        with PROOF, the proof's command line, which takes rtl= and work=

if {$argc != 1 || ![info exists env(PROOF)]} {
    puts stderr "gating_faults: needs an RTL folder and PROOF"
    exit 2
}
set good [file normalize [lindex $argv 0]]
set command [file join $good txfa_lane_command.sv]
if {![file exists $command]} {
    puts stderr "gating_faults: $command does not exist"
    exit 2
}
set work [file join /tmp gating_faults.[pid]]
file mkdir $work

# ----------------------------------------------------------------------------
# Faulty RTL
# ----------------------------------------------------------------------------

# The held command's gate loses its product term, so the scale product and
# the pilot polarity miss the cycle after each accepted command.
set bad [file join $work rtl]
file mkdir $bad
foreach file [glob -directory $good *.sv] { file copy $file $bad }

set handle [open $command]
set text [read $handle]
close $handle
set pattern {(clk_gate\s+u_clk_gate\s*\([^;]*?\.enable\s*\([^)]*?)\s*\|\s*product_step\M}
if {![regsub $pattern $text {\1} text]} {
    puts "FAIL  product_enable: no product_step term in the enable of u_clk_gate in [file tail $command]"
    puts "gating_faults: 0 passed, 1 failed"
    file delete -force $work
    exit 1
}
set handle [open [file join $bad txfa_lane_command.sv] w]
puts -nonewline $handle $text
close $handle

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Only status 1, a difference found, counts, and the difference has to lie
# in a lane's command stage: no answer or a refusal is no catch.
set code [catch {exec {*}$env(PROOF) rtl=$bad work=[file join $work proof] 2>@1} output options]
set status 0
if {$code} {
    set error [dict get $options -errorcode]
    set status [expr {[lindex $error 0] eq "CHILDSTATUS" ? [lindex $error 2] : -1}]
}
set lines [split [string trimright $output] \n]
set found [lsearch -all -inline -regexp $lines {Found difference for PO: \S+\.u_command\.}]
puts [join [lrange $found 0 1] \n]
set summary [lsearch -all -inline -regexp $lines {Verdict:|eqcheck_gating.tcl:}]
puts [join [lsearch -all -inline -not -regexp $summary {waves of the difference}] \n]
file delete -force $work

if {$status == 1 && [llength $found] > 0} {
    puts "PASS  product_enable: product_step taken off the command gate, the proof fails with status 1 in a command stage"
    puts "gating_faults: 1 passed, 0 failed"
    exit 0
}
puts "FAIL  product_enable: product_step taken off the command gate, the proof ends with status $status,\
      [llength $found] differences in a command stage"
puts "gating_faults: 0 passed, 1 failed"
exit 1
