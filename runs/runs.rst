Runs
====

One row for each run of the flow that decided something. WNS and TNS are at the
slow corner and hold at the fast corner, in the functional mode, with the
committed SDC. Area is the standard-cell area. Overflow and DRC count are
blank until a run reaches global or detailed routing.

.. list-table::
   :header-rows: 1

   * - Date
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Area (µm²)
     - Record
   * - 2026-12-20
     - ``2a296ae``
     - ``dar_lane`` base
     - placement
     - +1.5
     - 0
     - -6.2 (not repaired)
     -
     -
     - 3,139
     - ``2026-12-20-placement.rst``
   * - 2026-12-20
     - ``2a296ae``
     - ``dar_desc``
     - placement
     - +1.2
     - 0
     - -7.6 (not repaired)
     -
     -
     - 2,142
     - ``2026-12-20-placement.rst``
   * - 2026-12-20
     - ``2a296ae``
     - ``dar_top`` base
     - placement
     - +29.2
     - 0
     - -6.1 (not repaired)
     -
     -
     - 1,878
     - ``2026-12-20-placement.rst``

   * - 2026-12-20
     - ``6d7ee05``
     - ``dar_lane`` base
     - global route
     - -14.1
     - -68.5
     - -0.3
     - 0
     -
     -
     - ``2026-12-20-route.rst``
   * - 2026-12-20
     - ``6d7ee05``
     - ``dar_desc``
     - routed, GDS
     - -43.2 (flow), -20.9 (sign-off)
     - -325.4
     - -23.7 (flow), -15.1 (sign-off)
     - 0
     - 0
     -
     - ``2026-12-20-route.rst``
   * - 2026-12-20
     - ``8d6dc55``
     - ``dar_lane`` base, frozen outline
     - routed, GDS
     - +0.5 (sign-off)
     - 0
     - +1.4 (sign-off)
     - 0
     - 0
     - 3,659
     - ``2026-12-20-freeze.rst``
   * - 2026-12-20
     - ``7dea9d4``
     - ``dar_desc``, frozen outline, ECO
     - routed, GDS
     - -10.2 (sign-off)
     - -21.9
     - +4.2 (sign-off)
     - 0
     - 0
     - 2,390
     - ``2026-12-20-freeze.rst``
   * - 2026-12-20
     - ``7dea9d4``
     - ``dar_top`` base, frozen outline, ECO
     - routed, GDS
     - -124.4 (sign-off), -182.8 (flow)
     - -7,885.8 (flow)
     - -27.0 (sign-off), -57.9 (flow, SS)
     - 0
     - 0
     - 1,878 placed
     - ``2026-12-20-freeze.rst``
   * - 2026-12-20
     - ``7dea9d4``
     - ``dar_lane`` final, frozen outline, ECO
     - routed, GDS
     - +0.6 (flow)
     - 0
     - -53.4 (flow)
     - 0
     - 0
     - 4,033
     - ``2026-12-20-freeze.rst``
   * - 2026-12-21
     - ``1464f99``
     - ``dar_lane`` base, clock targets, port buffers, ECO
     - routed, GDS
     - +1.9 (flow)
     - 0
     - -4.7 (sign-off, FF)
     - 0
     - 0
     - 3,681
     - ``2026-12-21-closure.rst``
   * - 2026-12-21
     - ``1464f99``
     - ``dar_lane`` final, clock targets, port buffers, ECO
     - routed, GDS
     - +4.4 (sign-off)
     - 0
     - -13.1 (sign-off, SS)
     - 0
     - 0
     - 3,990
     - ``2026-12-21-closure.rst``
   * - 2026-12-21
     - ``1464f99``
     - ``dar_desc``, clock target, scan branches, ECO
     - routed, GDS
     - -5.9 (sign-off)
     - -34.7 (flow)
     - +5.5 (sign-off)
     - 0
     - 0
     - 2,433
     - ``2026-12-21-closure.rst``
   * - 2026-12-21
     - ``1464f99``
     - ``dar_top`` base, trunks to the partitions, M7 at 5.4 µm
     - routed, GDS
     - +14.5 (sign-off)
     - 0
     - +4.8 func, -59.9 shift (sign-off)
     - 0
     - 0
     - 2,094
     - ``2026-12-21-closure.rst``
   * - 2026-12-21
     - ``1464f99``
     - ``dar_top`` final, the base top with the final lane dropped in
     - GDS merged again
     - +14.5 (sign-off)
     - 0
     - -59.9 shift (sign-off)
     - 0
     - 0
     - 2,094
     - ``2026-12-21-closure.rst``
   * - 2026-12-21
     - ``1149acd``
     - ``dar_lane`` base, rebuilt in an empty folder
     - routed, GDS, sign-off PASS (record and release)
     - +5.3 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - 3,700
     - ``2026-12-21-release.rst``
   * - 2026-12-21
     - ``1149acd``
     - ``dar_desc``, port registers balanced at the tree
     - routed, GDS, sign-off PASS (release)
     - +8.8 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0
     - 2,432
     - ``2026-12-21-release.rst``
   * - 2026-12-21
     - ``1149acd``
     - ``dar_top`` base, scan inputs' hold timed at the tree, 5 hold cells
       by the routed ECO
     - routed, GDS; record run: 27 passed, ``slack`` and ``levels`` failed
       only on pending-list timing
     - +13.0 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0
     - 2,102
     - ``2026-12-21-release.rst``
   * - 2026-12-21
     - ``9db7adb``
     - ``dar_lane`` final
     - routed; the routed hold ECO stopped (DRT-1231)
     - +4.6 (flow, after the Vt swaps)
     - 0
     - -16.4 (flow, after the Vt swaps)
     - 0
     - 0 before the ECO
     -
     - ``2026-12-21-release.rst``
   * - 2026-12-21
     - ``b85437f``
     - ``dar_lane`` final, delay cells at global route (43 cells, 39
       endpoints)
     - routed, GDS; no routed ECO cells needed; record run: SIGNOFF FAIL
       on ``clocks`` only (86.7 ps slew on one leaf)
     - +5.0 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0
     - 4,017
     - ``2026-12-21-final.rst``
   * - 2026-12-21
     - ``b85437f``
     - ``dar_lane`` base, ``dar_desc``, ``dar_top`` base: databases of
       ``2026-12-21-release.rst``
     - ``make signoff-dar_top SIGNOFF_FLAGS=--release``: SIGNOFF PASS at all
       three
     - +5.3 / +8.8 / +13.0 (sign-off)
     - 0
     - +8.4 / +5.5 / +6.0 (sign-off)
     - 0
     - 0
     - 3,700 / 2,432 / 2,102
     - ``2026-12-21-final.rst``
   * - 2026-12-21
     - ``0364271``
     - ``dar_top`` final: the base top with the final lane dropped in
     - drop-in, GDS; record run: SIGNOFF FAIL on ``levels`` only (29
       passed)
     - +13.0 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 2,102
     - ``2026-12-21-final.rst``
   * - 2026-12-22
     - ``d2f82a4``
     - ``dar_lane`` base, ``dar_desc``, ``dar_top`` base: databases of
       ``2026-12-21-release.rst``
     - ``make -j2 signoff-dar_top SIGNOFF_FLAGS=--release``: SIGNOFF PASS
       at all three
     - +5.3 / +8.8 / +13.0 (sign-off)
     - 0
     - +8.4 / +5.5 / +6.0 (sign-off)
     - 0
     - 0
     - 3,700 / 2,432 / 2,102
     - ``2026-12-22-release.rst``
   * - 2026-12-22
     - ``6665829``, ``c044e74``
     - ``dar_lane`` final, leaf reach at the tree stage (52 registers moved,
       21 on 5 new leaf buffers), 1 delay cell at global route, 8 RVT leaf
       buffers on the routed database
     - routed, GDS; ``--release``: SIGNOFF FAIL on port skew before the
       routed RVT swaps (``d2f82a4``), SIGNOFF PASS after (``c044e74``)
     - +3.6 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 4,001
     - ``2026-12-22-release.rst``
   * - 2026-12-22
     - ``c044e74``
     - ``dar_top`` final: the base top with this final lane dropped in
     - drop-in, GDS; ``--release``: SIGNOFF FAIL (started before the final
       lane's report existed: power, ir, levels), then SIGNOFF PASS
     - +13.0 (sign-off)
     - 0
     - +2.2 (sign-off)
     - 0
     - 0
     - 2,102
     - ``2026-12-22-release.rst``
   * - 2026-12-22
     - ``9538c40``
     - ``dar_lane`` final, cut trim of the routed tree (5 buffers to SLVT):
       insertion 358.9 / 229.5 ps (was 375.0 / 234.8 ps)
     - routed ECO from the routed database, GDS; ``--record``: SIGNOFF PASS
     - +3.6 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 4,001
     - ``2026-12-22-cut-trim.rst``
   * - 2026-12-22
     - ``9538c40``
     - ``dar_top`` final: the base top with this final lane dropped in
     - drop-in, GDS; ``--record``: SIGNOFF PASS, DRC and LVS included
     - +13.0 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0
     - 2,102
     - ``2026-12-22-cut-trim.rst``
   * - 2026-12-22
     - ``10a17d8``
     - every level, clean checkout, ``make signoff SIGNOFF_FLAGS=--release``
     - stopped in the final top's drop-in (the base top was built again from
       synthesis); ``dar_desc``, both lanes SIGNOFF PASS; the base top's PASS
       not counted
     - as in the rows before
     -
     -
     -
     -
     -
     - ``2026-12-22-clean.rst``
   * - 2026-12-22
     - ``a20a35e``
     - ``dar_desc``, clean checkout, ``make signoff SIGNOFF_FLAGS=--release``
       (release 1.0)
     - GDS; ``--release``: SIGNOFF PASS
     - +8.8 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0
     - 2,432
     - ``2026-12-22-clean.rst``
   * - 2026-12-22
     - ``a20a35e``
     - ``dar_lane`` base, clean checkout, ``make signoff SIGNOFF_FLAGS=--release``
       (release 1.0)
     - GDS; ``--release``: SIGNOFF PASS
     - +5.3 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - 3,700
     - ``2026-12-22-clean.rst``
   * - 2026-12-22
     - ``a20a35e``
     - ``dar_lane`` final, clean checkout, ``make signoff SIGNOFF_FLAGS=--release``
       (release 1.0)
     - GDS; ``--release``: SIGNOFF PASS
     - +3.6 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 4,001
     - ``2026-12-22-clean.rst``
   * - 2026-12-22
     - ``a20a35e``
     - ``dar_top`` base, clean checkout, ``make signoff SIGNOFF_FLAGS=--release``
       (release 1.0)
     - GDS; ``--release``: SIGNOFF PASS
     - +13.0 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0
     - 2,102
     - ``2026-12-22-clean.rst``
   * - 2026-12-22
     - ``a20a35e``
     - ``dar_top`` final (drop-in), clean checkout, ``make signoff SIGNOFF_FLAGS=--release``
       (release 1.0)
     - GDS; ``--release``: SIGNOFF PASS
     - +13.0 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0
     - 2,102
     - ``2026-12-22-clean.rst``
   * - 2026-12-23
     - ``2c4477e``
     - ``dar_lane`` base, spares, record build
     - GDS; ``--record``: SIGNOFF PASS
     - +4.4 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 3,750
     - ``2026-12-23-spares.rst``
   * - 2026-12-23
     - ``2c4477e``
     - ``dar_desc``, spares, record build
     - GDS; ``--record``: SIGNOFF PASS
     - +7.0 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0
     - 2,483
     - ``2026-12-23-spares.rst``
   * - 2026-12-23
     - ``2c4477e``
     - ``dar_lane`` final, spares, record build
     - GDS; ``--record``: SIGNOFF FAIL (slack)
     - -2.3 (sign-off)
     - -3.4 (flow report)
     - +5.7 (sign-off)
     - 0
     - 0
     - 4,047
     - ``2026-12-23-spares.rst``
   * - 2026-12-23
     - ``2c4477e``
     - ``dar_top`` base, spares, record build
     - GDS; sign-off not ended
     - +16.5 (flow report)
     - 0
     - +6.6 (flow report)
     - 0
     - 0
     - 2,141
     - ``2026-12-23-spares.rst``
   * - 2026-12-23
     - ``0591bdf``
     - ``dar_lane`` base, clean checkout, release attempt
     - GDS; ``--release``: SIGNOFF FAIL (routing, drc, lvs: patches lost)
     - +5.1 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 3,750
     - ``2026-12-23-release11.rst``
   * - 2026-12-23
     - ``0591bdf``
     - ``dar_lane`` final, clean checkout, release attempt
     - GDS; ``--release``: SIGNOFF FAIL (routing, drc, lvs: patches lost)
     - +3.5 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0
     - 4,047
     - ``2026-12-23-release11.rst``
   * - 2026-12-23
     - ``28314af``
     - ``dar_lane`` base, clean checkout, ``make signoff SIGNOFF_FLAGS=--release`` (release 1.1)
     - GDS; ``--release``: SIGNOFF PASS
     - +5.1 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 3,750
     - ``2026-12-23-release11.rst``
   * - 2026-12-23
     - ``28314af``
     - ``dar_desc``, clean checkout (release 1.1)
     - GDS; ``--release``: SIGNOFF PASS
     - +7.0 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0
     - 2,483
     - ``2026-12-23-release11.rst``
   * - 2026-12-23
     - ``28314af``
     - ``dar_lane`` final, clean checkout (release 1.1)
     - GDS; ``--release``: SIGNOFF PASS
     - +3.5 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0
     - 4,047
     - ``2026-12-23-release11.rst``
   * - 2026-12-23
     - ``28314af``
     - ``dar_top`` base, clean checkout (release 1.1)
     - GDS; ``--release``: SIGNOFF PASS
     - +16.5 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0
     - 2,141
     - ``2026-12-23-release11.rst``
   * - 2026-12-23
     - ``28314af``
     - ``dar_top`` final (drop-in), clean checkout (release 1.1)
     - GDS; ``--release``: SIGNOFF PASS
     - +16.5 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 0
     - 0
     - 2,141
     - ``2026-12-23-release11.rst``
   * - 2026-12-23
     - ``28314af``
     - ``dar_lane`` final_metal, metal-only variant, ``make metal-eco``
     - GDS; sign-off: SIGNOFF PASS (``make metal-eco``)
     - +3.5 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0
     - 4,047
     - ``2026-12-23-release11.rst``
   * - 2026-12-23
     - ``8fde9d4``
     - ``dar_top`` checked, metal-only on the final top, ``make checked-top``
     - GDS; sign-off: SIGNOFF PASS with ``--record`` on ``b64d6f4``
     - +16.5 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 0
     - 0
     - 2,141
     - ``2026-12-23-checked.rst``
   * - 2026-12-23
     - ``c61449a``
     - ``dar_lane`` base, clean checkout (release 1.2)
     - GDS; ``--release``: SIGNOFF PASS
     - +5.1 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 3,750
     - ``2026-12-23-release12.rst``
   * - 2026-12-23
     - ``c61449a``
     - ``dar_desc``, clean checkout (release 1.2)
     - GDS; ``--release``: SIGNOFF PASS
     - +7.0 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0
     - 2,483
     - ``2026-12-23-release12.rst``
   * - 2026-12-23
     - ``c61449a``
     - ``dar_top`` base, clean checkout (release 1.2)
     - GDS; ``--release``: SIGNOFF PASS
     - +16.5 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0
     - 2,141
     - ``2026-12-23-release12.rst``
   * - 2026-12-23
     - ``c61449a``
     - ``dar_lane`` final, clean checkout (release 1.2)
     - GDS; ``--release``: SIGNOFF PASS
     - +3.5 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0
     - 4,047
     - ``2026-12-23-release12.rst``
   * - 2026-12-23
     - ``c61449a``
     - ``dar_top`` final (drop-in), clean checkout (release 1.2)
     - GDS; ``--release``: SIGNOFF PASS
     - +16.5 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 0
     - 0
     - 2,141
     - ``2026-12-23-release12.rst``
   * - 2026-12-23
     - ``c61449a``
     - ``dar_top`` checked (metal-only on the final top), clean checkout (release 1.2)
     - GDS; ``--release``: SIGNOFF PASS
     - +16.5 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 0
     - 0
     - 2,141
     - ``2026-12-23-release12.rst``
   * - 2026-12-23
     - ``3f0f820``
     - ``dar_lane`` lowpower
     - global route, stopped (GRT-0232 after 214 hold buffers)
     - -
     - -
     - -
     - not routed
     -
     -
     - ``2026-12-23-lowpower.rst``
   * - 2026-12-23
     - ``3f0f820``
     - ``dar_desc`` lowpower
     - global route
     - +5.1
     - 0
     - -28.2
     - 0
     -
     -
     - ``2026-12-23-lowpower.rst``
   * - 2026-12-23
     - ``fd1f1cd``
     - ``dar_desc`` lowpower
     - global route, stopped
     - -21.8
     - -21.8
     - -73.3
     - 0
     -
     -
     - ``2026-12-23-lowpower.rst``
   * - 2026-12-24
     - ``2c749ed``
     - ``dar_desc`` lowpower (root buffer per SRAM, clock on all layers)
     - global route, stopped in detailed route
     - +5.1
     - 0
     - -6.6
     - 0
     -
     -
     - ``2026-12-24-lowpower.rst``
   * - 2026-12-24
     - ``2c749ed``
     - ``dar_desc`` lowpower (clock on M5-M6 at global route)
     - GDS; ``--record``: SIGNOFF PASS
     - +3.9 (sign-off)
     - 0
     - +1.2 (sign-off)
     - 0
     - 0
     - 2,502
     - ``2026-12-24-lowpower.rst``
   * - 2026-12-24
     - ``47241cf``
     - ``dar_desc`` lowpower (SLVT tree padded to 305 ps)
     - routed; ECO repair aborted, dropped
     - -
     - -
     - -29.8 (global route)
     - 0
     -
     -
     - ``2026-12-24-lowpower.rst``
   * - 2026-12-24
     - ``2c749ed`` to ``47241cf``
     - ``dar_lane`` lowpower (fill branch placements, attempts 6 to 11)
     - global route, each stopped (hold at the fill inputs, congestion)
     - -
     - -
     - -45.9 to -19.7 (global route)
     - 0 to 97
     -
     -
     - ``2026-12-24-lowpower.rst``
   * - 2026-12-24
     - ``f4fa9f3``
     - ``dar_lane`` lowpower (gate on its leaf, layers derated 18%)
     - detailed route, 5 violations after 43 iterations, not finished
     - -13.3 (global route)
     - -69.2 (global route)
     - +10.5 (global route)
     - 0
     - 5
     -
     - ``2026-12-24-lowpower.rst``
   * - 2026-12-24
     - ``de31da7``
     - ``dar_top`` base, mended top RTL
     - global route (detailed route not finished)
     - +5.3
     - 0
     - +15.0
     - 0
     -
     - 56,889 (design area at placement)
     - ``2026-12-24-top-repair.rst``
   * - 2026-12-25
     - ``977333a``
     - ``dar_top`` base, mended top RTL
     - routed, with the input-path stage; SIGNOFF PASS (``--record``)
     - +7.6
     - 0
     - +5.3
     - 0
     - 0
     - 2,215
     - ``2026-12-24-top-repair.rst``
   * - 2026-12-25
     - ``977333a``
     - ``dar_top`` final, drop-in on it
     - routed (drop-in); SIGNOFF PASS (``--record``)
     - +7.6
     - 0
     - +5.3
     - 0
     - 0
     - 2,215
     - ``2026-12-24-top-repair.rst``
   * - 2026-12-25
     - ``977333a``
     - ``dar_top`` checked, metal-only on it
     - routed (metal only); SIGNOFF PASS (``--record``)
     - +7.6
     - 0
     - +5.3
     - 0
     - 0
     - 2,215
     - ``2026-12-24-top-repair.rst``
   * - 2026-12-25
     - ``ce58c60``
     - ``dar_top`` base, reply order and short core reset
     - routed, with the input-path stage; SIGNOFF PASS (``--record`` on ``2bd94d0``, fourth run)
     - +5.7
     - 0
     - +3.7
     - 0
     - 0
     - 2,218
     - ``2026-12-25-reply-order.rst``
   * - 2026-12-25
     - ``ce58c60``
     - ``dar_top`` final, drop-in on it
     - routed (drop-in); SIGNOFF PASS (``--record`` on ``2bd94d0``, third run)
     - +5.7
     - 0
     - +3.7
     - 0
     - 0
     - 2,218
     - ``2026-12-25-reply-order.rst``
   * - 2026-12-25
     - ``ce58c60``
     - ``dar_top`` checked, metal-only on it
     - routed (metal only); SIGNOFF PASS (``--record``, again on ``2bd94d0``)
     - +5.7
     - 0
     - +3.8
     - 0
     - 0
     - 2,218
     - ``2026-12-25-reply-order.rst``

Bench and mutant runs are recorded in ``2026-12-20-bench.rst``, and the first
synthesis of the final lane in ``2026-12-20-final-drop.rst``.
