.. ===========================================================================
.. floorplan.rst : core size and placement run of txfa
.. ===========================================================================

===================================
Floorplan and placement run of txfa
===================================

The block is placed by the stages in ``flow/``: the floorplan with macros,
pins, taps, power grid and scan swap, then global placement with scan
stitching, then repair at the slow corner and detailed placement. Each
stage writes its database and DEF to ``build/pnr/results`` and its reports
to ``build/pnr/reports``. The figures below come from the netlist of 39,677
cells and 7,798 registers at six lanes, with ``make place``.

1 Core size
===========

The core is square, and standard cells, taps and macros fill 52% of it on
the placed database after the scan swap. The floorplan stage derives the
side from the netlist. Every flip-flop counts at the area of SDFHx1
(0.3645 um2 against 0.2916 um2 for DFFHQNx1), because the swap follows the
floorplan. A first outline counts the taps and end caps, whose number
follows the rows, and the side is rounded to whole rows of 0.27 um, which
are also whole sites. The areas are listed below (``core_size.txt``).

=========================== ============
Item                        Area (um2)
=========================== ============
cells after the scan swap   6,218.3
taps and end caps           264.2
macros                      27,818.1
total                       34,300.6
=========================== ============

The side is sqrt(34,300.6 / 0.52) = 256.83 um, rounded to 951 rows, so the
core is 256.77 um square and filled to 52.03%. The die adds 2.16 um on each
side (261.09 um), which is a whole number of rows, sites and M4 and M5
tracks, so the macros flush with the core edge keep their pins on track.
Setting ``core_side`` in ``flow/config.tcl`` freezes the outline.

2 Floorplan
===========

The macros are placed as listed below. The grid SRAMs fill 222.64 um of the
south edge from the west corner, which leaves an east strip of 34.1 um for
the response registers. Every macro keeps rows 1.08 um away.

=================== ============== ============= ================================
Instance            Origin (um)    Orientation   Place
=================== ============== ============= ================================
u_grid_s0_a         2.160, 2.160   MY            stream 0, buffer A, pins east
u_grid_s0_b         37.490, 2.160  R0            across the 15 um bank channel
u_grid_s1_a         57.820, 2.160  MY            back to back with u_grid_s0_b
u_grid_s1_b         93.150, 2.160  R0
u_grid_s2_a         113.480, 2.160 MY
u_grid_s2_b         148.810, 2.160 R0
u_grid_s3_a         169.140, 2.160 MY
u_grid_s3_b         204.470, 2.160 R0            last of the row
u_table_0           121.664,       MY            north edge, 0.018 um below it
                    237.312
u_table_1           148.384,       R0            10 um channel to u_table_0
                    237.312
=================== ============== ============= ================================

The ports are placed by interface, on M4 at the west and east edges and on
M5 at the north edge, as listed below.

=================================== ======= =======================================
Ports                               Edge    Span
=================================== ======= =======================================
``enc_*``                           west    above the SRAM row, one slot a lane,
                                            lane 0 at the top
``scan_*``, ``test_mode``           north   within 31 um of the west corner
``clk``, ``rst_n``                  north   at 40% of the core width
``desc_*``                          north   over the two descriptor SRAMs
``ring_*``                          north   70% to 96% of the core width
``map_req_*``, ``map_sym_ready``    east    4 to 32 um above the SRAM row
``map_rsp_*``                       east    each bit at the height of its
                                            ``rd_out`` pin, streams 0.192 um apart
=================================== ======= =======================================

The power grid has M1 and M2 rails, M5 straps of 0.12 um at 5.4 um over the
cells and at 2.7 um over each SRAM, M6 straps of 0.288 um at 6.48 um and M7
straps of 0.544 um at 10.8 um, which are the supply pins. The straps take
11.8% of the M6 tracks and 11.8% of the M7 tracks, counting every track on
which a minimum wire would come within minimum spacing of a strap. Vias
between M6 and M7 have a cut pitch of 0.08 um (48 nm spacing).

3 Scan
======

All 7,798 flip-flops become SDFHx1 after the floorplan. After global
placement the flops of each clock domain are walked in 10 um bands, west to
east and back, and cut into chains of equal length. The chains are listed
below (``scan_chains.txt``).

======== ========== ======== ===============================================
Chains   Clock      Flops    Note
======== ========== ======== ===============================================
0 to 23  clk        319, 320 five synchronizer stage pairs kept together
24       ring_clk   136      the last scan port, as the constraints expect
======== ========== ======== ===============================================

The scan outputs, tied low in the netlist, are driven from the last flop of
each chain through a buffer. ``scan_en`` drives 14 BUFx8 trunk buffers and
326 BUFx4 leaf buffers of at most 24 loads each, grouped by location.

4 Placement results
===================

The stages ran on 4 threads. Their times and results are listed below.
Timing is at SS with the functional constraints, 5% OCV on cells and wires,
10% on the SRAMs, 29 ps of setup uncertainty and ideal clocks.

===================== ======== =========== =========== ============
Stage                 Time     WNS (ps)    TNS (ps)    Utilization
===================== ======== =========== =========== ============
synthesis             12 s     (2 est.)
floorplan, scan swap  3 s                              52.03%
global placement      15 s     -230.3      -2,888.1    52.26%
repair and legalize   13 s     +50.3       0           52.27%
===================== ======== =========== =========== ============

After global placement the worst ends are the scan outputs, whose last flops
lie up to 250 um from the north-west scan pins. Repair removed 449 buffers,
added 500 and changed 22,922 cells, most of them from LVT to RVT. The
placed design has 41,461 logic cells and 9,060 taps; 12.3% of the logic
cells are LVT, 83.7% RVT and 4.1% SLVT.

The worst path runs from ``g_lane[2].u_lane.u_command.command[19]`` to
``g_lane[2].u_lane.u_command.held_scale[20]`` with 50.3 ps of slack. It is
logic alone: a decode of six gates (240 ps), a chain of six FAx1 carries
(260 ps) and eight gates of the final sum and select (290 ps), with about
3 ps of wire. The next nine paths are the same ``held_scale`` bits in the
other lanes. The worst path of each interface is listed below
(``3_place_ports.txt``).

=================================== ============ ===========================================
Interface                           Slack (ps)   Endpoint
=================================== ============ ===========================================
``enc_*`` inputs                    183.1        lane 1 input register
``enc_ready``                       113.7        ``enc_ready[0]``
``desc_*`` inputs                   145.0        descriptor store stage register
``desc_ready``                      227.6        ``desc_ready``
``map_req_*``                       133.9        ``u_read_port.request_q``
``map_rsp_*``, ``map_sym_ready``    88.5         ``map_rsp_data[115]``
``ring_in_*``                       4,147.8      ring node output register
``ring_out_*``                      4,746.7      ``ring_out_valid``
=================================== ============ ===========================================

5 Regions that were tried
=========================

Two placements with fences were run and rejected. With the read capture
flops of each bank channel held to the bottom 72 um of their channel, the
read data crossed up to 200 um of macro row to the response registers with
buffers only in the channels, and WNS fell to -95 ps. With the lanes also
held to stripes of 14.7 x 110 um along the west edge in lane order, wire
length tripled and WNS was -7.9 ps. Without fences the lanes sit in the
north-west quarter with lane 0 at the top, the scheduler east of them and
the read capture flops between their channels and the east strip. The
cause of the 95 ps was found later, and the regions now stand from global
placement to the clock tree (runs/floorplan_fences.rst).

6 Not checked
=============

Hold, the clock tree, routing, IR drop and DRC of the grid are left to
later stages, and the V6 spacing holds by the cut pitch only. The shift
mode is not timed in these stages.
