.. ===========================================================================
.. floorplan_fences.rst : placement regions for the floorplan as specified
.. ===========================================================================

=======================================
Placement regions of the floorplan
=======================================

1 Symptom
=========

The specification places the lanes along the west edge in lane order,
lane 0 at the top, the read capture registers at the bottom of each bank
channel beside the SRAM read data pins, and the request and response
registers beside their pins on the east edge. Without regions the layout of
run 11 did none of this. Lanes ran 0, 2, 1, 3, 4, 5, 7, 6 from the top, each
spread over 120 to 160 um east to west, and the capture registers of banks
2 and 3 sat up to 40 um east of their channels. An earlier trial with
fences (``runs/floorplan.rst``) had lost 95 ps and was rejected.

2 Cause of the 95 ps
====================

The fence trial was rebuilt by query: each bank's capture region is found
from the ``rd_out`` pins of its two SRAMs and spans its channel from the core
edge to 1.08 um above the highest read data pin. Three mechanisms were read
from the paths.

- The regions were still in place when the clock tree was built. Clock and
  repair buffers belong to no region, so legalization pushed them out of
  the channels: bank 0's gate buffer landed 65 um above its 42 registers.
  To balance this the tree builder built the whole tree later (487 to
  499 ps of latency at SS against 352 to 369), and a port path from
  ``u_read_port.response_data[2]`` to ``map_rsp_data[2]`` fell to
  -35.5 ps against a reference register on the mean.
- With capture registers in the channels and response registers at the
  east edge, the crossing of the SRAM row lies in one stage. At placement
  ``g_bank[0]...read_data[8]`` to ``u_read_port.response_data[8]`` read
  -95.9 ps (nine buffer stages, 957.7 ps against 861.8 required), which is
  the record's figure. The clock stage's repair closes it (+228 to +312 ps).
- Left free, some response registers moved west to the capture registers,
  up to 200 um from their pins, and their port paths, with 308 ps of
  budget, lost 210 ps at placement.

3 Fix
=====

``flow/fences.tcl`` builds five kinds of exclusive region before global
placement, each found by query from pins, macros and register names:

- a capture region in each bank channel, holding the registers behind the
  read data pins, their select logic, their clock gate and its registers;
- the response registers behind ``map_rsp_*`` in the east strip, up to
  the highest response pin;
- the request registers behind ``map_req_*`` in a strip 20 um deep along
  the east edge, level with the request pins;
- one region per lane, stacked by the height of its encoder pins in whole
  rows, as wide as its registers and unshared logic need at 65%.

The clock stage removes every region before the port buffers and the tree,
so that tree and repair buffers go where their loads are.

4 Result
========

The trials below ran on place seeds 1 to 3 of the layout of run 11
(setup WNS at SS in ps, from each stage's report).

============================================ ===================== ====================
Trial                                        Placement             Clock tree
============================================ ===================== ====================
no regions                                   +32.7, +51.9, +40.7   +14.2, +1.7, +21.8
capture regions kept through the tree        +45.6, +32.7          -6.7, -55.8
capture regions, removed before the tree     +45.6, +32.7, -210.9  +30.0, +3.2, +4.3
capture, response and lane regions, removed  +24.1, -72.3, -97.0   +21.6, +9.8, +10.0
============================================ ===================== ====================

The last trial, with the tree order chains and the rebalanced tree of
``runs/scan_tree_order.rst`` and ``runs/port_hold.rst``, the request region
and the M7 straps drawn to the die edge, is run 18 in the run table. The
worst negative slack at placement comes from long paths that the regions
themselves create (the row crossing, ``scan_in[0]`` to a capture register),
which the clock stage's repair closes. Registers of run 18 lie as follows
(x and y in um, from the final DEF).

==================== ======== ===================== =====================
Group                Flops    x                     y
==================== ======== ===================== =====================
capture, bank 0      39       29.6 to 34.7          2.4 to 11.9
capture, bank 3      39       195.6 to 201.9        2.2 to 7.8
lane 0               1,012    2.5 to 108.6          253.8 to 265.4
lane 7               1,012    2.3 to 111.2          170.9 to 182.2
request              13       245.7 to 245.8        175.8 to 183.3
response             157      227.2 to 264.0        2.7 to 55.6
write scheduler      268      98.6 to 131.9         170.1 to 254.3
==================== ======== ===================== =====================

Lanes now run 0 to 7 from the top, each in a band of 11.9 um level with its
pins. Routing, sign-off timing and hold of run 18 are in the run table and
``runs/signoff_closure.rst``. Only one lane utilization (0.65) and one
request depth (20 um) were run.
