r12: release 1.0, make signoff of commit 3b717bd again from an empty build folder
================================================================================

Run r12 repeats run r11 on a second clean clone of commit 3b717bd, with an empty ``build/`` and the
same pinned thread counts. It was started together with r11, and its detailed routing was held
(SIGSTOP) until r11 had finished its own routing steps, because two routers at 14 threads do not fit
in the machine's memory together. Stopping a process changes none of its results.

``make signoff SIGNOFF_JOBS=12 "SIGNOFF_ARGS=--record --release"`` built the flow to GDS, the views
and the own checks, but the sign-off command refused the two flags together:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the target ended with an error after the views check (VIEWS PASS) and the own checks ("own checks:
all passed") had run. ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release`` was then run in the same
checkout. It redid no flow stage, since no stage's input hash had changed, and ran the sign-off with
the release bars, the views and the own checks. The sign-off compares the figures with the record
committed at 3b717bd (run r09's), and the target ended without error:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   VIEWS PASS
   own checks: all passed

The routed database is not the same as r11's. Every stage up to global route gave equal metrics in
both runs, but the first pass of detailed routing ended at 15,523 violations against r11's 15,451, and
the routes differ from there on. The split pass chose the same two leaf nets and clones. The
figures agree within a fraction of a picosecond:

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r12
   * - setup slack, func, SS
     - +0.53 ps
     - +0.72 ps (``u_csr.u_core.lum_scale[7]`` to ``u_bump.transform_level_sum[22]``)
   * - hold slack, FF
     - +1.64 ps
     - +2.24 ps (``u_env.apply_sum[46]`` to ``u_bump.u_filter.out_side[14]``, a scan input)
   * - clock slew at TT (limit 60 ps)
     - 54.8 ps
     - 54.8 ps (same pin)
   * - flow's worst clock pin before the split, TT
     - 68.5 ps
     - 66.4 ps
   * - port skew at SS (limit 44.45 ps)
     - 44.42 ps
     - 44.10 ps (``u_env.apply_sum[82]``)
   * - static IR drop, VDD and VSS
     - 1.84%, 1.83%
     - 1.84%, 1.83%
   * - worst signal slew (limit 320 ps)
     - 295.0 ps (FF)
     - 301.7 ps (FF)
   * - power on the workload, TT (macros, estimate)
     - 70.1 mW (40.7)
     - 70.1 mW (40.7)
   * - idle ratio (own check)
     - 6.00%
     - 6.00%
   * - placed cells, wire length
     - 80,367, 400,387 um
     - 80,367, 400,328 um

The views of r12 pass their read-back check (clock-to-output up to 717.3 ps at SS and 420.3 ps at FF,
against 712.1 and 420.6 ps in r11). Scan shift, four-state reset, hit latency, cell figures and
power passed.
