Checked top: descriptor check in metal alone
============================================

This record covers the first build of the checked state on 2026-12-23, from
10:25 UTC. The checked state is the final revision with a descriptor check in
the top (``doc/spec.rst``, descriptor check and the checked top), made on
spares of release 1.1's routed final top. The runs below are development runs
in the build folder of the release 1.1 run (``2026-12-23-release11.rst``), not
a clean-checkout release run, so they are not release 1.2.

A new checkout in an old build folder
-------------------------------------

The first ``make checked-patch`` ran from a new checkout at another path than
the release 1.1 clone whose build folder it used. Every stage fingerprint names
files by absolute path, so every synthesis stamp changed, and ``make`` rebuilt
the base top's synthesis and the base lane from synthesis. The run was stopped
in the base lane's routed ECO stage, 37 minutes in. The base lane's
``6_final`` files were lost. The final top (the start of the checked top), the
final lane, ``dar_desc``, the base top's routed database, the abstracts and the
partition layouts were not touched (their dates are those of the release run),
and their databases were copied aside before any further step. Every later
development run named the final top's GDS as old (``make -o``).

The base lane is therefore missing from this build, and the block targets of
the checked state fail here on the two base-lane rows, which they measure for
the whole block. The release run on an empty build folder does not have this
problem.

The patch
---------

``flow/metal_eco_top.py`` first checked its eleven-gate template against the
final and the checked synthesis::

    u_axi.reply_error$ final: 50 cells, 30 inputs
    u_axi.reply_error$ checked: 62 cells, 40 inputs
    u_axi.reply_error$ differs in 0 of 65536 patterns
    u_axi.error_valid$ final: 50 cells, 29 inputs
    u_axi.error_valid$ checked: 58 cells, 39 inputs
    u_axi.error_valid$ differs in 0 of 65536 patterns
    functional load of _02278_: _20274_/A1
    scan load kept on _02278_: hold4453/A

``_02278_`` is the QN net of ``u_axi.r_main_error``. Its one functional load
is the AO21 that feeds both changed registers, and ``hold4453`` feeds only the
scan input of ``u_axi.r_skid_error``, so it stays. With a template of one more
NAND2 in place of the two majority gates, the patch needed three clusters, and
the fifth NAND2 went to ``spare_21`` or ``spare_14``, 47 µm or more from both
other clusters. The majority gates with a tied input keep it to two:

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

``spare_08`` stands beside the read reply registers (``r_main_data[49:40]``
at x 6.5 to 8.4 µm, y 93.2 to 96.1 µm), and ``spare_13`` 15 µm under the
AO21 at 14.1, 64.0 µm. Budget and routed timing through the new net
``descriptor_check_failed_n``, func mode:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup SS, estimate
     - Setup SS, routed
     - Hold FF, estimate
     - Hold FF, routed
   * - ``u_axi.reply_error``
     - +480.2 ps
     - +549.0 ps
     - +76.2 ps
     - +55.6 ps
   * - ``u_axi.error_valid``
     - +482.2 ps
     - +549.9 ps
     - +77.9 ps
     - +57.3 ps

The routing session held 18,469 nets as 615,989 special shapes and routed the
24 changed nets with no router violation. The router's DRC on the spliced
wiring found 8 violations in the checked box, none with a changed net: two
untouched nets, ``_01837_`` and ``net375``, each with a spacing and
end-of-line marker on M2 at y 103.75 µm, 0.3 µm inside the box's edge. They
stand in the start as well, and the sign-off DRC of the checked top passed, so
they were not followed further. One routing session sufficed. The comparison
with the start (``metal_eco.txt``):

.. code-block:: text

    nets compared: 18915
    nets rerouted: 24
    layers changed: M1, M2, M3, M4, M5, V1, V2, V3, V4
    clock nets: 231, changed: 0
    instances moved, resized or removed: 0, added: 0
    metal_eco_compare: PASS

The rerouted nets are the ten ``r_main_data[49:40]`` QN nets and the error
bit's (new loads), the eleven new nets, and the two clusters' tie nets (loads
taken off). So the masks that change are M1 to M5 and V1 to V4; the base
layers, M6, M7 and the upper vias do not.

.. image:: images/2026-12-23-checked-dar_top-checked-change.png
   :width: 480px

The changed area: used spares in white, rerouted wires in red, and the two
clusters' outlines in magenta. The whole top with the same marks is
``images/2026-12-23-checked-dar_top-checked-routed.png``.

Sign-off
--------

``signoff run signoff/dar_top_checked.toml -j 6`` on the built checked top
(commit ``8fde9d4`` with the bench of the working tree at the time) gave
SIGNOFF FAIL with 30 checks passed and one failed, ``record``, because
``runs/signoff.csv`` had no row for ``dar_top-checked`` yet. ``frozen`` passed
4 of 4 (``base_layers``, ``clock_tree``, ``pins``, ``outline``; cells added,
removed, resized and moved 0, nets rerouted 24), as did ``equiv`` and ``rtl``
(6 of 6 each), ``gatesim``, ``drc`` (1,427 s), ``lvs`` and ``levels``. Worst
setup +16.5 ps at SS on ``u_miss.state[0][2]`` to ``u_miss.slot[0][11]``, and
worst hold +1.9 ps at FF in func and shift on ``u_lane0/miss_handle[11]`` to
``u_miss.request_handle[0][11]``, as in the final top. Power 112.8 mW. The
``mutants`` check passed at 93.3% with three survivors, listed below.

Once the bench of the checked state was committed (``b64d6f4``),
``signoff run signoff/dar_top_checked.toml -j 8 --record`` on the same built
checked top gave SIGNOFF PASS with 30 checks passed (DRC 1,358 s, mutants 93.3%
with the same three survivors), and wrote the configuration's rows into
``runs/signoff.csv`` (``7937b86``). The figures are those of the run above:
setup +16.5 ps, hold +1.9 ps, 24 nets rerouted, 112.8 mW.

Own checks of the checked state on this build: scan flush PASS (24 of 24 chains,
23,002 flops, 142 spare flops apart), reset-x PASS, flat timing of the checked
top with four final lanes and ``dar_desc`` PASS (func setup +7.0 ps at SS, hold
+3.4 ps at FF, shift passes), ``check-targets-checked`` FAIL only on the two
rows of the missing base lane (the checked top counts 15,602 cells with the 11
used spares as design cells, and 349 free spares apart).

The final top's worst hold
--------------------------

The +1.9 ps path leaves lane 0 at ``miss_handle[11]`` and ends at
``u_miss.request_handle[0][11]``. In the final lane's own timing at FF (its
netlist and SPEF, ideal clock port), the launching register
``u_match.miss_handle[11]`` is clocked at 191.9 ps through four delay buffers
of the ``clk_regs`` padding chain (``delaybuf_13`` to ``16``) and leaf
``clkbuf_leaf_30``, and the output leaves the lane at 248.0 ps. In the base
lane the same register is clocked at 216.1 ps through five (``delaybuf_16`` to
``20``) and the output leaves at 277.1 ps. The top's side is the same in both
revisions: the lane's clock pin is reached at 71.3 ps, and the capturing
register at 297.8 ps through the top's register padding chain and its tree.
So the margin is set by the final lane's shorter padding on that branch, which
puts this register about 31 ps ahead of the lane's mean FF insertion (222.9
ps) while staying within the lane's port skew limit. The change touches
neither side, and the checked top's hold on the path is +1.9 ps, unchanged.

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone of ``7937b86`` passed in 9
min 0 s, with the checked design's source checks (``lock``, ``design``,
``bench``, ``coverage``, ``mutants``) as a sixth job. An earlier clean clone
failed the final lane's job: it and the checked job both made the final RTL
copy at once, and one ``patch`` ran on the other's half-made copy. ``make ci``
now makes both copies before it starts the jobs (``dff2241``).

Weaknesses and items not done
-----------------------------

* ``mutants`` survivors in the checked state: mutant 26 (``descriptor[48]``
  stuck at 0 in the decoder's ``swizzle == 2'd3``, which turns mode 3 into 0)
  survives, and by reasoning no run of the checked state can kill it, because
  the top no longer passes a swizzle-3 descriptor to ``dar_desc``. Mutants 12 (``!stream_next`` stuck at 1 in
  ``reply_ready``) and 91 (``copy_start`` stuck at 1 in ``u_apb``) survive too.
* The 8 markers of the router's DRC near the box's edge were not traced.
* The release run (clean checkout, every configuration with ``--release``),
  ``make checked-start-check`` on its build and ``make handoff`` were not run.
  The change list and the checked top's spare list were written by their
  scripts on this build (11 used, 349 free), outside ``make handoff``.
* ``check-targets-checked`` was not seen to pass whole here, for want of the
  base lane.
* ``make checked-start-check`` was tried on the release 1.1 clone against the
  build of an earlier release 1.1 attempt (``0591bdf``, the same inputs for
  synthesis, floorplan and placement): every stamped stage of the final lane
  and ``dar_desc`` had equal inputs, and the final top equalled its saved copy
  in cells, places, connections and wiring. Taking the checked top as the
  start failed on its 24 rewired nets, as it must.
