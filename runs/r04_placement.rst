r04: placement at commit 1f6dc81
================================

``make place`` on the RTL of commit 1f6dc81, 6 threads. The README's placement figures come from
this run.

.. code-block:: text

   detailed place report_wns    wns max -18.17
   detailed place report_tns    tns max -21.82
   detailedplace__design__instance__count: 75495
   detailedplace__design__instance__utilization: 0.533811

71,824 standard cells (taps and macros aside), of which 11,018 scan flops and 7,753 SLVT (10.8%).
Core 189.70 x 126.36 um, utilization 53.2% at the floorplan after the scan swap and 53.4% placed.
The worst path starts at the ``l2_rsp_valid`` input (489 ps input delay) and ends at
``u_l2.outstanding``, through the return handshake and the count update. The specification's bound
for placement (within 5% of the period, -44 ps) is met.

Fix that followed: ``tmu_l2`` pops its routing FIFO and updates the count a cycle after a line's last
beat, so the input reaches only the return register. Not yet placed.
