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
set sequencer [file join $good txfa_lane_sequencer.sv]
if {![file exists $sequencer]} {
    puts stderr "gating_faults: $sequencer does not exist"
    exit 2
}
set work [file join /tmp gating_faults.[pid]]
file mkdir $work

# ----------------------------------------------------------------------------
# Faulty RTL
# ----------------------------------------------------------------------------

# The tone gate loses its data-tone term, so the tone counters and bit
# pointers miss every load on a data tone.
set bad [file join $work rtl]
file mkdir $bad
foreach file [glob -directory $good *.sv] { file copy $file $bad }

set handle [open $sequencer]
set text [read $handle]
close $handle
set pattern {(clk_gate\s+u_tone_gate\s*\([^;]*?\.enable\s*\([^)]*?)\s*\|\s*issue_data\M}
if {![regsub $pattern $text {\1} text]} {
    puts "FAIL  tone_enable: no issue_data term in the enable of u_tone_gate in [file tail $sequencer]"
    puts "gating_faults: 0 passed, 1 failed"
    file delete -force $work
    exit 1
}
set handle [open [file join $bad txfa_lane_sequencer.sv] w]
puts -nonewline $handle $text
close $handle

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Only status 1, a difference found, counts, and the difference has to lie
# in a lane sequencer: no answer or a refusal is no catch.
set code [catch {exec {*}$env(PROOF) rtl=$bad work=[file join $work proof] 2>@1} output options]
set status 0
if {$code} {
    set error [dict get $options -errorcode]
    set status [expr {[lindex $error 0] eq "CHILDSTATUS" ? [lindex $error 2] : -1}]
}
set lines [split [string trimright $output] \n]
set found [lsearch -all -inline -regexp $lines {Found difference for PO: \S+\.u_sequencer\.}]
puts [join [lrange $found 0 1] \n]
set summary [lsearch -all -inline -regexp $lines {Verdict:|eqcheck_gating.tcl:}]
puts [join [lsearch -all -inline -not -regexp $summary {waves of the difference}] \n]
file delete -force $work

if {$status == 1 && [llength $found] > 0} {
    puts "PASS  tone_enable: issue_data taken off u_tone_gate, the proof fails with status 1 in a sequencer"
    puts "gating_faults: 1 passed, 0 failed"
    exit 0
}
puts "FAIL  tone_enable: issue_data taken off u_tone_gate, the proof ends with status $status,\
      [llength $found] differences in a sequencer"
puts "gating_faults: 0 passed, 1 failed"
exit 1
