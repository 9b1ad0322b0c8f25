# Lapua-TMU

Lapua-TMU is the bump-environment-map texture unit of one GPU shader cluster, built as a flat ASAP7
hard macro (`tmu`) that is placed forty times. Each pixel reads a 2x2 footprint of a bump map through
a first texel cache, turns the filtered du and dv into an offset through a 2x2 matrix, reads a 2x2
footprint of an environment map through a second cache and scales the filtered colour by the
filtered luminance. Both caches share one L2 port. The core clock is 1.125 GHz (889 ps) at SS, 0.63 V,
100 C, and the register port runs on its own 250 MHz clock.

![Routed tmu](doc/images/tmu_placed.png)

The picture is the routed design of run r07 (`make image LAYOUT_ODB=.../6_final.odb`): flip-flops are
coloured by unit (red `tmu_pix_in`, orange `tmu_addr1`, green `tmu_fetch1`, blue `tmu_bump`, purple
`tmu_addr2`, cyan `tmu_fetch2`, magenta `tmu_env`, lime `tmu_rob`, brown `tmu_l2`, navy `tmu_csr`),
other cells are grey and the ten macros dark.

## Status

The design is **not signed off**. The RTL is frozen at commit 3b089c0 with a die of 191.862 x
128.52 um (24,658 um2). Run r07 took it through routing to GDS, and `make signoff` ran the whole
`signoff run` (both modes, SS, TT and FF, extracted parasitics) and the project's own checks on it.
Its verdict is SIGNOFF OPEN: four checks fail, and each stands in `signoff/pending` with its figure
(static IR drop, one setup endpoint, the clock slew at four register pins and the slew at ten
scan-enable pins). The 24 other checks pass, six do not apply, and every own check passes. The figures below come from run r07 (flow scripts of commit
7efa701, RTL of 3b089c0). Timing and power rest on the typical-only SRAM views (derated by 10% for
timing), so those figures are estimates.

| target (specification) | bound | measured (run r07) | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps, 27 ps setup and 8 ps hold uncertainty, 5% OCV | setup -8.6 ps at 1 of 22,879 endpoints (`l2_rsp_valid` into a clock gate), all others met; hold +0.46 ps (FF) | sign-off `slack` |
| allocate loop in one cycle | one cycle | one cycle, timed at SS with the rest | sign-off `slack` |
| port budgets and port registers | the specification's budgets; registers within 5% of the period of the mean clock arrival | budgets met by `sdc`; port registers within 30.7 ps of the mean | sign-off `sdc`, `clocks` |
| throughput on hits | 1000 pixels per 1000 cycles | 1000 on the RTL and on both netlists | sign-off `bench`, `gatesim` |
| hit latency | second tags within 13, output within 24 cycles | 13 and 23 | `scripts/tag_latency.sh`, sign-off `goals` |
| starting utilization | 53% after the scan swap | 53.70% (core 189.702 x 126.36 um); 61.9% after routing | `scripts/cell_figures.tcl`, sign-off `placement` |
| SLVT share | at most 35% of cells | 9.58% (8,566 of 89,407) | `scripts/cell_figures.tcl` |
| static IR drop | at most 3% per rail | 4.45% VDD, 4.57% VSS (open) | sign-off `ir` |
| idle power | at most 15% of full load | 1.95 mW idle against 35.21 mW at full load, 5.53% (standard cells, TT, workload activity) | `scripts/power_windows.sh` |
| power on the workload | (figure) | 71.4 mW, 40.7 mW of it macros (estimate) | sign-off `power` |
| size | about 48,000 placed cells (estimate) | 74,571 at synthesis, 89,407 placed at `TEXELS_PER_CLOCK` = 4 | sign-off `size`, `placement`; Sizing in the specification |
| DRC, LVS, routing, antennas | no class of error beyond a stock block's | 0 router violations, DRC and LVS pass | sign-off `drc`, `lvs`, `routing` |
| bench, coverage, mutants | signoff bars | 12 of 12 runs; lines 99.85%, branches 98.70%; mutants 29 of 30 and 19 of 20 | sign-off, also in CI |
| scan | every chain shifts | 8 chains (7 of 1,566 or 1,567 flops on `clk`, 54 on `clk_csr`), 11,019 flops, no mismatch | `scripts/scan_shift.sh` |
| reset | no control output unknown after reset | none, in Icarus from an all-X start | `scripts/reset_sim.sh` |

Open items, in the order the next pass takes them:

- IR drop: denser M7 to M9 straps over the macros and the east edge (floorplan onward).
- The first-cache banks' clock pins need a buffer of their own instead of sharing a register leaf
  net (tree onward).
- The scan-enable tree into `u_fetch1.request` needs one more buffer level (tree onward).
- The setup miss on `l2_rsp_valid`: the routed repair must judge port paths one corner at a time, as
  sign-off does.
- `make signoff` ran on a database built stage by stage with the same scripts (placement on 8
  threads, tree and global route on 12, routing on 14); it has not yet rebuilt the level from an
  empty `build/` in one go.
- The architecture changes since the design review (four-stage `tmu_fetch2`, one-cycle `tmu_addr1`,
  the later reference release) have rows AR-1 to AR-5 in the review table, and the protocol models
  now run with the later release. AR-2 (timing of `u_addr1`) is closed by sign-off timing.

`signoff/pending` also lists the one known fault of the locked limits (their planned size of 96,000
cells against the requirements' 48,000) and the size over the plan.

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
| `make signoff` | the flow to GDS, then `signoff run signoff/tmu.toml` (every check) and `scripts/own_checks.sh` |
| `make own-checks` | scan shift, four-state reset, hit latency to the second tags, utilization and SLVT share, idle and full-load power, on the final database |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |

Build results go to `build/`, which may be a link to a cache folder.
