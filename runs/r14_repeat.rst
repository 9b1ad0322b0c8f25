=====================================================================
r14: where two runs of one commit part, and the early port register
=====================================================================

Stage databases of r11 and r12 (commit 3b717bd)
  Each stage database was written out as DEF and compared. The floorplan DEFs are equal. From global
  placement (``3_3_place_gp``) on, the DEFs differ only in the order of the supply nets' connections;
  the route guides of global routing are equal byte for byte. The databases themselves differ from
  the floorplan on: instance ids differ (the tap cells' ids, for one).

Track assignment on one global-route database
  ``detailed_route`` was stopped after track assignment (DRT-0186), at 14 threads.

  ==========================  ===============================================
  input                       DRT-0186 (vertical / horizontal wires)
  ==========================  ===============================================
  r11 ``5_1_grt.odb``, twice  33,684 / 70,273 both times (r11's own log: same)
  r12 ``5_1_grt.odb``         33,624 / 70,280 (r12's own log: same)
  r11 and r12 with the supply
  nets' connections sorted    unchanged (33,684 and 33,624): equal DEFs, different routes
  ==========================  ===============================================

  The router repeats on one database; what differs between runs is its input, in a part that DEF
  does not show: the object ids, which set the order in which the router meets cells and nets.

Cause
  ``flow/scan_swap.tcl`` deleted the floorplan's unused tie cells in the order of
  ``lsort -unique`` over a list of database handles, whose text is a memory address. The order of
  deletion sets the free ids that the tap cells and later cells take. Two floorplan runs of one
  netlist gave four different databases; running them without address randomisation did not make
  them equal. ``flow/eco_split.tcl`` destroyed wires in the same kind of order.

Change (commit 919eca6) and result
  Both lists are now sorted by name. Two floorplan-to-global-route runs of one synthesis database at
  8 threads (scratch checkouts, not a ``make signoff``):

  - every database from ``2_1_floorplan`` to ``4_cts`` equal byte for byte;
  - ``5_1_grt.odb`` different in bytes, but its cells, nets, pin order and guides equal, and track
    assignment on the two at 14 threads gave the same counts (33,630 / 70,343).

  Whether two whole runs now give the same routed database is not yet shown: no whole run of
  919eca6 has been made.

The early port register
  With sign-off's parasitics of r11, every register on a port path was traced from ``clk``
  (``get_fanin``/``get_fanout`` from the functional and scan ports): 589 registers, as sign-off
  counts. The data port registers lie from -24.7 to +28.2 ps of the mean at SS, and from -18.2 to
  +19.1 ps at FF. The other 14 are the first and last flops of scan chains 0 to 6, which sign-off
  counts as port registers since ``scan_in`` and ``scan_out`` are timed ports. Scan stitching picks
  them by place, before the tree exists, so they sample the whole spread of the tree (134 ps): in r11
  they lay from -44.4 to +20.1 ps. ``u_env.apply_sum[82]``, the first flop of chain 5, hangs on
  ``clk`` - root gate ``u_env.u_gate`` - two tree buffers - inferred gate ``_131296_`` - three tree
  buffers, a gated branch of the environment unit that the tree builder left without the delay
  buffers that it gave the neighbouring branches (``delaybuf_1_clk``, ``delaybuf_2_clk`` above gate
  ``_131243_``), 44.4 ps before the mean at SS and 27.7 ps at FF.

  Changes (commit 919eca6):

  - after the tree, each chain end goes to the nearest flop within 6 ps (SS) and 4 ps (FF) of the
    mean, by joining three SI pins anew (``port_clock_scan_ends`` in ``flow/port_clock.tcl``). On
    the placed database of the runs above it moved 14 ends, chain 5's first flop to
    ``u_bump.filtered[28]`` (+4.7 ps SS, +2.4 ps FF, 27 um away); the tree step's slack stayed
    as before (setup -2.37 ps, TNS -4.39 ps at placement parasitics) with 11 hold buffers more;
  - a ports pass of ``flow/eco_split.tcl`` at SS and at FF on the routed, split database fails the
    flow where a port register is within 5 ps of the window's edge. On r11's database it fails at
    SS, as it should: "clk at slow: 589 port registers from -44.4 ps (u_env.apply_sum[82]) to
    +28.2 ps (u_l2.fill_data[247]), window 44.45 ps, 0.03 ps to spare"; at FF it reports 16.75 ps to
    spare.

Setup margin under a picosecond
  r11 and r12 passed setup by 0.53 and 0.72 ps, because the ECO's swaps stopped at the first
  non-negative slack. ``flow/eco.tcl`` now works every path to +5 ps, and hold swaps keep it. Its
  setup pass on r11's routed database went from -63.9 ps to +5.0 ps at SS (87 swaps, against 67).
  Hold (+1.64 ps in r11, +1.99 and +2.24 ps in the other runs) passed by more than a picosecond.
