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
in ``runs/signoff.csv``. Layout: ``route_4_kva_merge.png``.
