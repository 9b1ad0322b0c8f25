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
