Top RTL repair: reset, settings copy, failures, lookup issue and two crossings
==============================================================================

Six defects of the top's own RTL were mended in ``rtl/`` and in the two patches
that carry the modules (``eco/dar_top_check.patch`` and ``eco/dar_lowpower.patch``,
both written again by ``eco/make_patch.sh``). The partitions' RTL did not
change. Each defect has a directed test in the testbench that failed on the
RTL before the mend, and the twelve bench runs pass on the mended RTL. The
layout of the top has to be built again at every state that carries it (base,
final and checked), and that rebuild was not finished in this run (section
*Layout*).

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
was gone. ``dar_desc`` signed off with ``--record``: SIGNOFF PASS, 28 passed,
setup +7.0 ps and hold +6.2 ps, equal to release 1.2. The lanes' routed
hold ECO (``eco_hold.tcl``) needed a second detailed route after
``DRT-1231`` on scan pins beside the new buffers, and both lanes were routed
and abstracted at 21:42 (base) and about 22:15 (final). The top's synthesis on
the mended RTL has 12,561 cells (1,668.2 µm²), and the early sign-off run on
it passed ``exceptions``, ``constrained`` and ``sdc``. The base top then
reached detailed routing (``make top-route``):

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

The new path from the ``rst_n`` pin to ``axi_arvalid`` (an ``AND2x2`` and the
port buffers) had +130.2 ps of slack at global route, against 937 ps less the
515 ps output budget.

The detailed route of the base top was running when this record was
written. Not done in this run: the routed base, final and checked tops, their sign-off
and the own checks (scan flush, reset-x, flat timing, targets) of the three
states, and the lowpower top (not built before either).
