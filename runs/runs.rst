.. ===========================================================================
.. runs.rst : table of the layout runs of txfa
.. ===========================================================================

=======================
Layout runs of txfa
=======================

Runs P1 and P2 are the placement runs of the trial netlist, at six lanes
(39,677 synthesized cells, 7,798 flip-flops) and at eight (52,007 cells),
each from synthesis through detailed placement with ``make place`` on four
threads. Their slack is read at SS with 5% OCV (10% on the SRAMs), 29 ps
setup uncertainty and estimated wires, before the clock tree, and their
records are runs/floorplan.rst and runs/synthesis.rst.

Each later run starts from the placed database of eight lanes (52,007
synthesized cells, 9,850 flip-flops, 28 scan chains) and goes as far as the
stage named. Setup is read at SS and hold at FF, both with 5% OCV, on
estimated wires up to global routing and on wires extracted with the kit's
rules after detailed routing. Area is the cell, tap and macro area of
``report_design_area`` and utilization is that area over the core of
263.52 um square. Each run is on the commit named, with the working tree's
changes of its time, on eight threads (``NUM_CORES=8``).

1 Runs
======

The runs are listed below in order. A record gives the cause and fix of each
run that decided something.

==== ======= ================ ============== ======== ======== ======== ======== ======== ============== ==========================
Run  Commit  Make target      Stage reached  WNS (ps) TNS (ps) Hold     Overflow Router   Area (um2),    Record
                                                               (ps)              DRC      utilization
==== ======= ================ ============== ======== ======== ======== ======== ======== ============== ==========================
P1   d53a8a3 ``place``        detailed place +50.3    0        --       --       --       --, 52.3%      ``floorplan.rst``
P2   f262436 ``place``        detailed place +33.0    0        --       --       --       36,317, 52.3%  ``synthesis.rst``
1    aa2dfa3 ``cts``          clock tree     +2.8     0        +9.9     --       --       36,915, 53.2%  ``cts_sram_taps.rst``
2    aa2dfa3 ``cts``          clock tree     +10.7    0        +9.9     --       --       36,751, 52.9%  ``cts_sram_taps.rst``
3    aa2dfa3 ``global-route`` global route   +25.4    0        +10.1    0        --       --             ``global_route_repair.rst``
4    aa2dfa3 ``route``        detailed route --       --       --       0        11,578   --             ``route_v6_spacing.rst``
5    aa2dfa3 ``route``        detailed route +13.9    0        +8.5     0        0        36,937, 53.2%  ``route_v6_spacing.rst``
6    aa2dfa3 ``finish``       GDS            +13.9    0        +8.5     0        0        36,937, 53.2%  ``signoff_first.rst``
7    aa2dfa3 ``finish``       GDS, sign-off  +20.4    0        +9.5     0        0        36,922, 53.2%  ``signoff_first.rst``
8    b5d8191 ``finish``       GDS            +36.3    0        +7.2     0        0        36,922, 53.2%  ``signoff_first.rst``
9    b5d8191 ``finish``       GDS, sign-off  +21.8    0        +8.9     0        0        36,929, 53.2%  ``signoff_first.rst``
10   ae53328 ``finish``       GDS            +21.8    0        +8.9     0        0        36,929, 53.2%  ``cts_sram_taps.rst``
11   4292925 ``signoff``      GDS, sign-off  +21.4    0        +8.8     0        0        36,929, 53.2%  ``signoff_pass.rst``
==== ======= ================ ============== ======== ======== ======== ======== ======== ============== ==========================

Run 4 stopped at fill placement, which found no filler for the RVT rows,
after the router's final check. Runs 5 to 7 start again from the floorplan,
because the fix of run 4 lies in the power grid, and run 9 because a new
setting in ``flow/config.tcl`` reaches the floorplan's inputs. Run 6 reached
the GDS, and sign-off could not load its DEF. Run 7 had the full sign-off
and run 9 the layout checks again. Run 11 is ``make signoff`` from a clean
checkout, with every stage rebuilt, and gave SIGNOFF PASS. Run 10 chooses the SRAM clock taps in two
rounds, kept the same nets and wrote the same DEF as run 9.

2 Stage checks on bad input
===========================

The stages stop on the faults below, each seen once on an input made to
fail. The check that ``scan_en`` drives only its buffer tree was not seen
to fail.

=========================== ================================== ==============================================
Check                       Bad input                          Result
=========================== ================================== ==============================================
GDS merge, layers above M7  a DEF with one M8 stripe on VDD    ``merge_gds: 1 shapes on M8 (80/0)``, exit 1
GDS merge, empty cells      the final DEF with the LVT cell    ``merge_gds: cell FILLER_ASAP7_75t_R has no
                            GDS alone                          layout``, and more, exit 1
router violations           a report with two violations,      ``route: 2 router violations in
                            read by the stage's own lines      bad_drc.rpt``
=========================== ================================== ==============================================
