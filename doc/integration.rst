.. ===========================================================================
.. integration.rst : hand-off views and integration rules of txfa
.. ===========================================================================

==============================
Yarra-TXFA integration notes
==============================

Yarra-TXFA is delivered as one hardened block, ``txfa``, laid out flat on
ASAP7 with the product's seven-layer stack. The chip routes on M1 to M7
only. Above M7 it has just its pad level (Pad, joined to M7 by V9), which
also lies over the block. The block is 267.84 um square, and the chip
carries three instances of it: two for the 160 MHz segments of the 6 GHz
radio and one for the 5 GHz radio. Ports, word formats and registers are
given in the Yarra-TXFA interface datasheet, and structure, floorplan and
budgets in the Yarra-TXFA specification.

Release 3.0 is one layout signed off at two speed grades: 1.12 GHz
(893 ps, seven times the 160 MHz sample rate) and 1.04 GHz (962 ps). A chip
of either grade takes the same block, the same abstract and the same timing
models, and reads the constraints of its grade. Section 7 lists what
changes for the chip from release 2.1 and what does not.

1 Views
=======

1.1 Hand-off files
------------------

``make handoff`` writes the views below into ``build/handoff/`` from the
final layout database, and ``make`` builds every stage from synthesis up to
them. The abstract and the three timing models are also kept in ``views/``.
The table lists each view and its source.

======================== ====================================================== ==============
File                     Contents                                               In ``views/``
======================== ====================================================== ==============
``txfa.gds``             layout, standard cells merged from the kit             no
``txfa.lef``             abstract: outline, signal pins, supply pins,           yes
                         obstructions on M1 to M7 over the whole block
``txfa_SS.lib``          timing model at SS, 0.63 V, 100 C                      yes
``txfa_TT.lib``          timing model at TT, 0.70 V, 25 C                       yes
``txfa_FF.lib``          timing model at FF, 0.77 V, 0 C                        yes
``txfa.v``               netlist without taps, fillers or supply ports          no
``txfa.spef``            parasitics of every routed net                         no
``txfa_func.sdc``        functional mode constraints, 1.04 GHz grade            no
``txfa_shift.sdc``       scan shift mode constraints, 1.04 GHz grade            no
``txfa_fast_func.sdc``   functional mode constraints, 1.12 GHz grade            no
``txfa_fast_shift.sdc``  scan shift mode constraints, 1.12 GHz grade            no
``SHA256SUMS``           checksums of the files above                           no
======================== ====================================================== ==============

Each file in ``views/`` opens with a comment line that names the command
and the flow script that wrote it, in place of the writer's own first line,
which names the tool's build. ``make views`` copies the four files from
``build/handoff/``, and the sign-off configuration lists them as rebuilt
views, so sign-off fails when a committed view differs from the one just
built. From the layout of run 18 the abstract and the three models were
written again with four threads and with one thread, and every copy was
byte-identical to the file in ``views/``.

The views in ``views/`` are release 3.0.2's. Its abstract is byte-identical
to release 2.0's, which is byte-identical to release 1.1's, since 3.0.2
keeps the outline, the pins, the pin order and the obstructions; its timing
models are new, written from the layout that closes at 893 ps. Release
2.1's views are in ``views/release_2_1/`` at commit ``2b841a5``, release
2.0's in ``views/`` there, and release 1.1's at ``2a59ebf``. Release 2.1's
abstract holds 2.0's pins, shapes and obstructions with ``VDD`` and
``VSS`` listed ahead of the signal pins, since its database was read from
a DEF; 3.0's lists them after the signal pins, as 2.0's does, which a
reader of LEF does not tell apart.

The kit has one set of extraction rules, so one SPEF serves every corner.
The four SDC files are written by the static timer from the project's
constraints after reading ``txfa.v`` and ``txfa.spef``. They name the kit's
cells ``BUFx2_ASAP7_75t_R``, ``fakeram7_2048x39`` and ``fakeram7_128x64``,
so the kit's Liberty must be read first.

The SRAMs have no layout in the kit. Their eight ``fakeram7_2048x39`` and
two ``fakeram7_128x64`` instances are empty cells in ``txfa.gds``, so a
layout that holds the memories needs their own GDS merged in.

1.2 Timing models
-----------------

Each model is written in a session that has only its own corner loaded, in
functional mode (``scan_en`` and ``test_mode`` at 0), with the block's
propagated clock tree and its extracted parasitics. The input driving cell
of the constraints is left out, so the parent's own drivers are counted
once. ``scan_en`` and ``test_mode`` carry no timing arcs. ``rst_n``
carries a setup arc only, that of the path to the first stage of its
synchronizer. ``ring_rst_n`` carries two setup arcs, against ``ring_clk``
to the ring's reset synchronizer and against ``clk`` to the register
bridge's synchronizer of it, which holds off ring accesses while the ring
is in reset (interface datasheet, section 8.2). Path exceptions with ``-to`` or ``-through`` are left
out, so the crossing bounds inside the block are not in the models.

The setup and hold arcs hold the block's 5% on-chip variation (10% on the
SRAMs), and the clock-to-output arcs hold none. A parent therefore applies
its own 5% cell delay derate to the ``txfa`` cell as to any other cell, and
no check derate. The timing model check (Yarra-TXFA own checks, section 6)
times a parent with one instance from each model, and the same parent flat
with ``txfa.v`` and ``txfa.spef``, both with the block's derates, the port
driver and load of the specification and no delay outside the block. The
models are written with the inputs of a gate that carry one signal timed one
by one, as the static timer and sign-off time them (tools/README.rst,
section 6). On the layout of release 3.0.2 (runs 67 and 68) the check passed
at every corner under both grades' functional constraints, with the
differences below, as model slack less flat slack over every port. The
differences came out the same at 893 ps and at 962 ps to the tenth of a
picosecond, since an arc does not depend on the period; the two reset
inputs have no hold path in either timing. Each scan input has a port
buffer at its pin. Without it, an input that drives a long wire straight to
its chain's first flop had a hold arc 5.2 to 5.7 ps optimistic at every
corner, beyond the check's bound of 5 ps (run 65).

============================ ================== ================== ==================
Port path                    SS                 TT                 FF
============================ ================== ================== ==================
input setup (686)            -0.3 to +0.2 ps    -0.3 to +0.2 ps    -0.3 to +0.2 ps
input hold (684)             -0.3 to +0.2 ps    -0.3 to +0.2 ps    -0.3 to +0.2 ps
clock to output, late (244)  -0.9 to +0.2 ps    -0.8 to -0.0 ps    -0.5 to -0.0 ps
clock to output, early (244) -0.4 to +0.2 ps    -0.2 to +0.2 ps    -0.2 to +0.3 ps
============================ ================== ================== ==================

The largest optimism is 0.3 ps, within the check's 5 ps bound. Written with
the inputs of a gate that carry one signal timed as switching together, the
layout tool's default, the SS model of run 39 was up to 21.2 ps pessimistic
in hold at five descriptor inputs (``desc_data`` bits 11, 19, 30, 31 and
41), beyond the check's bound of 20 ps.

The models give the earliest and latest clock arrival at the block's clock
sinks as clock tree paths from each clock pin. The table gives their
rising-edge values at an ideal transition on the pin, from the models of
release 3.0.2 in ``views/`` (the layout of runs 67 and 68), with release
3.0's (run 53) beside them. The tree of 3.0.2 reaches the registers of both
clocks earlier than 3.0's, so a parent that balanced its tree to 3.0's
arrivals balances it again to these.

=========== ========================= ============================= =========================
Corner      ``clk``, earliest/latest  ``ring_clk``, earliest/latest 3.0: ``clk``; ``ring_clk``
=========== ========================= ============================= =========================
SS          256 / 349 ps              80 / 87 ps                    264 / 378; 98 / 107 ps
TT          178 / 249 ps              56 / 62 ps                    189 / 270; 71 / 77 ps
FF          135 / 194 ps              43 / 47 ps                    147 / 213; 55 / 60 ps
=========== ========================= ============================= =========================

2 Physical interface
====================

2.1 Orientation and pins
------------------------

Every instance is placed unrotated and unmirrored (R0), which keeps the
encoder pins on the west, the descriptor, ring and test pins on the north
and the mapper pins on the east. Any other orientation moves a pin edge to
another side. Each signal pin is a rectangle 0.192 um deep from the block
edge and 0.024 um wide, centred on a track of the 0.048 um grid of M4 and M5
that starts 0.012 um from the block's origin. Where the parent's M4 and M5
tracks start 0.012 um from its own origin too, an instance placed on the
0.048 um grid has every pin on a parent track. The table gives the pins of
each edge from the abstract of run 18.

====== ======= ===== ================== ============================================
Edge   Layer   Pins  Band (um)          Ports in order
====== ======= ===== ================== ============================================
west   M4      536   y 170.8 to 265.6   lane 0 at the top, each lane from the top
                                        ``enc_valid``, ``enc_ready``,
                                        ``enc_last``, ``enc_data`` from its bit 0
north  M5      58    x 3.4 to 33.5      ``scan_en``, ``test_mode``, then
                                        ``scan_in`` and ``scan_out`` of each chain
north  M5      2     x 108.1 to 109.1   ``clk``, ``rst_n``
north  M5      67    x 125.7 to 168.5   ``desc_valid``, ``desc_last``,
                                        ``desc_ready``, ``desc_data``, above the
                                        descriptor SRAMs
north  M5      100   x 187.0 to 254.8   ``ring_clk``, ``ring_rst_n``, then each
                                        ring bit in and out side by side
east   M4      157   y 2.2 to 71.3      ``map_rsp_data``, ``map_rsp_valid``, level
                                        with the SRAM read data pins
east   M4      14    y 173.8 to 199.7   ``map_req_*`` and ``map_sym_ready``, just
                                        above the SRAM row
south  none    0
====== ======= ===== ================== ============================================

2.2 Routing around the block
----------------------------

The abstract obstructs M1 to M7 over the whole outline, and the chip routes
no signal above M7. No parent signal can therefore cross the block, and
every parent route goes around it. Only the chip's supply on the pad level
passes over the block (section 2.3). The pins leave straight out on their
own layer, so the parent must keep its cells and wires off those tracks
next to each pin band.

Where the parent turns an edge's pins along the block, each signal takes a
track of the other direction. A channel along the edge offers 27.8 tracks
per um on M3, 20.8 on M5 and 15.6 on M7 for vertical runs, and 20.8 on M4
and 15.6 on M6 for horizontal ones. With half of them free for the bus, the
channels below are the narrowest that carry a whole edge.

====== ======= ================================== ==============
Edge   Pins    Turn on                            Channel
====== ======= ================================== ==============
west   536     M3, M5, M7 (32.1 tracks per um)    17 um
north  227     M4, M6 (18.2 tracks per um)        13 um
east   171     M3, M5, M7 (32.1 tracks per um)    6 um
south  0                                          none for signals
====== ======= ================================== ==============

Two instances may not abut on a pin edge. The south edge has no signal pins.

2.3 Supplies
------------

The block has one supply pair, and its pins are the M7 straps of its grid.
The straps run north to south over the whole height of the block, from
y = 0 to y = 267.84 um, and the abstract gives each of them as a pin of the
same extent. The flow settings place them 0.544 um wide at a pitch of
10.8 um for each net, with the first strap's centre 1.296 um from the
core's west edge (x = 3.456 um), and the VDD straps 5.4 um east of the VSS
straps. The table gives the straps of the final DEF of run 18 in the
block's own coordinates.

====== ======== ========= ========= ===================== ======================
Pin    Straps   Width     Pitch     First strap, x (um)   Last strap, x (um)
====== ======== ========= ========= ===================== ======================
VSS    25       0.544 um  10.8 um   3.184 to 3.728        262.384 to 262.928
VDD    24       0.544 um  10.8 um   8.584 to 9.128        256.984 to 257.528
====== ======== ========= ========= ===================== ======================

A parent can abut the straps with its own M7 at the north and south edges.
A parent M7 strap joins a block strap when it has the same x range in the
instance's frame and meets the block edge. The parent's grid must then keep
its VSS straps at x = 3.456 + 10.8 k um and its VDD straps at
x = 8.856 + 10.8 k um (centres, k from 0) from each instance's origin,
0.544 um wide. Since 10.8 um is 225 pitches of the pin grid, one parent
strap pattern can serve all three instances when their origins lie a whole
number of strap pitches apart in x.

Feeding the straps at their ends alone is not enough. As a hand estimate at
the workload power of run 11 (86.7 mW at 0.70 V), the block draws 124 mA on
each rail, or 5.2 mA on each of the 24 VDD straps. The kit's layer RC
settings give M7 12.5 ohm/um at its 0.032 um minimum width, or 0.40 ohm a
square, so a strap is 0.74 ohm/um and 197 ohm over its 267.84 um. With
its current spread evenly and fed at both ends, a strap drops I R / 8,
about 127 mV or 18% of the supply, at its middle. That is six times the
whole budget of section 2.4. The estimate counts M7 alone.

The chip must therefore land its supply on the straps along their length,
from the pad level down through V9 to M7, for example with a bump array or
a redistribution grid on Pad over the block, joined to each strap of its
net where it crosses it. The abstract holds no obstruction above M7. With
landings at a pitch p along a strap, the strap drops i r p\ :sup:`2` / 8
midway between two of them, where i is its current and r its resistance
per um. This holds with the ends fed by abutment, or without it when the
outermost landings lie within half a pitch of the north and south edges.
The table gives the drop on VDD for landings evenly spaced between the two
fed ends, by the same hand estimate. VSS, with 25 straps, drops 4% less.

======================== =========== ==================
Landings between ends    Pitch       Strap drop, VDD
======================== =========== ==================
none                     267.8 um    127 mV, 18.2%
1                        133.9 um    31.8 mV, 4.55%
2                        89.3 um     14.2 mV, 2.02%
3                        67.0 um     8.0 mV, 1.14%
4                        53.6 um     5.1 mV, 0.73%
5                        44.6 um     3.5 mV, 0.51%
6                        38.3 um     2.6 mV, 0.37%
======================== =========== ==================

The estimate leaves out the cells' own drop below the straps and assumes an
even current along each strap. Section 2.4 gives the signed-off figures,
which hold both.

2.4 Static IR drop
------------------

The specification allows 3% static drop on each rail, and the drops of the
block and of the chip add. The block's share is its signed-off drop at TT on
the sustained workload, with 4 mW for each grid SRAM and 1.5 mW for each
descriptor SRAM. From release 1.1 the sign-off configuration feeds each rail
at the chip's landings alone: every M7 strap at both die edges and at six
points evenly spaced between them, 38.3 um apart. The block's figure thus
holds the drop along the straps between landings as well as the drop from
the straps down to the cells. The chip's share is what remains, and it must
hold the chip's own drop from its supply to the landing points, on VDD and
on VSS. Both are estimates, because the SRAM views are typical only.

The table gives the signed-off drop at each landing pitch beside the hand
estimate of section 2.3, from runs 21 to 23 on the routed layout of release
1.0, whose grid the ECO of release 1.1 leaves unchanged. The first row is
the sign-off of release 1.0 (run 19), which held every strap at the supply
along its whole length. The chip's share is 3% less the VSS figure, the
larger of the two.

===================== ========= ============ ================ ================ ============
Feed                  Pitch     Hand         Block, VDD       Block, VSS       Chip's share
                                estimate
===================== ========= ============ ================ ================ ============
every strap (run 19)  --        --           0.74%, 5.2 mV    0.88%, 6.1 mV    2.12%
4 landings (run 21)   53.6 um   0.73%        1.60%, 11.2 mV   2.12%, 14.8 mV   0.88%
5 landings (run 22)   44.6 um   0.51%        1.51%, 10.6 mV   1.99%, 13.9 mV   1.01%
6 landings (run 23)   38.3 um   0.37%        1.43%, 10.0 mV   1.88%, 13.2 mV   1.12%
===================== ========= ============ ================ ================ ============

The chip must be left at least 1% on each rail. Four landings between the
ends leave it 0.88%, and five leave 1.01%, which the few cells of the ECO
could take away. The landings must therefore lie at most 38.3 um apart
along every strap, counted from the north and south edges.

The signed-off drop is larger than the release 1.0 figure and the hand
estimate together, and falls more slowly with the pitch, because the worst
cells lie at the north edge rather than midway between landings. The
descriptor SRAMs and the descriptor port logic there are fed from the edge
landing through the top of each strap, above its last via to M6 at
y = 261.872 um on VSS and y = 265.112 um on VDD. On the layout of commit
``8e930b4`` (run 29), which has the grid of release 1.0, the
VSS strap at x = 133.056 um carried 1.95 mA from the north landing (centre
at y = 267.568 um) down the 5.70 um to that via, a drop of 8.2 mV of the
13.2 mV at the worst cell. The five straps of each net over the descriptor
SRAMs took 7.6 mA on VSS and 8.3 mA on VDD from their north landings, about
half of what the whole north edge supplied (14.1 mA and 15.1 mA).

The grid therefore has a second set of M6 straps over the north band
(Yarra-TXFA specification, section 8). Its top VSS strap at y = 264.4 um
takes the last VSS via 2.53 um closer to the landing, and the band doubles
the M6 straps over the descriptor SRAMs, which spreads the SRAMs' current
over more vias and shortens its path along their M5 straps. The table
compares the two grids at six landings. The top segment is that of the VSS
strap at x = 133.056 um, from its last via to the landing's centre.

============ ============== ========== ========================= ============== ============== ========
Grid         Run            Last VSS   Top segment, VSS          Block, VDD     Block, VSS     Chip's
                            via                                                                share
============ ============== ========== ========================= ============== ============== ========
release 1.0  run 29         261.872 um 5.70 um, 1.95 mA, 8.2 mV  1.43%, 10.0 mV 1.88%, 13.2 mV 1.12%
north band   run 30         264.400 um 3.17 um, 1.92 mA, 4.5 mV  1.25%, 8.7 mV  1.29%, 9.0 mV  1.71%
============ ============== ========== ========================= ============== ============== ========

Run 30 is the layout of run 29 with the north band's grid, on the same
netlist. Both runs gave 85.9 mW on the workload at TT (85.91 mW and
85.99 mW). The worst cell is still the descriptor SRAM
``u_table_0.u_macro`` on both rails, and the worst logic cell drops 8.3 mV on VSS and 8.2 mV on VDD. The north
band leaves the chip 1.71% on VSS (12.0 mV at 0.70 V) and 1.75% on VDD
(12.3 mV).

Release 2.0 (run 44), with the north band and 78.0 mW on the workload,
drops 1.19% (8.3 mV) on VDD and 1.24% (8.7 mV) on VSS at the six landings
of ``signoff/txfa_supply.toml``. Its worst cell on both rails is again the
descriptor SRAM ``u_table_0.u_macro`` at the north edge. The chip keeps
1.76% on VSS (12.3 mV at 0.70 V) and 1.81% on VDD (12.7 mV), above the
1.5% that the chip needs. The earlier candidate of run 39 (76.7 mW)
dropped 1.22% on VDD and 1.31% on VSS, with clock buffers as its worst
cells.

3 Instances on the chip
=======================

The three instances are the same block, with the same views and the same
connections. The table gives what each instance needs at its clock, reset
and test pins.

================= ===========================================================
Pins              Connection for each instance
================= ===========================================================
``clk``           the segment's core clock, 962 ps (1.04 GHz, 6.5 times the
                  160 MHz sample rate) or, in the faster grade, 893 ps
                  (1.12 GHz, seven times); the two 6 GHz instances may share
                  a source, and no phase relation is needed between instances
``rst_n``         active low, asynchronous, at least three ``clk`` cycles;
                  one instance can be reset alone
``ring_clk``      10 ns, asynchronous to every ``clk``; common to the
                  instances that one register ring links
``ring_rst_n``    active low, asynchronous, at least three ``ring_clk`` cycles
``ring_in_*``,    the instance's place on the register ring; ``ring_out`` of
``ring_out_*``    one node may drive ``ring_in`` of the next directly
``scan_en``,      may be shared by all three instances; both low in function
``test_mode``
``scan_in``,      28 chains an instance, each with its own ports
``scan_out``
================= ===========================================================

Every instance is placed at R0 (section 2.1). The parent of each instance
times the checks below at the ports, with one corner's model a session:
setup at SS and hold at FF, as the block was closed.

======================== ======================================================
Ports                    Parent's check
======================== ======================================================
``clk``, ``ring_clk``    propagated clock to the pin, balanced for the block's
                         clock tree paths (section 1.2)
``enc_*``, ``desc_*``,   setup and hold against the model's arcs; the parent's
``map_*``, ``ring_*``    own part of each path must fit the external budget of
                         section 4
``rst_n``,               asynchronous: no hold check and no relation to the
``ring_rst_n``           clock, low at the pin for at least three cycles
``scan_in``,             in scan shift, against half the 10 ns period, on the
``scan_out``             chain's clock (section 5)
``scan_en``,             not timed by the block; switched while the clocks are
``test_mode``            stopped, or timed by the parent on the flat netlist
======================== ======================================================

4 Clocks, resets and port budgets
=================================

The block has two clock domains and one reset for each. The table gives
their requirements.

============== ==========================================================
Port           Requirement
============== ==========================================================
``clk``        962 ps (1.04 GHz grade) or 893 ps (1.12 GHz grade) in
               function, 10 ns in scan shift
``ring_clk``   10 ns, asynchronous to ``clk``, no phase relation needed
``rst_n``      active low, asynchronous to ``clk``, low for at least
               three ``clk`` cycles
``ring_rst_n`` active low, asynchronous to ``ring_clk``, low for at
               least three ``ring_clk`` cycles
============== ==========================================================

Each reset passes a two-flop synchronizer of its own clock inside the block,
so it may assert and release at any time, and ``ring_rst_n`` also passes one
of ``clk``. The two resets need no order of release, and ``ring_clk`` may
start before or after ``rst_n`` rises. Inside the block an assertion
reaches its synchronizer within one core period of the grade (962 ps or
893 ps), and every crossing is bounded by the same period in every mode. The constraints
take 29 ps of setup and 8 ps of hold uncertainty on both clocks, 5% on-chip
variation on cells and nets, and 10% on the SRAMs. Every crossing between the
two domains is synchronized or held stable inside the block, so the parent
needs no relation between the clocks.

The port delays below are the external share of each path, counted from the
mean clock arrival at the block's registers. In the delivered SDC files each
delay refers to the register clock pin nearest that mean
(``-reference_pin``). Every input is driven by ``BUFx2_ASAP7_75t_R`` and
every output is loaded with 5 fF. The division of each period is derived in
the Yarra-TXFA specification, section 5. At 1.12 GHz each chip-side delay
is the 1.04 GHz one scaled by 893/962, so each interface keeps its share of
the period.

================= ======= ========== ================= ================= =========
Interface         Edge    Clock      In and out, 962   In and out, 893   Minimum
================= ======= ========== ================= ================= =========
``enc_*``         west    clk        433 ps            402 ps            0
``desc_*``        north   clk        385 ps            357 ps            0
``map_*``         east    clk        625 ps            580 ps            0
``ring_in_*``,    north   ring_clk   5 ns              5 ns              0
``ring_out_*``
================= ======= ========== ================= ================= =========

5 Test
======

Every register of the block is a scan flop (``SDFHx1`` to ``SDFHx4`` of
the kit), the reset synchronizers included. The chains are stitched by
location after global placement and again in clock tree order once the tree
stands, before hold repair. They hold one clock domain each, keep the two
stages of every synchronizer consecutive and never end on a synchronizer's
first stage. The table gives the figures that hold for every layout.

===================== ===================================================
Item                  Value
===================== ===================================================
Chains                28 (``scan_in[27:0]``, ``scan_out[27:0]``)
Chains 0 to 26        ``clk`` domain
Chain 27              ``ring_clk`` domain (the ring node)
Limit                 400 flops a chain
===================== ===================================================

The length and the first and last flop of each chain are listed in the stitch
report ``build/pnr/reports/scan_chains.txt`` of the layout that the views
were written from. In the layout of run 18 chains 0 to 26 held 332 to 387
flops and chain 27 held 136, 9,850 flops in all. The kit's ``SDFH`` flops
have only an inverted output, so each chain inverts once for each flop and
once for each inverter on its path.

Scan shift needs ``scan_en`` and ``test_mode`` high and both clocks at
10 ns. ``scan_en`` selects the scan input of every flop and opens every clock
gate through its test enable. ``test_mode`` has one function: each SRAM
wrapper drives the macro's chip enable with its own enable ANDed with
``test_mode`` inverted, so every SRAM stays disabled and shifting reads and
writes no memory. ``test_mode`` is kept high for the whole scan test. Both
ports are held low in function.

In scan shift the scan ports take half the period as external delay, 5 ns in
and 5 ns out, against the mean clock arrival of the chain's clock, with a
minimum of 0. The functional constraints give them half the grade's core
period (481 ps at 962 ps, 446.5 ps at 893 ps). The SRAMs are not scanned and have no built-in self-test.

6 Sign-off scope
================

Sign-off of the delivered layout is recorded in the project README. The
following are not judged by sign-off.

* The timing models against the layout, which the project's timing model
  check compares with flat timing instead (section 1.2).
* Timing that involves an SRAM, which rests on typical-only views and is an
  estimate at every corner.
* The SRAM layouts, which the GDS lacks.
* The chip's drop from its supply to the strap landings (section 2.4).
  Neither the strap join nor the landings have been checked in a parent
  layout.

7 Release 3.0 for the chip
==========================

Release 3.0 replaces release 2.1 in the chip. The table gives what changes
and what does not.

======================== ======================================================
Item                     Release 3.0 against release 2.1
======================== ======================================================
Function                 the same: release 2.1's bench and model, with
                         ``STATUS.fill_late`` and ``CONTROL.late_stop``
Read latency             the same: exactly four cycles on the bench, at most
                         five by the datasheet
Ports, pin places, pin   the same; the abstract ``views/txfa.lef`` is
order, outline,          byte-identical to release 2.0's
obstructions, supply
straps and landings
Scan                     the same 28 chains and ports; chain lengths follow
                         the new layout (at most 400 flops)
Constraints              new: one pair of mode files for each grade
                         (``txfa_func.sdc`` and ``txfa_shift.sdc`` at 962 ps,
                         ``txfa_fast_func.sdc`` and ``txfa_fast_shift.sdc``
                         at 893 ps); the chip reads the pair of its grade
Timing models            new, written from the 3.0 layout at SS, TT and FF;
                         the same models serve both grades, since an arc does
                         not depend on the period or the port budgets, and the
                         model check times them under both grades'
                         constraints
Clock arrivals           new (section 1.2); a parent balances its tree again
GDS, netlist, SPEF       new, from the 3.0 layout
======================== ======================================================

