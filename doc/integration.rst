===============================
Lapua-TMU integration notes
===============================

Lapua-TMU (``tmu``) is one hard macro, placed forty times on the GPU, one in each shader cluster. Every
instance is identical and has its own pixel ports, L2 port, register port, clocks, resets and scan
chains. These notes give what the chip top needs to place, connect, time and power it. The behaviour
at the ports is specified in the Lapua-TMU interface. Figures marked run r24 come from the final
database of that run (release 1.1.1, flow of commit f406421, record of commit 7324b15), which is also
the database behind the views in ``build/views/``, and run r24 signs the block off. Figures marked run
r19 are release 1.1's and run r15 release 1.0.1's, kept where release 1.1.1 did not read them again;
the outline, pins and LEF abstract are unchanged since release 1.0.1. Figures marked run r11 come
from release 1.0 and are unchanged since: its LEF is the same file.

Release 1.2, which adds the ``FETCHES`` register, is not delivered: its layout ECO was made on release
1.1's database and did not route clean, so these notes, the views and every figure here are release
1.1.1's, whose register map is release 1.1's.


Views
=====

``make views`` builds every view from the final database into ``build/views/`` and then reads them
back against that database (``scripts/views_check.sh``): the LEF's size, pins and straps shape by
shape, the netlist's ports and its instances master by master, and each Liberty model's ports and
arcs against the SDC's clocks. ``make signoff`` builds and checks them too, as one of the own checks.
``scripts/views_selftest.sh`` makes ten damaged copies (a pin moved by one track or renamed, the
outline widened, a supply strap, a Liberty pin or bus bit or a netlist instance dropped, the slow
model copied in as the fast one, the SDC or the database missing), and the check fails on each and
passes on the untouched copy (11 of 11 on the views of run r08).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - layout of the block with the SRAM macros' layouts as the kit gives them; the kit's GDS of the
       two register files is empty, so their cells hold no shapes
   * - LEF
     - outline, signal pins, obstructions on M1 to M8 over the whole outline, supply pins on M9
   * - Liberty
     - timing models ``tmu_ss.lib`` (0.63 V, 100 C) and ``tmu_ff.lib`` (0.77 V, 0 C), each written in
       a session with only its own corner loaded, clocks propagated and no driving cell on the ports
   * - netlist
     - routed Verilog netlist with the scan chains, without taps, fill and decaps
   * - SPEF
     - parasitics of the routed block, extracted with the kit's rules (one set, which serves both
       corners)
   * - SDC
     - the ``func`` constraints as timed after the tree, written as plain SDC (both modes stand in
       ``constraints/tmu.sdc``)


Outline and pins
================

The die is 191.862 x 128.52 um (24,658 um2), and the core sits 1.08 um inside it on every side. The
pin centres below (run r11) are given in R0, with x measured from the west edge and y from the south
edge. The placer orders the pins inside the regions that the floorplan sets, so exact positions come
from the LEF and can move by a few microns when the block is rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 8 16 14

   * - edge
     - ports
     - pins
     - layer
     - span (um)
     - connects to
   * - west
     - ``pix_in_valid``, ``pix_in_ready``, ``pix_in_data[111:0]``
     - 114
     - M4
     - y 0.78 to 127.69
     - pixel source in the same cluster
   * - east
     - ``pix_out_valid``, ``pix_out_ready``, ``pix_out_data[31:0]``
     - 34
     - M4
     - y 18.73 to 28.52
     - the cluster's return FIFO
   * - north
     - ``l2_req_*``, ``l2_rsp_*``
     - 300
     - M5
     - x 74.99 to 103.69
     - L2 crossbar, far from the block
   * - south
     - ``csr_*``, ``clk``, ``clk_csr``, ``rst_n``, ``rst_csr_n``
     - 87
     - M5
     - x 62.51 to 129.32
     - cluster control, clocks and resets
   * - south
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17
     - M5
     - x 1.55 to 174.54
     - the chip's scan network

The clock pins are ``clk`` at x 62.51 and ``clk_csr`` at x 92.08, and the reset pins ``rst_n`` at x
129.32 and ``rst_csr_n`` at x 99.76, all on the south edge (run r11). The block routes its signals on M1 to M7,
and the LEF obstructs M1 to M8 over the whole outline. M9 holds only the block's supply straps, so no
chip signal crosses the block, and the channels between instances must carry the cluster's wiring.

Orientation
-----------

The block may be placed in R0 or MY. MY swaps the west and east edges, so the pixel input then faces
east, and every x position above becomes 191.862 - x. The other orientations are not allowed, because
they move the L2 port off the north edge.


Supplies and power grid
=======================

``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide and 10.8 um apart for each net, running
the full height of the core. There are 17 ``VDD`` straps (y 1.071 to 127.88) and 18 ``VSS`` straps
(y 1.071 to 127.449). In R0 the west edge of the first ``VDD`` strap is at x 9.48 and of the first
``VSS`` strap at x 6.28, so each ``VDD`` strap lies 3.2 um east of a ``VSS`` strap. The positions
come from ``flow/pdn.tcl`` and are the same in every build of the block.

In MY every strap moves to x' = 191.862 - x - 1.6. The first ``VSS`` strap then starts at x 0.382
and the first ``VDD`` strap at x 7.982, and each ``VSS`` strap lies 3.2 um east of a ``VDD`` strap,
the reverse of R0. The LEF leaves M9 open over the block, so the chip's supply must land from above
on the block's straps of the same net, or its own M9 straps must pass over the block exactly on
them. A chip M9 grid at the 10.8 um pitch fits R0 instances placed on a 10.8 um step in x, and MY
instances need straps of their own, because the order of the two nets is reversed.

Below M9 the grid has an M8 mesh (1.6 um straps every 10.8 um), M7 straps (0.544 um every 10.8
um), M6 straps every 2.7 um, M5 straps every 5.4 um that also pick up the macros' M4 supply bars,
and M1 and M2 rails under the cells. Its derivation from the block's current is in the Lapua-TMU
specification (Power grid).

IR drop
-------

The specification allows at most 3% static IR drop per rail, and that limit is shared between the
block and the chip because their drops add. Sign-off measures the block's own drop at the typical
corner (0.7 V), with ideal supplies at the M9 straps and the current of the workload run. Each
instance draws about 100 mA a rail on that run (70.1 mW at 0.7 V, macros estimated).

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - rail
     - run r15
     - budget
     - share left to the chip's grid
   * - ``VDD``
     - 1.84% (12.8 mV)
     - 3% (21 mV)
     - 1.16 points (8.2 mV)
   * - ``VSS``
     - 1.83% (12.8 mV)
     - 3% (21 mV)
     - 1.17 points (8.2 mV)

The worst point on both rails is the first-cache bank 0 macro (x 53, y 108). The chip's grid from the
bumps to the block's M9 straps may therefore drop at most about 8 mV on each rail under the block's
current. The macro currents in the analysis are estimates, since the SRAM models are abstract.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - ``func``
     - ``shift``
     - notes
   * - ``clk``
     - 0.889 ns
     - 5.0 ns
     - core clock, every unit and scan chains 0 to 6
   * - ``clk_csr``
     - 4.0 ns
     - 5.0 ns
     - register-port clock, asynchronous to ``clk``, scan chain 7

The two clocks need no phase or frequency relation, because every signal between them passes a
two-flop synchronizer or is held stable under a synchronized level. The Liberty models carry the
block's clock-tree latency from pin to registers as the clock pins' tree-path arcs (rising edge, run
r15), so the chip's tree can balance ``clk`` at the block's pin against its neighbours:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - pin
     - SS, min to max (ps)
     - FF, min to max (ps)
   * - ``clk``
     - 281 to 402
     - 179 to 265
   * - ``clk_csr``
     - 95 to 106
     - 59 to 65

Sign-off puts the mean ``clk`` arrival at the registers 371 ps after the pin at SS (277 ps at TT,
226 ps at FF) in run r24. The port budgets below are taken against that mean arrival, so the chip
should deliver ``clk`` to the block and to its neighbours such that their registers see the same mean
arrival. Skew between them comes out of the external part of the budget.

``rst_n`` and ``rst_csr_n`` are asynchronous, active low and synchronized inside the block, so the
chip needs no synchronizer. ``rst_n`` must be low for at least 16 ``clk`` cycles (14.2 ns) and
``rst_csr_n`` for at least 8 ``clk_csr`` cycles (32 ns), with both clocks running, in any order and
with any overlap. The 16-cycle length of ``rst_n`` is derived with ``clk_csr`` at 4.0 ns (Lapua-TMU
specification, Resets), so a slower register clock needs a longer core reset. The cluster's L2 port
must be reset with ``rst_n``, because the block drops its outstanding requests and expects no return
for them, and the register-port master with ``rst_csr_n``. What each reset does at the ports is
specified in the Lapua-TMU interface (Resets).

Outside a reset either clock may be stopped, cleanly and without a shortened phase, and the block loses
nothing. ``clk_csr`` may stop while no register access is in progress (``csr_req`` and ``csr_ack`` both
low). ``clk`` may stop while no register access is in progress and no quad is in flight. Every level
that crosses between the clocks is then at rest and no L2 request is outstanding, so the block
continues where it stopped when the clock runs again. An access started while ``clk`` is stopped
waits until it runs. At any other time both clocks must run.


Port timing
===========

Every budget is the external part of the period, taken against the mean clock arrival at the block's
registers, with 27 ps setup and 8 ps hold uncertainty. Minimum delays are 0 ps on every port. Sign-off
drives every input with ``BUFx4_ASAP7_75t_R`` and loads every output with 10 fF, so the chip must
present no weaker driver and no heavier load at the block's pins, with repeaters on long routes.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - ports
     - clock
     - external budget
     - notes
   * - ``pix_in_*``, ``pix_out_*``
     - ``clk``
     - 356 ps
     - neighbours in the same cluster, short routes
   * - ``l2_*``
     - ``clk``
     - 489 ps
     - far crossbar, every L2 port registered at the pin
   * - ``csr_*``
     - ``clk_csr``
     - 2.0 ns
     - four-phase handshake
   * - ``scan_in``, ``scan_out``
     - own chain's clock
     - 40% of the period (2.0 ns in ``shift``)
     - tester budget
   * - ``scan_en``
     - ``clk``
     - 0 ps
     - its tree inside the block takes the whole period

Reset pins are not timed against a clock. The block bounds the path from ``rst_n`` to its synchronizer
at one ``clk`` period, and the paths from ``rst_csr_n`` to its two synchronizers (one on ``clk_csr``,
one on ``clk`` for the register file) at one ``clk_csr`` period, 4 ns.


Scan
====

Every flop is a scan flop, in eight chains stitched in placement order. ``scan_in[i]`` and
``scan_out[i]`` are the ends of chain i. ``scan_en`` is high during shift, which also opens every clock
gate, and must be held low in functional mode. Shift runs at 5.0 ns on both clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - chain
     - clock
     - flops (run r24)
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 2, 5
     - ``clk``
     - 1,566 each
     - same polarity
   * - 3
     - ``clk``
     - 1,567
     - inverted
   * - 4, 6
     - ``clk``
     - 1,568 each
     - same polarity
   * - 7
     - ``clk_csr``
     - 86
     - same polarity

A shift of every chain through the netlist of run r24 (``scripts/scan_shift.sh``) delays each pattern
by exactly the chain length, with no mismatch. Chain lengths and polarities follow the stitching and
the move of chain ends after the clock tree (in release 1.0.1 chains 0, 5 and 6 held 1,567 flops,
chains 1 and 2 1,565, chain 3 1,568 and chain 4 1,566), so the test program should take them from the netlist that is delivered.


Registers
=========

The register port, its handshake and the register map are specified in the Lapua-TMU interface
(Register port, Register map), and what happens when accesses meet traffic or each other in the same
document (Where requests meet). A state write waits until no quad is in flight and stops the
admission of new quads meanwhile, so a write in mid-stream stalls the pixel input while the quads in
flight drain.


Power
=====

The block is delivered with idle and full-load figures measured on the workload run of the
testbench, on the netlist of run r24 with the flow's SPEF, for the standard cells at two corners: TT
(0.7 V, 25 C) and SS (0.63 V, 100 C), each library at its own supply. The macros have views at TT
only, so their figures are at TT. Both windows annotate all 278,753 pins from the run's activity. The
full-load window runs from the first to the last result of four all-hit passes over warm caches, at
one pixel a clock. The idle window is the 300 cycles that start 16 cycles after that stream has
drained, with no quad in flight, the unit enabled and both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 14 24 14 14 14 20

   * - window
     - time (ns)
     - standard cells, TT (mW)
     - standard cells, SS (mW)
     - of which leakage, TT / SS (mW)
     - macros (mW, TT, estimate)
   * - full load
     - 995.680 to 2,815.463
     - 34.78
     - 29.54
     - 0.155 / 1.178
     - 37.43
   * - idle
     - 2,831.910 to 3,098.610
     - 1.83
     - 2.94
     - 0.222 / 1.620
     - 1.29

The idle ratio is standard-cell idle power over standard-cell full-load power: 5.27% at TT and 9.94%
at SS, where leakage at 100 C is seven times that at 25 C. The specification's limit of 15% holds at
the worse corner. The clock network (the tree's buffers and the clock gates, part of the standard-cell
figure) takes 10.22 mW at full load and 1.34 mW idle at TT, 8.47 and 1.30 mW at SS. The macro figures
rest on the abstract SRAM models and are estimates. For forty units the chip's idle figure is forty
times the block's, 117 mW of standard cells at SS and 52 mW of macros (estimate).

Sign-off's own power check reads the whole workload run (3,100 ns, TT)
and gives 67.6 mW in run r24, of which 40.7 mW is macros (estimate) and 8.3 mW the clock network. The activity
of both comes from a simulation without cell delays, so glitch power is left out.

The figures are rebuilt with ``make own-checks``, which runs ``scripts/power_windows.sh`` on the final
database and writes ``build/own/power.log``, or with ``scripts/power_windows.sh DATABASE.odb`` for
another database. The activity comes from the committed testbench and is generated by the run, not
kept in the repository. ``make signoff`` gives the sign-off figure in ``build/signoff/tmu/report.json``. The
Liberty models hold no power data, so the chip's power analysis takes the block's figures from here.


Known limits
============

* The SRAM and register-file views are typical only. Sign-off times them with a 10% derate each way and
  5% OCV on every cell and net, and the Liberty models leave both out. The models give the late
  clock-to-output value only, so a chip's hold check on these arcs should keep some margin. Every
  timing and power figure that rests on the macros is an estimate.
* The Liberty models cover the ``func`` mode. ``scan_en`` has no arcs, and shift timing at the chip
  level has to come from the SDC and netlist. Twelve inputs reach no cell and seven outputs are tied,
  so they have no arcs either.
* The port registers of ``clk`` sit within 22.24 ps of the mean arrival at SS in run r24 (33.86 ps in
  release 1.1), against the window of 44.45 ps, and the flow fails a build in which one lies within
  5 ps of the window's edge at SS or FF. In release 1.0 a scan chain end sat at the window's edge
  (44.42 ps in run r11), and one rebuild failed sign-off there.
* The worst register clock pin is 49.1 ps at TT in run r24, against 60, after the flow split one leaf
  net. The worst signal pin is 281 ps at TT against 320, after the flow split two signal nets.
* Release 1.1.1 was built once (run r24). Clean builds of release 1.1 (runs r19, r20 and r22) and of
  release 1.0.1 (r15 and r16) gave the same routed database at the pinned thread counts (8, and 14 for
  detailed routing). Other thread counts are not tried and can give other routes.
* Hold passes by 3.0 ps at FF and setup by 6.4 ps at SS in run r24, with no designed hold margin after
  routing. Leave margin for the chip's own on-chip variation on these arcs.
* The supply straps are fixed by ``flow/pdn.tcl``. Pin positions come from run r11, chain lengths
  and the IR figures from run r24 (1.83% on the worst rail); a rebuild with
  other flow inputs can move them by a few microns or flops.
