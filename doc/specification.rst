=========================
Lapua-TMU specification
=========================

Lapua-TMU is the bump-environment-map texture unit of one shader cluster. It is hardened once as an
ASAP7 macro (``tmu``) and placed forty times on the GPU. For every pixel it reads a 2x2 footprint of a
bump map (du, dv, L), turns the filtered du and dv into an offset through a 2x2 matrix, adds the offset
to the pixel's environment-map coordinates, reads a 2x2 footprint of the environment map (RGBA8) and
scales the filtered RGB by the filtered luminance. The core clock ``clk`` runs at 1.125 GHz (889 ps) at
SS, 0.63 V, 100 C. Texture state is loaded through a register port on its own 250 MHz clock
``clk_csr``.

What is seen at the ports and registers is specified in the Lapua-TMU interface, and what chip
integration needs in the Lapua-TMU integration notes. Results must match the Python
reference model (``model/tmu_model.py``) bit for bit. The model follows the formulas in `Arithmetic`_
and nothing else.


Data flow
=========

Pixels arrive one a beat on the west edge, four beats a quad, and results leave on the east edge in
arrival order. Misses of both caches go north to the L2 port. A pixel passes the first eight units
below in order:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - work
   * - ``tmu_pix_in``
     - input register, beat counter, quad-ID check, admission of a new quad while fewer than 32 are
       in flight and no state write waits
   * - ``tmu_addr1``
     - bump texel coordinates, fractions and footprint
   * - ``tmu_fetch1``
     - first cache: tags, reference counts, allocation, parking and replay, bank read
   * - ``tmu_bump``
     - bump filter, matrix transform, luminance
   * - ``tmu_addr2``
     - environment texel coordinates, fractions and footprint
   * - ``tmu_fetch2``
     - second cache: tags, allocate loop, wait queue, bank read
   * - ``tmu_env``
     - environment filter, luminance apply
   * - ``tmu_rob``
     - quad reorder buffer and output register
   * - ``tmu_l2``
     - round-robin arbiter of both caches' misses, return routing, fill writes
   * - ``tmu_csr``
     - register file in the core domain and the crossing from ``clk_csr``

Every unit-to-unit link is valid/ready. The sender drives valid and data from flops and the receiver
drives ready from a flop, so no combinational path crosses a unit boundary. Because ready is registered,
a receiver keeps a one-entry skid register at each input and takes one more beat after it drops ready.
Every pixel token carries its quad ID, pixel index and coverage bit.

Pixels can leave ``tmu_fetch1`` out of arrival order, because parked pixels replay later, and
``tmu_rob`` puts the results back into quad order.


Pipeline
--------

The hit path below counts cycles from the edge at which ``pix_in`` accepts the beat, which ends cycle 0.
Cycle n ends at edge n, and a unit loads its output register at the end of its last cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - cycle
     - unit
     - work
   * - 0
     - ``tmu_pix_in``
     - input register
   * - 1
     - ``tmu_addr1``
     - bump texel coordinates, repeat or clamp
   * - 2
     - ``tmu_fetch1``
     - first-cache tag compare
   * - 3
     - ``tmu_fetch1``
     - hit vector patch, counts, hit or park decision, bank address
   * - 4
     - ``tmu_fetch1``
     - bank read and bank-to-lane crossbar
   * - 5-6
     - ``tmu_bump``
     - bump filter, rows blended along s and resolved
   * - 7
     - ``tmu_bump``
     - blend along t
   * - 8
     - ``tmu_bump``
     - matrix and luminance products
   * - 9
     - ``tmu_bump``
     - rounding, environment coordinates updated, luminance clamped
   * - 10-11
     - ``tmu_addr2``
     - environment texel coordinates, repeat or clamp
   * - 12
     - ``tmu_fetch2``
     - hit vectors from the second-cache tag flops, taken from the ``tmu_addr2`` output register
   * - 13
     - ``tmu_fetch2``
     - allocate loop (bound 13)
   * - 14
     - ``tmu_fetch2``
     - wait-queue bypass, bank address
   * - 15
     - ``tmu_fetch2``
     - bank read and crossbar
   * - 16-17
     - ``tmu_env``
     - environment filter
   * - 18
     - ``tmu_env``
     - color products with the luminance
   * - 19
     - ``tmu_env``
     - resolve, rounding, saturation
   * - 20
     - ``tmu_rob``
     - reorder-buffer write
   * - 21-22
     - ``tmu_rob``
     - reorder-buffer read, output queue
   * - 23
     - port
     - result on ``pix_out`` (bound 24)

The requirements bound a hit at 13 cycles to the second cache's allocate stage and 24 to the output.
The allocate loop sits on its bound and the output one cycle inside. A unit may finish in fewer cycles
than its slot but never in more. The testbench counts the edges from the one that takes a beat on
``pix_in`` to the one that takes its result on ``pix_out``, so a result on the port in cycle 23
counts 23. The workload run measures ``max_hit_latency_cycles`` = 23 and ``hit_pixels_per_kcycle`` =
1000.

``TEXELS_PER_CLOCK`` (T) is the number of texels each filter processes a clock. At 4 each filter
blends both rows in one stage and the block takes one pixel a clock. At 2 or 3 one row blender serves
both rows on consecutive cycles, so a filter accepts a pixel every other cycle and has one more stage,
and the throughput halves. A pixel that finds the bump filter free then reaches the allocate loop in
cycle 14 and the output in cycle 25, both past their bounds. ``pix_in`` still takes a beat a clock
while it has room, so beats wait in front of the bump filter, and both figures grow by that wait. Nine
entries lie between ``pix_in`` and that filter: two in ``tmu_pix_in``, the input skid and output
register of ``tmu_addr1``, the input skid and allocate stage of ``tmu_fetch1``, its read stage and
output register (two pixels together, by its issue rule), and the input skid of ``tmu_bump``. A pixel
taken on ``pix_in`` therefore has at most eight pixels ahead of it that the filter has not taken. With
all nine entries full the filter takes the next within two edges and one every other edge after that,
so it reaches the pixel at most 2 + 2 x 8 = 18 edges after its beat, 13 more than the 5 edges of a free
path. Fewer pixels ahead give a shorter wait. A hit at T = 2 therefore reaches the allocate loop by
cycle 27 and leaves by cycle 38. Pixels leave the bump filter at least two cycles apart, and on hits
every stage between the filters passes one a clock, so each finds the environment filter free. The
bypass once planned for T = 2 (the next pixel in quad order goes from luminance apply straight to the
output register) shortens only the path to the output, not the one to the allocate loop. The pipeline
as built therefore meets both bounds only at 4, which is the value that ships (see `Sizing`_).


Arithmetic
==========

All values are two's-complement fixed point. Sa.b has a sign bit, a integer bits and b fraction bits,
and its value is code / 2^b. S3.20 is 24 bits, S5.20 is 26 bits and S3.12 is 16 bits. In the formulas
below ``>>`` is an arithmetic shift (floor division by a power of two) and every other operation is exact
integer arithmetic.

Texel coordinates
-----------------

Both fetches map a coordinate ``c`` with 20 fraction bits (S3.20 for the bump map, S5.20 for the
environment map) onto an axis of 2^l texels:

.. code-block:: text

   u = c * 2^l - 2^19       position in units of 2^-20 texel, half a texel to the left
   i = u >> 20              integer texel
   f = (u >> 12) & 255      weight of the second texel, 8 bits

With repeat, ``x0 = i mod 2^l`` and ``x1 = (i + 1) mod 2^l``. With clamp,
``x0 = clamp(i, 0, 2^l - 1)`` and ``x1 = clamp(i + 1, 0, 2^l - 1)``, and when ``x0 == x1`` the weight
``f`` is forced to 0. The t axis gives y0, y1 and g in the same way. The footprint is T00 = (x0, y0),
T10 = (x1, y0), T01 = (x0, y1) and T11 = (x1, y1), and the weights are:

.. code-block:: text

   w00 = (256 - f) * (256 - g)     w10 = f * (256 - g)
   w01 = (256 - f) * g             w11 = f * g                  (sum 65536)

For example, s = 0 on a 4-texel axis gives u = -2^19, so i = -1 and f = 128. Repeat reads texels 3 and
0 at half weight each. Clamp reads texel 0 twice with f = 0.

Bump filter and transform
-------------------------

A bump texel holds du in bits 7:0 and dv in bits 15:8 (signed codes, value code/128) and L in bits
23:16. The L code c is expanded to ``c + (c >> 7)`` (0 to 256), so 255 becomes exactly 1.0.

.. code-block:: text

   F_du = sum(w * du)     F_dv = sum(w * dv)     F_L = sum(w * L_expanded)
   X_s  = m00 * F_du + m01 * F_dv
   X_t  = m10 * F_du + m11 * F_dv
   off_s = RNE(X_s / 2^15)          off_t = RNE(X_t / 2^15)
   env_s' = env_s + off_s           env_t' = env_t + off_t

The matrix entries are S3.12 codes. RNE rounds to nearest with ties to even, and the offsets come out in
units of 2^-20. The shifted coordinates are carried as S5.20 into the second address stage. Their
magnitude stays below 24 (8 from the coordinate plus at most 16 from the offset), so 26 bits always hold
them and no wrap or saturation is applied. For example, entries of 4.5 with du = dv = 127 give an offset
of 8.93 and, from env s = 0.5, s' = 9.43. With repeat the environment map is sampled at 0.43 of its
width, with clamp at its last column.

Luminance is computed in units of 2^-12 from the S3.12 scale and offset:

.. code-block:: text

   Y   = F_L * scale + offset * 2^24
   lum = clamp((Y + 2^23) >> 24, 0, 4096)          round half up, clamp to [0, 1.0]

Environment filter and luminance apply
--------------------------------------

An environment texel holds R, G, B and A in bits 7:0, 15:8, 23:16 and 31:24.

.. code-block:: text

   F_c   = sum(w * c)                               for c in R, G, B, A
   out_c = min(255, (F_c * lum + 2^27) >> 28)       for R, G, B
   out_a = (F_a + 2^15) >> 16

Since lum never exceeds 1.0 the RGB result cannot pass 255, and the saturation is kept only as a
safeguard. An uncovered pixel returns 0, makes no fetch and never parks, but keeps its place in its quad.

Filters in the RTL
------------------

Both filters are built as two passes of lerps, which give exactly the weighted sums above. Each row is
blended along s and the two rows are then blended along t:

.. code-block:: text

   row0 = T00 * 256 + (T10 - T00) * f
   row1 = T01 * 256 + (T11 - T01) * f
   F    = row0 * 256 + (row1 - row0) * g

Expanding ``row0 * (256 - g) + row1 * g`` gives ``sum(w * T)`` term for term, so only the order of the
additions changes. The partial products of each pass are compressed to a carry-save pair in one stage
and added at the start of the next, where the add is merged with the next operation. ``tmu_env`` folds
the luminance into the t blend (``row0 * 256 * lum + (row1 - row0) * (g * lum)``), which is again the
same integer. The formulas above stay the reference, and the model follows them alone.


First cache
===========

Both caches store a 4x4-texel block as a line spread over four banks. Texel (x, y) goes to bank
``{y[0], x[0]}`` at word ``slot * 4 + {y[1], x[1]}``, so every 2x2 footprint reads exactly one word from
each bank, wrap included. Block (bx, by) = (x >> 2, y >> 2) has the parity class ``{by[0], bx[0]}``.
The up to four blocks of one footprint all lie in different classes, so each class sees at most one
lookup a pixel, and the tags are split by class.

The first cache holds 16 lines, four per class, with slot ``{class, line}``, tag ``{by[8:1], bx[8:1]}``, in
four ``fakeram7_64x28`` banks (du, dv, L in 24 of the 28 bits). Tags, filled bits and counts are flops.
Each line has an 8-bit reference count. A pixel takes a reference on a line at the allocate stage
(cycle 3) and gives it back in the cycle after its bank read is issued, and a line is never chosen as
a victim while its count is nonzero. The victim is the line after the one the class took last (by hit
or allocation) if that line is free, and otherwise the lowest free line of the class.

A pixel references only the blocks its footprint uses. When clamp gives ``x0 == x1`` the
footprint stays in one block column, and T10 and T11 can read any word because their weight is zero.

Allocation
----------

Tags are compared in cycle 2 and the allocate stage decides in cycle 3. Each class that the footprint
uses takes its hit line or allocates a free line as victim, and then sets its commit bit. An allocation
writes the tag, clears the filled bit and queues a request for ``tmu_l2``. The request queue has 16
entries, one for each line, and a line waits for at most one request, so the queue never fills and an
allocation never waits for room. The pixel moves on when all four commit bits are set. The hit-vector
patch, the commit bits and the count update follow `Cache protocol`_, which keeps two lines of one class
from ever holding the same block and keeps a held pixel from counting the same line twice.

Parking and replay
------------------

A pixel that misses, or hits a line whose fill has not finished, is parked. Its environment coordinates
and bump fractions are written to the coordinate buffer (``fakeregfile_128x64``) at ``{quad, pixel}``:

.. list-table::
   :header-rows: 1
   :widths: 30 15

   * - coordinate-buffer field
     - bits
   * - env_s (S3.20)
     - 24
   * - env_t (S3.20)
     - 24
   * - frac_s
     - 8
   * - frac_t
     - 8

The rest of what the replay needs is a 16-bit record in flops (128 x 16) beside it:

.. list-table::
   :header-rows: 1
   :widths: 60 15

   * - parked-record field
     - bits
   * - line slot in each of the four classes
     - 4 x 2
   * - in-block offset of (x0, y0)
     - 4
   * - class of the first block (x0 >> 2, y0 >> 2)
     - 2
   * - footprint enters a second block column
     - 1
   * - footprint enters a second block row
     - 1

The two bits are set when x1 (y1) lies in a different block from x0 (y0). They cannot be inferred from
the offset, because a clamped footprint at x0 = x1 = 2^l - 1, or a repeat on a 4-texel axis with x0 = 3 and
x1 = 0, has an offset of 3 and still stays in one block. At replay the second texel's in-block x is
``(x0 + 1) & 3``, in the next block column when the bit is set and in the first block otherwise. The
same holds for y.

Parked pixels replay strictly oldest first. The oldest parked pixel replays once all of its lines are
filled, and a younger one waits behind it even when its own lines are ready. A replay takes the bank
read ahead of a new pixel. A parked pixel's lines stay resident until its replay reads them, because its
references keep their counts above zero.


Second cache
============

The second cache holds 64 lines in four ``fakeram7_256x32`` banks (RGBA8). Each class has four sets of
four ways, set ``{by[1], bx[1]}``, slot ``{class, set, way}``, tag ``{by[8:2], bx[8:2]}``, a 4-bit
reference count per way and pseudo-LRU bits per set.

Allocate loop
-------------

This loop sets the clock. For one set of one class it does in cycle 13:

#. choose the hit way from the patched hit vector, otherwise the victim among the free ways
#. add the take to that way's count and subtract the release registered from the bank read issued in
   the previous cycle, which can name the same way
#. update the pseudo-LRU bits and write everything back

Each count keeps registered zero and one flags beside it, so the free test of a way is a single gate,
and both outcomes of every count are formed before the take is known.

The next pixel in the same set reads the updated flops one cycle later. Each class has a two-entry
queue for its miss requests. A class that misses waits while its set has no free way or its request
queue is full, and the pixel is held until every class has committed. The hit vectors, the patch and
the commit bits work as in the first cache and are given in `Cache protocol`_.

Wait queue
----------

A second-cache miss does not park. The pixel enters an eight-entry wait queue, which is served in order
from its head, and the head reads the banks once all of its lines are filled. A pixel that finds the
queue empty and every line it uses filled bypasses the queue in cycle 14, and every other pixel joins
the queue tail. One bank read is issued a cycle, the head's when its lines are all filled, and the
bypass pixel's only when the queue is empty. A pixel's references are released from a register in the
cycle after its bank address is issued, which keeps the read decision out of the allocate loop.


Fills and the L2 port
=====================

``tmu_l2`` takes requests from both caches, alternating between them when both wait, and keeps at most
16 requests outstanding. Each cache hands its request to a one-entry register in ``tmu_l2``, whose
ready is low in the cycle after every request taken, so a cache gets at most one miss request through
every second cycle. A 16-entry FIFO of ``{cache, slot}`` tells where each return goes, since the L2
returns in request order. The return register sits on the ungated clock branch. It loads in every
cycle in which ``l2_rsp_ready`` is high and a line is outstanding, not only on an accepted beat, so
that registers alone enable its clock gate. The caches read it only under ``fill_valid``, and after a
beat the port is not ready in phase 0, so it holds through both phases.

A return beat is broadcast to both caches and held two cycles. In phase p of beat b, bank
``{py, px}`` is written at word ``slot * 4 + 2 * b + p`` with the line's texel (x = 2p + px,
y = 2b + py), taken from bits ``32 * (4 * py + 2 * p + px)`` of the beat. The next beat can land at
the edge that ends phase 1, so ``l2_rsp_ready`` is low only during phase 0. The block therefore takes
at most one beat every two cycles, and a line takes at least four. The line's filled bit is set after
the last write, which wakes parked pixels and the wait-queue head. Fills always win the banks over
reads, which is what keeps parked replays, the wait queue and in-order returns free of deadlock.


Cache protocol
==============

Both caches count the pixels that reference a line, hold a pixel in the allocate stage until every
class it uses has committed, and read a line only after its fill. The rules in this section were fixed
with the protocol models (`Protocol models`_), and each one closes a case in which a line is counted
twice, held by two ways or read with the wrong block. They apply alike to the first cache's allocate
stage (cycle 3) and the second cache's (cycle 13), except where `Counts and victims`_ says otherwise.
A "way" below is a line of a class in the first cache.

Hit vectors
-----------

The tag stage (cycle 2 or 12) computes each class's hit vector from the tag and valid flops as they
stand at the start of the cycle, that is, before the allocation that the allocate stage makes in the
same cycle. The vector is loaded into the allocate stage's hit-vector register.

Each class keeps a one-cycle last-allocation register with the way and tag it allocated. It is valid
only in the cycle after a miss allocation in that class, and a hit does not set it. In every cycle that
a pixel spends in the allocate stage, each class patches its vector against this register. The bit of
the last-allocated way is set when that way's new tag equals the pixel's tag and cleared otherwise. The
patched vector is used for the decision and is written back into the hit-vector register, in every
cycle the pixel is held and whether or not the class commits. Nothing else changes a tag, because fills
set only filled bits and invalidation happens with no pixel in flight.

Both halves are needed. Without the patch, two pixels that miss on one block in consecutive cycles take
two ways for it. With the patch but no write-back, a pixel whose hit way was replaced in its first
cycle in the stage, and which is then held, falls back to its stale vector a cycle later and reads the
new block as its own.

Commit bits and holds
---------------------

Each class has a commit bit. A class that has taken its hit or its victim does nothing more while the
pixel is held, so it makes no count change, pseudo-LRU update, allocation or request. A class that the
footprint does not use starts committed, and the pixel leaves the stage in the cycle in which all four
bits are set.

A pixel is held for one of two reasons. Either a class that misses finds no free way in its set, or
that class's miss request cannot be taken in the cycle. In the second cache the second reason is a
full request queue of the class. The first cache has room for a request from every line, so only the
first reason holds its pixels. Without commit bits a pixel held for either reason counts the ways
that its other classes already took again in every held cycle, until a count wraps.

Counts and victims
------------------

Only one bank read is issued a cycle (a replay or a new pixel in the first cache, the wait-queue head
or the bypass pixel in the second), so each class sees at most one release a cycle. Each count is
updated once a cycle to count + take - release, where take and release are 0 or 1 and can name the
same way. Both caches release a read's references from a register, one cycle after the read is
issued, and they differ in how soon a released way can be taken again:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - rule
     - first cache
     - second cache
   * - release
     - in the cycle after the bank read is issued
     - in the cycle after the bank read is issued
   * - free for a victim
     - count already zero, this cycle's release not applied first
     - count zero, or count one and this cycle's release names the way
   * - earliest new take of a way whose last reader issued its read in cycle t
     - t + 2
     - t + 1
   * - victim among the free ways
     - the line after the one the class took last (by hit or allocation), else the lowest free line
     - the pseudo-LRU way, else another free way
   * - replay or wait order
     - parked pixels strictly oldest first
     - wait queue in order from its head

The plan first gave an eager release, in which a pixel releases in the cycle that issues its bank
address and the release is applied before the zero test. The RTL of both caches releases a cycle
later, as in the table, and the protocol models (`Protocol models`_) now release the same way. In
``allocate.m`` a bank read loads a release register in each class, and the next clock applies it to
the count, with the zero test of the second cache or, in a second run, that of the first cache. Every
property holds with both rules, and with the eager release, which the models keep as a constant. A
later release only keeps a count above zero for one more cycle, so a held pixel can wait a cycle or
two longer for a free way.

A way that waits for its fill is never free, because the pixel that caused its request holds a
reference until the cycle after its own bank read. A released way is taken again at the earliest in
the cycle after its last read was issued, so that read has already been made. The new block's request
must first pass the cache's request queue, the L2 port and the return register, so its fill is always
written well after the read.

Second-cache references are held by the wait queue, the allocate and bypass stages, and the pixel
whose release is still in its register. A count therefore never exceeds the queue depth plus three, 11
of the 15 that its 4 bits can hold. The real bound is lower. The read that loads the release register
leaves the queue short of full, the bypass stage empty or the allocate stage's pixel uncommitted, and
in ``allocate.m`` no count passed the queue depth plus two, with wait queues of 1 and 2.

Fills, reads and invalidation
-----------------------------

A fill write takes the banks in its cycle. No read is issued then, and the pixel that would have read
stays where it is, so the wait-queue head stays the head. The filled bit is set by the last write of
the line and is seen from the next cycle. A pixel in the allocate stage that hits a line still being
filled therefore parks in the first cache or joins the wait queue in the second. Every fill must find
its line valid, not filled and holding the requested tag.

Invalidation (a write to a texture's base or format) happens only with no quad in flight. Every L2
request has a pixel that holds a reference to its line until the cycle after that pixel's bank read,
so at that point every count is zero and no fill is outstanding.

The replay order of parked pixels is free. The model lets any parked pixel whose lines are all filled
replay, and strictly oldest first, which the first cache uses, is one such order.

Protocol models
---------------

Two Murphi models in ``protocol/`` check these rules with rumur. ``messages.m`` follows single messages
through both caches, the shared L2 port with its in-order returns, and the reorder buffer, and any
message that a state does not expect is an error. ``allocate.m`` steps the second cache's tag, allocate
and bypass stages one clock at a time, with the tags, filled bits, counts, pseudo-LRU bits,
last-allocation registers, commit bits, the release register of each class and one fill a clock.
Victim choice among free ways and replay order are left free, so pseudo-LRU and oldest first are
special cases. In ``messages.m`` a bank read hands its references to a release register of its cache,
and a later step empties it. Only a victim search of that cache can come in between, because every
other step commutes with the release, which keeps the states to those that the later release adds.
The constant ``RELEASE`` selects the release in both models (0 eager, 1 the second cache's, and in
``allocate.m`` 2 the first cache's zero test). Both models check the same properties:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - property
     - checked in every state or step
   * - ownership
     - each count equals the number of pixels that hold the line, a held line keeps its block, no two
       ways of a class hold one block, and no victim waits for its fill
   * - data
     - a pixel reads a filled line that holds its own block
   * - order
     - a fill arrives only at a line that waits for that block, every unfilled line has exactly one
       request outstanding, and the pixels in flight form the reorder-buffer window
   * - progress
     - every pixel can always leave, and in ``messages.m`` no state is without a next step

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - model
     - size
   * - ``messages.m``, lines
     - 3 pixels, one class of 2 lines and 3 blocks in each cache, 2 L2 requests, wait queue of 2
   * - ``messages.m``, classes
     - as above, but first-cache footprints over 2 classes of 1 line and 2 blocks
   * - ``allocate.m``
     - 2 classes of one set of 2 ways, 3 blocks in class 0 and 1 in class 1, wait queue of 1, 2 L2
       requests, counts bounded at the queue depth plus two
   * - ``allocate.m``, queue of 2
     - as above with a wait queue of 2, without the progress check

The models contain no coordinates, bank words, fill beats, parked records, coordinate buffer, L2 round
robin or back-pressure on ``pix_out``. ``allocate.m`` has one set a class and leaves out the first
cache, whose allocate stage follows the same rules. The first cache's zero test is run in the second
cache's pipeline. Its fills may come after any number of clocks, but the model cannot land a released
way's new fill before the old block is read, which is the case argued above. A message model with two
classes of two lines in both caches passed 16.8 million states without error but did not finish in five
minutes, so it is run in the two smaller shapes. With a wait queue of 2, ``allocate.m`` explores every
state in about two minutes, but its progress check does not end within five, so that run leaves progress
out.

``make model`` builds each model with ``-O2 -mcx16``, runs it with a five-minute limit and passes only
when the verifier reports no error. The first five runs below have the later release, the next three
the eager one. It also builds four broken variants, with the later release, each of which must fail
with its own error (a timeout does not count as a failure). One run on four threads with rumur
2025.02.02 took 8 min 55 s in all, compiling included:

.. list-table::
   :header-rows: 1
   :widths: 40 36 12 12

   * - model
     - result
     - states
     - seconds
   * - ``messages.m``, lines
     - no error
     - 1,126,273
     - 68
   * - ``messages.m``, classes
     - no error
     - 852,558
     - 34
   * - ``allocate.m``
     - no error
     - 359,104
     - 79
   * - ``allocate.m``, first cache's zero test
     - no error
     - 369,376
     - 75
   * - ``allocate.m``, queue of 2
     - no error
     - 2,097,664
     - 133
   * - ``messages.m``, lines, eager release
     - no error
     - 559,752
     - 40
   * - ``messages.m``, classes, eager release
     - no error
     - 416,130
     - 19
   * - ``allocate.m``, eager release
     - no error
     - 157,344
     - 31
   * - ``messages.m``, victim whatever its count
     - victim still waits for its fill
     - 85
     - < 1
   * - ``allocate.m``, no patch
     - one way a block
     - 560
     - < 1
   * - ``allocate.m``, no commit bits
     - count equals references
     - 326
     - < 1
   * - ``allocate.m``, patch not written back
     - hit on a way that holds another block
     - 114,112
     - 2

The planned rules gave no counterexample. Each broken variant gave one, and the testbench run or RTL
assertion below is aimed at the same case in both caches. The assertions are in ``tmu_fetch1`` and
``tmu_fetch2``, and the runs compare every result with the reference model.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - variant
     - shortest trace
     - bench run, assertion
   * - no patch
     - Two pixels miss on block X in one class in consecutive cycles. The second pixel's vector was
       computed before the first allocation, so it takes another way and two ways hold X.
     - ``victim_reuse`` (repeated misses on one block), assertion one way a block
   * - patch not written back
     - Pixel P hit way 0 on block C. In P's first cycle in the allocate stage way 0 holds X, the patch
       clears the hit and P waits for a free way. A cycle later the patch has lapsed, P hits way 0 and
       reads X as C.
     - ``victim_reuse`` (a new block followed by the victim's old block), ``set_full_hold`` (pixels
       held in a set whose ways are all referenced)
   * - no commit bits
     - A pixel allocates in class 0 while class 1 waits for room for its request. In the next cycle
       class 0 hits its own new way and counts a second reference, and the count grows by one every
       held cycle.
     - ``set_full_hold`` (held for a free way), ``misses_backpressure`` (held for request room, every
       pixel missing in both caches), assertion count never wraps
   * - victim whatever its count
     - A second pixel misses in the class and takes the line that the first pixel still waits for.
     - ``victim_reuse``, ``misses_backpressure``, assertions fill finds its line waiting and victim
       never waits for its fill

Every cover of the passing models is reached, among them a hit on a way in the clock that its release is
applied, a victim freed by that clock's release (not a case under the first cache's zero test), a hit on
the way allocated in the previous clock, a pixel held two clocks after a patch, a release waiting in its
register while its line is referenced again, a count at its bound and an invalidation. The runs aimed at
the first three are ``workload`` (back-to-back hits on one line), ``set_full_hold`` (its ``release``
segment, in which a new block must take the way that waiting pixels free) and ``victim_reuse``
(consecutive misses on one block). The fourth is the trace of the missing write-back above, and
``csr_during_traffic`` invalidates after the drain. No run is aimed at a count at its bound, and no
cover in the RTL or the testbench yet shows that a run reaches its case.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 20 34

   * - macro
     - count
     - size (um)
     - signal-pin edge
     - use, wrapper
   * - ``fakeram7_64x28``
     - 4
     - 14.63 x 6.00
     - left, 6.00 um (short)
     - first-cache banks, ``tmu_ram_64x28``
   * - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.00
     - left, 42.00 um (long)
     - second-cache banks, ``tmu_ram_256x32``
   * - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.60
     - left, 33.60 um (long)
     - coordinate buffer, 128 parked pixels, ``tmu_regfile_128x64``
   * - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.00
     - left, 28.00 um (long)
     - reorder buffer, ``tmu_regfile_64x64``

Signal pins are on M4 and the macros block M1 to M4. The ten macros cover 2,271 um2. A ``fakeram`` read
returns data only in the cycle after a read with ``ce_in`` high. A register file is never read at an
address written in the same cycle, and each wrapper asserts this. The reorder buffer keeps pixels 0 and
2 in one word and pixels 1 and 3 in the other (word ``quad * 2 + pixel[0]``, half ``pixel[1]``), so a
quad's two writes to a word are two cycles apart and each pixel is read the cycle after its own write.

The kit's views of these macros are typical only (0.7 V, 25 C). Their timing is derated by 10% in every
analysis, and every figure that rests on them (access time, macro power, IR drop, the utilization
figure's macro part) is an estimate.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - clock
     - ``func``
     - ``shift``
     - drives
   * - ``clk``
     - 0.889 ns
     - 5.0 ns
     - every unit, chains 0 to 6
   * - ``clk_csr``
     - 4.0 ns
     - 5.0 ns
     - register-port side of the crossing (86 flops in run r15), chain 7

The two clocks are asynchronous. Every signal that crosses between them goes through a two-flop
synchronizer (``tmu_sync``, ``tmu_reset_sync``) or is held stable under a synchronized level:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - crossing
     - into
     - why it is safe
   * - ``rst_n``, ``rst_csr_n``
     - own domain
     - two-flop reset synchronizer
   * - ``rst_csr_n``, second copy
     - ``clk``
     - two-flop reset synchronizer, whose output only holds off the register file's accesses
   * - request level
     - ``clk``
     - two-flop synchronizer
   * - acknowledge level
     - ``clk_csr``
     - two-flop synchronizer
   * - held ``we``, ``addr``, ``wdata``
     - ``clk``
     - stable from before the request rises until the request falls, latched only after the
       synchronized request is seen
   * - read-data register
     - ``csr_rdata`` port register, ``clk_csr``
     - loaded before the acknowledge rises and held until the next request, taken at the edge that
       raises ``csr_ack``

The held fields are stable for at least two ``clk`` periods before the core latches them, and the read
data for at least two ``clk_csr`` periods before the port register takes it. Their paths are therefore
constrained by a maximum delay of one period of the receiving clock instead of a false path, which
keeps them short without tying the clocks together.

Clock tree
----------

Clock tree plan
^^^^^^^^^^^^^^^

The ``clk`` pin sits on the south edge at x 62.5 um. The farthest register clock pins are in the
north-east corner, about 130 um east and 127 um north of it, so the tree must cover about 255 um of
Manhattan distance. At SS, with the kit's tables at 20 ps input slew:

* A trunk stage of ``BUFx16f`` driving about 80 um of ``M5`` (19 ohm/um) and the next buffer takes
  about 45 ps (31 ps of cell delay at 25 fF and about 12 ps of wire), so the trunk needs three stages,
  about 130 ps.
* A root gate (``ICGx2``, low Vt) driving a few buffers takes about 45 ps, and so does a leaf gate.
* Below a root gate, a unit of up to 60 um needs two buffer stages, about 70 ps.
* A leaf buffer driving a cluster of at most 20 flops within 20 um takes about 35 ps.

The sum is about 330 ps at SS. FF delays are about 0.62 of SS for these cells, which gives about 210 ps.
These are the targets for the largest ``clk`` latency, without the SDC's on-chip-variation derates,
on the routed parasitics. All other sinks are balanced to that latency:

* No skew is intended between registers. The register clock pins have a spread target of 100 ps at SS
  and 70 ps at FF. Port registers are pulled toward the mean, not away from it.
* The macro clock pins are balanced with the registers, and each must lie within 44 ps (SS) and
  30 ps (FF) of the registers' mean. That is 5% of the period, the port window's size.

``scripts/clock_latency.sh`` measures these figures on the routed database at SS and at FF, by unit,
by root gate and at every macro clock pin, and runs in ``make own-checks``. A missed target is
reported. A figure worse than release 1.0.1's fails the script. These bars are release 1.0.1's
figures (run r15) rounded up to the next 0.1 ps: 462.3 ps and 297.8 ps for latency, 132.2 ps and
94.6 ps for spread, and 73.7 ps and 45.5 ps for the macro offset, at SS and FF.

In release 1.0.1 (run r15), latency ran from 328 to 462 ps at SS and from 198 to 298 ps at FF, with
9 to 15 cells from the pin to a clock pin. The tree builder builds an H-tree for each of the
334 gated clock nets on its own. Each H-tree halves its region until at most 15 sinks are left, and
nets with 200 sinks or fewer are not clustered. So a gate with 143 flops in a region of 15 x 8 um
gets four levels of buffers, and every gate level adds another tree. The builder then pads the root
net's branches with delay buffers, from its own estimate of the subtrees below them. Measured by root
gate, the spread came from two ends:

* The environment unit's branch arrived early, from 328 to 388 ps, because it gets no padding.
* Three leaf gates on the root net sat behind nine ``BUFx24`` delay buffers and arrived late, at
  about 459 ps. So did the second cache's banks, at 457 to 462 ps.

Release 1.1 keeps the tree builder and changes three things:

* The tree is built from ``BUFx12f`` and ``BUFx16f`` rather than ``BUFx24`` at every level.
* A balance step follows the tree (``flow/clock_balance.tcl``). On placement estimates at SS, it takes
  out a delay buffer wherever every register below it arrives more than 25 ps after the mean. It then
  puts ``BUFx4f`` buffers in front of the highest tree node, or single clock pin, whose registers all
  arrive more than 35 ps before the mean. Macro clock pins count like registers.
* Hold repair may use the kit's ``HB4xp67`` hold buffer (see `Sizing`_).

Building the tree to the plan needs trunk buffers placed by query and sinks grouped by branch and
place, with the 334 nets built as one tree. That is not done in this release, so the latency
targets stay open.

In release 1.1 (run r19, on the flow's SPEF), ``clk`` latency runs from 333.3 to 438.1 ps at SS
(mean 390.5 ps) and from 202.8 to 278.1 ps at FF (mean 237.4 ps), with 10 to 17 cells from the pin to
a clock pin. The register spread is 96.0 ps at SS and 68.5 ps at FF, inside its targets. The largest
latency misses its targets by 108 ps (SS) and 68 ps (FF), and the macro clock pins lie up to 57.2 ps
(SS) and 40.7 ps (FF) from the mean, against 44 and 30 ps. The balance step works on placement
estimates, on which it left the registers within -34.8 and +41.8 ps of the mean at SS (with the
derates). After routing the spread is 96.0 ps. Where that balance was lost, branch by branch, was not
traced.

Tree construction
^^^^^^^^^^^^^^^^^

The tree is built after placement with leaf clusters of at most 20 um. The macro clock pins get buffers
of their own and are balanced with the registers, rather than hanging on the nearest register leaf
net. Register clock pins must stay under 60 ps at TT. OpenROAD models a leaf net with the signal wire
and routes it on M2 and M3 (36 to 46 ohm/um), so a long leaf net can pass the limit after routing
although its estimate after the tree is well under it. We therefore check every register clock pin
on the routed database at TT. A leaf net with a pin over 55 ps gets a copy of its driver, placed
beside the driver, which takes the far sinks, and only the changed nets are routed again. A split
that does not route clean is dropped, and the routed database goes on unchanged (runs r18 and r19,
where the one split left five routing markers and the worst pin stayed at 55.0 ps). The check
fails the flow if any pin is still over 60 ps. In run r11 two leaf nets were split, and the worst of
the 11,051 register clock pins went from 68.5 ps to 54.8 ps.

The same step splits signal nets that come near sign-off's slew limit of 320 ps, which holds at every
corner. FF reads about 5% above TT, and the setup pass can only move a driver to a faster threshold
voltage, so every signal net with a pin over 290 ps at TT gets a copy of its driver in the same way.
In the first pass of run r24 the 122 loads of an SLVT buffer on the ``rob_rst`` net reached 348 ps at
FF and failed sign-off. That net and a buffer of ``lum_scale[9]`` with 100 loads were the two nets
over 290 ps at TT (worst pin 334.8 ps) that the second pass split. The check pass warns if a signal
pin is still over 290 ps at TT.

Sign-off holds every register on a port path within 5% of the period (44.45 ps) of the mean clock
arrival, and the first and last flop of each scan chain count, since ``scan_in`` and ``scan_out`` are
timed ports. The tree spreads the register clock pins over about 130 ps, and scan stitching picks the
chain ends by place before the tree exists, so an end can fall outside the window (run records r13
and r14). Once the tree is built, each end of chains 0 to 6 therefore moves to the nearest flop within
6 ps (SS) and 4 ps (FF) of the mean. The chosen flop leaves the chain it was in, whose neighbours are
joined, so chains can differ by a flop or two in length (1,564 to 1,567 flops in run r19); the test
program takes the lengths from the delivered netlist. On the routed database the flow checks every
port register at SS and at FF and fails if one is within 5 ps of the window's edge. In run r19 the
590 port registers of ``clk`` lay from -17.0 to +33.9 ps at SS, 10.59 ps inside the window (run r15:
16.67 ps).

State writes and local copies
-----------------------------

The units read the texture state from the register file in the core domain (``tmu_csr_core``), and
a state write is performed only with no quad in flight. ``tmu_addr1`` is the one exception. It keeps
its own registered copies of the bump map's log2 width, log2 height and clamp bits (one set for the
shifters and one for the wrap logic), which keeps the long route from the register file off its
one-cycle path. The copies load on every edge and lag the register file by one cycle.

This is correct because a new pixel reaches ``tmu_addr1`` at least two edges after a state write is
performed. Say the write loads its register at edge W:

* ``admit_hold`` falls at the same edge W. The write was performed only after ``admit_hold`` had been
  high for a cycle, so ``pix_in_ready`` is low for a beat 0 up to edge W + 1.
* ``pix_in_ready`` is a flop computed from ``admit_hold``, so it is first high after edge W + 1, and
  the earliest new beat 0 is taken at edge W + 2 into the ``tmu_pix_in`` output register.
* ``tmu_addr1`` works on that beat in the cycle after edge W + 2, and its copies hold the new value
  from edge W + 1.

That leaves one cycle of slack. Copies two registers deep in ``tmu_addr1`` would still be current for
that pixel, and copies three deep would not. A unit further down the pipeline has more slack, by its
own distance from ``tmu_addr1``.


Line-fetch counters (release 1.2)
=================================

Release 1.2 adds the ``FETCHES`` register, which counts the L2 line requests of each cache so that
drivers can see how often the bump map and the environment map go to the L2. Its behaviour at the ports
is given in the Lapua-TMU interface (Register map, and Where requests meet). Its RTL is the block's RTL
with the patch in ``eco/`` applied, and every other unit is unchanged. The layout ECO below was made
on release 1.1's routed database, and release 1.1.1 replaced that database before the ECO routed clean,
so release 1.2 has no layout.

The change has two stages. In ``tmu_l2`` two event flops, ``bump_fetch`` and ``env_fetch``, load at
every edge whether a request of their cache transfers on the port at that edge. The cache is told by
``last_c2``, which holds the grant of the request on the port for as long as ``l2_req_valid`` is high.
In ``tmu_csr_core`` each event feeds a 16-bit counter (``bump_fetches``, ``env_fetches``) that adds
one per event and stops at 0xFFFF. A performed write to ``FETCHES`` is the clear. It loads each counter
with its event bit rather than 0, so an event at the clear's edge is counted after the clear. A read
loads the read-data register with ``{env_fetches, bump_fetches}`` as they stand before its edge.

So a transfer at edge T sets its event flop at T, and the counter adds it at T + 1. For an access
performed at edge P, a transfer is handled as follows:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - transfer at edge
     - read performed at P
     - clear performed at P
   * - P - 2 or earlier
     - in the value read
     - removed
   * - P - 1
     - not in the value read, seen by the next read
     - counted after the clear (the field is 1 after P)
   * - P or later
     - not in the value read
     - counted after the clear

A field at 0xFFFF ignores further events, and a clear at P loads the event bit as from any other value.
The perform edge comes at least three ``clk`` edges after ``csr_req`` rises (two synchronizer stages
and the latch cycle), and ``csr_ack`` rises at least two ``clk_csr`` edges after it (the acknowledge
synchronizer). A transfer before ``csr_req`` rises is therefore at P - 3 or earlier, and one after
``csr_ack`` rises at P + 1 or later, which gives the bounds of the interface.

The event flops and the counters are on the ungated ``clk`` branch, like the sticky sequence error.
Transfers come unannounced, and neither gated branch near them runs at every transfer edge. The
register file's root gate opens only for an access, and synthesis puts the L2 request register behind
a leaf gate that is closed at every transfer edge, because ``l2_req_valid`` falls there. A counter on
the register file's branch would lose every request made between two accesses, and an event flop
behind a gate that is closed at the transfer edge would miss the request, or hold a 1 that the counter
adds again at every edge. The counters load only on an event, a clear or a reset, so synthesis may
still give them a leaf gate with that enable. The event flops load at every edge.

The core reset clears the event flops through the L2 unit's reset flop and the counters through the
register file's. Both are set at the same edge, so a transfer in the edges before that is cleared with
the rest of the traffic before the reset. The register-port reset does not reach either.

The register file's unit testbench drives the event inputs of ``tmu_csr`` directly. It runs both fields
to 0xFFFF and past it, clears them from there, puts events at the perform edge of a clear and of a
read, and checks every read of ``FETCHES`` against the events driven before its perform edge, also
under events at random edges and across both resets. The L2 unit's testbench checks that each event
follows its transfer by one edge and names the right cache. The top-level testbench sorts every
transfer on the L2 port to a cache by its line address against the case's textures, checks every read
of ``FETCHES`` against the bounds of the interface, and checks exact counts where the port was quiet.
One of those comes after 352 requests with no register access at all, which is the case that a counter
on a gated branch fails.

On the patched sources, ``signoff run signoff/tmu_eco.toml --only design,bench,coverage,mutants`` gave:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - result
     - bar
   * - bench
     - all 12 runs pass, 11.0 s of simulation
     - every run passes, 40 s
   * - coverage, lines
     - 99.9% (1,353 of 1,355)
     - 90%
   * - coverage, branches
     - 98.7% (545 of 552)
     - 90%
   * - mutants, all modules
     - 29 of 30 caught
     - 26 of 30
   * - mutants, control logic
     - 19 of 20 caught
     - 14 of 20

No mutant was drawn in the new logic, and every line and branch of it is reached. The two survivors
are the root-gate enable terms that release 1.1's run also left (see `Verification`_).


Resets
======

``rst_n`` and ``rst_csr_n`` are asynchronous active-low inputs, and both clocks run while either is low.
Each goes through a two-flop synchronizer in its own domain, and ``rst_csr_n`` also through a second
one on ``clk`` for the register file. Every unit re-registers its domain's synchronizer output once on
the ungated clock and uses it as a synchronous active-high reset. The kit's scan flops have no reset
pin, so this keeps every flop scannable. Data registers of wide pipelines have no reset. Valid bits,
counters, line valid and filled bits and control state do.

A core reset discards every quad, invalidates both caches, restores the registers except the read-data
register and sets the expected quad ID back to 0. Returns for requests made before it are dropped by
the L2 side, which the cluster resets with the unit. A register-port reset clears only the handshake
logic on ``clk_csr`` and holds off the register file's accesses while it lasts. What each reset does at the ports, alone and together, is specified in the
Lapua-TMU interface (Resets).

No port may complete a transfer while the logic behind it is in reset. A handshake flop cleared by its
unit reset register would still be high in the first cycle of that reset, so the flops of
``pix_in_ready``, ``pix_out_valid``, ``l2_req_valid`` and ``l2_rsp_ready`` are cleared from the core
reset synchronizer's output instead, one edge ahead. The synchronizer's first flop samples the fall at
edge E0, its output is high from E1, and E2 sets the unit reset registers and clears these flops. They
are then low from the cycle between E2 and E3 until the reset ends, and transfers at E0, E1 and E2
complete normally. The root gates of ``tmu_l2`` and ``tmu_rob``, behind which ``l2_req_valid`` and the
output queue's valid bits sit, take the synchronizer output into their enable so that E2 reaches them.
On ``clk_csr`` the register-port side clears its request to the core, ``csr_ack`` and ``csr_rdata`` in
the same way at its own E2. ``csr_ack`` can therefore rise at E0 or E1 but not later, and ``csr_rdata``
is zero from E2 and holds zero until the next edge that raises ``csr_ack``.

The register-port side withdraws its request only at its E2, and the core may leave its own reset
before then, so the core must not take that request. The second synchronizer of ``rst_csr_n``
(``u_port_reset_core``) gives the register file a copy of that reset in ``clk``. While the copy is
high, the register file latches no access, performs none and returns a pending one to idle, which also
releases a state write's hold on admission. A core that leaves reset while the register-port side is
in reset therefore waits, and a request that the side held when its reset began is cancelled. A write
not yet performed leaves its register at its value, which after a core reset is the reset value.

Minimum lengths
---------------

``rst_n`` must stay low for at least 16 ``clk`` cycles. The unit reset registers are set at E2, within
four cycles of the fall at the pin (one for the path, which the SDC bounds at one period, one to the
sampling edge and two to E2). A root clock gate opens one edge after its unit reset rises, because
reset is part of its enable, and one gated edge then clears every valid bit, tag, count and state
machine. That is six cycles. The rest of the length is set by the register port. An acknowledge that
the core raised before its reset took effect (at E2 at the latest) stays high until E3, within five
cycles of the fall. If the ``clk_csr`` synchronizer catches it by then, it needs two more ``clk_csr``
periods (8 ns, nine ``clk`` cycles) to reach ``csr_ack``. Five plus nine is 14 of the 16 cycles
(14.2 ns), so such an acknowledge shows while ``rst_n`` is still low or not at all, which makes the
outcome of a core reset against a register access unambiguous.

``rst_csr_n`` must stay low for at least 8 ``clk_csr`` cycles (32 ns). Times below count from the fall
as the register-port side's synchronizer sees it. The SDC bounds the path from the pin to each of the
two synchronizers at 4 ns, so the core's copy can see the fall up to 4 ns earlier, and each
synchronizer sees the level low for at least 28 ns. The register-port side withdraws its request at its
E2, within three ``clk_csr`` edges (12 ns). The core sees the request fall within three ``clk`` cycles
(2.7 ns), so by about 15 ns, or 19 ns counted from the fall as its copy sees it. The copy rises within
two ``clk`` edges (1.8 ns) of the fall reaching its synchronizer and falls within two ``clk`` edges
after the rise reaches it, at least 28 ns after that fall. So the core cancels an access that it had
not performed when its copy rose, and the withdrawn request is long gone before the core takes
accesses again. An acknowledge that the core had raised drops at the next ``clk`` edge after the
request falls, before the side's E3, and reaches the register-port side at E4, about 20 ns after the
fall, while that side is still in reset. The crossing is therefore idle before the side leaves reset.
The side's idle state also waits for the synchronized acknowledge to be low, so a shorter reset would
not corrupt an access either.


Clock gating
============

Gating has two levels. Each unit has a root gate (``tmu_clock_gate``, ``ICGx1_ASAP7_75t_R``) early in
the tree, whose enable is a flop on the ungated clock set one cycle before work arrives (the upstream's
valid-next or the unit's own busy) and ORed with the unit reset. Below it each pipeline register bank is
written with an enable, and synthesis infers one leaf gate per enable. No leaf gate is instantiated by
hand. Every gate's SE pin takes ``scan_en``.

Work that arrives unannounced has no cycle of warning, so these stay on the ungated branch:

* the ``pix_in`` input register (gated by its own handshake), beat counter, admission logic and
  quads-in-flight counter
* the L2 return register (gated by the port's ready and the outstanding count) and the two L2
  request registers
* in every unit, the input skid's valid, ready and select flops and the first register that can take
  a beat in the cycle it arrives, written with an enable (the ``tmu_addr1`` and ``tmu_addr2`` first
  stages, the row stage of each filter, the ``tmu_fetch1`` skid and allocating stage, the
  ``tmu_fetch2`` input buffer and allocate stage), because the root gate opens only in the cycle after
  the beat is offered
* the sticky sequence error and, from release 1.2, the line-fetch event flops in ``tmu_l2`` and the
  line-fetch counters in ``tmu_csr_core`` (see `Line-fetch counters (release 1.2)`_)
* every synchronizer, in both clock domains
* every per-unit reset flop and root-gate enable flop
* the ``clk_csr`` side of the crossing, which is not gated at all

Idle power
----------

With no quad in flight and the clocks running, every root gate is closed. The idle power is then the
clock tree up to the root gates, the flops on the ungated branch that have no enable of their own
(reset, gate-enable and synchronizer flops, the per-byte skid selects and the local copies of the bump
format), and leakage. Against a full load in which some 11,000 flops are clocked every cycle, the
switching part is a few percent. Leakage is what decides the ratio, and at 100 C it is about seven
times that at 25 C. The project's idle-power script therefore measures both windows at TT and at SS
(0.63 V, 100 C) and holds the worse ratio to the specification's 15%. In run r24 the ratio is 5.27%
at TT and 9.94% at SS, where leakage is 1.62 of the 2.94 mW idle.


Scan
====

Every flop is a scan flop. Synthesis maps to ``DFFHQNx1`` and a script swaps each for ``SDFHx1`` (0.0729
um2 larger) before placement. Eight chains are stitched in placement order: chains 0 to 6 on ``clk``,
1,566 or 1,567 flops each at stitching (a flop or two more or fewer once the chain ends have moved,
Clock tree), and chain 7 on ``clk_csr`` with 86 (run r19). Chain ends are the ``scan_in[7:0]`` and
``scan_out[7:0]`` pins on the south edge. In the RTL ``scan_in`` is unread and ``scan_out`` is tied
low, and the scan script connects them. In ``shift`` both clocks run at 5.0 ns with ``scan_en`` high,
which also forces every clock gate open.


Floorplan
=========

The core is about 170 x 113 um (1.50:1) at 53% utilization, counted as cell area plus macro area over
core area on the netlist after the scan swap. The outline is set from that netlist and fixed at RTL
freeze. Data flows west to east and misses go north.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - region
     - contents
   * - west, x 0-40
     - input register, bump address generation, first-cache tags
   * - west-centre, x 40-80
     - first-cache banks as a 2x2 cluster in the north half (the two columns mirrored, pins facing a
       10 um channel, 39.3 um wide), coordinate buffer and its record flops in the south half, bump
       filter and transform between them
   * - centre, x 75-95
     - environment address generation, second-cache tags and the allocate loop, kept compact
   * - north, x 92-146
     - second-cache banks along the north edge in two mirrored pairs, each pair facing its own 10 um
       channel (8.36 + 10 + 8.36 = 26.7 um a pair, 53.4 um in all), environment filter below them at
       the read-data pins
   * - east, x 146-170
     - luminance apply, reorder buffer with its pins west, output register
   * - north edge, x 40-92
     - L2 request and return registers, with the return bus re-registered toward each bank group
   * - south centre
     - register file and crossing, clock and reset pins and synchronizers

The coordinates are those of the plan's 170 um core. The floorplan scripts scale them with the core
width that the flow sets from the netlist after the scan swap, which is 189.70 x 126.36 um for the
netlist in `Sizing`_.

The RTL is frozen at the RTL of commit 3b089c0, and the outline with it. The die is 191.862 x 128.52 um
(24,658 um2) and the core 189.702 x 126.36 um (23,971 um2), 1.08 um inside the die on every side.
Standard cells and macros take 53.70% of the core on the floorplan after the scan swap
(``scripts/cell_figures.tcl``). A later change of the RTL needs a reason from a report, a review or a
failing test, and goes in as an ECO if the database is to be kept.

Macros are placed in R0 or MY only, turning the pin edge toward their logic, with at least 10 um of
channel at every pin edge for hold buffers. The floorplan script finds macros and pins by query, and a
CI script (``scripts/check_floorplan.tcl``) holds the placed design to this table: macros inside their
regions without overlap, pin edges facing their logic, channel widths, utilization, pin sides and
routing layers.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 24

   * - edge
     - ports
     - pins
     - layer
   * - west
     - ``pix_in_*``
     - 114
     - M4
   * - east
     - ``pix_out_*``
     - 34
     - M4
   * - north
     - ``l2_*``, placed over x 20-92
     - 300
     - M5
   * - south
     - ``csr_*``, clocks, resets, ``scan_*``
     - 104
     - M5

Signals route on M1 to M7. M8 and M9 carry power only.

Power grid
----------

The grid has M1 and M2 rails under the cells, M5 straps every 5.4 um, M6 straps every 2.7 um and a
mesh of M7, M8 and M9 straps every 10.8 um. The M5 straps run over the macros and pick up their M4
supply bars. The block's supply pins (``VDD``, ``VSS``) are the M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 18 32

   * - layer
     - width (um)
     - pitch (um)
     - direction
     - connects to
   * - M1, M2
     - 0.018
     - 0.54
     - rails
     - M5 through via stacks
   * - M5
     - 0.12
     - 5.4
     - vertical
     - M6, macro M4 bars
   * - M6
     - 0.288
     - 2.7
     - horizontal
     - M7 (cut pitch 0.34 x 0.08 um)
   * - M7
     - 0.544
     - 10.8
     - vertical
     - M8
   * - M8
     - 1.6
     - 10.8
     - horizontal
     - M9 (cut pitch 0.114 um)
   * - M9
     - 1.6
     - 10.8
     - vertical
     - block pins

Static drop must stay within 3% of the supply on each rail, measured from the M9 pins at the
sign-off power corner (TT, 0.7 V), so 21 mV. The current comes from the workload's power at that
corner: 71.4 mW in run r07, 102 mA a rail, of which the ten macros draw about 30 mW (estimate, from
the abstract SRAM models). A ``fakeram`` bank draws 2.5 mW and each register file 5 mW, all through
its M4 bars, so the drop peaks at the macros and most of all at the reorder buffer's register file on
the east edge.

The grid was sized with an estimate that runs OpenROAD's static analysis on a placed database with
each instance's workload power from sign-off's power report and the kit's sheet resistances
(``scripts/grid_estimate.tcl``). On the routed run r07 it read 3.50% where sign-off read 4.45%, so
we count on sign-off reading about 1.27 times the estimate. Setting one layer's resistance near zero
in turn shows where the r07 grid (M6 at 5.4 um, M7 to M9 at 21.6 um) lost its drop:

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - layer set near zero
     - estimate (%)
   * - none
     - 3.50
   * - M5
     - 1.97
   * - M6
     - 1.89
   * - M1 to M4 and V1 to V4
     - 2.00
   * - M7
     - 2.93
   * - M8
     - 3.15
   * - V5, V6
     - 3.25
   * - V7, V8
     - 3.42

M5, M6 and the via stacks under them carry the current sideways to the nearest M7 strap, so the
upper mesh pitch and the M6 pitch set the drop. On the placed database of r07 (3.35% VDD and 3.45%
VSS with its own grid), halving the M7 to M9 pitch alone gave 2.03%, and adding M6 straps at 2.7 um
gave 1.46% on both rails, about 1.9% expected at sign-off. Widening M6 to 0.576 um instead gave
1.73%, and M5 straps at 2.7 um with the r07 mesh 2.91%. Denser M5 straps were left out,
because each one adds a via stack through M3 and M4, where the signal wiring is densest. M6 and M7
carried 22,400 um and 1,300 um of signal wire in r07, well under their capacity, so the extra
straps (a quarter of the M6 tracks and a fifth of the M7 tracks) cost no routing; M8 and M9 carry
power only.

Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - item
     - value
     - derivation
   * - ``clk`` period
     - 889 ps
     - 1 / 1.125 GHz
   * - setup, hold uncertainty
     - 27 ps, 8 ps
     - the specification's, about 3% and 1% of the period
   * - pixel-port input and output delay
     - 356 ps
     - 0.40 x 889, the neighbours sit in the same cluster
   * - L2-port input and output delay
     - 489 ps
     - 0.55 x 889, the crossbar is far
   * - register-port input and output delay
     - 2.0 ns
     - 0.50 x 4.0 ns
   * - left for the block at a pixel port
     - 506 ps
     - 889 - 356 - 27, a buffer and a wire to the port register
   * - left for the block at an L2 port
     - 373 ps
     - 889 - 489 - 27, which is why every L2 port is registered at the pin
   * - macro access, ``fakeram7_256x32``
     - 240 ps
     - 218 ps typical + 10% derate (estimate)
   * - allocate loop
     - 610-780 ps
     - about 13 gate levels at SS without SLVT, against 862 ps (estimate)
   * - first-cache read to the filter lanes
     - about 430 ps
     - macro access plus the 4:1 crossbar (estimate)

Port delays are taken against the mean clock arrival. SLVT cells are allowed on at most 35% of cells
and LVT is unrestricted. Hold is checked at FF (0.77 V, 0 C) as well as SS.


Derived sizes and margins
=========================

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - item
     - size
     - derivation
   * - quads in flight
     - 32, count 6 bits
     - 5-bit quad ID, each ID in flight once
   * - coordinate buffer
     - 128 x 64
     - 32 quads x 4 pixels, 24 + 24 + 8 + 8 bits
   * - parked record
     - 128 x 16 flops
     - one per coordinate-buffer entry
   * - reorder buffer
     - 64 x 64
     - 32 quads x 2 words, two 32-bit pixels a word
   * - first-cache count
     - 8 bits
     - one reference a line from each of at most 128 pixels in flight, above the 127 of 7 bits
   * - second-cache count
     - 4 bits
     - 8 waiting pixels, the allocate and bypass stages and one pending release give at most 11, above
       the 7 of 3 bits
   * - first-cache bank
     - 64 words
     - 16 lines x 16 texels / 4 banks
   * - second-cache bank
     - 256 words
     - 64 lines x 16 texels / 4 banks
   * - L2 outstanding
     - 16
     - FIFO of ``{cache, slot}``, 7 bits an entry
   * - F_du, F_dv
     - 24 bits signed
     - at most 128 x 65536 = 2^23 in magnitude
   * - F_L
     - 25 bits
     - at most 256 x 65536 = 2^24
   * - X_s, X_t
     - 41 bits signed
     - two products of at most 2^15 x 2^23
   * - offset, shifted coordinate
     - S5.20
     - offset at most 16, coordinate below 24 in magnitude
   * - Y
     - 42 bits signed
     - two terms of at most 2^39 in magnitude
   * - lum
     - 13 bits
     - 0 to 4096
   * - F_c
     - 24 bits
     - at most 255 x 65536
   * - F_c x lum
     - 36 bits
     - at most 255 x 2^16 x 2^12
   * - area per cell
     - about 0.165 um2
     - 19,210 um2 x 0.53 = 10,181 um2, less 2,271 um2 of macros, over 48,000 cells
   * - scan swap
     - about 550 um2
     - about 7,500 flops x 0.0729 um2, near 3 points of utilization, counted in the 53%

The area, flop count and timing figures above are the plan's estimates. The synthesized figures are
given in `Sizing`_.


Sizing
======

``TEXELS_PER_CLOCK`` ships at 4. The Lapua-TMU requirements (Scope) estimate the block at about
48,000 placed cells, and the sign-off limits set the planned size at 96,000 cells, a ceiling at twice
that estimate. The size check holds the synthesized count to 1.5 times the planned size. The figures
below are those of run r07 (RTL of commit 3b089c0), taken from its synthesis netlist and its final
database.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - plan
     - run r07
   * - standard cells after synthesis
     - about 48,000
     - 74,571, with 11,019 flops, 323 clock gates and 6,169 buffers
   * - standard cells placed and routed
     - about 48,000
     - 89,407, without tap, fill and decap cells
   * - flops
     - about 7,500
     - 11,019
   * - macros
     - 10
     - 10
   * - hit throughput
     - one pixel a clock
     - 1,000 pixels a 1,000 cycles (``hit_pixels_per_kcycle``)
   * - hit latency
     - at most 13 cycles to the second tags, 24 to the output
     - 13 and 23 cycles

Flow stages add cells of their own, so the placed count is made up as follows. The flow removes the
buffers of the synthesis netlist before placement and puts in its own.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - placed cells
     - run r07
     - run r09
     - instance names
   * - logic from synthesis, tie cells included
     - 68,495
     - 67,517
     - synthesis names
   * - hold buffers
     - 13,338
     - 5,149
     - ``hold*``
   * - timing-repair buffers at placement
     - 4,127
     - 3,998
     - ``place*``
   * - port buffers
     - 531
     - 531
     - ``input*``, ``output*``
   * - timing-repair buffers after the tree and global route
     - 431
     - 536
     - ``rebuffer*``, ``clone*``, ``wire*``, ``split*``
   * - scan-enable tree
     - -
     - 293
     - ``scan_enable*``
   * - clock buffers and inverters
     - 2,485
     - 2,341
     - ``clkbuf*``, ``clkload*``, ``delaybuf*``, ``macro_clock*``
   * - total
     - 89,407
     - 80,365
     -
   * - tap and row-end cells, not counted above
     - 3,661
     - 3,661
     - ``TAP_*``, ``PHY_EDGE_ROW_*``

Run r09 (RTL of commit 288fe56) synthesizes to 73,551 cells with 11,051 flops. Its hold buffers fell
by 61% from r07, because the scan chains no longer hop between clock branches and the port budgets
of the flow's SDC now come from each corner's own reference register (run records r08 and r09).
The table by unit below is that of run r07.

By unit, a cell is counted with the top-level instance in its name. The netlist leaves most
combinational cells unnamed, so such a cell, and every buffer that the flow adds, is counted with the
unit of the nearest register or macro that it feeds. The few that feed none are counted with the
nearest one that feeds them. Clock buffers and taps are left out of the units.

.. list-table::
   :header-rows: 1
   :widths: 24 14 10 10 14 14 14

   * - unit
     - synthesis
     - flops
     - macros
     - placed
     - of which hold
     - of which repair
   * - ``u_pix_in``
     - 542
     - 225
     - 0
     - 1,221
     - 576
     - 128
   * - ``u_addr1``
     - 1,643
     - 250
     - 0
     - 2,131
     - 451
     - 163
   * - ``u_fetch1``
     - 15,578
     - 3,916
     - 5
     - 19,605
     - 4,480
     - 649
   * - ``u_bump``
     - 21,860
     - 1,140
     - 0
     - 22,861
     - 1,304
     - 1,334
   * - ``u_addr2``
     - 1,521
     - 241
     - 0
     - 1,649
     - 203
     - 59
   * - ``u_fetch2``
     - 12,429
     - 3,180
     - 4
     - 15,461
     - 3,179
     - 594
   * - ``u_env``
     - 16,738
     - 978
     - 0
     - 17,862
     - 1,001
     - 1,517
   * - ``u_rob``
     - 1,458
     - 243
     - 1
     - 1,460
     - 180
     - 121
   * - ``u_l2``
     - 1,135
     - 510
     - 0
     - 3,055
     - 1,638
     - 363
   * - ``u_csr``
     - 1,646
     - 321
     - 0
     - 1,557
     - 307
     - 156
   * - top level (reset synchronizers and flops, tie cells of constant outputs)
     - 21
     - 15
     - 0
     - 60
     - 19
     - 5
   * - clock tree
     - 0
     - 0
     - 0
     - 2,485
     - 0
     - 0
   * - total
     - 74,571
     - 11,019
     - 10
     - 89,407
     - 13,338
     - 5,089

The count above the estimate is what one pixel a clock costs in this kit. To take a pixel every
cycle, each filter weights every channel of all four texels in the same cycle, and at 889 ps that
arithmetic is cut into many short stages, each with its own wide pipeline register. The two filter
units (``u_bump`` and ``u_env``) hold 38,598 cells, 52% of the synthesized total. Their products and
sums are carry-save trees, and synthesis does not map to the kit's multi-output full adder (``FAx1``),
so each full adder becomes a majority cell and XNOR cells (the netlist has 3,510 ``MAJx2`` and 7,318
``XNOR2x2``). The two caches must also take one lookup per parity class every cycle and let the next
pixel see the allocation, so their tags, reference counts, pseudo-LRU bits, parked records and wait
queue are flops. ``u_fetch1`` and ``u_fetch2`` hold 7,096 of the 11,019 flops and 28,007 cells at
synthesis.

Most of the 20,912 cells that the flow adds on top of the synthesized logic come with full scan and
the clock tree rather than with throughput. Half of the hold buffers (6,663) sit on chains that end
only at scan-in pins, because the flow times the shift paths at the functional clock, where the scan
hop between two flops under different clock gates is shorter than their clock skew at FF. Another
1,656 lie on paths from input ports (791 on ``l2_rsp_data`` alone), whose minimum input delay is zero
while the tree delays the capturing clock.

Release 1.1 halves the hold buffers. The tree step's hold repair may use the kit's hold buffer
``HB4xp67``, which gives about 35 ps at FF for 0.102 um2, where ``BUFx2`` gives about 15 ps for
0.073 um2. The repair after global routing keeps ``BUFx2``. ``make hold-report`` classes each hold
buffer by the worst FF hold path through it, in the functional mode. Release 1.0.1 is run r15's final
database. Release 1.1 is the routed database of runs r18 and r19, which are byte-equal; the ECO stage
after it changes only threshold voltages.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - hold buffers
     - release 1.0.1
     - release 1.1
     - change
   * - all
     - 5,174 (``BUFx2``)
     - 2,787 (2,586 ``HB4xp67``, 201 ``BUFx2`` and ``BUFx4``)
     - -46%
   * - ending at a functional data pin
     - 3,686
     - 1,670
     - -55%
   * - ending at a scan-in pin
     - 869
     - 626
     - -28%
   * - ending at a macro input
     - 619
     - 491
     - -21%
   * - starting at an input port
     - 2,218
     - 773
     - -65%
   * - register to register, both in one root clock branch
     - 835
     - 709
     - -15%
   * - from ``u_fetch1``'s root branch to ``u_bump``'s
     - 402
     - 173
     - -57%
   * - from the leaf gate ``_131302_`` on the root net to ``u_fetch2``'s root branch
     - 389
     - 188
     - -52%

The count stays above the release's target of 2,600. Every hold path still needs the same delay:
the 8 ps hold uncertainty, the tree step's 10 ps margin, 5% OCV on each side of the clock paths that
are not shared, and the skew between branches. Only the cell that gives the delay changed. The
largest remaining classes are paths inside one root branch (709) and from input ports (773). The
input-port paths have a minimum input delay of zero against the registers' mean arrival. The
branch-pair counts follow the same pairs as before, so the balance step did not remove the cause.

A smaller parameter does not bring the count back. At 2 (and at 3, which builds the same filter) one
row blender serves both rows on consecutive cycles, so each filter takes a pixel every other cycle
and has one more stage. The allocate stage then moves to cycle 14 and the output to cycle 25 for a
pixel that finds the filter free, past the bounds of 13 and 24 cycles, and a pixel that waits behind
others in front of the bump filter leaves by cycle 38 (see `Pipeline`_). The throughput halves. Of
the accepted values 2 to 4, only 4 meets the latency bounds. The earlier unit syntheses of the two
filters saved about 4,000 cells with the single row blender (``tmu_bump`` 33,315 to 31,771,
``tmu_env`` 25,931 to 23,252), which would still leave the design near 70,000 synthesized cells.

Against the estimate of about 48,000, run r07 has 1.55 times as many cells at synthesis and 1.86 times
as many placed. The synthesized count is 0.78 times the planned 96,000, inside the size check's 1.5,
and the outline grew with the count because utilization is held at 53%.


Release 1.2 layout ECO
======================

Release 1.2 adds the line-fetch counters as an ECO on release 1.1's final database, as make builds it
from the committed files. Its scripts in ``eco/flow/`` and the ``fetches-*`` targets ran on that
database at commit 14293a3. Release 1.1.1 changes the RTL and is laid out anew, so ``make signoff`` and
CI no longer run them, and they stay in the tree for a later ECO. The RTL and test change is a patch in
``eco/`` that make applies to a copy in ``build/eco/src``. The copy is synthesized again by the flow's own synthesis, but only to give
equivalence its reference netlist. The layout takes nothing from that netlist except the register
names.

Added logic
-----------

The added logic is written once more in ``eco/flow/fetches_logic.v``, in terms of release 1.1's
signals as the netlist has them: every release flop is an ``SDFHx1`` with only a ``QN`` output, so the
inputs are those inverted outputs, and the outputs are the new D inputs of the 32 read-data flops.
Yosys maps it at SS with the flow's cell restrictions, in LVT and RVT, and the flops go in as
``SDFHx1_ASAP7_75t_L`` under the patched RTL's register names (``u_l2.bump_fetch``,
``u_csr.u_core.bump_fetches[0]`` and so on). A read selector sits in front of each read-data D pin,
and the release's read decode is left in place, so no release cell is removed. The selector also
gives ``ID`` its new revision, 0x02, in bits 1:0. One buffer keeps the 32 counter resets off the
release's reset net.

.. list-table:: Patch size (run r21)
   :header-rows: 1
   :widths: 50 15 35

   * - item
     - cells
     - note
   * - event flops
     - 2
     - at the L2 request register
   * - counter flops
     - 32
     - between the register file and the read-data register
   * - counter, clear and select logic
     - 188
     - incrementers, saturation, clear and reset terms, 32 selectors, one reset copy
   * - leaf clock buffers
     - 2
     - ``BUFx16f``, one per group
   * - buffers from repair of the new nets
     - 6
     - on the counters' clear net, which has 62 loads
   * - estimate of the patch
     - 230
     - of them 34 flops, about 31 um2 (0.3% of the standard-cell area)

The frozen goals follow from this estimate: at most 300 cells added (1.3 times the estimate, within
the review's bound of twice it), none removed or moved, and at most 100 resized, about the 85 swaps
that release 1.1's own closing passes made. The rerouted nets are recorded without a bound until a
routed ECO database shows what the router does.

Placement, clock and scan
-------------------------

Each new cell starts at its group's place (the L2 request register for the two event flops, the
centre of the read-data flops for the rest) and is then moved twenty times to the mean of the pins
it connects to, with release pins fixed. It then takes the nearest run of filler and decap cells in a
row that is wide enough. Only the fill under it is removed, and the slivers beside it are filled again
after routing. No release cell moves. In the trial on run r19's database 307 fill cells made room,
and no cell landed more than 10.0 um from its target.

Each group has its own leaf buffer on the ungated register tree, of the leaves' type and fed by the
net that feeds the nearest ungated leaf buffer, so that the new flops are clocked about with the other
ungated flops. Release 1.1's clock-pin check at TT runs again over the whole tree afterwards.

The new flops join the scan chain at the nearest flop on the ungated core clock, in order of distance
from its scan input, and take that flop's scan-enable net. The two event flops join chain 4 at
``u_l2.rsp_beat`` and the 32 counters chain 3 at a ``u_bump`` skid select, so chain 4 has 1,569 flops
and chain 3 has 1,599. Each added flop inverts, as every ``SDFHx1`` does, and the scan-shift check
traces the polarity from the netlist.

Routing and closing
-------------------

Every net whose pins change is routed again from new guides: the taps of release signals, the old
read-decode nets, the leaf feeds, two scan-enable nets and two chain links (61 release nets in the
trial), with the 191 new nets. As in the leaf-clock split, kept clock wires lose their
double-spacing rule while the router works. A pin that the router finds without an access point gets
its net routed again, and nets named in markers left after routing are routed again, three rounds at
most, before the stage fails. Then the release's closing passes run again over the whole design,
since rerouting moves neighbouring wires: the register clock pins at TT (with the arrival shift of
every pin against release 1.1), the port registers at SS and FF, and the setup, hold and check swaps.
Fill, GDS and the hand-off views come from the result.

The route does not close yet. In runs r22 and r23 the router's iterations ended with 720 markers that
none of them cleared, most of them shorts and end-of-line keep-outs on M2 to M4. They lie between a
new or rerouted net and a kept release net, or between two release nets of which one was rerouted,
for example the chain link out of ``u_l2.fill_slot[4]``, which now runs along an M2 track that kept
wires fill. This suggests that the router does not move kept wires here, while the incremental
global route sent the changed nets through full tracks. That was read from the report and not tested. The nets named in the markers are then routed again, three
rounds at most, before the stage fails.


Verification
============

The reference model (``model/tmu_model.py``) follows `Arithmetic`_ and nothing else. The top-level
testbench (``tb/tmu_tb.sv``, with the L2 responder in ``tb/tmu_tb_l2.sv``) drives only the ports of
``tmu`` and compares every result on ``pix_out`` with the model's value. Its inputs are the case files
in ``tests/cases/``, one per run, which ``tests/gen_cases.py`` writes from the model together with the
texture memory that the model read. A run is selected with ``+test=NAME`` and ends with ``BENCH PASS``
or ``BENCH FAIL``.

Besides the results, the testbench checks the port rules of the Lapua-TMU interface: a result offered
on ``pix_out`` is held until taken, an L2 request is held while not ready, ``l2_rsp_ready`` is low in
the cycle after each beat taken, every port handshake output is low from the fourth rising edge
after a reset's fall until the reset ends (the transfers at the first three edges complete), each
ready is high within eight cycles after ``rst_n`` rises, at most 16 lines are outstanding, and every
register reads back as written. In seven runs (all but ``idle_wake``, ``csr_resets``, ``resets``,
``random_state`` and ``registers``) a line must also not be requested again while its first request
is outstanding. Each run varies the input gaps, the
``pix_out`` back-pressure and the L2 latency and back-pressure. A watchdog fails a run that stops
making progress.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it covers
   * - ``workload``
     - Both caches are warmed with 128 quads on small maps, then four passes in which every fetch hits.
       It measures ``hit_pixels_per_kcycle`` (1000) and ``max_hit_latency_cycles`` (23), and ends with
       300 idle cycles with the unit enabled, which give the activity for the power figures.
   * - ``victim_reuse``
     - A new block followed by the victim's old block, and repeated misses on one block, in every class
       of the first cache, every set of the second and both at once, with fast and slow L2. Its
       ``recent`` segment fills a set with four misses and then misses between two uses of the most
       recently used block, in every set of every class. That block must survive every miss, and the
       testbench counts each line's L2 requests against the count that any correct cache makes (one
       for every block).
   * - ``set_full_hold``
     - Every way of a set referenced while the same pixel's other classes hit and miss, held 30 to 60
       cycles behind slow fills, in both caches. Its ``release`` segment holds three ways with three,
       two and one waiting pixels behind a slow miss in another class, so a new block must take the
       fourth way, and the fourth block, used again, waits until the waiting pixels free a way. Each
       line's L2 requests are counted as in ``victim_reuse``.
   * - ``park_records``
     - Parked pixels with equal in-block offsets whose first blocks lie in different classes, such as
       texels (5, 1) and (1, 1), and clamped 16-texel maps at columns 7 and 15 and the left edge, in both
       caches.
   * - ``csr_during_traffic``
     - A state write that reaches the core at each of the four beat positions of a quad, and state
       writes issued anywhere in a running all-hit stream. Every quad must use the old or the new state
       whole, the write must be acknowledged while the stream is still being taken, and the register
       reads back.
   * - ``idle_wake``
     - Quads after 50 to 300 idle cycles, and a quad right after a core reset, a register-port reset
       and both.
   * - ``csr_resets``
     - ``rst_csr_n`` at its minimum length under a write that waits for the drain, then a read.
       Requests withdrawn by ``rst_csr_n`` before their acknowledge. ``rst_n`` in each ``clk`` cycle of
       a read's acknowledge window, and a read held across a core reset followed by two more.
   * - ``resets``
     - Each reset alone and both together at their minimum lengths in mid-traffic, with a beat and a
       read in the first cycle after. Accesses raised during a core reset. A core reset in each ``clk``
       cycle of a register transfer, and a register-port reset, alone and with a core reset, in each
       ``clk_csr`` cycle.
   * - ``random_state``
     - Nine random states (sizes, wrap modes, matrices, luminance), four S5.20 extremes with full-scale
       matrices and environment coordinates near +-8, and three segments of pixels chosen so that a
       flip of any bit of any intermediate value changes some result. Slow random L2 and output
       back-pressure.
   * - ``seq_error``
     - Quad IDs out of sequence, the sticky ``STATUS`` bit and its write-1 clear, the ID wrap at 32, a
       clear racing a new error, and the quads-in-flight count with the output stopped.
   * - ``misses_backpressure``
     - Admission stops at 32 quads with the output stopped. 128 pixels park while the L2 returns
       nothing. Every pixel misses in both caches while the output stops for long stretches.
   * - ``registers``
     - Reset values, the read-only ``ID``, unmapped addresses, ignored address bits, every bit of every
       register, log2 sizes stored clamped, then traffic on the state written through the port.

The unit benches of ``tmu_pix_in``, ``tmu_rob``, ``tmu_l2`` and ``tmu_csr`` check that each of the
unit's port handshake outputs is low in the first cycle of its unit reset. A unit bench of
``tmu_csr`` and a top-level run check both resets overlapping with a write pending, with ``rst_csr_n``
falling 2 to 6 ns after ``rst_n``.

The RTL carries these assertions, and a run fails on any of them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - module
     - assertions
   * - ``tmu_fetch1``
     - no two valid lines of a class hold one tag, a victim never waits for its fill, a count never
       wraps and an allocated line has no reference or pending release, a fill finds its line valid
       and not filled, a replay reads only filled lines
   * - ``tmu_fetch1_request``, ``tmu_fetch1_park``, ``tmu_fetch1_output``
     - the request queue never overflows, a pixel is never parked twice, the output stage never
       overflows
   * - ``tmu_fetch2_class``
     - no two valid ways of a set hold one tag, a victim is never waiting for its fill, a fill finds
       its way waiting, at most one set is selected and at most one way hits
   * - ``tmu_fetch2_set``
     - a count never wraps up or down, and its zero and one flags match it
   * - ``tmu_fetch2_queue``, ``tmu_fetch2``
     - the wait queue never overflows or pops an unready head, ready is never high with the skid
       full, a pixel taken into an empty input reaches the allocate stage in the next cycle, and
       invalidation comes only when the cache is idle
   * - ``tmu_regfile_128x64``, ``tmu_regfile_64x64``
     - no read of a word written in the same cycle

The sign-off command runs the 12 runs on the RTL together with coverage and mutants (``signoff run
signoff/tmu.toml --only lock,design,bench,coverage,mutants``). One such run on the current RTL gave:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - result
     - bar
   * - bench
     - all 12 runs pass
     - every run passes
   * - coverage, lines
     - 99.8% (1,326 of 1,328)
     - 90%
   * - coverage, branches
     - 98.7% (531 of 538)
     - 90%
   * - mutants, all modules
     - 29 of 30 caught
     - 26 of 30
   * - mutants, control logic
     - 19 of 20 caught
     - 14 of 20

Coverage has no exclusions and no pragma that switches it off. What it does not reach is the logic
that only a stalled ``tmu_env`` would use (its branches for a result that cannot be handed on, and the
spare entry of the second cache's output stage), and the saturation in luminance apply, which cannot
trigger because lum never exceeds 1.0. The reorder buffer never back-pressures, because every admitted
quad already owns its two words, so ``tmu_env`` never stalls. The stall logic is kept so that every
link follows the valid/ready protocol, and that includes the ready of the input skid of ``tmu_env``,
which is never needed. An earlier draw of the mutants check left that ready stuck high as a survivor
for this reason.

Both survivors of the run above are terms of a root clock gate's enable, which decides only when the
gate is open. In operation neither changes a result or a handshake, so no port can show them:

* ``tmu_l2``, the ``c1_held`` term of the root-gate enable, stuck at 0. A first-cache request held in
  ``tmu_l2`` always belongs to a pixel that is still in flight, so the quads-in-flight term keeps the
  gate open whenever this term is set. The term is redundant in every state the design can reach, but
  the proof from a start of zeros did not settle it in the time the check allows.
* ``tmu_fetch1``, the ``busy`` term of the root-gate enable, stuck at 1. The gate then never closes.
  After a reset, with no work, every register behind it either has its enable off or loads the value
  it already holds, so the ports see the same cycles and only the idle clock power grows. The check's
  proof starts from all zeros without a reset and finds a difference in its first frame, so it does
  not remove this mutant.

Project checks
--------------

Five scripts cover the targets that the sign-off command does not measure, and
``scripts/own_checks.sh`` (``make own-checks``) runs them all on the final database. Each prints its
figures as ``FIGURE`` lines and fails on a miss, a missing tool or file, or a run that does not end.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - script
     - what it checks
     - bar
   * - ``scan_shift.sh``
     - Traces every chain from ``scan_out`` back to ``scan_in`` in the netlist, checks that every flop
       is a scan flop on exactly one chain and that every SE pin, clock gates included, comes from
       ``scan_en``, then shifts every chain with ``scan_en`` high and both clocks at 200 MHz (zeros, a
       walking one and a random pattern twice the chain's length). The delay and inversion seen at
       each ``scan_out`` must equal the traced length and the parity of its SDFH outputs.
     - every bit
   * - ``reset_sim.sh``
     - Icarus, every flop at X, both resets held for their minimum lengths from power-up, data inputs
       X while their valid or request is low. ``pix_in_ready``, ``pix_out_valid``, ``l2_req_valid``,
       ``l2_rsp_ready`` and ``scan_out`` must be 0 or 1 at every falling ``clk`` edge from the sixth
       rising edge of the reset on, and ``csr_ack`` from the fourth ``clk_csr`` edge, through register
       accesses and eight quads. Data outputs are checked only while their valid or a read's
       acknowledge is high. Icarus cannot compile concurrent assertions, so this run leaves them out.
     - no X or Z
   * - ``tag_latency.sh``
     - Counts, for every pixel of an all-hit stream and for every pixel of three streams with misses
       that neither parked nor met a stall, the edges from its entry to the end of its first cycle in
       the second cache's allocate stage (``second_tag_latency_cycles``).
     - at most 13
   * - ``cell_figures.tcl``
     - Utilization on the floorplan after the scan swap (standard cells and macros over the core,
       taps left out), and the share of ``_SL`` cells among the standard cells of the final database
       (taps, fill and decaps left out).
     - 53% +-1, SLVT at most 35%
   * - ``power_windows.sh``
     - Runs ``+test=workload`` on the netlist with cell models made from the kit's Liberty functions,
       dumps the full-load window (``load_start_ns`` to ``load_end_ns``) and the idle window
       (``idle_start_ns`` to ``idle_end_ns``) each in a run of its own, and reports standard-cell power
       for each at TT and at SS, one session a corner, with the functional constraints and the flow's
       SPEF. Macro power is printed and left out of the ratio.
     - idle at most 15% of load at the worse corner

The simulations have no delays, so glitch power is not counted. The scan check shows connectivity
only, and shift timing is left to the shift mode of sign-off timing.
