Run engine_route_18: the engine's repair closed with a setup Vt swap, the slice's A1 on its new A0
=====================================================================================================

The engine's repair after routing of run ``engine_route_17`` was resumed
from its second full pass's routed database, at 8 threads, in a checkout
of commit a20dbc0 with the partitions of run ``engine_route_17`` (slice)
and run ``route_5`` (merge). Beside it, the slice's A1 made on the
slice's new A0 was signed off, and the merge's A1 tried again on its
``tool:`` row.

Setup in func after the full passes
-----------------------------------

After the second full pass the repair read setup in ``func`` at
-31.1 ps, which the closing passes do not repair. A probe session on
that database (``5_2_route.odb`` and its SPEF, an OpenROAD script in a
scratch folder, no project check) listed the worst ``func`` setup paths
with the SDC alone and with the repair's uncertainty at the partitions'
clock pins (``KVA_PARTITION_PIN_UNCERTAINTY``, 62 ps for setup). With the
SDC alone they are the query port's input paths, worst ``q_seq`` to
``u_q_edge/skid_data[287]``::

     409.0 1073.1 v input external delay
     135.4 1216.8 v hold16374/Y (HB4xp67_ASAP7_75t_R)
      65.5 1282.3 v hold14104/Y (BUFx2_ASAP7_75t_R)
      39.7 1322.0 v input583/Y (BUFx2_ASAP7_75t_L)
     127.0 1449.0 v hold14105/Y (HB4xp67_ASAP7_75t_R)
                             -31.1   slack (VIOLATED)

Two hold delay cells of the two passes' hold repairs make 262 ps of the
path at SS. The input delay counts from the mean arrival of the top's
registers, taken at a register of ``u_kv_edge`` (664.1 ps, late), and the
capture register sits on the query edge bank's gate (561.5 ps, early), so
the 5% derates of both clock paths meet the input's budget from both
sides. With the partitions' uncertainty the append broadcast into slice
3 (``u_kv_edge/g_edge[0].data[10]`` to ``u_slice3/kvs_data[10]``, -17.1 ps)
and the scoreboard's path into the slices' ``kvs_valid`` join them.

``routed_swap_vt_setup`` (the A1 ECO's last step) at 5 ps on the same
database gave 76 cells a faster Vt, among them the HB4xp67 cells of 16
query-port paths (R to SLVT, +42 to +59 ps of setup each), and took the
flow's ``func`` figure to -13.1 ps, on the scoreboard's path into
``u_slice0/kvs_valid``, whose cells are all SLVT already (-13.1 ps with
the partitions' 62 ps of uncertainty, 35 ps more than the SDC's). The
swap's only hold guard was the design's worst hold (-7.2 ps, at
``scan_in[0]`` into slice 0, with the repair's 35 ps at the partitions'
clock pins), which does not bound a query-port path that loses its delay
cell's delay. Commit a20dbc0 therefore keeps the worst hold path through
each swapped cell at ``KVA_HOLD_MARGIN`` (15 ps) or at what it had, if
less, and runs the swap after the full passes and after each closing pass
(``KVA_ROUTE_SETUP_VT_MARGIN``, 10 ps on the engine).

The repair resumed
------------------

``make route-repair-kva_engine FLOW_THREADS=8 ROUTE_REPAIR_FIRST_PASS=3``
from 14:53 (pass 3 is the session that ends the full passes)::

    Route repair after pass 2: setup -59.7 ps (TNS -542.6 ps), in func -31.1 ps, hold -7.2 ps, slew misses 15 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Setup Vt swap: 60 endpoints under 10 ps in func, 103 cells given a faster Vt
    Route repair after the Vt swap: setup -59.7 ps (TNS -220.7 ps), in func -13.1 ps, hold -7.2 ps, slew misses 8 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Route repair: 33 nets over 108.0 ps, 0 clock nets with a clock pin over 62 ps and 41 routing violations before closing pass 1
    Route repair closing pass 1: 8 cells added, 0 removed, 26 resized, 8 moved of 30791 (0.03%)

The flow's figures hold the partitions' uncertainty; the flow's hold
figure is the same scan input path. So that the finish and the sign-off
fit in this round, the run's checkout set ``KVA_ROUTE_CLOSING_PASSES = 1``
(committed: 4) once the first closing pass was routing.

The closing pass's detailed routing (15:00 to 16:09, 8 threads) ended at
25 violations after 30 iterations::

    5451, 1597, 1239, 740, 421, 339, 309, 290, 275, 270, 231, 186, 170,
    110, 74, 66, 65, 95, 66, 66, 66, 42, 41, 41, 41, 84, 42, 36, 36, 25, 25

All 25 lie on the partitions' west edges (x = 38 to 42.5 um): 15 on M6
(9 shorts, 6 spacing markers), where the keep-out strip stands during
routing, and 10 on M2 to M5. The session after it ended the repair::

    Route repair after closing pass 1: setup -59.8 ps (TNS -222.7 ps), in func -14.5 ps, hold -7.2 ps, slew misses 1 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Setup Vt swap: 8 endpoints under 10 ps in func, 4 cells given a faster Vt
    Partition clock: clkbuf_partition_212717 (BUFx12f_ASAP7_75t_L) drives u_slice0/core_clk, now BUFx12f_ASAP7_75t_R
    Route repair after the partition clock Vt: setup -59.8 ps (TNS -200.8 ps), in func -8.9 ps, hold -13.3 ps, slew misses 1 (clock-tree pins over 120 ps: 0), capacitance misses 0

The finish ran as ORFS steps (``do-5_3_fillcell`` to ``do-6_report``,
then ``def_split_extensions.py`` and ``do-gds``; 16:11 to 16:14), since
make would have taken the fresh checkout's dates for a reason to
synthesize again. The flow's final report reads setup -24.8 ps and hold
+6.1 ps (its own mode, scan_en free, with no partition uncertainty).

.. image:: engine_route_18_final.png

Sign-off of the finished engine
-------------------------------

``signoff run signoff/kva_engine.toml --record -j 8`` on the finished
database stopped itself early in its run::

    FAIL  structure    5 of 6 items passed
            fail drivers: 3 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[20], scan_out[21], scan_out[22]

Synthesis drives the three unused scan outputs from one TIELO through a
BUFx2 each. The scan stitch frees such a port before it joins it to its
chain's end, but destroyed only tie cells on the port's net, so each BUFx2
kept driving a net that kept the port's name, and the written netlist
joined that net to the port beside ``scan_out_20_edge``. Commit dee7abd
removes the buffers between a tie cell and a freed port in the stitch
(``tie_off.tcl``), and ``make tie-off-ports-kva_engine`` removes them from
a finished level (6 cells on 3 nets here, their sites filled), then writes
the final report and the GDS again. It ran on a copy of the database,
which then replaced it; the sign-off run was stopped and started again on
it. On the database with the tie-off ECO (16:22 to 16:56, ``--record``)::

    PASS  structure    6 of 6 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst wire10668/A 0.124 ns (at most 0.12)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.011072 ns (at least 0), o_ready to u_o_edge/read_pointer[2]$_SDFFE_PN0P_/D; 21 of 11317 endpoints miss, by 0.1132 ns in all
    PASS  clocks       16 of 16 items passed
    FAIL  gatesim      24 of 25 items passed
            fail pending/*: nothing fails under the pending row kva_engine:gatesim: remove the row
    FAIL  routing      4 of 12 items passed
            fail rules/Metal_Spacing/M2: 3 in .../routing/violations.txt: inst:u_merge and net4885 at 41.466 213.453 um, ...
            fail shorts: 2 shorts: net3087 to split_net_116385 on M2 at 41.265 168.093 um, net3037 to qs_data[4] on M3 at 41.373 168.075 um

    FAIL  lvs          6 of 7 items passed
            fail shorts: 2 shorts: net3037 to qs_data[4], net3087 to split_net_116385
    PASS  drc          3 of 3 items passed, 2014 s
    SIGNOFF FAIL kva_engine (not signed off): 24 passed; failed: gatesim, routing, lvs, slack, electrical

Hold, the clocks (port skew and clock-pin slew), DRC, IR, power,
equivalence, mutants and the bench on the synthesized and the final
netlist pass; the row ``kva_engine:gatesim`` is gone. LVS fails on the
router's two shorts. The 12 routing violations are the router's
markers on the partitions' west edges (x = 41.27 to 41.51 um) less the
M6 strip's, which the finish removes: spacing and shorts against slice 1,
slice 2, slice 3 and the merge, and two shorts between nets. The setup
misses are port paths: sign-off takes ``u_query/first_data1[127]``
(684.7 ps at SS) as the register whose arrival is nearest the mean, and
the repair took ``u_kv_edge/g_edge[1].data[21]`` (664.1 ps), since it reads
the SDC before any parasitics. So the repair read the input ports 21 ps
better than sign-off does. The path to ``read_pointer[2]`` ends in two RVT
cells (XNOR2x2, AND2x2).

``make signoff-vt-eco-kva_engine`` (commit of this record) gives the cells
on the func setup paths a faster Vt on sign-off's own parasitics, reading
the SDC again once they are in, with margins for the reference offset (40
ps for setup, 36 ps for each path's hold). A first try at 15 ps read the
o_ready path at +10.3 ps in its own timing and took it to +30.3 ps with an
SLVT XNOR2x2; it was stopped for the wider margins. The run at 40 and
36 ps (on a copy, 16:30 to about 17:30) gave 75 cells a faster Vt, among
them the two RVT cells of the ``read_pointer[2]`` path and the HB4xp67
cells of the query edge's input paths, and then stopped with STA-2204 on
the output port ``o_data[26]``: ``find_timing_paths -to`` takes a name for
a pin only. ``routed_swap_vt_setup`` now looks an endpoint up as a pin or
a port and skips one with no path (``routed_endpoint_setup``; a small
``sta`` session on a two-flop netlist read a bus output port's slack
through it). The ECO was not run again in this round, so the database of
record is the tie-off ECO's, with the sign-off above. The swap loop is
slow at this margin: 75 cells in about an hour.

The project's own checks on the same database (the tie-off ECO's, from
the run's checkout, 4 threads, 16:56 to 17:07):

* ``make flat-timing``: setup -6.5 ps in ``func`` at SS (TNS -22.7 ps), on
  output ports from ``u_o_edge/read_pointer[7]`` (``o_data[228]``) and on
  ``u_kv_edge/g_edge[8].data[27]`` to ``u_kv_edge/g_edge[3].data[30]``
  (-5.0 ps); hold -2.3 ps in ``func`` at SS (TNS -7.1 ps) on four append
  port inputs (``kv_pos[10]`` to ``u_kv_edge/g_skid[8].data[25]``),
  +3.6 ps in ``func`` at FF, +36.7 ps in ``shift`` at SS and +12.2 ps in
  ``shift`` at FF. Flat timing takes the ports' reference register over
  the whole hierarchy (``signoff/pending``, row ``flat_timing``).
* ``make port-budgets``: 5 of 4,716 ports break their setup budget at SS,
  worst ``u_merge/mo_data[41]`` by 39.4 ps; every port keeps its hold
  budget at SS (worst +33.9 ps) and at FF (worst +11.7 ps).
* ``make shift-timing-kva_engine``: shift hold +7.4 ps at SS and -0.1 ps at
  FF (fails).
* ``make check-targets-kva_engine``: pass (SLVT 22.3%, hold-buffer area
  4.44%, top and partition clock means 58.2 ps apart at SS, 4 channels
  within 12 um).
* ``make scan-sim-kva_engine``: all 23 chains shift.
* ``make check-floorplan-kva_engine FLOORPLAN_STAGE=6_final``: pass (west
  edge order of 768 data bits, 3 chains of 3,894 flops, signal routing up
  to M7).

The slice's A1 on its new A0
----------------------------

``make eco-a1-kva_slice eco-a1-views-kva_slice FLOW_THREADS=4`` on the
slice's A0 of run ``engine_route_17`` (the SRAMs' clock pins on buffers of
their own), made in the round before, each timing view written in a
session of its own. ``signoff run signoff/kva_slice_a1.toml --record -j
4``::

    FAIL  clocks       10 of 11 items passed
            fail pending/*: nothing fails under the pending row kva_slice-a1:clocks: remove the row
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 5 pins over; worst clkbuf_leaf_18_u_memory/u_keys/entry_clk[2]/A 0.09682 ns (at most 0.09) [open: tool: ...]
    SIGNOFF FAIL kva_slice-a1 (not signed off): 27 passed; failed: clocks; open: electrical

The clock check failed only on its stale pending row: the A0 clock pin
that the row held (71.1 ps at TT) is mended in the new A0. With the row
removed, ``--only clocks`` passed (10 of 10, not recorded). Setup
+24.5 ps at SS, hold +6.2 ps at FF, port skew 27.6 ps and clock skew
65.0 ps at SS. The pins over 90 ps are clock-buffer inputs of the frozen
tree (5 at SS, 2 at TT, 4 at FF, worst 97.8 ps at FF), the standing
``tool:`` row. The project's checks on this A1, from the same checkout:

* ``make slew-split-kva_slice``: pass at SS, TT and FF; 0 of 145,039 data
  pins over 90 ps (worst 82.5 ps at SS), 0 of 10,502 clock pins over
  120 ps (worst 96.8 ps at SS, 97.8 ps at FF).
* ``make eco-changes-kva_slice``: 32 cells added, 0 removed, 52 resized,
  256 given another Vt, 25 moved of 44,972 (0.06%); pass.
* ``make scan-sim-kva_slice SCAN_VARIANT=a1``: all 4 chains shift; pass.
* ``make check-floorplan-kva_slice FLOORPLAN_STAGE=6_final
  FLOW_ARGS=FLOW_VARIANT=a1``: pass (utilization 55.7% against 54%,
  channels 8.12 um, 8,647 scan flops in 4 chains).

Shift timing and the target check were not run on this A1.

.. image:: engine_route_18_slice_a1.png

The merge's A1, tried again
---------------------------

``signoff run signoff/kva_merge_a1.toml --only electrical -j 2`` (signoff
1.6d) on the merge's A1 of run ``engine_route_17`` read what it read
then: six clock-buffer inputs of the frozen tree held to 90 ps, worst
``u_datapath/u_multiplier/clkbuf_near_17546/A`` 110.9 ps at SS. The
``tool:`` row stands.
