# ============================================================================
# spare_check_faults.tcl : the flow's spare check stops on broken clusters
# ============================================================================
#
# Run in the layout tool with -exit, TECH_LEF and RESULTS_DIR set; reads
# 3_place.odb

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_dir [file join $root flow]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]
source [file join $flow_dir checks.tcl]

foreach file $liberty_files { read_liberty $file }
read_db [file join $::env(RESULTS_DIR) 3_place.odb]
set block [ord::get_db_block]

set passed 0
set failed 0

# Runs the check and looks for the given fault among its lines; an empty
# pattern expects a pass
proc expect {name pattern} {
    global passed failed
    with_output_to_variable output { set stopped [catch {check_spares} message] }
    set lines [lsearch -all -inline -glob [split $output \n] {checks: *}]
    if {$pattern eq ""} {
        set ok [expr {!$stopped}]
    } else {
        set ok [expr {$stopped && [llength $lines] == 1 && [string match "checks: $pattern" [lindex $lines 0]]}]
    }
    set detail [expr {$stopped ? "[join $lines {; }]; $message" : [lindex $lines end]}]
    if {$ok} { incr passed; puts "PASS  $name: $detail" } else { incr failed; puts "FAIL  $name: $detail" }
}

# Kept cells and nets refuse new connections, so each fault lifts
# dont_touch, makes its change and sets dont_touch again before the check.
proc free {cells nets} {
    if {[llength $cells]} { unset_dont_touch [get_cells $cells] }
    if {[llength $nets]}  { unset_dont_touch [get_nets $nets] }
}
proc keep {cells nets} {
    if {[llength $cells]} { set_dont_touch [get_cells $cells] }
    if {[llength $nets]}  { set_dont_touch [get_nets $nets] }
}

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

expect clean ""

# A gate input loses its tie
free spare_00_nand2_0 spare_00_tielo
set pin [[$block findInst spare_00_nand2_0] findITerm A]
set net [$pin getNet]
$pin disconnect
keep spare_00_nand2_0 spare_00_tielo
expect gate_input_open "spare_00_nand2_0/A is not on a tie*"
free spare_00_nand2_0 spare_00_tielo
$pin connect $net
keep spare_00_nand2_0 spare_00_tielo

# A gate loses dont_touch
free spare_01_nor2_0 {}
expect gate_not_kept "spare_01_nor2_0 is not dont_touch"
keep spare_01_nor2_0 {}

# A flop's D moves to the high tie. Spare flops are kept from placement on
# (release 3.0), so the flop is freed for the change as well.
free spare_02_sdfh_0 {spare_02_tielo spare_02_tiehi}
set pin [[$block findInst spare_02_sdfh_0] findITerm D]
set net [$pin getNet]
$pin connect [$block findNet spare_02_tiehi]
keep spare_02_sdfh_0 {spare_02_tielo spare_02_tiehi}
expect flop_tied_high "spare_02_sdfh_0/D is not tied low"
free spare_02_sdfh_0 {spare_02_tielo spare_02_tiehi}
$pin connect $net
keep spare_02_sdfh_0 {spare_02_tielo spare_02_tiehi}

# A spare flop is resized, as repair did in release 2.0 to unkept flops
set inst [$block findInst spare_05_sdfh_0]
set listed [$inst getMaster]
free spare_05_sdfh_0 {}
$inst swapMaster [[ord::get_db] findMaster SDFHx2_ASAP7_75t_R]
keep spare_05_sdfh_0 {}
expect flop_resized "spare_05_sdfh_0 is SDFHx2_ASAP7_75t_R, resized from its listed cell"
free spare_05_sdfh_0 {}
$inst swapMaster $listed
keep spare_05_sdfh_0 {}

# A spare flop loses dont_touch
free spare_06_sdfh_0 {}
expect flop_not_kept "spare_06_sdfh_0 is not dont_touch"
keep spare_06_sdfh_0 {}

# A gate output drives a design flop's scan input
free spare_03_inv_0 {}
set output [[$block findInst spare_03_inv_0] findITerm Y]
set flop ""
foreach inst [$block getInsts] {
    if {[regexp $scan_cell_pattern [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set flop $inst
        break
    }
}
set pin [$flop findITerm SI]
set net [$pin getNet]
$output connect $net
keep spare_03_inv_0 {}
expect gate_output_loaded "spare_03_inv_0/Y has loads"
free spare_03_inv_0 {}
$output disconnect
keep spare_03_inv_0 {}

# A cluster loses a gate, as repair would remove an unkept one
expect clean_again ""
free spare_04_xor2_0 {spare_04_tielo spare_04_tiehi}
odb::dbInst_destroy [$block findInst spare_04_xor2_0]
keep {} {spare_04_tielo spare_04_tiehi}
expect gate_removed "spare_04 holds 22 cells, not those of a cluster"

puts "spare_check_faults: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
