Engine route 2: the first engine to GDS
=========================================

The engine was built on the partitions' views of run route_2 (the slice's
first pass route_2a, the merge's route_2) at commit 1cdcaa4 and later flow
commits, eight threads to the tree and ten after it:

* ``make place-kva_engine`` (synthesis, floorplan, placement, and the placed
  repair),
* ``do-cts``, then ``do-route do-finish do-gds`` from the flow's own
  Makefile, because the slice's views were rewritten while the engine ran
  and ``make final-kva_engine`` would have started again from synthesis.

Three tries of the stages after placement stopped early, each on a flow
setting that this run then fixed:

========================= =============================================== ===========
Try                       Stop                                            Fix (commit)
========================= =============================================== ===========
``make final-kva_engine`` the finish target skipped the placed repair, so  6c03886
                          the tree's repair started from -873 ps; the
                          timing-driven placement, given the M8 routing
                          layer at the floorplan, inserted 18,244 buffers
                          in its second repair (2,391 without it)
route, first              DPL-0036 on 54 buffers that the repair after    3755e4c
                          global routing dropped over partitions, with
                          the placer's default reach of 100 rows
route, second             the same: the stage erases the flow's placement  0ba17aa
                          variables, so the reach never arrived
========================= =============================================== ===========

Placement and clock tree
------------------------

The placed repair took setup from -354.2 ps to -14.4 ps (estimated
parasitics, ideal clocks). After the tree the post-CTS script moved four
registers off branch nets, gave 503 registers a clock buffer of their own
(edge registers along the west edge, far from their leaves) and upsized no
clock gate. Its repair took setup from -295.1 ps to -167.8 ps at the kv
edge's clock gates, and hold from -110.8 ps to +9.2 ps, short of its 15 ps
margin, with 2,654 hold buffers. Global routing finished with no overflow, M7 over the
partitions and no M8; its repair left -97.2 ps on 51 endpoints.

The worst paths after the tree, from ``report_checks -format end``:

.. code-block:: text

    u_slice3/qs_data[]                          45 endpoints
    u_o_edge/u_edge_gate/g_gate[*]/u_icg/ENA     8
    u_kv_edge/u_edge_gate/g_gate[*]/u_icg/ENA    8
    u_q_edge/u_skid_gate, u_edge_gate ENA       12
    u_slice2, u_slice3 scan_in                   7

The kv edge's gates take their enable from the scoreboard's slot compare
(``slot_first`` to the gate's ``ENA`` is 774 ps of logic and wire), and
their clock arrives about 250 ps before the registers', which the gating
check loses. With one gate for the whole register they missed by 81.2 ps
in trial 2 and 156.6 ps in trial 3; the split into gates of 32 bits does
not close it. The enable needs a register stage, which is an RTL change for
the next pass.

Routing and sign-off
--------------------

Global placement took 8:00, the tree 9:47 and detailed routing 38:45
(minutes). Detailed routing converged to 2 violations by its second
iteration and stopped there, both on one net:

.. code-block:: text

    violation type: Short
        srcs: inst:u_slice2 net:net21856
        bbox = (41.4720, 258.4960) - (41.5150, 258.5280) on Layer M6
    violation type: Short
        srcs: inst:u_slice3 net:net21856
        bbox = (41.4720, 327.1680) - (41.5150, 327.2000) on Layer M6

``net21856`` runs from the repeater ``wire21857`` to ``u_slice3/scan_in[3]``,
and its M6 wire ends 0.043 um inside the west edge of slices 2 and 3,
whose views cover M6. It needs a reroute on the routed database, which this
run did not make. Wire length was 627 mm (M3 247 mm, M5 124 mm, M2 119 mm,
M4 78 mm, M7 51 mm, M6 7 mm, none on M8 or M9) with 343,540 vias.

The flow's final report: setup WNS -119.4 ps and TNS -3,225 ps at SS.

The first GDS step stopped with ``LEF Cell 'kva_slice' has no matching
GDS/OAS cell``; the engine's configuration now names the partitions' GDS
(``ADDITIONAL_GDS``, commit e58b59e), and ``do-gds`` wrote a 156 MB GDS.

``signoff run signoff/kva_engine.toml -j 10 --record`` on the routed engine
and the partitions' route_2 views. Checks as they finished:

.. code-block:: text

    PASS  lock, placement, size, grid, structure, crossings, design, equiv,
          parasitics, corners, macros, coverage, bench, exceptions,
          constrained, sdc, power, rtl, mutants, lvs
    FAIL  electrical  slew/func/SS: 143 pins over; worst u_slice3/scan_in[0] 0.4012 ns (at most 0.12)
    FAIL  slack       setup/func/SS: -0.089023 ns, u_scoreboard/slot_first[0][14]$_DFFE_PP_/QN to
                      u_kv_edge/u_edge_gate/g_gate[4].u_gate/u_icg/ENA; 68 of 11314 endpoints miss
                      output_setup/func/SS: -0.034112 ns, u_o_edge/g_edge[0].data[3]$_DFF_P_/QN to o_data[3]
                      hold/func/FF: -0.022439 ns, scan_in[20] to u_query/qs_data[2]$_DFF_P_/SI; 13 of 11312
    FAIL  clocks      port_skew/func/SS/core_clk: 0.092238 ns (at most 0.04545); 287 of 1462 port registers over
                      slew/func/TT: 74.921 ps (at most 60), u_query/qs_data[94]$_DFF_P_/CLK; 8 of 3884 pins over
    FAIL  routing     rules/Short/M6: 2 (net21856 at the west edge of slices 2 and 3)
    FAIL  ir          drop/VDD: 2.9337 % (at most 2.5), 20.5 mV at u_slice2 (143.1, 274.947)
                      drop/VSS: 4.7056 % (at most 2.5), 32.9 mV at u_slice0 (143.1, 42.315)

    PASS  drc         3 of 3 items passed (258 rules, no marker)
    FAIL  levels      kva_slice: build/signoff/kva_slice/report.json says FAIL
                      kva_merge: build/signoff/kva_merge/report.json says OPEN
    PASS  goals       query_rate = 1

    SIGNOFF FAIL kva_engine (not signed off): 23 passed; failed: routing, ir, slack,
    clocks, electrical, levels

Figures (``runs/signoff.csv``): 30,190 placed cells at the top, cell area
4,230.9 um2 (utilization 81.6% of the core with the partitions as macros), wire length 626.6 mm, power
219.2 mW, setup -89.0 ps and hold -22.4 ps in ``func``, setup +4.39 ns in
``shift``, clock latency 653 ps, port skew 92.2 ps, clock slew 74.9 ps. The
slice's run that the level check read said FAIL only because three of its
open-item rows had gone stale.

Own checks on the routed engine
-------------------------------

======================================== ==========================================================
Check                                    Result
======================================== ==========================================================
``make scan-sim-kva_engine``             23 of 23 chains shift (chains 0 to 19 through the
                                         partition stubs)
``make flat-timing``                     func: setup -102.8 ps at SS, hold -53.8 ps at FF; shift:
                                         setup +4,457.6 ps, hold -20.7 ps at FF; 113 boundary paths
                                         at SS are not the worst through their pin
``make port-budgets``                    37 of 4,756 partition ports over their setup budget, worst
                                         ``u_slice3/scan_in[0]`` by 177.3 ps; hold budgets all kept
                                         (worst +9.9 ps)
``make shift-timing-kva_engine``         shift setup +3,120.8 ps; shift hold -3.6 ps at FF; 26
                                         drivers without parasitics in the flow's SPEF (cloned
                                         clock gates whose escaped names it does not match)
``make check-targets-kva_engine``        SLVT 15.4% (21.7% over the hierarchy of 232,899 cells),
                                         hold buffers 6.82% (4.07%), channels 6.096 to 6.120 um,
                                         core_clk means of the top and the partitions 79.1 ps
                                         apart; fails on the same 26 drivers
======================================== ==========================================================

Diagnosis and next run
----------------------

* The edge registers' clock gates need enables from registers, or the
  scoreboard's decision a cycle earlier: the gates sit at the top of their
  trees, about 250 ps ahead of the registers, whatever their size.
* The top's grid drops 2.9% and 4.7% under the bump map: it needs more M8
  and M9 (or denser bumps over the slices), and VSS fewer than VDD's bumps
  is the first thing to even out.
* The registers' own clock buffers on the west edge put 287 port registers
  outside the port skew; the edge registers need their own leaves from the
  tree builder instead (clusters along the edge).
* The scan nets to the far slices need repeaters on M7, and the legalization
  after global routing a reach that keeps them near their nets.
* The two M6 shorts need a reroute of ``net21856`` on the routed database.

