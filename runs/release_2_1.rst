.. ===========================================================================
.. release_2_1.rst : metal-only ECO and sign-off of txfa 2.1
.. ===========================================================================

=======================================
Release 2.1 sign-off
=======================================

Release 2.1 adds ``CONTROL.late_stop`` (interface datasheet, sections 8.3
and 8.4) to the routed database of release 2.0 as a metal-only ECO. Nine
spare cells that release 2.0 placed are wired, and no cell is added,
removed, moved or resized. Only M1 to M5 and V1 to V4 change. V5, M6, V6
and M7, which carry the straps, the long buses, the clock trunks and the
abstract's pins, and the base layers are those of release 2.0.

1 Change
========

The RTL change is ``eco/late_stop_rtl.patch``, one register
``control_late_stop`` in ``txfa_regs``, the start enable gated as
``control_fill_enable & ~(control_late_stop & status[7])`` and bit 1 of the
read multiplexer at ``CONTROL``. ``make eco-src`` applies it, with the
bench and model patch, to a copy in ``build/eco/src``, which synthesis
builds as the reference netlist of the ECO's sign-off
(``build/eco/synth/txfa.v``, 52,622 cells, 9,852 registers). The head's
``rtl/`` and ``model/`` stay those of release 2.0, and its ``tb/`` is 2.0's
bench with the paced lanes that run ``stalls`` gained for mutant 99.

With the spares' cells the change is the logic below. The flop stores
``late_stop`` and drives its inverse on ``QN``, which also keeps driving
the next flop's scan input.

============================= ============== =========================================
Net                           Cell           Function
============================= ============== =========================================
``eco_late_stop_write``       AND2x2         write strobe and ``CONTROL`` select
``eco_late_stop_write_n``     NAND2x1        its inverse
``eco_late_stop_hold_n``      AO22x1         inverse of ``write ? wdata[1] : late_stop``
``eco_late_stop_next``        NOR2x1         next state, 0 while the core reset is high
``eco_late_stop_read``        NOR2x1         ``CONTROL`` select and ``late_stop``
``eco_read_data_1``           OR2x2          read data bit 1 into the response register
``eco_fill_release``          OR2x2          ``~(late_stop & fill_late)``
``eco_fill_enable``           AND2x2         start enable into the grid controller
============================= ============== =========================================

2 Points of the change
======================

Stage ``1_connect`` (``eco/connect.tcl``) reads release 2.0's final DEF and
finds each point by tracing from named register pins. The next-state gate
of ``u_regs.control_fill_enable`` is an OR2 of the core reset and a load
gate. In the load gate's term with write data bit 0 the other two inputs
are the write strobe (reaching ``access_valid`` and ``access_write``) and
the ``CONTROL`` select (reaching ``access_address``). The inverter that
drives the select gives its inverse. The start enable is the inverter on
the control register's ``QN`` that feeds the grid controller and no
register of the register block. Read data bit 1 is the one input of the
response register's input gate that comes from the register block. The
core reset tap is the nearest net of the reset tree, in the polarity of
the control register's reset leaf, that has no wiring on a held layer.
The table gives the points of the 2.0 database and their layers before
the change.

====================================== ============ ===========================
Point                                  Net          Layers in release 2.0
====================================== ============ ===========================
core reset at ``control_fill_enable``  ``net1797``  M1 to M6, V1 to V5 (held)
core reset tap                         ``net5827``  M1 to M4, V1 to V3
write strobe                           ``_011762_`` M1 to M3, V1 and V2
``CONTROL`` select                     ``_011700_`` M1 to M3, V1 and V2
``CONTROL`` select, inverted           ``_011699_`` M1 to M4, V1 to V3
write data bit 1, inverted             ``_006396_`` M1 to M4, V1 to V3
``fill_late``, inverted                ``_006273_`` M1 to M3, V1 and V2
start enable                           ``_012476_`` M1 to M3, V1 and V2
read data bit 1                        ``_025712_`` M1 to M3, V1 and V2
``late_stop``, inverted (flop ``QN``)  ``net6431``  M1 to M3, V1 and V2
====================================== ============ ===========================

Sign-off's ``equiv`` and ``rtl`` checks of the ECO netlist against the
resynthesized patched RTL confirm the list (section 7).

3 Spares
========

Each group of cells takes the free spares of the cluster nearest to the
cells that it serves. The register group and the read data gates take
cluster 24, and the start enable gates take cluster 23, beside the grid
controller's start gate. The distance is from the spare to the centre of
the other cells on its nets (``build/eco/reports/eco_points.rpt``).

==================== ============ ======= ================= ==========================
Spare                Cell         Cluster Distance (um)     Serves
==================== ============ ======= ================= ==========================
``spare_24_sdfh_0``  SDFHx1       24      6.1               register ``late_stop``
``spare_24_and2_0``  AND2x2       24      14.0              write strobe
``spare_24_nand2_0`` NAND2x1      24      17.4              write strobe, inverted
``spare_24_ao22_0``  AO22x1       24      13.6              hold multiplexer
``spare_24_nor2_0``  NOR2x1       24      15.2              next state
``spare_24_nor2_1``  NOR2x1       24      15.9              ``CONTROL`` read
``spare_24_or2_0``   OR2x2        24      13.9              read data bit 1
``spare_23_or2_0``   OR2x2        23      29.6              release
``spare_23_and2_0``  AND2x2       23      10.6              start enable
==================== ============ ======= ================= ==========================

The flop keeps its name and its place in chain order and becomes a
functional register. The scan check counts it as such (``103 spares, 1
spare flops wired as registers``). The spares left by kind are listed in
the specification, section 7.1: 103 flops and 486 gates and ties.

4 Routing
=========

Stage ``2_route`` (``eco/route.tcl``) is a scratch session on the connected
DEF. Every net outside the stage's list is made special, its wiring
redrawn as special wires, and only the 20 listed nets are routed, on M2 to
M5. Stage ``3_splice`` (``eco/splice.py``) copies release 2.0's final DEF
and replaces the entries of the 12 changed nets and appends the 8 new
ones, after checking that they use only M2 to M5 and V1 to V4 and that no
other net's connectivity differs. Every other line of the DEF is that of
release 2.0::

    eco: converted 60995 routed nets (1177041 shapes) and 328 unrouted nets to special, kept 2 special nets, in 1.1 s
    eco: detailed route in 10.5 s, 0 violations
    eco: routed 20 of 20 changed nets
    eco: 61323 nets kept with the same connectivity
    eco: 12 nets replaced, 8 nets added

The table lists the changed nets with their pins and wiring after the
change. Each had M1 wiring before, which is removed.

========================= ==== ============================ =============
Net                       Pins Layers after                 Length (um)
========================= ==== ============================ =============
``net5827``               6    M2 to M5, V1 to V4           63.4
``_011762_``              6    M2 to M5, V1 to V4           23.3
``_011700_``              5    M2 to M5, V1 to V4           23.7
``_011699_``              6    M2 to M5, V1 to V4           30.7
``_006396_``              5    M2 to M5, V1 to V4           29.5
``_006273_``              7    M2 to M5, V1 to V4           32.5
``_012476_``              2    M2 to M5, V1 to V4           16.1
``_025712_``              2    M2 to M5, V1 to V4           20.9
``net6431``               5    M2 to M5, V1 to V4           42.2
``spare_24_tielo``        12   M2 to M5, V1 to V4           6.2
``spare_24_tiehi``        12   M2 to M4, V1 to V3           5.0
``spare_23_tielo``        17   M2 to M5, V1 to V4           6.8
``eco_late_stop_write``   2    M2 to M4, V1 to V3           2.8
``eco_late_stop_write_n`` 2    M2, M3, V1, V2               0.3
``eco_late_stop_hold_n``  2    M2, M3, V1, V2               0.4
``eco_late_stop_next``    2    M2 to M4, V1 to V3           2.4
``eco_late_stop_read``    2    M2 to M4, V1 to V3           3.5
``eco_read_data_1``       2    M2 to M5, V1 to V4           23.8
``eco_fill_release``      2    M2 to M4, V1 to V3           0.7
``eco_fill_enable``       2    M2 to M5, V1 to V4           15.7
========================= ==== ============================ =============

The masks that change are M1 (wires removed), V1, M2, V2, M3, V3, M4, V4
and M5. The base layers, V5, M6, V6 and M7 are unchanged, which sign-off's
``frozen`` check confirms (``base_layers``, ``layer/V5``, ``layer/M6``,
``layer/V6``, ``layer/M7``: 0 changes each).

.. figure:: ../doc/eco_late_stop.png

   The changed nets highlighted on the routed layout, with cluster 24 on
   the right and cluster 23 on the left (``make eco-image``).

5 Stop on a held net
====================

A net whose pins change is routed again whole, so the stage stops when
such a net has a shape on V5, M6, V6 or M7 in the start DEF.
``make test-eco-held-layers`` forces the control register's own reset
leaf, which has M6 wiring, as the tap, and sees the stage stop::

    Error: connect.tcl, 280 eco: net net1797 has wiring on M6, a held layer: choose another tap
    PASS  the stage stops on a tap with held-layer wiring

The splice stage's checks were seen to fail on hand-made inputs in a test
session: a changed net with an M6 wire (``changed net _025986_ uses M6,
outside M2 to M5 and V1 to V4``), a pin dropped from an unchanged net, a
new net missing from the list and a changed net without routing. The
routing stage's stop on router violations was seen on an injected M1
short (``eco: 1 router violations in 2_route_drc.rpt``).

6 Slack of the new paths
========================

``make eco-paths`` reads the ECO's database with the parasitics of its
sign-off run and reports the worst path through each changed net, setup
at SS and hold at FF, in the functional mode. On run 47's database and
parasitics its script gave the same reports as on run 46's. The new paths keep at least
270.7 ps of setup slack and 39.2 ps of hold slack. The tables give the
new nets (``build/eco/reports/new_paths_SS.rpt`` and ``new_paths_FF.rpt``).

========================= ============ ============ ==============================================
Net                       Setup at SS  Hold at FF   Worst hold path
========================= ============ ============ ==============================================
``eco_late_stop_write``   +315.4 ps    +106.4 ps    ``access_valid`` to ``spare_24_sdfh_0/D``
``eco_late_stop_write_n`` +325.2 ps    +99.7 ps     ``access_valid`` to ``spare_24_sdfh_0/D``
``eco_late_stop_hold_n``  +315.4 ps    +65.0 ps     ``access_wdata[1]`` to ``spare_24_sdfh_0/D``
``eco_late_stop_next``    +315.4 ps    +65.0 ps     ``access_wdata[1]`` to ``spare_24_sdfh_0/D``
``eco_late_stop_read``    +387.8 ps    +81.2 ps     ``spare_24_sdfh_0`` to ``response_rdata[1]``
``eco_read_data_1``       +270.7 ps    +79.7 ps     ``status[1]`` to ``response_rdata[1]``
``eco_fill_release``      +288.5 ps    +119.4 ps    ``status[7]`` to ``u_grid_ctrl.filling``
``eco_fill_enable``       +288.5 ps    +119.0 ps    ``control_fill_enable`` to ``u_grid_ctrl.filling``
========================= ============ ============ ==============================================

Of the reconnected nets, the core reset tap keeps +282.8 ps and +80.5 ps,
and the flop's ``QN`` net +288.5 ps and +42.5 ps (its scan path).

7 Runs and sign-off
===================

Run 46 was ``signoff run signoff/txfa_eco.toml`` in the working tree on
the ECO layout of ``def84b4``'s stages, before the bench patch existed. It
passed every layout, timing and equivalence check and every goal, and
failed the bench-based checks, because the release 2.0 bench reads
``CONTROL`` bit 1 as 0::

    fail run/test=registers: BENCH FAIL 2 errors, first: register 2 reads 00000002, expected 00000000 under mask ffffffff
    PASS  frozen       9 of 9 items passed, 939 s
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF FAIL txfa_eco (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, record

Run 47 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean
checkout of ``7f57b45``, which holds the bench patch and the base bench's
new case. It rebuilt release 2.0 to the DEF of run 44 (MD5 ``ae0aac9c``)
and release 2.1 on it (MD5 ``91f04e7c``, that of the working tree), signed
off both configurations, recorded the figures of both in
``runs/signoff.csv`` and ran the own checks of each release. Release 2.0's
figures came out as in run 44, and its mutants now stand at 30 of 30 and
20 of 20::

    SIGNOFF PASS txfa: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  frozen       9 of 9 items passed, 560 s
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF PASS txfa_eco: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... synth_cells=52622 ... cell_area_um2=8603.9 wire_length_um=3.8563e+05 power_mw=77.982 period_ns=0.962 setup_slack_ns=0.038927 hold_slack_ns=0.007626

Run 48 is ``signoff run -j 8 signoff/txfa_eco.toml --release --out
build/signoff_release`` on the checkout of run 47, brought to commit
``25fcb0b``. Beside the figures that run 47 wrote, that commit adds to
``7f57b45`` only documents, the picture and the prerequisite of ``make
test-eco-held-layers``, so no input of the layout or of the sign-off
configuration changed. The checkout was brought forward while run 47's own
checks ran, which read no changed file. Run 48 read the build of run 47::

    PASS  frozen       9 of 9 items passed, 537 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS txfa_eco: 31 passed; not applicable: antenna, levels, faults

It took 3,396 s, with ``release`` true in its report, no check left out and
no pending row.

The ECO's goals, derived from release 2.0's figures of run 44, stood as
below in run 47.

==================================== ==================== ==================
Goal                                 Bar                  Run 47
==================================== ==================== ==================
cells added, removed, moved, resized at most 0 each       0, 0, 0, 0
nets rerouted                        exactly the stage's  20
                                     20
setup slack at SS                    at least +33.9 ps    +38.9 ps
hold slack at FF, both modes         at least +5 ps       +7.6 ps
power on the workload at TT          at most 82.6 mW      77.98 mW
IR drop at the landings, each rail   at most 1.5%         1.24%
skew at port registers               at most 48.1 ps      23.0 ps
==================================== ==================== ==================

The own checks of release 2.1 (``make eco-own-checks``) read its own
layout, GDS, stitch report, bench logs, patched RTL and views::

    PASS  scan_shift: 28 chains of 136 to 383 flops, 9955 flops (103 spares, 1 spare flops wired as registers), 17 chains inverting, 123 clock gates, lengths as in the stitch report; ...
    PASS  reset_x: 200 core and 20 ring cycles read after reset, 0 unknown control outputs (...)
    PASS  timing_model: txfa_FF.lib at FF, 1860 port paths within 5 ps above and 20 ps below flat slack
    PASS  hold_cells: 876 hold buffers and delay cells in 6_final.def (...), limit 1000
    own-checks: 7 passed, 0 failed
    signoff: SIGNOFF PASS txfa: 29 passed; not applicable: frozen, antenna, levels, faults, record; exit 0
    signoff: SIGNOFF PASS txfa_eco: 30 passed; not applicable: antenna, levels, faults, record; exit 0
    signoff: own_checks exit 0
    signoff: own_checks_eco exit 0

Run 47 took 8,972 s (2 h 30 min) on eight threads. Release 2.1's timing
models lie within -4.5 to +3.9 ps of flat timing at SS, TT and FF, against
-4.1 to +3.5 ps for release 2.0's. Releases 1.1 and 1.0 were rebuilt
beside it from a worktree of ``2a59ebf`` in 545 s, to run 27's ECO DEF
(MD5 ``0f8636b7``) and run 19's DEF (MD5 ``6b5ba5f7``).

8 Not checked
=============

- The abstract of release 2.1 differs from release 2.0's in the order of
  its pins alone: the ECO's database is read from the DEF, which lists
  ``VDD`` and ``VSS`` first. Its 936 pin blocks and every other line are
  equal to 2.0's, compared block by block.
- The SRAM views are typical only, so paths through an SRAM, the SRAM
  power and the IR drop are estimates, as in release 2.0.
- The change was not simulated with delays. Its timing rests on sign-off
  and on section 6.
