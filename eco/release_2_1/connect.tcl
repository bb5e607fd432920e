# ============================================================================
# connect.tcl : CONTROL.late_stop wired onto spare cells
# ============================================================================

set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]
source [file join $eco_dir common.tcl]

foreach file $lef_files { read_lef $file }
read_def $::env(ECO_START_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Layers that the change must leave as they are
set held_layers {V5 M6 V6 M7}

# ----------------------------------------------------------------------------
# Points of the change
# ----------------------------------------------------------------------------

set control_register  [find_register {u_regs\.control_fill_enable\$_\w+}]
set status_7          [find_register {u_regs\.status\[7\]\$_\w+}]
set write_data_1      [find_register {u_reg_bridge\.access_wdata\[1\]\$_\w+}]
set response_1        [find_register {u_reg_bridge\.response_rdata\[1\]\$_\w+}]
set reset_sync        [find_register {u_core_reset_sync\.sync_stage\$_\w+}]

# The control register's next state is the core reset ORed with its load
# gate, since it resets to 1
set next_gate [driver_inst [pin_net $control_register D]]
if {![regexp {^OR2x} [master_name $next_gate]]} {
    error "eco: next-state gate of control_fill_enable is [master_name $next_gate], not OR2"
}
set reset_leaf ""
set load_gate  ""
foreach {pin net} [input_nets $next_gate] {
    if {[reaches $net {^u_core_reset_sync\.sync_stage} 8]} {
        set reset_leaf $net
    } else {
        set load_gate [driver_inst $net]
    }
}
if {$reset_leaf eq "" || $load_gate eq ""} { error "eco: no core reset or load gate at [plain [$next_gate getName]]" }

# The load gate's term with write data bit 0 holds the write strobe
# (valid and write) and the CONTROL address match
set terms {}
foreach {pin net} [input_nets $load_gate] {
    dict lappend terms [string index $pin 0] $net
}
set write_strobe   ""
set control_select ""
dict for {term nets} $terms {
    set with_data 0
    foreach net $nets {
        if {[reaches $net {^u_reg_bridge\.access_wdata\[0\]} 1]} { set with_data 1 }
    }
    if {!$with_data} continue
    foreach net $nets {
        if {[reaches $net {^u_reg_bridge\.access_wdata\[0\]} 1]} continue
        set to_valid   [reaches $net {^u_reg_bridge\.access_(valid|write)} 3]
        set to_address [reaches $net {^u_reg_bridge\.access_address} 4]
        if {$to_valid && !$to_address} { set write_strobe $net }
        if {$to_address && !$to_valid} { set control_select $net }
    }
}
if {$write_strobe eq "" || $control_select eq ""} {
    error "eco: no write strobe or CONTROL select at [plain [$load_gate getName]]"
}
set select_inverter [driver_inst $control_select]
if {![regexp {^INVx} [master_name $select_inverter]]} {
    error "eco: CONTROL select is driven by [master_name $select_inverter], not an inverter"
}
set control_select_n [pin_net $select_inverter A]

# fill_enable is the inverter on the control register's QN that feeds the
# grid controller and no register of the register block
set fill_enable ""
foreach iterm [load_pins [pin_net $control_register QN]] {
    set inst [$iterm getInst]
    if {![regexp {^INVx} [master_name $inst]]} continue
    set net [pin_net $inst Y]
    if {[feeds $net {^u_grid_ctrl\.} 3] && ![feeds $net {^u_(regs|reg_bridge)\.} 3]} {
        if {$fill_enable ne ""} { error "eco: two fill_enable nets" }
        set fill_enable $net
    }
}
if {$fill_enable eq ""} { error "eco: no fill_enable net on the QN of control_fill_enable" }

# Read data bit 1 enters the response register's input gate as the one
# input that comes from the register block
set response_gate [driver_inst [pin_net $response_1 D]]
set read_data_pins {}
foreach {pin net} [input_nets $response_gate] {
    if {[reaches $net {^u_regs\.} 3]} { lappend read_data_pins $pin }
}
if {[llength $read_data_pins] != 1} {
    error "eco: [llength $read_data_pins] read data inputs at [plain [$response_gate getName]]"
}
set read_data_pin [lindex $read_data_pins 0]
set read_data_1   [pin_net $response_gate $read_data_pin]

set fill_late_n    [pin_net $status_7 QN]
set write_data_1_n [pin_net $write_data_1 QN]

# ----------------------------------------------------------------------------
# Core reset tree
# ----------------------------------------------------------------------------

# Every net of the tree from the synchronizer, through buffers and
# inverters, with its polarity against the synchronizer's output
set tree [list [pin_net $reset_sync QN] 0]
set polarity [dict create]
while {[llength $tree]} {
    set tree [lassign $tree net inverted]
    if {[dict exists $polarity [$net getName]]} continue
    dict set polarity [$net getName] $inverted
    foreach iterm [load_pins $net] {
        set inst [$iterm getInst]
        if {![regexp {^(INV|BUF|HB)} [master_name $inst]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output in {NULL ""}} continue
        lappend tree $output [expr {[regexp {^INV} [master_name $inst]] ? !$inverted : $inverted}]
    }
}
if {![dict exists $polarity [$reset_leaf getName]]} {
    error "eco: [$reset_leaf getName] is not on the core reset tree"
}
set reset_polarity [dict get $polarity [$reset_leaf getName]]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A spare is free while its inputs sit on its cluster's ties and its
# output drives nothing but the scan chain (flops)
proc free_spares {} {
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] - cluster]} continue
        set master [master_name $inst]
        if {[regexp {^TIE} $master]} continue
        set tied 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net in {NULL ""} || [$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^SDF} $master] && $pin ne "D"} continue
            if {[$iterm isInputSignal] && ![regexp "^spare_${cluster}_tie" [$net getName]]} { set tied 0 }
            if {[$iterm isOutputSignal] && ![regexp {^SDF} $master]} { set tied 0 }
        }
        if {$tied} { dict lappend free $cluster $inst }
    }
    return $free
}

proc cell_kind {inst} {
    regsub {_ASAP7.*$} [master_name $inst] "" kind
    return $kind
}

proc centre {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Takes the cells of one group from the free cluster nearest to a point
proc take_spares {kinds x y} {
    global free
    set best ""
    dict for {cluster insts} $free {
        set pool $insts
        set chosen {}
        foreach kind $kinds {
            set index [lsearch -exact [lmap inst $pool { cell_kind $inst }] $kind]
            if {$index < 0} { set chosen ""; break }
            lappend chosen [lindex $pool $index]
            set pool [lreplace $pool $index $index]
        }
        if {$chosen eq ""} continue
        lassign [centre $chosen] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cluster $chosen $pool] }
    }
    if {$best eq ""} { error "eco: no cluster has free $kinds" }
    lassign $best distance cluster chosen pool
    dict set free $cluster $pool
    return $chosen
}

set free [free_spares]

# Register and its next state, beside the control register and write data
lassign [centre [list $control_register $write_data_1 [driver_inst $write_strobe] $select_inverter]] x y
lassign [take_spares {SDFHx1 AND2x2 NAND2x1 AO22x1 NOR2x1} $x $y] \
    late_stop write_gate write_n_gate hold_gate next_state_gate

# Read data bit 1, beside the read multiplexer
lassign [centre [list [driver_inst $control_select_n] [driver_inst $read_data_1] $response_gate]] x y
lassign [take_spares {NOR2x1 OR2x2} $x $y] read_gate read_data_gate

# Start enable, beside the grid controller's start gate
set fill_enable_loads [load_pins $fill_enable]
lassign [centre [list [driver_inst $fill_enable] {*}[lmap iterm $fill_enable_loads { $iterm getInst }] $status_7]] x y
lassign [take_spares {OR2x2 AND2x2} $x $y] release_gate enable_gate

# Core reset tap: the nearest net of the tree in the leaf's polarity that
# is routed below the held layers
lassign [$next_state_gate getLocation] x y
set reset_tap ""
set reset_distance ""
dict for {name inverted} $polarity {
    if {$inverted != $reset_polarity} continue
    set net [$block findNet $name]
    if {[llength [load_pins $net]] == 0} continue
    set held 0
    foreach layer [wire_layers $net] { if {$layer in $held_layers} { set held 1 } }
    if {$held} continue
    set distance [net_distance $net $x $y]
    if {$reset_distance eq "" || $distance < $reset_distance} {
        set reset_tap $net
        set reset_distance $distance
    }
}
if {[info exists ::env(ECO_RESET_TAP)]} {
    set reset_tap [$block findNet $::env(ECO_RESET_TAP)]
    if {$reset_tap in {NULL ""}} { error "eco: no net $::env(ECO_RESET_TAP)" }
    puts "eco: core reset tap forced to [$reset_tap getName]"
}
if {$reset_tap eq ""} { error "eco: no core reset net below the held layers" }

set late_stop_n [pin_net $late_stop QN]

foreach {label net} [list \
        "core reset, control register" $reset_leaf \
        "core reset tap"               $reset_tap \
        "write strobe"                 $write_strobe \
        "CONTROL select"               $control_select \
        "CONTROL select, inverted"     $control_select_n \
        "write data 1, inverted"       $write_data_1_n \
        "fill_late, inverted"          $fill_late_n \
        "fill_enable"                  $fill_enable \
        "read data 1"                  $read_data_1 \
        "late_stop, inverted"          $late_stop_n] {
    puts [format "eco: point %-30s %-12s %s" $label [$net getName] [wire_layers $net]]
}

# ----------------------------------------------------------------------------
# Nets whose pins change
# ----------------------------------------------------------------------------

set spares [list $late_stop $write_gate $write_n_gate $hold_gate $next_state_gate \
    $read_gate $read_data_gate $release_gate $enable_gate]
set changed [list $reset_tap $write_strobe $control_select $control_select_n $write_data_1_n \
    $fill_late_n $fill_enable $read_data_1 $late_stop_n]
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net in {NULL ""} || ![regexp {^spare_\d+_tie} [$net getName]]} continue
        if {[regexp {^SDF} [master_name $inst]] && [[$iterm getMTerm] getName] ne "D"} continue
        if {$net ni $changed} { lappend changed $net }
    }
}

# A changed net is rerouted whole, so none may reach the held layers
foreach net $changed {
    foreach layer [wire_layers $net] {
        if {$layer in $held_layers} {
            error "eco: net [$net getName] has wiring on $layer, a held layer: choose another tap"
        }
    }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

proc wire {inst pins} {
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ni {NULL ""}} { $iterm disconnect }
        $iterm connect $net
    }
}

set write        [new_net eco_late_stop_write]
set write_n      [new_net eco_late_stop_write_n]
set hold_n       [new_net eco_late_stop_hold_n]
set next_state   [new_net eco_late_stop_next]
set read         [new_net eco_late_stop_read]
set read_data    [new_net eco_read_data_1]
set release      [new_net eco_fill_release]
set enable       [new_net eco_fill_enable]

# Register: next = ~reset & (write ? wdata[1] : late_stop)
wire $write_gate      [list A $write_strobe B $control_select Y $write]
wire $write_n_gate    [list A $write_strobe B $control_select Y $write_n]
wire $hold_gate       [list A1 $write A2 $write_data_1_n B1 $write_n B2 $late_stop_n Y $hold_n]
wire $next_state_gate [list A $reset_tap B $hold_n Y $next_state]
wire $late_stop       [list D $next_state]

# Read data: bit 1 at CONTROL
wire $read_gate       [list A $control_select_n B $late_stop_n Y $read]
wire $read_data_gate  [list A $read_data_1 B $read Y $read_data]
wire $response_gate   [list $read_data_pin $read_data]

# Start enable: control_fill_enable & ~(late_stop & fill_late)
wire $release_gate    [list A $late_stop_n B $fill_late_n Y $release]
wire $enable_gate     [list A $fill_enable B $release Y $enable]
foreach iterm $fill_enable_loads {
    set inst [$iterm getInst]
    wire $inst [list [[$iterm getMTerm] getName] $enable]
}

lappend changed $write $write_n $hold_n $next_state $read $read_data $release $enable

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Distance from each spare to the centre of the cells it now connects to,
# clock, scan enable and wide nets left out
proc served_distance {inst} {
    set peers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net in {NULL ""} || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} continue
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [$other getInst] ni $peers} { lappend peers [$other getInst] }
        }
    }
    lassign [centre $peers] cx cy
    lassign [$inst getLocation] x y
    expr {(abs($x - $cx) + abs($y - $cy)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set report [list [format "%-22s %-20s %8s %8s %8s  %s" spare cell x y "reach" serves]]
foreach inst $spares role {register "write strobe" "write strobe, inverted" "hold mux" "next state" \
        "CONTROL read" "read data 1" "release" "start enable"} {
    lassign [$inst getLocation] x y
    set reach [served_distance $inst]
    lappend report [format "%-22s %-20s %8.2f %8.2f %8.2f  %s" [$inst getName] [master_name $inst] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $reach $role]
    puts [format "eco: spare %-18s %-20s %6.2f um from its cells, %s" [$inst getName] [master_name $inst] $reach $role]
}
lappend report "" [format "%-26s %-8s %s" net "length" "layers before"]
foreach net $changed {
    lappend report [format "%-26s %8.2f %s" [$net getName] [expr {[wire_length $net] / double($dbu)}] \
        [wire_layers $net]]
}
set counts {}
dict for {cluster insts} $free {
    foreach inst $insts { dict incr counts [cell_kind $inst] }
}
lappend report "" "free spares left"
dict for {kind count} $counts { lappend report [format "%-14s %4d" $kind $count] }
set handle [open [file join $::env(ECO_REPORTS) eco_points.rpt] w]
puts $handle [join $report \n]
close $handle

# Changed nets lose their wiring and are routed again whole
foreach net $changed {
    set old [$net getWire]
    if {$old ni {NULL ""}} { odb::dbWire_destroy $old }
}
set handle [open [file join $::env(ECO_REPORTS) changed_nets.txt] w]
puts $handle [join [lmap net $changed { $net getName }] \n]
close $handle
puts "eco: [llength $spares] spare cells wired, [llength $changed] nets to route: [lmap net $changed { $net getName }]"

write_def [file join $::env(ECO_RESULTS) 1_connect.def]
