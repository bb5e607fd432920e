.. ===========================================================================
.. verification.rst : testbench, reference model and test plan
.. ===========================================================================

=====================================
Yarra-TXFA testbench and test plan
=====================================

1 Testbench
===========

The top-level testbench ``txfa_tb`` instantiates the block once, as ``dut``,
with its default parameters. It drives every port from the interface
datasheet and checks every output against a reference model that was written
from the datasheet alone. Scan is held off (``scan_en`` and ``test_mode`` at
0, ``scan_in`` at 0, ``scan_out`` open).

``clk`` runs at the period given by ``+period_ns`` (0.962 ns by default) and
``ring_clk`` at 10 ns, with its first rising edge 3.217 ns after time 0, so
the two clocks have no fixed phase. The testbench drives inputs and samples
outputs at the falling edge of each clock, so a value seen at a falling edge
is the one that the block or the mapper samples at the next rising edge.
Every run is selected by ``+test=NAME`` and ``+seed=N`` and ends with the line
``BENCH PASS``, or with ``BENCH FAIL`` and a failed ``$error``.

1.1 Reference model
-------------------

The package ``txfa_model_pkg`` holds the model. A table object decodes the
words written on the descriptor port (header, entry count, the 128-word
limit, ``symbols`` = 0) and runs the four entry checks for each stream in
table order, check 2 including the entry's ``index``. The testbench stores the coded bits of every entry in every
symbol as a chunk. From those the model builds the expected grid of any
symbol since core reset: the stream parser, the Gray-coded constellation, the
pilots with their polarity at the positions of the RU's size and ``index``
(interface datasheet, section 6.3), the LDPC tone mapper, gain with rounding and
saturation, the null tones, and the parity bit. The model also gives the
lanes that take each chunk (data or discard), the ``STATUS`` drop bits and
the ``DROP`` value of the last drop of each stream.

At time 0 every run checks the model against values worked out by hand: the
first 16 pilot polarity values, two rounding ties (QPSK at gain 256, 256-QAM
at gain 512), saturation at 4096-QAM, the 64-QAM Gray levels, samples of the
52- and 996-tone mappers (52-tone RUs 1 and 16), a 26-tone BPSK RU with its
two pilots as RU 1, and check code 2 for the 26-tone index 18 and for indices
37 of 26 tones and 1 of 996 tones, with the tones of index 18 left
unallocated. It also checks the tone plan itself (section 1.5), the pilot
positions of every RU of every size against it, and that the model gives
check code 2 for exactly the indices that name no RU of the plan.

1.2 Stimulus
------------

Tables are built by layout functions and written as one burst each. For
every table the testbench draws the coded bits of each chunk and queues them
on each lane that the table binds to the entry's stream, in table order, so
the encoder traffic follows the datasheet's chunk rules. The chunk length is
normally the words that hold ``Ncbps`` bits. Random tables draw a legal
``index`` for each RU, and a table with malformed entries sometimes one above
the last of the size. A run can shorten the chunks of
a PPDU's last symbol to a padding factor of 1/4, 2/4 or 3/4, lengthen the
other chunks, or vary lengths at random. The chunk of an entry with an
illegal RU size or modulation has 1 to 6 words.
Lanes, the descriptor port and the mapper can each be stalled at random.

A run can also pace the lanes. A paced lane offers each word of a chunk one
word time after the word before, where the word time is 64 divided by the
tone width ``Nss * Nbpscs``, and waits six word times before every sixth
word. At the long wait the lane uses up the words it holds. From then on
each word arrives in the cycle in which the lane uses up the word before,
with no other word in its window. The paced tables use tone widths that
divide 64 and give each stream one lane, so that no lane waits for the
writes of another.

A run can also hold one lane in each symbol of a PPDU. The lane stops in the
middle of its last chunk of the symbol and resumes 2,500 cycles after the
pulse of the symbol before, which is the earliest start of this fill. Every
other lane has finished by then and the null-tone filler has passed tone
2,047, so the held lane is the last to finish. The rotated layout used with
it binds lane ``l`` to stream ``(l + k) mod 4`` for a shift ``k`` and gives
each lane three single-stream users on touching RUs below tone 650. The
null-tone filler hands these ranges over at once, so the third command of a
lane waits while the lane is still busy with its first, 242-tone RU. Over the
four shifts every lane is bound to every stream, takes commands from it under
backpressure, and is the last to finish in one symbol.

1.3 Checks in every run
-----------------------

The table lists the checks that run on every edge of every run.

=========================== ===================================================
Check                       Rule
=========================== ===================================================
grid words                  every response inside the read window equals the
                            model's four words of that tone, bit for bit
window                      a response outside it (before a pulse, at the
                            pulse edge, after ``map_req_last``) is all zero
latency                     every answered request is answered exactly four
                            cycles after it; no response without a request
symbol order                ``map_sym_ready`` never pulses while the read
                            symbol is still held, and never pulses for a
                            symbol that was not sent
readies in reset            ``enc_ready`` and ``desc_ready`` are low at every
                            edge at which the core is in reset
outputs in reset            ``map_sym_ready``, ``map_rsp_valid`` and
                            ``ring_out_valid`` are low while their domain is
                            in reset
known outputs               control outputs are never unknown once reset has
                            acted, nor response data when valid
passing flits               a request with ``hop`` > 0 leaves one ring cycle
                            later with ``hop`` one lower; a response leaves
                            unchanged; nothing displaces them
node responses              every response of the node answers a request of
                            this node, one each, with its address
tone classes                every response inside the read window carries, on
                            each stream, the class that the tone plan gives
                            (section 1.5)
=========================== ===================================================

At the end of each run, when every symbol sent has been read and the block
has stopped, the testbench reads ``STATUS`` (against the flags the model
expects), ``DROP`` (one of the last drops of each stream of the last PPDU
with drops), ``SYMBOLS``, ``PPDUS`` and ``FILL_CYCLES``, checks that
``desc_ready`` is high, and checks that no request, flit or response is left
over.

Every read of ``FILL_CYCLES`` is checked against bounds measured at the
ports. Fill time runs from the edge that starts a fill to the edge that ends
it (interface datasheet, section 8.4). A fill cannot start before its table
is committed, nor before the pulse of the symbol before, and it ends at least
two edges before its own pulse. The value must therefore lie between 2,048
(once a symbol has been made readable since the core reset) and the longest
interval from that earliest start to the edge two before the pulse, taken
over the symbols made readable. A fill that has not yet pulsed counts up to
two edges before the response. The value never falls below an earlier
reading between two core resets.

Where the mapper has released the symbol before when a fill ends, and the
table is active and the fill enabled at the pulse of the symbol before, the
fill starts at that pulse and ends two edges before its own. The fill time is
then the interval between the pulses less 2, and the testbench checks
``FILL_CYCLES`` against that exact value in runs ``malformed`` and ``ppdu``.

1.4 Reset edges
---------------

Each reset passes two flip-flops, so the testbench numbers the rising edges
of the domain from the first edge that samples the reset low (edge ``f``)
and the first that samples it high (edge ``r``). The table gives the rules
that follow from the datasheet, section 7.

===================== =============== =========================================
Edges                 State           Checked
===================== =============== =========================================
``f`` and ``f+1``     reset arriving  nothing; requests there may be lost
``f+2`` to ``r+1``    in reset        readies low; requests and flits lost
``f+3`` to ``r+2``    outputs cleared registered valid outputs low
from ``r+2``          running         requests answered, flits handled
===================== =============== =========================================

Checks begin at edge 2 of the first reset, since the block may start from
any state.

1.5 Tone plan
-------------

The testbench carries the 80 MHz EHT tone plan of IEEE Std 802.11be-2024,
clause 36, as subcarrier numbers: the first subcarrier of each RU below the
subblock's centre, the mirror rule for the RUs above it, the nulls inside an
RU (-258 to -254 inside the lower 484-tone RU, and the DC nulls -2 to 2
inside the 996-tone RU), no 26-tone RU 19, and the pilot subcarrier sets of
the 26- and 52-tone, the 106- to 484-tone and the 996-tone RUs. At time 0
it checks that each RU spans its tone count and holds its pilot count, and
that each pilot subcarrier of a set lies in exactly one RU of each size that
uses the set, but those of 26-tone RUs 5, 14, 24 and 33, which no 52-tone RU
holds. Subcarrier ``k`` of an RU lies on grid tone ``start`` plus the
number of the RU's subcarriers below ``k``, nulls skipped. From these numbers
alone, and not from the datasheet's offset tables, the testbench gives each
tone of the read symbol its class: 2 at a pilot subcarrier of an accepted
entry, 1 at its other tones, and 0 elsewhere.

2 Runs
======

The sign-off runs the testbench once for each entry below. The table lists
what each run drives, what it checks beyond section 1.3, and the hazard or
review case that it covers. Review cases R1 to R9 are those of the first
review in the design review results.

=============== ================================== ================================== ==============================
Run             Drives                             Checks                             Covers
=============== ================================== ================================== ==============================
``workload``    five PPDUs back to back, encoders  every tone of 14 symbols; fill     R2 (MU-MIMO users A and B on
                never stalled: one user on two     and latency figures against 2,600  the lower 996-tone RU, C on
                996-tone entries with four streams and 5 cycles; ``FILL_CYCLES`` at   four streams on the upper);
                of 4096-QAM; users A, B and C;     most 2,600                         second review, one entry for
                random small RUs; four 484-tone                                       each user and RU with a
                RUs of four streams; 32 four-                                         stream mask
                stream users on 52-tone RUs
``modulations`` one table of 68 single-stream      class of every tone of the 68 RUs  pilots and data of every RU
                users, one on every RU of every    against the 80 MHz EHT tone plan   of every size at every index
                size at every index (the 26-tone   of IEEE Std 802.11be-2024, clause  of the subblock; the 26-tone
                index 18 among them), packed on    36, typed into the testbench as    index 18, which names no RU;
                the four streams, BPSK to          subcarrier numbers, and every      tone mapper, gain ties and
                4096-QAM, two symbols; entries     word against the model, wrong      saturation; lanes whose
                with an index that names no RU;    tones tallied by RU; drops by      tones all go to one bank; a
                then every RU size on every        check 2 for those indices; every   stream taken as complete
                stream, every modulation on every  tone of 24 symbols;                while a bound lane is busy;
                RU size, one to four streams per   ``FILL_CYCLES`` after the first    commands from each stream to
                user, masks with gaps, gains 0 to  symbol and after symbol 12 of      each lane under backpressure
                4,095; all eight lanes on stream   these
                0; the rotated layout at shifts 0
                and 1, each lane held in one
                symbol
``stalls``      random gaps on every lane and on   every tone, read in random order   backpressure on every port;
                the descriptor port, one encoder   with repeats; ``FILL_CYCLES`` in   an encoder that stops; an
                stopped for 5,000 cycles, a slow   mid-traffic                        encoder word that arrives in
                mapper, register and passing                                          the cycle in which the head
                flits on the ring throughout; then                                    word is used up, with the
                two tables of two symbols on paced                                    other window slot empty
                lanes, tone widths 32 to 1 bits,
                lanes 0 to 3 and then 4 to 7
``malformed``   a table with each check code (lane zero tones and class 0 for every   R6; second review, a dropped
                bound to no stream or to another,  dropped entry, ``DROP`` after each entry that leaves its chunk on
                illegal RU and modulation, index   table, ``STATUS`` drop bits,       the lane; second review, an
                above the last of its size, last   ``table_long``, ``symbols_zero``;  entry inside an accepted RU
                tone above 2,047, overlap by one   later chunks on the lane of a      after a dropped one, and an RU
                tone, out of order, an entry after discard land right; the next       that would wrap past tone
                a dropped one inside the accepted  symbol completes; the overlap's    2,047; the fill of a table
                one), an empty table, a header     pulse interval exactly 2 cycles    with drops
                longer than its entries, a         above ``FILL_CYCLES``; the drop
                128-word table, a 131-word table,  fill figure
                ``symbols`` = 0; then two symbols
                in which two four-stream 484-tone
                users overlap a 996-tone user on
                stream 0, encoders never stalled;
                then, each after a core reset      ``FILL_CYCLES`` equal to the fill  a fill made late by lane work
                and with ``late_stop`` set, the    time taken from the pulses, bit 7  after the last write
                mapper releasing each symbol at    set, the next fill held until a
                once, a one-symbol table whose     write of 1 to bit 7
                lane 0 discards two dropped
                484-tone chunks after its last
                write, a 2,900-word chunk of a
                26-tone RU dropped by check 3 and
                a 2,900-word chunk of a legal one
``mapper``      requests before any table, some    zeros and ``STATUS.early``;        second review, the mapper
                with ``map_req_last``; requests up no pulse while the symbol is held; telling symbols apart; a
                to the first pulse; a symbol held  held reads return that symbol;     mapper that never releases
                6,000 cycles; a partial read;      ``map_req_last`` outside the
                requests after the release; slow   window releases nothing
                and random-order reads
``core_reset``  ``rst_n`` low for 3 to 5 cycles    readies low in reset; registers at R3, R5; second review, a
                in mid-symbol, with a write        their defaults after it; the write register write that repeats
                meeting it; an access at every     has no effect after the reset;     after a short core reset or
                port in the first cycle after it;  accesses in reset answered with an executes after a long one
                a long reset with a write meeting  error; traffic after each reset
                it and accesses inside it          checked from symbol 0, parity 0
``ring_reset``  ``ring_rst_n`` low in mid-traffic  no response to a dropped access;   R3; a ring node that trusts
                during a read, during a write and  flits in reset lost; the first     its synchronizers before they
                during passing flits; flits in the handled flit answered; registers   have refilled after a ring
                first ring cycles after it; a ring kept; core traffic unharmed; the   reset
                reset inside a long core reset,    write in core reset answered with
                with a write at the first ring     an error and not executed
                edge after it, about 3 ns before
                the core reset ends
``registers``   every register, writes to read-    defaults, write data returned,     second ring access to this
                only and unused addresses, W1C,    error responses with no change,    node while one is crossing
                a second access while one is held, reserved bits 0, ``fill_enable``
                passing requests and responses,    stops and resumes symbols
                ``fill_enable`` cleared and set
``padding``     one user on a 2x996-tone RU, last  every tone of 25 symbols;          R1 for padding factors 1/4,
                symbol padded to 1/4, 2/4 and 3/4, ``FILL_CYCLES`` after the first    2/4 and 3/4; as
                chunks 3 and 9 words longer than   symbol                             ``modulations`` for the other
                ``Ncbps``; the rotated layout at                                      two shifts
                shifts 2 and 3, each lane held in
                one symbol
``ppdu``        a PPDU of 10 symbols, a second     the first PPDU ends after exactly  second review, the end of a
                table committed during its symbol  10 symbols and the second starts   PPDU; a descriptor transfer
                3, and a third table offered while on the next (pilot index from 0);  while both tables are full;
                both are full; then two symbols of ``desc_ready`` low until symbol 9  the longest fill of a legal
                a table of 127 entries that keeps  of the first starts; every tone of table, just after a table
                all four pointers walking: 31      the 127-entry table; its pulse     change and within a PPDU
                single-stream users on streams 0   intervals exactly 2 cycles above
                to 2, one on stream 3 in the last  ``FILL_CYCLES``; fill and latency
                entry, empty masks in between;     figures against 2,600 and 5;
                encoders never stalled             ``FILL_CYCLES`` at most 2,600
``random``      ``+seed=1`` and ``+seed=2``:       every tone; ``FILL_CYCLES`` in     mixed traffic
                random layouts with malformed      mid-traffic
                entries, padding and chunk
                lengths, stalls, read order and
                ring traffic
=============== ================================== ================================== ==============================

Review cases R4 (clock gates during reset), R7, R8 and R9 concern the
implementation and are covered by the four-state reset run, the scan and
floorplan checks and sign-off timing, not by this testbench.

2.1 Late fill flag
------------------

Release 1.1 adds ``STATUS.fill_late`` (interface datasheet, section 8.4),
and its testbench is the release 1.0 testbench with
``eco/fill_late_bench.patch`` applied (``make eco-src``).
The reference model holds the 2,600-cycle budget and tells whether a table
is legal. At every point where the testbench checks ``STATUS`` the block has
stopped, and bit 7 is judged against ``FILL_CYCLES``. Until the bit is first
cleared after a core reset it must read 1 exactly when ``FILL_CYCLES`` is
above 2,600. After a clear it must read 1 when ``FILL_CYCLES`` has passed
2,600 since, and 0 when only legal tables with running encoders and
chunks of ``Ncbps`` bits have filled since. In any other case it is not
judged. The flag is taken from ``FILL_CYCLES`` and not from the legality of a
table, because a legal table whose encoder stops, or whose chunk runs far past
``Ncbps``, fills for longer than 2,600 cycles. Run ``stalls`` reads
a ``FILL_CYCLES`` of 4,095 and expects the bit set.

The set edge is checked in run ``malformed`` with one-symbol tables of the
overlapping users, whose fills end long after the mapper has released the
symbol before. The bit is therefore set at edge ``p - 1`` for a pulse at
edge ``p``. The first table gives the time from its commit to its pulse,
2,712 cycles. Each later table is committed at the core edge that puts a
ring edge inside the core cycle needed to execute an access at the chosen
offset from the set edge, using the fourth-edge rule of section 8.4. The
testbench counts the four core edges after the ring edge and fails when the
access or the pulse misses its planned edge. The set edge is thus checked to
the exact cycle, but only relative to the pulse and under the datasheet's
access timing. Reads of ``SYMBOLS``, which counts at the same edge, check
that timing without relying on the flag. ``FILL_CYCLES`` takes a new fill
time at the same edge, which is read in the first late fill after a core
reset, where the fill time is the largest since the reset.

The table lists the checks of each run.

=============== ===============================================================
Run             Checks of ``fill_late``
=============== ===============================================================
every run       Bit 7 at every ``STATUS`` check, against ``FILL_CYCLES`` as
                above. It reads 0 after every run of legal tables with running
                encoders (``ppdu``, ``FILL_CYCLES`` of 2,564).
``stalls``      Set by a legal table with an encoder stopped for 5,000 cycles.
``malformed``   Set by the overlap's two fills of 2,709 cycles, and by fills
                of 2,703, 2,909 and 2,933 cycles whose lane works past its
                last write. A write of
                0x7f leaves it and a write of 0x80 clears it. Reads executed
                at offsets 0 and +1 from the set edge return the old and the
                new ``SYMBOLS``, and a bit 7 of 0 and 1. A write of 0x80
                executed at offsets -1, 0 and +1 leaves the bit at 1, 1 and
                0, so the set wins at the edge itself. In the first fill after
                a core reset, reads of ``FILL_CYCLES`` at offsets 0 and +1
                return 0 and the fill time.
``core_reset``  Set by a late fill before the short and before the long core
                reset, and clear after each. The read in the first ring cycle
                after the long reset may be refused, so the bit is read again
                five ring cycles later.
``ring_reset``  Set by a late fill before a ring reset alone, and read
                unchanged, with every other bit, at the first ring edge out of
                that reset.
=============== ===============================================================

Two cases are not run: a late fill that ends while the mapper still holds
the read buffer, in which the bit is set before the swap, and a core reset
that first acts at the set edge. ``SYMBOLS`` is
now also read in mid-traffic, in ``malformed`` only.

2.2 Late stop
-------------

Release 2.1 adds ``CONTROL.late_stop`` (interface datasheet, sections 8.3 and
8.4), and its testbench is the release 2.0 testbench with
``eco/late_stop_bench.patch`` applied (``make eco-src`` at commit
``2b841a5``). Since release 3.0 that bench and its model are the head's
``tb/`` and ``model/``, as locked, and run on the RTL with ``late_stop``
folded in (``rtl/txfa_regs.sv``). The reference model
holds the writable bits of ``CONTROL``, its reset value and the start
condition of a fill. The testbench keeps the expected ``CONTROL``, which a
core reset returns to 0x1. No run is added.

A held fill is judged at the ports. After the pulse of the late symbol no
pulse may follow for 300 cycles more than the interval between two late
fills back to back, and ``SYMBOLS`` must read the number of symbols made
readable, ``STATUS`` bit 7 must read 1 and ``CONTROL`` its written value. The
write that releases the fill is executed at a known core edge under the
fourth-edge rule of section 8.4 of the datasheet. The pulse of the released
symbol must follow that write after the same number of cycles as after a
write of 1 to ``fill_enable``, taken from a fill held by ``fill_enable`` at
the set edge. The release is thus checked to the exact cycle, relative to
``fill_enable``.

The table lists the checks of each run.

=============== ===============================================================
Run             Checks of ``late_stop``
=============== ===============================================================
``registers``   Reset value 0x1. Writes of 0xfffffffe, 0xffffffff,
                0xfffffffd, 0x2, 0x0 and 0x3 read back as 0x2, 0x3, 0x1,
                0x2, 0x0 and 0x3. With ``fill_enable`` at 0 and ``late_stop``
                at 1 no symbol starts, and with both at 1 and ``fill_late``
                at 0 a table of three symbols fills as in release 2.0.
``malformed``   With ``late_stop`` at 0, two late fills run back to back. A
                fill held by ``fill_enable`` cleared at the set edge gives the
                release time. ``late_stop`` written at offsets -1 and 0 from
                the set edge holds the next fill, which a write of 1 to
                ``STATUS`` bit 7 or of 0 to ``late_stop`` releases. Written at
                offset +1, the next fill starts without delay and the one
                after it is held. With ``late_stop`` at 1, a write of 1 to
                bit 7 at offsets -1 and 0 leaves the fill held, and at +1 the
                next fill starts one edge late. A late fill that ends while a
                slow mapper still holds the symbol before is made readable
                after the release, and the fill after it is held.
``core_reset``  ``late_stop`` set before the long core reset reads 0 after
                it, and two late fills then run back to back.
``ring_reset``  ``late_stop`` set with ``fill_late`` at 1 reads 1 at the first
                ring edge after a ring reset alone, and the fill stays held
                until a write of 1 to bit 7.
=============== ===============================================================

The patched testbench was run by the sign-off command's bench check
(``signoff run signoff/txfa_eco.toml --only design,bench``) on copies of
the repository whose RTL patch was changed as listed. The table gives the
results.

=========================================== ==================================================
RTL of the copy                             Result
=========================================== ==================================================
patched RTL (``eco/late_stop_rtl.patch``)   12 runs pass
release 2.0 RTL, bench patch alone          ``registers``, ``malformed``, ``core_reset`` and
                                            ``ring_reset`` fail, first "register 2 reads
                                            00000000, expected 00000002"
``fill_enable`` gated by the live compare   ``malformed`` and ``ring_reset`` fail, first
(``fill_cycles_valid`` and the limit) in    "symbol 6 made readable while the fill is held"
place of ``status[7]``                      and "a fill started after a ring reset with
                                            late_stop and fill_late set"
bit 1 not read back at ``CONTROL``          ``registers``, ``malformed``, ``core_reset`` and
                                            ``ring_reset`` fail, first "register 2 reads
                                            00000000, expected 00000002"
=========================================== ==================================================

The patched RTL with the release 2.0 testbench fails run ``registers``
(``register 2 reads 00000002, expected 00000000``), since the 2.0 model
reads ``CONTROL`` bit 1 as 0. A copy in which the ring reset also clears
``late_stop`` was not run.

A core reset that first acts while a fill is held, and a ring reset during a
write to ``CONTROL``, are not run.

3 Figures
=========

The ``workload`` and ``ppdu`` runs print the first two figures below. The
sign-off takes each figure from run ``workload`` (``bench_fill_cycles``, 2,088
cycles) and gives the smallest and largest over the runs as
``bench_min_fill_cycles`` and ``bench_max_fill_cycles`` (2,566, from
``ppdu``). The ``malformed`` run prints the third, for a table with drops,
to which the fill limit does not apply. The table defines them.

======================== ========================================================
Figure                   Measurement
======================== ========================================================
``fill_cycles``          largest number of cycles between two successive
                         ``map_sym_ready`` pulses in the run
``read_latency``         largest number of cycles from a request to its response
``drop_fill_cycles``     as ``fill_cycles``, for the symbols of the overlapping
                         users in ``malformed``
======================== ========================================================

In ``workload`` the mapper reads the 2,048 tones of each symbol in the 2,048
cycles after its pulse and releases it with the last one, and every table is
committed and every chunk queued before it is needed. A fill can only end
after 2,048 writes to each bank, and the pulse follows the fill's end, so
the interval between pulses is an upper bound on the fill time. The run fails
when either figure exceeds its limit, and also when ``FILL_CYCLES`` reads
above 2,600. The run gives an interval of 2,088 cycles for a ``FILL_CYCLES``
of 2,086.

In ``ppdu`` the fill figure covers only the two symbols of the 127-entry
table, the longest fill of a legal table (specification, section 6). The
mapper reads as in ``workload``, the table is committed during the symbol
before, and its users' chunks are queued from the start, so the interval is
again an upper bound on the fill time. The fill ends after the mapper has
released the symbol before, so the run also fails unless the interval is
``FILL_CYCLES`` plus 2 (section 1.3), which shows that it measures the fill
and not a wait for the mapper or a table. The last entry's RU lies inside the
grid, so the fill includes the filler's step over it. The run gives an
interval of 2,566 cycles for a ``FILL_CYCLES`` of 2,564. The latency figure
covers every request of the run.

In ``malformed`` the drop figure covers the second symbol of a table in
which two four-stream 484-tone users at 4096-QAM overlap a 996-tone user on
stream 0 and are dropped there (specification, section 6.2). The mapper
reads as in ``workload``, the table is active before that fill starts, and
every chunk is queued from the start, so the interval must again be
``FILL_CYCLES`` plus 2. The run gives an interval of 2,711 cycles
for a ``FILL_CYCLES`` of 2,709. It prints no ``fill_cycles``, because the
limit holds for legal tables only.

4 Limits
========

The testbench does not check the following.

* The ring slot in which a response leaves: only that passing flits keep
  their slot.
* Which outcome a core reset gives to an access that it meets: either
  response is accepted, and the register must read its default afterwards.
* How soon after a core reset the ring node accepts accesses again. The
  datasheet gives no bound, so the testbench waits five ring cycles.
* ``PPDUS`` in mid-traffic, and ``SYMBOLS`` in mid-traffic outside run
  ``malformed`` of release 1.1.
* In release 1.0, the core cycle in which ``FILL_CYCLES`` takes a new fill
  time, which its datasheet did not give. Release 1.1 gives it (section
  8.3) and its testbench reads it at that edge in ``malformed``. A copy of
  the patched RTL with ``FILL_CYCLES`` updated one cycle late fails there
  (``FILL_CYCLES reads 0 from an access 1 edges after the set edge, then
  2708``), which answers the surviving mutant of release 1.0.
* In release 2.0, mutant 99 of the control draw survived the locked
  testbench. It holds the term ``issue_data & crosses`` of ``head_next`` at
  0 in the lane sequencer of lane 6, which chooses the window slot that an
  encoder word loads into. It differs only when a tone's bits end exactly
  at the end of the head word (widths that divide 64), the other slot is
  empty and the next word arrives in that same cycle. The word then lands
  in the slot just freed and the two words of the window swap. Run
  ``stalls`` now ends with paced lanes (section 1.2), which meet that case
  on every lane. The released RTL is unchanged and passes all 12 runs. A
  copy of it with the term held at 0 in all lanes, and copies with it held
  at 0 in one lane at a time, fail run ``stalls`` on grid words, on every
  lane. With the locked testbench, runs ``stalls`` and ``random`` passed
  with the term held at 0 in lane 4 or lane 6 alone. The sign-off
  with lock, design, bench, coverage and mutants on this testbench and the
  released RTL passed, with lines 100% (804 of 804), branches 99.4% (352 of
  354) and mutants 30 of 30 and 20 of 20. Mutant 99 is caught there by run
  ``stalls``. The gate-level runs were not repeated with the new stimulus.
* In release 1.1, a late fill that ends while the mapper still holds the
  read buffer, and a core reset that first acts at the edge at which
  ``fill_late`` is set.
* Check code 1 for a lane index of ``LANES`` or more, which the 3-bit lane
  field cannot express at eight lanes.
* Mutant 20 of the sign-off's full draw, which resets the first stage of the
  register bridge's ring release synchronizer (``rtl/sync_2ff.sv``, instance
  ``u_ring_release_sync``) to 1. It changes the synchronized ring release
  only in the two cycles after a core reset, while the bridge's 32-cycle
  reset guard holds it in its reset wait, and by reasoning on the RTL no port
  can show it; this was not proved. With it
  the sign-off gives lines 100% (808 of 808), branches 99.4% (354 of 356)
  and mutants 29 of 30 and 20 of 20.
* The tone plan's subcarrier numbers in the testbench and the model's pilot
  positions are both typed from the lists of IEEE Std 802.11be-2024, clause
  36. The checks of section 1.5 catch a typing slip in either, but not a
  misreading of the standard that both share.
* The pilot values (the polarity sequence and ``psi``) are those of the
  interface datasheet, section 6.3, and were not compared with the
  standard's pilot sequences for EHT RUs.
* In run ``modulations`` the entry with the 26-tone index 18 shares its lane
  with other entries of the table. A table with such an entry alone on an
  otherwise idle lane, whose discarded chunk is then the lane's only work,
  is not run.
