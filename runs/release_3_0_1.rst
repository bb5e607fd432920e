.. ===========================================================================
.. release_3_0_1.rst : repair of three RTL faults of txfa 3.0
.. ===========================================================================

=======================================
Release 3.0.1
=======================================

Release 3.0.1 repairs three faults of release 3.0's RTL (``189f10a``) and
is a new layout from synthesis with release 3.0's outline, pins, pin order,
abstract and both grades. The pilots of an RU followed one table for every
RU of a size, a symbol made late by lane work after its last write was not
flagged, and at power-up the core could execute an access that the ring
node raised before its own reset acted. This record gives each fault, its
cause and fix and the test that shows it, the layout and its figures
against release 3.0, the sign-off excerpts, and what failed or went
unchecked.

1 Runs
======

=== ========= ============================================================= =============================
Run Commit    What ran                                                      Result
=== ========= ============================================================= =============================
56  780e0e7   ``make synth``, ``signoff run --only lock,size`` at both      size 2 of 2 at both grades,
              grades with the locked ``cells = 50000``                      53,342 cells of at most 75,000
57  working   ``make handoff NUM_CORES=8`` on the repaired RTL, then        17 passed; ``exceptions``
    tree of   ``signoff run -j 7 signoff/txfa_fast.toml --only`` the logic  failed, since a comment in
    3b40510   and timing checks                                             ``txfa_common.sdc`` changed
                                                                            while it ran
58  working   ``make handoff`` again after that comment, then ``--only     DEF MD5 unchanged; drc, lvs,
    tree      drc,lvs,power,ir,rebuilt`` on ``txfa_fast``                   power, ir, rebuilt pass
59  working   ``signoff run --only design,bench`` on the repaired RTL      first: design fails at 14
    tree      with the new testbench                                        runs (at most 12); then
                                                                            bench 16 of 16
60  90be27a   clean clone, empty build folder: ``make handoff               see section 3
              NUM_CORES=8``, ``signoff run -j 7 --record`` at both grades
              side by side, ``make own-checks`` on the built layout
61  3b40510   the testbench and model of ``90be27a`` on release 3.0's RTL   bench 0 of 12, every run on
    worktree  (``signoff run --only design,bench``)                         pilot positions
=== ========= ============================================================= =============================

The flow ran on eight threads and built the same routed database (DEF MD5
``661f9526``) in runs 57, 58 and 60, in about eight minutes each from
synthesis to the hand-off views.

2 Faults and repairs
====================

2.1 Pilot positions
-------------------

Release 3.0 placed the pilots of every RU of a size at one set of offsets,
those of the lowest RU of its 20 or 40 MHz tone plan, and its 996-tone row
had eight positions off the standard's set by six tones. In the 80 MHz tone
plan that a 160 MHz segment uses in each subblock, an RU above the
subblock's centre has its pilots at the mirror images of those of its
mirror RU below it, and the 26-tone RUs 5, 14, 19, 24 and 33 break the
pattern of their half. A receiver would find data and pilots on each
other's subcarriers.

The entry now carries ``index`` in bits 50:45, the RU's number less one in
the 80 MHz plan, and entry check 2 drops an index above the last RU of its
size. The dispatcher decodes size and index into a two-bit pilot shift,
which moves pilot 0 and the other pilots one tone above the positions of
the lowest RU of the size; the lane's pilot issue and its data skip
thresholds take the shift (``rtl/txfa_pkg.sv``, ``txfa_lane_pkg.sv``,
``txfa_desc_dispatch.sv``, ``txfa_lane_sequencer.sv``). The positions are
in the interface datasheet, section 6.3.

The RU locations and pilot subcarriers typed into the RTL, the model and the
testbench for this repair were those of the 80 MHz HE tone plan of IEEE Std
802.11ax, not the EHT plan, so 35 of the 68 RUs kept wrong pilots; release
3.0.2 corrects them (runs/release_3_0_2.rst).

Run ``modulations`` now ends with an RU of every size on each side of its
subblock's centre and checks the class of every tone against the standard's
subcarrier numbers, which the testbench holds on its own. On release 3.0's
RTL every bench run fails on pilot positions (run 61), for example::

    error: symbol 0 stream 2 tone 35: class 2, the tone plan gives class 1

2.2 Fill time
-------------

``FILL_CYCLES`` and ``STATUS.fill_late`` took the fill time at the last bank
write. Lane work after it, such as discards of dropped entries or chunk
words past ``Ncbps``, delays the fill's end and the next symbol without
being counted. ``txfa_grid_ctrl`` now takes the count at the edge at which
the fill ends, and the register that held the last write's count is gone.
The longest legal fill is 2,564 cycles (run ``ppdu``, whose last RU now
lies inside the grid), two more than release 3.0's figure for the same
table: one for the end of the fill and one for the filler's step over the
RU, which release 3.0's table left out (specification, section 6.2).

Run ``malformed`` now ends with three one-symbol tables, each after a core
reset and with ``late_stop`` set, whose lane works past its last write.
On the repaired RTL they fill in 2,703, 2,909 and 2,933 cycles, set
``fill_late`` and hold the next fill. The same cases run alone on release
3.0's RTL, before they were joined to ``malformed``, gave::

    error: discards after the last write: FILL_CYCLES reads 2067, the fill takes 2703 cycles
    error: register 3 reads 0000000f, expected 0000008f under mask ffffffff
    error: a 2,900-word chunk dropped by check 3: FILL_CYCLES reads 2058, the fill takes 2909 cycles
    error: a 2,900-word chunk of a legal RU: FILL_CYCLES reads 2058, the fill takes 2933 cycles

In run 61 the pilot errors of ``malformed`` reach the testbench's limit of
12 errors before these cases run.

2.3 Power-up access
-------------------

The register bridge left its reset wait once its unreset request
synchronizer showed the request low, and then executed the next request.
Before its synchronized reset acts, the ring node can raise a request from
its power-up state, with request fields that no reset has set, so the core
could write ``CONTROL``, ``STATUS`` or ``SCRATCH`` at power-up. The bridge
now samples ``ring_rst_n`` through a two-flop synchronizer on ``clk``, held
at ring in reset by the core reset, and while it shows the ring in reset the
bridge waits, takes nothing and refuses nothing (``rtl/reg_bridge.sv``).
The crossing list names the new synchronizer under the ring reset's entry.

The four-state reset check (own checks, section 3) now runs five starts
from unknown state and sixteen power-up runs with the ring node's flops
deposited to a pending request. On release 3.0's RTL the eight runs in which
the core leaves reset first fail, for example::

    reset_x: read of register 02 answered with flit 020200000000, expected 020200000001

The four new starts from unknown state pass on release 3.0's RTL too: while
the bridge's request synchronizer is unknown, the simulator takes the
``else`` branch of the bridge's state decode, so the bridge refuses rather
than executes, and no output goes unknown. The power-up runs in which the
ring is released first cannot fail, since the node is cleared before
``ring_rst_n`` rises.

2.4 Gating proof
----------------

The clock-gating proof compares the gated RTL with the ungated base
``fd2ca2e``, the last revision before release 2.0's register group gates,
to which patches carry later function. ``tests/gating/
base_repair_3_0_1.patch`` carries the repair, and ``make eqcheck-gating``
proved the two equal both ways, register by register, behind 107 clock
gates, in 77 s.

3 Sign-off
==========

Run 60 gave SIGNOFF PASS ``txfa_fast`` and SIGNOFF PASS ``txfa``, 28 checks
passed each, every goal met (setup +33.3 and +63.5 ps, hold +10.2 ps,
84.50 and 78.50 mW, IR 1.49% and 1.38%, port skew 18.9 ps, longest legal
fill 2,566 cycles between pulses), and ``make own-checks`` 7 passed (area
bound 8,309.6 um2 of 8,370, 821 hold cells, SLVT 5.0%, straps 12.5% of M6
and 11.6% of M7). The lock check was not applicable in the clone's folder;
run 56 compared the lock (2 of 2).

4 What failed or went unchecked
===============================

- Mutant 20 of the full draw (``u_reg_bridge.u_ring_release_sync`` stuck at
  1 under its reset) survived both grades' mutants check (29 of 30, above
  the 85% bar). By reasoning on the RTL it moves the synchronized release
  only in the two cycles after a core reset, inside the bridge's 32-cycle
  reset guard, so no port shows it; this was not proved. It is a listed
  miss (verification plan, section 4).
- Run 57's ``exceptions`` failed because a comment was added to
  ``constraints/txfa_common.sdc`` while it ran; run 60 passed it.
- The release bars (``--release``) were not applied to 3.0.1.
- Release 3.0 was not rebuilt from its worktree in this release.
- The SRAM views are typical only, so SRAM paths, power and IR drop are
  estimates.
