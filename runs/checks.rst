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

Own target checks in development
--------------------------------

The own target checks (flow guide, "Own target checks") were first run with
``CHECK_DEVELOPMENT=1``, because no level had a routed database yet. The
parasitics are then estimated from placement, so none of the figures below
is a result. They come from three sets of databases: ``3_place`` of both
partitions, ``4_cts`` of the merge, and ``3_3_place_gp`` of all three
levels, where the top is a global placement of the engine on the
partitions' placed views. Before the clock tree the clocks are ideal.

========================================= ============= ============= ===============
Figure                                    ``kva_slice`` ``kva_merge`` ``kva_engine``
========================================= ============= ============= ===============
SLVT share, ``3_place``                   20.3%         27.3%
SLVT share, ``3_3_place_gp``, all copies                              22.9%
hold buffers, merge ``4_cts``                           1,992, 6.43%
utilization at start and at ``3_place``   53.6%, 54.9%  52.6%, 54.1%
channels between partitions                                           6.096 to 6.120 um
clock latency, merge ``4_cts``, SS                      311 to 441 ps
shift hold WNS at FF, ``3_place``         -10.7 ps      -13.5 ps
shift hold WNS at SS, merge ``4_cts``                   -17.8 ps
flat setup WNS at SS, ``3_3_place_gp``                                -259.6 ps
flat hold WNS at FF, ``3_3_place_gp``                                 -12.4 ps
========================================= ============= ============= ===============

The flat run found a path for 4,756 of the 4,765 partition pins. The nine
without one are ``scan_en``, held at 0 in ``func``, and ``qs_tag[0]`` of each
slice, which the slice does not use. The worst flat path, from
``u_kv_edge/edge_data[241]`` into ``u_slice0``, spends 941 ps in the top's
unrepaired spine, and the budget check charges that to the outside. With the
partition SDCs as they stand now (``ps_ready`` with 400 ps outside), the
budget check failed on 24 ports, among them:

.. code-block:: text

   u_merge   scan_out[1]  out  780  102  285.2  -183.2  u_merge/u_input/beat_data[200]$_DFF_P_/QN  scan_out[17]
   u_merge   mo_valid     out  580  302  352.6  -50.6   u_merge/u_output/mo_valid$_SDFFE_PN0P_/QN  u_o_edge/u_edge_gate/u_icg/ENA
   FAIL: 24 of 4756 ports break their setup budget, worst u_merge/scan_out[1] by 183.2 ps
   PASS: 4756 ports keep their hold budget, worst slack 32.2 ps

On global placement before repair these say little, but the chain ends and
the output registers of the merge should be followed on the routed
partitions: they are not next to their pins, and a scan output has only
102 ps inside. ``ps_ready`` of ``u_slice0`` keeps its new budget by 59.2 ps.
The shift hold misses of the merge at ``4_cts`` are on ``scan_en`` into the
``SE`` pins, with the 30 ps minimum outside that the merge's SDC gave the
scan inputs at the time.

Each check was run once on a bad input and failed. The lowered SLVT limit:

.. code-block:: text

   $ make check-targets-kva_slice CHECK_DEVELOPMENT=1 CHECK_STAGE=3_place CHECK_SLVT_PCT=15
   FAIL: SLVT share 20.3% of instances, at most 15%
   Target check: kva_slice has 2 failures

The channels of the engine against a 6 um limit:

.. code-block:: text

   $ make check-targets-kva_engine CHECK_DEVELOPMENT=1 CHECK_STAGE=3_3_place_gp CHECK_MAX_CHANNEL=6
   FAIL: 4 channels between partitions, at most 6 um
   Target check: kva_engine has 3 failures

The shift timing on a SPEF from which the net of ``reset_n_q`` was deleted
(a code check of the routed path, on the merge's ``4_cts`` with estimated
parasitics written to SPEF):

.. code-block:: text

   FAIL: parasitics on every loaded net, 1 drivers without (first reset_n_q$_DFF_P_/QN)
   Shift timing: kva_merge has 1 failures

The flat timing before any final database:

.. code-block:: text

   $ make flat-timing
   FAIL: /work/main/build/flow/kva_engine/results/asap7/kva_engine/base/6_final.v is missing
   Flat timing: 1 failures

The budget check with the slack of one path in ``boundary.txt`` replaced by
``n/a``:

.. code-block:: text

   FAIL: build/checks/bad/boundary_slow.txt:20: cannot read 'path u_slice0 kvs_data[241] input setup n/a ...'
   Port budgets: cannot be judged

The shift timing with a raised slack limit:

.. code-block:: text

   $ make shift-timing-kva_merge CHECK_DEVELOPMENT=1 CHECK_STAGE=4_cts CHECK_MIN_SLACK=5000
   FAIL: shift setup WNS 4233.0 ps at slow, at least 5000 ps
   Shift timing: kva_merge has 2 failures

These runs showed faults of the checks themselves, which were fixed before
they landed:

* A missing database printed ``FAIL`` and then ``Target check: all targets
  met``, because the line did not count as a failure.
* ``make port-budgets`` passed a failed run, because its output went through
  ``tee`` without ``pipefail``.
* Searching each partition pin on its own took 10 min 48 s for one corner
  (on a quick synthesis of the top, made only to try the script before the
  engine was placed). One search over all pins, with a search of its own for
  each pin left over, takes about a minute.
* The flat run gave the SRAMs only the top's 5% derate, not the partitions'
  10%.
* The development views were written without the clock nets, because the
  clocks were not propagated when the parasitics were estimated. The level
  checks then printed a latency of 161 to 311 ps for the merge instead of
  311 to 441 ps, and did not fail. Every timing check now fails on a loaded
  net without parasitics.
* A failed flat run left the reports of the run before it, and the budget
  check judged those. Each flat run now removes its old reports first, and
  the budget check refuses a development report unless it is itself run
  with the development option:

  .. code-block:: text

     FAIL: /work/main/build/checks/flat/func_slow/boundary.txt: a development report, with estimated parasitics
     Port budgets: cannot be judged

* The hold-buffer count matched only names without a hierarchy and found
  979 of the merge's 1,992 hold buffers (3.25% of cell area instead of
  6.43%), because hold repair puts each buffer under the hierarchy of its
  net (``u_staging/hold7622``).

The whole set, ``make own-checks CHECK_DEVELOPMENT=1
CHECK_STAGE=3_3_place_gp``, took 5 min 6 s with 4 threads. It failed, as it
must before the clock tree, on the clock latency of every level and on the
shift hold at FF of both partitions, which have no hold repair yet. The
engine's shift timing and its fast-corner targets stopped on a missing
Liberty view of the merge, which the merge's rerun had removed.

The merge on its routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge's first routed database (``5_route.odb`` of the flow run that
finished routing at 23:12) was copied into ``build/checks/routed`` and taken
through the flow's final stage there (``do-finish``, 2 min 5 s), which wrote
``6_final.odb``, ``6_final.v`` and the extracted ``6_final.spef``. The level
checks then ran without the development option::

    make check-targets-kva_merge shift-timing-kva_merge FLOW_BUILD=$PWD/build/checks/routed

Both passed, in 1 min 12 s. The SRAM figures rest on the typical-only
macro model, so the timing figures are estimates. The starting utilization
was read from the floorplan of the merge's next run, because the copy was
taken after that run had started.

=================================== ============= =============
Figure                              SS            FF
=================================== ============= =============
SLVT share                          25.7%         25.7%
hold buffers, share of cell area    2,087, 6.64%  2,087, 6.64%
utilization at start and final      53.0%, 57.9%  53.0%, 57.9%
clock latency at the registers      274 to 379 ps 162 to 243 ps
skew of the late arrivals           66.6 ps       55.7 ps
shift setup WNS, ``scan_en`` free   4,208.7 ps    4,527.1 ps
shift hold WNS, ``scan_en`` free    30.9 ps       9.3 ps
loaded nets without parasitics      0             0
=================================== ============= =============

The flat timing was also run once by hand with the merge's final netlist
and extracted SPEF in place of its development views, to see the extracted
SPEF read under ``u_merge`` (2 min 51 s). It annotated every loaded net of
the merge but the two loads of its clock port, whose driver is the top's
clock net, which the top's development SPEF does not hold before the tree.

Not run: the slice and the top on ``6_final``, which do not exist yet, and
so the flat timing, the budget check and ``check-targets-kva_engine`` with
extracted parasitics and propagated clocks. The check of unannotated nets
passed on the merge's extracted SPEF and was seen to fail on the edited one
above.

Flat hold at SS and the hold budgets at SS
------------------------------------------

``flat_timing.tcl`` had timed setup only at SS and hold only at FF, and the
budget check had read its hold paths from the fast corner alone. Hold at SS
across a partition boundary, in ``func`` or in ``shift``, was therefore
never timed flat. Each process now reports setup and hold at its own
corner. The ``func`` boundary report is split into a section for each check:
setup and hold at slow, hold at fast. ``port_budgets.py`` reads the slow
report for setup and hold and the fast one for hold, lists each port's hold
budget slack at SS beside that at FF, and prints a ``PASS`` or ``FAIL`` line
for each check and corner.

No routed database was at hand, so the scripts were run on a small
hand-written hierarchy that was not committed: a ``kva_engine`` netlist with
``u_slice0`` to ``u_slice3`` and ``u_merge`` under the real instance names,
two to four ASAP7 flops in each, a top SDC with ``core_clk`` at 909 ps, and
one annotated net in each SPEF, run with the development option. All four
runs (``func`` and ``shift`` at each corner) passed, and the budget check
read the reports with the partitions' own SDCs:

.. code-block:: text

   PASS: setup WNS 318.2 ps in func at slow, at least 0 ps
   PASS: hold WNS 9.0 ps in func at slow, at least 0 ps
   Boundary report, hold: 34 pins with a path, 6 searched alone, 0 without a path
   PASS: 34 ports keep their setup budget at SS, worst slack 61.3 ps
   PASS: 34 ports keep their hold budget at SS, worst slack 11.1 ps
   PASS: 34 ports keep their hold budget at FF, worst slack 16.3 ps
   Port budgets: all budgets kept

Each was then run on a bad input and failed. The flat run with a 20 ps
slack limit failed on the new hold check at SS:

.. code-block:: text

   FAIL: hold WNS 9.0 ps in func at slow, at least 20 ps
   Flat timing: 1 failures

The budget check failed on a slow report without its hold section, on one
with the hold slack of ``u_slice0/ps_ready`` lowered from 87.78 to 70.00 ps,
and on one with a slack replaced by ``n/a``:

.. code-block:: text

   FAIL: build/mock_flat/bad/no_hold_section.txt: no hold section
   Port budgets: cannot be judged

   FAIL: 1 of 34 ports break their hold budget at SS, worst u_slice0/ps_ready by 6.7 ps
   PASS: 34 ports keep their hold budget at FF, worst slack 16.3 ps
   Port budgets: 1 failures

   FAIL: build/mock_flat/bad/unreadable.txt:54: cannot read 'path u_merge mo_data[1] output hold n/a ...'
   Port budgets: cannot be judged

A path line before any section, the two reports given the other way round
and a development report without the development option failed as well.
``make flat-timing-func-slow`` on this machine, where no level has a final
database, failed on the six missing netlists and SPEF files.

Not run: flat timing and the budget check on the routed databases of A0 and
A1, so flat hold at SS and the hold budgets at SS have no figure yet.

Floorplan check on every level
------------------------------

``make ci`` had run the floorplan check on the slice alone, although it
places the merge too, and ``make signoff`` had run it on no level. CI now
runs the flow check and the floorplan check on the merge's global
placement, and ``make signoff`` runs the floorplan check on the final
database of every level for A0 and for A1. The check takes the database
from ``FLOORPLAN_STAGE``, judges cells over macros on every legalized
database, and reads A1's starting utilization from its A0 floorplan,
because the A1 results hold no floorplan database. An orientation rule had
passed when it named no macro. It now fails then, and so does a macro that
no rule names.

The CI steps were run in an empty build folder with 4 threads: ``make
ci-flow`` (6 min 43 s), ``make ci-place-merge`` (4 min 57 s), then the
three new or changed steps through the CI step runner:

.. code-block:: text

   [floorplan-slice] PASS in 3 s
   [flow-merge] PASS in 22 s
   [floorplan-merge] PASS in 2 s

================================= ================= =================
Check on ``3_3_place_gp``         ``kva_slice``     ``kva_merge``
================================= ================= =================
utilization at the start          55.7% (54%)       53.0% (52%)
rows inside the keep-outs         0                 0
channels between macros           8.12 um (four)    133.50 um
macro orientation                 6 of 6            2 of 2
pin sides                         880 pins          1,250 pins
scan chains                       8,647 flops in 4  2,696 flops in 4
signal and supply layers          M6, M6            M6, M6
================================= ================= =================

The merge's macros stand at its two ends, the west one ``MY`` from x =
2.70 um and the east one ``R0`` flush with the core, as
``macros_merge.tcl`` places them; the floorplan guide still placed both near
the west edge and was corrected.

For the engine, the partitions' abstracts were written from these
placements, the top was synthesized, floorplanned and globally placed
(5 min 40 s). On ``3_3_place_gp`` every check passed: keep-outs around 5
partitions, channels of 6.10, 6.10, 6.12 and 6.10 um (5 to 12 um), the
orientation of 5 of 5 partitions, 909 pin sides, the west-edge order of 768
data bits, and 3 chains holding 3,889 scan flops.

Each level was then seen to fail once on a throwaway copy:

.. code-block:: text

   kva_merge, east staging macro turned to MY:
     u_staging/g_macro\[1\].u_sram/u_macro is MY, not R0
   FAIL: macro orientation of 2 of 2 macros

   kva_slice, TARGET_ORIENTATION="fakeram_256x64:R0 u_missing:R0":
     no macro is named u_missing
     u_memory/g_meta\[0\].u_sram/u_macro has no orientation rule
   FAIL: macro orientation of 4 of 6 macros

   kva_engine 2_floorplan, q_data[8] and kv_data[8] swapped:
     west pin 24 from the south is kv_data[8], not q_data[8]
   FAIL: west-edge order of 768 data bits byte by byte (q_data, kv_data, o_data), sideband north of byte 31

On the engine's floorplan database the chain check failed too, as it must
before the chains are stitched at global placement (``FAIL: 3 scan chains
hold 0 of 3889 scan flops``).

The A1 path was tried on a copy of the merge's global placement given as
variant ``a1``'s ``6_final.odb``. It read the starting utilization from the
base floorplan (53.0%) and failed the keep-outs on the 9 cells that stand
over the macros before legalization, as a final database must not have.
With no database, the engine's check failed
(``FAIL: no database 3_place or 3_3_place_gp of kva_engine``).

Not run: the check on any ``6_final`` database, of A0 or A1, because none
exists on this machine, and so none of the ``make signoff`` steps.
