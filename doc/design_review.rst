==========================
Lapua-TMU design review
==========================

Before design work the plan was reviewed against the requirements, and every fault had to be shown
with a concrete failing case. The plan was then fixed, and a second pass over the fixed plan found three
more faults (SR-1 to SR-3). Three changes to the architecture came with the RTL: ``tmu_addr1`` in one
cycle, a four-stage ``tmu_fetch2`` whose own first cycle compares the tags, and a reference release one
cycle after the bank read in both caches. They were worked through in the same way, and AR-1 to AR-5
give the cases. Where a case does not fail, the fix column gives the reason.

The three changes were then reviewed again by reading, independently of their design, against the
requirements, the specification, the interface and the RTL, and no serious fault was found. The cases
worked include a BUMP_FORMAT write with the next quad waiting (AR-1), a held pixel allocating in two
classes in successive cycles with a beat in the skid (AR-4), a take of a way in the cycle after its last
read (AR-5), and the count bounds: at most 10 holders of a second-cache way, under 15, and at most 128
of a first-cache line, under 255 (AR-5). R-1 came from reading the RTL's register port, and ST-1 from
sign-off timing of run r07.

Each row names the test or run that covers it. Tests are testbench runs selected with ``+test=NAME``,
unit cases are runs of the unit benches in ``tests/unit``, and ``make model`` runs the protocol models
described in the Lapua-TMU specification (Protocol models). The hit-latency bench
(``scripts/tag_latency.sh``, in CI) looks inside the block, which the sign-off bench may not. Besides
the latency it holds every unit's root clock gate open by the cycle after work reaches the unit and
closed from four cycles after the block drains, bounds the reference counts, and counts the allocate
cases that AR-4 and AR-5 name. The status gives the outcome of the last run of each. Every testbench
run named below passed on the current RTL in one sign-off run of the bench, coverage and mutants
checks, whose results are in the specification (Verification).

Release 1.2, the line-fetch counters made as an ECO on release 1.1's routed database, was reviewed in
the same way before its work began. ER-1 to ER-5 give its cases. Its tests are runs of the patched copy
of the testbench (``make eco-sim``) and of the patched unit benches (``make eco-unit``). Since release
1.1.1 they run outside CI.

Release 1.1.1 repairs two faults of the reset logic that were shown at the ports of release 1.1, RS-1
and RS-2. The repair was worked through in the same way, and RS-3 gives the one case it opens inside
the block. Their tests are in the control unit benches and the top-level reset run
(``tests/unit/top``), which CI runs with the locked testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 24 20 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - DR-1
     - high
     - A pixel compared against the tags one cycle before the previous pixel replaced a line, so it
       took the replaced line as a hit on its old block, or allocated a second line for a block just
       allocated. In the second cache a patched hit vector also went stale while its pixel was held.
     - Both allocating stages patch the hit vector against the previous cycle's allocation and write
       it back into its own register.
     - ``+test=victim_reuse``, ``+test=set_full_hold``, and ``make model``: ``allocate.m`` and
       ``messages.m`` pass, and ``allocate.m`` without the patch, or without its write-back, fails
     - covered: ``victim_reuse`` and ``set_full_hold`` pass, the models pass, and the assertion
       holds in every run
   * - DR-2
     - high
     - A pixel held because one class had no free way kept adding references in its other classes
       every cycle, so a 4-bit count wrapped and a second way was allocated for one block.
     - A commit bit per class. A committed class does nothing more while the pixel is held.
     - ``+test=set_full_hold``, ``+test=misses_backpressure``, and ``make model``: ``allocate.m`` and
       ``messages.m`` pass, and ``allocate.m`` without commit bits fails
     - covered: ``set_full_hold`` and ``misses_backpressure`` pass, the models pass, and the count
       assertions hold in every run
   * - DR-3
     - high
     - The 13-bit parked record did not say which class held the footprint's first block. Texels (5,1)
       and (1,1) gave equal records, so a replay read the wrong line and a count leaked.
     - The record carries the first block's class (see SR-1 for its final form).
     - ``+test=park_records``
     - covered: ``park_records`` passes
   * - DR-4
     - high
     - A state write that stopped ``pix_in_ready`` after beat 1 of a quad kept that quad from ever
       draining, so the write and both ports deadlocked.
     - A waiting state write holds only the admission of new quads. Beats of a started quad are
       always taken.
     - ``+test=csr_during_traffic``
     - covered: ``csr_during_traffic`` passes
   * - DR-5
     - high
     - After idle, beat 0 arrived at the edge that opened the input register's root gate and was lost.
       A unit reset flop behind its own closed gate never reset the unit.
     - The input register, beat counter, admission logic, L2 return register, synchronizers and reset
       flops are on the ungated branch, and every root gate's enable includes reset.
     - ``+test=idle_wake``, gate-level simulation (sign-off ``gatesim``, in ``make signoff``), the
       four-state reset simulation (``scripts/reset_sim.sh``, in CI and in ``scripts/own_checks.sh``)
       and the root-gate checks of the hit-latency bench
     - covered: ``idle_wake`` passes, the four-state reset simulation passes with no control output
       unknown after reset, and the root gates open within one cycle of work and close within two
       cycles of the drain. Gate-level simulation passed from random starts on the synthesized and
       final netlists of run r07 (RTL of commit 3b089c0) and has not been run since R-1 and ST-1
   * - DR-6
     - high
     - A register-port reset during a write that waited for the drain left the core holding the write.
       It performed it later and acknowledged it under the next read's request, which then returned
       stale data and was never performed.
     - The core latches an access in the first cycle it sees the request, acknowledges only while the
       request is high and cancels an access whose request falls first.
     - ``+test=csr_resets``
     - covered: ``csr_resets`` passes
   * - DR-7
     - medium
     - A core reset in the two ``clk_csr`` cycles before ``csr_ack`` rose cleared the read data while
       ``csr_ack`` was high.
     - The read-data register has no reset and loads only on a performed read. The interface states
       which acknowledges complete during a reset.
     - ``+test=csr_resets``
     - covered: ``csr_resets`` passes
   * - DR-8
     - medium
     - With pixels 0 and 1 in one reorder-buffer word, pixel 1 was written in the cycle that word was
       read for pixel 0.
     - Pixels 0 and 2, and 1 and 3, share a word. The hit latency is counted to the cycle on the port
       (23 in the RTL).
     - register-file same-address assertion, ``+test=workload`` latency figure
     - covered: the assertion holds in every run, and ``workload`` passes with
       ``max_hit_latency_cycles`` = 23 against 24
   * - DR-9
     - high
     - The 256x32 and both register files have their pins on the long edge, and two facing pairs of
       256x32 with 10 um channels need 53.4 um against a 50 um band.
     - Pin edges corrected. The second-cache banks take x 92 to 146 in two mirrored pairs, each with
       its own channel.
     - floorplan check script (``scripts/check_floorplan.tcl``) in CI
     - covered: the script passes on the placed database (macros inside the core without overlap,
       pin edges and channels of at least 10 um)
   * - DR-10
     - medium
     - Utilization taken before the scan swap grows by about 3 points at the swap, to about 56%.
     - Utilization is counted on the netlist after the scan swap.
     - floorplan check script (``scripts/check_floorplan.tcl``) in CI
     - covered: the script passes, 53.26% at the floorplan after the scan swap (11,018 scan flops,
       none plain)
   * - DR-11
     - medium
     - At ``TEXELS_PER_CLOCK`` = 2 the second tags are reached at cycle 13 and the output at 24, both
       on their bounds.
     - A bypass to the output register is named for the case that 2 ships. The shipped value is 4, so
       it is not needed.
     - ``+test=workload`` latency figure at 4
     - closed: 4 ships, ``workload`` measures 23 of 24 cycles, and no bypass is needed. The allocate
       loop is in cycle 13, on its bound. At 2 the RTL would put it in cycle 14 and the output in 25
   * - SR-1
     - high
     - With clamp and x0 = x1 in a block's last column, the record's offset looked like a footprint
       entering the next block column, so the replay counted and read a block the pixel did not use.
     - The parked record is 16 bits, with one bit for a second block column and one for a second block
       row.
     - ``+test=park_records``
     - covered: ``park_records`` passes
   * - SR-2
     - high
     - Matrix entries of 4.5 with du = dv near 1 give an offset near 8.9, and env s = 0.5 then leaves
       S3.20. Wrapped to 24 bits, a clamped axis went to the first column instead of the last.
     - The shifted coordinates are carried as S5.20.
     - ``+test=random_state`` (matrix entries up to +-8, both wrap modes) and the reference model's
       own test
     - covered: ``random_state`` and the model's own test pass
   * - SR-3
     - medium
     - After a core reset dropped an acknowledge, the ``clk_csr`` side still held its request, so the
       core performed the access again and its second acknowledge met the next access.
     - The ``clk_csr`` side withdraws its request once the core acknowledges, and holds ``csr_ack``
       until ``csr_req`` is low and the synchronized acknowledge is low.
     - ``+test=csr_resets``
     - covered: ``csr_resets`` passes
   * - AR-1
     - high
     - ``tmu_addr1`` in one cycle keeps registered copies of the bump map's size and clamp bits, which
       lag the register file by a cycle. A write of BUMP_FORMAT (log2 width 5 to 4) is performed at
       edge W while the next quad waits at the port. If its beat 0 reached ``tmu_addr1`` in the cycle
       after W, it would be scaled with the old width and read the wrong texels.
     - No fault. ``admit_hold`` falls at W and ``pix_in_ready`` is a flop, so beat 0 is taken at W + 2
       at the earliest and reaches ``tmu_addr1`` a cycle after the copies are current. The
       specification (State writes and local copies) gives the count.
     - ``+test=csr_during_traffic`` (its last step writes BUMP_FORMAT with the next quads waiting at
       the port)
     - covered: ``csr_during_traffic`` passes
   * - AR-2
     - medium
     - Scaling by the size, the half-texel offset, wrap or clamp and the footprint's blocks in one
       889 ps cycle, with the texture state routed from the register file, placed at -16.2 ps in
       ``u_addr1``.
     - Local registered copies of the size and clamp bits next to the shifters and the wrap logic
       (their lag is AR-1).
     - runs r02, r05 and r07 (``runs/``), sign-off timing
     - covered: in run r07 every ``u_addr1`` endpoint meets setup at SS with extracted parasitics;
       the one setup miss of that run is on an L2 port input
   * - AR-3
     - medium
     - The second cache compares its tags in its own first cycle (12), from the ``tmu_addr2`` output
       register, so the allocate loop is in cycle 13, on its bound of 13, with no margin. At
       ``TEXELS_PER_CLOCK`` = 2 it would be in cycle 14.
     - None needed at 4, the value that ships (DR-11). Any cycle added ahead of ``tmu_fetch2`` breaks
       the bound.
     - ``+test=workload`` latency figure to the output, and ``scripts/tag_latency.sh``, which counts
       the cycle in which each pixel reaches the allocate stage
     - covered: ``workload`` measures 23 of 24 cycles to the output and ``tag_latency.sh`` 13 of 13
       to the allocate stage, over 3,747 pixels
   * - AR-4
     - high
     - A beat waits in the input skid of ``tmu_fetch2`` behind a held pixel, with the hit vector
       compared when it was taken. The held pixel's other class then allocates the beat's block, or
       replaces the way the beat hit, so the beat would take a second way for the block or read the
       new block as its own (DR-1 one stage earlier).
     - The skid's vector is patched every cycle against the last allocation and written back, with
       its same-set and same-block flags taken against the allocate stage's pixel when the beat
       enters. ``allocate.m`` computes a waiting pixel's vector as it enters the allocate stage, so it
       does not check this patch.
     - unit cases ``skid_patch`` and ``random`` of the second-cache bench, assertion one way a block,
       and ``+test=set_full_hold`` (its ``held_pair`` segment). There a pixel waits for a way in two
       classes whose ways free in successive cycles, the next pixel needs the same two blocks from
       the skid, and each new block must be requested once
     - covered: both unit cases and ``set_full_hold`` pass, and the assertion holds in every run. The
       hit-latency bench reaches the case 8 times in ``held_pair``. Without the skid's patch (a scratch
       copy of the RTL) ``held_pair`` alone fails on the assertion, and with assertions off on a
       second request for a line still outstanding
   * - AR-5
     - medium
     - Pixel A's bank read, issued in cycle t, holds the last reference to a way, and pixel B in the
       allocate stage needs a victim in that set. The plan's eager release let B take the way in cycle
       t. With the release one cycle later, a reviewer looks for a way taken before its last read, a
       count that passes 15 with the extra holder, and a held pixel that never finds a way.
     - The release is registered so that the read decision stays out of the allocate loop. The second
       cache counts the registered release in its zero test (new take at t + 1) and the first cache
       tests the count alone (t + 2), both after the read. The new block's fill must pass the request
       queue, the L2 port and the return register. A count holds at most 11, and ``allocate.m`` never
       passed the queue depth plus two.
     - ``make model`` with the later release (both zero tests in ``allocate.m``, and ``messages.m``),
       unit cases ``random`` of both cache benches, ``+test=set_full_hold`` (its release segment),
       assertions count never wraps and victim never waits for its fill, and the count bounds of the
       hit-latency bench (at most 128 on a first-cache line, and 11 on a second-cache way with the
       pending release)
     - covered: the models pass, and so do the unit cases, with 3,076 releases into a waiting class
       and 646 hits on released lines in the first cache and 393 takes and releases of one way in a
       cycle in the second. The hit-latency bench sees 118 ways taken in the cycle after their last
       read, and counts of at most 70 and 9
   * - R-1
     - medium
     - ``csr_rdata`` came straight from the core's read-data register on ``clk``, so an output timed
       on ``clk_csr`` was launched by an asynchronous clock. Its budget held only through a maximum
       delay between the clocks, and the crossing could not be declared as qualified.
     - A port register on ``clk_csr`` loads the read data at the edge that raises ``csr_ack``, when
       the synchronized acknowledge is first seen under the request. The core's register has then been
       stable for two synchronizer stages, and no cycle is added.
     - ``+test=registers``: reads sampled in the first ``clk_csr`` cycle of ``csr_ack``, each followed
       at once by a read of another register or a write of the one just read, and the ``csr_rdata``
       stability monitor in every run
     - covered: ``registers`` passes. With the port register loading one ``clk_csr`` edge late (a
       scratch copy of the RTL) the case fails at its first read. Sign-off ``crossings`` passed 7 of
       7 on run r08 with the read data declared as a qualified crossing
   * - ST-1
     - medium
     - Sign-off timing of run r07 found setup -8.6 ps from the input ``l2_rsp_valid`` into the enable
       of the L2 fill register's clock gate. The return registers loaded only on an accepted beat, so
       an input port reached a gate whose clock arrives ahead of the mean that the port budget counts
       from.
     - The return registers (``fill_data``, ``fill_beat``, ``fill_cache``, ``fill_slot``) load in every
       cycle in which ``l2_rsp_ready`` is high and a line is outstanding, so registers alone enable
       their gate. The caches read them only under ``fill_valid``.
     - every testbench run (all of them fill lines), coverage and mutants, sign-off timing
     - covered: the twelve runs, coverage and mutants pass on the changed RTL, and sign-off timing of
       run r08 has no path from an input port into a clock-gate enable among its misses. Run r08
       still missed setup by 3.3 ps on an L2 data input, for another cause (run record r08)
   * - R-2
     - low
     - Two mutants of the sign-off draw survive, both root clock-gate enable terms: ``u_fetch1.busy``
       stuck at 1 (the first cache's root gate stuck open) and the ``c1_held`` term of
       ``u_l2.work_ahead`` stuck at 0.
     - No design change. Both change only whether a gate is open, never an output, so the sign-off
       bench, which sees only the ports, cannot tell them apart. The hit-latency bench, which looks
       inside the block, holds every root gate open by the cycle after work reaches the unit and closed
       from four cycles after the block drains. Over all twelve runs ``c1_held`` was never high without
       another enable term, so no test has detected the second mutant.
     - root-gate checks of the hit-latency bench (``scripts/tag_latency.sh``) after each of 27 drains,
       and its check in every cycle that ``c1_held`` is never the only ``work_ahead`` term high; the
       formal check ``scripts/prove_l2_gate.sh`` (a bounded model check of that claim on the whole
       block from reset, its k-induction, and the claim without ``quads_in_flight``, which must fail)
     - open in sign-off (29 of 30 and 19 of 20 caught, against bars of 26 and 14). ``busy`` stuck at 1
       fails the hit-latency bench (root gate open 64 cycles into the idle time), and an ``env``
       enable without its ``head_valid`` term fails it too. By reading, the ``c1_held`` term is
       redundant: a first-cache miss held in the arbiter belongs to a pixel that waits in the first
       cache for that line, so its quad is in flight. The hit-latency bench holds this in every cycle
       (``c1_held`` high in 377 cycles, 43 of them with ``quads_in_flight`` the only other term), and
       fails with 43 errors when the claim leaves ``quads_in_flight`` out (a scratch copy of the
       bench). The bounded model check holds the claim for 40 cycles from reset, 24 after the reset,
       while the claim without ``quads_in_flight`` fails 13 cycles after the reset. The claim is not
       proved for unbounded time: the k-induction step ends UNKNOWN, because it needs
       pixel-accounting invariants across the whole pipeline that are not written, so
       ``scripts/prove_l2_gate.sh`` fails (outside CI and the own checks) and the mutant stays a
       survivor. The hit-latency bench cannot join the sign-off draw, because it names internal
       signals of the block
   * - R-3
     - low
     - In the layout of run r07 about 2,000 ``u_fetch2`` flops sit in the north-west quadrant, between
       the first-cache banks and the L2 strip, away from the second-cache banks at x 110 to 164.
     - They are the allocate state: the class tags (896 flops), set counts (256), request entries
       (144), ``release_way``, ``valid``, ``unfilled``, ``zero``, ``one``, ``entry_tag`` and ``lru``.
       The group links to the rest of the block only through ``u_addr2``'s footprint registers (168
       nets into ``entry_tag``) and the release, fill-slot and request nets, and not to the fill data,
       the L2 pins or the banks, so the placer parks it in free area. An inclusive region west of the
       banks (x 62 to 108, y 50 to 98 um, then x 52 to 108, y 38 to 98 um) left 16 and then 8 of its
       flops outside after legalization, and detailed placement stopped (DPL-0033).
     - placement of runs r08 and r09, allocate-state setup slack at placement
     - open: no region is applied. The allocate state's worst setup slack at placement is +78.6 ps in
       run r08 without one, so the distance costs no timing there
   * - ER-1
     - high
     - New counter and event flops hung on a branch near them: the register file's root gate opens
       only during an access, and the L2 request register's leaf gate is closed at every transfer
       edge, so 100 transfers between accesses read back as 0 to 11. A re-register stage on a gated
       branch can also hold a 1 while its gate is closed, and an ungated counter then adds one every
       cycle.
     - The event flops and counters are on the ungated ``clk`` branch (Line-fetch counters in the
       specification, which lists them with the other ungated logic). The ECO gives each group a new
       leaf buffer on the ungated register tree, fed like the nearest ungated leaf.
     - ``+test=misses_backpressure`` on the patched copy: 352 misses with no register access, then an
       exact read with the L2 port quiet; equivalence of the ECO database against the resynthesized
       patched RTL; the idle-power check on the ECO database
     - bench covered: the run passes, and a scratch copy with the counters on the register file's
       gated clock read 0 for 176 transfers of each cache. Equivalence passed on the placed ECO of run
       r21 (11,233 registers). Open: the routed ECO database, and with it the equivalence of the final
       netlist and the idle power, is not reached yet (runs r22 and r23)
   * - ER-2
     - high
     - Release 1.1 closes at +3.7 ps setup, +4.3 ps hold, 10.59 ps of port-window spare and 55.0 ps of
       clock slew. The incremental route of two long event nets and a clock leaf moves neighbouring
       wires, and an untouched path that loses 4 ps fails, which a repair of the touched nets alone
       may not see.
     - After the ECO route the release's own closing passes run again over the whole design: the
       register clock pins at TT (with the shift of every pin against release 1.1), the port registers
       at SS and FF, and the setup, hold and check swaps. Resizes are counted in the frozen goals, and
       the rerouted nets are recorded from what the router did.
     - the ECO's sign-off run (slack, corners, clocks) and the flow's checks on the ECO database
     - open: the ECO's incremental route ends with 720 markers (runs r22 and r23), so the closing
       passes have not yet run on an ECO database
   * - ER-3
     - medium
     - "Every count exact" cannot be checked at the ports: a read's perform edge lies somewhere in a
       window of about 22 ``clk`` cycles, in which up to 11 requests can transfer.
     - The interface states bounds: transfers before ``csr_req`` rises are seen, after ``csr_ack``
       rises are not, in between either way, and counts are exact with the L2 port quiet. The
       specification gives the outcome at the perform edge.
     - ``+test=registers``, ``+test=csr_during_traffic``, ``+test=misses_backpressure`` and
       ``+test=resets`` on the patched copy (bounds during traffic, exact while quiet); the
       perform-edge cases of the register file's unit bench
     - covered: all runs and the unit bench pass
   * - ER-4
     - medium
     - Saturation needs 65,535 requests of one cache, at least 262,000 cycles, against twelve
       top-level runs that are all in use and 40 s for all runs together.
     - Saturation, the hold at 0xFFFF, a clear from saturation and the perform-edge cases are in the
       register file's unit bench, which drives the event inputs. The top-level bench extends its
       existing runs.
     - ``tb_csr`` of ``make eco-unit``
     - covered: the bench passes, and fails with the saturation taken out (the field wrapped to
       0x03E7) or with the event at a clear's edge dropped (0000 for 0001)
   * - ER-5
     - medium
     - A patch built by copying the changed registers' fan-in from a new synthesis replaces the read
       decode of all 32 ``read_data`` bits, and each deleted start cell fails ``keep = placement``.
     - The added logic is mapped on its own and adds a selector in front of each read-data D pin,
       with the release's read decode left in place. Only fill cells make room, and the frozen check
       leaves fill out.
     - the ECO's ``frozen`` check, with the goal of no cell removed
     - covered on the placed ECO of run r21: cells_removed 0, cells_moved 0. The routed ECO database
       is not reached yet
   * - RS-1
     - high
     - Traffic on every port and ``rst_n`` falling: ``pix_in_ready``, ``pix_out_valid``,
       ``l2_rsp_ready`` and a waiting ``l2_req_valid`` were still high in the first cycle of the unit
       reset, so a transfer completed at the fourth edge after the fall, into logic in reset. The same
       held for ``csr_ack`` after ``rst_csr_n``. Each was a plain flop cleared by the unit reset register.
     - Each handshake flop is cleared from the reset synchronizer's output, at the edge that sets the
       unit reset registers. The root gates of ``tmu_l2`` and ``tmu_rob`` take that output in their
       enables.
     - the locked testbench, which checks every handshake output from the fourth rising edge after a
       fall; ``tb_pix_in``, ``tb_rob``, ``tb_l2`` and ``tb_csr`` (each output low in the first cycle of
       its unit reset, transfers at the three edges before it complete)
     - covered: on release 1.1's RTL every run of the locked testbench fails ("pix_in_ready is 1
       while rst_n is low") and each unit bench fails; on release 1.1.1 all pass
   * - RS-2
     - high
     - ``rst_n`` falls, a write to ``MATRIX1`` is raised while the core is in reset, and ``rst_csr_n``
       falls 6.1 ns after ``rst_n``. The register-port side withdrew its request only one ``clk_csr``
       edge after its reset register was set, after the core had left reset, so the core performed
       the write and ``MATRIX1`` read 0xDE3D_C09D after both resets. From power-up the core could latch
       an access made of the held flops' power-up contents.
     - A second synchronizer samples ``rst_csr_n`` in ``clk``. While it is high the core latches no
       access, performs none and cancels a pending one, and the register-port side withdraws its
       request at the edge that sets its reset register (Resets and Minimum lengths in the
       specification).
     - ``tb_csr`` (both resets over a pending write raised before and during the core reset, and a
       write performed at the three edges before the core reset); ``tests/unit/top``: 72 trials with
       ``rst_csr_n`` falling 2.0 to 6.1 ns after ``rst_n`` at four ``clk_csr`` phases
     - covered: on release 1.1's RTL ``tb_csr`` read 0xDE3D_C09D (19 trials) and the top-level run
       wrote ``MATRIX1`` in 32 trials; on release 1.1.1 none is written and no ``csr_ack`` rises for
       the write
   * - RS-3
     - low
     - At E2 ``l2_req_valid`` is cleared while the unit reset is not yet set, so the arbiter can still
       issue internally (push to the routing FIFO, count, request register) with no transfer on the
       port.
     - None needed. The unit reset clears the FIFO, the count and the held requests at the next edge,
       and the interface lets a core reset drop every outstanding request.
     - ``tb_l2``: 40 resets in random traffic, with requests and return beats at each of E0, E1 and
       E2 and traffic checked after each reset
     - covered: the bench passes
