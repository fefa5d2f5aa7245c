Final revision and release runs
===============================

This run continues ``2026-12-21-release.rst`` in the same build folder: the
base levels are the databases built there, which ``make`` found up to date at
commit ``b85437f`` (``make build-dar_top`` ran no stage). Only the final lane
was built again, from its global route on, with the change below. Threads:
8 for the lane's stages, ``signoff run -j 4``.

Delay cells at global route (final lane)
----------------------------------------

The final lane's hold miss of ``2026-12-21-release.rst`` was already in its
global route, where the resizer's hold repair left it::

    dar_lane final after grt, mode func
    slow: setup WNS 5.1 ps, TNS 0.0 ps; hold WNS 5.9 ps, TNS 0.0 ps
    fast: setup WNS 51.9 ps, TNS 0.0 ps; hold WNS -33.2 ps, TNS -170.6 ps

The routed ECO that was to repair it after detailed routing did not route
clean in three trials. So the cells now go in before detailed routing:
``flow/tcl/grt_hold.tcl`` is the final lane's ``POST_GLOBAL_ROUTE_TCL``
(``GRT_LEVEL_dar_lane_final`` in ``flow/flow.mk``). After the stock repair it
times the global route's parasitics, and in front of each endpoint under
15 ps of hold (the flow's hold margin) it inserts delay cells one at a time,
by the deficit (``HB4xp67``, ``HB2xp67`` or ``BUFx2``, RVT), up to four an
endpoint, taking a cell out again if the endpoint's setup would fall under
20 ps. It then legalizes, routes the changed nets with
``global_route -end_incremental``, and sources ``grt_report.tcl``, the stage
hook of every level, whose slew and setup repair and summary follow. The
other levels' global route stage is unchanged, since each met hold there.

::

    grt_hold: 39 endpoints under 15 ps of hold
    grt_hold: grt_hold_1 HB4xp67_ASAP7_75t_R at u_match.match_u[27]$_DFF_P_/SI: hold 9.2 ps, setup 652.9 ps
    grt_hold: grt_hold_2 BUFx2_ASAP7_75t_R at u_match.match_u[27]$_DFF_P_/SI: hold 22.0 ps, setup 621.3 ps
    grt_hold: 43 delay cells
    dar_lane final after grt, mode func
    slow: setup WNS 5.1 ps, TNS 0.0 ps; hold WNS 27.7 ps, TNS 0.0 ps
    fast: setup WNS 51.9 ps, TNS 0.0 ps; hold WNS 15.0 ps, TNS 0.0 ps

The 43 cells are 9 ``HB4xp67``, 7 ``HB2xp67`` and 27 ``BUFx2``; no cell was
taken out for setup. Before the hook's own setup repair the worst setup
slack read -9.6 ps on 17 ``fwd_fill_data`` outputs; the same repair found 17
such endpoints in the earlier run without the new cells, and took them to
+5.1 ps here by 18 Vt swaps. The stage took 18 min 47 s, 9 of them in the new
loop.

The routed final lane
---------------------

``make build-dar_lane_final`` then ran detailed route, fill, the routed ECO
stages and the abstracts. Detailed routing took 2 h 7 min at 8 threads beside
the base sign-off runs, and ended clean (violations by pass: 8,200, 1,110,
866, 91, 25, 11, 11, 0). The routed ECO's Vt swaps took 66 cells to a faster
flavour for setup (the ``fwd_fill_data`` outputs) and none for hold, and
``eco_hold.tcl`` found nothing to do::

    eco: worst hold slack 10.6 ps on the extracted wires
    eco: no hold buffers needed
    eco: insertion delay 368.9 ps slow, 229.8 ps fast

The flow's final report on extracted parasitics::

    dar_lane final after final, mode func
    slow: setup WNS 5.0 ps, TNS 0.0 ps; hold WNS 20.9 ps, TNS 0.0 ps
    fast: setup WNS 52.2 ps, TNS 0.0 ps; hold WNS 10.6 ps, TNS 0.0 ps
    clk slow: 4644 registers, insertion mean 368.9 ps, min 326.3 ps, max 412.6 ps
    clk fast: 4644 registers, insertion mean 229.8 ps, min 190.6 ps, max 260.1 ps

So the endpoint that failed by 16.4 ps after the routed swaps in
``2026-12-21-release.rst`` now has its cells from global route, and the final
lane needed no routed ECO with new cells. Its insertion delay, 368.9 / 229.8 ps
(SS / FF), is inside the 365 / 222 ps ±10 ps targets; the base lane stands at
364.9 / 223.7 ps.

.. image:: images/2026-12-21-final-dar_lane-final-routed.png
   :width: 300px

The picture is the final lane's GDS from this run (``flow/gds_image.py``).

Release runs of the base revision
---------------------------------

``make -j2 signoff-dar_top SIGNOFF_FLAGS=--release`` ran on commit
``b85437f`` beside the final lane's detailed route. It found every base stage
up to date and ran the command whole on the base lane and ``dar_desc`` side
by side, then on the base top (about 100 minutes, most of it DRC)::

    SIGNOFF PASS dar_lane-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dar_desc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dar_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup WNS (func, SS)
     - Hold WNS (FF)
     - Clock slew (TT)
     - IR drop
     - Power
   * - ``dar_lane-base``
     - +5.3 ps
     - +8.4 ps
     - 38.2 ps
     - 1.34%
     - 12.9 mW
   * - ``dar_desc``
     - +8.8 ps
     - +5.5 ps
     - 46.2 ps
     - 1.47%
     - 54.4 mW
   * - ``dar_top-base``
     - +13.0 ps
     - +6.0 ps (func and shift)
     - 26.2 ps
     - 0.89%
     - 110.2 mW

These are the databases of ``2026-12-21-release.rst``, and the figures equal
that run's record rows, so ``runs/signoff.csv`` is unchanged for them.

Sign-off of the final lane
--------------------------

``signoff run signoff/dar_lane_final.toml --record`` ran whole on the routed
final lane, into ``build/signoff/dar_lane-final`` (where the final top's
``levels`` and ``power`` checks read it)::

    FAIL  clocks       8 of 10 items passed, 1268 s
            fail slew/func/TT: 86.651 ps (at most 60), u_read.read_v[13]$_DFF_P_/CLK; 15 of 4644 pins over
            fail slew/shift/TT: 86.651 ps (at most 60), u_read.read_v[13]$_DFF_P_/CLK; 15 of 4644 pins over
    PASS  frozen       3 of 3 items passed, 235 s
    SIGNOFF FAIL dar_lane-final (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

Everything else passes: setup +5.0 ps at SS, hold +10.6 ps at FF (func and
shift), port skew 43.7 ps, IR drop 0.60%, power 13.6 mW, and the ``[frozen]``
pins, pin order and outline against the routed base lane (0 changes). The
record run wrote the final lane's figures to ``runs/signoff.csv``.

The clock slew miss
~~~~~~~~~~~~~~~~~~~

The 15 pins are the 15 registers of one leaf net. Read from the routed
database (``6_final.odb``, instance locations in um)::

    net clknet_4_8__leaf_u_read.read_clk iterms 17
      clkbuf_4_8__f_u_read.read_clk BUFx12_ASAP7_75t_L Y at 19.1 40.1
      clkload34 INVx1_ASAP7_75t_R A at 18.7 40.4
      u_read.read_v\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L CLK at 41.2 8.8
      u_read.read_u\[55\]$_DFF_P_ SDFHx1_ASAP7_75t_L CLK at 36.5 8.0
      u_read.read_mip\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L CLK at 17.3 9.0
      ... (15 registers, all at y 7.4 to 9.3 um)

The leaf buffer and its dummy load stand 31 um north of every register on
the net, 32 to 54 um away along the wires. The tree stage's leaf check
(``flow/tcl/cts_leaves.tcl``) moved 9 of the 15 onto this leaf from leaves
59 to 65 um away::

    cts: moved u_read.read_v\[13\]$_DFF_P_ from clknet_4_9__leaf_u_read.read_clk (64.7 um) to clknet_4_8__leaf_u_read.read_clk (53.9 um)
    cts: moved u_read.read_mip\[1\]$_DFF_P_ from clknet_4_1__leaf_u_read.read_clk (62.6 um) to clknet_4_8__leaf_u_read.read_clk (32.1 um)

The check moves a register that is more than its reach (30 um) from its leaf
to the nearest other leaf of its branch if that is 10 um nearer, and gives it
a leaf buffer of its own only when no leaf is nearer and it is more than
twice the reach away. So a register between 30 and 60 um from every leaf
stays where it is, as the six original registers of this leaf did, and a
move may end past the reach, as these nine did.

A count on the routed databases (registers more than 30 um from their leaf
driver, Manhattan, by an ``openroad`` session on each ``6_final.odb``) shows
how rare this is: 6 registers on 2 leaves of the base lane (at most
35.7 um), 3 on 1 leaf of ``dar_desc`` (41.0 um), and 21 on 3 leaves of the
final lane, 15 of them on this leaf (53.4 um) and the rest within 33.3 um.
Only the 53 um leaf breaks the limit.

A trial of that fix ran in a scratch build folder, outside ``make`` and with
a changed copy of the hook scripts that is not committed: the final lane's
placed database of this build, the committed tree and global route settings,
and ``cts_leaves.tcl`` changed so that a register past the reach moves only to
a leaf within the reach, and the registers of one leaf that no leaf reaches
get one new leaf buffer at their centre, fed by the leaf's parent net. It
moved 52 registers (60 in the committed run) and gave 21 registers on 5
leaves a buffer of their own::

    cts: gave 7 registers past the reach of clknet_4_9__leaf_u_read.read_clk the leaf buffer clkbuf_reach_3_clknet_4_9__leaf_u_read_read_clk
    cts: gave 6 registers past the reach of clknet_4_8__leaf_u_read.read_clk the leaf buffer clkbuf_reach_4_clknet_4_8__leaf_u_read_read_clk
    cts: insertion delay 362.9 ps slow, 212.8 ps fast, with 2 pad buffers

At its global route, the same count gives no register more than 30 um from
its leaf (21 on 3 leaves, up to 53.4 um, in the committed run's global
route), and the stage summary reads::

    dar_lane final after grt, mode func
    slow: setup WNS 5.1 ps, TNS 0.0 ps; hold WNS 29.8 ps, TNS 0.0 ps
    fast: setup WNS 42.9 ps, TNS 0.0 ps; hold WNS 15.0 ps, TNS 0.0 ps
    clk slow: 4644 registers, insertion mean 415.6 ps, min 359.9 ps, max 455.9 ps

(``grt_hold.tcl`` needed one cell there.) The mean arrival at global route is
6.8 ps later than in the committed run (408.8 ps), which the routed stage's
insertion trim has to take up. The trial was not routed, so its routed clock
slew is not known. The change belongs in ``cts_leaves.tcl``, which every
level's tree stage reads, so with it ``make`` builds every level again from
its tree, and the base revision has to be signed off again on those
databases. A leaf buffer at the
registers, for any register left past the reach, is the fix that follows
from this; it is a change at the tree stage of every level, and was not run
in this session (the final lane's route alone took over two hours). The miss
stands in ``signoff/pending``. It is the class of the final lane's 85.0 ps
(51 pins) in ``2026-12-21-closure.rst``, which the leaf split of
``cts_leaves.tcl`` was written for.

Sign-off of the final top
-------------------------

``make build-dar_top_final`` dropped the final lane into the routed base top
(``dropin.tcl`` and the GDS merge, under a minute; nothing of the top was
built again). A first ``--release`` run was stopped after ten minutes: its
``slack`` failed only on the pending row ``dar_top_final:slack``, under which
nothing failed any more, and its ``power`` check found no report of the final
lane where it reads one (``build/signoff/dar_lane-final/report.json``), since
the final lane's record run was then writing to another folder. The row was
removed and the final lane's record run started again into that folder. The
whole ``--record`` run on ``0364271``, about 100 minutes at 4 threads, most of
it DRC::

    PASS  frozen       18 of 18 items passed, 115 s
    PASS  slack        30 of 30 items passed, 144 s
    PASS  drc          3 of 3 items passed, 6064 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail dar_lane: build/signoff/dar_lane-final/report.json says FAIL
    SIGNOFF FAIL dar_top-final (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

So the final top fails only because the final lane is not signed off. Setup
+13.0 ps at SS and hold +5.3 ps at FF in func and shift (the base top reads
+6.0 ps with the base lane's views; the worst hold path was not read),
port skew 21.4 ps, clock slew 26.2 ps, IR drop 0.89%, power 112.9 mW, and the
``[frozen]`` netlist, placement, clock tree, pins, outline and layers M1 to
M7 against the routed base top (18 items). The pending row
``dar_top_final:levels`` was added while the run went on, after it had read
the list, so the run reports a failure, not an open item. The record run wrote
the final top's figures to ``runs/signoff.csv``.

Own checks of both revisions
----------------------------

``make own-checks`` ran the eight checks one after another, on the base
databases and then on the final revision with this final lane:

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - Final revision
   * - ``scan-flush``
     - PASS: 24 chains, 22,178 of 22,178 flops
     - PASS: 24 chains, 23,002 of 23,002 flops (1,161 a lane chain)
   * - ``reset-x``
     - PASS: 63 control signals known in reset and after release
     - PASS: 63 signals, on the final RTL
   * - ``flat-timing``
     - PASS: func setup +6.1 ps (SS), hold +6.9 ps (FF); shift hold
       +6.9 ps; 22,190 registers clocked, 0 unclocked
     - PASS: func setup +1.6 ps (SS), hold +6.9 ps (FF); shift hold
       +6.9 ps; 23,014 registers clocked, 0 unclocked
   * - ``check-targets``
     - PASS, 8 of 8
     - PASS, 8 of 8: 137,814 cells (ratio 1.178), block SLVT 11.9%

``check-targets`` now measures the final lane as well: free-core utilization
55.1% (core less SRAM 53.2%), SLVT 12.8%, insertion delay 368.9 / 229.8 ps
against 365 / 222 ps ±10 ps. The rows of ``signoff/pending`` that waited for
these measurements (``flat-timing``, ``targets-utilization``,
``targets-slvt``, ``targets-insertion``) are removed.

Flat timing's final setup margin, +1.6 ps at SS, is small. Its worst path is
the top's own, from the input ``axi_arready`` to ``u_axi.axi_arvalid``, the
same path as in the base revision (+6.1 ps). The two reports differ in the
input's launch clock: ``clock network delay (propagated)`` 518.0 ps in the
base session and 522.5 ps in the final one; the capture side is 1,383.8 ps
in both. The top's SDC sets its port budgets at the mean arrival of the
``clk`` registers (``at_mean_arrival`` in ``constraints/dar_top_func.sdc``),
and in the flat session that mean includes the lanes' registers, whose final
tree is later (368.9 against 364.9 ps at SS at the lane). The top's own
sign-off times the same port against its own registers.
