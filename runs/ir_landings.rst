.. ===========================================================================
.. ir_landings.rst : static IR drop fed at the chip's supply landings
.. ===========================================================================

=======================================
IR drop at the supply landings
=======================================

1 Cause
=======

Sign-off of release 1.0 named no supply sources, so each rail was fed over
its block pins, and every M7 strap was held at the supply along its whole
height. Runs 19 and 20 gave 0.74% on VDD and 0.88% on VSS that way. The
chip lands its supply on the straps only at the die edges and at points
along them (Yarra-TXFA integration notes, section 2.3). The drop along a
strap between two landings was therefore left to a hand estimate, which
put it at 0.73% for four landings between the ends (53.6 um apart). The
release 1.1 configuration gives sign-off those landings as its sources.

2 Source model
==============

``power.sources`` takes one list a net of feed points ``["layer", x, y]``
in um, and each point must lie on a wire or pin of the net on that layer.
Sign-off turns the net's block pins into plain wires and feeds the net at
a square of the wire's width around each point (0.544 um on M7), kept
inside the wire. A square that holds no node of the solver is stretched
along its wire to the nearest one, which on M7 is a via to an M6 strap.
There is no form for a line or a whole strap, so the list is written by
``scripts/supply_sources.py``. It reads the M7 stripes of VDD and VSS from
the routed DEF, fails when a strap does not reach both die edges, and
gives each strap a point at y = 0, at y = 267.84 um and at each landing
evenly spaced between them::

    python3 scripts/supply_sources.py build/pnr/results/6_final.def --landings 6 --out FILE

It found 24 VDD and 25 VSS straps at the x positions of section 2.3 of the
integration notes. The placed DEF gives the same list, since the grid is
drawn at the floorplan. With a strap of the final DEF cut short at
y = 260 um it stopped with ``VDD straps at x = 257.256 um do not reach
both die edges``.

3 Runs
======

The ECO of release 1.1 leaves the power grid unchanged, so the landings
were judged on the routed layout of run 19 (DEF MD5 ``6b5ba5f7``). Each
run used a scratch copy of ``signoff/txfa_eco.toml`` with ``design.json``,
the final DEF and GDS of that layout, no synthesized netlist, and the
generated ``[power]`` block, on commit ``44278c1``::

    signoff run -j 4 build/scratch/txfa_eco_ir.toml  --only power,ir --out build/sig_ir
    signoff run -j 2 build/scratch/txfa_eco_ir5.toml --only power,ir --out build/sig_ir_l5
    signoff run -j 2 build/scratch/txfa_eco_ir6.toml --only power,ir --out build/sig_ir_l6

Run 21 has four landings between the ends, run 22 five and run 23 six.
Runs 22 and 23 ran side by side. Each took 20 to 32 minutes, most of it
the workload simulation and the two solves, and each gave 85.889 mW on
the workload at TT, as in run 19. The IR items of ``report.json`` were::

    run 21  drop/VDD  1.602 % (at most 3), 11.2 mV at u_table_0.u_macro (133.736, 254.88)
            drop/VSS  2.1164 % (at most 3), 14.8 mV at u_table_0.u_macro (133.736, 254.496)
    run 22  drop/VDD  1.5126 % (at most 3), 10.6 mV at u_table_0.u_macro (133.736, 254.88)
            drop/VSS  1.99 % (at most 3), 13.9 mV at u_table_0.u_macro (133.736, 254.496)
    run 23  drop/VDD  1.4273 % (at most 3), 9.99 mV at u_table_0.u_macro (133.736, 254.88)
            drop/VSS  1.883 % (at most 3), 13.2 mV at u_table_0.u_macro (133.736, 254.496)
    run 23  note: static, with ideal supplies: VDD at the 192 points of power.sources;
            VSS at the 200 points of power.sources

4 Figures
=========

The table compares the all-strap feed of release 1.0 with the landings.
The hand estimate is the strap drop of section 2.3 of the integration
notes, and the chip's share is 3% less the block's VSS figure.

===================== ========= =========== =========== =========== ============
Feed                  Pitch     Hand        VDD         VSS         Chip's share
                                estimate
===================== ========= =========== =========== =========== ============
every strap (run 19)  --        --          0.74%       0.88%       2.12%
4 landings (run 21)   53.6 um   0.73%       1.60%       2.12%       0.88%
5 landings (run 22)   44.6 um   0.51%       1.51%       1.99%       1.01%
6 landings (run 23)   38.3 um   0.37%       1.43%       1.88%       1.12%
===================== ========= =========== =========== =========== ============

Four landings leave the chip less than 1%, so the integration notes now
place them every 38.3 um (six between the ends). Five leave 1.01%, which
the ECO layout could take away, and were not chosen.

The drop falls more slowly than the square of the pitch, because the
worst cells lie at the north edge and not midway between landings. The
descriptor SRAMs and the descriptor port logic there are fed from the end
landing through the top of each strap, above its last via to M6, which is
at y = 261.872 um on VSS and 265.112 um on VDD. In run 23 the VSS strap at
x = 143.856 um carried 1.42 mA over those last 5.7 um, about 6 mV.

5 Not checked
=============

Runs 21 to 23 read the layout of release 1.0. The whole sign-off of
release 1.1, run 27, gave the same figures on the ECO's layout with six
landings: 1.4273% on VDD and 1.883% on VSS (runs/release_1_1.rst). The chip's drop
from its bumps to the landings, the V9 and pad-level landings themselves
and the strap join at the die edges are not modelled. Landings placed on
the last via rows, in place of the die edges, were not tried. Current
density was not judged, and the SRAM power and timing views are typical
only, so every figure here is an estimate.
