r16: release 1.0.1 rebuilt from a second clean checkout
========================================================

Run r16 repeats run r15 on a second clean clone of commit d38c172, with an empty ``build/`` and the
same pinned thread counts (8 for every stage, 14 for detailed routing):
``make signoff SIGNOFF_JOBS=12``. It was started a minute after r15. Its detailed routing was held
(SIGSTOP) from 16:03 to 17:00, until r15 had finished its routing steps, because two routers at
14 threads do not fit in the machine's memory together. Stopping a process changes none of its
results. The run took 3 h 12 min with the hold.

The sign-off ends in **SIGNOFF PASS**. Without ``--record``, the record check compared the run's
figures with the record in that checkout (run r11's, as committed at d38c172), and they lie within
its bounds. The views check and every own check pass.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: all passed

Comparison with r15
-------------------

Each result file of the two runs was compared by its MD5 sum, stage by stage:

- equal: every database from synthesis to the final one (``1_synth.odb`` to ``3_place.odb``,
  ``4_cts.odb``, ``5_2_route.odb``, ``5_3_fillcell.odb``, ``5_3_split.odb``, ``5_route.odb``,
  ``6_1_fill.odb``, ``6_final.odb``), the routing guides, the final DEF and netlist, the ECO's swap
  lists and port-register lists, and the views' LEF and netlist;
- different only in their date line: the SPEF files;
- different only in the BGNLIB and BGNSTR time stamps: the GDS files (compared record by record,
  with those two records' dates left out);
- different in content: the synthesis netlist ``1_2_yosys.v``, whose ``src`` attributes hold the
  checkout's path (``/work/r15`` against ``/work/r16``), and the global-route database
  ``5_1_grt.odb``, which is 40 bytes longer in r15. The cause of the second was not traced. Neither
  reaches the next stage's database, which is equal.

Detailed routing gave the same violation count at every iteration (25,031 after the first). All 109
figures of the two sign-off reports are equal, as are the FIGURE lines of the own checks and the
views check.

Where release 1.0's runs parted at the floorplan (run record r14), the name-ordered deletion of tie
cells (commit 919eca6) now gives equal databases through the whole flow at these thread counts.
Other thread counts were not run.
