# ============================================================================
# checks.tcl : stops for constraints, macros, supplies and spares
# ============================================================================

proc check_constraints {} {
    with_output_to_variable report {
        set clean [check_setup -verbose -unconstrained_endpoints -no_clock]
    }
    if {!$clean} {
        puts $report
        error "checks: unconstrained endpoints or unclocked registers"
    }
    puts "checks: every endpoint constrained, every register clocked"
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "checks: macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            error "checks: macro $name is turned [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "checks: macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "checks: macro $name is off the manufacturing grid"
        }
        foreach {other lx ly ux uy} $boxes {
            if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
                error "checks: macros $name and $other overlap"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    puts "checks: [expr {[llength $boxes] / 5}] macros fixed, inside the core, apart"
}

# Grid contact by shape holds only for cells on legal rows
proc check_supplies {} {
    set block [ord::get_db_block]
    global_connect
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net in {NULL ""} || ![$net isSpecial]} {
                incr open
                if {$open <= 10} { puts "checks: [$inst getName]/[[$iterm getMTerm] getName] has no supply" }
            }
        }
    }
    if {$open} { error "checks: $open supply pins unconnected" }
    foreach net {VDD VSS} {
        if {![check_power_grid -net $net]} {
            error "checks: power grid of $net is not connected"
        }
    }
    puts "checks: every supply pin on the grid"
}

# Spare flops are dont_touch but while the placement stitches their chains
# and while the clock stage builds the tree and orders the chains again:
# the tree builder and the chain edits cannot connect a kept flop's pins.
# Kept, no repair resizes them (in 2.0, three of 104 came out as SDFHx2 and
# SDFHx3 after the clock tree).
proc spare_flops {} {
    global scan_cell_pattern
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [regexp $scan_cell_pattern [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc hold_spare_flops {held} {
    foreach inst [spare_flops] { $inst setDoNotTouch $held }
    puts "checks: [llength [spare_flops]] spare flops [expr {$held ? "kept" : "freed for the clock stage"}]"
}

# Every spare cluster keeps the cells of spare_cluster, each as listed (no
# cell resized or swapped in Vt), and its two ties. Gates and ties stay
# dont_touch, and flops too unless the stage frees them (free_flops 1), each
# gate input and flop D sits on a tie of its own cluster, and no gate output
# has a load.
proc spare_family {cell} {
    regsub {x[0-9].*$} $cell "" family
    return $family
}

proc check_spares {{free_flops 0}} {
    global spare_cluster spare_tie_low spare_tie_high scan_cell_pattern
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set expected [list $spare_tie_low $spare_tie_high]
    foreach {cell count} $spare_cluster { lappend expected {*}[lrepeat $count $cell] }
    set expected_cells [lsort $expected]
    set expected [lsort [lmap cell $expected { spare_family $cell }]]

    set clusters {}
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_\d+)_} [$inst getName] -> cluster]} { dict lappend clusters $cluster $inst }
    }
    if {![dict size $clusters]} { error "checks: no spare cells" }

    set faults {}
    set cells 0
    set area 0.0
    dict for {cluster insts} $clusters {
        set families [lsort [lmap inst $insts { spare_family [[$inst getMaster] getName] }]]
        if {$families ne $expected} {
            lappend faults "$cluster holds [llength $insts] cells, not those of a cluster"
        } elseif {[lsort [lmap inst $insts { [$inst getMaster] getName }]] ne $expected_cells} {
            foreach inst $insts {
                set cell [[$inst getMaster] getName]
                if {$cell ni $expected_cells} { lappend faults "[$inst getName] is $cell, resized from its listed cell" }
            }
        }
        foreach inst $insts {
            incr cells
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            set name [$inst getName]
            set flop [regexp $scan_cell_pattern [$master getName]]
            set tie  [regexp {^TIE} [$master getName]]
            if {(!$flop || !$free_flops) && ![$inst isDoNotTouch]} { lappend faults "$name is not dont_touch" }
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm isOutputSignal]} {
                    if {$tie && ($net in {NULL ""} || ![$net isDoNotTouch])} {
                        lappend faults "$name drives no kept tie net"
                    } elseif {!$tie && !$flop && $net ni {NULL ""} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                        lappend faults "$name/$pin has loads"
                    }
                    continue
                }
                if {$flop && $pin ne "D"} continue
                set driver [expr {$net in {NULL ""} ? "" : [$net getFirstOutput]}]
                if {$driver in {NULL ""} || ![string match ${cluster}_tie* [[$driver getInst] getName]]} {
                    lappend faults "$name/$pin is not on a tie of $cluster"
                } elseif {$flop && [[[$driver getInst] getMaster] getName] ne $spare_tie_low} {
                    lappend faults "$name/D is not tied low"
                }
            }
        }
    }
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 9] { puts "checks: $fault" }
        error "checks: [llength $faults] faults in the spare clusters"
    }
    puts [format "checks: %d spare cells in %d clusters, %.1f um2, each its listed cell, %s kept and tied" \
        $cells [dict size $clusters] $area [expr {$free_flops ? "gates" : "flops and gates"}]]
}
