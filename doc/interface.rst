Pennyroyal-DAR interfaces
=========================

Pennyroyal-DAR turns a bindless texture handle and four texel coordinates into
four 48-bit byte addresses. This document gives every port of every level, the
formats that cross them, the APB registers and the outcome wherever two
requests can meet on one address or resource. Cycle numbers count rising edges
of ``clk``. A transfer on a valid/ready pair takes place at an edge where both
are high.

Top level (``dar_top``)
-----------------------

Clocks and resets
~~~~~~~~~~~~~~~~~

======================  =====  =====  ==================================================
Port                    Dir    Width  Description
======================  =====  =====  ==================================================
``clk``                 in     1      Core clock, 1.067 GHz (0.937 ns)
``rst_n``               in     1      Core reset, active low, asynchronous to ``clk``
                                      at the pin. Synchronized by two flops.
``pclk``                in     1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``             in     1      APB reset, active low. Synchronized by two flops
                                      on ``pclk``.
======================  =====  =====  ==================================================

Quad input (``k`` = 0 to 3, one per lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  =====  ==================================================
Port                    Dir    Width  Description
======================  =====  =====  ==================================================
``quad{k}_valid``       in     1      A quad is offered
``quad{k}_ready``       out    1      The lane takes the quad at this edge. Driven from
                                      a flop. Low while the core is in reset. Does not
                                      depend on ``quad{k}_valid``, and is high in an
                                      idle lane.
``quad{k}_handle``      in     24     Descriptor handle
``quad{k}_mip``         in     4      Mip level, 0 to 15
``quad{k}_slice``       in     11     Array slice
``quad{k}_u``           in     56     Four 14-bit two's-complement ``u`` coordinates,
                                      pixel ``p`` in bits ``14p+13:14p``
``quad{k}_v``           in     56     Four ``v`` coordinates, packed like ``u``
``quad{k}_wrap_u``      in     2      Wrap mode for ``u`` (final revision). Read by
                                      nothing in the base revision.
``quad{k}_wrap_v``      in     2      Wrap mode for ``v`` (final revision)
======================  =====  =====  ==================================================

``quad{k}_valid`` may fall, and the quad may change, before ``quad{k}_ready``
takes it.

Address output
~~~~~~~~~~~~~~

======================  =====  =====  ==================================================
Port                    Dir    Width  Description
======================  =====  =====  ==================================================
``addr{k}_valid``       out    1      Four addresses are offered. Low in reset.
``addr{k}_ready``       in     1      The consumer takes them at this edge
``addr{k}_address``     out    192    Four 48-bit byte addresses, pixel ``p`` in bits
                                      ``48p+47:48p``
``addr{k}_border``      out    4      Border flag per pixel (final revision). Low in
                                      the base revision.
======================  =====  =====  ==================================================

A lane returns its quads in the order it accepted them.

AXI4 read port to the L2
~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ===================================================
Port                   Dir    Width  Description
=====================  =====  =====  ===================================================
``axi_arvalid``        out    1      Read address valid
``axi_arready``        in     1      Read address ready
``axi_araddr``         out    48     Heap base plus 32 times the handle
``axi_arid``           out    3      Miss table entry of the fetch
``axi_arlen``          out    8      Always 0 (one beat)
``axi_arsize``         out    3      Always 5 (32 bytes)
``axi_arburst``        out    2      Always 1 (INCR)
``axi_arcache``        out    4      Always 4'b0011 (normal, non-cacheable, bufferable)
``axi_arprot``         out    3      Always 3'b000 (unprivileged, secure, data)
``axi_rvalid``         in     1      Read data valid
``axi_rready``         out    1      Read data ready. Low in reset.
``axi_rdata``          in     256    The 32-byte descriptor, byte ``i`` in bits
                                     ``8i+7:8i``
``axi_rid``            in     3      ID of the reply
``axi_rresp``          in     2      Response. OKAY (0) and EXOKAY (1) succeed,
                                     SLVERR (2) and DECERR (3) fail the fetch.
``axi_rlast``          in     1      Always expected high and not checked
=====================  =====  =====  ===================================================

The block has at most eight reads outstanding, one per miss table entry, so
every outstanding read has its own ID. Replies may return in any order.

APB3
~~~~

=====================  =====  =====  ===================================================
Port                   Dir    Width  Description
=====================  =====  =====  ===================================================
``apb_psel``           in     1      Select
``apb_penable``        in     1      Access phase
``apb_pwrite``         in     1      Write
``apb_paddr``          in     12     Byte address. Bits 1:0 are ignored.
``apb_pwdata``         in     32     Write data
``apb_prdata``         out    32     Read data
``apb_pready``         out    1      Ready
``apb_pslverr``        out    1      Error
=====================  =====  =====  ===================================================

Scan
~~~~

=====================  =====  =====  ===================================================
Port                   Dir    Width  Description
=====================  =====  =====  ===================================================
``scan_en``            in     1      Scan shift enable. Also forces every clock gate
                                     open.
``scan_in``            in     24     Chain inputs: 4 per lane (lane ``k`` on
                                     ``4k+3:4k``), 4 for ``dar_desc`` on 19:16, 3 for
                                     the top's ``clk`` chains on 22:20, 1 for its
                                     ``pclk`` chain on 23
``scan_out``           out    24     Chain outputs, numbered like ``scan_in``. Tied low
                                     in the RTL and connected when the chains are
                                     stitched.
=====================  =====  =====  ===================================================

Formats
-------

Descriptor (32 bytes in the L2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The descriptor of handle ``h`` lies at heap base plus ``32 * h``. Bit ``i`` below
is bit ``i`` of ``axi_rdata``.

=========  ================================================================
Bits       Field
=========  ================================================================
39:0       Texture base, in 256-byte units
47:40      Format (table below)
49:48      Swizzle mode: 0 linear, 1 standard 64 KiB tiles, 2 Morton,
           3 reserved (decoded as linear, or failed in the checked state)
52:50      Linear row pitch alignment ``a``: a row starts on a multiple of
           ``64 * 2**a`` bytes
55:53      Reserved
67:56      Width of level 0 minus one (at most 4,095)
79:68      Height of level 0 minus one (at most 4,095)
83:80      Mip count minus one
94:84      Array size minus one
95         Reserved
127:96     Slice pitch, in 256-byte units
255:128    Reserved
=========  ================================================================

Reserved bits are ignored.

===========  ============================  =======================
Format code  Name                          log2 bytes per texel
===========  ============================  =======================
0x01         R8_UNORM                      0
0x02         RG8_UNORM                     1
0x03         RGBA8_UNORM                   2
0x04         RGBA8_SRGB                    2
0x05         R16_FLOAT                     1
0x06         RG16_FLOAT                    2
0x07         RGBA16_FLOAT                  3
0x08         R32_FLOAT                     2
0x09         RG32_FLOAT                    3
0x0A         RGBA32_FLOAT                  4
0x0B         RGB10A2_UNORM                 2
0x0C         RG11B10_FLOAT                 2
other        reserved                      0
===========  ============================  =======================

In the base and final revisions a reserved code is decoded as one byte a texel.
In the ``checked`` state a descriptor with a reserved format code (0x00, or
0x0D to 0xFF) or swizzle mode 3 fails its fetch as an AXI error reply does: the
lanes get the all-zero table with the failed bit, the descriptor is not kept as
built, and ``STATUS.ERROR`` and ``FAIL`` report the handle.

Level word (64 bits)
~~~~~~~~~~~~~~~~~~~~

=========  ================================================================
Bits       Field
=========  ================================================================
23:0       Level offset from the texture base, in 256-byte units
35:24      Row pitch: 64-byte units for linear, tiles for tiled, 0 for Morton
49:36      Level width minus one
63:50      Level height minus one
=========  ================================================================

The table builder computes level ``l`` from the descriptor, with ``b`` the
log2 bytes per texel, ``W`` and ``H`` the level-0 width and height, and ``L``
the mip count:

* ``w = max(1, W >> l)`` and ``h = max(1, H >> l)``. The word holds ``w - 1``
  and ``h - 1``.
* Linear: pitch ``p = ceil((w << b) / 64)`` rounded up to a multiple of
  ``2**a``, and the size in 256-byte units is ``ceil(p * h / 4)``.
* Tiled: a tile is ``2**tw`` texels wide and ``2**th`` high, with
  ``tw = 8 - (b >> 1)`` and ``th = 8 - ((b + 1) >> 1)``, so a tile holds
  64 KiB. The pitch is ``ceil(w / 2**tw)`` tiles, and the size is
  ``256 * p * ceil(h / 2**th)``.
* Morton: with ``wb`` and ``hb`` the bit lengths of ``w - 1`` and ``h - 1``,
  the size is ``ceil(2**(wb + hb + b) / 256)`` and the pitch field is 0.
* The offset of level 0 is 0, and the offset of level ``l + 1`` is the
  offset of level ``l`` plus its size, modulo ``2**24``.
* Levels ``L`` to 15 get an all-zero word.

Slot header (96 bits)
~~~~~~~~~~~~~~~~~~~~~

=========  ================================================================
Bits       Field
=========  ================================================================
39:0       Texture base, in 256-byte units
71:40      Slice pitch, in 256-byte units
74:72      log2 bytes per texel ``b``
76:75      Swizzle mode 0, 1 or 2 (the decoder turns 3 into 0)
87:77      Array size minus one
91:88      Mip count minus one
92         Failed. The fetch of this descriptor failed, and the table is
           all zero but for this bit.
95:93      Zero
=========  ================================================================

Address of a pixel
~~~~~~~~~~~~~~~~~~

With the header of the quad's handle and the level word of its mip level, the
base revision uses ``x = u[11:0]`` and ``y = v[11:0]`` of each pixel, taken as
unsigned. The coordinate stage keeps them inside the level. Outside it, the
formulas below still give the address, but it has no meaning.

* Linear: ``in_level = y * (pitch * 64) + (x << b)``.
* Tiled: ``in_level = ((y >> th) * pitch + (x >> tw)) * 65536 +
  (interleave(x mod 2**tw, y mod 2**th) << b)``, where ``interleave`` puts
  ``x`` bit ``i`` at bit ``2i`` and ``y`` bit ``i`` at bit ``2i + 1`` for
  ``i < th``, and ``x`` bit ``th`` at bit ``2 th`` when ``tw > th``. This
  order inside a tile is the block's own interleave, not Direct3D's 64 KiB
  standard swizzle, although the tile shapes are the same.
* Morton: with ``m = min(wb, hb)``, ``in_level = (interleave_m(x, y) +
  (((x >> m) | (y >> m)) << 2m)) << b``, where ``interleave_m`` interleaves
  the low ``m`` bits of each as above.

The address is ``256 * (base + offset + slice * slice_pitch) + in_level``,
modulo ``2**48``. A level that lies beyond the mip count gives the address
that its all-zero word gives.

Lane partition (``dar_lane``)
-----------------------------

The lane has the top's quad and address ports without the lane number
(``quad_valid`` and so on), ``clk``, ``rst_n`` (synchronous, active low,
already synchronized), the fill bus and the miss path below, and ``scan_en``,
``scan_in[3:0]`` and ``scan_out[3:0]``. It has the parameter ``SLOTS``
(10 to 16), which the top never overrides.

Fill bus
~~~~~~~~

``fill_*`` enter on the west edge and leave again on the east edge as
``fwd_fill_*``, through the lane without a register.

=====================  =====  =====  ===================================================
Port                   Dir    Width  Description
=====================  =====  =====  ===================================================
``fill_valid``         in     1      A table beat is on the bus
``fill_beat``          in     2      Beat number ``b``, which carries levels ``4b``
                                     to ``4b+3``
``fill_data``          in     256    Level ``4b+i`` in bits ``64i+63:64i``
``fill_header``        in     24     Header bits ``24b+23:24b``
``fill_target``        in     20     Four fields of 5 bits, field 0 for this lane:
                                     bit 4 write enable, bits 3:0 slot
``fill_flush``         in     1      Clear every slot's tag-valid bit
``fill_hold``          in     1      Allocate no slot
``fwd_fill_*``         out           Equal to ``fill_*``, except that
                                     ``fwd_fill_target`` is ``{5'b0,
                                     fill_target[19:5]}``
=====================  =====  =====  ===================================================

A table is four consecutive beats, 0 to 3, on consecutive cycles.

Miss path
~~~~~~~~~

=====================  =====  =====  ===================================================
Port                   Dir    Width  Description
=====================  =====  =====  ===================================================
``miss_valid``         out    4      Request ``r`` is valid. Request 0 is this lane's
                                     own, requests 1 to 3 are ``fwd_miss`` 0 to 2.
``miss_handle``        out    96     Handle of request ``r`` in bits ``24r+23:24r``
``miss_slot``          out    16     Slot of request ``r`` in bits ``4r+3:4r``
``fwd_miss_valid``     in     3      Requests from the lanes to the east
``fwd_miss_handle``    in     72
``fwd_miss_slot``      in     12
=====================  =====  =====  ===================================================

A lane's own request comes from a register. Lane 3's ``fwd_miss_*`` are tied
low at the top.

Descriptor partition (``dar_desc``)
-----------------------------------

=====================  =====  =====  ===================================================
Port                   Dir    Width  Description
=====================  =====  =====  ===================================================
``clk``, ``rst_n``     in     1      As for the lane
``lookup_ready``       out    1      From a flop. The top may issue a lookup in the
                                     cycle after one in which it is high.
``lookup_valid``       in     1      From the top's lookup register
``lookup_id``          in     3      Miss table entry
``lookup_handle``      in     24
``lookup_retry``       out    1      The lookup of ``lookup_retry_id`` gets no answer
                                     this time and must be issued again
``lookup_retry_id``    out    3
``fetch_valid``        out    1      The lookup missed, and ``fetch_handle`` is to
                                     be fetched for entry ``fetch_id``. There is no
                                     ready, because the top always takes it.
``fetch_id``           out    3
``fetch_handle``       out    24
``reply_valid``        in     1      A fetch's descriptor, or its failure
``reply_ready``        out    1
``reply_id``           in     3
``reply_data``         in     256
``reply_error``        in     1      The fetch failed, and ``reply_data`` is not used
``table_valid``        out    1      A table beat for entry ``table_id``
``table_id``           out    3
``table_beat``         out    2
``table_data``         out    256    As ``fill_data``
``table_header``       out    24     As ``fill_header``
``flush``              in     1      Start the tag walk of an invalidate
``scan_en``            in     1
``scan_in``            in     4
``scan_out``           out    4
=====================  =====  =====  ===================================================

Every lookup gets exactly one answer: beat 0 of its table on ``table_*`` (a
table-store hit), ``fetch_valid`` (a miss, answered later by beat 0 after the
reply), or ``lookup_retry``. A table is four consecutive beats. After a failed
fetch the table is all zero, with header bit 92 set, and the entry is not kept
valid.

APB registers
-------------

Addresses are byte offsets. A register that lives on the ``clk`` side is read
or written through a request and acknowledge handshake, so its access holds
``apb_pready`` low for four or five wait states with the clocks at their rated
frequencies. Settings live on the ``pclk`` side and are reset only by
``presetn``.

======  ==============  ======  ===========================================================
Offset  Name            Side    Fields
======  ==============  ======  ===========================================================
0x000   ``CTRL``        pclk    Bit 0 ``INVALIDATE``: writing 1 starts an invalidate and
                                sets ``STATUS.BUSY``. Reads as 0.
0x004   ``STATUS``      pclk    Bit 0 ``BUSY`` (read only): an invalidate is in progress.
                                Bit 1 ``ERROR`` (write 1 to clear): a fetch has failed.
                                Bit 2 ``BASE_SET`` (read only): the heap base has been
                                written since ``presetn``. Bit 3 ``CORE_RESET`` (read
                                only): the core is in reset. Bit 4 ``COPYING`` (read
                                only): a copy of the settings to the ``clk`` side is
                                waiting or in flight.
0x008   ``HEAP_LO``     pclk    Heap base bits 31:5. Bits 4:0 read as 0.
0x00C   ``HEAP_HI``     pclk    Bits 15:0 are heap base bits 47:32.
0x010   ``FAIL``        pclk    Bits 23:0: the handle of the first failed fetch since
                                ``ERROR`` was last clear. Read only. Reset to 0. After
                                ``ERROR`` is cleared it keeps its handle until the next
                                failed fetch.
0x020   ``LOOKUPS``     clk     Lookups issued to the descriptor partition
0x024   ``FETCHES``     clk     Reads sent to the L2, counted when the read is queued
                                for the AR channel, at most two ahead of the AR
                                handshakes
0x028   ``RETRIES``     clk     Lookups answered with a retry
0x02C   ``MISSES``      clk     Lane miss requests received
======  ==============  ======  ===========================================================

The four counters are 32 bits, wrap, are cleared by a core reset and are
read only. Bits without a field read as 0 and ignore writes
(``STATUS[31:5]``, ``HEAP_HI[31:16]`` and ``FAIL[31:24]``). An access to any
other offset, and an access to a ``clk`` side register while the core is in
reset, completes with ``apb_pslverr`` high.
A write of ``HEAP_LO`` or ``HEAP_HI`` sets ``BASE_SET``.

The settings (heap base and ``BASE_SET``) are copied to the ``clk`` side
after every write of them, after every core reset and after every
``presetn``. Lookups wait until the copy that follows a core reset has
arrived. That copy starts after the core has left reset, so it carries every
setting written before, including those written while the core was in
reset. A copy that was already in flight when the core left reset is
acknowledged and dropped. A fetch takes both its read and the heap base of
that read from the copy on the ``clk`` side when the read is picked for the
AR channel, so a fetch while ``BASE_SET`` is clear on the ``clk`` side fails
without an AXI read, and one that waits for the AR channel while a copy
arrives uses the new copy. Software that needs a new heap base in use polls
``STATUS.COPYING`` until it reads 0 after the write.

Timing
------

Hit latency
  A quad accepted at edge ``A`` whose handle hits a complete slot, with no
  earlier quad of its lane waiting for a table and with ``addr_ready`` high,
  has its addresses valid from edge ``A + 8`` (base) or ``A + 9`` (final).
  The bound is 11.

Throughput
  One quad per lane per cycle on hits with ``addr_ready`` high.

Table fill
  A lane miss whose handle is in the table store has its table complete in
  the lane within 15 cycles of the edge at which the quad enters ``match``,
  unless its table queues on the fill bus behind another table. At the
  ports this is the miss quad's latency minus the hit latency, both with
  ``addr_ready`` high. The design takes 11 cycles with no wait for lookup
  issue. The wait for lookup issue is given in the specification, *Table
  fill*.

Slot allocation
  A quad that misses allocates a slot in its ``match`` cycle, so the next
  quad on the same handle hits that slot and waits for its table.

Where requests meet
-------------------

Two lanes miss on one handle
  The top merges them into one miss table entry, one lookup and one table.
  Both lanes get the same beats, each in its own slot.

A request in the cycle of beat 0
  A request that reaches the top in the cycle in which beat 0 of an entry
  with its handle is on ``table_*``, or later, does not join that table. The
  entry keeps it for a second round: after beat 3 it issues a new lookup for
  the late lanes only, which get their own complete table. A request joins a
  table only while no beat of it has been sent.

A fill write against a level-table read
  The fill write wins the single SRAM port. The lane issues a read only in a
  cycle in which no fill write is due. At the next edge the word is taken by
  the ``level`` register or, if the pipeline stalls, by a hold register in
  ``read``, so a stalled quad never loses its word.

A build write against a fill read on one table-store bank
  The partition streams one table at a time. A table-store hit that finds a
  table streaming or being built is answered with ``lookup_retry``. A reply
  waits on ``reply_ready`` until no table is streaming.

A lookup of a locked way
  A way with a fetch outstanding or a table being built is locked. A locked
  way is never a victim and never hits its old handle. A lookup of the handle
  that is being fetched or built into it is answered with ``lookup_retry``.
  A way that is only streaming a table that is already built still hits
  (and gets ``lookup_retry`` while the table port is busy) and is never a
  victim while it streams.

Both ways of a set locked
  The lookup is answered with ``lookup_retry``, and the top issues it again
  later.

Invalidate with misses in flight
  ``CTRL.INVALIDATE`` raises ``fill_hold``. The top waits until the miss path
  and the miss table are empty, then raises ``fill_flush`` for one cycle
  with ``fill_hold`` still high, starts the tag walk and drops ``fill_hold``
  in the next cycle. ``BUSY`` clears after that. A quad accepted before
  ``BUSY`` clears may use the old descriptors, and a quad accepted after it
  sees the new ones.

AXI replies out of order or with errors
  Replies are matched by ID in any order. An error reply, or a fetch while no
  heap base is set, gives the lanes that asked an all-zero table with the
  failed bit. The lane then clears that slot's tag-valid bit, so the next
  quad on the handle misses and asks again. Quads already bound to the slot
  use the all-zero table. ``STATUS.ERROR`` is set and ``FAIL`` holds the
  first failed handle from the failed fetch on, and at the latest 8 ``pclk``
  cycles after the failed table's beat 3.

Resets
------

Core reset alone (``rst_n``)
  Every ``clk`` side register is reset: slots, pipelines, the miss table,
  locks and counters. While it lasts, ``quad*_ready``, ``addr*_valid``,
  ``axi_arvalid`` and ``axi_rready`` are low, and APB accesses to ``clk``
  side registers complete with ``apb_pslverr``. The settings are kept, and
  are copied to the ``clk`` side after the reset. The descriptor partition
  then clears the valid bits of all 64 sets in 64 cycles, while lookups
  wait and quads are accepted. ``rst_n`` must be asserted only while the AXI
  port is idle or together with the L2 side's reset. ``axi_arvalid`` is
  low while ``rst_n`` is low, from the moment it falls, so no read starts
  after it. The rest of the reset passes a two-flop synchronizer and the
  reset pipeline, so after ``rst_n`` falls, ``quad*_ready`` and
  ``addr*_valid`` are low from the 4th rising ``clk`` edge and
  ``axi_rready`` from the 5th. At power-on these outputs are undefined until
  then. A counter read that a core reset overlaps returns the addressed
  counter's value from before the reset or from after it, or completes with
  ``apb_pslverr`` high.

APB reset alone (``presetn``)
  The ``pclk`` side registers are reset: the heap base, ``BASE_SET``,
  ``ERROR``, ``FAIL`` and ``BUSY``. A failure that is on its way to the
  ``pclk`` side when ``presetn`` is asserted can still set ``ERROR`` and
  ``FAIL`` after the reset. An invalidate in progress on the ``clk`` side
  completes with its flush but is not acknowledged. The cleared settings are
  then copied to the ``clk`` side, so later fetches fail until the heap base
  is written again. An invalidate written after the reset starts once that
  copy is back, and ``BUSY`` clears only after a flush of its own. The core
  keeps running throughout.

First access after a reset
  After ``rst_n`` rises, the core leaves reset at the 4th rising ``clk``
  edge, and ``quad*_ready`` rises there. A quad offered in the cycle after
  that edge is accepted. An APB access in the first cycle after ``presetn``
  rises completes normally after up to two wait states.
