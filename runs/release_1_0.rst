.. ===========================================================================
.. release_1_0.rst : release bars of txfa 1.0
.. ===========================================================================

=======================================
Release 1.0 sign-off
=======================================

1 Run
=====

Run 20 is ``signoff run -j 8 signoff/txfa.toml --release --out
build/signoff_release`` on the clean clone of run 19, brought to commit
``bb90b65``, which adds only the figures that run 19 wrote to
``runs/signoff.csv``. It read the build of run 19, whose stages and
hand-off views ``make signoff`` had rebuilt from that checkout, and took
45 minutes on eight threads. Its own output folder kept the bench logs of
run 19 for the own checks. The own checks are those of run 19
(runs/signoff_closure.rst), on the same build.

2 Verdict
=========

The closing lines of the sign-off command were::

    PASS  rebuilt      4 of 4 items passed, 6 s
    PASS  slack        36 of 36 items passed, 1158 s
    PASS  ir           2 of 2 items passed, 1964 s
    PASS  clocks       16 of 16 items passed, 2219 s
    PASS  drc          3 of 3 items passed, 2396 s
    PASS  routing      6 of 6 items passed, 2709 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS txfa: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` gives ``"release": true`` and no check not run. Nothing
stands in a pending list. The own checks of run 19 ended with::

    own-checks: 6 passed, 0 failed

3 Timing
========

The worst path of each mode, corner and check is listed below, from the
timing reports of run 20.

::

    func  SS setup   +38.6 ps  g_lane[6].u_lane.u_command.command[9] -> g_lane[6].u_lane.u_command.held_scale[23]
    func  SS hold    +24.0 ps  u_grid_ctrl.fill_buffer -> u_desc_dispatch.range_end[8]
    func  TT setup  +142.0 ps  map_req_valid -> u_read_port.request_q
    func  TT hold    +18.2 ps  g_lane[1].u_lane.u_command.command[11] -> g_lane[1].u_lane.u_command.command[12]
    func  FF setup  +184.2 ps  map_req_valid -> u_read_port.request_q
    func  FF hold    +11.3 ps  g_lane[1].u_lane.u_command.command[11] -> g_lane[1].u_lane.u_command.command[12]
    shift SS setup  +700.2 ps  u_ring_node.request_address[5] -> u_reg_bridge.access_address[5]
    shift SS hold    +24.0 ps  u_grid_ctrl.fill_buffer -> u_desc_dispatch.range_end[8]
    shift TT setup  +791.3 ps  u_ring_node.request_address[5] -> u_reg_bridge.access_address[5]
    shift TT hold    +18.2 ps  g_lane[1].u_lane.u_command.command[11] -> g_lane[1].u_lane.u_command.command[12]
    shift FF setup  +840.8 ps  u_ring_node.request_address[5] -> u_reg_bridge.access_address[5]
    shift FF hold    +11.3 ps  g_lane[1].u_lane.u_command.command[11] -> g_lane[1].u_lane.u_command.command[12]

The hold paths at TT and FF end at the scan input of ``command[12]``. The
shift mode's setup paths are the ring to core crossing, bounded by its
962 ps maximum delay. Port skew at the clock's registers is 35.6 ps at SS
(``u_read_port.request_q``), 25.6 ps at TT and 26.8 ps at FF, against
48.1 ps.

4 IR drop and layers
====================

The IR items of run 20, static at TT on the workload with each rail fed
over its M7 pin shapes, were::

    drop/VDD  0.73771 % (at most 3), 5.16 mV at sram_clock_buffer_4 (135.999, 167.13)
    drop/VSS  0.87529 % (at most 3), 6.13 mV at input4778 (143.775, 265.14)
    note: static, with ideal supplies: VDD over its 72 pin shapes on M7; VSS over its 75 pin shapes on M7

The routing items, with the layer limits of the specification, were::

    inside            0 signal nets have a wire or pin wholly outside the die
    opens             0 of 61154 signal nets open
    rules             0 violations
    shorts            0 shorts
    top_layer         0 nets above M7
    top_supply_layer  0 nets above M7

The own checks of run 19 add that the GDS holds no M8, M9, V7 or V8 shape
and that the M6 and M7 straps cover 11.5% and 11.6% of their tracks.

5 Figures
=========

Run 20's figures equal those of run 19, all 97 of them but the simulation
time (22.6 s against 22.9 s), and the record check passed 18 of 18. The
main ones are listed below.

===================================== ====================
Figure                                Run 20
===================================== ====================
setup slack, func, SS                 +38.6 ps
hold slack, func and shift, FF        +11.3 ps
power, workload, TT                   85.9 mW
IR drop, VDD and VSS                  0.74%, 0.88%
largest legal fill, read latency      2,565 and 4 cycles
fill with dropped entries             2,711 cycles
die area                              71,738.3 um2
synthesized cells                     51,997
wire length                           362,176 um
===================================== ====================

The SRAM timing views are typical only, so every path through an SRAM, the
SRAM power and the SRAM share of the IR drop are estimates.
