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
``make check-floorplan``         the floorplan and scan targets on a placed
                                 database
``make layout-<level>``          a picture of ``LAYOUT_STAGE`` in ``runs/``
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

**Placement.** Global placement is timing and routability driven. After it,
``scan_stitch.tcl`` traces every scan flop's clock back to its port through
buffers and clock gates, cuts each clock domain into one band per chain along
the edge that holds the scan pins, and orders each band as a U that leaves the
edge and returns to it, so that both ends of a chain sit next to their pins.
A chain never ends on a synchronizer's first stage. After detailed placement,
``repair_place.tcl`` repairs setup only, because hold waits for the clock
tree, and writes ``3_place.odb`` again. At the top, legalization may move a
cell up to 170 rows (``DETAIL_PLACEMENT_ARGS``), so that repeaters that
``repair_design`` drops over a partition reach a channel. ``SCAN_CHAINS`` gives the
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

**Clock tree and repair.** The flow repairs at two corners (``CORNERS = slow
fast``, each with the macros' views) with a hold margin of 15 ps. Timing repair
in the tree stage is skipped (``SKIP_CTS_REPAIR_TIMING = 1``), and
``post_cts.tcl`` sets ``::clock_tree_built``, reads the SDC again from
``FLOW_SDC``, so that port delays count from the mean clock arrival, and
repairs. ``layer_rc.tcl`` gives M8 and M9 a resistance before the final report,
because the platform leaves them at zero and the drop analysis then stops.

Checks
------

``make ci-flow`` takes ``kva_slice`` through global placement and runs
``check_flow.tcl`` on ``3_3_place_gp.odb``. It fails with a message on any of:

* a name in the SDC that matches nothing,
* anything that ``check_setup`` reports, such as an unconstrained endpoint,
* a macro that is not fixed, lies outside the core, is off the manufacturing
  grid, is turned by 90 degrees or overlaps another,
* a supply pin that is not on a supply net, or a grid that
  ``check_power_grid`` rejects.

``make check-floorplan`` runs ``check_floorplan.tcl`` on the newest placed
database of each level in ``FLOORPLAN_LEVELS`` (``kva_slice`` by default) and
fails when the database is missing. It holds the design to the ``TARGET_*``
settings of the level's ``config.mk``: utilization on the scanned netlist
before placement (within 2 points), the macro keep-outs, the channels between
macros, macro orientation, the side of every pin and the west-edge order of
the top, the scan chains traced from ``scan_in`` to ``scan_out`` through every
scan flop, and the signal and supply layers.

Placed results
--------------

``make place-<level>`` ends with ``report_place.tcl``, which writes
``place_summary.txt`` (setup and hold at both corners, areas, utilization,
cell count, SLVT share, flops) and the worst paths to the reports folder. The
runs and their figures are recorded in ``runs/runs.csv`` and ``runs/*.rst``.
Placed timing uses estimated parasitics and ideal clocks, and the SRAM
figures rest on the typical-only macro models, so they are estimates.
