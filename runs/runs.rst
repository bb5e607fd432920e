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
12   4ed72f0 ``route``        detailed route +29.4    0        +10.0    0        0        36,683, 52.8%  ``scan_tree_order.rst``
13   4ed72f0 ``finish``       GDS            +23.1    0        +9.9     0        0        36,686, 52.8%  ``port_hold.rst``
14   4ed72f0 ``finish``       GDS            +16.6    0        +6.9     0        0        --             ``port_hold.rst``
15   f490112 ``finish``       GDS            +27.6    0        +6.6     0        0        36,645, 52.8%  ``port_hold.rst``
15s  f490112 ``--only``       sign-off part  +39.2    0        +10.4    --       --       --             ``port_hold.rst``
16   f490112 ``finish``       GDS            +29.4    0        +10.3    0        0        --             ``floorplan_fences.rst``
17   f490112 ``finish``       GDS            +31.1    0        +11.2    0        0        36,657, 52.8%  ``floorplan_fences.rst``
18   96dc3c8 ``finish``       GDS            +28.6    0        +10.7    0        0        36,635, 52.8%  ``floorplan_fences.rst``
19   0798368 ``signoff``      GDS, sign-off  +38.6    0        +11.3    0        0        36,635, 52.8%  ``signoff_closure.rst``
20   bb90b65 ``--release``    sign-off       +38.6    0        +11.3    --       0        --             ``release_1_0.rst``
21   44278c1 ``--only``       sign-off part  --       --       --       --       --       --             ``ir_landings.rst``
22   44278c1 ``--only``       sign-off part  --       --       --       --       --       --             ``ir_landings.rst``
23   44278c1 ``--only``       sign-off part  --       --       --       --       --       --             ``ir_landings.rst``
24   4f94d26 ``eco-layout``   ECO GDS,       +38.6    0        +11.3    --       0        36,636, 52.8%  ``eco_fill_late.rst``
                              sign-off part
25   4f94d26 ``--only``       sign-off part  --       --       --       --       --       --             ``eco_fill_late.rst``
26   3225c25 ``signoff``      GDS, sign-off  +38.6    0        +11.3    0        0        36,635, 52.8%  ``release_1_1.rst``
27   2a59ebf ``signoff``      GDS, sign-off  +38.6    0        +11.3    0        0        36,636, 52.8%  ``release_1_1.rst``
28   49371e8 ``--release``    sign-off       +38.6    0        +11.3    --       0        --             ``release_1_1.rst``
29   8e930b4 ``--only``       sign-off part  --       --       --       --       --       --             ``release_2_0.rst``
30   8e930b4 ``--only``       sign-off part  --       --       --       --       --       --             ``release_2_0.rst``
31   819e2e5 ``gds``          GDS, sign-off  +55.3    0        +6.4     0        0        36,703, 52.9%  ``release_2_0.rst``
                              part
32   c994a03 ``gds``          GDS, sign-off  +41.6    0        +1.5     0        0        --             ``release_2_0.rst``
                              part
33   c994a03 ``gds``          GDS, sign-off  +41.8    0        +3.1     0        0        36,774, 53.0%  ``release_2_0.rst``
                              part
34   c994a03 ``gds``          GDS            --       --       --       0        0        36,774, 53.0%  ``release_2_0.rst``
35   c994a03 ``gds``          GDS, sign-off  +33.0    0        +7.2     0        0        36,728, 52.9%  ``release_2_0.rst``
                              part
36   c994a03 ``gds``          GDS            --       --       --       0        0        36,763, 52.9%  ``release_2_0.rst``
37   c994a03 ``gds``          GDS            --       --       --       0        0        36,774, 53.0%  ``release_2_0.rst``
38   624ced3 ``all``          views, sign-   +35.9    0        +8.5     0        0        36,663, 52.8%  ``release_2_0.rst``
                              off part
39   194ef02 ``signoff``      GDS, sign-off  +35.9    0        +8.5     0        0        36,663, 52.8%  ``release_2_0.rst``
40   3d341d7 ``--release``    sign-off       +35.9    0        +8.5     --       0        --             ``release_2_0.rst``
41   6164ff4 ``--release``    sign-off       +35.9    0        +8.5     --       0        --             ``release_2_0.rst``
42   9ed58c1 ``all``          GDS, sign-off  +39.2    0        +5.2     0        0        --             ``release_2_0.rst``
                              part
43   0171e3c ``all``          views, sign-   +38.9    0        +7.2     0        0        36,691, 52.8%  ``release_2_0.rst``
                              off part
44   525ff9d ``signoff``      GDS, sign-off  +38.9    0        +7.2     0        0        36,691, 52.8%  ``release_2_0.rst``
45   d0eb733 ``--release``    sign-off       +38.9    0        +7.2     --       0        --             ``release_2_0.rst``
46   def84b4 ECO stages,      sign-off of    +38.9    0        +7.6     --       0        36,691, 52.8%  ``release_2_1.rst``
             ``txfa_eco``     2.1
47   7f57b45 ``signoff``      GDS, sign-off  +38.9    0        +7.6     0        0        36,691, 52.8%  ``release_2_1.rst``
                              of 2.0, 2.1
48   25fcb0b ``--release``    sign-off       +38.9    0        +7.6     --       0        --             ``release_2_1.rst``
49   189f10a ``finish``       GDS, sign-off  +25.8    0        +10.2    0        0        --             ``release_3_0.rst``
                              part
50   a4b6d0d ``all``          views, sign-   +32.9    0        +8.0     0        0        36,742, 52.9%  ``release_3_0.rst``
                              off of 3.0
51   2b841a5 ``all``          2.0 and 2.1    --       --       --       --       --       --             ``release_3_0.rst``
                              rebuilt
52   20e15dc ``--only``       sign-off part  --       --       --       --       --       --             ``release_3_0.rst``
53   64dd2bb ``signoff``      GDS, sign-off  +32.9    0        +8.0     0        0        36,742, 52.9%  ``release_3_0.rst``
                              at both grades
54   5748765 ``--release``    sign-off,      +32.9    0        +8.0     --       0        --             ``release_3_0.rst``
                              1.12 GHz
55   5748765 ``--release``    sign-off,      +75.2    0        +8.0     --       0        --             ``release_3_0.rst``
                              1.04 GHz
56   780e0e7 ``synth``        synthesis,     --       --       --       --       --       --             ``release_3_0_1.rst``
                              size check
57   3b40510 ``handoff``      GDS, sign-off  --       --       --       0        0        --             ``release_3_0_1.rst``
                              part
58   3b40510 ``handoff``      GDS, sign-off  --       --       --       0        0        --             ``release_3_0_1.rst``
                              part
59   3b40510 ``--only``       bench          --       --       --       --       --       --             ``release_3_0_1.rst``
60   90be27a ``signoff``      GDS, sign-off  +33.3    0        +10.2    0        0        --             ``release_3_0_1.rst``
                              at both grades
61   3b40510 ``--only``       bench on 3.0   --       --       --       --       --       --             ``release_3_0_1.rst``
62   8dcefcf ``handoff``      GDS, sign-off  --       --       --       0        0        --             ``release_3_0_2.rst``
                              part
63   3488519 ``--only``       bench          --       --       --       --       --       --             ``release_3_0_2.rst``
64   80ed92f ``--only``       bench on 3.0.1 --       --       --       --       --       --             ``release_3_0_2.rst``
65   1cbe077 ``signoff``      GDS, sign-off  +39.1    0        +11.3    0        0        8,701, 53.0%   ``release_3_0_2.rst``
                              at both grades
66   c7e8e1d ``--release``    stopped        --       --       --       --       --       --             ``release_3_0_2.rst``
67   e4cf21e ``handoff``      GDS, model     --       --       --       0        0        --             ``release_3_0_2.rst``
                              check
68   e4cf21e ``signoff``      GDS, sign-off  +35.0    0        +9.2     0        0        8,708, 53.0%   ``release_3_0_2.rst``
                              at both grades
69   8c37946 ``--release``    sign-off,      +35.0    0        +9.2     --       0        --             ``release_3_0_2.rst``
                              1.12 GHz
70   8c37946 ``--release``    sign-off,      +85.3    0        +9.2     --       0        --             ``release_3_0_2.rst``
                              1.04 GHz
71   53c3d2a ``test-own-      own checks'    --       --       --       --       --       --             ``release_3_0_2.rst``
             checks``         fault tests
==== ======= ================ ============== ======== ======== ======== ======== ======== ============== ==========================

Run 4 stopped at fill placement, which found no filler for the RVT rows,
after the router's final check. Runs 5 to 7 start again from the floorplan,
because the fix of run 4 lies in the power grid, and run 9 because a new
setting in ``flow/config.tcl`` reaches the floorplan's inputs. Run 6 reached
the GDS, and sign-off could not load its DEF. Run 7 had the full sign-off
and run 9 the layout checks again. Run 11 is ``make signoff`` from a clean
checkout, with every stage rebuilt, and gave SIGNOFF PASS. Run 10 chooses the SRAM clock taps in two
rounds, kept the same nets and wrote the same DEF as run 9.

Runs 12 to 15 start again from the floorplan, because the clock stage's
settings stand in ``flow/config.tcl``. Run 12 stitches the scan chains
again in clock tree order after the tree. Runs 13 and 14 gave the mapper
port registers, and then the descriptor port registers too, clock taps of
their own, and were rejected. Run 15 evens the tree out after the SRAM taps
instead. Run 15s is sign-off's slack, clocks, electrical and sdc checks
alone on the layout of run 15, with their own output folder. Runs 16 to 18
add the placement regions of ``runs/floorplan_fences.rst``: run 16 for the
capture, response and lane groups, run 17 with the M7 straps drawn to the
die edge, and run 18 with the request registers' region as well. Runs 12
and 14 ran on four threads, the others on eight. Run 19 is ``make signoff``
from a clean checkout with the new limits, and run 20 the release bars
(``signoff run --release``) on the same checkout after its figures were
committed to ``runs/signoff.csv``.
Runs 21 to 23 are sign-off's power and ir checks alone on the layout of
run 19, with the supply landings of release 1.1 as sources at three
pitches, each with its own output folder, on four threads. Run 24 is the
first ECO of release 1.1 (``make eco-layout``) on the database of run 19,
judged by sign-off's logic and slack checks alone, and run 25 the frozen
check of that layout with the removed fillers named as exceptions, which
sign-off refuses. Runs 26 and 27 are ``make signoff`` with ``--record`` on clean
checkouts, which rebuild release 1.0 and the ECO and sign off both. Run 26
signed off 1.0 and stopped at the ECO's configuration, whose design file
and synthesized netlist ``make signoff`` had not built. The figures of
runs 26 to 28 are release 1.0's for run 26 and release 1.1's for runs 27
and 28. Run 28 is the release bars on the ECO's configuration.

Runs 29 to 45 are those of release 2.0, whose record gives each run's
change. Runs 29 and 30 are sign-off's power and ir checks alone on one
layout with two grids. Runs 31 to 38 are layouts of the gated RTL judged
by some of sign-off's checks, each in its own output folder; 32 to 37 are
trials on four threads in worktrees of ``c994a03`` with the change that
the record names, and their slack is sign-off's where they had one. Run 39
is ``make signoff`` with ``--record`` on a clean checkout, and runs 40 and
41 the release bars on its build, 41 with the project's pending rows. Runs
42 and 43 are layouts of the RTL whose sequencer registers went back to the
lane gate, in a worktree of the commit named with the changes that the
next commits hold, judged by sign-off's slack, electrical and power checks
(run 42 also ir); run 43 adds the repair of the enable trees and is the
layout whose views are committed. Run 44 is ``make signoff`` with
``--record`` on a clean checkout of ``525ff9d`` and run 45 the release bars
on its build. The area column of runs 31 to 38 and 43 adds the taps
(269.2 um2) and macros (27,818 um2) to the cell area of the record.

Runs 46 to 48 are those of release 2.1, the metal-only ECO on run 44's
database. Run 46 is the sign-off of the ECO layout alone, before the bench
patch. Run 47 is ``make signoff`` with ``--record`` on a clean checkout of
``7f57b45``, which rebuilt release 2.0 to run 44's DEF and release 2.1 on
it and signed off both, and run 48 the release bars of 2.1 on its build.
The figures of runs 46 to 48 are release 2.1's; release 2.0's in run 47
are those of run 44 but for the bench's new case.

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
ECO tap on a held layer     the control register's reset leaf  ``eco: net net1797 has wiring on M6, a held
                            (M6 wiring) forced as the tap      layer``, exit 1 (``make
                                                               test-eco-held-layers``)
ECO splice, held layers     a changed net with an M6 wire      ``changed net _025986_ uses M6, outside M2 to
                                                               M5 and V1 to V4``, exit 1
ECO splice, connectivity    a pin dropped from an unchanged    ``1 nets outside ... differ in
                            net                                connectivity``, exit 1
ECO routing, violations     an M1 short injected into the      ``eco: 1 router violations in
                            scratch session                    2_route_drc.rpt``
=========================== ================================== ==============================================

Release 3.0 runs
================

Runs 49 to 55 are those of release 3.0; their WNS is read at 893 ps but
for run 55, which is the 1.04 GHz grade's sign-off (962 ps) of the same
layout. The record is runs/release_3_0.rst.

- Run 49, working tree of ``189f10a``: ``make finish NUM_CORES=8`` at
  893 ps (whole flow in about two minutes, DEF MD5 ``84a07727``), then
  ``signoff run --only slack,electrical,clocks,sdc`` on ``txfa_fast`` and
  on ``txfa``, all four checks passing at both grades: setup +25.8 ps at
  893 ps (+49.8 ps at 962 ps), hold +10.2 ps. ``make path-classes`` on the
  placed database gave the before of the record: worst -22.9 ps, 19 ends
  under 0 ps, all in the lane command's ``held_scale`` product, 72 under
  +45 ps; at the clock stage the port-driven gate enables had +99.6 ps.
- Run 50, ``a4b6d0d`` (spares by cell density, spare flops kept): the
  same flow in 111 s, hand-off views (abstract byte-identical to 2.0's),
  own checks, and a whole ``signoff run -j 8 signoff/txfa_fast.toml``
  (1,681 s): SIGNOFF FAIL with 26 checks passed; power failed because the
  workload ran at 962 ps, and ir, goals and record followed. Setup
  +32.9 ps, hold +8.0 ps, port skew 24.3 ps.
- Run 51, worktree of ``2b841a5``: ``make NUM_CORES=8`` rebuilt release
  2.0 (DEF MD5 ``ae0aac9c``) and release 2.1 (``91f04e7c``) in 301 s.
- Run 52, ``20e15dc``, with ``[power] workload = "test=workload
  +period_ns=0.893"`` in ``signoff/txfa_fast.toml``: ``signoff run
  --only power,ir,goals`` on run 50's layout: power and ir pass (84.06 mW,
  IR drop 1.34%); goals had only the power figures, as ``--only`` leaves
  the other checks out.
- Run 53, clean checkout of ``64dd2bb`` with an empty build folder: ``make
  handoff NUM_CORES=8`` (DEF MD5 ``c2dac03d``, views equal to those
  committed) and ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``:
  SIGNOFF PASS ``txfa_fast`` (setup +32.9 ps, hold +8.0 ps, 84.06 mW) and
  SIGNOFF PASS ``txfa`` (setup +75.2 ps, hold +8.0 ps, 78.05 mW), own
  checks 7 passed, exit 0. ``make path-classes`` on its placed, clock and
  final databases gave the after of the record.
- Runs 54 and 55, commit ``5748765`` (run 53's record committed):
  ``signoff run -j 7 signoff/txfa_fast.toml --release`` and the same for
  ``signoff/txfa.toml``, side by side: SIGNOFF PASS at both grades, 30
  checks passed each, record 18 of 18, figures equal to run 53's.
- Run 56, ``780e0e7`` with the locked limits at ``cells = 50000``:
  ``make synth NUM_CORES=8`` on an empty build folder (53,352 cells by
  synthesis's count, FLOW-040), then ``signoff run -j 2 --only lock,size``
  on ``signoff/txfa_fast.toml`` and on ``signoff/txfa.toml``: lock 2 of 2
  and size 2 of 2 at both grades; ``synth_cells`` 53,342, of which 53,204
  are counted against the bar of 75,000 (buffers and ties aside).

Release 3.0.1 runs
==================

Runs 57 to 61 are those of release 3.0.1 (runs/release_3_0_1.rst).

- Run 60, clean clone of ``90be27a``, empty build folder: ``make handoff
  NUM_CORES=8`` (DEF MD5 ``661f9526``, views equal to those committed),
  ``signoff run -j 7 --record`` at both grades side by side and ``make
  own-checks``: SIGNOFF PASS ``txfa_fast`` (setup +33.3 ps, hold +10.2 ps,
  84.50 mW, IR 1.49%) and SIGNOFF PASS ``txfa`` (setup +63.5 ps, 78.50 mW,
  IR 1.38%), own checks 7 passed. Mutants 29 of 30: mutant 20 (the bridge's
  ring-release synchronizer stuck at 1 in its reset branch) survived.
- CI on a clean clone of ``90be27a`` with an empty HOME: 4 passed, 0
  failed, 1,356 s.

Release 3.0.2 runs
==================

Runs 62 to 71 are those of release 3.0.2 (runs/release_3_0_2.rst).

- Run 65, clean clone of ``1cbe077``: SIGNOFF PASS at both grades (setup
  +39.1 and +81.2 ps, hold +11.3 ps), but the own timing model check failed
  at every corner: ``scan_in[23]``'s hold arc was 5.2 to 5.7 ps optimistic,
  since the clock stage had taken the scan inputs' port buffers away.
- Run 68, clean clone of ``e4cf21e`` with the port buffers put back, empty
  build folder: ``make handoff NUM_CORES=8`` (DEF MD5 ``2b66b738``, views
  equal to those committed), ``signoff run -j 7 --record`` at both grades
  side by side and ``make own-checks``: SIGNOFF PASS ``txfa_fast`` (setup
  +35.0 ps, hold +9.2 ps, 84.42 mW, IR 1.38%) and SIGNOFF PASS ``txfa``
  (setup +85.3 ps, 78.42 mW, IR 1.28%), own checks 7 passed.
- Runs 69 and 70, ``signoff run --release`` on ``8c37946``, which holds
  run 68's record, in the project folder on run 67's build (the same DEF
  as run 68's): SIGNOFF PASS
  ``txfa_fast`` and ``txfa`` under the release bars, 30 checks passed each
  (lock 2 of 2, record 18 of 18), nothing pending.
- CI on a clean clone of ``8c37946`` with an empty HOME: 3 passed, 1
  failed, 702 s (the equivalence fault test, section 5 of the record).
  CI on a clean clone of ``57365b0``, with the fault test's second swap:
  4 passed, 0 failed, 901 s.

