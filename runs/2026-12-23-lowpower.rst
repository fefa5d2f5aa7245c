Lowpower state: breakdown and first builds
==========================================

This record covers the work of 2026-12-23 from 19:27 UTC on the lowpower state:
the power breakdown of the checked state, the changes that it justifies, and
the first builds of the lowpower levels. The checked state was rebuilt from
``55589c2`` (whose stage inputs are release 1.2's, ``c61449a``) in an empty
build folder with ``make -j3 signoff-dar_top_checked SIGNOFF_JOBS=4``, and its
sign-off runs repeat release 1.2's figures: ``dar_desc`` 54.507 mW, the final
lane 13.551 mW and the checked top 112.773 mW, as in ``runs/signoff.csv``. All
three gave SIGNOFF PASS (the checked top 31 passed, DRC and LVS included). The
standard cells of the block sum to 4 x 6.250 + 3.091 + 4.061 = 32.154 mW, so
the lowpower state must reach 28.939 mW or less.

Where the power goes in the checked state
-----------------------------------------

Figures come from the sign-off command's ``power`` check (workload run, TT,
extracted wires) and its ``power/instances.tsv``, sorted by
``scripts/power_breakdown.py``. "Standard cells" is ``power_mw`` less
``macro_power_mw``. A unit takes a register's own name, and an unnamed cell
takes the unit of the first named cell that it drives.

.. list-table:: By group (mW)
   :header-rows: 1

   * - Level
     - ``power_mw``
     - Macro (Liberty + allowance)
     - Standard cells
     - Clock
     - Sequential
     - Combinational
     - Internal / switching / leakage
   * - ``dar_lane`` final, each of four
     - 13.551
     - 7.301 (3.301 + 4.000)
     - 6.250
     - 2.318
     - 2.394
     - 1.538
     - 7.027 / 2.320 / 0.204
   * - ``dar_desc``
     - 54.507
     - 51.415 (25.415 + 26.000)
     - 3.091
     - 1.075
     - 0.883
     - 1.134
     - 24.892 / 2.540 / 1.074
   * - ``dar_top`` checked, own cells (partitions as macros)
     - 112.773
     - 108.712 (the partitions' own runs)
     - 4.061
     - 1.692
     - 1.626
     - 0.743
     - 2.924 / 1.115 / 0.023

.. list-table:: Standard cells by kind, ``dar_lane`` final (mW)
   :header-rows: 1

   * - Kind
     - Cells
     - Internal
     - Switching
     - Total
   * - Clock tree buffers and inverters
     - 954
     - 1.258
     - 1.008
     - 2.272
   * - Registers
     - 4,644
     - 2.201
     - 0.180
     - 2.394
   * - Logic
     - 14,848
     - 0.500
     - 0.448
     - 0.996
   * - Repair buffers
     - 939
     - 0.047
     - 0.265
     - 0.316
   * - Hold buffers
     - 3,281
     - 0.066
     - 0.051
     - 0.117
   * - Port buffers
     - 1,072
     - 0.042
     - 0.064
     - 0.108
   * - Clock gates
     - 93
     - 0.043
     - 0.003
     - 0.046

By unit, the lane's standard cells are ``u_pixel`` 1.696 mW, ``u_fill`` 1.163
(tree 0.661, registers 0.432), ``u_input`` 1.039, ``u_match`` 0.849,
``u_quad`` 0.516, ``u_read`` 0.498 and ``u_out`` 0.281. Of the lane's 4,644
registers only 137 are on the free-running clock in the final RTL, besides the
286 write registers of ``dar_lane_fill``, which load on every edge. Those 286
draw 0.392 mW themselves, and most of ``u_fill``'s tree share clocks them.

The top's own standard cells by unit: ``u_miss`` 1.323 mW (registers 0.727,
tree 0.538), ``u_axi`` 1.182, ``u_cdc`` 0.452, port buffers and unnamed 0.396,
``u_fill`` 0.266 and ``u_counters`` 0.194. Its 1,060 registers on the
free-running ``clk`` include 128 counter bits that change only on an event, the
43-bit heap base copy, the two 46-bit read address registers and 128 slot
number bits, 388 registers that draw 0.515 mW themselves.

``dar_desc``'s standard cells by kind: clock tree 1.072 mW (247 ``BUFx12``
cells draw 1.023 of it), registers 0.883, logic 0.721, repair buffers 0.359,
hold buffers 0.032 (1,799 cells). By unit: ``u_table`` 1.023 (logic 0.554),
``u_lookup`` 0.936 (registers 0.465, tree 0.407) and ``u_build`` 0.506. In
``u_lookup``, the 192 context handle, 8 way and 64 LRU registers are on the
free-running clock and load only on a miss or a hit (0.344 mW themselves).

The SRAMs' own Liberty power is almost all clock pin: each ``clk`` edge costs
1.345 pJ, rise and fall, which is 2.87 mW per SRAM at 1.067 GHz whatever
``ce_in`` does. That is 22.98 mW of ``dar_desc``'s 25.42 mW of macro internal
power, and 2.87 mW of each lane's 3.30.

The descriptor partition by phase
---------------------------------

The same check with a window (``[power]`` ``from_ns`` and ``to_ns`` on the
bench's hit-window figures), in scratch configurations that include
``signoff/dar_desc.toml`` (``make power-phases``):

.. list-table::
   :header-rows: 1

   * - Phase
     - Length
     - ``power_mw``
     - Standard cells
     - Clock
     - Sequential
     - Combinational
   * - Warm-up (8 misses, fetches, table fills), 0 to 539 ns
     - 539 ns
     - 55.769
     - 4.469
     - 1.445
     - 1.351
     - 1.674
   * - Hits, 539 to 924 ns
     - 385 ns
     - 53.577
     - 2.075
     - 0.802
     - 0.538
     - 0.736
   * - After the hits, 924 ns to the end
     - 344 ns
     - 53.577
     - 2.077
     - 0.802
     - 0.538
     - 0.737

So ``dar_desc`` is idle in hits as after them, and its 28.5 mW beyond the
allowance is about 23 mW of SRAM clock edges in every phase, 2.1 mW of standard
cells when idle and 4.5 mW in the warm-up.

Causes, ranked
--------------

Per block, with the lane counted four times.

.. list-table::
   :header-rows: 1

   * - Cause
     - Block share of the checked state
     - Change
   * - SRAM clock pins on the free-running clock
     - 34.5 mW (22.98 in ``dar_desc``, 2.87 in each lane), an estimate that
       rests on the fakeram model
     - gate each SRAM by its chip enable
   * - Registers clocked with nothing to load: the 286 write registers of
       ``dar_lane_fill``
     - about 4 mW (0.392 mW registers and most of 0.661 mW of ``u_fill``'s
       tree, per lane)
     - gate them by the load condition of ``write``
   * - Registers clocked with nothing to load in ``dar_desc_lookup`` and the
       top (counters, heap base copy, read addresses, slot numbers)
     - 0.344 mW registers in ``dar_desc`` and 0.515 mW in the top, with
       their share of the leaves
     - gate each by its existing load condition
   * - Logic behind SRAM read data that the bench's SRAM model inverts on
       every idle edge
     - part of ``dar_desc``'s ``u_table`` logic (0.554 mW) and of the lanes'
       ``u_read`` logic (0.184 mW)
     - none of its own: an SRAM that is not clocked holds its read data. This
       part of the saving rests on the simulation model.
   * - Clock tree buffers and their sizes
     - 2.27 mW per lane, 1.07 in ``dar_desc``, almost all ``BUFx12``
     - not changed in this build
   * - Hold and repair buffers
     - 0.43 mW per lane, 0.39 in ``dar_desc``
     - not changed
   * - Wide buses that toggle without a valid: fill bus feed-through and
       ports, AXI read data, SRAM inputs
     - port buffers 0.108 mW per lane
     - not changed

The SRAM gates are predicted to save the clock pin power of every idle cycle,
and the fill gates about 1.0 mW per lane. Together with the smaller gates that
is well over 10% of the standard cells (about 32 mW in the block), so the clock
tree and the buffers were left as they are for this build.

First builds of the lowpower partitions
---------------------------------------

The lowpower lane and ``dar_desc`` were built from synthesis in the same build
folder (``make lplane-route``, ``make lpdesc-route``), each attempt from the
stage that its change touched. Neither reached detailed routing with the tree
step as it stood, and each attempt below changed the cause that the one before
showed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Level
     - Tree step
     - Result
     - Cause and next change
   * - 1
     - both
     - gate moved beside the SRAM pin, ``ICGx1``, hung on the leaf's path
     - stopped in the tree step
     - An ``ICGx1`` drives the SRAM's 25 fF clock pin about 100 ps slower
       than the released ``BUFx12``, so no net of the path reached the goal
       (``dar_desc``'s ``u_data0``: 370.4 ps on the released buffer's own net
       against a goal of 264.7 ps). Gate sizes ``ICGx2`` to ``ICGx5`` are now
       tried, each measured once and then predicted on every net.
   * - 2
     - lane
     - sizes tried, gate beside the pin
     - gate 3.2 ps off its goal; global route stopped with GRT-0232 after the
       hold repair
     - The gate sat in the SRAM's pin column. It now stays where the placer
       put it.
   * - 2
     - ``dar_desc``
     - sizes tried, gate beside the pin, hung near the root
     - gates 4.0 to 10.8 ps off; at global route hold -24.7 ps at FF on
       ``u_store2``'s inputs (RSZ-0064), insertion 357.3 / 222.1 ps against
       the base run's 331.2 / 198.6
     - The gates drove unbuffered wires from the root's delay chain. The
       released buffer is now kept in front of each far SRAM's gate.
   * - 3
     - lane
     - fill gate enabled by ``fill_valid & fill_target[4]``
     - setup -19.1 ps at ``u_fill.u_load_gate.u_icg/ENA`` at global route,
       and the final lane's hold step stopped on a cell it could not find by
       name
     - The fill inputs' budget leaves the gate no room for the target decode,
       so the gate now takes ``fill_valid`` alone (the bench passes on it).
       The hold step has a copy for the lowpower lane that finds a removed
       cell as the driver of its endpoint's net
       (``flow/tcl/grt_hold_gated.tcl``).
   * - 3
     - ``dar_desc``
     - released buffer kept in front of each gate, each hung on its own
     - gates 3.8 to 17.8 ps off; at global route hold -28.2 ps at FF,
       insertion 367.9 / 231.0 ps against a 320 / 199 ps target
     - Eight long wires hung on the root's delay chain slowed it. The far
       SRAMs' buffers now hang on one trunk buffer.
   * - 4
     - lane
     - as 3, fill gate ``fill_valid``
     - 214 hold buffers at global route (121 in the final lane), then GRT-0232
       at the fill and SRAM pin columns; run again with the branch measure
       below, which kept the gate on its leaf, the same 214 buffers and clock
       nets losing their rules to congestion, and it was stopped
     - The fill registers came 30 ps ahead of the ungated ones on their gate's
       leaf (320.4 against 350.8 ps at SS), and they launch the table SRAM's
       write data, whose inputs need about 50 ps of hold. A gated branch that
       is early now gets delay cells in front of its gate.
   * - 4
     - ``dar_desc``
     - trunk searched over five nets of the chain
     - the best of them left the SRAMs 69.4 ps late
     - The trunk, the SRAM's buffer and the gate are about three stages
       slower than the released buffer, 21.5 ps a net of the chain. The tap
       is now searched over the whole chain.
   * - 5
     - lane
     - as 4, with the fill gate's branch measured against the ungated
       registers and delayed by one delay cell (347.1 against 350.8 ps at SS)
     - the tree step ended at hold -15.3 ps SS and -10.4 ps FF (TNS -171
       and -177 ps) after the hold repair had worked on the fill inputs
       (``u_fill.write_header[0]/D``, then ``write_data``) for over 600
       iterations; global route then lost clock rules to congestion again in
       the incremental route after its hold repair, and it was stopped
     - The fill registers take the fill inputs with 12 ps of minimum input
       delay, and on the final lane's ungated leaves they had 4.8 ps of hold
       after 121 hold buffers, so neither an early nor an aligned gated branch
       leaves both their inputs and the table SRAM's inputs as they were.
   * - 5
     - ``dar_desc``
     - one trunk, tap searched over the whole chain
     - trunk on ``delaynet_14_clk``; data and store SRAMs 2 to 20 ps off,
       both tag SRAMs 33 ps late; insertion 325.3 / 198.4 ps after the tree
       step, but 362.7 / 227.6 ps (registers up to 520 ps) at global route,
       with setup -21.8 ps and hold -73.3 ps at FF on ``u_build``'s prefix
       registers; stopped
     - One trunk cannot serve goals from 309 to 389 ps. The SRAMs need a trunk
       for each group of goals, or delay cells of their own.

Where the lowpower partitions stand
-----------------------------------

No lowpower level is routed, so no power of the lowpower state is measured,
and nothing of it is signed off. The lowpower top was not started, since it
needs the lowpower partitions' abstracts. What the attempts show:

- In the lane, the fill registers sit between the fill inputs, whose minimum
  input delay is 12 ps, and the table SRAM's inputs, which need about 50 ps of
  hold. Ungated, on the final lane's leaves, they closed with 121 hold buffers
  at global route. Behind their gate, early or aligned, they took 214 and the
  fill and SRAM pin columns overflowed. The next attempt should keep the fill
  registers' clock where it was in the final lane at both corners, for
  example by placing the gate's subtree on the final lane's leaves, or move
  the fill bus registers of the write path out of the pin columns.
- In ``dar_desc``, every way of hanging the SRAM gates near the root changed
  the register tree's insertion delay after global route by 30 to 45 ps, or
  left the SRAM inputs short of hold. A tree for the SRAMs of their own, fed
  from the clock pin's net by delay cells as the root padding is built, would
  leave the register tree as it was.
- ``flow/tcl/cts_gated.tcl`` holds the last version of each step. Its report,
  ``cts_gated.txt``, gives the goal and the arrival of every gate.

No layout picture is committed with this record: no lowpower level was routed,
and the placed pictures in the build folder are of the first placement, whose
RTL was changed since.

Functional checks of the lowpower RTL in this session: ``tb/run_bench.sh
--lowpower`` passed 12 of 12 runs on each version of the patch, and ``make
ci-function-dar_lane_lowpower``, ``-dar_desc_lowpower`` and ``-dar_top_lowpower``
passed lock, design, bench (15, 15 and 16 items), coverage and mutants (2 of 2
each) on the version with the fill gate on ``fill_valid & fill_target[4]``;
``make ci`` runs them again on the current version.

Equivalence of the changed modules
----------------------------------

``scripts/lowpower_equiv.py`` (``make lowpower-equiv``) builds a miter of each
changed module's checked and lowpower copies with the bench's cell and SRAM
models, starts both with equal registers, toggles the clock every step, holds
``scan_en`` low (in shift every gate opens, and only the chains count, which
the scan flush checks on the netlists), and proves by k-induction in SymbiYosys
(depth 8, two steps a cycle, z3) that every output and shared register is
equal, and each qualified one while its qualifier holds. One run of the
script on the current RTL (``--run both``), whose verdict is FAIL on the three
modules without a proof:

.. list-table::
   :header-rows: 1

   * - Module
     - Result
   * - ``dar_sram_64x256``, ``dar_sram_64x21``, ``dar_sram_256x128``
     - PASS, read data under an access at the last edge; induction depth 1
       (32.6, 3.6 and 77.3 s)
   * - ``dar_lane_fill``
     - PASS, slot, beat, data, header and ``failed`` under ``write``,
       induction depth 1 (248.5 s). With
       ``scan_en`` free it failed at step 3, because shift opens the header
       gates onto a held ``write_header``.
   * - ``dar_desc_lookup``, ``dar_top_axi``, ``dar_top_cdc``,
       ``dar_top_counters``
     - PASS, every output and register at every step, induction depth 1
       (549.5, 78.7, 1.7 and 13.6 s)
   * - ``dar_top_miss``
     - PASS in a second run of the committed script, every output and
       register at every step, induction depth 1 (1,922.2 s); the run above
       had started before it joined the table
   * - ``dar_desc``, ``dar_top``
     - not in the module table: only ``scan_en`` is wired to the new gates,
       which no proof covers at that level yet
   * - negatives
     - the fill copy gated by ``fill_valid & fill_target[3]`` fails at step 1
       on the write registers, and the 64 x 21 wrapper gated by ``write``
       fails at step 1 on its read data, as they must

The script fails its verdict while a changed module has no proof, so ``make
lowpower-equiv`` fails on ``dar_desc`` and ``dar_top``, which change only by
wiring ``scan_en`` to the proven children; the whole target takes about 47
minutes. The ``scan_en`` assumption is a listed weakness: with ``scan_en``
free, ``dar_lane_fill`` differs from its checked copy, because shift opens the
header gates onto a held ``write_header``. It matters only in shift mode, where
the netlist's chains replace the RTL's behaviour, but no assertion proves the
assumption. Leaving ``write_header`` ungated would remove it.

CI (``.ci/run``, empty ``HOME``, clean clone) passed on ``fd1f1cd`` in 15 min
20 s and on ``2069d00`` in 15 min 16 s, with ``ci-function`` of the three
lowpower levels among its jobs. The commits after ``2069d00`` change only the
README and this record.
