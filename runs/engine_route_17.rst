Run engine_route_17: the engine routed and in repair, the partitions' clock misses mended
=========================================================================================

The engine of the mended RTL went on from try e17 of run
``engine_route_16`` (its global routing, made with the committed
settings), through detailed routing into the repair after routing, at 8
threads, in a checkout of commit 5607205 with the partitions of run
``route_5``. Beside it, the merge's A1 was made again with an ECO that
keeps the frozen tree's wires, and the slice's A0 was laid out again from
the tree step with its SRAMs' clock pins on buffers of their own. Both
partitions' runs used their own build folders, copied from run
``route_5``'s.

Detailed routing ends after 30 iterations
-----------------------------------------

In run ``engine_route_16``, e17's router read 10 violations after 23
iterations and 6 after 46. Its stubborn-tile iterations took up to 20
minutes each for one or two markers on the partitions' west edges, so the
whole stage would have needed about four hours. The engine's detailed
routing now ends after 30 iterations (``DETAILED_ROUTE_END_ITERATION =
30``, commit 5607205), in the route stage and in the repair's passes
(``routed_detail_route``). The repair's closing passes run the router
again over what is left.

From e17's ``5_1_grt.odb`` (ORFS ``do-5_2_route`` with the fill and copy
steps, 8 threads), the router repeated e17's counts iteration for
iteration and ended at 9 violations after 77 minutes (peak 26.8 GB)::

    17243, 8690, 9388, 2872, 1789, 1453, 1176, 965, 937, 764, 481, 289,
    223, 204, 154, 113, 113, 236, 104, 99, 48, 48, 10, 10, 10, 11, 10,
    10, 9, 9, 9

All nine lie on the partitions' west edges (x = 38.7 to 41.5 um): five
M2 and M4 spacing markers against a partition's cover, one M3 marker
against VSS, two M2 and M3 shorts of ``qs_data[11]`` with slice 1's
cover, and two M6 markers against the keep-out strip, which is removed
after routing.

The repair after routing
------------------------

``make route-repair-kva_engine FLOW_THREADS=8``, from 05:16. Its first
pass read the routed wires, balanced the port registers' clock, and
repaired slew, hold and setup (the flow's figures carry its margins,
``in func`` is sign-off's mode)::

    Route repair before: setup -119.7 ps (TNS -8586.8 ps), in func -119.7 ps, hold -26.8 ps, slew misses 94 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Route repair pass 1: 871 cells added, 57 removed, 205 resized, 39 moved of 29808 (0.13%)
    Route repair after pass 1: setup -51.3 ps (TNS -736.3 ps), in func -28.4 ps, hold -8.6 ps, slew misses 37 (clock-tree pins over 120 ps: 0), capacitance misses 0

Hold repair inserted 779 buffers and stopped at -37.4 ps on
``u_slice0/scan_in[0]``, where the repair's 35 ps of uncertainty at the
partitions' clock pins counts in (``KVA_PARTITION_PIN_UNCERTAINTY``).
Setup repair took its worst path from -81.6 to +6.6 ps with 127 resized
cells. Two nets read over 380 ps of slew before the pass (``net11507``,
``net11529``, driven by BUFx16f repeaters upsized to BUFx24), which the
pass's slew repair and the next passes have to mend.

The pass's detailed routing (every net from its guides, 8 threads, 05:21
to 07:25) converged more slowly than the route stage's and ended at 125
violations after 30 iterations::

    18246, 9079, 9328, 3254, 2131, 1731, 1292, 1148, 1041, 887, 646, 468,
    385, 331, 264, 263, 242, 459, 214, 193, 159, 148, 143, 143, 132, 332,
    141, 140, 139, 125

Of the 125 (``5_2_route_repair_1.rpt``), 110 lie on the partitions' west
edges (x = 40.5 to 42 um) and 15 in the column beside them (x = 33 to
39 um, M3 against VSS, M2 to M4 end-of-line). Of the 110, 44 are M6
wires or vias across the keep-out strip, which is removed after routing,
and 44 are shorts and spacing markers with a partition's cover on 20
nets. Most of those are M4 to M6 via stacks just inside the cover
(x = 41.47 to 41.58 um, for example ``net2874`` at y = 104.4 and
128.8 um beside slice 1): a net that global routing takes up to M7, the
one layer free over the partitions, needs its stack on an M7 track, and
the M6 strip keeps the stack out of the half micron west of the edge, so
the router puts it on the first tracks inside. The strip keeps vias out
of the cover where a net ends on a partition pin (run ``engine_route_2``),
but here it moves the stacks of nets bound for M7 into the cover. The
wires of ``net5346`` (to ``u_slice2/kvs_data[8]``) show it: the net climbs
through a stack at x = 41.484 um to the M7 track at x = 41.488 um, 16 nm
inside slice 2's edge, and runs on it from y = 293.4 to 314.8 um (the
first pass's ``5_2_route.odb``, read by an OpenROAD Python script in a
scratch folder, no project check). A narrower strip on the west edges,
with M7 kept off the first tracks inside each partition, would let such
stacks stand outside the cover; that was not tried.

The second pass (169 cells added, 162 resized, 10 moved) routed every net
again (07:32 to 09:25) and ended at 41 violations after 30 iterations::

    17905, 9239, 10038, 3877, 2830, 1896, 1701, 1546, 1159, 956, 601, 484,
    394, 315, 285, 254, 209, 445, 177, 157, 151, 139, 126, 125, 118, 153,
    110, 106, 95, 43, 41

38 of the 41 lie on the partitions' west edges, 12 of them on the M6
strip only and 13 against a partition's cover. The session after it
read::

    Route repair after pass 2: setup -59.7 ps (TNS -542.6 ps), in func -31.1 ps, hold -7.2 ps, slew misses 15 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Route repair: 33 nets over 108.0 ps, 0 clock nets with a clock pin over 62 ps and 41 routing violations before closing pass 1
    Route repair closing pass 1: 8 cells added, 0 removed, 26 resized, 8 moved of 30791 (0.03%)

So the two full passes leave setup in ``func`` at -31.1 ps, and the
closing passes that follow repair slew and routing only, not setup or
hold. The first closing pass was routing when this round ended; the
finish, the views, A1 and the sign-off of both revisions were not
reached.

The picture is the first pass's routed database (``make layout-kva_engine
LAYOUT_STAGE=5_2_route``): the spine west of the partitions, the M7
column along their west edges, and the M7 wires over slices 1 and 2 to
the merge.

.. image:: engine_route_17_pass1.png

The merge's A1 keeps the frozen tree's wires
--------------------------------------------

Run ``route_5``'s merge A1 failed port skew at SS (46.6 ps against
45.45 ps on ``u_output/mo_data[41]``), with no cell on a clock net moved or
changed. A wire-by-wire comparison of the A0 and A1 databases (an
OpenROAD script in a scratch folder, no project check) found 62 of the
224 clock nets with other wire shapes. 28 of them had lost their wires to
the ECO's pass: a register given another Vt counts as touched, and the
incremental global routing strips the wires of every net on a cell that
changes while it runs. The other 34 had no changed cell and were ripped up
by the detailed router's repair iterations, which leave a net alone only
if its wire is FIXED (read in OpenROAD's source).

Each repair pass of revision A1 now records every clock net's wire and,
once global routing is done, writes it back marked FIXED, where the net
has the same pins and each of its cells stands where it stood with the
same pin shapes (``routed_hold_clock_wires``, set by ``a1_session.tcl``;
commit 56138e3). Router passes, the DRT-1231 fallback and the clock-net
rerouting of the closing passes leave such nets alone. RSZ-0074 now stops
the slew and hold repairs of a pass as it already stopped the setup
repair, rather than the session (commit d412a81): a trial of run
``route_5`` had stopped in the slew repair of its fourth pass. That catch
was exercised only with stand-in commands in a scratch session.

``make eco-a1-kva_merge eco-a1-views-kva_merge FLOW_THREADS=3`` on the
merge of run ``route_5`` (04:07 to 05:36, three passes, each logging "224
clock nets keep their wires, fixed")::

    A1 against A0: 34 cells added, 0 removed, 358 resized, 44 moved of 23739 (0.19%)
    A1 after the Vt swap: setup -17.4 ps, in func 5.4 ps, hold 5.4 ps, slew misses 0

============================================ ======= ============== =============
Merge                                        A0      A1 (route_5)   A1 (this run)
============================================ ======= ============== =============
Port skew at SS (``mo_data[41]``'s register) 43.5 ps 46.6 ps (fail) 43.2 ps
Clock nets whose wires differ from A0's              62 of 224      0
Clock nets over 5% in capacitance (SS SPEF)          24             17
Cells moved                                          46 (0.19%)     44 (0.19%)
============================================ ======= ============== =============

The tree's wires are now A0's, but signal nets routed again beside them
still change its coupling: ``clknet_1_1__leaf_core_clk`` went from 4.20 to
5.30 fF, 1.74 fF of it to one rerouted net, and the worst clock-buffer
slew is 110.9 ps at SS (the tree's limit is 120 ps). The port skew has
about 2 ps to spare.

Sign-off, ``signoff run signoff/kva_merge_a1.toml --record -j 3`` at
commit 14697da, with the port-skew row gone from ``signoff/pending``::

    PASS  clocks       10 of 10 items passed
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 6 pins over; worst u_datapath/u_multiplier/clkbuf_near_17546/A 0.1109 ns (at most 0.09) [open: tool: ...]
    SIGNOFF OPEN kva_merge-a1 (not signed off): 28 passed; open: electrical

Setup +7.3 ps at SS and hold +8.5 ps at FF. The six pins are the tree's
buffer inputs of the standing ``tool:`` row. ``make slew-split-kva_merge``
passes at SS, TT and FF (0 of 76,051 data pins over 90 ps, worst 82.8 ps),
and ``make eco-changes-kva_merge`` reads 34 cells added, 78 resized, 283
given another Vt and 44 moved (0.19%, at most 2%). The merge's scan
simulation and target checks were not run on this A1. The slice's and the
engine's A1 have not yet been made with the kept wires.

The slice's SRAM clocks on buffers of their own
-----------------------------------------------

Run ``route_5``'s slice failed one clock pin at TT (71.1 ps at
``u_memory/token_value_scale[4]``, at most 60 ps). The tree itself was
not the cause. ``post_cts.tcl`` hangs each SRAM clock pin on the nearest
leaf of the register tree, and both meta SRAMs landed on
``clkbuf_leaf_109_core_clk_regs``. An SRAM clock pin (25 fF) loads a leaf
like 50 register clock pins, and the two stretched that leaf from its 20
registers' 13 by 4 um to 19 by 26 um, with its wire to the macros passing
the ``token_value_scale`` registers. A smaller cluster diameter therefore
left it as it was (run ``route_5``).

With ``KVA_MACRO_CLOCK_BUFFER = 1`` (the slice only, commit 66a2239) each
SRAM clock pin gets a copy of its nearest leaf's buffer, beside that
buffer and on its input net, so the SRAM is clocked at the registers'
depth. A probe of the clock pins on the tree database after global
routing (estimated parasitics, an OpenROAD script in a scratch folder, no
project check; it read sign-off's 71.1 ps on run ``route_5``'s final
database):

========================================= ======================= =======================
Slice, tree stage and global routing      Before                  After
========================================= ======================= =======================
Worst register clock slew at TT           79.5 ps, 4 pins over 60 43.0 ps, none over
``token_value_scale[4]`` at TT            79.5 ps                 15.7 ps
Worst register clock slew at SS           89.4 ps                 46.2 ps
Latency at SS, least, mean and most       305.0, 339.7, 372.2 ps  305.3, 339.9, 363.2 ps
========================================= ======================= =======================

The slice was then laid out again from run ``route_5``'s placement, at 4
threads: the tree, global and detailed routing by ORFS's ``do-`` targets
(the copied build's dates would have made ``make route-kva_slice``
synthesize again), ``make route-repair-kva_slice``, ``make
finish-only-kva_slice`` and ``make abstract-kva_slice
ABSTRACT_STAGE=6_final``. Detailed routing ended with no violation, and
the repair took one pass (``Route repair after pass 1: setup 20.1 ps
(TNS 0.0 ps), in func 20.5 ps, hold 12.6 ps, slew misses 0``). Its first
routing was stopped by the kernel's out-of-memory killer beside the
engine's routing (the router took 15.5 GB at 4 threads) and was run
again.

Sign-off, ``signoff run signoff/kva_slice.toml --record -j 3``, with the
row ``kva_slice:clocks`` gone from ``signoff/pending``::

    SIGNOFF PASS kva_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================ =================== ===========================
Slice                        ``route_5``         This run
============================ =================== ===========================
Clock-pin slew at TT         71.1 ps, 1 pin over 38.2 ps, none of 8,647 over
Clock skew and latency at SS 82.9 and 305 ps     66.5 and 302.4 ps
Port skew at SS              28.5 ps             27.8 ps
Setup WNS at SS, ``func``    +28.2 ps            +22.3 ps
Hold WNS at FF               +12.2 ps            +12.6 ps
============================ =================== ===========================

.. image:: engine_route_17_slice.png

The meta SRAMs are now clocked about 28 ps earlier at SS, which most
likely took setup from +28.2 to +22.3 ps. The latest registers are now
those of the ``u_keys/g_entry[2]`` leaf (368.6 ps at SS, 13 ps later than
in run ``route_5`` from a different routing), none of them a port
register. ``make check-targets-kva_slice`` (SLVT 22.0%, hold buffers
3.65%), ``make check-floorplan-kva_slice FLOORPLAN_STAGE=6_final`` and
``make scan-sim-kva_slice`` (4 of 4 chains) pass on it. The new slice
has the same LEF as run ``route_5``'s, byte for byte, so the engine's
routing stands on it. Its views replaced run ``route_5``'s in the
engine's partition folder at 07:30, while the engine's second repair pass
was routing, so that pass was repaired on the old slice's timing views
and the closing passes and sign-off read the new ones.

The slice's A1 was started again on this A0 (``make eco-a1-kva_slice
eco-a1-views-kva_slice FLOW_THREADS=4``) and was running when this round
ended.

Not done
--------

- The engine's second repair pass, its closing passes, the finish, the
  views, the engine's A1 and the sign-off of both revisions; flat timing
  at both corners, the port budgets and the final netlist's gate-level
  simulation.
- The violations at the partitions' west edges: 44 of the first pass's 125
  are via stacks inside a partition's cover, which the M6 keep-out strip
  pushes there for nets bound for M7. A narrower strip with M7 kept off
  the first tracks inside each partition's west edge was not tried.
- The slice's and the engine's A1 with the kept clock wires; the merge's
  A1 scan simulation and target checks.
