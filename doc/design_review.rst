.. ===========================================================================
.. design_review.rst : findings of the plan's reviews and their cover
.. ===========================================================================

=====================
Design review results
=====================

The plan was reviewed twice against the statement of work, its clock
gating plan of release 2.0 (Yarra-TXFA specification, section 4.1) once
more before its RTL, the plan of release 2.1's metal-only change once
against the requirements, the 2.0 repository and its routed layout, and the
plan of release 3.0's 1.12 GHz grade once against release 2.1's layout and
constraints, each time by working concrete cases through it. The table lists each finding that held,
with its failing case, severity, the fix now in the specification, and the
bench run or flow step that covers it. Bench runs are named by their
``+test`` argument (doc/verification.rst).

1 First review
==============

==== ============================================= ======== ================================== ========================
ID   Failing case                                  Severity Fix                                Cover
==== ============================================= ======== ================================== ========================
R1   2x996-tone RU, last symbol padded: one        serious  every chunk starts on a new word,  bench ``padding``
     ``enc_last`` for both subblocks lets lane 0            ends with ``enc_last`` and is
     take subblock 1's words, and the fill hangs            padded by itself
R2   a lane holding tones of two streams idles     serious  a lane is bound to one stream a    bench ``workload``
     two banks for 1,000 cycles; fill reaches               PPDU; one pointer a stream         (fill figure)
     2,988 cycles
R3   configuration copies in both domains differ   serious  one copy in the core; the ring     bench ``core_reset``,
     after a reset of one domain                            bridges accesses, errors in reset  ``ring_reset``
R4   clock gates closed during a synchronous       serious  every gate open while its domain's four-state reset run,
     reset leave lanes with random state                    reset is asserted                  scan shift run
R5   asynchronous reset assertion races the        serious  two-flop synchronizers of scan     bench ``core_reset``,
     ports; non-scan synchronizers break full               flops, synchronous reset, readies  scan chain check
     scan                                                   gated by the registered reset
R6   an entry naming a missing lane leaves 242     serious  checks drop the entry, the filler  bench ``malformed``
     tones unwritten, and a write count never               writes its tones, completion is
     completes                                              the filler passing tone 2,047
R7   52% utilization sized before scan places at   serious  52% judged after the scan swap     floorplan check in CI
     52.9%                                                  on the placed database
R8   a fixed chain count overflows 400 flops a     serious  ``SCAN_CHAINS`` derived from       floorplan check in CI
     chain at eight lanes                                   ``LANES`` at 360 flops a chain
R9   SRAM hold at FF needs about 1,700 buffers     minor    budgeted; SRAM clocks may be       sign-off hold at FF
                                                            tapped early
==== ============================================= ======== ================================== ========================

2 Second review
===============

==== ============================================= ======== ================================== ========================
ID   Failing case                                  Severity Fix                                Cover
==== ============================================= ======== ================================== ========================
S1   nothing marks the end of a PPDU, so a table   serious  the header holds the symbol count; bench ``ppdu``
     committed during symbol 3 of ten either                the table retires after exactly
     takes over symbol 4 or an eleventh symbol              that many symbols
     starts
S2   one entry for each RU and stream needs 129    serious  one entry for each user and RU,    bench ``workload``,
     words for 32 four-stream 52-tone RUs                   with a stream mask and a lane for  ``modulations``
                                                            each stream
S3   the mapper cannot tell which symbol a         serious  ``map_sym_ready`` is a one-cycle   bench ``mapper``
     ready level after ``map_req_last`` refers to           pulse; requests outside the window
                                                            return zeros and flag ``early``
S4   a dropped entry leaves its chunk on the       serious  the lane receives a discard        bench ``malformed``
     lane, and every later chunk lands one entry            command and consumes the chunk;
     late                                                   no chunk where the lane is invalid
S5   a register write repeats after a short core   serious  request synchronizer not reset;    bench ``core_reset``
     reset, or executes after a long one                    after reset a high request is
                                                            answered with an error, and a new
                                                            access needs the request seen low
S6   an entry inside an accepted RU passes when    serious  checks against the last accepted   bench ``malformed``
     it follows a dropped one; an RU from tone              entry; the last tone must be at
     2,040 wraps onto tone 0                                most 2,047
==== ============================================= ======== ================================== ========================

3 Review of the clock gating plan
=================================

The review took the statement of work and the specification with the plan
of section 4.1 as committed in ``fd2ca2e``. Its severities are high,
medium and low.

==== ============================================= ======== ================================== ========================
ID   Failing case                                  Severity Fix                                Cover
==== ============================================= ======== ================================== ========================
G1   a discard command consumes a chunk's encoder  high     the counters and pointers change   bench ``malformed``,
     words and issues no tone; were a counter or            only when a command is taken or a  gating proof
     pointer to move on a discard, a gate opened            tone issued, and a discard moves
     by "command taken or tone issued" would miss           neither (section 4.1)
     it and the lane would hang
G2   nothing shows that each gate's enable covers  medium   every gated register keeps its     gating proof and its
     every load of its registers                            load condition; the gated RTL is   fault test
                                                            proved against the base register
                                                            by register, gates as enables
G3   no budget for the enable paths into the new   medium   enables are setup paths to their   sign-off ``slack`` in
     gates, the gated branches' skew at the port            gates; no enable from the grant;   both modes, port skew,
     registers, or one gate driving 296 flops               a tree below each gate             hold at FF
G4   "one for each register group" does not match  low      section 4: one a group, or one an  none needed (text)
     groups of two and four gates                           entry where a group has entries
G5   section 4 says every register resets          low      section 4: only registers with a   four-state reset run;
     synchronously, but the lanes' command,                 reset; the others are qualified by scan shift run
     window and pipeline registers have none;               valid bits; the inferred-gate
     the reason against inferred gates misstates            reason restated
     when their condition is low
G6   "decided by registers of the lane" leaves     low      section 4.1 names ``cmd_valid``,   sign-off ``slack``
     out ``cmd_valid``, ``enc_valid`` and                   ``enc_valid`` and ``desc_valid``;
     ``desc_valid``                                         none depends on the grant
G7   1.17 uW a flop is an average over the run,    low      section 4.1 gives both figures and none needed (text)
     not the figure while the clock toggles; run            that run 27 rebuilt run 19's
     27's report is of release 1.0's layout                 database
G8   the plan does not say that the new RTL needs  low      section 4.1: an RTL freeze of its  floorplan check in CI
     a freeze of its own or what it does to the             own, same outline; utilization
     utilization                                            judged by the floorplan check
==== ============================================= ======== ================================== ========================

The gating proof is the equivalence step of section 5 of tools/README.rst,
which proves the gated RTL against the RTL of ``fd2ca2e`` register by
register, and its fault test takes one term off a gate's enable.

Since commit ``13336c4`` the tone counters and bit pointers of G1 have no
gate of their own and stay on the lane's gate, with the sequencer's active
command (specification, section 4.1), so G1's case no longer bears on a
gate enable. The fix of G1 stands as a property of the RTL, and its cover
(bench ``malformed``, gating proof) still runs.

4 Review of the release 2.1 change
==================================

Release 2.1 adds ``CONTROL.late_stop`` by wiring spare cells of the
routed 2.0 layout (runs/release_2_1.rst). The table lists the findings on
its plan.

==== ============================================= ======== ================================== ========================
ID   Failing case                                  Severity Fix                                Cover
==== ============================================= ======== ================================== ========================
E1   the nets of the change carry wiring on held   serious  taps only on nets routed on M1 to  sign-off ``frozen``
     layers: the core reset leaves its                      M5 alone; the stage stops if a     (``layers``);
     synchronizer on M6 and M7, the reset leaf of           net whose pins change has a shape  ``make
     ``u_regs`` and the QN net of a spare flop of           on V5, M6, V6 or M7 in the start   test-eco-held-layers``
     cluster 23 have M6 wiring, so tapping one              DEF                                forces the leaf of
     reroutes it and fails ``[frozen] layers``                                                 ``u_regs`` and sees the
                                                                                               stage stop
E2   rerouting in the database moves other wires:  serious  the change is routed in a scratch  sign-off goal
     the router moves neighbours and clock                  session from the DEF with every    ``nets_rerouted`` equal
     trunks, and FIXED wires and dont_touch do              unchanged net special, on M2 to    to the stage's list
     not stop it, so held layers change                     M5, and spliced into a copy of the (20 nets)
                                                            start DEF
E3   the points of the change have no names: the   medium   each point is traced in the 2.0    sign-off ``equiv`` and
     start enable, read data bit 1 and the                  database from named register pins  ``rtl`` on the ECO
     ``CONTROL`` decode are numbered gate nets              (``control_fill_enable``,          netlist against the
     that a resynthesis numbers afresh                      ``status[7]``, the bridge's read   resynthesized patched
                                                            data register, the reset           RTL
                                                            synchronizer)
==== ============================================= ======== ================================== ========================

5 Review of the release 3.0 plan
================================

Release 3.0 closes the same function at 893 ps as well as at 962 ps, on one
layout (runs/release_3_0.rst). The table lists the findings on its plan.

==== ============================================= ======== ================================== ========================
ID   Failing case                                  Severity Fix                                Cover
==== ============================================= ======== ================================== ========================
R17  2.0's goal on the cell area less spares       serious  one area bound in both grades:     own check
     (``cell_area_um2 - 80.0`` at most 8,548.6              standard cells after the scan      ``area_bound`` of
     um2) fails a layout that lies within the               swap, spares included, at most     scripts/check_layout.tcl
     plan's 52.5% utilization, since repair at              8,370 um2 (specification, section  in ``make signoff``, one
     893 ps adds area after the scan swap that              7), which replaces 2.0's goal;     run for the one layout
     the goal also counts                                   the spare area is 3.0's own        of both grades; ``make
                                                            spare list                         test-layout-check``
                                                                                               sees it fail on two
                                                                                               bad inputs
R18  a second register stage inside the            medium   no stage is added inside the loop; sign-off goal
     dispatcher's pointer loop, as a way to                 the RTL of 3.0 is 2.1's, since the ``bench_max_fill_cycles``
     close 893 ps, costs 126 cycles of a fill               placed before missed by less than  at most 2,600 in
     and takes the longest fill to about 2,690,             5% and only in the lane command's  ``txfa`` and
     over the 2,600 of the target                           ``held_scale`` product             ``txfa_fast``
R19  clock-gate enables driven from ports have     medium   the enables from ports are a class ``make path-classes`` on
     about 249 ps at 893 ps, not the 462 ps that            of their own in the placed class   the placed and clock
     a budget from the core's period gives, since           list, timed from the start point   stages (runs 49 and 53);
     the port delay and the gate's earlier clock                                               ``txfa_fast`` setup
     both come off the period
R20  the constraints' fixed ``crossing_delay``     medium   the crossing bound is the grade's  sign-off ``sdc`` with
     of 962 ps bounds the crossings above the               period (``grade_period`` of        ``max_delay_ns`` of
     fast period of 893 ps                                  constraints/txfa_grade_893.sdc and each grade's limits
                                                            txfa_grade_962.sdc) in every mode
==== ============================================= ======== ================================== ========================

6 Review of the release 3.1 plan
================================

The release 3.1 plan places spare clusters to cover the read path and adds
the bench's last reset cases on the RTL of release 3.0. Release 3.0.1, a
repair of three faults of 3.0's RTL, comes first and takes up none of these
fixes, so each finding below stays open with its cover not yet run. Release
3.0.1 uses 3.0's spare rule and bench scope, with the repair's own tests
(runs/release_3_0_1.rst).

==== ============================================= ======== ================================== ========================
ID   Failing case                                  Severity Fix                                Cover
==== ============================================= ======== ================================== ========================
R21  a 50 um cover conflicts with the density      serious  a cover cluster needs five placed  not run: own reach check
     floor in the bank channels, whose windows              logic cells within 10 um of its    on the final DEF and the
     hold 0.009 to 0.015 of the mean density                centre in place of the floor;      spare report's cells by
                                                            density clusters keep 3.0's floor  cluster
R22  the cover is chosen on the first global       serious  cover at 40 um over every placed   not run: own reach check
     placement and judged on the final DEF, where           cell and port pin on the first     and its fault case with
     repair adds and moves cells                            placement, judged at 50 um on the  one cover cluster removed
                                                            final DEF with each cell beyond
                                                            listed
R23  at most 32 clusters cannot hold a cover and   medium   the cover first, then density      not run: own area bound
     3.0's density clusters                                 clusters, at most 40 in all        and the spare count
R24  a ring reset during an access was planned to  medium   the plan follows section 8.2 of    not run: bench case of a
     give an error response, where the datasheet            the interface datasheet: no        ring reset during a
     and the RTL drop it without a response                 response, and a write that the     ``CONTROL`` write, with
                                                            core took completes                read-back
R25  a core reset after the core acknowledged and  medium   the interface datasheet, section   datasheet row corrected
     before the ring saw it gives an error, where           8.2, now gives an error response   to the RTL; the bench
     the datasheet promised an OK response                  for that row and a row of its own  case that hits the row
                                                            for a reset after the ring saw the and checks the kind is
                                                            acknowledge                        not run
==== ============================================= ======== ================================== ========================
