r05: clock tree with stronger clock gates
=========================================

``do-cts`` from the placement of r04 (commit 1f6dc81), 8 threads, with ``flow/pre_cts.tcl`` setting
all 323 clock gates (nine root gates and the inferred leaf gates) to ``ICGx2_ASAP7_75t_L`` before the
tree is built.

.. code-block:: text

   [INFO FLW-0932] 323 clock gates set to ICGx2_ASAP7_75t_L
   569.3 source latency u_fetch2.gate_enable$_DFF_P_/CLK          (stock tree)
   -160.7 target latency u_fetch2.u_gate.u_icg/CLK
   _131621_/ENA (ICGx1_ASAP7_75t_R)  1131.1  1249.8  -118.7        (stock tree, worst setup)

The large setup skew of the stock tree is between the root gates and their enable flops, and those
paths keep over 300 ps of slack, so the enable flops stay where they are. Setup was set by the leaf
gates' enable pins, clocked about 220 ps ahead of their launching flops behind a chain of 13 BUFx24
on the ungated branch; hold was set by gated branches drifting up to 120 ps apart at FF, and 2,153 of
3,726 hold violators were SI pins. The scan hops themselves are short (median 1.35 um, 143 of 11,018
over 20 um). The stronger, faster gates shorten every gated branch.

.. list-table::
   :header-rows: 1

   * - figure
     - r03 (trial)
     - r05
   * - setup skew, SS
     - 491 ps
     - 361 ps
   * - setup WNS / TNS, SS
     - -84 ps / -15.5 ns
     - -3.2 ps / -7.9 ps
   * - hold WNS, FF
     - -41.8 ps
     - +8.8 ps
   * - hold buffers
     - 12,147
     - 5,057
   * - repair time
     - 1,447 s
     - 394 s

Tried and dropped: ICGx4 gates (setup -92.1 ps), ``-no_insertion_delay`` (setup -253 ps), a buffer
list of BUFx12f (no change), removing buffers from the free branch (setup -287 ps).

Open: the roughly 630 port registers on the ungated branch arrive 30 to 90 ps after the mean arrival
of 450.6 ps at SS, outside the 30 ps that sign-off allows them on ASAP7. The gate change is made in the
tree step only; synthesis and the RTL wrapper still name ICGx1, and the low-Vt gates add leakage that
the idle-power figure must carry.
