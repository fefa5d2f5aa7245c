Final revision and release runs
===============================

This run continues ``2026-12-21-release.rst`` in the same build folder: the
base levels are the databases built there, which ``make`` found up to date at
commit ``b85437f`` (``make build-dar_top`` ran no stage). Only the final lane
was built again, from its global route on, with the change below. Threads:
8 for the lane's stages, ``signoff run -j 4``.

Delay cells at global route (final lane)
----------------------------------------

The final lane's hold miss of ``2026-12-21-release.rst`` was already in its
global route, where the resizer's hold repair left it::

    dar_lane final after grt, mode func
    slow: setup WNS 5.1 ps, TNS 0.0 ps; hold WNS 5.9 ps, TNS 0.0 ps
    fast: setup WNS 51.9 ps, TNS 0.0 ps; hold WNS -33.2 ps, TNS -170.6 ps

The routed ECO that was to repair it after detailed routing did not route
clean in three trials. So the cells now go in before detailed routing:
``flow/tcl/grt_hold.tcl`` is the final lane's ``POST_GLOBAL_ROUTE_TCL``
(``GRT_LEVEL_dar_lane_final`` in ``flow/flow.mk``). After the stock repair it
times the global route's parasitics, and in front of each endpoint under
15 ps of hold (the flow's hold margin) it inserts delay cells one at a time,
by the deficit (``HB4xp67``, ``HB2xp67`` or ``BUFx2``, RVT), up to four an
endpoint, taking a cell out again if the endpoint's setup would fall under
20 ps. It then legalizes, routes the changed nets with
``global_route -end_incremental``, and sources ``grt_report.tcl``, the stage
hook of every level, whose slew and setup repair and summary follow. The
other levels' global route stage is unchanged, since each met hold there.

::

    grt_hold: 39 endpoints under 15 ps of hold
    grt_hold: grt_hold_1 HB4xp67_ASAP7_75t_R at u_match.match_u[27]$_DFF_P_/SI: hold 9.2 ps, setup 652.9 ps
    grt_hold: grt_hold_2 BUFx2_ASAP7_75t_R at u_match.match_u[27]$_DFF_P_/SI: hold 22.0 ps, setup 621.3 ps
    grt_hold: 43 delay cells
    dar_lane final after grt, mode func
    slow: setup WNS 5.1 ps, TNS 0.0 ps; hold WNS 27.7 ps, TNS 0.0 ps
    fast: setup WNS 51.9 ps, TNS 0.0 ps; hold WNS 15.0 ps, TNS 0.0 ps

The 43 cells are 9 ``HB4xp67``, 7 ``HB2xp67`` and 27 ``BUFx2``; no cell was
taken out for setup. Before the hook's own setup repair the worst setup
slack read -9.6 ps on 17 ``fwd_fill_data`` outputs; the same repair found 17
such endpoints in the earlier run without the new cells, and took them to
+5.1 ps here by 18 Vt swaps. The stage took 18 min 47 s, 9 of them in the new
loop.

The routed final lane
---------------------

``make build-dar_lane_final`` then ran detailed route, fill, the routed ECO
stages and the abstracts. Detailed routing took 2 h 7 min at 8 threads beside
the base sign-off runs, and ended clean (violations by pass: 8,200, 1,110,
866, 91, 25, 11, 11, 0). The routed ECO's Vt swaps took 66 cells to a faster
flavour for setup (the ``fwd_fill_data`` outputs) and none for hold, and
``eco_hold.tcl`` found nothing to do::

    eco: worst hold slack 10.6 ps on the extracted wires
    eco: no hold buffers needed
    eco: insertion delay 368.9 ps slow, 229.8 ps fast

The flow's final report on extracted parasitics::

    dar_lane final after final, mode func
    slow: setup WNS 5.0 ps, TNS 0.0 ps; hold WNS 20.9 ps, TNS 0.0 ps
    fast: setup WNS 52.2 ps, TNS 0.0 ps; hold WNS 10.6 ps, TNS 0.0 ps
    clk slow: 4644 registers, insertion mean 368.9 ps, min 326.3 ps, max 412.6 ps
    clk fast: 4644 registers, insertion mean 229.8 ps, min 190.6 ps, max 260.1 ps

So the endpoint that failed by 16.4 ps after the routed swaps in
``2026-12-21-release.rst`` now has its cells from global route, and the final
lane needed no routed ECO with new cells. Its insertion delay, 368.9 / 229.8 ps
(SS / FF), is inside the 365 / 222 ps ±10 ps targets; the base lane stands at
364.9 / 223.7 ps.

.. image:: images/2026-12-21-final-dar_lane-final-routed.png
   :width: 300px

The picture is the final lane's GDS from this run (``flow/gds_image.py``).
