# ============================================================================
# layout_options.tcl : layout tool options beyond OpenROAD's own
# ============================================================================

# laypnr's tree builder spends skew on timing unless -max_skew bounds it,
# and -max_slew sets the aim at the register clock pins.
set clock_tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]

# laypnr's repairs remove port buffers that do not pay for themselves in
# timing, unless the design keeps them.
set port_buffer_options {-keep_port_buffers 1}

# Evens out the standing clock tree again, within the given skew, once the
# SRAM clock taps hang on it. laypnr's repair_clock_tree keeps the taps and
# moves only tree cells and connections.
proc rebalance_clock_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew
}

# laypnr's hold repair also pads ends that already meet the margin, to keep
# slack in hand, unless it is told to repair only the ends that miss it.
set hold_repair_options {-hold_missed_only}

# laypnr's repair of a routed layout: repairs setup and hold on extracted
# wires, routes the changed nets again and extracts anew, and takes back a
# round that made things worse. Hold repair keeps nothing in hand at ends
# that meet the margin, as at global routing.
proc repair_routed {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -hold_args {-hold_missed_only}
}
