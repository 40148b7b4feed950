Engine trial 2: the engine's clock tree on the route_1 views
=============================================================

A trial of the engine through its clock tree, to find the engine's own
misses while the partitions were routed again. It used the views of run
route_1 with their pins narrowed to 0.024 um in a scratch copy (the fix of
run engine_route_1), three threads, and the engine's RTL and SDC of commit
``27a32eb`` (reset bound with the mean clock arrival). It was not routed.

Timing after the tree and the flow's repair (estimated parasitics, SS)
----------------------------------------------------------------------

``repair_timing`` started at -202.0 ps and stopped at -56.5 ps against its
10 ps margin. The worst endpoints, from ``report_checks -format end``:

.. code-block:: text

    u_kv_edge/u_edge_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1171.38 1252.58  -81.20 (VIOLATED)
    u_q_edge/u_edge_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)  1220.97 1275.35  -54.39 (VIOLATED)
    u_o_edge/u_edge_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)  1291.68 1311.25  -19.57 (VIOLATED)
    u_q_edge/u_skid_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)  1213.19 1229.03  -15.84 (VIOLATED)
    u_q_edge/edge_data[197]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1473.98 1485.33  -11.34 (VIOLATED)
    u_slice0/scan_in[1] (kva_slice)                     1454.54 1462.29   -7.76 (VIOLATED)
    u_slice3/scan_in[0] (kva_slice)                     1427.29 1432.67   -5.38 (VIOLATED)

The reset synchronizer's first stage met with +252.6 ps under the new bound.

Diagnosis
---------

The edge registers' clock gates take their enables from the ports
(``kv_valid``, ``q_valid``, ``o_ready``), whose input delays count from the
registers' mean clock arrival (688 ps at the launching register of the
worst path). Each gate clocked a whole 288-bit or 256-bit register, so the
tree below it had four levels, and its own clock pin was reached at 366 ps,
about 320 ps ahead of its registers. The gating check lost all of that.

Fix
---

Each edge and skid register is now clocked by one gate for each 32 bits
(``kva_clock_gate_bank``, commit ``852cb32``), so that the tree below each
gate is one or two levels and the gate's clock arrives near its
registers'. The scan inputs to the far slices stay within 8 ps and are
left to the flow's repair with the routed views.

Global routing of the trial
---------------------------

``make do-5_1_grt`` on the trial's tree database stopped with congestion
(GRT-0116): 5,756 overflows on M3, 844 on M5 and 1 on M7, in columns over
slices 1 and 2. The guides showed why. Not one M7 guide lay over a
partition; the partial results of slices 0 and 3 ran round through the
spine on M2 to M4 (``u_merge/ps3_data[0]`` from x = 54 um out to x = 14 um
and back), and some went straight through a partition on M3, where the view
leaves no capacity.

A scratch block with one slice view and one net from its south side to its
north side on M5 pins showed the cause: with M7 as the top routing layer,
global routing goes round the view; without the view's M6 obstruction, or
with M8 as the top layer, it goes straight over it on M7. Global routing
treats the top layer over a macro whose layer below is covered as blocked.

Fix: the engine's global routing gets M8 as well, with no capacity on it
(``scripts/flow/routing_layers_engine.tcl``), and detailed routing gets M7
back as its top layer (``scripts/flow/detail_route_layers.tcl``). On the
trial's database global routing then finished with no overflow, no M8
usage and 341 M7 guides over the partitions:

.. code-block:: text

    M3              802171        305318           38.06%             0 /  0 /  0
    M5              589838        173398           29.40%             0 /  0 /  0
    M7              965682        113324           11.74%             0 /  0 /  0
    M8                   0             0            0.00%             0 /  0 /  0
