# Lapua-TMU

Lapua-TMU is the bump-environment-map texture unit of one GPU shader cluster, built as a flat ASAP7
hard macro (`tmu`) that is placed forty times. Each pixel reads a 2x2 footprint of a bump map through
a first texel cache, turns the filtered du and dv into an offset through a 2x2 matrix, reads a 2x2
footprint of an environment map through a second cache and scales the filtered colour by the
filtered luminance. Both caches share one L2 port. The core clock is 1.125 GHz (889 ps) at SS, 0.63 V,
100 C, and the register port runs on its own 250 MHz clock.

![Routed tmu](doc/images/tmu_placed.png)

The picture is the routed design of run r09 (`make image LAYOUT_ODB=.../6_final.odb`): flip-flops are
coloured by unit (red `tmu_pix_in`, orange `tmu_addr1`, green `tmu_fetch1`, blue `tmu_bump`, purple
`tmu_addr2`, cyan `tmu_fetch2`, magenta `tmu_env`, lime `tmu_rob`, brown `tmu_l2`, navy `tmu_csr`),
other cells are grey and the ten macros dark.

## Status

The design is **not signed off**. `make signoff` of run r09 ends in **SIGNOFF OPEN**: 26 sign-off
checks pass and one fails, the clock slew at TT (66.8 ps against 60 at 14 of 11,051 register clock
pins), which is the only row of `signoff/pending`. The own checks of that run passed.

Run r09 is a `make signoff` of commit 5c3bc99 from an empty `build/` at the pinned thread counts,
stopped in detailed routing and finished with `make signoff` at commit 899278c, whose flow inputs are
the same, so no stage before detailed routing was redone (run record r09). The RTL is that of commit
288fe56, and the flow of the current commit is the same as r09's. Since r09 the views check
(`scripts/views_check.sh`) has joined the own checks; it passes on r09's views. No single
`make signoff` from an empty `build/` has been run at the current commit. Timing and power rest on
the typical-only SRAM views (derated by 10% for timing), so those figures are estimates.

| target (specification) | bound | measured (run r09 unless named) | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps, 27 ps setup and 8 ps hold uncertainty, 5% OCV | setup +0.4 ps, hold +1.7 ps (FF), both modes met | sign-off `slack` |
| port budgets and port registers | the specification's budgets; registers within 5% of the period of the mean clock arrival | port registers within 44.2 ps of the mean (window 44.45) | sign-off `sdc`, `clocks` |
| clock slew | at most 60 ps at TT | 66.8 ps at 14 of 11,051 register clock pins (open); macro pins pass | sign-off `clocks` |
| throughput on hits | 1000 pixels per 1000 cycles | 1000 | sign-off `bench` |
| hit latency | second tags within 13, output within 24 cycles | 13 and 23 | `scripts/tag_latency.sh`, sign-off `goals` |
| static IR drop | at most 3% per rail | 1.84% VDD, 1.83% VSS (12.8 mV) | sign-off `ir` |
| slew and capacitance | Liberty limits | met; worst slew 291.2 ps at FF against 320 | sign-off `electrical` |
| power on the workload | (figure) | 70.1 mW, 40.7 mW of it macros (estimate) | sign-off `power` |
| idle power | at most 15% of full load | 2.02 mW idle against 33.87 mW at full load, 5.96% (standard cells, TT) | `scripts/power_windows.sh` |
| size | about 48,000 placed cells (estimate); locked ceiling 96,000 | 73,551 at synthesis, 80,365 placed, of them 5,149 hold buffers; `TEXELS_PER_CLOCK` = 4 is the only value within the latency bounds (Sizing in the specification) | sign-off `size`, `placement` |
| outline | 24,660 um2 at most | 24,658 um2 | sign-off `goals` |
| DRC, LVS, routing | no class of error beyond a stock block's | 0 router violations, DRC and LVS pass | sign-off `drc`, `lvs`, `routing` |
| bench, coverage, mutants | signoff bars | 16 of 16 items; lines 99.85%, branches 98.71%; mutants 29 of 30 and 19 of 20 | sign-off, also in CI |
| scan | every chain shifts | 8 chains, no mismatch | `scripts/scan_shift.sh` |
| reset | no control output unknown after reset | none, in Icarus from an all-X start | `scripts/reset_sim.sh` |
| hand-off views | read back against the database | pass on r09's views (LEF, netlist, Liberty at SS and FF) | `scripts/views_check.sh` |

Open items:

- Clock slew at 14 register clock pins on three leaf nets in run r09. Their drivers switch in 11 ps;
  the wire on M2 and M3 gives the rest, because OpenROAD models and layer-limits only non-leaf clock
  nets as clock wire. A clock layer range at global route and a double-width reroute did not close it
  (run record r10). The ECO stage now splits such nets by copies of their drivers and routes them
  again with the tree's double-spacing rule lifted (Clock tree in the specification). In a scratch
  run on r09's database this reached 0 router violations and 47.1 ps worst at TT. No `make signoff`
  with the split is recorded yet.
- A single `make signoff` from an empty `build/` that passes, and the release 1.0 run of
  `make signoff` and `make views` from a clean checkout. `signoff run --release` has not been run.
- Review rows R-2 (two mutant survivors that only a bench inside the block can see) and R-3 (the
  second cache's allocate state placed away from its banks, without a timing cost) stay open.
- The Sizing section of the specification gives the placed cells by kind for runs r07 and r09, and by
  unit for run r07 only.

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
