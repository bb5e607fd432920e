# ============================================================================
# macros.tcl : grid SRAM row and descriptor SRAMs
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Grid SRAMs
# ----------------------------------------------------------------------------

# Keyed by stream and buffer from the instance name, read without escapes
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_cell} continue
    if {![regexp $bank_pattern [string map {\\ ""} [$inst getName]] -> stream buffer]} {
        error "macros: [$inst getName] does not name its stream and buffer"
    }
    dict set banks $stream $buffer $inst
}
if {[dict size $banks] != 4} {
    error "macros: expected grid SRAMs of 4 streams, found [dict size $banks]"
}

# Each stream is a pair facing across its bank channel, A mirrored so that
# its pins face east; pairs abut back to back from the west core edge.
set bank_width [expr {double([[[ord::get_db] findMaster $bank_cell] getWidth]) / $dbu}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
lassign $bank_buffers buffer_a buffer_b
foreach stream [lsort -integer [dict keys $banks]] {
    set buffers [dict get $banks $stream]
    if {[lsort [dict keys $buffers]] ne [lsort $bank_buffers]} {
        error "macros: stream $stream lacks buffer A or B"
    }
    set x [expr {$core_lx + $stream * $pair_width}]
    place_macro -macro_name [[dict get $buffers $buffer_a] getName] \
        -location [list $x $core_ly] -orientation MY -exact
    place_macro -macro_name [[dict get $buffers $buffer_b] getName] \
        -location [list [expr {$x + $bank_width + $bank_channel}] $core_ly] -orientation R0 -exact
}

# ----------------------------------------------------------------------------
# Descriptor SRAMs
# ----------------------------------------------------------------------------

set tables {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $table_cell} continue
    if {![regexp $table_pattern [string map {\\ ""} [$inst getName]] -> table]} {
        error "macros: [$inst getName] does not name its table"
    }
    dict set tables $table $inst
}
if {[lsort [dict keys $tables]] ne {0 1}} {
    error "macros: expected descriptor tables 0 and 1, found [dict keys $tables]"
}

# The pair hangs from the north edge. Its bottom is snapped down to the M4
# track step, so that the pins stay on track.
set table_master [[dict get $tables 0] getMaster]
set table_width  [expr {double([$table_master getWidth]) / $dbu}]
set table_height [expr {double([$table_master getHeight]) / $dbu}]
set track_step   0.048
set table_y [expr {$core_ly + floor(($core_uy - $table_height - $core_ly) / $track_step) * $track_step}]
set table_x [expr {$core_lx + $table_centre * ($core_ux - $core_lx) - $table_width - $table_channel / 2}]
set table_x [expr {round($table_x * $dbu) / double($dbu)}]
place_macro -macro_name [[dict get $tables 0] getName] \
    -location [list $table_x $table_y] -orientation MY -exact
place_macro -macro_name [[dict get $tables 1] getName] \
    -location [list [expr {$table_x + $table_width + $table_channel}] $table_y] -orientation R0 -exact
