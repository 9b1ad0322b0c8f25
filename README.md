# Lapua-TMU

Lapua-TMU is the bump-environment-map texture unit of one GPU shader cluster, built as a flat ASAP7
hard macro (`tmu`) that is placed forty times. Each pixel reads a 2x2 footprint of a bump map through
a first texel cache, turns the filtered du and dv into an offset through a 2x2 matrix, reads a 2x2
footprint of an environment map through a second cache and scales the filtered colour by the
filtered luminance. Both caches share one L2 port. The core clock is 1.125 GHz (889 ps) at SS, 0.63 V,
100 C, and the register port runs on its own 250 MHz clock.

![Routed tmu](doc/images/tmu_placed.png)

The picture is the routed design of run r08 (`make image LAYOUT_ODB=.../6_final.odb`): flip-flops are
coloured by unit (red `tmu_pix_in`, orange `tmu_addr1`, green `tmu_fetch1`, blue `tmu_bump`, purple
`tmu_addr2`, cyan `tmu_fetch2`, magenta `tmu_env`, lime `tmu_rob`, brown `tmu_l2`, navy `tmu_csr`),
other cells are grey and the ten macros dark.

## Status

The design is **not signed off**. The outline is frozen at 191.862 x 128.52 um (24,658 um2). The RTL
froze at commit 3b089c0 and has changed twice since, each for a reason in the review table: the L2
return registers are enabled by registers only (ST-1, a sign-off setup miss in r07) and `csr_rdata`
comes from a `clk_csr` port register (R-1).

Run r08 (RTL of 288fe56, flow of 7e2bb22) went to GDS and through a whole `signoff run`. It closed
the static IR drop (1.85% against 3%) and the scan-enable slew, and the macro clock pins now pass the
clock slew limit. Still failing in r08: setup -3.3 ps on one L2 data input and hold -1.2 ps on one
scan-in pin (both traced to the flow's single reference register with two corners loaded, run
record r08), and the clock slew at 59 register clock pins of gated branches in `u_fetch2` (99.6 ps
at TT against 60). Commit 5c3bc99 carries the fixes for all three. A `make signoff` of that commit
from an empty `build/` (run r09) reached detailed routing and was stopped there: after the tree no
register clock pin was over 60 ps at TT (placement parasitics), hold buffers fell from 13,288 to
5,149, and the global-route repair left setup at -3.0 ps on one endpoint with hold met. It has no
sign-off figure, so the table below still comes from r08. Timing and power rest on the typical-only
SRAM views (derated by 10% for timing), so those figures are estimates.

| target (specification) | bound | measured (run r08 unless named) | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps, 27 ps setup and 8 ps hold uncertainty, 5% OCV | setup -3.3 ps at 1 endpoint (`l2_rsp_data[243]`); hold -1.2 ps at 1 endpoint (FF, a scan-in pin); all others met | sign-off `slack` |
| port budgets and port registers | the specification's budgets; registers within 5% of the period of the mean clock arrival | port registers within 39.8 ps of the mean (window 44.45) | sign-off `sdc`, `clocks` |
| clock slew | at most 60 ps at TT | 99.6 ps at 59 of 11,051 register clock pins (open); macro pins pass | sign-off `clocks` |
| throughput on hits | 1000 pixels per 1000 cycles | 1000 | sign-off `bench` |
| hit latency | second tags within 13, output within 24 cycles | 13 and 23 | `scripts/tag_latency.sh`, sign-off `goals` |
| static IR drop | at most 3% per rail | 1.85% VDD, 1.84% VSS (12.9 mV) | sign-off `ir` |
| slew and capacitance | Liberty limits | met; worst slew 304.5 ps at FF against 320 | sign-off `electrical` |
| power on the workload | (figure) | 71.7 mW, 40.7 mW of it macros (estimate) | sign-off `power` |
| idle power | at most 15% of full load | 1.95 mW idle against 35.21 mW at full load, 5.53% (run r07; standard cells, TT) | `scripts/power_windows.sh` |
| size | about 48,000 placed cells (estimate); locked ceiling 96,000 | 73,551 at synthesis, 88,835 placed, of them 13,288 hold buffers; `TEXELS_PER_CLOCK` = 4 is the only value within the latency bounds (Sizing in the specification) | sign-off `size`, `placement` |
| outline | 24,660 um2 at most | 24,658 um2 | sign-off `goals` |
| DRC, LVS, routing | no class of error beyond a stock block's | 0 router violations, DRC and LVS pass | sign-off `drc`, `lvs`, `routing` |
| bench, coverage, mutants | signoff bars | 12 of 12 runs; lines 99.85%, branches 98.71%; mutants 29 of 30 and 19 of 20 | sign-off, also in CI |
| scan | every chain shifts | 8 chains, no mismatch (run r07; not rerun on r08) | `scripts/scan_shift.sh` |
| reset | no control output unknown after reset | none, in Icarus from an all-X start | `scripts/reset_sim.sh` |

Open items:

- A whole `make signoff` of 5c3bc99 (or later) from an empty `build/`, which must show whether the
  three r08 misses are closed. Until then `signoff/pending` keeps only the clock slew row, and the
  slack misses of r08 have no row, so a run that still misses them ends in SIGNOFF FAIL.
- Hold buffers are 6% of the placed cells in r09 at global route (15% in r08).
- Review rows R-2 (two mutant survivors that only a bench inside the block can see) and R-3 (the
  second cache's allocate state placed away from its banks, without a timing cost) stay open.
- The own checks (scan shift, power windows, cell figures) were last run on r07. The Sizing
  section of the specification and the integration notes give r07 figures.
- Release 1.0 (views from the signed-off database, power figures of the final run, `--release`)
  has not started.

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
| `make own-checks` | scan shift, four-state reset, hit latency to the second tags with the root clock-gate and reference-count checks, utilization and SLVT share, idle and full-load power, on the final database |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |

Build results go to `build/`, which may be a link to a cache folder.

The power grid is sized with `scripts/grid_estimate.tcl` (OpenROAD, static drop of a candidate grid
on a placed database with each instance's workload power from a sign-off power report); the
specification's Power grid section gives its use and its agreement with sign-off.
