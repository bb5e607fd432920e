.. ===========================================================================
.. scan_tree_order.rst : scan chains stitched again in clock tree order
.. ===========================================================================

===================================
Scan chains in clock tree order
===================================

1 Symptom
=========

The routed database of run 11 held 5,285 hold buffers. Of these, 2,972 sit
on buffer chains that end only at scan inputs (``SI``), and the worst hold
slack at FF was a shift path inside one lane
(``g_lane[4].u_lane.u_command.command[8]`` to ``command[10]``, +8.8 ps).
A 10 ns shift had taken about 5% of the placed cells in hold repair.

2 Cause
=======

The chains were stitched after global placement, ordered by location in
10 um bands, before the clock tree existed. Neighbours in a chain then sat
on different leaf nets and clock gates. A shift step from a flop on an early
leaf to one on a late leaf must cover the whole skew between them at FF,
and with the 5% derates on both clock paths a step of that kind needs two
or three buffers.

3 Fix
=====

The clock tree stage now takes the chains apart once the tree and the SRAM
taps stand, before any repair, and stitches them again in tree order
(``flow/scan_order.tcl``, with the procedures it shares with the first
stitch in ``flow/scan_common.tcl``):

- flops are grouped by the net at their clock pin, and a synchronizer pair
  joins the leaf of its first stage, so its stages stay consecutive;
- the leaves of each domain are walked by their centres in 20 um bands and
  cut at leaf edges into chains of about equal length, so that no chain
  exceeds 400 flops;
- within a chain the leaves go from the latest mean arrival at FF to the
  earliest, and within a leaf the flops follow the nearest neighbour.

The first stitch by location still runs after global placement, so that the
placed netlist that CI proves equal to the RTL carries chains; its DEF is
unchanged by the move of the shared procedures. The second stitch removed 72
buffers that placement repair had put on the old chain nets. The stage log
of run 15 gives::

    scan_order: chains taken apart, 72 buffers on them removed
    scan_order: 28 chains of 136 to 382 flops over 352 leaves, 324 of 324 steps
        between leaves from a later or equal arrival to an earlier one

The scan shift simulation, the floorplan and scan check and the equivalence
proof of the final netlist follow the new chains and passed on run 15
(28 chains, 9,850 flops, longest 382) and on run 18 (longest 387).

4 Result
========

Hold buffers are counted on the routed database by following each one
forward through further hold buffers: a buffer is on a shift path when
every pin that its chain ends at is a scan input. Run 11 is the signed-off
layout, run 12 the chains in tree order alone, run 15 adds the
rebalanced tree of ``runs/port_hold.rst`` and run 18 the placement regions
of ``runs/floorplan_fences.rst``. Setup is at SS and hold at FF,
read by the router's extraction.

====================================== ========= ========= ========= =========
Figure                                 Run 11    Run 12    Run 15    Run 18
====================================== ========= ========= ========= =========
hold buffers                           5,285     2,432     2,166     2,014
on shift paths only                    2,972     111       98        79
on functional paths                    2,303     2,321     2,068     1,935
behind an input port buffer            1,804     1,848     1,587     1,381
cells without fill and taps            61,067    --        57,989    57,937
cell area (um2)                        36,929    36,683    36,645    36,635
setup WNS, SS (ps)                     +21.8     +29.4     +27.6     +28.6
hold WNS, FF (ps)                      +8.9      +10.0     +6.6      +10.7
====================================== ========= ========= ========= =========

The count on shift paths fell from 2,972 to 79, under the aim of 1,000.
The remaining ones sit at steps between chains' ends and the scan ports,
and at the few synchronizer pairs whose stages hang on different leaves.
At sign-off, run 11 against run 19 (the layout of run 18), power and the
worst hold path of each mode were as follows.

======================= ============================================ ============================================
Figure                  Run 11                                       Run 19
======================= ============================================ ============================================
power, workload, TT     86.7 mW                                      85.9 mW
worst hold, func, FF    +8.8 ps, ``g_lane[4].u_lane.u_command``      +11.3 ps, ``g_lane[1].u_lane.u_command``
                        ``command[8]`` to ``command[10]``            ``command[11]`` to ``command[12]/SI``
worst hold, shift, FF   +8.8 ps, the same path                       +11.3 ps, the same path
======================= ============================================ ============================================

Both worst hold paths are scan steps. In run 19 it joins two flops of one
leaf and has no hold buffer. The full margins are in
``runs/signoff_closure.rst``.
