# Yarra-TXFA

**Release 1.1** is the design of commit `2a59ebf`: release 1.0 with one
status bit added, `STATUS.fill_late`, as a functional ECO on the routed
1.0 database ([runs/eco_fill_late.rst](runs/eco_fill_late.rst)). Its IR
drop is signed off with the chip's supply landings on the M7 straps
([runs/ir_landings.rst](runs/ir_landings.rst)). Run 27 (`make signoff
SIGNOFF_ARGS=--record` on a clean checkout of `2a59ebf`) gave
`SIGNOFF PASS txfa` and `SIGNOFF PASS txfa_eco` with every own check
passing on both netlists, and run 28 (`signoff run
signoff/txfa_eco.toml --release`) gave `SIGNOFF PASS txfa_eco` under the
release bars with nothing pending
([runs/release_1_1.rst](runs/release_1_1.rst)). The release notes are in
[doc/release_notes.rst](doc/release_notes.rst).

**Release 1.0** is the design of commit `bb90b65` (runs 19 and 20,
[runs/release_1_0.rst](runs/release_1_0.rst)). Its RTL and scripts are
unchanged, so `make` still builds its database, which run 27 rebuilt to the
same DEF and signed off again beside 1.1. Release 1.1 is made from that
database by the scripts and patches in `eco/` (`make eco-layout`).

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

## Targets and measured results

The table gives each target of the specification, and the ECO's own
targets, against the figures of release 1.1 measured by run 27, the whole
sign-off of commit `2a59ebf` (configuration `signoff/txfa_eco.toml`). The
SRAM views are typical only, so figures on SRAM paths, the SRAM power and
the IR drop are estimates. Release 1.0's figures, from runs 19 and 27, are
in [doc/release_notes.rst](doc/release_notes.rst).

| Target | Specification | Release 1.1, run 27 | Source |
|---|---|---|---|
| Core clock `clk`, setup at SS with OCV | 962 ps, slack at least 0 | +38.6 ps (func), +700 ps (shift) | slack |
| Hold at FF | slack at least 0 | +11.3 ps (func and shift) | slack |
| Register ring `ring_clk` | 10 ns, asynchronous | timed at 10 ns; crossings bounded by 962 ps, 8 of 8 listed | slack, crossings |
| Modes | `func`, `shift` at 100 MHz | both timed at SS, TT and FF | corners |
| Uncertainty | 29 ps setup, 8 ps hold | as specified in every mode | sdc (21 of 21) |
| Port budgets | enc 433 ps, desc 385 ps, ring 5 ns, map 625 ps | as specified, from the mean clock arrival | sdc |
| Skew at port registers | at most 48.1 ps (5% of the period) | 35.6 ps | clocks |
| Read latency | at most 5 cycles | 4 cycles in every bench run | goals |
| Symbol fill | at most 2,600 cycles for a legal table | 2,565 cycles (worst legal table, run `ppdu`); 2,101 on the workload | goals |
| Late fill flag | `STATUS.fill_late` set above 2,600 cycles | set in run `malformed` at the datasheet's edge, W1C, set wins a collision, both resets; clear after every legal table with running encoders | bench |
| Outline | die 71,738 to 71,739 um2, 52% after the scan swap | 71,738.3 um2 (263.52 um core), kept from 1.0; 52.76% final | goals, frozen |
| ECO cells | at most 12 added, none moved | 10 added (9 gates, 1 scan flop), 0 moved, 0 removed | goals, frozen |
| ECO routing | at most 40 nets rerouted | 33 | goals, frozen |
| ECO slack | at most 5 ps below 1.0 (+38.6, +11.3 ps) | +38.6 ps setup, +11.3 ps hold, as 1.0 | goals |
| Frozen | ports, pins, pin order, outline, placement of 1.0 | all kept | frozen |
| Cells | planned 50,000 | 52,236 synthesized from the patched RTL (the equivalence reference); 57,937 placed | size, placement |
| Layers | M1 to M7 only | no signal above M7; no M8, M9, V7, V8 shapes in the GDS | routing; own check |
| Power straps | M6 at most 15%, M7 at most 25% of tracks | M6 11.5%, M7 11.6% | own check |
| Static IR drop | 3% per rail, 4 mW per grid SRAM, 1.5 mW per table SRAM | VDD 1.43%, VSS 1.88% (13.2 mV), fed at the chip's landings (strap ends and every 38.3 um); the chip keeps 1.12% | ir |
| Power | reported | 85.9 mW on the workload at TT | power |
| Vt mix | SLVT at most 32% of instances | 3.9% | own check |
| Scan | full scan, chains of at most 400 flops | 28 chains of 136 to 388 flops, every flop; shift through every chain passes | own checks |
| Clock gating | throughout | 16 gates (lanes, fillers, bank channels), open in reset and shift | own checks |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS 7 of 7 | routing, drc, lvs |
| Testbench, coverage, mutants | bench passes; 90% lines and branches; 85% and 70% of mutants | 12 runs pass, also on both netlists from random starts; 100% and 99.4%; 30 of 30 and 20 of 20 | bench, gatesim, coverage, mutants |
| Equivalence | netlists equal to the RTL | ECO netlist equal to the resynthesized patched RTL (proof) and to the patched RTL (proof but for points that rest on random runs); also proved by `make eqcheck-eco` ([tools/README.rst](tools/README.rst)) | equiv, rtl |
| Hand-off views | abstract and models as built | `views/release_1_1/` equal to the build; models within the timing model check's bounds | rebuilt; own check |

## Open points and known weaknesses

Nothing stands on a pending list. The points below are known and written
down where they belong.

- The SRAM Liberty is typical only and the kit has no SRAM layout, so SRAM
  paths, SRAM power and the IR drop are estimates, and DRC and LVS see the
  SRAMs as abstracts.
- Release 1.1's IR drop is judged with each rail fed at the chip's landings
  on the M7 straps, at both die edges and at most 38.3 um apart, which the
  chip must provide from the pad level. The chip's own drop to the
  landings, the landings themselves and the strap join at the edges are not
  checked, since there is no parent layout
  ([doc/integration.rst](doc/integration.rst), section 2.4). Release 1.0's
  figure (0.88%) holds every strap at the supply along its length.
- The symbol-fill limit holds for legal tables with the encoders keeping up;
  the longest legal fill is 2,562 cycles ([doc/spec.rst](doc/spec.rst),
  section 6.2). A table with dropped entries (2,711 cycles between pulses in
  run `malformed`) or a stalled encoder takes longer. Release 1.1 shows such
  a fill in `STATUS.fill_late` ([doc/interface.rst](doc/interface.rst),
  section 8.4); release 1.0 shows it only in `FILL_CYCLES`.
- Release 1.0's bench leaves one mutant alive: `FILL_CYCLES` updated one
  cycle late. Release 1.1's datasheet gives that edge, and its bench fails a
  copy of the patched RTL with that fault; its own mutant draw has no
  survivor ([doc/verification.rst](doc/verification.rst), section 4).
- Port paths keep hold buffers, 1,381 of the 2,014 in the block (run 18).
  Against a minimum input delay of 0 at the mean clock arrival, the early
  and late derates on two clock paths that share no credit leave a register
  on the mean about 19 ps short of hold at FF
  ([runs/port_hold.rst](runs/port_hold.rst)).
- The timing models are pessimistic in hold by up to 16.3 ps at some
  inputs against flat timing, and agree within 5 ps elsewhere
  ([doc/integration.rst](doc/integration.rst), section 1.2).
- The scan shift simulation is two-state and without delays; shift hold is
  left to sign-off timing.
- The ECO's repair stage found nothing to repair, so its path that adds
  delay buffers was not exercised. Sign-off counts no fill cells, so the 47
  fillers that the ECO took out cannot be named in `[frozen]` and are
  listed in the ECO's report and record instead
  ([runs/eco_fill_late.rst](runs/eco_fill_late.rst)).

## RTL freeze

The RTL was frozen at commit `f262436`, the last commit that changes
`rtl/`, with `LANES` = 8 and the outline derived from it: a core of
263.52 um square filled to 52.00% after the scan swap, in a die of
267.84 um square (71,738 um2). The derivation is in
[runs/floorplan.rst](runs/floorplan.rst) and
[doc/spec.rst](doc/spec.rst), section 7.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: units, memories, clocking, budgets, fill time, floorplan, power, test |
| [doc/interface.rst](doc/interface.rst) | interface datasheet: ports, formats, registers (`STATUS.fill_late` in section 8.4), collision outcomes |
| [doc/integration.rst](doc/integration.rst) | hand-off views, physical interface and integration rules |
| [doc/release_notes.rst](doc/release_notes.rst) | releases 1.1 and 1.0: contents, figures, limitations, rebuilding |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the run that covers each |
| [doc/verification.rst](doc/verification.rst) | testbench, reference model and test plan |
| [doc/own_checks.rst](doc/own_checks.rst) | the project's own checks and how each was seen to fail |
| [runs/runs.rst](runs/runs.rst) | table of the layout runs, with a record of each that decided something |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `txfa.sv` is the top |
| `sim/` | simulation models of the two SRAM macros |
| `model/` | reference model (SystemVerilog package) |
| `tb/` | self-checking top-level testbench, scan shift testbench |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, placement regions, power grid, scan, placement, clock tree, routing, GDS and hand-off stages |
| `eco/` | release 1.1: RTL and testbench patches, the ECO's layout stages and picture |
| `views/` | hand-off abstract and timing models at SS, TT and FF, as built; 1.1's in `views/release_1_1/` |
| `scripts/` | seven-layer stack, floorplan and own checks, pictures |
| `signoff/` | sign-off configurations of 1.0 and 1.1, the 1.1 supply landings, and the locked limits |
| `tools/` | tool-specific scripts, versions and log excerpts ([tools/README.rst](tools/README.rst)) |
| `runs/` | run table and records, `signoff.csv` |
| `tests/` | failure demonstrations of the own checks, test cases |

## Building and testing

The project needs the ASAP7 kit and flow under `$FLOW_HOME`, Verilator,
Yosys, OpenROAD, OpenSTA and KLayout, the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst), and the
machine's sign-off command `signoff`, which is the project's sign-off.

`make` builds every stage of release 1.0 to the GDS and the hand-off views
(GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC of both modes) in
`build/handoff`, then release 1.1: the patched copy of the RTL and
testbench (`make eco-src`), its synthesis (`make eco-synth`), the ECO on the
routed 1.0 database (`make eco-layout`) and its views in `build/eco/handoff`.
`make views` and `make eco-views` copy each release's abstract and models
to `views/` and `views/release_1_1/`. `make signoff` rebuilds both releases
from a clean checkout, runs the sign-off command on `signoff/txfa.toml`
(1.0) and `signoff/txfa_eco.toml` (1.1), and then the own checks on both
netlists (`make own-checks`, `make eco-own-checks`). `signoff run
signoff/txfa_eco.toml --release` then applies the release bars to 1.1.

The test command is `make ci`, which CI runs through `.ci/run` on a clean
checkout, in 19 minutes on four threads for commit `2a59ebf`. It runs five
parts and goes on after a failure:

1. the sign-off command's lock, design, bench, coverage and mutant checks;
2. synthesis through global placement, with the floorplan and scan check
   and its fault test (`make ci-flow`);
3. the early sign-off of constraints and taps on the placed DEF;
4. the equivalence proof of the placed netlist (scan flops swapped, chains
   stitched) against the RTL, with its fault test;
5. the lock, design and bench checks of release 1.1's patched copy
   (`make ci-eco`).

It prints each part's result and time and ends with a line
`N passed, N failed`. Stages are redone when the content of their inputs
changes, not their dates.
