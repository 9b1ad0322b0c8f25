# Lapua-TMU

Lapua-TMU is the bump-environment-map texture unit of one GPU shader cluster, built as a flat ASAP7
hard macro (`tmu`) that is placed forty times. Each pixel reads a 2x2 footprint of a bump map through
a first texel cache, turns the filtered du and dv into an offset through a 2x2 matrix, reads a 2x2
footprint of an environment map through a second cache and scales the filtered colour by the
filtered luminance. Both caches share one L2 port. The core clock is 1.125 GHz (889 ps) at SS, 0.63 V,
100 C, and the register port runs on its own 250 MHz clock.

![Placed tmu](doc/images/tmu_placed.png)

The picture is the placed design of run r04 (`make image`): flip-flops are coloured by unit (red
`tmu_pix_in`, orange `tmu_addr1`, green `tmu_fetch1`, blue `tmu_bump`, purple `tmu_addr2`, cyan
`tmu_fetch2`, magenta `tmu_env`, lime `tmu_rob`, brown `tmu_l2`, navy `tmu_csr`), other cells are grey
and the ten macros dark.

## Status

The design is **not signed off**. The RTL, the bench and the flow through detailed placement are in
place and pass CI, and the clock tree has been built once (run r05); routing, GDS and the whole `signoff run` are the next work. The
figures below come from the runs named, on the commits named; timing rests on the typical-only SRAM
views with a 10% derate, so every timing figure is an estimate.

| target (specification) | bound | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps, 27 ps setup and 8 ps hold uncertainty, 5% OCV | WNS -18.2 ps, TNS -21.8 ps after detailed placement (ideal clocks); -3.2 ps setup at SS and +8.8 ps hold at FF after the tree and its repair | runs r04 (commit 1f6dc81) and r05 (commit ed12d9a) |
| allocate loop in one cycle | one cycle | one cycle by design; +151 ps of slack on the loop at placement | run r02 |
| throughput on hits | 1000 pixels per 1000 cycles | 1000 (`bench_hit_pixels_per_kcycle`) | bench workload, commit 3b089c0 |
| hit latency | second tags within 13, output within 24 cycles | allocate stage at cycle 13, output 23 (`bench_max_hit_latency_cycles`) | bench workload, commit 3b089c0 |
| starting utilization | 53% after the scan swap | 53.26% at the floorplan, core 189.70 x 126.36 um | CI floorplan check, commit d9ae209 |
| SLVT share | at most 35% of cells | 10.8% placed (16.3% at synthesis) | run r04 |
| size | about 48,000 placed cells (estimate) | 73,717 at synthesis, 71,824 placed standard cells at `TEXELS_PER_CLOCK` = 4 | run r04; the Sizing part of the specification says why 4 ships |
| static IR drop | at most 3% per rail | not run | |
| idle power | at most 15% of full load | not run | |
| port budgets, exceptions, taps | the specification's | `signoff run --early` passes (sdc, constrained, exceptions, placement taps) | CI |
| bench, coverage, mutants | signoff bars | 12 of 12 runs pass; lines 99.85%, branches 98.70%; mutants 29 of 30 and 19 of 20 | CI |

Open items: the port registers on the ungated clock branch arrive up to 90 ps after the mean clock
arrival (run r05), outside what sign-off allows; routing, GDS, the hand-off views, the whole `signoff run` in both modes, gate-level and four-state
reset simulations, the scan shift simulation, power and IR figures. `signoff/pending` lists the one
known fault of the locked limits (their planned size of 96,000 cells against the requirements'
48,000). The outline is not frozen yet.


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
| `make test` | the CI test: lock, design, bench, coverage and mutants; the flow through global placement; constraints and taps on the placed database; floorplan and scan targets |
| `make sim` | every bench run on the RTL |
| `make unit` | unit benches and the model's own tests |
| `make model` | Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | flow stages; each is redone when the content of its inputs changes |

Build results go to `build/`, which may be a link to a cache folder.
