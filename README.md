# Lapua-TMU

Lapua-TMU is the bump-environment-map texture unit of one GPU shader cluster, built as a flat ASAP7
hard macro (`tmu`) that is placed forty times. Each pixel reads a 2x2 footprint of a bump map through
a first texel cache, turns the filtered du and dv into an offset through a 2x2 matrix, reads a 2x2
footprint of an environment map through a second cache and scales the filtered colour by the
filtered luminance. Both caches share one L2 port. The core clock is 1.125 GHz (889 ps) at SS, 0.63 V,
100 C, and the register port runs on its own 250 MHz clock.

![Routed tmu](doc/images/tmu_placed.png)

The picture is the routed design of run r24 (`make image LAYOUT_ODB=.../6_final.odb`): flip-flops are
coloured by unit (red `tmu_pix_in`, orange `tmu_addr1`, green `tmu_fetch1`, blue `tmu_bump`, purple
`tmu_addr2`, cyan `tmu_fetch2`, magenta `tmu_env`, lime `tmu_rob`, brown `tmu_l2`, navy `tmu_csr`),
other cells are grey and the ten macros dark.

## Status

Release 1.1.1 is commit 7324b15 and is **signed off** by run r24. Run r24 was a `make signoff` with
`--record` from an empty `build/` at the pinned thread counts on commit cd67eb0, whose first sign-off
failed on slew alone; its checkout was then brought to f406421, which changes only the ECO stage, and
`make signoff` redid that stage and everything after it and ended in **SIGNOFF PASS**, with the views
and every own check passing. `signoff run signoff/tmu.toml --release` on that database passes with the
record compared. Commits after 7324b15 change documents and run records only. Release 1.1.1 is
release 1.1 with two faults of its reset logic repaired (Release 1.1.1 below), laid out anew. The
figures below come from run r24. Timing and power rest on the typical-only SRAM views (derated by
10% for timing), so those figures are estimates.

Release 1.1 (commit 58a2539, run r19) is replaced by release 1.1.1. Release 1.2 (the `FETCHES`
line-fetch counters) is **not signed off** and has no layout: its ECO was made on release 1.1's final
database and did not route clean there (Release 1.2 below).

| target (specification) | bound | measured (run r24) | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps, 27 ps setup and 8 ps hold uncertainty, 5% OCV | setup +6.4 ps, hold +3.0 ps (FF), both modes met | sign-off `slack` |
| port budgets and port registers | the specification's budgets; registers within 5% of the period (44.45 ps) of the mean clock arrival | 590 port registers of `clk` within 22.24 ps of the mean at SS; the flow's own check gives 22.21 ps to spare at SS and 26.83 ps at FF | sign-off `sdc`, `clocks`; flow check (ECO stage) |
| clock slew | at most 60 ps at TT | 49.1 ps worst of 11,065 register clock pins; macro pins pass | sign-off `clocks` |
| throughput on hits | 1000 pixels per 1000 cycles | 1000 | sign-off `bench` |
| hit latency | second tags within 13, output within 24 cycles | 13 and 23 | `scripts/tag_latency.sh`, sign-off `goals` |
| static IR drop | at most 3% per rail | 1.83 (12.8 mV)% | sign-off `ir` |
| slew and capacitance | Liberty limits | met (worst signal pin 281 ps at TT against 320) | sign-off `electrical` |
| power on the workload | (figure) | 67.6 mW, 40.7 mW of it macros (estimate), 8.3 mW clock network | sign-off `power` |
| idle power | at most 15% of full load, at the worse corner | SS (0.63 V, 100 C): 2.94 mW idle against 29.54 mW at full load, **9.94%**; TT (0.7 V, 25 C): 1.83 against 34.78 mW, 5.27% (standard cells, flow SPEF) | `scripts/power_windows.sh` |
| size | about 48,000 placed cells (estimate); locked ceiling 96,000 | 73,618 at synthesis, 77,483, of them 2,805 hold buffers placed; `TEXELS_PER_CLOCK` = 4 is the only value within the latency bounds (Sizing in the specification) | sign-off `size`, `placement` |
| outline | 24,660 um2 at most | 24,658 um2 | sign-off `goals` |
| DRC, LVS, routing | no class of error beyond a stock block's | 0 router violations, DRC and LVS pass | sign-off `drc`, `lvs`, `routing` |
| bench, coverage, mutants | signoff bars | 16 of 16 items; lines 99.85%, branches 98.71%; mutants 29 of 30 and 19 of 20 | sign-off, also in CI |
| resets | no port accepts a transfer while the logic behind it is in reset; the minimum lengths alone and together | the locked testbench's reset checks from the fourth edge after a fall pass; unit benches and the top-level reset run (72 overlap trials) pass | sign-off `bench`, `make unit`, CI |
| scan | every chain shifts | 8 chains, no mismatch | `scripts/scan_shift.sh` |
| reset, four-state | no control output unknown after reset | none, in Icarus from an all-X start | `scripts/reset_sim.sh` |
| hand-off views | read back against the database | pass (LEF, netlist, Liberty at SS and FF, each corner written in a session of its own) | `scripts/views_check.sh` |

Open items:

- Run r24 is one build, and its checkout moved from cd67eb0 to f406421 between detailed routing and
  the ECO stage, which it redid (run record r24). No second clean build of release 1.1.1's flow
  inputs was made, so its repeatability is not shown. Release 1.1's clean builds (runs r19, r20, r22)
  gave byte-equal routed databases at the pinned thread counts.
- Hold is +3.0 ps at FF and setup +6.4 ps at SS, with no designed hold margin after routing.
- Release 1.1's own targets stay missed on release 1.1.1 (Release 1.1.1 below): hold buffers (2,805 against 2,600) and the plan's `clk` latency (419.4 ps at SS against 330, 258.1 ps at FF against 210). The register spread (66.9 ps at SS, 44.6 ps at FF) and the macro clock pins' offset from the register mean (-35.8 to +31.9 ps at SS, -21.6 to +25.3 ps at FF) now meet theirs.
  Reaching the latency needs the tree built as one, with trunk buffers placed by query, which the tree
  builder does not do (specification, Clock tree plan).
- The balance step works on placement estimates, and the register spread after routing is wider than
  what it left (run record r19). Where the balance is lost was not traced.
- In a clean clone, the global-route database was not byte-equal between two runs of the same inputs
  (r15 and r16, r18 and r19), while the databases before and after it were. The cause was not traced.
- The tree step's delay-buffer rule (`port_clock_pull_in`) still looks at one register per output
  port, the worst path's; the routed check looks at all of them.
- The rebuild r13 of release 1.0 is recorded from its reported log excerpt. It was not repeated on
  this machine.
- Review rows R-2 (a mutant survivor in a root clock-gate enable, whose redundancy holds in the
  hit-latency bench and in a bounded proof of 40 cycles, while `scripts/prove_l2_gate.sh` fails
  because its k-induction ends undecided) and R-3 (the second cache's allocate state placed away
  from its banks, without a timing cost) stay open.
- The power-up race of review row RS-2 was found in a four-state simulation of a synthesized netlist.
  The project's four-state reset check (`scripts/reset_sim.sh`) runs on the RTL only, where an
  unknown `if` condition takes the `else` branch, so no netlist four-state simulation checks the
  repair.
- The power figures come from a simulation without cell delays, so glitch power is left out.
- Release 1.2 has no layout. Its ECO on release 1.1's final database ended its incremental route with
  720 markers that no iteration cleared (runs r22 and r23), and release 1.1.1 replaced that database.
  The ECO's 24 sign-off checks stand in `signoff/pending` under `tmu_eco`.

## Release 1.1.1

Release 1.1.1 repairs two faults of release 1.1's reset logic that were shown at the ports (design
review rows RS-1 and RS-2). The outline, pins, modes, locked limits and function are unchanged, and
`ID` still reads 0x544D_5501. The testbench is the locked one, which now checks every handshake
output from the fourth rising edge after a reset falls; on release 1.1's RTL every one of its runs
fails ("pix_in_ready is 1 while rst_n is low"), and on release 1.1.1 all pass.

- `pix_in_ready`, `pix_out_valid`, `l2_req_valid`, `l2_rsp_ready` and `csr_ack` are cleared from the
  reset synchronizer's output at the edge that sets the unit reset registers, so none is high in the
  first cycle of its unit's reset (`tmu_pix_in`, `tmu_rob`, `tmu_l2`, `tmu_csr_port`).
- A second synchronizer samples `rst_csr_n` in `clk` (`u_port_reset_core`). While it is high the
  register file latches no access, performs none and cancels a pending one, so a request that the
  register-port side held when its reset began is not performed after both resets.
- The unit benches of `tmu_pix_in`, `tmu_rob`, `tmu_l2` and `tmu_csr` check each output low in the
  first cycle of its unit reset, and `tb_csr` and a top-level run (`tests/unit/top`, 72 trials with
  `rst_csr_n` falling 2.0 to 6.1 ns after `rst_n`) check the overlapping resets. Each fails on
  release 1.1's RTL. All run in CI and in `make unit`.
- The ECO stage also splits signal nets with a pin over 290 ps at TT, like leaf clock nets, after the
  first pass of run r24 failed sign-off's slew limit on a reset net (run record r24).
- The idle-power check measures both windows at TT and at SS (0.63 V, 100 C) and holds the worse
  ratio to 15%.
- The release 1.2 patches apply to release 1.1.1's sources with no offset, and `make eco-src`,
  `make eco-unit` and `make eco-sim` pass on them. They and the layout ECO left `make signoff` and CI.

| run | what was run | verdict |
|---|---|---|
| r24 | `make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record` on a clean checkout of cd67eb0 | sign-off FAIL on `electrical` alone: 31 to 68 pins of one reset net over 320 ps (run record r24) |
| r24 | the checkout brought to f406421 (the ECO stage's slew split) and the same command again, which redid the ECO stage and everything after it | SIGNOFF PASS (28 passed; frozen, antenna, rebuilt, levels, faults and record have nothing to judge); views check and every own check pass (`own checks: all passed`) |
| r24 | the record committed (7324b15), then `signoff run signoff/tmu.toml --release` on that database | SIGNOFF PASS with the release bars (29 passed, record 22 of 22 items) |

Release 1.1.1 against release 1.1. Latency is the propagated `clk` arrival without the SDC's derates
on the flow's SPEF (`scripts/clock_latency.sh`); sign-off's mean arrival and skew include them. Power
windows are standard cells on the flow's SPEF (`scripts/power_windows.sh`; release 1.1's TT figures on
the SPEF are those of run r23).

| figure | release 1.1 (r19) | release 1.1.1 (r24) |
|---|---|---|
| placed standard cells | 78,136 | 77,483 |
| standard-cell area | 11,474.4 um2 | 11,395.3 um2 |
| hold buffers (`hold*`) | 2,787 (278.6 um2) | 2,805 (277.3 um2) |
| clock-tree cells (buffers, inverters, dummy loads) | 2,427 (642.9 um2) | 2,387 (626.2 um2) |
| clock gates | 323 | 323 |
| SLVT share of cells | - | 11.54% |
| `clk` latency at SS, min / mean / max | 333.3 / 390.5 / 438.1 ps | 347.5 / 383.3 / 419.4 ps |
| `clk` latency at FF, min / mean / max | 202.8 / 237.4 / 278.1 ps | 211.2 / 232.8 / 258.1 ps |
| register spread, SS / FF | 96.0 / 68.5 ps | 66.9 / 44.6 ps |
| macro clock pins from the register mean, SS | -57.2 to +47.6 ps | -35.8 to +31.9 ps |
| sign-off mean arrival, SS / skew | 379.0 / 96.3 ps | 371.4 / 68.7 ps |
| clock-network power (sign-off, whole run) | 8.52 mW | 8.27 mW |
| standard cells at TT, full load / idle | 35.09 / 1.90 mW (r23) | 34.78 / 1.83 mW |
| of which leakage at TT, full load / idle | 0.153 / 0.217 mW | 0.155 / 0.222 mW |
| standard cells at SS, full load / idle | not measured | 29.54 / 2.94 mW |
| of which leakage at SS, full load / idle | not measured | 1.178 / 1.620 mW |
| idle ratio, TT / SS | 5.43% (r23) / not measured | 5.27% / 9.94% |
| total power on the workload (sign-off) | 67.86 mW | 67.59 mW |
| setup at SS before the ECO's swaps | -11.3 ps (TNS -55.9 ps) | -2.8 ps (TNS -4.1 ps) |
| setup at SS, final | +3.7 ps | +6.4 ps |
| hold at FF, final | +4.3 ps | +3.0 ps |
| port registers, spare at SS / FF (flow check) | 10.59 / 21.14 ps | 22.21 / 26.83 ps |
| IR drop (worst rail) | 1.83% | 1.83% |
| clock slew at TT, worst pin | 55.0 ps (split dropped) | 49.1 ps (one leaf net split) |
| worst signal slew at FF, SS (sign-off) | met | met, after the ECO stage split two nets |
| wire length | 386,057 um | 391,185 um |
| scan chains | 1,564 to 1,567 flops, chain 7: 86 | 1,566 to 1,568 flops, chain 7: 86 |

## Release 1.2

Release 1.2 adds the register `FETCHES` at 0x008 (bits 15:0 `bump_fetches`, 31:16 `env_fetches`:
the line requests of each cache that transfer on the L2 port, held at 0xFFFF, cleared by a write of
any value and by `rst_n`) and reads `ID` as 0x544D_5502. It was made as an ECO on release 1.1's final
database and is **not signed off**: it has no layout.

- `eco/rtl.patch` and `eco/tests.patch`, which `make eco-src` applies to a copy in `build/eco/src`:
  two event flops in `tmu_l2`, the counters, clear and read decode in `tmu_csr_core`, the reference
  model, the top-level bench and the register file's unit bench. They apply to release 1.1.1's
  sources, and `make eco-unit` and `make eco-sim` pass there (31 s and 17 min). They run outside CI.
- The layout ECO (`eco/flow/`, `make fetches-final`, `signoff/tmu_eco.toml`) ran at commit 14293a3 on
  release 1.1's final database: the added logic mapped on its own, placed in fill with no release cell
  moved, two leaf clock buffers, the scan joins, the incremental route and the release's closing
  passes. Its incremental route ended with 720 markers that no iteration cleared (runs r22 and r23).
  It is not part of `make signoff` or CI and has not been run on release 1.1.1's database.
- On the placed ECO of trial r21, equivalence against the resynthesized patched RTL passed (11,233
  registers), with 231 cells added, none removed or moved, and a scan shift of all 8 chains passing.
- The interface (Register map, Where requests meet, Resets), the specification (Line-fetch counters,
  Release 1.2 layout ECO) and review rows ER-1 to ER-5 describe it.

| run | what was run | verdict |
|---|---|---|
| r21 | the layout ECO by hand on r19's final database (trial) | equivalence PASS (11,233 registers); frozen: 231 cells added, 0 removed, 0 moved; scan shift of all 8 chains passes |
| r22 | `make signoff SIGNOFF_JOBS=12 SIGNOFF_ECO_ARGS=--record` on a clean checkout of 9b5fb8c | release 1.1 byte-equal to r20; the ECO route stopped with 720 markers |
| r23 | r22's checkout brought to 0045b7a and `make signoff` again | release 1.1 SIGNOFF PASS; the ECO route: the same 720 markers |

## Release 1.1

Release 1.1 is commit 58a2539. It is the same block for the same slot as release 1.0.1: the RTL,
outline, pins, modes, locked limits, testbench and function are unchanged. It changes the flow's tree
step and ECO stage, the own checks and the documents:

- The tree is built from `BUFx12f` and `BUFx16f` in low Vt instead of `BUFx24` at every level
  (`flow/layout.mk`).
- A balance step after the tree (`flow/clock_balance.tcl`) takes out delay buffers above registers
  that all arrive late and puts buffers in front of the highest tree node above registers that all
  arrive early, on placement estimates at SS (specification, Clock tree plan).
- The tree step's hold repair may use the kit's hold buffer `HB4xp67` (about 35 ps at FF for
  0.102 um2, where `BUFx2` gives about 15 ps for 0.073 um2). The repair after global routing keeps
  `BUFx2`.
- The ECO stage drops a leaf-clock split that does not route clean, and the check pass still holds
  every register clock pin to 60 ps. Its setup swaps may take scan flops to a faster Vt.
- `scripts/clock_latency.sh` measures `clk` latency by unit, root gate and macro at SS and FF against
  the plan's targets, and `scripts/hold_buffers.sh` counts the hold buffers (`make hold-report` classes
  them). Both run in `make own-checks`. The power script also gives leakage, and the cell figures give
  hold buffers, clock-tree cells and clock gates.

| run | what was run | verdict |
|---|---|---|
| r17 | tree-step trials on release 1.0.1's placed database (scratch, figures only) | chose the tree of `BUFx12f` and `BUFx16f`, the balance step and `HB4xp67` |
| r18 | `make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record` on a clean checkout of 4b2e830 | stopped in the ECO stage: the one leaf-clock split left five routing markers (FLW-0973) |
| r19 | `make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record` on a clean checkout of 688f1ef, brought to 219c1b1 before its ECO stage (only the ECO's scripts and a run record changed) | SIGNOFF PASS (28 passed); views check and own checks pass |
| r19 | the record committed (58a2539), then `signoff run signoff/tmu.toml --release` on r19's database | SIGNOFF PASS with the release bars (29 passed, record 22 of 22 items) |
| r20 | `make signoff SIGNOFF_JOBS=12` on a clean checkout of df15736 (release 1.1's flow inputs; later commits change documents and the latency check only), nothing changed while it ran | SIGNOFF PASS (29 passed, record 22 of 22 items); views check and own checks pass. Routed and final databases byte-equal to r19's, the GDS equal by layout comparison (run record r20) |

Release 1.1 against the baseline (release 1.0.1, run r15). Latency is the propagated `clk` arrival
without the SDC's derates on the routed parasitics (`scripts/clock_latency.sh`); sign-off's mean
arrival and skew include them. Power is at TT on the workload (`scripts/power_windows.sh`, the full
load and idle windows; sign-off's `power` for the whole run).

| figure | release 1.0.1 (r15) | release 1.1 (r19) | change |
|---|---|---|---|
| placed standard cells | 80,381 | 78,136 | -2.8% |
| standard-cell area | 11,773.7 um2 | 11,474.4 um2 | -2.5% |
| hold buffers (`hold*`) | 5,174 (377.2 um2) | 2,787 (278.6 um2) | -46% |
| clock-tree cells (buffers, inverters, dummy loads) | 2,345 (845.7 um2) | 2,427 (642.9 um2) | +3.5% cells, -24% area |
| clock gates | 323 | 323 | none |
| `clk` latency at SS, min / mean / max | 328.3 / 422.0 / 462.2 ps | 333.3 / 390.5 / 438.1 ps | max -24.1 ps |
| `clk` latency at FF, min / mean / max | 197.6 / 261.4 / 297.7 ps | 202.8 / 237.4 / 278.1 ps | max -19.6 ps |
| register spread, SS / FF | 132.1 / 94.5 ps | 96.0 / 68.5 ps | -27% |
| macro clock pins from the register mean, SS | -73.6 to +40.2 ps | -57.2 to +47.6 ps | widest -16.4 ps |
| sign-off mean arrival, SS / skew | 412.0 / 133.3 ps | 379.0 / 96.3 ps | -33.0 / -37.0 ps |
| clock-network power (sign-off, whole run) | 10.57 mW | 8.52 mW | -19.4% |
| clock-network power, full load / idle | 11.69 / 1.56 mW | 9.17 / 1.20 mW | -21.5% / -23.3% |
| standard cells, full load / idle | 33.91 / 2.05 mW | 31.15 / 1.68 mW | -8.1% / -17.9% |
| standard-cell leakage, full load / idle | 0.161 / 0.226 mW | 0.153 / 0.217 mW | -5.0% / -3.8% |
| idle ratio | 6.03% | 5.39% | |
| total power on the workload (sign-off) | 70.13 mW | 67.86 mW | -3.2% |
| setup at SS before the ECO's swaps | -58.4 ps (TNS -205.1 ps) | -11.3 ps (TNS -55.9 ps) | +47.1 ps |
| setup at SS, final | +5.2 ps | +3.7 ps | -1.5 ps |
| hold at FF, final | +1.4 ps | +4.3 ps | +2.9 ps |
| port registers, spare at SS / FF (flow check) | 16.67 / 25.60 ps | 10.59 / 21.14 ps | -6.1 / -4.5 ps |
| IR drop (worst rail) | 1.84% | 1.83% | |
| clock slew at TT, worst pin | 44.8 ps | 55.0 ps | +10.2 ps |
| wire length | 401,816 um | 386,057 um | -3.9% |

Release 1.1's own targets, against which the run record r19 and the project's scripts hold it:

- hold buffers at most 2,600: **missed**, 2,787 (from 5,174). The tree step's 2,586 are `HB4xp67`;
  the repair after global routing adds 200 `BUFx2`, and a trial with `HB4xp67` there added as many
  (run record r17). Each hold path still needs the same delay; the classes are in the
  specification's Sizing section.
- clock-network power at least 10% below the baseline: **met**, -19.4% in sign-off's figure
  (-21.5% in the full-load window). Standard-cell full-load and idle power no higher: **met**, 31.15 mW at full load and 1.68 mW idle (from 33.91 and 2.05 mW).
- `clk` latency and spread within the plan's targets: the spread targets are **met** (96.0 ps at SS
  against 100, 68.5 ps at FF against 70). The latency targets of 330 ps (SS) and 210 ps (FF) are
  **missed** (438.1 and 278.1 ps), as are the macro offsets (57.2 ps against 44 at SS, 40.7 ps
  against 30 at FF). The plan's latency needs a tree built as one (specification, Clock tree plan).
- routed setup before the ECO no worse than -20 ps at SS: **met**, -11.3 ps.
- port registers at least 5 ps inside the window at SS and FF: **met**, 10.59 and 21.14 ps.
- setup and hold met in both modes at SS and FF with the 27 ps and 8 ps uncertainty and 5% OCV,
  nothing in the SDC loosened: **met** (sign-off `slack`, `corners`).

## Release 1.0.1

Release 1.0.1 is commit 61397be, the previous release. It repairs release 1.0, whose third rebuild (r13) failed `clocks`,
and changes only the flow (commit 919eca6), documents and the record. The RTL, outline, pins, limits
and testbench are those of release 1.0. The commits after 61397be change documents and `runs/` only.

| run | what was run | verdict |
|---|---|---|
| r15 | `make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record` on a clean checkout of d38c172 (flow inputs of 919eca6) | SIGNOFF PASS (28 passed); views check and own checks pass |
| r15 | the record committed (61397be), then `make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release` in that checkout, which redid no flow stage | SIGNOFF PASS with the release bars (29 passed, the record compared); views check and own checks pass |
| r16 | `make signoff SIGNOFF_JOBS=12` on a second clean checkout of d38c172 | SIGNOFF PASS (29 passed, the record in that checkout, r11's, compared); views check and own checks pass; every sign-off figure equal to r15's |

Every stage database of r16 from synthesis to the final design (`6_final.odb`) is byte for byte that
of r15, with one exception: the global-route database differs in its bytes, while its routing guides
and the routed database after it are equal. The synthesis netlists differ only in the checkout's path
in their `src` attributes, and the SPEF and GDS files only in their time stamps (run record r16).

`make views` builds the hand-off views into `build/views/`: the GDS, the LEF abstract, Liberty models
at SS and FF, the routed netlist, the SPEF and the SDC. The views of r15 pass their read-back check,
and the LEF is the same file as release 1.0's. Release 1.0.1's figures are in the baseline column of
the table under Release 1.1, and its open items in this README at commit 675337e.

## Release 1.0

Release 1.0 is commit 3b717bd, the previous release. Runs r11 and r12 of that commit from an empty
`build/` pass; a third, r13, fails `clocks`:

| run | what was run | verdict |
|---|---|---|
| r11 | `make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record` on a clean checkout | SIGNOFF PASS (28 passed); views check and own checks pass |
| r12 | the same from a second clean checkout, then `make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release` in that checkout, which redid no flow stage | SIGNOFF PASS with the release bars (29 passed, the record compared); views check and own checks pass |
| r13 | `make signoff SIGNOFF_JOBS=12` on a clean checkout of ae5ba97 (flow inputs of 3b717bd), reported with its log excerpt | SIGNOFF FAIL: `clocks`, `u_env.apply_sum[82]` 44.82 ps before the mean clock arrival against 44.45 ps |

In r11 the port registers lay within 44.42 ps of the mean and setup passed by 0.53 ps; in r12, 44.10
ps and 0.72 ps. The routed databases of r11 and r12 differed, because scan stitching deleted tie
cells in an order that followed memory addresses (run records r12 to r14). A rebuild of release 1.0
can therefore fail sign-off, and release 1.0.1 replaces it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tmu.sv` is the top |
| `sim/macros/` | behavioural models of the four memory macros, with the kit's pin names |
| `tb/`, `tests/` | self-checking top-level bench, case generator and cases, unit benches, the top-level reset run (`tests/unit/top`) |
| `model/` | bit-exact Python reference model |
| `protocol/` | Murphi models of the cache protocol (`make model`) |
| `constraints/` | SDC for both modes |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts |
| `eco/` | release 1.2: the RTL and test patch on the block's sources (`rtl.patch`, `tests.patch`, applied to a copy in `build/eco/src`), and the layout ECO on release 1.1's database (`eco/flow/`), outside `make signoff` and CI |
| `scripts/` | CI script and the project's own checks |
| `signoff/` | sign-off configurations (`tmu.toml` for the block, `tmu_eco.toml` for the release 1.2 ECO), locked limits, pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of implementation runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the sign-off: only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus, KLayout, Python 3 and `patch`. `make model` also needs rumur (Debian package `rumur`).

## Commands

| command | what it does |
|---|---|
| `make test` | the CI test: lock, design, bench, coverage and mutants; the unit benches, the top-level reset run and the model's tests; the four-state reset and hit-latency simulations; the flow through global placement; constraints and taps on the placed database; floorplan and scan targets |
| `make sim` | every bench run on the RTL |
| `make unit` | unit benches and the model's own tests |
| `make model` | Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make final` | flow stages to GDS; each is redone when the content of its inputs changes |
| `make signoff` | the flow to GDS, `signoff run` of `signoff/tmu.toml` (every check; `SIGNOFF_ARGS` passes options), the views and the own checks |
| `make eco-src`, `make eco-sim`, `make eco-unit` | release 1.2 (outside CI): the patched copy of the sources; its top-level bench; its unit benches, top-level reset run and model tests |
| `make fetches-synth`, `make fetches-edit`, `make fetches-eco`, `make fetches-final`, `make fetches-views`, `make fetches-own-checks` | the release 1.2 layout ECO on release 1.1's final database (outside `make signoff` and CI; last run at commit 14293a3): the patched RTL's reference netlist, the ECO cells placed and routed, the release's closing passes, fill and GDS, the views in `build/views/fetches` and the own checks |
| `make own-checks` | scan shift, four-state reset, hit latency to the second tags with the root clock-gate and reference-count checks, utilization, SLVT share and cells by kind, idle and full-load power with the clock network and leakage, the views read back, `clk` latency at SS and FF by unit, root gate and macro against the Clock tree plan (`scripts/clock_latency.sh`), and the hold-buffer count (`scripts/hold_buffers.sh`), on the final database |
| `make hold-report` | every hold buffer of the final database classed by the endpoint and startpoint of its worst FF hold path and by the root clock branches it bridges (about 0.75 s a buffer) |
| `make views` | hand-off views in `build/views/` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC), then read back against the database |

Build results go to `build/`, which may be a link to a cache folder.

The power grid is sized with `scripts/grid_estimate.tcl` (OpenROAD, static drop of a candidate grid
on a placed database with each instance's workload power from a sign-off power report); the
specification's Power grid section gives its use and its agreement with sign-off.
