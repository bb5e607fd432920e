.. ===========================================================================
.. synthesis.rst : first synthesis and the choice of lane count
.. ===========================================================================

=======================================
First synthesis and choice of ``LANES``
=======================================

The plan sets the lane count after the first synthesis, within 4 to 8, to
come nearest 50,000 cells. The full RTL of commit ``d53a8a3`` was
synthesized at the slow corner with ``make synth`` (four threads), then at
seven and eight lanes with the script's ``lanes=N`` word. Cell counts
include the ten SRAMs. Slack is the synthesis estimate of the layout,
which counts wires, the clock tree and port buffers.

========= ========= ======== ============= ================== ==========
``LANES`` Cells     Flops    Cell area     Estimated slack    Wall time
========= ========= ======== ============= ================== ==========
6         39,677    7,798    5,650 um2     +2 ps              12.8 s
7         45,658    8,824    6,462 um2     +4 ps              11.3 s
8         52,273    9,850    7,324 um2     +4 ps              13.0 s
========= ========= ======== ============= ================== ==========

Eight lanes come nearest 50,000 (2,273 over, against 4,342 under at seven),
so commit ``f262436`` sets ``LANES`` to 8. Each lane adds 1,012 flops and
about 5,700 cells, and the rest of the core holds 1,590 flops, so
``SCAN_CHAINS`` became (1,590 + 8 x 1,012) / 360, rounded up, plus one ring
chain, which is 28.

The same commit, synthesized by ``make synth``, gave 52,007 cells, 9,850
registers and an estimated slack of +4 ps. Its latest path runs from the
core reset synchronizer to ``enc_ready``, whose 433 ps output budget leaves
about 500 ps inside the block. Both netlists were proved equal to the RTL
by the equivalence checker (log excerpts in tools/logs).
