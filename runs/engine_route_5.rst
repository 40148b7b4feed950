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

It was stopped in its tenth iteration when the round's time ran out, so
no routed database, repair after routing, sign-off or own check exists for
this run. ``5_1_grt.odb`` was kept for the next attempt. The engine's
figures in the README remain those of run ``engine_route_3``.
