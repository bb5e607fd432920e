# ============================================================================
# config.tcl : layout settings of txfa by stage
# ============================================================================

set design txfa

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set platform_dir     [file join $::env(FLOW_HOME) platforms asap7]
set lef_flavours     {L R SL}
set liberty_flavours {LVT RVT SLVT}
set liberty_corner   SS
set macro_cells      {fakeram7_2048x39 fakeram7_128x64}
set site_name        asap7sc7p5t

# The platform's list, plus the flip-flops that have no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Cells after the scan swap, taps and macros over the core area. An empty
# core_side is derived from the netlist; a number freezes the outline. The
# outline was frozen with the RTL at the side derived for eight lanes.
set target_utilization 0.52
set core_side          263.52

# 2.16 um is a whole number of rows (0.27), sites (0.054) and M4 and M5
# tracks (0.048), so macros flush with the core edge keep their pins on track.
set core_margin        2.16

# Grid SRAMs: south row, buffer A mirrored with pins east, buffer B facing it.
# The pattern takes stream and buffer from the instance name.
set bank_cell          fakeram7_2048x39
set bank_pattern       {grid_s(\d+)_([ab])\M}
set bank_buffers       {a b}
set bank_channel       15.0

# Descriptor SRAMs: north edge, pins facing each other across a channel
set table_cell         fakeram7_128x64
set table_pattern      {table_(\d+)\M}
set table_channel      10.0
set table_centre       0.55

# Rows keep this far from every macro, x then y
set macro_halo         {1.08 1.08}

set tap_cell           TAPCELL_ASAP7_75t_L
set tap_distance       25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_length           0.192

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Straps as width, pitch and offset in um. M6 straps take 12.5% of their
# tracks and M7 straps 11.6% (sign-off routing check, run 53), under the 15%
# and 25% allowed.
set rail_width  0.018
set m5_strap    {0.120 5.40 0.300}
set m6_strap    {0.288 6.48 0.512}
set m7_strap    {0.544 10.80 1.296}
set sram_strap  {0.120 2.70 1.350}

# Second M6 set over the north band, 2.528 um above the first, as width,
# pitch, offset and pairs. Its top VSS strap at y = 264.4 um puts the last
# VSS via 3.4 um from the north landings, where the first set leaves 6.0 um.
# The fourth pair's VDD strap would lie outside the core and is not drawn.
set m6_north_strap {0.288 6.48 242.80 4}

# V6 cuts at pdngen's pitch break the 45 nm cut spacing
set m7_cut_pitch 0.08

# Share of M6 and M7 tracks that the straps may block
set m6_track_limit 0.15
set m7_track_limit 0.25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_cell          SDFHx1_ASAP7_75t_L
set scan_flop_pattern  {^DFFHQN}
set scan_cell_pattern  {^SDFH}
set scan_chain_limit   400
set sync_first_stage   meta_stage
set sync_last_stage    sync_stage

# scan_en tree: leaf and upper buffers and their fanout
set scan_leaf_buffer   BUFx4_ASAP7_75t_L
set scan_trunk_buffer  BUFx8_ASAP7_75t_L
set scan_fanout        24

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters start at the centres of the tiles of a 7 x 8 grid over the core
# that are not kept out, move by area-weighted k-means over bins of
# spare_bin um of the placed cells (at most spare_kmeans_rounds rounds),
# and take the free spot nearest to the result, laid out in spare_rows
# rows. The cell density in a window of spare_window um around each must
# be at least spare_density_floor of the mean, and clusters stand at least
# spare_separation um apart in x or y (specification, section 7.1).
set spare_tiles        {7 8}
set spare_bin          4.0
set spare_kmeans_rounds 50
set spare_window       20.0
set spare_density_floor 0.5
set spare_separation  12.0
set spare_rows         4
set spare_clock        clk
set spare_tie_low      TIELOx1_ASAP7_75t_R
set spare_tie_high     TIEHIx1_ASAP7_75t_R

# Contents of a cluster, cell and count. The flops are the scan cell's RVT
# twin, which leaks a seventh as much while the flop waits for its ECO.
set spare_cluster {
    SDFHx1_ASAP7_75t_R   4
    NAND2x1_ASAP7_75t_R  2
    NOR2x1_ASAP7_75t_R   2
    AND2x2_ASAP7_75t_R   2
    OR2x2_ASAP7_75t_R    2
    XOR2x1_ASAP7_75t_R   1
    AOI21x1_ASAP7_75t_R  1
    OAI21x1_ASAP7_75t_R  1
    AO22x1_ASAP7_75t_R   1
    INVx1_ASAP7_75t_R    2
    INVx2_ASAP7_75t_R    1
    BUFx2_ASAP7_75t_R    2
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.60
set place_seed         1
set routing_layers     M2-M7
set setup_margin       0

# Regions for placement only. Capture regions end this far above the read
# data pins, the response region as far above the response pins.
set read_pin_pattern      {rd_out*}
set response_port_pattern {map_rsp_*}
set request_port_pattern  {map_req_*}
set request_depth         20.0
set lane_pattern          {^g_lane\[(\d+)\]\.}
set region_margin         1.08
set lane_utilization      0.65

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Buffer on the scan and test enable ports, which stay under case analysis
set port_buffer        BUFx4_ASAP7_75t_R

# Tree nets above the registers route on M4 and up, and are estimated at
# M5's resistance rather than the platform's 51 ohm/um average.
set clock_layers       M4-M7
set clock_wire_layer   M5

# Skew and register clock-pin slew in ps at the slow corner, and the skew
# that the tree is evened out to once the SRAM taps hang on it
set clock_max_skew     30
set clock_max_slew     60
set clock_rebalance_skew 10

# SRAM clock pins join the register tree after it is built, each through a
# buffer of its own, tapped where they arrive this far (ps, fast corner)
# ahead of the mean register arrival, which covers most of their hold need.
set sram_clock_pin     clk
set sram_clock_buffer  BUFx4_ASAP7_75t_R
set sram_clock_lead    35

# A clock net that drives registers straight from a port or a clock gate
# gets one buffer of this cell
set clock_fix_buffer   BUFx4_ASAP7_75t_R

# Repair margins in ps: setup at SS, and the hold at FF that the port
# delay cells of the clock stage are sized to
set cts_setup_margin   10
set hold_margin        10

# Delay cells, barred by the dont-use list above and freed for hold repair
# alone. The RVT twins give the most delay for their leakage.
set hold_delay_cells   {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_setup_margin 5

# Hold margin of repair at global routing in ps, at FF, the first hold
# repair of ends other than ports. Only ends under it are repaired there.
set route_hold_margin  15

# Margins of the repair of the routed layout in ps, hold at FF and setup at
# SS on extracted wires. Hold lies 5 ps above sign-off's goal of +5 ps.
# Setup equals its goal of +20 ps, which sign-off read 8 to 14 ps better
# than this extraction on the first layouts of release 2.0.
set route_repair_hold_margin  10
set route_repair_setup_margin 20

set fill_cells         {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
