Final lane insertion-delay trim by cuts of the tree
===================================================

This run continues ``2026-12-22-release.rst`` in the same build folder. Only
the final lane's routed ECO stages were run again, from its routed database
(``6_1_routed.odb``, not routed again), and the final top dropped in again.
Threads: 8 for the lane's stages; ``signoff run -j 4`` for the final lane and
``-j 6`` for the final top. A clean-checkout release run on the commit
before this change, ``99f0986``, ran beside it on the same machine; the
machine was shut down before that run ended, and none of its results were
kept.

Cause
-----

In ``2026-12-22-release.rst`` the routed final lane's mean register arrival
came out at 374.9 ps at SS and 234.7 ps at FF after the insertion-delay trim
(``eco_trim.tcl``), against the lane's 365 ps and 222 ps, ±10 ps. The trim
swaps only the buffers between the clock port and the tree's first fork (the
two root pad buffers), and it judges the slow corner alone. Both pad buffers
were SLVT already. SLVT hastens the slow corner about three times as much as
the fast one (below), so a tree that is late at both corners cannot be brought
inside both windows by the pad buffers alone. The later mean also moved the
top's input budgets, which sign-off and flat timing set at the mean register
arrival of the whole block, so that the final revision's flat timing read
-0.9 ps of setup on ``axi_arready`` to ``u_axi.axi_arvalid``.

A session on the routed database with its extracted wires (an ``openroad``
probe, not committed) swapped the tree below the fork to SLVT, one cut at a
time, where a cut is a set of buffers that every register's clock passes
exactly once. The clock tree below the two pad buffers forks into the main tree
(``clkbuf_0_clk``, 4,507 clock sinks) and the ``clk_regs`` chain
(``delaybuf_13_clk``, 453 sinks)::

    probe before: mean slow 375.0 fast 234.8, slow min 331.6 (-43.4) max 422.7 (+47.7)
    probe after clkbuf_0_clk delaybuf_13_clk: mean slow 363.9 fast 231.1, slow min 324.3 (-39.5) max 411.2 (+47.3)
    probe after clkbuf_1_1_0_clk clkbuf_1_0_0_clk delaybuf_14_clk: mean slow 358.9 fast 229.5, slow min 320.7 (-38.2) max 405.6 (+46.7)

Fix
---

``flow/tcl/eco_cut_trim.tcl`` is a routed ECO stage of the final lane only
(``ECO_CUT_TARGETS_dar_lane_final`` in ``flow/flow.mk``, set to the lane's
targets from ``scripts/targets.toml``). It runs after ``eco_trim.tcl`` and
before ``eco_port_skew.tcl``. Starting at the net that the last root buffer
drives, it swaps one cut after another to one flavour (SLVT when the corner
that is further off is late, RVT when it is early) and keeps a cut only when
the larger of the two deviations from the targets falls; it stops at the first
cut that does not help, or at a net that feeds anything but a buffer. Each swap
keeps the footprint and the wires, and goes into the trim list that
``eco_repair.tcl`` applies before its setup repair. The session set-up that it
shares with ``eco_port_skew.tcl`` is in ``flow/tcl/eco_session.tcl``.

``make REV=final lane-route lane-abstract`` on ``9538c40`` (the first attempt
stopped on a Tcl error in the stage's own log line, fixed before the commit)::

    eco: insertion delay 374.9 ps slow, 234.7 ps fast
    eco_cut: insertion delay 374.9 ps slow, 234.7 ps fast; targets 365.0 and 222.0 ps
    eco_cut: cut 1, 2 buffers to SL: clkbuf_0_clk delaybuf_13_clk; insertion delay 363.7 ps slow, 231.0 ps fast
    eco_cut: cut 2, 3 buffers to SL: clkbuf_1_1_0_clk clkbuf_1_0_0_clk delaybuf_14_clk; insertion delay 358.8 ps slow, 229.5 ps fast
    eco_cut: cut 3 (5 buffers) to SL gives 354.3 / 228.2 ps, no nearer; kept as it was
    eco: 8 leaf buffers to RVT; the earliest register is 38.2 ps before the mean 358.9 ps
    eco: before repair
    worst slack max -16.9
    eco: input229 to BUFx2_ASAP7_75t_SL on the path to fwd_fill_data[64] (-16.9 ps)
    eco: 48 cells swapped for setup
    eco: worst hold slack 9.3 ps on the extracted wires
    eco: no hold buffers needed

    dar_lane final after final, mode func
    slow: setup WNS 3.6 ps, TNS 0.0 ps; hold WNS 18.7 ps, TNS 0.0 ps
    fast: setup WNS 51.2 ps, TNS 0.0 ps; hold WNS 9.3 ps, TNS 0.0 ps
    clk slow: 4644 registers, insertion mean 358.9 ps, min 320.7 ps, max 405.6 ps
    clk fast: 4644 registers, insertion mean 229.5 ps, min 188.7 ps, max 256.9 ps

The setup misses before the routed repair are on the ``fill_data`` to
``fwd_fill_data`` feed-throughs, input port to output port, whose budgets do
not depend on the clock tree; the repair's SLVT swaps on their port buffers
met them, as in the run before (48 cells in both). The port skew stage swapped
the same eight ``clk_regs`` leaves to RVT as before.

Sign-off
--------

``signoff run signoff/dar_lane_final.toml -j 4 --record`` on ``9538c40``
(28 min)::

    PASS  frozen       3 of 3 items passed, 132 s
    PASS  clocks       10 of 10 items passed, 950 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dar_lane-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

From its ``clocks`` check: port skew in func 38.1 / 39.8 / 40.8 ps at SS /
TT / FF (at most 46.85 ps; 43.3 / 43.7 / 43.2 ps in the run before), on
``u_fill.write_data[252]``; clock slew 38.0 ps at TT (at most 60 ps). Setup
+3.6 ps at SS, hold +9.3 ps at FF (+8.8 ps before), IR drop 1.10% (1.03%
before), power 13.6 mW, ``[frozen]`` pins, pin order and outline against the
routed base lane: 0 changes.

``make build-dar_top_final`` then dropped this final lane into the routed base
top again (``dropin.tcl`` and the GDS merge; nothing of the top was built
again), and ``signoff run signoff/dar_top_final.toml -j 6 --record`` ran
after the final lane's run had written its report (70 min, DRC 4,164 s)::

    PASS  frozen       18 of 18 items passed, 172 s
    PASS  slack        30 of 30 items passed, 184 s
    PASS  lvs          7 of 7 items passed, 1461 s
    PASS  drc          3 of 3 items passed, 4164 s
    PASS  levels       2 of 2 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dar_top-final: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +13.0 ps at SS; hold +6.0 ps at FF in func and shift, now on the top's
own ``axi_rid[1]`` to ``u_axi.r_main_id[1]`` path, as in the base top (+2.2 ps
in the run before, on ``quad1_u[21]`` into ``u_lane1/quad_u[21]``, whose
lane side now clocks 5.3 ps earlier at FF); port skew 21.4 ps, clock slew
26.2 ps, IR drop 0.89%, power 112.9 mW, ``[frozen]`` against the routed base
top 18 of 18.

Own checks of the final revision
--------------------------------

``make scan-flush-final reset-x-final flat-timing-final check-targets-final``,
one after another, on these databases (commit ``9538c40``)::

    SCAN FLUSH PASS dar_lane: 4 of 4 chains and 4644 of 4644 flops flushed in 80 s
    SCAN FLUSH PASS dar_top: 24 of 24 chains and 23002 of 23002 flops flushed in 218 s
    RESET-X PASS
    flat_timing: summary func  slow setup WNS 11.7 TNS 0.0 (0)  hold WNS 11.2 TNS 0.0 (0)  unannotated 0  past feed-throughs 0  clocked 23014 unclocked 0 PASS
    flat_timing: summary func  fast setup WNS 175.8 TNS 0.0 (0)  hold WNS 6.9 TNS 0.0 (0)  unannotated 0  past feed-throughs 0  clocked 23014 unclocked 0 PASS
    flat_timing: summary shift slow setup WNS 430.6 TNS 0.0 (0)  hold WNS 11.2 TNS 0.0 (0)  unannotated 0  past feed-throughs 0  clocked 23014 unclocked 0 PASS
    flat_timing: summary shift fast setup WNS 665.5 TNS 0.0 (0)  hold WNS 6.9 TNS 0.0 (0)  unannotated 0  past feed-throughs 0  clocked 23014 unclocked 0 PASS
      PASS dar_lane-final slow: mean 358.9 ps (-6.1 ps), target 365.0 +/- 10.0 ps
      PASS dar_lane-final fast: mean 229.5 ps (+7.5 ps), target 222.0 +/- 10.0 ps
    Verdict: PASS, 8 of 8 checks pass

Flat timing's func setup at SS is +11.7 ps with four final lanes (-0.9 ps in
the run before, +6.1 ps with four base lanes). ``check-targets-final`` counts
136,962 cells with four final lanes (ratio 1.171), final lane free-core
utilization 54.9%, SLVT 13.0% of the final lane and 12.1% of the block. Both
rows of ``signoff/pending`` are met and were removed.

Open
----

- These runs are ``--record`` runs in a working build folder, not a
  ``--release`` run from a clean checkout. The clean-checkout run of release
  1.0, on ``10a17d8`` (this change and its record), is
  ``2026-12-22-clean.rst``.
- ``duplicates`` lists the trim-list loop of ``eco_session.tcl`` against the
  same loop in ``eco_repair.tcl``, and ``eco_trim.tcl``'s own session set-up;
  ``eco_repair.tcl`` and ``eco_trim.tcl`` are inputs of every level's routed
  ECO stage, so sharing the code there would run those stages again at every
  level.
- The cut trim shifts the ``clk_regs`` branch and the main tree by different
  amounts (one buffer each, different loads); its effect on skew is read only
  through sign-off's port skew and the flow's hold, as above.
