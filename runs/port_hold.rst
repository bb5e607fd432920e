.. ===========================================================================
.. port_hold.rst : hold buffers on the worst setup path at the ports
.. ===========================================================================

=======================================
Hold buffers on port paths
=======================================

1 Symptom
=========

The worst setup path of run 11 at SS (+21.4 ps at sign-off) entered at
``map_req_last`` and ended at ``u_read_port.last_q``, and four of its five
cells were hold buffers. Read again on the routed database at FF, the same
input needs them because its capture register is clocked 46 ps after the
register that stands for the mean arrival::

    170.3  g_lane[5].u_lane.u_command.command[23]/CLK   reference, early
      0.0  input external delay (minimum)
     20.2  input4463/Y (BUFx2)
     72.5  hold6099, hold6100, hold6101, hold9091
    216.1  u_read_port.last_q/CLK                        capture, late
     15.4  uncertainty and library hold time
     33.3  slack (MET)

2 Cause
=======

Port delays count from the mean register arrival, and the minimum input
delay is 0. The reference register and the capture register are reached
over two clock paths that share no credit, so the 5% early and late
derates alone leave a register that sits on the mean about 19 ps short of
hold at FF, less its input buffer's 20 ps. Any register later than the mean
adds its lateness to that.

The port registers' offsets from the mean were read at three points of the
clock stage of run 12 (median over the registers that each group of inputs
reaches, FF and SS, on estimated wires):

============================= ============= ============= =============
Point of the clock stage      mapper        descriptor    encoder
============================= ============= ============= =============
tree as built                 +2.0, -1.8    +6.4, +0.6    +0.8, 0.0
after the SRAM taps           +26.2, +30.0  +30.7, +32.6  -2.3, -3.8
end of the stage              +26.0, +29.9  +30.4, +32.3  -2.2, -3.7
============================= ============= ============= =============

The tree builder leaves the registers behind no clock gate (1,310 of 9,714,
among them the descriptor store and the read port) on the mean. The ten
SRAM clock taps are then hung on the nets that lead to those registers,
whose load and wire make that branch about 30 ps later. The mapper and
descriptor port registers then needed three to seven hold buffers an input,
and those buffers lay on the worst setup paths of every later run.

3 Trials
========

Four changes were tried at the clock stage and judged after routing or at
the clock stage alone.

- Run 13 gave the mapper request registers a clock buffer of their own,
  tapped as early at FF as kept them within 30 ps of the mean at both
  corners. Their input paths took 14 hold buffers instead of 25, but the
  taps loaded the tree, and setup at SS fell to +23.1 ps.
- Run 14 did the same for the descriptor registers. Their hold buffers fell
  from 318 to 73 at the clock stage, but setup fell to +16.6 ps and hold to
  +6.9 ps after routing.
- Moving the free branch's root one level up, above the buffer that drives
  the lane clock gates, put those registers 30 ps ahead of the mean at FF
  and 51 ps ahead at SS, past the 48 ps that sign-off allows at port
  registers.
- The tree builder without timing, without useful skew, and the tree
  repair run before the taps left the offsets as they were.

4 Fix
=====

The clock stage now evens the tree out to 10 ps of skew once the SRAM taps
hang on it, before the chains are stitched and before any repair
(``rebalance_clock_tree`` in ``flow/cts.tcl``). Run 15 gives:

====================================== ============= =============
Figure                                 Run 12        Run 15
====================================== ============= =============
mapper registers, offset FF, SS (ps)   +15.5, +12.8  +4.6, -6.8
descriptor registers, offset FF, SS    +19.9, +19.5  +5.3, -10.5
hold buffers behind mapper inputs      25            23
hold buffers behind descriptor inputs  340           129
hold buffers behind encoder inputs     1,445         1,401
hold buffers in all                    2,432         2,166
``map_req_last`` path, setup SS (ps)   --            +53.1
setup WNS, SS (ps)                     +29.4         +27.6
hold WNS, FF (ps)                      +10.0         +6.6
====================================== ============= =============

Offsets are medians on the routed databases. The worst setup path of run 15
is a lane command path with no hold buffer
(``g_lane[3].u_lane.u_command.command[8]`` to ``held_scale[26]``,
+27.6 ps). The ``map_req_last`` path keeps three hold buffers, because a
port register on the mean still needs the derates' 19 ps, and its setup
slack is +53.1 ps. The budget of 625 ps and the minimum of 0 are unchanged.

Sign-off's slack, clocks, electrical and sdc checks, run alone on the
layout of run 15 (run 15s), passed with setup +39.2 ps at SS in ``func``,
hold +10.4 ps at FF in both modes and 13.2 ps of skew at the port
registers, against 22.9 ps in run 11 and the 48.1 ps allowed.
Sign-off margins per mode, with the class of the worst paths, are in
``runs/signoff_closure.rst``.
