Run engine_route_8: the routability loop back, with its inflation bounded
========================================================================

The engine was placed again from run ``engine_route_5``'s floorplan (the
same synthesis, commit acb3e3f, and supply mesh), as flow variant ``r8``
beside ``base``, on the partition views of run ``route_4``, with
``FLOW_THREADS=4`` for placement and the tree and 8 from global routing on.

Why
---

Run ``engine_route_3`` had placed with the routability loop, which diverged
and went back to its snapshot, and its global routing ended with no
overflow. Runs ``engine_route_5`` to ``engine_route_7`` placed without the
loop, because it had diverged with no snapshot to go back to, and their
global routing kept 330 to 11,557 overflowed tracks at the partitions' west
edges, which detailed routing could not clear (``runs/engine_route_5.rst``:
525 violations after 15 iterations). The loop had inflated the cells by
+124% (``engine_route_4``) and +211% (``engine_route_5``) before diverging.

Placement
---------

``GPL_ROUTABILITY_DRIVEN = 1`` with ``GLOBAL_PLACEMENT_ARGS =
-routability_max_inflation_ratio 1.5 -routability_inflation_ratio_coef
1.5``. The loop ran its rounds, did not reach its congestion target, and
went back to its best one::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [WARNING GPL-0999] Revert to iter: 5239 overflow: 0.194 HPWL: 385245058
    [INFO GPL-1012] Total routability artificial inflation: 5062.69 (+202.77%)

The flow's estimate after placement (``place_summary.txt``): setup -1.3 ps
at SS, hold +0.6 ps at FF, 21,421 cells, SLVT 16.8%. The tree step::

    Post-CTS: 194 registers got a clock buffer of their own, 0 port registers kept on their leaf
    Post-CTS: u_slice0/core_clk driven from a buffer beside it, clock slew 126.2 to 29.7 ps
    Post-CTS: port ring_clk drove loads up to 76.8 um away, now a buffer beside it, slew at clkbuf_0_ring_clk/A 84.8 to 46.0 ps

The layout picture of the tree database (``engine_route_8_cts.png``) shows
the spine's logic spread along the whole stack, with the query broadcast
region beside the merge; in run ``engine_route_5`` it had packed around the
merge (30 to 60% cell density between y = 120 and 280 um).

Global routing probe
--------------------

``make grt-probe-kva_engine`` (``global_route_probe.tcl``, five congestion
iterations) on the tree database::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              624040        111773           17.91%             0 /  0 /  0
    M3              797954        324001           40.60%             0 /  0 /  0
    M4              604131        106856           17.69%             0 /  0 /  0
    M5              588453        210216           35.72%             0 /  0 /  0
    M6              371259         32183            8.67%             1 /  0 /  3
    M7              940357        116531           12.39%             0 /  1 /  3
    Total          3926194        901560           22.96%             1 /  1 /  6

against 1,091 overflowed tracks (460 on M6, 213 on M2) for run
``engine_route_5``'s tree database, and 562,696 um of wire against
603,487 um. The bounds went into ``flow/kva_engine/config.mk``.

Global and detailed routing
---------------------------

``make route-kva_engine``'s global routing stage (``global_route_congested.tcl``,
30 congestion iterations) ended with no overflow (871,025 of 3,926,194
resources used). Detailed routing (stock stage, 8 threads) ended with no
violation after 14 iterations in 32 minutes, where run ``engine_route_5``
stood at 525 after 15 iterations and 2 hours 25 minutes::

    8983, 2171, 1637, 481, 269, 234, 181, 146, 137, 119, 108, 107, 99, 0

The routed layout (``engine_route_8_routed.png``, the database before the
repair after routing) shows the spine's routing and the partial results of
slices 0 and 3 on M7 over slices 1 and 2.

Repair after routing
--------------------

The repair's first reading on the extracted wires::

    Route repair before: setup -27.3 ps (TNS -255.0 ps), in func -24.0 ps, hold -7.1 ps, slew misses 666 (clock-tree pins over 120 ps: 0), capacitance misses 0

Its first attempt upsized 2,083 of the 2,220 drivers over its 84 ps target
(120 ps less the engine's 30% slew margin), added 401 repeaters and 130
hold buffers, and then stopped in legalization (``DPL-0036``): 21 repeaters
of wires across the partitions found no place, because the repair's
legalization did not take the engine's ``DETAIL_PLACEMENT_ARGS`` (a reach of
500 by 170 um, to the nearest channel). It now does, and the repair was
started again. Its first pass then legalized every cell (no cell is locked
in the A0 repair) and read::

    Route repair pass 1: 531 cells added, 0 removed, 2125 resized, 2868 moved of 31820 (9.01%)
    Routing again: 4255 cells changed; 9727 nets lose their wires (3733 of them only beside a changed cell), 17478 keep them

and its incremental global routing of those 9,727 nets had not ended after
45 minutes on one core when the round's time ran out, so no repaired,
finished or signed-off engine database exists for this run. The engine's
figures in the README remain those of run ``engine_route_3``.

For the next attempt:

* The upsizing read 2,220 nets over its target of 84 ps, the engine's 30%
  slew margin, which was set for estimated slews; on routed wires the
  reading is exact, and a target nearer the limit (or A1's 81 ps) would
  touch far fewer drivers.
* With no cell locked, legalization moved 2,868 cells and so 9,727 nets
  lost their wires. Locking the unchanged cells, as the A1 ECO does, keeps
  the changes local.
* The incremental global routing of the stock stage was already slow on
  this design (80 minutes for 16,000 nets in run ``engine_route_5``); a
  whole global route of the destroyed nets, or the A1 ECO's smaller
  changes, avoids it.
* ``5_2_route.odb`` (the clean detailed route) and ``5_2_route_unrepaired.spef``
  are kept in the build folder of variant ``r8``.
