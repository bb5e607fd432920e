.. ===========================================================================
.. signoff_first.rst : first sign-off runs on the routed layout
.. ===========================================================================

=====================================
First sign-off of the routed layout
=====================================

1 Layout that could not be read
===============================

Run 6 reached the GDS, and sign-off stopped every layout, timing and
netlist check at its first step. The export reads the DEF on the kit's
nine-layer technology LEF, and the non-default rule that the tree builder
had made on the seven-layer stack has no entry for M8 and M9.

::

    [WARNING ODB-0387] error: Non-default rule (CTS_NDR_0) has no rule for layer M8.
    [WARNING ODB-0387] error: Non-default rule (CTS_NDR_0) has no rule for layer M9.

The tree is now built with ``-apply_ndr none``, so the DEF holds no
non-default rule. The DEF of run 7 then loaded in a plain OpenROAD session
on the kit's LEFs without a warning, and the full sign-off ran.

2 Result of the full run
========================

``signoff run -j 4 -v signoff/txfa.toml`` on run 7 took 79 minutes. It
passed 22 checks and failed 7: design, mutants, gatesim, crossings,
electrical, sdc and record. The layout figures are listed below
(``report.json``).

============================= ======================= =====================
Figure                        Value                   Limit
============================= ======================= =====================
setup slack, func, SS         +22.7 ps                at least 0
hold slack, func, FF          +9.3 ps                 at least 0
hold slack, shift, FF         +9.3 ps                 at least 0
clock latency                 331 ps
clock skew                    45 ps
port skew, clk, TT            23.0 ps                 at most 48.1 ps
clock pin slew, TT            38.8 ps                 at most 60 ps
router violations             0                       0
IR drop, VSS                  1.03% (7.18 mV)         at most 3%
utilization                   53.17%
cell area                     8,834 um2
wire length                   365,612 um
power                         83.6 mW
============================= ======================= =====================

The worst setup path runs from ``map_req_tone[10]`` to
``u_read_port.tone_q[10]``, and the worst hold path is the scan shift from
``g_lane[1].u_lane.u_command.command[8]`` to ``command[7]/SI``. Routing,
DRC (146 of 729 windows, 258 rules), LVS, placement, grid, IR drop, power,
clocks, slack, constrained, exceptions, parasitics and the macros passed.

3 Failing checks
================

The failing items are listed below. Only the port buffers belong to the
layout stages.

============ ============================================================
Check        Finding
============ ============================================================
electrical   ``port_buffers``: 54 ports meet logic with no buffer or pad
             between (``desc_data[13]`` and 53 more)
design       ``files``: the design file names ``flow/config.mk``, which
             does not exist
sdc          ``scan_in*`` and ``scan_out*`` have no ``[[timing.port]]``
             entry in func for input and output delay, driver and load
crossings    ``unlisted/func``: 79 crossings have no ``[[crossing]]``
             entry (both reset synchronizers, the core reset into the
             ring node, the request and acknowledge synchronizers)
gatesim      the workload fails on the synthesized and the final netlist
             from the all-ones start (``response at edge 1 without a
             request``)
mutants      ``all``: 63.3% caught, at least 85% needed (control 70%
             passes)
record       ``runs/signoff.csv`` has no row for txfa
============ ============================================================

4 Port buffers
==============

Placement never buffered the ports, and the repairs had left buffers on
some of them only. The clock stage now runs ``buffer_ports`` with
``set_opt_config -keep_port_buffers 1``, which added 678 input and 244
output buffers, and ``insert_buffer`` puts a BUFx4 on ``scan_en`` and
``test_mode``, which sit under case analysis (run 9; run 8 had
``buffer_ports`` alone). On the routed database of run 9 every input port
then drives only buffers and every output port is driven by one, by a
script over the database. The effect on the stage figures is listed below.

============================== =========== =========== ===========
Figure                         Run 7       Run 8       Run 9
============================== =========== =========== ===========
setup WNS at SS, routed (ps)   +20.4       +36.3       +21.8
hold WNS at FF, routed (ps)    +9.5        +7.2        +8.9
hold buffers, all stages       5,958       5,202       5,285
router violations              0           0           0
area (um2)                     36,922      36,922      36,929
============================== =========== =========== ===========

5 Layout checks of run 9
========================

``signoff run -j 4 -v signoff/txfa.toml --only
electrical,slack,clocks,routing,drc,lvs,placement,equiv --out
build/signoff/txfa.layout`` took 62 minutes and passed all 8 checks
(``port_buffers``: 0 ports without a buffer). Its figures are listed below.

============================= ======================= =====================
Figure                        Value                   Limit
============================= ======================= =====================
setup slack, func, SS         +21.4 ps                at least 0
output setup slack, func, SS  +99.4 ps                at least 0
hold slack, func, FF          +8.8 ps                 at least 0
router violations             0                       0
============================= ======================= =====================

The worst setup path now runs from ``map_req_last`` to
``u_read_port.last_q``, through the new input buffer, and the worst hold
path is again a scan shift into ``g_lane[4].u_lane.u_command.command[10]/SI``.

6 Not checked
=============

The two SRAM macros have no layout in the kit, so the GDS holds them as
empty cells, which sign-off reads as their LEF pins. DRC ran on a fifth of
the die's windows.
