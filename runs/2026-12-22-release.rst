Final lane tree fix and release runs
====================================

This run continues ``2026-12-21-final.rst`` in the same build folder. The
base levels are the databases of ``2026-12-21-release.rst``, which ``make``
found up to date (no base stage was built again). The final lane was built
again from its clock tree with the change below, and the final top dropped in
again. Threads: 8 for the lane's stages; ``signoff run -j 3`` for the base
release runs, ``-j 4`` (the Makefile's default) for the final lane's and
``-j 8`` for the final top's.

Leaf reach at the tree stage (final lane)
-----------------------------------------

The final lane's clock slew miss of ``2026-12-21-final.rst`` (86.7 ps at TT
on the 15 registers of one leaf, 32 to 54 um from its buffer) came from the
tree stage's leaf check, which keeps a register up to twice its 30 um reach
from its leaf when no other leaf is a third of the reach nearer, and moves a
register to a nearer leaf even past the reach. The fix is a step of its own,
``flow/tcl/cts_reach.tcl``, that runs before the tree repair as the final
lane's ``POST_CTS_TCL`` (``CTS_LEVEL_dar_lane_final`` in ``flow/flow.mk``): a
register past the reach moves only to a leaf of its branch within the reach,
and the registers of one leaf that no leaf reaches get one new leaf buffer,
of the leaf's master, at their centre, fed by the leaf's parent net. The
leaf check of every level (``cts_leaves.tcl``) then runs as before and
finds nothing past the reach. The signed-off base levels, whose routed
databases have no register farther than 41 um from its leaf and pass the
slew limit, keep their tree stage unchanged, so none of them was built again.
The scratch trial of the same rule is in ``2026-12-21-final.rst``; this run
is the one made by ``make``.

From the tree stage's log (commit ``6665829``)::

    cts_reach: moved u_read.read_v\[31\]$_DFF_P_ from clknet_4_15__leaf_u_read.read_clk (65.3 um) to clknet_4_5__leaf_u_read.read_clk (25.8 um)
    cts_reach: moved 52 registers to leaves within 30.0 um
    cts_reach: gave 7 registers past the reach of clknet_4_9__leaf_u_read.read_clk the leaf buffer clkbuf_reach_3_clknet_4_9__leaf_u_read_read_clk
    cts_reach: gave 6 registers past the reach of clknet_4_8__leaf_u_read.read_clk the leaf buffer clkbuf_reach_4_clknet_4_8__leaf_u_read_read_clk
    cts_reach: 21 registers on 5 new leaf buffers
    cts: moved 0 registers to nearer leaves
    cts: split clknet_4_5__leaf_u_read.read_clk, moving 22 of its 43 registers to clkbuf_split_1_clknet_4_5__leaf_u_read_read_clk
    cts: insertion delay 362.9 ps slow, 212.8 ps fast, with 2 pad buffers

    dar_lane final after cts, mode func
    slow: setup WNS 11.6 ps, TNS 0.0 ps; hold WNS -1.0 ps, TNS -1.0 ps
    fast: setup WNS 62.2 ps, TNS 0.0 ps; hold WNS -6.7 ps, TNS -12.2 ps

The step took 148 s, with the same counts of moves and new buffers as the scratch
trial. At global route, ``grt_hold.tcl`` found one endpoint under its 15 ps
hold margin (39 in the run before, which had its leaves as they were)::

    grt_hold: grt_hold_1 BUFx2_ASAP7_75t_R at u_match.match_u[39]$_DFF_P_/D: hold 26.4 ps, setup 736.0 ps
    grt_hold: 1 delay cells
    dar_lane final after grt, mode func
    slow: setup WNS 5.1 ps, TNS 0.0 ps; hold WNS 29.8 ps, TNS 0.0 ps
    fast: setup WNS 42.9 ps, TNS 0.0 ps; hold WNS 15.0 ps, TNS 0.0 ps
    clk slow: 4644 registers, insertion mean 415.6 ps, min 359.9 ps, max 455.9 ps
    clk fast: 4644 registers, insertion mean 252.1 ps, min 203.5 ps, max 275.7 ps

A count of the registers more than 30 um (Manhattan) from the driver of their
leaf net, by an ``openroad`` session on ``5_1_grt.odb``, found none (21 on 3
leaves, up to 53.4 um, in the run of ``2026-12-21-final.rst``). The global
route stage took 13 min 20 s.

The routed final lane
---------------------

Detailed routing took 1 h 55 min at 8 threads beside the base release runs
below, and ended clean (violations by pass: 8,070, 1,332, 843, 64, then 7,
3, 3, 0). The routed ECO stages then read the extracted wires. The
insertion-delay trim found the tree 31.5 ps over its slow target and swapped
both root pad buffers to SLVT, the fastest flavour::

    eco: insertion delay 396.5 ps at the slow corner, target 365.0 ps, 2 root buffers
    eco: clkbuf_pad_1 to BUFx4_ASAP7_75t_SL, insertion delay 385.5 ps
    eco: clkbuf_pad_0 to BUFx4_ASAP7_75t_SL, insertion delay 374.9 ps
    eco: insertion delay 374.9 ps slow, 234.7 ps fast

The flow's final report on extracted parasitics (commit ``6665829``)::

    dar_lane final after final, mode func
    slow: setup WNS 3.6 ps, TNS 0.0 ps; hold WNS 27.4 ps, TNS 0.0 ps
    fast: setup WNS 51.2 ps, TNS 0.0 ps; hold WNS 8.8 ps, TNS 0.0 ps
    clk slow: 4644 registers, insertion mean 374.9 ps, min 324.0 ps, max 422.7 ps
    clk fast: 4644 registers, insertion mean 234.7 ps, min 188.8 ps, max 262.6 ps

The mean arrival is later than in the run of ``2026-12-21-final.rst``
(368.9 / 229.8 ps): 415.6 against 408.8 ps at global route, and the trim had
no faster flavour left on the tree's common path. 374.9 ps at SS is within
the lane's 365 ps ±10 ps; 234.7 ps at FF is 12.7 ps over 222 ps, outside the
±10 ps. This is a miss of the final lane against the insertion-delay target
(below, under the own checks).

First sign-off of the routed lane
---------------------------------

``make signoff-dar_lane_final SIGNOFF_FLAGS=--release`` on ``d2f82a4`` (the
databases above)::

    PASS  frozen       3 of 3 items passed, 138 s
    FAIL  clocks       8 of 10 items passed, 710 s
            fail port_skew/func/SS/clk: 0.050853 ns (at most 0.04685), u_fill.write_data[252]$_DFF_P_/CLK at 0.324, mean 0.3749; 16 of 831 port registers over
            fail port_skew/func/TT/clk: 0.048253 ns (at most 0.04685), u_fill.write_data[252]$_DFF_P_/CLK at 0.2371, mean 0.2854; 7 of 831 port registers over
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL dar_lane-final (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults

The clock slew miss is gone: the ``slew/func/TT`` item of the same check
reads 37.984 ps (at most 60 ps), 0 of 4,644 pins over (86.7 ps before). A
new miss took its place, port skew at SS and TT (45.9 ps at FF passes).

Port skew trim on the routed database
-------------------------------------

An ``openroad`` session on the routed database, with the flow's extracted
wires (``6_final_slow.spef``), gave the earliest register of each leaf net
against the mean register arrival at SS. Eight leaves stood 46.5 to 50.9 ps
early, the eight loads of one buffer, ``clkbuf_2_3__f_clk_regs`` (the
ungated registers of ``u_match`` and the ``u_fill`` write registers); the next
earliest leaves were at 39.9 and 36.8 ps. Swapping the eight leaf buffers
from LVT to RVT in the same session moved them to 38.7 to 43.4 ps early, with
the mean at 375.0 ps and setup and hold unchanged (+3.6 / +8.8 ps).

That swap is now a routed ECO stage for the final lane only,
``flow/tcl/eco_port_skew.tcl`` (``ECO_PORT_TOLERANCE_dar_lane_final = 40`` in
``flow/flow.mk``): after the insertion-delay trim it extracts the routed
wires, swaps the leaf buffer of every leaf whose earliest register is more
than 40 ps before the mean to RVT, keeps a swap only if its leaf comes nearer
the mean, and adds the swaps to the trim list that ``eco_repair.tcl`` applies
before its own timing. A swap keeps the footprint and the wires. Late leaves
are only reported: 34 gated leaves of the ``u_fill`` header and ``u_match`` tag
branches have their earliest register 40.8 to 46.7 ps
late. ``make build-dar_lane_final`` on ``c044e74`` ran the
routed ECO stages again from the routed database::

    eco:   clknet_leaf_5_clk_regs: clkbuf_leaf_5_clk_regs to BUFx12_ASAP7_75t_R, earliest register -50.9 -> -43.3 ps from the mean
    eco:   clknet_leaf_0_clk_regs: clkbuf_leaf_0_clk_regs to BUFx12_ASAP7_75t_R, earliest register -50.9 -> -43.4 ps from the mean
    eco: 8 leaf buffers to RVT; the earliest register is 43.4 ps before the mean 375.0 ps
    eco: 48 cells swapped for setup
    eco: worst hold slack 8.8 ps on the extracted wires
    eco: no hold buffers needed

    dar_lane final after final, mode func
    slow: setup WNS 3.6 ps, TNS 0.0 ps; hold WNS 22.5 ps, TNS 0.0 ps
    fast: setup WNS 51.2 ps, TNS 0.0 ps; hold WNS 8.8 ps, TNS 0.0 ps
    clk slow: 4644 registers, insertion mean 375.0 ps, min 331.6 ps, max 422.7 ps
    clk fast: 4644 registers, insertion mean 234.8 ps, min 191.5 ps, max 262.6 ps

.. image:: images/2026-12-22-release-dar_lane-final-routed.png
   :width: 300px

The picture is the final lane's GDS from this run (``flow/gds_image.py``).

Release runs of the base revision
---------------------------------

``make -j2 signoff-dar_top SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3`` ran on
``d2f82a4`` (clean tree; the base levels are the databases of
``2026-12-21-release.rst``, which ``make`` found up to date) beside the final
lane's tree, global route and detailed route. The base lane and
``dar_desc`` ran side by side, then the base top (about 2 h 20 min under that
load, 7,158 s of it DRC)::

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

The figures equal those of the release runs of ``2026-12-21-final.rst`` on
the same databases. The later commits ``c044e74`` (the final lane's port skew
stage) and those of the records change no input of a base stage.

Sign-off of the final lane
--------------------------

``make signoff-dar_lane_final SIGNOFF_FLAGS=--release`` on ``c044e74``
(clean tree), whole, into ``build/signoff/dar_lane-final``::

    PASS  frozen       3 of 3 items passed, 112 s
    PASS  clocks       10 of 10 items passed, 1193 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dar_lane-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup WNS (func, SS)
     - +3.6 ps
   * - Hold WNS (FF, func and shift)
     - +8.8 ps
   * - Clock slew (TT)
     - 38.0 ps, 0 of 4,644 pins over 60 ps (86.7 ps in ``2026-12-21-final.rst``)
   * - Port skew, func (SS / TT / FF)
     - 43.3 / 43.7 / 43.2 ps against 46.85 ps, 0 of 831 port registers over
   * - Clock latency (SS)
     - 375.0 ps
   * - IR drop
     - 1.03%
   * - Power
     - 13.6 mW
   * - ``[frozen]`` against the routed base lane
     - pins, pin order, outline: 0 changes
   * - Cell area
     - 4,001.0 µm²

The ``record`` check found every main figure within 2% of the final lane's
rows in ``runs/signoff.csv`` (those of the record run of
``2026-12-21-final.rst``), so the file was not written again: setup 3.6
against 5.0 ps, hold 8.8 against 10.6 ps (within 18.7 ps), power 13.595
against 13.610 mW, wire length 181,284 against 180,964 µm, cell area 4,001
against 4,017 µm². The mutant check's notes list the three control-group
survivors that it listed before (numbers 97, 98 and 104); the check passes
at its bars.

Sign-off of the final top
-------------------------

``make build-dar_top_final`` dropped this final lane into the routed base top
(``dropin.tcl`` and the GDS merge; nothing of the top was built again). Its
``--release`` run was then started by hand with the Makefile's command for
``signoff-dar_top_final`` at 8 jobs in place of its default 4 (``signoff run
signoff/dar_top_final.toml -j 8 --release --out build/signoff/dar_top-final``),
beside the final lane's run, not through ``make``, whose
rule would first run ``dar_desc`` again; ``dar_desc``'s report of its
``--release`` run on ``d2f82a4`` is the one that the top's ``levels`` check
read.

The first ``--release`` run (``-j 8``, about 67 min, DRC 3,118 s) was
started at 04:08, one minute before the final lane's run had written its
report, and its ``power``, ``ir`` and ``levels`` checks, which name that
report among their inputs, stopped on it::

    ERROR power        0 of 1 items passed, 536 s
            error run: macro.report: there is no file build/signoff/dar_lane-final/report.json
    PASS  frozen       18 of 18 items passed, 127 s
    PASS  drc          3 of 3 items passed, 3118 s
    FAIL  record       19 of 20 items passed, 0 s
            fail measured: 1 recorded figures were not measured: power_mw
    SIGNOFF FAIL dar_top-final (not signed off): 27 passed; failed: power, ir, levels, record; not applicable: antenna, rebuilt, faults

The other 27 checks passed, DRC and LVS included: setup +13.0 ps at SS, hold
+2.2 ps at FF in func and shift, ``[frozen]`` against the base top 18 of 18.
The three checks alone (``--only power,ir,levels``, into a folder of their
own) then passed: power 112.8 mW, IR drop 0.89% on VDD and 0.76% on VSS,
``levels`` reading PASS in the final lane's and ``dar_desc``'s reports.
The whole ``--release`` run was started again, at ``-j 12``, on the same
commit::

    PASS  frozen       18 of 18 items passed, 162 s
    PASS  power        4 of 4 items passed, 477 s
    PASS  lvs          7 of 7 items passed, 1171 s
    PASS  drc          3 of 3 items passed, 2320 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dar_top-final: 31 passed; not applicable: antenna, rebuilt, faults

About 39 minutes at 12 jobs. Setup +13.0 ps at SS, hold +2.2 ps at FF (func
and shift), port skew 21.4 ps, clock slew 26.2 ps, IR drop 0.89%, power
112.8 mW, ``[frozen]`` netlist, placement, clock tree, pins, outline and
layers M1 to M7 against the routed base top (18 items), and ``levels``
reading PASS in the final lane's and ``dar_desc``'s reports.

The worst hold path of the final top, +2.2 ps at FF (+5.3 ps with the
previous final lane, +6.0 ps in the base top), is the top's input
``quad1_u[21]`` into the lane pin ``u_lane1/quad_u[21]``, whose hold check
comes from the final lane's Liberty; the later lane tree is the likely cause,
but the path's lane side was not read. It passes, with less margin than in
the base revision.


Own checks of both revisions
----------------------------

``make own-checks`` on ``c044e74``, on the databases above (after the port
skew stage):

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - Final revision
   * - ``scan-flush``
     - PASS: 24 chains, 22,178 of 22,178 flops
     - PASS: 24 chains, 23,002 of 23,002 flops
   * - ``reset-x``
     - PASS: 63 control signals known in reset and after release
     - PASS: 63 signals, on the final RTL
   * - ``flat-timing``
     - PASS: func setup +6.1 ps (SS), hold +6.9 ps (FF); shift hold
       +6.9 ps; 22,190 registers clocked, 0 unclocked
     - FAIL: func setup -0.9 ps (SS) on one endpoint; hold +6.9 ps (FF);
       shift hold +6.9 ps; 23,014 registers clocked, 0 unclocked
   * - ``check-targets``
     - FAIL, 7 of 8: insertion (the final lane's fast mean)
     - FAIL, 7 of 8: insertion (the same row)

``check-targets`` measures the final lane in both of its runs, so both fail
on the same row: the final lane's mean insertion delay is 375.0 ps at SS
(+10.0 ps, at the edge of the ±10 ps) and 234.8 ps at FF (+12.8 ps, outside).
Its other rows pass: 136,962 cells with the final lane (ratio 1.171), final
lane free-core utilization 54.9% (core less SRAM 52.9%), SLVT 12.9% in the
final lane and 12.1% in the block, 12 SRAMs.

The flat timing miss is the path of the previous runs, from the top's input
``axi_arready`` to ``u_axi.axi_arvalid``: its launch clock network delay is
525.1 ps (522.5 ps in ``2026-12-21-final.rst``, 518.0 ps in the base
revision), against a capture of 1,383.8 ps. The top's SDC sets the input
budget at the mean arrival of the ``clk`` registers, which in the flat
session includes the four lanes' registers, so the later final lane takes the
budget later too. Both misses have one cause, the final lane's tree arriving
about 10 ps later than the base lane's, and one fix, a lower tree-stage target
for the final lane, which means building it again from its tree (about
2.5 hours); it was not run in this session. Both stand in
``signoff/pending``.

Hand-off views
--------------

``make handoff`` on ``c044e74`` (clean tree) ran end to end after the final
lane's ECO and the new drop-in, and built no stage again::

    handoff: PASS 47 views in build/handoff, manifest build/handoff/manifest.json

Not done in this session
------------------------

- The final lane's insertion delay at FF and the final revision's flat
  setup (above).
- A scratch trial toward the insertion fix, outside ``make`` in a folder of
  its own, with the committed scripts: the final lane's placed database
  through the tree stage and global route with the tree-stage target at
  335 ps in place of 365 ps (the routed trim's target unchanged). The tree
  stage kept only the pin buffer (328.0 / 194.8 ps at SS / FF); at global
  route the mean was 360.5 / 218.6 ps (415.6 / 252.1 ps in the run above),
  and setup read -31.9 ps at SS (TNS -53.3 ps) after the stage's repair,
  against +5.1 ps in the run above: three feed-through outputs from
  ``fill_data`` to ``fwd_fill_data`` and one ``u_fill.write_data`` register
  input under 0 ps. Why the
  repair left them was not read. The trial was not routed; the target for
  the next build of the final lane is open, and such a build has to hold the
  feed-through setup as well.
- ``make signoff`` as one command: the five configurations ran as above, in
  three commands on two commits (``d2f82a4`` for the base revision,
  ``c044e74`` for the final one, which adds only the final lane's routed ECO
  stage), in the build folder of ``2026-12-21-release.rst``, not from an
  empty folder.
- ``duplicates`` on the two new scripts lists ``eco_port_skew.tcl``'s
  session set-up and wire extraction (the same lines as ``eco_trim.tcl``)
  and ``cts_reach.tcl``'s nearest-leaf search (the shape of the one in
  ``cts_leaves.tcl``). Moving them into shared procedures changes inputs of
  every level's tree and ECO stages, which ``make`` would then build again,
  so it was left for a run that rebuilds them.
