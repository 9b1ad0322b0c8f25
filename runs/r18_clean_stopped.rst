r18: first clean build of the release 1.1 flow, stopped in the ECO stage
========================================================================

Run r18 is ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` on a clean clone of commit 4b2e830,
with an empty ``build/`` and the pinned thread counts (8, and 14 for detailed routing). The own-check
scripts in the checkout were brought to b65e8b6 and 6e39fc3 while the flow ran. Those commits change
no flow input.

Stages
------

* Tree step (8 min 28 s): the tree of ``BUFx12f`` and ``BUFx16f``, then the balance step: 8 delay
  buffers out, 58 buffers in, registers -34.8 to +41.8 ps from the mean at SS on placement estimates.
  The port pull-in took out 3 more delay buffers, and the worst port register was +27.3 ps. 14 scan
  chain ends moved. ``4_cts.odb`` is byte-equal to trial fc16 of run r17, which ran at 4 threads.
* Global route (12 min 48 s): setup WNS -20.59 ps and TNS -92.77 ps at SS on global-route
  parasitics (release 1.0.1, run r15: -46.97 ps and -145.19 ps). Hold WNS +8.32 ps. The repair
  added 198 ``BUFx2`` hold buffers, for 2,786 ``hold*`` cells in all.
* Detailed route (49 min 18 s, 28.2 GB peak): 24,226 violations after the first iteration, 0 at the
  end.
* ECO stage: the select pass found one leaf net with a pin over 55 ps (55.0 ps at TT, 0 over 60 ps),
  ``clknet_4_2__leaf__069088_``, and split two of its seven sinks to ``clock_split_0``. The split
  route left five markers that the router's iterations did not clear: four shorts on ``M2`` and
  ``M4`` between the split nets and signal nets, and a cut-spacing marker on ``V4`` of
  ``clknet_2_0_0__069088_``. The flow stopped with FLW-0973.

Two fixes were tried on this database, in the ECO stage alone:

* A route again of every net named in the markers, up to six attempts (commit 688f1ef). Attempts 2
  and 3 ended with the same five markers, and the run was stopped.
* The split nets routed without the double-spacing rule. The log then showed the same 723 nets
  without the rule as before, so the split nets carry none. That run was stopped during its second
  route, before its end. The message of commit 123c268 says that this attempt left the same five
  markers. That was not seen.

Commit 123c268 drops a split that does not route clean. The routed database then goes on unchanged,
and the check pass still fails the flow if any register clock pin is over 60 ps. The ECO stage of r18
was not run again with that commit, because the machine's memory holds only one router at a time and
run r19 was routing.

Checks on the routed database
-----------------------------

The ECO stage's later passes were run by hand on r18's routed database (``5_3_fillcell.odb``, taken
as the split database, that is without the split), in a scratch folder:

* Clock pins at TT: worst 55.0 ps, none over 60 ps.
* Port registers: 590 of ``clk`` from -17.0 to +33.9 ps at SS, 10.59 ps to spare (release 1.0.1:
  16.67 ps), and from -11.6 to +23.3 ps at FF, 21.14 ps to spare. ``clk_csr`` had 197.21 ps to spare.
* Setup before the ECO's swaps: -11.3 ps at SS, TNS -55.9 ps (release 1.0.1, run r15: -58.4 ps and
  -205.1 ps). The swaps of the flow at 123c268 stopped at -7.6 ps (TNS -13.3 ps). The worst path runs
  from the ungated flop ``u_bump.u_skid.g_select[14].select`` (``SDFHx1`` in low Vt) to
  ``u_bump.u_filter.row0_sum[47]``, every logic cell on it in SLVT. With scan flops allowed to take a
  faster Vt for setup (commit 219c1b1), the setup pass ended at +3.7 ps with TNS 0 (85 swaps).
* ``scripts/clock_latency.sh`` with its own extraction of the routing (no SPEF given) put the SS
  latency at 230.9 to 337.5 ps, mean 287.5 ps. Those figures are wrong. On run r19's final database,
  whose routing is the same, the flow's SPEF gives 333.3 to 438.1 ps, mean 390.5 ps, and sign-off's
  mean arrival (379.0 ps, with the derates) is close to that. The script's session does not load the
  flow's layer and via resistances, which its extraction uses. The cause was not traced further. The
  script now needs a SPEF (run record r19).

The worst path above is launched through twelve ``BUFx16f`` delay buffers that the tree builder put
ahead of the ungated registers' tree (``clk_regs``), at 426.5 ps with the derates, and captured 86 ps
earlier under ``u_bump``'s leaf gate ``_131300_``. The message of commit 219c1b1 says that the
ungated registers sit about 50 ps after the mean once routed. That figure came from the wrong
extraction above. With the flow's SPEF (run r19), they lie 10 to 31 ps after the mean at SS.
