r06: port registers pulled to the mean clock arrival
====================================================

Synthesis to global route from commit 3b089c0's RTL (the ``tmu_l2`` pop change), 8 threads to
placement, 12 for the tree and global route. The first tree of this run, with the hooks of r05
unchanged, was measured and then stopped in global route.

.. code-block:: text

   registers 10965 mean 464.6 ps                                   (first tree, SS, estimated)
   u_l2.fill_data[196]$_DFFE_PP_ 54.4 in
   delaybuf_26_clk -> delaybuf_23_clk -> delaybuf_24_clk -> delaybuf_25_clk -> _133408_/CLK
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.   (first tree)

Sign-off allows a register on a port path 5% of the period (44 ps) either side of the mean clock
arrival. The L2 fill register and a few output registers lay behind leaf gates that the tree builder
had padded with chains of delay buffers, so 290 port registers arrived 40 to 54 ps late. The same
padding set the first tree's hold: flops of one unit under different leaf gates were up to 100 ps
apart at FF, and hold repair stopped at -35.8 ps on SI pins after 1,646 buffers.

``flow/port_clock.tcl`` now runs after the tree and before repair. It takes out a delay buffer when
every port register below it is late, one buffer a chain and round, and measures again. Seven
buffers went in two rounds. Hold repair then closed, with more buffers but at every endpoint.

.. list-table::
   :header-rows: 1

   * - figure (after the tree's repair)
     - first tree
     - r06
   * - port registers, SS (estimated)
     - -31.4 / +54.4 ps
     - -27.5 / +17.7 ps
   * - port registers, FF (estimated)
     - -
     - -19.9 / +12.2 ps
   * - setup WNS / TNS, SS
     - -25.7 / -38.3 ps
     - -3.1 / -10.2 ps
   * - hold WNS, FF
     - -34.8 ps
     - +9.0 ps
   * - hold buffers
     - 1,646
     - 5,695
   * - repair time
     - 442 s
     - 416 s

Global route from the r06 tree has no overflow (21.6% of the resources used, 48.1% on M2). Its
repair left setup at -10.4 ps WNS and -74.0 ps TNS (11 endpoints, the worst in ``u_addr1``), met
hold with 1,164 more buffers, and found no slew, capacitance or fanout violation. Standard cells and
macros take 14,843 um2, 62% of the core.

The port offsets are from placement estimates (``set_wire_rc -clock -layer M5``), not from the routed
wires; sign-off measures them again.
