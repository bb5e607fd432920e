.. ===========================================================================
.. release_notes.rst : releases 3.0.2 to 1.0 of txfa
.. ===========================================================================

===============================
Yarra-TXFA release notes
===============================

1 Release 3.0.2
===============

Release 3.0.2 places the pilots of every RU on the pilot subcarriers of the
80 MHz EHT tone plan of IEEE Std 802.11be-2024, clause 36, and takes release
3.0.1's place in the chip at either grade, with the same ports, pin places,
pin order, outline and abstract (byte-identical to release 2.0's) and a
read latency of exactly four cycles. The RTL is frozen at commit
``3488519``. Run 68, the steps of ``make signoff`` on a clean clone of
``e4cf21e`` with an empty build folder, gave SIGNOFF PASS txfa_fast and
SIGNOFF PASS txfa (28 checks passed each; lock not applicable outside the
project folder) with every goal, and the own checks 7 passed. Runs 69 and 70,
``signoff run --release`` at each grade on ``8c37946``, which holds run
68's record, gave SIGNOFF PASS txfa_fast and SIGNOFF PASS txfa under the release bars
(30 checks passed each, lock and record included) with nothing pending (runs/release_3_0_2.rst).

1.1 Changes
-----------

========================== ====================================================
Change                     What software and the chip see
========================== ====================================================
pilot positions            the pilots of every RU of every size at every
                           ``index`` stand on the subcarriers of the 80 MHz
                           EHT tone plan; release 3.0.1 had those of the HE
                           plan of IEEE Std 802.11ax for 35 of the 68 RUs
                           (26-tone ``index`` 9 to 17 and 19 to 27, 52-tone
                           4 to 11, 106-tone 2 to 5, 242-tone 1 and 2, both
                           484-tone RUs and the 996-tone RU), whose pilots
                           and data lay on each other's subcarriers
                           (interface datasheet, section 6.3)
26-tone ``index`` 18       names no RU of the plan, and entry check 2 drops
                           it (interface datasheet, sections 3.1 and 3.2)
datasheet outcomes         ``DROP`` holds the last drop in time; lane fields
                           of streams outside an entry's mask are ignored;
                           the edge at which each ``STATUS`` bit is set, and
                           a set wins over a clear at one edge for every bit
                           (interface datasheet, sections 3.1, 4, 8.3 and
                           8.4). The design is unchanged in these
scan input port buffers    each ``scan_in`` has a port buffer at its pin
                           again, which the clock stage's chain order had
                           taken away; the timing models lie within -0.9 to
                           +0.3 ps of flat timing (integration notes,
                           section 1.2)
timing models              new, from the 3.0.2 layout, with new clock
                           arrivals; the abstract is unchanged
========================== ====================================================

1.2 Figures
-----------

The table gives release 3.0.2 from run 68 beside release 3.0.1 from run 60.

==================================== ================== ================== ==================
Figure                               3.0.2 at 893 ps    3.0.2 at 962 ps    3.0.1 at 893 ps
==================================== ================== ================== ==================
setup slack at SS, func and shift    +35.0 ps, +647.4   +85.3 ps, +716.4   +33.3 ps, +656.3
hold slack at FF                     +9.2 ps            +9.2 ps            +10.2 ps
skew at port registers               16.4 ps            16.4 ps            18.9 ps
static IR drop at the landings       1.38%              1.28%              1.49%
power on the workload, TT            84.42 mW           78.42 mW           84.50 mW
synthesized cells                    53,976             53,976             54,395
area after scan swap and spares      8,271.4 um2        8,271.4 um2        8,309.6 um2
hold cells                           892                892                821
mutants caught, all and control      29 of 30, 20 of 20 29 of 30, 20 of 20 29 of 30, 20 of 20
longest legal fill (``ppdu``)        2,564 (2,566       2,564 (2,566       2,564 (2,566
                                     between pulses)    between pulses)    between pulses)
==================================== ================== ================== ==================

1.3 Known limitations
---------------------

The limitations of release 3.0.1 (section 2.3) hold, with these changes.

- The pilot values (the polarity sequence and ``psi`` of the interface
  datasheet, section 6.3) were not compared with the standard's pilot
  sequences for EHT RUs.
- The testbench's tone plan and the model's pilot positions are typed from
  one reading of the standard's lists; their cross-checks catch a typing
  slip in either, not a shared misreading.
- Hold at FF is +9.2 ps at both grades against the goal of +5 ps.
- The placed netlist's proof gives no answer when the first ``AND2x2`` of
  this release's netlist is swapped for an ``OR2x2``; its fault test lists
  that swap as a miss and catches a swap of the last ``AND2x2``
  (tools/README.rst, section 4).

1.4 Rebuilding
--------------

From a clean checkout of the head, ``make`` builds release 3.0.2 to the GDS
and the hand-off views (final DEF MD5
``2b66b738b555523155f69a434aef8219``, runs 67 and 68), and ``make signoff``
signs it off at both grades and runs the own checks. Release 3.0.1 rebuilds
as section 2.4 gives.

2 Release 3.0.1
===============

Release 3.0.1 repairs three faults of release 3.0's RTL and takes 3.0's
place in the chip at either grade, with the same ports, pin places, pin
order, outline and abstract (byte-identical to release 2.0's) and a read
latency of exactly four cycles. The RTL is frozen at commit ``1ea79f2``.
Run 60, the steps of ``make signoff`` on a clean clone of ``90be27a`` with
an empty build folder, gave SIGNOFF PASS txfa_fast and SIGNOFF PASS txfa (28 checks passed each; lock not applicable outside the project folder) with every goal, and the own checks 7 passed (runs/release_3_0_1.rst).

2.1 Changes
-----------

========================== ====================================================
Change                     What software and the chip see
========================== ====================================================
pilot positions            the pilots of each RU move with its place in the
                           80 MHz subblock, which the entry's new field
                           ``index`` (bits 50:45) gives; an index above the
                           last RU of the size drops the entry by check 2.
                           The positions follow the 80 MHz HE tone plan of
                           IEEE Std 802.11ax, not the EHT plan of IEEE Std
                           802.11be-2024, clause 36, for 35 of the 68 RUs,
                           which release 3.0.2 corrects (section 1.1).
                           Tables written for release 3.0 read ``index`` 0,
                           the lowest RU of each size
fill time                  ``FILL_CYCLES`` and ``STATUS.fill_late`` count from
                           the edge that starts a fill to the edge that ends
                           it, so lane work after a stream's last write
                           counts; the longest legal fill reads 2,564 cycles
                           (interface datasheet, section 8.3; specification,
                           section 6.2)
power-up access            the core executes no access that the ring node
                           raised before its own reset acted, for either
                           order of release of the resets; ``ring_rst_n``
                           also enters a synchronizer on ``clk``, and the
                           timing models carry its setup arc against ``clk``
                           (interface datasheet, section 8.2; integration
                           notes, section 1.2)
timing models              new, from the 3.0.1 layout; the abstract is
                           unchanged
========================== ====================================================

2.2 Figures
-----------

The table gives release 3.0.1 from run 60 beside release 3.0 from run 53.

==================================== ================== ================== ==================
Figure                               3.0.1 at 893 ps    3.0.1 at 962 ps    3.0 at 893 ps
==================================== ================== ================== ==================
setup slack at SS, func and shift    +33.3 ps, +656.3   +63.5 ps, +725.3   +32.9 ps, +633.6
hold slack at FF                     +10.2 ps           +10.2 ps           +8.0 ps
skew at port registers               18.9 ps            18.9 ps            24.3 ps
static IR drop at the landings       1.49%              1.38%              1.34%
power on the workload, TT            84.50 mW           78.50 mW           84.06 mW
synthesized cells                    54,395             54,395             53,342
area after scan swap and spares      8,309.6 um2        8,309.6 um2        8,209.7 um2
hold cells                           821                821                845
mutants caught, all and control      29 of 30, 20 of 20 29 of 30, 20 of 20 30 of 30, 20 of 20
longest legal fill (``ppdu``)        2,564 (2,566       2,564 (2,566       2,562 (2,565
                                     between pulses)    between pulses)    between pulses)
==================================== ================== ================== ==================

2.3 Known limitations
---------------------

The limitations of release 3.0 (section 3.3) hold, with these changes.

- Hold at FF is +10.2 ps at both grades against the goal of +5 ps.
- The four-state reset check's starts from unknown state do not fail on
  release 3.0's RTL, since the simulator resolves an unknown state decode
  to a refusal; its power-up runs with deposited ring node state are the
  test of the repair (runs/release_3_0_1.rst, section 2.3).
- The findings on the release 3.1 plan (design review, section 6) are not
  taken up in 3.0.1.

2.4 Rebuilding
--------------

Release 3.0.1 rebuilds from a worktree of ``90be27a`` with ``make
NUM_CORES=8`` (final DEF MD5 ``661f952664bd00df7e7fd6d62415f80f``, runs 57,
58 and 60), and ``make signoff`` there signs it off at both grades and runs
the own checks. Release 3.0 rebuilds from a worktree of ``5748765`` with the
same ``make``.

3 Release 3.0
=============

Release 3.0 is release 2.1's function closed at 893 ps, the chip's
1.12 GHz grade, on one layout that is signed off at 1.12 GHz
(``txfa_fast``) and at 1.04 GHz (``txfa``). It takes release 2.1's place
in the chip: the same ports, pin places, pin order, outline and abstract
(byte-identical to release 2.0's), the same read latency of exactly four
cycles, and the same function, ``STATUS.fill_late`` and
``CONTROL.late_stop`` included, now in the RTL. A chip of either grade
reads the constraints of its grade and the same timing models
(Yarra-TXFA integration notes, section 7). Release 3.0 is the design of
commit ``5748765``, with its RTL frozen at ``189f10a``. Run 53, ``make
signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from an empty build folder on
a clean checkout of ``64dd2bb``, whose design files are those of
``5748765`` but for the name of the flow's constraints in ``design.json``,
gave SIGNOFF PASS for ``txfa_fast`` and for ``txfa`` with every goal and
all seven own checks passing, and runs 54 and 55, ``signoff run
signoff/txfa_fast.toml --release`` and ``signoff run signoff/txfa.toml
--release`` on ``5748765``, gave SIGNOFF PASS under the release bars with
nothing pending (runs/release_3_0.rst).

3.1 Contents
------------

========================== ====================================================
Item                       Where
========================== ====================================================
``CONTROL.late_stop`` in   ``rtl/txfa_regs.sv``; bench and model as locked
the RTL                    (release 2.1's)
constraints by grade and   ``constraints/txfa_grade_893.sdc``,
mode                       ``txfa_grade_962.sdc``, ``txfa_common.sdc``,
                           ``txfa_fast_func.sdc``, ``txfa_fast_shift.sdc``,
                           ``txfa_func.sdc``, ``txfa_shift.sdc``;
                           specification sections 1.3 and 5
spare cells by cell        ``flow/spares.tcl``, ``flow/checks.tcl``;
density, spare flops kept  specification section 7.1
area bound                 ``scripts/check_layout.tcl``; specification
                           section 7
sign-off at both grades    ``signoff/txfa_fast.toml``, ``signoff/txfa.toml``,
                           ``signoff/txfa_design.toml``; goals in the
                           specification, section 7.2
abstract, timing models    ``views/``; the abstract equals release 2.0's,
                           the models are new; model check under both
                           grades' constraints
class lists                ``make path-classes`` (scripts/path_classes.tcl)
review                     doc/design_review.rst, section 5
record                     runs/release_3_0.rst
========================== ====================================================

3.2 Figures
-----------

The table gives release 3.0 at both grades, from run 53, beside release
2.1 from run 47. Figures on paths through an SRAM, the SRAM power and the
IR drop rest on the typical-only SRAM views and are estimates.

==================================== ================== ================== ==================
Figure                               3.0 at 893 ps      3.0 at 962 ps      2.1 (962 ps)
==================================== ================== ================== ==================
setup slack at SS, func and shift    +32.9 ps, +633.6   +75.2 ps, +702.6   +38.9 ps, +703 ps
                                     ps                 ps
hold slack at FF, func and shift     +8.0 ps            +8.0 ps            +7.6 ps
skew at port registers               24.3 ps            24.3 ps            23.0 ps
static IR drop, VDD and VSS, at the  1.29%, 1.34%       1.19%, 1.24%       1.19%, 1.24%
landings
power on the workload, TT            84.06 mW           78.05 mW           78.0 mW
synthesized cells                    53,342             53,342             52,622
placed cells                         58,956             58,956             58,560
cells after the scan swap and        8,209.7 um2        8,209.7 um2        --
spares (bound 8,370 um2)
hold cells                           845                845                876
SLVT share                           5.4%               5.4%               4.0%
spare cells free                     575 (100 flops)    575 (100 flops)    589 (103 flops)
chains                               136 to 395 flops   136 to 395 flops   136 to 383 flops
router violations, DRC, LVS          0, 0, 7 of 7       0, 0, 7 of 7       0, 0, 7 of 7
coverage, lines and branches         100%, 99.4%        100%, 99.4%        100%, 99.4%
mutants caught, all and control      30 of 30, 20 of 20 30 of 30, 20 of 20 30 of 30, 20 of 20
fill (``ppdu``), read latency        2,565, 4 cycles    2,565, 4 cycles    2,565, 4 cycles
==================================== ================== ================== ==================

3.3 Known limitations
---------------------

The limitations of release 2.1 (section 4.3) hold, with these changes.

- ``CONTROL.late_stop`` is RTL, so every spare cell is free: 100 spare
  flops and 475 spare gates and ties in 25 clusters (specification,
  section 7.1). The spare flops are kept from repair, and none was
  resized.
- A spare cluster lies within 120.0 um of every point of the cell area,
  against 37.2 um in release 2.0, since clusters now stand only where the
  placed cells are dense; the sparse east of the core is the far side.
- Hold at FF is +8.0 ps at both grades against the goal of +5 ps.
- The clock arrivals of the timing models moved (integration notes,
  section 1.2), so a parent balances its tree again.
- The abstract lists ``VDD`` and ``VSS`` after the signal pins, as
  release 2.0's does; release 2.1's listed them first.

3.4 Rebuilding
--------------

From a clean checkout of the head, ``make`` builds release 3.0 to the GDS
and the hand-off views, ``make signoff`` signs it off at both grades and
runs the own checks once for the one layout, and ``signoff run
signoff/txfa_fast.toml --release`` and ``signoff run signoff/txfa.toml
--release`` apply the release bars. Releases 2.1 and 2.0 are rebuilt as
section 4.4 gives.

4 Release 2.1
=============

Release 2.1 adds ``CONTROL.late_stop`` (bit 1): while it and
``STATUS.fill_late`` are both 1, no new symbol fill starts (interface
datasheet, sections 8.3 and 8.4). It is a metal-only ECO on the routed
database of release 2.0. Nine spare cells that 2.0 placed are wired and
20 nets are routed on M2 to M5, and no cell is added, removed, moved or
resized. The base layers, V5, M6, V6 and M7, the pins and the outline are
those of release 2.0, so the chip keeps 2.0's base masks and upper metal
(runs/release_2_1.rst). Release 2.1 is the design of commit ``7f57b45``.
Run 47, ``make signoff`` on a clean checkout of ``7f57b45``, gave SIGNOFF
PASS for ``txfa`` (release 2.0) and for ``txfa_eco`` (release 2.1) with
every goal and own check of both passing, and run 48, ``signoff run
signoff/txfa_eco.toml --release``, gave SIGNOFF PASS under the release
bars.

4.1 Contents
------------

Release 2.1 keeps every item of release 2.0 and adds the items below.

========================== ====================================================
Item                       Where
========================== ====================================================
``CONTROL.late_stop``      ``eco/late_stop_rtl.patch``, applied to a copy
bench and model            ``eco/late_stop_bench.patch``; verification plan,
                           section 2.2
metal-only stages          ``eco/connect.tcl``, ``eco/route.tcl``,
                           ``eco/splice.py``, ``eco/finish.tcl``,
                           ``eco/eco.mk``
sign-off                   ``signoff/txfa_eco.toml``, with ``[frozen]`` on
                           2.0's final DEF and the goals of the ECO
abstract, timing models    ``views/release_2_1/``; the abstract equals 2.0's
                           but for the order of its pins
review                     doc/design_review.rst, section 4
========================== ====================================================

The base bench also gained a case in run ``stalls`` (encoder words paced
at the tone rate), which catches mutant 99 of the control draw, so release
2.0 was signed off again with it in run 47.

4.2 Figures
-----------

The table gives release 2.1 and release 2.0, both from run 47, with the
figures that differ between the two releases and the main ones that do
not. Figures on paths through an SRAM, the SRAM power
and the IR drop rest on the typical-only SRAM views and are estimates.

==================================== ================== ==================
Figure                               Release 2.1        Release 2.0
==================================== ================== ==================
setup slack at SS, func and shift    +38.9 ps, +703 ps  +38.9 ps, +703 ps
hold slack at FF, func and shift     +7.6 ps            +7.2 ps
slack of the new paths, setup at SS  +270.7 ps, +39.2   --
and hold at FF                       ps
skew at port registers               23.0 ps            23.0 ps
static IR drop, VDD and VSS, at the  1.19%, 1.24%       1.19%, 1.24%
landings
power on the workload, TT            78.0 mW            78.0 mW
cells added, removed, moved, resized 0, 0, 0, 0         --
nets rerouted                        20                 --
spare cells left                     589 (103 flops)    598 (104 flops)
synthesized cells                    52,622 (patched    52,787
                                     RTL)
placed cells                         58,560             58,560
router violations, DRC, LVS          0, 0, 7 of 7       0, 0, 7 of 7
coverage, lines and branches         100%, 99.4%        100%, 99.4%
mutants caught, all and control      30 of 30, 20 of 20 30 of 30, 20 of 20
==================================== ================== ==================

4.3 Known limitations
---------------------

The limitations of release 2.0 (section 5.3) hold, with these changes.

- Mutant 99 of the control draw is caught by run ``stalls``.
- The abstract's pins are written with ``VDD`` and ``VSS`` first, since the
  ECO's database is read from its DEF. Every pin and shape is release
  2.0's.
- Spares left for later ECOs: 103 flops and 486 gates and ties
  (specification, section 7.1).

4.4 Rebuilding
--------------

From a worktree of commit ``2b841a5`` (``git worktree add ../txfa-2.x
2b841a5``), ``make`` builds release 2.0 (its final DEF is run 44's, MD5
``ae0aac9c``) and release 2.1 on it
(``build/eco/results/6_final.def``, MD5 ``91f04e7c``), ``make signoff``
signs off both and runs the own checks of each, and ``signoff run
signoff/txfa_eco.toml --release`` applies the release bars to 2.1.

5 Release 2.0
=============

Release 2.0 is the next base of ``txfa``: release 1.1's function, with
``STATUS.fill_late`` in the RTL, built from its own RTL by the whole flow,
with the outline, pins, pin order and abstract of release 1.1, so that it
takes 1.1's place in the chip. It is the design of commit ``525ff9d``, with
its RTL frozen at ``13336c4``. Run 44, ``make signoff`` on a clean checkout
of that commit, gave SIGNOFF PASS with every goal and every own check
passing, and run 45, ``signoff run signoff/txfa.toml --release``, gave
SIGNOFF PASS under the release bars (runs/release_2_0.rst). An earlier
candidate, the design of ``194ef02`` (runs 39 to 41), signed off too but
failed two own checks; the changes since are in section 5.3.

5.1 Contents
------------

Release 2.0 keeps release 1.1's function and interfaces and changes the
items below.

========================== ====================================================
Item                       Where
========================== ====================================================
``fill_late`` in the RTL   ``rtl/txfa_regs.sv``; bench and model as locked
clock gates on 11 groups   ``rtl/txfa_lane*.sv``, ``rtl/txfa_desc_*.sv``;
                           specification section 4.1; review in
                           doc/design_review.rst, section 3
hold repair at the cause   ``flow/port_delays.tcl``, ``flow/cts.tcl``,
                           ``flow/global_route.tcl``,
                           ``flow/route_repair.tcl``
spare cells                ``flow/spares.tcl``; specification section 7.1
north band of the grid     ``flow/pdn.tcl``; specification section 8;
                           integration notes section 2.4
abstract, timing models    ``views/``; the abstract equals release 1.1's;
                           models with gate inputs timed one by one
                           (integration notes, section 1.2)
enable tree repair         ``flow/timing.tcl``, ``flow/cts.tcl``,
                           ``flow/global_route.tcl``
goals                      ``signoff/txfa.toml``
own checks                 ``make check-hold-cells`` (hold cells)
========================== ====================================================

The fill_late ECO of release 1.1 (its patches, stages, configuration and
views) is not at the head; it stays at commit ``2a59ebf``.

5.2 Figures
-----------

Release 2.0 from run 44 against release 1.1 from run 27. Figures on paths
through an SRAM, the SRAM power and the IR drop rest on the typical-only
SRAM views and are estimates.

==================================== ================== ==================
Figure                               Release 2.0        Release 1.1
==================================== ================== ==================
setup slack at SS, func and shift    +38.9 ps, +703 ps  +38.6 ps, +700 ps
hold slack at FF, func and shift     +7.2 ps            +11.3 ps
skew at port registers               23.0 ps            35.6 ps
static IR drop, VDD and VSS, at the  1.19%, 1.24%       1.43%, 1.88%
landings
power on the workload, TT            78.0 mW            85.9 mW
cell area, spare cells included      8,603.9 um2        8,548.6 um2
hold buffers and delay cells         876                2,014
clock gates                          123                16
spare cells                          598 (80.0 um2)     --
synthesized cells                    52,787             52,236
placed cells                         58,560             57,937
scan                                 28 chains, 136 to  28 chains, 136 to
                                     383 flops          388 flops
router violations, DRC, LVS          0, 0, 7 of 7       0, 0, 7 of 7
coverage, lines and branches         100%, 99.4%        100%, 99.4%
mutants caught, all and control      30 of 30, 19 of 20 30 of 30, 20 of 20
==================================== ================== ==================

5.3 Known limitations
---------------------

The limitations of release 1.1 (section 6.3) hold, with these changes.

- The lane sequencer's active command and its tone counters and bit
  pointers stay on the lane gate with no gate of their own, so that no
  gate sits below another (specification, section 4.1). The design of
  ``194ef02`` had them behind two gates fed from the lane's gated clock,
  which the locked scan shift bench could not tally after reset (123 of
  139 gates); release 2.0 gives up about 1.0 mW of the estimated saving
  for that (78.0 mW against 76.7 mW on the workload).
- The timing models are written with the inputs of a gate that carry one
  signal timed one by one, as sign-off times them. Written with the layout
  tool's default, the SS model of ``194ef02`` was up to 21.2 ps pessimistic
  in hold at five descriptor inputs, beyond the model check's bound
  (integration notes, section 1.2).
- The layout tool reads no slew on nets under case analysis; the flow
  repairs the scan and test enable trees with it lifted, after a layout
  with an INVx1 driving seven INVx4 and an INVx2 in the ``scan_en`` tree failed
  sign-off's slew limit (0.33 ns against 0.32 ns).
- The IR drop at the landings leaves the chip 1.76% (integration notes,
  section 2.4).
- Mutant 99 of the control draw survives the locked bench (verification
  plan, section 4).
- The spare flops may be resized by repair (80.1 um2 of spare cells after
  repair against 80.0 as placed).

5.4 Rebuilding
--------------

From the same worktree of ``2b841a5``, ``make`` builds release 2.0 with
release 2.1 on it (run 51 rebuilt both to their DEFs in 301 s), ``make signoff`` signs off both and runs the own checks
of each, and ``signoff run signoff/txfa.toml --release`` applies the
release bars to 2.0. Releases 1.1 and 1.0 are rebuilt as sections 6.4 and
7.4 give.

6 Release 1.1
=============

Release 1.1 adds ``STATUS.fill_late`` (bit 7), which is set when a fill
ends with a fill time above 2,600 cycles (interface datasheet, section
8.4). It is a functional ECO on the routed database of release 1.0: ten
cells in free sites, no 1.0 cell moved, and the pins, outline and placement
of 1.0 kept (runs/eco_fill_late.rst). Its IR drop is signed off with the
chip's supply landings on the M7 straps (runs/ir_landings.rst). Release 1.1
is the design of commit ``2a59ebf``. Run 27, ``make signoff`` on a clean
checkout of that commit, gave SIGNOFF PASS for ``txfa`` (release 1.0) and
for ``txfa_eco`` (release 1.1) with every own check passing on both
netlists, and run 28, ``signoff run signoff/txfa_eco.toml --release``,
gave SIGNOFF PASS under the release bars (runs/release_1_1.rst).

6.1 Contents
------------

Release 1.1 keeps every item of release 1.0 unchanged and adds the items
below.

========================== ====================================================
Item                       Where
========================== ====================================================
RTL change                 ``eco/fill_late_rtl.patch`` (``txfa_regs``)
testbench and model change ``eco/fill_late_bench.patch``
ECO layout stages          ``eco/cells.tcl`` to ``eco/finish.tcl``,
                           ``eco/eco.mk``
abstract, timing models    ``views/release_1_1/``
sign-off configuration     ``signoff/txfa_eco.toml``, with the same limits and
                           ``signoff/txfa_eco_supply.toml`` (supply landings)
datasheet, specification   interface datasheet section 8.4, specification
                           sections 6.3 and 10.1
========================== ====================================================

``make eco-handoff`` writes the GDS, netlist, SPEF and SDC of release 1.1,
with its abstract and models, into ``build/eco/handoff/``. The abstract is
equal to release 1.0's, since the pins and obstructions did not change.

6.2 Figures
-----------

The main figures of both releases in run 27 are given below. Figures on
paths through an SRAM, the SRAM power and the IR drop rest on the
typical-only SRAM views and are estimates.

==================================== ================== ==================
Figure                               Release 1.1        Release 1.0
==================================== ================== ==================
setup slack at SS, func and shift    +38.6 ps, +700 ps  +38.6 ps, +700 ps
hold slack at FF, func and shift     +11.3 ps           +11.3 ps
skew at port registers               35.6 ps            35.6 ps
static IR drop, VDD and VSS          1.43%, 1.88% at    0.74%, 0.88% fed
                                     the landings       along every strap
power on the workload, TT            85.9 mW            85.9 mW
synthesized cells                    52,236 (patched    51,997
                                     RTL, reference)
placed cells                         57,937             57,927
ECO: cells added, moved, nets        10, 0, 33          --
rerouted
scan                                 28 chains, 136 to  28 chains, 136 to
                                     388 flops          387 flops
router violations, DRC, LVS          0, 0, 7 of 7       0, 0, 7 of 7
coverage, lines and branches         100%, 99.4%        100%, 99.4%
mutants caught, all and control      30 of 30, 20 of 20 30 of 30, 19 of 20
==================================== ================== ==================

6.3 Known limitations
---------------------

The limitations of release 1.0 (section 7.3) hold, with these changes.

- The IR drop of release 1.1 is judged at the chip's landings, at both die
  edges and at most 38.3 um apart along every M7 strap, which leaves the
  chip 1.12% (integration notes, section 2.4). The chip's own drop to the
  landings is not checked.
- A late fill, from dropped entries or a stalled encoder, now shows in
  ``STATUS.fill_late``.
- The ECO's repair stage found nothing to repair, so its path that adds
  delay buffers was not exercised.

6.4 Rebuilding
--------------

In a worktree of commit ``2a59ebf`` (``git worktree add ../txfa-1.1
2a59ebf``), ``make NUM_CORES=8`` builds release 1.0 and then release 1.1
(the ECO's DEF has MD5 ``0f8636b7`` and 1.0's ``6b5ba5f7``, as in run 27;
runs 39 and 44 rebuilt them so), ``make signoff`` signs off both, and ``signoff
run signoff/txfa_eco.toml --release`` applies the release bars to 1.1.
Release 1.1's sign-off configuration, patches and ECO stages are at that
commit and not at the head.

7 Release 1.0
=============

Release 1.0 is the first hand-off of ``txfa`` to chip integration: the
multi-RU OFDMA transmit frame assembler of one 160 MHz segment, hardened
flat on ASAP7 at 962 ps on the seven-layer stack (M1 to M7). Release 1.0
is the design of commit ``bb90b65``. Run 19, ``make signoff`` on a clean
checkout of ``0798368``, gave SIGNOFF PASS with every own check passing
(runs/signoff_closure.rst), and run 20, ``signoff run --release`` on the
same checkout at ``bb90b65``, gave SIGNOFF PASS under the release bars
(runs/release_1_0.rst).

7.1 Contents
------------

The release holds the sources, the flow that rebuilds every view from them,
and the committed views that sign-off proves equal to the build. The table
lists them.

========================== ====================================================
Item                       Where
========================== ====================================================
RTL, one module a file     ``rtl/``, top ``txfa.sv``, ``LANES`` = 8
SRAM simulation models     ``sim/``
reference model, bench     ``model/``, ``tb/``
constraints by mode        ``constraints/`` (``func``, ``shift``)
layout flow                ``flow/``, settings in ``flow/config.tcl``
abstract, timing models    ``views/txfa.lef``, ``views/txfa_{SS,TT,FF}.lib``
sign-off configuration     ``signoff/txfa.toml`` with the locked limits
specification, datasheet   ``doc/spec.rst``, ``doc/interface.rst``
integration notes          ``doc/integration.rst``
run table and records      ``runs/``, ``runs/signoff.csv``
========================== ====================================================

GDS, netlist, SPEF and the SDC of both modes are not kept in the
repository. ``make handoff`` writes them, with the abstract and the models,
into ``build/handoff/``.

7.2 Figures
-----------

The main figures of run 19 are given below. Run 20 gave the same, every
one of its 97 figures equal but the simulation time. Figures on paths through
an SRAM, the SRAM power and the IR drop rest on the typical-only SRAM views
and are estimates.

==================================== ==================================
Figure                               Run 19
==================================== ==================================
period, ``clk``                      962 ps (1.04 GHz)
setup slack at SS, func and shift    +38.6 ps, +700 ps
hold slack at FF, func and shift     +11.3 ps
skew at port registers               35.6 ps, limit 48.1 ps
static IR drop, VDD and VSS          0.74%, 0.88%, limit 3%
power on the workload, TT            85.9 mW
largest legal symbol fill            2,565 cycles, limit 2,600
read latency                         4 cycles, limit 5
synthesized cells                    51,997
placed cells, utilization            57,927, 52.76%
die                                  267.84 um square, 71,738.3 um2
scan                                 28 chains of 136 to 387 flops
router violations, DRC markers, LVS  0, 0, 7 of 7
coverage, lines and branches         100%, 99.4%
mutants caught, all and control      100%, 95%
==================================== ==================================

7.3 Known limitations
---------------------

- The SRAM Liberty is typical only and the kit has no SRAM layout. SRAM
  paths, SRAM power and the IR drop are estimates, and DRC and LVS see the
  SRAMs as abstracts.
- The IR drop is judged with the supply fed along every M7 strap. The chip
  must land its supply on the straps from the pad level over the block
  (integration notes, section 2.3); fed at the strap ends alone the drop
  would be far above the budget.
- The symbol-fill limit holds for legal tables, whose every entry passes
  the dispatcher's checks. A table with dropped entries can take longer
  (2,711 cycles in run ``malformed``, specification section 6.2).
- One mutant survives the bench: ``FILL_CYCLES`` updated one cycle late,
  which no port can tell apart (verification plan, section 4, Limits).
- Port paths keep hold buffers. Against a minimum input delay of 0 at the
  mean clock arrival, the early and late derates on two clock paths leave
  a register on the mean about 19 ps short of hold at FF
  (runs/port_hold.rst).
- The scan shift simulation is two-state and without delays, so shift hold
  rests on sign-off timing.

7.4 Rebuilding
--------------

The project needs the ASAP7 kit and flow under ``$FLOW_HOME``, the tools
listed in tools/README.rst and the machine's sign-off command. Release
1.0's database is rebuilt by ``make NUM_CORES=8`` in a worktree of
release 1.1's commit (section 6.4), whose scripts build it unchanged. At
commit ``bb90b65`` itself, from a clean checkout, with ``build/`` empty or
absent:

- ``make`` builds every stage to the GDS and the hand-off views;
- ``make signoff`` rebuilds and runs the whole sign-off and then the own
  checks;
- ``signoff run signoff/txfa.toml --release`` applies the release bars;
- ``make ci`` runs the tests that CI runs.
