.. ===========================================================================
.. route_v6_spacing.rst : V6 cut spacing of the power grid over the SRAMs
.. ===========================================================================

====================================
V6 cut spacing of the power grid
====================================

1 Symptom
=========

In run 4 the detailed router closed the signal nets in six rounds (4,901,
1,243, 523, 41, 19 and 0 violations), and its final check, which includes
the fixed supply wiring, then found 11,578 markers, all on V6 between
cuts of VSS and VDD.

The first entries of the router's report (``5_route_drc.rpt``) read:

::

    violation type: Cut Spacing
        srcs: net:VSS
        bbox = (3.2000, 2.5680) - (3.2320, 2.5760) on Layer V6

The same count came from the router's check on the placed database before
any signal was routed, so the markers belong to the power grid.

2 Cause
=======

Over the SRAMs both grids connected M6 to M7. At the crossing of the M7
strap at x = 3.456 um with the M6 strap at y = 2.672 um, the SRAM grid left
an array of 3 x 7 cuts (``via6_7_544_288_3_7_80_80``, cut rows at 2.592,
2.672 and 2.752 um) and the core grid two arrays of 1 x 7 cuts
(``via6_7_544_48_1_7_80_80`` at 2.552 and 2.792 um). Their cut edges stand
8 nm apart, against the 34 nm of the V6 spacing table.

3 Fix and result
================

The SRAM grid no longer connects M6 to M7, and the core grid's vias serve
the straps over the SRAMs, which ``check_power_grid`` confirms for VDD and
VSS at the floorplan. This is a change to the power grid script, so run 5
starts again from the floorplan. The router's check on the placed database
then found no V6 marker, and the routed design closed clean.

================================== =========== ===========
Figure                             Run 4       Run 5
================================== =========== ===========
V6 cut spacing markers             11,578      0
router violations after routing    11,578      0
setup WNS at SS, extracted (ps)    --          +13.9
hold WNS at FF, extracted (ps)     --          +8.5
================================== =========== ===========

Run 4 also stopped at fill placement, which found no filler for the RVT
rows, since the fill list held only the LVT fillers. It now holds the
FILLER and FILLERxp5 cells of every flavour in use.
