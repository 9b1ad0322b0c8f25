# Lapua-TMU

Lapua-TMU is the bump-environment-map texture unit of one GPU shader cluster, built as a flat ASAP7
hard macro (`tmu`) that is placed forty times. Each pixel reads a 2x2 footprint of a bump map through
a first texel cache, turns the filtered du and dv into an offset through a 2x2 matrix, reads a 2x2
footprint of an environment map through a second cache and scales the filtered colour by the
filtered luminance. Both caches share one L2 port. The core clock is 1.125 GHz (889 ps) at SS, 0.63 V,
100 C, and the register port runs on its own 250 MHz clock.

![Routed tmu](doc/images/tmu_placed.png)

The picture is the routed design of run r15 (`make image LAYOUT_ODB=.../6_final.odb`): flip-flops are
coloured by unit (red `tmu_pix_in`, orange `tmu_addr1`, green `tmu_fetch1`, blue `tmu_bump`, purple
`tmu_addr2`, cyan `tmu_fetch2`, magenta `tmu_env`, lime `tmu_rob`, brown `tmu_l2`, navy `tmu_csr`),
other cells are grey and the ten macros dark.

## Status

Release 1.0.1 (commit 61397be) is **signed off** by run r15: a `make signoff` of a clean checkout with
an empty `build/` at the pinned thread counts ends in **SIGNOFF PASS** (28 checks pass; frozen,
antenna, rebuilt, levels, faults and record have nothing to judge), and `make signoff` with
`--release` at 61397be passes with the record compared (29 checks pass). Every port register lies at
least 16.67 ps inside its window at SS and 25.6 ps at FF. Run r16, a second clean rebuild of the same
flow inputs, gave the same routed database byte for byte (Release 1.0.1 below). The figures below come
from run r15 (run record r15). Timing and power rest on the typical-only SRAM views (derated by 10%
for timing), so those figures are estimates. Release 1.0 (3b717bd) is the previous release; a rebuild
of it can fail sign-off (Release 1.0 below).

| target (specification) | bound | measured (run r15) | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps, 27 ps setup and 8 ps hold uncertainty, 5% OCV | setup +5.2 ps, hold +1.4 ps (FF), both modes met | sign-off `slack` |
| port budgets and port registers | the specification's budgets; registers within 5% of the period (44.45 ps) of the mean clock arrival | 590 port registers of `clk` within 27.78 ps of the mean at SS, 18.85 ps at FF; the flow's own check gives 16.67 ps to spare at SS and 25.60 ps at FF | sign-off `sdc`, `clocks`; flow check (ECO stage) |
| clock slew | at most 60 ps at TT | 44.8 ps worst of 11,051 register clock pins; macro pins pass | sign-off `clocks` |
| throughput on hits | 1000 pixels per 1000 cycles | 1000 | sign-off `bench` |
| hit latency | second tags within 13, output within 24 cycles | 13 and 23 | `scripts/tag_latency.sh`, sign-off `goals` |
| static IR drop | at most 3% per rail | 1.84% VDD, 1.83% VSS (12.8 mV) | sign-off `ir` |
| slew and capacitance | Liberty limits | met; worst slew 298.3 ps at FF against 320 | sign-off `electrical` |
| power on the workload | (figure) | 70.1 mW, 40.7 mW of it macros (estimate), 10.6 mW clock network | sign-off `power` |
| idle power | at most 15% of full load | 2.05 mW idle against 33.91 mW at full load, 6.03% (standard cells, TT) | `scripts/power_windows.sh` |
| size | about 48,000 placed cells (estimate); locked ceiling 96,000 | 73,551 at synthesis, 80,381 placed, of them 5,174 hold buffers; `TEXELS_PER_CLOCK` = 4 is the only value within the latency bounds (Sizing in the specification) | sign-off `size`, `placement` |
| outline | 24,660 um2 at most | 24,658 um2 | sign-off `goals` |
| DRC, LVS, routing | no class of error beyond a stock block's | 0 router violations, DRC and LVS pass | sign-off `drc`, `lvs`, `routing` |
| bench, coverage, mutants | signoff bars | 16 of 16 items; lines 99.85%, branches 98.71%; mutants 29 of 30 and 19 of 20 | sign-off, also in CI |
| scan | every chain shifts | 8 chains, no mismatch | `scripts/scan_shift.sh` |
| reset | no control output unknown after reset | none, in Icarus from an all-X start | `scripts/reset_sim.sh` |
| hand-off views | read back against the database | pass (LEF, netlist, Liberty at SS and FF) | `scripts/views_check.sh` |

The clock slew is met by the ECO stage. OpenROAD models and layer-limits only non-leaf clock nets as
clock wire, so long leaf nets routed on M2 and M3 passed 60 ps at TT in run r09. The stage now gives
each leaf net with a pin over 55 ps a copy of its driver, which takes the far sinks, and routes the
changed nets again (Clock tree in the specification, run records r10, r11 and r15). In run r15 it
split four nets and took the worst pin from 117.3 ps to 44.8 ps.

The port registers are held by design. Scan stitching picks each chain's ends by place before the tree
exists, and in release 1.0 the first flop of chain 5 sat 44 to 45 ps early against the window of
44.45 ps. After the tree, each chain end that lies more than 6 ps (SS) or 4 ps (FF) from the mean now
moves to the nearest flop within those bounds. On the routed database, the flow fails when a port
register lies within 5 ps of the window's edge at SS or FF (run records r14 and r15). Setup is worked
to 5 ps by the ECO swaps, where release 1.0 stopped at the first non-negative slack.

Open items:

- Hold passes by 1.4 ps at FF (r15; 1.6 and 2.2 ps in r11 and r12), on a scan-input path. The tree
  step repairs hold with a 10 ps margin, and the ECO's hold pass works only on paths that fail, so
  hold has no designed margin after routing.
- In a clean clone, the global-route database (`5_1_grt.odb`) is not byte-equal between runs r15 and
  r16, though its routing guides are, and the detailed route after it is. The cause was not traced.
- Moving a chain end takes a flop out of the chain where it was, so chain lengths change by a flop or
  two (1,565 to 1,568 in r15). The comment in `flow/port_clock.tcl` still says that the chain keeps its
  flops. It stays as it is in this release, because a change to a flow input would redo the tree step.
- The tree step's delay-buffer rule (`port_clock_pull_in`) still looks at one register per output
  port, the worst path's; the routed check looks at all of them.
- The rebuild r13 of release 1.0 is recorded from its reported log excerpt. It was not repeated on
  this machine.
- Review rows R-2 (a mutant survivor in a root clock-gate enable, whose redundancy holds in the
  hit-latency bench and in a bounded proof of 40 cycles, while `scripts/prove_l2_gate.sh` fails
  because its k-induction ends undecided) and R-3 (the second cache's allocate state placed away
  from its banks, without a timing cost) stay open.
- The Sizing section of the specification gives the placed cells by kind for runs r07 and r09, and by
  unit for run r07 only. Run r15 has 5,174 hold buffers, 25 more than r09 and r11.

## Release 1.0.1

Release 1.0.1 is commit 61397be. It repairs release 1.0, whose third rebuild (r13) failed `clocks`,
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
and the LEF is the same file as release 1.0's. The integration notes give how to place, connect, time
and power the block, and their Known limits section gives what the views leave out. The known limits
of the release are the open items above and the typical-only SRAM views behind every timing and power
figure.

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
| `tb/`, `tests/` | self-checking top-level bench, case generator and cases, unit benches |
| `model/` | bit-exact Python reference model |
| `protocol/` | Murphi models of the cache protocol (`make model`) |
| `constraints/` | SDC for both modes |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts |
| `scripts/` | CI script and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of implementation runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the sign-off: only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus, KLayout and Python 3. `make model` also needs rumur (Debian package `rumur`).

## Commands

| command | what it does |
|---|---|
| `make test` | the CI test: lock, design, bench, coverage and mutants; the four-state reset and hit-latency simulations; the flow through global placement; constraints and taps on the placed database; floorplan and scan targets |
| `make sim` | every bench run on the RTL |
| `make unit` | unit benches and the model's own tests |
| `make model` | Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make final` | flow stages to GDS; each is redone when the content of its inputs changes |
| `make signoff` | the flow to GDS, then `signoff run signoff/tmu.toml` (every check), `make views` and `scripts/own_checks.sh` |
| `make own-checks` | scan shift, four-state reset, hit latency to the second tags with the root clock-gate and reference-count checks, utilization and SLVT share, idle and full-load power, the views read back, on the final database |
| `make views` | hand-off views in `build/views/` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC), then read back against the database |

Build results go to `build/`, which may be a link to a cache folder.

The power grid is sized with `scripts/grid_estimate.tcl` (OpenROAD, static drop of a candidate grid
on a placed database with each instance's workload power from a sign-off power report); the
specification's Power grid section gives its use and its agreement with sign-off.
