Physical implementation flow
============================

Each level is built by OpenROAD-flow-scripts (ORFS) from ``$FLOW_HOME``, with
the settings in ``flow/<level>/config.mk`` and the team's own hooks in
``scripts/flow``. The partitions ``kva_slice`` and ``kva_merge`` are built
first, and the top ``kva_engine`` reads them as macros through views written
from their placed (or later) databases. The floorplan, pin plan and power grid
that the hooks build are described in the floorplan guide
(``doc/floorplan.rst``).

Running a level
---------------

You run every stage from the repository root. Results land in
``build/flow/<level>/results/asap7/<level>/base``, with logs and reports
beside them, and every stage keeps its own database.

================================ ==============================================
Command                          What it does
================================ ==============================================
``make synth-<level>``           synthesis at the slow corner
``make floorplan-<level>``       outline, pins, macros, scan swap, taps, grid
``make place-<level>``           placement, scan stitching, setup repair,
                                 placed report
``make abstract-<level>``        LEF and per-corner Liberty of a partition
``make cts-<level>``             clock tree and timing repair
``make route-<level>``           global and detailed routing
``make final-<level>``           fill, extraction, final reports, GDS
``make ci-flow``                 ``kva_slice`` through global placement, then
                                 the flow checks
``make check-floorplan``         the floorplan and scan targets of every
                                 level on a placed or final database
``make layout-<level>``          a picture of ``LAYOUT_STAGE`` in ``runs/``
``make finish-only-<level>``     fill, final report and GDS of a routed level,
                                 without remaking earlier stages
================================ ==============================================

Each ORFS run takes ``FLOW_THREADS`` threads (4 by default). You build the top
in this order::

    make place-kva_slice place-kva_merge
    make abstract-kva_slice abstract-kva_merge
    make place-kva_engine

``ABSTRACT_STAGE`` picks the stage that the views are written from (``3_place``
by default, ``6_final`` once the partitions are routed). A Liberty view is
written for the slow, typical and fast corners. The flow times the top at the
slow and fast ones, and sign-off also reads the typical one for its TT
corner. Each is written in a session with only that corner loaded, because
with both loaded the fast view gets the slow clock-to-output and hides hold
misses at the top.
The views are written from the level's SDC with ``KVA_VIEWS`` set, which leaves
out ``set_driving_cell``, so that the clock port's driver is not counted into
every arc.
``ABSTRACT_DIR`` and ``ABSTRACT_SPEF``, when set, name the folder that the
views go to and the SPEF that they are timed with. ``make handoff`` uses them
to write the hand-off views under ``build/handoff`` (see *Integration notes*,
section "Hand-off files").

Settings by stage
-----------------

**Synthesis.** Synthesis runs at the slow corner (``CORNER = WC``) with LVT,
RVT and SLVT cells (``ASAP7_USE_VT``, LVT first, so flops and clock buffers are
LVT), without the kit's adder map and with ``SYNTH_ARGS = -noabc``, because
the kit's full and half adders make slow carry chains at this clock. The
hierarchy is kept (``SYNTH_HIERARCHICAL = 1``) so that cell names show their
unit. ``mk/flow.mk`` passes ``DONT_USE_CELLS`` on the command line, because the
platform sets it with ``=``. The list adds ``DFFHQx4``, which has no scan twin,
so every flop maps to ``DFFHQN``.

**Floorplan.** The outline is fixed (``DIE_AREA``, ``CORE_AREA``). The pin plan
(``pins_<level>.tcl``) runs as ``FOOTPRINT_TCL``, so ORFS skips its own pin
placement, and the macro plan (``macros_<level>.tcl``) runs as
``MACRO_PLACEMENT_TCL`` and leaves nothing to the macro placer. After the
floorplan, ``scan_swap.tcl`` rebuilds every ``DFFHQNxN`` as ``SDFHxN`` with
the same name and nets and ties its ``SE`` to ``scan_en``. Flops with an
asynchronous reset (the reset synchronizers) have no scan twin and stay as
they are. Taps use the platform script. The grid is ``pdn_partition.tcl`` or
``pdn_engine.tcl``.

**Placement.** Global placement is timing and routability driven at the
slice and the merge (``GPL_TIMING_DRIVEN`` and ``GPL_ROUTABILITY_DRIVEN`` in
``flow/common.mk``). At the engine it is routability driven only, at a
density of 0.25, and the routability loop's inflation of cells is bounded (a
maximum inflation ratio and an inflation coefficient of 1.5 in
``GLOBAL_PLACEMENT_ARGS``), because with the stock inflation the placement
diverged (``GPL-0305``, runs ``engine_route_4`` and ``engine_route_5``). The
engine's timing-driven steps left repeaters over the partitions, where the
placer cannot move them, and with them the placement of the mended
scoreboard diverged too (runs ``engine_route_14`` and ``engine_route_15``);
the timing repairs after placement and after the tree stand in for them.
The engine's broadcast region ends 12 um west of the partitions' halo
(``KVA_BROADCAST_CORRIDOR``), and its legalization keeps two sites free on
either side of each cell (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``) but the
region's registers (``region_padding.tcl``, in the placement and tree
stages), because the resize stage's repeaters and the logic at the merge's
west pins, which the region faced, stood at 70 to 110% of the rows' area
against the region's ends, where detailed routing kept most of its
violations (run ``engine_route_16``).
Before global routing the engine's clock nets lose the tree's wide-spacing
rule, because the global router's answer to the overflow left at the
partitions' west edges is to drop that rule one net at a time, with 30
congestion iterations for each (``routing_layers_engine.tcl``). After
global placement, ``scan_stitch.tcl`` traces every scan flop's clock back to its port
through buffers and clock gates, and orders each clock domain branch by branch
of its clock tree (one clock gate's flops after another, each branch in a
serpentine of 5.4 um columns), so that a shift path crosses from one gate's
branch to another only once for each branch. The order is cut into chains of
equal length. Each chain ends on the flop nearest its scan output, which is
moved next to the port, and starts on the flop nearest its scan input, and
every scan port gets an edge buffer, because ``buffer_ports`` has run before
the chains exist.
A chain never ends on a synchronizer's first stage. After detailed placement,
``repair_place.tcl`` repairs setup only, because hold waits for the clock
tree, and writes ``3_place.odb`` again. At the top, legalization may move a
cell up to 170 rows (``DETAIL_PLACEMENT_ARGS``), so that repeaters that
``repair_design`` drops over a partition reach a channel. A level that sets
``KVA_PORT_BUFFER_DISTANCE`` (the engine: 20 um) also gets, in
``repair_place.tcl`` before that repair, a buffer (``KVA_PORT_BUFFER_CELL``)
beside each output pin whose driver stands farther away, because the slew
repairs left the last wire to such a port unbuffered (run ``full_1``:
``o_data[50]`` driven from 99 um, 219 ps of slew). ``SCAN_CHAINS`` gives the
clock and chain numbers of each level.

========== ======================= =====================
Level      ``SCAN_CHAINS``         Scan pins
========== ======================= =====================
kva_slice  ``core_clk=0,1,2,3``    west edge
kva_merge  ``core_clk=0,1,2,3``    west edge
kva_engine ``core_clk=20,21``,     south edge
           ``ring_clk=22``
========== ======================= =====================

The partitions' chains 0 to 19 of the engine are stitched inside the
partitions and joined at the top by the RTL.

**Clock tree and repair.** ``pre_cts.tcl`` takes the SRAM clock pins off the
clock net, because the tree builder would give the macros a tree of their own
and clock them far from their flops, and has the tree builder estimate clock
wires on M5, since the clock is routed on M4 to M6. Leaves drive at most 20
sinks within 20 um (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``). The flow
repairs at two corners (``CORNERS = slow fast``, each with the macros' views)
with a hold margin of 15 ps and a slew margin of 20%. Timing repair in the
tree stage is skipped (``SKIP_CTS_REPAIR_TIMING = 1``), and ``post_cts.tcl``
hangs each SRAM clock pin on the nearest leaf of the register tree, sets
``::clock_tree_built``, reads the SDC again from ``FLOW_SDC``, so that port
delays count from the mean clock arrival, frees the HB delay cells for hold
repair, and repairs. It prints the hold endpoints within the margin by pin
name first. Before the repair it also mends three things that the tree
builder leaves:

* a register left on a branch net, beside the buffers of the next level, is
  moved to the nearest leaf below that branch,
* a clock gate whose output slew is over 96 ps is upsized (``ICGx2`` to
  ``ICGx5``), because the first buffer of a gated tree stands among its
  registers and the gate drives the wire there,
* a register more than 30 um from its tree buffer gets a buffer of its own
  beside it, unless it is a port register whose clock slew at SS is 80 ps or
  less,
* at the engine, each partition's ``core_clk`` pin is driven from a
  ``BUFx12f`` just west of the partition's edge, because the pin's load is
  the partition's first tree level and the top's tree drivers stood 56 to
  80 um away (run ``engine_route_3``: 150.6 ps of slew at TT on
  ``u_slice3/core_clk``).

Port registers keep their leaf because a buffer of their own makes them
late against the other port registers: in run ``engine_route_3`` the port
skew was 77.4 ps on the 101 registers that had one. ``post_cts.tcl`` first
gives the clock gates that the tree builder cloned plain names
(``plain_names.tcl``), because their names hold a ``/`` that no module
instance explains, and the SPEF reader then found no such instance and left
their 28 drivers without parasitics.

The last two move clock arrivals after the tree has balanced them. In run
route_2 an upsized gate clocked its branch 98 ps early and two registers
with their own buffers came 30 to 58 ps late, which cost the merge its
scan-port timing and its port skew (``signoff/pending``). A level chooses its repairs
in ``KVA_CLOCK_REPAIRS`` (``branch``, ``gate``, ``near``; all three unless
set). The slice takes only ``branch``, since with all three its rerun from
the tree lost slew at FF and a scan output's setup.

A level that sets ``KVA_MACRO_CLOCK_BUFFER = 1`` (the slice) drives each SRAM
clock pin from a buffer of its own instead of from the nearest leaf. The
buffer is a copy of that leaf's buffer, placed beside it on the same input
net, so the SRAM is clocked at the depth of the registers. An SRAM clock pin
loads a leaf like 50 register clock pins (25 fF), and its wire to the
macro's edge passes the leaf's registers. In run ``route_5`` the two meta
SRAMs shared one leaf with 20 registers, and one of these registers read
71.1 ps of clock slew at TT, against sign-off's 60 ps.

**Routing.** The partitions route signals on M2 to M6. The engine routes on
M2 to M7, but its global routing stage (``routing_layers_engine.tcl``, as
``PRE_GLOBAL_ROUTE_TCL``) is given M8 as well, with no capacity, because with
M7 as its top layer the global router treats M7 over a partition, whose view
covers M6, as blocked. Detailed routing gets M7 back as its top layer
(``detail_route_layers.tcl``), which also lays 0.5 um M6 keep-out strips
around each partition: in run ``engine_route_2`` the enclosure of a via beside
a slice pin reached 0.043 um into the slice's M6 cover and left two shorts.
The strips only steer the router: ``detail_route_clear.tcl`` (as
``POST_DETAIL_ROUTE_TCL``) removes them in the same session once detailed
routing is done, because sign-off's routing check counted the five M6 wires
that still crossed them in run ``full_1``. In the repair after routing,
which runs global routing (with M8 given to it) and detailed routing in one
session, the router put 99 to 102 clock nets partly on M8 though
``set_routing_layers`` had set M7 again, and sign-off's routing check
(``top_layer``) and DRC (``M8.S.5``, 7 markers) failed on them (run
``engine_route_8``); neither ``-top_routing_layer`` (withdrawn, ``DRT-0509``)
nor an obstruction on M8 over the die (variant ``r8b``) kept it off. The
repair of a level that routes every net again now runs its detailed routing
in a session of its own, as the flow's stage does, and there the router put
no wire on M8 in any pass (run ``engine_route_9``; sign-off's routing and
DRC pass).

The engine's global routing hook also lays M3 and M5 obstructions in the
1.4 um strip between the partitions' east edges and the core's edge, beside
each partition and over its height (the channels between partitions stay
open), and ``detail_route_clear.tcl`` removes them once detailed routing is
done, in whichever session that is. The strip lies outside every
partition's view, and in run ``engine_route_8`` 88 nets ran 30 to 87 um up
it (61 on M3, 27 on M5), among them the partial results of slices 0 and 3
into the merge, whose BUFx24 drivers still read 131 ps of slew at SS over
87 um of M5. A region adjustment of the global router there changed
nothing, since the strip is narrower than a routing cell; with the
obstructions, global routing put 17.1% of M7's capacity to use where it
had used 12.4% (run ``engine_route_9``). The obstructions reach 1.08 um
(the halo of the engine's grid around a partition) into each partition,
because a partition's view leaves a band of 0.54 um along its east edge
free (its obstructions end at 202.716 um of its 203.256 um width):
starting at the edge, they let ``u_slice0/ps_ready`` run 83 um up M3
0.063 um inside slice 1 (204 ps at SS, variant ``r9b``), and reaching
0.3 um in, 0.42 um inside (variant ``r9c``). No partition has a signal pin
within 2.8 um of its east edge. The engine's global routing is
resistance aware (``ENABLE_RESISTANCE_AWARE = 1``), so that timing-critical
nets take the upper layers: on run ``full_1``'s tree database it put 35% more
routing demand on M7, and the repair after global routing ended at -43.6 ps
on 218 endpoints, against -70.1 ps on 476 with the stock routing.
The engine keeps its repeaters (``SKIP_BUFFER_REMOVAL = 1``) and repairs slew
with a margin of 30%, because in that run the timing repair after global
routing removed 130 buffers and left scan nets with 290 um of unbuffered wire.
The engine is placed with ``make place-kva_engine``, whose placed repair
``make final-kva_engine`` alone would skip.

The engine's global routing keeps 15% of each layer's tracks back for
detailed routing (``KVA_GRT_ADJUSTMENT``), where the platform keeps 25%: at
25% the spine beside the merge kept 320 overflowed tracks, which the router
met by jogs into the partitions' views at their west edges, and detailed
routing could not clear the shorts that those jogs left (run
``engine_route_15``, read in run ``engine_route_16``). Global routing may
still keep overflow: in run ``engine_route_5`` 628
tracks stayed over after 30 extra iterations, along the partitions' west
edges, and a lower placement density and a taller query region did not
clear it (``runs/engine_route_5.rst``). ``make route-kva_engine`` therefore
runs ``global_route_congested.tcl`` in place of the stock global routing
stage: it routes once with ``-allow_congestion`` (in ``GLOBAL_ROUTE_ARGS``),
estimates parasitics and writes the stage's database and guides, and
detailed routing clears the overflow. The stock stage's repair on that
congested map took 80 minutes for 16,000 of 27,465 nets, and its later
incremental routes stop with ``GRT-0116`` while overflow remains, so the
engine's repairs wait for the repair after detailed routing.

The engine's detailed routing ends after 30 iterations
(``DETAILED_ROUTE_END_ITERATION``), in the route stage and in each pass of
the repair after routing. The router's last iterations work on one or two
markers at the partitions' west edges for up to 20 minutes each (run
``engine_route_16``: 10 violations after 23 iterations, 6 after 46), and
the repair's closing passes run the router again over what is left.

**Repair after detailed routing.** ``make route-repair-<level>`` runs
``route_repair.tcl`` in a session of its own after ``make route-<level>``,
and ``make final-<level>`` then finishes from its database.

The stage keeps the router's database as ``5_2_route_unrepaired.odb`` and
extracts it in a session of its own (``extract_spef.tcl``), reading the
SPEF at both corners. It gives each register whose clock pin reads over
75 ps of slew at SS a clock buffer beside it, upsizes the driver of each
signal net whose pins read over the slew target on the extracted wires,
repairs slew and capacitance, then hold (with the HB delay cells free for that step alone), then setup
(``KVA_HOLD_MARGIN``, ``KVA_SETUP_MARGIN``, the flow's margins), and
legalizes. Setup is repaired as sign-off's ``func`` mode times it, with
``scan_en`` held at 0 and the scan ports' setup off: in the flow's own mode,
with ``scan_en`` free, the scan shift hops are timed at 909 ps too, and on
the merge the repair stopped on ``saved_sum[44]/SI`` at -21.5 ps and left a
``func`` path at -13.9 ps in sign-off (run ``route_4``); in ``func`` mode it
took the same database from -14.6 to +10.4 ps. Hold keeps the flow's mode,
so that the shift hops get their hold repair. It then destroys the wires of every net that is new, whose pins
changed or that reaches a new, resized or moved cell, and those of the
signal nets of each cell that abuts such a cell, routes those nets
globally (``global_route -end_incremental``) and in detail, and writes
``5_2_route.odb`` marked as repaired, so that a second run leaves it as it is. Every
other net keeps its wires. It prints the worst setup and hold slack and the
slew and capacitance misses before and after, and the cells that it added,
resized and moved.

Three findings shaped it (runs ``route_repair_1`` and ``route_repair_2``):

* ``extract_parasitics`` orders a routed net's wires again and writes them
  back without the router's patch rectangles: on the merge of run
  ``route_3`` the DEF held 37,491 ``RECT`` entries before it and 1,255
  after. Every session that extracted and then wrote its database lost
  them, which sign-off's routing check then read as thousands of
  minimum-area and corner-spacing violations that the router had never
  reported. Extraction therefore runs in a session that writes only the
  SPEF. The flow's final report writes its database before it extracts.
* The router stops with DRT-1231 (a pin without access point) on an
  untouched cell beside a changed one, hence the neighbours' nets. Should
  it stop all the same, the stage reads the pin from its log, destroys that
  net's wires too and routes again, at most three times.
* Left free for the slew repair, the HB delay cells served as repeaters: an
  HB1xp67 drove a 40 um wire with 334 ps of slew.
* ``repair_design`` estimates each net's wire from its placement, and on a
  routed database it has no parasitics for the nets that it changes
  (``EST-0027``, wire load models). Its repairs therefore undershoot: on the
  merge's A1 of run ``route_4`` the output buffer ``output1116``, a BUFx3
  42 um from ``mo_data[218]``, read 97.6 ps on its routed wire after two
  passes. ``routed_upsize_drivers`` first gives the driver of each net over
  the target the smallest cell of its family and Vt that meets the target
  on the net's extracted wire, or the one that comes closest, reading the
  slew again after each trial; resizing keeps the net's wire, so that
  reading is the routed one. Clock nets and fixed cells are left alone. A
  port's slew is read from its pin, since OpenSTA's property on the port
  itself gives one edge (79.9 ps for ``mo_data[218]``, whose rising edge
  reads 97.6 ps).
* The stage counts slew misses by net: pins of clock nets against the
  tree's 120 ps, all others against the signal limit. OpenSTA's own count
  gives a propagated clock's pins the data-path limit (see ``make
  slew-split`` below).
* The incremental global routing takes the level's own global routing
  setup: the stage sources the level's ``PRE_GLOBAL_ROUTE_TCL`` before
  ``global_route -start_incremental`` and passes ``-allow_congestion`` and
  ``-congestion_iterations`` from its ``GLOBAL_ROUTE_ARGS``. Without them the
  engine's incremental routing saw M7 as its top layer, so blocked over the
  partitions, and its first attempt had not ended after 45 minutes (run
  ``engine_route_8``).
* A level may set ``KVA_ROUTE_SLEW_MARGIN`` (the slew margin after routing,
  ``SLEW_MARGIN`` by default) and ``KVA_ROUTE_REPAIR_LOCK`` (only new and
  resized cells are legalized). The engine sets 10% and the lock: with its
  placement margin of 30% and no lock the first attempt upsized 2,083
  drivers and moved 2,868 cells (9%); with these settings the next moved
  479 (1.51%).
* A level may keep small buffers out of the slew repair after routing
  (``KVA_ROUTE_REPAIR_DONT_USE``). ``repair_design`` sizes its repeaters for
  nets whose wires it cannot read (``EST-0027``), and on the engine it chose
  BUFx2 repeaters for the partial results of slices 0 and 3, which then
  drove their wires across slice 1 or 2 with up to 284 ps; each later pass
  upsized them and added new BUFx2 repeaters on the same nets (run
  ``engine_route_8``). The engine keeps BUFx2 to BUFx4f out of that step.
* A level may route every net again after the repair
  (``KVA_ROUTE_REPAIR_ALL_WIRES``): the stage then destroys every wire, runs
  pin access and a whole global routing with the level's
  ``GLOBAL_ROUTE_ARGS``, and routes in detail from the new guides. The
  engine sets it. There the router's first iterations cover every region
  however few nets lost their wires (18,907 violations after the first
  iteration, 16 minutes for the second), and it stopped twice, 25 minutes
  in, on an untouched pin without access point
  (``u_query/second_data0[136]/SI``, DRT-1231) though that net had lost its
  wires. Without the setting, a second such stop on a level now also routes
  every net again from its guides.
* The HB delay cells have no larger size to upsize to: on the merge's A1
  (run ``a1_4``) an HB4xp67 4 um from an INVx13 gave the inverter's input
  125.6 ps. The inverter had been an INVx4, and three passes had upsized it
  reading only its own net (``runs/a1_6.rst``). ``routed_upsize_drivers``
  therefore reads each trial size's slew on the pins of the driver's input
  nets too, and keeps the size with the lowest worst slew over both (run
  ``a1_6``: one pin left over 90 ps, at 93.8 ps, where ``a1_4`` left four).
  ``routed_buffer_hold_loads`` also puts a buffer (the smallest of BUFx2 to
  BUFx6f that meets the target, read on the pins alone since the new nets
  have no extracted wire) in front of the loads of each HB cell whose net
  reads over the slew target right after the hold repair; in runs ``a1_5``
  and ``a1_6`` it found no such net.
* A level that routes every net again (``KVA_ROUTE_REPAIR_ALL_WIRES``)
  repairs in a session for each pass: ``make route-repair-<level>`` runs
  ``route_repair.tcl`` with the pass number (``KVA_ROUTE_REPAIR_PASS``),
  which reads the routed database of the pass before, extracts and reports
  it, and either ends the repair (marking ``5_2_route.odb`` as repaired) or
  repairs and routes globally and writes ``5_2_route_repair_grt.odb``; then
  ``routed_drt.tcl`` routes that database in detail in a session of its own,
  with the level's detailed-routing hooks and the antenna repair, as the
  flow's own stage does, and writes ``5_2_route.odb``. In one session, after
  global routing had been given M8, the router put 99 to 102 clock nets
  partly on M8 (run ``engine_route_8``); in sessions of their own, none
  (run ``engine_route_9``). Revision A1's ECO does the same on such a level
  (``eco/a1.tcl``, ``eco/a1_drt.tcl``). ``ROUTE_REPAIR_FIRST_PASS`` resumes
  such a repair at a later pass, from the routed database of the pass
  before.
* The last session of the repair, on the routed wires of the last pass,
  may give the driver of each signal net still over the slew limit a
  faster Vt (``KVA_ROUTE_VT_SWAP``, aiming ``KVA_ROUTE_VT_SWAP_MARGIN``
  percent below the limit; the engine sets 5). A swap keeps the cell's
  footprint, pins and wires, so nothing moves or is routed again, and it
  is kept only where hold stays met, or no worse than it stood. Each pass
  that routes every net again leaves misses of its own: the second pass of
  variant ``r9b`` left 51 pins over 120 ps at SS, 45 of them on LVT
  drivers, and a third pass (``r9c``) left 33 and three router shorts;
  the swap alone on ``r9b``'s database (variant ``r9d``) left 18.
* A level may then give the cells on ``func`` setup paths under
  ``KVA_ROUTE_SETUP_VT_MARGIN`` (10 ps on the engine) a faster Vt
  (``routed_swap_vt_setup``), after the full passes and after each closing
  pass, since the closing passes repair no setup. A swap is kept only
  where the worst hold path through the cell keeps ``KVA_HOLD_MARGIN`` or
  what it had, if less. In run ``engine_route_18`` it took the engine's
  ``func`` setup after the second full pass from -31.1 to -13.1 ps in the
  flow's figures, mostly by faster hold delay cells on the query port's
  input paths.
* A level that routes every net again may end its repair with closing
  passes (at most ``KVA_ROUTE_CLOSING_PASSES``; the engine sets 4): once
  the passes and the Vt swap are done, the drivers of signal nets still
  over the repair's target (108 ps on the engine) are upsized, nets whose
  loads reach beyond ``KVA_ROUTE_SPLIT_SPAN`` get a repeater halfway, only
  those cells move, and only the nets that they touch and their
  neighbours' lose their wires. Global routing then runs incrementally,
  with the level's resistance-aware layer assignment, and detailed
  routing in a session of its own as for the other passes; the session
  after it extracts, gives the Vt swap again, and runs the next closing
  pass or marks the database closed (``kva_route_closed``). Hold and setup
  are not repaired in these passes. On ``r10``'s database (run
  ``engine_route_11``) the first closing pass upsized 127 drivers, added 5
  repeaters (three on slice 3's outputs ``ps_data[10]``, ``[13]`` and
  ``[25]``), moved 94 cells and routed 1,652 nets again (1,395 of them only
  beside a changed cell); detailed routing took 31 to 35 minutes and ended
  with no violation. Without the resistance-aware assignment (variant
  ``r11``) the incremental global routing put the spine's long nets on M2
  and M3, where the full routing had used M5 to M7 (``net19257``: 106 um
  of M2 and M3 guides against 70), and the flow's count of pins over
  120 ps rose from 11 to 29 (17 after the Vt swap); with it (variant
  ``r12``) the same nets got M6 and M7 guides and the count fell to 5
  after the swap, all on spine nets that the pass had upsized for their
  old wires. A second and third pass (variant ``r13``) left 4 and then 3,
  the last three on one net: the QN output of the scan flop
  ``u_query/qs_data[24]`` (an SDFHx1, whose larger sizes the flow bars),
  whose inverter the passes had upsized from INVx4 to INVx6. A cell with
  no larger size that the flow may use is now treated as a hold delay
  cell is (``routed_buffer_hold_loads``: a buffer in front of its loads),
  in closing passes too, and the engine allows four closing passes.
* The detailed routing of a closing pass also moves wires of nets that it
  was not given: after ``r12``'s pass three registers of one clock leaf
  net (``clknet_leaf_6_u_query/entry_clk[1]``, whose guides had not
  changed) read up to 65.3 ps of clock-pin slew at TT in sign-off, against
  60 ps (70.6 ps at SS on the flow's extraction; 53.7 ps at TT on
  ``r10``). A closing pass therefore also takes the wires off each clock
  net with a register clock pin over ``KVA_ROUTE_CLOCK_PIN_SLEW`` (ps at
  SS on the flow's extraction; the engine: 62), so that the router routes
  it again from its guides, and it runs the router again where the pass
  before left violations (the second closing pass, variant ``r13``, ended
  with two M6 shorts against the keep-out strips beside slices 0 and 2).
  The passes go on while there are slew misses, such clock nets or
  violations, up to ``KVA_ROUTE_CLOSING_PASSES``; violations left by the
  last one are reported (``FLW-0048``) for sign-off's routing and DRC
  checks to judge.
* Once the repair is done, a level may give the buffer that drives a
  partition's clock pin another Vt (``KVA_PARTITION_CLOCK_VT``, pairs of
  partition and Vt), to bring that partition's mean clock arrival nearer
  the top's; the swap keeps the footprint, so nothing is routed again. The
  constraints leave 90 ps of the partitions' port budgets for the skew
  between the top's tree and the partitions' (``make check-targets``), and
  in run ``engine_route_10`` the top's registers came 91.6 ps after slice
  0's on average at SS (627.3 against 535.7 ps; slice 3, the next
  earliest, 551.2 ps). The engine gives slice 0's BUFx12f RVT for LVT: on
  ``r12``'s database that made ``u_slice0/core_clk`` 9.0 ps later at SS
  and left the worst setup slack where it was (an OpenROAD session on the
  flow's extraction, not a sign-off). It also takes hold slack from the
  paths into slice 0 at FF, by 2 to 4 ps going by the two cells' delay
  tables (not measured), where flat timing of ``r10`` read
  ``u_slice0/scan_in[0]`` at -1.2 ps.
* A level may give its partitions' clock pins a clock uncertainty of its
  own in the repair (``KVA_PARTITION_PIN_UNCERTAINTY``, setup and hold in
  ps, in place of the SDC's), for what the partitions' timing views leave
  out: a view's setup and hold arcs hold the partition's clock latency and
  logic inside as fixed values, which the top's on-chip variation (5% early
  and late) does not reach, where flat timing derates them. On ``r9b`` the
  engine alone read hold at ``u_merge/ps1_data[27]`` +15.1 ps at FF and
  flat timing -11.5 ps (the merge's tree is about 250 ps long at FF), and
  setup at ``u_slice3/kvs_data[37]`` +16.6 ps at SS (the flow's mode)
  against -23.6 ps flat. The engine sets 62 ps for setup (the SDC's 27 and
  35) and 35 ps for hold (5 and 30). Sign-off and the flat check read the
  SDC alone. On run ``engine_route_10`` the worst hold at a partition input
  in flat timing went to +19.9 ps (from slice 1 into the merge; ``r9b``:
  -12.1 ps); the repair did not meet the 35 ps of setup margin (-15.3 ps
  with it), and the append broadcast to slice 3 stayed at -19.4 ps flat.
* A net that upsizing leaves over the slew target, with loads more than
  ``KVA_ROUTE_SPLIT_SPAN`` um from its driver, gets a repeater
  (``KVA_ROUTE_SPLIT_CELL``) halfway between the driver and the mean of
  its far loads, which legalization moves into the nearest row
  (``routed_split_long_nets``; the engine: 55 um and BUFx12f; revision A1:
  ``KVA_A1_SPLIT_SPAN``, 40 um). The resizer's own repeaters are sized on
  wires estimated from the placement; after the engine's second pass of
  ``r9b`` and its Vt swap, 17 of the 18 pins left over lay on nets whose
  loads stood 58 to 123 um from their drivers. On ``r10`` the two passes
  put 68 and 12 such repeaters, and 11 pins were left.
* A level may balance its port registers' clock in the repair
  (``KVA_ROUTE_CLOCK_BALANCE``, ``clock_balance.tcl``), where the arrivals
  are read on routed wires. The engine's port registers are banks of 32
  behind clock gates, which the tree builder had balanced as sinks of its
  macro tree, each with the insertion delay of its own small tree: their
  gates' clock pins arrived from 495 to 673 ps at SS, the banks came 178 ps
  apart and the port skew read 100.4 ps against 45.5 ps. The step

  - takes ``KVA_CLOCK_CHAIN_TRIM`` buffers (3 on the engine, 24 ps each at
    SS) out of the chain of delay buffers that the tree builder put ahead
    of the register tree, once, so that the top's registers come nearer
    the partitions' (113 ps later on average in run ``engine_route_8``);
  - gives the gates whose registers are mostly port registers a branch of
    their own, once: leaves at the centroids of eight groups of gates in
    order of y, and each level above at the middle of its two children, so
    that every branch has the same length;
  - hangs the branch on the point of the delay chain that puts the banks'
    mean on the ungated port registers' mean, in every pass;
  - moves a gate whose bank launches paths short of setup one level up its
    branch at a time (about 25 ps earlier), while its captured paths keep
    more slack and its bank stays within ``KVA_CLOCK_EARLY_LIMIT`` (35 ps)
    of the port registers' mean: the append edge's first bank, at the south
    end, drives slice 3 at the north end;
  - removes the hold buffers on setup paths short of the margin whose hold
    slack exceeds their own delay by the hold margin, since the banks moved
    by up to 105 ps and the hold buffers that the old arrivals needed then
    stood on setup paths (three of about 100 ps each between ``q_data[178]``
    and its edge register, 36 ps short of setup); the hold repair that
    follows puts back what hold needs.

**GDS.** ``make final-<level>`` writes the GDS a second time, from a DEF
whose routes ``def_split_extensions.py`` has split at each point with its own
wire extension. The router ends a wire with a short collinear piece whose end
extension is 0, such as ``( 190773 * ) ( 190380 * ) ( 190377 * 0 )``.
OpenROAD draws each piece with its own extensions, and the GDS writer's DEF
reader joined the pieces and cut the first one's extension off, which
sign-off's layout check reported as metal missing from the GDS (10 pieces on
the slice, 6 on the merge). Split into paths of their own, both read them
alike.

**Whole rebuild.** ``make signoff`` builds both partitions side by side
(``place``, ``route``, ``route-repair``, ``final`` and the views of each, ``SIGNOFF_THREADS`` threads
each, 7 by default), then the engine on their routed views and the A1 ECO
of each level. It then runs ``signoff run`` on each level of both
revisions, and on A0 and then on A1 the scan simulation, the own checks and
the floorplan check of every level's final database (see "Checks"), with
the four-state runs on A0. Each partition's own steps
run with ``-j1``, because the flow's Makefile stops under parallel jobs. ``layer_rc.tcl`` gives M8 and M9 a resistance before the final report,
because the platform leaves them at zero and the drop analysis then stops.

Revision A1
-----------

Revision A1 is an ECO of each routed A0 level: hold uncertainty 10 ps at SS
and FF, and 90 ps of slew on signal nets, with the outline, partitions,
macros, pins and clock tree frozen. ``make eco-a1`` runs ``eco/a1.tcl`` on
the slice, writes its A1 views, does the same for the merge, and then runs
the engine on the partitions' A1 views (``KVA_PARTITION_VARIANT = a1``). The
A0 databases and scripts stay as they are, and the A1 results go to the flow
variant ``a1`` beside ``base``. The constraints are ``flow/sdc/a1``, which
differ from A0 only in the hold uncertainty and a 90 ps limit on the data
paths of every clock.

The script reads the routed A0 database with the A1 constraints, extracts
it in a session of its own and reports A0's slack and slew under them. It
takes the fill out, sets the clock nets ``dont_touch``, gives the drivers
of nets over the slew target a faster Vt in place, upsizes those still over
and repairs slew to 90 ps with a 10% margin (none on the engine,
``KVA_A1_SLEW_MARGIN = 0``), then hold with a 5 ps margin (10 ps on the
engine, whose A1 on run ``engine_route_10`` read +4.9 ps in the ECO and
-0.5 ps in sign-off from ``q_data[225]``; sign-off's five worst hold paths
there all came from the query port, the next at +11.6 ps; the HB delay cells
free for that step alone), then setup in ``func`` mode as above. The resizer reads only the design's
own slew limit, so the design limit is 90 ps during the repair and 120 ps
again before the SDC is written. Only new cells and cells whose footprint
changed are legalized: every other cell, one given another Vt among them,
is locked in place. On the engine (run ``engine_route_9``) the first pass
with the 10% margin and only unchanged masters locked upsized 1,911
drivers and moved 1,593 cells (4.91%); the Vt step first still left 1,053
upsized and 1,265 moved (3.90%); with the footprint lock and no margin it
gave 1,079 drivers a faster Vt, upsized 419 and moved 329 (1.02%). On a
level that routes every net again the ECO takes a session a pass, as its
A0 repair does; the engine's passes route only the touched nets all the
same (``KVA_A1_INCREMENTAL``), incrementally with its resistance-aware
layer assignment, and after them come up to ``KVA_A1_CLOSING_PASSES``
closing passes as in the A0 repair (a faster Vt, upsizing and repeaters
halfway for the drivers still over the target, only those nets routed
again). On the A1 of run ``engine_route_10`` the one pass, which routed
every net again, left 52 nets over the target after upsizing and 779 pins
over 90 ps after its routing. A closing pass repairs to its own margin
(``KVA_A1_CLOSING_SLEW_MARGIN``). It also runs when the routing of the
pass before left violations, which the router then works on again, or when
a register clock pin reads over ``KVA_ROUTE_CLOCK_PIN_SLEW``, whose clock
net keeps its wires all the same. Once
``KVA_A1_CLOSING_FREE_MOVES`` percent of the instances have moved since
A0, it upsizes a driver only to a size that fits where the driver stands,
so that the 2% limit holds. The engine ran one closing pass until run
``engine_route_13``, and now runs none (below). In run
``engine_route_12`` it took the flow's count of pins over 90 ps only from
589 to 520, because the nets that it routed again came out longer (the
median net still over had 1.32 times its A0 capacitance). A second pass
was stopped when its routing did not converge. Keeping the wires of the
nets that only stand beside a changed cell (``KVA_ROUTE_KEEP_BESIDE = 1``,
off by default) did not help: 366 pins over 90 ps after the last step,
against 338. Run ``engine_route_13`` found three causes of those longer
routes. A cell that a pass only gives another Vt keeps its wires and its
neighbours' (``KVA_A1_KEEP_VT_WIRES``): the platform's Vt flavours share
every shape on the routing layers, and 884 of the first pass's 993
changed cells were such. The Vt swap then runs before the incremental
global routing starts, since that routing strips the wires of every net
of a cell changed while it runs. The passes' incremental global routing
has its own layer adjustment (``KVA_A1_GRT_ADJUSTMENT``, 0 on the engine):
at an adjustment of 0.25 the nets that a closing pass routed again got guides
a median 1.39 times as long as before, at 0 1.08 times. And the handler
of the router's DRT-1231 stop now finds the pin's instance by its escaped
name; it had found none, so that the second stop routed every net again.
After the closing passes come up to ``KVA_A1_ROUTER_PASSES`` router passes
(2 on the engine), which route again, from their guides and with nothing
else changed, the nets that the last detailed routing's violations name.
With these fixes the engine's closing pass did not route (637 violations
after 18 iterations at a layer adjustment of 0), while the first pass, one
router pass and the last step left 206 data pins over 90 ps and no router
violation (run ``engine_route_13``), so the engine runs no closing pass
(``KVA_A1_CLOSING_PASSES = 0``).
``make eco-a1-%
ECO_A1_FIRST_PASS=N`` resumes a level's ECO at session N.

The clock nets keep their A0 wires. Each pass records every clock net's
wire and, once its global routing is done, writes it back marked FIXED, so
that the detailed router routes around it and never rips it up. Without
this, global routing strips the wires of every net of a cell changed while
it runs, a register given another Vt among them, and the router's repair
iterations may rip up any routed net that has guides. On the merge's A1 of
run ``route_5`` 62 of the 224 clock nets came out with other wires (28 of
them only because registers on them had been given another Vt), and
sign-off read 46.6 ps of port skew at ``mo_data[41]`` against 45.45 ps. A
clock net whose cells moved or changed their pin shapes is routed again,
with a warning. Router passes and the handler of DRT-1231 leave the clock
nets alone. Note that the signal nets routed again beside the tree still
change its coupling capacitance.

Each pass routes the touched nets and their
neighbours' again as the repair after routing does, extracts again and
runs another pass while setup in ``func``, hold or signal slew still miss,
at most ``KVA_A1_PASSES`` (4; 1 on the engine). It counts the cells added,
removed, resized and moved against A0 and stops with an error when more
than 2% of the instances moved, as the specification allows no more. It
then fills, and writes ``6_1_fill.odb`` with its SDC. The last step
(``eco/a1_vt.tcl``) gives the drivers of nets still over the target a
faster Vt, then the cells on ``func`` setup paths under
``KVA_A1_SETUP_VT_MARGIN`` (3 ps on the engine; the closing passes repair
no setup), and the flow's own final report and GDS steps finish it.

Checks
------

``make ci-flow`` takes ``kva_slice`` through global placement and runs
``check_flow.tcl`` on ``3_3_place_gp.odb``. ``make ci`` then takes
``kva_merge`` through global placement (``make ci-place-merge``) and runs the
same check on it (``make check-flow-kva_merge CHECK_STAGE=3_3_place_gp``).
The check fails with a message on any of:

* a name in the SDC that matches nothing,
* anything that ``check_setup`` reports, such as an unconstrained endpoint,
* a macro that is not fixed, lies outside the core, is off the manufacturing
  grid, is turned by 90 degrees or overlaps another,
* a supply pin that is not on a supply net, or a grid that
  ``check_power_grid`` rejects.

``make check-floorplan`` runs ``check_floorplan.tcl`` on each level in
``FLOORPLAN_LEVELS`` (all three by default), on the database that
``FLOORPLAN_STAGE`` names or else on the newest placed one, and fails when
the database is missing. It holds the design to the ``TARGET_*`` settings of
the level's ``config.mk``: utilization on the scanned netlist before
placement (within 2 points), the macro keep-outs, the channels between
macros, macro orientation, the side of every pin and the west-edge order of
the top, the scan chains traced from ``scan_in`` to ``scan_out`` through every
scan flop, and the signal and supply layers. An orientation rule that names
no macro fails, and so does a macro that no rule names. Cells over a macro
are counted as a failure on every legalized database and only as a note on
``3_3_place_gp``.

The checks run at these points:

======================== ================================= ==============================
Run                      Levels and database               Command
======================== ================================= ==============================
``make ci``              ``kva_slice`` and ``kva_merge``,  ``make check-floorplan-<level>
                         ``3_3_place_gp``                  FLOORPLAN_STAGE=3_3_place_gp``
``make signoff``, A0     all three, ``6_final``            ``make check-floorplan-<level>
                                                           FLOORPLAN_STAGE=6_final``
``make signoff``, A1     all three, ``6_final`` of variant as above, with
                         ``a1``                            ``FLOW_ARGS=FLOW_VARIANT=a1``
======================== ================================= ==============================

Revision A1 keeps the floorplan of its A0 database, so on variant ``a1`` the
starting utilization is read from the ``2_1_floorplan.odb`` of the A0
variant that the level's A1 was made from (``ECO_A0_VARIANT_<level>``,
``base`` by default).

Placed results
--------------

``make place-<level>`` ends with ``report_place.tcl``, which writes
``place_summary.txt`` (setup and hold at both corners, areas, utilization,
cell count, SLVT share, flops) and the worst paths to the reports folder. The
runs and their figures are recorded in ``runs/runs.csv`` and ``runs/*.rst``.
Placed timing uses estimated parasitics and ideal clocks, and the SRAM
figures rest on the typical-only macro models, so they are estimates.

Own target checks
-----------------

Sign-off judges timing, the clocks at the port registers, slew and the layout
of each level, but it leaves some targets of the specification to the
project. Four checks of the team's own cover them, on the final databases of
every level. You run them all with ``make own-checks``, which ``make
signoff`` also runs after the sign-off runs.

============================== =========== ===============================================
Command                        Tool        Target
============================== =========== ===============================================
``make check-targets-<level>`` openroad    SLVT at most 35% of instances, hold buffers at
                                           most 10% of cell area, starting utilization of
                                           each partition, channels between partitions at
                                           most 12 um, clock latency and skew at the
                                           registers
``make flat-timing``           sta         setup and hold at SS and at FF of the whole
                                           engine with every partition's netlist and
                                           parasitics, in ``func`` and ``shift``
``make port-budgets``          Python      the part of every boundary path inside a
                                           partition fits that partition's port budget,
                                           setup at SS and hold at SS and FF
``make shift-timing-<level>``  openroad    setup and hold at SS and FF with the 10 ns
                                           shift clocks and ``scan_en`` free
``make slew-split-<level>``    openroad    revision A1: slew at SS, TT and FF, pins of
                                           clock nets at most 120 ps, all other pins at
                                           most 90 ps
``make eco-changes-<level>``   openroad    revision A1 against A0: cells added, removed,
                                           resized, given another Vt and moved; at most
                                           2% of A0's instances moved
============================== =========== ===============================================

``make own-checks CHECK_VARIANT=a1`` runs them all on revision A1's
results, with the A1 constraints and the partitions' A1 netlists, and the
slew split and the ECO count as well; ``make scan-sim SCAN_VARIANT=a1`` simulates A1's
chains. ``make signoff`` runs both after the A0 checks.

The slew split stands in for sign-off's slew check on revision A1's clock
tree. The specification keeps 120 ps for the frozen tree and holds signal
nets to 90 ps, which the A1 constraints state with ``set_max_transition 90
-data_path``. OpenSTA takes a clock's limit only on ideal clocks: on a
propagated tree every pin gets the data-path limit, so sign-off's
electrical check holds the tree's buffer inputs to 90 ps (on the merge's A1
of run ``route_4``, ``clkbuf_near_17546/A`` at 110.2 ps and six leaf
buffers of the gated ``beat_clk`` at 91.3 to 96.3 ps). ``slew_split.tcl``
reads the same netlist, constraints and parasitics, takes each pin's limit
from its net's kind in the database (a clock net that the tree builder made,
or any other), and fails on any pin over its limit, on a tree with no clock
net and on a loaded net without parasitics. On run ``route_3``'s A1 trial it
failed with 309 signal pins over 90 ps at SS.

``eco_changes.tcl`` reads both routed databases of a level and leaves
fill, taps and decaps out, since the ECO takes the fill out and puts it
back. A cell whose master changed only in its Vt suffix (``_R``, ``_L``,
``_SL``) counts as given another Vt, any other change of master as
resized, and a change of place or orientation as moved. Given the merge's
placed and final databases of run ``route_4`` in its place, it failed with
13.93% moved.

Each check prints its figures as a table and one ``PASS`` or ``FAIL`` line
for each target, and the make target fails on any ``FAIL``. A missing
database, netlist, SPEF or report, a line that cannot be read and a tool that
stops early are failures too. Every timing check also fails when a loaded net
has no parasitics in the SPEF. An unused SRAM output drives a net without
loads, which extraction leaves out, so such nets are only counted. The logs
are kept in ``build/checks/<level>`` and ``build/checks/flat``.

Inputs and order
~~~~~~~~~~~~~~~~

The checks read the stage that ``CHECK_STAGE`` names (``6_final`` by
default) from each level's results folder, with ``6_final.spef``, which the
flow's final report writes. Timing is read one corner in each process, the
slow corner with the SS views and the fast corner with the FF views. You run
them once the partitions and the top are final, and ``flat-timing`` before
``port-budgets`` and ``check-targets-kva_engine``, which read its reports.
``make own-checks`` keeps that order. To check a copy of the results, you
give its build folder as ``FLOW_BUILD``, which holds
``<level>/results/asap7/<level>/base`` for each level.

=========================== ============================= ========================================
Variable                    Default                       Meaning
=========================== ============================= ========================================
``CHECK_STAGE``             ``6_final``                   database and netlist stage
``CHECK_SLVT_PCT``          35                            largest SLVT share of instances
``CHECK_HOLD_AREA_PCT``     10                            largest hold-buffer share of cell area
``CHECK_UTILIZATION``       ``kva_slice=54 kva_merge=52`` starting utilization of each partition
``CHECK_MAX_CHANNEL``       12                            widest channel between partitions (um)
``CHECK_MAX_SKEW``          90                            spread of the mean latencies of the
                                                          top's and the partitions' registers (ps)
``CHECK_MIN_SLACK``         0                             least setup and hold slack (ps)
``CHECK_THREADS``           4                             threads of each tool
``CHECK_DEVELOPMENT``       0                             estimated parasitics, see below
=========================== ============================= ========================================

Counting cells
~~~~~~~~~~~~~~

Instances are standard cells without taps, fill and decaps. An SLVT cell is
one whose master ends in ``_SL``. At the top the shares count the top's own
cells and every copy of a partition (four slices and the merge), from the
partitions' databases at the same stage. A hold buffer is a buffer or delay
cell (``BUF*``, ``HB*``) named ``hold<N>``, which is the name that the
resizer's hold repair gives it, under the hierarchy of the net that it
repairs (``u_staging/hold7622``). Buffers of setup repair and of the clock
tree have other names and are not counted.

Utilization is cell and macro area over the core. The starting figure is
taken on the scanned netlist after the floorplan (``2_1_floorplan.odb``), as
the floorplan guide measures it, and must lie within 2 points of the target.
The figure at the checked stage is printed beside it, so that you see how
much repair and the clock tree have added.

Clocks
~~~~~~

At each level the latency of the clock at every register is read with the
level's SDC in ``func``, propagated clocks and the SPEF. The check prints the
smallest early and the largest late latency and the skew of the late
arrivals. No target binds the skew inside a level, because sign-off holds the
port registers to the mean. At the top the check reads the flat timing's
latencies instead, grouped by partition, and the mean latencies of the top's
and the partitions' registers must lie within 90 ps. That is the margin that
the partition budgets leave for skew between the spine's tree and the
partitions' trees (see the constraints guide, "Partition port budgets").

Flat timing
~~~~~~~~~~~

``flat_timing.tcl`` reads the kit's libraries and the SRAM views, but not the
partitions' Liberty views, then the three final netlists. It links
``kva_engine``, reads the top's SPEF and each partition's SPEF under its
instance (``read_spef -path u_slice0`` and so on), and reads
``flow/sdc/kva_engine.sdc`` with ``KVA_MODE`` set and the clocks propagated.
The SRAMs get the 10% derate that the partitions' SDCs give them. It fails
on negative slack. Each mode and corner runs in its own process and writes
into ``build/checks/flat/<mode>_<corner>``. In ``shift`` mode the SDC
holds ``scan_en`` at 1, and OpenSTA passes no clock edge through a clock
gate whose SE is held at 1, so the registers behind the gates are not
timed there: on run ``engine_route_11``'s ``r14``, 30,014 register clock
pins, which the latency report leaves out and counts in a note. Shift
timing with ``scan_en`` free (``make shift-timing``) times them. Until
that run the latency report stopped the ``shift`` runs with a Tcl domain
error after their slack verdicts (the mean of infinite arrivals), so those
runs had failed in every run since ``engine_route_8`` although their slack
lines read PASS.

================= ==========================================================
File              Contents
================= ==========================================================
``summary.txt``   setup and hold WNS and TNS at the corner
``clocks.txt``    register count and min, mean and max latency by partition
``boundary.txt``  in ``func`` only, a section for each check with one path for
                  every partition pin: setup and hold at slow, hold at fast
``*_paths.txt``   the 20 worst paths
================= ==========================================================

The boundary paths are found by one search for the worst path to every
endpoint through the partitions' pins. A pin that none of them crosses, or
whose path has more slack than the worst load of its crossing net on the far
side, gets a search of its own, and the run fails if a pin is still not
recorded at its worst. A pin with no path at all (``scan_en`` held by case
analysis in ``func``, or an unloaded input) is listed as open. The whole
``func`` run takes about a minute for each corner on the placed engine.

Port budgets
~~~~~~~~~~~~

``port_budgets.py`` takes the budgets from the partitions' own SDCs (the
``func`` input and output delays and the clock uncertainty) and the boundary
paths of ``func``, setup at slow and hold at both corners. The part inside the
partition is judged as the partition's own run judges it, against the mean
latency ``M`` of the partition's registers in the flat run. With the period
``T``, the budget ``B`` of the port and the uncertainty ``U``:

============== ====================================================================
Path           Budget slack
============== ====================================================================
input, setup   flat slack + (arrival at the driver outside - ``M`` - ``B``)
output, setup  ``T`` + ``M`` - ``U`` - ``B`` - arrival at the load outside
input, hold    flat slack - (arrival at the load inside - ``M`` - ``B``)
output, hold   arrival at the driver inside - ``M`` - ``U`` + ``B``
============== ====================================================================

The net that crosses the boundary is thus charged to the partition, whole,
at both corners. The check lists the worst setup ports, and the worst hold
ports with their slack at SS beside that at FF. It fails when any budget
slack is below zero, and when a report lacks the section of a check or has
a line that it cannot read.

Shift timing
~~~~~~~~~~~~

``shift_timing.tcl`` reads a level's SDC with ``KVA_MODE=shift``, which gives
every clock 10 ns, and then removes the case analysis on ``scan_en``. The
shift paths through the chains and the capture paths are then timed
together, as the tester runs them. It reports setup and hold at the corner of
its process, fails on negative slack, and fails when no path reaches a scan
input.

Development runs
~~~~~~~~~~~~~~~~

Before the routed databases exist you can run every check on a placed
database with ``CHECK_DEVELOPMENT=1`` and, for instance,
``CHECK_STAGE=3_place``. The parasitics are then estimated from placement,
and every check prints a ``DEVELOPMENT`` line, so its figures are no result.
Before the clock tree the clocks stay ideal and the latency checks fail. For
the flat timing you first write each level's netlist and estimated SPEF into
``build/checks/development``::

    make development-views-kva_slice development-views-kva_merge development-views-kva_engine CHECK_STAGE=3_place
    make flat-timing port-budgets CHECK_DEVELOPMENT=1 CHECK_STAGE=3_place
