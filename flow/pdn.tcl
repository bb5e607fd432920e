# ============================================================================
# pdn.tcl : power grid from M1 rails to M7 supply pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M7 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

lassign $m5_strap width pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -offset $offset
lassign $m6_strap width pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset $offset
lassign $m6_north_strap width pitch offset count
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset $offset -number_of_straps $count
lassign $m7_strap width pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -pitch $pitch -offset $offset -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# M5 straps over each SRAM cross its M4 supply pins and reach the M6 straps
define_pdn_grid -name sram -macro -cells $macro_cells -voltage_domains CORE \
    -halo [concat $macro_halo $macro_halo]

lassign $sram_strap width pitch offset
add_pdn_stripe -grid sram -layer M5 -width $width -pitch $pitch -offset $offset

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# M6 to M7 vias over the SRAMs come from the core grid. A second set from
# this grid lands 8 nm from them and breaks the V6 cut spacing.

pdngen
