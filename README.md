# Yarra-TXFA

Yarra-TXFA is the multi-RU OFDMA transmit frame assembler of a Wi-Fi 7
access-point baseband, for one 160 MHz segment. Eight user lanes map
LDPC-coded bits (BPSK to 4096-QAM) with pilots, the LDPC tone mapper and a
12-bit gain, and a write scheduler places the tones in a ping-ponged grid of
four spatial streams of 2,048 tones in eight 2048x39 SRAMs. The spatial
mapper reads four tones a cycle with a fixed latency of four cycles. RU
descriptors arrive per PPDU into two 128x64 SRAMs, and a 100 MHz register
ring reaches the control and status registers. The block is hardened flat
on ASAP7 on a seven-layer stack (M1 to M7) and signed off at 1.12 GHz
(893 ps, seven times the sample rate) and at 1.04 GHz (962 ps).

![routed layout of release 3.0.2, run 68](doc/layout.png)

**Release 3.0.2** places the pilots of every RU on the pilot subcarriers of
the 80 MHz EHT tone plan of IEEE Std 802.11be-2024, clause 36, where release
3.0.1 had those of the HE plan of IEEE Std 802.11ax for 35 of the 68 RUs of
a subblock, and drops an entry that names the 26-tone RU 19, which the plan
does not define ([doc/interface.rst](doc/interface.rst), sections 3.1, 3.2
and 6.3). It is a new layout from synthesis with 3.0.1's outline, pins, pin
order and abstract (byte-identical), signed off again at both grades with
release 3.0's goals; each scan input has its port buffer at its pin again.
The RTL is frozen at commit `3488519`. Run 68 (a clean clone of `e4cf21e`
with an empty build folder: `make handoff NUM_CORES=8`, both grades'
`signoff run -j 7 --record` side by side, and `make own-checks` on the built
layout, the steps of `make signoff`) gave SIGNOFF PASS txfa_fast and SIGNOFF
PASS txfa (28 checks passed each; lock not applicable outside the project
folder) with every goal, and the own checks 7 passed. Runs 69 and 70
(`signoff run --release` at each grade on `8c37946`, which holds run 68's
record) gave SIGNOFF PASS txfa_fast and SIGNOFF PASS txfa under the release bars
(30 checks passed each, lock and record included) with nothing pending. The record is
[runs/release_3_0_2.rst](runs/release_3_0_2.rst), and the release notes of
every release are in [doc/release_notes.rst](doc/release_notes.rst).

## Releases

| Release | Commit | Runs | Rebuild |
|---|---|---|---|
| 3.0.2 | `8c37946` (RTL freeze `3488519`) | 62 to 71 ([runs/release_3_0_2.rst](runs/release_3_0_2.rst)) | `make NUM_CORES=8` from a clean checkout: `build/pnr/results/6_final.def`, MD5 `2b66b738b555523155f69a434aef8219` (runs 67 and 68) |
| 3.0.1 | `90be27a` (RTL freeze `1ea79f2`) | 56 to 61 ([runs/release_3_0_1.rst](runs/release_3_0_1.rst)) | `git worktree add ../txfa-3.0.1 90be27a && cd ../txfa-3.0.1 && make NUM_CORES=8`: `build/pnr/results/6_final.def`, MD5 `661f952664bd00df7e7fd6d62415f80f` (runs 57, 58 and 60) |
| 3.0 | `5748765` (RTL freeze `189f10a`) | 53, 54, 55 ([runs/release_3_0.rst](runs/release_3_0.rst)) | `git worktree add ../txfa-3.0 5748765 && cd ../txfa-3.0 && make NUM_CORES=8`: `build/pnr/results/6_final.def`, MD5 `c2dac03db6a978ec39fdc5e5f5ba8243` (run 53; not rebuilt since) |
| 2.1 | `7f57b45` | 47, 48 ([runs/release_2_1.rst](runs/release_2_1.rst)) | `git worktree add ../txfa-2.x 2b841a5 && cd ../txfa-2.x && make NUM_CORES=8` builds 2.0 and then 2.1 on it: `build/eco/results/6_final.def`, MD5 `91f04e7c696225e424d4fbc22c58a7d4` (run 47, rebuilt in run 51 in 301 s) |
| 2.0 | `525ff9d` (RTL freeze `13336c4`) | 44, 45, 47 ([runs/release_2_0.rst](runs/release_2_0.rst)) | the same `make` in 2.1's worktree: `build/pnr/results/6_final.def`, MD5 `ae0aac9cf6c7af0b76ef83d6e0f2d6a6` (run 44, rebuilt in runs 47 and 51) |
| 1.1 | `2a59ebf` | 27, 28 ([runs/release_1_1.rst](runs/release_1_1.rst)) | `git worktree add ../txfa-1.1 2a59ebf && cd ../txfa-1.1 && make NUM_CORES=8`: the ECO's DEF `build/eco/results/6_final.def`, MD5 `0f8636b74831d3d409f2086bc15db2c5` (run 27, rebuilt in runs 39 and 44, and beside run 47 in 545 s) |
| 1.0 | `bb90b65` | 19, 20 ([runs/release_1_0.rst](runs/release_1_0.rst)) | the same `make` in 1.1's worktree builds 1.0's database first: `build/pnr/results/6_final.def`, MD5 `6b5ba5f7758a578f78534d90de16a9fb` (run 19, rebuilt in runs 39 and 44, and beside run 47) |

The ECO stages, patches and sign-off configurations of releases 2.1 (a
metal-only ECO on the routed 2.0 database) and 1.1 (a functional ECO on the
routed 1.0 database) are kept in `eco/release_2_1` and `eco/release_1_1`,
outside the build and CI; they run only from a worktree of `2b841a5` and of
`2a59ebf` ([eco/README.rst](eco/README.rst)). Release 2.1's views are in
`views/release_2_1/` at `2b841a5`. Older releases rebuild to the same DEF
only at eight threads.

## Targets and measured results

The table gives each target of the specification and each goal of release
3.0 against run 68, the whole sign-off of release 3.0.2 on a clean clone of
commit `e4cf21e` at both grades (`txfa_fast` at 893 ps and `txfa` at 962 ps,
one layout), beside release 3.0.1 at 893 ps from run 60 (commit
`90be27a`). The SRAM views are typical only, so figures on SRAM paths, the
SRAM power and the IR drop are estimates.

| Target | Specification or goal (893 ps / 962 ps) | 3.0.2 at 893 ps, run 68 | 3.0.2 at 962 ps, run 68 | 3.0.1 at 893 ps, run 60 | Source |
|---|---|---|---|---|---|
| Core clock `clk`, setup at SS with OCV | slack at least 0; goal +10 ps / +20 ps | +35.0 ps (func, lane 6 command to its held scale), +647.4 ps (shift) | +85.3 ps (func, `map_req_tone[0]`), +716.4 ps (shift) | +33.3 ps (func), +656.3 ps (shift) | slack, goals |
| Hold at FF | slack at least 0; goal +5 ps | +9.2 ps (func and shift, `enc_data[386]` into lane 6's input stage) | +9.2 ps | +10.2 ps | slack, goals |
| Register ring `ring_clk` | 10 ns, asynchronous | timed at 10 ns; crossings bounded by 893 ps (`max_delay_ns` 0.893), 8 of 8 listed | timed at 10 ns; crossings bounded by 962 ps, 8 of 8 listed | crossings bounded by 893 ps | slack, crossings, sdc |
| Modes | `func`, `shift` at 100 MHz | both timed at SS, TT and FF (corners 11 of 11) | the same | the same | corners |
| Uncertainty | 29 ps setup, 8 ps hold | as specified in every mode (sdc 23 of 23) | as specified (sdc 23 of 23) | as specified | sdc |
| Port budgets | enc 402 / 433 ps, desc 357 / 385 ps, map 580 / 625 ps, ring 5 ns | as specified, from the mean clock arrival | as specified | as specified | sdc |
| Skew at port registers | goal 44.6 ps / 48.1 ps (5% of the period) | 16.4 ps (SS), 13.1 ps (FF) | 16.4 ps (SS), 13.1 ps (FF) | 18.9 ps (SS) | clocks, goals |
| Read latency | at most 5 cycles, exactly 4 on the bench | 4 cycles in every bench run | 4 cycles | 4 cycles | goals, own check |
| Symbol fill | at most 2,600 cycles for a legal table | 2,566 cycles between pulses (run `ppdu`, `FILL_CYCLES` 2,564); 2,088 on the workload | 2,566; 2,088 | 2,566; 2,088 | goals, own check |
| Pilot positions | the 80 MHz EHT tone plan for every RU of every size at every `index` | all 68 RUs of the plan table read back as the tone plan and the model give (run `modulations`); release 3.0.1's RTL fails 36 of 68 (run 64) | the same | 35 of 68 RUs on the HE plan | bench |
| Late fill flag, late stop | `STATUS.fill_late`, `CONTROL.late_stop` | bench 16 of 16 items pass, 12 runs | the same | the same | bench |
| Outline | die 71,738 to 71,739 um2 | 71,738.3 um2 (263.52 um core), release 2.0's; abstract byte-identical to 2.0's | the same layout | the same | goals, rebuilt |
| Area bound | cells after the scan swap with spares at most 8,370 um2 | 8,271.4 um2 (8,194.5 and 76.9 in 575 spares); 52.99% final | the same layout | 8,309.6 um2 | own check |
| Cells | planned 50,000; the size check allows 75,000 (1.5 times the plan) | 53,976 synthesized (53,856 without buffers and ties); 59,517 placed | the same | 54,395 synthesized | size, placement |
| Power, workload at TT | goal 88.2 mW / 82.6 mW | 84.42 mW (workload at 893 ps) | 78.42 mW | 84.50 mW | power, goals |
| Static IR drop | 3% per rail; goal 1.5% at the chip's landings | VDD 1.29%, VSS 1.38% (9.7 mV) | VDD 1.20%, VSS 1.28% (9.0 mV) | 1.49% | ir, goals |
| Hold cells | goal at most 1,000 | 892 (879 delay cells, 13 buffers) | the same layout | 821 | own check |
| Layers, straps | M1 to M7; M6 at most 15%, M7 at most 25% | no M8, M9, V7, V8 in the GDS; M6 12.5%, M7 11.6% | the same | the same | routing, own checks |
| Vt mix | SLVT at most 32% | 6.2% of 59,517 logic cells | the same | 5.0% | own check |
| Scan | chains of at most 400 flops | 28 chains of 136 to 400 flops, 9,988 flops with 100 spare flops, each scan input behind a port buffer; shift and reset after shift pass | the same | 136 to 395 flops | own check |
| Spares | no spare flop resized; clusters where cells are dense | 25 clusters, 575 cells; none off its listed cell | the same | the same | flow checks |
| Clock gating | throughout, each gate open in reset | 123 gates, all tallied by the scan check, each shut until reset and open on each of its edges; four-state reset check passes; gated RTL proved equal to the ungated base both ways, register by register (`make eqcheck-gating`, run 62 on the RTL of `3488519`, 47 s) | the same | the same | own checks; [tools/README.rst](tools/README.rst) |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS 7 of 7 | the same | the same | routing, drc, lvs |
| Testbench, coverage, mutants | bench passes; 90% lines and branches; 85% and 70% of mutants | 12 runs pass, also on both netlists; 100% and 99.4%; 29 of 30 and 20 of 20 | the same | the same | bench, gatesim, coverage, mutants |
| Equivalence | netlists equal to the RTL | equiv 6 of 6, rtl 7 of 7 | the same | the same | equiv, rtl |
| Hand-off views | abstract and models as built | `views/` equal to the build; models within -0.9 to +0.3 ps of flat timing at SS, TT and FF under both grades' constraints | the same | within bounds | rebuilt, own check |
| Own checks' fault tests | each check fails on a bad input | `make test-own-checks` on run 67's build (run 68's DEF, run 71): 6 passed, 0 failed (scan 4, reset 4, layout 10, bench figures 12, timing model 2, hold cells 13); the timing model check also failed on run 65's layout, whose scan inputs had no port buffers | the same layout | -- | [doc/own_checks.rst](doc/own_checks.rst), section 8 |

## Open points and known weaknesses

No sign-off item stands on the pending list, and every own check passes.
The points below are known and written down where they belong.

- The pilot values (the polarity sequence and `psi` of
  [doc/interface.rst](doc/interface.rst), section 6.3) were not compared
  with the standard's pilot sequences for EHT RUs. The testbench's tone
  plan and the model's pilot positions are typed from one reading of the
  standard's lists, so their cross-checks catch a typing slip in either but
  not a shared misreading ([doc/verification.rst](doc/verification.rst),
  section 4).
- Mutant 20 of sign-off's full draw (the register bridge's ring release
  synchronizer reset to 1) survives at both grades, 29 of 30 caught. By
  reasoning on the RTL it moves the release only inside the bridge's
  32-cycle reset guard, so no port shows it; this was not proved
  ([doc/verification.rst](doc/verification.rst), section 4).
- The placed netlist's proof gives no answer, rather than a difference,
  when the first `AND2x2` of release 3.0.2's netlist (in lane 7's command
  ready logic) is swapped for an `OR2x2`; the fault test lists it as a miss
  and catches a swap of the last `AND2x2` ([tools/README.rst](tools/README.rst),
  section 4).
- The findings on the release 3.1 plan (R21 to R25 of
  [doc/design_review.rst](doc/design_review.rst), section 6) are not taken
  up, and release 3.0 was not rebuilt from its worktree in this release.
- The SRAM Liberty is typical only and the kit has no SRAM layout, so SRAM
  paths, SRAM power and the IR drop are estimates, and DRC and LVS see the
  SRAMs as abstracts.
- The IR drop is judged with each rail fed at the chip's landings on the
  M7 straps, at both die edges and at most 38.3 um apart, which the chip
  must provide from the pad level. The chip's own drop to the landings is
  not checked, since there is no parent layout
  ([doc/integration.rst](doc/integration.rst), section 2.4).
- The symbol-fill limit holds for legal tables with the encoders keeping
  up; a table with dropped entries (2,711 cycles between pulses in run
  `malformed`) or a stalled encoder takes longer, which `STATUS.fill_late`
  shows ([doc/interface.rst](doc/interface.rst), section 8.4).
- Mutant 99 of the control draw, which the locked bench of release 2.0
  missed, is caught by run `stalls`, whose paced lanes deliver an encoder
  word in the cycle in which the head word is used up with the other slot
  empty ([doc/verification.rst](doc/verification.rst), section 4).
- Release 2.1's bench, which release 3.0 keeps as locked, does not run a
  core reset that first acts while a fill is held, or a ring reset during
  a write to `CONTROL` ([doc/verification.rst](doc/verification.rst),
  section 2.2).
- Hold at FF is +9.2 ps at both grades against the goal of +5 ps
  (`enc_data[386]` into lane 6's input stage); a parent's flat timing was
  not run.
- All 575 spare cells of 3.0.2 are free: 100 spare flops and 475 gates and
  ties. Placed where the cells are dense, the clusters reach every point
  of the cell area within 120.0 um, against 37.2 um in 2.0: the sparse
  east of the core (the response strip beside the bank row and the request
  registers) has one cluster (Yarra-TXFA specification, section 7.1).
- The clock arrivals of 3.0.2's timing models differ from 3.0's (both
  clocks reach their registers earlier), so a parent balances its tree
  again ([doc/integration.rst](doc/integration.rst), sections 1.2 and 7).
- The gating proof compares from any state with `scan_en` at 0; it leaves
  the reset term of each enable, the enable timing and glitches to the
  scan shift check, the four-state reset check and sign-off's timing
  ([tools/README.rst](tools/README.rst), section 5).
- In releases 2.0 and 2.1, spare flops were not kept from resizing; 3.0's
  flow keeps them but while the chains are stitched and the tree is built,
  and its spare check stops on any spare cell off its listed cell. The
  spare clusters keep one keep-out box for each macro kind (Yarra-TXFA
  specification, section 7.1). The spare check's fault test (`make
  test-spare-check`, 9 of 9 on run 53's placed layout, after its flop case
  was taught to free the kept flop) is not part of CI.
- `make own-checks` alone takes the newest layout by file date unless
  `OWN_LAYOUT` names one; `make signoff` names each release's layout. A
  rerun of global placement writes the stitch report again
  ([doc/own_checks.rst](doc/own_checks.rst), section 1).
- The routed repair stage and the hold margins rest on the difference seen
  between the flow's extraction and sign-off on the layouts of release 2.0
  (runs 31 to 43), which 3.0 keeps.
- The layout tool reads no slew or load on nets under case analysis, so
  the flow lifts the case analysis of `scan_en` and `test_mode` for one
  design repair at the clock and global-route stages
  ([runs/release_2_0.rst](runs/release_2_0.rst), section 10).
- The timing models are written with the inputs of a gate that carry one
  signal timed one by one, as sign-off times them; the layout tool's
  default times them as switching together, which made the models of
  run 39 up to 21.2 ps pessimistic in hold
  ([doc/integration.rst](doc/integration.rst), section 1.2).
- The lane sequencer's active command and tone counters (137 flops a lane)
  stay on the lane gate with no gate of their own, which gives up about
  1.0 mW of the estimated saving (Yarra-TXFA specification, section 4.1).
- The scan shift simulation is two-state and without delays; shift hold is
  left to sign-off timing.

## RTL freeze

The RTL of release 3.0.2 is frozen at commit `3488519`, the last commit to
change `rtl/`: release 3.0.1's RTL (`1ea79f2`) with the pilot shift and the
484- and 996-tone positions of the 80 MHz EHT tone plan, and check 2 for the
26-tone `index` 18. The layout closed from synthesis with 3.0.1's scripts
and the scan inputs' port buffers, with no RTL change for timing. Release
3.0's RTL was frozen at commit `189f10a`, release 2.0's RTL with
`CONTROL.late_stop`; no RTL change was made for 893 ps
([runs/release_3_0.rst](runs/release_3_0.rst), sections 2 and 3). The RTL of release 2.0 was frozen at commit `13336c4`
with `LANES` = 8. The outline is release 1.0's: a core of 263.52 um square,
in a die of 267.84 um square (71,738 um2), whose cell area after the scan
swap with the spare cells is 8,271.4 um2 in 3.0.2, under the area bound of
8,370 um2 (specification, section 7). The derivation is in
[runs/floorplan.rst](runs/floorplan.rst) and [doc/spec.rst](doc/spec.rst),
section 7. Release 1.0's RTL was frozen at commit `f262436`.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: units, memories, clocking, budgets, fill time, floorplan, power, test |
| [doc/interface.rst](doc/interface.rst) | interface datasheet: ports, formats, the tone plan's pilot positions (section 6.3), registers (`STATUS` set edges, `STATUS.fill_late` and `CONTROL.late_stop` in sections 8.3 and 8.4), collision outcomes |
| [doc/integration.rst](doc/integration.rst) | hand-off views, physical interface and integration rules |
| [doc/release_notes.rst](doc/release_notes.rst) | releases 3.0.2, 3.0.1, 3.0, 2.1, 2.0, 1.1 and 1.0: contents, figures, limitations, rebuilding |
| [doc/design_review.rst](doc/design_review.rst) | review findings, with the reviews of the clock gating plan, of the 2.1 change and of the 3.0 plan (R17 to R20), and the run that covers each |
| [runs/release_3_0_2.rst](runs/release_3_0_2.rst) | release 3.0.2: the tone plan fault, its test on 3.0.1's RTL, the scan inputs' port buffers, layout against 3.0.1, sign-off excerpts, what failed or went unchecked |
| [runs/release_3_0.rst](runs/release_3_0.rst) | release 3.0: before and after by class, RTL decision, worst paths of each mode, corner and grade, spares, sign-off excerpts, what failed or went unchecked |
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
| `constraints/` | SDC by grade (`txfa_grade_893.sdc`, `txfa_grade_962.sdc`) and mode: `txfa_fast_func.sdc`, `txfa_fast_shift.sdc` at 1.12 GHz, `txfa_func.sdc`, `txfa_shift.sdc` at 1.04 GHz |
| `flow/` | floorplan, placement regions, power grid, scan, placement, clock tree, routing, GDS and hand-off stages |
| `views/` | hand-off abstract and timing models at SS, TT and FF of the head's layout, as built (release 2.x's are at commit `2b841a5`) |
| `eco/` | ECO stages, patches and configurations of releases 2.1 and 1.1, outside the build and CI ([eco/README.rst](eco/README.rst)) |
| `scripts/` | seven-layer stack, floorplan and own checks, pictures |
| `signoff/` | sign-off configurations of the 1.12 GHz grade (`txfa_fast.toml`) and the 1.04 GHz grade (`txfa.toml`), what both share (`txfa_design.toml`), the supply landings, and the locked limits |
| `tools/` | tool-specific scripts, versions and log excerpts ([tools/README.rst](tools/README.rst)) |
| `runs/` | run table and records, `signoff.csv` |
| `tests/` | failure demonstrations of the own checks, test cases |

## Building and testing

The project needs the ASAP7 kit and flow under `$FLOW_HOME`, Verilator,
Yosys, OpenROAD, OpenSTA and KLayout, the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst), and the
machine's sign-off command `signoff`, which is the project's sign-off.

`make` builds every stage of the head's layout, closed at 893 ps, to the
GDS and the hand-off views (GDS, LEF, Liberty for SS, TT and FF, netlist,
SPEF, SDC of both modes at both grades) in `build/handoff`. `make views`
copies the abstract and the models to `views/`, and `make supply` writes
the supply landings of `signoff/txfa_supply.toml` from the final DEF.
`make signoff` builds from a clean checkout, runs the sign-off command on
`signoff/txfa_fast.toml` and `signoff/txfa.toml` and then the own checks.
`make path-classes CLASS_STAGE=3_place CLASS_SLACK=45` counts the setup
ends under a slack by class and RTL unit on a stage's database, with the
clock-gate enables by start. `make power-groups
POWER_REPORT=build/signoff/txfa/power/instances.tsv` sums sign-off's power
report by cell group, and `make eqcheck-gating` proves the gated RTL
against the RTL without the group gates (tools/README.rst, section 5).
Older releases are rebuilt in worktrees, as the table of releases gives.

The test command is `make ci`, which CI runs through `.ci/run` on a clean
checkout on four threads (at commit `57365b0`, from a clean clone with an
empty HOME: 4 passed, 0 failed, 901 s).
It runs four parts and goes on after a failure:

1. the sign-off command's lock, design, bench, coverage and mutant checks;
2. synthesis through global placement, with the floorplan and scan check
   and its fault test (`make ci-flow`);
3. the early sign-off of constraints and taps on the placed DEF;
4. the equivalence proof of the placed netlist (scan flops swapped, chains
   stitched) against the RTL, with its fault test.

It prints each part's result and time and ends with a line
`N passed, N failed`. Stages are redone when the content of their inputs
changes, not their dates.
