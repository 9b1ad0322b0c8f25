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
get worse. Thirteen swaps closed setup and five closed hold.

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
   * - cells changed
     - -
     - 13 (setup), 5 (hold)

Margins are this small because the repair stops as soon as slack is not negative. Sign-off times
the same database again, one corner a session.

The flow's final report also ran its own grid analysis, with vectorless activity (173 mW at the slow
corner), and found a worst drop of 73.4 mV (11.7%) on VDD and 72.8 mV on VSS, against the 3% limit.
Sign-off's figure at the workload's power is in the README.
