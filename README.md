# Yarra-TXFA

**Release 1.0** is the design of commit `bb90b65`. Run 19 (`make signoff`
on a clean checkout of `0798368`) gave `SIGNOFF PASS txfa` with every own
check passing, and run 20 (`signoff run signoff/txfa.toml --release` on
the same checkout at `bb90b65`, which adds only the recorded figures) gave
`SIGNOFF PASS txfa` under the release bars, with 30 checks passed and
nothing pending ([runs/signoff_closure.rst](runs/signoff_closure.rst),
[runs/release_1_0.rst](runs/release_1_0.rst)). Later commits change
documents and records only. The release notes are in
[doc/release_notes.rst](doc/release_notes.rst).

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

The table gives each target of the specification against the figure
measured by run 19, the whole sign-off of commit `0798368`
([runs/signoff_closure.rst](runs/signoff_closure.rst)); run 20 gave the
same figures, every one of its 97 equal but the simulation time. The SRAM views are
typical only, so figures on SRAM paths, the SRAM power and the IR drop are
estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock `clk`, setup at SS with OCV | 962 ps, slack at least 0 | +38.6 ps (func), +700 ps (shift) | run 19, sign-off slack |
| Hold at FF | slack at least 0 | +11.3 ps (func and shift) | run 19, sign-off slack |
| Register ring `ring_clk` | 10 ns, asynchronous | timed at 10 ns; crossings bounded by 962 ps, 8 of 8 listed | run 19, slack and crossings |
| Modes | `func`, `shift` at 100 MHz | both timed at SS, TT and FF | run 19, corners |
| Uncertainty | 29 ps setup, 8 ps hold | as specified in every mode | run 19, sdc (21 of 21) |
| Port budgets | enc 433 ps, desc 385 ps, ring 5 ns, map 625 ps | as specified, from the mean clock arrival | run 19, sdc |
| Skew at port registers | at most 48.1 ps (5% of the period) | 35.6 ps | run 19, clocks |
| Read latency | at most 5 cycles | 4 cycles in every bench run | run 19, goals |
| Symbol fill | at most 2,600 cycles for a legal table | 2,565 cycles (worst legal table, run `ppdu`); 2,101 on the workload | run 19, goals |
| Outline | die 71,738 to 71,739 um2, 52% after the scan swap | 71,738.3 um2 (263.52 um core); 52.00% after the swap, 52.27% placed, 52.76% final | run 19, goals; CI check |
| Cells | planned 50,000 | 51,997 synthesized at `LANES` = 8 | run 19, size |
| Layers | M1 to M7 only | no signal above M7; no M8, M9, V7, V8 shapes in the GDS | run 19, routing; own check |
| Power straps | M6 at most 15%, M7 at most 25% of tracks | M6 11.5%, M7 11.6% | run 19, own check |
| Static IR drop | 3% per rail, 4 mW per grid SRAM, 1.5 mW per table SRAM | VDD 0.74%, VSS 0.88% (6.1 mV), an estimate with each rail fed along its M7 straps | run 19, ir |
| Power | reported | 85.9 mW on the workload at TT | run 19, power |
| Vt mix | SLVT at most 32% of instances | 3.9% | run 19, own check |
| Scan | full scan, chains of at most 400 flops | 28 chains of 136 to 387 flops in clock tree order, every flop; shift through every chain passes | run 19, own check |
| Clock gating | throughout | 16 gates (lanes, fillers, bank channels), open in reset and shift | run 19, own checks |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS 7 of 7 | run 19 |
| Testbench, coverage, mutants | bench passes; 90% lines and branches; 85% and 70% of mutants | 12 runs pass, also on both netlists from random starts; 100% and 99.4%; 100% and 95% | run 19 |
| Equivalence | netlists equal to the RTL | final equal to synthesized (proof); final to RTL proved but for 834 of 30,338 compare points, which rest on 64 random runs of 20,000 cycles; placed netlist proved in CI, final netlist proved on run 18 ([tools/README.rst](tools/README.rst)) | run 19, equiv and rtl; CI; run 18 |
| Hand-off views | abstract and models as built | `views/` equal to the build; models within 5 ps above and 16.3 ps below flat port slack | run 19, rebuilt; own check |

## Open points and known weaknesses

Nothing stands on a pending list. The points below are known and written
down where they belong.

- The SRAM Liberty is typical only and the kit has no SRAM layout, so SRAM
  paths, SRAM power and the IR drop are estimates, and DRC and LVS see the
  SRAMs as abstracts.
- The IR drop is judged with each rail fed along every M7 strap, the block's
  supply pins. The chip has no metal above M7, so it must land its supply
  on the straps from the pad level over the block; fed only where its own
  M7 abuts the strap ends at the north and south edges, the drop would be
  far above the budget ([doc/integration.rst](doc/integration.rst),
  section 2.3).
- The symbol-fill limit holds for legal tables, whose every entry passes the
  dispatcher's checks; the longest legal fill is 2,562 cycles
  ([doc/spec.rst](doc/spec.rst), section 6.2). A table with dropped entries
  consumes their chunks in table order and can take longer: 2,711 cycles in
  bench run `malformed` (figure `bench_drop_fill_cycles`).
- One mutant survives the bench: `FILL_CYCLES` updated one cycle late. The
  datasheet gives that register no update latency, so no port can tell it
  apart ([doc/verification.rst](doc/verification.rst), section 4).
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
| [doc/interface.rst](doc/interface.rst) | interface datasheet: ports, formats, registers, collision outcomes |
| [doc/integration.rst](doc/integration.rst) | hand-off views, physical interface and integration rules |
| [doc/release_notes.rst](doc/release_notes.rst) | release 1.0: contents, figures, limitations, rebuilding |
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
| `views/` | hand-off abstract and timing models at SS, TT and FF, as built |
| `scripts/` | seven-layer stack, floorplan and own checks, pictures |
| `signoff/` | sign-off configuration and locked limits |
| `tools/` | tool-specific scripts, versions and log excerpts ([tools/README.rst](tools/README.rst)) |
| `runs/` | run table and records, `signoff.csv` |
| `tests/` | failure demonstrations of the own checks, test cases |

## Building and testing

The project needs the ASAP7 kit and flow under `$FLOW_HOME`, Verilator,
Yosys, OpenROAD, OpenSTA and KLayout, the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst), and the
machine's sign-off command `signoff`, which is the project's sign-off.

`make` builds every stage to the GDS and the hand-off views (GDS, LEF,
Liberty for SS, TT and FF, netlist, SPEF, SDC of both modes) in
`build/handoff`, and `make views` copies the abstract and the models to
`views/`. `make signoff` rebuilds from a clean checkout to the hand-off
views, runs the whole sign-off and then the own checks (about 65 minutes
on eight threads for run 19, 57 of them after the rebuild). `signoff run signoff/txfa.toml
--release` then applies the release bars.

The test command is `make ci`, which CI runs through `.ci/run` on a clean
checkout, in 14 minutes on four threads for commit `645c64a` (17 for `0798368`). It
runs four parts and goes on after a failure:

1. the sign-off command's lock, design, bench, coverage and mutant checks;
2. synthesis through global placement, with the floorplan and scan check
   and its fault test (`make ci-flow`);
3. the early sign-off of constraints and taps on the placed DEF;
4. the equivalence proof of the placed netlist (scan flops swapped, chains
   stitched) against the RTL, with its fault test.

It prints each part's result and time and ends with a line
`N passed, N failed`. Stages are redone when the content of their inputs
changes, not their dates.
