.. ===========================================================================
.. release_2_0.rst : measurements, trials and sign-off of txfa 2.0
.. ===========================================================================

=======================================
Release 2.0
=======================================

Release 2.0 is the next base of the block: release 1.1's function built
from its own RTL by the whole flow, with the registers' clock power and
the hold buffers recovered, spare cells for metal-only ECOs and a supply
grid that leaves the chip more of the IR budget. Outline, pins, pin order
and the abstract are release 1.1's. This record gives the figures before
and after each change, the trials that decided them and the release runs.

1 Runs
======

Runs 29 and 30 are sign-off's power and ir checks alone on the layout of
commit ``8e930b4`` (release 1.0's grid) and on the same layout with the
north band of section 6, each with its own output folder. Runs 31 to 37
are layouts of the RTL with the register group gates, each judged by
sign-off's checks named, with its own output folder; the trials 32 to 37
ran on four threads in worktrees of the commit named with the change
given, and every other run on eight. Run 38 is ``make`` at eight threads
on ``624ced3``, the layout whose views are committed, with sign-off's
size, power, ir, slack, clocks and goals checks. Run 39 is ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean checkout of ``194ef02``,
with release 1.1 rebuilt beside it, and run 40 the release bars on that
build, with the checkout brought to the commit that records run 39's
figures and this record, and run 41 the same with the project's pending
rows of two own checks (section 9). Runs 42 to 45 are those of the design
that is released, with the sequencer registers back on the lane gate and
the enable trees repaired (section 10): 42 and 43 are layouts at eight
threads in a worktree, judged by sign-off's slack, electrical and power
checks, run 44 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a
clean checkout of ``525ff9d``, with release 1.1 rebuilt beside it, and run
45 the release bars on that build.

==== ======= ======================================== ============ ============ =========== ============
Run  Commit  Change                                   Setup, SS    Hold, FF     Hold cells  Cell area
                                                                                            (um2)
==== ======= ======================================== ============ ============ =========== ============
29   8e930b4 release 1.0's grid, power and ir only    --           --           --          --
30   8e930b4 with the north band's grid               --           --           --          --
31   819e2e5 gates in the RTL, hold repair at the     +55.3 ps     +6.4 ps      1,165       8,615.9
             clock stage and at global routing
32   c994a03 no hold repair at the clock stage, a     +41.6 ps     +1.5 ps      795         --
             delay cell for each port under target
33   c994a03 no hold repair at the clock stage        +41.8 ps     +3.1 ps      793         8,686.4
34   c994a03 33, with power recovery after the        --           --           793         8,686.4
             clock stage's setup repair
35   c994a03 33, with a repair stage on the routed    +33.0 ps     +7.2 ps      1,529       8,640.7
             layout, recovery on, delay cells free
36   c994a03 35 with delay cells barred, and slack    --           --           764         8,675.8
             spent for area from placement on
37   c994a03 35 with delay cells barred               --           --           796         8,686.6
38   624ced3 sequencer gates below the lane gates,    +35.9 ps     +8.5 ps      798         8,575.3
             chains cut at 400 flops
39   194ef02 ``make signoff``, clean checkout         +35.9 ps     +8.5 ps      798         8,575.3
40   3d341d7 ``--release``                            +35.9 ps     +8.5 ps      --          8,575.3
41   6164ff4 ``--release``, own pending rows          +35.9 ps     +8.5 ps      --          8,575.3
42   9ed58c1 sequencer registers on the lane gate     +39.2 ps     +5.2 ps      --          --
43   0171e3c 42, with the enable trees repaired       +38.9 ps     +7.2 ps      876         8,603.9
44   525ff9d ``make signoff``, clean checkout         +38.9 ps     +7.2 ps      876         8,603.9
45   d0eb733 ``--release``                            +38.9 ps     +7.2 ps      --          8,603.9
==== ======= ======================================== ============ ============ =========== ============

Setup and hold are sign-off's, in the functional mode, the worst of both
modes. Hold cells are the hold buffers and delay cells of the final DEF as
``make check-hold-cells`` counts them, and cell area is that of every cell
but taps and fillers, spare cells included (80.0 um2), which equals
sign-off's ``cell_area_um2``. A dash is a figure not taken. The trials 32
to 37 used commit ``c994a03``, whose sequencer gates took the lane gate's
enable into their own on the free clock; its synthesis had 1,268 cells
(95 um2) more than that of ``374b24f``, which run 38 used.

2 Power by group
================

``make power-groups`` sums sign-off's per-instance report of the workload
at TT. Before is release 1.0's layout in run 27, which is release 1.1's
but for the ten cells of its ECO; the candidate is run 39 and the release
run 44.

========================== ============ ============ ============ =============
Group                      Before, mW   Run 39, mW   Run 44, mW   Cells, run 44
========================== ============ ============ ============ =============
SRAM ``power.macro_mw``    35.00        35.00        35.00
SRAMs, Liberty             29.27        29.27        29.27        10
registers                  12.17        5.05         6.04         9,955
clock tree and gates       4.43         2.50         2.79         849
hold buffers               0.24         0.08         0.07         876
other buffers              0.58         0.53         0.62         1,986
other logic                4.20         4.25         4.20         44,894
total                      85.89        76.68        77.98
========================== ============ ============ ============ =============

The registers' internal power, which is their clock pins, fell from 11.52
mW to 5.41 mW in run 44 (4.40 mW in run 39), and the whole from 85.89 mW
to 77.98 mW, 7.91 mW or 9.2%, against the goal of 82.6 mW. The
specification's estimate of the saving, 6.28 mW for the released groups
(7.28 mW with the sequencer's two, section 4.1), counted the registers
alone; the tree below the gates clocks less as well. Run 44 gives 1.30 mW
more than run 39, most of it the 1,096 sequencer registers back on the
lane gates (0.99 mW in registers) and the larger trees below those gates
(0.29 mW). Registers count the 104 spare flops, and the leakage, 1.33 mW,
is almost all the SRAMs' (LVT 0.0073, RVT 0.0060, SLVT 0.0231 mW in run
44).

3 Clock gating
==============

The plan (Yarra-TXFA specification, section 4.1) gates 7,301 registers in
11 groups behind 107 new ``clk_gate`` instances, each with the core reset
ORed into its enable and ``scan_en`` as its test enable; the first plan
had 8,397 registers in 13 groups behind 123. It was reviewed before the
RTL, and the eight findings and their cover are section 3 of
doc/design_review.rst. The locked bench passed unchanged on the RTL of
``13336c4`` (16 of 16), coverage and mutants passed at their bars, and the
gated RTL proved equal to the RTL without the new gates, register by
register, both ways (tools/README.rst, section 5).

The first RTL with the gates (``52f06ee``) put every new gate on the free
clock. The proof failed on it: the two gates of each lane sequencer open on
a held command taken, which implies the lane gate's enable only in states
that reset reaches. ``c994a03`` qualified their enable with the lane gate's
and passed, but its synthesis grew by 1,268 cells, with the late input
``enc_valid`` now feeding sixteen gate enables. ``374b24f`` puts these two
gates below the lane gate, where their registers were in release 1.0, and
passed with 1,110 cells fewer than ``c994a03``.

The locked scan shift bench tallies each gate on an edge of its input
clock after the reset, so the 16 gates below the lane gates go untallied
and the scan shift check fails on ``374b24f`` (section 9). A proof of the
flat form of ``52f06ee`` from reset instead of from any state (mode
``reset``, registers free, reset held three cycles) was tried on four
threads: its forward way ended INCONCLUSIVE (exit 2) after 1,246 s, with
no relation between the registers found, and the reverse way was stopped.
The flat form therefore has no proof, and the form of ``c994a03`` costs
the area goal (section 5). Release 2.0 therefore leaves the two groups on
the lane gate with no gate of their own (commit ``13336c4``, section 10).

4 Hold buffers
==============

Release 1.0 holds 2,014 hold buffers, 1,381 of them behind port inputs
(runs/port_hold.rst). A port register on the mean clock arrival needs 20
to 40 ps at FF, from the derates on two clock paths that share no credit.

Release 2.0 puts one delay cell (HB1 to HB4, RVT) on the buffer of each
input port that misses hold at the clock stage, sized to 10 ps there and
again to 15 ps on the global routes, so that one cell covers every
register that the port reaches. Run 31 did that and kept the hold repair of
the clock stage on placement estimates: 599 delay cells, 419 hold buffers
and 136 input buffers that repair had resized into delay cells. On the
routed layout of run 31, removing one of 246 of those hold buffers alone
would still have left more than 10 ps of hold at FF, with the flow's own
extraction: the clock stage's repair had sized for wires and arrivals that
routing did not keep. Runs 32 and 33 leave every other end to the repair at
global routing and came to 795 and 793 cells. They missed the hold goal at
scan inputs: the global routes' estimates put 14.5 ps more delay on the
long net from ``scan_in[4]`` than extraction found (20.5 ps of slack there
against 3.2 ps). Run 35 added a repair stage on the extracted wires of the
routed layout, which gave +7.2 ps, but with the delay cells free its
resizing took 735 of them for buffers; runs 37 and 38 bar them there.

================================ ============== ============== ==============
Cells                            Release 1.0    Run 39         Run 44
================================ ============== ============== ==============
port delay cells                 --             599            554
hold buffers, global routing     --             188            306
hold buffers, routed repair      --             6              3
other delay cells                --             5              12
hold buffers in all              2,014          194            310
total                            2,014          798            876
================================ ============== ============== ==============

Of run 44's 310 hold buffers, one came from the clock stage, beside the
306 of global routing and the 3 of the routed repair. Where the 116 more
than in run 39 stand was not traced.

5 Area
======

The goal is sign-off's ``cell_area_um2`` less the spare cells' 80.0 um2 at
most release 1.1's 8,548.6 um2. By cell kind against release 1.0 (run 19's
database rebuilt):

============ ============== ============== ===========
Kind         Release 1.0    Run 38         Change
============ ============== ============== ===========
logic        4,560.3        4,574.5        +14.2
flip-flops   3,596.4        3,598.2        +1.8
clock gates  4.2            36.5           +32.3
clock tree   54.3           73.3           +19.0
buffers      151.9          151.6          -0.3
hold cells   180.3          61.1           -119.2
spare cells  --             80.2           +80.2
total        8,547.3        8,575.3        +28.0
============ ============== ============== ===========

Three trials that did not reach the goal before run 38 are kept for the
record: power recovery after the clock stage's setup repair (run 34; the
layout tool took its changes back as giving nothing), slack spent for area
from placement on (run 36; 10.6 um2 less, and 11 ps less setup at the
flow's final extraction) and recovery on the routed layout (run 35; the
area it gave came from delay cells put in for buffers, which the hold cell
count bars, and none with them barred in run 37). Run 38's layout, which
run 39 built again, holds 8,495.3 um2 without the spare cells (sign-off's
``cell_area_less_spares_um2``) and meets the goal by 53.3 um2. The trials
had used ``c994a03``, whose synthesis was 87 um2 larger than that of
``374b24f``.

Release 2.0's layout (run 43, built again in run 44) holds 8,603.9 um2,
8,523.9 um2 without the spare cells, and meets the goal by 24.7 um2. Its
synthesis is 5.1 um2 larger than that of ``374b24f`` (34,879.9 against
34,874.8 um2 with the macros). Against run 39 its layout has 78 more hold
cells (876), 174 more clock tree cells and gates (849, with 16 gates
fewer) and 211 more other buffers (1,986), by the cell groups of section
2; their areas were not summed by group.

6 North-edge supply
===================

Runs 23 and 27 found the worst IR drop at the north edge: the descriptor
SRAMs are fed from the end landing through the top 5.7 um of each M7
strap, above its last via to M6 (runs/ir_landings.rst, section 4). Release
2.0 adds a second set of M6 straps over the north 19.4 um, 2.528 um above
the first (Yarra-TXFA specification, section 8), which moves the last VSS
via 2.53 um nearer the landings and doubles the M6 straps over the
descriptor SRAMs. M6 takes 12.5% of its tracks (limit 15%); the M7 straps,
the abstract's supply pins, are release 1.1's.

========================== ================ ================ ===========
Run                        VDD              VSS              Power
========================== ================ ================ ===========
29, release 1.0's grid     1.43%, 10.0 mV   1.88%, 13.2 mV   85.91 mW
30, north band             1.25%, 8.7 mV    1.29%, 9.0 mV    85.99 mW
35, north band and gates   1.20%, 8.4 mV    1.24%, 8.7 mV    --
39, candidate              1.22%, 8.5 mV    1.31%, 9.2 mV    76.68 mW
44, release 2.0            1.19%, 8.3 mV    1.24%, 8.7 mV    77.98 mW
========================== ================ ================ ===========

Each rail is fed at the six landings of signoff/txfa_supply.toml and at
both edges. The worst cells of run 39 were clock buffers:
``clkbuf_leaf_57_clk`` at (150.1, 256.2) on VDD and ``clkbuf_2_2_0_clk``
at (146.8, 49.1) on VSS. In run 44 the descriptor SRAM ``u_table_0.u_macro``
at the north edge is the worst on both rails again, at 1.24% on VSS. The
chip keeps 1.76% of the 3% on VSS and 1.81% on VDD (integration notes,
section 2.4).

7 Spare cells
=============

598 spare cells (80.0 um2) stand in 26 clusters of 23 cells at a pitch of
37.65 um by 32.94 um, placed after global placement, so that every
standard cell lies within 37.2 um of a cluster (Yarra-TXFA specification,
section 7.1). Each cluster holds four spare scan flops, clocked from the
root of ``clk`` before the tree and stitched into the chains, and gates of
both senses with tied inputs. doc/spare_cells.png marks them on the placed
layout of run 44. The chains of run 38 held 136 to 400 flops and those of
run 44 hold 136 to 383, spare flops included.

8 What stays
============

The abstract of run 38 is byte-identical to release 1.1's
(``views/release_1_1/txfa.lef`` at ``2a59ebf``): pins, pin order, outline
and obstructions are unchanged. Release 1.1's ECO (its patches, stages and
configuration) stays at commit ``2a59ebf``. Run 39 rebuilt release 1.1 in
a worktree of that commit with ``make NUM_CORES=8`` in 692 s: the ECO's
DEF has MD5 ``0f8636b74831d3d409f2086bc15db2c5``, run 27's, and release
1.0's ``6b5ba5f7758a578f78534d90de16a9fb``, run 19's. Run 39's own
build gave the same final DEF as run 38 (MD5 ``6f05fd8d``) and views equal
to those committed. Run 44 rebuilt release 1.1 again beside it, in a new
worktree of ``2a59ebf`` with ``make NUM_CORES=8`` (590 s), to the same two
MD5s, and its own build gave the final DEF of run 43 (MD5 ``ae0aac9c``) and
views equal to those committed. The abstract of run 43 is again
byte-identical to release 1.1's.

9 Verdicts
==========

Run 39 took 81 minutes on eight threads (4,861 s): 8 for the layout and
views, 59 for the sign-off run and 14 for the own checks, with release
1.1's rebuild (692 s) beside the first part. Its sign-off ended with::

    PASS  mutants      2 of 2 items passed, 2982 s
    PASS  drc          3 of 3 items passed, 3014 s
    PASS  clocks       16 of 16 items passed, 3025 s
    PASS  sdc          21 of 21 items passed, 3027 s
    PASS  ir           2 of 2 items passed, 3116 s
    PASS  routing      6 of 6 items passed, 3532 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txfa: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goal items were::

    bench_max_fill_cycles      2565 (at most 2600)
    bench_max_read_latency     4 (at most 5)
    die_area_um2/min           71738 (at least 71738)
    die_area_um2/max           71738 (at most 71739)
    setup_slack_ns             0.035863 (at least 0.02)
    hold_slack_ns              0.008474 (at least 0.005)
    power_mw                   76.681 (at most 82.6)
    ir_drop_pct                1.3097 (at most 1.5)
    port_skew_ns               0.026947 (at most 0.0481)
    cell_area_less_spares_um2  8495.3 (at most 8548.6)

The own checks ended with ``own-checks: 5 passed, 2 failed``::

    FAIL  scan_shift: SCAN SHIFT FAIL: 1 faults
    PASS  reset_x: 200 core and 20 ring cycles read after reset, 0 unknown control outputs
    PASS  slvt_share: 3.7 % of 58118 logic cells are SLVT (LVT 5856, RVT 50117, SLVT 2145), limit 32 %
    PASS  m6_straps, m7_straps, utilization (12.5 %, 11.6 %, 52.80 %)
    PASS  gds_layers: no shapes above M7 in 6_final.gds of top txfa: M8 0, M9 0, V7 0, V8 0
    PASS  read_latency: 4 cycles, limit 5, largest over 12 runs, in run test=workload
    PASS  fill_cycles: 2565 cycles, limit 2600, largest over 12 runs, in run test=ppdu
    FAIL  timing_model: txfa_SS.lib at SS, 5 of 1860 port paths missing or beyond 5 ps above and 20 ps below flat slack
    PASS  timing_model: txfa_TT.lib at TT, 1860 port paths within 5 ps above and 20 ps below flat slack
    PASS  timing_model: txfa_FF.lib at FF, 1860 port paths within 5 ps above and 20 ps below flat slack
    PASS  hold_cells: 798 hold buffers and delay cells in 6_final.def (194 named hold*, 792 delay cells), limit 1000

The scan shift failure is the line ``scan_shift: 123 of 139 clock gates
tallied``: the locked bench tallies each gate on an edge of its input clock
after the reset, and the 16 sequencer gates below the lane gates see none
(own checks, section 2). Its other lines were::

    scan_shift: walking_one through 28 chains, 440 shifts
    scan_shift: alternating through 28 chains, 440 shifts
    scan_shift: reset after shift, 10 flops preloaded with 1, 139 clock gates, 0 open before reset,
                0 short of 3 pulses in reset (fewest 3)

The timing model failure is five hold arcs of ``desc_data`` at SS, 20.1 to
21.2 ps pessimistic (integration notes, section 1.2). ``make signoff``
therefore ended with ``signoff: own_checks exit 2`` after the sign-off's
pass.

Run 40 is ``signoff run -j 8 signoff/txfa.toml --release --out
build/signoff_release`` on the checkout of run 39, brought to commit
``3d341d7``, which adds only run 39's figures and the documents. It read
the build of run 39, took 64 minutes (3,811 s) and ended with::

    PASS  mutants      2 of 2 items passed, 3223 s
    PASS  ir           2 of 2 items passed, 3270 s
    PASS  sdc          21 of 21 items passed, 3327 s
    PASS  routing      6 of 6 items passed, 3792 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS txfa: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` gives ``"release": true`` and no check not run, and no
pending list exists. Every recorded figure of run 39 was met again.

Commit ``6164ff4`` then adds ``signoff/pending`` with two rows under the
project's own key ``own-checks``, one for each failing own check, with its
reason. Sign-off does not judge such rows; a row under ``txfa`` for an own
check is refused, since it must name a sign-off check. Run 41 is the
release bars again on the same build at that commit, to see that the rows
stand beside the release: it took 51 minutes (3,063 s) and ended with
``SIGNOFF PASS txfa: 30 passed; not applicable: frozen, antenna, levels,
faults``, ``"release": true`` and no check not run.

10 The released design (runs 42 to 45)
======================================

The candidate of runs 39 to 41 failed two own checks, and each had a cause
that the design or the flow could take away.

The scan shift check failed because the 16 lane sequencer gates took the
lane's gated clock (section 3). Three forms had been tried: both gates on
the free clock with a held command taken as their enable (``52f06ee``),
which the gating proof refused from states that reset never reaches; the
same qualified by the lane gate's enable (``c994a03``), which grew
synthesis by 1,110 cells (87.1 um2, measured again on the head) and missed
the area goal in runs 33 to 37; and the gates below the lane gate
(``374b24f``), which the locked bench could not tally. Commit ``13336c4``
takes the two gates out and leaves their registers (137 a lane) on the lane
gate with their own load conditions, as in release 1.0. Synthesis gave
52,797 cells and 34,879.9 um2 with the macros, 5.1 um2 more than
``374b24f``. The gating proof passed both ways on it in strict mode (123
gates, 7,301 registers behind the 107 new ones), and its fault test now
takes the product term off the lane command stage's gate, since the tone
gate whose term it took is gone (tools/README.rst, section 5).

The timing model check failed at SS because the layout tool times the
inputs of a gate that carry one signal as switching together. At
``desc_data[30]`` the port's delay cell drives two inputs of an AO32 cell,
and the layout tool gave that cell 41.1 ps where the static timer gave
59.8 ps, so the model's hold arc was 21.2 ps longer than flat timing.
Commit ``9ed58c1`` writes the models with such inputs timed one by one
(tools/README.rst, section 6); on run 39's layout the models then lay
within -4.4 to +4.5 ps of flat timing at every corner, and on run 44's
within -4.1 to +3.5 ps.

Run 42 is the layout of ``9ed58c1`` with the RTL of ``13336c4`` in the
worktree, built with ``make NUM_CORES=8`` in about 5 minutes and judged by
sign-off's slack, electrical, power and ir checks (``--only``, its own
output folder). Slack passed (+39.2 ps setup, +5.2 ps hold at FF), power
was 77.98 mW and ir passed, but electrical failed: nine pins of the
``scan_en`` tree stood at 0.33 ns against the 0.32 ns slew limit, at the
eight loads (seven INVx4, one INVx2) of an INVx1 (``rebuffer6705``),
which stood there in the clock stage's database and every later one. The layout tool computes no slew on nets under
case analysis and reported 19 ps at those pins; with the case analysis of
``scan_en`` and ``test_mode`` lifted it reported 337 ps. Commit
``0171e3c`` lifts it for one design repair at the clock stage and at
global routing, and the repair stage reports the pins then over a limit.
Run 43 is that layout (0 pins over at the repair stage): electrical,
slack and power passed, with +38.9 ps setup, +7.2 ps hold at FF and
77.98 mW, the scan shift check passed with all 123 gates tallied, and the
timing model check passed at every corner. Its views are the ones
committed in ``e682cd2``.

Run 44 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean
checkout of ``525ff9d``. It took 72 minutes (4,341 s) with the own checks
and gave the final DEF of run 43 (MD5 ``ae0aac9c``). Its sign-off ended
with::

    PASS  exceptions   3 of 3 items passed, 2615 s
    PASS  constrained  19 of 19 items passed, 2615 s
    PASS  clocks       16 of 16 items passed, 2615 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txfa: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goal items were::

    bench_max_fill_cycles      2565 (at most 2600)
    bench_max_read_latency     4 (at most 5)
    die_area_um2/min           71738 (at least 71738)
    die_area_um2/max           71738 (at most 71739)
    setup_slack_ns             0.038927 (at least 0.02)
    hold_slack_ns              0.007233 (at least 0.005)
    power_mw                   77.981 (at most 82.6)
    ir_drop_pct                1.2391 (at most 1.5)
    port_skew_ns               0.023001 (at most 0.0481)
    cell_area_less_spares_um2  8523.9 (at most 8548.6)

The own checks ended with ``own-checks: 7 passed, 0 failed``::

    PASS  scan_shift: 28 chains of 136 to 383 flops, 9955 flops (104 spares), 17 chains inverting,
          123 clock gates, lengths as in the stitch report; walking one and alternating shifted
          through every chain; every clock gate shut until reset and open on each of its edges
    PASS  reset_x: 200 core and 20 ring cycles read after reset, 0 unknown control outputs
    PASS  slvt_share: 4.0 % of 58560 logic cells are SLVT (LVT 6501, RVT 49738, SLVT 2321), limit 32 %
    PASS  m6_straps: 12.5 % of M6 tracks covered (523 of 4185, 89 strap shapes), limit 15 %
    PASS  m7_straps: 11.6 % of M7 tracks covered (484 of 4185, 49 strap shapes), limit 25 %
    PASS  utilization: 52.84 % (cells and taps 8873 um2, macros 27818 um2, core 69443 um2)
    PASS  gds_layers: no shapes above M7 in 6_final.gds of top txfa: M8 0, M9 0, V7 0, V8 0
    PASS  read_latency: 4 cycles, limit 5, largest over 12 runs, in run test=workload
    PASS  fill_cycles: 2565 cycles, limit 2600, largest over 12 runs, in run test=ppdu
    PASS  timing_model: txfa_SS.lib at SS, 1860 port paths within 5 ps above and 20 ps below flat slack
    PASS  timing_model: txfa_TT.lib at TT, 1860 port paths within 5 ps above and 20 ps below flat slack
    PASS  timing_model: txfa_FF.lib at FF, 1860 port paths within 5 ps above and 20 ps below flat slack
    PASS  hold_cells: 876 hold buffers and delay cells in 6_final.def (310 named hold*, 872 delay cells), limit 1000

and ``make signoff`` ended with ``signoff: own_checks exit 0``. The bench,
gate-level runs, coverage (100% and 99.4%) and mutants (30 of 30, 19 of
20, survivor 99 as before) passed as in run 39.

Run 45 is ``signoff run -j 8 signoff/txfa.toml --release --out
build/signoff_release`` on the checkout of run 44, brought to commit
``d0eb733``, which adds only run 44's figures to ``runs/signoff.csv``. It
read the build of run 44, took 53 minutes (3,150 s) and ended with::

    PASS  sdc          21 of 21 items passed, 2680 s
    PASS  drc          3 of 3 items passed, 2777 s
    PASS  mutants      2 of 2 items passed, 2812 s
    PASS  routing      6 of 6 items passed, 3135 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS txfa: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` gives ``"release": true`` and no check not run, and no
pending list exists: the project's pending rows of the candidate were
removed in ``525ff9d``, since both own checks pass. Every recorded figure of
run 44 was met again.

Commit ``79a0bbd`` then changes a comment of ``flow/timing.tcl`` and nothing
else in the flow. ``make NUM_CORES=8`` at ``c46d607``, which holds it,
redid every stage and gave the final DEF of runs 43 and 44 (MD5
``ae0aac9c``) and views equal to those committed. ``HOME=$(mktemp -d) bash
.ci/run`` on clean clones gave ``4 passed, 0 failed`` for ``525ff9d`` (988
s) and for ``c46d607`` (998 s).
