Run route_4: the partitions with the repair after routing
=========================================================

Both partitions were taken from their tree stage again (the merge) or from
their routed database (the slice) with this round's flow: the clock port's
buffer, the repair after routing of ``runs/route_repair_2.rst`` with setup
repaired in ``func`` mode and up to two passes, and the finishing stages.
``FLOW_THREADS=4`` throughout, on a machine shared with the engine's runs.
The partitions' RTL is unchanged since the freeze.

Merge
-----

Rebuilt from run ``route_3``'s placement (``3_place.odb``, commit 9279e9f)
with the tree step of commit 13bcac3, the stock global and detailed routing,
the repair after routing of commit efe1481, and the finishing stages.

The tree step put a buffer beside the clock port, whose loads stood up to
92.7 um away::

    Post-CTS: port core_clk drove loads up to 92.7 um away, now a buffer beside it,
      slew at delaybuf_10_core_clk/A 99.0 to 45.7 ps

The stock detailed route ended with no violation. The repair after
routing read, in its own closing reports on the extracted wires (setup in
the flow's mode, which also times the scan shift hops at 909 ps, and in
``func``)::

    Route repair before: setup -21.5 ps (TNS -32.7 ps), in func 5.4 ps, hold 8.1 ps, slew misses 1
    Route repair pass 1: 111 cells added, 0 removed, 8 resized, 156 moved of 24942 (0.63%)
    Routing again: 275 cells changed; 2051 nets lose their wires (1492 of them only beside a changed cell), 23161 keep them
    Route repair after pass 1: setup -21.9 ps (TNS -65.2 ps), in func -13.9 ps, hold 15.0 ps, slew misses 0
    Route repair pass 2: 9 cells added, 0 removed, 15 resized, 4 moved of 25053 (0.02%)
    Routing again: 28 cells changed; 404 nets lose their wires (344 of them only beside a changed cell), 24817 keep them
    Route repair after pass 2: setup -22.0 ps (TNS -33.4 ps), in func 2.4 ps, hold 15.0 ps, slew misses 0

The first pass's hold repair (64 hold buffers) took ``func`` setup from
+5.4 to -14.6 ps in the repair's own estimate, and its setup repair to
+10.4 ps; on the new wires the path ``u_align/total[25]`` to
``u_multiplier/saved_carry[29]`` read -13.9 ps, the same figure sign-off
gave a single-pass build of the same database. The second pass, on those
wires, closed it. The stage took 34 minutes (peak 9.3 GB).

Sign-off (``signoff run signoff/kva_merge.toml -j 4``)::

    PASS  slack        36 of 36 items passed
    PASS  electrical   (the only failed item was the stale pending row of run route_3's slew)
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed

============================== ============ ============
Figure (sign-off)              route_3      route_4
============================== ============ ============
setup WNS, func, SS            +9.0 ps      +2.4 ps
hold WNS, func, FF             +9.1 ps      +15.0 ps
setup WNS, shift, SS           +4.53 ns     +4.50 ns
pins over the slew limit       2            0
clock-pin slew at TT           47.5 ps      47.0 ps
VDD drop                       0.18%        0.18%
placed cells                   23,660       23,775
mean core_clk arrival, SS                   349.2 ps
============================== ============ ============

The run with the pending row removed and ``--record`` is the merge's entry
in ``runs/signoff.csv``: ``SIGNOFF PASS kva_merge: 28 passed``. Layout:
``route_4_kva_merge.png``.

Slice
-----

Taken from run ``full_1``'s routed database (``5_2_route.odb``, commit
6d98e33) through the repair after routing of commit efe1481 and the
finishing stages. The stage's closing reports::

    Route repair before: setup 20.4 ps (TNS 0.0 ps), in func 20.6 ps, hold 9.6 ps, slew misses 2
    Route repair: u_memory/token_value_scale[7]$_DFFE_PP_/CLK clock slew 78.2 ps at SS, a buffer of its own
    Route repair pass 1: 199 cells added, 0 removed, 2 resized, 552 moved of 47273 (1.17%)
    Routing again: 751 cells changed; 4561 nets lose their wires (3165 of them only beside a changed cell), 41005 keep them
    Route repair after pass 1: setup 21.1 ps (TNS 0.0 ps), in func 21.9 ps, hold -0.6 ps, slew misses 0
    Route repair pass 2: 30 cells added, 0 removed, 0 resized, 156 moved of 47472 (0.33%)
    Routing again: 186 cells changed; 1153 nets lose their wires (799 of them only beside a changed cell), 44443 keep them
    Route repair after pass 2: setup 20.9 ps (TNS 0.0 ps), in func 21.7 ps, hold 12.8 ps, slew misses 0

The first pass's clock buffer made ``token_value_scale[7]`` later, and its
new routing left hold at -0.6 ps; the second pass repaired it. The stage
took 106 minutes (05:39 to 07:25, with up to four other runs on the
machine; a first attempt was ended by the kernel's out-of-memory killer at
14.5 GB and run again). A single-pass build of the same database (run
``route_4`` first attempt, not recorded) passed sign-off's clock check,
which run ``full_1`` had failed at 67.9 ps on two clock pins at TT.

Sign-off (``signoff run signoff/kva_slice.toml -j 4 --record``, with the
slice's clocks and electrical rows removed from ``signoff/pending``)::

    SIGNOFF PASS kva_slice: 28 passed

============================== ============ ============
Figure (sign-off)              full_1       route_4
============================== ============ ============
setup WNS, func, SS            +19.2 ps     +21.7 ps
hold WNS, FF                   +9.6 ps      +11.7 ps
pins over the slew limit       2            0
clock-pin slew at TT           67.9 ps      51.5 ps
port skew at SS                25.9 ps      26.1 ps
VDD drop                       0.32%        0.32%
placed cells                   44,721       44,950
============================== ============ ============

``make check-targets-kva_slice``: SLVT 22.0%, hold-buffer area 3.63%, all
targets met; ``make scan-sim-kva_slice``: 4 of 4 chains shift. The merge's
``make check-targets-kva_merge``: SLVT 25.7%, hold-buffer area 6.94%, all
targets met; ``make scan-sim-kva_merge``: 4 of 4.

Layout: ``route_4_kva_slice.png``.

Revision A1 on the merge of run route_4
---------------------------------------

``make eco-a1-kva_merge`` (``eco/a1.tcl`` of commit efe1481, two passes)::

    A1 on A0: setup -18.1 ps (TNS -37.3 ps), in func 2.4 ps, hold 5.9 ps, slew misses 209
    A1 pass 1: 289 cells added, 0 removed, 41 resized, 12 moved of 25062 (0.05%)
    A1 after pass 1: setup -27.5 ps (TNS -65.8 ps), in func -15.5 ps, hold 4.6 ps, slew misses 16
    A1 pass 2: 48 cells added, 0 removed, 6 resized, 1 moved of 25351 (0.00%)
    A1 after pass 2: setup -64.8 ps (TNS -85.4 ps), in func 0.4 ps, hold 4.6 ps, slew misses 13

Sign-off (``signoff run signoff/kva_merge_a1.toml -j 4 --record``)::

    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing, equiv, lvs, drc
    FAIL  electrical   slew/func/SS: 13 pins over; worst
                       u_datapath/u_multiplier/clkbuf_near_17546/A 0.1102 ns (at most 0.09),
                       mo_data[218] 0.09757 ns (at most 0.09)
    SIGNOFF FAIL kva_merge-a1 (not signed off): 28 passed; failed: electrical

Sign-off reads the 90 ps limit on the inputs of clock buffers too (the
worst pin is a clock buffer that the tree step gave a far register, 110.2
ps, within the frozen tree's 120 ps); whether the SDC's ``-data_path``
limit should reach them was not settled this round. ``mo_data[218]`` is a
data output at 97.6 ps, a real miss. The slice's A1 ECO had reached
its second pass (pass 1: 418 added, 24 resized, 9 moved; after it: setup
-10.4 ps in func, hold 5.1 ps, 14 slew misses) when the round's time ran
out; it was not signed off. The merge's A1 figures are in ``runs/signoff.csv``
under ``kva_merge-a1``.
