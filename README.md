# Yarra-TXFA

**Release 3.0**, the 1.12 GHz speed grade (893 ps), is in progress and
not signed off. The head holds its base: release 2.1's function
(`CONTROL.late_stop`) folded into the RTL, the locked 1.12 GHz limits
(`signoff/txfa_fast.limits.toml`) and release 2.1's bench and model,
constraints by grade and mode (`constraints/txfa_fast_*.sdc` at 893 ps and
`constraints/txfa_*.sdc` at 962 ps), a flow that closes at 893 ps, and the
configurations `signoff/txfa_fast.toml` and `signoff/txfa.toml`, which sign
off one layout at both grades. Its status, the runs so far and what is
still open are in the section *Release 3.0: status* below; the last
signed-off releases are 2.1 and 2.0, whose figures follow.

**Release 2.1** is release 2.0 with `CONTROL.late_stop` (bit 1), which
holds the next symbol fill while `STATUS.fill_late` is set, added as a
metal-only ECO on 2.0's routed database: nine of 2.0's spare cells wired,
20 nets routed on M2 to M5, and no cell added, removed, moved or resized.
The base layers, V5, M6, V6 and M7, the pins and the outline are 2.0's
([runs/release_2_1.rst](runs/release_2_1.rst)). It is the design of commit
`7f57b45`. Run 47 (`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` on a
clean checkout of `7f57b45`) gave
`SIGNOFF PASS txfa` and `SIGNOFF PASS txfa_eco` with every goal and all
seven own checks of both releases passing (`make signoff` exit 0, 8,972 s),
and run 48 (`signoff run
signoff/txfa_eco.toml --release`) gave `SIGNOFF PASS txfa_eco` under the
release bars, with nothing pending.

**Release 2.0** is the design of commit `525ff9d`, the next base of the
block: release 1.1's function (`STATUS.fill_late`) in the RTL, 107 clock
gates on register groups that hold while a busy lane waits or load once an
RU, hold buffers cut at their cause, 598 spare cells for metal-only ECOs,
and a north band in the supply grid. Outline, pins, pin order and the
abstract are release 1.1's, so it drops into the chip in 1.1's place. Run
44 (`make signoff` on a clean checkout of `525ff9d`) and run 45
(`--release`) signed it off ([runs/release_2_0.rst](runs/release_2_0.rst)),
and run 47 signed it off again with the bench's new case for mutant 99.
Its RTL was frozen at commit `13336c4`, and the head's `rtl/` is still
that RTL. The release notes are in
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

## Releases

| Release | Commit | Runs | Rebuild |
|---|---|---|---|
| 3.0 | in progress (head) | 49, 50 ([runs/runs.rst](runs/runs.rst)) | `make NUM_CORES=8` at the head builds the 893 ps layout, `build/pnr/results/6_final.def`; not signed off |
| 2.1 | `7f57b45` | 47, 48 ([runs/release_2_1.rst](runs/release_2_1.rst)) | `git worktree add ../txfa-2.x 2b841a5 && cd ../txfa-2.x && make NUM_CORES=8` builds 2.0 and then 2.1 on it: `build/eco/results/6_final.def`, MD5 `91f04e7c696225e424d4fbc22c58a7d4` (run 47, rebuilt in run 51 in 301 s) |
| 2.0 | `525ff9d` (RTL freeze `13336c4`) | 44, 45, 47 ([runs/release_2_0.rst](runs/release_2_0.rst)) | the same `make` in 2.1's worktree: `build/pnr/results/6_final.def`, MD5 `ae0aac9cf6c7af0b76ef83d6e0f2d6a6` (run 44, rebuilt in runs 47 and 51) |
| 1.1 | `2a59ebf` | 27, 28 ([runs/release_1_1.rst](runs/release_1_1.rst)) | `git worktree add ../txfa-1.1 2a59ebf && cd ../txfa-1.1 && make NUM_CORES=8`: the ECO's DEF `build/eco/results/6_final.def`, MD5 `0f8636b74831d3d409f2086bc15db2c5` (run 27, rebuilt in runs 39 and 44, and beside run 47 in 545 s) |
| 1.0 | `bb90b65` | 19, 20 ([runs/release_1_0.rst](runs/release_1_0.rst)) | the same `make` in 1.1's worktree builds 1.0's database first: `build/pnr/results/6_final.def`, MD5 `6b5ba5f7758a578f78534d90de16a9fb` (run 19, rebuilt in runs 39 and 44, and beside run 47) |

Release 2.1's ECO stages, patches and configuration (`eco/`,
`signoff/txfa_eco.toml`, `views/release_2_1/`) stay at commit `2b841a5`
and left the head with 3.0's base; 2.1's function is in the head's RTL.
Release 2.1 is a metal-only ECO on the routed 2.0 database, with its RTL
and bench changes as patches in `eco/` at commit `2b841a5`. Release 1.1
is a functional ECO on the routed 1.0 database, whose patches, stages and
configuration stay at its commit. Older releases rebuild to the same DEF
only at eight threads.

## Release 3.0: status

Targets of the 1.12 GHz grade are those of `signoff/txfa_fast.limits.toml`
(clk 893 ps; enc 402 ps, desc 357 ps, map 580 ps; crossings bounded by
893 ps; SRAM power 4.31 and 1.62 mW) with the goals in
`signoff/txfa_fast.toml`; the same layout is judged at 962 ps by
`signoff/txfa.toml`. The figures below come from partial runs; no whole
sign-off run of 3.0 has passed yet, so nothing of 3.0 is signed off.

| Item | Goal | Measured | Run |
|---|---|---|---|
| Placed timing at SS, 893 ps, before any RTL change | within about 5% of the period (44.6 ps) | worst -22.9 ps; 19 ends under 0 ps, all `held_scale` of the lane command (`command.modulation` through the normalisation decode into the 16 x 12 product); 72 ends under +45 ps (63 lane command, 8 lane scale, 1 write scheduler) | 49 (`make path-classes`) |
| RTL changes for 893 ps | each with the report that asks for it | none: the placed run is within 5% as it stands, so the RTL of commit `189f10a` (2.0's RTL with `CONTROL.late_stop`) is 3.0's candidate freeze; fill 2,565 cycles (run `ppdu`), read latency 4 | 49, 50 |
| Port-driven clock-gate enables (R19) | met in `txfa_fast` setup | +99.6 ps at the clock stage (`enc_valid[6]` to lane 6's gate); register-driven +98.5 ps | 49 (`make path-classes CLASS_STAGE=4_cts`) |
| `txfa_fast` setup at SS / hold at FF | at least +10 ps / +5 ps | +25.8 ps (`map_req_tone[9]` to `u_read_port.tone_q[9]`) / +10.2 ps (`enc_last[6]`), on the first 893 ps layout (DEF MD5 `84a07727`) | 49 (`--only slack,electrical,clocks,sdc`: all pass) |
| `txfa` setup / hold on the same layout | at least +20 ps / +5 ps | +49.8 ps / +10.2 ps | 49 (`--only slack,electrical,clocks,sdc`: all pass) |
| Abstract | byte-identical to 2.0's | `build/handoff/txfa.lef` equal to `views/txfa.lef` (2.0's) and to the rebuild of 2.0 | 50 |
| Area bound | cells after the scan swap and spares at most 8,370 um2 | 8,209.7 um2 (8,132.8 and 76.9 in 575 spares); 52.91% final utilization | 50 (own layout check) |
| Spares | no spare flop resized; clusters by placed-cell density | 25 clusters, each at 0.50 of the mean cell density or more; 0 spare cells off their listed cell through the routed layout (2.0 had three flops resized) | 50 (flow checks) |
| Gating proof | RTL equal to the ungated base | equal both ways, register by register, with `CONTROL.late_stop` patched into the base (39 s) | 50 |
| Own checks | all pass | `make own-checks` on run 50's layout: 7 passed, 0 failed (scan shift of 28 chains of 136 to 395 flops, reset X, layout with the area bound, GDS layers, bench figures with fill 2,565 and latency 4, timing models within +5 / -20 ps at SS, TT and FF under both grades' functional constraints, 845 hold cells); `make test-layout-check`: 10 passed, 0 failed, with both area-bound cases failing the check as they should, after its SLVT fault generator learned to leave the dont_touch spare flops alone (it stopped on them at first) | 50 (860 s) |
| Whole sign-off of `txfa_fast` on the layout of `a4b6d0d` | SIGNOFF PASS | SIGNOFF FAIL: 26 checks passed (bench, coverage, mutants, gatesim, equiv, rtl, slack, clocks, sdc, electrical, drc, lvs, routing and the rest); power failed because the workload ran at 962 ps, and ir, goals and record followed from it. Setup +32.9 ps (`held_polarity` of lane 4), shift +633.6 ps; hold +8.0 ps at FF in both modes (`desc_data[59]`); port skew 24.3 ps (goal 44.6); 53,342 cells synthesized; cell area 8,655.3 um2 | 50 (`signoff run -j 8 signoff/txfa_fast.toml`, 1,681 s) |
| Power workload at 893 ps | the workload at the grade's period | `[power] workload = "test=workload +period_ns=0.893"` in `signoff/txfa_fast.toml`: power and ir pass, 84.06 mW on the workload at TT (goal 88.2), IR drop 1.34% (9.4 mV, goal 1.5%); its goals check had no timing or bench figures, since `--only` left those checks out | 52 (`--only power,ir,goals`, 919 s, at the head with this setting) |

Still open for 3.0: a whole `make signoff` of both configurations on a
clean checkout with `--record`, then `--release` on both; the record
runs/release_3_0.rst with the before and after by class, worst paths of
each mode, corner and grade, the layout and spare pictures and sign-off
excerpts; the specification's sections on the 1.12 GHz grade, the 52.5%
area bound and the spare rule (section 7.1), the integration notes and
release notes of 3.0; and the design review rows R17 to R20
(doc/design_review.rst). The specification, integration notes and review
still describe releases 2.x.

## Targets and measured results of releases 2.1 and 2.0

The table gives each target of the specification and each goal of
releases 2.1 and 2.0 against the figures of run 47, the whole sign-off of
commit `7f57b45`, which signed off both releases. The make targets that it
names (`make eco-paths` and the like) are those of commit `2b841a5`. The SRAM views are
typical only, so figures on SRAM paths, the SRAM power and the IR drop are
estimates.

| Target | Specification or goal | Release 2.1, run 47 | Release 2.0, run 47 | Source |
|---|---|---|---|---|
| Core clock `clk`, setup at SS with OCV | 962 ps, slack at least 0; goal +20 ps (2.1: +33.9 ps) | +38.9 ps (func), +703 ps (shift); new paths at least +270.7 ps | +38.9 ps (func), +703 ps (shift) | slack, goals; `make eco-paths` |
| Hold at FF | slack at least 0; goal +5 ps | +7.6 ps (func and shift); new paths at least +39.2 ps | +7.2 ps (func and shift) | slack, goals; `make eco-paths` |
| Register ring `ring_clk` | 10 ns, asynchronous | timed at 10 ns; crossings bounded by 962 ps, 8 of 8 listed | timed at 10 ns; crossings bounded by 962 ps, 8 of 8 listed | slack, crossings |
| Modes | `func`, `shift` at 100 MHz | both timed at SS, TT and FF | both timed at SS, TT and FF | corners |
| Uncertainty | 29 ps setup, 8 ps hold | as specified in every mode (sdc 21 of 21) | as specified in every mode (sdc 21 of 21) | sdc |
| Port budgets | enc 433 ps, desc 385 ps, ring 5 ns, map 625 ps | as specified, from the mean clock arrival | as specified, from the mean clock arrival | sdc |
| Skew at port registers | at most 48.1 ps (5% of the period) | 23.0 ps (SS), 18.5 ps (FF) | 23.0 ps (SS), 18.5 ps (FF) | clocks, goals |
| Read latency | at most 5 cycles | 4 cycles in every bench run | 4 cycles in every bench run | goals |
| Symbol fill | at most 2,600 cycles for a legal table | 2,565 cycles (run `ppdu`); 2,101 on the workload | 2,565 cycles (run `ppdu`); 2,101 on the workload | goals |
| Late fill flag | `STATUS.fill_late` set above 2,600 cycles | bench passes (run `malformed`) | bench passes (run `malformed`) | bench |
| Late stop | 2.1: no fill starts while `CONTROL.late_stop` and `STATUS.fill_late` are 1 | bench passes (runs `registers`, `malformed`, `core_reset`, `ring_reset`) | not in 2.0 | bench |
| Metal-only change | 2.1: no cell added, removed, moved or resized; base layers, V5, M6, V6, M7, pins, pin order and outline kept; nets rerouted as the stage lists | 0, 0, 0, 0 cells; 0 changes on each kept item; 20 nets rerouted, the stage's 20 | -- | frozen, goals |
| Outline | die 71,738 to 71,739 um2, 52% after the scan swap | 71,738.3 um2 (263.52 um core), 2.0's; 52.84% final | 71,738.3 um2 (263.52 um core); 52.08% after the scan swap, 52.84% final | goals, own check |
| Cells | planned 50,000 | 52,622 synthesized from the patched RTL; 58,560 placed, 2.0's | 52,787 synthesized; 58,560 placed | size, placement |
| Cell area less spares | goal: at most 1.1's 8,548.6 um2 (2.0) | 8,603.9 um2 with the spare cells, 2.0's | 8,523.9 um2 (8,603.9 with the 80.0 um2 of spare cells) | goals |
| Power | reported; goal at most 82.6 mW | 78.0 mW on the workload at TT | 78.0 mW on the workload at TT | power, goals |
| Static IR drop | 3% per rail; goal 1.5% at the chip's landings | VDD 1.19%, VSS 1.24% (8.7 mV) | VDD 1.19%, VSS 1.24% (8.7 mV); the chip keeps 1.76% | ir, goals |
| Hold cells | goal: at most 1,000 | 876, 2.0's | 876 (554 port delay cells, 310 hold buffers, 12 other delay cells) | own check |
| Layers | M1 to M7 only | no signal above M7; no M8, M9, V7, V8 shapes in the GDS | no signal above M7; no M8, M9, V7, V8 shapes in the GDS | routing; own check |
| Power straps | M6 at most 15%, M7 at most 25% of tracks | M6 12.5%, M7 11.6% | M6 12.5%, M7 11.6% | own check |
| Vt mix | SLVT at most 32% of instances | 4.0% | 4.0% | own check |
| Scan | full scan, chains of at most 400 flops | 28 chains of 136 to 383 flops, 103 spare flops and `late_stop` on a spare; shift and the reset after shift pass | 28 chains of 136 to 383 flops, every flop and the 104 spare flops; shift through every chain and the reset after shift pass | own checks |
| Clock gating | throughout | 2.0's 123 gates; scan check tallies all 123; four-state reset check passes on the patched RTL | 123 gates (16 of 1.0, 107 on register groups), none below another; all 123 tallied by the scan check, each open in reset and shut before it; four-state reset check passes; gated RTL proved equal to the ungated | own checks; [tools/README.rst](tools/README.rst) |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS 7 of 7 | 0 router violations, 0 DRC markers, LVS 7 of 7 | routing, drc, lvs |
| Testbench, coverage, mutants | bench passes; 90% lines and branches; 85% and 70% of mutants | patched bench: 12 runs pass, also on both netlists from random starts; 100% and 99.4%; 30 of 30 and 20 of 20 | 12 runs pass, also on both netlists from random starts; 100% and 99.4%; 30 of 30 and 20 of 20 (mutant 99 caught by run `stalls`) | bench, gatesim, coverage, mutants |
| Equivalence | netlists equal to the RTL | ECO netlist equal to the resynthesized patched RTL (proof); equal to the patched RTL but for 807 of 30,368 points, which rest on random runs | final netlist equal to the synthesized one (proof); synthesized equal to the RTL (proof but for 808 of 30,364 points, which rest on random runs) | equiv, rtl |
| Hand-off views | abstract and models as built | `views/release_2_1/` equal to the build; abstract 2.0's but for the order of its pins; models within -4.5 to +3.9 ps of flat timing at SS, TT and FF | `views/` equal to the build; abstract byte-identical to 1.1's; models within -4.1 to +3.5 ps of flat timing | rebuilt; own check |

## Open points and known weaknesses

No sign-off item stands on the pending list, and every own check passes.
The points below are known and written down where they belong.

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
- Release 2.1's abstract lists `VDD` and `VSS` ahead of the signal pins,
  since the ECO's database is read from its DEF; every pin and shape is
  release 2.0's. Its bench does not run a core reset that first acts while
  a fill is held, or a ring reset during a write to `CONTROL`
  ([doc/verification.rst](doc/verification.rst), section 2.2).
- 103 spare flops and 486 spare gates and ties are left for later ECOs
  (Yarra-TXFA specification, section 7.1).
- The gating proof compares from any state with `scan_en` at 0; it leaves
  the reset term of each enable, the enable timing and glitches to the
  scan shift check, the four-state reset check and sign-off's timing
  ([tools/README.rst](tools/README.rst), section 5).
- In releases 2.0 and 2.1, spare flops are not kept from resizing: repair
  swapped two of them to SLVT, one to SDFHx4 (80.0 um2 of spare cells as
  placed, 80.2 after repair); the head's flow keeps them (section
  *Release 3.0: status*). The spare clusters keep one keep-out box for each macro kind
  (Yarra-TXFA specification, section 7.1). The spare check's fault test
  (`make test-spare-check`) is not part of CI.
- `make own-checks` alone takes the newest layout by file date unless
  `OWN_LAYOUT` names one; `make signoff` names each release's layout. A
  rerun of global placement writes the stitch report again
  ([doc/own_checks.rst](doc/own_checks.rst), section 1).
- The routed repair stage and the hold margins rest on the difference seen
  between the flow's extraction and sign-off on the layouts of release 2.0
  (runs 31 to 43); hold at FF is +7.2 ps against the goal of +5 ps, at
  `scan_in[1]`, where the flow's own reading after its repair stage was
  +10.9 ps for the worst end.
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

Release 3.0's RTL freeze is not declared yet; its candidate is commit
`189f10a`, release 2.0's RTL with `CONTROL.late_stop`, since the placed run
at 893 ps is within 5% of the period as it stands (run 49). The RTL of
release 2.0 was frozen at commit `13336c4` with `LANES` = 8. The outline
is release 1.0's: a core of 263.52 um square, in a die of 267.84 um square
(71,738 um2), which the gates and the spare cells fill to 52.08% after the
scan swap in 2.0 and 52.28% at the head. The derivation is in
[runs/floorplan.rst](runs/floorplan.rst) and [doc/spec.rst](doc/spec.rst),
section 7. Release 1.0's RTL was frozen at commit `f262436`.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: units, memories, clocking, budgets, fill time, floorplan, power, test |
| [doc/interface.rst](doc/interface.rst) | interface datasheet: ports, formats, registers (`STATUS.fill_late` and `CONTROL.late_stop` in sections 8.3 and 8.4), collision outcomes |
| [doc/integration.rst](doc/integration.rst) | hand-off views, physical interface and integration rules |
| [doc/release_notes.rst](doc/release_notes.rst) | releases 2.1, 2.0, 1.1 and 1.0: contents, figures, limitations, rebuilding |
| [doc/design_review.rst](doc/design_review.rst) | review findings, with the reviews of the clock gating plan and of the 2.1 change, and the run that covers each |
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
checkout on four threads (release 2.1's five parts took 1,060 to 1,236 s).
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
