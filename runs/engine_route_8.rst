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

What the next attempt needed (written at the end of the first attempt):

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

Second and third attempts at the repair after routing
-----------------------------------------------------

The repair was changed as listed above (commit 1e18017): it sources the
level's global routing hook before ``global_route -start_incremental`` (so
that global routing sees the engine's layers: M2 to M8, with no capacity on
M8), takes the engine's own slew margin after routing (10%, a target of
108 ps) and locks every unchanged cell during legalization.

Second attempt. Its first pass read and changed::

    Upsize: 701 nets over 108.0 ps, 647 drivers upsized, 66 still over
    Route repair pass 1: 231 cells added, 0 removed, 661 resized, 496 moved of 31820 (1.56%)
    Routing again: 892 cells changed; 5156 nets lose their wires (3565 of them only beside a changed cell), 21749 keep them

The incremental global routing then ended in about 12 minutes, with
overflow left (``GRT-0115``), and detailed routing of the touched nets
began. Its first iteration covered every region and read 18,907
violations (the whole route from guides: 8,983), its second 2,722 after 16
minutes; in its third the router stopped on a pin without access point,
``u_query/second_data0[136]/SI`` (DRT-1231), an untouched register. The
stage destroyed that net's wires and routed again from the first iteration
(20,282, then 4,083), and the router stopped on the same pin, 25 minutes
in. The attempt was stopped.

Third attempt. The engine now routes every net again after each repair
pass (``KVA_ROUTE_REPAIR_ALL_WIRES = 1``): every wire is destroyed, pin
access and a whole global routing run with the stage's arguments, and
detailed routing starts from the new guides. Its first pass::

    Route repair before: setup -27.3 ps (TNS -255.0 ps), in func -24.0 ps, hold -7.1 ps, slew misses 666 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Upsize: 701 nets over 108.0 ps, 624 drivers upsized, 125 still over
    [INFO RSZ-0038] Inserted 157 buffers in 151 nets.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 107 hold buffers.
    Route repair pass 1: 264 cells added, 0 removed, 638 resized, 479 moved of 31820 (1.51%)
    [INFO GRT-0303] Global routing runtime = 00:03:00      (no overflow)
    detailed routing: 8973, 1943, 1359, 179, 42, 18, 9, 1, 1, 0 violations
    Route repair after pass 1: setup -23.8 ps (TNS -61.5 ps), in func -7.8 ps, hold 8.3 ps, slew misses 214 (clock-tree pins over 120 ps: 0), capacitance misses 0

The first pass took 44 minutes. A look at the 214 pins over 120 ps (an
OpenROAD session on that database with its SPEF) found them nearly all on
the partial results of slices 0 and 3 into the merge (``u_merge/ps0_*``
and ``u_merge/ps3_*``, worst ``u_merge/ps0_sum[1]`` at 274.3 ps), driven
by BUFx2 repeaters (``wire26839`` and the like) that the pass's
``repair_design`` had added with no wire to read, before those wires cross
slice 1 or slice 2 on M7.

The router also put 156 um of signal wire on M8 in that pass, where the
stage before had none; it takes its top layer from ``set_routing_layers``
(M7 in the hook), and giving it ``-top_routing_layer`` stops it
(``DRT-0509``, the option is withdrawn), so the cause was not found and
the wires stay (no DRC or routing violation; M8 otherwise carries only the
supply straps).

The second pass was run on that database as a repair of its own
(``KVA_ROUTE_REPAIR_PASSES=1``), with the first pass's database kept::


    Route repair before: setup -23.8 ps (TNS -61.5 ps), in func -7.8 ps, hold 8.3 ps, slew misses 214 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Upsize: 332 nets over 108.0 ps, 298 drivers upsized, 89 still over
    [INFO RSZ-0038] Inserted 53 buffers in 88 nets.
    [INFO RSZ-0032] Inserted 32 hold buffers.
    Route repair pass 1: 85 cells added, 0 removed, 311 resized, 222 moved of 32084 (0.69%)
    detailed routing: 8990, 1867, 1157, 116, 0 violations
    Route repair after pass 1: setup -22.3 ps (TNS -69.4 ps), in func 0.4 ps, hold 9.2 ps, slew misses 135 (clock-tree pins over 120 ps: 0), capacitance misses 0

(Its first start stopped after 25 minutes on ``DRT-0509``: the router no
longer takes ``-top_routing_layer``, which had been given to it to keep it
off M8.) The 135 pins lie on the same partial-result nets: each pass
upsizes the previous pass's BUFx2 repeaters (``wire26771`` BUFx2 to BUFx24,
222.8 to 116.4 ps) and ``repair_design`` puts new BUFx2 repeaters on the
same nets (``wire27010`` drives ``u_merge/ps3_sum[6]`` at 284.1 ps).

The fill, final report and GDS then ran from this database
(``make finish-only-kva_engine``, flow variant ``r8``); the layout picture
is ``engine_route_8_final.png``.

Sign-off of variant r8
----------------------

``signoff run signoff/kva_engine.toml -D results=.../r8 --record`` on the
partitions of run ``route_4`` (whose own sign-off reports, SIGNOFF PASS,
stand in the build folder). Its lines that fail or stay open::

    FAIL  crossings    unlisted/func: 20 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_slice3.scan_in[3] (core_clk)
    OPEN  electrical   slew/func/SS: 135 pins over; worst u_merge/ps3_sum[6] 0.2841 ns (at most 0.12); 71 at TT, 59 at FF
    OPEN  slack        setup/func/SS: -0.000546 ns, o_ready to u_o_edge/valid_reg$_SDFF_PN0_/D; 1 of 11307 endpoints
    OPEN  clocks       port_skew/func/SS/core_clk: 0.10042 ns (at most 0.04545), u_kv_edge/g_edge[0].data[10]$_DFFE_PP_/CLK at 0.5594, mean 0.6598; 288 of 1724 port registers over
                       port_skew/func/TT: 73.8 ps on 225; port_skew/func/FF: 59.4 ps on 31
    FAIL  routing      top_layer: 102 nets above M7: clknet_0_u_kv_edge/skid_clk[0] on M8 at 5.776 19.876 um, ...
    FAIL  ir           pending/*: nothing fails under the pending row kva_engine:ir: remove the row

Every other check that ran passed, among them placement, grid, macros,
equiv, rtl, structure, parasitics, corners, sdc, constrained, exceptions,
power, gatesim, bench, coverage, mutants and LVS, and hold at every corner
in both modes. The static drop is now within the top's share on both rails
(the mesh and bump map of ``runs/engine_ir_1.rst``).

Causes:

* crossings: the func constraints take setup off the scan ports (commit
  976a22b), so sign-off counts ``scan_in`` as an asynchronous input in
  ``func``, and the paths into the partitions' ``scan_in`` pins, which end
  on scan multiplexers inside the partitions, as crossings. They are now
  listed as ``static`` in ``func`` with that reason
  (``signoff/parts/kva_engine.toml``).
* routing: the 102 nets on M8 are clock nets, routed there by the repair's
  detailed routing in the session that had just run global routing with M8
  given to it (with no capacity). The engine's detailed-routing hook now
  lays an obstruction on M8 over the die, which its clearing hook removes
  after routing, as it does the M6 strips.
* electrical: the partial-result repeaters above.
* clocks: the append edge's port registers come 100 ps before the mean of
  the port registers at SS; the tree was not changed in this run.
* slack: one endpoint, ``o_ready`` to the output edge's valid register,
  0.5 ps short.

The project's own checks on it (``make own-checks CHECK_VARIANT=r8``, the
partitions of run ``route_4``)::

    shift-timing-kva_engine   FAIL: shift hold WNS -6.3 ps at slow, -6.8 ps at fast (one endpoint; chain hold +38.3 ps)
    flat-timing               FAIL: setup -40.8 ps in func at slow; hold -27.6 ps in func at fast (o_ready to u_o_edge/out_beat[1]),
                                    -26.1 ps in shift at fast; 72 boundary paths at slow are not the worst through their pin
    port-budgets              FAIL: 19 of 4716 ports break their setup budget, worst u_merge/ps3_sum[6] by 46.9 ps; hold budgets kept (+14.1 ps)
    check-targets-kva_engine  FAIL at slow: core_clk means of the top and the partitions 113.2 ps apart (at most 90); 56.5 ps at fast;
                              SLVT 21.7%, hold-buffer area 4.36%, 4 channels within 12 um
    shift-timing and check-targets of the slice and the merge: pass

The flat hold misses come from the same cause as the latency target: the
top's registers are clocked later than the partitions' (mean 409.7 ps at
FF against 353 to 403 ps in the partitions), and the ports' external delay
counts from the mean over all of them, so ``o_ready``'s path to the output
edge reads -27.6 ps flat where the engine alone meets hold.

Variant r8b: a third repair pass with larger repeaters
-----------------------------------------------------

A copy of r8's repaired ``5_2_route.odb`` (its repaired mark taken off) was
repaired once more as flow variant ``r8b`` (``KVA_ROUTE_REPAIR_PASSES=1``),
with the changes that r8's sign-off called for: the slew repair after
routing uses no buffer below BUFx5 (``KVA_ROUTE_REPAIR_DONT_USE``), the
engine's detailed-routing hook laid an obstruction on M8 over the die, and
the crossings of ``scan_in`` into the partitions in ``func`` were listed.
Its first start stopped at the hold-load buffer (``STA-0125``: the name
given to ``insert_buffer`` is not always the one it uses; the buffer is now
found by its net). The pass::

    Route repair before: setup -22.3 ps (TNS -69.4 ps), in func 0.4 ps, hold 9.2 ps, slew misses 135 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Upsize: 213 nets over 108.0 ps, 186 drivers upsized, 68 still over
    [INFO RSZ-0038] Inserted 43 buffers in 68 nets.
    [INFO RSZ-0032] Inserted 17 hold buffers.
    Hold loads: 1 hold delay cells over 108.0 ps given a buffer in front of their loads, 1 still over
    Route repair pass 1: 61 cells added, 0 removed, 190 resized, 152 moved of 32169 (0.47%)
    detailed routing: 8949, 1797, 1093, 112, 49, 28, 0 violations
    Route repair after pass 1: setup -30.7 ps (TNS -81.7 ps), in func -7.7 ps, hold 13.5 ps, slew misses 78 (clock-tree pins over 120 ps: 0), capacitance misses 0

(The hold-load buffer's reading, 123.6 ps before and after, is of the old
net's extracted wire, which the net keeps until it is extracted again.)

Sign-off of r8b, run without the bench, coverage and mutants (the RTL and
its benches are those of r8, which passed them) and with DRC in a run of
its own::

    PASS  crossings    9 of 9 items passed
    OPEN  electrical   slew/func/SS: 78 pins over; worst u_merge/ps0_sum[10] 0.2217 ns (at most 0.12); 55 at TT, 53 at FF
    OPEN  slack        setup/func/SS: -0.007675 ns, u_scoreboard/slot_pair[0][0] to u_kv_edge/g_edge[0].data[1]; 4 of 11307 endpoints
    FAIL  routing      top_layer: 99 nets above M7: clknet_0_u_kv_edge/skid_clk[0] on M8 at 5.776 19.876 um, ...
    OPEN  clocks       port_skew/func/SS/core_clk: 0.10112 ns (at most 0.04545); 288 of 1724 port registers over
    PASS  equiv, rtl, structure, parasitics, corners, macros, power, gatesim, lvs, sdc, constrained, exceptions;
          IR within the share; the level check passes
    ERROR goals        query_rate: no bench figure, since the bench was not part of this run
    FAIL  drc          rule/M8.S.5: 2 of 'Min. spacing between two M8' at (33.57, 184.32) and (33.01, 219.76)
                       (run of its own, 205 of 1025 windows; r8 had 7 markers on the same rule)

So the larger repeaters took the slew misses from 135 to 78, the routing
of every net again moved the worst setup path from -0.5 to -7.7 ps, and
the router put 110 um of clock wire on M8 again, through the obstruction;
the obstruction was therefore taken out of the flow again. What would keep
the router off M8 is to route in a session of its own, as the flow's
detailed routing stage does, which was not tried.

The project's own checks on r8b (``make own-checks CHECK_VARIANT=r8b``)::

    shift-timing-kva_engine  FAIL: shift hold -6.2 ps at slow, -7.2 ps at fast
    flat-timing              FAIL: setup -39.3 ps in func at slow; hold -18.8 ps (func) and -17.4 ps (shift) at fast
    port-budgets             FAIL: 11 of 4716 ports break their setup budget, worst u_merge/ps2_ready by 43.8 ps
    check-targets-kva_engine FAIL at slow: core_clk means of the top and the partitions 110.8 ps apart (54.8 ps at fast)
    scan-sim-kva_engine      SCAN PASS, 23 of 23 chains

Variant r8 stays the engine's recorded A0 result; r8b is kept in the build
folder only.
