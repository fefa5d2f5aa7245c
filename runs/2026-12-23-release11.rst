Release 1.1: spare cells, signed off again
==========================================

This record covers the work of 2026-12-23 from 03:52 UTC on the machine of
``2026-12-23-spares.rst``, whose record build (a clean clone with its own
empty build folder, flow of ``2c4477e`` to ``c71e308``) was still present. It
holds two flow fixes, the record runs that renewed ``runs/signoff.csv`` for the
tops, the own checks on the record build, and the clean-checkout release run.

Final lane setup after the hold ECO
-----------------------------------

The record build's final lane missed setup by 2.3 ps at SS in func, on the
feed-through ``fill_data[82]`` to ``fwd_fill_data[82]`` (input buffer
``input249``, output buffer ``output894``). Its routed repair
(``eco_repair.tcl``) had left the worst setup path at +3.2 ps on the extracted
wires, with 43 feed-through buffers swapped to SLVT. The hold ECO then put 68
delay cells in, eight of them on ``u_fill.write_data`` registers, and routed
their nets again (twice, after one DRT-1231), with no setup repair after it.
The new wires of the feed-through's input net slowed it by 5.5 ps.

Fix (``59838a7``): ``eco_hold.tcl`` now extracts its routed wires and runs the
same threshold-voltage swaps for setup as ``eco_repair.tcl``, from one shared
file (``flow/tcl/eco_vt.tcl``). A swap keeps the footprint, so no wire moves,
and a swap that leaves hold through the cell under the smaller of its old
slack and 5 ps is undone.

The fix was tried first outside ``make``, in a scratch session that loaded the
record build's final lane after its hold ECO (``6_1_fill.odb``) and called the
committed procedure on it: worst setup -2.3 ps before, 10 buffers of the
``fill_data`` feed-throughs to SLVT (``input249`` first), +3.5 ps after
(flow extraction, slow corner; the loop stops at 5 ps or when the worst path
has no faster flavour left, here ``fwd_fill_data[113]`` at 3.5 ps). Hold
stayed at +8.3 ps.

Release attempt on ``0591bdf``: the hold ECO lost the router's patches
----------------------------------------------------------------------

A clean clone of ``0591bdf`` with an empty build folder, ``make -j4 signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6``, started at 04:08 UTC and was stopped
at 06:03, after the three partitions' sign-off runs:

- ``dar_desc``: SIGNOFF PASS (28 passed); its hold ECO needed no cells
  (worst hold +6.2 ps), so nothing was extracted after routing.
- ``dar_lane`` base: SIGNOFF FAIL (25 passed), routing, drc and lvs. The hold
  ECO's new setup step swapped 4 cells (+4.4 to +5.1 ps); setup +5.1 ps, hold
  +4.8 ps at sign-off.
- ``dar_lane`` final: SIGNOFF FAIL (26 passed), routing, drc and lvs; setup
  +3.5 ps (10 swaps, as in the trial), hold +5.7 ps.

The ``routing`` check of the base lane listed 6,829 M2, 570 M3 and 583 M4
minimum-area violations and 1,600 corner spacings, ``drc`` 8,205 V1 enclosures
by M2, and ``lvs`` four M2 shapes of the database missing from the GDS, with
the note that no wire has a patch: extraction drops the router's patches, so
the database must be written before it. ``eco_hold.tcl`` had written its
database after the extraction of the new step. The trial above had written its
database after extraction too, and was not signed off.

Fix (``28314af``): the hold ECO writes its database, as before, and only then
extracts and swaps; the swaps go to a list (``6_eco_hold_swaps.txt``) that
``eco_apply.tcl`` applies to that database in a session of its own, as the
routed repair's swaps already were. Check on the record build's final lane
after its hold ECO: the same 10 swaps, applied in their own session, and the
written DEF keeps all 39,757 patch rectangles of the start.

Metal-only stage: corner spacing of the rerouted tie net
--------------------------------------------------------

The variant's sign-off in ``2026-12-23-spares.rst`` failed ``routing`` on one M2
corner-spacing violation between the rerouted ``spare_03_tie`` and the held
net ``_01639_`` at (11.403, 146.169) µm, while the router had reported none.
The router's DRC (``drt::check_drc``) over the same box found nothing in the
routing session's DEF (``routed.def``, held nets as special wires) and found
the violation in the spliced DEF (every net regular). The router does not apply
its corner-spacing rule to special shapes.

Fix (``0591bdf``): after each routing session the stage splices the wiring and
runs the router's DRC on the spliced DEF in the box around the new wires,
grown by 1 µm (``flow/tcl/metal_eco_check.tcl``). A violation that involves a
rerouted net becomes a routing blockage on its layer (its box, grown by 4 DBU)
for the next routing session, at most three; violations between held nets are
left as they were in the start. This is a flow step that steers the router,
not a sign-off check.

Trial: ``make metal-eco-lane`` on a copy of the tree at ``0591bdf``, with
``FLOW_WORK`` a scratch folder whose start is the record build's routed final
lane (``-o`` on its GDS, so nothing of the lane was built again):

- session 1: 4 nets routed, router's own count 0; the check found the corner
  spacing with ``_01639_`` and ``spare_03_tie`` on M2 at (11.399, 146.160) µm,
  one of 13 violations in the box (the other 12 between held nets);
- session 2, with that blockage: 0 of 12 involve a rerouted net;
- comparison with the start: 4 nets rerouted (``add_address[0]``,
  ``metal_eco_inverted``, ``metal_eco_restored``, ``spare_03_tie``), layers
  M1 to M4 and V1 to V3, 0 of 728 clock nets changed, no instance moved;
- ``signoff run signoff/dar_lane_metal.toml --only routing,frozen`` on it:
  routing PASS (6 of 6), frozen PASS (3 of 3).

The first session's find is the check seen to fail on a bad input.

Record runs of the tops
-----------------------

The tops' rows in ``runs/signoff.csv`` were release 1.0's; the top's spares
(43.4 µm²) raise its cell area by 1.9%. Both tops of the record build were
signed off with ``--record --only placement,routing,power,slack,constrained,
exceptions,size`` (the checks that give the recorded figures), -j 4 each:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Cell area
     - Setup (SS, func)
     - Hold (FF)
     - Power
   * - ``dar_top`` base
     - SIGNOFF PARTIAL, 7 passed
     - 2,141.0 µm²
     - +16.6 ps, ``u_miss.state[0][2]`` to ``u_miss.slot[0][11]``
     - +5.7 ps, ``axi_rid[2]`` to ``u_axi.r_skid_id[2]``, func and shift
     - 110.26 mW
   * - ``dar_top`` final
     - SIGNOFF PARTIAL, 7 passed
     - 2,141.0 µm²
     - +16.6 ps, same path
     - +1.9 ps, ``u_lane0/miss_handle[11]`` to
       ``u_miss.request_handle[0][11]``, func and shift
     - 112.76 mW

The lanes' and ``dar_desc``'s rows are from the whole ``--record`` runs of
``2026-12-23-spares.rst``; the final lane's row there has the -2.3 ps of the
miss above.

Own checks on the record build
------------------------------

``make own-checks`` on the record build (``c71e308``, final lane with the
-2.3 ps miss, which no own check reads), 03:59 to 04:25 UTC: all eight pass.

- scan flush: PASS, base 22,178 of 22,178 flops in 24 chains, final 23,002
  of 23,002, with 134 / 142 spare flops beside them not shifted;
- reset-x: PASS both revisions, 63 control signals;
- flat timing: PASS both; func setup +7.0 ps SS, hold +6.2 ps (base) / +3.4
  ps (final) FF, shift the same hold; 22,190 / 23,014 registers clocked, 0
  unclocked, 134 / 142 spare flops apart;
- check-targets: PASS 8 of 8 both; final block 137,011 cells without spares
  (ratio 1.171), 139,141 with 2,130 spares (ratio 1.189); free-core
  utilization with spares: final lane 55.5%, base lane 51.4%, ``dar_desc``
  57.9%; insertion delay lane 366.0 / 217.8 ps (base), 367.9 / 222.9 ps
  (final), ``dar_desc`` 322.3 / 193.8 ps.

CI
--

``.ci/run`` with an empty ``HOME`` on clean clones: ``0591bdf`` passed (exit
0, 04:10 to 04:22 UTC, beside the first release attempt), ``28314af`` passed
(exit 0, 06:05 to 06:17 UTC, beside the release run), and ``15e04b9``,
which adds only records, docs and ``runs/signoff.csv`` rows, passed (exit 0,
09:07 to 09:18 UTC).

Release run on ``28314af``
--------------------------

A clean clone of ``28314af`` with ``build`` a link to an empty folder under
``/var/cache``, and one command::

    make -j4 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6

Started at 06:04 UTC; ``make`` ended at 08:42 UTC with exit 0 (2 h 38 min), SIGNOFF PASS on all five configurations and every own check passed. Threads as in release 1.0: 8 for the lanes and
the top, 4 for ``dar_desc``, ``signoff run -j 6``. The flow reproduced the
record build's stages up to the hold ECO: the same hold cells (62 base lane,
68 final lane), the same DRT-1231 retries, and then the new setup step: base
lane +4.4 to +5.1 ps with 4 swaps, final lane -2.3 to +3.5 ps with 10 swaps
(both on the stage's extraction), each list applied in ``6_eco_apply_hold``.
``dar_desc`` needed no hold cells.

The final top's hold margin fell from +6.0 ps (release 1.0) to +1.9 ps, on a
lane output into the top. The final lane's routed tree now arrives at 222.9 ps
at FF against 229.5 ps in release 1.0, so its outputs leave 6.6 ps earlier at
the fast corner; the lane side of the path was not read further.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (``--release``)
     - Worst setup (SS)
     - Worst hold (FF)
     - Power
   * - ``dar_lane`` base
     - SIGNOFF PASS, 28 passed
     - +5.1 ps, func, ``fill_data[83]`` to ``fwd_fill_data[83]``
     - +4.8 ps, func, ``fill_data[143]`` to ``u_fill.write_data[143]``
     - 12.93 mW
   * - ``dar_desc``
     - SIGNOFF PASS, 28 passed
     - +7.0 ps, func, ``reply_id[1]`` to ``u_build.handle[21]``
     - +6.2 ps, func, ``u_build.descriptor[244]`` to
       ``u_data0.u_macro/wd_in[244]``
     - 54.51 mW
   * - ``dar_top`` base
     - SIGNOFF PASS, 29 passed, DRC and LVS included
     - +16.5 ps, func, ``u_miss.state[0][2]`` to ``u_miss.slot[0][11]``
     - +5.7 ps, func and shift, ``axi_rid[2]`` to ``u_axi.r_skid_id[2]``
     - 110.26 mW
   * - ``dar_lane`` final
     - SIGNOFF PASS, 29 passed (``[frozen]`` 3 of 3)
     - +3.5 ps, func, ``fill_data[113]`` to ``fwd_fill_data[113]``
     - +5.7 ps, func, ``quad_u[25]`` to ``u_input.skid_quad[85]``
     - 13.55 mW
   * - ``dar_top`` final
     - SIGNOFF PASS, 30 passed (``[frozen]`` 18 of 18 against the base top,
       ``levels`` 2 of 2), DRC and LVS included
     - +16.5 ps, func, same path
     - +1.9 ps, func and shift, ``u_lane0/miss_handle[11]`` to
       ``u_miss.request_handle[0][11]``
     - 112.76 mW

IR drop (sign-off ``ir``): base lane 0.31% VDD / 0.41% VSS, final lane 0.31% /
1.51%, ``dar_desc`` 1.47% / 1.30%, top 0.90% / 0.76% (both tops). Coverage: base lane 97.5% of
lines and 96.2% of branches, final lane 97.9% / 96.5%, ``dar_desc`` 100% /
100%.

Own checks (``make own-checks`` inside the run, all exit 0):

- scan flush: base 22,178 of 22,178 flops in 24 chains, 134 spare flops not
  shifted; final 23,002 of 23,002, 142 spare flops;
- reset-x: PASS both, 63 control signals;
- flat timing: PASS both; func setup +7.0 ps at SS, hold +6.2 ps (base) /
  +3.4 ps (final) at FF; shift hold the same; 22,190 / 23,014 registers
  clocked, 0 unclocked;
- check-targets: PASS 8 of 8 both; cells without spares 129,495 (ratio 1.107)
  / 137,011 (1.171), with spares 131,505 (1.124) / 139,141 (1.189); free-core
  utilization with spares 51.4% base lane, 55.5% final lane, 57.9%
  ``dar_desc``; insertion delay 366.0 / 217.8 ps base lane, 367.9 / 222.9 ps
  final lane, 322.3 / 193.8 ps ``dar_desc`` (SS / FF); SLVT 9.5% / 11.8% of the
  block.

Spares per level (flow's ``spares.txt`` and ``check-targets``): base lane 23
clusters, 345 cells, 41.6 µm² (1.11%), farthest cell 14.6 µm; final lane 25,
375, 45.2 µm² (1.12%), 14.6 µm; ``dar_desc`` 18, 270, 32.5 µm² (1.31%), 24.6 µm
with 171 cells in channels left out; top 24, 360, 43.4 µm² (2.03%).

Pictures, spares marked in magenta, from this run:
``images/2026-12-23-release11-dar_lane-base-routed.png``,
``images/2026-12-23-release11-dar_lane-final-routed.png``,
``images/2026-12-23-release11-dar_desc-base-routed.png``,
``images/2026-12-23-release11-dar_top-base-routed.png`` (the final top is the
base top with the final lanes dropped in, and has no picture of its own).

Metal-only proof
----------------

``make metal-eco SIGNOFF_JOBS=6`` in the release run's clone and build
folder, started at 08:14 UTC, when every build of the release run had ended and
its two top sign-off runs and its own checks were still running; it built
nothing of the release (every stage found up to date) and built the variant. Its sign-off failed only on ``record``: ``runs/signoff.csv`` had
no row for the variant. A ``signoff run signoff/dar_lane_metal.toml --record``
on ``28314af`` in a second clone on the same build folder gave SIGNOFF PASS
(28 passed) and the rows (``e000f31``). ``make metal-eco SIGNOFF_JOBS=8`` then
ran again on ``e000f31`` in the release clone, after the release run had ended,
from 08:51 to 09:04 UTC (13 min; the variant was up to date, so only its
checks ran), with ``make`` exit 0.

- Change: ``spare_03_inv0`` and ``spare_03_inv1`` (7.0 µm away) in series into
  the data net of ``u_out.tail_address[0]`` (pin D).
- Routing session 1: 4 nets routed, the router's own count 0; the check found
  one corner spacing on M2 between ``_01639_`` and ``spare_03_tie`` at
  (11.399, 146.160) µm, one of 13 violations in the box. Session 2, with that
  blockage: 0 of 12.
- Nets rerouted: ``add_address[0]``, ``metal_eco_inverted``,
  ``metal_eco_restored``, ``spare_03_tie``; layers changed M1 to M4 and V1 to
  V3; clock nets unchanged: 728 of 728; no instance moved, resized or removed.
- ``metal-eco-negative``: the comparison failed a copy with one clock net's
  wires taken off, as it must.
- Flow report of the variant: setup +3.5 ps SS, hold +5.9 ps FF, insertion
  367.9 / 222.9 ps, as the released final lane.
- Sign-off of the variant (second run): SIGNOFF PASS, 29 passed; ``frozen``
  3 of 3 (base layers, pins, outline against the routed final lane), routing
  6 of 6, DRC 3 of 3, LVS 7 of 7, equiv 6 of 6, clocks 10 of 10; setup +3.5
  ps SS (``fill_data[113]`` to ``fwd_fill_data[113]``), hold +5.7 ps FF, as
  the released final lane.
- ``check-targets`` with the variant as the final lane: PASS 8 of 8, lane
  insertion 367.9 / 222.9 ps (SS / FF) against 365 / 222 ±10 ps.
- Flat timing of the final top with the variant's netlist and SPEF in the four
  lanes: PASS in func and shift at SS and FF; func setup +7.0 ps SS, hold +3.4
  ps FF (the same as the released final revision: the changed path has more
  than 700 ps of setup slack).
- Time: variant built in 6 min (08:14 to 08:20 UTC, first run); the checks of
  the second run 13 min.

The final lane's row in ``runs/signoff.csv`` was renewed after the release by
``signoff run signoff/dar_lane_final.toml --record`` on ``28314af`` on the
same build (SIGNOFF PASS, 28 passed): setup +3.5 ps in place of the record
build's -2.3 ps; the release run's ``record`` check had found its figures
within 2% of the old row.
