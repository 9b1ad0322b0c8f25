=====================================================
r13: a rebuild of release 1.0 fails the port window
=====================================================

What was run
  A clean checkout of main at ae5ba97, whose flow inputs are those of release 1.0 (3b717bd), with
  ``build/`` a link to an empty cache folder: ``make signoff SIGNOFF_JOBS=12`` at the pinned thread
  counts (8, and 14 for detailed routing), 2 h 44 min. The run is recorded from its log excerpt; it
  was not repeated on this machine in this round, since two whole runs and the experiments of r14 did
  not fit beside each other.

Verdict (from the run's log)
  ::

    FAIL  clocks       15 of 16 items passed, 711 s
            fail port_skew/func/SS/clk: 0.044818 ns (at most 0.04445), u_env.apply_sum[82]$_DFFE_PP_/CLK at 0.3675, mean 0.4124; 1 of 589 port registers over
    SIGNOFF FAIL tmu (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  ``lock`` was not applicable only because that checkout had no locked folder beside it. Every other
  check passed, as did the views check and every own check.

Figures
  Setup +1.17 ps at SS, hold +1.99 ps at FF, clock slew 46.5 ps at TT, IR drop 1.84%, power
  70.11 mW (clock 10.55), idle ratio 5.99%, 80,368 placed cells. Detailed routing's first iteration
  ended at 24,947 violations (r11 25,150, r12 25,218), and the split pass chose three leaf nets
  (``clknet_4_2__leaf__069088_`` besides r11's two).

Reading
  The same register, ``u_env.apply_sum[82]``, was 44.42 ps early in r11, 44.10 ps in r12 and 44.82 ps
  here: it sits at the window's edge in every run, and only the run-to-run noise of the routes
  decided the verdict. Its cause and the changes made against it are in r14.
