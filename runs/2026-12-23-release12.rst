Release 1.2: the checked state, released
========================================

This record covers the work of 2026-12-23 from 14:51 UTC: one fix of
``make checked-start-check``, the clean-checkout release run of all six
configurations on ``c61449a``, the start check of the checked top against
release 1.1, and the hand-off. The development runs of the checked state are in
``2026-12-23-checked.rst``.

The start check's test of flow.mk
---------------------------------

A dry run of ``make checked-start-check`` on the development build failed at
its first step: the test "``flow/flow.mk`` has lost no line since ``28314af``"
found the 11 lines of the lane's metal-only routing loop, which became the
shared ``metal_route`` define when the checked top's stage was added. That
recipe belongs to the lane's metal-only variant (``make metal-eco``), which is
no base or final stage. The test is now ``scripts/flow_mk_check.py``
(``c61449a``): lines may leave ``flow.mk`` only from that recipe, only as the
body of ``metal_route`` with the call's arguments put in, and the recipe must
call it; every other change must be an added line. ``make checked-start-check``
runs it on release 1.1's ``flow.mk`` and then on a copy of the current file
without ``dar_desc``'s stage rules, which must fail.

A first release run had started shortly before 15:00 UTC on ``6928ec7``. It was stopped
about ten minutes in, in the partitions' synthesis and floorplans, and its
clone and build folder were removed, so that the release run would run on the
commit that holds the fixed check.

Release run on ``c61449a``
--------------------------

A clean clone of ``c61449a`` with ``build`` a link to an empty folder under
``/var/cache``, an empty ``HOME``, and one command::

    make -j4 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6

Started at 15:06:00 UTC; ``make`` ended at 17:42:10 UTC with exit 0 (2 h 36
min). It built both revisions from synthesis to GDS as in release 1.1, then
the checked RTL copy, its synthesis, the patch on spares and the metal-only
stage of the checked top, ran ``signoff run --release`` on all six
configurations and the own checks of the three states. Every configuration
gave SIGNOFF PASS, each within 2% of ``runs/signoff.csv`` (the ``record`` check
of ``--release``), DRC and LVS of the tops included.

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
     - SIGNOFF PASS, 29 passed, DRC (2,006 s) and LVS included
     - +16.5 ps, func, ``u_miss.state[0][2]`` to ``u_miss.slot[0][11]``
     - +5.7 ps, func and shift, ``axi_rid[2]`` to ``u_axi.r_skid_id[2]``
     - 110.26 mW
   * - ``dar_lane`` final
     - SIGNOFF PASS, 29 passed (``[frozen]`` 3 of 3)
     - +3.5 ps, func, ``fill_data[113]`` to ``fwd_fill_data[113]``
     - +5.7 ps, func, ``quad_u[25]`` to ``u_input.skid_quad[85]``
     - 13.55 mW
   * - ``dar_top`` final
     - SIGNOFF PASS, 30 passed (``[frozen]`` 18 of 18 against the base top),
       DRC (1,995 s) and LVS included
     - +16.5 ps, func, same path
     - +1.9 ps, func and shift, ``u_lane0/miss_handle[11]`` to
       ``u_miss.request_handle[0][11]``
     - 112.76 mW
   * - ``dar_top`` checked
     - SIGNOFF PASS, 30 passed (``[frozen]`` ``base_layers``,
       ``clock_tree``, ``pins``, ``outline`` 4 of 4 against the final top,
       0 changes each), DRC (2,036 s) and LVS included
     - +16.5 ps, func, same path
     - +1.9 ps, func and shift, same path as the final top
     - 112.77 mW

The checked top's ``equiv`` and ``rtl`` passed 6 of 6 each against its own
synthesis and the checked Verilog, and ``gatesim`` 24 of 24 with the checked
vectors. Coverage of the checked top 98.7% of lines (1,077 of 1,091) and 98.8%
of branches (407 of 412). Mutants: every top 93.3% and 95% (28 of 30 and 19 of
20), base and final lanes 100% and 85%, ``dar_desc`` 96.7% and 95%. IR drop:
base lane 0.31% VDD / 0.41% VSS, final lane 0.31% / 1.51%, ``dar_desc`` 1.47% /
1.30%, each top 0.90% / 0.76%.

Own checks (inside the run, all exit 0):

- scan flush: base 22,178 of 22,178 flops in 24 chains, 134 spare flops not
  shifted; final and checked 23,002 of 23,002, 142 spare flops;
- reset-x: PASS in all three states, 63 control signals;
- flat timing with four lanes and ``dar_desc``: PASS in func and shift at SS
  and FF in all three states; func setup +7.0 ps at SS in each, hold +6.2 ps
  (base), +3.4 ps (final and checked) at FF; 22,190 / 23,014 / 23,014
  registers clocked, 0 unclocked;
- check-targets: PASS 8 of 8 in each state; cells without spares 129,495
  (base, ratio 1.107), 137,011 (final, 1.171), 137,022 (checked, 1.171, with
  the 11 used spares among the design's cells) and with spares 131,505 /
  139,141 / 139,141 (the checked state counts 2,119 free spares apart);
  insertion delay 366.0 / 217.8 ps base lane, 367.9 / 222.9 ps final lane,
  322.3 / 193.8 ps ``dar_desc`` (SS / FF).

The checked top in this run
---------------------------

The patch script's template check gave 0 differing patterns at
``u_axi.reply_error`` and ``u_axi.error_valid`` against the checked synthesis,
and ``make checked-patch-negative`` failed the fault that leaves the format's
upper bits out (3,237 patterns differ), as it must. It chose the same 11
spares as the development run, in two clusters of the west arm:

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Place (µm)
     - Use
   * - ``spare_08_nand21``
     - NAND2x1
     - 2.484, 95.040
     - ``format_high``
   * - ``spare_08_nand20``
     - NAND2x1
     - 2.160, 95.040
     - ``format_middle``
   * - ``spare_08_nor20``
     - NOR2x1
     - 2.808, 95.040
     - ``format_upper_zero``
   * - ``spare_08_nor21``
     - NOR2x1
     - 3.132, 95.040
     - ``format_top_both``
   * - ``spare_08_maj0``
     - MAJx2
     - 2.754, 95.310
     - ``format_top_zero``
   * - ``spare_08_oai210``
     - OAI21x1
     - 1.188, 95.310
     - ``swizzle_error_n``
   * - ``spare_13_nand20``
     - NAND2x1
     - 14.094, 48.600
     - ``format_low_pair``
   * - ``spare_13_maj0``
     - MAJx2
     - 14.688, 48.870
     - ``format_low_zero``
   * - ``spare_13_aoi220``
     - AOI22x1
     - 13.554, 48.870
     - ``format_low_valid``
   * - ``spare_13_nand21``
     - NAND2x1
     - 14.418, 48.600
     - ``format_invalid``
   * - ``spare_13_nor20``
     - NOR2x1
     - 14.742, 48.600
     - ``failed_n``

Budget before routing (placement estimates) +480.2 ps setup SS and +76.2 ps
hold FF at ``u_axi.reply_error`` (+482.2 / +77.9 ps at ``u_axi.error_valid``);
routed +549.0 / +55.6 ps (+549.9 / +57.3 ps). One routing session. The stage's
comparison with its start (``metal_eco.txt``)::

    nets compared: 18915
    nets rerouted: 24
    layers changed: M1, M2, M3, M4, M5, V1, V2, V3, V4
    clock nets: 231, changed: 0
    instances moved, resized or removed: 0, added: 0
    metal_eco_compare: PASS

The rerouted nets are the ten ``r_main_data[49:40]`` QN nets ``_01586_`` to
``_01595_``, the error bit's ``_02278_``, the eleven ``descriptor_check_*``
nets and the two clusters' tie nets ``spare_08_tie`` and ``spare_13_tie``.
The masks that change are M1 to M5 and V1 to V4.

The release run's checked top equals the development run's: the same
comparison with the development build's checked top as the start found 0 nets
rerouted, 0 layers changed and 0 instances changed (it reports FAIL there only
because it wants at least one changed net), and the two pictures that the stage
draws came out byte for byte equal to those committed with the development
record, ``images/2026-12-23-checked-dar_top-checked-routed.png`` (the whole
top, used spares and rerouted wires marked) and
``images/2026-12-23-checked-dar_top-checked-change.png``:

.. image:: images/2026-12-23-checked-dar_top-checked-change.png
   :width: 480px

Used spares in white, rerouted wires in red, the two clusters in magenta.

The start equals release 1.1's final top
----------------------------------------

``make checked-start-check`` in the release clone, with release 1.1's final top
database saved from the release 1.1 run (``2026-12-23-release11.rst``) and the
stage stamps of the build of release 1.1's first attempt (clone of
``0591bdf``, whose synthesis, floorplan and placement inputs are those of
``28314af``; the two commits differ only in ``flow/tcl/eco_hold.tcl``,
``flow/tcl/eco_apply.tcl``, ``flow/flow.mk`` and ``doc/spec.rst``), exit 0:

- ``git diff 28314af`` over every input of the base and final stages (RTL,
  constraints, the lane patch, ``flow/common.mk``, the level configurations,
  ``flow/floorplan.py``, ``flow/stage_hash.py``, ``flow/tcl``,
  ``flow/gds_image.py``, ``scripts/targets.toml``): no difference;
- ``flow_mk_check``: PASS, 11 lines of the lane's metal-only stage became its
  call of ``metal_route``, equal after expansion, every other change an added
  line; the copy without ``dar_desc``'s stage rules failed, as it must;
- stage inputs, folders named alike: PASS for synthesis, floorplan and
  placement of ``dar_lane`` base (164, 177, 156 lines), ``dar_lane`` final
  (166, 178, 158), ``dar_desc`` (159, 173, 152) and ``dar_top`` base (201,
  208, 174);
- the final top against release 1.1's: 76,993 cells, 0 differ in master,
  place or orientation; 18,904 nets, connections differ on 0, wiring on 0;
- negative: the checked top taken as the start failed on its 24 rewired nets,
  as it must.

The same script, run by hand on the release 1.1 run's own build folder for the
levels whose stamps that folder still holds from that run (``dar_lane`` final
and ``dar_desc``; its base lane and base top synthesis were rebuilt by the
accident of ``2026-12-23-checked.rst``), passed all six stages and the final
top again. ``flow/metal_eco_compare.py`` with the saved release 1.1 databases
as the start found 0 nets rerouted, 0 layers changed, 0 clock nets changed and
0 instances changed for this run's ``dar_lane`` final (26,355 nets),
``dar_desc`` (19,631), ``dar_top`` base and ``dar_top`` final (18,904 each);
it reports FAIL on each only because it wants a changed net. The base lane's
release 1.1 database was not saved, so the base lane was compared through its
stage inputs only.

Hand-off
--------

``make handoff`` in the release clone, exit 0 (2 min): 62 views in
``build/handoff`` with ``manifest.json`` (commit ``c61449a``, clean tree). The
``dar_top-checked`` folder holds the checked top's views, its spare list (11
used by the change, each with its use and output net, 349 free), and
``dar_top_changes.txt``: the 11 spares with their places, the 24 nets, layers
and masks M1 to M5 and V1 to V4, clock nets 231 with 0 changed, instances 0
changed. ``make handoff-negative`` exit 0: the manifest failed on a missing
view, an empty view and a missing note, the spare list on a file that is no
database, and the change list on a used spare whose output net was not
rerouted, each as it must.

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone of ``e6af4b9`` (release
1.2's commit plus this record, the README and docs) passed with exit 0 in 10
min 41 s.

Items not done
--------------

- ``runs/signoff.csv`` was not renewed: the release run's ``record`` checks
  found every configuration within 2% of its rows (base and final rows from
  the release 1.1 record runs, ``dar_top-checked`` from the development
  ``--record`` run).
- The weaknesses of ``2026-12-23-checked.rst`` stand: mutant survivors 12, 26
  and 91 in the tops (26 cannot be killed in the checked state, by reasoning),
  the 8 router DRC markers near the check box's edge on two untouched nets were
  not traced, each format code is tried in one quad, and the case of an error
  reply and an invalid descriptor in the same reply rests on random data.
