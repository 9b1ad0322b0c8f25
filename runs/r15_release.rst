r15: release 1.0.1, make signoff of commit d38c172 from an empty build folder
==============================================================================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` on a fresh clone of commit d38c172 with an
empty ``build/``, at the pinned thread counts (8 for every stage, 14 for detailed routing). The flow
inputs are those of commit 919eca6: tie cells deleted in name order, scan chain ends moved to flops
near the mean clock arrival after the tree, the routed port-register check at SS and FF, and a 5 ps
setup margin in the ECO swaps (run record r14). The RTL, outline, pins, limits and testbench are those
of release 1.0. The run took 2 h 16 min: 36 minutes to global route, 47 for detailed routing, 20 for
the ECO stage, then the GDS, 18 minutes of sign-off at 12 cores, the views and the own checks. Run
r16 ran beside it from a second clone; its detailed routing was held (SIGSTOP) until r15's routing
steps had ended.

The sign-off ends in **SIGNOFF PASS**: 28 checks pass, and frozen, antenna, rebuilt, levels, faults
and record have nothing to judge (the record was written, not compared). The views check and every
own check pass.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 186 s
   PASS  clocks       16 of 16 items passed, 964 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   views PASS
   own checks: all passed

The record was committed as 61397be, which changes only ``runs/signoff.csv``. The r15 checkout was
brought to that commit and ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release`` was run in it. No
flow stage was redone, since no stage's input hash had changed, and the sign-off compared the figures
with the record:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: all passed

Scan chain ends
---------------

After the tree, ten of the fourteen ends of chains 0 to 6 were more than 6 ps (SS) or 4 ps (FF) from
the mean and moved to the nearest flop within those bounds. Chain 5's first flop,
``u_env.apply_sum[82]``, was 41.1 ps early at this step:

.. code-block:: text

   [INFO FLW-0957] chain 5 first flop u_env.apply_sum[82]$_DFFE_PP_ (-41.1 ps) replaced by u_bump.filtered[28]$_DFFE_PP_ (+4.7 ps slow, +2.4 fast), 27.0 um away
   [INFO FLW-0958] 10 scan chain ends moved to flops near the mean clock arrival
   tns max -4.39
   wns max -2.37

A moved flop leaves the chain it was in, and its old neighbours are joined, so a chain can gain or
lose a flop. Chains 0 to 6 now hold 1,567, 1,565, 1,565, 1,568, 1,566, 1,567 and 1,567 flops
(1,566 or 1,567 each in r11), and chains 0, 1, 2, 5 and 6 invert. The scan shift on the final netlist
passes on all eight chains with no mismatch. The comment at the top of ``port_clock_scan_ends``
(``flow/port_clock.tcl``) says that the chain keeps its flops, which is not so. It is left as it is
in this release, because the file is a flow input and a change would redo the tree step.

Routing, split and port registers
---------------------------------

The first iteration of detailed routing ended at 25,031 violations, and the last at 0. The flow's
extraction at TT read a worst register clock pin of 117.3 ps, with 25 pins over 55 ps on four leaf
nets, and split all four (r11 split two):

.. code-block:: text

   [INFO FLW-0960] select pass: 11063 clock pins, worst 117.3 ps at u_fetch2.u_queue.head_way[7]$_DFFE_PP_/CLK, 17 over 60 ps, 25 over 55 ps on 4 nets
   [INFO FLW-0969] 4 leaf clock nets split, 11 nets routed again
   [INFO FLW-0960] check pass: 11063 clock pins, worst 44.8 ps at u_bump.u_skid.g_select[5].select$_DFF_P_/CLK, 0 over 60 ps, 0 over 55 ps on 0 nets
   [INFO FLW-0976] clk at slow: 590 port registers from -24.3 ps (u_rob.queue_valid[0]$_SDFF_PP0_) to +27.8 ps (u_l2.fill_data[226]$_DFFE_PP_), window 44.45 ps, 16.67 ps to spare
   [INFO FLW-0976] clk at fast: 590 port registers from -17.8 ps (u_rob.queue_valid[0]$_SDFF_PP0_) to +18.8 ps (u_l2.fill_data[226]$_DFFE_PP_), window 44.45 ps, 25.60 ps to spare

Sign-off counts the same 590 registers and reads the same worst one, ``u_l2.fill_data[226]``, 27.78 ps
after the mean at SS (22.07 ps at TT, 18.85 ps at FF), against 44.45 ps.

Swaps and timing
----------------

The routed timing before the swaps read -58.4 ps at SS (TNS -205.1 ps). The setup pass wrote 87 swaps
and reached +5.2 ps, and the hold and check passes changed nothing (+1.4 ps at FF).

.. list-table::
   :header-rows: 1

   * - figure
     - r11 (release 1.0)
     - r15
   * - setup slack, func, SS (sign-off)
     - +0.53 ps
     - +5.18 ps (``u_env.u_filter.out_side[7]`` to ``u_env.apply_sum[59]``)
   * - hold slack, FF (sign-off)
     - +1.64 ps
     - +1.44 ps (``u_env.apply_sum[46]`` to ``u_bump.u_filter.out_side[14]``, a scan input)
   * - port registers of ``clk`` at SS (limit 44.45 ps)
     - 44.42 ps (``u_env.apply_sum[82]``)
     - 27.78 ps (``u_l2.fill_data[226]``)
   * - clock slew at TT (limit 60 ps)
     - 54.8 ps
     - 44.8 ps
   * - static IR drop, VDD and VSS
     - 1.84%, 1.83%
     - 1.84%, 1.83%
   * - worst signal slew (limit 320 ps)
     - 295.0 ps (FF)
     - 298.3 ps (FF)
   * - power on the workload, TT (macros, estimate; clock network)
     - 70.11 mW (40.69; 10.54)
     - 70.13 mW (40.69; 10.57)
   * - idle and full-load standard-cell power, ratio (own check)
     - 2.03 and 33.88 mW, 6.00%
     - 2.05 and 33.91 mW, 6.03%
   * - placed cells (hold buffers), wire length
     - 80,367 (5,149), 400,387 um
     - 80,381 (5,174), 401,816 um

The hold figure is the same scan-input path as in r12. The flow repairs hold with a 10 ps margin at
the tree step, and the ECO's hold pass works only on paths that fail at FF, so routing is left to eat
into that margin. Hold passed by more than a picosecond in every run so far (r11 to r15), but it has
no designed margin after routing.

The views of r15 pass their read-back check (clock-to-output up to 701.9 ps at SS and 407.0 ps at
FF). The LEF is byte-for-byte that of r11. Scan shift, four-state reset, hit latency, cell figures
and power passed.
