Pennyroyal-DAR design review
============================

The plan was reviewed before any design work by reviewers who had no part in
writing it and read only the requirements and the plan. They worked concrete
cases through it and recomputed its budgets, and each finding below is a case
that fails. The plan was fixed for every finding, and no requirement was eased.

Testbench runs are named by their plusarg (``+test=merge`` is shown as
``test=merge``). A status of "passes" means that the named runs end with
``BENCH PASS`` on the RTL in the sign-off command's bench check, as recorded in
``runs/2026-12-20-bench.rst``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - DR-1
     - With ``addr_ready`` low, a quad waits in ``level`` while its word is only
       on the SRAM output. A fill write for another slot, or an idle cycle,
       changes that output, and the quad's addresses use another texture's
       level word.
     - high
     - The lane issues the level-table read only in a cycle in which no fill
       write is due, and a 64-bit hold register in ``read`` takes the word
       when ``level`` cannot, so the word never rests on the SRAM output.
     - ``test=backpressure``, with a fill during the stall
     - passes
   * - DR-2
     - The way locked for a new handle still matches its old handle. The reply
       for the new handle is written before a lookup of the old one reads the
       data and table store, so a lane gets the old levels with the new base.
     - high
     - A locked way never hits, and a reply's writes to a way wait until every
       read of that way already granted has finished.
     - ``test=merge``
     - passes
   * - DR-3
     - Three lanes miss in one cycle on three handles of one set. Two lookups
       lock both ways, and the third can neither lock a way nor be dropped.
       Stalling the lookup pipeline instead would hold every later hit for an
       L2 round trip.
     - high
     - The partition answers with ``lookup_retry``, and the top puts the entry
       back among the waiting ones.
     - ``test=merge``
     - passes
   * - DR-4
     - A lane joins a miss entry at the edge at which beat 0 is registered with
       the old lane mask. It gets beats 1 to 3 only, and its slot keeps part of
       an evicted table or waits for ever.
     - medium
     - A request that meets beat 0 on ``table_*`` in its own cycle, or later,
       does not join that table. The entry keeps it for a second round with a
       lookup of its own after beat 3, and a slot becomes complete only after
       beats 0 to 3 in order.
     - ``test=merge``
     - passes
   * - DR-5
     - Hit quads held behind a miss leave after about 21 cycles, so a latency
       figure taken over every hit quad reads 21 against the bound of 11.
     - medium
     - None in the design, because the lane must stay in order. The bound
       applies to a hit quad with no earlier quad of its lane waiting for a
       table and with ``addr_ready`` high, and the testbench measures exactly
       that.
     - ``test=latency``
     - passes, 8 cycles
   * - DR-6
     - An invalidate finds the miss table empty while a request is still in the
       miss path registers and clears its pending slot. The next quad on the
       handle allocates another slot and joins the same entry, and one quad
       waits for ever. A lookup during the tag clear can also return the old
       descriptor, and steady misses can keep the table from emptying.
     - high
     - Invalidate is a drain. ``fill_hold`` stops allocation, the top waits for
       the miss path and the miss table to empty, then flushes and walks the
       tags with lookups held. The APB write completes at once and software
       polls ``BUSY``.
     - ``test=invalidate``
     - passes
   * - DR-7
     - After power-up the tag SRAMs hold unknown words, so the first lookup's
       valid bit and compare are unknown, and so is ``axi_arvalid``. The
       platform's SRAM model ORs a write into the old word, so a clear would
       not take effect in simulation either.
     - medium
     - The partition clears the valid bits of all 64 sets after every core
       reset while lookups wait. The project's SRAM models replace the word on
       a write.
     - ``test=resets``, and the start of every run
     - passes
   * - DR-8
     - ``rst_n`` alone resets a ``clk`` side copy of the heap base to 0. The
       next miss reads from 32 times the handle, and the unrelated reply is
       cached as valid without an error.
     - medium
     - Settings live on the ``pclk`` side, are reset only by ``presetn`` and
       are copied to the ``clk`` side after every write and every core reset
       before lookups start. A fetch with no heap base written since
       ``presetn`` fails without an AXI read.
     - ``test=resets``, ``test=l2``
     - passes
   * - DR-9
     - Two table-store hits on two handles, one cycle apart, share the fill bus,
       so the second table is complete 17 cycles after its miss. Four lanes
       missing at once get their tables at about 14, 18, 22 and 26.
     - high
     - None in bandwidth, because the fill broadcast carries one table at a
       time at four levels a cycle. The bound of 15 is stated for a miss whose
       table does not queue on the fill bus, and queued fills are reported
       separately.
     - ``test=table_fill``
     - passes, 11 cycles alone, 21 queued
   * - DR-10
     - The top is closed against the base lane's clock insertion delay. The
       final lane has its own tree, 20 to 40 ps different, and the frozen top
       can neither rebalance nor add hold buffers, so top-to-lane hold at FF or
       lane-to-top setup fails.
     - high
     - One lane insertion-delay target per corner with a tolerance of ±10 ps,
       met by both lane revisions. The top's tree is built to it, and every
       lane-facing path of the top keeps the tolerance as margin.
     - Lane clock tree run, and the flat timing of the top with the final lane
     - met: target 365 / 222 ps, both lanes padded to it (base 368.4 /
       221.1 ps, final 366.6 / 223.5 ps); flat timing with the final lane
       meets func mode at SS and FF
   * - DR-11
     - With each side of an interface held to 40% of the period, lane 3's fill
       input delay must be at least 562 ps and the forwarded output delay
       375 ps, which leaves the crossing through a lane a negative budget.
     - medium
     - The chains are budgeted as a whole: 250 ps from the top's fill register
       to lane 0, 90 ps for each lane crossing, about 10 ps for each channel
       hop and 250 ps into lane 3's capture flop, 800 ps of 907. The miss chain
       is budgeted the same way.
     - The constraints, and the placed timing of each level
     - met after placement, missed at global route (LR-6)
   * - DR-12
     - The scan flop swap (0.29 to 0.36 µm² a flop), the hold buffers at about
       2,200 SRAM inputs and the final drop all arrive after synthesis and move
       the lane by several points of utilization.
     - medium
     - The first floorplan comes from the first synthesis, and the outline is
       fixed at RTL freeze from the routed base lane plus the measured final
       drop. ``SLOTS`` stays the sizing parameter.
     - Floorplan sizing at RTL freeze
     - outline fixed at RTL freeze (LR-8)

Later review
------------

These cases were found later by working through the plan again. Each changed
the architecture, and the plan and the interface specification were changed to
fix it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Covered by
     - Status
   * - LR-1
     - ``fill_hold`` drops in the same cycle as ``fill_flush``. A lane
       allocates a slot in that cycle, the flush clears it while its miss is in
       flight, and the quad waits for ever.
     - high
     - Fixed. ``fill_hold`` stays high through the ``fill_flush`` cycle, and
       the flush clears only the tag-valid bits.
     - ``test=invalidate``
     - passes
   * - LR-2
     - A failed fetch leaves its all-zero table resident under a valid tag, so
       every later quad on the handle hits it and the fetch is never tried
       again.
     - medium
     - Fixed. The header carries a failed bit (bit 92), on which the lane
       clears the slot's tag-valid bit.
     - ``test=l2``
     - passes
   * - LR-3
     - With the fill bus idle, three lookups issued ahead of a miss still push
       its table past 15 cycles, because the lookup path alone took 14.
     - high
     - Fixed. Beat 0 of both ways is read with the tags (way 1's beats are in
       the opposite bank pairs), and the lookup register drives the SRAM
       addresses. The fill takes 11 cycles plus at most 3 of lookup queueing.
     - ``test=table_fill``, phase 2
     - passes, 13 cycles
   * - LR-4
     - A lookup of a handle whose table is being sent finds its way locked,
       misses, and fetches the handle again into the other way, so the set
       holds the same tag twice.
     - high
     - Fixed. A way that only streams a built table still hits, and a lookup
       that matches a tag being fetched or built is answered with
       ``lookup_retry``.
     - ``test=merge``
     - passes
   * - LR-5
     - After ``presetn`` alone, the core keeps the old heap base and goes on
       fetching from it.
     - medium
     - Fixed. The settings are copied to the ``clk`` side after every
       ``presetn`` as well, so fetches fail until the heap base is written
       again.
     - ``test=resets``
     - passes
   * - LR-6
     - A lane crossing of the fill bus takes 104 ps at the slow corner after
       global route (an input buffer, an output buffer and 51 µm of wire),
       against its budget of 90 ps. The buffers at each port are required.
     - medium
     - The crossing budget is raised to 120 ps from the 107 ps that DR-11 left
       unallocated. The chain is then 250 ps to lane 0, 10 ps for each of four
       hops, three crossings of 120 ps and 250 ps into lane 3's capture flop,
       900 ps of 907. The miss chain is budgeted the same way.
     - The constraints, the routed lane and the flat timing of the top
     - met: the longest crossing is 69.6 ps at SS with a buffer at each
       passed bit, and flat timing meets the chain in both revisions
       (``runs/2026-12-21-closure.rst``)
   * - LR-7
     - The top's lookup register drives the tag and table-store addresses
       (LR-3), so ``lookup_*`` reaches an SRAM pin that needs 50 ps of hold.
       With 60% of the cycle outside and a minimum input delay of 0 ps, hold
       repair had no setup margin to spend, and the routed partition missed
       hold by 15.1 ps at the fast corner.
     - medium
     - The top's side of ``lookup_*`` and ``table_*`` is one register and the
       channel below the partition, so these ports split the cycle in half. Every
       input from a top register has a minimum input delay of 12 ps, below the
       fastest clock-to-output of a scan flop (24 ps at the fast corner with the
       early derate) less the 10 ps tolerance between the trees.
     - The routed partition, and the flat timing of the top
     - hold met in the routed partition (+5.5 ps) and in flat timing in
       func mode
   * - LR-8
     - After global route the base lane held 3,681 µm² of cells, 17% over
       placement, mostly 3,230 hold buffers at the SRAM inputs and the clock
       tree. In the first outline the final lane would stand near 80%.
     - high
     - The outline is fixed from the base lane after global route plus the final
       drop grown by the same factor (4,076 µm²). The lane is 56.16 × 170.91 µm,
       which puts the final lane at 56% and the base lane near 50%, and keeps
       the die near 2:1. The descriptor partition is 106.704 × 152.28 µm for
       2,400 µm² of cells at 56%.
     - The targets check on the routed levels
     - base lane 50.2%, final lane 55.3%, ``dar_desc`` 55.7%

Clock structure review
----------------------

The top's clock structure (``doc/spec.rst``, "Clock structure") was given with
the requirements to a reviewer who had not worked on it. The reviewer worked
the cases below with figures from the existing logs and databases and from
short timing sessions on copies of them, before the first full run of the new
structure. Each row gives the reviewer's case, what was changed, and the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - CR-1
     - Hold from ``u_fill`` into lane 0's ``fill_*`` at FF. The window's low
       end of -12 ps counted the partitions' 10 ps tolerance twice: with the
       lane 10 ps late, the margin is the wire delay less 10 ps.
     - high
     - The windows now start 2 ps before ``T`` for inputs with a 12 ps
       minimum delay. The group spread is not steered (CR-8).
     - The top's sign-off and flat timing at FF
     - open: the top's own sign-off meets hold at FF in func mode; the final
       lane misses hold by 13.1 ps on four ``fill_data`` inputs
   * - CR-2
     - The fill chain leaves 7 ps of the cycle, which can carry neither the
       partitions' tolerance nor the clock's on-chip variation (CR-6).
     - high
     - None yet. Clocking ``u_fill`` earlier and moving the fill hold into
       the lane would need the lane's ``fill_*`` constraints changed and a
       review of its own.
     - Flat timing at SS
     - open
   * - CR-3
     - The miss chain leaves 7 ps as well, and the miss hold at lane 0 rests
       on the lane's actual clock-to-output, which the lane's 0 ps minimum
       output delay on ``miss_*`` does not hold.
     - high
     - None yet. ``lookup_*`` and ``table_*`` hold, because ``dar_desc`` is the
       same in both revisions.
     - Flat timing at SS and FF
     - open
   * - CR-4
     - A partition's insertion figure depended on the driver of its clock pin:
       the unpadded final lane read 357.6 ps behind the constraints' ``BUFx2``
       and 310.5 ps behind a ``BUFx12``, so it would have moved 32 to 50 ps in
       the frozen top.
     - high
     - Every partition now has a ``BUFx4`` at its clock pin in every run, and
       both lane revisions are padded to the target.
     - ``make check-targets`` on both lane revisions
     - met: base lane 368.4 / 221.1 ps, final lane 366.6 / 223.5 ps against
       365 / 222 ps (``runs/2026-12-21-closure.rst``)
   * - CR-5
     - One ``BUFx4`` pad adds about 25 ps, so padding alone lands up to 13 ps
       from the goal, and an unpadded root could not be trimmed after routing.
     - medium
     - Pads are trimmed by their threshold voltage to within 3 ps, at the tree
       stage and again on the extracted routed partition.
     - ``make check-targets``; the tree stage's log
     - met: both lanes within 3.4 ps at SS and 1.5 ps at FF
   * - CR-6
     - Only the port is common to a top register and a partition register, so
       5% early and late derates cost about a tenth of ``T``: 52 ps at SS and
       31 ps at FF for ``T`` = 542 ps.
     - high
     - One ``BUFx16f`` at the port now drives every branch, which took about
       50 ps off ``T`` in the trial (492 ps at SS). The rest is not budgeted.
     - Flat timing at SS and FF
     - open: ``T`` is 465.3 ps at SS and 285.1 ps at FF in the routed top
   * - CR-7
     - The top's constraints derate the partitions by 10% for their
       typical-only SRAM views, but no port arc of a partition passes an SRAM:
       the derate falls on clock-to-output and feed-through arcs.
     - medium
     - The 10% is kept until the choice is made with its reason in the
       specification. It costs about 45 ps on the miss chain in the top's
       sign-off.
     - The top's sign-off
     - open
   * - CR-8
     - Register groups are not placed in their windows, only reported:
       ``u_fill`` spanned 32 ps in both trials against a 19 ps window.
     - medium
     - The tree stage and flat timing report every group's arrival; nothing
       steers a group.
     - Flat timing's clock-group table
     - open: ``u_fill`` 12.5 ps late and ``u_miss`` 9.9 ps early at the tree
       stage
   * - CR-9
     - ``pclk`` is not balanced to ``clk``.
     - none
     - Every crossing is bounded with ``-ignore_clock_latency`` and holds its
       data for two cycles of a synchronized request.
     - The crossings check
     - holds
   * - CR-10
     - The hand-off gave no measured clock latency ``T`` at either corner, nor
       the driver assumed at ``clk``.
     - medium
     - The integration notes give ``T`` and the ``pclk`` latency at SS and FF
       from the routed top, and the ``BUFx2`` at ``clk``.
     - ``doc/integration.rst``
     - fixed in the notes
   * - CR-11
     - The results table, the README and DR-10 still gave the old targets.
     - low
     - Brought in line.
     - The documents
     - fixed

Spare cell review
-----------------

The spare plan (``doc/spec.rst``, spare cells) was worked through against the
flow's own checks and the final lane's margins. Each case below fails without
its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - SP-1
     - Spare scan flops stand off the chains, so ``check_plan.py``'s count of
       stitched flops against every scan flop fails, and their tied clock pins
       raise an unclocked-register warning that fails ``check_gpl.tcl``.
     - high
     - Both checks count spares apart by their names. ``check_plan.py``
       compares the stitched flops with the design's scan flops and fails a
       spare flop on a chain or with an input that no tie cell drives.
       ``check_gpl.tcl`` passes an unclocked-register warning only when every
       pin it lists is a spare flop's clock.
     - ``make ci-lane-gpl``, whose negative copy (a design flop's clock on a
       spare tie net, and a chained flop renamed as a spare) fails both checks
     - fixed
   * - SP-2
     - A ``dont_touch`` spare flop stops clock tree synthesis (ODB-0370).
     - high
     - Only the gates, the tie cells and the tie nets are ``dont_touch``. The
       flop is left free, and its tied clock keeps it out of the tree.
     - Every level's tree stage in ``make signoff``
     - fixed
   * - SP-3
     - At 2% of area the spares would add about 3,800 cells and push the final
       block past the 1.2 ratio of ``check-targets``.
     - medium
     - The clusters take about 1.1 to 1.5% of each partition's cell area. The
       cell window judges the design's cells without spares, the estimate being
       the design's, and ``check-targets`` reports the count and the ratio with
       them beside it.
     - ``make check-targets`` and ``check-targets-final``
     - fixed: in the release 1.1 run the final block has 137,011 cells
       without spares (ratio 1.171) and 139,141 with them (1.189)
       (``runs/2026-12-23-release11.rst``)
   * - SP-4
     - A metal-only reroute can move the lane's clock trunks and break its
       insertion delay or its fit into the frozen top, while the lane's own
       sign-off still passes.
     - high
     - The metal-only stage holds every net that the change does not touch as
       special wires and compares every net with the start, failing on any
       clock net that differs. The proof checks the lane insertion delay and
       flat timing of the final top with the changed lanes.
     - ``make metal-eco`` (sign-off with ``[frozen]`` base layers, pins and
       outline, ``check-targets`` on the variant, flat timing in both modes at
       SS and FF) and ``metal-eco-negative``
     - fixed: ``make metal-eco`` on the release 1.1 build rerouted 4 nets
       with all 728 clock nets unchanged; the variant's sign-off passed with
       ``[frozen]`` 3 of 3, ``check-targets`` passed with insertion 367.9 /
       222.9 ps, and flat timing of the final top with the variant's lanes
       passed in both modes at SS and FF (``runs/2026-12-23-release11.rst``).
       The router's DRC step of the stage found and removed one M2 corner
       spacing that the held special shapes hid from the router


Metal-only change review
------------------------

The plan for the checked state (``doc/spec.rst``, descriptor check and the
checked top) was worked through against the final revision's benches, the
sign-off checks and the ``[frozen]`` kinds. Each case below has a fix, and the
status names the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - ME-1
     - A check that decodes only the low nibble of the format passes tests
       built from 0x00, 0x0D and 0xFF.
     - high
     - The tests cover one code for each upper bit with a valid low nibble
       (0x1C, 0x21, 0x41, 0x81) beside 0x00, 0x0D to 0x0F and the valid edges
       0x01 and 0x0C. The patch's own template check fails a low-nibble
       decode.
     - ``+rev=checked`` runs of ``designs/dar_top_checked.json``,
       ``make checked-patch-negative``
     - fixed
   * - ME-2
     - A changed-top configuration on ``designs/dar_top.json`` compares the
       patch with the base RTL and never runs the new vectors on gates.
     - high
     - ``signoff/dar_top_checked.toml`` names ``designs/dar_top_checked.json``
       (the checked RTL copy, twelve ``+rev=checked`` runs) and takes the
       checked synthesis as ``files.synth``, so ``equiv``, ``rtl`` and
       ``gatesim`` all see the change.
     - ``signoff run signoff/dar_top_checked.toml``
     - fixed
   * - ME-3
     - Putting the top patch into the final revision breaks the final lane's
       bench, with its layout unchanged, because that bench simulates the final
       top's RTL and 15 of the 67 ``layouts`` descriptors would then fail.
     - high
     - The patch is a third state with its own RTL copy, design file, vectors
       and configuration. The final revision's files stay as in release 1.1.
     - ``signoff run signoff/dar_lane_final.toml --only bench``
     - fixed
   * - ME-4
     - A patch made of whole fan-in cones cannot sweep the old gates under
       ``base_layers`` and reroutes unchanged nets.
     - medium
     - Only the difference is built: eleven gates on spares, checked against
       both syntheses, and one load moved from the error bit to the new net.
     - ``make checked-top`` (``metal_eco.txt`` lists the rerouted nets)
     - fixed
   * - ME-5
     - A ``[frozen]`` start that make has rebuilt from changed inputs is not
       release 1.1's mask set.
     - high
     - The checked top has its own configuration and flow variant, and no
       input of the base and final stages changes. The release run compares
       the start's stage fingerprints, cells, places and wiring with release
       1.1's final top.
     - ``make checked-start-check`` after the release run
       (``runs/2026-12-23-release12.rst``)
     - fixed, shown in the release run: no input of the base and final stages differs from release
       1.1's commit, every stamped stage's inputs equal release 1.1's, and the
       start's 76,993 cells, places and 18,904 nets' connections and wiring
       equal release 1.1's final top

Power review
------------

The plan for the lowpower state (``doc/spec.rst``, lowpower state) was worked
through against the sign-off command's power check, the released clock tree
steps, the block's targets and the locked bench. Each case below has a fix, and
the status names the run or check that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - PW-1
     - The SRAM allowance is added to each SRAM's Liberty power, which charges
       every clock edge, and the released tree step hangs every SRAM ``clk``
       pin on an ungated leaf. A gate in the SRAM wrapper would be undone, and
       the standard cells alone would have to give 32% of their power.
     - high
     - The lowpower levels have a tree step of their own
       (``flow/tcl/cts_prepare_gated.tcl``, ``flow/tcl/cts_gated.tcl``), which
       takes the gate off the tree instead of the SRAM pin and hangs it at the
       released SRAM arrival.
     - ``cts_gated.txt`` of each lowpower level, and its ``power`` check
     - fixed in the flow: in the signed-off lowpower ``dar_desc`` the eight
       SRAM gates came within 4.5 ps of the released arrivals after the tree
       step, and its ``power`` check read 31.364 mW against 54.507 mW
       (``runs/2026-12-24-lowpower.rst``); the lane and the top are not
       signed off yet
   * - PW-2
     - A rebuilt top tree moves the block's clock latency ``T`` (461.7 / 283.2
       ps in release 1.0, 468.1 / 287.6 ps in 1.1, 461.9 / 283.7 ps in the top
       rebuilt on the repaired top RTL, ``runs/2026-12-25-reply-order.rst``),
       and the port budgets count from it. Frozen pins and outline alone do not keep the SoC's
       integration.
     - high
     - ``make check-targets-lowpower`` holds ``T`` of the lowpower top within
       ±10 ps of 468.1 / 287.6 ps, and the partitions' insertion delays to
       their targets.
     - ``make check-targets-lowpower``; ``check-targets-lowpower-negative``
       fails a ``T`` of 100 ps
     - check in place; the lowpower top is not built yet
   * - PW-3
     - Power goals set from predicted savings fail ``goals`` on any level that
       falls short while the block meets its target, and a listed miss cannot
       pass ``--release``.
     - medium
     - Each lowpower configuration's ``[[goal]]`` is the checked state's own
       figure (``power_mw`` and ``power_mw - macro_power_mw``), a limit that is
       never raised. The 90% of the standard cells is held over the block by
       ``make check-targets-lowpower``. The predictions stay in the run record.
     - ``signoff/dar_*_lowpower.toml``, ``make check-targets-lowpower``
     - fixed
   * - PW-4
     - The top's reach rule needs about 24 clusters, 2.03% of its cell area, so
       a 1 to 1.5% share for the top contradicts it.
     - low
     - The lowpower top takes the top's released spare settings (1.3% or what
       the 25 µm reach needs), and the partitions theirs.
     - ``flow/dar_top_lowpower/config.mk``, ``spares.txt`` of each level
     - fixed in the settings; the lowpower top is not built yet
   * - PW-5
     - A module-port proof with free inputs fails every register gated by its
       valid, such as ``dar_lane_fill``'s ``write_data`` while ``fill_valid``
       is 0, though no reader sees the held value.
     - medium
     - The proofs compare such an output only under its qualifier (``write``
       for the fill registers, an access at the last edge for SRAM read data),
       and an assertion in ``dar_lane_fill`` holds that ``write`` follows a
       load.
     - ``make lowpower-equiv`` and ``make lowpower-equiv-negative``
     - fixed for the SRAM wrappers and ``dar_lane_fill`` (PASS by
       k-induction with ``scan_en`` held low, both negatives fail), and for
       the five other changed modules; the wiring in ``dar_desc`` and
       ``dar_top`` has no proof yet
       (``runs/2026-12-23-lowpower.rst``)
