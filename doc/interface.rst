Wellfleet-OMU interface
=======================

Wellfleet-OMU receives hits on micromapped triangles from the ray-tracing core's
triangle test units and decides shadow rays. Each hit names its ray, the
micromap block that holds the triangle's opacity, the hit's barycentrics and an
attenuation. The unit reads the opacity state of the micro-triangle that was
hit, accumulates the ray's attenuation, and returns one result for each ray
once the core has sent the ray's end marker. Hits on micro-triangles of unknown
opacity leave as any-hit shader calls. Opacity blocks are fetched from the L1
cache over a fill request and return bus. Settings and counters sit behind an
APB4 slave.

This document is the reference for verification. Everything that is seen at
the ports and in the registers is defined here, together with the cases where
the order of events is left free.

It describes revision 1.1. Revision 1.0 differs only in its registers: it has
no ``CALL_COUNT``, so an access to 0x034 is one to an address not listed, and
its ``ID`` reads 0x4F4D0100. The ports, their timing and everything else are
the same in both.

Ports
-----

All ports except the APB4 ones are synchronous to ``clk``. The APB4 ports are
synchronous to ``pclk``, which is asynchronous to ``clk``. Every
valid/ready pair follows the usual rule: a transfer takes place on a rising
edge of the clock when both are high, the sender keeps its data stable while
valid is high and ready is low, and valid does not depend on ready.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``hit_valid``
     - in
     - 8
     - one bit per hit lane
   * - ``hit_ready``
     - out
     - 8
     - one bit per hit lane, a register output
   * - ``hit_data``
     - in
     - 768
     - eight hit records, lane ``i`` in bits ``96*i+95 : 96*i``
   * - ``fill_req_valid``
     - out
     - 1
     - fill request
   * - ``fill_req_ready``
     - in
     - 1
     -
   * - ``fill_req_addr``
     - out
     - 40
     - byte address of a 64-byte opacity block
   * - ``fill_req_tag``
     - out
     - 5
     - ``{tile[2:0], buffer_slot[1:0]}``
   * - ``fill_rsp_valid``
     - in
     - 1
     - fill return beat
   * - ``fill_rsp_ready``
     - out
     - 1
     - low from the cycle after ``rst_n`` falls until ``hit_ready`` rises,
       high otherwise
   * - ``fill_rsp_last``
     - in
     - 1
     - marks the second beat of a block
   * - ``fill_rsp_tag``
     - in
     - 5
     - the tag of the request being answered
   * - ``fill_rsp_data``
     - in
     - 256
     - one half of the block
   * - ``res_valid``
     - out
     - 2
     - two result lanes
   * - ``res_ready``
     - in
     - 2
     -
   * - ``res_data``
     - out
     - 58
     - two result records, lane ``i`` in bits ``29*i+28 : 29*i``
   * - ``call_valid``
     - out
     - 2
     - two shader-call lanes
   * - ``call_ready``
     - in
     - 2
     -
   * - ``call_data``
     - out
     - 210
     - two call records, lane ``i`` in bits ``105*i+104 : 105*i``
   * - ``pclk``
     - in
     - 1
     - APB4 clock, up to 100 MHz, and it may stop between accesses
   * - ``presetn``
     - in
     - 1
     - APB4 reset, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     -
   * - ``apb_pstrb``
     - in
     - 4
     - byte write strobes
   * - ``apb_pprot``
     - in
     - 3
     - accepted and ignored
   * - ``apb_prdata``
     - out
     - 32
     - zero except in the cycle that completes a read
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     -
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - held low in functional operation
   * - ``scan_in``
     - in
     - 38
     - scan chain inputs, 32 for the tiles and 6 for the top
   * - ``scan_out``
     - out
     - 38
     - scan chain outputs; low in functional operation

Records
-------

Hit record
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 31:0
     - ``u``
     - barycentric u, IEEE-754 single precision
   * - 63:32
     - ``v``
     - barycentric v, IEEE-754 single precision
   * - 72:64
     - ``block``
     - micromap block identifier
   * - 75:73
     - ``level``
     - subdivision level, 0 to 4
   * - 76
     - ``format``
     - 0 for 2-state blocks, 1 for 4-state blocks
   * - 84:77
     - ``attenuation``
     - log-domain attenuation that a translucent hit adds
   * - 85
     - ``kind``
     - 0 for a hit, 1 for the ray's end marker
   * - 91:86
     - ``slot``
     - ray slot within its tile
   * - 94:92
     - ``tile``
     - tile that owns the ray
   * - 95
     - ``generation``
     - toggled by the core each time it reuses a slot

The ray identifier is ``{generation, tile, slot}``, 10 bits. An end marker uses
only the ray identifier and the kind; its other fields are ignored.

Result record
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 9:0
     - ``ray``
     - ray identifier
   * - 11:10
     - ``outcome``
     - 0 unoccluded, 1 ended by an opaque state, 2 ended by the threshold
   * - 27:12
     - ``attenuation``
     - accumulated log-domain attenuation, saturating at 65535
   * - 28
     - ``calls_issued``
     - at least one shader call or cancel record was sent for the ray

Shader-call record
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 0
     - ``cancel``
     - 1 for a cancel record, 0 for a call
   * - 10:1
     - ``ray``
     - ray identifier
   * - 18:11
     - ``index``
     - micro-triangle index
   * - 20:19
     - ``state``
     - opacity state read, 2 or 3
   * - 29:21
     - ``block``
     - from the hit record
   * - 32:30
     - ``level``
     - from the hit record
   * - 40:33
     - ``attenuation``
     - from the hit record
   * - 72:41
     - ``u``
     - from the hit record
   * - 104:73
     - ``v``
     - from the hit record

A cancel record carries its ray identifier, and every other field is zero.

Opacity blocks
--------------

A block is 64 bytes (512 bits) at byte address ``BASE + 64 * block``, where
``BASE`` is the 40-bit register pair described below. The sum wraps at 40 bits.
A 2-state block holds the state of micro-triangle ``i`` in bit ``i``, with 0 for
translucent and 1 for opaque. A 4-state block holds it in bits ``2i+1 : 2i``.

.. list-table::
   :header-rows: 1

   * - state
     - name
     - effect
   * - 0
     - translucent
     - the hit's attenuation is added to the ray's
   * - 1
     - opaque
     - the ray ends, occluded
   * - 2
     - unknown, translucent
     - the hit leaves as a shader call
   * - 3
     - unknown, opaque
     - the hit leaves as a shader call

Levels up to 4 address at most 256 micro-triangles, so bits 511:256 of a 2-state
block are not read.

Micro-triangle index
--------------------

The index of a hit is computed from ``u``, ``v`` and ``level``, with
``N = 2^level``.

1. Each coordinate is converted to fixed point with 12 fraction bits below the
   micro-triangle grid, ``q = floor(value * 2^(level+12))``, truncating. NaN,
   negative values (including -0.0) and denormals give ``q = 0``. Values whose
   ``q`` would reach ``N * 4096`` or more, infinity included, give
   ``q = N * 4096 - 1``.
2. ``x = q_u >> 12`` and ``y = q_v >> 12`` are the column and row,
   ``f_u = q_u mod 4096`` and ``f_v = q_v mod 4096`` the fractions.
3. If ``x + y >= N`` the pair lies beyond the far edge and moves onto the upright
   micro-triangle at the edge, ``y = N - 1 - x``. Otherwise the micro-triangle is
   inverted when ``f_u + f_v >= 4096`` and ``x + y < N - 1``, and upright in every
   other case.
4. The index is built from the finest level up. With ``o_0`` the orientation
   (1 for inverted), step ``k`` (0 to ``level - 1``) maps
   ``(x[k], y[k], o_k)`` to a digit ``d_k`` and the parent's orientation
   ``o_(k+1)``, and the index is the sum of ``d_k * 4^k``.

.. list-table::
   :header-rows: 1

   * - ``x[k]``
     - ``y[k]``
     - ``o_k``
     - ``d_k``
     - ``o_(k+1)``
   * - 0
     - 0
     - 0
     - 0
     - 0
   * - 1
     - 0
     - 0
     - 1
     - 0
   * - 0
     - 1
     - 0
     - 2
     - 0
   * - 1
     - 1
     - 0
     - 3
     - 1
   * - 0
     - 0
     - 1
     - 3
     - 0
   * - 1
     - 0
     - 1
     - 1
     - 1
   * - 0
     - 1
     - 1
     - 2
     - 1
   * - 1
     - 1
     - 1
     - 0
     - 1

Digit 3 is the middle child of a parent and digits 0 to 2 its corners, so the
four children of every micro-triangle at one level are consecutive indices at
the next. At level 0 the index is 0.

Normal operation
----------------

Rays
~~~~

A ray opens with the first record that reaches its slot, and the core then sends
its hits followed by one end marker. The tile that owns the ray decides each hit
from the opacity state of the micro-triangle hit.

* Translucent: the attenuation is added to the ray's 16-bit total, which
  saturates at 65535.
* Opaque: the ray ends with outcome 1.
* Unknown: a shader call leaves on call lane ``slot[0]`` with the hit's fields,
  unless the ray has already ended.

When a ray's total reaches ``THRESHOLD`` or more, it ends with outcome 2. When
an opaque state and the threshold end a ray together, the outcome is 1. With
``THRESHOLD`` at 0 every ray ends at its first decided hit, which leaves no
call, with outcome 1 if that hit is opaque and 2 otherwise, and a ray with no
hit ends at its end marker with outcome 2. The format is a property of the hit,
so one block may be read as 2-state by one hit and as 4-state by another.

Each hit is decided against ``THRESHOLD`` as it stands then, and a write ends
no open ray by itself.

Hits of a ray that has ended are dropped. If any shader call has left for a ray
that ends, one cancel record follows it on the same call lane.

The result of a ray leaves after every hit accepted before its end marker has
been decided, and after all of its calls and its cancel record have been
accepted at ``call_*``. A ray's result therefore always leaves after its calls.
Results use either result lane. The core may reuse a slot, with the other
generation, once the slot's result has been accepted at ``res_*``.

What verification can check for each ray, whatever the timing:

* For a ray during which ``THRESHOLD`` did not change, ``outcome`` is 0
  exactly when no hit of the ray read an opaque state and the saturating sum
  of the attenuations of its translucent hits is below ``THRESHOLD``. It is
  then the only value of ``attenuation`` allowed, and a call left for every
  unknown hit, with no cancel record.
* When the ray ended, which of 1 and 2 is given, the attenuation reported, and
  which of its unknown hits left as calls depend on the order in which the tile
  decided its hits, which is free. Every call left belongs to an unknown hit of
  the ray, at most once, and a cancel record follows the calls when there was at
  least one.

Opaque-kill latency
~~~~~~~~~~~~~~~~~~~

A hit accepted at any hit port five or more cycles after an opaque hit of the
same ray, where that opaque hit read a buffered block and its tile had free
input entries and no stall, is dropped before its block is looked up. It makes
no fill request and no call. The requirement is six cycles.

Two hits of one ray decided in the same cycle by a tile's two lanes both add
into the ray's total in that cycle.

Hit ports
~~~~~~~~~

Each hit port accepts one record a cycle while its buffer has room and
``CTRL.ENABLE`` is 1. ``hit_ready`` is a register output. The path from a hit
port to its tile has a fixed latency, the same for every port and tile.

A tile accepts two records a cycle. When more than two records for one tile
are waiting at the head of their ports, the tile's rotating priority chooses
two, and the others wait. With every tile offered at most two records a cycle,
the unit sustains eight hits a cycle on buffered blocks.

Records reach their tile in this order:

* Records from one port to one tile keep their order.
* A record is not passed to its tile while another port holds a record for the
  same tile that was accepted in an earlier cycle. Records for one tile
  therefore arrive in the order of their acceptance.
* Records accepted in the same cycle on different ports have no defined order.

Fills
~~~~~

Each tile buffers three blocks. A hit whose block is neither buffered nor being
filled in its tile waits while the tile reserves a free buffer slot for it and
sends one fill request. The request's tag names the tile and the buffer slot.
Other hits to that block wait for the same fill. A buffer slot is free when no
hit in flight needs it and it is not being filled, and the least recently used
free slot is taken. After a core reset, slot 0 counts as least recently used
and slot 2 as most recently used. While no slot is free, new misses wait, and
after one has waited 64 cycles the tile takes no new records until a slot
drains. One fill request at a time leaves, in round-robin order between the
tiles.

The L1 answers each request with exactly two beats with the request's tag, the
first holding bits 255:0 of the block and the second, with ``fill_rsp_last``
high, bits 511:256. Beats of different requests may arrive in any order and
interleave, and the first beat of one request always precedes its second.
Outside a core reset ``fill_rsp_ready`` is high, so a beat is never refused.

A beat whose tag names a buffer slot that is not being filled, or that repeats
a beat of its block, is dropped and counted in ``STRAY_COUNT``.

Records with errors
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - record
     - outcome
   * - hit or end marker with ``slot`` of 32 or more
     - dropped, ``ERROR_COUNT`` + 1
   * - hit with ``level`` above 4
     - dropped, ``ERROR_COUNT`` + 1
   * - any record for a slot whose ray has committed, with the same generation
     - dropped, ``STALE_COUNT`` + 1
   * - any record for an open ray, with the other generation
     - dropped, ``STALE_COUNT`` + 1
   * - a hit or a second end marker after the ray's end marker
     - dropped, ``STALE_COUNT`` + 1
   * - a hit of a ray that has ended but not committed, before its end marker
     - dropped, not counted

The error checks come first: a record dropped as an error neither opens a
ray nor touches its slot, and is not counted as stale.

A record whose generation differs from that of a committed slot opens a new
ray. After a core reset every slot is free, and the first record for it opens a
ray with the record's generation. An end marker that opens a ray commits it at
once with outcome 0, or 2 while ``THRESHOLD`` is 0.

Cases that meet on one resource
-------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two hits of one ray decided in one cycle
     - both attenuations add in that cycle; an opaque state among them ends the
       ray and the other hit leaves no call
   * - more than two records for one tile in one cycle
     - the tile's rotating priority takes two; the rest wait in order
   * - records for one tile accepted in one cycle on different ports
     - order free
   * - records for one tile accepted in different cycles
     - arrive in acceptance order
   * - hits of one ray on different blocks, one of them missing
     - decision order free; the outcome rules above hold
   * - two tiles requesting a fill in one cycle
     - round-robin order
   * - several hits missing on one block in one tile
     - one fill request; all wait for it
   * - results of different rays
     - order free, either lane; a ray whose result is ready leaves after at
       most 31 results of other rays of its tile (release 1.0's layout
       gives no bound, see the integration notes)
   * - calls of one ray
     - in decision order on lane ``slot[0]``, cancel record last
   * - a call and the result of its ray
     - the call is accepted at ``call_*`` before the result leaves
   * - an APB write of ``BASE`` while the unit is busy
     - refused with ``apb_pslverr``; nothing changes

Registers
---------

Every register is 32 bits wide and lives in the ``clk`` domain. APB4 accesses
reach it through a handshake, so ``apb_pready`` is low for a few cycles of each
clock. Writes honour ``apb_pstrb``. An access to an address not listed completes
with ``apb_pslverr`` high and no effect; a read of it returns 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``CTRL``
     - RW
     - 0x1
     - bit 0 ``ENABLE``: hit ports accept records when 1
   * - 0x004
     - ``THRESHOLD``
     - RW
     - 0xFFFF
     - bits 15:0, the attenuation at which a ray ends
   * - 0x008
     - ``BASE_LO``
     - RW
     - 0x0
     - bits 31:6 of ``BASE``; bits 5:0 read 0
   * - 0x00C
     - ``BASE_HI``
     - RW
     - 0x0
     - bits 7:0 are bits 39:32 of ``BASE``
   * - 0x010
     - ``STATUS``
     - RO
     - 0x0
     - bit 0 ``BUSY``: a record, ray, fill, fill return beat (stray ones too)
       or output is still in the unit
   * - 0x020
     - ``ERROR_COUNT``
     - RW
     - 0x0
     - bits 15:0, saturating; any write clears it, whatever its data and
       ``apb_pstrb``
   * - 0x024
     - ``STALE_COUNT``
     - RW
     - 0x0
     - bits 15:0, saturating; any write clears it, whatever its data and
       ``apb_pstrb``
   * - 0x028
     - ``STRAY_COUNT``
     - RW
     - 0x0
     - bits 15:0, saturating; any write clears it, whatever its data and
       ``apb_pstrb``
   * - 0x02C
     - ``RESULT_COUNT``
     - RW
     - 0x0
     - results accepted at ``res_*``, wrapping; any write clears it
   * - 0x030
     - ``ID``
     - RO
     - 0x4F4D0101
     - identification: revision 1.1 (0x4F4D0100 in revision 1.0)
   * - 0x034
     - ``CALL_COUNT``
     - RW
     - 0x0
     - calls and cancel records accepted at ``call_*``, wrapping; any write
       clears it (revision 1.1)

Bits not listed read 0 and ignore writes. A write to ``BASE_LO`` or ``BASE_HI``
while ``STATUS.BUSY`` is 1 completes with ``apb_pslverr`` and changes nothing.
A write that is taken invalidates every buffered block in every tile. Writes to
read-only registers complete with ``apb_pslverr``. Counts are visible in their
registers a few cycles after the event.

Result and call counts
~~~~~~~~~~~~~~~~~~~~~~

``RESULT_COUNT`` and ``CALL_COUNT`` follow the same rules. A lane counts one in
each ``clk`` cycle in which its valid and ready are both high (``res_valid[i]``
and ``res_ready[i]``, or ``call_valid[i]`` and ``call_ready[i]``), so the two
lanes add two in a cycle in which both transfer. The count is 32 bits wide and
wraps from 0xFFFFFFFF to 0. A transfer is in the count from the second
``clk`` cycle after it on, and a read that the ``clk`` domain answers from then
on includes it.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write, whatever its data and ``apb_pstrb``
     - clears the count, and completes without ``apb_pslverr``
   * - a write that takes effect in the same ``clk`` cycle as a transfer
     - the transfer is counted after the clear: the register then reads 1 (2
       for a transfer on each lane) until the next transfer. Transfers up to
       the cycle before the write takes effect are cleared with the count
   * - a read in the same cycle as a transfer
     - returns the count with or without that transfer; which one is free
   * - core reset (``rst_n``)
     - the count returns to 0. Transfers before the reset are not counted,
       and a transfer in the first cycle after ``call_valid`` or ``res_valid``
       can rise again counts from 0
   * - APB reset (``presetn``)
     - the count is not touched and goes on counting. A clearing write in
       progress when ``presetn`` falls clears the count in full or not at all

A write takes effect in the ``clk`` domain a few cycles after its setup phase
begins, since the slave takes an access on ``apb_psel``, and before
``apb_pready`` rises.

Resets
------

The two domains are reset separately, and each reset may come at any time,
also in the middle of traffic.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

* From the cycle after ``rst_n`` falls, ``hit_ready`` and ``fill_rsp_ready`` are
  low and ``res_valid``, ``call_valid`` and ``fill_req_valid`` are low.
  Records accepted before the reset took effect are discarded, and no result,
  call or fill request is given for them.
* Every register returns to its reset value, the settings included.
* The L1 shares the core reset, so its outstanding fills are cancelled. A beat
  that arrives after the reset for a request made before it is stray.
* ``hit_ready`` rises at the seventh rising edge of ``clk`` after ``rst_n``
  rises, on every port at once, and a record accepted at the next edge is
  handled normally.
* While the core is in reset, as seen through the APB domain's two-stage
  synchroniser (so for up to three ``pclk`` cycles after the reset ends), an
  APB access completes at once with ``apb_pslverr``, and a read returns 0. An
  access waiting for the core when it enters reset completes with
  ``apb_pslverr`` unless the core had already answered it, in which case that
  answer stands.

APB reset (``presetn``)
~~~~~~~~~~~~~~~~~~~~~~~

* The APB slave returns to idle at the first rising edge of ``pclk`` after
  ``presetn`` falls, and the settings, counters and traffic in the ``clk``
  domain are not touched.
* A write in progress when ``presetn`` falls either takes effect in full or not
  at all; which one is free.
* An access started in the first cycle after ``presetn`` rises is handled
  normally, after any wait that the earlier access still needs. It may begin
  while the slave is still leaving reset, and ``apb_pready`` stays low until
  then.

Test
----

``test_mode`` and ``scan_en`` are held low in functional operation. In shift
mode both are held high, every flip-flop except the two stages of each reset
synchroniser lies on a scan chain, and ``scan_out`` follows the chains. The
chains are described in the plan.
