===============================
Lapua-TMU integration notes
===============================

Lapua-TMU (``tmu``) is one hard macro, placed forty times on the GPU, one in each shader cluster. Every
instance is identical and has its own pixel ports, L2 port, register port, clocks and resets. These
notes give what the chip top needs to place, connect, time and power it. The ports themselves are
specified in the Lapua-TMU interface.


Views
=====

``make views`` builds every view from the final database into ``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - layout of the block
   * - LEF
     - outline, pins, obstructions on every routing layer, supply pins on M9
   * - Liberty
     - timing models ``tmu_ss.lib`` (0.63 V, 100 C) and ``tmu_ff.lib`` (0.77 V, 0 C), each written in
       a session with only its own corner loaded, clocks propagated and no driving cell on the ports
   * - netlist
     - routed Verilog netlist with the scan chains, without taps, fill and decaps
   * - SPEF
     - parasitics of the routed block, extracted with the kit's rules (one set, which serves both
       corners)
   * - SDC
     - the ``func`` constraints as timed after the tree, written as plain SDC; both modes stand in
       ``constraints/tmu.sdc``

Timing figures in the Liberty models rest on the kit's typical-only SRAM views and are estimates for
that reason. The models leave out the 5% OCV derates and the SRAMs' 10% derate that sign-off applies,
and give the late clock-to-output value only, so a chip's hold check on these arcs should keep some
margin. They cover the ``func`` mode, and ``scan_en`` has no arcs.


Placement and pins
==================

The die is 191.862 x 128.52 um (24,658 um2) with the core 1.08 um inside it on every side. In R0 the pins are placed as follows:

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 20

   * - edge
     - ports
     - layer
     - connects to
   * - west
     - ``pix_in_valid``, ``pix_in_ready``, ``pix_in_data[111:0]``
     - M4
     - pixel source in the same cluster
   * - east
     - ``pix_out_valid``, ``pix_out_ready``, ``pix_out_data[31:0]``
     - M4
     - the cluster's return FIFO
   * - north
     - ``l2_*``, over x 20 to 92
     - M5
     - L2 crossbar, far from the block
   * - south
     - ``csr_*``, ``clk``, ``clk_csr``, ``rst_n``, ``rst_csr_n``, ``scan_*``
     - M5
     - cluster control, clock and scan

The block uses M1 to M7 for signals and M8 and M9 for its power mesh, so top-level signals route around
it, not over it. It may be placed in R0 or MY, which swaps the west and east edges.


Supplies and IR drop
====================

``VDD`` and ``VSS`` are on M9 and connect to the chip's mesh. The specification allows at most 3% static
IR drop per rail, and that limit is shared between the levels because their drops add. The block takes
the full 3% (18.9 mV at 0.63 V) from its M9 pins down, so the drop from the chip's bumps to those pins
must be budgeted by the top on top of it. The block's IR analysis uses these macro budgets, which are
estimates since the models are abstract: 1.2 mW for each ``fakeram7_256x32``, 0.6 mW for each
``fakeram7_64x28`` and 1.5 mW for each register file, 10.2 mW an instance.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - clock
     - ``func``
     - ``shift``
     - notes
   * - ``clk``
     - 0.889 ns
     - 5.0 ns
     - balanced by the top to the block pin, with the insertion delay taken from the Liberty model
   * - ``clk_csr``
     - 4.0 ns
     - 5.0 ns
     - asynchronous to ``clk``

The port budgets assume that the top delivers ``clk`` to the block and to its neighbours with the same
mean arrival. Skew between them comes out of the external part of the budget:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ports
     - external budget
     - assumption at the pin
   * - ``pix_in_*``, ``pix_out_*``
     - 356 ps
     - BUFx4-class driver, 10 fF load
   * - ``l2_*``
     - 489 ps
     - as above, with repeaters on the top's route
   * - ``csr_*``
     - 2.0 ns on ``clk_csr``
     - as above

``rst_n`` and ``rst_csr_n`` are asynchronous and are synchronized inside the block, so the top needs no
synchronizer. ``rst_n`` must be low for at least 16 ``clk`` cycles and ``rst_csr_n`` for at least 8
``clk_csr`` cycles, with both clocks running, in any order. The cluster's L2 port must be reset with
``rst_n``, because the block discards its outstanding requests and expects no return for them, and the
register-port master with ``rst_csr_n``.


Scan
====

There are eight chains, stitched in placement order: chains 0 to 6 on ``clk`` and chain 7 on
``clk_csr``. ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i. ``scan_en`` is high during
shift, which also opens every clock gate, and must be held low in functional mode. Shift runs at 5.0 ns
on both clocks. The chain lengths are reported by the scan script of the flow.


Power
=====

The block is delivered with two power figures, each with the activity it came from:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - figure
     - activity
     - value
   * - full load
     - sustained all-hit workload of the testbench, one pixel a clock
     - not yet measured
   * - idle
     - no quad in flight, both clocks running, unit enabled
     - not yet measured

The specification holds idle at most 15% of full load. The GPU's idle budget covers forty parked units,
so the chip's idle figure is forty times the block's.
