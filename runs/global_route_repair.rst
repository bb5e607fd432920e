.. ===========================================================================
.. global_route_repair.rst : setup repair on global routes
.. ===========================================================================

================================
Setup repair on global routes
================================

1 Symptom
=========

The global route stage of run 3 read setup WNS of +8.0 ps at SS and hold WNS
of -6.3 ps at FF on the routed estimates, with no overflow (``Total ... 0 /
0 / 0`` in the final congestion report). Setup repair with a margin of 5 ps
then resized 7,197 cells, 4,828 of them to another threshold flavour and
most of them on paths that met, and raised setup WNS to +25.4 ps. The hold
repair after it found 697 endpoints under its 10 ps margin and inserted
2,678 buffers. The stage's timing report read as follows
(``5_1_global_route_timing.txt``).

::

    before repair
    slow  setup WNS      8.0 ps  TNS        0.0 ps  hold WNS     10.2 ps
    fast  setup WNS    148.4 ps  TNS        0.0 ps  hold WNS     -6.3 ps
    after repair
    slow  setup WNS     25.4 ps  TNS        0.0 ps  hold WNS     17.3 ps
    fast  setup WNS    147.0 ps  TNS        0.0 ps  hold WNS     10.1 ps

2 Cause and fix
===============

The repair also resizes cells on paths that meet, and the faster flavours
that it picks shorten hold paths. Setup repair at global route now runs only
when setup WNS at SS is under the margin. With the tree built without
non-default rules (run 7), setup WNS at global route was +10.0 ps, so no
setup repair ran, and hold repair inserted 1,996 buffers.

============================== =========== ===========
Figure at global route         Run 3       Run 7
============================== =========== ===========
setup WNS before repair (ps)   +8.0        +10.0
cells resized by setup repair  7,197       0
hold buffers                   2,678       1,996
setup WNS after repair (ps)    +25.4       +9.5
hold WNS after repair (ps)     +10.1       +10.1
============================== =========== ===========

3 Not checked
=============

Runs 3 and 7 differ in the clock tree as well (non-default rules on its
upper nets in run 3), so the hold buffer counts are not a clean comparison.
