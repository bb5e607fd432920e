# ============================================================================
# checks.tcl : stops for constraints, macros and supplies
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
