r11: make signoff of commit 3b717bd from an empty build folder
=============================================================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` on a fresh clone of commit 3b717bd with an
empty ``build/``, at the pinned thread counts (8 for every stage, 14 for detailed routing). The
commit adds the leaf split (``flow/eco_split.tcl``) to the ECO stage, ahead of the threshold-voltage
swaps, and empties ``signoff/pending``. Every stage before the ECO has the inputs of run r09. The
run took 2 h 25 min: 39 minutes to global route, 53 for detailed routing (29 GB), 16 for the ECO
stage, 5 for the GDS, 18 for sign-off at 12 cores, then the views and the own checks.

The sign-off ends in **SIGNOFF PASS**: 28 checks pass, and frozen, antenna, rebuilt, levels, faults
and record have nothing to judge. The views check and every own check pass.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1019 s
   PASS  slack        36 of 36 items passed, 169 s
   PASS  ir           2 of 2 items passed, 1088 s
   SIGNOFF PASS tmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Leaf split
----------

The routed database is not the same as r09's. The flow's extraction at TT read a worst register
clock pin of 68.5 ps (r09's sign-off read 66.8 ps), with 14 pins over 60 ps and 21 over 55 ps on two
leaf nets. The third net of r09 stayed under 55 ps here.

.. code-block:: text

   [INFO FLW-0960] select pass: 11063 clock pins, worst 68.5 ps at u_fetch2.s1_way[0]$_SDFFE_PP0P_/CLK, 14 over 60 ps, 21 over 55 ps on 2 nets
   [INFO FLW-0965] clknet_4_12__leaf_clk_regs: 3 of 7 sinks to clock_split_0 at (121.32, 96.25), load figure 6828 to 3684 um2
   [INFO FLW-0965] clknet_3_2__leaf__068906_: 10 of 17 sinks to clock_split_1 at (121.32, 115.69), load figure 2455 to 1362 um2
   [INFO FLW-0969] 2 leaf clock nets split, 6 nets routed again
   [INFO FLW-0974] 711 kept nets routed without their double-spacing rule
   [INFO DRT-0199]   Number of violations = 44.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0960] check pass: 11063 clock pins, worst 54.8 ps at u_fetch1.output_stage.tx1_data[155]$_DFFE_PP_/CLK, 0 over 60 ps, 0 over 55 ps on 0 nets
   [INFO FLW-0961] check pass: 2857 clock pins moved by 0.5 ps or more, largest -15.6 ps at u_fetch2.s1_select[2]$_SDFFE_PP0P_/CLK

The clones were placed 0.69 and 4.07 um from their targets beside the drivers, and the router needed
no retry for a pin without access. The split took 11 minutes. Sign-off reads the same worst pin as the
flow's check, 54.8 ps.

Swaps and timing
----------------

The routed timing before the swaps read -63.9 ps at SS (TNS -229.6 ps). The setup pass wrote 67
swaps and reached +0.5 ps; the hold and check passes changed nothing
(+1.6 ps at FF). The sign-off slack agrees with the flow's to 0.1 ps at both corners.

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r11
   * - setup slack, func, SS (sign-off)
     - +0.4 ps
     - +0.5 ps (``u_csr.u_core.m11[8]`` to ``u_bump.transform_t_sum[18]``)
   * - hold slack, FF (sign-off)
     - +1.7 ps
     - +1.6 ps (``u_fetch2.u_output.spare_data[125]`` to ``tx2_data[125]``)
   * - clock slew at TT, register clock pins
     - 66.8 ps at 14 pins
     - 54.8 ps, none over 60 (``u_fetch1.output_stage.tx1_data[155]``)
   * - port skew at SS (limit 44.45 ps)
     - 44.2 ps
     - 44.42 ps (``u_env.apply_sum[82]``, 44.4 ps early against the mean of 412.3 ps)
   * - static IR drop, VDD and VSS
     - 1.84%, 1.83%
     - 1.84%, 1.83% (12.8 mV, at the first-cache bank 0)
   * - worst signal slew (limit 320 ps)
     - 291.2 ps (FF)
     - 295.0 ps (FF)
   * - placed standard cells
     - 80,365
     - 80,367
   * - cell area (sign-off), utilization (own check)
     - 11,771 um2, 53.3%
     - 11,772 um2, 53.27%
   * - power on the workload, TT (macros, estimate; clock network)
     - 70.1 mW (40.7; 10.5)
     - 70.1 mW (40.7; 10.5)
   * - mutants, all and control (bars 26 of 30 and 14 of 20)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

What is thin
------------

The port-register window passes by 0.03 ps at SS. The port register ``u_env.apply_sum[82]`` sits
on an early branch, 44.42 ps ahead of the mean. A rebuild that moves the tree by a
fraction of a picosecond can fail ``clocks`` here, so the next change of the tree or the ECO should
balance this branch first. Hold at FF is +1.6 ps and setup at SS +0.5 ps.

What was not run
----------------

The layout up to detailed routing was not compared with r09's database cell by cell, because r09's
database was not kept. The layout picture of r11 is the same image as r09's at its resolution.
