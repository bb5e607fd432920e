# ============================================================================
# layout_faults.tcl : writes a layout with one fault for the layout check
# ============================================================================
#
# Usage: LAYOUT=good.def|good.odb FAULT=NAME BAD_DEF=bad.def, in the layout
#        tool with -exit; a DEF also needs TECH_LEF

set flow_dir [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow]
source [file join $flow_dir config.tcl]
if {[file extension $::env(LAYOUT)] eq ".odb"} {
    read_db $::env(LAYOUT)
} else {
    source [file join $flow_dir libraries.tcl]
    foreach file $lef_files { read_lef $file }
    read_def $::env(LAYOUT)
}
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

switch $::env(FAULT) {
    slvt {
        # Every RVT logic cell becomes its SLVT twin
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            # dont_touch cells (spares) keep their master, as the layout tool insists
            if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch] || ![regsub {_R$} $name {_SL} twin]} continue
            set master [$db findMaster $twin]
            if {$master ni {NULL ""}} {
                $inst swapMaster $master
                incr swapped
            }
        }
        puts "layout_faults: $swapped cells swapped to SLVT"
    }
    m6_straps {
        # Each M6 strap gets a 3 um wide twin over it
        set layer [[ord::get_db_tech] findLayer M6]
        set added 0
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} continue
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
                    set half [expr {int(1.5 * $dbu)}]
                    odb::dbSBox_create $swire $layer [$box xMin] [expr {$middle - $half}] \
                        [$box xMax] [expr {$middle + $half}] STRIPE
                    incr added
                }
            }
        }
        puts "layout_faults: $added wide M6 straps added"
    }
    macros_removed {
        # The eight grid SRAMs are taken out
        set removed 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $bank_cell} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "layout_faults: $removed SRAMs removed"
    }
    rows_removed {
        # The upper half of the rows is taken out, which halves the core
        set rows [lsort -integer -index 1 [lmap row [$block getRows] {
            list $row [lindex [$row getOrigin] 1]
        }]]
        set upper [lrange $rows [expr {[llength $rows] / 2}] end]
        foreach entry $upper { odb::dbRow_destroy [lindex $entry 0] }
        puts "layout_faults: [llength $upper] of [llength $rows] rows removed"
    }
    default {
        error "layout_faults: unknown fault $::env(FAULT)"
    }
}
write_def $::env(BAD_DEF)
