===========================
Lapua-TMU interface
===========================

The block has four ports: pixels in on the west edge, results out on the east edge, the L2 port on the
north edge and the register port on the south edge, with the clocks, resets and scan pins. This page
gives everything that can be seen at them and is the reference for the testbench. The arithmetic of a
result is given in the Lapua-TMU specification (Arithmetic) and computed by the reference model
(``model/tmu_model.py``).


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 7 9 52

   * - name
     - width
     - dir
     - edge
     - clock
     - description
   * - ``clk``
     - 1
     - in
     - south
     -
     - core clock, 0.889 ns
   * - ``rst_n``
     - 1
     - in
     - south
     - async
     - core reset, active low
   * - ``clk_csr``
     - 1
     - in
     - south
     -
     - register-port clock, 4.0 ns, asynchronous to ``clk``
   * - ``rst_csr_n``
     - 1
     - in
     - south
     - async
     - register-port reset, active low
   * - ``pix_in_valid``
     - 1
     - in
     - west
     - ``clk``
     - a pixel beat is offered
   * - ``pix_in_ready``
     - 1
     - out
     - west
     - ``clk``
     - the block takes the beat
   * - ``pix_in_data``
     - 112
     - in
     - west
     - ``clk``
     - pixel beat
   * - ``pix_out_valid``
     - 1
     - out
     - east
     - ``clk``
     - a result is offered
   * - ``pix_out_ready``
     - 1
     - in
     - east
     - ``clk``
     - the cluster takes the result
   * - ``pix_out_data``
     - 32
     - out
     - east
     - ``clk``
     - result, R in 7:0, G in 15:8, B in 23:16, A in 31:24
   * - ``l2_req_valid``
     - 1
     - out
     - north
     - ``clk``
     - a line request is offered
   * - ``l2_req_ready``
     - 1
     - in
     - north
     - ``clk``
     - the L2 takes the request
   * - ``l2_req_data``
     - 40
     - out
     - north
     - ``clk``
     - line address (byte address / 64)
   * - ``l2_rsp_valid``
     - 1
     - in
     - north
     - ``clk``
     - a return beat is offered
   * - ``l2_rsp_ready``
     - 1
     - out
     - north
     - ``clk``
     - the block takes the beat
   * - ``l2_rsp_data``
     - 256
     - in
     - north
     - ``clk``
     - half a line, eight texels
   * - ``csr_req``
     - 1
     - in
     - south
     - ``clk_csr``
     - access request, four-phase
   * - ``csr_we``
     - 1
     - in
     - south
     - ``clk_csr``
     - 1 = write
   * - ``csr_addr``
     - 16
     - in
     - south
     - ``clk_csr``
     - byte address, bits 1:0 ignored
   * - ``csr_wdata``
     - 32
     - in
     - south
     - ``clk_csr``
     - write data
   * - ``csr_ack``
     - 1
     - out
     - south
     - ``clk_csr``
     - access acknowledged
   * - ``csr_rdata``
     - 32
     - out
     - south
     - ``clk_csr``
     - read data, valid while ``csr_ack`` is high
   * - ``scan_en``
     - 1
     - in
     - south
     - both
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - 8
     - in
     - south
     - both
     - chain inputs, chain 7 on ``clk_csr``
   * - ``scan_out``
     - 8
     - out
     - south
     - both
     - chain outputs

The pixel and L2 ports are valid/ready. A transfer takes place at a rising edge of ``clk`` at which
valid and ready are both high. A sender that raises valid holds it and its data unchanged until the
transfer. The block does so on ``pix_out`` and ``l2_req``, and expects it on ``pix_in`` and
``l2_rsp``.


Pixel input
===========

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - 23:0
     - bump s, S3.20
   * - 47:24
     - bump t, S3.20
   * - 71:48
     - environment s, S3.20
   * - 95:72
     - environment t, S3.20
   * - 100:96
     - quad ID
   * - 101
     - coverage, 1 = covered
   * - 111:102
     - reserved, ignored

A quad is four beats, pixels 0, 1, 2 and 3 in that order. The first beat after a core reset is beat 0
of a quad, and so is the beat after every beat 3.

Quad IDs are expected in sequence modulo 32, starting at 0 after a core reset. When beat 0 carries an
ID other than the expected one, the block sets ``STATUS.sequence_error`` and processes the quad as if it
had carried the expected ID. The expected ID then advances by one as usual. The ID field of beats 1 to 3
is ignored. Since results leave in arrival order, a wrong ID changes nothing at ``pix_out``.

An uncovered pixel (bit 101 low) gives the result 0 and makes no memory request, but it keeps its place
in the quad and in the output stream.

The block admits a new quad while fewer than 32 are in flight and no state write waits. A quad is in
flight from the acceptance of its beat 0 until its pixel 3 leaves ``pix_out``. While admission is held,
``pix_in_ready`` is low for a beat 0, and the remaining beats of a quad already started are still taken.
``pix_in_ready`` can also fall at any beat because of back-pressure inside the block.


Pixel output
============

Results leave in the order their beats arrived, four a quad. A result is computed as the reference
model's ``shade()`` does from the texture state that applied to its quad and the texture memory. With
every fetch hitting and ``pix_out_ready`` high, the block takes and returns one pixel a clock at
``TEXELS_PER_CLOCK`` = 4, and a result appears on ``pix_out`` at most 24 cycles after its beat was taken
(23 in this design).


Texture memory
==============

A texel is one 32-bit word.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - texture
     - 7:0
     - 15:8
     - 23:16
     - 31:24
   * - bump map
     - du, signed, value code/128
     - dv, signed, value code/128
     - L, unsigned, value (c + (c >> 7))/256
     - unused
   * - environment map
     - R
     - G
     - B
     - A

These decodes differ from the standard SNORM8 (max(code/127, -1)) and UNORM8 (code/255) conversions, so
a driver whose du and dv are standard SNORM8 scales its matrix by 128/127.

A texture is 2^lw x 2^lh texels (lw and lh from 2 to 11, so 4 to 2048 a side) and is stored as 4x4-texel
blocks of 64 bytes, one block a line. Block (bx, by) = (x >> 2, y >> 2) is at line address
``base + by * (W / 4) + bx``, where ``base`` is the texture's base register, itself a line address.
Inside the block, texel (x, y) is word ``(y & 3) * 4 + (x & 3)``. The line address is at most
2^32 - 1 + 2^18, so it never wraps in the 40 bits of ``l2_req_data``, whose upper bits are zero.

For example, texel (13, 6) of a 64 x 32 texture at base 0x1000 is in block (3, 1), at line
0x1000 + 1 * 16 + 3 = 0x1013, word 9. That is word 1 of the line's second beat, bits 63:32.


L2 port
=======

The block sends one request a line, with the line address on ``l2_req_data``, and holds the request
stable while ``l2_req_valid`` is high and ``l2_req_ready`` low. ``l2_req_valid`` is low in the cycle
after every request transfer, so at most one request leaves every two cycles. At most 16 requests are
outstanding, counted from the request's transfer to the transfer of its second return beat.

The L2 returns every line as two beats, in the order the requests were made. Beat 0 carries words 0 to 7
(texel rows 0 and 1) and beat 1 words 8 to 15, word i in bits ``32 * i + 31 : 32 * i``. The beats of one
line need not be adjacent in time, but the L2 never returns a beat for which no request is outstanding.

``l2_rsp_ready`` is the block's own. Each beat is written into the caches over two cycles (phase 0,
then phase 1), and the next beat can be taken at the edge that ends phase 1. ``l2_rsp_ready`` is
therefore low in the cycle after every beat taken and high in every other cycle except while a core
reset forces it low (`Resets`_), so the block takes at most one beat every two cycles. The L2 holds
``l2_rsp_valid`` and ``l2_rsp_data`` until the beat is taken.

A request is made only for a block of the four texels of a covered pixel in flight (T00 to T11 in the
Lapua-TMU specification, Arithmetic), a block whose weight is zero included, so when no quad is in
flight no request is outstanding. A block that several pixels need while it is resident in a cache or
being filled is requested once by that cache. The two caches request independently, so the same line
can be requested by both when the two textures overlap in memory.


Register port
=============

An access is a four-phase handshake on ``clk_csr``:

#. The master raises ``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata``, and holds all four
   stable while ``csr_req`` is high.
#. The block performs the access and raises ``csr_ack``. For a read, ``csr_rdata`` is valid and stable
   for as long as ``csr_ack`` is high.
#. The master lowers ``csr_req``.
#. The block lowers ``csr_ack``, and only then may the master raise the next request.

Inside, the ``clk_csr`` side captures the access in holding flops and raises its request to the core
when ``csr_req`` is high and the acknowledge from the core, as seen through its synchronizer, is low.
When that synchronized acknowledge rises, the side lowers its request to the core and raises
``csr_ack``. It holds ``csr_ack`` until ``csr_req`` is low and the synchronized acknowledge is low
again, and it forwards no new request before then. The core latches the access in the first cycle in
which its synchronized request is high, its own acknowledge is low and its own copy of ``rst_csr_n``,
synchronized into ``clk``, is high. It performs the access (a read loads the read-data register at
once, a state write waits until no quad is in flight) and then raises its acknowledge, which it holds
only while the synchronized request stays high. If the request falls or that copy of ``rst_csr_n``
falls before the access is performed, the access is cancelled. The core's read-data register has no
reset and loads only on a performed read. ``csr_rdata`` is a port register on ``clk_csr`` that takes it
at the edge that raises ``csr_ack``, so every output is driven by a register of its own clock and no
cycle is added.

A read takes about five ``clk_csr`` cycles from ``csr_req`` to ``csr_ack``. A state write takes as long
plus the time the quads in flight need to drain. The testbench must not depend on either figure.

Register map
------------

Addresses are byte addresses and ``csr_addr[1:0]`` is ignored. An unmapped address reads 0 and ignores
writes, and the access is performed and acknowledged at once. Bits not listed read 0. Reads have no
side effects.

The map is that of release 1.2. Release 1.1 has the same registers except ``FETCHES``, which release
1.2 adds. In release 1.1, ``ID`` reads 0x544D_5501 and 0x008 is unmapped, so it reads 0. In release 1.2,
``ID`` reads 0x544D_5502.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 16 48

   * - addr
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x544D_5502
     - block identifier, revision in bits 7:0
   * - 0x004
     - ``STATUS``
     - see fields
     - 0
     - sequence error, quads in flight
   * - 0x008
     - ``FETCHES``
     - see fields
     - 0
     - line requests of each cache on the L2 port
   * - 0x010
     - ``BUMP_BASE``
     - RW
     - 0
     - bump-map base, line address
   * - 0x014
     - ``BUMP_FORMAT``
     - RW
     - 0x022
     - bump-map size and wrap
   * - 0x020
     - ``ENV_BASE``
     - RW
     - 0
     - environment-map base, line address
   * - 0x024
     - ``ENV_FORMAT``
     - RW
     - 0x022
     - environment-map size and wrap
   * - 0x030
     - ``MATRIX0``
     - RW
     - 0x0000_1000
     - m00, m01
   * - 0x034
     - ``MATRIX1``
     - RW
     - 0x1000_0000
     - m10, m11
   * - 0x038
     - ``LUMINANCE``
     - RW
     - 0x0000_1000
     - luminance scale and offset

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 24 64

   * - bits
     - field
     - behaviour
   * - 0
     - ``sequence_error``
     - set by a quad ID out of sequence, sticky, cleared by writing 1
   * - 13:8
     - ``quads_in_flight``
     - read only, 0 to 32

.. list-table:: FETCHES (release 1.2)
   :header-rows: 1
   :widths: 12 24 64

   * - bits
     - field
     - behaviour
   * - 15:0
     - ``bump_fetches``
     - line requests of the first cache (bump map), held at 0xFFFF
   * - 31:16
     - ``env_fetches``
     - line requests of the second cache (environment map), held at 0xFFFF

A field counts the line requests of its cache that transfer on the L2 port, that is, at a rising edge
of ``clk`` with ``l2_req_valid`` and ``l2_req_ready`` both high. Each request counts once, and a field
that has reached 0xFFFF stays there. A write of any value to ``FETCHES`` clears both fields. It is
performed at once like a write to ``STATUS``, so it does not wait for a drain or hold the admission of
quads. ``rst_n`` clears both fields and ``rst_csr_n`` alone leaves them.

The cycle in which the block performs an access cannot be seen at the ports, so what a read or a clear
sees of the L2 traffic is given as bounds:

* A request that transfers before ``csr_req`` rises is seen by a read and removed by a clear.
* A request that transfers after ``csr_ack`` rises is not seen by that read and is counted after that
  clear.
* A request that transfers in between may go either way, but it is never lost and never counted twice.

So a read made while the L2 port is quiet returns exactly the requests made since the last clear or
core reset, provided the port was also quiet during that clear. For example, a driver that clears
``FETCHES``, runs a frame and reads the register after the last quad has left gets every line request
of that frame.

.. list-table:: BUMP_FORMAT and ENV_FORMAT
   :header-rows: 1
   :widths: 12 24 64

   * - bits
     - field
     - behaviour
   * - 3:0
     - ``log2_width``
     - 2 to 11, a value outside is stored clamped into that range
   * - 7:4
     - ``log2_height``
     - as ``log2_width``
   * - 8
     - ``clamp_s``
     - 1 = clamp, 0 = repeat
   * - 9
     - ``clamp_t``
     - 1 = clamp, 0 = repeat

.. list-table:: MATRIX0, MATRIX1 and LUMINANCE
   :header-rows: 1
   :widths: 16 28 56

   * - bits
     - field
     - format
   * - 15:0
     - m00, m10, ``scale``
     - S3.12
   * - 31:16
     - m01, m11, ``offset``
     - S3.12

The seven bases, formats, matrix and luminance registers (0x010 to 0x038) hold texture state, and
writes to them are state writes, performed only when no quad is in flight. A write to ``BUMP_BASE`` or
``BUMP_FORMAT`` invalidates the first cache, and one to ``ENV_BASE`` or ``ENV_FORMAT`` the second. Every
other access is performed at once. This includes the unmapped addresses inside that range (0x018,
0x01C, 0x028 and 0x02C), so a write to one of them neither waits for the drain nor holds the admission
of new quads.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - state write against quads in flight
     - The write waits until no quad is in flight. Meanwhile no new quad is admitted, and the remaining
       beats of a quad already started are still taken. Every quad is processed wholly with the old
       state or wholly with the new. A quad whose beat 0 was taken before ``csr_req`` rose uses the old
       state, one whose beat 0 was taken after ``csr_ack`` rose uses the new state, and for one in
       between the order is free.
   * - write to a texture register against a read of it
     - The port carries one access at a time, so they cannot overlap. A read that follows a write
       returns the value the write stored, with the size fields clamped.
   * - two accesses in a row
     - The second is forwarded to the core only after ``csr_ack`` of the first has fallen. Each is
       performed exactly once, in order.
   * - ``STATUS`` read or clear against a new sequence error
     - An error whose beat 0 is taken before ``csr_req`` rises is seen by a read and removed by a
       clear. One whose beat 0 is taken after ``csr_ack`` rises is not seen by that read and stays set
       after that clear. For one in between the order is free.
   * - ``STATUS`` read against admission or retirement of a quad
     - Either count may be returned, so the order is free.
   * - ``FETCHES`` clear against an L2 request transfer
     - A request that transfers before ``csr_req`` rises is removed, and one that transfers after
       ``csr_ack`` rises is counted after the clear. For one in between the order is free. Every
       request is either removed or counted after the clear, so none is lost.
   * - ``FETCHES`` read against an L2 request transfer
     - A request that transfers before ``csr_req`` rises is in the value read, and one that transfers
       after ``csr_ack`` rises is not. For one in between the order is free. A request that the read
       misses is seen by the next read unless a clear comes first.
   * - ``FETCHES`` clear against a field held at 0xFFFF
     - The clear wins, and the field counts again from 0 with the bounds above.
   * - ``rst_n`` during a ``FETCHES`` clear
     - The reset clears both fields. The clear itself is performed before the reset or after it, as for
       any register access. Performed after it, the clear meets the requests made since the reset with
       the bounds above.
   * - ``rst_csr_n`` during a pending write
     - The core performs no access at a ``clk`` edge more than two ``clk`` cycles plus 4 ns after
       ``rst_csr_n`` falls, 4 ns being the SDC's bound on the path from the pin to the core's
       synchronizer of ``rst_csr_n``. A write not performed by then is cancelled and the register
       keeps its value. A write performed before then stays, and the master sees its ``csr_ack`` only
       if it rises at E0 or E1 of the register-port side's reset (`Resets`_).
   * - ``rst_n`` during a register access
     - No access is performed while the core is in reset. An acknowledge that the core raised before
       its reset took effect can still complete. Its ``csr_ack`` rises while ``rst_n`` is low, and
       ``csr_rdata`` holds the data read before the reset, stable while ``csr_ack`` is high. Otherwise
       the access, still requested, is performed after the reset ends, on the reset state (a write then
       overwrites the reset value), unless a register-port reset cancels it first (row above and
       `Resets`_). So an access whose ``csr_ack`` rises while ``rst_n`` is low happened before the
       reset, and one whose ``csr_ack`` rises after ``rst_n`` has risen happened after it.
   * - ``rst_n`` during a state write that waits for the drain
     - The reset discards the quads and the latched write. The write is then performed after the reset
       ends, as above.
   * - L2 fill against a bank read
     - The fill wins and the read waits. Only latency changes.
   * - replay against a new pixel at the first cache's bank read
     - The replay wins and the new pixel waits. Only latency changes.
   * - misses of both caches at the L2 port
     - When both wait, the caches take turns. Each cache hands over at most one miss every second
       cycle. Each cache's requests leave in the order it made them, and returns come back in request
       order.
   * - pixels of one quad, or of nearby quads, needing one block
     - The cache requests the block once. Every pixel that needs it reads it after its fill, and the
       line stays resident until the last of them has read it.


Port drivers and loads
======================

Every input is taken as driven by ``BUFx4_ASAP7_75t_R``, and every output drives a load of 10 fF. The
pixel ports connect to neighbours in the same cluster over short wires, so a BUFx4-class driver and a
small load are what they see. The L2 port runs to the far crossbar, and the top places repeaters on that
route so that the block's pins still see the same driver and load, while the wire delay is covered by
the 55% port budget. The register port runs at 4.0 ns and its 2.0 ns budget covers its route.


Resets
======

A reset must hold for at least 16 ``clk`` cycles (``rst_n``) or 8 ``clk_csr`` cycles (``rst_csr_n``),
with both clocks running. The Lapua-TMU specification (Resets) derives these lengths. Each reset is
asynchronous. The first flop of its synchronizer samples the fall at a rising edge of its own clock
(E0, the first edge after the fall when the fall meets its setup time there), the synchronizer output
rises at the next edge (E1), and the edge after that (E2) sets the reset registers of the units. The
port handshake outputs are cleared from the synchronizer output at E2 as well, so no transfer
completes at an edge where the logic behind a port is in reset. Transfers at E0, E1 and E2 complete
normally and belong to the traffic before the reset.

Core reset alone (``rst_n``):

* ``pix_in_ready``, ``pix_out_valid``, ``l2_req_valid`` and ``l2_rsp_ready`` are low from the cycle
  between E2 and E3 until the reset ends. ``pix_in_ready`` and ``l2_rsp_ready`` are high again within
  eight cycles after ``rst_n`` rises, whether or not a beat is offered. After that, ``pix_in_ready`` is
  low only as `Pixel input`_ says (for example, a state write that waits holds it low for a new quad),
  and ``l2_rsp_ready`` only in the cycle after a beat taken.
* A transfer at E0, E1 or E2 completes and is then treated like the rest of the traffic in flight. A
  beat taken there belongs to a quad that the reset discards, and a request made there is dropped with
  the other outstanding requests. A return beat taken there is discarded. A result given on
  ``pix_out`` there is a correct result of an earlier quad and counts as delivered.
* Every quad in flight is discarded and its remaining results never appear. After the reset, the output
  stream starts with the first quad taken after it, and the expected quad ID is 0.
* Every outstanding L2 request is dropped. The L2 side is reset with the unit and returns nothing for a
  request made before the reset.
* Both caches are invalidated and the registers return to their reset values, except the read-data
  register behind ``csr_rdata``. This clears both fields of ``FETCHES``. An L2 request that transfers
  at E0, E1 or E2 is not counted.
* The register-port side is not reset. Accesses behave as in `Where requests meet`_.

Register-port reset alone (``rst_csr_n``):

* Only the ``clk_csr`` side of the crossing is reset. Quads, caches and registers are untouched and
  traffic goes on. The ``FETCHES`` fields keep counting.
* The core takes no register access while ``rst_csr_n`` is low (from the edge given in
  `Where requests meet`_), and it cancels an access that it has not performed.
* ``csr_ack`` can still rise at E0 or E1 of ``clk_csr``, for an access that was performed, but not
  later. E2 clears ``csr_ack`` and the side's request to the core, whether or not ``csr_req`` has
  fallen, and ``csr_ack`` stays low until the side leaves reset. A pending access is otherwise
  cancelled or left unacknowledged as in `Where requests meet`_.
* ``csr_rdata`` is zero from E2 and holds zero until the next edge that raises ``csr_ack``.
* The master is expected to be reset with the port. One that still holds ``csr_req`` when the side
  leaves reset starts a new access, which is performed normally.

With both resets, each side is reset as above, in any order and with any overlap, and the side that
leaves reset first waits for the other. A request that the register-port side held when its reset began
is therefore cancelled unless the core performed it before that edge, even when the core leaves its own
reset first. A write cancelled this way leaves the register at its value, which after a core reset is
the reset value, and its ``csr_ack`` never rises. For example, a write raised while the core is in reset
is cancelled when ``rst_csr_n`` falls at least 4 ns before ``rst_n`` rises, and the register keeps its
reset value. A request raised while the core is in reset and ``rst_csr_n`` stays high is performed once
the core leaves reset.

After a reset ends, the ports work from the first cycle in which their handshake signals allow it. A
beat offered from the first cycle after ``rst_n`` rises is taken as soon as ``pix_in_ready`` is high,
and a request raised in the first ``clk_csr`` cycle after ``rst_csr_n`` rises is performed normally.
