.. ===========================================================================
.. signoff_closure.rst : whole sign-off after closure on the frozen outline
.. ===========================================================================

=======================================
Whole sign-off after closure
=======================================

1 Run
=====

Run 19 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh
clone of commit ``0798368``, with ``build/`` a link to an empty folder. A
first call with ``SIGNOFF_ARGS="--record --release"`` rebuilt every stage
from synthesis to the hand-off views and was then refused by the sign-off
command (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``), so the release bars went to run 20. The
second call found every stage up to date, ran the whole sign-off with
eight threads (45 minutes) and then the own checks (57 minutes in all),
against
the limits whose goals now hold the frozen outline and the largest fill
over every bench run. Its final DEF is byte-identical to that of run 18
(MD5 ``6b5ba5f7``), and its hand-off abstract and models equal the
committed ``views/`` byte for byte. Against run 11 it adds the chains
stitched in tree order (runs/scan_tree_order.rst), the tree evened out
after the SRAM taps (runs/port_hold.rst), the placement regions and the
M7 straps drawn to the die edge (runs/floorplan_fences.rst), the worst
legal fill in bench run ``ppdu`` and the committed views with their
timing model check.

2 Verdict
=========

The closing lines of the sign-off command and of the own checks were::

    PASS  rebuilt      4 of 4 items passed, 6 s
    PASS  slack        36 of 36 items passed, 1190 s
    PASS  ir           2 of 2 items passed, 1887 s
    PASS  clocks       16 of 16 items passed, 2211 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txfa: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  scan_shift: 28 chains of 136 to 387 flops, 9850 flops, 10 chains inverting, 16 clock gates
    PASS  reset_x: 200 core and 20 ring cycles read after reset, 0 unknown control outputs
    PASS  slvt_share: 3.9 % of 57927 logic cells are SLVT (LVT 5541, RVT 50112, SLVT 2274), limit 32 %
    PASS  gds_layers: no shapes above M7 in 6_final.gds of top txfa: M8 0, M9 0, V7 0, V8 0
    PASS  read_latency: 4 cycles, limit 5, largest over 12 runs, in run test=workload
    PASS  fill_cycles: 2565 cycles, limit 2600, largest over 12 runs, in run test=ppdu
    PASS  timing_model: txfa_SS.lib at SS, 1860 port paths within 5 ps above and 20 ps below flat slack
    PASS  timing_model: txfa_FF.lib at FF, 1860 port paths within 5 ps above and 20 ps below flat slack
    own-checks: 6 passed, 0 failed
    signoff: SIGNOFF PASS txfa: 29 passed; not applicable: frozen, antenna, levels, faults, record;
        sign-off command exit 0, own checks exit 0

The checks that did not apply are frozen (no ECO), antenna (ASAP7 has no
antenna rules), levels (one level), faults (no fault entry) and record,
which this run wrote. Every figure of a path through an SRAM, the SRAM
power and the SRAM share of the IR drop are estimates, because the SRAM
timing views are typical only.

3 Margins by mode
=================

The table gives the worst slack of each mode and corner from
``report.json``, and the class of the worst paths from the timing reports.

====== ====== ============ =========== =================================================
Mode   Corner Setup        Hold        Worst paths
====== ====== ============ =========== =================================================
func   SS     +38.6 ps     +24.0 ps    setup: lane command to held scale
                                       (``g_lane[6].u_lane.u_command.command[9]`` to
                                       ``held_scale[23]``), logic, no hold buffer
func   TT     +142.0 ps    +18.2 ps
func   FF     +184.2 ps    +11.3 ps    hold: scan step inside one leaf
                                       (``g_lane[1].u_lane.u_command.command[11]`` to
                                       ``command[12]/SI``), no hold buffer
shift  SS     +700.2 ps    +24.0 ps    setup: ring to core crossing, bounded by its
                                       962 ps maximum delay
shift  TT     +791.3 ps    +18.2 ps
shift  FF     +840.8 ps    +11.3 ps    hold: the same scan step as in func
====== ====== ============ =========== =================================================

At FF the worst setup paths in ``func`` are the mapper inputs
(``map_req_valid`` to ``u_read_port.request_q``, +184.2 ps), which still
carry three hold buffers each (runs/port_hold.rst).

4 Figures
=========

The main figures of ``report.json`` are listed below against run 11.

================================= ================== ==================
Figure                            Run 19             Run 11
================================= ================== ==================
setup slack, func, SS             +38.6 ps           +21.4 ps
hold slack, func and shift, FF    +11.3 ps           +8.8 ps
setup slack, shift, SS            +700 ps            +721 ps
clock latency (SS)                342 ps             329 ps
clock skew                        57.7 ps            45.4 ps
port skew (limit 48.1 ps)         35.6 ps            22.9 ps
clock pin slew, TT                40.4 ps            38.7 ps
IR drop                           0.88% (6.1 mV)     1.02% (7.1 mV)
power, workload                   85.9 mW            86.7 mW
synthesized cells                 51,997             51,997
placed cells                      57,927             61,057
hold buffers (flow count)         2,014              5,285
utilization                       52.76%             53.18%
die area                          71,738.3 um2       71,738.3 um2
largest legal fill, all runs      2,565 cycles       2,101 (workload)
fill with dropped entries         2,711 cycles       --
read latency, all runs            4 cycles           4 cycles
router violations, DRC markers    0, 0               0, 0
lines, branches covered           100%, 99.4%        100%, 99.4%
mutants caught, all and control   100%, 95%          100%, 95%
================================= ================== ==================

The port skew grew from 13.2 ps on run 15 to 35.6 ps with the placement
regions, within the 48.1 ps allowed. The hold buffer count is the flow's
own count on the routed database (runs/scan_tree_order.rst).
