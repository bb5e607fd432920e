.. ===========================================================================
.. own_checks.rst : project checks beyond sign-off and their fault tests
.. ===========================================================================

=======================
Yarra-TXFA own checks
=======================

The checks below cover the targets of the specification (section 1.2) that
the sign-off command leaves to the project: the scan chains, the reset from
unknown clock-gate state, the Vt mix, the strap share of M6 and M7, the
layers of the GDS and the bench's latency and fill figures. One more holds
the hand-off timing models to flat timing of the block, and one counts the
hold buffers and delay cells of the final layout against release 2.0's
bound. Each prints one ``PASS`` or ``FAIL`` line with its figure and exits
non-zero when it fails or cannot run, for example on a missing file, an
unread line or a crash.

1 Checks
========

``make own-checks`` runs every check and fails if any of them failed. It
takes the newest layout from placement on (``3_place`` to ``6_final``) in the
results folders, the newest GDS beside it, the stitch report
``scan_chains.txt`` of the same flow and the run logs of the sign-off bench
(``build/signoff/txfa/bench``), with the runs that the design file lists.
Each input can be given on the command line (``OWN_LAYOUT``, ``OWN_GDS``,
``STITCH_REPORT``, ``BENCH_DIR``, ``BENCH_RUNS``). The timing model check
reads the hand-off views in ``build/handoff/``, which make builds first when
they are missing or out of date. The table lists the checks.

==================== ====================================== ======================== =========================
Target               Judges                                 Limit                    Reads
==================== ====================================== ======================== =========================
check-scan-shift     shift through every chain, then a      every bit at its place;  layout database or DEF,
                     reset with every gate enable low       every gate open on each  stitch report
                                                            edge of the reset
check-reset-x        control outputs after a reset from     no unknown bit           RTL
                     unknown state and gate enables
check-layout         SLVT share of logic cells              at most 32%              layout database or DEF
check-layout         M6 and M7 tracks covered by straps     at most 15% and 25%      layout database or DEF
check-layout         utilization                            51.5% to 70%             layout database or DEF
check-layout         cells after the scan swap with the     at most 8,370 um2        flow's core size report,
                     spare cells (area bound)                                        layout database or DEF
check-gds-layers     shapes on M8, M9, V7 and V8            none                     GDS, KLayout layer map
check-bench-figures  largest read latency and symbol fill   5 and 2,600 cycles       every run log of the
                     over every bench run                                            sign-off bench
check-timing-model   port paths of each corner's model      5 ps above and 20 ps     hand-off models, netlist
                     against flat timing                    below flat slack         and SPEF
check-hold-cells     hold buffers (``hold*``) and delay     at most 1,000 together   final DEF
                     cells (``HB*``) of the final layout
==================== ====================================== ======================== =========================

The hold cell check reads ``build/pnr/results/6_final.def`` unless
``HOLD_CELL_DEF`` names another DEF. It counts an instance once when it is
both a hold buffer by name and a delay cell by type, so that an input
buffer that repair resized into a delay cell counts too. Release 1.1's
set, which also judged its ECO netlist, stays with its commit.

``make signoff`` runs every check once after the sign-off runs of both
grades, since both judge one layout, and names the layout, so that no
check takes the newest file by date: ``build/pnr/results/6_final.odb``,
its GDS and stitch report. The timing model check times the models under
the functional constraints of each grade (``txfa_fast_func.sdc`` and
``txfa_func.sdc``), at SS, TT and FF. Release 2.1's own checks of its ECO
(``make eco-own-checks``) stay at commit ``2b841a5``. The scan check counts
a spare flop whose ``D`` has left its tie as a register.

2 Scan shift
============

The netlist is written from the layout by the layout tool. Cell models are
generated from the Liberty functions of the LVT, RVT and SLVT views
(``scripts/liberty_models.py``), so every flavour in the layout has a model
of the same source. The chains are traced from each ``scan_in`` pin through
buffers and inverters to the ``SI`` pin of each scan flop and on to its
``scan_out`` pin (``scripts/scan_chains.py``). The trace fails on a fork, a
break, a flop reached twice, a scan flop in no chain, or a chain whose length
differs from the stitch report. Spare flops, known by their ``spare_`` names,
stand in the chains like any other flop, and one left out of them is
reported as a spare. It counts the inversions of each chain, which
are one for each ``SDFHx1`` (the cell has only ``QN``) and one for each
inverter on the way.

The testbench (``tb/scan/scan_shift_tb.sv``) runs in Verilator, which is also
the simulator of the sign-off bench. Known patterns need no unknown state,
and the netlist of 9,850 flops and 16 clock gates builds in about three
minutes after placement and four after routing, then runs in under a second.
Flops start from random
values. With ``scan_en`` and ``test_mode`` high, a walking one and an
alternating pattern are shifted for the longest chain's length plus 40
cycles, and every ``scan_out`` bit is compared with the input bit one chain
length earlier, inverted by the chain's inversion count.

A preload is then shifted in that releases the reset synchronizers and puts
every null filler past its last tone, which leaves every clock-gate enable
low. ``scan_en`` and ``test_mode`` fall together with ``rst_n`` and
``ring_rst_n``, which are held low for three cycles. A watcher bound to each
clock gate counts its output pulses. A gate must not pulse in the two cycles
before the synchronized reset arrives, and must pulse on each of the three
edges at which it is asserted (design review, R4).

Each watcher reports its counts on an edge of its gate's input clock once
the reset is over, so a gate whose input clock stops after the reset is
never tallied and the check fails. On the RTL of ``374b24f`` (run 39) the
two sequencer gates of each lane took the lane's gated clock, which is shut
after the reset, so 16 of the 139 watchers never reported and the bench
counted 123 of 139 gates tallied. Since commit ``13336c4`` no gate sits
below another (Yarra-TXFA specification, section 4.1), and on the layout of
the release run the bench tallies all 123 gates, none open before the
reset and none short of three pulses during it. The bench is locked for
release 2.0 and was not changed.

3 Four-state reset
==================

The RTL runs in the four-state simulator from unknown registers, SRAM
contents and data inputs, with every valid input low
(``tests/reset/reset_x_tb.sv``). The clock gate model is generated from the
Liberty function of ``ICGx1_ASAP7_75t_L`` with one change: a gate whose
latched enable is unknown passes no clock. A plain model would pass a clock
whose edges go from 0 to X, which clears the registers behind a gate that
the reset never opens.

``scripts/check_reset_x.sh`` makes 21 runs of the bench, each named by a
start (``+start``) and, for a power-up run, a request (``+power_up``). In
every start ``rst_n`` and ``ring_rst_n`` are low from time zero. In a
ring-first start ``rst_n`` rises three core cycles after the ring domain has
left reset. In the core-first starts the core leaves reset at 4.3 ns, before
the ring node is cleared at 27.5 ns or 65 ns.

========================= ======================= ================== =======
Start                     First ``ring_clk`` edge ``ring_rst_n`` low Traffic
========================= ======================= ================== =======
``prompt_release``        5 ns                    3 ring cycles      none
``core_first_late_clock`` 45 ns                   3 ring cycles      yes
``ring_first_late_clock`` 45 ns                   3 ring cycles      yes
``core_first_late_reset`` 7.5 ns                  10 ring cycles     yes
``ring_first_late_reset`` 7.5 ns                  10 ring cycles     yes
========================= ======================= ================== =======

From the edge at which each synchronizer releases to the end of the run, at
least 200 core cycles and 20 ring cycles, the outputs below are read on the
falling edge and every bit must be known.

========================= ========= ============
Output                    Clock     Cycles read
========================= ========= ============
``enc_ready``             clk       200 or more
``desc_ready``            clk       200 or more
``map_rsp_valid``         clk       200 or more
``map_sym_ready``         clk       200 or more
``scan_out``              clk       200 or more
``ring_out_valid``        ring_clk  20 or more
========================= ========= ============

Traffic begins eight ring cycles after both domains have left reset, past
the five in which the node may still refuse an access (Yarra-TXFA interface
datasheet, section 8.2). Ring reads of ``CONTROL``, ``STATUS`` and
``SCRATCH`` come first. Then, beside a write and a read of ``SCRATCH``, one
table of one 26-tone BPSK user on lane 0 and stream 0 for one symbol is
written, its encoder word sent, and after the ``map_sym_ready`` pulse tones
0, 5, 19 and 2,047 are read, the last with ``map_req_last``. Reads of
``SYMBOLS`` (1) and ``STATUS`` close the run. Every response must be OK,
with hop 0, the address and the expected data. A run also fails on a
response missing after 40 ring cycles, no pulse within 6,000 core cycles,
unknown ``map_rsp_data``, a flit with no access, or a mapper request
without its response.

Each power-up run deposits, by force and release at time zero, a state
that each flop can take at power-up: in the ring node ``held`` 1,
``request`` 0, ``response_ready`` 0, ``warmup`` 2'b11, both synchronizers 0
and ``request_write`` 1, with the address and data of the table below; both
stages of ``u_ring_reset_sync`` 1, the reset not yet seen; both stages of
the bridge's ``u_request_sync`` 0. All other state is unknown. Each deposit
is read back before the first clock edge, and one that did not take fails
the run. The node raises its request at the first ring edge, before its
reset acts. A mapper request in the first core cycle out of reset sets
``STATUS.early``, so that a clear of ``STATUS`` shows. The reads after
both resets must return ``CONTROL`` 0x1, ``STATUS`` 0x10 and ``SCRATCH``
0. The four requests run on the four starts with traffic, 16 runs.

=============== ========== ============
Request         Address    Write data
=============== ========== ============
``control``     0x02       0x0
``late_stop``   0x02       0x3
``status``      0x03       0xFF
``scratch``     0x08       0x9E3779B9
=============== ========== ============

The RTL passes all 21 runs, in under 30 s. On the RTL of commit ``3b40510``,
whose bridge does not wait for the ring reset, the 8 core-first power-up
runs fail: the write executes at 11.1 ns or 48.6 ns, and ``CONTROL`` reads
0x0 (no symbol is filled and ``SYMBOLS`` reads 0) or 0x3, ``STATUS`` 0x0 and
``SCRATCH`` 0x9E3779B9. The other 13 runs pass there. In a ring-first start
the node is cleared before the core leaves reset, so no request from its
power-up state reaches the bridge. From unknown state alone the bridge of
that RTL never takes the request either: while ``request_seen`` is unknown
it leaves its reset wait only for its acknowledge state, since the simulator
takes the else branch of an ``if`` whose condition is unknown. Only the
power-up runs show an access taken from the node's power-up state.

The fault test (section 8) first runs the check on the unchanged RTL, which
must pass. With the three faults of the table it gave
``reset_x_faults: 4 passed, 0 failed`` in under two minutes. With the state
hold on the ring reset alone taken out of the bridge, the check passes,
since the access strobe of the bridge waits for the ring reset as well.

4 Layout
========

The layout check reads a database or a DEF with the flow's LEF files. Vt
flavour is taken from the cell name suffix (``_L``, ``_R``, ``_SL``) of
every standard cell, with taps, fill and decaps left out. A track counts as
covered when a wire of minimum width on it would overlap a supply strap of
that layer or come within minimum spacing of it, and the share is taken over
every track of the layer. Utilization is the area of cells, taps and macros
over the core, with fill and decaps left out, as the core was sized. Its
floor of 51.5% is that of the floorplan check. The ceiling of 70% bounds
what the clock tree and repair may add to the placed 52%.

The area bound of release 3.0 (Yarra-TXFA specification, section 7) takes
the cell area after the scan swap from the flow's core size report
(``CORE_SIZE_REPORT``, ``build/pnr/reports/core_size.txt``) and adds the
area of the layout's own spare cells, known by their ``spare_`` names. It
fails when the report has no line of the cells after the scan swap, when
the layout has no spare cell, and when the sum exceeds 8,370 um2. On the
layout of run 53 it reads 8,209.7 um2 (8,132.8 and 76.9 in 575 spare
cells).

The GDS check takes the layer numbers of M8, M9, V7 and V8 from the layer
map of the kit's KLayout technology file and counts the shapes on every
datatype of those layers through the whole hierarchy.

5 Bench figures
===============

The check takes the largest ``FIGURE read_latency`` and
``FIGURE fill_cycles`` over the logs of every bench run, as the sign-off
limits do, so every value printed in any run must meet its limit, not only
the last. It fails when a listed run has no log, when a log has no
``BENCH PASS`` line, when the ``workload`` or ``ppdu`` run lacks either
figure, and on a ``FIGURE`` line that is not a name and a number. Other
figures, such as ``drop_fill_cycles`` of the ``malformed`` run, are read but
have no limit here.

6 Timing models
===============

The check times a small parent in the static timer, one corner and one view
a session. The parent is generated from the port list of ``txfa.v``. It has
the block's ports and one instance of ``txfa``, wired straight through, so
each port path is the block's own. One session links the instance to the
corner's model from ``build/handoff/``, and the other to ``txfa.v`` with
``txfa.spef``. Read under the instance path, the SPEF leaves every net that
reaches a port without parasitics, because the net's driver or load lies in
the parent. The check therefore writes a copy whose name map carries the
instance path on every name but a port's, and reads that.

Both sessions take the same constraints, the functional ones of a grade
(``MODEL_SDC``; ``make own-checks`` runs the check under
``txfa_fast_func.sdc`` and again under ``txfa_func.sdc``): ``clk`` at
893 ps or 962 ps and ``ring_clk`` at 10 ns, propagated, ``scan_en`` and ``test_mode`` at 0, every input driven
by ``BUFx2_ASAP7_75t_R``, every output loaded with 5 fF, and a delay of 0
outside the block on every port, against ``ring_clk`` for the ring ports
and the last chain and against ``clk`` for the rest. The resets get no hold
check, as in the block's constraints. Both sessions take the derates of the
block's constraints, which the models hold in their setup and hold arcs and
not in their clock-to-output arcs (Yarra-TXFA integration notes, section
1.2).

For each port the worst setup and hold slack of the paths from an input, and
the worst late and early slack of the paths to an output, are compared. A
model passes when no slack lies more than 5 ps above the flat one, or more
than 20 ps below it. The bounds are unequal on purpose: a pessimistic model
costs the parent margin, while an optimistic one hides a miss. On the
layout of run 18 the models passed at SS, TT and FF. At SS their hold arcs
at 27 inputs are 5 to 16.3 ps pessimistic and their setup arcs at 3
descriptor inputs up to 8.3 ps, and every other difference is within 5 ps.
On release 2.0's layout of run 39 the SS model failed: the hold arcs of
five descriptor inputs were 20.1 to 21.2 ps pessimistic. The layout tool
had timed the two inputs of an AO32 cell that carry one port's signal as
switching together, which hastens the early edge (41.1 ps through the cell
against 59.8 ps in the static timer), while the static timer and sign-off
take them one by one. The models have since been written with such inputs
timed one by one (tools/README.rst, section 6). On release 2.0's layout
they lay within -4.1 to +3.5 ps of flat timing at every corner, and on
release 3.0's (run 53) within -3.9 to +3.4 ps under both grades'
constraints, the same differences at both grades. On the first layout of
release 3.0.2 (run 65) it failed at every corner: ``scan_in[23]``, whose
port buffer had been taken away with the chains, drove a long wire straight
to its chain's first flop, and its hold arc was 5.2 to 5.7 ps optimistic.
With the port buffers put back (runs 67 and 68) the models lie within -0.9
to +0.3 ps.
A port path that is timed in one view and not in the other fails the check.
``make check-timing-model`` took 8.4 minutes on four threads, most of it in
the three flat sessions.

7 Hold cells
============

The check reads the ``COMPONENTS`` section of a DEF and counts every
instance whose name starts with ``hold`` (the hold buffers of repair) or
whose cell is a delay cell (``HB*``, also the input buffers that repair
resized into delay cells and the port delay cells of the flow), each once.
The bound of 1,000 is release 2.0's goal, against release 1.0's 2,014. It
fails on a missing or unreadable file, on a section that declares another
count than it lists, on a component statement that it cannot read and on a
section without components, so that an empty or cut DEF is no pass.

8 Fault tests
=============

Each check was run on inputs with one fault and failed as the table shows.
``make test-own-checks`` repeats them with the scripts in
``tests/own_checks/``. The layout faults are written from the layout under
test and the scan faults are made in a copy of its netlist. The results in
the table were first taken on the placed layout of release 1.0, and on the
routed layout the same faults failed the same items. The hold cell faults
are written by the test itself, but for the limit of 0 on the final DEF.

On release 3.0's routed layout (run 53), ``make test-own-checks`` gave
``test-own-checks: 6 passed, 0 failed``: scan shift 4 of 4, four-state
reset 2 of 2, layout 10 of 10, bench figures 12 of 12, timing model 2 of 2
and hold cells 13 of 13, each fault failing its check and each clean input
passing. The figures moved with the layout: the tied ``SE`` broke chain 10
(370 flops), the SLVT swap gave 84.6% (the spare cells, which are
dont_touch, keep their master), the extra M6 straps 95.2% of the tracks,
the removed SRAMs 13.89% and the removed rows 154.43%. The two area-bound
faults, a core size report 200 um2 larger (8,409.7 um2 against 8,370) and
one without its line of the cells after the scan swap, failed
``area_bound``. The timing model test ran the check under
``txfa_func.sdc``; the model with both views read gave early clock to
output 111.4 to 298.7 ps optimistic.

============== ================================================ ==================================================
Check          Fault                                            Result
============== ================================================ ==================================================
scan shift     ``SE`` of one scan flop tied low                 walking one wrong on chain 7
scan shift     ``ENA`` of one bank channel's clock gate tied    1 gate closed during reset
               low
scan shift     stitch report one flop longer on chain 0         chain lengths differ from the stitch report
scan shift     one spare flop taken out of its chain, on the      1 spare flop in no chain
               routed layout
reset          lane clock-gate enable without ``core_reset``    ``enc_ready`` unknown from the first cycle
reset          reset synchronizers that never assert            ``enc_ready`` unknown from the first cycle
reset          the bridge's ``u_ring_release_sync`` fed 1, not  the 8 core-first power-up runs, ``CONTROL``
               ``ring_rst_n``                                   read as 0x0 after the power-up write
layout         every RVT cell swapped to its SLVT twin          SLVT 88.2%
layout         a 3 um strap over each M6 strap                  94.8% of M6 tracks
layout         the eight grid SRAMs removed                     utilization 13.3%
layout         the upper half of the rows removed               utilization 152.6%
layout         core size report 200 um2 larger (3.0)            area bound 8,409.7 um2 over 8,370
layout         core size report without its line (3.0)          no 'cells after scan swap' line
GDS layers     one M8 shape in a child cell                     2 M8 shapes
GDS layers     one V7 pin shape (datatype 251) in a child cell  2 V7 shapes
bench figures  fill 2,713 cycles in ``ppdu``                    2,713 over the limit
bench figures  latency 6 cycles in ``workload``                 6 over the limit
bench figures  fill 2,650, then 2,565 cycles in ``ppdu``        2,650 over the limit
bench figures  fill 2,604 cycles in a ``random`` run            2,604 over the limit
bench figures  no ``read_latency`` line in ``ppdu``             figure missing
bench figures  ``FIGURE read_latency four``                     line not read
bench figures  no ``BENCH PASS`` line in ``malformed``          run not passed
bench figures  no log of a ``random`` run                       log missing
bench figures  no ``ppdu`` log, ``ppdu`` not listed             log missing
bench figures  no bench folder                                  folder missing
bench figures  no run listed                                    usage
hold cells     limit of 2 on a DEF of 3 counted cells           3 above the limit of 2
hold cells     limit of 0 on the final DEF                      count above the limit of 0
hold cells     missing DEF; a folder; binary bytes; empty file  no DEF; cannot read; cannot read; no section
hold cells     a component without its dash; a section that     cannot read the component; declares 6 and lists
               declares 6 of 5; a count that is no number       5; cannot read line 4
hold cells     no ``END COMPONENTS``; a component without its   no end; component left open; no components
               semicolon; a section of 0 components
timing model   FF model written in one session with the FF and  1,800 of 1,860 port paths missing or beyond
               SS views both read, SS last                      the bounds, early clock to output 114 to 236 ps
                                                                optimistic
============== ================================================ ==================================================

The timing model fault was taken on the hand-off views of the layout of
run 18. Its test first runs the hand-off FF model, which must pass. On the
layout of run 11, with both corners defined in one session and the model
written for the fast one by name, the layout tool wrote the same port arcs
as in a session of its own. Only the minimum period took the slow value,
and one hold table moved by 0.5 ps, so that input is no fault for this
check. The fault test therefore reads both views into one corner, where
the slow cells bind.
