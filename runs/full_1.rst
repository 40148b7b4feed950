Full 1: make signoff from a clean checkout
==========================================

``make signoff SIGNOFF_THREADS=7`` ran on a clean clone of commit 6d98e33 in
a build folder of its own, from synthesis of every level to GDS, then
``signoff run`` on each level and the own checks. The RTL of this run has
the edge clock gates with enables from flops (commit 8ae341e). A first start
at 395f75b stopped within a second: the flow's Makefile took the parallel
jobs of ``signoff-partitions`` and found no rule for ``2_1_floorplan.sdc``;
6d98e33 runs each partition's own steps with ``-j1``.

Flow
----

The flow step took 9,574 s (2 h 40 min): the slice and the merge side by side
at seven threads each, then the engine on their routed views at seven.
Detailed routing took 41:52 (slice), 23:49 (merge) and 51:16 (engine)
minutes. The flow's final reports:

========== ========= ========= =========== ================= ===============
Level      Setup WNS Hold WNS  Instances   Utilization       DRT violations
========== ========= ========= =========== ================= ===============
kva_slice  +20.4 ps  +8.9 ps   47,273      61.2%             0
kva_merge  -17.2 ps  +8.0 ps   24,954      58.4%             0
kva_engine -62.2 ps  -3.2 ps   33,873      81.2% (partitions 5
                                           as macros)
========== ========= ========= =========== ================= ===============

The engine's five violations are M6 wires inside the 0.5 um keep-out strips
that ``detail_route_layers.tcl`` lays around the partitions (below).

Sign-off
--------

``signoff run`` on each level, whole, in ``func`` and ``shift`` at SS, TT
and FF:

.. code-block:: text

    kva_slice   SIGNOFF FAIL, 25 passed; failed: electrical; open: clocks
      electrical  slew/func/SS: 2 pins over; worst u_qk/place9570/A 0.1239 ns (at most 0.12)
      clocks      slew/func/TT: 67.897 ps (at most 60), u_memory/token_value_scale[7]/CLK; 2 of 8647 pins
      setup +19.2 ps, hold +9.6 ps, power 49.2 mW

    kva_merge   SIGNOFF OPEN, 24 passed; open: ir, slack, clocks
      slack       setup/func/SS: -0.023594 ns, scan_in[3] to saved_sum[44]/SI; 2 of 5930
                  output_setup/func/SS: -0.001134 ns, mo_data[41] to scan_out[0]
      clocks      port_skew/func/SS: 0.050986 ns (at most 0.04545), saved_sum[44]; 1 of 1241
      ir          drop/VDD: 1.4184 % (at most 0.5), clkbuf_leaf_21_core_clk_regs (181.548, 2.43)
      hold +8.7 ps, power 16.6 mW

    kva_engine  SIGNOFF FAIL, 22 passed; failed: record; open: routing, ir, slack,
                clocks, electrical, levels
      slack       setup/func/SS: -0.063894 ns, scan_in[13] to u_slice3/scan_in[1];
                  366 of 11314 endpoints miss, by 5.945 ns in all
                  output_setup/func/SS: -0.03376 ns, u_slice2/scan_out[1] to scan_out[9]
      electrical  slew/func/SS: 95 pins over; worst o_data[50] 0.2193 ns, u_merge/core_clk 0.1964 ns
      clocks      port_skew/func/SS: 0.081287 ns (at most 0.04545), 65 of 1465 port registers
                  slew/func/TT: 63.379 ps (at most 60), u_query/qs_data[145]/CLK; 2 of 3884 pins
      routing     rules/Metal_Spacing/M6: 2, rules/Short/M6: 3, each a net and the keep-out
                  obstruction, at x = 40.956 to 41.352 um (the slices' west edge is at 41.472)
      ir          drop/VDD: 2.932 %, drop/VSS: 4.705 % (at most 2.5), at the slices' centres
      levels      the slice's run says FAIL, the merge's OPEN
      record      cell area, setup, hold and synthesized cells differ from the row of run
                  engine_route_2 in runs/signoff.csv, since the RTL and the flow changed
      hold +1.7 ps at FF (met), power 222.0 mW; DRC (39 min), LVS, equivalence pass

The engine's run was repeated with ``--record`` on the same databases
(``signoff run signoff/kva_engine.toml -j 10 --record``), which wrote its
figures to ``runs/signoff.csv``: SIGNOFF OPEN, 22 checks pass; open:
routing, ir, slack, clocks, electrical, levels, each in ``signoff/pending``.

The engine's functional setup misses at SS, grouped by endpoint and start
(from the run's ``timing/func/SS/sta.tsv``):

======================================================= ========= ==========
Endpoints, from                                         Endpoints Worst
======================================================= ========= ==========
``u_slice3/scan_in[*]`` from ``scan_in[*]``             4         -63.9 ps
``u_slice3/qs_data[*]`` from ``u_query/qs_data[*]``     55        -50.8 ps
append edge data registers (``D``) from ``kv_valid``    180       -48.1 ps
``u_slice3/kvs_data[*]`` from the append edge           4         -22.8 ps
``u_merge/scan_in[*]`` from ``scan_in[*]``              1         -20.6 ps
``u_slice0/qs_tag[*]`` from ``u_query/qs_tag[*]``       1         -19.6 ps
output edge data registers (``D``) from ``o_ready``     114       -13.0 ps
others (query ready, ``u_slice0`` ports)                7         -11.0 ps
======================================================= ========= ==========

What changed against run ``engine_route_2``:

* The clock-gate enables of the edge registers no longer miss (there -89.0 ps
  from the scoreboard, -50.1, -49.3 and -46.0 ps from the ports), and the
  scoreboard's judge reaches the slices' ``kvs_valid`` with -10.9 ps (there
  -55.9 ps). The hold multiplexer of the append edge took ``load`` as its
  select, which brought ``kv_valid`` to 288 registers (-48.1 ps on 180);
  commit 8bafc8d selects with ``edge_free`` instead. That commit was made
  after this run and is not built yet.
* Hold is met at every corner (+1.7 ps at FF; there -22.4 ps).
* Slew over 120 ps fell from 143 to 95 pins at SS, worst 219 ps at
  ``o_data[50]`` (there 401 ps at ``u_slice3/scan_in[0]``).
* Port skew over the limit fell from 287 to 65 port registers (250 got a
  clock buffer of their own, 503 there).
* The two M6 shorts into the slices' cover are gone, but detailed routing
  left five wires inside the keep-out strips. The strips are a routing aid and
  belong in no database that is handed over; a scripted stage after routing
  that removes them, and moves the five wires, is the next step.
* The IR drop is unchanged, because grid and bump map are unchanged: the
  worst node is each slice's centre, where the analysis takes the slice's
  current.

Own checks
----------

The steps of ``make signoff`` after the sign-off runs (its summary: 5 steps
passed, 3 failed: the slice's and the engine's sign-off, and the own checks):

====================================== =====================================================
Step                                   Result
====================================== =====================================================
``make scan-sim``                      pass: 4 of 4 chains (slice), 4 of 4 (merge), 23 of 23
                                       (engine)
``make xsim-rtl``, ``make xsim``       pass: no unknown control sample after reset
``shift-timing-NAME``                  slice and merge pass; engine shift hold +1.4 ps at FF,
                                       but fails on 27 drivers without parasitics in the
                                       flow's SPEF (cloned clock gates, escaped names)
``flat-timing``                        func: setup -82.9 ps at SS, hold -6.4 ps at FF; shift:
                                       setup +4,453.6 ps, hold +1.5 ps; 208 and 24 boundary
                                       paths are not the worst through their pin
``port-budgets``                       27 of 4,756 partition ports over their setup budget,
                                       worst u_merge/scan_out[0] by 64.1 ps; hold budgets
                                       kept (worst +10.6 ps)
``check-targets-NAME``                 SLVT 22.2% / 25.6% / 16.6% (21.9% over the
                                       hierarchy), hold-buffer area 3.35% / 6.78% / 8.73%
                                       (4.27%), starting utilization 55.7% and 53.0%
                                       (60.7% and 58.0% routed), channels 6.096 to 6.120 um,
                                       top and partition ``core_clk`` means 39.0 ps apart at
                                       FF and 78.4 ps at SS; the engine's check fails on the
                                       same 27 drivers
====================================== =====================================================

The whole command took 236 minutes (``real 236m21s``).

Layout
------

.. image:: full_1_kva_engine.png
   :width: 400

The routed engine of this run (``make layout-kva_engine
LAYOUT_STAGE=6_final LAYOUT_RESOLUTION=0.5``).
