# Lapua-TMU

Lapua-TMU is the bump-environment-map texture unit of one GPU shader cluster, built as a flat ASAP7
hard macro (`tmu`) that is placed forty times. Each pixel reads a 2x2 footprint of a bump map through
a first texel cache, turns the filtered du and dv into an offset through a 2x2 matrix, reads a 2x2
footprint of an environment map through a second cache and scales the filtered colour by the
filtered luminance. Both caches share one L2 port. The core clock is 1.125 GHz (889 ps) at SS, 0.63 V,
100 C, and the register port runs on its own 250 MHz clock.

![Routed tmu](doc/images/tmu_placed.png)

The picture is the routed design of run r11 (`make image LAYOUT_ODB=.../6_final.odb`): flip-flops are
coloured by unit (red `tmu_pix_in`, orange `tmu_addr1`, green `tmu_fetch1`, blue `tmu_bump`, purple
`tmu_addr2`, cyan `tmu_fetch2`, magenta `tmu_env`, lime `tmu_rob`, brown `tmu_l2`, navy `tmu_csr`),
other cells are grey and the ten macros dark.

## Status

Release 1.0 (commit 3b717bd) is **signed off** by run r11: a `make signoff` of a clean checkout of
that commit with an empty `build/` at the pinned thread counts ends in **SIGNOFF PASS** (28 checks pass;
frozen, antenna, rebuilt, levels, faults and record have nothing to judge), and run r12 repeated it.
**A third rebuild of the same inputs, run r13, fails `clocks`**: the first flop of scan chain 5,
`u_env.apply_sum[82]`, came 44.82 ps before the mean clock arrival against a window of 44.45 ps. A
rebuild of release 1.0 can therefore fail sign-off, and release 1.0.1, which repairs it, is not made
yet. Main at 919eca6 holds the repair in the flow (run record r14): stage databases that repeat from
run to run, scan chain ends moved to flops near the mean clock arrival, a flow check that stops at a
port register within 5 ps of the window's edge, and a 5 ps setup margin in the ECO. No whole run of
919eca6 has been made. The figures below come from run r11 (run record r11). Timing and power rest on
the typical-only SRAM views (derated by 10% for timing), so those figures are estimates.

| target (specification) | bound | measured (run r11) | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps, 27 ps setup and 8 ps hold uncertainty, 5% OCV | setup +0.5 ps, hold +1.6 ps (FF), both modes met | sign-off `slack` |
| port budgets and port registers | the specification's budgets; registers within 5% of the period of the mean clock arrival | port registers within 44.42 ps of the mean (window 44.45) | sign-off `sdc`, `clocks` |
| clock slew | at most 60 ps at TT | 54.8 ps worst of 11,051 register clock pins; macro pins pass | sign-off `clocks` |
| throughput on hits | 1000 pixels per 1000 cycles | 1000 | sign-off `bench` |
| hit latency | second tags within 13, output within 24 cycles | 13 and 23 | `scripts/tag_latency.sh`, sign-off `goals` |
| static IR drop | at most 3% per rail | 1.84% VDD, 1.83% VSS (12.8 mV) | sign-off `ir` |
| slew and capacitance | Liberty limits | met; worst slew 295.0 ps at FF against 320 | sign-off `electrical` |
| power on the workload | (figure) | 70.1 mW, 40.7 mW of it macros (estimate) | sign-off `power` |
| idle power | at most 15% of full load | 2.03 mW idle against 33.88 mW at full load, 6.00% (standard cells, TT) | `scripts/power_windows.sh` |
| size | about 48,000 placed cells (estimate); locked ceiling 96,000 | 73,551 at synthesis, 80,367 placed, of them 5,149 hold buffers; `TEXELS_PER_CLOCK` = 4 is the only value within the latency bounds (Sizing in the specification) | sign-off `size`, `placement` |
| outline | 24,660 um2 at most | 24,658 um2 | sign-off `goals` |
| DRC, LVS, routing | no class of error beyond a stock block's | 0 router violations, DRC and LVS pass | sign-off `drc`, `lvs`, `routing` |
| bench, coverage, mutants | signoff bars | 16 of 16 items; lines 99.85%, branches 98.71%; mutants 29 of 30 and 19 of 20 | sign-off, also in CI |
| scan | every chain shifts | 8 chains, no mismatch | `scripts/scan_shift.sh` |
| reset | no control output unknown after reset | none, in Icarus from an all-X start | `scripts/reset_sim.sh` |
| hand-off views | read back against the database | pass (LEF, netlist, Liberty at SS and FF) | `scripts/views_check.sh` |

The clock slew is met by the ECO stage. OpenROAD models and layer-limits only non-leaf clock nets as
clock wire, so long leaf nets routed on M2 and M3 passed 60 ps at TT in run r09. The stage now gives
each leaf net with a pin over 55 ps a copy of its driver, which takes the far sinks, and routes the
changed nets again (Clock tree in the specification, run records r10 and r11). In run r11 it split two
nets and took the worst pin from 68.5 ps to 54.8 ps.

Open items:

- Release 1.0.1 is not made. A whole `make signoff` of 919eca6 from an empty `build/`, and a second
  one to show that the routed database repeats, are still to run. Until then the port-register and
  setup margins of the new flow are shown only on r11's database (run record r14).
- The port-register window passed by 0.03 ps at SS in r11 and 0.35 ps in r12, and failed by 0.37 ps
  in r13, all at `u_env.apply_sum[82]`, a scan chain end (run records r13, r14).
- Two runs of 3b717bd parted at the floorplan, in the ids that the deletion order of tie cells left,
  and their detailed routes differed. With the deletion order fixed (919eca6), two runs gave equal
  databases up to the clock tree and the same track assignment; whole routed databases are not yet
  compared.
- The tree step's delay-buffer rule (`port_clock_pull_in`) still looks at one register per output
  port, the worst path's; the routed check looks at all of them.
- Review rows R-2 (a mutant survivor in a root clock-gate enable, whose redundancy holds in the
  hit-latency bench and in a bounded proof of 40 cycles, while `scripts/prove_l2_gate.sh` fails
  because its k-induction ends undecided) and R-3 (the second cache's allocate state placed away
  from its banks, without a timing cost) stay open.
- The Sizing section of the specification gives the placed cells by kind for runs r07 and r09, and by
  unit for run r07 only. Run r11 has the same 5,149 hold buffers as r09 and two placed cells more,
  the clock driver copies.

## Release 1.0

Release 1.0 is commit 3b717bd. Runs r11 and r12 of that commit from an empty `build/` pass; a third, r13, fails `clocks` (Status above):

| run | what was run | verdict |
|---|---|---|
| r11 | `make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record` on a clean checkout | SIGNOFF PASS (28 passed); views check and own checks pass |
| r12 | the same from a second clean checkout, then `make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release` in that checkout, which redid no flow stage | SIGNOFF PASS with the release bars (29 passed, the record compared); views check and own checks pass |

The figures of r12 match those above within a picosecond of timing (setup +0.7 ps, hold +2.2 ps,
clock slew 54.8 ps, port registers within 44.10 ps) and 0.01 mW of power (run record r12).

`make views` builds the hand-off views into `build/views/`: the GDS, the LEF abstract, Liberty models
at SS and FF, the routed netlist, the SPEF and the SDC. The integration notes give how to place,
connect, time and power the block, and their Known limits section gives what the views leave out.
The known limits of the release are the open items above, the typical-only SRAM views behind every
timing and power figure, and a routed database that is not repeated exactly from run to run.

The commits from 3b717bd to ae5ba97 change documents, `runs/` (with r11's record in
`runs/signoff.csv`), the hit-latency bench's checks and a formal check outside the flow. Commit
919eca6 changes the flow (scan stitching's deletion order, the tree step, the ECO stage); no RTL,
outline, pin, limit or bench file changed.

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
