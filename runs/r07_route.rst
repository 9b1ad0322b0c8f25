r07: first detailed route, and the repair on the routed database
================================================================

Detailed route from the global route of r06, 14 threads, 1 h 04 min and 30.7 GB at the peak. The
router reached zero violations in its seventh iteration, and antenna checking found no net or pin
violation, so no diode was inserted.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.    Completing 100% with 17439 violations.
   [INFO DRT-0195] Start 3rd optimization iteration.    Completing 100% with 40 violations.
   ...                                                  Completing 100% with 0 violations.
   Total wire length = 422829 um.  Total number of vias = 877455.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0940] routed: setup -11.0 ps, hold -4.8 ps, setup TNS -62.2 ps, hold TNS -11.2 ps

Setup came out 0.6 ps worse than at global route, on the same 13 endpoints in ``u_addr1``,
``u_bump`` and the park queue. Hold with extracted wires, each corner reading the SPEF on its own,
failed on five endpoints, the worst the L2 fill-slot register behind ``l2_rsp_valid``.

The first repair script ran the resizer's setup and hold repair, legalized the new cells around the
locked old ones and routed the nets of every changed cell again in the same session. The resizer
inserted only two hold buffers and stopped short (``RSZ-0064``), and the detailed router then reported
1,545,700 violations at 60% of its first pass, so the run was stopped. A second version called
``repair_timing -match_cell_footprint`` and stopped with a segmentation fault.

``flow/eco.tcl`` now changes only threshold voltages, which keep a cell's outline and pins, so no
wire moves. For each failing path, from the endpoint back, a cell goes one step faster for setup or
slower for hold, and the swap stays only if the failing side improves and the other side does not
get worse. Drivers of pins whose slew passes 280 ps go to the fastest threshold voltage. Thirteen
swaps closed setup, five closed hold and six drivers were changed.

.. list-table::
   :header-rows: 1

   * - figure (extracted, flow's own timing)
     - routed
     - after the repair
   * - setup WNS / TNS, SS
     - -11.0 / -62.2 ps
     - +0.4 / 0 ps
   * - hold WNS / TNS, FF
     - -4.8 / -11.2 ps
     - 0.0 / 0 ps

Sign-off, run 1 (``signoff run signoff/tmu.toml``, 11 cores, 18 min), judged a database that the
repair session had written after its own extraction. Extraction drops the router's patch wires, and
the check said so:

.. code-block:: text

   FAIL  routing   fail rules/Min_Area/M2: 21737 ...
                   note: no wire has a patch: extract_parasitics drops them
   FAIL  drc       fail rule/V1.M2.EN.2: 16222 of 'enclosure of V1 by M2 on one side : 5nm'
   FAIL  lvs       fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS

The repair now writes only its list of swaps, and ``flow/eco_apply.tcl`` makes them on the routed
database in a session that extracts nothing. Run 2 (13 cores, 13 min) on that database:

.. list-table::
   :header-rows: 1

   * - check
     - run 1
     - run 2
   * - routing, drc, lvs
     - fail (patch wires lost)
     - pass (0 DRC violations beyond the stock block's classes)
   * - slack
     - setup -8.6 ps at one endpoint; hold +0.46 ps
     - the same
   * - electrical
     - 27 scan-enable pins up to 336.5 ps against 320
     - 10 pins up to 323.6 ps
   * - clocks
     - 4 clock pins at 180.7 ps (TT) against 60; port registers within 30.7 ps of the mean
     - the same
   * - ir
     - 4.45% VDD, 4.57% VSS against 3%
     - the same
   * - every other check
     - pass or not applicable
     - pass or not applicable

The setup miss is on ``l2_rsp_valid`` into the L2 fill register's clock gate. Sign-off measures the
mean clock arrival 17 ps later than the flow's extraction does, and the repair session, which holds
both corners, put that path above the 30 ps margin that the repair gives port paths, so it was not
touched. The four slow clock pins share a leaf net with the clock pins of first-cache banks 0 and 2,
which the tree hook joined to it. The drop is worst at the reorder-buffer register file on the east
edge. Each of these needs a new pass from the tree or the floorplan and is listed in
``signoff/pending``.

The flow's final report also ran its own grid analysis, with vectorless activity (173 mW at the slow
corner), and found a worst drop of 73.4 mV (11.7%) on VDD. Sign-off's figure at the workload's power
(71.4 mW) is the one above.
