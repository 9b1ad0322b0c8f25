r20: uninterrupted rebuild of release 1.1
=========================================

Run r20 is ``make signoff SIGNOFF_JOBS=12`` on a clean clone of commit df15736, with an empty
``build/`` and the pinned thread counts (8, and 14 for detailed routing), from 03:36 to 06:23 (2 h 47 min). Commit
df15736 has the flow inputs of release 1.1 (58a2539); after it come only documents, run records, the
picture and the own latency check, which reads the flow's SPEF. Nothing in the checkout changed while
the run went on. Run r19, which signed off release 1.1, had its checkout moved from 688f1ef to
219c1b1 during detailed routing, so r20 is the first single run of release 1.1's inputs.

Verdict
-------

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    VIEWS PASS

The views check and every own check passed. The record check compared every main figure with the
record of run r19 and found them within their bounds. The figures are equal to r19's: setup
+3.659 ps at SS, hold +4.277 ps at FF, 11,474.4 um2 of standard cells, 386,057 um of wire, 67.86 mW
on the workload, 73,551 cells after synthesis and 78,136 placed, 2,787 of them hold buffers.

Against run r19
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - r20 against r19
   * - ``1_2_yosys.v``
     - equal, once the checkout folder in the source attributes is set aside
   * - ``3_place.odb``, ``4_cts.odb``
     - byte-equal
   * - ``5_1_grt.odb``
     - differs in bytes, as between runs r15 and r16
   * - ``5_2_route.odb``, ``5_3_fillcell.odb``, ``5_route.odb``, ``6_final.odb``
     - byte-equal
   * - ``6_final.spef``
     - equal except the date line
   * - ``6_final.gds``
     - equal by a layout comparison (KLayout); the bytes differ in the time stamps

The leaf-clock split of the ECO stage behaved as in r19: one leaf net with a pin at 55.0 ps, a retry
after DRT-1231 on ``u_l2.route[2][2]/SE`` (net ``scan_enable_108``), five markers left, and the split
dropped (FLW-0980). Release 1.1 therefore rebuilds exactly from its committed files, and its final
database is the start of the release 1.2 ECO.
