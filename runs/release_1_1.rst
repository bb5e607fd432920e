.. ===========================================================================
.. release_1_1.rst : sign-off and release bars of txfa 1.1
.. ===========================================================================

=======================================
Release 1.1 sign-off
=======================================

1 Runs
======

Run 26 was ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean
checkout of ``3225c25``. It rebuilt release 1.0 to the DEF of run 19 (MD5
``6b5ba5f7``) and gave ``SIGNOFF PASS txfa`` (29 passed), but every check of
the ECO's configuration stopped at once::

    ERROR design       0 of 1 items passed, 0 s
            error run: design: there is no file build/eco/design.json
    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/eco/synth/txfa.v

``make signoff`` built the ECO's layout and views but not its patched copy
and synthesis, which had been made by hand in the working tree. Commit
``2a59ebf`` makes ``make signoff`` and ``make`` build them first, and run
26 was stopped in its own checks.

Run 27 is the same command on a clean checkout of ``2a59ebf``, on eight
threads. It rebuilt release 1.0 (DEF MD5 ``6b5ba5f7``, that of run 19) and
the ECO on it (DEF MD5 ``0f8636b7``, that of the working tree's run 24
flow), signed off both configurations, recorded the figures of both in
``runs/signoff.csv`` and ran the own checks on both netlists. Release 1.0's
recorded figures came out unchanged.

Run 28 is ``signoff run -j 8 signoff/txfa_eco.toml --release --out
build/signoff_release`` on the checkout of run 27, brought to commit
``49371e8``, which adds only the figures that run 27 wrote. It read the
build of run 27.

2 Verdicts
==========

The ECO's sign-off in run 27 ended with::

    PASS  frozen       5 of 5 items passed, 561 s
    PASS  rtl          7 of 7 items passed, 1097 s
    PASS  slack        36 of 36 items passed, 1478 s
    PASS  mutants      2 of 2 items passed, 2016 s
    PASS  ir           2 of 2 items passed, 2609 s
    PASS  drc          3 of 3 items passed, 2612 s
    PASS  sdc          21 of 21 items passed, 2627 s
    PASS  routing      6 of 6 items passed, 2933 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txfa_eco: 30 passed; not applicable: antenna, levels, faults, record

Release 1.0's, in the same run, ended with ``SIGNOFF PASS txfa: 29 passed;
not applicable: frozen, antenna, levels, faults, record``.

The goal items of the ECO were::

    bench_max_fill_cycles   2565 (at most 2600)
    bench_max_read_latency  4 (at most 5)
    die_area_um2/min        71738 (at least 71738)
    die_area_um2/max        71738 (at most 71739)
    cells_added             10 (at most 12)
    cells_moved             0 (at most 0)
    nets_rerouted           33 (at most 40)
    setup_slack_ns          0.038648 (at least 0.0336)
    hold_slack_ns           0.011254 (at least 0.0063)

The own checks ended with ``own-checks: 6 passed, 0 failed`` on release
1.0 and ``own-checks: 7 passed, 0 failed`` on release 1.1, whose set adds
the floorplan and scan check. The lines of release 1.1 were::

    PASS  scan_shift: 28 chains of 136 to 388 flops, 9851 flops, 9 chains inverting, 16 clock gates,
          lengths as in the stitch report; walking one and alternating shifted through every chain
    PASS  reset_x: 200 core and 20 ring cycles read after reset, 0 unknown control outputs
    PASS  slvt_share: 3.9 % of 57937 logic cells are SLVT (LVT 5541, RVT 50122, SLVT 2274), limit 32 %
    PASS  gds_layers: no shapes above M7 in 6_final.gds of top txfa: M8 0, M9 0, V7 0, V8 0
    PASS  fill_cycles: 2565 cycles, limit 2600, largest over 12 runs, in run test=ppdu
    PASS  timing_model: txfa_SS.lib at SS, 1860 port paths within 5 ps above and 20 ps below flat slack
    PASS  scan_chains: 28 chains for 28 scan ports, 9851 flops, longest 388, one clock each,
          synchronizers whole

Run 27 took 136 minutes: about 11 for the rebuild of both releases and
their views, 50 for each sign-off and 25 for the own checks of both.

Run 28, under the release bars, took 44 minutes and ended with::

    PASS  drc          3 of 3 items passed, 2328 s
    PASS  ir           2 of 2 items passed, 2376 s
    PASS  routing      6 of 6 items passed, 2609 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS txfa_eco: 31 passed; not applicable: antenna, levels, faults

``report.json`` gives ``"release": true`` and no check not run, and no
pending list exists. Every recorded figure of run 27 was met again.

3 IR drop at the landings
=========================

The ECO's IR items, static at TT on the workload with each rail fed at the
points of ``signoff/txfa_eco_supply.toml``, were::

    drop/VDD  1.4273 % (at most 3), 9.99 mV at u_table_0.u_macro (133.736, 254.88)
    drop/VSS  1.883 % (at most 3), 13.2 mV at u_table_0.u_macro (133.736, 254.496)
    note: static, with ideal supplies: VDD at the 192 points of power.sources;
          VSS at the 200 points of power.sources

These equal run 23's on the 1.0 layout (runs/ir_landings.rst). The hand
estimate of the strap drop at that pitch is 0.37%, and the chip's share is
3% less 1.88%, which is 1.12% (integration notes, section 2.4).

4 Figures
=========

The table compares release 1.1 with release 1.0, both from run 27.

==================================== ================== ==================
Figure                               Release 1.1        Release 1.0
==================================== ================== ==================
setup slack at SS, func and shift    +38.6 ps, +700 ps  +38.6 ps, +700 ps
hold slack at FF, func and shift     +11.3 ps           +11.3 ps
power on the workload, TT            85.890 mW          85.889 mW
static IR drop, VDD and VSS          1.43%, 1.88%       0.74%, 0.88%
synthesized cells                    52,236             51,997
placed cells                         57,937             57,927
registers                            9,851              9,850
wire length                          362,228 um         362,176 um
coverage, lines and branches         100%, 99.4%        100%, 99.4%
mutants caught, all and control      100%, 100%         100%, 95%
==================================== ================== ==================

The synthesized count of release 1.1 is that of the patched RTL, which is
the reference of the equivalence checks and not the source of the ECO.
