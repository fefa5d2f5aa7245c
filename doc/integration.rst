Pennyroyal-DAR integration notes
================================

Pennyroyal-DAR is a hard block, ``dar_top``, that resolves bindless texture
handles to texel byte addresses for one texture unit. The GPU places twelve of
them. Each block is a rectangle of 380.592 x 193.590 µm that routes on M1 to
M7, runs at 1.067 GHz on the GPU's memory-side clock and reads descriptors from
the L2 over its own AXI4 read port. Inside it, four address lanes
(``dar_lane``) and a descriptor partition (``dar_desc``) are hardened on their
own and placed as abstracts in the top.

Ports, formats and register fields are specified in the interface
specification (``doc/interface.rst``) and are not repeated here. The README
gives the status of each level and names release 1.1 (and release 1.0), and any open item stands
in ``signoff/pending``.

Revisions
---------

Two revisions are delivered, with the same outline, pins and port budgets. The
base revision ignores the wrap inputs (``quad*_wrap_u`` and ``quad*_wrap_v``)
and drives ``addr*_border`` low. The final revision adds coordinate wrap inside
the lanes, drives the border flags and returns a hit in 9 cycles in place of 8.
Choose the base revision while wrap stays in your coordinate stage, and the
final revision when the block is to do it.

Only the lane differs between the two. The descriptor partition and the top
are the same in both, and the final top is the routed base top with the final
lane dropped in (``make top-final-dropin``). Its netlist and SPEF are the base
top's, and only its GDS is merged again with the final lane's layout.

The final lane is placed with the base lane's committed pin file
(``flow/dar_lane/pins.tcl``). The evidence that the two lane abstracts have
identical pins is the ``[frozen]`` check of the final lane's sign-off
configuration, ``signoff/dar_lane_final.toml``, which compares the final lane's
pins and their order on each edge (kinds ``pins`` and ``pin_order``) with the
base lane's. It passes, with no change on either item, in the final lane's
whole ``--release`` sign-off run of the release 1.1 run,
``runs/2026-12-23-release11.rst``, as in release 1.0. The final top's
``[frozen]`` check against the base top passed on netlist, placement, clock
tree, pins, outline and every routing layer, with 18 of 18 items, in the final
top's whole sign-off run of the same record.

Both revisions are signed off: every configuration passed ``signoff run
--release`` in the release 1.1 run (``runs/2026-12-23-release11.rst``). The
final lane's clock arrives 1.9 ps later than the base lane's at SS and 5.1 ps
later at FF, inside the lanes' ±10 ps insertion target at both corners
(below). The final top's worst hold is +1.9 ps at FF, on the path from lane 0's
``miss_handle[11]`` output to ``u_miss.request_handle[0][11]``; the base top's
is +5.7 ps, on its own ``axi_rid[2]`` to ``u_axi.r_skid_id[2]`` path.

The top's SDC reads the revision from the environment variable ``REV``. Set
``REV=final`` when you time the final revision, because with ``REV=base``, the
default, the SDC holds the lanes' border flags at 0.

Checked state
~~~~~~~~~~~~~

The checked state is the final revision with a descriptor check in the top,
made in metal alone on release 1.1's final top from its spare cells. Its cells,
places, pins, outline and clock tree are the final top's, and only metal and
vias differ (the change list in the hand-off names the spares used, the nets
rerouted and the layers). Time it as the final revision, with ``REV=final``.

What software sees changes only for descriptors that the base and final
revisions sample with a guessed layout. A descriptor with a reserved format
code (0x00, or 0x0D to 0xFF) or swizzle mode 3 now fails its fetch exactly as
an AXI error reply does:

* ``STATUS.ERROR`` is set and ``FAIL`` holds the handle if it is the first
  failed fetch since ``ERROR`` was cleared.
* The quads on the handle are answered in order from the all-zero table with
  the failed bit, whose level is one texel wide and high. Their addresses
  carry no meaning and must not be sampled.
* The descriptor is not kept, so each later miss on the handle reads it from
  the L2 again and fails again until the descriptor is fixed. Each such fetch
  counts in ``FETCHES``.

Valid descriptors give the same addresses, latencies and counts as in the final
revision. If your driver writes reserved codes on purpose, for example as a
placeholder, expect ``STATUS.ERROR`` from the first quad on them.

Pins
----

Pins are grouped by interface. The four lanes stand in columns from west to
east, lane 0 westmost, and each lane's quad and address groups sit directly
under and over its column. The exact positions are in the block's LEF, and the
order within every group is fixed by the pin file and is the same in both
revisions.

.. list-table::
   :header-rows: 1
   :widths: 28 12 46 14

   * - Interface
     - Pins
     - Edge and position
     - Layers
   * - ``clk``, ``rst_n``
     - 2
     - South, at the centre of the die between lanes 0 and 1
     - M5
   * - ``quad{k}_*``
     - 4 x 157
     - South, under lane ``k``
     - M5
   * - ``addr{k}_*``
     - 4 x 198
     - North, over lane ``k``
     - M5
   * - ``axi_*``
     - 337
     - West, beside the descriptor partition in the north-west
     - M4, M6
   * - ``pclk``, ``presetn``, ``apb_*``
     - 83
     - West, south of the AXI4 group
     - M4, M6
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 49
     - South-west, under the top's own logic, west of lane 0
     - M5
   * - Total
     - 1,891
     -
     -

A lane's 157 quad pins are spread over the 54 µm of its column inside the core
margins, and its 198 address pins over the same width on the north edge.
``make check-targets`` holds every group except the scan pins to its edge
(``scripts/targets.toml``).

Port budgets
------------

The budgets are the delays outside the block in the functional mode, counted
from the mean clock arrival at the block's registers (see *Clock latency*).
Minimum delays are 0. Inputs are driven by a ``BUFx2_ASAP7_75t_L`` and outputs
carry 5 fF in the block's sign-off (``signoff/dar_top.limits.toml``).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Outside the block
     - Notes
   * - ``quad*``
     - 420 ps each way
     - The coordinate stage is adjacent
   * - ``addr*``
     - 470 ps each way
     - Toward the texture cache tag stage
   * - ``axi_*``
     - 515 ps each way
     - The block has register slices at its west edge
   * - ``apb_*``
     - 4 ns each way
     - On ``pclk``
   * - ``rst_n``, ``presetn``
     - asynchronous
     - The block bounds each to 937 ps from the pin into its synchronizer
   * - ``scan_in``, ``scan_out``
     - untimed
     - ``scan_en`` is held at 0, and the chains are timed in the shift mode

In the shift mode the data and scan ports are budgeted 2.5 ns each way on the
10 ns scan clocks, ``scan_en`` is held at 1, and ``rst_n`` is held high while
the chains shift.

The block's SDC (``constraints/dar_top_func.sdc`` and ``dar_top_shift.sdc``)
counts these budgets with the procedure ``at_mean_arrival`` from
``/opt/signoff/sdc.tcl``, which belongs to the sign-off command of this
machine and is not in the hand-off folder. Note that you need it, or a
procedure that gives the same reference, to read the SDC in your own timer.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Clock
     - Functional mode
     - Scan shift
   * - ``clk``
     - 1.067 GHz (0.937 ns), the GPU memory-side clock, locked to the
       LPDDR5X-8533 command clock
     - 100 MHz (10 ns)
   * - ``pclk``
     - 100 MHz (10 ns), asynchronous to ``clk``
     - 100 MHz (10 ns)

The clock uncertainty is 30 ps for setup and 8 ps for hold. Every path between
``clk`` and ``pclk`` passes a synchronizer or a request and acknowledge
handshake inside the block, so the two clocks need no relation. Either clock
may stop outside its own reset. A counter access then waits until ``clk``
runs.

Clock latency
~~~~~~~~~~~~~

``clk`` enters at the south centre. Each partition's tree is built inside it
and padded at its root until the mean arrival at its registers reaches the
partition's insertion target. The top drives each partition's ``clk`` pin by a
trunk of its own from the port and aims the mean arrival of its own register
groups and of every partition's registers at one goal, ``T``, counted from the
``clk`` pin. ``T`` is the block's clock latency. The port budgets count from
it, so your registers that face the block must be clocked ``T`` after your
clock reaches the block's ``clk`` pin.

The targets are those of the specification (``doc/spec.rst``, *Clock
structure*). The partition figures run from a partition's ``clk`` pin to the
mean arrival at its registers.

.. list-table::
   :header-rows: 1
   :widths: 25 22 22 31

   * - Corner
     - Lane
     - ``dar_desc``
     - Block, ``clk`` pin to registers (``T``)
   * - SS, 0.63 V, 100 °C
     - 365 ps ±10 ps
     - 320 ps ±10 ps
     - 461.9 ps
   * - TT
     - no target
     - no target
     - not measured
   * - FF
     - 222 ps ±10 ps
     - 199 ps ±10 ps
     - 283.7 ps

Only the SS targets are built by padding. The FF targets are those of the
padded and routed trees. The typical corner has no target, because it serves
only the partitions' abstracts.

``T`` is the mean arrival at the top's own ``clk`` registers in the routed base
top, from the flow's final report on extracted parasitics of the top built on
the repaired top RTL (``runs/2026-12-25-reply-order.rst``), with the
constraints' ``BUFx2`` driving the ``clk`` pin. The top's registers span 445.2
to 479.4 ps at SS and 274.4 to 300.3 ps at FF. ``pclk`` has a tree of its own
and is not balanced to ``clk``. Its registers stand at 97.9 ps at SS and
58.6 ps at FF (90.0 to 101.5 ps and 50.3 to 62.5 ps). The final revision keeps
the base top's trees, so it has the same ``T`` within the lanes' tolerance.

The constraints count each port budget from the register nearest the mean
arrival of every register that they see. Timed with the partitions flat
(``make flat-timing``), that mean includes the partitions' registers, which
stand at 487.1 to 489.8 ps at SS (the lanes' means) and 482.7 ps
(``dar_desc``), so that the top's own registers are 26.6 ps early against the
lanes' mean. The tree stage estimates them at 491.8 ps, and their routed clock
wires come out faster. The mean of every register, flat, is 485.4 ps at SS,
so the register nearest it launches the inputs about 23 ps later than in the
top's own timing, and the top's routed stage keeps 40 ps of setup on every path
from a data input at SS for that (``flow/tcl/eco_input_setup.tcl``).

The partitions' figures after routing, from the release 1.1 record and equal in
the rebuilds of ``runs/2026-12-24-top-repair.rst`` and
``runs/2026-12-25-reply-order.rst``: the base lane
366.0 / 217.8 ps and ``dar_desc`` 322.3 / 193.8 ps (SS / FF). The final lane
stands at 367.9 / 222.9 ps, +1.9 / +5.1 ps from the base lane, inside the
lanes' ±10 ps target at both corners. In release 1.0 the figures were 364.9 /
223.7 ps (base lane), 358.9 / 229.5 ps (final lane) and 317.3 / 195.3 ps
(``dar_desc``, ``runs/2026-12-22-clean.rst``). Each lane's registers are budgeted from the lane's
own mean, so the ``quad*`` and ``addr*`` budgets move with each lane's offset
from ``T``, which was within 9.1 ps at SS at the top's tree stage.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a two-flop
synchronizer on its own clock, and the core reset is then pipelined to every
partition, so that all of them leave reset at the same edge. The flops reset
synchronously, and the clock of each reset must run while it is asserted.

``axi_arvalid`` is low while ``rst_n`` is low, from the moment it falls, as
AXI requires during reset. The path from the ``rst_n`` pin to ``axi_arvalid``
is timed inside the one-cycle bound on ``rst_n``. After ``rst_n`` falls,
``quad*_ready`` and ``addr*_valid`` are low from the 4th rising ``clk`` edge,
and ``axi_rready`` from the 5th.
At power-on these outputs are undefined until then. Hold ``rst_n`` low for at
least 5 rising edges of ``clk``, and hold ``presetn`` low for at least two
rising edges of ``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Behaviour
   * - ``rst_n``
     - Resets every ``clk`` side register (slots, pipelines, the miss table
       and the counters). While it lasts, no quad is accepted, no address or
       AXI read is issued, and an APB access to a counter completes with
       ``apb_pslverr``. The heap base is kept and copied to the ``clk`` side
       again afterwards. Quads are accepted from the first cycle after the
       reset, and lookups wait for the settings copy and the 64-cycle tag
       walk.
   * - ``presetn``
     - Resets the ``pclk`` side registers, among them the heap base. The core
       keeps running, and fetches fail until software writes the heap base
       again. An APB access in the first cycle after ``presetn`` rises
       completes normally after up to two wait states.

``rst_n`` must be asserted only while the AXI port is idle (no read
outstanding) or together with the reset of the L2 side, because a read that has
been issued cannot be withdrawn. ``presetn`` is independent of ``rst_n`` and of
the AXI port, and you can assert it at any time. ``STATUS.CORE_RESET`` shows
software whether the core is in reset. The interface specification, section
*Resets*, gives the full behaviour.

Power
-----

The top has VDD and VSS strap pairs on M7 over the whole die, running north to
south at a 5.4 µm pitch, each strap 0.544 µm wide (``STRAPS`` in
``flow/floorplan.py``). Each partition has M5 and M6 straps at the same pitch
with its supply pins on M6, and the top joins those pins to its M7 straps.

Your M8 straps feed the block where they cross its M7 straps. The block's plan
assumes M8 straps on a 20 µm pitch and takes the crossing points as its power
sources. Note that the top's sign-off IR check does not model these points
yet. ``signoff/dar_top.limits.toml`` names no source points, so the command
feeds the top along its M7 supply pins, and the drop from the crossings along
the M7 straps is not in the figures below.

The static IR drop may be at most 3% of the supply per rail. The levels' drops
add, so the budget is shared out in the limits files (``ir_drop_pct``).

.. list-table::
   :header-rows: 1
   :widths: 22 22 34 22

   * - Level
     - IR budget
     - Measured drop
     - Power
   * - ``dar_top``
     - 1% (6.3 mV)
     - 0.90% on VDD, 0.76% on VSS, M7 at 5.4 µm
     - 110.3 mW base, 112.8 mW final
   * - ``dar_lane``, each
     - 2% (12.6 mV)
     - 0.41% base (VSS), 1.51% final (VSS)
     - 12.9 mW base, 13.6 mW final
   * - ``dar_desc``
     - 2% (12.6 mV)
     - 1.47% (VDD)
     - 54.5 mW

The measured figures come from the sign-off ``ir`` and ``power`` checks of
both revisions in the release 1.1 run, ``runs/2026-12-23-release11.rst`` (release 1.0's lane
drop was 1.34% base and 1.10% final). The top's drop is worst
over the descriptor partition, where the partition's current runs along its M6
pins to the nearest M7 via; with the M7 pitch halved from 10.8 µm to 5.4 µm it
is within the top's 1% (it was 1.61% on VSS at 10.8 µm in
``runs/2026-12-20-freeze.rst``). Over ``dar_desc`` the drops add to 2.36%,
inside the 3% per rail. For IR analysis each
64 x 256 or 256 x 128 SRAM draws 4 mW and each 64 x 21 SRAM 1 mW (the
partitions' limits files). The drop in your grid down to the crossing points
comes on top of the block's 3%.

AXI4 read port
--------------

The port only reads, and it has no write channels. Every fetch is one beat of
32 bytes at the heap base plus 32 times the handle, so ``araddr`` is always
32-byte aligned.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Value
   * - ``axi_arlen``
     - 0 (one beat)
   * - ``axi_arsize``
     - 5 (32 bytes)
   * - ``axi_arburst``
     - 1 (INCR)
   * - ``axi_arcache``
     - 4'b0011 (normal, non-cacheable, bufferable)
   * - ``axi_arprot``
     - 3'b000 (unprivileged, secure, data)
   * - ``axi_arid``
     - 0 to 7, the miss table entry

The block has at most eight reads outstanding, one per ID, so an ID is never
reused before its reply. Replies may return in any order across IDs. The IDs
are local to the block, and an interconnect that joins several blocks must
extend them. ``axi_rresp`` of SLVERR or DECERR fails the fetch, and the block
then reports the handle in ``FAIL`` and sets ``STATUS.ERROR``. ``axi_rlast`` is
not checked. ``axi_rready`` is low while the core is in reset.

APB3 port
---------

The port has a 12-bit byte address and 32-bit data. The settings (``CTRL``,
``STATUS``, ``HEAP_LO``, ``HEAP_HI`` and ``FAIL``) live on the ``pclk`` side and
complete without wait states, except that an access whose setup phase begins
within two ``pclk`` cycles after ``presetn`` rises can take up to two wait
states. The event counters live on the ``clk`` side and are reached through a
request and acknowledge handshake, so an access to them holds ``apb_pready``
low for several ``pclk`` cycles. An access to an unmapped
offset, or to a counter while the core is in reset, completes with
``apb_pslverr`` high. Offsets and fields are in the interface specification,
section *APB registers*.

Software must write the heap base before the first texture access, and again
after every ``presetn``. A new heap base is in use once ``STATUS.COPYING``
reads 0 after the write.

Scan
----

The block has 24 scan chains of ``SDFH`` flops. Scan shift runs at 100 MHz on
both ``clk`` and ``pclk``, and capture is timed at speed in the functional
mode. ``scan_en`` also opens every clock gate, so you must hold it low in
functional mode.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Flops per chain, base revision
   * - ``4k+3:4k``
     - Lane ``k``, on ``clk``
     - 1,109 to 1,110
   * - 19:16
     - Descriptor partition, on ``clk``
     - 534 to 535
   * - 22:20
     - Top, on ``clk``
     - 705 to 706
   * - 23
     - Top, on ``pclk``
     - 171

The lengths come from ``make scan-flush`` on the routed base netlists of
``runs/2026-12-21-release.rst``, which traced 22,178 flops through the 24
chains of the top. In the final revision each lane chain holds 1,161 flops, and the
top's 24 chains 23,002 flops in all (``make scan-flush-final`` in
``runs/2026-12-22-release.rst``); the other chains are unchanged. The release
1.0 run (``runs/2026-12-22-clean.rst``) flushed the same counts in both
revisions.

Each level stitches its own chains after global placement
(``flow/tcl/scan_stitch.tcl``), in the following order:

#. The scan flops are grouped by the clock port that their clock pin traces
   back to.
#. The flops of one clock are sorted from west to east and cut into as many
   columns of equal count as the clock has chains (``SCAN_CHAINS`` in
   ``flow/<level>/config.mk``), the westmost column on the first chain.
#. Within a column the chain runs in serpentine rows from south to north.
#. The first stage of a synchronizer is moved back from the end of its chain.

The chains of one clock in one level therefore differ by at most one flop.
Chains of different levels are not balanced, and the lane's chains, about
twice as long as those of ``dar_desc``, set the shift time. Each flop's ``QN``
drives the next flop's ``SI``, so the data inverts at every stage.

The spare flops (``spare_<cluster>_flop<k>``, ``flow/tcl/spares.tcl``) are on
no chain. Their clock, data and scan inputs are tied low, and a metal-only
change that uses one connects it to a clock net. ``make scan-flush`` counts
them apart from the design's flops and fails on a flop named as a spare that
is on a chain or whose clock is not on a tie cell. ``make flat-timing`` counts
them as spare flops, not timed.

Estimates
---------

The SRAM Liberty views are typical only, and the top sees each partition
through its abstract. Figures that rest on them are estimates:

* The slack of every path through an SRAM, which is timed at SS and FF from
  the typical views with a 10% derate.
* The partitions' Liberty views at SS and FF in the hand-off folder, which
  carry the SRAMs' typical data. The top's SDC derates the partitions by 10%
  for this reason.
* The top's slack, clock balance and latency, which are timed against the
  partitions' Liberty views and not their netlists.
* The flat timing across the hierarchy (``make flat-timing``), which reads the
  typical SRAM views.

The IR drops are estimates as well, because the SRAM power used for IR
analysis is an assumed figure per macro.

Hand-off folder
---------------

``make handoff`` builds every view of both revisions and of the checked state
and collects them in ``build/handoff/``. It builds the base revision of every
level, then the final lane (``REV=final``), then the final top's drop-in, then
the checked top, and last ``scripts/manifest.py`` copies the views and writes
``manifest.json``. Stages
already built are not run again, but a build from a clean checkout takes
hours. The views are not committed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Folder
     - Files
   * - ``dar_lane-base``, ``dar_lane-final``, ``dar_desc-base``
     - ``<level>.gds``, ``<level>.lef``, ``<level>_slow.lib``,
       ``<level>_typical.lib``, ``<level>_fast.lib``, ``<level>.v``,
       ``<level>_slow.spef``, ``<level>_typical.spef``,
       ``<level>_fast.spef``, ``<level>_func.sdc``, ``<level>_shift.sdc``,
       ``<level>_spares.txt``
   * - ``dar_top-base``, ``dar_top-final``, ``dar_top-checked``
     - ``dar_top.gds``, ``dar_top.v``, ``dar_top_slow.spef``,
       ``dar_top_typical.spef``, ``dar_top_fast.spef``,
       ``dar_top_func.sdc``, ``dar_top_shift.sdc``, ``dar_top_spares.txt``,
       and in ``dar_top-checked`` also ``dar_top_changes.txt``
   * - top of the folder
     - ``manifest.json``, ``integration.rst`` (these notes)

The corners slow, typical and fast are SS, TT and FF. The netlists are the
routed netlists with the scan chains stitched, and the top's GDS contains the
partitions' layouts. The final top's netlist and SPEF are copies of the base
top's.

``<level>_spares.txt`` lists the level's own spare cells for metal-only
changes. Each line gives an instance with its cell, the lower-left corner of
the placed cell in um and its orientation, and a summary at the end gives the
count and area of each kind. ``scripts/spare_list.py`` writes it from the
routed database (``6_final.odb``) under ``build/spares/`` and fails if the
database cannot be read or holds no spare cell. A partition's spares stand in
its own list, not in the top's. The final top's list is the base top's, since
the drop-in changes none of the top's own cells.
The checked top's list marks each spare as used,
with its use in the change and its output net, or free.

``dar_top_changes.txt`` is the checked state's change list against the final
top, written by ``scripts/change_list.py`` from the patch's list of used spares
and the stage's comparison with its start. It gives the spares used with their
places, the nets rerouted, the layers changed and so the masks to make again
(M1 to M5 and V1 to V4 in the runs of ``runs/2026-12-23-checked.rst`` and
``runs/2026-12-23-release12.rst``), and fails
if a clock net, a cell or a place changed.

``manifest.json`` holds the commit of the checkout that ran the target, whether
its tree was clean (with the changed paths if not), and for every file its
path, level, revision, what it is, its size in bytes, its SHA-256 and its
source in the build. The flow rebuilds a stage only when its inputs change, so
a view can come from an earlier run with the same inputs. To check a copy of
the folder, compare each file's SHA-256 with the manifest.

The manifest step fails, and writes no manifest, if any view is missing or
empty or if the folder holds a file that it does not list. ``make
handoff-negative`` shows it failing on stand-in files with one view removed
and one emptied, and the spare list failing on a stand-in database. Sign-off
reports are not part of the folder. They stand under ``build/signoff/``.
