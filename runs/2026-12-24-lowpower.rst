Lowpower state: the partitions' trees, global route and first routed level
=========================================================================

This record covers the work of 2026-12-24 from 02:13 UTC on the lowpower
state, in the build folder of 2026-12-23 (the checked state rebuilt from
``55589c2``, ``runs/2026-12-23-lowpower.rst``). It follows the attempts table
of that record: the tree step of the lowpower levels was changed as that table
proposed, and the levels were judged at the tree step and at global route,
each attempt from the stage that its change touched.

Figures read by hand come from OpenROAD sessions on the stage databases
(``estimate_parasitics -placement`` with the tree step's clock wire model on
M5, or ``-global_routing``), mean clock arrivals at register clock pins at SS
and FF. The scripts of those readings are not part of the flow; what they read
is given here with the database it was read on.

``dar_desc``: a root buffer for each SRAM
------------------------------------------

The released tree step hangs each ``dar_desc`` SRAM's clock pin behind a
buffer of its own beside the pin, fed from ``clk_regs``, so that eight long
wires hang on the register tree's root. The lowpower tree step
(``flow/tcl/cts_gated.tcl``) now keeps that buffer in front of each SRAM's
gate and gives it a root buffer of its own, placed beside the driver of
``clk_regs``, whose input taps the net of the root's chain, and the gate's
size, that bring the SRAM nearest the released arrival at both corners. The
chain then carries eight short stubs instead of the long wires (attempt 3) or
one trunk (attempt 5).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 6
     - root buffer per SRAM, clock on every layer
     - all eight SRAMs within 4.5 ps of their goals after the tree step;
       registers 325.0 / 198.3 ps after the tree step but 377.4 / 240.0 ps at
       global route (the released ``dar_desc``: 316.6 -> 331.2 ps). By
       branch, ``u_build``'s level gate moved +76.3 ps (released +17.2) and
       ``u_table``'s beat gate +53.9 ps (released +22.0): the wire into the
       level gate from ``clkbuf_1_1__f_clk`` read 36.1 fF against 18.3 fF
       estimated, and the gate's arc 81.4 ps against 36.9 ps. Stopped in
       detailed route.
   * - 7
     - clock nets routed on M5 and M6 at global route
       (``flow/tcl/grt_clock_layers.tcl``), insertion trim by cuts in the
       routed ECO
     - global route 351.7 / 217.9 ps, hold -12.4 ps at FF before the routed
       ECO; routed (``6_final``) setup +4.4 ps SS, hold +1.2 ps FF, insertion
       345.5 / 216.1 ps before and 332.9 / 212.2 ps after the trims, against
       320 / 199 +- 10 ps. SRAM arrivals at global route: data, tag and
       ``u_store0`` within 5 ps of the released level's, ``u_store1`` 15 ps
       and ``u_store2`` / ``u_store3`` 29 ps later.
   * - 8
     - tree of SLVT buffers (``CTS_BUF_LIST``), padded to 305 ps at SS
     - tree step 308.1 / 197.0 ps with 2 pad buffers; global route 339.1 /
       220.1 ps, hold -29.8 ps at FF; routed 325.5 / 217.5 ps, and the cut trim
       found no cut that brought both corners nearer: the SLVT tree raised the
       routed fast-to-slow ratio from 0.637 to 0.668, so the fast corner ended
       18.5 ps over. The routed ECO's repair (``eco_repair.tcl``) then aborted
       (signal 6). Attempt 7's settings and database were restored (the
       database from a copy taken before this attempt).

Attempt 7's database was signed off with ``signoff run
signoff/dar_desc_lowpower.toml -j 4 --record --out
build/signoff/dar_desc-lowpower`` (05:03 UTC): SIGNOFF PASS, 29 passed, not
applicable antenna, rebuilt, levels, faults and record (19 figures written to
``runs/signoff.csv``). ``[frozen]`` pins, pin order and outline against the
released ``dar_desc`` passed. Worst setup +3.9 ps at SS (func),
``u_table.table_data[230]`` to the output ``table_data[230]``; worst hold +1.2
ps at FF (func and shift), ``u_table.table_data[227]`` to ``u_store3.u_macro``.
``power_mw`` 31.364 mW against the checked state's 54.507 mW (goal at most
54.51), ``macro_power_mw`` 29.632 mW, standard cells (``cell_power_mw``) 1.733
mW against 3.091 mW (goal at most 3.0915). By group: clock 0.893 mW (1.075),
sequential 0.465 (0.883), combinational 0.375 (1.134), internal 3.656,
switching 0.638, leakage 1.071 mW. Its routed insertion delay, 332.9 / 212.2
ps (``final_summary.txt``), is outside the partition's target of 320 / 199
+- 10 ps by 2.9 and 3.2 ps. ``make check-targets-lowpower``, which holds that
target, was not run: it needs the lowpower lane and top.

.. list-table:: ``dar_desc`` before and after, from the two sign-off runs' ``power`` checks (mW; ``scripts/power_breakdown.py``)
   :header-rows: 1

   * - Figure
     - Checked state (2026-12-23)
     - Lowpower (this record)
     - Change
   * - ``power_mw``
     - 54.507
     - 31.364
     - -23.143
   * - Macro: SRAM Liberty (allowance 26.000 in both)
     - 25.415
     - 3.632
     - -21.783
   * - Standard cells
     - 3.091
     - 1.733
     - -1.358
   * - Clock tree buffers and inverters
     - 1.072
     - 0.870
     - -0.202
   * - Registers
     - 0.883
     - 0.465
     - -0.418
   * - Logic
     - 0.721
     - 0.173
     - -0.548
   * - Repair buffers
     - 0.359
     - 0.155
     - -0.204
   * - Hold buffers
     - 0.032
     - 0.029
     - -0.003

The SRAM gates removed 21.8 mW of the SRAMs' clock pin power, as the
breakdown predicted for idle cycles; that part rests on the fakeram model's
charge on every clock edge and is an estimate. The logic behind the SRAM read
data fell by 0.548 mW, since the model inverts its read data on every clock
edge that reaches it and now sees only the enabled ones. The registers fell
by 0.418 mW (the lookup's context and LRU registers, 0.344 mW in the
breakdown), and the tree by 0.202 mW (466 cells; in the checked tree 247
``BUFx12`` drew 1.023 mW), since the SRAMs' clock pins no longer load it on
every edge.

.. image:: images/2026-12-24-lowpower-dar_desc-lowpower-gates.png
   :width: 60%

The routed ``dar_desc`` of attempt 7 (``make lowpower-images``,
``flow/lowpower_image.py``): the eight SRAM clock gates as white squares, the
lookup's context and LRU gates as yellow boxes, the spare clusters in
magenta.

The lane: where the fill registers' branch hangs
-------------------------------------------------

The fill registers (286) launch the table SRAM's write data and take the fill
inputs with 12 ps of minimum input delay. In the final lane they hang on
ungated leaves of the register tree, which they share with the table SRAM
down to ``clkbuf_2_0__f_clk_regs``: their hold check against the SRAM keeps
23.0 ps of reconvergence credit at FF, and global route left their inputs
9.9 ps short at 129 endpoints (121 hold buffers). Behind their gate, the
branch leaves the tree at the root's other half (``clknet_leaf_22_clk``) and
keeps 4.5 ps of that credit.

A new step (``flow/tcl/cts_branch_balance.tcl``) hangs the gate again once the
tree is padded and its leaves are moved, on the tree step's own estimate
(clock wires on M5). Its candidates are the nets of the gate's path and a cell
in front of the gate; the report is ``cts_branches.txt``. Read with the
platform's clock wire model instead, the fill registers of attempt 5 stood
18.1 / 19.5 ps after the ungated mean and the final lane's 7.2 / 7.5 ps; with
the M5 model the final lane's offset is 4.0 / 3.5 ps, which attempt 6 aims at.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 6
     - goal: the final lane's offset from the ungated mean, +4.0 / +3.5 ps
       (read on the final lane's tree with the same estimate)
     - leaf 22 behind a BUFx4 (RVT); tree step hold -10.9 / -7.5 ps; global
       route: 651 endpoints, fill inputs 45.9 ps short; the repair's buffers
       (+1.4% area) and the incremental route gave up clock rules; stopped
   * - 7
     - clock nets on M5 and M6, then on M4 to M6
     - M5-M6: 23 overflows (18 on M6); M4-M6: the same route as without the
       setting (demand 313,512 in both)
   * - 8
     - the branch hung again on the global route's wires, each candidate
       routed incrementally
     - readings unstable (the same candidate 398.5 ps in the loop and 374.5
       ps once placed), then ``EST-0104`` in the repair; dropped
   * - 9
     - goal shifted by the branch's extra global-route delay; taps up the
       path
     - on the leaf's parent behind a BUFx4: at the tree step 3,056 hold
       buffers (the table SRAM's write data 57.9 ps short before them);
       stopped before global route was judged
   * - 10
     - gate kept on its leaf, no cell (29.4 / 15.0 ps before the ungated
       mean on the estimate)
     - tree step hold +11.7 / +5.1 ps (2,993 hold buffers, the final lane
       3,092); global route: 468 endpoints, fill headers 19.7 ps short, 214
       hold buffers, all repaired (+15.0 ps); the incremental route then gave
       up clock rules again. A full route after the same repair (scratch
       variant) overflowed 97 times (M2 28, M5 23, M4 19, M3 14, M6 13).
   * - 11
     - taps on the table SRAM gate's path too (``CTS_GATED_BRANCH_SHARE``)
     - every such tap was 22.7 to 150.1 ps later than the goal (the gate
       and its three-level subtree add about 120 ps), so the step chose leaf
       22 behind a BUFx4 again; stopped
   * - 12
     - as 10, layers derated by 18% instead of 25% at global route, as the
       router proposed (``GRT-0704``)
     - tree step as attempt 10; global route: 0 overflow, 548 endpoints,
       worst -12.5 ps (``u_read.hold_word[25]`` scan input), 120 hold buffers
       and one delay cell (the final lane: 121), then hold +17.0 / +10.5 ps,
       setup -13.3 ps at SS (TNS -69.2 ps), insertion 384.5 / 231.1 ps (the
       final lane 401.4 / 238.5 ps at the same step). Detailed route:
       9,543 violations after the first iteration (the final lane 8,178),
       then 2,711, 2,344, 1,076, 899 and down to 27 after the 20th, all in
       the lower-left corner (x 4 to 7 um, y 4 to 19 um, M2 to M4) at the left
       edge's pins; 27 after the 23rd iteration, 7 after the 34th and 5 after the
       43th (07:32 UTC). It was still running when this
       record was committed; the flow writes the routed database only when
       the detailed route ends

A scratch variant (not in the flow) of attempt 12 that derated the lower-left
corner (0 to 12 um by 0 to 24 um, M2 to M5) by 45% instead of 18%, to spread
the routes that the detailed router could not place there, failed global
route with 3,091 overflows: that corner holds the left edge's pins and has no
capacity to give.

Where the lowpower state stands
-------------------------------

- ``dar_desc`` lowpower is signed off (``--record``) with the figures above. Its
  routed insertion delay misses the partition's target by 2.9 / 3.2 ps, which
  the project's own insertion check holds (not run this session); the trims of the routed
  tree had no cut left that brought both corners nearer, and the SLVT tree of
  attempt 8 made the fast corner worse.
- The lowpower lane reaches global route clean with hold met, but its detailed
  route stood at 5 violations in the lower-left corner after 43 iterations, so
  it is not routed, and its power and sign-off are not measured.
- The lowpower top was not built: it needs the lowpower lane's abstract. The
  block's power, ``T``, flat timing and the standard-cell sum of the block are
  therefore not measured, and no ``--release`` run was made.
- What the lane's attempts show: the fill registers' gated branch cannot be
  placed so that both the fill inputs (12 ps minimum input delay) and the table
  SRAM's write data keep the final lane's hold margins, because behind their
  gate they share almost no clock path with the SRAM and the input reference.
  The hold buffers that this costs sit at the left edge's lower corner, the
  lane's most crowded place. Ways not yet tried: a placement that keeps
  logic out of that corner (a density screen or a blockage over the pin
  columns, which needs a new placement), and a fill gate split into gates on
  the fill registers' own leaves of the register tree.

CI (``.ci/run``, empty ``HOME``, clean clone) passed on ``52eb7cf`` in 20 min
30 s, with the lane's detailed route running on 8 of the 15 cores beside it.
