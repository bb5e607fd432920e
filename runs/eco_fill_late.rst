.. ===========================================================================
.. eco_fill_late.rst : the fill_late ECO on the routed 1.0 layout
.. ===========================================================================

=======================================
ECO of release 1.1: STATUS.fill_late
=======================================

1 Change
========

Release 1.1 adds ``STATUS.fill_late`` (bit 7), set when a fill ends with a
fill time above 2,600 cycles (interface datasheet, section 8.4). The RTL
change is ``eco/fill_late_rtl.patch``, which widens the status register of
``txfa_regs`` by one bit. Release 1.0 stays as it is: ``make`` still builds
its database from the frozen RTL and scripts, and the ECO starts from that
database (``build/pnr/results/6_final.odb``, DEF MD5 ``6b5ba5f7``).

The 1.0 layout has no spare cells, so every new cell goes into free sites
on all layers. ``eco/cells.tcl`` finds its nets by query, with no
resynthesis:

* the fill time bus and its valid, at the QN pins of
  ``u_grid_ctrl.fill_cycles[*]`` and ``fill_cycles_valid``;
* the STATUS write strobe, the core reset and bit 6's set event, as the
  inputs of the next-state gate of ``u_regs.status[6]`` whose fan-in
  reaches ``u_reg_bridge.access_write``, ``u_core_reset_sync`` or neither;
* the STATUS address match, behind the inverter at the strobe's OR gate;
* write data bit 7 at the QN pin of ``u_reg_bridge.access_wdata[7]``;
* read data bit 7 of the register read mux, the one input of the response
  register's gate whose fan-in reaches a ``u_regs`` register.

The first run of the stage printed the nets that it found::

    eco: set event                _021626_
    eco: write strobe, inverted   _032366_
    eco: core reset, inverted     net1766
    eco: STATUS select            _021006_
    eco: read data 7              _021029_
    eco: write data 7, inverted   _006425_
    eco: scan flop joins chain 25, now 388 flops
    eco: 10 cells added, 47 fillers removed, 31 nets touched

2 Cells
=======

The comparator works on the inverted bus, since the registers give QN
alone. With ``n`` the inverted fill time, ``fill_time > 2600`` is
``~n11 & ~(n10 & (n9 | (n8 & n7 & n6 & (n5 | (n4 & (n3 | (n2 & n1 & n0)))))))``,
checked against every 12-bit value. The next-state gate copies the OA331 of
bit 6 pin for pin, with bit 7's event, value and write data. The cells are
listed below with their place (``build/eco/reports/eco_cells.txt``).

==================================== ================ ===================== ============
Cell                                 Master           Function              Place (um)
==================================== ================ ===================== ============
``eco_fill_late_low``                AND3x1           n2, n1, n0 all 1      188.7, 253.8
``eco_fill_late_four``               OA21x2           up to bit 4           189.6, 254.1
``eco_fill_late_five``               OR2x2            up to bit 5           189.5, 253.5
``eco_fill_late_eight``              AND4x1           up to bit 8           191.0, 252.7
``eco_fill_late_ten``                OA21x2           up to bit 10          191.1, 252.2
``eco_fill_late_set``                NOR3x1           bit 11 and valid      191.0, 251.9
``u_regs.status[7]$_DFF_P_``         SDFHx1           the register          191.2, 257.6
``eco_fill_late_bit``                INVx1            value from QN         191.5, 257.0
``eco_fill_late_next``               OA331x1          set, W1C, reset       193.9, 256.8
``eco_fill_late_read``               AO21x1           read mux, bit 7       199.1, 258.1
==================================== ================ ===================== ============

Each cell takes the fillers of the nearest run of free sites in a row that
covers its width, within 20 um of the centre of the cells on its nets, and
every cell landed within 0.5 um of that centre. No other cell moved. The
47 fillers taken out are listed in ``build/eco/reports/eco_fillers.txt``,
and the five gaps left beside the new cells were filled again with
``ECO_FILLER_`` cells. The picture shows the new cells and nets
highlighted over the logic cells, fillers hidden (``make eco-image``).

.. image:: ../doc/eco_cells.png

The register is named as synthesis names it from the patched RTL, so that
both equivalence checks pair it. It takes bit 6's clock leaf, scan enable
and scan input, and drives bit 6's scan input, so chain 25 grows from 387
to 388 flops, in its clock domain and within 400.

3 Stages
========

Each stage saves its database in ``build/eco/results``. Times are on
eight threads.

============================= ======== ============================================
Stage                         Time     Result
============================= ======== ============================================
1 cells                       13 s     10 cells, 47 fillers out, 31 nets touched
2 incremental global route    2 s      31 nets routed globally
3 detailed route              4 s      0 violations
4 repair at the touched       8 s      no endpoint under the margins, 0 buffers
  endpoints
6 fill, final files and GDS   45 s     5 filler cells, GDS merged
============================= ======== ============================================

The repair stage reads the 17 register inputs on the touched nets after
extraction. The worst were +24.8 ps hold (``u_regs.status[6]`` scan
input, at FF) and +421 ps setup (the new register's D, at SS), against
margins of 10 ps and 5 ps, so nothing was repaired. Its buffer path
(delay buffers in free sites, then routing again) was therefore not
exercised in this release.

4 Frozen figures
================

The configuration ``signoff/txfa_eco.toml`` keeps ``ports``, ``pins``,
``pin_order``, ``outline`` and ``placement`` against the 1.0 DEF. The
``clock_tree`` gains a sink (the new register), and ``logic`` and
``netlist`` gain cells, so those three cannot be kept.

Sign-off counts no fill cells as removed (``cells_removed`` 0 with 47
fillers taken out). Naming the fillers under ``except`` was tried in run
25 and fails, since an exception must match a change::

    FAIL  frozen       5 of 6 items passed, 310 s
            fail listed: 47 frozen.except names that match no change: FILLER_925_3497, ...

The fillers are therefore listed in the ECO's report and here, not in the
configuration.

The ECO's own goals are derived below.

============================= ========== ====================================================
Goal                          Bound      Derivation
============================= ========== ====================================================
``cells_added``               at most 12 10 cells of the change, and a delay buffer for each
                                         of the two new register inputs (D and SI)
``cells_moved``               0          no cell of 1.0 moves
``nets_rerouted``             at most 40 31 nets whose pins change, and room for nine
                                         neighbours that the router may move
``setup_slack_ns``            at least   release 1.0's +38.6 ps, less 5 ps
                              0.0336
``hold_slack_ns``             at least   release 1.0's +11.3 ps, less 5 ps
                              0.0063
============================= ========== ====================================================

5 Sign-off
==========

Run 24 ran sign-off's logic and slack checks on the first ECO layout
(commit ``4f94d26``)::

    signoff run -j 6 signoff/txfa_eco.toml --only frozen,equiv,rtl,structure,crossings,slack

All six passed: ``cells_added`` 10, ``cells_moved`` 0, ``cells_removed``
0, ``cells_resized`` 0, ``nets_rerouted`` 33. The signed-off worst
setup (SS) and hold (FF) equal release 1.0's, since no path of the new
logic binds. The table gives each mode and corner against run 19.

======== ====== ============ ============ ============ ============
Mode     Corner Setup, 1.0   Setup, 1.1   Hold, 1.0    Hold, 1.1
======== ====== ============ ============ ============ ============
func     SS     +38.6 ps     +38.6 ps     +24.0 ps     +24.0 ps
func     TT     +142.0 ps    +142.1 ps    +18.2 ps     +18.2 ps
func     FF     +184.2 ps    +183.8 ps    +11.3 ps     +11.3 ps
shift    SS     +700.2 ps    +700.2 ps    +24.0 ps     +24.0 ps
shift    TT     +791.3 ps    +791.3 ps    +18.2 ps     +18.2 ps
shift    FF     +840.8 ps    +840.8 ps    +11.3 ps     +11.3 ps
======== ====== ============ ============ ============ ============

The final netlist was also proved against the patched RTL by the
equivalence tool (``make eqcheck-eco``, equivalent in 34 s). The same proof
against the 1.0 RTL ended without a proof (exit 2), as it must.

The whole sign-off of release 1.1, run 27 on a clean checkout, gave the
same frozen figures and slack and passed every check
(runs/release_1_1.rst).

6 Not checked
=============

The repair stage's buffer path was not exercised. The new cells are RVT,
as are bit 6's, and were not swapped for faster twins.
