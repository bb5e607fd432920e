.. ===========================================================================
.. release_3_0_2.rst : pilots of the 80 MHz EHT tone plan in txfa 3.0.2
.. ===========================================================================

=======================================
Release 3.0.2
=======================================

Release 3.0.2 takes the pilot positions of the 80 MHz EHT tone plan of IEEE
Std 802.11be-2024, clause 36, where release 3.0.1 (RTL ``1ea79f2``) had
those of the 80 MHz HE tone plan of IEEE Std 802.11ax for 35 of the 68 RUs
of a subblock. It is a new layout from synthesis with release 3.0.1's
outline, pins, pin order, abstract and both grades, whose scan inputs have
their port buffers again. This record gives the
fault, its cause and fix and the test that shows it, the layout and its
figures against release 3.0.1, the sign-off excerpts, and what failed or
went unchecked.

1 Runs
======

=== ========= ============================================================= =============================
Run Commit    What ran                                                      Result
=== ========= ============================================================= =============================
62  3488519   ``make eqcheck-gating``; ``make handoff NUM_CORES=8`` from    gating proof equivalent both
    to        synthesis; ``signoff run -j 5 --only`` the logic, layout and  ways (47 s); DEF MD5
    8dcefcf   timing checks at both grades with release 3.0.1's testbench   ``4da574f7``; slack, lvs,
                                                                            equiv, rtl pass; power and ir
                                                                            fail, since the old
                                                                            testbench's workload fails on
                                                                            the new netlist; stopped
                                                                            before drc
63  3488519   ``signoff run -j 4 --only design,bench`` with the new         design 14 of 14, bench 16 of
    working   testbench and model                                           16; ``modulations`` 2.2 s
    tree
64  80ed92f   the testbench and model of run 63 on release 3.0.1's RTL      bench fails every run;
    copy      (``--only design,bench``)                                     ``modulations`` flags 36 of
                                                                            68 RUs
65  1cbe077   clean clone, empty build folder: ``make handoff               SIGNOFF PASS at both grades
              NUM_CORES=8``, ``signoff run -j 7 --record`` at both grades   (DEF MD5 ``4da574f7``); own
              side by side, ``make own-checks`` on the built layout         checks: timing model fails
                                                                            at every corner
66  c7e8e1d   ``signoff run -j 6 --release`` at both grades                 stopped after run 65's own
                                                                            checks failed
67  working   ``make handoff NUM_CORES=8`` from the clock stage with the    DEF MD5 ``2b66b738``; timing
    tree of   scan inputs' port buffers, ``make check-timing-model``        model check passes (-0.9 to
    e4cf21e                                                                 +0.3 ps)
68  e4cf21e   clean clone, empty build folder: ``make handoff               see section 4
              NUM_CORES=8``, ``signoff run -j 7 --record`` at both grades
              side by side, ``make own-checks`` on the built layout
69  8c37946   ``signoff run -j 6 --release signoff/txfa_fast.toml`` in the  SIGNOFF PASS under the release
              project folder, on run 67's build (run 68's DEF)              bars, 30 passed (lock 2 of 2,
                                                                            record 18 of 18)
70  8c37946   ``signoff run -j 6 --release signoff/txfa.toml``, beside run  SIGNOFF PASS under the release
              69                                                            bars, 30 passed (lock 2 of 2,
                                                                            record 18 of 18)
71  53c3d2a   ``make test-own-checks NUM_CORES=8`` on run 67's build        6 passed, 0 failed
=== ========= ============================================================= =============================

The flow ran on eight threads. It built the same routed database in runs 62
and 65 (DEF MD5 ``4da574f7``) and, with the scan inputs' port buffers, in
runs 67 and 68 (DEF MD5 ``2b66b738b555523155f69a434aef8219``), in 253 s from
synthesis to the hand-off views in run 68.

2 Fault and repair
==================

2.1 Cause
---------

Release 3.0.1 gave each RU a pilot shift from its size and ``index`` and
added it to the positions of the lowest RU of the size. The pattern of the
shift, the 484-tone row and the 996-tone row were those of the 80 MHz HE
tone plan, in which the 26-tone RU 19 lies across the DC nulls and the
242-tone RUs start at -500 and -258. In the EHT plan each 40 MHz half of the
subblock holds the 40 MHz layout shifted by 256 subcarriers, and the 26-tone
RU 19 is not defined. The RTL (``ru_pilot_shift`` in ``rtl/txfa_pkg.sv``,
``pilot_position`` in ``rtl/txfa_lane_pkg.sv``), the reference model, the
testbench's own tone plan and the interface datasheet all held the HE plan,
so run ``modulations`` agreed with the RTL. Pilots and data of 35 RUs
landed on each other's subcarriers: 26-tone ``index`` 9 to 17 and 19 to 27,
52-tone 4 to 11, 106-tone 2 to 5, 242-tone 1 and 2, both 484-tone RUs and
the 996-tone RU.

2.2 Repair
----------

The pilot shift follows the EHT plan: for 26 tones ``index`` 4, 9 to 12 and
14 to 17 below the centre and the inverse of their mirrors above it, for 52
tones ``index`` bit 2, for 106 tones bit 1 and for 242 tones bit 0. The
484-tone RUs take no shift, and the 484- and 996-tone rows return to
release 3.0's (upper 484 half 249 to 477; 996 positions 280, 348, 414, 482,
513, 581, 647 and 715 in the middle). Entry check 2 drops the 26-tone
``index`` 18, which names no RU of the plan (``ru_index_valid``). The shift
stays two bits wide, so the lane is unchanged. The model, the testbench's
plan, the interface datasheet (sections 3.1, 3.2 and 6.3) and the
specification (section 1.1) take the same plan.

2.3 Test
--------

Run ``modulations`` now starts with one table of 68 single-stream users,
one on every RU of every size at every ``index`` from 0 to the last of its
size, packed on the four streams, BPSK to 4096-QAM, two symbols. Every tone
is compared with the model and its class with the testbench's tone plan,
and wrong tones are counted by RU so that the run names every wrong RU
before the error limit. At time 0 the testbench checks its plan (each RU
holds its pilot count, each pilot subcarrier lies in exactly one RU of each
size but those of 26-tone RUs 5, 14, 24 and 33 for 52 tones), the model's
positions against it, and check 2 for exactly the indices that name no RU.
A wrong model or plan entry planted for the purpose was caught at time 0
each time. On release 3.0.1's RTL (run 64)::

    error: tone plan table: 36 of 68 RUs read back wrong: 26-tone 9-17, 19-27; 26-tone 18 (the model drops it with check 2); 52-tone 4-11; 106-tone 2-5; 242-tone 1-2; 484-tone 0-1; 996-tone 0
    error: STATUS reads 00000000, expected 02 under mask ffffffff
    error: DROP reads 00000000 (entry 0 stream 0 code 0), expected the last drop 00000931 of a stream

The other 11 runs fail there as well, on tone classes against the plan
(for example ``symbol 0 stream 0 tone 302: class 2, the tone plan gives
class 1``). On the repaired RTL every run passes, and ``modulations``
reports ``all 68 RUs read back as the model gives``.

2.4 Gating proof
----------------

``tests/gating/base_repair_3_0_2.patch`` carries the change into the base
of the clock-gating proof, after release 3.0.1's patch, and ``make
eqcheck-gating`` proved the gated RTL equal to the base both ways, register
by register, in 47 s.

3 Layout
========

The layout was built again from synthesis with release 3.0.1's scripts and
settings, since the change moves logic in the dispatcher's decode and in
every lane's skip thresholds. The outline, pins, pin order and abstract
are unchanged (``views/txfa.lef`` is byte-identical).

Run 65's layout signed off at both grades, but the own timing model check
failed at every corner on one port::

    timing_model: FF input min   684 paths, model less flat   -0.3 to   +5.6 ps
    timing_model: scan_in[23] min: model -124.0, flat -129.7 ps
    FAIL  timing_model: txfa_FF.lib at FF under txfa_fast_func.sdc, 1 of 1860 port paths missing or beyond 5 ps above and 20 ps below flat slack

The clock stage takes the chains of global placement apart with the
buffers on them, the scan inputs' port buffers among them, and stitches
them again in tree order, so each scan input drove its wire straight to its
chain's first flop. ``scan_in[23]`` ran 16.4 fF of wire to a delay cell
beside a flop of lane 1's scale stage, and its model's hold arc was 5.2 to
5.7 ps optimistic. ``flow/cts.tcl`` now gives each scan input a port buffer
at its pin after the chains are stitched (28 buffers, ``BUFx4``), and the
layout was built again from the clock stage (runs 67 and 68). The models
then lie within -0.9 to +0.3 ps of flat timing at every corner under both
grades, and route repair ended at +25.2 ps setup at SS (893 ps) and
+10.3 ps hold at FF, against +30.2 and +10.1 ps on run 65's layout.

The table gives run 68 against run 65 and release 3.0.1's run 60.

==================================== ================== ================== ==================
Figure                               3.0.2, run 68      run 65             3.0.1, run 60
==================================== ================== ================== ==================
synthesized cells                    53,976             53,976             54,395
placed cells                         59,517             59,647             --
setup slack at SS, 893 ps, func      +35.0 ps           +39.1 ps           +33.3 ps
setup slack at SS, 962 ps, func      +85.3 ps           +81.2 ps           +63.5 ps
hold slack at FF                     +9.2 ps            +11.3 ps           +10.2 ps
skew at port registers, SS           16.4 ps            17.0 ps            18.9 ps
power on the workload, TT, 893 ps    84.42 mW           84.31 mW           84.50 mW
power on the workload, TT, 962 ps    78.42 mW           78.32 mW           78.50 mW
static IR drop, 893 ps               1.38%              1.34%              1.49%
static IR drop, 962 ps               1.28%              1.25%              1.38%
timing models against flat timing    -0.9 to +0.3 ps    -6.5 to +5.7 ps    within bounds
==================================== ================== ================== ==================

4 Sign-off
==========

Run 68 gave SIGNOFF PASS at both grades, 28 checks passed each, with every
goal met::

    PASS  slack        36 of 36 items passed
    PASS  goals        9 of 9 items passed, 0 s
    figures: ... synth_cells=53976 ... cell_area_um2=8708 ... power_mw=84.423 period_ns=0.893 setup_slack_ns=0.03497 hold_slack_ns=0.009161 ...
    SIGNOFF PASS txfa_fast: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    figures: ... power_mw=78.425 period_ns=0.962 setup_slack_ns=0.085328 hold_slack_ns=0.009161 ...
    SIGNOFF PASS txfa: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The worst setup path at 893 ps runs from lane 6's command register to its
held scale (+35.0 ps), and at 962 ps from ``map_req_tone[0]`` into the read
port (+85.3 ps). Hold at FF is +9.2 ps, from ``enc_data[386]`` into lane 6's
input stage. Coverage is 100% of lines (808 of 808) and 99.4% of branches
(354 of 356). Mutants were caught 29 of 30 and 20 of 20; the survivor is
mutant 20, the bridge's ring release synchronizer reset to 1, as in release
3.0.1 (verification plan, section 4). The lock check was not applicable in
the clone's folder, and ``record`` wrote the figures to
``runs/signoff.csv``, which ``8c37946`` holds.

``make own-checks`` on run 68's layout passed all seven checks (3,147 s
for the whole run 68, 856 s of it in the own checks)::

    PASS  scan_shift: 28 chains of 136 to 400 flops, 9988 flops (100 spares), 14 chains inverting, 123 clock gates, ...
    PASS  slvt_share: 6.2 % of 59517 logic cells are SLVT (LVT 8928, RVT 46924, SLVT 3665), limit 32 %
    PASS  area_bound: 8271.4 um2 (8194.5 after the scan swap, 76.9 in 575 spare cells), bound 8370 um2
    PASS  timing_model: txfa_FF.lib at FF under txfa_func.sdc, 1860 port paths within 5 ps above and 20 ps below flat slack
    PASS  hold_cells: 892 hold buffers and delay cells in 6_final.def (280 named hold*, 879 delay cells; ...), limit 1000
    own-checks: 7 passed, 0 failed

Run 71, ``make test-own-checks NUM_CORES=8`` on run 67's build (run 68's
DEF), gave ``test-own-checks: 6 passed, 0 failed`` (scan shift 4, reset 4,
layout 10, bench figures 12, timing model 2, hold cells 13).

5 What failed or went unchecked
===============================

- Mutant 20 of the full draw survived at both grades (29 of 30, above the
  85% bar). By reasoning on the RTL no port shows it; this was not proved.
- CI on a clean clone of ``8c37946`` failed its equivalence part (3 passed,
  1 failed, 702 s): the fault test swaps the first ``AND2x2`` of the placed
  netlist, which in this netlist (``_056612_``) sits in lane 7's command
  ready logic, and the proof ended with no answer (``INCONCLUSIVE (exit 2):
  no relation between the registers was found``) instead of a difference.
  The fault test now swaps the last ``AND2x2`` as well, which the proof
  catches (``NOT-EQUIVALENT (exit 1)``), and lists the first as a miss. A
  swapped gate that the proof cannot decide is still no pass of the
  faulty netlist, but the proof is not shown to find every such fault.
  CI on a clean clone of ``57365b0`` then gave 4 passed, 0 failed, 901 s.
- Run 62's sign-off was stopped before drc, routing, clocks, sdc,
  constrained and exceptions, which runs 65 and 68 passed. Run 66 was
  stopped since its layout was replaced.
- The pilot values (polarity and ``psi``) were not compared with the
  standard's pilot sequences for EHT RUs.
- The RU locations and pilot subcarriers of the testbench and the model
  are typed from one reading of the standard's lists. Their cross-checks
  catch a typing slip in either, not a shared misreading.
- The SRAM views are typical only, so SRAM paths, power and IR drop are
  estimates.
