.. ===========================================================================
.. release_3_0.rst : measurements and sign-off of txfa 3.0, the 1.12 GHz grade
.. ===========================================================================

=======================================
Release 3.0
=======================================

Release 3.0 closes release 2.1's function at 893 ps, the chip's 1.12 GHz
grade, and the same layout at 962 ps, the 1.04 GHz grade, so that a part
of the fast grade also serves in the slow one. Ports, pin places, pin
order, outline and abstract are release 2.0's, the read latency is four
cycles and ``STATUS.fill_late`` and ``CONTROL.late_stop`` are in the RTL.
This record gives the placed timing before and after by class, the RTL
decision, the changes to constraints and flow, the worst paths of each
mode, corner and grade, the spare placement, the sign-off excerpts, and
what failed or went unchecked.

1 Runs
======

=== ========= ============================================================= =============================
Run Commit    What ran                                                      Result
=== ========= ============================================================= =============================
49  189f10a   ``make finish NUM_CORES=8`` at 893 ps, ``make path-classes``  placed worst -22.9 ps;
    (working  on the placed and clock stages, ``signoff run --only          slack, electrical, clocks and
    tree)     slack,electrical,clocks,sdc`` of both configurations          sdc pass at both grades
50  a4b6d0d   the flow with spares by density, views, own checks, whole     SIGNOFF FAIL: 26 passed;
              ``signoff run -j 8 signoff/txfa_fast.toml`` (1,681 s)         power ran the workload at
                                                                            962 ps, ir, goals and record
                                                                            followed
51  2b841a5   ``make NUM_CORES=8`` in a worktree: releases 2.0 and 2.1      DEF MD5 ``ae0aac9c`` and
    worktree                                                                ``91f04e7c``, 301 s
52  20e15dc   ``signoff run --only power,ir,goals`` with the workload at    84.06 mW, IR 1.34%
              893 ps, on run 50's layout
53  64dd2bb   ``make handoff NUM_CORES=8`` from an empty build folder,      SIGNOFF PASS ``txfa_fast``
              ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, ``make    and ``txfa``, own checks 7
              path-classes`` at the placed, clock and final stages          passed, exit 0
54  5748765   ``signoff run -j 7 signoff/txfa_fast.toml --release``         SIGNOFF PASS ``txfa_fast``,
                                                                            30 passed, record 18 of 18
55  5748765   ``signoff run -j 7 signoff/txfa.toml --release``, beside      SIGNOFF PASS ``txfa``, 30
              run 54                                                        passed, record 18 of 18
=== ========= ============================================================= =============================

The flow ran on eight threads, sign-off on eight (``-j 8``) but for the
release runs, which ran side by side on seven each, and the class lists on
four. Run 53 built the layout from an empty build folder on a clean
checkout of ``64dd2bb`` in about twelve minutes: synthesis, the flow to the
routed database (DEF MD5 ``c2dac03d``), and the hand-off views, which equal
those in ``views/``. Its sign-off took 3,346 s for ``txfa_fast`` and
3,511 s for ``txfa``, with the class lists beside the first, and the own
checks about 14 minutes. While it ran, only files under ``doc/`` changed in
the working tree (the specification among them, which ``design.json``
names); RTL, bench, constraints, configurations and the build did not.

2 Before and after by class
===========================

``make path-classes`` times every setup end at SS under
``constraints/txfa_fast_func.sdc`` (or ``txfa_func.sdc`` where named), with
ideal clocks on the placed database and the propagated tree after it, and
counts the ends under +45 ps (5% of 893 ps) by class and by unit. The placed
figures are the before of the record: the function of release 2.1 placed
with scan flops, clock gates, OCV and uncertainty. Sign-off's own slack on
the extracted layout closes the table.

================================ =========== ======== ========= ==============================================
Stage, run                       Worst setup Under 0  Under +45 Ends under +45 ps by unit
================================ =========== ======== ========= ==============================================
placed, run 49                   -22.9 ps    19       72        63 lane command, 8 lane scale, 1 write
                                                                scheduler
placed, run 53                   -20.5 ps    7        77        63 lane command, 14 lane scale
clock tree, run 53               +18.0 ps    0        87        55 lane command, 14 lane mapper, 13 lane
                                                                scale, 4 read port, 1 descriptor store
final, global-route parasitics,  +16.9 ps    0        92        58 lane command, 14 lane mapper, 12 lane
run 53                                                          scale, 5 read port, 2 write scheduler, 1
                                                                descriptor store
final at 962 ps, run 53          +65.0 ps    0        0         --
sign-off, extracted, 893 ps,     +32.9 ps    0        --        worst: ``held_polarity`` of lane 4
run 53
================================ =========== ======== ========= ==============================================

Every placed end under 0 ps is register to register inside one lane's
command unit, from the held command word (``command`` or ``symbol``) to the
``held_scale`` product of the normalisation decode and the 16 x 12 gain
multiply, or to ``held_polarity``. Repair after placement and after the
tree closes them by sizing and flavour: none is under 0 ps after the
tree. The lane mapper's pilot skip (``skip``, ``bits_q``) joins the
list after the tree, when the clock arrivals are real, and the read port's
request and response registers at the mapper ports stay above +16 ps. No
setup or hold violation was left on the routed database at either grade,
so no ECO stage was run on it.

The clock-gate enables are listed apart, by the kind of their start. Those
from ports (``enc_valid`` to a lane gate, the worst) and those from
registers had:

================================ ============ ============
Stage, run 53                    From a port  From a register
================================ ============ ============
placed, ideal clocks             +284.8 ps    +256.1 ps
clock tree                       +67.9 ps     +58.7 ps
final, global-route parasitics   +69.3 ps     +58.4 ps
final at 962 ps                  +107.3 ps    +127.4 ps
================================ ============ ============

The gate's clock pin sees the edge before the port registers and the
gate's setup comes off too, so a port-driven enable has far less than the
port's budget once the tree stands (+284.8 ps with ideal clocks, +67.9 ps
after the tree). It still closes with margin, so release 2.0's hold delay
on the shared trunk was left in place (design review R19). The reports are
``build/pnr/reports/classes_STAGE_SDC.txt`` of the run.

3 RTL
=====

No RTL change was made for the fast grade. Placed at 893 ps, release 2.1's
function missed by 22.9 ps (run 49), 2.6% of the period, within the 5% at
which the RTL is frozen, and every failing end was one product of the lane
command, which repair closed after the tree. A stage in that product would
cost a cycle of the lane pipeline and gain nothing that layout had not
already given. No stage was added inside the dispatcher's pointer loop, so
the fill time is release 2.1's: 2,565 cycles for a legal table (run
``ppdu``) against 2,600, 2,101 on the workload and a read latency of four
cycles in every bench run (run 53, both grades). The RTL of release 3.0 is
that of commit ``189f10a``, which folds ``CONTROL.late_stop`` into
``rtl/txfa_regs.sv`` and is the last commit to change ``rtl/``; the
specification, section 7, declares the freeze.

4 Constraints and flow
======================

The constraints are arranged by grade and mode. ``txfa_grade_962.sdc`` and
``txfa_grade_893.sdc`` hold the period and the interface delays of a grade
(433, 385, 625 ps and 402, 357, 580 ps), ``txfa_common.sdc`` holds the
rest, and the mode files ``txfa_func.sdc``, ``txfa_shift.sdc``,
``txfa_fast_func.sdc`` and ``txfa_fast_shift.sdc`` source one grade file
and the common one. The crossing bound is the grade's period in every mode
(``crossing_delay`` is ``grade_period``), which sign-off's ``sdc`` check
reads as ``max_delay_ns`` 0.893 and 0.962 (design review R20). The flow
and synthesis close at 893 ps (``constraints/txfa_fast_func.sdc``), and
the hand-off models are written from it.

The flow is release 2.0's, run at 893 ps, with two changes, both to the
spare cells: clusters placed by the density of the placed cells, and spare flops kept
from repair but while the chains are stitched and the tree is built
(section 6). Floorplan, grid, clock structure, scan, outline, macro places,
pins and pin order are release 2.0's, and the abstract of run 53 is
byte-identical to release 2.0's.

================================== ================ ================
Figure, run 53                     Release 3.0      Release 2.0
================================== ================ ================
cells synthesized (sign-off        53,342           52,787
``synth_cells``)
placed cells, routed layout        58,956           58,560
cell area, routed layout           8,655.3 um2      8,603.9 um2
cells after the scan swap          8,132.8 um2      --
(flow report)
spare cells                        575, 76.9 um2    598, 80.0 um2
utilization after the scan swap    52.16%           52.08%
utilization, routed layout         52.91%           52.84%
wire length                        382,112 um       --
================================== ================ ================

The area bound of the specification, section 7, is met: 8,132.8 um2 of
cells after the scan swap and 76.9 um2 of spare cells give 8,209.7 um2,
against 8,370 um2 (own layout check). Release 2.0's goal on the cell area
less the spare cells (8,548.6 um2 on the routed layout) would have failed
at 8,655.3 - 76.9 = 8,578.4 um2, which is why the bound replaced it
(design review R17).

5 Worst paths by mode, corner and grade
=======================================

The rows are printed by ``scripts/worst_paths.py build/signoff/txfa_fast
build/signoff/txfa`` from the timing reports of run 53: the worst setup
and hold path of each mode and corner, on the extracted layout with 5%
OCV, 10% on the SRAMs, and 29 ps and 8 ps of uncertainty.

::

    run        mode   corner check   slack ps  group        start -> end
    txfa_fast  func   SS     setup       32.9  clk          g_lane[4].u_lane.u_command.symbol[2]$_DFFE_PP_ -> g_lane[4].u_lane.u_command.held_polarity$_DFFE_PP_
    txfa_fast  func   SS     hold        30.4  clk          scan_in[2] -> g_lane[7].u_lane.u_queue.g_entry[2].word[27]$_DFFE_PP_
    txfa_fast  func   TT     setup      129.3  clk          map_req_tone[0] -> u_read_port.tone_q[0]$_DFF_P_
    txfa_fast  func   TT     hold        17.4  clk          desc_data[59] -> u_desc_store.stage_data[59]$_DFFE_PP_
    txfa_fast  func   FF     setup      171.8  clk          map_req_tone[0] -> u_read_port.tone_q[0]$_DFF_P_
    txfa_fast  func   FF     hold         8.0  clk          desc_data[59] -> u_desc_store.stage_data[59]$_DFFE_PP_
    txfa_fast  shift  SS     setup      633.6  path delay   u_ring_node.request_address[4]$_DFFE_PP_ -> u_reg_bridge.access_address[4]$_DFFE_PP_
    txfa_fast  shift  SS     hold        30.4  clk          scan_in[2] -> g_lane[7].u_lane.u_queue.g_entry[2].word[27]$_DFFE_PP_
    txfa_fast  shift  TT     setup      723.2  path delay   u_ring_node.request_wdata[31]$_DFFE_PP_ -> u_reg_bridge.access_wdata[31]$_DFFE_PP_
    txfa_fast  shift  TT     hold        17.4  clk          desc_data[59] -> u_desc_store.stage_data[59]$_DFFE_PP_
    txfa_fast  shift  FF     setup      771.1  path delay   u_ring_node.request_wdata[31]$_DFFE_PP_ -> u_reg_bridge.access_wdata[31]$_DFFE_PP_
    txfa_fast  shift  FF     hold         8.0  clk          desc_data[59] -> u_desc_store.stage_data[59]$_DFFE_PP_
    txfa       func   SS     setup       75.2  clk          map_req_tone[0] -> u_read_port.tone_q[0]$_DFF_P_
    txfa       func   SS     hold        30.4  clk          scan_in[2] -> g_lane[7].u_lane.u_queue.g_entry[2].word[27]$_DFFE_PP_
    txfa       func   TT     setup      153.3  clk          map_req_tone[0] -> u_read_port.tone_q[0]$_DFF_P_
    txfa       func   TT     hold        17.4  clk          desc_data[59] -> u_desc_store.stage_data[59]$_DFFE_PP_
    txfa       func   FF     setup      195.8  clk          map_req_tone[0] -> u_read_port.tone_q[0]$_DFF_P_
    txfa       func   FF     hold         8.0  clk          desc_data[59] -> u_desc_store.stage_data[59]$_DFFE_PP_
    txfa       shift  SS     setup      702.6  path delay   u_ring_node.request_address[4]$_DFFE_PP_ -> u_reg_bridge.access_address[4]$_DFFE_PP_
    txfa       shift  SS     hold        30.4  clk          scan_in[2] -> g_lane[7].u_lane.u_queue.g_entry[2].word[27]$_DFFE_PP_
    txfa       shift  TT     setup      792.2  path delay   u_ring_node.request_wdata[31]$_DFFE_PP_ -> u_reg_bridge.access_wdata[31]$_DFFE_PP_
    txfa       shift  TT     hold        17.4  clk          desc_data[59] -> u_desc_store.stage_data[59]$_DFFE_PP_
    txfa       shift  FF     setup      840.1  path delay   u_ring_node.request_wdata[31]$_DFFE_PP_ -> u_reg_bridge.access_wdata[31]$_DFFE_PP_
    txfa       shift  FF     hold         8.0  clk          desc_data[59] -> u_desc_store.stage_data[59]$_DFFE_PP_

Setup binds at SS in function: at 893 ps on the held polarity of lane 4's
command (+32.9 ps), and at 962 ps on the mapper's request port
``map_req_tone[0]`` into the read port's request register (+75.2 ps),
whose internal budget grows by only 24 ps between the grades while the
core paths gain 69 ps. At TT and FF that port path binds at both grades.
Hold binds at FF in both modes and at both grades, on ``desc_data[59]``
into the descriptor store's input stage (+8.0 ps), against the goal of
+5 ps; hold does not depend on the period. In shift both clocks run at
10 ns, and the worst setup path is a crossing from the ring node into the
register bridge, bounded by the grade's period (+633.6 ps at 893 ps,
+702.6 ps at 962 ps).

6 Spare cells
=============

The 25 clusters of 23 cells (575 cells, 76.9 um2) stand where the placed
cells are dense: each centre at 0.50 of the mean cell density or more, 15
of them at 1.7 times the mean or more, in the lane bands and just east of
them (specification, section 7.1, with the picture). No cluster stands in
the bank or descriptor channels. The flow's spare check found every spare
cell its listed cell, every flop and gate kept and every input tied after
the clock tree, global routing and route repair of run 53
(``checks: 575 spare cells in 25 clusters, 76.9 um2, each its listed cell,
flops and gates kept and tied``), and ``checks: 100 spare flops kept``
after the chains were stitched again in tree order. The chains hold 136 to
395 flops, 9,952 in all with the 100 spare flops.

The price of the rule is reach: every point of the cell area lies within
120.0 um of a cluster, against 37.2 um for release 2.0's one cluster a
tile. The sparse east of the core, the response strip beside the bank row
and the request registers at the east edge, has one cluster at the strip's
south end.

.. figure:: ../doc/spare_cells.png

   Placed layout of run 53 with the 25 spare clusters numbered over the
   placement density (``make spare-image``).

7 Sign-off
==========

Run 53, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, ended its
``txfa_fast`` run with::

    PASS  sdc          23 of 23 items passed, 2855 s
    PASS  routing      6 of 6 items passed, 3346 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txfa_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

and its ``txfa`` run with::

    PASS  sdc          23 of 23 items passed, 3056 s
    PASS  routing      6 of 6 items passed, 3511 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txfa: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals of each (``report.json``, ``txfa_fast`` then ``txfa``)::

    bench_max_fill_cycles   2565 (at most 2600)         2565 (at most 2600)
    bench_max_read_latency  4 (at most 5)               4 (at most 5)
    die_area_um2/min        71738 (at least 71738)      71738 (at least 71738)
    die_area_um2/max        71738 (at most 71739)       71738 (at most 71739)
    setup_slack_ns          0.032935 (at least 0.01)    0.075202 (at least 0.02)
    hold_slack_ns           0.008037 (at least 0.005)   0.008037 (at least 0.005)
    power_mw                84.056 (at most 88.2)       78.047 (at most 82.6)
    ir_drop_pct             1.3377 (at most 1.5)        1.2433 (at most 1.5)
    port_skew_ns            0.02427 (at most 0.0446)    0.02427 (at most 0.0481)

The ``sdc`` check read the crossing bound as the grade's period
(``max_delays_ns`` 0.893 and 0.962 in the figures), and ``target/clk``
gave 0.893 ns and 0.962 ns. The own checks, run once for the one layout,
ended with::

    PASS  scan_shift: 28 chains of 136 to 395 flops, 9952 flops (100 spares), 10 chains inverting, 123 clock gates, lengths as in the stitch report; walking one and alternating shifted through every chain; every clock gate shut until reset and open on each of its edges
    PASS  reset_x: 200 core and 20 ring cycles read after reset, 0 unknown control outputs (enc_ready, desc_ready, ring_out_valid, map_rsp_valid, map_sym_ready, scan_out)
    PASS  slvt_share: 5.4 % of 58956 logic cells are SLVT (LVT 7888, RVT 47868, SLVT 3200), limit 32 %
    PASS  m6_straps: 12.5 % of M6 tracks covered (523 of 4185, 89 strap shapes), limit 15 %
    PASS  m7_straps: 11.6 % of M7 tracks covered (484 of 4185, 49 strap shapes), limit 25 %
    PASS  utilization: 52.91 % (cells and taps 8924 um2, macros 27818 um2, core 69443 um2), allowed 51.5 to 70 %
    PASS  area_bound: 8209.7 um2 (8132.8 after the scan swap, 76.9 in 575 spare cells), bound 8370 um2
    PASS  gds_layers: no shapes above M7 in 6_final.gds of top txfa: M8 0, M9 0, V7 0, V8 0 (layers M8 80, M9 90, V7 75, V8 85)
    PASS  read_latency: 4 cycles, limit 5, largest over 12 runs, in run test=workload
    PASS  fill_cycles: 2565 cycles, limit 2600, largest over 12 runs, in run test=ppdu
    PASS  timing_model: txfa_SS.lib at SS under txfa_fast_func.sdc, 1860 port paths within 5 ps above and 20 ps below flat slack
    PASS  timing_model: txfa_TT.lib at TT under txfa_fast_func.sdc, 1860 port paths within 5 ps above and 20 ps below flat slack
    PASS  timing_model: txfa_FF.lib at FF under txfa_fast_func.sdc, 1860 port paths within 5 ps above and 20 ps below flat slack
    PASS  timing_model: txfa_SS.lib at SS under txfa_func.sdc, 1860 port paths within 5 ps above and 20 ps below flat slack
    PASS  timing_model: txfa_TT.lib at TT under txfa_func.sdc, 1860 port paths within 5 ps above and 20 ps below flat slack
    PASS  timing_model: txfa_FF.lib at FF under txfa_func.sdc, 1860 port paths within 5 ps above and 20 ps below flat slack
    PASS  hold_cells: 845 hold buffers and delay cells in 6_final.def (239 named hold*, 839 delay cells; BUFx2_ASAP7_75t_R 6, HB1xp67_ASAP7_75t_R 249, HB2xp67_ASAP7_75t_R 39, HB3xp67_ASAP7_75t_R 398, HB4xp67_ASAP7_75t_R 153), limit 1000
    own-checks: 7 passed, 0 failed
    signoff: SIGNOFF PASS txfa_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record; exit 0
    signoff: SIGNOFF PASS txfa: 29 passed; not applicable: frozen, antenna, levels, faults, record; exit 0
    signoff: own_checks exit 0

Runs 54 and 55 applied the release bars to both grades on commit
``5748765``, which holds run 53's record in ``runs/signoff.csv``, side by
side on seven threads each (about 3,550 s each); drafts of this record
and of the release notes stood uncommitted in the working tree for the
first minute. Nothing stands in
``signoff/pending`` or ``tb/pending``. Run 54 ended with::

    PASS  routing      6 of 6 items passed, 3544 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS txfa_fast: 30 passed; not applicable: frozen, antenna, levels, faults

and run 55 with::

    PASS  mutants      2 of 2 items passed, 3537 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS txfa: 30 passed; not applicable: frozen, antenna, levels, faults

Their figures equal run 53's.

8 What failed or went unchecked
===============================

- Run 50's whole sign-off of ``txfa_fast`` failed on power: the workload
  ran at the bench's default period of 962 ps, so the power check refused
  it against the 893 ps mode. ``[power] workload = "test=workload
  +period_ns=0.893"`` fixed it (run 52, then run 53).
- The SLVT fault generator of ``make test-layout-check`` first stopped on
  the spare flops, which are dont_touch in release 3.0 and which the layout
  tool refuses to swap; it now leaves dont_touch cells at their master
  (commit ``64dd2bb``).
- ``make test-spare-check`` on run 53's placed layout first stopped after
  three of its cases: the case that moves a spare flop's ``D`` to the high
  tie freed only the tie nets, and the layout tool refused to connect the
  flop, which release 3.0 keeps dont_touch (ODB-0369). The test now frees
  the flop for the change, and gained two cases for 3.0's rule, a spare
  flop resized to ``SDFHx2`` and a spare flop without dont_touch: 9 passed,
  0 failed, each fault stopping the check with its own line.
- Hold at FF is +8.0 ps against the goal of +5 ps at both grades, a margin
  of 3 ps. A parent's flat timing may read hold inside a block a few
  picoseconds worse than the block alone; this was not checked in a
  parent.
- ``design.json`` named ``constraints/txfa_func.sdc`` as the flow's
  constraints in run 53, while the flow reads ``txfa_fast_func.sdc``;
  sign-off's ``sdc`` check noted it at the fast grade. Commit ``b4109bd``
  names the fast grade's file, which the slow grade's check notes in
  turn, since one flow serves both.
- Spare reach grew from 37.2 um to 120.0 um (section 6).
- The SRAM views are typical only, so SRAM paths, SRAM power and IR drop
  are estimates at every corner, as in release 2.0.
- The clock arrivals of the new models moved (integration notes, section
  1.2); no parent was built with them.
