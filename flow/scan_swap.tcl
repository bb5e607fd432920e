# ============================================================================
# scan_swap.tcl : every flip-flop becomes a scan flip-flop
# ============================================================================

set block       [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan cell keeps D, CLK and QN, so the netlist is rebuilt pin by pin.
# SE joins scan_en, and SI stays open until the chains are stitched.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} { lappend flops $inst }
}
foreach inst $flops {
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net in {NULL ""}} continue
        lappend pins [[$iterm getMTerm] getName] $net
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
        set iterm [$flop findITerm $pin]
        if {$iterm in {NULL ""}} { error "scan_swap: $scan_cell has no pin $pin for $name" }
        $iterm connect $net
    }
    [$flop findITerm SE] connect $scan_enable
}
global_connect

# No register but the SRAMs may be left outside the scan cells
set stray {}
foreach register [all_registers -edge_triggered] {
    set cell [get_property $register ref_name]
    if {$cell ne $scan_cell && $cell ni $macro_cells} { lappend stray [get_full_name $register] }
}
if {[llength $stray]} {
    error "scan_swap: [llength $stray] registers are no scan cells, such as [lindex $stray 0]"
}
puts "scan_swap: [llength $flops] flip-flops swapped to $scan_cell"
