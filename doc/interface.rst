.. ===========================================================================
.. interface.rst : ports, formats and registers of Yarra-TXFA
.. ===========================================================================

==============================
Yarra-TXFA interface datasheet
==============================

Yarra-TXFA builds the frequency-domain grid of one 160 MHz segment. Each
user lane takes LDPC-coded bits from an encoder, maps them to constellation
points with pilots, permutes them with the LDPC tone mapper and scales them
by the user's gain. The points are written into a ping-ponged grid of four
spatial streams of 2,048 tones, which the spatial mapper reads four tones a
cycle. This document gives everything that is seen at the ports and in the
registers, and is the reference for the testbench and the reference model.

1 Ports
=======

1.1 Clocks, resets and test
---------------------------

All inputs are sampled and all outputs change on the rising edge of their
clock. An edge named in this document is the edge at which the receiving
side samples the signal. The table lists the clock and reset ports.

============== ===== ======== ==================================================
Port           Dir   Width    Function
============== ===== ======== ==================================================
``clk``        in    1        core clock, 962 ps
``rst_n``      in    1        core reset, active low, asynchronous to ``clk``
``ring_clk``   in    1        register ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n`` in    1        ring reset, active low, asynchronous to ``ring_clk``
``scan_en``    in    1        scan shift enable, 0 in functional operation
``test_mode``  in    1        scan test, holds every SRAM disabled; 0 in function
``scan_in``    in    CHAINS   scan chain inputs
``scan_out``   out   CHAINS   scan chain outputs, 0 until the chains are stitched
============== ===== ======== ==================================================

``CHAINS`` is the top parameter ``SCAN_CHAINS``, which is derived from
``LANES`` in the RTL. ``LANES`` is 8.

1.2 Encoder lanes (west edge, ``clk``)
--------------------------------------

Each lane has its own valid/ready stream. Bits of lane ``L`` occupy
``enc_data[64*L+63:64*L]``.

============== ===== ========== ===============================================
Port           Dir   Width      Function
============== ===== ========== ===============================================
``enc_valid``  in    LANES      word valid, one bit a lane
``enc_ready``  out   LANES      lane accepts a word
``enc_data``   in    64*LANES   coded bits, bit 0 first in time
``enc_last``   in    LANES      last word of a chunk
============== ===== ========== ===============================================

A word is transferred at an edge where ``enc_valid`` and ``enc_ready`` are
both high. ``enc_ready`` comes from a register and is low at every edge at
which the lane is in reset.

1.3 Descriptor port (north edge, ``clk``)
-----------------------------------------

=============== ===== ====== ==================================================
Port            Dir   Width  Function
=============== ===== ====== ==================================================
``desc_valid``  in    1      word valid
``desc_ready``  out   1      an idle table can take the word
``desc_data``   in    64     table word
``desc_last``   in    1      last word of a table, commits it
=============== ===== ====== ==================================================

``desc_ready`` comes from a register and is low at every edge at which the
descriptor store is in reset.

1.4 Register ring (north edge, ``ring_clk``)
--------------------------------------------

=================== ===== ====== ==============================================
Port                Dir   Width  Function
=================== ===== ====== ==============================================
``ring_in_valid``   in    1      flit valid
``ring_in_data``    in    48     flit
``ring_out_valid``  out   1      flit valid
``ring_out_data``   out   48     flit
=================== ===== ====== ==============================================

The ring has no backpressure. The node passes one flit a ``ring_clk`` cycle
with one cycle of delay.

1.5 Spatial mapper (east edge, ``clk``)
---------------------------------------

==================== ===== ====== =============================================
Port                 Dir   Width  Function
==================== ===== ====== =============================================
``map_req_valid``    in    1      tone request
``map_req_tone``     in    11     tone index, 0 to 2,047
``map_req_last``     in    1      last request of the symbol, releases it
``map_rsp_valid``    out   1      response, exactly four cycles after request
``map_rsp_data``     out   156    four grid words, stream ``s`` at bits
                                  ``39*s+38:39*s``
``map_sym_ready``    out   1      one-cycle pulse, a new symbol can be read
==================== ===== ====== =============================================

2 Grid word
===========

Every tone of every stream is one 39-bit word.

======= ============ ========================================================
Bits    Field        Meaning
======= ============ ========================================================
17:0    ``i``        in-phase sample, two's complement
35:18   ``q``        quadrature sample, two's complement
37:36   ``class``    0 unallocated, 1 data, 2 pilot
38      ``parity``   bit 0 of the symbol count since core reset (first is 0)
======= ============ ========================================================

A tone that no accepted descriptor covers is written with ``i`` = ``q`` = 0,
class 0 and the symbol's parity.

3 Descriptor table
==================

3.1 Table format
----------------

A table is written as one burst of up to 128 words on the descriptor port,
the last carrying ``desc_last``. Word 0 is the header, and words 1 to N are
entries in ascending order of start tone. Words after the 128th are dropped,
and flag ``table_long`` in ``STATUS``. The table's entry count is the
smaller of the header's ``entries`` and the number of entry words written.

The header fields are given below.

======= ============== ======================================================
Bits    Field          Meaning
======= ============== ======================================================
6:0     ``entries``    entry count N, 0 to 127
7       reserved       0
19:8    ``symbols``    symbols in the PPDU, 1 to 4,095; 0 is taken as 1 and
                       flags ``symbols_zero``
23:20   reserved       0
47:24   ``binding``    3 bits for each lane ``L`` at ``24+3L``: bit 2 bound,
                       bits 1:0 the stream it is bound to for this PPDU
63:48   reserved       0
======= ============== ======================================================

One entry describes one user on one RU. The fields are given below.

======= ============== ======================================================
Bits    Field          Meaning
======= ============== ======================================================
10:0    ``start``      first grid tone of the RU
13:11   ``ru``         RU size: 0 = 26, 1 = 52, 2 = 106, 3 = 242, 4 = 484,
                       5 = 996 tones; 6 and 7 are illegal
16:14   ``mod``        0 BPSK, 1 QPSK, 2 16-QAM, 3 64-QAM, 4 256-QAM,
                       5 1024-QAM, 6 4096-QAM; 7 is illegal
20:17   ``streams``    stream mask; the user's spatial streams are its set
                       bits in ascending order (``Nss`` = number of set bits)
32:21   ``lane``       3 bits for each stream ``s`` at ``21+3s``: the lane that
                       maps the user's share of stream ``s``
44:33   ``gain``       unsigned gain, 1,024 is unity
50:45   ``index``      the RU's place in its 80 MHz subblock: its RU number
                       less one in the 80 MHz tone plan (IEEE Std
                       802.11be-2024, clause 36, resource unit locations),
                       counted from the subblock's lowest subcarrier; 0 to 36
                       except 18 for 26 tones, 0 to 15 for 52, 0 to 7 for
                       106, 0 to 3 for 242, 0 or 1 for 484 and 0 for 996
63:51   reserved       0
======= ============== ======================================================

An RU occupies tones ``start`` to ``start + size - 1`` of the grid. A
2x996-tone RU is two entries, one for each 80 MHz subblock. The placement of
grid tones on subcarriers, with the DC and guard nulls, is made downstream;
the lane takes only the RU's pilot positions from ``index`` (section 6.3).
The tone plan defines no 26-tone RU 19, so an entry with RU size 26 and
``index`` 18 is dropped by check 2 (section 3.2), as is an entry whose
``index`` lies above the last of its size.

Only the ``lane`` fields of the streams in an entry's mask are read, and the
fields of the other streams are ignored. The header's ``binding`` bits of a
lane at or above ``LANES`` are ignored as well.

3.2 Entry checks
----------------

The dispatcher keeps one pointer for each stream, which walks every entry of
the active table once a symbol and skips entries whose mask lacks the
stream. For each entry and stream ``s`` of its mask, the checks below run in
order, and the first that fails drops the entry on that stream.

====== ====================================================== ===============
Code   Check                                                  Lane's chunk
====== ====================================================== ===============
1      ``lane`` for ``s`` is below ``LANES`` and the header    none is sent
       binds that lane to ``s``
2      ``ru`` and ``mod`` are legal, and ``index`` names an   discarded
       RU of the tone plan (at most the last of its size,
       and not 18 for 26 tones, section 3.1)
3      the last tone, ``start + size - 1``, is at most 2,047  discarded
4      ``start`` lies above the last tone of the last         discarded
       accepted entry of stream ``s``
====== ====================================================== ===============

A dropped entry leaves its tones on stream ``s`` to the null-tone filler, so
they read as zero with class 0. The drop sets bit ``s`` of ``STATUS.drop``
and is recorded in ``DROP``. When a check from 2 to 4 fails, the lane still
receives a discard command, which consumes the encoder's chunk through
``enc_last`` and writes nothing. An entry that fails check 1 gets no chunk
from the encoder. A lane bound to no stream takes no commands.

A legal table is one whose every entry passes the checks, and the fill limit
of the specification (section 6.2) holds for legal tables. The chunk of an
entry dropped by checks 2 to 4 is still consumed at one word a cycle, in
table order, so a table with drops can take longer. In run ``malformed`` of
the testbench, a table whose two four-stream users are dropped on one
stream fills in 2,709 cycles, with 2,711 cycles between pulses (figure
``drop_fill_cycles``).

3.3 PPDU boundary
-----------------

After reset both tables are idle. A table is committed by ``desc_last`` and
becomes active when no table is active. The active table is used for exactly
``symbols`` symbols and is then retired, and the committed table, if any,
becomes active for the next symbol. With no committed table the block stops
filling until one is committed. ``desc_ready`` is low while both tables are
full (one active, one committed).
Symbol indices for pilot polarity count from 0 at the first symbol of each
PPDU.

4 Encoder chunks
================

The coded bits of one entry on one stream in one symbol form a chunk. A
chunk starts on a new word and its last word carries ``enc_last``. For each
symbol of a PPDU, the encoder sends lane ``L`` one chunk for each entry, in
table order, that names ``L`` for a stream of its mask that the header binds
``L`` to.
Every lane of a user receives the user's whole coded stream of the symbol.

A lane uses the first ``Ncbps = Nsd * Nbpscs * Nss`` bits of a chunk. A chunk
that ends earlier is padded with zero bits, and words after the
``Ncbps``-th bit up to ``enc_last`` are consumed and ignored. The data tone
counts ``Nsd`` and the bits a tone ``Nbpscs`` are given in section 6.

5 Mapper port
=============

A request sampled at edge ``t`` is answered with ``map_rsp_valid`` high and
the four streams' words of the requested tone, sampled by the mapper at edge
``t+4``. Every request is answered, once, in order.

After both buffers' roles swap, ``map_sym_ready`` pulses high for one cycle.
If the mapper samples the pulse at edge ``p``, it may request tones in any
order and any number of times from edge ``p+1`` until and including its
request with ``map_req_last``, which releases the symbol. Such a request returns the symbol's grid words. A
request outside that window (before the first pulse, or after
``map_req_last`` and before the next pulse) is answered after four cycles
with all 156 data bits zero and sets ``STATUS.early``, and its
``map_req_last`` releases nothing. A request at an edge at which the core is
in reset is not answered, and neither is a request that a core reset meets
before its answer is due.

The fill buffer and the read buffer swap when every stream's fill is
complete and the read buffer has been released (after reset the read side
counts as released). A stream's fill is complete when its filler has passed
tone 2,047, every accepted entry of the stream has been written, and every
lane bound to the stream has finished its commands, discards included.
Writes to a buffer begin at least four cycles after the last request that reads it.

6 Lane processing
=================

6.1 Stream parser
-----------------

For a user with ``Nss`` streams, the lane that serves the user's stream of
index ``iss`` (0 for the lowest set bit of the mask) keeps blocks of
``s = max(1, Nbpscs/2)`` bits. The coded bits are taken in order, bit 0 of
each word first, in blocks of ``s``, and block ``j`` goes to stream index
``j mod Nss``. The lane's own blocks, in order, give its tones' bits.

6.2 Constellation mapping
-------------------------

Each data tone takes ``Nbpscs`` of the lane's bits, ``b0`` first. For QPSK
and above, the first half gives I and the second half Q. Within a half of
``m`` bits, ``b0`` is the most significant bit of a Gray code ``g``, the
level index is the binary value ``n`` of which ``g`` is the Gray code, and
the level is ``2n - (2^m - 1)``. BPSK maps ``b0`` = 0 to -1 and 1 to +1 on I,
with Q = 0. This is the mapping of the constellation mapping subclause of
IEEE Std 802.11be-2024, clause 36, extended to every order.

The table gives, for each modulation, ``Nbpscs`` and the normalisation
``K`` as a Q1.15 integer.

========== ======== ===========
Mod        Nbpscs   K (Q1.15)
========== ======== ===========
BPSK       1        32768
QPSK       2        23170
16-QAM     4        10362
64-QAM     6        5056
256-QAM    8        2513
1024-QAM   10       1255
4096-QAM   12       627
========== ======== ===========

6.3 Pilots
----------

Pilot tones lie at fixed positions within the RU, given relative to its
first tone. They are the pilot subcarriers of the 80 MHz EHT tone plan (IEEE
Std 802.11be-2024, clause 36, pilot subcarriers), which a 160 MHz segment
uses in each of its two 80 MHz subblocks. Each 40 MHz half of the subblock
holds the 26- to 484-tone RUs of the 40 MHz tone plan, shifted by 256
subcarriers, and the 26-tone RU 19 at the subblock's centre is not defined.
The 26- and 52-tone RUs carry pilots of the 26-tone set, the 106-, 242- and
484-tone RUs pilots of their common set, and the 996-tone RU its own.
Positions count the RU's tones from its first with the nulls inside it
skipped, which are the five nulls between the two 242-tone halves of a
484-tone RU and the subblock's five DC nulls in the 996-tone RU. Pilot sets
and RU locations are symmetric about the subblock's centre, so an RU above
the centre has its pilots at the mirror images ``size - 1 - r`` of the
positions ``r`` of its mirror RU below the centre.

The first table gives the positions in the RU of ``index`` 0, the lowest RU
of its size in the subblock.

======= ===== ===== =============================================================
RU      Nsd   Npil  Pilot positions at ``index`` 0
======= ===== ===== =============================================================
26      24    2     5, 19
52      48    4     5, 19, 31, 45
106     102   4     5, 31, 73, 99
242     234   8     6, 32, 74, 100, 140, 166, 208, 234
484     468   16    6, 32, 74, 100, 140, 166, 208, 234, 249, 275, 317, 343,
                    383, 409, 451, 477
996     980   16    32, 100, 166, 234, 280, 348, 414, 482, 513, 581, 647, 715,
                    761, 829, 895, 963
======= ===== ===== =============================================================

In the other RUs of 26 to 242 tones, the pilots lie either at these
positions or each one tone above them. The second table gives, by ``index``
(section 3.1), the RUs whose pilots lie one tone above. An index not listed
for a size has the positions of the first table (the 26-tone ``index`` 18
names no RU, section 3.1).

======= ============================== ===================================
RU      ``index``                      Pilot positions
======= ============================== ===================================
26      4, 9 to 12, 14 to 17, 23,      6, 20
        28 to 31, 33 to 36
52      4 to 7, 12 to 15               6, 20, 32, 46
106     2, 3, 6, 7                     6, 32, 74, 100
242     1, 3                           7, 33, 75, 101, 141, 167, 209, 235
======= ============================== ===================================

For the 26- to 242-tone RUs, the mirror images of the positions of the first
table are those positions one tone above, and an RU above the centre is
listed when its mirror RU below the centre is not. The 484- and 996-tone
position sets are their own mirror images, and both 484-tone RUs have the
positions of the first table.

Pilot ``m`` (0 for the lowest position) of symbol ``n`` of the PPDU takes
the BPSK level ``p(n+4 mod 127) * psi(m)``, on I with Q = 0, where ``p`` is
the 127-element pilot polarity sequence of IEEE Std 802.11-2020, clause 17
(+1 where the scrambler sequence with all-ones state is 0, -1 where it is
1) and ``psi(m)`` is -1 when ``m mod 4`` = 3 and +1 otherwise.

6.4 LDPC tone mapper
--------------------

Data tone ``k`` of the RU (0 to ``Nsd - 1``, in the order of the coded bits)
is placed on data subcarrier ``t(k) = D * (k mod (Nsd/D)) + floor(k*D/Nsd)``,
with ``D`` = 1, 3, 6, 9, 12 and 20 for RUs of 26, 52, 106, 242, 484 and 996
tones (IEEE Std 802.11be-2024, clause 36, LDPC tone mapper). Data subcarrier
``t`` is the ``t``-th position of the RU that is not one of its pilot
positions (section 6.3), so data follows the RU's own pilots.

6.5 Gain and rounding
---------------------

For level ``v`` and normalisation ``K`` the lane computes ``a = v * K`` and
``p = a * gain``, then ``round(p / 1024)`` as ``(p + 512) >> 10`` with an
arithmetic shift, and saturates it to -131,072 to 131,071. Data and pilots
are scaled by the same gain, and a pilot always takes the BPSK
normalisation (K = 32768), whatever the user's modulation. At unity gain a unit-power point has amplitude 32,768.

7 Resets
========

Each reset is synchronized by two flip-flops of its clock and acts for at
least three cycles of that clock. Every register of the domain resets on the
clock edge. At every edge at which a unit is in reset, its ready output is
low and it accepts nothing.

A core reset alone clears all core state: both descriptor tables become
idle, the grid buffers count as empty, every register returns to its default,
and the mapper's window closes. A ring reset alone clears only the ring node.
The core keeps its registers.

8 Register ring
===============

8.1 Flits
---------

A flit is 48 bits.

======= ============ =========================================================
Bits    Field        Meaning
======= ============ =========================================================
31:0    ``data``     write data or read data
39:32   ``address``  register word address
41:40   ``kind``     0 read request, 1 write request, 2 response OK,
                     3 response error
47:42   ``hop``      hop count of a request
======= ============ =========================================================

A request with ``hop`` = 0 is for this node, which takes it off the ring.
Any other request leaves with ``hop`` one lower, and responses leave
unchanged. The node answers each of its requests with one response flit
that keeps the address and leaves with ``hop`` 0. A read returns the
register's value in ``data``, and a write returns its write data. An error
response carries the write data of a write and 0 of a read.

8.2 Access rules
----------------

Every register lives in the core domain. The node holds one access at a
time, which it passes to the core over a request and acknowledge handshake
through two-flop synchronizers, and it sends the response in the first
cycle in which no flit arrives. The access is held from the ring edge that
takes its request to the ring edge that sends its response, and a request
arriving at the next edge is taken. The cases below settle the outcome where
accesses meet.

=================================================== ===========================
Case                                                Outcome
=================================================== ===========================
request for this node while an access is held       error response at once, no
                                                    access
access while the core is in reset                   error response, no change
core reset during an access, before the core has    error response, and a write
acknowledged it                                     is not executed after the
                                                    reset
core reset after the core has acknowledged, before  error response; a write took
the ring has seen the acknowledge                   effect and the reset then
                                                    restored the default
core reset after the ring has seen the acknowledge  OK response; a write took
                                                    effect and the reset then
                                                    restored the default
request still high when a core reset ends           error response without
                                                    execution; the core takes a
                                                    new access only after
                                                    seeing the request low
ring reset during an access                         the access is dropped
                                                    without response; a write
                                                    that the core has already
                                                    taken completes
flits arriving during a ring reset                  lost; ``ring_out_valid`` is
                                                    low
access within five ring cycles after a core reset   may be answered with an error,
ends                                                while the node still sees the
                                                    core in reset
request raised by the node before its own reset     not executed; the core takes
acts, at power-up                                   a new access only after it
                                                    has seen the ring out of
                                                    reset and the request low
=================================================== ===========================

The core samples ``ring_rst_n`` through a two-flop synchronizer of its own,
which a core reset holds at ring in reset. While it shows the ring in reset,
the core takes no access, refuses none and leaves its reset wait only when
the ring is out of reset and the request is low. A ring reset lasts at least
three ring cycles and acts in the ring node within two, so an access that
the node raises from its power-up state, before its reset acts, is never
executed. This holds for any power-up state, for either order of release of
the two resets and for ``ring_clk`` starting before or after ``rst_n``
rises, and every register leaves reset at its default.

8.3 Registers
-------------

The table lists the registers. Reserved bits read 0. A write to a read-only
or unused address returns an error response and changes nothing.

===== ================= ===== ============ ======================================
Addr  Name              Type  Reset        Contents
===== ================= ===== ============ ======================================
0x00  ``ID``            RO    0x54584641   block identifier
0x01  ``PARAM``         RO    LANES        bits 3:0 ``LANES``, bits 15:8
                                           ``SCAN_CHAINS``
0x02  ``CONTROL``       RW    0x1          bit 0 ``fill_enable``: 0 stops new
                                           symbols from starting, bit 1
                                           ``late_stop`` (release 2.1): 1
                                           stops them while
                                           ``STATUS.fill_late`` is 1
0x03  ``STATUS``        W1C   0            bits 3:0 ``drop`` by stream, 4
                                           ``early``, 5 ``table_long``, 6
                                           ``symbols_zero``, 7 ``fill_late``
                                           (release 1.1)
0x04  ``DROP``          RO    0            the last drop in time (the
                                           checks of the four pointers run
                                           one at a time): bits 6:0 entry
                                           index (0 for table word 1), 9:8
                                           stream, 12:10 check code
0x05  ``SYMBOLS``       RO    0            symbols filled since reset
0x06  ``PPDUS``         RO    0            tables retired since reset
0x07  ``FILL_CYCLES``   RO    0            bits 11:0 largest fill time since
                                           reset, saturating at 4,095
0x08  ``SCRATCH``       RW    0            32 bits, no function
===== ================= ===== ============ ======================================

A read of an unused address (9 to 255) returns an error response with data 0.

Each cause sets its ``STATUS`` bit at the edge given in the table below. A
write of 1 to a bit clears it at the edge at which the write is executed,
unless a cause sets the bit at the same edge. The set then wins, and the bit
is 1.

============================ ==================================================
``STATUS`` bit               Set at
============================ ==================================================
3:0 ``drop``, bit ``s``      the edge at which ``DROP`` records the drop on
                             stream ``s``, during the fill that drops the
                             entry and before the fill ends
4 ``early``                  the second edge after the edge that samples a
                             request outside the read window (section 5)
5 ``table_long``             the edge after the one that takes the 129th word
                             of a burst, and after each later word of it
6 ``symbols_zero``           the edge after the one that takes a header with
                             ``symbols`` 0
7 ``fill_late``              the edge after a late fill ends (section 8.4)
============================ ==================================================

Fill time is counted from the cycle in which the fill starts (section 8.4
gives when a fill may start) to the cycle in which it ends, as the number of
``clk`` cycles from the edge at which the block starts the fill to the edge
at which it ends it.

``CONTROL.late_stop`` is cleared by a core reset and kept by a ring reset.
Release 2.0 and earlier read bit 1 of ``CONTROL`` as 0 and ignore it on a
write. Section 8.4 gives its function.

A fill ends at the edge at which the block sees every stream's fill
complete (section 5). At the next edge ``SYMBOLS`` counts the symbol and
``FILL_CYCLES`` takes the fill time if it is the largest so far.

8.4 Late fill flag
------------------

``STATUS.fill_late`` (bit 7) tells the PHY sequencer that a symbol missed
its turnaround budget. It is set when a fill ends whose fill time, as
``FILL_CYCLES`` counts it, is above 2,600 cycles. The 2,600 is a constant of
the design and no register holds it. The table below gives its behaviour.
Release 1.0 has no such bit, and reads bit 7 as 0.

=================================================== ===========================
Event                                               Outcome
=================================================== ===========================
a fill ends with a fill time of 2,601 or more       bit set at the next edge,
                                                    the edge at which
                                                    ``SYMBOLS`` counts the
                                                    symbol
the same, with the read buffer already released     set at the edge before the
when the fill ends                                  mapper samples the symbol's
                                                    ``map_sym_ready`` (edge
                                                    ``p - 1`` in section 5)
a fill time of 2,600 or less                        no change
write of 1 to bit 7                                 bit cleared
write of 1 to bit 7 at the edge at which the bit    bit set: the set wins, as
is set                                              for every bit (section 8.3)
write of 0 to bit 7                                 no change
core reset alone                                    bit cleared, and held clear
                                                    for as long as the reset
                                                    lasts
ring reset alone                                    no change
=================================================== ===========================

A legal table (section 3.2) whose encoders keep every lane supplied with
chunks of ``Ncbps`` bits never sets the bit, since its fill time is at most
2,564 cycles (specification, section 6.2). A stalled encoder lengthens the
fill of any table and can set it (run ``stalls`` of the testbench,
``FILL_CYCLES`` of 4,095), and so can a table with dropped entries or a
chunk longer than its ``Ncbps`` bits, whose words the lane consumes after
its last write (run ``malformed``: 2,709 cycles with drops between a lane's
writes, 2,703 with discards after them, 2,909 for a 2,900-word chunk
dropped by check 3 and 2,933 for a 2,900-word chunk of a legal entry).

In a simulation without delays, a register access passes both synchronizer
stages of the core and is executed at the fourth core edge after the ring
edge at which the node takes the request flit and raises its request. A
write takes effect at that edge, and a read returns the value that the
register holds in the cycle before it.

Release 2.1 adds ``CONTROL.late_stop`` (bit 1), which lets a late fill stop
the fills after it until the flag is cleared. A new symbol fill starts at an
edge only if, in the cycle before that edge, ``fill_enable`` is 1 and
``late_stop`` and ``fill_late`` are not both 1. The flag is the registered
bit 7 of ``STATUS``, not the fill time compared as the fill ends. While both
bits are 1 no new fill starts, exactly as with ``fill_enable`` at 0. The
value of ``fill_enable`` is kept, a fill already started runs to its end,
and the symbol whose fill set the flag is made readable and released by the
mapper as before. The table below gives the outcomes, with the edges of
section 5, where ``p`` is the edge at which the mapper samples the
``map_sym_ready`` pulse of the late symbol.

=================================================== ===========================
Event                                               Outcome
=================================================== ===========================
``late_stop`` 1 and a late fill ends with the read  the late symbol is made
buffer already released                             readable at edge ``p``; the
                                                    fill of the next symbol,
                                                    which would start at edge
                                                    ``p``, does not start
``late_stop`` 1 and a late fill ends while the      the late symbol is made
mapper still holds the read buffer                  readable once the buffer is
                                                    released; the fill of the
                                                    next symbol does not start
``late_stop`` 0                                     no change from release 2.0
``late_stop`` 1 with ``fill_late`` 0                no change from release 2.0
write of 1 to ``late_stop`` at edge ``p - 1`` or    the fill of the next symbol
earlier                                             does not start
write of 1 to ``late_stop`` at edge ``p`` in the    the fill of the next symbol
first case                                          starts at edge ``p``, and
                                                    the fill after it does not
                                                    start
write of 1 to ``STATUS`` bit 7 while a fill is      bit cleared, and the fill
held                                                can start from the next
                                                    edge
write of 0 to ``late_stop`` while a fill is held    the fill can start from the
                                                    next edge, and the flag
                                                    stays 1
write of 1 to ``STATUS`` bit 7 at edge ``p - 2``    bit set at edge ``p - 1``,
or at edge ``p - 1`` (the set edge)                 and the fill of the next
                                                    symbol does not start
write of 1 to ``STATUS`` bit 7 at edge ``p`` in     the fill of the next symbol
the first case                                      starts at edge ``p + 1``,
                                                    one edge late
core reset alone                                    ``late_stop`` cleared, with
                                                    ``fill_late``
ring reset alone                                    no change; a held fill
                                                    stays held
=================================================== ===========================

In the first case the flag is set at edge ``p - 1``, and the fill of the next
symbol would start at edge ``p``. In the second case the flag is set before
the buffers swap at edge ``p - 1``, and the next fill cannot start before
edge ``p``. A write of 1 to ``late_stop`` executed at edge ``p - 1`` or
earlier therefore holds the fill of the next symbol in both cases. A write
executed at edge ``w`` acts on fills that would start at edge ``w + 1`` or
later.
