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
