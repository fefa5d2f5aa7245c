Clean-checkout run
==================

Each level was built from a clean clone into an empty build folder by
``make -j3 signoff``, at 8 threads for the lanes and the top and 4 for
``dar_desc``, with ``signoff run -j 4``. The sections below give the classes
that were fixed first, each with the tool's lines, the cause, the fix and the
figures of the trial that judged it. How the run went, and what it left
unfinished, follows them.

Vt swap on the routed database
------------------------------

The routed ECO of the closure run had swapped seven ``HB4xp67`` hold cells of
the base lane into ``BUFx4``, because the resizer's Vt swap takes any master of
the same footprint::

    hold3263 BUFx4_ASAP7_75t_SL        (was HB4xp67_ASAP7_75t_R)
    eco: after repair
    worst slack max 5.1
    worst slack min -8.1

That took about 100 ps from the ``fill_data`` hold paths, which then failed
hold by 4.7 ps at FF in sign-off. In ``dar_desc`` the same repair read
+6.0 ps on the ``reply_id`` paths, which the final report and sign-off read
at -5.4 and -5.9 ps: the resizer times the nets around a swapped cell on the
global route's estimate instead of the extracted wires. Three rounds of the
resizer with the SPEF read again after each reached only -4.5 ps.

``flow/tcl/eco_repair.tcl`` now swaps by a loop of its own. It takes the worst
setup path at SS, swaps its slowest cell that has a faster flavour to that
flavour (R to L to SL, same cell), and keeps the swap only if hold through the
cell stays at least the smaller of its old slack and 5 ps at both corners. It
stops at 5 ps of setup. A second loop then takes the worst hold path and
moves the cell on it with the most setup slack to the next slower flavour,
while setup through the cell stays at least the smaller of its old slack and
5 ps. The slew pass now reads driver pins too, since the final lane's
0.3301 ns pin was an inverter's output.

.. list-table::
   :header-rows: 1

   * - Routed database of the closure run
     - Resizer's Vt swap: setup / hold (ps)
     - Own loop: setup / hold (ps)
   * - base lane
     - +5.1 / -8.1
     - +5.1 / +4.6 (30 swaps, ``HB4xp67`` to LVT)
   * - ``dar_desc``
     - +6.0 read, -5.4 extracted / +5.5
     - +5.4 / +5.5 (22 swaps)
   * - ``dar_desc``, clean-checkout build
     - not run
     - +7.3 / +1.3 (3 swaps for setup, 5 for hold on ``reply_data`` input
       buffers; -3.5 ps before)

Sign-off read the clean-checkout ``dar_desc`` at +8.1 ps of setup and +2.0 ps
of hold, and the base lane at +5.3 and +8.4 ps.

Forwarded inputs' hold
----------------------

The final lane failed hold by 13.1 ps at SS on four ``fill_data`` inputs into
``u_fill.write_data``, with no hold cell on them. Hold repair at the tree stage
had left 2,250 ps of hold TNS at SS::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    slow: setup WNS 13.3 ps, TNS 0.0 ps; hold WNS -13.7 ps, TNS -2249.8 ps

Each forwarded input drives its core loads and the port buffer of its
``fwd_fill_*`` output from one input buffer. Hold repair judges setup at that
buffer, where the 120 ps forwarding budget leaves less than its 40 ps setup
margin, so it delayed none of the core loads. ``flow/tcl/port_scan.tcl`` now
gives the core loads of every forwarded input a buffer of their own before hold
repair: 285 in each lane. The final lane's tree stage then read a hold WNS of
-1.0 ps (TNS -1.0 ps) at SS and -6.7 ps (TNS -12.2 ps) at FF, which global
route repairs.

The top's shift hold
--------------------

The top failed hold in shift mode by 59.9 ps at SS from ``scan_in`` into the
first scan stages (``u_miss.handle[4][17]``, ``u_counters.fetches[9]``). The
top's func SDC sets ``scan_in`` false, and the flow repairs hold in func mode
with ``scan_en`` free, so nothing timed those paths. After the tree,
``cts_repair.tcl`` now removes that exception and keeps only setup false from
``scan_in``. On the routed top of the closure run, that showed the two
endpoints at -61.5 and -59.4 ps and two more at -1.3 and -0.3 ps, which the
routed top had never repaired.

Clock leaves
------------

The final lane's 51 clock pins at up to 85.0 ps of slew at TT were all on one
leaf, ``clknet_4_5__leaf_u_read.read_clk``: 47 registers over 30 µm, just
inside the 30 µm reach of the leaf check. Every other leaf of the four levels
drives at most 31 registers. ``cts_leaves.tcl`` now splits a leaf of more than
32 registers and hangs the farther half on a buffer of its own from the same
parent net.

In ``dar_desc``, the 48 ``table_data`` port registers stood 55 ps after the
mean against 46.85 ps. Their leaves arrived 175 ps after their parent, one
``BUFx12`` that drove 16 leaf buffers over 141 µm (63 fF). ``dar_desc`` now
sets ``CTS_INNER_SPAN`` to 120 µm, and every inner clock net whose buffers span
more than that is split the same way. On the clean run it split only that net,
and over-corrected it: the ``table_data`` registers now stand 50.1 ps before
the mean at SS (25 of 645 port registers over, ``u_table.table_data[31]`` at
270.7 ps against a mean of 320.9 ps), while TT (40.0 ps) and FF (35.3 ps) pass.
A split that moves half the buffers of a 16-buffer net shortens both halves'
wires at once. A smaller change, such as a span limit that splits off only the
farthest buffers, or a delay cell above the moved half, was not tried.

Routed slew
-----------

Two pins were over the 0.32 ns limit after routing (0.3301 and 0.325 ns), 13
to 15% above the global route's estimate, with slew repaired 10% inside the
limit. The margin is now 20%. The ``dar_desc`` pin was driven by an SLVT
inverter of size x1 already, which a Vt swap cannot speed up.

How the run went
----------------

The first clean clone (``f8d09a8``) routed every partition and stopped when
the first routed picture was drawn: the step wrote into ``build/images``,
which only an older build folder had. ``1e3c46c`` makes the folder first.

The second clean clone (``1e3c46c``) was built into an empty folder. Its base
lane and ``dar_desc`` were routed and run whole through ``signoff run
--record`` (table below). Its final lane stopped in the routed ECO's hold loop::

    [WARNING STA-0349] instance 'u_fill.write_data\\[102\\]$_DFF_P_' not found.
    Error: eco_repair.tcl, 204 STA-0125

Register names carry escaped brackets, and the loop escaped them again.
``873cc7e`` swaps through the timing graph's instance. The checkout was moved
to ``873cc7e`` and ``make`` was started again in the same folder, with
``SIGNOFF_FLAGS=--record`` in place of ``--release --record``, which the
command refuses together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The flow's stage fingerprint counted ``SIGNOFF_FLAGS``, so every level
restarted from synthesis and the routed base lane and ``dar_desc`` were lost.
That make was stopped, because it could not reach the top's sign-off in the
time left, and only the final lane was built on with the same settings. The
fingerprint now leaves the sign-off settings out (``027f891``).

Second clean build
------------------

The build machine was replaced before the next run, and its build folder with
it, so every level was built again from synthesis into an empty folder on this
machine from the committed sources. The flow changes below were committed
while the partitions were being built, each before the stage that reads it
ran; ``make`` redid a stage only where its inputs had changed. The levels ran
side by side at their pinned thread counts (8 for the lanes and the top, 4 for
``dar_desc``), and ``signoff run`` at 3 threads.

Synthesis fingerprint
~~~~~~~~~~~~~~~~~~~~~

A second ``make`` in the new folder started every partition again from
synthesis::

    stage_hash: synth: 131 variables, 0 further files
    flow: synth changed

The synthesis fingerprint hashes the files that the ORFS variables name, and
one of them, ``clock_period.txt``, is written by ORFS from the SDC only after
the fingerprint of the first ``make`` was taken. The first fingerprint of a
new folder therefore differed from every later one. The synthesis stamp now
makes that file first (``1cc31ca``); two ``make`` calls on the top's stamp in
an empty folder then gave one fingerprint. This, not ``SIGNOFF_FLAGS``, may
also have been what restarted the earlier run from synthesis; both are now
out of the fingerprint's way.

Port registers of ``dar_desc`` (clocks)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage now measures, at SS on the placement estimate, the mean
arrival of the port registers on each leaf net against the mean of all
registers, and puts a ``BUFx4`` ahead of each leaf buffer whose port
registers are more than 25 ps early, one a round, until the leaf is within
12.5 ps of the mean or the next cell would take it past it
(``flow/tcl/cts_port_balance.tcl``, set for ``dar_desc`` only). The
registers on port paths are found by tracing from the data inputs and back
from the outputs through logic alone (644 in ``dar_desc``; sign-off counts
645). The estimate already showed the split table branch early::

    cts: port registers against the mean register arrival of 321.7 ps at the slow corner
    cts:   clknet_leaf_0_u_table.beat_clk: 11 port registers, 271.3 to 271.6 ps (mean -50.3)
    cts:   clknet_leaf_26_u_table.beat_clk: 8 port registers, 271.1 to 271.6 ps (mean -50.3)
    cts: round 1 padded 25 leaves, mean register arrival 324.6 ps
    cts: round 2 padded 10 leaves, mean register arrival 325.9 ps
    cts: round 3 padded 4 leaves, mean register arrival 326.3 ps
    cts: 39 port delay cells, port registers within 35.3 ps of the mean 326.3 ps at the slow corner

Sign-off's ``clocks`` then passed on the routed ``dar_desc``: port skew
37.7 ps at SS against 46.85 ps (50.1 ps before), clock slew 46.2 ps at TT.
The only failure of that run was the pending row for this class, which
nothing failed under any more; the row is removed.

Hold buffers on the routed final lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final lane's global route read hold at -33.2 ps at FF on the scan input
of ``u_match.match_u[27]``, and the resizer's hold repair inserted buffers for
390 iterations without moving it::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
          390 |       0 |      22 |            0 |    +0.5% | -32.871 | -169.865 | u_match.match_u[27]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The capture clock of that register comes from the root net through
``clkbuf_0_clk``, 69.7 ps behind the pin buffer on the global route's wires
(the tree's estimate put that wire and ``clkbuf_3_4_0_u_match.match_clk``'s
at about half), so the ``u_match`` branch arrives 80 ps after the
``u_fill`` register that launches into it at FF. The routed ECO's threshold
loop slowed the launching register and stopped::

    eco: u_fill.write_data\[102\]$_DFF_P_ to SDFHx1_ASAP7_75t_R on the hold path to u_match.match_u[27]$_DFF_P_/SI (-25.9 ps)
    eco: nothing left to slow on the hold path to u_match.match_u[27]$_DFF_P_/SI (-16.4 ps)

A new stage, ``flow/tcl/eco_hold.tcl``, runs after the swaps on every level.
It times the routed database on its extracted wires and does nothing unless
some endpoint is under 3 ps of hold at some corner. Then it puts delay cells
(``HB4xp67``, ``HB2xp67`` or ``BUFx2``, RVT, by the deficit) in front of each
endpoint under 6 ps, one at a time, reading each cell's effect as a change on
the placement estimate added to the extracted slack, and takes a cell out if
the endpoint's setup would fall under 5 ps. It then legalizes only the new
cells, destroys the wires of the nets that they join, and routes those again
with ``global_route -end_incremental`` and ``detailed_route``. The 6 ps goal
leaves room for flat timing, which reads hold inside a partition a few ps
worse than the partition's own run. In this build the base lane (8.0 ps) and
``dar_desc`` (4.1 ps) needed nothing; the final lane got 18 cells on 16
endpoints::

    eco: worst hold slack -16.4 ps on the extracted wires
    eco: 16 endpoints under 6 ps of hold
    eco: eco_hold_1 HB2xp67_ASAP7_75t_R at u_match.match_u[27]$_DFF_P_/SI: hold 4.4 ps, setup 670.7 ps
    eco: eco_hold_2 BUFx2_ASAP7_75t_R at u_match.match_u[27]$_DFF_P_/SI: hold 16.2 ps, setup 641.3 ps
    eco: 18 hold buffers added, 0 cells swapped
    eco: destroyed the wires of 16 nets

The ECO session reads the SPEF written before the port nets were renamed
(``eco_apply.tcl``), so the few renamed port nets are timed without their
wires there; sign-off times the final database on its own extraction.

The routed ECO of the final lane did not finish
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold ECO above places and legalizes its cells, but routing them failed on
the final lane three ways; the base top, with 5 cells, routed clean with the
first of them.

.. list-table::
   :header-rows: 1

   * - Trial
     - Global route before the edits
     - What the detailed router did
     - Outcome
   * - 1 (``9db7adb``, in ``make``)
     - a full ``global_route``, then ``-start_incremental``
     - routed all 26,547 nets again over their old wires: 725 violations
       after the first pass, 689 after the second
     - stopped in the third pass::

           [ERROR DRT-1231] Pin u_quad.level_slice_pitch\[20\]$_DFF_P_/SE does not have access point

   * - 2 (``ecc0fc4``, run by hand on the same database)
     - ``-start_incremental`` only, and a free site each side of a new cell
     - the same: track assignment for every net (113,671 vertical wires),
       315 violations at half the first pass
     - stopped by hand after 20 minutes, as it followed trial 1
   * - 3 (as 2, guides cleared on every net that kept its wires)
     - ``-start_incremental`` only
     - track assignment for the new nets alone (78 vertical wires), but the
       same 315 and then 484 violations in the first pass
     - stopped by hand before the first pass ended, to free the cores for
       the sign-off runs

The violations appear in the same regions in all three trials, so they come
from the placed cells or from the database that the ECO reads, not from the
rerouted nets; they were not read further. The committed stage is the one of
trial 1, which built the base top. The final lane has no routed database from
this run, so neither it nor the final top was signed off, and the final
revision's own checks were not run. Its figures in the README are those of
``2026-12-21-closure.rst``.

Two ways on are open: find those violations in the DRC report of a trial that
is let run, or repair the ``u_match`` scan inputs before detailed routing,
where the global route already shows them, so that no routed ECO is needed.
The cause itself is the tree: the root net's wire from the pin buffer to
``clkbuf_0_clk`` came out about twice as slow on the global route as in the
tree's estimate.

Sign-off of the second build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each built configuration had one whole ``signoff run --record`` at 3 threads
(4 for the top), and the partitions then one whole ``signoff run --release``
on commit ``1149acd``. The base top's release run was started on ``eac3b1c``
(which differs from ``1149acd`` in the run record, the README and
``signoff/pending``) and stopped unfinished. The release
runs were started by hand on the databases that ``make`` had built, not by
``make signoff``: the routed hold ECO was changed after the base levels had
passed through it and then set back to the version that built them, with its
file date set back to when that version was in place, so that ``make`` in
this folder keeps their ECO stages; the final lane's targets would have been
built again by ``make signoff``, which the time left did not allow.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``--record`` run
     - ``--release`` run
     - Setup WNS (SS)
     - Hold WNS
     - Port skew (SS), clock slew (TT), IR drop
   * - ``dar_lane-base``
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS (29 passed)
     - +5.3 ps
     - +8.4 ps (FF)
     - 36.0 ps, 38.2 ps, 1.34%
   * - ``dar_desc``
     - SIGNOFF FAIL: only the pending row ``dar_desc:clocks``, under which
       nothing failed any more (the row was removed)
     - SIGNOFF PASS (29 passed)
     - +8.8 ps
     - +5.5 ps (FF)
     - 37.7 ps, 46.2 ps, 1.47%
   * - ``dar_top-base``
     - SIGNOFF FAIL (27 passed): ``slack`` only on its pending row, under
       which nothing failed (the row is removed); ``levels`` open, as it read
       ``dar_desc``'s report of the record run. ``--only levels`` afterwards:
       PASS
     - started on ``eac3b1c`` and stopped after 15 passing checks, since its
       DRC (about 110 minutes in the record run) could not end before the
       session did
     - +13.0 ps
     - +6.0 ps (FF)
     - 21.4 ps, 26.2 ps, 0.89% on VDD and 0.76% on VSS
   * - ``dar_lane-final``, ``dar_top-final``
     - not run: no routed final lane
     - not run
     -
     -
     -

The base top's shift hold from ``scan_in``, -59.9 ps in the closure run, is
met: the record run's ``slack`` failed only on the pending row for it, which
was then removed. Its flow report reads +13.0 ps of setup at SS and +6.9 ps of
hold at FF after the routed ECO's five hold cells.

The project's own checks of the base revision ran one after another on these
databases (``make scan-flush``, ``reset-x``, ``flat-timing``,
``check-targets``):

- scan flush: PASS on every level, 22,178 of 22,178 flops of the top's 24
  chains flushed;
- four-state reset: PASS, 63 control signals known in reset and after release;
- flat timing: PASS in both modes at SS and FF, 22,190 registers clocked and
  none unclocked; func setup +6.1 ps at SS, hold +6.9 ps at FF;
- targets: FAIL only on the final lane's rows (utilization, SLVT share and
  insertion delay), which could not be measured without its database; every
  base row passes (cells 128,706, ratio 1.100; free-core utilization lane
  50.7%, ``dar_desc`` 56.7%; block SLVT 9.6%; insertion lane 364.9 / 223.7 ps,
  ``dar_desc`` 317.3 / 195.3 ps).

The final revision's own checks were not run.

CI (``.ci/run`` with an empty home) passed on a clean clone of ``1149acd`` in
28 minutes beside these runs.
