r08: first closure pass (grid, scan enable, macro clocks, L2 return, register port)
====================================================================================

RTL of commit 288fe56 (L2 return registers enabled by registers only, ``csr_rdata`` on a ``clk_csr``
port register) with the flow of 7e2bb22: M6 straps at 2.7 um and the M7 to M9 mesh at 10.8 um, a
placed scan-enable tree, a copy of the nearest leaf buffer for every macro clock pin, and the ECO
session reading its parasitics before the SDC. The scan chains were still stitched in plain
placement order. Synthesis to global route took 40 minutes on 8 threads, detailed routing 55
minutes on 14 (zero violations in the seventh iteration), and ``signoff run`` 28 minutes at ``-j 6``
while other work shared the machine.

Grid and drop
-------------

The grid was sized with ``scripts/grid_estimate.tcl`` before any layout ran (specification, Power
grid). That script solves OpenROAD's static analysis on a placed database, with each instance's
power taken from sign-off's workload report (TT, 0.7 V) and the flow's own sheet resistances. The
flow's final report uses vectorless activity at the slow corner instead, which is why it read
11.7% on r07 against sign-off's 4.5%. Only the workload-based estimate tracks sign-off, so a grid
should be judged with it.

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - estimate on the placed database (VDD / VSS)
     - 3.35 / 3.45%
     - 1.46 / 1.46%
   * - sign-off ``ir`` (VDD / VSS)
     - 4.45 / 4.57%
     - 1.85 / 1.84%, 12.9 mV at first-cache bank 0
   * - global route, total usage and overflow
     - 21.6%, none (r06)
     - 22.1%, none (M2 47.2%, M6 10.6%, M7 0.5%)

The estimate expected about 1.9% at sign-off and got 1.85%.

Sign-off of r08
---------------

.. code-block:: text

   PASS  ir           drop/VDD 1.8454 % (at most 3), drop/VSS 1.837 %
   PASS  electrical   slew worst _088830_/C 0.3045 ns (at most 0.32), 0 pins over
   OPEN  clocks       slew/func/TT: 99.64 ps (at most 60), u_fetch2.u_queue.way[28]$_DFFE_PP_/CLK; 59 of 11051 pins over
   FAIL  slack        hold/func/FF: -0.001221 ns, u_fetch2.u_output.spare_data[31]/QN to u_env.u_skid.g_select[5].select/SI
                      setup/func/SS: -0.003258 ns, l2_rsp_data[243] to u_l2.fill_data[243]/D

The IR and scan-enable classes are closed: the ``ir`` and ``electrical`` pending rows now had
nothing under them and were removed. The macro clock pins pass the clock slew limit, but 59
register clock pins on leaf nets of gated branches in ``u_fetch2`` exceed it (next section). The
``exceptions`` and ``record`` checks of this run read two versions of the SDC, because the SDC was
edited while the run was going, and are not counted.

Flow against sign-off
---------------------

Extraction was not the cause of the 17 ps found in r07. The flow's SPEF and sign-off's are the same
file apart from the date line, and both give a mean clock arrival of 423.4 ps at SS over 10,965
registers. The port budgets count from a reference register, which the SDC picks when it is read.
The r07 ECO read the SDC before its parasitics, so it picked a register that was 14.6 ps early once
wires were loaded, and every port path moved by 16.8 ps. Reading the SPEF first gives -8.6 ps on
``l2_rsp_valid``, sign-off's own figure.

The same mechanism shows up with both corners loaded. The SDC picks one register for both, the one
nearest the mean at both corners. In r08 that register sat 48 ps after the SS mean, and the L2
return register was clocked 58 ps after it at FF (its branch runs through seven tree delay buffers,
whose delay scales less from FF to SS than the clock gates on the reference's branch). The hold
repair at the tree and at global route therefore put six hold buffers on every L2 data input, and
setup on those inputs failed by 168 ps with global-route parasitics. The ECO recovered all but
3.3 ps by threshold-voltage swaps. One-corner sessions, as sign-off runs, see the L2 inputs with
ample hold margin.

.. list-table::
   :header-rows: 1

   * - path (r08 final, extracted)
     - two corners, one register
     - SS alone
     - FF alone
     - sign-off
   * - reference register
     - ``u_fetch2.u_request.stage_low[17]``
     - ``u_fetch1.park_queue.waiting[115]``
     - ``u_fetch1.park_queue.record[814]``
     - the same as each corner alone
   * - setup, ``l2_rsp_data[243]``
     - -4.6 ps (per-corner registers)
     - -3.26 ps
     -
     - -3.258 ps
   * - hold, worst
     - -1.22 ps
     -
     - -1.22 ps
     - -1.221 ps

Hold buffers
------------

Run r07 placed 13,338 hold buffers (not 6,859 as the r06 row gives, which counted one stage), r08
13,288. Classed by the worst path through each buffer at FF on r07 (``build`` analysis, not a
sign-off figure): 8,228 on scan-in pins, 3,280 on functional D pins (1,619 of them from input
ports, 1,047 into the L2 return register) and 1,829 on macro inputs, none on clock-gate enables.
Of the scan-in buffers, 4,324 sit on 1,713 hops between clock branches. The chains were stitched by
location, so 5,876 of 11,043 hops on the r08 placement crossed from one clock branch to another.

Fixes for the next pass (commit 5c3bc99)
-----------------------------------------

- Scan chains walk each clock branch in turn: 537 hops between branches on the same placement.
- The flow-mode SDC takes late budgets from the register nearest the slow corner's mean and early
  ones from the fast corner's. On the r08 database this gives the one-corner figures above.
- The ECO runs in three one-corner passes (setup at SS, hold at FF, a check at SS that takes back
  hold swaps that break setup). Its swaps had skipped every cell whose name holds a bracket, so no
  flop was ever swapped. With that fixed, one scan flop to RVT turns the -1.22 ps hold miss into
  +0.8 ps on the r08 database.
- Leaf clusters of the tree are held to 20 um: the failing leaf net had 9 sinks over 32 by 16 um
  with its driver 25 um to the east.

What was tried and not kept
---------------------------

An inclusive region for the second cache's allocate state (review row R-3), 46 by 48 um and then
56 by 60 um west of the second-cache banks, left 16 and then 8 of its flops outside after
legalization, and detailed placement stopped (``DPL-0033``). Without it the allocate state's worst
setup slack at placement was +78.6 ps in r08.
