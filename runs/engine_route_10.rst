Run engine_route_10: the engine rebuilt from synthesis by the committed scripts
===============================================================================

Two flow variants of the engine, both on the partition views of run
``route_4``, with ``FLOW_THREADS=8`` unless named otherwise:

* ``r9d``: run ``engine_route_9``'s variant ``r9b`` (its repaired
  database, the repaired mark taken off) given the repair's new last step
  alone, a faster Vt for the drivers still over the slew limit
  (``make route-repair-kva_engine ROUTE_REPAIR_FIRST_PASS=3``,
  ``FLOW_THREADS=4``, then ``make finish-only-kva_engine``);
* ``r10``: the engine from synthesis to GDS in one sequence of the
  committed make targets (``make place-kva_engine route-kva_engine
  route-repair-kva_engine final-kva_engine``, each with
  ``FLOW_ARGS=FLOW_VARIANT=r10``), the sequence that ``make signoff`` runs
  for the engine.

Why
---

Run ``engine_route_9`` left the engine open on slew alone (51 pins over
120 ps at SS on ``r9b``), and ``r9b`` was not made by one make of the
committed scripts (its first repair pass ran with a region adjustment
that was later replaced). Flat timing missed setup by 23.6 ps and hold by
11.8 ps where the engine alone met both.

Three readings on ``r9b`` (OpenROAD sessions on its final database and
SPEF, the engine's SDC in the flow's mode):

* Of the 51 slew pins, 45 were driven by LVT cells, most of them placement
  repeaters of the spine at 120 to 136 ps.
* The east strip's obstructions started 0.3 um inside each partition, but
  a partition's view leaves a band of 0.54 um free along its east edge
  (its obstructions end at 202.716 um of 203.256 um), and
  ``u_slice0/ps_ready`` ran 0.42 um inside slice 1 in variant ``r9c``.
* At ``u_merge/ps1_data[27]`` the engine alone read hold +15.1 ps at FF
  and flat timing -11.5 ps, and at ``u_slice3/kvs_data[37]`` setup +16.6 ps
  at SS against -23.6 ps flat. A partition's timing view holds its clock
  latency and logic inside as fixed setup and hold values, which the top's
  5% on-chip variation does not reach; flat timing derates them (the
  merge's tree is about 250 ps long at FF). A clock uncertainty set on
  ``u_merge/core_clk`` alone moved the hold slack at its inputs by exactly
  its difference from the clock's (20 against 5 ps: +15.1 to +0.1 ps).

What changed
------------

* ``route_repair.tcl``: a last step on the routed wires of the last pass
  gives the driver of each signal net still over the slew limit a faster Vt
  (``KVA_ROUTE_VT_SWAP``, 5% below the limit on the engine), kept only
  where hold stays met or no worse than it stood; nothing moves and nothing
  is routed again.
* ``route_repair.tcl``: clock uncertainty at the partitions' clock pins in
  the repair (``KVA_PARTITION_PIN_UNCERTAINTY``; the engine: 62 ps setup,
  35 ps hold, against the SDC's 27 and 5). Sign-off and the flat check read
  the SDC alone.
* ``routed_repair.tcl``: a net that upsizing leaves over the target, with
  loads over ``KVA_ROUTE_SPLIT_SPAN`` (engine: 55 um) from its driver, gets
  a repeater (``KVA_ROUTE_SPLIT_CELL``, BUFx12f) halfway between the driver
  and its far loads (``routed_split_long_nets``); the A1 ECO uses it too
  (``KVA_A1_SPLIT_SPAN`` = 40 um). On ``r9d``'s database a trial (no
  database written) found 130 of 147 nets over 108 ps reaching over 50 um,
  96 over 55 um.
* ``routing_layers_engine.tcl``: the east strip's M3 and M5 obstructions
  reach 1.08 um into each partition (no partition has a signal pin within
  2.8 um of its east edge).
* ``mk/signoff.mk``: ``make signoff`` runs the engine's flow at
  ``SIGNOFF_ENGINE_THREADS`` (8), the count that made ``r10``, since a run
  repeats exactly only at the thread count that made it; the partitions
  keep ``SIGNOFF_THREADS`` (7).

Variant r9d: the Vt swap alone
------------------------------

::

    Route repair after pass 2: setup -31.1 ps (TNS -126.9 ps), in func 10.7 ps, hold 9.0 ps, slew misses 51 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Vt swap: 85 nets over 114.0 ps, 81 drivers given a faster Vt, 29 still over
    Route repair after the Vt swap: setup -31.1 ps (TNS -126.9 ps), in func 10.7 ps, hold 9.0 ps, slew misses 18 (clock-tree pins over 120 ps: 0), capacitance misses 0

Its sign-off (``signoff run signoff/kva_engine.toml -D results=.../r9d -j 5``,
not recorded)::

    PASS  slack        setup/func/SS +6.9 ps; hold/func/FF +9.0 ps; shift setup +4.46 ns
    PASS  clocks       port skew 42.8 ps at SS (at most 45.5)
    PASS  routing, drc (3 of 3), lvs, equiv, crossings, ir (1.58%), power (221.9 mW), levels, bench, gatesim, mutants and the rest
    OPEN  electrical   slew/func/SS: 18 pins over; worst u_slice0/ps_ready 0.1988 ns, u_slice3/ps_ready 0.1501 ns; 10 at TT, 9 at FF
    SIGNOFF OPEN kva_engine (not signed off): 29 passed; open: electrical

Of the 18 pins, 17 lie on the partial results and ready signals between
slices 0 and 3 and the merge (``u_merge/ps0_*``, ``u_merge/ps3_*``, the
two ``ps_ready`` pins, and slice 3's ``ps_data[1]`` and ``ps_data[8]``,
whose drivers are the slice's own outputs), with loads 58 to 123 um from
their drivers; one (``place18179/A``, 122.7 ps) is a spine repeater.

Variant r10
-----------

The sequence started at commit c48d769. The commits that followed before
its repair (5d19c49, 83ffec1 and b5b54bd) changed only the repair's
scripts and settings and the A1 ECO's, and each was checked out before the
repair began, so every stage read the files that it reads at b5b54bd. Run
in one sequence from 02:13 to 04:54 (placement 9 minutes; tree,
global and detailed routing 53 minutes; the repair's two passes and its
last step 95 minutes; fill, final report and GDS 4 minutes). Synthesis gave
the same netlist as run ``engine_route_8`` (the same ``1_2_yosys.v``);
global routing ended with no overflow (22.2% of the resources used), and
the first detailed routing went from 6,453 violations to 0 in 15
iterations, with no wire on M8.

The repair (``setup`` is the flow's own mode with ``scan_en`` free; ``in
func`` is sign-off's ``func`` mode; both, and ``hold``, include the margins
at the partitions' clock pins, 35 ps of setup and 30 ps of hold over the
SDC's)::

    Route repair: clock uncertainty setup 62 ps, hold 35 ps at 5 partition clock pins (u_merge/core_clk u_slice0/core_clk u_slice1/core_clk u_slice2/core_clk u_slice3/core_clk)
    Route repair before: setup -60.1 ps (TNS -815.9 ps), in func -40.8 ps, hold 2.0 ps, slew misses 572 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Route repair pass 1, port clock: 3 of 17 delay-chain buffers removed (...), ungated port registers' mean 731.8 to 655.9 ps
    Route repair pass 1, port clock: branch tap delaynet_77_core_clk; bank registers 1668, mean 666.3 ps (656.8 to 731.9); ungated 61, mean 656.8 ps (646.3 to 663.2); before the tap: banks' mean 691.3 ps
    Route repair pass 1, port clock: 3 clock gates moved up their branch for setup
    Upsize: 627 nets over 108.0 ps, 557 drivers upsized, 67 still over
    Split: 90 nets over 108.0 ps, 68 reaching over 55 um given a repeater halfway
    [INFO RSZ-0038] Inserted 51 buffers in 55 nets.
    [INFO RSZ-0032] Inserted 374 hold buffers.
    Route repair pass 1: 508 cells added, 17 removed, 698 resized, 432 moved of 31253 (1.38%)
    detailed routing (its own session): 6200, 1849, 1229, 272, ... 100, then 1 violation from iteration 23 to 64
    Route repair after pass 1: setup -99.1 ps (TNS -1154.3 ps), in func -52.0 ps, hold 4.8 ps, slew misses 87 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Upsize: 258 nets over 108.0 ps, 243 drivers upsized, 14 still over
    Split: 17 nets over 108.0 ps, 12 reaching over 55 um given a repeater halfway
    [INFO RSZ-0038] Inserted 12 buffers in 10 nets.
    [INFO RSZ-0032] Inserted 9 hold buffers.
    Route repair pass 2: 33 cells added, 0 removed, 247 resized, 167 moved of 31744 (0.53%)
    detailed routing: 6293, 1732, 1182, 236, ... 96, 1, 1, 1, 0 violations; no wire on M8
    Route repair after pass 2: setup -78.3 ps (TNS -380.6 ps), in func -15.3 ps, hold 13.7 ps, slew misses 43 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Vt swap: 73 nets over 114.0 ps, 70 drivers given a faster Vt, 24 still over
    Route repair after the Vt swap: setup -78.3 ps (TNS -371.2 ps), in func -15.3 ps, hold 13.7 ps, slew misses 11 (clock-tree pins over 120 ps: 0), capacitance misses 0

The margins hold the repair's own figures below zero where sign-off reads
them without: ``in func`` -15.3 ps with 35 ps of margin at the partitions'
inputs.

Sign-off of variant r10
-----------------------

``signoff run signoff/kva_engine.toml -D results=.../r10 --record -j 5``
(recorded in ``runs/signoff.csv``), on the partitions of run ``route_4``.
A first sign-off of ``r10`` stopped when the machine's disk filled (its
checks after ``corners`` ended in ``No space left on device``); old build
folders were removed and the run was made again::

    PASS  slack        setup/func/SS +9.8 ps; hold/func/FF +7.1 ps (SS +26.9, TT +14.3); shift setup +4.51 ns
    PASS  clocks       port_skew/func/SS/core_clk 39.746 ps (at most 45.45), 31.5 ps at TT, 26.7 ps at FF; clock-pin slew 53.7 ps at TT (at most 60)
    PASS  routing, drc (3 of 3), lvs, equiv, crossings, ir (1.58%), power (222.0 mW), levels, bench, gatesim, coverage, mutants and the rest
    OPEN  electrical   slew/func/SS: 11 pins over; worst u_merge/ps0_max[9] 0.1573 ns, place21458/A 0.1381 ns; 1 at TT, 0 at FF
    SIGNOFF OPEN kva_engine (not signed off): 28 passed; open: electrical

The 11 pins (an OpenROAD session on ``r10``'s final database and SPEF at
SS, the same count as sign-off):

* four on slice 3's own outputs ``ps_data[10]``, ``[13]`` and ``[25]``,
  whose drivers stand inside the slice: ``u_slice3/ps_data[25]`` 131.8 ps
  and the first repeaters at the top, 121.4 to 138.1 ps;
* two on slice 0's partial results into the merge, ``u_merge/ps0_max[9]``
  (157.3 ps) and ``u_merge/ps0_aexp[6]`` (128.1 ps), driven by BUFx3
  placement repeaters about 80 um away;
* five on repeaters of the spine, BUFx2 to BUFx5, 120.8 to 128.8 ps.

Every one of the top's drivers among them is SLVT already, so the closing
Vt swap had nothing more to give them.

The project's own checks (``make own-checks CHECK_VARIANT=r10``, the
partitions of run ``route_4``) and ``make scan-sim-kva_engine
SCAN_VARIANT=r10``::

    shift-timing-kva_engine   PASS: shift hold +24.6 ps at SS, +7.4 ps at FF
    check-targets-kva_engine  FAIL at SS: core_clk means of the top and the partitions 91.6 ps apart (at most 90; r9b 85.6);
                              PASS at FF (42.4 ps); SLVT 21.7%, hold-buffer area 4.28%, 4 channels within 12 um
    flat-timing               FAIL: setup -19.4 ps in func at SS (TNS -58.3 ps; u_kv_edge/g_edge[0].data[27] to u_slice3/kvs_data_q[27],
                                    the append broadcast from the south end to slice 3; r9b -23.6 ps);
                                    hold -19.6 ps in func at FF on 20 paths from the query port (q_data[225] to u_q_edge/skid_data[225]);
                                    shift passes at SS and FF (hold +0.3 ps at FF)
    port-budgets              FAIL: 5 of 4716 ports over their setup budget, worst u_merge/ps2_ready by 41.3 ps; hold budgets kept (+14.8 ps)
    scan-sim-kva_engine       SCAN PASS, 23 of 23 chains
    (the slice's and the merge's own checks read as in run route_4)

Flat means at SS: the top's registers 627.3 ps, slices 0 to 3 at 535.7,
558.6, 579.7 and 551.2 ps, the merge at 594.6 ps (``r9b``: 546.4, 546.8,
611.6, 561.8 and 632.0 ps). The margins at the partitions' clock pins did
what they were for at the partition boundary: the worst hold at a
partition input in flat timing is now +19.9 ps from slice 1 into the merge
(``r9b``: -12.1 ps), apart from ``u_slice0/scan_in[0]`` at -1.2 ps. The flat
hold misses that remain are top paths from the query port, whose input
delay counts from the mean clock arrival that the top's SDC takes
(``at_mean_arrival``): in a flat netlist that mean spans every register of
the hierarchy (337.0 ps at FF), where the engine's own sign-off takes the
top's registers alone, and the query edge registers clock at about 405 ps.
The setup margin of 35 ps was not met by the repair (``in func`` -15.3 ps
with it), and the append broadcast to slice 3 stays the flat setup miss.

Revision A1 of the engine, on r10
---------------------------------

``make eco-a1-kva_engine FLOW_THREADS=8 FLOW_ARGS="FLOW_VARIANT=r10
KVA_A1_PASSES=1"``, on the A1 views of the slice (run ``a1_3``) and the
merge (run ``a1_7``), one pass so that its sign-off would end within the
session. A first attempt stopped when the disk filled (see above) and was
run again from the start::

    A1 on A0: setup -22.0 ps (TNS -64.8 ps), in func 9.8 ps, hold 5.8 ps, slew misses 1518 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Vt swap: 1069 nets over 90.0 ps, 989 drivers given a faster Vt, 418 still over
    Upsize: 428 nets over 90.0 ps, 405 drivers upsized, 52 still over
    Split: 51 nets over 90.0 ps, 46 reaching over 40 um given a repeater halfway
    [INFO RSZ-0038] Inserted 9 buffers in 8 nets.
    A1 pass 1: 55 cells added, 0 removed, 1064 resized, 324 moved of 31777 (1.02%)
    detailed routing (its own session): 6307, 1775, 1342, 228, ... 100, 3, then 1 violation, 0 at iteration 41; no wire on M8
    A1 after pass 1: setup -29.9 ps (TNS -83.5 ps), in func 4.2 ps, hold 4.9 ps, slew misses 779 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Vt swap: 619 nets over 90.0 ps, 486 drivers given a faster Vt, 286 still over
    A1 after the Vt swap: setup -29.9 ps (TNS -77.0 ps), in func 4.2 ps, hold 4.9 ps, slew misses 328 (clock-tree pins over 120 ps: 0), capacitance misses 0

As on ``r9b``, routing every net again turns most of what the pass mended
into new misses (52 nets left over after upsizing, 779 pins after the
routing). The layout picture is ``engine_route_10_a1.png``.

Its sign-off (``signoff run signoff/kva_engine_a1.toml -D a0=.../r10
--record -j 5``, recorded), with the partitions' A1 runs (``a1_3`` and
``a1_7``) in the engine's build folder::

    PASS  frozen       ports, pins, pin_order, outline, clock_tree, logic: 0 changes
    PASS  clocks       port_skew/func/SS/core_clk 36.9 ps (at most 45.45); clock-pin slew 49.8 ps at TT
    PASS  routing, drc (3 of 3), lvs, equiv, crossings, power (222.2 mW), ir (1.58%), bench, gatesim, coverage, mutants, goals and the rest
    FAIL  slack        setup/func/SS +4.2 ps; hold/func/FF -0.5 ps (10 ps of hold uncertainty), q_data[225] to u_q_edge/skid_data[225], 1 of 11328 endpoints
    OPEN  electrical   slew/func/SS: 330 pins over 90 ps; worst place20772/A 0.1323 ns, place18810/A 0.1267 ns; 70 at TT, 42 at FF
    OPEN  levels       kva_slice, kva_merge: their A1 runs say OPEN (each on its tool row)
    SIGNOFF FAIL kva_engine-a1 (not signed off): 27 passed; failed: slack; open: electrical, levels

The hold miss is the query port's input path that flat timing also
reads as the worst (above): the A1 repair read +4.9 ps of hold in the
flow's mode on its own extraction, 5.4 ps more than sign-off, and its 5 ps
margin did not cover it. It is listed in ``signoff/pending``
(``kva_engine-a1:slack``).

The project's own checks (``make own-checks CHECK_VARIANT=a1
ECO_A0_VARIANT_kva_engine=r10 CHECK_LEVELS=kva_engine``, the partitions' A1
of runs ``a1_3`` and ``a1_7``) and ``make scan-sim-kva_engine
SCAN_VARIANT=a1``::

    shift-timing-kva_engine   PASS: shift hold +17.0 ps at SS, +0.2 ps at FF
    check-targets-kva_engine  FAIL at SS: core_clk means of the top and the partitions 93.1 ps apart (at most 90);
                              PASS at FF (43.4 ps); SLVT 22.4%, hold-buffer area 4.27%
    eco-changes-kva_engine    PASS: 55 cells added, 0 removed, 405 resized, 1144 given another Vt, 324 moved of 24930 (1.30%)
    slew-split-kva_engine     FAIL: data pins 328 of 75829 over 90 ps at SS (67 at TT, 39 at FF), worst place20772/A 132.3 ps;
                                    clock pins 0 of 5556 over 120 ps (worst 110.1 ps)
    flat-timing               FAIL: setup -0.2 ps in func at SS; hold -26.5 ps in func at FF; shift hold -2.0 ps at FF
    port-budgets              FAIL: 5 of 4716 ports over their setup budget, worst u_merge/ps2_ready by 36.4 ps; hold budgets kept (+10.2 ps)
    scan-sim-kva_engine       SCAN PASS, 23 of 23 chains

What is left
------------

* A0 slew, 11 pins: slice 3's outputs need a stronger output buffer in the
  slice or a repeater beside the pin at the top; the others need a pass
  that upsizes without routing every net again (the engine's incremental
  routing was slow and stopped on pins without access in run
  ``engine_route_8``; the sign-off guide's remedy, destroying those nets'
  wires too, was not tried).
* The latency target at SS (91.6 ps against 90): slice 0's mean is 535.7 ps
  against the top's 627.3 ps. Taking a fourth delay-chain buffer out of
  the top's register tree (about 24 ps at SS, ``KVA_CLOCK_CHAIN_TRIM``)
  would bring the means closer and move the port registers' tap as well;
  not tried.
* Flat timing: the append broadcast to slice 3 (-19.4 ps), which the repair
  did not close with its 35 ps margin, and the query port's input paths at
  FF, whose input delay in a flat netlist counts from the mean over every
  register of the hierarchy.
* A1: more passes, or passes that route only the touched nets; the hold
  miss of one endpoint at FF by 0.5 ps.
* Not run: the slice's A1 with the current ECO (a run of it, ``a1_8``, was
  stopped in its first pass so that the engine's runs had the memory).
