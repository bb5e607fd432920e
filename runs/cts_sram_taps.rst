.. ===========================================================================
.. cts_sram_taps.rst : SRAM clock taps chosen on unestimated wires
.. ===========================================================================

==================================
SRAM clock taps of the clock tree
==================================

1 Symptom
=========

The clock stage disconnects the clock pins of the ten SRAMs, builds the
register tree, and then gives each SRAM a BUFx4 beside its pin whose input
tries every net from the port down to the nearest ungated register. The net
whose arrival at FF comes closest to 35 ps ahead of the mean register
arrival is kept. In run 1 the target was 82.6 ps, with registers at 117.6 ps
on average, and six SRAMs were tapped on the port net ``clk`` itself, the
other four on ``clknet_0_clk``, as listed below (``4_cts_sram_taps.txt``).

::

    u_grid_s1_a.u_macro                  clk                              90.0
    u_grid_s3_b.u_macro                  clk                             137.7
    u_table_0.u_macro                    clknet_0_clk                    108.8

The port net then carried about 700 um of extra wire, and the latency of the
register tree at SS grew from the builder's 381 to 401 ps to 613 ps. Hold
repair inserted 5,368 buffers, and setup repair resized 17,922 cells.

2 Cause
=======

The mean register arrival was read right after ``clock_tree_synthesis``,
before ``estimate_parasitics``, so the timer saw the tree without its wires.
The target was then 80 ps too early, and only the trunk could reach it.

3 Fix and result
================

The stage now estimates the wires before it reads the arrivals. In run 2 the
target was 161.3 ps against a mean of 196.3 ps, and the taps landed on
level 2 and 3 nets of the ungated tree (``clknet_2_1_0_clk``,
``clknet_3_0__f_clk``) and on a leaf net for the descriptor tables. The
figures are compared below (SS setup, FF hold, both before global routing).

===================================== =========== ===========
Figure                                Run 1       Run 2
===================================== =========== ===========
SRAM tap target, FF (ps)              82.6        161.3
register tree latency, SS (ps)        up to 613   up to 447
hold buffers                          5,368       4,178
setup WNS at SS (ps)                  +2.8        +10.7
hold WNS at FF (ps)                   +9.9        +9.9
===================================== =========== ===========

4 Taps on the final tree
========================

The choice is now made twice, the second time with every other tap in
place and the registers' mean read again. On run 9 the second round kept
the nets of the first. The taps and their arrivals at FF with all taps in
place are listed below (``4_cts_sram_taps.txt``), against a target of
157.6 ps and a register mean of 192.6 ps.

::

    SRAM                     tap net                 arrival
    u_grid_s0_a.u_macro      clknet_leaf_0_clk         159.2
    u_grid_s2_a.u_macro      clknet_leaf_1_clk         137.6
    u_grid_s3_a.u_macro      clknet_leaf_0_clk         184.5
    u_table_0.u_macro        clknet_leaf_0_clk         174.9

Six SRAMs lead the registers by 33 to 56 ps, and the two grid SRAMs of
stream 3 and both descriptor tables by only 8 to 18 ps, since no net on
their paths arrives closer to the target. On the routed database of run 9,
58 single-fanout buffers stand in front of the 572 SRAM input pins. Of the
5,285 hold buffers, 2,165 end at a scan input (SI) and 2,140 feed further
hold buffers, most of them on scan paths; 325 end at a D pin, 624 at other
logic and 31 at an SRAM pin.

5 Not checked
=============

Only the nets on the way to the nearest ungated register are tried, so a
tree net nearer the target elsewhere is not. The taps of seven SRAMs share
one net, ``clknet_leaf_0_clk``, which adds several hundred microns of wire
to it.
