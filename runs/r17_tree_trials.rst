r17: clock-tree trials on release 1.0.1's placed database
=========================================================

Run r17 is a set of tree-step trials for release 1.1. Each trial starts from run r15's placed
database (``3_place.odb``, release 1.0.1) and runs only the flow's tree step (``do-cts``: the tree,
``flow/post_cts.tcl`` and the repair after it), at 4 threads, with the settings in the table. The
trials were scratch runs outside ``build/``. Their databases are not kept, and only the figures below
are recorded.

Figures:

* hold buffers: the ``hold*`` cells in the tree step's database, read by instance.
* setup: WNS and TNS at SS at the end of the tree step, on placement estimates.
* latency: the lowest, mean and highest ``clk`` arrival at the 10,977 register and macro clock pins
  at TT, with the SDC's derates, on placement estimates.
* clock power: the clock group of ``report_power`` at TT with the tool's default activity. It is a
  proxy for comparing trials, not the workload figure.

The first four trials are release 1.0.1's hold repair (``BUFx2`` only). Trials marked HB4 let the
tree step's hold repair use ``HB4xp67``. The balance step is ``flow/clock_balance.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 16 20 10

   * - trial
     - tree buffers (``-buf_list``, ``-root_buf``), other changes
     - hold buffers
     - setup WNS / TNS (ps)
     - latency TT min / mean / max (ps)
     - clock power (mW)
   * - base
     - flow of release 1.0.1 (``BUFx24`` everywhere); its database is byte-equal to r15's
     - 4,816
     - -2.37 / -4.39
     - -
     - 11.2
   * - buf12
     - ``BUFx4f``, ``BUFx8``, ``BUFx12f``
     - 4,572
     - -12.86 / -108
     - -
     - 6.2
   * - bal12
     - as buf12, root ``BUFx24``
     - 4,449
     - -16.9 / -180.6
     - -
     - 9.3
   * - b16
     - ``BUFx12f``, ``BUFx16f``, root ``BUFx24``
     - 4,863
     - -1.70 / -9.01
     - -
     - 10.2
   * - hb
     - base, HB4
     - 2,437
     - -2.37 / -4.45
     - 276.4 / 351.9 / 385.2
     - 11.2
   * - hbbal
     - bal12, HB4
     - 2,231
     - -16.90 / -348.98
     - 271.4 / 341.3 / 370.9
     - 9.29
   * - hbb16
     - b16, HB4
     - 2,470
     - -1.70 / -12.83
     - 269.4 / 335.2 / 377.0
     - 10.2
   * - hbb16d
     - b16, HB4, no dummy loads (``-dont_use_dummy_load``)
     - 2,357
     - -19.65 / -132.23
     - 265.7 / 329.5 / 368.9
     - 9.64
   * - hbc16
     - ``BUFx12f``, ``BUFx16f``, root ``BUFx16f``, HB4
     - 2,549
     - -15.48 / -106.48
     - 261.6 / 323.1 / 366.0
     - 9.07
   * - fb16
     - b16, HB4, balance step
     - 2,914
     - -3.18 / -16.71
     - 313.8 / 338.9 / 380.7
     - 10.3
   * - fc16
     - hbc16 with the balance step: the flow of release 1.1
     - 2,595
     - -15.48 / -89.01
     - 285.3 / 323.7 / 363.2
     - 9.11

Reading
-------

* The buffer type barely moves the hold-buffer count (4,449 to 4,863 with ``BUFx2``). The hold
  buffer does: ``HB4xp67`` gives about 35 ps at FF for 0.102 um2, against about 15 ps for 0.073 um2
  for ``BUFx2``, and the count halves at the same 10 ps margin (base 4,816, hb 2,437).
* Dropping ``BUFx24`` cuts the clock power proxy by up to 19% (hbc16, fc16). A tree of only
  ``BUFx4f`` to ``BUFx12f`` cuts it further (buf12) but widens the spread and costs setup.
* The balance step took the SS spread of the register and macro clock pins, on placement estimates
  with the derates, from -95.1 / +41.5 ps around the mean to -37.9 / +34.8 ps on trial hb's database
  (2 delay buffers out, 71 buffers in, 96 s). In fb16 and fc16 it ran inside the tree step:
  -31.4 / +45.2 ps (8 out, 29 in) and -34.8 / +41.8 ps (8 out, 58 in). At TT the spread fell from
  108.8 ps (hb) to 77.9 ps (fc16).
* Balancing raised the hold-buffer count with ``BUFx24`` leaves (hbb16 2,470, fb16 2,914) and hardly
  changed it with ``BUFx16f`` (hbc16 2,549, fc16 2,595). A balanced global spread does not bring
  the registers of a hold path closer where the two branches were already close.
* Without ``BUFx24`` at the root, setup after the tree step's repair stays at about -15 ps. The
  repair after global routing has to take that up.

fc16 became the tree step of release 1.1 (commit 4b2e830).
