====================
Implementation runs
====================

One row for each run of the flow that decided something, newest last. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 27 ps setup uncertainty and 5% OCV, before the clock tree unless the stage
says otherwise; hold is at the fast corner. Areas are standard cells plus macros after the stage.
Every figure rests on the abstract SRAM models and is an estimate in that sense. A dash means the
stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 6 20 14 9 10 9 9 8 15

   * - run
     - RTL and settings
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2) / util
   * - r01
     - first full RTL, exact-width filters written as four products a channel
     - detailed placement
     - -373
     - -96,662
     - -
     - -
     - -
     - 12,474 (synthesis); 78,682 cells
   * - r02
     - two-pass filters with carry-save stages, addr1 in one cycle
     - detailed placement
     - -68.6
     - -8,908
     - -12 (placed)
     - -
     - -
     - 12,978 / 54%
   * - r03
     - r02 with CTS hooks, on the netlist of 00:06 (trial)
     - clock tree
     - -84
     - -15,500
     - -42
     - -
     - -
     - +9.2% (12,147 hold buffers)
   * - r04
     - per-byte skid selects, rebalanced filter and saturation (commit 1f6dc81)
     - detailed placement
     - -18.2
     - -21.8
     - -12.5 (placed)
     - -
     - -
     - 12,796 / 53.4%; 71,824 cells

   * - r05
     - r04 placement; every clock gate set to ICGx2_ASAP7_75t_L before the tree
     - clock tree with repair
     - -3.2
     - -7.9
     - +8.8
     - -
     - -
     - 14,663 (+7.2%, 5,057 hold buffers)

   * - r06
     - RTL of 3b089c0; late port registers pulled to the mean after the tree
     - global route with repair
     - -10.4
     - -74.0
     - +10.0
     - 0
     - -
     - 14,843 / 62% (6,859 hold buffers)

   * - r07
     - r06 global route; threshold-voltage swaps on the routed database (``flow/eco.tcl``)
     - GDS and two whole sign-off runs
     - -8.6 (sign-off; -11.0 routed)
     - -8.6 (sign-off; -62.2 routed)
     - +0.46 (sign-off; -4.8 routed)
     - 0
     - 0
     - 14,736 (12,465 cells, 2,271 macros) / 61.9%; 89,407 cells

   * - r08
     - RTL of 288fe56; denser upper grid, scan-enable tree, macro clock buffers (flow of 7e2bb22)
     - GDS and a whole sign-off run
     - -3.3 (sign-off)
     - -3.3 (sign-off)
     - -1.2 (sign-off)
     - 0
     - 0
     - 14,701 (12,430 cells, 2,271 macros); 88,835 cells (13,288 hold buffers)

   * - r09
     - commit 5c3bc99 from an empty ``build/`` to global route, then ``make signoff`` at 899278c
       (same flow inputs) from detailed routing on
     - GDS and a whole sign-off run (SIGNOFF OPEN: clock slew only)
     - +0.4 (sign-off)
     - 0
     - +1.7 (sign-off)
     - 0
     - 0
     - 14,042 (11,771 cells, 2,271 macros); 80,365 cells (5,149 hold buffers)

   * - r10
     - r09's tree and routed database; clock layer range at global route, then the three slow
       leaf clock nets routed again at double width, or split by copies of their drivers
     - global route; ECO detailed routes (the split routed clean with the tree's rule lifted)
     - -
     - -
     - -
     - 0
     - 2,113 (double width); 0 (split)
     - -

   * - r11
     - commit 3b717bd from an empty ``build/``: the leaf split in the ECO stage ahead of the swaps
     - GDS and a whole sign-off run (SIGNOFF PASS)
     - +0.5 (sign-off)
     - 0
     - +1.6 (sign-off)
     - 0
     - 0
     - 14,043 (11,772 cells, 2,271 macros); 80,367 cells (5,149 hold buffers)

   * - r12
     - commit 3b717bd again from an empty ``build/`` (release 1.0), then ``make signoff`` with
       ``--release``
     - GDS and a whole sign-off run with the release bars (SIGNOFF PASS)
     - +0.7 (sign-off)
     - 0
     - +2.2 (sign-off)
     - 0
     - 0
     - 14,043 (11,772 cells, 2,271 macros); 80,367 cells
   * - r13
     - commit ae5ba97 (flow inputs of 3b717bd, release 1.0) from an empty ``build/``, a third rebuild
       reported with its log excerpt; not repeated on this machine
     - GDS and a whole sign-off run: SIGNOFF FAIL, ``clocks`` (port register 44.82 ps early, window 44.45)
     - +1.2 (sign-off)
     - 0
     - +2.0 (sign-off)
     - 0
     - 0
     - 80,368 cells
   * - r14
     - stage databases of r11 and r12 compared; floorplan to global route twice at commit 919eca6;
       track assignment repeated on single global-route databases
     - floorplan to global route (experiments only)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r15
     - commit d38c172 (flow of 919eca6: scan chain ends moved after the tree, routed port-register
       check, 5 ps setup margin) from an empty ``build/`` with ``--record``; then ``--release`` at
       61397be (release 1.0.1)
     - GDS and two whole sign-off runs (SIGNOFF PASS; with the release bars, SIGNOFF PASS)
     - +5.2 (sign-off)
     - 0
     - +1.4 (sign-off)
     - 0
     - 0
     - 14,044 (11,774 cells, 2,271 macros); 80,381 cells (5,174 hold buffers)
   * - r16
     - commit d38c172 again from a second empty ``build/``
     - GDS and a whole sign-off run (SIGNOFF PASS); every stage database from synthesis on equal to
       r15's except the global-route one
     - +5.2 (sign-off)
     - 0
     - +1.4 (sign-off)
     - 0
     - 0
     - as r15
   * - r17
     - tree-step trials on r15's placed database: tree buffers, ``HB4xp67`` hold buffers, balance
       step (scratch, 4 threads)
     - clock tree (11 trials)
     - -1.7 to -16.9 (tree step)
     - -4.4 to -349
     - \-
     - \-
     - \-
     - 2,231 to 4,863 hold buffers
   * - r18
     - commit 4b2e830 (release 1.1 flow) from an empty ``build/`` with ``--record``
     - ECO stage, stopped: a leaf-clock split left five routing markers (FLW-0973)
     - -20.6 (global route); -11.3 (routed, before the swaps)
     - -92.8 (global route)
     - +8.3 (global route)
     - 0
     - 0 (detailed route)
     - 2,786 hold buffers after global routing
   * - r19
     - commit 688f1ef from an empty ``build/`` with ``--record``, brought to 219c1b1 before its ECO
       stage; then ``--release`` at 58a2539 (release 1.1)
     - GDS and two whole sign-off runs (SIGNOFF PASS; with the release bars, SIGNOFF PASS)
     - +3.7 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0
     - 13,745 (11,474 cells, 2,271 macros); 78,136 cells (2,787 hold buffers)
   * - r20
     - commit df15736 (release 1.1's flow inputs) from an empty ``build/``, nothing changed while it ran
     - GDS and a whole sign-off run (SIGNOFF PASS, record compared)
     - +3.7 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0
     - 13,745 (11,474 cells, 2,271 macros); 78,136 cells; databases byte-equal to r19's
   * - r21
     - release 1.2 layout ECO tried by hand on r19's final database (scratch)
     - ECO cells placed, equivalence and frozen checks; route stopped (DRT-1231, a script error)
     - +44.1 (new paths, placement estimates)
     - -
     - +16.6 (new paths, FF, placement estimates)
     - -
     - -
     - 231 cells added (223 mapped, 2 leaf buffers, 6 repair buffers), 307 fill cells removed
   * - r22
     - commit 9b5fb8c from an empty ``build/``: release 1.1, then the release 1.2 ECO
     - release 1.1's GDS (databases byte-equal to r20's); ECO route stopped with 720 stuck markers
     - -
     - -
     - -
     - -
     - 720 (ECO route)
     - -
   * - r23
     - r22's checkout brought to 0045b7a: release 1.1's sign-off, the ECO stages again
     - release 1.1: SIGNOFF PASS (record compared), views and own checks pass; ECO route: 720 stuck
       markers again, marker rounds not finished
     - +3.7 (sign-off, release 1.1)
     - 0
     - +4.3 (sign-off, release 1.1)
     - 0
     - 720 (ECO route)
     - ECO as r21: 231 cells added
   * - r24
     - release 1.1.1 (reset repair) from an empty ``build/`` at cd67eb0, then the ECO stage again at
       f406421 (signal nets near the slew limit split)
     - GDS and a whole sign-off run: first FAIL (``electrical``), then SIGNOFF PASS; views and own
       checks pass
     - +6.4 (sign-off)
     - 0
     - +3.0 (sign-off)
     - 0
     - 0
     - 13,666 (11,395 cells, 2,271 macros); 77,483 cells

Records:

- ``r01_first_netlist.rst``: the first netlist, and why the arithmetic units were rewritten.
- ``r02_skid_select.rst``: the skid register's select in front of every filter.
- ``r03_cts_trial.rst``: the first clock tree, and what it showed.
- ``r04_placement.rst``: placement at commit 1f6dc81.
- ``r05_cts_gates.rst``: the clock tree after the clock-gate change.
- ``r06_port_clock.rst``: late port registers, and the delay buffers taken out above them.
- ``r07_route.rst``: the first detailed route, the repair on the routed database, and the first two
  whole sign-off runs.
- ``r08_closure.rst``: the first closure pass: grid, scan enable, macro clocks, the cause of the
  gap between the flow's and sign-off's timing, and the hold buffers by class.
- ``r09_clean.rst``: ``make signoff`` of 5c3bc99 from an empty build folder, finished at 899278c.
- ``r10_clock_slew.rst``: three attempts at the clock slew of the leaf nets; the split routes clean.
- ``r11_signoff.rst``: ``make signoff`` of 3b717bd from an empty build folder, with the split in the ECO stage: SIGNOFF PASS.
- ``r12_release.rst``: the same commit again from an empty build folder, with the release bars: SIGNOFF PASS.
- ``r13_rebuild.rst``: a third rebuild of release 1.0 fails the port-register window at u_env.apply_sum[82].
- ``r14_repeat.rst``: where two runs of one commit part, the cause (deletion order by memory address),
  the early port register's cause (scan chain ends), and the flow changes of 919eca6.
- ``r15_release.rst``: ``make signoff`` of d38c172 from an empty build folder, then the release bars at
  61397be: release 1.0.1, SIGNOFF PASS.
- ``r16_repeat.rst``: the same commit again from an empty build folder: SIGNOFF PASS, and the same
  routed database as r15.
- ``r17_tree_trials.rst``: tree-step trials for release 1.1: tree buffers, hold buffer, balance step.
- ``r18_clean_stopped.rst``: the first clean build of the release 1.1 flow, stopped in the ECO stage,
  and the checks on its routed database.
- ``r19_release.rst``: ``make signoff`` from an empty build folder, then the release bars at 58a2539:
  release 1.1.
- ``r20_rebuild.rst``: release 1.1 rebuilt from an empty build folder with nothing changed during the
  run: SIGNOFF PASS, and the same databases as r19.
- ``r21_eco_trial.rst``: the release 1.2 layout ECO tried on r19's database: logic, placement,
  repair of the new nets, scan join, equivalence.
- ``r22_eco_stopped.rst``: both releases from an empty build folder; the ECO route stopped with 720
  markers that no iteration cleared.
- ``r23_eco_route.rst``: release 1.1's sign-off on r22's database, the own power check on the flow's
  SPEF, and the ECO route again with every net of the edit routed afresh: the same 720 markers.

- ``r24_release.rst``: release 1.1.1 from an empty build folder, the slew miss of its first pass, the
  signal-net split in the ECO stage, and SIGNOFF PASS.

``signoff.csv`` holds the main figures of run r24, as ``signoff run --record`` wrote them.
