Run engine_route_13: why the A1 ECO's routing lengthens nets, and the engine's A1 again
=======================================================================================

The engine's revision A1 made again on its A0 result (variant ``r14`` of
run ``engine_route_11``) with the partitions' A1 views (slice ``a1_3``,
merge ``a1_7``), into the flow variant ``a1``, after three causes of the
misses of run ``engine_route_12`` had been found and fixed. Run
``engine_route_12``'s database was moved to ``a1_e12`` in the build folder.

Why
---

Run ``engine_route_12`` left 342 pins over 90 ps at SS in sign-off and
three router shorts. The nets that an ECO pass routed again came out
longer than A0 had routed them, and why was not known.

What was found
--------------

A probe compared, for each net of the 343 pins over 90 ps in run
``engine_route_12``'s sign-off, its wires and guides in ``r14`` and in
the A1 database (``odb`` in Python; no project check):

* 316 of those nets kept their pins; their wires had a median 1.50 times
  their A0 length, 250 of them over 1.2 times;
* ``net19142`` (the worst pin, 249.6 ps) had the same guides as in A0
  (67.8 um) and 235.2 um of wire against 53.8 um, 141 um of it on M7;
  others had new guides a good deal longer than A0's (``net17493``: 214.9
  against 119.7 um, most of it on M6 and M7).

Three causes followed, each fixed in its own commit:

1. **A cell given only another Vt had its nets and its neighbours' nets
   routed again.** Of the first pass's 993 changed cells, 884 had only a
   faster Vt. The platform's Vt flavours share every shape on the routing
   layers (all 424 pairs of R against L or SL masters compared equal
   here, leaving out the implant layers), so their wires stay valid. Now
   such a cell counts as unchanged for routing (``routed_same_routing_layout``,
   ``KVA_A1_KEEP_VT_WIRES = 1`` on the engine; commit 0d8d2b7).

   The first try (commit 0d8d2b7) found that this was not enough. The
   incremental global routing routes again, and strips the wires of,
   every net of a cell that changes while it runs, so 511 nets of
   Vt-only cells still lost their wires (3,787 nets without wires against
   the 3,276 that the pass destroyed) while their neighbours kept theirs,
   and the detailed routing still had 138 violations after 27 iterations.
   It was stopped. The Vt swap now runs before the incremental global
   routing starts, and only a swap made before it keeps the wires (commit
   70bce76). The second try logged 3,276 nets without wires, exactly the
   ones that the pass destroyed.

   That try ran to the end (its database is ``a1_e13a``), with the
   stage's layer adjustment (below) still in place. It left 536 pins over
   90 ps after the first pass (589 in run ``engine_route_12``), 543 after
   the closing pass (520) and 370 after the last step (338), with 12
   router violations after the closing pass. It was not signed off.

2. **The incremental global routing goes round routing cells that the
   routed nets' guides already fill.** The closing pass of that try routed
   551 nets again. Their new guides were a median 1.39 times as long as
   before the pass, 233 of them over 1.5 times, and the global router
   warned of congestion (GRT-0115). The same closing session was run again
   on the same first-pass database, changing only the global routing
   (flow variants ``a1_t0`` and ``a1_tra``, stopped after the global
   routing):

   ========================================== ============ =========== ===========
   Incremental global routing                 median ratio over 1.2   over 1.5
   ========================================== ============ =========== ===========
   stage's adjustment 0.25, resistance-aware  1.39         353         233
   adjustment 0.25, not resistance-aware      1.24         294         189
   adjustment 0, resistance-aware             1.08         223         110
   ========================================== ============ =========== ===========

   The passes' incremental global routing now has its own layer adjustment
   (``KVA_A1_GRT_ADJUSTMENT``, 0 on the engine; commit 09ea1a1). The nets
   that it routes again are a few thousand, and the detailed routing of
   A0 had fit every net. It still warns of congestion, and 110 nets still
   go round by more than half.

3. **The router's DRT-1231 handler never destroyed a wire on a register
   pin.** The log and the database both keep a register's brackets
   escaped (``u_query/second_data1\[125\]$_DFF_P_``), and the handler took
   the escapes off before ``findInst``, found no instance, destroyed
   nothing and ran the router again. The second stop on the same pin then
   routed every net again from its guides. That is what ended run
   ``engine_route_12``'s second closing pass (``u_scoreboard/entry_pair[2][6]``),
   and the same happened in this run's closing pass. The handler now finds
   the instance by the escaped name (commit f0eeaee). A test session on
   the first-pass database found the instance by the escaped name and
   none without the escapes.

Also new: router passes after the closing passes (``KVA_A1_ROUTER_PASSES``,
2 on the engine; commit 879a635). While the last detailed routing left
violations, the nets named in its report lose their wires and the router
routes them again from their guides, with nothing else changed. A test
session read the four nets of the second try's closing report
(``net19023``, ``qs_data\[50\]``, ``net17486``, ``net17647``; the supply
nets left out) and warned on a report naming no such net.

The run
-------

::

    make eco-a1-kva_engine FLOW_THREADS=12 FLOW_ARGS="FLOW_VARIANT=r14"

with commit 09ea1a1 for the first pass; commit 879a635 was checked out
while its detailed routing ran. The closing pass's detailed routing stopped
twice on ``u_query/second_data1\[125\]$_DFF_P_/SI`` (cause 3) and began to
route every net again. It was stopped there, and the ECO resumed at its
second session from the first pass's database, with commit f0eeaee::

    make eco-a1-kva_engine ECO_A1_FIRST_PASS=2 FLOW_THREADS=12 FLOW_ARGS="FLOW_VARIANT=r14"

The ECO's log (``logs/asap7/kva_engine/a1/6_0_a1_*.log``)::

    A1 on A0: setup -18.2 ps (TNS -44.5 ps), in func 12.9 ps, hold 5.9 ps, slew misses 1264 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Vt swap: 934 nets over 90.0 ps, 884 drivers given a faster Vt, 289 still over
    Upsize: 296 nets over 90.0 ps, 278 drivers upsized, 32 still over
    Split: 33 nets over 90.0 ps, 26 reaching over 40 um given a repeater halfway
    [INFO RSZ-0032] Inserted 23 hold buffers.
    A1 pass 1: 56 cells added, 0 removed, 937 resized, 211 moved of 24938 (0.85%)
    Routing again: 654 cells that only changed Vt keep their nets' wires
    Routing again: 339 cells changed; 3276 nets lose their wires (2630 of them only beside a changed cell), 23416 keep them
    Routing again: 3276 nets without wires after the incremental global routing
    A1 after pass 1: setup -16.9 ps (TNS -46.9 ps), in func 13.2 ps, hold 5.7 ps, slew misses 462 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Routing: 4 violations left in 6_0_a1_1.rpt
    Vt swap: 951 nets over 85.5 ps, 609 drivers given a faster Vt, 432 still over
    Upsize: 447 nets over 85.5 ps, 426 drivers upsized, 47 still over
    Split: 54 nets over 85.5 ps, 44 reaching over 40 um given a repeater halfway
    A1 pass closing_1: 48 cells added, 0 removed, 937 resized, 324 moved of 24994 (1.30%)
    Routing again: 511 cells that only changed Vt keep their nets' wires
    Routing again: 474 cells changed; 3971 nets lose their wires (3084 of them only beside a changed cell), 22769 keep them
    Routing again: 3971 nets without wires after the incremental global routing

Against run ``engine_route_12``, the first pass now leaves 462 pins over
90 ps instead of 589, with func setup +13.2 ps instead of +9.7 ps; it
routed 3,276 nets again instead of 5,702 and left 4 router violations
(one net, ``net20830``, short against slice 1's cover at its west edge)
instead of none.

The closing pass did not finish. Its detailed routing stopped on
``u_query/second_data1\[125\]$_DFF_P_/SI`` (DRT-1231) after two
iterations, and this time the handler destroyed that pin's net
(``u_query/_0704_``) and ran the router again. That run then stalled: 637
violations after 18 iterations of its second start (Short 262, Metal
Spacing 223, cut spacing 79 on V3 to V6), against 25 after 18 iterations
in the second try's closing pass at the stage's adjustment. So routing the closing pass's nets at a
layer adjustment of 0 asks more of the detailed router than it can give
where the closing pass has upsized and moved 113 more cells. It was stopped.

The ECO was then resumed at its second session with no closing pass
(``FLOW_ARGS="FLOW_VARIANT=r14 KVA_A1_CLOSING_PASSES=0"``), so that the
router pass and the last step would follow the first pass directly::

    A1: 462 pins over 90 ps, 0 clock nets with a clock pin over 62 ps and 4 routing violations after pass 1
    A1 router pass 1: 1 nets of the violations lose their wires

Its detailed routing read 145 violations after its first iteration
(131 of them M1 and M2 spacing, which the first pass's report had not
named; why was not found), 139 after the next two, 8 after the fourth and
none after the fifth (a "guides tiles" iteration). The rest of the ECO
then ran as committed::

    A1 after pass 2: setup -18.0 ps (TNS -48.0 ps), in func 13.1 ps, hold 5.9 ps, slew misses 464 (clock-tree pins over 120 ps: 0), capacitance misses 0
    A1: 464 pins over 90 ps, 0 clock nets with a clock pin over 62 ps and 0 routing violations after pass 2
    A1 against A0 (at most 2% moved): 56 cells added, 0 removed, 937 resized, 211 moved of 24938 (0.85%)
    Vt swap: 371 nets over 90.0 ps, 229 drivers given a faster Vt, 184 still over
    Setup Vt swap: 0 endpoints under 3 ps in func, 0 cells given a faster Vt
    A1 after the Vt swap: setup -18.0 ps (TNS -48.0 ps), in func 13.1 ps, hold 5.9 ps, slew misses 206 (clock-tree pins over 120 ps: 0), capacitance misses 0

So the database in the flow variant ``a1`` is: the first pass with the
three fixes, one router pass, and the last step (one pass, no closing
pass). Against run ``engine_route_12`` in the flow's own figures: 206
pins over 90 ps after the last step against 338, no router violation
against 5, func setup +13.1 ps against +5.4 ps, 0.85% of the instances
moved against 1.94%.

Sign-off
--------

``signoff run signoff/kva_engine_a1.toml -D
a0=build/flow/kva_engine/results/asap7/kva_engine/r14 --record -j 6``
(signoff 1.6d, at commit 1d9ab8b; recorded in ``runs/signoff.csv``)::

    SIGNOFF FAIL kva_engine-a1 (not signed off): 27 passed; failed: routing; open: electrical, levels; not applicable: antenna, rebuilt, faults, record
    PASS  slack        36 of 36 items passed
    PASS  frozen, clocks, drc (2861 s), lvs, equiv, rtl, power (222.2 mW), ir, bench, gatesim, mutants, coverage, crossings
    OPEN  electrical   slew/func/SS: 210 pins over; worst place19367/A 0.133 ns, place19997/A 0.132 ns (at most 0.09); TT 34, FF 25
    FAIL  routing      pending/*: nothing fails under the pending row kva_engine-a1:routing: remove the row
    OPEN  levels       kva_slice, kva_merge: their A1 reports say OPEN (their tool rows)

Worst slack from its timing reports (``sta.tsv``), in ps:

============ ======== ======== ======== ======== ======== ========
Mode         setup SS setup TT setup FF hold SS  hold TT  hold FF
============ ======== ======== ======== ======== ======== ========
func         +13.1    +127.4   +180.9   +25.1    +14.8    +2.6
shift        +4516.1  +4618.9  +4681.5  +25.1    +14.8    +2.6
============ ======== ======== ======== ======== ======== ========

The routing check found nothing under the pending row
``kva_engine-a1:routing`` (the three shorts of run ``engine_route_12``
are gone, and the router pass left none), and so failed with "remove the
row". The row was removed (commit a35ee2c), and ``signoff run
signoff/kva_engine_a1.toml ... --only routing`` then passed (6 of 6
items, not recorded). Of the 210 pins over 90 ps at SS, the slew split
below reads 206 on data paths; the others are clock-tree pins, which
sign-off holds to 90 ps as in the partitions' ``tool:`` rows (worst
``clkbuf_leaf_8_u_query/entry_clk[3]/A`` 110.0 ps at FF, within the
tree's 120 ps).

Own checks (``make own-checks CHECK_VARIANT=a1
ECO_A0_VARIANT_kva_engine=r14 CHECK_LEVELS=kva_engine CHECK_THREADS=4``)
and ``make scan-sim-kva_engine SCAN_VARIANT=a1``::

    shift-timing-kva_engine   PASS: shift hold +25.7 ps at SS, +2.2 ps at FF
    flat-timing               FAIL: setup -4.4 ps in func at SS; hold -21.5 ps in func at FF; shift hold -8.4 ps at FF
    port-budgets              FAIL: 5 of 4716 ports over their setup budget, worst u_merge/mo_data[41] by 37.0 ps; hold budgets kept (+9.9 ps)
    check-targets-kva_engine  PASS: SLVT 22.2%, hold-buffer area 4.27%, 4 channels; core_clk means 80.2 ps apart at SS (at most 90), 36.8 ps at FF
    slew-split-kva_engine     FAIL: 206 of 75847 data pins over 90 ps at SS (30 at TT, 21 at FF), worst place19367/A 133.0 ps;
                                    clock pins within 120 ps (worst 110.0 ps at FF)
    eco-changes-kva_engine    PASS: 56 cells added, 0 removed, 283 resized, 880 given another Vt, 211 moved of 24938 (0.85%, at most 2%)
    scan-sim-kva_engine       SCAN PASS, 23 of 23 chains

Flat timing's hold misses come from its reference register, as run
``engine_route_12`` showed for ``r14``; that was not probed again here.

Logs of the stopped sessions were kept outside the repository; their
figures are above. The layout pictures are ``engine_route_13_a1.png``
(variant ``a1``) and ``engine_route_13_a1_e13a.png`` (the second try's
finished database, variant ``a1_e13a``).

What is left
------------

* The engine's A1 electrical check: 210 pins over 90 ps at SS, 206 on
  data paths, worst 133.0 ps, mostly the placement's small repeaters on
  the spine. The closing pass, which upsizes and splits their drivers,
  made things worse in run ``engine_route_12`` and in this run's second
  try at the stage's layer adjustment, and did not route at an adjustment
  of 0. A closing pass at an adjustment between the two, or one that only
  upsizes drivers that fit in place, is the next step to judge.
* The router pass's first iterations read violations (131 on M1 and M2)
  that the report before it did not name; the pass ended clean, but why
  was not found.
* 110 of the 551 nets that a closing pass routes again still get guides
  over 1.5 times as long at an adjustment of 0, and the global router
  still warns of congestion there. Where the routing cells overflow was
  not read (no congestion report is written in incremental mode).
* Flat timing and port budgets, as for A0.
* This A1 was made in three sessions with the scripts of commits 09ea1a1
  (first pass), 879a635 (its detailed routing) and f0eeaee (the router
  pass and the last step, with ``KVA_A1_CLOSING_PASSES=0`` given on the
  command line). The engine's configuration now names no closing pass
  (commit after this record's first), and the later commits change
  nothing that the first pass did (it met no DRT-1231 stop), so one
  ``make eco-a1-kva_engine`` with the committed scripts runs the same
  sequence; that has not been run as such.
