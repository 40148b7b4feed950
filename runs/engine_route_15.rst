Run engine_route_15: global placement of the mended engine
==========================================================

Run ``engine_route_14`` could not place the engine of the mended RTL
(commits b1cf0e0 and 802eea8): global placement ended with GPL-0305 in
four tries. This run found why and placed it in another way. Every try
below started from synthesis at 8 threads (``make place-kva_engine
route-kva_engine ...``), each in its own checkout and build folder, on the
partitions of run ``route_5``.

Why the placer diverged
-----------------------

The placer's divergence test (``NesterovBase::checkDivergence``, read in a
public copy of OpenROAD's global placer source, which may be newer than
the installed 26Q2; the installed source was not read) fires only while a region's
overflow is under 20%, has risen 2 points over its minimum, and the
wirelength has grown by a fifth over its value at that minimum. Only then
does it go back to the snapshot with the least wirelength (GPL-0999).
After the routability loop, the top-level region of the engine has an
overflow floor near 20%:

- In the placement of the RTL before the mends (commit 714c104, the
  database that ``engine_route_14`` made for the comparison), 12.1% of the
  movable area (358 of 2,956 um2, 4,219 cells) lies over the partitions:
  3,733 cells within 5 um of a partition's edge and 348 at 35 to 40 um
  deep, in the middle of the slices. They are repeaters that the
  timing-driven step inserted on nets that cross the partitions. The
  density field over a partition is flat, so the placer cannot move them
  out, and their area is overflow that no iteration removes.
- With that netlist the wirelength grew while the overflow was 0.199, the
  test fired, and the placer went back to iteration 5,024 at 0.195.
- With the mended netlist the wirelength began to grow at 0.209 (try 1 of
  ``engine_route_14``) or stayed at a floor of 0.17 with no rise (try 2).
  The test did not fire, and the density penalty grew until the step
  length was lost.

So the divergence follows from the repeaters that the timing-driven steps
keep over the partitions together with the loop's inflation, and whether
the placer recovers depends on where the floor falls.

Tries
-----

=============== ======================================================= =====================================================
Try             Settings (beside the committed engine settings)          Result
=============== ======================================================= =====================================================
e1              the timing-driven steps keep no buffer                  placed; loop ended after 4 iterations (weighted
                (``GPL_KEEP_OVERFLOW = 0``)                             congestion 2.36); setup -925.3 ps at SS after
                                                                        placement, on a 50-buffer chain from the resize
                                                                        stage on ``u_kv_edge/skid_valid``; -1,009.5 ps
                                                                        after the tree's repair; stopped
e2              no timing-driven step (``GPL_TIMING_DRIVEN = 0``)       placed in 46 s; loop ended after 4 iterations
                                                                        (2.26); setup -19.9 ps after placement, -57.1 ps
                                                                        after the tree; global routing kept 3,408 to
                                                                        4,469 overflowed tracks through 55 congestion
                                                                        iterations,
                                                                        at x = 20 to 60 um, y = 120 to 280 um (the
                                                                        partitions' west edges); stopped
e3              routability check at 30%, target overflow 20%           loop of 50 reverts (1.215); after it the overflow
                                                                        fell to 0.356 and the wirelength grew twelvefold;
                                                                        GPL-0305
e4              routability check at 50%, target overflow 40%           placed at 0.397 after an 18-iteration loop (1.36,
                                                                        inflation +275%); setup -654.7 ps after
                                                                        placement, from the append edge through the
                                                                        scoreboard's repeaters; stopped
e5              as e2, with a placement density of 0.35                 placed; setup -86.2 ps after placement, -55.0 ps
                                                                        after the tree; global routing 505 to 930
                                                                        overflowed tracks
e6              as e2, with a placement density of 0.25                 placed; setup -85.8 ps after placement; global
                                                                        routing 215 to 420 overflowed tracks, then the
                                                                        rule removal below; carried on as e7
=============== ======================================================= =====================================================

The routability check and target overflow change the loop's course as
well (e3's loop, like try 3's in ``engine_route_14``, differs from try 1's
from its third iteration), so they
cannot stop the placer at the loop's best snapshot. Without the
timing-driven steps the placer converges, but its loop ends after four
iterations and the resize stage then inserts about 10,000 repeaters,
which legalization keeps beside the partitions' pins: in e2 the column
from x = 30 to 40 um held 41 to 55% cell area from y = 120 to 280 um,
against 11 to 16% in the placement of the RTL before the mends (cell area
in 10 by 40 um bins of the placed databases, an OpenROAD script, no
project check). A lower placement density spreads the spine along its
height: the band from y = 40 to 80 um held 112 um2 of cells in e2 and
264 um2 in e6, the band from y = 280 to 320 um 221 and 498 um2. Global
routing overflow fell from about 3,800 tracks (e2) to about 600 (e5) and
about 250 (e6).

The try carried on
------------------

Try e6's placement was kept. Its global routing (``make route-kva_engine``)
took 30 congestion iterations to 281 overflowed tracks and then, with
overflow left, took the wide-spacing rule off one clock net and ran its 30
iterations again, a net at a time (GRT-0273): e5 and e6 were both in
their fourth round of 30 iterations, after 50 to 65 minutes of global
routing, when they were stopped. The tree gives 143 of the top's clock
nets that rule. ``routing_layers_engine.tcl`` now takes it off them
before global routing, and try e7 ran the routing stages on e6's tree
database (its results copied, the routing stages run by ``make
route-kva_engine`` and the stages after it)::

    Global routing: default rule on 143 clock nets
    [INFO GRT-0096] Final congestion report:
    Total          3884819       1141031           29.37%             8 /  5 / 320
    [INFO GRT-0303] Global routing runtime = 00:17:54
    global route report_wns: wns max -115.96

The 320 overflowed tracks (180 of them on M6) lie at the partitions' west
edges beside the merge (x = 30 to 50 um, y = 160 to 250 um). Setup at
global routing, in the flow's mode with its margins, is -116.0 ps (TNS
-6,608 ps); the repair after routing is to mend it. The picture is the
global-routing database (``make layout-kva_engine LAYOUT_STAGE=5_1_grt``).

.. image:: engine_route_15_grt.png

Detailed routing (``5_2_route``, in the same ``make route-kva_engine``)
started at 19,363 violations after its first iteration and came down
slowly::

    19363, 6937, 6539, 1639, 931, 770, 650, 638, 619, 595, 520, 438, 430,
    404, 363, 279, 238, 394, 213, 196, ... 159, 152, 150, ... 131, 123,
    ... 120, 115, 151, 113

It stood at 113 violations after 43 of its 64 iterations, 2 hours and
45 minutes in, when this round stopped; 103 of them are shorts on M4 to
M6::

    Viol/Layer          M2     M3     M4     M5     M6
    Metal Spacing        4      3      1      0      2
    Short                0      0     34     21     48

The last iterations took about ten minutes each. Where the shorts lie was
not read, since the router writes its report only at the end. The repair
after routing, the finish, the views, the engine's A1, the sign-off of
both revisions, flat timing and the port budgets were not reached. The
committed settings give this database again from a clean build folder:
e6's placement came from them at 8 threads, and e7 copied it and ran the
routing stages with them.

Next
----

- Let the detailed routing end, and read where the shorts lie; those at
  the partitions' west edges beside the merge would call for more room
  there (the broadcast region sits in that spine band).
- The repair after routing starts from setup -116.0 ps at global routing,
  worse than the layouts of record, which had timing-driven placement.
