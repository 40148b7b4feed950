Run engine_route_9: the edge registers' clock balanced, routing in sessions of its own
====================================================================================

The repair after routing was run again on the clean detailed route of run
``engine_route_8`` (variant ``r8``'s ``5_2_route_drt.odb``: the same
synthesis, placement, tree and routing), as flow variants ``r9``, ``r9b``
and ``r9c``, with ``FLOW_THREADS=8`` (7 for ``r9c``), on the partition views
of run ``route_4``.

Why
---

Sign-off of run ``engine_route_8`` failed or stayed open on four classes,
each read off its database with an OpenROAD session (an SS timing session
on sign-off's own layout and SPEF):

* **Port skew, 100.4 ps against 45.5 ps.** The port registers are banks of
  32 behind clock gates (the append, query and output edges: 54 gates), and
  every register of a bank arrives within 2 ps of the others, but the
  gates' clock pins arrived anywhere from 495 to 673 ps, so the banks came
  599 to 776 ps at SS. The tree builder had balanced each gate as a sink of
  its macro tree with the insertion delay of its small tree, and added its
  own delay buffers ahead of some of them (``delaybuf_43``, ``_47``, ...).
  The 61 ungated port registers hang on the register tree, behind a chain
  of 18 BUFx24 delay buffers (``delaybuf_72`` to ``_89``, 24 ps each at SS)
  that the builder put in to meet the partitions' insertion delay, and
  arrived at 738 ps.
* **Latency across the hierarchy, 113.2 ps.** The top's registers came
  later than the slices' (flat means 660.4 ps against 549.6 to 631.9 ps on
  variant ``r8b``); the paths from the partitions into the top kept 120 ps
  of setup slack and 52 ps of hold slack.
* **Slew, 135 pins.** The partial results of slices 0 and 3 (and the merge's
  ready signals back to them) ran up the 1.4 um strip between the
  partitions' east edges and the core's edge on M3 and M5: in the final DEF
  of ``r8``, 88 nets ran 30 to 87 um up it (61 on M3, 27 on M5), and
  ``u_merge/ps0_sum[10]``'s BUFx24 driver read 131 ps over 87 um of M5 and
  32 um of M4.
* **Routing and DRC: clock nets on M8.** Only the repair's detailed routing,
  in the session that had run global routing with M8 given to it, put them
  there; the flow's own stage, reading the same kind of guides from its
  database, had none.

What changed
------------

* ``clock_balance.tcl`` (the engine sets ``KVA_ROUTE_CLOCK_BALANCE`` and
  ``KVA_CLOCK_CHAIN_TRIM = 3``), run in each pass of the repair before its
  repairs: three buffers out of the delay chain, a branch of their own for
  the 52 gates whose registers are mostly port registers (a binary tree of
  8 leaves in order of y, each level at the middle of its children), its
  tap on the chain point that puts the banks' mean on the ungated port
  registers' mean, gates whose banks launch short paths moved up the
  branch within 35 ps of the mean, and the hold buffers that the old
  arrivals had needed removed from setup paths where hold allows.
* Route repair in a session for each pass, detailed routing in a session of
  its own (``routed_drt.tcl``), as the flow's stage does; ``make
  route-repair-<level>`` runs the sessions.
* The engine's global routing hook lays M3 and M5 obstructions in the east
  strip beside each partition (a region adjustment of the global router
  there changed nothing, see ``r9b``'s first pass), and
  ``detail_route_clear.tcl`` removes them after detailed routing.

Variant r9: stopped in its first pass
-------------------------------------

The clock step's first reading (``Route repair pass 1, port clock``)::

    3 of 18 delay-chain buffers removed (delaybuf_89_core_clk delaybuf_88_core_clk delaybuf_87_core_clk), ungated port registers' mean 740.2 to 664.2 ps
    52 clock gates on a branch of their own (8 leaves, root clkbuf_edge_root), 22 tree buffers left driving nothing removed
    branch tap delaynet_83_core_clk; bank registers 1668, mean 669.2 ps (663.2 to 716.4); ungated 61, mean 664.2 ps (660.4 to 671.0); before the tap: banks' mean 722.1 ps

Its setup repair then ended at -37.2 ps on ``u_slice3/kvs_data[1]``: the
append edge's first bank, at the south end, drives slice 3 at the north
end and had been 70 ps early before. A session on ``r8``'s sign-off
database also showed three HB4xp67 of about 100 ps each between
``q_data[178]`` and its edge register, whose bank had come 105 ps earlier,
36 ps short of setup. The variant was stopped, and the useful-skew and
hold-buffer steps were added.

Variant r9b: two passes
-----------------------

First pass (``make route-repair-kva_engine``)::

    Route repair before: setup -27.3 ps (TNS -255.0 ps), in func -24.0 ps, hold -7.1 ps, slew misses 666 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Route repair pass 1, port clock: u_kv_edge/u_edge_gate/g_gate\[0\].u_gate/u_icg 1 level(s) up its branch, bank mean 677.2 to 644.2 ps (port mean 668.9), launched setup -98.8 to -64.4 ps, captured 112.7 ps
    Route repair pass 1, port clock: u_kv_edge/u_edge_gate/g_gate\[8\].u_gate/u_icg 1 level(s) up its branch, bank mean 668.6 to 635.6 ps (port mean 668.9), launched setup 3.1 to 36.0 ps, captured 62.1 ps
    Route repair pass 1, port clock: 136 of 355 hold buffers on 126 setup paths under 10 ps removed, their hold slack over their delay by 15 ps or more
    Upsize: 701 nets over 108.0 ps, 624 drivers upsized, 125 still over
    [INFO RSZ-0032] Inserted 462 hold buffers.
    Route repair pass 1: 628 cells added, 161 removed, 637 resized, 492 moved of 31820 (1.55%)
    detailed routing (its own session): 8371, 2017, 1416, 229, 140, ... 99, then 1 violation from iteration 21 to 64
    Route repair after pass 1: setup -43.5 ps (TNS -150.0 ps), in func -12.3 ps, hold 2.2 ps, slew misses 139 (clock-tree pins over 120 ps: 0), capacitance misses 0

The router put no wire on M8 (``Total wire length on LAYER M8 = 0 um``
after every iteration). The strip's region adjustment had not moved the
long runs: ``u_slice3/ps_ready`` still ran 82 um up M3 at x = 245.85 um.
The second pass was stopped in its detailed routing, the adjustment was
replaced by the obstructions, and the pass was run again
(``ROUTE_REPAIR_FIRST_PASS=2``)::

    Global routing: 10 M3 and M5 obstructions in the east strip beside the partitions
    Route repair pass 2, port clock: branch tap delaynet_82_core_clk; bank registers 1668, mean 654.4 ps (619.1 to 702.3); ungated 61, mean 663.2 ps (659.6 to 668.6); before the tap: banks' mean 683.8 ps
    Route repair pass 2, port clock: 15 of 24 hold buffers on 8 setup paths under 10 ps removed, their hold slack over their delay by 15 ps or more
    Upsize: 308 nets over 108.0 ps, 289 drivers upsized, 64 still over
    Route repair pass 2: 141 cells added, 15 removed, 292 resized, 217 moved of 32287 (0.67%)
    global routing: M7 17.08% used (r8's probe: 12.39%), no overflow
    detailed routing: 8676, 2039, 1437, 390, 226, 200, 192, 160, 120, 118, 111, 106, 101, 99, 0 violations
    Route repair after pass 2: setup -31.1 ps (TNS -126.9 ps), in func 10.7 ps, hold 9.0 ps, slew misses 51 (clock-tree pins over 120 ps: 0), capacitance misses 0

(``setup`` is the flow's own mode, with ``scan_en`` free; ``in func`` is
sign-off's ``func`` mode.) The fill, final report and GDS then ran
(``make finish-only-kva_engine``); the layout picture is
``engine_route_9_final.png``.

Sign-off of variant r9b
-----------------------

``signoff run signoff/kva_engine.toml -D results=.../r9b --record -j 5``
(recorded in ``runs/signoff.csv``), on the partitions of run ``route_4``::

    PASS  slack        setup/func/SS +6.9 ps; hold/func/FF +9.0 ps; shift setup +4.46 ns
    PASS  clocks       port_skew/func/SS/core_clk 42.834 ps (at most 45.45), u_kv_edge/g_edge[8].data[26] at 583.0 ps, mean 625.8 ps, 0 of 1724 over;
                       35.3 ps at TT, 30.7 ps at FF; clock-pin slew 47.9 ps at TT (at most 60)
    PASS  routing, drc (3 of 3), lvs, equiv, crossings, ir (1.58%), power, levels, bench, coverage, mutants and the rest
    OPEN  electrical   slew/func/SS: 51 pins over; worst u_slice0/ps_ready 0.2043 ns, u_slice3/ps_ready 0.1544 ns; 10 at TT, 9 at FF
    SIGNOFF FAIL kva_engine (not signed off): 26 passed; failed: slack, clocks; open: electrical

``slack`` and ``clocks`` fail only on their pending rows, under which
nothing failed any more ("remove the row"); both rows are now removed, so
the same database reads SIGNOFF OPEN with electrical alone. The wire
length on M8 is 0 and the DRC has no M8 marker (run ``engine_route_8``: 7).

The 51 pins (an OpenROAD session on sign-off's layout and SPEF): about 14
on long wires between slices 0 and 3 and the merge (``u_slice0/ps_ready``
ran 83 um up M3 0.063 um inside slice 1's east edge, within the band that
the partition's view leaves free and the obstructions, starting at the
edge, did not cover), the rest at 120 to 136 ps on BUFx2 to BUFx5
repeaters of the spine that the second pass had left.

The project's own checks (``make own-checks CHECK_VARIANT=r9b``, the
partitions of run ``route_4``)::

    shift-timing-kva_engine   PASS: shift hold +29.0 ps at SS, +9.0 ps at FF (run engine_route_8: -6.3 / -6.8 ps)
    check-targets-kva_engine  PASS: core_clk means of the top and the partitions 85.6 ps apart at SS (at most 90), 50.1 ps at FF;
                              SLVT 21.6%, hold-buffer area 4.44%, 4 channels within 12 um
    flat-timing               FAIL: setup -23.6 ps in func at SS (u_kv_edge/g_edge[1].data[5] to u_slice3/kvs_data_q[37]);
                                    hold -11.8 ps in func at FF (u_slice1 partial results into u_merge/u_input/beat_data);
                                    shift passes at SS and FF
    port-budgets              FAIL: 6 of 4716 ports over their setup budget, worst u_merge/ps2_ready by 43.7 ps; hold budgets kept
    scan-sim-kva_engine       SCAN PASS, 23 of 23 chains

Flat latency at SS: the top's registers 625.8 ps on average (660.4 ps in
``r8b``), slices 0 to 3 at 546.4, 546.8, 611.6 and 561.8 ps, the merge at
632.0 ps. The flat hold miss lies between slice 1 and the merge, whose own
tree is 64 ps longer than a slice's, and slice 2's clock pin comes 68 ps
after slices 0 and 1 (363 against 294 ps at SS); the flat setup miss is
the append broadcast from the south end to slice 3. Both point at the
partitions' clock pins, which this run did not change.

Variant r9c: a third pass
-------------------------

A copy of ``r9b``'s repaired database (its repaired mark taken off) was
repaired once more as variant ``r9c`` (``KVA_ROUTE_REPAIR_PASSES=1``,
``FLOW_THREADS=7``), with the east strip's obstructions reaching 0.3 um
into each partition::

    Route repair before: setup -31.1 ps (TNS -126.9 ps), in func 10.7 ps, hold 9.0 ps, slew misses 51 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Upsize: 174 nets over 108.0 ps, 165 drivers upsized, 15 still over
    Route repair pass 1: 25 cells added, 0 removed, 166 resized, 123 moved of 32413 (0.38%)
    detailed routing: 8536, 1972, 1446, 185, 129, ... 100, 13, 11, ... ended at 9 violations after 64 iterations
    Route repair after pass 1: setup -32.6 ps (TNS -135.2 ps), in func 3.0 ps, hold 12.3 ps, slew misses 33 (clock-tree pins over 120 ps: 0), capacitance misses 0

Its sign-off (``signoff run ... -D results=.../r9c``, not recorded)::

    PASS  slack        setup/func/SS +3.0 ps; hold/func/FF +12.3 ps
    PASS  clocks, drc (3 of 3), lvs, equiv, crossings, ir, bench, mutants and the rest (28 checks)
    OPEN  electrical   slew/func/SS: 33 pins over; worst u_slice0/ps_ready 0.1718 ns, place20874/A 0.1443 ns; 9 at TT, 5 at FF
    FAIL  routing      rules/Short/M4, M5, M6: inst:u_merge and net19195 at 41.489 207.372 um

``u_slice0/ps_ready`` now runs up M3 0.42 um inside slice 1's edge: the
band that a partition's view leaves free is wider than 0.3 um (the
partitions keep no cell within their 1.08 um halo). The router ended at 9
violations after 64 iterations, at the merge's and the slices' west edges
(x = 40.9 to 41.5 um) where the M6 keep-out strips stand; removing the
strips cleared six of them, and three shorts against the merge's view
remain. So ``r9c`` is not the engine's result; ``r9b`` stays it, and is the database that revision A1 was built on.

Revision A1 of the engine, on r9b
---------------------------------

``make eco-a1-kva_engine FLOW_ARGS="FLOW_VARIANT=r9b KVA_A1_PASSES=1"``,
on the A1 views of the slice (run ``a1_3``) and the merge (run ``a1_6``).
One pass, so that the ECO would end within the session (about 45 minutes a
pass with every net routed again). Two first attempts were stopped in
their first detailed routing, because their passes had moved too many
cells for the specification's 2%: with the 10% slew margin and only
unchanged cells locked, 1,911 drivers upsized and 1,593 cells moved
(4.91%); with a faster Vt first, 1,053 upsized and 1,265 moved (3.90%),
since a Vt swap changed the master and so unlocked the cell. With cells
that keep their footprint locked and no margin on the engine::

    A1 on A0: setup -41.9 ps (TNS -95.1 ps), in func 0.0 ps, hold 4.0 ps, slew misses 1538 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Vt swap: 1098 nets over 90.0 ps, 1079 drivers given a faster Vt, 442 still over
    Upsize: 454 nets over 90.0 ps, 419 drivers upsized, 75 still over
    [INFO RSZ-0038] Inserted 55 buffers in 83 nets.
    A1 pass 1: 56 cells added, 0 removed, 1092 resized, 329 moved of 32413 (1.02%)
    detailed routing (its own session): 8637, 1844, 1382, 213, ... 99, then 1 violation to iteration 64
    A1 after pass 1: setup -32.3 ps (TNS -91.2 ps), in func 6.1 ps, hold 2.4 ps, slew misses 874 (clock-tree pins over 120 ps: 0), capacitance misses 0
    A1 against A0 (at most 2% moved): 56 cells added, 0 removed, 1092 resized, 329 moved of 32413 (1.02%)
    Vt swap: 678 nets over 90.0 ps, 508 drivers given a faster Vt, 346 still over
    A1 after the Vt swap: setup -24.8 ps (TNS -70.3 ps), in func 10.8 ps, hold 2.4 ps, slew misses 406 (clock-tree pins over 120 ps: 0), capacitance misses 0

(``hold`` here is the flow's mode at the A1 uncertainty.) The layout
picture is ``engine_route_9_a1.png``.

Its sign-off (``signoff run signoff/kva_engine_a1.toml -D a0=.../r9b
--record -j 6``, recorded)::

    PASS  slack        setup/func/SS +18.0 ps; hold/func/FF +2.4 ps (10 ps of hold uncertainty)
    PASS  frozen       ports, pins, pin_order, outline, clock_tree, logic: 0 changes (56 cells added, 1,587 resized)
    PASS  clocks       port_skew/func/SS/core_clk 43.089 ps (at most 45.45), clock-pin slew 46.6 ps at TT
    PASS  routing, drc (3 of 3), lvs, equiv, crossings, bench, mutants, goals and the rest (28 checks)
    FAIL  electrical   slew/func/SS: 408 pins over 90 ps; worst u_merge/ps0_empty 0.1426 ns, u_merge/ps0_valid 0.1399 ns; 94 at TT, 78 at FF
    FAIL  levels       kva_slice, kva_merge: no run of its own has judged this GDS
    SIGNOFF FAIL kva_engine-a1 (not signed off): 28 passed; failed: electrical, levels

The pending row ``kva_engine-a1:electrical`` was written during the run.
``levels`` looks for the partitions' own A1 runs in the engine's build
folder, where none stood; with them missing, the run also counted no power
for the partitions (``macro_power_mw`` 0, against 213.5 mW in A0), so the
A1 power (8.5 mW) and IR (0.55%) figures leave them out. The slice's A1
was then signed off again (run ``a1_3``'s database, ``signoff run
signoff/kva_slice_a1.toml``: SIGNOFF OPEN, 29 checks pass, electrical open
on its ``tool:`` row alone), its and the merge's A1 runs (``a1_6``, OPEN)
were put in the engine's build folder, and the engine's A1 was run again
with ``--only levels,power,ir,electrical``::

    OPEN  electrical   408 pins over 90 ps at SS [open: kva_engine-a1:electrical]
    PASS  power        222.1 mW (213.6 mW of it in the partitions)
    PASS  ir           1.58%
    OPEN  levels       kva_slice, kva_merge: report.json says OPEN [open: listed at the block's level]
    SIGNOFF PARTIAL kva_engine-a1: 2 passed; open: electrical, levels

With the other 28 checks of the recorded run passing, the engine's A1
stands at OPEN: electrical, and its partitions' own open rows.

The project's own checks (``make own-checks CHECK_VARIANT=a1
ECO_A0_VARIANT_kva_engine=r9b``, the partitions' A1 of runs ``a1_3`` and
``a1_6``)::

    shift-timing-kva_engine   PASS: shift hold +23.4 ps at SS, +2.4 ps at FF
    check-targets-kva_engine  PASS: latency means 83.6 ps apart at SS, 48.6 ps at FF; SLVT 22.2%, hold-buffer area 4.42%
    eco-changes-kva_engine    PASS: 56 cells added, 0 removed, 423 resized, 1164 given another Vt, 329 moved of 25566 (1.29%)
    slew-split-kva_engine     FAIL: data pins 406 of 77036 over 90 ps at SS (90 at TT, 74 at FF), worst u_merge/ps0_empty 142.6 ps;
                                    clock pins 0 of 5623 over 120 ps (worst 104.8 ps)
    flat-timing               FAIL: setup -15.2 ps in func at SS; hold -15.6 ps in func at FF; shift passes
    port-budgets              FAIL: 5 of 4716 ports over their setup budget, worst u_merge/mo_data[41] by 43.0 ps; hold budgets kept (+8.9 ps)
    scan-sim-kva_engine       SCAN PASS, 23 of 23 chains
    (the slice's and the merge's A1 checks read as in runs a1_3 and a1_6)

What is left
------------

* A0 slew: the band along a partition's east edge that its view leaves
  free is wider than 0.3 um; the obstructions should reach over the halo
  (1.08 um, no pin there), and the spine's small repeaters need the third
  pass that ``r9c`` ran. ``r9c``'s 3 shorts against the merge's view stand
  where the M6 keep-out strips meet the merge's west edge.
* A1: more passes, once A0's long wires are mended; one pass left 406
  signal pins over 90 ps, and each pass takes about 45 minutes.
* Flat timing: the slices' clock pins (slice 2 at 363 ps against 294 ps for
  slices 0 and 1 at SS) and the merge's longer tree; the append broadcast
  to slice 3.
* Not run: a rebuild of the engine from the committed scripts in one
  ``make``; ``r9b`` came from two sessions of scripts (see
  ``signoff/pending``, ``engine_flow``).
