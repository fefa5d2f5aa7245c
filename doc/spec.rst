Pennyroyal-DAR specification
============================

Pennyroyal-DAR resolves bindless texture handles to texel byte addresses for
one texture unit of the GPU, which carries twelve of them. Each of its four
address lanes takes one quad per cycle (a 24-bit descriptor handle, a mip
level, an array slice and four u/v texel pairs) and, when the handle hits a
resident slot, returns four 48-bit byte addresses 8 cycles later. The block
runs on the GPU's memory-side clock, locked to the LPDDR5X-8533 command clock,
at 1.067 GHz (period 0.937 ns) in ASAP7.

The ports, the bit layouts of the descriptor, level word and slot header, the
APB register fields and the outcome wherever two requests meet are given in the
interface specification (``doc/interface.rst``) and are not repeated here.

Levels
------

The block is built as three levels. Each lane and the descriptor partition is
hardened once and placed as an abstract in the top.

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 20 28

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - SRAMs
   * - Address lane partition
     - ``dar_lane``
     - ``u_lane0`` to ``u_lane3``
     - 22,000 (final revision 24,300)
     - ``u_table``
   * - Descriptor partition
     - ``dar_desc``
     - ``u_desc``
     - 19,000
     - ``u_tag0``, ``u_tag1``, ``u_data0``, ``u_data1``, ``u_store0`` to
       ``u_store3``
   * - Top
     - ``dar_top``
     -
     - 10,000 of its own
     - none

The block holds about 117,000 placed cells and 12 SRAMs in the base revision
and about 126,200 cells in the final revision. All cell counts are estimates.

The lane and the top have two revisions, ``base`` and ``final``. The final
revision adds coordinate wrap to the lane and nothing else, so it is a new lane
run in the same outline and with the same pins, and the top and the descriptor
partition stay exactly as signed off. The sign-off names are ``dar_lane``,
``dar_desc`` and ``dar_top``, and the revisions run as the variants
``dar_lane-base``, ``dar_lane-final``, ``dar_top-base`` and ``dar_top-final``.

A third state, ``checked``, is the final revision with the descriptor check of
*Descriptor check* below in the top. It is made in metal alone on the routed
final top, from the spare cells, so the final revision's cells and places stay
as its masks have them. Its RTL is the final RTL with ``eco/dar_top_check.patch``
applied, and it runs as ``dar_top-checked`` with the final lane and
``dar_desc``. The base and final revisions do not check descriptors.

The number of resident slots per lane is the parameter ``SLOTS`` of
``dar_lane``. Any value from 10 to 16 is accepted. It moves the hit rate but not
the throughput. The value is fixed later, from the first synthesis and the
first placement, as the one that brings the block nearest to 117,000 placed
cells, and it is recorded as the default of ``SLOTS`` in the lane RTL. The top
never overrides it.

Memories
~~~~~~~~

Every SRAM stands behind a wrapper module in ``rtl/``. The project's simulation
models write the whole word. The platform's own models OR a new word into the
old one and are not used.

.. list-table::
   :header-rows: 1
   :widths: 28 20 12 18 22

   * - Instance
     - Macro
     - Words x bits
     - Size (µm)
     - Use
   * - ``u_lane*/u_table``
     - ``fakeram7_64x256``
     - 64 x 256
     - 33.25 x 46.8
     - Level table
   * - ``u_desc/u_tag0``, ``u_tag1``
     - ``fakeram7_64x21``
     - 64 x 21
     - 5.51 x 11.2
     - Tags, one per way
   * - ``u_desc/u_data0``, ``u_data1``
     - ``fakeram7_64x256``
     - 64 x 256
     - 33.25 x 46.8
     - Raw descriptors, one per way
   * - ``u_desc/u_store0`` to ``u_store3``
     - ``fakeram_256x128``
     - 256 x 128
     - 16.72 x 84.0
     - Table store

The SRAM Liberty views are typical only. They are timed with a 10% derate, and
every figure that rests on them is an estimate.

Data flow
---------

A quad enters a lane from the south, and its addresses leave to the north. When
the handle misses in the lane, the lane allocates a slot and sends the handle
west to the top. The top merges equal handles from several lanes into one miss
table entry and issues one lookup to the descriptor partition. The descriptor
partition answers from its table store, or it fetches the 32-byte descriptor
from the L2 over AXI4, decodes it and builds the table first. The top then
broadcasts the table on the fill bus to every lane that asked, four levels a
beat, and the waiting quad continues.

Address lane
------------

Pipeline
~~~~~~~~

The lane is a pipeline of nine stages in the base revision. A quad accepted at
edge ``A`` is in the stage register named in the table at the edge shown.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Stage
     - Edge
     - Work
   * - ``in``
     - A
     - Input register with a skid buffer, so ``quad_ready`` comes from a flop
   * - ``match``
     - A+1
     - Compare the handle with the ``SLOTS`` resident tags. On a miss, allocate a
       victim slot and issue the miss request in the same cycle.
   * - ``read``
     - A+2
     - Wait until the slot's table is complete. Issue the level-table read at
       word ``{slot, mip[3:2]}`` and read the slot header flops.
   * - ``level``
     - A+3
     - Select the 64-bit level word by ``mip[1:0]`` and register it
   * - ``scale``
     - A+4
     - Split the coordinates into tile and in-tile parts, and start ``v x
       pitch`` and ``slice x slice pitch``
   * - ``multiply``
     - A+5
     - Finish the products
   * - ``swizzle``
     - A+6
     - Apply linear, 64 KiB standard tiling or Morton order to the in-tile bits
   * - ``add``
     - A+7
     - Add texture base, level offset, slice offset and in-level offset
   * - ``out``
     - A+8
     - Output register with a skid buffer

A hit therefore has its addresses valid 8 cycles after acceptance, 3 cycles
inside the bound of 11. The SRAM output is registered after the level select
and never reaches the multiply in the same cycle.

The final revision inserts a ``wrap`` stage between ``level`` and ``scale`` and
takes 9 cycles, 2 inside the bound. The stage maps the coordinates into the
level as *Coordinate wrap* below describes. The base revision ignores the wrap
inputs and drives ``addr_border`` low.

Order, stalls and slots
~~~~~~~~~~~~~~~~~~~~~~~

The lane returns quads in the order it accepted them, because the address
interface carries no tag. A quad that waits in ``read`` stalls every stage
behind it, so a lane has at most two misses outstanding (the quad in ``read``
and the quad in ``match``). The slot is allocated in the ``match`` cycle, so
the next quad on the same handle hits the new slot and waits for its table
instead of missing again.

A victim is never a slot that is waiting for a fill or that the quads in
``match`` or ``read`` use. The tag compare reads the ``in`` register and
writes the bound slot into ``match`` at the next edge. While ``fill_hold`` is
high no slot is allocated, and a quad that misses waits in ``in``. Because the
lane registers ``fill_hold``, it can still allocate at the edge after the top
raises it, and the top's drain allows for that request.

The level table has one port, and a fill write always wins it. The lane issues
a read in any cycle in which no fill write is due. At the next edge the word is
taken by the ``level`` register or, if the pipeline stalls, by a 64-bit hold
register in ``read``. A fill write or an idle SRAM cycle changes the SRAM
output, so the hold register keeps a stalled quad from losing its word, and a
stall costs only its own cycles. Stages ``level`` to ``add`` move together
whenever the tail of the two-entry output buffer is empty, so ``addr_ready``
never reaches the SRAM pins or the pipeline enables. A slot becomes complete only after beats 0 to 3 have been written in
order.

Fill bus and miss path
~~~~~~~~~~~~~~~~~~~~~~

The fill bus enters each lane on the west edge and leaves on the east edge
without a register. A lane takes field 0 of ``fill_target`` and passes fields 1
to 3 on as fields 0 to 2, so the four lane copies are identical and carry no
lane number. The miss path runs the other way. A lane drives its own request,
from a register, as request 0 of ``miss_*`` and passes the three requests from
the east on as requests 1 to 3. Lane 3's ``fwd_miss_*`` inputs are tied low in
the top.

Coordinate wrap
~~~~~~~~~~~~~~~

In the final revision the ``wrap`` stage maps both coordinates of every pixel
into the level before the address is formed. The mode of ``u`` comes from
``quad_wrap_u`` and the mode of ``v`` from ``quad_wrap_v``. Each quad carries
its own modes, so you can change them from one quad to the next on the same
handle, and the two axes can use different modes. In the table, ``w`` is the
level's extent (its width for ``u`` and its height for ``v``, from the level
word) and ``c`` is the coordinate read as a 14-bit two's-complement number.

.. list-table::
   :header-rows: 1
   :widths: 8 20 46 26

   * - Code
     - Mode
     - Texel
     - Border flag
   * - 0
     - Repeat
     - ``c mod w``
     - Low
   * - 1
     - Mirrored repeat
     - ``t = c mod 2w``, then ``t`` if ``t < w``, else ``2w - 1 - t``
     - Low
   * - 2
     - Clamp to edge
     - ``min(max(c, 0), w - 1)``
     - Low
   * - 3
     - Clamp to border
     - As clamp to edge
     - Set when ``c < 0`` or ``c >= w``

Bit ``p`` of ``addr_border`` belongs to pixel ``p`` and is set when either of
its coordinates sets it. A border pixel still gets the address of its clamped
texel.

The coordinate stage ahead of the block keeps every coordinate within one
extent of the level's edge, from ``-w`` to ``2w - 1``, and every mode is exact
over that range. The lane relies on this, because it brings a coordinate into
the level with a single addition or subtraction of ``w``. Outside the range,
the clamp modes still clamp any coordinate, and a level one texel wide or high
takes every coordinate to texel 0 in every mode. Such a level is also what the
all-zero level word of a failed table or of a mip at or beyond the mip count
describes, and the coordinate stage cannot keep coordinates near it because it
does not see the table. In repeat and mirrored repeat on a wider level, a
coordinate outside the range gives an address that is not defined and can lie
outside the texture. The quad is still returned in order, and such a
coordinate sets no border flag.

Formats
-------

The bit tables are in the interface specification, section *Formats*.

The descriptor is 32 bytes in the L2, at the heap base plus 32 times the
handle. It carries the texture base, the format, the swizzle mode, the linear
row pitch alignment, the level-0 width and height, the mip count, the array size
and its own slice pitch, so that the lane never has to sum level sizes to find
a slice.

A level word is 64 bits: the level offset from the texture base in 256-byte
units (24 bits), the row pitch (12 bits), and width and height minus one (14
bits each). Four level words make one 256-bit beat and one level-table word, so
a slot of 16 levels takes four words. The table builder computes every word
from the descriptor by the rules in the interface specification.

The slot header is 96 bits: texture base, slice pitch, log2 bytes per texel,
swizzle mode, array size, mip count and the failed bit (bit 92). It travels on
the fill bus as 24 bits a beat and is kept in flops in the lane, so ``SLOTS``
scales both the tags and the headers.

The coordinates are 14-bit two's complement, so the final revision can see
coordinates from minus one extent to two extents, and a level is at most 4,096
texels wide or high. The base revision uses the low 12 bits of each.

Descriptor partition
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Work
   * - Tags
     - Two 64 x 21 SRAMs, one per way, indexed by ``handle[5:0]``. A word holds
       an 18-bit tag, valid, built and one spare bit. LRU bits and entry locks
       are flops.
   * - Data
     - Two 64 x 256 SRAMs, one per way, holding the raw descriptors
   * - Decoder
     - Format, swizzle mode, dimensions, pitch alignment, mip count, array size
       and slice pitch
   * - Table builder
     - Level sizes, pitches and running offsets, four levels a cycle, carrying
       the running offset from one group of four to the next
   * - Table store
     - Four 256 x 128 banks covering all 128 entries (below)

The 128 entries are numbered ``{way, set}``, and each occupies two words in
every bank. Beat ``b`` (levels ``4b`` to ``4b+3``) of a way-0 entry is in banks
``2(b mod 2)`` and ``2(b mod 2)+1``, and beat ``b`` of a way-1 entry is in the
other pair, both at word ``2 * entry + b/2`` (integer division). Because the
two ways keep beat 0 in opposite pairs, one read of all four banks returns beat
0 of both ways at the same time as the tags.

Lookups
~~~~~~~

The lookup register in the top drives the SRAM addresses directly. The tag,
data and table-store SRAMs all sample a lookup at the same edge, the tag
compare selects one way's beat 0 and header, and beat 0 is registered onto
``table_*`` at the next edge. Beats 1 to 3 follow on consecutive cycles.

Every lookup gets exactly one answer: beat 0 of its table, ``fetch_valid``, or
``lookup_retry``. On a miss, the partition locks the LRU way and asks the top
for a fetch. The reply is written into the data and tag SRAMs, and the built
levels stream to ``table_*`` while they are written into the table store. After
a failed fetch the table is all zero with the failed bit set, and the entry is
not kept valid.

A way with a fetch outstanding or a table being built is locked. A locked way
is never a victim and never hits the handle it held, and a lookup of the handle
that is being fetched or built into it is answered with ``lookup_retry``. A way
that only streams a table that is already built still hits, and it is not a
victim while it streams. A reply's writes to a way wait until every read of
that way already granted has finished. The partition streams one table at a
time, so a table-store hit that finds the table port busy is answered with
``lookup_retry``, and a reply waits on ``reply_ready`` until no table is
streaming. When both ways of a set are locked, the lookup is answered with
``lookup_retry``. A retried lookup is issued again until it is answered with a
table or a fetch, and the number of retries is not bounded. Lookups that hit
continue while fetches are outstanding.

After every core reset and every invalidate, the partition clears the valid
bits of all 64 sets in 64 cycles. Lookups wait in the top's miss table during
this walk, and the lanes still accept quads.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Work
   * - Miss table
     - Eight entries, two per lane, each with the handle, a lane mask and each
       lane's slot. A request joins an entry with the same handle while no beat
       of that entry has reached ``table_*``. A request that meets beat 0 on
       ``table_*`` in its own cycle, or arrives later, is kept by the entry
       for a second round, which issues a new lookup after beat 3 for the
       late lanes only. The table has
       room for every request the lanes can have outstanding, so the miss path
       has no ready.
   * - Lookup issue
     - One lookup a cycle, taking the lanes in turn and each lane's older
       waiting entry first. The entry number is the lookup, fetch and AXI ID.
   * - AXI4 reader
     - One read of one 32-byte beat per fetch, at the heap base plus 32 times
       the handle, with register slices at the west edge. Replies may return
       out of order across IDs. While failed fetches (a fetch that failed
       without a read) and read replies both wait, they take the reply
       register in turn, and failed fetches are served round robin from the
       entry after the last one served.
   * - Fill broadcast
     - Registers each table beat with the lane mask and slots and drives the
       fill bus. A table is four consecutive beats.
   * - APB3 registers
     - Control, status, heap base, first failed handle and event counters
   * - Resets and crossings
     - Reset synchronizers for both domains, and a request and acknowledge
       handshake for every register crossing between ``pclk`` and ``clk``

An AXI error reply fails the fetch. The lanes that asked get an all-zero table
with the failed bit, and each clears that slot's tag-valid bit, so the next
quad on the handle misses and asks again while quads already bound to the slot
use the all-zero table. ``STATUS.ERROR`` is set and ``FAIL`` holds the first
failed handle. A fetch while no heap base has been written since the last
``presetn`` fails the same way without an AXI read.

Descriptor check
~~~~~~~~~~~~~~~~

In the ``checked`` state a descriptor read from the L2 is invalid when its
format code is reserved (0x00, or 0x0D to 0xFF) or its swizzle mode is 3.
Reserved bits stay ignored. An invalid descriptor fails its fetch exactly as an
AXI error reply does. The lanes that asked get the all-zero table with the
failed bit and clear that slot's tag-valid bit, ``dar_desc`` does not mark the
descriptor as built, so the next miss on the handle fetches it again, and
``STATUS.ERROR`` and ``FAIL`` report it as any failed fetch. A reply that is
both an AXI error and invalid is one failed fetch.

The check reads the registered read reply (``r_main_data[49:40]``) and is ORed
into the reply's error bit ahead of the reply register (``reply_error``) and the
error-report register (``error_valid``). No port, register, partition or lane
changes. The scan chain keeps its order, because the next scan input after
``r_main_error`` stays on that register's own output.

In the base and final revisions a reserved format code is decoded as one byte
a texel and swizzle mode 3 as linear, and the descriptor is sampled.

The APB registers are ``CTRL``, ``STATUS``, ``HEAP_LO``, ``HEAP_HI`` and
``FAIL`` on the ``pclk`` side, and the counters ``LOOKUPS``, ``FETCHES``,
``RETRIES`` and ``MISSES`` on the ``clk`` side. Offsets and fields are in the
interface specification, section *APB registers*. Software settings live on
the ``pclk`` side and are reset only by ``presetn``. They are copied to the
``clk`` side after every write of them, after every core reset and after every
``presetn``.

Latency and table fill
----------------------

Hit latency
~~~~~~~~~~~

The bound of 11 cycles applies to a hit quad with no earlier quad of its lane
still waiting for a table, and with ``addr_ready`` high. The lane is in order,
so quads held behind a miss take longer, and they are outside the bound. The
design takes 8 cycles (base) or 9 (final). The testbench reports the longest
such latency as ``FIGURE hit_latency_cycles``.

Table fill
~~~~~~~~~~

A lane miss that hits the table store must have its full table in the lane
within 15 cycles of the edge at which the quad enters ``match``. Counting from
that edge (edge 0), the design takes the following steps.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - 1
     - Lane miss request register (the lane loads it at the edge at which the
       quad enters ``match``, so the steps below take one edge less)
   * - 2
     - Top input register
   * - 3
     - Miss table entry written
   * - 4
     - Lookup register
   * - 5
     - Tag, data and table-store SRAMs sample the lookup register
   * - 6
     - Tag compare and way select, beat 0 registered on ``table_*``
   * - 7
     - Top fill register
   * - 8
     - Lane fill register
   * - 9
     - Beat 0 written into the level table
   * - 12
     - Beat 3 written, slot complete

The table takes 12 cycles by this count, and 11 in the design, because the
lane loads its miss request register one edge early. Lookup issue takes the
lanes in turn, and a lane's older waiting entry before its younger one, so at
most three other entries are issued before the entry of a lane's oldest waiting
miss, and the fill then takes at most 14 cycles. A lane's second miss whose
first miss still waits for its lookup also waits for that lookup, so, like a
quad held behind a miss, it is outside the bound. At the ports, the fill time is the miss quad's latency minus
the hit latency, both with ``addr_ready`` high, and the testbench reports it
as ``FIGURE table_fill_cycles``.

The fill bus carries one table at a time, four levels a cycle, so a table that waits behind another table on the bus
cannot meet the bound. Two lanes that miss on two handles in the same cycle get
their tables 5 cycles apart. The bound of 15 is therefore stated for a miss
whose table does not queue on the fill bus behind another table. The testbench
reports queued fills separately and holds no bound on them.

Invalidate
----------

An invalidate is a drain. The APB write of ``CTRL.INVALIDATE`` completes at
once and sets ``STATUS.BUSY``. The top raises ``fill_hold``, so no lane
allocates a slot, and waits until the requests on the miss path have reached
the miss table and the miss table is empty. It then raises ``fill_flush`` for
one cycle, starts the tag walk in the descriptor partition and drops
``fill_hold`` in the next cycle. ``BUSY`` clears after that. A quad accepted
before ``BUSY`` clears may use the old descriptors, and a quad accepted after
it sees the new ones.

``fill_hold`` must stay high through the ``fill_flush`` cycle. A lane that
allocated a slot in that cycle would lose it to the flush with its miss still
in flight, and the quad would wait for ever. The flush clears only the lanes'
tag-valid bits. No slot is waiting for a fill at that point, because the miss
table is empty and nothing was allocated under ``fill_hold``.

Resets
------

Each clock domain can be reset alone, and no port accepts a transfer while the
logic behind it is in reset.

Core reset alone (``rst_n``)
  Every ``clk`` side register is reset: slots, pipelines, the miss table, the
  locks and the counters. While the reset lasts, ``quad*_ready``,
  ``addr*_valid``, ``axi_arvalid`` and ``axi_rready`` are low, and an APB
  access to a ``clk`` side register completes with ``apb_pslverr``. The
  settings on the ``pclk`` side are kept and are copied to the ``clk`` side
  again after the reset. Lookups wait for that copy and for the 64-cycle tag
  walk, while quads are accepted from the first cycle after the reset.

APB reset alone (``presetn``)
  The ``pclk`` side registers are reset: the heap base, ``BASE_SET``,
  ``ERROR``, ``FAIL`` and ``BUSY``. An invalidate in progress on the ``clk``
  side completes with its flush, and the ``clk`` side does not acknowledge it,
  because the ``pclk`` side could not tell that acknowledge from the one of
  its next request. The cleared settings are then copied to the ``clk`` side
  as well, so later fetches fail until the heap base is written again. An
  invalidate written after the reset starts once that copy has made its round
  trip, by which time the ``clk`` side has seen the old request low. The core
  keeps running throughout.

``rst_n`` must be asserted only while the AXI port is idle or together with the
L2 side's reset, because a read that has been issued cannot be withdrawn.

Clocks and test
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Clock
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - 0.937 ns (1.067 GHz)
     - 10 ns (100 MHz)
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

The clock uncertainty is 30 ps for setup and 8 ps for hold in both modes. The
SDC clock names are the port names. Every path between ``clk`` and ``pclk``
goes through a synchronizer or a request and acknowledge handshake and is
bounded by one ``clk`` period.

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. ``rst_n`` and ``presetn`` each pass a two-flop synchronizer
on their own clock. The core reset is then pipelined to every partition, so that
all of them leave reset at the same edge.

The design uses clock gating and full scan. Clock gates are ``ICGx1`` cells
behind the ``dar_clock_gate`` wrapper with ``SE`` on ``scan_en``, so shift opens
every gate. The flow swaps the flops to ``SDFHx*`` and stitches them by
location into four chains per partition. The top has three ``clk`` chains and a
separate chain for its ``pclk`` flops, 24 chains in all. The scan ports stand in
the RTL with their outputs tied low and are connected when the chains are
stitched.

Timing budgets
--------------

The timing is closed at SS (0.63 V, 100 °C) with 5% OCV, and hold also at FF.
The external budgets are counted from the mean clock arrival at the registers,
so the clock insertion delay does not reduce them.
The block's share is the period less the uncertainty (907 ps) less the outside
budget.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Interface
     - Outside the block
     - Inside the block
   * - ``quad*``
     - 420 ps
     - 487 ps from the pin to the lane's ``in`` register
   * - ``addr*``
     - 470 ps
     - 437 ps from the lane's ``out`` register to the pin
   * - ``axi_*``
     - 515 ps
     - 392 ps to or from the register slices at the west edge
   * - ``apb_*``
     - 4 ns
     - 5.97 ns on ``pclk``

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every internal interface is registered on both sides, except the fill bus and
miss path through the lanes. A partition keeps its side of a registered
interface to at most 40% of the period (375 ps). Its constraints therefore carry
input and output delays of 562 ps on those ports. The minimum input delay on a
port that a register of the top or of the next lane drives is 12 ps, below the
fastest clock-to-output of a scan flop at the fast corner (24 ps with the early
derate) less the 10 ps tolerance between the trees. The lane's ``quad_*`` and
``addr_*`` ports cross the top's buffer strips without a register, so they carry
the external budget plus 30 ps for the strip: 450 ps of input delay on the quad
side and 500 ps of output delay on the address side.

The lookup register is an exception on the receiving side, because it drives
the SRAM addresses in the descriptor partition without a register. Its path
also needs 50 ps of hold at the SRAM pins. The top's side of ``lookup_*`` is one
register and the channel, and the same holds for ``table_*``, which the top's
fill register takes just below the partition. These ports therefore split the
cycle in half (468 ps of input or output delay). The partition's share of a
lookup is the 439 ps left after the input delay and the uncertainty, less the
SRAM setup of 55 ps with its derate, so 384 ps remain from the pin to the SRAM
inputs.

Fill and miss chains
~~~~~~~~~~~~~~~~~~~~

The fill bus runs from the top's fill register through lanes 0, 1 and 2 into a
capture flop in lane 3, about 220 µm, in one cycle. With the 40% rule alone,
lane 3's fill input delay would be at least 562 ps and the forwarded output
delay 375 ps, which leaves the crossing a negative budget. The chain is
therefore budgeted as a whole at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Segment
     - Budget
   * - Top fill register to lane 0's pins
     - 250 ps
   * - Lane crossing, ``fill_*`` to ``fwd_fill_*`` (lanes 0 to 2)
     - 3 x 120 ps
   * - Channel hop, top to lane 0 and between lanes
     - 4 x about 10 ps
   * - Lane 3's pins to its capture flop, setup included
     - 250 ps
   * - Total
     - 900 ps
   * - Left of the 907 ps after uncertainty
     - 7 ps

The crossing was first budgeted at 90 ps. After global route a crossing took
104 ps at the slow corner, since each port needs its own buffer, and the budget
was raised to 120 ps from the unallocated part of the cycle (design review case
LR-6). The derates are inside each segment's figure. In the lane's constraints,
``fill_*`` arrive with 657 ps of input delay, which leaves 250 ps inside the
lane after uncertainty. ``fwd_fill_*`` carry 130 ps of output delay, which is
what the cycle leaves after that arrival and a 120 ps crossing. This holds the
crossing to 120 ps at any clock latency, which a ``set_max_delay`` from a port
with an input delay would not.

The miss chain is budgeted the same way in reverse: 250 ps from lane 3's miss
register to its pins, 120 ps for each crossing from ``fwd_miss_*`` to
``miss_*``, about 10 ps for each hop and 250 ps from lane 0's pins to the top's
input register. The lane carries 657 ps of output delay on ``miss_*`` and
130 ps of input delay on ``fwd_miss_*``.

SRAM paths
~~~~~~~~~~

The SRAM clock-to-output is about 218 ps in the typical view, 240 ps with the
10% derate, so a read path has 667 ps for the logic and wire to its register.
The level select in the lane and the tag compare and way select in the
descriptor partition are the longest such paths. The partition's 256-bit read
paths have the least room, because the macros leave its logic little area at
56% free-core utilization. The SRAM setup is 50 ps, 55 ps with the derate, so
an address or write path has 852 ps. Every SRAM input also needs about 50 ps
of hold repair. The block has about 2,200 SRAM inputs (264 per 64 x 256, 138
per 256 x 128 and 29 per 64 x 21).

The read side is shorter than the write side, so the SRAM clock may be
scheduled earlier, within each path's permissible window, to move slack from
the inputs to the outputs. An earlier SRAM clock also eases hold at its inputs.
The method is described in *Design of Voltage Overscaled Low-Power Trellis
Decoders in Presence of Process Variations*, section II-A, "Conventional Clock
Skew Scheduling".

Clock structure
~~~~~~~~~~~~~~~

``clk`` enters at the south centre of the die, between lanes 0 and 1, beside
the partitions' clock pins. Each partition has one ``clk`` pin on its south
edge, and each partition's tree is built inside it, so the top sees a partition
as a clock sink with a fixed insertion delay. The top's own registers are
balanced to the registers inside the partitions, because every internal
interface is budgeted from the mean clock arrival at the registers of each side.

Partition trees
^^^^^^^^^^^^^^^

Inside a partition the tree builder's result is corrected by three rules
(``flow/tcl/cts_leaves.tcl``). A register more than 30 µm from its leaf buffer
moves to the nearest leaf of its gated branch, or gets a leaf buffer of its
own. A leaf with more than 32 registers is split in two. In ``dar_desc``, an
inner clock net whose buffers span more than 120 µm is split as well. Each new
buffer is fed by the parent of the buffer that it relieves, so the branch keeps
its depth. The rules hold the clock slew under 60 ps at TT and keep the port
registers within the port skew bound, which long leaf and inner nets broke in
earlier runs.

Partition insertion delay
^^^^^^^^^^^^^^^^^^^^^^^^^

The final lane is a new run with about 300 more flops and its own clock tree,
and the frozen top can neither rebalance nor add hold buffers. Each partition's
insertion delay is therefore a budget of its own, one target per corner with a
tolerance of ±10 ps, measured from the partition's clock pin to the mean of its
registers. After the tree builder has run, the flow puts a ``BUFx4`` at the
clock pin in every run, so that the pin's load and the tree's root are the same
whatever drives the pin (the driving cell of the partition's constraints, or a
trunk buffer in the top). It then adds ``BUFx4`` cells between the pin and the
root until the mean arrival reaches the slow-corner target, and swaps the
threshold voltage of those cells to come within 3 ps of it
(``flow/tcl/cts_root_delay.tcl``). After routing, the timing ECO trims the
extracted figure again by the threshold voltage of the buffers that every
register's clock passes. Only the slow corner is steered. The fast-corner
target is that of the padded and routed trees, whose fast-to-slow ratio was
0.600 for the base lane, 0.610 for the final lane and 0.621 for ``dar_desc``
(an earlier plan took 0.585 from unpadded trees, which put the final lane
10.5 ps over its fast figure).

Without the pin buffer, the first routed final lane read 357.6 ps behind the
constraints' ``BUFx2`` and 310.5 ps behind a ``BUFx12``, so the figure would
have depended on the driver. With it, the base lane's tree reads 337 ps before
padding, and the lane's slow target is set above both revisions' trees, so
that each reaches it by padding and none has to be made faster.
``make check-targets`` holds both lane revisions and ``dar_desc`` to these
figures from the routed databases.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Corner
     - Lane insertion delay
     - ``dar_desc`` insertion delay
     - Tolerance
   * - SS, 0.63 V, 100 °C
     - 365 ps
     - 320 ps
     - ±10 ps
   * - FF
     - 222 ps
     - 199 ps
     - ±10 ps

Top tree
^^^^^^^^

The top's tree has a trunk for each partition and a register tree, both fed
from one ``BUFx16f`` at the port (``flow/tcl/cts_trunk.tcl``). Behind the
constraints' driving cell alone, the five trunks and the tree's root added
about 20 ps at the trunks' inputs, and the goal ``T`` fell by about 50 ps in
the trial once the buffer was in.

#. The partitions' clock pins are taken off the clock net before the tree
   builder runs, so that it builds the register tree alone, with its clock-gated
   branches.
#. Each partition's pin is driven by a trunk of its own from the port, a
   ``BUFx16f`` at least every 80 µm along the south strip and then north to
   the pin. The trunks run 38.5 to 162.9 µm to the lanes' pins and 189.7 µm
   to ``dar_desc``'s pin, so they have one to three buffers. In a trial on
   the first placed top, buffers every 40 µm (``BUFx12``) put lane 3's
   registers 120 ps later than lane 0's, against 65 ps with buffers every
   80 µm, and the goal ``T`` rose with it.
#. The goal ``T`` is the later of the register tree's own mean arrival and,
   over all partitions, the trunk's arrival at the pin plus the partition's
   insertion target.
#. ``BUFx4`` cells are added in front of the register tree's root until its
   mean arrival reaches ``T``.
#. ``BUFx4`` cells are added at each partition's pin until the trunk's arrival
   plus the insertion target reaches ``T``. Each pad moves its neighbours'
   loads a little, so all branches are measured again and padded again, up to
   four rounds.
#. The threshold voltage of each branch's pads is swapped (RVT slower, SLVT
   faster) to bring the branch within 3 ps of ``T``, since one ``BUFx4`` adds
   about 25 ps.

The wanted arrival at a lane's clock pin is therefore ``T`` less 365 ps at the
slow corner, and at ``dar_desc``'s pin ``T`` less 320 ps. Both are reported by
the clock tree stage with the arrival of every register group of the top.
``pclk`` has its own tree and is not balanced to ``clk``, because every path
between them is synchronized.

Register spread
^^^^^^^^^^^^^^^

The window of each group of the top's registers follows from the port budgets
of the partitions and from the fill and miss chains. Offsets are from the
nominal arrival ``T`` of the partition registers on the other side of each
path, and each window already allows for a partition that lands anywhere in
its ±10 ps tolerance. A register that launches into a partition input with a
minimum input delay of ``m`` holds if it is no earlier than ``m`` less the
24 ps clock-to-output, less the 10 ps tolerance.

.. list-table::
   :header-rows: 1
   :widths: 22 28 14 36

   * - Group
     - Paths
     - Window
     - Limit
   * - ``u_fill``
     - Fill register into the fill chain, ``table_*`` from ``dar_desc``
     - −2 to +7 ps
     - ``fill_*`` have a minimum input delay of 12 ps, and the fill chain
       leaves 7 ps of the cycle.
   * - ``u_miss``
     - Miss chain into the top's miss register, ``lookup_*`` into
       ``dar_desc``
     - −2 to +7 ps
     - The miss chain leaves 7 ps, and ``lookup_*`` have a minimum input
       delay of 12 ps.
   * - ``u_reset``
     - Reset pipeline into partition inputs
     - −2 to +10 ps
     - ``dar_desc``'s ``rst_n`` has a minimum input delay of 12 ps (the
       lanes' 0 ps).
   * - ``u_axi`` and the rest
     - AXI ports and internal paths
     - ±46.8 ps
     - 5% of the period from the top's mean, the sign-off limit on port
       registers.

The tree builder aims every group at ``T`` and leaves a spread of about
±15 ps inside a group (``u_fill`` spanned 32 ps in the trials), so the narrow
windows are not met by construction. They are judged where the paths are
timed: in the top's own sign-off against the partitions' views, and in flat
timing (``make flat-timing``), which reports the arrival of every group
against the partitions' registers. The fill and miss chains, with their 7 ps,
also leave no room for the clock's on-chip variation. Between a top register
and a partition register only the port is common, so 5% early and late derates
cost about a tenth of ``T`` less the port, about 45 ps at the slow corner and
25 ps at the fast one. These misses are listed in the design review (CR-1 to
CR-3 and CR-6) and stay open.

Floorplan
---------

Outline
~~~~~~~

The block is 380.592 x 193.590 µm (1.97:1). The first floorplan was sized from
the first synthesis. The outlines were fixed at RTL freeze from the base lane
after global route plus the measured final drop (design review cases DR-12 and
LR-8), and ``flow/floorplan.py`` holds them.

Utilization is given as two figures. Both take the standard-cell area with
scan flops, the clock tree and hold and repair buffers, and leave out taps and
fillers. The free-core utilization divides it by the core less each SRAM and
its 2.16 µm keep-out. The outlines were sized on this figure, and
``make check-targets`` holds it to its windows. The core-less-SRAM
utilization divides it by the core less the SRAMs alone and has no window. The
two differ most in the descriptor partition, where the keep-outs take over a
third of the core outside the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 25 30 30 15

   * - Level
     - Free-core utilization
     - Core-less-SRAM utilization
     - Keep-outs
   * - ``dar_lane`` base
     - 50.2% (3,659 µm² in 7,291 µm²)
     - 48.4% (in 7,556 µm²)
     - 266 µm²
   * - ``dar_lane`` final, first route
     - 55.3% (4,033 µm² in 7,291 µm²)
     - 53.4% (in 7,556 µm²)
     - 266 µm²
   * - ``dar_desc``
     - 55.7% (2,390 µm² in 4,287 µm²)
     - 34.9% (in 6,841 µm²)
     - 2,554 µm²

These figures come from ``make check-targets`` run at commit ``e111e92``, with
the check extended to print both figures, on the routed databases of
``runs/2026-12-20-freeze.rst`` (the base lane of commit ``8d6dc55``, the final
lane and ``dar_desc`` of commit ``7dea9d4``). The lane's SRAM lies against the
east edge of its core, so only 0.23 µm of its east keep-out is inside the core
and counts.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Level
     - Outline
     - Sizing
   * - ``dar_lane``
     - 56.160 x 170.910 µm
     - 7,290 µm² free. The base lane had 3,681 µm² of cells after global
       route, and the final drop adds 294 µm² at synthesis, or 395 µm² with
       the same growth. The final lane lands at 56% and the base lane near
       50%.
   * - ``dar_desc``
     - 106.704 x 152.280 µm
     - 4,283 µm² free. The routed partition had 2,381 µm² of cells, and
       2,400 µm² with its hold repair is 56%.
   * - ``dar_top``
     - 380.592 x 193.590 µm
     - Four lane columns and the descriptor partition with 6.05 µm channels,
       a 13 µm west arm and 10 µm strips along the south and north edges.

The lane column is the level-table SRAM (33.25 µm wide) beside an 18 µm strip
that faces its pins and holds the write path, the level select and the hold
buffers at the SRAM inputs (about six an input). The lanes are 56 µm wide, not
51 µm, so that the die stays near 2:1 at their final height. In the descriptor
partition the macros stack to 135.1 µm with their keep-outs (84.0 plus 46.8),
and the logic fills the channels between them and the strips at the sides.

The top's region is the rest: the west arm and a band about 30 µm tall under
the descriptor partition. It is lightly used, because its size follows from the
outline and not from its cells, and it gives the west register slices and the
drivers of the 256-bit fill bus room.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``2a296ae``, the last commit that changed ``rtl/``,
together with the outlines above. From here an RTL change needs a reason from a
report, a review finding or a failing test, and gets a record in ``runs/``. The
final revision's changes stay in ``eco/dar_lane_wrap.patch``. Since the freeze,
``rtl/`` changed once, in commit ``3bfab3b``: the hazard assertions wait for a
reset they have seen, because gate-level runs from an all-ones start stopped on
them (``runs/2026-12-20-freeze.rst``). No netlist changed with it.

Partitions
~~~~~~~~~~

The descriptor partition sits in the north-west, next to the AXI4 and APB pins.
The top's own logic fills the L-shaped region along the west edge and under the
descriptor partition. The four lanes stand as columns from west to east, lane 0
westmost, each about 51 µm wide with 6 µm channels. Channels between partitions
are at most 12 µm wide. A strip about 10 µm tall along the south edge holds the
quad input buffers, and a strip along the north edge holds the address output
buffers.

Partitions route on M1 to M6 and the top on M1 to M7, so the top can cross a
partition only on M7, which runs north to south. The fill bus and the miss path
therefore run east to west through the lanes as feed-throughs, in a band about
25 µm tall at the south-west of each lane. The band lines up with the top's
region under the descriptor partition. A lane's ``fwd_*`` pins lie at the same
heights as its ``fill_*`` and ``miss_*`` pins, so each channel hop is straight.
The west edge carries 421 pins (305 of ``fill_*`` and 116 of ``miss_*``), and
the band's 25 µm hold 520 M4 and 390 M6 tracks.

Inside a lane, the level-table SRAM sits just north of the feed-through band
with its pins facing the 15 µm strip that holds the write path and the level
select. The address pipeline runs north to the output registers. Inside the
descriptor partition, the four table-store banks stand in two pairs along the
north edge with their pin edges facing a shared channel. The data SRAMs stand
under them in the same way, and the tags sit by the lookup logic. A script
places every macro by finding it by query, in orientation N or FN only, because
the M4 pins cannot be rotated.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Lane edge
     - Pins
   * - South
     - ``quad_*`` (157), ``clk``, ``rst_n``, ``scan_*``
   * - North
     - ``addr_*`` (198)
   * - West
     - ``fill_*`` in, ``miss_*`` out
   * - East
     - ``fwd_fill_*`` out, ``fwd_miss_*`` in, at the heights of the west pins

SRAM keep-outs
~~~~~~~~~~~~~~

Every SRAM has a keep-out of 2.16 µm on all four sides. That is 8 rows and 40
sites, so the keep-out's edges stay on the row and site grids. The flow sets it
in three places. The rows are cut 2.16 µm from each SRAM
(``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y``), the SRAM power grid has the
same halo, and ``flow/tcl/macro_keepout.tcl`` adds a placement blockage over
the SRAM and its keep-out. In the routed partitions no cell lies in a
keep-out, the M1 and M2 rails stop at its edge, and every row that an SRAM
cuts ends in a tap cell there.

Only one side of an SRAM has pins. In the LEFs of the three SRAMs every signal
pin is on M4 along the west edge (the east edge in orientation FN), and
obstructions cover M1 to M4 over the whole outline. The supply pins are M4
stripes across the SRAM, which the grid joins to M5 from above. The keep-out on
the other three sides rests on the following:

* The router cannot cross an SRAM on M2 to M4, so wires on those layers that
  pass an SRAM run beside it, and in the routed partitions the keep-outs on the
  sides without pins carry such wires. In the routed ``dar_desc`` of commit
  ``7dea9d4`` the east keep-out of ``u_data1`` holds 202 nets, none of them
  the SRAM's, with 1,416 µm of M3, and its north keep-out holds 249 nets with
  974 µm of M2 and 765 µm of M4.
* The flow's ASAP7 platform puts halos on every side of a macro whatever its
  pins (2 µm for the rows and for the macro power grid, 10 µm for the macro
  placer). The project's 2.16 µm is the first whole number of rows above 2 µm.
* The design rules do not call for it. The largest spacing on M1 to M4 in the
  platform's technology LEF is 0.072 µm. The SRAMs are not whole rows tall or
  whole sites wide, so without a keep-out the rows would still stop up to
  0.24 µm short of the north edge and 0.052 µm short of the east edge.

Whether a narrower keep-out on the sides without pins would place, route and
pass DRC was not tested. The 2.16 µm there is the flow's setting, and the only
measured support for it is the routing above.

Power
~~~~~

Each partition has M1 and M2 rails and M5 and M6 straps, with its supply pins on
the M6 straps, and joins its SRAMs from M4 to M5. The top adds M7 straps over
the whole die, joined to the partitions' M6 pins. The chip feeds the block where
its M8 straps, assumed on a 20 µm pitch, cross the top's M7 straps, and these
points are the top's power sources.

The static IR drop may be at most 3% per rail. The levels' drops add, so the
budget is shared as 1% (6.3 mV at 0.63 V) in the top and 2% (12.6 mV) in each
partition. For IR analysis each 64 x 256 or 256 x 128 macro draws 4 mW and each
64 x 21 macro 1 mW, which is 4 mW in a lane and 26 mW in the descriptor
partition.

LVT is the main flavour. SLVT is used where timing needs it and kept under 28%
of the cells.

Spare cells
~~~~~~~~~~~

Every level carries clusters of spare cells, so that a functional fix after
tape-out needs new metal masks only. The flow places them after global placement
and the scan stitch (``flow/tcl/spares.tcl``), as FIXED cells that detailed
placement, the clock tree and the repairs work around.

A cluster holds 15 LVT cells in two abutted rows, 3.40 µm wide and 0.54 µm tall,
with 1.81 µm² of cell area. Every drive strength is one that the flow allows.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Cell
     - Count
     - Use in a fix
   * - ``TIELOx1``
     - 1
     - ties every spare input in the cluster low
   * - ``INVx2``
     - 2
     - a polarity fix, a delay in a hold path, or the other half of a select
   * - ``BUFx4``
     - 1
     - a long wire or a new fanout
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - a valid, ready or enable term of a handshake
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a term with a priority or a clear
   * - ``AOI22x1``
     - 1
     - a two-way select, with an inverter a 2:1 multiplexer
   * - ``XOR2x2``, ``XNOR2x2``
     - 1 each
     - a sum bit of address arithmetic, or one bit of an equality compare
   * - ``MAJx2``
     - 1
     - the carry of the same adder bit
   * - ``SDFHx1``
     - 1
     - a pipeline register, the design's own scan flop

An address bit (sum and carry) takes the XOR2 and MAJ of one cluster, a field
compare takes one XNOR2 a bit with a NAND2 and NOR2 tree, and a retimed or added
pipeline stage takes the flop of each cluster near the path. A fix of more than
a few bits draws on neighbouring clusters.

Amount and placement
^^^^^^^^^^^^^^^^^^^^

The cluster count is the larger of two numbers. One is 1.3% of the level's
standard-cell area at global placement (``SPARE_SHARE``), which the tree and the
repairs that follow bring to about 1.1% of the routed cell area. The other is
what the stated reach needs: every placed standard cell of the logic region must
have a cluster within 20 µm in a lane and within 25 µm in ``dar_desc`` and the
top (``SPARE_REACH_UM``), measured from the cell's centre to the cluster's
outline. In ``dar_desc`` and the top the logic stands in narrow strips between
SRAMs or partitions, where a 20 µm reach would take about 2% of the cell area.

Clusters are spread by farthest-point selection, each next cluster going to the
free place nearest the cell farthest from every cluster so far, and then moved
towards the centres of the cells they serve while the reach still holds. A place
is free when both rows are clear of fixed cells and the cluster lies outside
every keep-out (2.16 µm round each SRAM and partition) and outside every
channel. A channel is a gap under 8 µm between two SRAMs or partitions, such as
the top's 6 µm gaps between partitions and the 4.5 µm and 5 µm gaps between
the descriptor partition's SRAM rows. The 10.8 µm lanes between that partition's
SRAM pairs hold much of its logic and take clusters, clear of both keep-outs.
Cells that stand in a channel are not counted in the reach, and the stage
reports how many there are. In the top the clusters fall in the west arm, the
band under ``dar_desc`` and the north and south strips, the only regions of the
top's own logic. The stage fails when a counted cell is beyond the reach.

Wiring and names
^^^^^^^^^^^^^^^^

Each cluster's ``TIELOx1`` ties every spare input low, and every spare output is
left open. The gates, the tie cell and the tie net are ``dont_touch``. The flop is
not, because a ``dont_touch`` flop stops the tree builder (ODB-0370).

The spare flop stays off the scan chains, with its clock, data, scan input and
scan enable tied low, so the tree builder and the scan stitch never see it and
it is never shifted. A metal-only change that uses it cuts those pins from the
tie net, joins its clock pin to the nearest leaf net of the clock tree (the leaf
nets run through the whole logic region), and ties its scan enable to the
level's scan enable or leaves it low. Such a flop is then off the chains, and the
change says so, or it also takes the scan path through metal.

Names follow ``spare_<cluster>_<kind><index>``, with the tie cell
``spare_<cluster>_tielo`` driving net ``spare_<cluster>_tie`` (for example
``spare_07_xor20``). The project's checks find spares by the pattern
``^spare_\d+_`` and count them apart: the placement checks, scan flush, flat
timing and the block targets, whose cell window judges the design's cells
without spares and reports the count with them. ``make handoff`` writes a spare
list per level with each instance, cell and location.

Fill
^^^^

The spares are in place before detailed placement, so filler and decap cells
fill only the sites left free around them. A metal-only change uses the spares
where they stand, so no fill or other cell moves.

Metal-only changes
^^^^^^^^^^^^^^^^^^

A fix is made on the routed database by a scripted stage of the kind that
``make metal-eco`` runs on a scratch variant of the final lane. The netlist edit
connects the spares and takes the wires off every net whose pins changed. Every
other net is then turned into a special net with its own shapes as special
wires, in a session read from DEF, and the router routes only the changed nets
around them. Their wires are spliced into the edited DEF, which becomes the
variant's database. The router alone would also move neighbouring wires and the
clock trunks, whatever their wire type or ``dont_touch``, and the final lane's FF
insertion delay has little room to its bound. The router does not apply its
corner-spacing rule to special shapes, so the stage runs the router's DRC on
the spliced wiring around the changed nets, with every net regular again;
each violation that involves a changed net becomes a routing blockage for the
next routing session, at most three. The stage compares every net's
shapes and every cell with the start, and fails when a clock net or a cell
differs.

The checked top
^^^^^^^^^^^^^^^

The checked state is made by the same stage on the routed final top
(``make checked-top``), with the partitions as abstracts. Its start is the final
top built in the same build folder, whose inputs are those of the final
revision, and the checked top has its own configuration
(``flow/dar_top_checked/config.mk``) and flow variant ``checked``, so no
fingerprint of the base or final top changes.

Only the difference between the final and the checked synthesis is built, from
spares. Copying the changed registers' whole fan-in cones would leave the old
gates in place, since ``[frozen]`` ``base_layers`` sweeps none, and would reroute
unchanged nets such as ``fail_pending``, ``reply_valid`` and ``reply_ready``.
``flow/metal_eco_top.py`` holds the check as eleven gates on the registers' QN
outputs. Before it edits anything, it simulates the next state of
``reply_error`` and ``error_valid`` in both syntheses over all 2,048 values of
``r_main_data[49:40]`` and the error bit, each in 32 random states of the rest of
the cones, and stops unless the checked synthesis equals the final one with the
error bit replaced by the gates' output. The gates go to the nearest free spares
of their kind, and single moves and swaps between spares follow while they
shorten the new wiring. The output net takes the loads of the error register's
QN that serve the function. A load that serves only the scan chain (a scan
input, or a buffer that feeds only scan inputs) stays on the register's own
net, so the chains keep their order. No spare flop is used and no clock net is
touched.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Gate
     - Cell
     - Function (inputs are the QN outputs, so ``d40`` is bit 40 inverted)
   * - ``format_high``, ``format_middle``
     - NAND2
     - ``f7 | f6`` and ``f5 | f4``
   * - ``format_upper_zero``
     - NOR2
     - upper nibble zero
   * - ``format_low_pair``
     - NAND2
     - ``f1 | f0``
   * - ``format_top_both``
     - NOR2
     - ``f3 & f2``
   * - ``format_top_zero``, ``format_low_zero``
     - MAJ
     - ``!f3 & !f2`` and ``!f1 & !f0``, the third input left on the tie net
   * - ``format_low_valid``
     - AOI22
     - low nibble from 1 to 12
   * - ``format_invalid``
     - NAND2
     - reserved format code
   * - ``swizzle_error_n``
     - OAI21
     - neither swizzle mode 3 nor the AXI error
   * - ``failed_n``
     - NOR2
     - the reply's failed bit, inverted

In release 1.1's final top the gates fill two clusters in the west arm,
``spare_08`` beside the read reply registers and ``spare_13`` near the reply
and error-report registers. Four NAND2 cells are all that two clusters have,
which is why two of the ANDs are majority gates with a tied input. Before
routing, ``flow/tcl/metal_eco_budget.tcl`` times the paths through the new net
on placement estimates and fails on a negative slack (``budget.txt`` in the
stage's folder). The routed figures are in the run records.

Lowpower state
--------------

The lowpower state has the checked state's function at every port and in every
cycle, in the released outlines and pins, with the clock taken from registers
and SRAMs in the cycles where they have nothing to load. Its RTL is the checked
copy with ``eco/dar_lowpower.patch``, and every level is built again from
synthesis (``flow/lowpower.mk``, results in the flow variant ``lowpower``).

Each gate is a ``dar_clock_gate`` whose enable is a load condition that the
function already uses, so the state of every gated register is the same as in
the checked state, except where the table below names a qualifier. There the
register holds a value that the checked state would overwrite, and no reader
uses it outside the qualifier.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Registers or macro
     - Gate enable
     - Why the held value is never read
   * - Every SRAM (12)
     - the macro's chip enable
     - The read data are taken only in the cycle after an access. After an
       idle edge the read data now hold where the bench's SRAM model inverts
       them, so the locked bench, which fails on any later use, still checks
       this.
   * - ``dar_lane_fill`` write registers (286 per lane)
     - ``fill_valid``
     - Slot, beat, data and header are read only while ``write`` is set: the
       table SRAM's write port and address, the slot tags' ``write_here``, the
       header gates and ``failed`` under ``last_beat``. ``write`` is set only in
       the cycle after a fill beat, which an assertion in the module checks.
       The target decode stays out of the enable, because the fill inputs'
       budget leaves the gate's setup no room for it.
   * - ``dar_desc_lookup`` context handles and ways, LRU bits
     - ``miss``; reset, ``hit`` or ``miss``
     - No qualifier: they change only in those cycles.
   * - ``dar_top_counters`` counters, ``dar_top_cdc`` heap base,
       ``dar_top_axi`` read addresses, ``dar_top_miss`` slot numbers
     - reset or the counter's event; the settings take; the address
       registers' own load conditions; reset or any lane added
     - No qualifier.

The SRAM gates have ``SE`` tied low, since no SRAM is on a scan chain. Every
other gate has ``SE`` on ``scan_en``.

A gated SRAM needs its own clock tree step. The released step takes every SRAM
clock pin off the tree and hangs it on the nearest ungated leaf, which would
undo the gate. In the lowpower state the gate in front of each SRAM is taken
off instead (``flow/tcl/cts_prepare_gated.tcl``). After the tree is built,
``flow/tcl/cts_gated.tcl`` measures the arrival that the released step would
give the SRAM and hangs the gate, where the placer put it, on the
net of the leaf's path to the root, with the gate size, that brings the SRAM's
arrival nearest that goal at SS and FF. An SRAM that the released step clocks
through a buffer of its own keeps that buffer in front of its gate, so that the
long clock wire has the same driver. The SRAM's inputs and outputs are then
timed against about the clock of the released levels, so that their hold repair
stays as it was, and ``cts_gated.txt`` in the level's reports gives each goal
and arrival. The released steps follow unchanged, so each partition's insertion
delay is padded to the same targets.

Sizes and results
-----------------

The figures below come from the routed revisions in the frozen outlines
(``runs/2026-12-21-closure.rst``) and the bench runs of the sign-off command.
Slack is the sign-off command's on extracted parasitics. Figures that rest on
the typical-only SRAM views or the partitions' abstracts are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Target
     - Measured
   * - Die outline
     - about 2:1
     - 380.592 x 193.590 µm (1.97:1)
   * - Lane outline
     - final lane at 56% free-core utilization
     - 56.160 x 170.910 µm
   * - Descriptor partition outline
     - 56% free-core utilization
     - 106.704 x 152.280 µm
   * - ``SLOTS``
     - 10 to 16, planned 16
     - 16
   * - Routed cells, lane base / final
     - about 22,000 / 24,300
     - 23,653 / 25,876
   * - Routed cells, descriptor partition
     - about 19,000
     - 18,290
   * - Routed cells, top's own
     - about 10,000
     - 15,202
   * - Free-core utilization, lane base / final
     - about 51% / 56%
     - 50.5% / 54.7%
   * - Core-less-SRAM utilization, lane base / final
     - reported, no bound
     - 48.7% / 52.8%
   * - Free-core utilization, descriptor partition
     - 56%
     - 56.8%
   * - Core-less-SRAM utilization, descriptor partition
     - reported, no bound
     - 35.6%
   * - Setup WNS at SS
     - 0 ps or better
     - lane base +1.9, final +4.4, ``dar_desc`` -5.9, top +14.5 (ps)
   * - Hold WNS at SS and FF
     - 0 ps or better
     - lane base -4.7, final -13.1, ``dar_desc`` +5.5, top +4.8 in func and
       -59.9 in shift (ps)
   * - Lane insertion delay, SS / FF
     - 365 / 222 ps ±10 ps
     - base 368.4 / 221.1 ps, final 366.6 / 223.5 ps
   * - ``dar_desc`` insertion delay, SS / FF
     - 320 / 199 ps ±10 ps
     - 319.6 / 198.4 ps
   * - Top clock latency ``T``, SS / FF
     - reported
     - 465.3 / 285.1 ps
   * - Static IR drop, each partition
     - 2%
     - lane base 0.50%, final 0.36%, ``dar_desc`` 1.47%
   * - SLVT share of cells
     - under 28%
     - 9.6% of the block with the base lane, 11.8% with the final lane
   * - Hit throughput, quads per lane per cycle
     - 1.0
     - 1.000
   * - Hit latency, base / final
     - at most 11 (design 8 / 9)
     - 8 / 9
   * - Table fill, no queueing on the fill bus
     - at most 15 (design 12 to 15)
     - 11 alone, 14 with three lookups ahead
   * - Table fill, queued on the fill bus
     - reported, no bound
     - 26
   * - Scan chain length, longest
     - reported
     - 1,110 flops (lane)
