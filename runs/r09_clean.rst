r09: make signoff of commit 5c3bc99 from an empty build folder (stopped in detailed routing)
============================================================================================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` on a fresh clone of commit 5c3bc99 with an
empty ``build/``, at the pinned thread counts (8 for every stage, 14 for detailed routing). It
carries the fixes that r08 called for: scan chains walked by clock branch, reference registers by
corner in the flow's SDC, the ECO in one-corner passes, and leaf clusters of at most 20 um. The run
reached detailed routing in 51 minutes and was stopped there with the session, so it has no
sign-off figure. The next session runs the same command again from the start.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - hold buffers after the tree
     - 12,175 (r07, same scripts)
     - 4,804
   * - hold buffers after global route
     - 13,288
     - 5,149
   * - placed cells after global route, without fill
     - 92,506
     - 84,036
   * - register clock pins over 60 ps at TT after the tree (placement parasitics)
     - 10, worst 103.8 ps
     - 0, worst 50.3 ps
   * - global route usage and overflow
     - 22.1%, none
     - 21.1%, none
   * - setup after the global-route repair (flow, SS)
     - -16.3 ps, 26 endpoints
     - -3.0 ps, 1 endpoint (``u_addr1.fp1_y1[5]``)
   * - hold after the global-route repair (flow, FF, 10 ps margin)
     - met
     - met

The flow's own report after global route reads -42.1 ps at 22 endpoints with global-route
parasitics (r08: -168 ps, mostly on the L2 data inputs). How much of that the extracted wires and
the ECO recover is not known until the run is repeated to the end. The hold buffers fell by 61% from r08, because the chains no longer hop between clock
branches at every column and the L2 inputs no longer get hold buffers against a reference register
that sat 58 ps early at FF.

Not measured: every figure after detailed routing, the sign-off checks and the own checks.
