.. ===========================================================================
.. integration.rst : hand-off views and integration rules of txfa
.. ===========================================================================

==============================
Yarra-TXFA integration notes
==============================

Yarra-TXFA is delivered as one hardened block, ``txfa``, laid out flat on
ASAP7 with metal up to M7. The block is 267.84 um square and has no pins on
its south edge. Its ports, word formats and registers are given in the
Yarra-TXFA interface datasheet, and its structure and budgets in the
Yarra-TXFA specification. This document gives what a parent design needs in
order to place, connect and time the block.

1 Views
=======

``make handoff`` writes the views below into ``build/handoff/`` from the
final layout database, and ``make``, whose default target is ``all``, builds
every stage from synthesis up to them. The table lists each view and its
source.

==================== ====================================================== ==========================
File                 Contents                                               Written from
==================== ====================================================== ==========================
``txfa.gds``         layout, standard cells merged from the kit             copy of the final GDS
``txfa.lef``         abstract: outline, signal pins, supply straps,         final database
                     obstructions on M1 to M7 over the whole block
``txfa_SS.lib``      timing model at SS, 0.63 V, 100 C                      final database and SPEF
``txfa_TT.lib``      timing model at TT, 0.70 V, 25 C                       final database and SPEF
``txfa_FF.lib``      timing model at FF, 0.77 V, 0 C                        final database and SPEF
``txfa.v``           netlist without taps, fillers or supply ports          copy of the final netlist
``txfa.spef``        parasitics of every routed net                         copy of the final SPEF
``txfa_func.sdc``    functional mode constraints                            final netlist and SPEF
``txfa_shift.sdc``   scan shift mode constraints                            final netlist and SPEF
``SHA256SUMS``       checksums of the files above
==================== ====================================================== ==========================

Each timing model is written in a session that has only its own corner
loaded, because with several corners loaded every model takes the slow
clock-to-output. The models are written in functional mode (``scan_en`` and
``test_mode`` at 0) with the block's propagated clock tree and its extracted
parasitics. The input driving cell of the constraints is left out, so the
parent's own drivers are counted once. ``scan_en`` and ``test_mode`` carry
no timing arcs. ``rst_n`` and ``ring_rst_n`` carry a setup arc only, that of
the path to the first stage of their synchronizer.

The kit has one set of extraction rules, so one SPEF serves every corner.
The two SDC files are written by the static timer from the project's
constraints after reading ``txfa.v`` and ``txfa.spef``. They need no other
file, but name the kit's cells ``BUFx2_ASAP7_75t_R``, ``fakeram7_2048x39``
and ``fakeram7_128x64``, so the kit's Liberty must be read first.

The SRAMs have no layout in the kit. Their eight ``fakeram7_2048x39`` and
two ``fakeram7_128x64`` instances are empty cells in ``txfa.gds``, so a
layout that holds the memories needs their own GDS merged in.

2 Physical interface
====================

2.1 Signal pins
---------------

Every signal pin is a rectangle 0.192 um deep from the block edge and one
track wide (0.024 um), on the layer that the table gives for its edge.

====== ======= ===== ====================================================
Edge   Layer   Pins  Ports
====== ======= ===== ====================================================
west   M4      536   ``enc_valid``, ``enc_ready``, ``enc_last``,
                     ``enc_data``, lane 0 at the top
north  M5      227   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
                     at the west end, then ``clk``, ``rst_n``, the
                     descriptor port above the descriptor SRAMs, and
                     ``ring_clk``, ``ring_rst_n`` and the ring ports at
                     the east end
east   M4      171   ``map_req_*`` and ``map_sym_ready`` just above the
                     SRAM row, ``map_rsp_data`` and ``map_rsp_valid``
                     level with the SRAM read data pins
south  none    0
====== ======= ===== ====================================================

The abstract blocks M1 to M7 over the whole outline, so the parent routes
no signal across the block below M8.

2.2 Supplies
------------

The block has one supply pair. Its pins are the M7 straps of its power grid,
which run north to south from y = 2.151 um to y = 265.689 um, as listed
below.

====== ======== ========= ========= ====================================
Pin    Straps   Width     Pitch     First strap (left edge)
====== ======== ========= ========= ====================================
VSS    25       0.544 um  10.8 um   x = 3.184 um
VDD    24       0.544 um  10.8 um   x = 8.584 um
====== ======== ========= ========= ====================================

VDD and VSS straps alternate 5.4 um apart. The parent's grid reaches them
from M8 through V7, since the block itself has no M8 or V7 shapes.

3 Clocks and resets
===================

The block has two clock domains and one reset for each. The table gives
their requirements.

============== ==========================================================
Port           Requirement
============== ==========================================================
``clk``        962 ps in function, 10 ns in scan shift
``ring_clk``   10 ns, asynchronous to ``clk``, no phase relation needed
``rst_n``      active low, asynchronous to ``clk``, low for at least
               three ``clk`` cycles
``ring_rst_n`` active low, asynchronous to ``ring_clk``, low for at
               least three ``ring_clk`` cycles
============== ==========================================================

Each reset passes a two-flop synchronizer of its own clock inside the block,
so it may assert and release at any time. Inside the block an assertion
reaches its synchronizer within one core period (962 ps). The parent bounds
the reset path to the pin as an asynchronous path, not as a clocked one.

The constraints take 29 ps of setup and 8 ps of hold uncertainty on both
clocks, 5% on-chip variation on cells and nets, and 10% on the SRAMs. Every
crossing between the two domains is synchronized or held stable inside the
block, so the parent needs no relation between the clocks.

4 Port budgets
==============

The port delays below are the external share of each path, counted from the
mean clock arrival at the block's registers. In the delivered SDC files each
delay refers to the register clock pin nearest that mean (``-reference_pin``),
so the parent balances its own clock tree to that arrival. Every input is
driven by ``BUFx2_ASAP7_75t_R`` and every output is loaded with 5 fF. The
division of each period is derived in the Yarra-TXFA specification,
section 5.

================= ======= ========== ============ ============ =============
Interface         Edge    Clock      Input (max)  Output (max) Minimum
================= ======= ========== ============ ============ =============
``enc_*``         west    clk        433 ps       433 ps       0
``desc_*``        north   clk        385 ps       385 ps       0
``map_*``         east    clk        625 ps       625 ps       0
``ring_in_*``,    north   ring_clk   5 ns         5 ns         0
``ring_out_*``
``scan_in``,      north   chain's    half the     half the     0
``scan_out``              clock      period       period
================= ======= ========== ============ ============ =============

5 Test
======

Every register of the block is a scan flop (``SDFHx1_ASAP7_75t_*``), the
reset synchronizers included. The chains were stitched by location after
global placement. The table gives the chain figures of the delivered layout.

===================== ===================================================
Item                  Value
===================== ===================================================
Chains                28 (``scan_in[27:0]``, ``scan_out[27:0]``)
Chains 0 to 26        ``clk`` domain, 359 or 360 flops each
Chain 27              ``ring_clk`` domain, 136 flops (the ring node)
Flops                 9,850
Limit                 400 flops a chain
===================== ===================================================

Scan shift needs ``scan_en`` and ``test_mode`` high and both clocks at
10 ns. ``scan_en`` opens every clock gate, and ``test_mode`` holds every SRAM
disabled so that shifting writes no memory. Because ``SDFHx1`` has only an
inverted output, each chain inverts once for each flop and once for each
inverter on its path. Both ports are held low in function.

The SRAMs are not scanned and have no built-in self-test.

6 Status
========

The block is not signed off. The verdict of each sign-off run is recorded
with the layout runs, and the views above may change until a run passes.
The following are not judged by sign-off in any case.

* The timing models against the layout. The models leave out path
  exceptions that have ``-to`` or ``-through``, so the crossing bounds of
  the constraints are not in them, and a parent times the block's ports
  only.
* Timing that involves an SRAM, which rests on typical-only views and is an
  estimate at every corner.
* The SRAM layouts, which the GDS lacks.
