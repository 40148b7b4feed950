Flow and floorplan checks
=========================

Flow check on the merge
-----------------------

The first run of ``check_flow.tcl`` on the placed merge failed on open supply
pins:

.. code-block:: text

   FAIL: supply pin output1121/VDD is not on a POWER net
   FAIL: supply pin output1121/VSS is not on a GROUND net
   [INFO PSM-0040] All shapes on net VDD are connected.
   Flow check: 5 failures

The port buffers that global placement adds (``buffer_ports``) and the
buffers of ``repair_design`` are created after the grid, and ORFS connects
their supplies only at routing. ``scan_stitch.tcl`` now ends with
``global_connect``, and ``connect_supplies.tcl`` runs after detailed
placement. The rerun passed every check:

.. code-block:: text

   PASS: every SDC name matches
   PASS: check_setup is clean
   Flow check: 2 macros checked
   PASS: every supply pin is connected
   Flow check: all checks pass

Floorplan check on a bad input
------------------------------

``make check-floorplan-kva_merge`` was run once with two settings broken on
the command line (``MAX_ROUTING_LAYER=M7`` and the macros required to be
``MY``). It failed as it should:

.. code-block:: text

   FAIL: macro orientation
   FAIL: signal routing up to M7, target M6
   Floorplan check: 2 failures
   make: *** [mk/flow.mk:68: check-floorplan-kva_merge] Error 1

With the level's own settings the same database passed all nine checks,
among them utilization 51.0% against 52% and four chains holding all 2,435
scan flops.

CI flow from a clean build
--------------------------

``make ci-flow`` was run once into an empty build folder. It took 6 min 58 s
(synthesis, floorplan, global placement of ``kva_slice`` and the flow
checks), and every check passed.
