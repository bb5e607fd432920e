# Yarra-TXFA

Yarra-TXFA is the multi-RU OFDMA transmit frame assembler of a Wi-Fi 7
access-point baseband, for one 160 MHz segment. Eight user lanes map
LDPC-coded bits (BPSK to 4096-QAM) with pilots, the LDPC tone mapper and a
12-bit gain, and a write scheduler places the tones in a ping-ponged grid of
four spatial streams of 2,048 tones in eight 2048x39 SRAMs. The spatial
mapper reads four tones a cycle with a fixed latency of four cycles. RU
descriptors arrive per PPDU into two 128x64 SRAMs, and a 100 MHz register
ring reaches the control and status registers. The block is hardened flat
on ASAP7 at 1.04 GHz (962 ps) on a seven-layer stack (M1 to M7).

![routed layout](doc/layout.png)

**Status: signed off.** Run 11 (`make signoff` on a clean checkout of
commit `4292925`, whose layout is byte-identical at `2b3c7af`) gave
`SIGNOFF PASS txfa` with 28 checks passed, and every own check passed
([runs/signoff_pass.rst](runs/signoff_pass.rst)). No item is pending. The
SRAM views are typical only, so figures on SRAM paths and the SRAM share of
IR drop are estimates.

## Targets and measured results

The table gives each target of the specification against the figure
measured. Run 11 is the whole sign-off of commit `4292925`
([runs/signoff_pass.rst](runs/signoff_pass.rst)); CI is `make ci` on
commit `4292925`; P2 is the placement run of commit `f262436`
([runs/runs.rst](runs/runs.rst)).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock `clk`, setup at SS with OCV | 962 ps, slack at least 0 | +21.4 ps (func), +721 ps (shift) | run 11, sign-off slack |
| Hold at FF | slack at least 0 | +8.8 ps (func and shift) | run 11, sign-off slack |
| Register ring `ring_clk` | 10 ns, asynchronous | timed at 10 ns; crossings bounded by 962 ps, 8 of 8 listed | run 11, slack and crossings |
| Modes | `func`, `shift` at 100 MHz | both timed at SS, TT and FF | run 11, corners |
| Uncertainty | 29 ps setup, 8 ps hold | as specified in every mode | run 11, sdc (21 of 21) |
| Port budgets | enc 433 ps, desc 385 ps, ring 5 ns, map 625 ps | as specified, from the mean clock arrival | run 11, sdc |
| Skew at port registers | at most 48.1 ps (5% of the period) | 22.9 ps | run 11, clocks |
| Read latency | at most 5 cycles | 4 cycles | run 11, bench figure |
| Symbol fill | at most 2,600 cycles | 2,101 cycles | run 11, bench figure |
| Outline | square, 52% at placement after scan swap | 263.52 um core, 52.00% after the swap, 52.27% placed, 53.18% final | floorplan stage and CI check; run 11 |
| Cells | planned 50,000 | 51,997 synthesized at `LANES` = 8 | run 11, size |
| Layers | M1 to M7 only | no signal above M7; no M8, M9, V7, V8 shapes in the GDS | run 11, routing; own check |
| Power straps | M6 at most 15%, M7 at most 25% of tracks | M6 11.5%, M7 11.6% | run 11, own check |
| Static IR drop | 3% per rail, 4 mW per grid SRAM, 1.5 mW per table SRAM | 1.02% (7.1 mV), an estimate fed at every M7 strap pin; the chip grid's share comes on top | run 11, ir |
| Vt mix | SLVT at most 32% of instances | 3.6% | run 11, own check |
| Scan | full scan, chains of at most 400 flops | 28 chains of 136 to 360 flops, every flop; shift through every chain passes | run 11, own check |
| Clock gating | throughout | 16 gates (lanes, fillers, bank channels), open in reset and shift | run 11, own checks |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS 7 of 7 | run 11 |
| Testbench, coverage, mutants | bench passes; 90% lines and branches; 85% and 70% of mutants | 12 runs pass, also on both netlists from random starts; 100% and 99.4%; 100% and 95% (one survivor, listed in doc/verification.rst) | run 11, CI |
| Equivalence | netlists equal to the RTL | final equal to synthesized (proof); final to RTL with 840 of 30,338 points on 20,000 random cycles; placed netlist proved in CI | run 11, equiv and rtl; CI |
| Placed timing at SS | within 5% of the period | +33.0 ps | P2 |

## Open points and known weaknesses

Nothing stands on a pending list. The points below are known and written
down where they belong.

- One mutant survives the bench: `FILL_CYCLES` updated one cycle late. The
  datasheet gives that register no update latency, so no port can tell it
  apart ([doc/verification.rst](doc/verification.rst)).
- The SRAM Liberty is typical only and the kit has no SRAM layout, so SRAM
  paths, SRAM power and the IR drop are estimates, and DRC and LVS see the
  SRAMs as abstracts.
- About 4,300 of the 5,300 hold buffers sit on scan shift paths; chains
  ordered by clock leaf would need fewer ([runs/runs.rst](runs/runs.rst)).
- A table of 126 entries on one stream fills in about 2,460 cycles, because
  every stream pointer reads every entry through the table's one port. This
  is under the 2,600-cycle limit, with a thinner margin than the workload's
  2,101.
- The read capture flops sit between their bank channels and the east
  strip, not at the channel bottom; fences there cost 95 ps
  ([runs/floorplan.rst](runs/floorplan.rst)).
- The scan shift simulation is two-state and without delays; shift hold is
  left to sign-off timing.

## RTL freeze

The RTL was frozen at commit `f262436`, the last commit that changes
`rtl/`, with `LANES` = 8 and the outline derived from it: a core of
263.52 um square filled to 52.00% after the scan swap, in a die of
267.84 um square (71,738 um2). Since then every RTL change needs a reason
from a report, a review finding or a failing test. The derivation is in
[runs/floorplan.rst](runs/floorplan.rst) and
[doc/spec.rst](doc/spec.rst), section 7.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: units, memories, clocking, budgets, floorplan, power, test |
| [doc/interface.rst](doc/interface.rst) | interface datasheet: ports, formats, registers, collision outcomes |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the run that covers each |
| [doc/verification.rst](doc/verification.rst) | testbench, reference model and test plan |
| [doc/own_checks.rst](doc/own_checks.rst) | the project's own checks and how each was seen to fail |
| [doc/integration.rst](doc/integration.rst) | hand-off views and integration notes |
| [runs/runs.rst](runs/runs.rst) | table of the layout runs, with a record of each that decided something |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `txfa.sv` is the top |
| `sim/` | simulation models of the two SRAM macros |
| `model/` | reference model (SystemVerilog package) |
| `tb/` | self-checking top-level testbench, scan shift testbench |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, GDS and hand-off stages |
| `scripts/` | seven-layer stack, floorplan and own checks, pictures |
| `signoff/` | sign-off configuration and locked limits |
| `tools/` | tool-specific scripts, versions and log excerpts ([tools/README.rst](tools/README.rst)) |
| `runs/` | run table and records, `signoff.csv` |
| `tests/` | failure demonstrations of the own checks, test cases |

## Building and testing

The project needs the ASAP7 kit and flow under `$FLOW_HOME`, Verilator,
Yosys, OpenROAD and KLayout, the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst), and the
machine's sign-off command `signoff`, which is the project's sign-off.

`make` builds every stage to the GDS and the hand-off views (GDS, LEF,
Liberty for SS, TT and FF, netlist, SPEF, SDC of both modes) in
`build/handoff`. `make signoff` rebuilds from a clean checkout to the GDS,
runs the whole sign-off and then the own checks (about 80 minutes on eight
threads).

The test command is `make ci`, which CI runs through `.ci/run` on a clean
checkout in about 17 minutes on four threads. It runs four parts and goes
on after a failure:

1. the sign-off command's lock, design, bench, coverage and mutant checks;
2. synthesis through global placement, with the floorplan and scan check
   and its fault test (`make ci-flow`);
3. the early sign-off of constraints and taps on the placed DEF;
4. the equivalence proof of the placed netlist (scan flops swapped, chains
   stitched) against the RTL, with its fault test.

It prints each part's result and time and ends with a line
`N passed, N failed`. Stages are redone when the content of their inputs
changes, not their dates.
