Clean-checkout release run: ``make signoff`` of both revisions
===============================================================

Each attempt below is one command on a fresh ``git clone`` of the repository
at the commit named, with ``build`` a link to an empty folder under
``/var/cache`` and nothing else present from earlier runs::

    make -j4 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6

``make signoff`` builds both revisions from synthesis to GDS (the final top
by its drop-in), runs ``signoff run --release`` on the five configurations and
then the project's own checks of both revisions, one after another. Threads:
8 for every stage of the lanes and the top, 4 for ``dar_desc`` (each level's
``NUM_CORES``), ``signoff run -j 6``. All attempts ran on this machine (15
cores, 48 GiB).

Attempt on ``99f0986``
----------------------

Started on 2026-12-22 at 06:41 UTC, beside the cut-trim runs of
``2026-12-22-cut-trim.rst``. The machine was shut down before it ended, and
its build folder and logs were lost with it. None of its results are used.

Attempt on ``10a17d8``: the drop-in stopped
-------------------------------------------

Started at 11:24 UTC, ended at 13:10 UTC with ``make`` exit 2. The
sign-off runs that did run, all with ``--release``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Finished
   * - ``dar_desc``
     - SIGNOFF PASS, 28 passed
     - +8.8 ps
     - +5.5 ps
     - 12:10
   * - ``dar_lane-base``
     - SIGNOFF PASS, 28 passed
     - +5.3 ps
     - +8.4 ps
     - 12:16
   * - ``dar_lane-final``
     - SIGNOFF PASS, 29 passed
     - +3.6 ps
     - +9.3 ps
     - 12:37
   * - ``dar_top-base``
     - SIGNOFF PASS, 29 passed (not counted, below)
     - +13.0 ps
     - +6.0 ps
     - 13:05

``build-dar_top_final`` then stopped in the drop-in's first step::

    cp: cannot stat '.../results/asap7/dar_top/base/6_final_slow.spef': No such file or directory
    make[1]: *** [flow/flow.mk:286: .../results/asap7/dar_top/final/6_final.gds] Error 1

Cause, from ``make.log`` and the stamp listings: the drop-in is a second
``make`` (``REV=final top-final-dropin``), which fingerprints every stage of
the base top again. The top's synthesis fingerprint (``flow/stage_hash.py``)
counted the partitions' LEFs by content, because ``ADDITIONAL_LEFS`` belongs
to every ORFS stage, and it skipped a named file that did not exist. In an
empty folder the top's synthesis starts at once, before the partitions are
routed, so the first fingerprint had no LEFs in it; the second had them
(``flow: synth changed`` at line 31,589 of the log). The second ``make``
therefore built the whole base top again from synthesis (12:39 to 13:10),
while the base top's sign-off was running on it, and reached the drop-in
before the top's report stage had written its SPEF files again. In a working
build folder the LEFs always existed, so this was never seen there. The base
top's SIGNOFF PASS of this attempt is not counted, because its inputs were
deleted and written again while it ran. The final top was not built or
signed off, and the own checks did not run.

Fix: ``a20a35e``. ``stage_hash.py`` counts files in ``ABSTRACT_DIR`` by name at
synthesis, which reads none of them (Yosys reads no LEF, and the partitions
are black boxes), and by content from the floorplan on, whose stamp already
waits for them. On the stopped attempt's build folder the top's synthesis
fingerprint is the same with ``build/abstract`` present and moved away. The
commit before it, ``55909b9``, had made the top's synthesis wait for the
LEFs instead; that would have routed both partitions before CI's early checks
of the top, so it was replaced before any run used it.

CI (``.ci/run`` with an empty ``HOME``, on a clean clone) passed on
``10a17d8`` beside this attempt.

Attempt on ``a20a35e``: release 1.0
-----------------------------------

Started at 14:18 UTC and ended at 16:08 UTC (1 h 50 min) with ``make``
exit 0. CI passed on the same commit beside it, in 11 min 36 s. The
drop-in's ``make`` found every stage of the base top up to date (no ``flow:
synth changed`` after the first minute of the log). Sign-off, all with
``--release``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Power
     - DRC, LVS, ``[frozen]``
     - Finished
   * - ``dar_desc``
     - SIGNOFF PASS, 28 passed
     - +8.8 ps
     - +5.5 ps
     - 54.4 mW
     - pass, pass, none
     - 15:07
   * - ``dar_lane-base``
     - SIGNOFF PASS, 28 passed
     - +5.3 ps
     - +8.4 ps
     - 12.9 mW
     - pass, pass, none
     - 15:12
   * - ``dar_lane-final``
     - SIGNOFF PASS, 29 passed
     - +3.6 ps
     - +9.3 ps
     - 13.6 mW
     - pass, pass, 3 of 3 (pins, pin order, outline against the base lane)
     - 15:35
   * - ``dar_top-base``
     - SIGNOFF PASS, 29 passed
     - +13.0 ps
     - +6.0 ps
     - 110.2 mW
     - pass (1,744 s), pass, none
     - 16:07
   * - ``dar_top-final``
     - SIGNOFF PASS, 30 passed
     - +13.0 ps
     - +6.0 ps
     - 112.9 mW
     - pass (1,772 s), pass, 18 of 18 against the base top
     - 16:08

Each run's ``record`` check passed: its figures are within 2% of
``runs/signoff.csv``, which holds the ``--record`` runs of
``2026-12-21-release.rst`` (base levels) and ``2026-12-22-cut-trim.rst``
(final lane and final top). The final summary of ``make signoff``::

    signoff: dar_lane exit 0 SIGNOFF PASS dar_lane-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff: dar_desc exit 0 SIGNOFF PASS dar_desc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff: dar_top exit 0 SIGNOFF PASS dar_top-base: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: dar_lane_final exit 0 SIGNOFF PASS dar_lane-final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: dar_top_final exit 0 SIGNOFF PASS dar_top-final: 30 passed; not applicable: lock, antenna, rebuilt, faults
    signoff: scan-flush exit 0 SCAN FLUSH PASS dar_top: 24 of 24 chains and 22178 of 22178 flops flushed in 120 s
    signoff: reset-x exit 0 reset-x: verdict PASS, 63 control signals known in reset and after release, log in build/reset/run/sim.log
    signoff: flat-timing exit 0 flat_timing: PASS
    signoff: check-targets exit 0 check_targets: verdict PASS
    signoff: scan-flush-final exit 0 SCAN FLUSH PASS dar_top: 24 of 24 chains and 23002 of 23002 flops flushed in 136 s
    signoff: reset-x-final exit 0 reset-x: verdict PASS, 63 control signals known in reset and after release, log in build/reset/final/sim.log
    signoff: flat-timing-final exit 0 flat_timing: PASS
    signoff: check-targets-final exit 0 check_targets: verdict PASS

``lock`` is not applicable in every run: the clean clone has no locked
limits beside it to compare with, and the limits it carries are its own
copies under ``signoff/``.

Own checks, from their logs in the run's ``build/signoff/``::

    flat_timing: summary func  slow setup WNS 6.1 TNS 0.0 (0)  hold WNS 11.2 TNS 0.0 (0)  unannotated 0  past feed-throughs 0  clocked 22190 unclocked 0 PASS
    flat_timing: summary func  fast setup WNS 183.0 TNS 0.0 (0)  hold WNS 6.9 TNS 0.0 (0)  unannotated 0  past feed-throughs 0  clocked 22190 unclocked 0 PASS
    flat_timing: summary func  slow setup WNS 11.7 TNS 0.0 (0)  hold WNS 11.2 TNS 0.0 (0)  unannotated 0  past feed-throughs 0  clocked 23014 unclocked 0 PASS   (final)
    flat_timing: summary func  fast setup WNS 175.8 TNS 0.0 (0)  hold WNS 6.9 TNS 0.0 (0)  unannotated 0  past feed-throughs 0  clocked 23014 unclocked 0 PASS   (final)
    SCAN FLUSH PASS dar_lane: 4 of 4 chains and 4438 of 4438 flops flushed in 41 s
    SCAN FLUSH PASS dar_desc: 4 of 4 chains and 2139 of 2139 flops flushed in 29 s
    SCAN FLUSH PASS dar_lane: 4 of 4 chains and 4644 of 4644 flops flushed in 51 s   (final)
      PASS dar_lane-base slow: mean 364.9 ps (-0.1 ps), target 365.0 +/- 10.0 ps
      PASS dar_lane-base fast: mean 223.7 ps (+1.7 ps), target 222.0 +/- 10.0 ps
      PASS dar_lane-final slow: mean 358.9 ps (-6.1 ps), target 365.0 +/- 10.0 ps
      PASS dar_lane-final fast: mean 229.5 ps (+7.5 ps), target 222.0 +/- 10.0 ps
      PASS dar_desc slow: mean 317.3 ps (-2.7 ps), target 320.0 +/- 10.0 ps
      PASS dar_desc fast: mean 195.3 ps (-3.7 ps), target 199.0 +/- 10.0 ps

(The "(final)" marks are added here; the lines are otherwise as printed.)
The shift mode of flat timing passes in both revisions (hold +11.2 ps at SS,
+6.9 ps at FF). ``check-targets`` passes 8 of 8 in each revision; free-core
utilization: lane 50.7% base and 54.9% final, ``dar_desc`` 56.7%.

The base top's flow report on extracted parasitics::

    dar_top base after final, mode func
    slow: setup WNS 13.0 ps, TNS 0.0 ps; hold WNS 11.2 ps, TNS 0.0 ps
    fast: setup WNS 194.9 ps, TNS 0.0 ps; hold WNS 6.9 ps, TNS 0.0 ps
    clk slow: 2116 registers, insertion mean 461.7 ps, min 442.4 ps, max 483.1 ps
    clk fast: 2116 registers, insertion mean 283.2 ps, min 270.3 ps, max 299.4 ps

Every figure above equals the figure of the earlier runs it repeats, so the
flow reproduced them from an empty folder at the same thread counts.

.. image:: images/2026-12-22-clean-dar_top-base-routed.png
   :width: 480px

.. image:: images/2026-12-22-clean-dar_lane-final-routed.png
   :width: 300px

The pictures are the base top's and the final lane's GDS from this run
(``flow/gds_image.py``).

Hand-off views
--------------

``make handoff`` in the same clone after the run (16:38 to 16:39 UTC, exit 0)
found every stage up to date, rebuilt nothing, and collected the views::

    handoff: PASS 47 views in build/handoff, manifest build/handoff/manifest.json

The manifest names commit ``a20a35e`` with a clean tree. The views are not
committed.

Open
----

- The two stopped attempts above are kept as records only; none of their
  figures is used for release 1.0.
- ``make handoff-negative`` in the same clone: "the manifest failed on the
  missing and the empty view, as it must". It is not part of CI.
