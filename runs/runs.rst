.. ===========================================================================
.. runs.rst : layout runs of txfa from the clock tree on
.. ===========================================================================

=======================
Layout runs of txfa
=======================

Each run below starts from the placed database of eight lanes (52,007
synthesized cells, 9,850 flip-flops, 28 scan chains) and goes as far as the
stage named. Setup is read at SS and hold at FF, both with 5% OCV, on
estimated wires up to global routing and on wires extracted with the kit's
rules after detailed routing. Area is the cell, tap and macro area of
``report_design_area`` and utilization is that area over the core of
263.52 um square. Every run is on commit ``aa2dfa3`` with the working tree's
changes of its time, on eight threads (``NUM_CORES=8``).

1 Runs
======

The runs are listed below in order. A record gives the cause and fix of each
run that decided something.

==== ===================== ================ ======== ======== ======== ========== ======== ============== ==========================
Run  Make target           Stage reached    WNS (ps) TNS (ps) Hold     Overflow   Router   Area (um2),    Record
                                                              (ps)                DRC      utilization
==== ===================== ================ ======== ======== ======== ========== ======== ============== ==========================
1    ``cts``               clock tree       +2.8     0        +9.9     --         --       36,915, 53.2%  ``cts_sram_taps.rst``
2    ``cts``               clock tree       +10.7    0        +9.9     --         --       36,751, 52.9%  ``cts_sram_taps.rst``
3    ``global-route``      global route     +25.4    0        +10.1    0          --       --             ``global_route_repair.rst``
4    ``route``             detailed route   --       --       --       0          11,578   --             ``route_v6_spacing.rst``
5    ``route``             detailed route   +13.9    0        +8.5     0          0        36,937, 53.2%  ``route_v6_spacing.rst``
6    ``finish``            GDS              +13.9    0        +8.5     0          0        36,937, 53.2%  ``signoff_first.rst``
7    ``finish``            GDS, sign-off    +20.4    0        +9.5     0          0        36,922, 53.2%  ``signoff_first.rst``
==== ===================== ================ ======== ======== ======== ========== ======== ============== ==========================

Run 4 stopped at fill placement (DPL-0050, no filler for the RVT rows),
after the router's final check. Runs 5 to 7 start again from the floorplan,
because the fix of run 4 lies in the power grid. Run 6 reached the GDS, and
sign-off could not load its DEF.
