# ============================================================================
# cells.tcl : fill_late cells placed into the routed 1.0 layout
# ============================================================================

set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]
source [file join $eco_dir common.tcl]

foreach file $liberty_files { read_liberty $file }
read_db $::env(ECO_START)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Nets of the change
# ----------------------------------------------------------------------------

# Fill time bus and its valid, inverted at the registers' QN
set fill_time_n {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend fill_time_n [pin_net [find_register "u_grid_ctrl\\.fill_cycles\\\[$bit\\\]\\\$_\\w+"] QN]
}
set fill_valid_n [pin_net [find_register {u_grid_ctrl\.fill_cycles_valid\$_\w+}] QN]

# The next-state gate of the highest status bit shows the status logic:
# its set event, its own bit, the write strobe, the write data bit and the
# core reset. Bit 7 takes a copy of it with its own event, bit and data.
set status_6      [find_register {u_regs\.status\[6\]\$_\w+}]
set status_6_gate [driver_inst [pin_net $status_6 D]]
set status_6_bit  [true_value $status_6]
set wdata_6_n     [pin_net [find_register {u_reg_bridge\.access_wdata\[6\]\$_\w+}] QN]
set wdata_7_n     [pin_net [find_register {u_reg_bridge\.access_wdata\[7\]\$_\w+}] QN]

set strobe_n ""
set reset_n  ""
set event    ""
foreach {pin net} [input_nets $status_6_gate] {
    if {$net eq $status_6_bit || $net eq $wdata_6_n} continue
    if {[reaches $net {^u_reg_bridge\.access_write} 3]} {
        set strobe_n $net
    } elseif {[reaches $net {^u_core_reset_sync\.} 6]} {
        set reset_n $net
    } else {
        set event $net
    }
}
foreach {name value} [list "write strobe" $strobe_n "core reset" $reset_n "set event" $event] {
    if {$value eq ""} { error "eco: no $name found at [plain [$status_6_gate getName]]" }
}

# The inverted strobe is an OR of the access's valid and write and of the
# inverted STATUS address match, whose true form drives the inverter
# behind it
set status_select ""
foreach {pin net} [input_nets [driver_inst $strobe_n]] {
    if {[reaches $net {^u_reg_bridge\.access_(valid|write)} 2]} continue
    set inverter [driver_inst $net]
    if {$inverter ne "" && [regexp {^INVx} [[$inverter getMaster] getName]]} {
        set status_select [pin_net $inverter A]
    }
}
if {$status_select eq ""} { error "eco: no STATUS address match found" }

# Read data bit 7 of the register read mux, at the response register's
# input gate
set response_7      [find_register {u_reg_bridge\.response_rdata\[7\]\$_\w+}]
set response_7_gate [driver_inst [pin_net $response_7 D]]
set read_data_pins {}
foreach {pin net} [input_nets $response_7_gate] {
    if {[reaches $net {^u_regs\.} 3]} { lappend read_data_pins $pin }
}
if {[llength $read_data_pins] != 1} {
    error "eco: [llength $read_data_pins] read data inputs at [plain [$response_7_gate getName]]"
}
set read_data_pin [lindex $read_data_pins 0]
set read_data_7 [pin_net $response_7_gate $read_data_pin]

foreach {label net} [list "set event" $event "write strobe, inverted" $strobe_n "core reset, inverted" $reset_n \
        "STATUS select" $status_select "read data 7" $read_data_7 "write data 7, inverted" $wdata_7_n] {
    puts [format "eco: %-24s %s" $label [$net getName]]
}

# ----------------------------------------------------------------------------
# Cells and connections
# ----------------------------------------------------------------------------

# Each entry: instance, master, then pin and net pairs. A net given as a
# word is new. New nets take names apart from the new cells, since a
# netlist reader refuses a net and a cell of one name. The comparator works
# on the inverted bus (n = ~fill time).
lassign $fill_time_n n0 n1 n2 n3 n4 n5 n6 n7 n8 n9 n10 n11
set flop_name "u_regs.status\\\[7\\\]\$_DFF_P_"

set cells [list \
    eco_fill_late_low     AND3x1   [list A $n0 B $n1 C $n2 Y eco_net_low_zero] \
    eco_fill_late_four    OA21x2   [list A1 $n3 A2 eco_net_low_zero B $n4 Y eco_net_upto_four_n] \
    eco_fill_late_five    OR2x2    [list A $n5 B eco_net_upto_four_n Y eco_net_upto_five_n] \
    eco_fill_late_eight   AND4x1   [list A $n6 B $n7 C $n8 D eco_net_upto_five_n Y eco_net_upto_eight_n] \
    eco_fill_late_ten     OA21x2   [list A1 $n9 A2 eco_net_upto_eight_n B $n10 Y eco_net_upto_ten_n] \
    eco_fill_late_set     NOR3x1   [list A eco_net_upto_ten_n B $n11 C $fill_valid_n Y eco_net_late_set] \
    $flop_name            SDFHx1   [list CLK [pin_net $status_6 CLK] D eco_net_late_next QN eco_net_late_n \
                                         SE [pin_net $status_6 SE] SI [pin_net $status_6 SI]] \
    eco_fill_late_bit     INVx1    [list A eco_net_late_n Y eco_net_late] \
    eco_fill_late_next    OA331x1  {} \
    eco_fill_late_read    AO21x1   [list A1 eco_net_late A2 $status_select B $read_data_7 Y eco_net_read_data_7]]

# The next-state gate copies the pins of bit 6's, net for net
set next_pins {}
foreach {pin net} [input_nets $status_6_gate] {
    if {$net eq $event} {
        lappend next_pins $pin eco_net_late_set
    } elseif {$net eq $status_6_bit} {
        lappend next_pins $pin eco_net_late
    } elseif {$net eq $wdata_6_n} {
        lappend next_pins $pin $wdata_7_n
    } else {
        lappend next_pins $pin $net
    }
}
lappend next_pins Y eco_net_late_next
set cells [lreplace $cells 26 26 $next_pins]

set flavour [string range [[$status_6_gate getMaster] getName] [string first _ASAP7 [[$status_6_gate getMaster] getName]] end]
set eco_insts {}
set touched_nets {}
foreach {name master pins} $cells {
    set cell [[ord::get_db] findMaster ${master}${flavour}]
    if {$cell in {NULL ""}} { error "eco: no cell ${master}${flavour}" }
    set inst [odb::dbInst_create $block $cell $name]
    lappend eco_insts $inst
    foreach {pin net} $pins {
        if {[regexp {^eco_} $net]} {
            set found [$block findNet $net]
            if {$found in {NULL ""}} { set found [odb::dbNet_create $block $net] }
            set net $found
        }
        [$inst findITerm $pin] connect $net
        if {$net ni $touched_nets} { lappend touched_nets $net }
    }
}

# The flop joins its chain just ahead of bit 6, and the read mux output
# moves to the new gate
[$status_6 findITerm SI] connect [$block findNet eco_net_late_n]
[$response_7_gate findITerm $read_data_pin] connect [$block findNet eco_net_read_data_7]

# ----------------------------------------------------------------------------
# Scan chain report
# ----------------------------------------------------------------------------

# The chain that held bit 6 grows by one flop. Its first flop is found by
# walking back along the scan inputs, through hold buffers.
set new_flop   [$block findInst $flop_name]
set chain_head $new_flop
set net        [pin_net $new_flop SI]
for {set steps 0} {$steps <= 4 * $scan_chain_limit} {incr steps} {
    set previous [driver_inst $net]
    if {$previous eq ""} break
    if {[regexp $scan_cell_pattern [[$previous getMaster] getName]]} {
        set chain_head $previous
        set net [pin_net $previous SI]
    } elseif {[llength [input_nets $previous]] == 2} {
        set net [lindex [input_nets $previous] 1]
    } else {
        break
    }
}
set old_head [expr {$chain_head eq $new_flop ? [$status_6 getName] : [$chain_head getName]}]

set handle [open $::env(ECO_START_CHAINS)]
set chain_lines [split [string trimright [read $handle]] \n]
close $handle
set grown ""
for {set index 1} {$index < [llength $chain_lines]} {incr index} {
    lassign [regexp -all -inline {\S+} [lindex $chain_lines $index]] chain clock flops first last
    if {[plain $first] ne [plain $old_head]} continue
    incr flops
    if {$flops > $scan_chain_limit} { error "eco: chain $chain would hold $flops flops" }
    lset chain_lines $index [format "%-6s %-10s %5d  %-40s %s" $chain $clock $flops [$chain_head getName] $last]
    set grown "chain $chain, now $flops flops"
}
if {$grown eq ""} { error "eco: no chain of the report starts at [plain $old_head]" }
puts "eco: scan flop joins $grown"

# ----------------------------------------------------------------------------
# Placement into free sites
# ----------------------------------------------------------------------------

lassign [place_in_fillers $eco_insts] placements removed_fillers

global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $results $reports

set handle [open [file join $reports scan_chains.txt] w]
puts $handle [join $chain_lines \n]
close $handle

set handle [open [file join $reports eco_cells.txt] w]
puts $handle [join $placements \n]
close $handle

set handle [open [file join $reports eco_fillers.txt] w]
puts $handle [join [lsort $removed_fillers] \n]
close $handle

set touched {}
foreach net $touched_nets { lappend touched [$net getName] }
set handle [open [file join $reports eco_nets.txt] w]
puts $handle [join [lsort -unique $touched] \n]
close $handle

puts "eco: [llength $eco_insts] cells added, [llength $removed_fillers] fillers removed,\
[llength [lsort -unique $touched]] nets touched"
puts [join $placements \n]

write_db [file join $results 1_cells.odb]
