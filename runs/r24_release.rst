r24: release 1.1.1, the reset repair laid out anew
===================================================

Run r24 is the first layout of release 1.1.1, whose RTL repairs two faults of release 1.1's reset
logic (design review rows RS-1 and RS-2). It began as ``make signoff SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` on a clean clone of commit cd67eb0 with an empty ``build/`` and the pinned
thread counts (8, and 14 for detailed routing), at 15:53. Synthesis to detailed routing ran once; the
checkout was then brought to commit f406421, which changes only the ECO stage's script, and
``make signoff`` was run again there, which redid the ECO stage and everything after it.

First pass (commit cd67eb0)
---------------------------

Synthesis gave 73,618 cells (release 1.1: 73,551). The tree step's repair ended at -14.1 ps of setup,
global routing at -2.9 ps (TNS -5.9 ps) with no overflow, and detailed routing ended with no
violation after 75.7 minutes (25,054 markers after the first iteration, 2,596 after the second,
1,615 after the third). The ECO stage split one leaf clock net, which routed clean this time, so
the worst register clock pin went from 55.9 ps to 49.1 ps at TT. Its swaps took setup from -2.8 ps
to +6.4 ps at SS. Sign-off then failed on slew alone::

    FAIL  electrical   7 of 13 items passed, 147 s
            fail slew/func/SS: 31 pins over; worst _096667_/B 0.3271 ns (at most 0.32)
            fail slew/func/FF: 68 pins over; worst _096667_/B 0.3475 ns (at most 0.32)
    SIGNOFF FAIL tmu (not signed off): 27 passed; failed: electrical

The pins are loads of ``net14573``, the output of an SLVT ``BUFx10`` that carries the ``rob_rst``
unit reset to 122 loads, most of them ``OA211x2`` reset terms of the reorder buffer's written flags,
about 20 um east of the buffer. The flow's final report showed the same 7 ps miss, so the flow's own
parasitics agree with sign-off's. The ECO stage's slew rule sends drivers of pins over 280 ps at SS
to a faster threshold voltage, which an SLVT buffer already has, so nothing in the flow could mend
this net.

Fix
---

The ECO stage's select pass now also lists every signal net with a pin over 290 ps at TT (FF reads
about 5% above TT, and sign-off's limit of 320 ps holds at each corner), and the split pass gives
each such net a copy of its driver beside it that takes the far sinks, as for a leaf clock net
(``flow/eco_split.tcl``, commits 070a0e6 and f406421). On r24's routed database the select pass
listed two nets, the ``rob_rst`` buffer's and a ``BUFx10`` of ``lum_scale[9]`` with 100 loads (worst
pin 334.8 ps at TT)::

    [INFO FLW-0965] net14573: 49 of 122 sinks to slew_split_1 at (170.30, 19.84)
    [INFO FLW-0965] net14328: 38 of 100 sinks to slew_split_2 at (122.45, 44.15)
    [INFO FLW-0969] 3 nets split, 9 nets routed again
    [INFO FLW-0959] check pass: 0 signal nets with a pin over 290 ps at TT, worst 0.0 ps

The incremental route went from 160 markers to none in four iterations.

Second pass (commit f406421)
----------------------------

The ECO stage split the leaf clock net and the two signal nets, all three routed clean, and the
check pass found no clock pin over 55 ps and no signal pin over 290 ps at TT. The swaps were those of
the first pass (28 for setup, setup -2.8 ps to +6.4 ps). Sign-off::

    PASS  electrical   13 of 13 items passed, 174 s
    PASS  slack        36 of 36 items passed, 179 s
    SIGNOFF PASS tmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    VIEWS PASS
    own checks: all passed

The worst signal pin is now 281 ps at TT (320 allowed). The record was committed as 7324b15 and
``signoff run signoff/tmu.toml --release`` was run on the same database: SIGNOFF PASS with the release bars (29 passed, record 22 of 22 items).

The own checks give 13 cycles to the second tags, 8 chains shifting with no mismatch (1,566 to 1,568
flops on ``clk``, 86 on ``clk_csr``), no unknown control output after reset, an SLVT share of 11.54%,
2,805 hold buffers (release 1.1's target of 2,600 is missed), ``clk`` latency of 419.4 ps at SS and
258.1 ps at FF (the plan's 330 and 210 are missed), and the idle ratio at both corners::

    POWER TT standard cells: idle 1.8338 mW, full load 34.7779 mW, leakage 0.2215 mW idle and 0.1552 mW at full load, idle ratio 5.27%
    POWER SS standard cells: idle 2.9357 mW, full load 29.5389 mW, leakage 1.6202 mW idle and 1.1782 mW at full load, idle ratio 9.94%
    POWER PASS idle ratio 9.94% at SS within 15%

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1 (r19)
     - r24, first pass
     - r24, final
   * - setup at SS, final (sign-off)
     - +3.7 ps
     - +6.4 ps
     - +6.4 ps
   * - hold at FF, final (sign-off)
     - +4.3 ps
     - +3.0 ps
     - +3.0 ps
   * - signal slew, worst pin
     - met
     - 348 ps at FF (fail)
     - 281 ps at TT, met
   * - register clock pin slew at TT
     - 55.0 ps
     - 49.1 ps
     - 49.1 ps
   * - port registers, spare at SS / FF
     - 10.59 / 21.14 ps
     - 22.21 / 26.83 ps
     - 22.21 / 26.83 ps
   * - placed cells
     - 78,136
     - 77,481
     - 77,483
   * - standard-cell area
     - 11,474.4 um2
     - 11,394.9 um2
     - 11,395.3 um2
   * - wire length
     - 386,057 um
     - 391,159 um
     - 391,185 um
   * - power on the workload
     - 67.86 mW
     - 67.59 mW
     - 67.59 mW
   * - IR drop, worst rail
     - 1.83%
     - 1.83%
     - 1.83%

Not checked
-----------

The run is one build. No second clean build of release 1.1.1's flow inputs was made, so whether it
repeats byte for byte, as release 1.1's did (runs r19, r20 and r22), is not known. The four-state
simulation of the power-up reset runs on the RTL only (``scripts/reset_sim.sh``); no four-state
simulation of the netlist was run.
