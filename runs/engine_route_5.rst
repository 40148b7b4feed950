Runs engine_route_5 to engine_route_7: the engine with the current RTL
=====================================================================

The engine was built from synthesis at commit acb3e3f and the flow changes
after it (``FLOW_THREADS=8``), on the partition views of runs ``full_1``
(slice) and ``route_3`` (merge): the RTL with the two-entry output stage and
both scoreboard changes, the supply mesh and bump map of run
``engine_ir_1``, a ``BUFx12f`` beside each partition clock pin, a buffer
beside each clock port whose loads stand over 20 um away, and the query
broadcast registers alone in the broadcast region (run ``engine_route_4``
had the append registers there as well and did not route). Runs
``engine_route_6`` and ``engine_route_7`` branched from its floorplan to
try two placements and were stopped in global routing.

Placement
---------

With the routability loop on, as in run ``engine_route_3``, global
placement diverged after its second timing-driven step::

    [INFO GPL-1012] Total routability artificial inflation: 5291.84 (+211.95%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Run ``engine_route_3`` had diverged at the same step and gone on from a
snapshot (``GPL-0999 Revert to iter: 8484``). The engine therefore places
without the routability loop. Placement then ended at +1.1 ps setup at SS
and +0.5 ps hold at FF in the flow's estimate (``place_summary.txt``), and
the tree step reported::

    Post-CTS: port core_clk drove loads up to 37.3 um away, now a buffer beside it, slew at wire24309/A 40.4 to 17.2 ps
    Post-CTS: port ring_clk drove loads up to 82.2 um away, now a buffer beside it, slew at clkbuf_0_ring_clk/A 93.0 to 52.3 ps
    Post-CTS: u_slice3/core_clk driven from a buffer beside it, clock slew 93.9 to 28.8 ps

Global routing
--------------

Without the routability loop the top's logic packs around the merge: cell
density in the 40 um spine was 30 to 60% between y = 120 and 280 um and
under 25% elsewhere. Global routing kept overflow after 30 extra
iterations:

============================ ========== ============================== ==========
Run                          iterations overflow, where                 outcome
============================ ========== ============================== ==========
engine_route_5 (density 0.55) 30        628, x = 40 to 60 um over the   taken on
                                        partitions' west edges, y = 120
                                        to 320 um; 495 on M6
engine_route_6 (density 0.30) 30 + 25   423 at iteration 10, then 330   stopped
                                        to 380 after the router gave up
                                        a clock net's rule; at the
                                        query region (x = 20 to 40 um)
engine_route_7 (region at 4%) 15        11,557, x = 40 to 60 um, y =    stopped
                                        120 to 260 um
============================ ========== ============================== ==========

The lower density moved the overflow from the partitions' edges into the
query region, and the taller region spread the broadcast registers along
more of the partitions' edges, where the broadcast nets meet their pins.
Neither cleared it, so run ``engine_route_5`` goes on with its global
routes and leaves the overflow to detailed routing.

The stock global routing stage could not do that: with
``-allow_congestion`` its first route ends, but its repair on the congested
map took 80 minutes for 16,000 of 27,465 nets and slowed as it went, and
the incremental routes after its repairs stop with ``GRT-0116`` while any
overflow remains. The engine's global routing is now a stage of its own
(``global_route_congested.tcl``, ``make route-kva_engine``) that routes once
and writes the database, and repairs wait for the repair after detailed
routing.

Detailed routing
----------------

Detailed routing (stock stage, ``FLOW_THREADS=8``) on those global routes,
violations after each iteration::

    25198, 6920, 6646, 2481, 1856, 1486, 1124, 1062, 938

It was stopped in its tenth iteration when the round's time ran out, and
``5_1_grt.odb`` was kept.

The next round ran detailed routing again from that ``5_1_grt.odb``
(``make``'s ``do-5_2_route`` with the same settings and 8 threads, on a
machine shared with the partitions' A1 runs). It repeated the first nine
iterations' counts exactly and went on::

    25198, 6920, 6646, 2481, 1856, 1486, 1124, 1062, 938, 889, 701, 610, 569, 539, 525

with iterations of 7 to 15 minutes from the eleventh on. After the fifteenth
iteration the violations were, by layer::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     M6     V6     M7
    CutSpcTbl            0      0      0      3      0      2      0      0      2      0
    EOL                  0      0      4      0      2      0      0      0      0      0
    Metal Spacing        8      0     11      0      3      0      1      7      0      0
    Short               19      3     14      0    128      0     67    206      0      1
    eolKeepOut           1      0     18      0     18      0      0      7      0      0

Four in five are shorts on M4, M5 and M6, the layers that reach the
partitions' west-edge pins, where global routing had left its overflow. At
3 to 5% fewer violations an iteration the router would not have finished
within the round, so it was stopped after 2 hours 25 minutes. No routed
database, repair after routing, sign-off or own check exists for this run,
and the engine's figures in the README remain those of run
``engine_route_3``.

Cause and next attempt
----------------------

Run ``engine_route_3`` placed with the routability loop, which diverged and
went back to its snapshot, and its global routing ended with no overflow.
Runs ``engine_route_5`` to ``engine_route_7`` placed without the loop, since
it had diverged without a snapshot to go back to (``GPL-0305``), and left
330 to 11,557 overflowed tracks at the partitions' west edges; detailed
routing cannot make that capacity. The placer's inflation had reached
+211%. Run ``engine_route_8`` places with the loop again and bounds its
inflation (``-routability_max_inflation_ratio 1.5
-routability_inflation_ratio_coef 1.5``), and is judged by the global
routing probe on its tree database (``make grt-probe-kva_engine``,
``global_route_probe.tcl``: 5 congestion
iterations; run ``engine_route_5``'s tree database read 1,091 overflowed
tracks there).
