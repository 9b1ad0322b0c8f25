r19: release 1.1 from an empty build folder
===========================================

Run r19 is ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` on a clean clone of commit 688f1ef,
with an empty ``build/`` and the pinned thread counts (8, and 14 for detailed routing). While it
routed, the checkout was brought to 123c268 and then 219c1b1, before the ECO stage read its inputs.
Those commits change only the ECO stage's scripts (``flow/eco_split.tcl``, ``flow/eco.tcl``) and a
run record, so every stage before the ECO ran on the inputs of 688f1ef. Detailed routing was held (SIGSTOP) for about a
quarter of an hour from 00:14, while run r18's ECO stage used the memory. Stopping a process changes none of its
results.

Its databases through placement, the tree (``4_cts.odb``), detailed routing (``5_2_route.odb``) and
the filled design (``5_3_fillcell.odb``) are byte-equal to run r18's. Its global-route database is
not, as between runs r15 and r16, and the route after it is equal again.

The sign-off ends in **SIGNOFF PASS** (28 passed; frozen, antenna, rebuilt, levels, faults and record
have nothing to judge). The record (``runs/signoff.csv``, 20 figures) was committed as 58a2539, the
release commit, and ``signoff run signoff/tmu.toml --release -j 12 --out build/signoff/release`` was
run on the same database in that checkout: **SIGNOFF PASS**, 29 passed, with "record 22 of 22 items passed".

.. code-block:: text

   SIGNOFF PASS tmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO stage
---------

* The select pass found one leaf net with a pin over 55 ps at TT (55.0 ps, none over 60 ps). Its
  split left five routing markers, as in run r18. The split was dropped and the routed database
  kept (FLW-0980). Sign-off's worst clock pin is 55.0 ps against 60.
* Port registers of ``clk``: -17.0 to +33.9 ps at SS, 10.59 ps to spare; -11.6 to +23.3 ps at FF,
  21.14 ps to spare.
* Setup before the swaps -11.3 ps (TNS -55.9 ps) at SS; 85 swaps, scan flops among them, took it to
  +3.7 ps. Hold +4.3 ps at FF without any hold swap.

Own checks and views
--------------------

``make views`` rebuilt the hand-off views, and their read-back check passed (``VIEWS PASS``). The LEF
is the same file as release 1.0.1's. Every own check passed (``own checks: all passed``):

* scan shift: 8 chains, no mismatch (1,567, 1,566, 1,564, 1,567, 1,567, 1,567, 1,567 and 86 flops);
  reset simulation and hit latency (second tags at 13 cycles) pass.
* cells: 78,136 placed, 2,787 hold buffers (278.6 um2), 2,427 clock-tree cells (642.9 um2), 323
  clock gates, 11,474.4 um2 of standard cells; SLVT share 11.08%.
* power at TT on the workload: standard cells 31.15 mW at full load (clock network 9.17 mW, leakage
  0.153 mW) and 1.68 mW idle (1.20 mW, 0.217 mW); idle ratio 5.39%.
* ``clk`` latency on the flow's SPEF: SS 333.3 to 438.1 ps (mean 390.5 ps, register spread 96.0 ps,
  macros -57.2 to +47.6 ps from the registers' mean); FF 202.8 to 278.1 ps (mean 237.4 ps, spread
  68.5 ps, macros -33.3 to +40.7 ps). Spread targets met, latency and macro-offset targets missed,
  every bar met.
* hold buffers: 2,787, target of 2,600 missed, bar of 5,174 met.

The own-check scripts were seen to fail on bad inputs:

* ``scripts/clock_latency.sh`` on r19's final database with no SPEF: ``LATENCY FAIL no SPEF given``
  (exit 1). On release 1.0.1's final database (run r15) with the spread bars set to this release's
  targets (100 and 70 ps): ``LATENCY BAR SS register spread 132.1 ps is over 100.0 ps`` and
  ``LATENCY FAIL`` at both corners (exit 1). That run also showed that bars set at release 1.0.1's
  rounded figures failed release 1.0.1's own largest latency (462.2 ps is over 462.2 ps, from
  rounding), so the bars were raised to the next 0.1 ps after this run.
* ``scripts/hold_buffers.sh`` on r19's final database with the bar set to the target of 2,600:
  ``HOLD FAIL 2787 hold buffers, more than 2600`` (exit 1).

Hold buffers by class (``make hold-report`` on the routed database of runs r18 and r19, against run
r15's final database) are in the specification's Sizing section.
