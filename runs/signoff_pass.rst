.. ===========================================================================
.. signoff_pass.rst : whole sign-off from a clean checkout
.. ===========================================================================

=====================================
Whole sign-off from a clean checkout
=====================================

1 Run
=====

Run 11 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh
clone of commit ``4292925``, with an empty home folder. It rebuilt every
stage from synthesis to the GDS (about 3 minutes), ran the whole sign-off
with eight threads (43 minutes) and then the own checks. It fixed the items
that the first whole run (run 7, runs/signoff_first.rst) failed: the design
file list, the scan ports' budgets in func, the crossings, the port buffers,
the bench's judgement of the mapper response before reset, and the
surviving mutants.

The next commit, ``2b3c7af``, fixes the derived core side in the flow
settings. Its layout was rebuilt with ``make gds`` on eight threads, and its
final DEF is byte-identical to that of run 11 (MD5 ``e4b218ac``).

2 Verdict
=========

The closing lines of the sign-off command and of the own checks were::

    PASS  slack        36 of 36 items passed, 1099 s
    PASS  ir           2 of 2 items passed, 1837 s
    PASS  mutants      2 of 2 items passed, 1992 s
    PASS  drc          3 of 3 items passed, 2167 s
    PASS  routing      6 of 6 items passed, 2596 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  scan_shift: 28 chains of 136 to 360 flops, 9850 flops, 6 chains inverting, 16 clock gates
    PASS  reset_x: 200 core and 20 ring cycles read after reset, 0 unknown control outputs
    PASS  slvt_share: 3.6 % of 61057 logic cells are SLVT (LVT 5534, RVT 53333, SLVT 2190), limit 32 %
    PASS  m6_straps: 11.5 % of M6 tracks covered (482 of 4185, 82 strap shapes), limit 15 %
    PASS  m7_straps: 11.6 % of M7 tracks covered (484 of 4185, 49 strap shapes), limit 25 %
    PASS  gds_layers: no shapes above M7 in 6_final.gds of top txfa: M8 0, M9 0, V7 0, V8 0
    PASS  read_latency: 4 cycles, limit 5, from run.test=workload.log
    PASS  fill_cycles: 2101 cycles, limit 2600, from run.test=workload.log

The checks that did not apply are: frozen (no ECO), antenna (ASAP7 has no
antenna rules), rebuilt (no committed view), levels (one level), faults (no
fault entry) and record, which this run wrote. The SRAM timing views are
typical only, so every figure of a path through an SRAM, and the SRAM power
in the IR drop, are estimates. The IR drop is static with ideal supplies at
the 24 VDD and 25 VSS strap pins on M7, so the drop of the chip's own grid
comes on top of it.

3 Figures
=========

The main figures of ``report.json`` are listed below.

================================= ================== ==================
Figure                            Run 11             Run 7
================================= ================== ==================
setup slack, func, SS             +21.4 ps           +22.7 ps
hold slack, func, FF              +8.8 ps            +9.3 ps
setup slack, shift, SS            +721 ps            +723 ps
hold slack, shift, FF             +8.8 ps            +9.3 ps
clock latency (SS)                329 ps             331 ps
clock skew                        45.4 ps            45 ps
port skew                         22.9 ps            23.0 ps
clock pin slew, TT                38.7 ps            38.8 ps
IR drop                           1.02% (7.1 mV)     1.03% (7.18 mV)
power, workload                   86.7 mW            83.6 mW
synthesized cells                 51,997             51,997
placed cells                      61,057             60,908
utilization                       53.18%             53.17%
router violations, DRC markers    0, 0               0, 0
lines, branches covered           100%, 99.4%        95.6%, 92.7%
mutants caught, all and control   100%, 95%          63.3%, 70%
================================= ================== ==================

The worst setup path enters at ``map_req_last`` and ends at
``u_read_port.last_q``, with the 625 ps input budget, an input buffer and
four hold buffers. Its slack is +21.4 ps. The worst hold path at FF is a
scan shift from ``g_lane[4].u_lane.u_command.command[8]`` to
``command[10]``, with +8.8 ps.

4 Not judged here
=================

The sign-off command does not trace scan chains, time the block at a top
level, or check the SRAMs' insides, for which the kit has only abstracts.
The own checks cover the scan shift, the unknown state after reset, the Vt
share, strap coverage, GDS layers and the bench figures. The outline's 52%
is judged in CI on the placed database.
