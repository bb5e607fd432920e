.. ===========================================================================
.. spec.rst : specification of Yarra-TXFA with floorplan and clocking
.. ===========================================================================

==========================
Yarra-TXFA specification
==========================

1 Design
========

Yarra-TXFA is the transmit frame assembler of one 160 MHz segment of a Wi-Fi 7
access-point baseband. It sits between the LDPC encoders and the spatial
mapper, and a chip carries three of them. Up to eight user lanes turn coded
bits into scaled constellation points with pilots, a write scheduler places
them in a ping-ponged grid of four spatial streams of 2,048 tones, and the
spatial mapper reads four tones a cycle from the other buffer. The block is
one flat level on ASAP7 with a seven-layer metal stack (M1 to M7), clocked at
1.04 GHz (962 ps), which is 6.5 times the segment's 160 MHz sample rate, or
in the chip's faster grade at 1.12 GHz (893 ps), seven times the sample
rate. Release 3.0 is one layout signed off at both grades (section 1.3).

Ports, word formats, registers and the exact processing are given in the
Yarra-TXFA interface datasheet. This document gives the structure, the
memories, the clocking and the physical plan.

1.1 Standards followed
----------------------

The lane follows IEEE Std 802.11be-2024, clause 36 (EHT PHY), in its
subclauses on the stream parser, constellation mapping and the LDPC tone
mapper, and IEEE Std 802.11-2020, clause 17, for the pilot polarity
sequence. Its pilots lie on the pilot subcarriers of the 80 MHz EHT tone
plan of clause 36, which the segment uses in each of its two 80 MHz
subblocks, for RUs of 26 to 996 tones. The plan has no 26-tone RU 19, and
the dispatcher drops an entry that names it (interface datasheet, section
3.2). The values that a test needs are typed into the interface datasheet,
sections 3 and 6.

1.2 Targets
-----------

The targets below are the specification's. Each is checked as the last
column says.

======================================= ======================= ====================
Target                                  Value                   Checked by
======================================= ======================= ====================
Core clock ``clk``                      962 ps at SS, 0.63 V,   sign-off timing
                                        100 C, OCV; hold at FF;
                                        893 ps in the 1.12 GHz
                                        grade (section 1.3)
Ring clock ``ring_clk``                 10 ns, asynchronous     sign-off timing
Modes                                   ``func``, ``shift``     sign-off timing
                                        (both clocks 10 ns)
Uncertainty                             29 ps setup, 8 ps hold  sign-off sdc
Encoder ports                           433 ps in and out       sign-off sdc
                                        (402 ps at 893 ps)
Descriptor port                         385 ps in and out       sign-off sdc
                                        (357 ps at 893 ps)
Ring ports                              5 ns in and out         sign-off sdc
Mapper ports                            625 ps in and out       sign-off sdc
                                        (580 ps at 893 ps)
Crossings and asynchronous inputs       one core period of the  sign-off sdc
                                        grade, every mode
Read latency                            at most 5 cycles        bench figure
Symbol fill                             at most 2,600 cycles    bench figure
Outline                                 square, 52% utilization floorplan check;
                                        (1.0); cells at most    own layout check
                                        8,370 um2 (3.0,
                                        section 7)
Layers                                  M1 to M7; straps on at  sign-off routing,
                                        most 15% of M6 and 25%  own layer checks
                                        of M7 tracks
Static IR drop                          3% per rail             sign-off ir
Vt mix                                  SLVT at most 32%        own check
Scan                                    chains of at most 400   floorplan check,
                                        flops                   scan shift run
======================================= ======================= ====================

1.3 Speed grades
----------------

The chip has two speed grades. The 1.04 GHz grade runs ``clk`` at 962 ps,
the 1.12 GHz grade at 893 ps, seven times the segment's 160 MHz sample
rate. One layout of release 3.0 serves both, because a part that misses the
fast grade is sold in the slow one: it is signed off at 893 ps under
``txfa_fast`` and at 962 ps under ``txfa``, each with its own constraints
(``constraints/txfa_fast_func.sdc`` and ``txfa_fast_shift.sdc``, and
``txfa_func.sdc`` and ``txfa_shift.sdc``). The chip gives each interface the
same share of the period in both grades, so every chip-side delay of the
fast grade is the slow grade's scaled by 893/962 (section 5). Uncertainty
(29 ps setup, 8 ps hold), ``ring_clk`` (10 ns), the ring ports (5 ns) and
scan shift (10 ns) are the same in both. Every crossing and asynchronous
input is bounded by the grade's own period in every mode, never by a fixed
962 ps. The SRAM power for the IR drop analysis scales with the clock: 4.31
and 1.62 mW for a grid and a descriptor SRAM at 893 ps, against 4.0 and
1.5 mW.

Function, ports, pin places and order, outline, abstract, read latency
(exactly four cycles) and fill (at most 2,600 cycles) are those of release
2.1 at both grades. The goals of release 3.0 are derived in section 7.2.

2 Units
=======

The core domain holds every unit except the ring node. The cell figures are
those of the plan, and the measured ones are in runs/.

======================== ===================================================== ========
Unit                     Function                                              Cells
======================== ===================================================== ========
lane (x ``LANES``)       skid buffer, 128-bit bit window, chunk padding,       6,500
                         stream parser, BPSK to 4096-QAM mapper, pilots,
                         LDPC tone mapper, gain, 4-entry output queue
descriptor store         writes the idle 128x64 table, commits it on           1,000
                         ``desc_last``, retires the active one at PPDU end
descriptor dispatcher    one pointer a stream over the common entry list,      1,200
                         entry checks, commands to lanes, ranges to fillers
null-tone filler (x4)    zero words to every tone no accepted entry covers     300
write scheduler          per bank a round-robin grant among lanes, filler      3,000
                         only in idle cycles, registered write port
grid control, bank       buffer roles, completion, swap, address and write     500
channels (x4)            muxes at the SRAM pins, read capture and A/B select
read port                request register, address fan-out, response           1,200
                         register
ring node, bridge,       hop-count register ring at 100 MHz, four-phase        2,000
registers                handshake to the core, register file
======================== ===================================================== ========

Each lane maps one tone a cycle for one spatial stream. A user with ``Nss``
streams takes ``Nss`` lanes, each of which receives the user's whole coded
stream and keeps its own share. The input then needs at most 48 bits a tone,
which the 64-bit port carries. A lane is bound to one stream for a PPDU by
the table header, so that a bank never waits for tones queued behind another
bank's in a lane. A lane serves the entries of its stream one after another
without a bubble.

Every tone of every stream is written in every symbol, by a lane or by the
stream's filler, so a bank needs no clearing. A stream's fill is complete
when its filler has passed tone 2,047 and every accepted entry has been
written. Completion never rests on a count of writes, so a dropped entry can
never hang a symbol.

3 Memories
==========

Every SRAM sits behind a wrapper of the project. The project has its own
simulation model of each, because the kit's 128x64 model is an empty stub
and its 2048x39 model ORs writes.

============ ================== ============== ====== ===============================
Memory       Macro              Size (um)      Count  Use
============ ================== ============== ====== ===============================
grid bank    fakeram7_2048x39   20.33 x 166.6  8      buffers A and B of streams 0-3
descriptors  fakeram7_128x64    16.72 x 21.6   2      ping-pong per PPDU
============ ================== ============== ====== ===============================

Both are single port. In each stream one buffer is only written and the
other only read, and the roles swap when every fill is complete and the
mapper has released the read buffer. The SRAM Liberty is typical only
(about 218 ps clock to output, 50 ps setup and hold), so sign-off derates it
by 10% and every figure that rests on it is an estimate.

4 Clocks, resets and crossings
==============================

``clk`` reaches every register of the core and all ten SRAMs. ``ring_clk``
drives only the ring node. Integrated clock gates sit behind the wrapper
``clk_gate``: one a lane, a filler and a bank channel, and those of the
register groups of section 4.1 (one a group, or one an entry where a group
has entries). Every gate is open while
``scan_en`` is high and while its domain's synchronized reset is asserted,
so that a synchronous reset reaches every register after a scan shift.
``test_mode`` holds every SRAM disabled, so that shifting writes no memory.

Each reset passes a two-flop synchronizer (``reset_sync``) built of scan
flops, so it asserts and releases on a clock edge and the synchronizer sits
in a scan chain. Every register with a reset resets synchronously. The
lanes' command, window and pipeline registers have none: each is qualified
by a valid bit or count that does. A reset must last at
least three cycles of its clock. Ready outputs are the AND of a register and
the inverted synchronized reset.

Every configuration and status register lives in the core and has one copy.
The ring node passes each access to the core over one four-phase request and
acknowledge handshake, with two-flop synchronizers (``sync_2ff``) on request
and acknowledge and the data held stable while they are up. The outcome of
each reset and collision is given in the interface datasheet, section 8.2.

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one
core period, with ``set_false_path -hold``. No clock groups and no blanket
false path are used.

4.1 Clock gating
----------------

The gates of release 1.0 stay open through most of the workload run (lanes
91.0%, fillers 90.8% and bank channels 90.1% of its 31,864 cycles), so a
busy lane clocks every register it has. Release 1.0's sign-off power report
(run 27) gives 85.9 mW for the workload at TT, of which the registers take
12.17 mW and their clock pins 11.5 mW, or about 1.17 uW a flop averaged
over the run (about 1.26 uW in a cycle in which its clock toggles, since
most flops sit behind gates open about 91% of the time). The report of run
27 is that of release 1.0's layout, which the release 1.1 run rebuilt from
run 19's database. Release 2.0 therefore gates the registers that hold while a
busy lane waits for the grid or for encoder words, and those that load once
an RU or once a table entry. Its goal is 82.6 mW or less on the same run,
saved in the registers and the clock tree, because the SRAMs keep their
clocking.

The groups are listed below. The flops are those of the synthesized netlist,
a lane row counts one lane, and its saving counts all eight. The open share
is the fraction of the workload's cycles in which the enable is high,
measured on the RTL in the simulator and averaged over the lanes. The saving
is an estimate: flops times the open share of the clock that reached them
in release 1.0 less the group's, times 1.17 uW. That clock is the lane's
gate (open 91.0%) for a lane group and the free core clock for the others.
The gates' own power and the tree below them are left out.

================ ============================ ===== ===== ========================== ====== ========
Unit             Group                        Gates Flops Load condition             Open   Saving
================ ============================ ===== ===== ========================== ====== ========
lane             encoder word entries         2     130   push into the entry        10.4%  0.98 mW
lane             held command, scale product  1     76    command accepted, or the   0.4%   0.64 mW
                                                          product cycle after it
lane             bit window slots             2     128   word loaded into the slot  10.4%  0.97 mW
lane             issue register               1     82    tone issued, no stall      37.8%  0.41 mW
lane             mapped register              1     64    issue valid, no stall      37.8%  0.32 mW
lane             partial products             1     117   mapped valid, no stall     37.8%  0.58 mW
lane             rounded word                 1     51    partial valid, no stall    37.8%  0.25 mW
lane             output queue entries         4     200   write into the entry       9.5%   1.53 mW
dispatcher       fetch and check registers    1     63    table read or fetch valid  2.6%   0.07 mW
dispatcher       command slots and ranges     1     296   check valid                1.9%   0.34 mW
descriptor store entry stage and headers      1     158   descriptor word accepted   0.2%   0.18 mW
total                                         107   7,301                                   6.28 mW
================ ============================ ===== ===== ========================== ====== ========

The 27 control flops of each lane (valid bits, pointers, counts and flags)
and the lane sequencer's 137 (active command, tone counters and bit
pointers) stay on the lane's gate, and the 1,450 flops outside any gate are
unchanged apart from the dispatcher's and descriptor store's groups. With
the table's 107 gates the core has 123.

Every new gate is a ``clk_gate`` instance whose enable is the core's
synchronized reset ORed with the group's load condition and whose test
enable is ``scan_en``, as for the gates of release 1.0. Every register keeps
its own load condition, so a gate removes only edges at which nothing behind
it would change, and the ports see the same values at every edge. Each
lane group's load condition implies the lane gate's enable in every state
that reset reaches, so the group is never clocked while its lane is idle.
Every gate takes the free core clock, beside the lane gates: no gate sits
below another.

The lane sequencer's active command (91 flops, loaded when a held command
is taken, open 0.2%) and its tone counters and bit pointers (46 flops,
loaded when a command is taken or a tone issued, open 38.0%) have no gate of
their own and stay on the lane's gate, as in release 1.0. Their load
condition, a held command taken, implies the lane gate's enable only through
the command stage's state: a command ready but not valid, which reset never
reaches, would take one while the lane gate is shut. A gate of their own on
the free clock therefore needs the lane gate's enable in its enable, or it
would clock them where the lane gate did not; that enable brings
``enc_valid`` and ``cmd_valid`` into sixteen gates, and synthesis grew by
1,110 cells (87.1 um2) with it. A gate fed from the lane's gated clock
instead is a second level of gating: its input clock stops once the reset
is released, before the scan shift run (section 9) tallies the gates, so
that run can't count it, and the tree builder balances such branches
against the free ones. Left on the lane's gate, the two groups give up the 1.0 mW
that the estimate above gives them (0.77 and 0.23 mW). The tone counters and
bit pointers change only when a command is taken or a tone is issued: a
discard command pops the encoder words of its chunk and moves neither.

Each enable is due at its gate before the clock edge that the gate passes,
so an enable path is a setup path to the gate and has the period less the
gate's clock insertion. Gates sit one level below the root, beside the lane
gates, and the largest group (a dispatcher's command slots, 296 flops) has
a tree of its own below its gate. The port registers
behind new gates and those beside them must stay within the port skew
limit. These are timed by sign-off in both modes: setup, hold and port skew.

No enable depends on the write grant. The grant pops a lane queue in the
cycle in which it is made, and it reaches only the queue's pointers, count
and flags, which stay on the lane's gate. The queue entries load from the
lane's own registered write, and the pipeline stalls on the queue's
registered full flag, so every lane enable is decided by registers of the
lane and by its inputs ``cmd_valid`` and ``enc_valid``, and the
dispatcher's and descriptor store's by their own registers and
``desc_valid``, none of which depends on the grant. The scheduler's write registers and the
read port's response registers stay ungated. They load in 90% of cycles, so
a gate would save about 0.02 mW each, and the scheduler's enable would be
the request side of the grant loop. Two enables come from ports, as the
lane gate's own does: ``enc_valid`` (433 ps input delay) for the encoder
entries and ``desc_valid`` (385 ps) for the descriptor store.

Synthesis infers no gates, and the ICG cells stay on its list of cells not
to use. An inferred gate takes a register's load condition alone as its
enable, without the core reset. The registers without a reset (the lanes'
command, window and pipeline registers) have load conditions that are low
while reset is asserted, since the lane accepts no command or word then, so
such a gate would stay shut through reset, against section 4, and the scan
shift check of a functional reset after shift would fail.

Of the statements of section 4 above, only the list of gates in its first
paragraph changes. The rules on reset, ``scan_en`` and ``test_mode`` stand
as they were in release 1.0. The gates change the RTL, so release 2.0 has an
RTL freeze of its own (README). The outline, pins and macro places are
release 1.1's, and the floorplan check judges the utilization of section 7
on the placed database with the new gates and the spare cells.

5 Interfaces and budgets
========================

Port delays count from the mean clock arrival at the port registers, and
every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF. The
internal budget is the period less the external delay and the 29 ps setup
uncertainty. At 893 ps every external delay is the 962 ps one times
893/962, rounded to the picosecond, so the chip keeps its share of each
period; the constraints take them from ``constraints/txfa_grade_962.sdc``
and ``txfa_grade_893.sdc``.

============= ======= ========== ============== ================ ============== ================
Interface     Edge    Clock      Delay, 962 ps  Internal budget  Delay, 893 ps  Internal budget
============= ======= ========== ============== ================ ============== ================
``enc_``      west    clk        433 ps         500 ps           402 ps         462 ps
``desc_``     north   clk        385 ps         548 ps           357 ps         507 ps
``ring_``     north   ring_clk   5 ns           4.97 ns          5 ns           4.97 ns
``map_``      east    clk        625 ps         308 ps           580 ps         284 ps
``scan_``     north   clk        shift mode     n/a              shift mode     n/a
============= ======= ========== ============== ================ ============== ================

A clock-gate enable driven from a port has less than the port's internal
budget, because the gate's clock pin sees the edge before the mean port
register and the gate's setup comes off as well: ``enc_valid`` to a lane
gate has about 249 ps at 893 ps. The placed class list gives these enables
a class of their own (``make path-classes``). They had +99.6 ps at the
clock stage of the first 893 ps layout (run 49), and +67.9 ps after the
tree and +69.3 ps on the final database of run 53, so their hold delay
was left where release 2.0 put it.

The 308 ps at the mapper ports (284 ps at 893 ps) leave no room for logic. The request
registers sit 20 um from the east edge, level with their pins, and the
response registers in the east strip, at most 39 um from the edge (13 um at
the median), and only buffers lie between a pin and its flop. ``enc_ready`` and
``desc_ready`` come straight from registers, gated only by reset.

6 Latency and throughput
========================

A tone request is answered in exactly four cycles. The request is registered
at the east edge (cycle 1), drives the address of the four read buffers
(cycle 2), is captured beside the SRAM pins in the bank channel (cycle 3),
and is registered at the east edge (cycle 4). Each internal stage has a full
period for at most 250 um of wire, and the SRAM's 240 ps derated access
leaves 600 ps in its stage. No request sequence can lengthen this, because
the three stages after the request register have no enable and no
arbitration, and a read takes the SRAM pins ahead of a write to the same
buffer. The bench measures 4 cycles in runs ``workload`` and ``ppdu``,
against the limit of 5.

A symbol fill needs at least 2,048 cycles, because each bank takes one write
a cycle and 2,048 writes a symbol. The limit of 2,600 cycles leaves 552
cycles (27%) for pipeline start, descriptor fetch and the lanes' turns on a
shared bank. A four-stream user on 1,960 data and 32 pilot tones takes four
lanes at one tone a cycle, and its encoder input needs 1,470 of the 2,048
cycles (980 tones x 48 bits / 64 per subblock, twice).

6.1 Cycles of a fill
--------------------

The table gives the cycles that each step of a fill takes in the RTL, with
cycle 0 the cycle in which the fill starts and every encoder ready with its
next word. The fill time runs from the edge at which the fill starts to the
edge at which the block sees every stream's fill complete (interface
datasheet, sections 5 and 8.3). Each stream has its own pointer, lane commands and filler, and
the four pointers share the one read port of the active table.

======================================== =================================
Step                                     Cycles
======================================== =================================
start to the first table read            2
table read, entry outside the stream     3 for its pointer
table read, entry handed to a lane       4 for its pointer, plus any wait
                                         for the lane's held command and
                                         the filler's held range
table port                               one read a cycle, in turn over
                                         the pointers that ask
last table read to the end of the walk   4
lane, pilot or data tone                 1
lane, next command                       0, because it is held
lane, discard                            1 a chunk word
filler, null tone                        1, when no lane writes the bank
filler, step over an accepted range      1
write register                           1
bank                                     1 write a cycle, 2,048 a fill
last write to the end of the fill        1
======================================== =================================

6.2 Longest fill
----------------

A fill lasts 2,048 cycles plus the cycles in which its slowest bank has
nothing to write, that is, in which no lane of the stream has a word and its
filler may not write. The filler may write a null tone only while it holds a
later range or after its pointer has read the last entry. The wait is
therefore longest for a stream that has no accepted entry before the end of
the table, whose filler writes nothing until its pointer has walked every
entry.

The walk is longest when the table holds its limit of 127 entries and all
four pointers read every entry without waiting, because the port then
serves them in turn and each pointer reads one entry every 4 cycles. A
pointer waits when its entry goes to a lane whose held command has not yet
started, or to a filler that still holds a range. A bank finishes at most one
26-tone RU every 26 cycles, so once each lane holds two commands, a stream
takes accepted entries no faster than that, and a stalled pointer leaves the
port to the others at 3 cycles an entry. The longest walk thus comes from
entries with an empty stream mask, which pass every check and hand out
nothing, mixed with users sparse enough that no pointer waits for a lane.
Each entry below the limit shortens the walk by 4 cycles.

RU size, modulation and pilots do not add to the wait. A lane spends one
cycle on every tone, pilot or data, and pilots need no encoder bits. The
streams of an entry and the lanes of a stream only decide how soon a pointer
stalls. The place of an accepted RU adds one cycle, in which the filler
steps over the RU's range without a write, unless the range ends at tone
2,047, where the step falls in the filler's last cycle. A table change at a PPDU boundary adds nothing, because the
committed table becomes active in the cycle in which the old one is retired,
before the next fill starts.

The worst case, a table of 127 entries that keeps all four pointers
walking with stream 3 served only by the last entry, whose RU lies inside
the grid, adds up as follows.

================================================ ==========
Part                                             Cycles
================================================ ==========
start to the first read of stream 3's pointer    5
126 further reads, one every 4 cycles            504
last read to the end of the walk                 4
first null tone through the write register       1
filler's step over the last entry's RU           1
writes to bank 3                                 2,048
last write to the end of the fill                1
fill time                                        2,564
================================================ ==========

This is 36 cycles (1.4%) inside the limit. Run ``ppdu`` fills this table
twice, the first time just after a table change, and reads 2,564 cycles in
``FILL_CYCLES``. The worst case rests on the argument above. Searches over
random legal tables of 127 entries and a hill-climb over their layouts were
run outside the bench and are not recorded. They found no slower fill, but
they are not a proof.

The limit holds for legal tables, in which every entry passes the checks of
the interface datasheet, section 3.2. A discard holds its lane for one cycle
a chunk word, and the lanes and the pointer of a stream take their commands
in table order, so the chunks of dropped entries add to the fill. The
datasheet bounds no such chunk. For example, when two four-stream 484-tone
users at 4096-QAM overlap a 996-tone user on its stream, that stream's lane
discards 351 words for each of them between its own two 996-tone RUs and
spends 996 + 351 + 351 + 996 = 2,694 cycles on the symbol. Run
``malformed`` fills this table, reads 2,709 cycles in ``FILL_CYCLES`` and
measures 2,711 cycles between pulses (figure ``drop_fill_cycles``), above
the limit. An encoder that stalls lengthens the fill of any table in the
same way.

6.3 Late fill flag
------------------

The PHY sequencer plans its turnaround on the 2,600-cycle limit, and a table
with drops or a stalled encoder can miss it without any sign at the ports.
Release 1.1 therefore sets ``STATUS.fill_late`` when a fill ends whose fill
time, as ``FILL_CYCLES`` counts it, is above 2,600 cycles (interface
datasheet, section 8.4). The fill time runs to the fill's end, so the lane
work that follows a stream's last write, such as the discards of dropped
entries or the words of a chunk past ``Ncbps``, counts as well. The
sequencer can read and clear it once a PPDU, and it tells which PPDU had a
late symbol, which ``FILL_CYCLES``, the largest since reset, cannot. The 2,600 is a constant of the register block,
because the limit is the specification's and not a setting. The bit is a
functional ECO on the routed layout of release 1.0 (runs/eco_fill_late.rst).

7 Floorplan
===========

The core is square and is sized so that standard cells, taps and macros fill
52% of it, judged on the placed database after the scan swap and before the
clock tree. The macros take 8 x 20.33 x 166.6 + 2 x 16.72 x 21.6 = 27,800 um2.
The regions follow the data flow from west to east.

============== ===============================================================
Region         Contents
============== ===============================================================
south          the eight grid SRAMs in a row flush with the south edge, in four
               stream pairs; in a pair buffer A is mirrored (MY, pins east)
               and buffer B is not (R0, pins west), across a 15 um bank
               channel; pairs abut back to back
bank channels  read capture registers, A/B select and the channel's control
               registers at the bottom, beside the read data pins
north, west    lanes along the west edge in lane order, lane 0 at the top,
               each in a band level with its encoder pins
north, centre  write scheduler east of the lanes; descriptor SRAMs at the
               north edge beside the descriptor pins; dispatcher and fillers
north, east    ring node at the north edge; request registers in a strip
               20 um deep along the east edge, level with the ``map_req``
               pins
east strip     response registers beside the ``map_rsp`` pins on the lower
               east edge, level with the read data band
============== ===============================================================

The capture, response, request and lane groups are held in place by
exclusive placement regions, which are found from pins, macros and register
names and removed again before the clock tree is built. The channel
regions reach from the core edge to 1.08 um above the read data pins, and
each lane region spans its pins' rows and is sized for 65% of its cells.
Kept through the tree, the regions pushed the clock buffers out of the
channels and lengthened the whole tree. The derivation and the figures are
in runs/floorplan_fences.rst.

The RTL was frozen at commit ``f262436``, the last one to change it, and
the outline with it. The placed cells after the scan swap take 8,021 um2 and
the taps 269 um2, which with the macros fill 52.00% of a core of 263.52 um
square (976 rows). The die adds 2.16 um on every side, so it is 267.84 um
square, or 71,738 um2. The derivation is in runs/floorplan.rst.

Release 3.0 keeps that outline, the macro places, the pins and their order,
so that it drops into the chip in place of release 2.1, and its abstract is
byte-identical to release 2.0's. Its cells must therefore fit the core that
1.0 fixed at 52%, with the clock gates of release 2.0, the spare cells and
the repair that 893 ps asks for. One area bound holds for both grades: the
standard cells of the placed database after the scan swap, with the spare
cells, take at most 52.5% of the core less the macros and the taps,

    0.525 x 263.52 x 263.52 - 27,818.1 - 269.2 = 8,370 um2

against 8,023 um2 at the 52% at which 1.0 fixed the outline. The half point
gives the cells 347 um2 (4.3%) more than 1.0's rule on the same core. The bound replaces release 2.0's goal on the cell area less
the spare cells (at most 8,548.6 um2 of sign-off's ``cell_area_um2`` less
80.0 um2), which counts the cells of the routed layout, hold and tree
buffers included, and fails a layout that meets 52.5%. The own layout check
judges it (``area_bound`` in scripts/check_layout.tcl) from the flow's core
size report and the layout's own spare cells. The layout of run 53 has
8,132.8 um2 of cells after the scan swap (52.16%) and 76.9 um2 of spare
cells, 8,209.7 um2 in all.

The RTL of release 3.0 is frozen at commit ``189f10a``, which folds
``CONTROL.late_stop`` into the RTL. No RTL change was made for the fast
grade: placed at 893 ps, release 2.1's function missed by 22.9 ps, 2.6% of
the period and within the 5% at which a freeze is declared, on 19 ends that
are all in one product of the lane command (run 49, runs/release_3_0.rst),
and layout closed it.

7.1 Spare cells
---------------

Spare cells are placed so that a late fix can be made as a metal-only ECO,
with new wiring and no new base layers. They serve the function through
its ECOs and are kept in every layout. They are created after global
placement, before the scan stitch, and are known by their names
(``spare_NN_family_index``, such as ``spare_03_nand2_1``). A cluster holds
the cells below, all RVT, which is the flavour that leaks least.

=============== ===== =========================================
Cell            Count Inputs
=============== ===== =========================================
SDFHx1          4     ``D`` low, ``CLK`` on ``clk``, scan enable
NAND2x1         2     tied
NOR2x1          2     tied
AND2x2          2     tied
OR2x2           2     tied
XOR2x1          1     tied
AOI21x1         1     tied
OAI21x1         1     tied
AO22x1          1     tied (a multiplexer with a spare inverter)
INVx1           2     tied
INVx2           1     tied
BUFx2           2     tied
TIELOx1         1     none
TIEHIx1         1     none
=============== ===== =========================================

Release 3.0 places the clusters by the density of the placed cells, so
that none stands where few cells are. The standard cells of the first
global placement are summed by area into bins of 4 um. The core is divided
into 7 by 8 tiles of 37.65 x 32.94 um, and the bounding box of each macro
kind grown by the 1.08 um halo is kept out, which keeps the bank channels
and the descriptor channel free of spares. The clusters start at the
centres of the tiles that are not kept out and move by area-weighted
k-means over the bins (at most 50 rounds), so that each serves about the
same cell area. Each centre then moves to the nearest bin whose cell
density, over a window of 20 um, is at least half the mean density of the
cell area, and no two centres stand within 12 um of each other in both x
and y. A cluster takes the
free footprint nearest to its centre. The settings are ``spare_bin``,
``spare_kmeans_rounds``, ``spare_window``, ``spare_density_floor`` and
``spare_separation`` in flow/config.tcl.

On the layout of run 53 the rule gives 25 clusters, 575 spare cells and
76.9 um2, after 22 rounds. The density at each centre is at least 0.50 of
the mean (0.134 against a mean of 0.267), and 15 of the 25 stand at 1.7
times the mean or more, in the lane bands and just east of them. The global
placement stage prints these figures and lists each cluster centre, its
region and its density in its report ``spare_clusters.txt``. Every point of
the cell area lies within 120.0 um (Manhattan) of a cluster centre, against
37.2 um for release 2.0's rule of one cluster a tile. The far points lie in
the east, where the cells are sparse: the east strip beside the bank row,
with one cluster (``spare_00``) at its south end, and the request
registers at the east edge, about 106 um from the nearest cluster. Of the
54,096 cells of the first global placement outside the macro keep-outs,
248 lie more than 40 um from a cluster centre (read from
``3_1_global_place.def`` of run 53). An ECO there pays up to about 120 um of
extra wire.

Release 2.0 placed one cluster in each of 26 tiles that could hold one,
and some of them stood where few cells are. Its spare flops were free of
dont_touch, and repair resized five of them (98 SDFHx1, 4 SDFHx2 and 1
SDFHx3 were left after its ECO). Release 3.0 keeps the flops from repair:
they are set dont_touch after the scan stitch of global placement, freed
only while the clock tree is built and the chains are stitched again in
tree order, since the tree builder cannot connect a kept flop's clock pin,
and kept again from there to the end. The flow's spare check after each
stage from global placement to global routing stops on any spare cell that
is not its listed cell, and found none in run 53.

The cells are laid out in four rows at the chosen spot and held there
through incremental global placement, and detailed placement then moves
them only to nearby free sites. A cluster inside a placement region (a
lane, the response strip or the request strip) joins that region's group,
so that legalization keeps it there.

Every gate input is tied to the cluster's ``TIELOx1`` or ``TIEHIx1``, gate
by gate in turn, so that each tie cell takes about half the load, and every
gate output is left open. Gates, tie cells and tie nets are set
dont_touch, so that repair neither removes the gates nor rebuffers the
ties. The spare flops' clock pins join ``clk`` at its root before the tree
is built, so that the tree balances them with the other sinks and an ECO
needs no clock wiring. A check after each stage from global placement to
global routing stops the flow if a cluster has lost a cell, a tie or
dont_touch, if a cell is not its listed cell, or if a gate output has
gained a load, and ``make test-spare-check`` shows it stopping on such
faults, among them a spare flop resized to ``SDFHx2`` and a spare flop
without dont_touch (9 cases, on the placed layout of run 53).

The spare flops stand in the scan chains. In the chains they are tested by
the shift test like any other flop, and an ECO that uses one needs no scan
wiring, only a new ``D`` connection and loads on ``QN``, which also keeps
driving the next ``SI``. Their 100 flops are spread over the chains by
location and leave each chain within 400 flops (136 to 395 in tree order
on the layout of run 53, 9,952 flops in all).

Release 2.1 wired nine spare cells of the 2.0 layout for
``CONTROL.late_stop``. In release 3.0 that function is RTL, so every spare
cell of the 3.0 layout is free.

.. figure:: spare_cells.png

   Placed layout of release 3.0 with the 25 spare clusters highlighted and
   numbered over the placement density (``make spare-image``).

7.2 Goals of release 3.0
------------------------

Beside the locked limits, sign-off of release 3.0 judges the goals below
(``[[goal]]`` in signoff/txfa_fast.toml and signoff/txfa.toml), and the own
checks judge the rest (Yarra-TXFA own checks). Both grades judge the same
final layout.

=============================== ============== ============== =======================================
Goal                            ``txfa_fast``  ``txfa``       Derivation
=============================== ============== ============== =======================================
setup slack at SS, both modes   +10 ps or more +20 ps or more release 2.0's +20 ps at 962 ps; about
                                                              1% of the period at 893 ps
hold slack at FF, both modes    +5 ps or more  +5 ps or more  release 2.0's, the same at both grades
power, workload at TT           88.2 mW        82.6 mW        2.0's 77.98 mW times 962/893, plus
                                                              5%; the slow grade keeps 2.0's goal
static IR drop, each rail, at   1.5%           1.5%           half the 3% limit, so that the chip
the chip's landings                                           keeps the other half
port skew                       44.6 ps        48.1 ps        5% of the period
hold cells                      1,000          1,000          own check, as in 2.0
SLVT share of logic cells       32%            32%            own check, the target of section 1.2
scan chain length               400 flops      400 flops      own check and sign-off
cells after the scan swap with  8,370 um2      8,370 um2      own check, section 7
the spare cells
=============================== ============== ============== =======================================

The power goal of the fast grade is read on the workload run at 893 ps
(``+period_ns=0.893``), and that of the slow grade at 962 ps, each with its
grade's SRAM power for the IR drop analysis.

8 Power grid and stack
======================

A build step writes the seven-layer technology LEF from the installed kit by
deleting M8, M9, V7 and V8, and the flow and sign-off read only that LEF.
The grid uses M1 and M2 followpins, M5 straps over the cells and over every
SRAM (joining the macros' M4 supply pins), M6 straps on at most 15% of M6
tracks and M7 straps on at most 25% of M7 tracks. The M7 straps are the
block's supply pins and run over the whole height of the die, so that a
parent's M7 straps can abut them at the north and south edges. Static IR drop is judged at the typical corner on the
sustained workload, with 4 mW for each grid SRAM and 1.5 mW for each
descriptor SRAM, against 3% per rail.

The M6 straps are 0.288 um wide at a pitch of 6.48 um for each net, VSS at
y = 2.672 + 6.48 k um and VDD 3.24 um above. The north band, from
y = 244.96 um to y = 264.4 um, has a second set at the same pitch 2.528 um
above the first, so its top VSS strap lies 3.44 um below the die's north
edge in place of 5.97 um. The descriptor SRAMs and the descriptor port
logic draw most of their current from the supply landings on that edge
through the top of each M7 strap, and the band shortens that path and
doubles the M6 straps over the SRAMs (Yarra-TXFA integration notes, section
2.4). The table gives the share of tracks that the straps take, as the
checks of run 53 measure it.

========= ========= ================ ===========
Layer     Straps    Share of tracks  Limit
========= ========= ================ ===========
M6        89        12.5%            15%
M7        49        11.6%            25%
========= ========= ================ ===========

9 Test
======

Every register, the reset synchronizers included, is a scan flop, and so
is every spare flop of section 7.1. Chains
hold at most 400 flops and one clock domain each, with the stages of each
synchronizer consecutive and no chain ending on a synchronizer's first
stage. They are stitched twice. A first stitch by location after global
placement gives the placed netlist its chains. Once the clock tree stands,
and before hold repair, the chains are taken apart and stitched again in
tree order: flops are grouped by leaf net, the leaves are walked by
location and cut into chains of about equal length, and before a leaf that
would take a chain over 400 flops, and within a chain the leaves follow
from the latest clock arrival to the earliest, so that no step between
leaves captures later than it launches.
``SCAN_CHAINS`` is computed in the RTL from ``LANES`` as the core's flop
count over 360, plus one chain for the ring domain. SRAMs are not scanned
and have no built-in self-test.

10 Timing plan
==============

Setup is closed at SS (0.63 V, 100 C) and hold at FF, both with 5% OCV on
cells and nets, 10% on the SRAMs, 29 ps setup and 8 ps hold uncertainty.
The paths expected to bind are the lane's bit window and gain multiply
(pipelined), the tone mapper's pilot skip, the grant loop and the mapper
port paths. The grant loop cannot be pipelined, so the scheduler sits at the
lanes' east end within 100 um of every lane queue.

Flat timing across a hierarchy does not apply, because the block is one
level.

10.1 Vt flavours
----------------

RVT is the main flavour. LVT and SLVT serve the late paths, and LVT most of
the clock tree. The three flavours of a cell share one footprint, and at SS
the LVT twin leaks about 7 times and the SLVT twin about 43 times as much as
the RVT one, so the faster twins are kept to the paths that need them. No
flavour is barred at any stage, and synthesis, the tree builder and every
layout repair may choose any of the three. SLVT is allowed on at most 32% of
instances. The own layout check counts it over logic cells alone, without
taps, fill and decaps, which is the stricter share, and finds 3.9% in run 19.

Synthesis maps 85% of the logic to RVT and 15% to the faster twins. The scan
swap after the floorplan puts every register on the LVT scan flop (SDFHx1).
The repair after global placement then changes the flavour of 14,061 cells,
10,158 of them from LVT to RVT, and 9,081 of the 9,850 scan flops end on
RVT. The clock tree is built from buffers of all three flavours and comes
out mostly LVT. Port buffers are put in as SLVT and resized by the repair
that follows, most of them to RVT. Hold repair adds RVT buffers only (BUFx2
and BUFx4), the slowest twin. Of the 2,274 SLVT cells of the final layout,
1,184 are synthesis cells that kept their flavour, 578 were swapped to SLVT
in layout (134 scan flops among them) and 512 were added in layout.

The logic cells of each stage are listed below by flavour. The counts are
taken from the stage results of a clean build of commit ``3979d0b``, whose
final layout is that of run 19 (release 1.0). Taps, fill, decaps and the
SRAMs are not counted.

======================================== ======= ======= ======= ==========
Stage                                    LVT     RVT     SLVT    SLVT share
======================================== ======= ======= ======= ==========
synthesis                                4,204   44,330  3,463   6.7%
floorplan, after the scan swap           13,838  34,919  3,240   6.2%
global placement and scan stitch         15,231  37,794  1,271   2.3%
repair and legal placement               7,138   45,775  2,037   3.7%
clock tree, repair at SS and FF          5,541   49,601  2,274   4.0%
hold repair at global route, final       5,541   50,112  2,274   3.9%
======================================== ======= ======= ======= ==========

The final layout of the same build is listed below by cell group.

======================================== ======= ======= ======= ==========
Cell group                               LVT     RVT     SLVT    Total
======================================== ======= ======= ======= ==========
scan flops                               338     9,378   134     9,850
clock gates (kept as instantiated)       16      0       0       16
clock tree and SRAM tap buffers          199     125     17      341
hold buffers                             0       2,014   0       2,014
port buffers                             157     702     17      876
scan enable and scan output buffers      39      129     6       174
buffers of setup and design repair       226     2,039   356     2,621
other logic                              4,566   35,725  1,744   42,035
total                                    5,541   50,112  2,274   57,927
======================================== ======= ======= ======= ==========

Release 2.0's final layout (run 43, built again to the same DEF in run 44)
holds 58,560 logic cells: 6,501 LVT, 49,738 RVT and 2,321 SLVT (4.0%). Its
hold cells are RVT delay cells (HB1 to HB4) and a few RVT buffers. Its 598
spare cells were placed as RVT, and repair may resize the spare flops,
which are not kept from it (80.1 um2 of spare cells after the clock stage
of run 44 against 80.0 um2 as placed). The candidate of run 39 held 58,118
logic cells, 3.7% of them SLVT.
