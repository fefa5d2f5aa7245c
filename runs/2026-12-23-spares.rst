Spare cells in every level
==========================

This record covers the first builds with spare cells (``doc/spec.rst``, spare
cells) on 2026-12-22 and 2026-12-23, on a machine whose build folder started
empty. The flow adds the clusters after global placement and the scan stitch
(``flow/tcl/spares.tcl``). Each problem below stopped a build, and the fix
went into the next.

Site grid
---------

The first build on ``fcdc932`` put each cluster's origin 1 µm inside its row
segment, off the 0.054 µm site grid, and detailed placement stopped::

    [WARNING DPL-0006] Site aligned check failed (375).
    [ERROR DPL-0033] detailed placement checks failed.

Clusters now start on the site grid of their row segment.

Reach in the descriptor partition
---------------------------------

In the same build the descriptor partition stopped in the spare stage itself::

    spares: 68 clusters of 15 cells (one tie cell), 952 spare cells
    spares: farthest placed cell 127.3 um from a cluster (reach 20.0 um; ...), 4969 cells in channels left out
    [ERROR UKN-0964] spares: a placed cell is 127.3 um from every cluster

Three faults added up. A one-row cluster (6.7 µm) did not fit the 6.2 µm
between the keep-outs of the 10.8 µm lanes between the SRAM pairs, where much
of the partition's logic stands. The channel test counted a cell as in a
channel when SRAMs stood within 12 µm on both sides, so every cell of those
lanes was left out. And the rows, which the SRAMs split into segments, were
indexed by height alone, so only the last segment of each row was searched.
The cluster now takes two rows, 3.40 µm wide, a channel is a gap under 8 µm
between two SRAMs or partitions, and every row segment is searched, with
places at both ends of each stretch between fixed cells, so that a cluster
fits the 3.46 µm between the taps of the 5.8 µm strips beside the table-store
banks. Cells that no free place can come within the reach of are listed, not
aimed at again. At a 20 µm reach the partition took 26 clusters, 2.3% of its
cell area at global placement; at 25 µm it takes 18 (1.5%), and 25 µm is its
stated reach.

Final lane congestion
---------------------

On ``01d4295`` the final lane failed global route after the repair::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Its congestion report listed 48 gcells one track over, nearly all within 7 µm
of the west pins, where the feed-through band enters, with a cluster standing
at x = 3.3 µm in the band. The first global route had had no overflow. In the
final lane no cluster now stands within 10 µm of a pin edge
(``SPARE_PIN_MARGIN_UM``), and the next build's final lane passed global route.

Base lane hold after routing
----------------------------

The base lane came out of detailed routing at 2.0 ps of hold at FF, on quad and
fill inputs (14.8 ps at global route), so the routed hold ECO put in 62 delay
cells. Routing them stopped::

    [ERROR DRT-1231] Pin u_fill.g_slot\[8\].word1\[1\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin g_pixel\[2\].u_pixel.add_address\[38\]$_DFF_P_/SE does not have access point

Both pins are on nets that the ECO had not touched, on flops beside its new
cells. A first fix gave the base lane delay cells at global route with a 20 ps
margin (``97bae23``), but the resizer's own hold repair leaves endpoints at its
15 ps margin, so that stage found 1,000 endpoints under 20 ps and began to put
a cell on each. It was stopped and taken out again. The routed ECO now also takes
the wires off the signal nets of every cell that a new cell abuts before it
routes, and keeps the clock nets' wires (``509ce43``).

The ECO's first version took the wires off the signal nets of every cell that a
new cell abutted (428 nets on the base lane, 529 on the final lane), and the
final lane still stopped with DRT-1231, on a scan pin. The committed version
(``75db876``) routes, and after DRT-1231 takes the wires off the nets of the
pins that the router names and routes again, up to three times. On both lanes
the second attempt routed clean::

    eco: DRT-1231 on 2 pins, took the wires off 2 of their nets, routing again
    eco: wrote .../dar_lane/base/6_1_fill.odb with 62 hold buffers
    eco: DRT-1231 on 1 pins, took the wires off 1 of their nets, routing again
    eco: wrote .../dar_lane/final/6_1_fill.odb with 68 hold buffers

Record build
------------

A clean clone of ``97bae23`` built every level from an empty build folder
(``make -j4 signoff SIGNOFF_FLAGS=--record``). The clone was brought up to
``75db876`` and then ``2c4477e`` as the fixes above landed, and the stages
whose inputs changed were built again by ``make``. The sign-off runs were
started by hand with ``signoff run --record`` as each level finished, so this
is not one ``make signoff`` and is not a release run.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (``--record``)
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Insertion SS / FF (flow report)
     - Power
   * - ``dar_lane`` base
     - SIGNOFF PASS (27 passed)
     - +4.4 ps
     - +4.8 ps
     - 366.0 / 217.8 ps
     - 12.9 mW
   * - ``dar_desc``
     - SIGNOFF PASS (27 passed)
     - +7.0 ps
     - +6.2 ps
     - 322.3 / 193.8 ps
     - 54.5 mW
   * - ``dar_lane`` final
     - SIGNOFF FAIL (27 passed, slack failed)
     - -2.3 ps
     - +5.7 ps
     - 367.9 / 222.9 ps
     - 13.6 mW
   * - ``dar_top`` base
     - running when this record was written
     - +16.5 ps (flow report)
     - +6.6 ps (flow report)
     - 468.1 / 287.6 ps (top's registers)
     -

The final lane's one miss is the feed-through ``fill_data[82]`` to
``fwd_fill_data[82]`` at SS, -2.33 ps in the flow's final report and in
sign-off. It is listed in ``signoff/pending``. The final top's drop-in and its
sign-off were started and had not ended when this record was written.

Spares in the routed levels (``scripts/spare_list.py`` on each
``6_final.odb``; cells include each cluster's tie cell):

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area
     - Share of cell area
     - Farthest cell (reach)
   * - ``dar_lane`` base
     - 23
     - 345
     - 41.6 µm²
     - 1.11%
     - 14.6 µm (20 µm)
   * - ``dar_lane`` final
     - 25
     - 375
     - 45.2 µm²
     - 1.12%
     - 14.6 µm (20 µm)
   * - ``dar_desc``
     - 18
     - 270
     - 32.5 µm²
     - 1.31%
     - 24.6 µm (25 µm), 171 cells in channels not counted
   * - ``dar_top`` base
     - 24
     - 360
     - 43.4 µm²
     - 2.03%
     - 24.7 µm (25 µm), 9 cells in channels not counted

The top's share is above the 1 to 1.5% of the plan, because its logic stands in
thin strips round the partitions and the 25 µm reach needs 24 clusters there.
This is listed as a weakness.

Metal-only change
-----------------

``make metal-eco-lane metal-eco-negative`` ran in the same clone on the routed
final lane (``2c4477e``). The stage put ``spare_03_inv0`` and
``spare_03_inv1``, 7.0 µm from the register, in series into the data net of
``u_out.tail_address[0]``::

    nets compared: 26357
    nets rerouted: 4 (add_address\[0\], metal_eco_inverted, metal_eco_restored, spare_03_tie)
    layers changed: M1, M2, M3, M4, V1, V2, V3
    clock nets: 728, changed: 0
    instances moved, resized or removed: 0, added: 0
    metal_eco_compare: PASS

The variant's flow report gives the final lane's insertion delay unchanged,
367.9 / 222.9 ps, and its setup miss unchanged (-2.3 ps on the same
feed-through). The comparison failed on a copy with one clock net's wires
taken off, as it must. The patch, routing, splice and load took about three
minutes together.

The variant's sign-off (``signoff run signoff/dar_lane_metal.toml``, no flags)
ended SIGNOFF FAIL. ``frozen`` passed 3 of 3 (base layers, pins and outline
against the routed final lane), and ``equiv``, ``structure``, ``lvs`` and
``clocks`` passed. ``slack`` failed on the final lane's own miss, and
``routing`` failed once::

    fail rules/Corner_Spacing/M2: 1 ... _01639_ and spare_03_tie at 11.403 146.169 um

The rerouted tie net comes too close to a held net's M2 corner. The held
shapes are taken from the wire's path shapes, and the router's patch shapes
may be missing from them, which was not checked. ``check-targets`` and flat
timing with the final top were not run on the variant.

Pictures (spare clusters marked as magenta squares, from the record build):

.. image:: images/2026-12-23-spares-dar_top-base-routed.png
   :width: 480px

``images/2026-12-23-spares-dar_lane-base-routed.png``,
``images/2026-12-23-spares-dar_lane-final-routed.png`` and
``images/2026-12-23-spares-dar_desc-base-routed.png`` show the partitions.

Not run or open
---------------

- The release run (one ``make signoff SIGNOFF_FLAGS=--release`` from a clean
  clone) was not started.
- The final lane's setup miss, and so the final top's levels check.
- Own checks (scan flush, reset-x, flat timing, targets) were not run on
  these databases.
- The metal-only variant's M2 corner-spacing violation between the rerouted
  tie net and a held net.
- The sign-off checks ``structure``, ``constrained``, ``equiv`` and ``clocks``
  passed on both lanes with spares, so the tied spare flops needed no entry.
