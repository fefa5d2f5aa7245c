Top RTL repair: reset, settings copy, failures, lookup issue and two crossings
==============================================================================

Six defects of the top's own RTL were mended in ``rtl/`` and in the two patches
that carry the modules (``eco/dar_top_check.patch`` and ``eco/dar_lowpower.patch``,
both written again by ``eco/make_patch.sh``). The partitions' RTL did not
change. Each defect has a directed test in the testbench that failed on the
RTL before the mend, and the twelve bench runs pass on the mended RTL. The
top was then built again at every state that carries it (base, final and
checked) and signed off (section *Layout*).

Causes and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Defect
     - Cause
     - Mend
   * - A read picked after ``rst_n`` falls
     - ``dar_top_axi`` is reset by ``core_reset_n``, four edges after the pin
       (synchronizer and two pipeline registers), so its pick and AR
       registers kept issuing, and the L2's reply came after the reset into an
       entry with no read.
     - ``axi_arvalid`` is ``ar_main_valid`` gated by the ``rst_n`` pin, low
       from the moment ``rst_n`` falls, as AXI requires during reset. The path
       is inside the SDC's one-cycle bound on ``rst_n`` (937 ps less the
       515 ps output budget). In the shift mode ``rst_n`` is held inactive,
       since the 2.5 ns shift budget of the output would leave that bound
       negative.
   * - A fetch read with the next copy's heap base
     - ``dar_top_miss`` decided ``READ`` or ``FAIL`` from ``base_set`` at the
       fetch answer, while ``dar_top_axi`` formed the address from the heap
       base of the cycle in which the read was sent.
     - The heap base is taken into the pick register at read issue, a read is
       picked only while ``base_set`` is set, and an entry in ``READ`` moves to
       ``FAIL`` while it is clear, so decision and address come from one copy
       at one edge.
   * - A failed fetch starved by read replies
     - A failure was forwarded only in a cycle with no read reply registered
       or waiting.
     - A waiting failure takes the reply register once it is empty, and read
       replies hold back meanwhile. ``reply_ready`` still does not reach the
       miss table. The error report names the failed entry when both are
       present.
   * - Lookup queueing past 15 cycles
     - One lookup a cycle, round robin over eight entries (two a lane), so up
       to seven entries went before a miss.
     - The lanes are taken in turn, and a lane's older waiting entry before its
       younger one (a younger mark for each entry and lane), so at most three
       entries go before a lane's oldest waiting miss (``doc/spec.rst``,
       *Table fill*).
   * - An aborted invalidate's acknowledge
     - ``presetn`` drops the request early, and the aborted drain's
       one-cycle ``invalidate_done`` could clear the next request before its
       flush.
     - A drain whose request fell still flushes but raises no acknowledge. The
       APB side starts no invalidate after ``presetn`` until its first settings
       copy has made its round trip, after which the core side has seen the old
       request low.
   * - A counter read across a core reset
     - During the reset ``read_take`` reloaded ``read_data`` on every edge
       while the APB side could sample it.
     - ``read_data`` is loaded only for a request first seen after it was low
       with the core out of reset (``read_fresh``, as ``settings_fresh``). A
       request up across the reset is acknowledged without a load.

Tests
-----

Each test is a phase of an existing run, since the bench holds its twelve
runs, and each failed on the RTL before the mend in base, final, checked and
lowpower (lines from ``tb/run_bench.sh`` on the base RTL):

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Run
     - Task
     - Failure before the mend
   * - ``resets``
     - ``check_reset_before_read``
     - ``BENCH ERROR cycle 5418: read of 516fadb205e0 on id 0 taken while
       rst_n is low``, then the assertion "read reply for an entry without a
       read"
   * - ``apb``
     - ``check_reads_across_copies``
     - ``BENCH ERROR cycle 9213 axi: araddr 000014d563c0 is no descriptor of
       the case`` (32 times the handle, heap base 0)
   * - ``l2``
     - ``check_failure_among_replies``
     - ``BENCH ERROR cycle 7127: lane 3 handle 89b58b accepted at cycle 3189
       answered after 3877 cycles, limit 800``
   * - ``table_fill``
     - ``probe_lookup_queue``
     - ``table fill 17 of handle 05ef56 on lane 0 beside six lookups, second
       quad a hit, exceeds 15``, and 18 with the second quad a miss
   * - ``invalidate``
     - ``check_invalidate_across_presetn``, assertion in ``dar_top_fill``
     - "invalidate_done rose with no invalidate request up"
   * - ``apb``
     - timed ``FETCHES`` read under a core reset, assertion in
       ``dar_top_cdc``
     - "read_data loaded again while its read request stayed up", and at the
       port ``FETCHES read under the core reset: 0 with no pslverr, expected
       28``

A seventh check in ``apb`` (``check_failed_entries``) answers a mutant that
survived the mends: ``u_axi.fail_id[1]`` stuck at 0 in the error report's
handle select. A fetch fails without a read behind 0 to 7 held reads, so it
takes each miss table entry in turn, and ``FAIL`` must hold its handle. On a
local copy of the RTL with that mutant (not committed) it failed on entries 2,
3, 6 and 7 (``BENCH ERROR cycle 5089: FAIL 413ab1, but the fetch of f303e6
failed behind held reads on IDs 0 1``), and it passes on the RTL in base,
final and checked (unoptimised Verilator builds of the ``apb`` run).

Tests of defects 5 and 6 rest on their assertions, because the port outcome
depends on where a ``pclk`` edge falls. Gate-level simulation has no
assertions, so there these two runs check only the port outcome.

On the mended RTL, before that seventh check, ``make ci-function-<level>``
(``signoff run --only lock,design,bench,mutants,coverage``, the CI checks)
passed for ``dar_top`` base, checked and lowpower, ``dar_lane`` base and
final, and ``dar_desc``, with ``table_fill_cycles`` 14 and
``queued_table_fill_cycles`` 26 as before. Their survivors were the
``fail_id[1]`` mutant above and those listed before (``reply_ready`` in
``dar_desc``, the swizzle-3 compare, ``u_apb.copy_start``, and four in the final
lane's match and input stages). With the seventh check, ``signoff run --only
design,bench`` passed for ``dar_top`` base, checked and lowpower and
``dar_lane`` final.

Layout
------

The partitions were built again from synthesis in a new build folder
(``dar_lane`` base and final, ``dar_desc``), because the earlier build folder
was gone. Their inputs did not change. The lanes' routed hold ECO
(``eco_hold.tcl``) needed a second detailed route after ``DRT-1231`` on scan
pins beside the new buffers, and both lanes were routed and abstracted at 21:42
(base) and about 22:15 (final) on 2026-12-24. Each partition's views were
written one corner a session (``flow/tcl/abstract.tcl``). The top's synthesis on
the mended RTL has 12,561 cells (1,668.2 µm²), and the early sign-off run on it
passed ``exceptions``, ``constrained`` and ``sdc``. The base top then went
through ``make top-route``; its detailed route was stopped once when the
session ended and run again from the saved global route:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold WNS, FF
     - ``clk`` insertion SS / FF
     - Other
   * - Tree (``cts_summary.txt``)
     - +13.1 ps
     - +15.0 ps
     - 491.6 / 300.3 ps
     - 370 hold buffers
   * - Global route (``grt_summary.txt``)
     - +5.3 ps
     - +15.0 ps
     - 504.2 / 308.7 ps
     - 0 overflow, 15,861 cells, 79% utilization at placement
   * - Routed, after the ECO (``final_summary.txt``)
     - +7.6 ps
     - +5.3 ps
     - 461.5 / 283.0 ps
     - 0 routing violations; 14 swaps, 4 hold buffers on scan inputs, 8 input swaps

The new path from the ``rst_n`` pin to ``axi_arvalid`` (an ``AND2x2`` and the
port buffers) had +130.2 ps of slack at global route, against 937 ps less the
515 ps output budget, and +166.9 ps in flat timing of the routed top.

Flat timing of the first routed base top failed at SS (``make flat-timing``,
lines from ``build/flat/dar_top-base/func_slow``)::

    flat_timing: summary func  slow setup WNS -14.3 TNS -15.5 (2)  hold WNS 14.3 ... FAIL
    u_axi.r_main_data[85]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1309.6 1323.9  -14.3 (VIOLATED)
    u_axi.ar_main_address[33]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1306.1 1307.3   -1.2 (VIOLATED)

The top's own sign-off run had the same two paths at +14.3 and +27.4 ps. The
capture clock was the same in both (421.0 ps at ``u_axi.r_main_data[85]``); the
launch was not. The constraints take the register nearest the mean clock
arrival as the reference of every port budget (``at_mean_arrival``). Alone, the
top's reference was ``u_axi.ar_main_address[1]`` at 492.9 ps (late arrival at
SS). Flat, the mean includes the lanes' and ``dar_desc``'s registers (means of
481.4 to 492.3 ps against the top's 461.5 ps, ``clock_groups.txt``), and the
reference's late arrival was 521.5 ps: 28.6 ps later, with the partitions'
10% cell derate on its path. The final top, with the same top, failed flat
timing by 12.2 ps on the same endpoint. The top's own registers stand 27 ps
before the lanes' mean because their routed clock wires came out faster than
the tree stage's estimate (491.6 ps there, 461.5 ps routed).

Outputs gain from the later reference at setup, and inputs at hold. So the
top's routed stage got one more step, ``flow/tcl/eco_input_setup.tcl``
(``ECO_INPUT_MARGIN_dar_top_base = 40`` in ``flow/flow.mk``): on the extracted
wires of the database after the hold ECO, it swaps the slowest cell with a
faster threshold voltage on the worst path from a data input until every such
path has 40 ps at SS alone, with the hold guard of ``eco_vt.tcl``. It made 8
swaps (the hold cells ``hold4026``, ``hold4085``, ``hold3997``, ``hold4007``
and ``hold4009`` from ``HB4xp67`` RVT to LVT, and ``_14887_``, ``_21253_`` and
``_14595_`` to LVT); the worst input path went from +14.7 to +41.0 ps, and
hold stayed at +5.3 ps. Its first version crashed on exit (signal 11) while
timing objects stood in global variables; it keeps them inside procedures now.
The base top's routed stage ran again from the routed database with it, and the
drop-in and the checked stage followed (``make build-dar_top_checked``).

The checked stage's template check passed on the new syntheses ("the template
equals the checked synthesis at u_axi.reply_error$ and u_axi.error_valid$"),
and its negative run failed the low-nibble decode, as it must. The change uses
11 spares of ``spare_08`` and ``spare_16`` in the west arm (423.5 µm of new
wiring by the placement estimate) and reroutes 24 nets on M1 to M5 and V1 to
V4; ``metal_eco_compare`` found 242 clock nets and every instance unchanged
(PASS). Routed, the path through the new logic has +484.3 ps of setup at SS
(``u_axi.error_valid``) and +66.7 ps of hold at FF (``u_axi.reply_error``).
Pictures: ``images/2026-12-24-top-repair-dar_top-base-routed.png`` (the base
top) and ``images/2026-12-24-top-repair-dar_top-checked-change.png`` (the
change: used spares in magenta, rerouted wires in red).

Sign-off
~~~~~~~~

Each configuration ran ``signoff run CONFIG -j 4 --record`` in this build
folder, on the databases above:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Worst setup (SS)
     - Worst hold (FF)
   * - ``dar_lane`` base
     - SIGNOFF PASS, ``--record`` (28 passed)
     - +5.1 ps, ``fill_data[83]`` to ``fwd_fill_data[83]``
     - +4.8 ps, func and shift, ``fill_data[143]`` to ``u_fill.write_data[143]``
   * - ``dar_desc``
     - SIGNOFF PASS, ``--record`` (28 passed)
     - +7.0 ps, ``reply_id[1]`` to ``u_build.handle[21]``
     - +6.2 ps, func and shift, ``u_build.descriptor[244]`` to ``u_data0.u_macro/wd_in[244]``
   * - ``dar_top`` base
     - SIGNOFF PASS, ``--record`` (29 passed, DRC and LVS included)
     - +7.6 ps, ``u_desc/table_id[1]`` to ``u_miss.state[1][9]``
     - +5.3 ps, func and shift, ``u_fill.fill_data[67]`` to ``u_miss.late[1][11]``
   * - ``dar_lane`` final
     - SIGNOFF PASS, ``--record`` (29 passed)
     - +3.5 ps, ``fill_data[113]`` to ``fwd_fill_data[113]``
     - +5.7 ps, func and shift, ``quad_u[25]`` to ``u_input.skid_quad[85]``
   * - ``dar_top`` final
     - SIGNOFF PASS, ``--record`` (30 passed, DRC and LVS included)
     - +7.6 ps, ``u_desc/table_id[1]`` to ``u_miss.state[1][9]``
     - +5.3 ps, func and shift, ``u_fill.fill_data[67]`` to ``u_miss.late[1][11]``
   * - ``dar_top`` checked
     - SIGNOFF PASS, ``--record`` (30 passed; ``[frozen]`` 4 of 4, DRC and LVS included)
     - +7.6 ps, ``u_desc/table_id[1]`` to ``u_miss.state[1][9]``
     - +5.3 ps, func and shift, ``u_fill.fill_data[67]`` to ``u_miss.late[1][11]``

The three tops' ``drc`` took about 5,900 s each, run side by side. The checked
top's ``[frozen]`` check passed 4 of 4 against this build's final top (base
layers, clock tree, pins, outline). The final and checked tops' worst hold is
now that of the base top (+5.3 ps), where release 1.2 had +1.9 ps on a lane
output into the top. The figures went to ``runs/signoff.csv``.

Own checks on the same databases (``make`` targets; logs in
``build/signoff``):

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
     - Checked
   * - Scan flush (``scan-flush*``)
     - PASS, 24 of 24 top chains, 22,215 flops
     - PASS, 24 of 24, 23,039 flops
     - PASS, 24 of 24, 23,039 flops
   * - Four-state reset of the RTL (``reset-x*``)
     - PASS, 63 control signals
     - PASS
     - PASS
   * - Flat timing, func and shift, SS and FF (``flat-timing*``)
     - PASS, setup +7.0 ps (inside ``dar_desc``), hold +5.3 ps
     - PASS, setup +7.0 ps, hold +4.1 ps
     - PASS, setup +7.0 ps, hold +4.1 ps
   * - Targets (``check-targets*``)
     - PASS, 8 of 8; 130,118 placed cells without spares (ratio 1.112), SLVT
       9.5% of the block
     - PASS, 8 of 8; 137,634 (ratio 1.176), SLVT 11.8%
     - PASS, 8 of 8; 137,645 with the 11 used spares (ratio 1.176), SLVT
       11.8%

The partitions' insertion delays, from ``check-targets``: base lane 366.0 /
217.8 ps, final lane 367.9 / 222.9 ps, ``dar_desc`` 322.3 / 193.8 ps (SS /
FF), all inside their targets of ±10 ps. The top's own ``clk`` registers stand
at 461.5 / 283.0 ps (``T``, flow report), ``pclk``'s at 92.7 / 54.5 ps. The
flat timing after the input stage passed with the worst input path no longer
among the worst; the worst setup path at SS was inside ``dar_desc``
(``u_desc/u_lookup.compare_handle[2]`` to ``u_desc/u_store0.u_macro``).

Not done in this run: a release run from a clean checkout, and the lowpower
top (not built before either). ``duplicates`` lists the swap loop of
``eco_input_setup.tcl`` as the same shape as ``eco_setup_swaps`` in
``eco_vt.tcl`` (about 20 lines); one procedure with a list of start points would
serve both, but ``eco_vt.tcl`` is an input of every level's routed stage, and
the change was left for a run that builds every level again.

``.ci/run`` passed on a clean clone of ``977333a`` with an empty ``HOME``
(66 min, at low priority beside the three tops' sign-off runs).
