Top RTL repair: reply register order and a counter read across a short core reset
==================================================================================

Two more defects of the top's own RTL were mended in ``rtl/`` and in the two
patches that carry the modules (``eco/dar_top_check.patch`` and
``eco/dar_lowpower.patch``, both written again by ``eco/make_patch.sh``). Neither
gave a wrong address. The first stalled a lane, and the second returned a wrong
counter value. The partitions' RTL did not change. The top was then built
again at the base, final and checked states and signed off (section *Layout*).

Causes and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Defect
     - Cause
     - Mend
   * - Read replies and the failures of higher entries starved while fetches
       keep failing
     - In ``dar_top_axi`` a waiting failure went ahead of every read reply
       (``reply_from_read`` needed ``fail_pending == '0``), and ``fail_id`` was
       the lowest entry in ``FAIL``. After ``presetn``, with ``BASE_SET`` clear
       and the lanes missing on new handles, some entry was nearly always in
       ``FAIL``, so the reply in ``r_main`` and the failures of higher entries
       waited until the heap base was written again.
     - Failures are picked round robin from the entry after the last one served
       (``fail_last_id``). ``read_turn`` lets a waiting read reply go after
       each failure and a waiting failure after each read reply. A failure
       still takes the reply register only when it is empty, so
       ``reply_ready`` does not reach the miss table.
   * - A counter read whose request meets a short core reset
     - In ``dar_top_cdc`` the core reset cleared ``read_fresh``, so a request up
       when the core left reset was acknowledged without a load. A request that
       reached the ``clk`` side during a reset shorter than a ``pclk`` period,
       which the APB side never sees, returned the previous access's
       ``read_data``.
     - ``read_ack`` has no core reset and falls only with the request,
       ``read_take`` is gated by ``reset_n``, and ``read_data`` loads on every
       take. A request acknowledged before the reset keeps its value while the
       APB side takes it, and one that arrives during the reset loads after it.

``doc/spec.rst`` (*AXI4 reader*) now gives the order of the reply register,
``doc/interface.rst`` (*Core reset alone*) the outcome of a counter read that a
core reset overlaps (the value before the reset, the value after it, or
``apb_pslverr``), and ``doc/integration.rst`` says that ``rst_n`` is held high
while the chains shift, as ``constraints/dar_top_shift.sdc`` holds it.

Tests
-----

Both tests are phases of existing runs (the bench keeps its twelve runs). Each
failed on the RTL before the mend (base, unoptimised Verilator build of the
committed bench on a checkout of ``4541679``) and passes after it:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Run
     - Task
     - Before the mend, and after it
   * - ``l2``
     - ``check_answers_without_base``
     - ``BENCH ERROR cycle 10930 lane 3: no progress for 3000 cycles with 4
       quads outstanding`` (and lane 0 at 11134, lane 3 at 13931). After:
       ``733 quads of the stream answered within 612 cycles``, against the
       limit of 2 x (300 + 8 x 15) = 840 cycles
   * - ``apb``
     - ``check_reads_across_short_resets``
     - Three of four reads failed, for example ``BENCH ERROR cycle 14875:
       MISSES read under a short core reset: 31 with no pslverr, expected 16 or
       0, LOOKUPS 31``; the fourth completed with ``pslverr``. After: all four
       return 16, 0 or ``pslverr``

The ``l2`` phase sends ``presetn`` under a stream of fetches of new handles,
with the L2 answering 30 to 300 cycles after each read, and leaves the heap
base cleared for ten times the limit before writing it again. The limit counts
two tables in series for a lane's two misses, each at most the L2's latency
after its read and queued behind the tables of the other seven entries. The
``apb`` phase places the fall of ``rst_n`` 3.2 ns before the ``pclk`` edge that
raises the read request, for 5.3 ns, at four phases of the ``clk`` period.
Where the ``pclk`` edge falls decides which of the three allowed outcomes
comes out, so the phase checks the port outcome, and the assertion in
``dar_top_cdc`` checks that ``read_data`` loads once a request.

After the mend the two runs pass in every state (``tb/run_bench.sh`` with
``--final``, ``--checked`` and ``--lowpower``), and all twelve runs pass in the
base revision:

.. list-table::
   :header-rows: 1

   * - State
     - Longest answer of the ``l2`` phase (limit 840)
     - The four ``apb`` rounds
   * - base
     - 612 cycles
     - ``pslverr``, 0, 0, 0
   * - final, checked, lowpower
     - 646 cycles
     - ``pslverr``, 0, 0, 0

Before the mend the ``checked`` state failed both phases as well (``lane 0
handle 3c64b4 accepted at cycle 7555 answered after 8988 cycles, limit 840``,
and the LOOKUPS value in three ``apb`` rounds). Weaknesses of the two phases:

- In the first ``apb`` round ``rst_n`` falls 0.12 to 0.16 ``clk`` periods ahead
  of a ``clk`` edge, the APB side sees the core reset and answers ``pslverr``
  before and after the mend, so that round cannot fail. Only rounds at 0.45 to
  0.99 periods caught the stale value, and the sweep assumes the bench's clocks
  (0.937 ns and 10 ns).
- The ``l2`` limit assumes few lookup retries, which the specification does not
  bound. On the RTL before the mend the lane's 3000-cycle stall check fires
  before the limit check.
- Each state runs one fixed random sequence, so the margin to the limit rests
  on one sample.

The sign-off runs' mutant draws included ``read_ack`` held at 1 after its
set (caught by ``latency``) and ``fail_id[1]`` stuck at 0 in the error
report's select (caught by ``apb``). No mutant of ``fail_last_id`` or
``read_turn`` was drawn, and none was tried by hand. The survivors are those
listed before (``reply_ready`` in ``dar_desc``, the swizzle-3 compare,
``u_apb.copy_start``). ``duplicates --change --base 4541679`` lists one pair:
the stream setup and teardown of ``check_answers_without_base`` repeat those of
``check_failure_among_replies`` (about nine lines each). They were left as
they are, since the bench was in use by the sign-off runs, and one task for
both is the remedy.

Layout
------

The top's synthesis on the mended RTL has 12,647 cells (1,670.1 µm²), against
12,561 (1,668.2 µm²) before, and the base top went through ``make top-route``
from synthesis on 8 threads. The final top is the drop-in on it
(``make REV=final top-final-dropin``), and the checked top the metal-only stage
on that (``make checked-top checked-patch-negative``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold WNS, FF
     - ``clk`` insertion SS / FF
     - Other
   * - Tree (``cts_summary.txt``)
     - +7.4 ps
     - +2.4 ps
     - 491.8 / 300.6 ps
     -
   * - Global route (``grt_summary.txt``)
     - +5.4 ps
     - +15.0 ps
     - 507.0 / 311.3 ps
     - 15,925 cells, 79% utilization at placement
   * - Routed, after the ECO (``final_summary.txt``)
     - +5.7 ps
     - +4.5 ps
     - 461.9 / 283.7 ps
     - detailed route 1,642 s, 0 violations; 22 swaps (11 for setup, 11 drivers
       for slew), no hold buffer, 23 input swaps

The input-path stage (``flow/tcl/eco_input_setup.tcl``) took the worst path
from a data input from +28.0 to +40.4 ps at SS in 23 swaps, most of them on
the pick-to-address logic of ``u_axi.ar_main_address`` (``OA211x2`` and
``AO221x1`` to LVT) and three hold cells (``HB4xp67`` RVT to LVT). The reply
order adds ``fail_last_id`` and ``read_turn`` beside the reply register, and
neither is on the worst paths.

The checked stage's template check passed on the new syntheses, and its
negative run failed the low-nibble decode, as it must. The change takes the same
11 spares as before (441.6 µm of new wiring by the placement estimate) and
reroutes 24 nets on M1 to M5 and V1 to V4. ``metal_eco_compare`` found 247
clock nets and every instance unchanged (PASS). Routed, the path through the
new logic has +514.8 ps of setup at SS (``u_axi.reply_error``) and +82.2 ps of
hold at FF (``u_axi.error_valid``). Pictures:
``images/2026-12-25-reply-order-dar_top-base-routed.png`` (the base top) and
``images/2026-12-25-reply-order-dar_top-checked-change.png`` (the change: used
spares in magenta, rerouted wires in red).

The build folder of the last rebuild was reused. Its partitions' inputs did
not change, but the fresh checkout made every script newer than their routed
databases, and the first ``make top-route`` started the base lane's tree stage
again, which deletes the lane's later results, before it was stopped. The
final lane's and ``dar_desc``'s results were kept, with their dates moved past
the scripts' in their original order. The base lane was run again from its
placed database (``make lane-route``, 8 threads). Its detailed route and the
hold ECO's second route after ``DRT-1231`` on two scan pins came out as before,
and its GDS equals the signed-off one except for the dates of the library and
cell records (same SHA-1 over every other record, 3,430,109 records), so the
top read the same abstract and GDS. Its sign-off was run again all the same,
for the reason in *Sign-off*. The tops were built with their partitions' views named as up to date
(``make -o``) so that no partition was built twice at once.

Sign-off
~~~~~~~~

Each configuration ran ``signoff run CONFIG -j 4 --record`` in this build
folder, on the databases above, with the partitions' databases of the previous
rebuild (section *Layout*). The runs that stand:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Commit
     - Verdict
     - Worst setup (SS)
     - Worst hold (FF)
   * - ``dar_lane`` base
     - ``ce58c60``
     - SIGNOFF PASS, ``--record`` (28 passed)
     - +5.1 ps
     - +4.8 ps
   * - ``dar_lane`` final
     - ``ce58c60``
     - SIGNOFF PASS, ``--record`` (29 passed)
     - +3.5 ps
     - +5.7 ps
   * - ``dar_desc``
     - ``ce58c60``
     - SIGNOFF PASS, ``--record`` (28 passed)
     - +7.0 ps
     - +6.2 ps
   * - ``dar_top`` base
     - ``2bd94d0``
     - SIGNOFF PASS, ``--record`` (29 passed)
     - +5.7 ps, ``u_miss.request_handle[3][15]`` to ``u_miss.younger[1][7]``
     - +3.7 ps, func and shift, ``axi_rid[2]`` to ``u_axi.r_main_id[2]``
   * - ``dar_top`` final
     - ``2bd94d0``
     - SIGNOFF PASS, ``--record`` (30 passed; ``[frozen]`` 18 of 18)
     - +5.7 ps, the same path
     - +3.7 ps, func and shift, the same path
   * - ``dar_top`` checked
     - ``2bd94d0``
     - SIGNOFF PASS, ``--record`` (30 passed; ``[frozen]`` 4 of 4, DRC and LVS included)
     - +5.7 ps, the same path
     - +3.8 ps, func and shift, the same path

``2bd94d0`` changes only documents and run records against ``ce58c60``. The
tops reached these runs in four rounds:

1. The first runs of the three tops, on ``ce58c60``, passed every check in the
   checked state. The base and final tops failed only ``levels``::

       fail dar_lane: build/signoff/dar_lane-base/report.json says PASS, but changed since: rtl/dar_top_axi.sv, rtl/dar_top_cdc.sv
       fail dar_desc: build/signoff/dar_desc/report.json says PASS, but changed since: rtl/dar_top_axi.sv, rtl/dar_top_cdc.sv

   The partitions' bench is the top-level testbench, which simulates the whole
   block, so a partition's sign-off reads the top's RTL too, and the runs of
   the previous rebuild predate the mend. ``dar_lane`` base, ``dar_lane`` final
   and ``dar_desc`` were therefore run again on ``ce58c60``, on their unchanged
   databases (the figures of the table above, as before).
2. The base and final tops ran again beside those runs, and passed every check
   but ``power``, ``ir`` and ``levels``, which read the partitions' reports
   while their runs were still writing them (``error run: macro.report: there
   is no file build/signoff/dar_lane-base/report.json``).
3. After the partitions' runs had ended, the three tops ran again on
   ``2bd94d0``, side by side. The final and checked tops passed. The base top
   failed ``levels`` alone, 1 of 2 items (``fail dar_lane: no run of its own
   has judged this GDS``). The base lane's own run had read the flow's GDS of
   the lane's second routing (section *Layout*), but the copy of the lane's
   GDS that the top names and merges, ``build/dar_lane-base/final.gds``, was
   still that of the first routing, since the build was kept up to date by
   dates (``make -o``). The two differ only in the dates of the library and
   cell records. For the same reason that run's ``power`` counted the lanes only
   by what their Liberty states (58.7 mW for the top, against 110.5 mW in the
   first round).
4. The copy was made again from the lane's GDS, and the base top's GDS merged
   again from its unchanged DEF (``do-gds``): the new top GDS has the same
   SHA-1 over every record but the dates as the one before (9,724,341
   records). The lane's views, written again from its second routing one
   corner a session, were byte for byte those that the top was built with. The
   base top then ran again alone and passed (29 passed, ``levels`` 2 of 2), with
   each lane counted at its own run's 12.97 mW (110.5 mW for the top, as in
   round 1).

Mutant survivors in the tops' runs of rounds 3 and 4: ``reply_ready`` of
``dar_desc``, the swizzle-3 compare and ``u_apb.copy_start``, the same three as
in round 1.

Own checks on the same databases (``make`` targets, one after another; logs in
``build/signoff``):

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
     - Checked
   * - Scan flush (``scan-flush*``)
     - PASS, 24 of 24 top chains, 22,218 flops
     - PASS, 24 of 24, 23,042 flops
     - PASS, 24 of 24, 23,042 flops
   * - Four-state reset of the RTL (``reset-x*``)
     - PASS, 63 control signals
     - PASS
     - PASS
   * - Flat timing, func and shift, SS and FF (``flat-timing*``)
     - PASS, setup +5.7 ps, hold +3.6 ps
     - PASS, setup +5.7 ps, hold +1.7 ps
     - PASS, setup +5.7 ps, hold +1.7 ps
   * - Targets (``check-targets*``)
     - PASS, 8 of 8; 130,178 placed cells without spares (ratio 1.113), SLVT
       9.5% of the block
     - PASS, 8 of 8; 137,694 (ratio 1.177), SLVT 11.8%
     - PASS, 8 of 8; 137,705 with the 11 used spares (ratio 1.177), SLVT
       11.8%

Flat setup is worst inside the top's miss table, as in the top's own run. Flat
hold is worst from a quad input into lane 3's input register (``quad3_u[34]``
to ``u_lane3/u_input.skid_quad[78]`` in the base, ``quad3_u[25]`` to
``u_lane3/u_input.skid_quad[85]`` in the final state). The port budgets count
from the register nearest the mean arrival, and the final lane's own run has
+5.7 ps on the same path. The top's ``clk`` registers stand at 461.9 / 283.7 ps
(``T``, flow report) and ``pclk``'s at 97.9 / 58.6 ps.

Not done in this run: a release run from a clean checkout, and the lowpower
top (not built before either).
